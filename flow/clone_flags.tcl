# FLAG NETS
# Each flag leaves its unit as one register. The floorplan marks the flag nets dont_touch where
# synthesis kept them, so that buffer removal before placement keeps their names too.
set block [ord::get_db_block]
set cluster_sinks $::env(FLAG_CLUSTER_SINKS)
set max_loads [expr {$cluster_sinks + 1}]

source [file join [file dirname [info script]] flag_loads.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection across the longer side, so that every cluster holds at most limit sinks.
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} {
    return [list $sinks]
  }
  set groups [expr {($count + $limit - 1) / $limit}]
  set west [expr {$groups / 2}]
  set xs [lmap sink $sinks {lindex $sink 2}]
  set ys [lmap sink $sinks {lindex $sink 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set sorted [lsort -integer -index $axis $sinks]
  set take [expr {int(round(double($count) * $west / $groups))}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$take - 1}]] $limit] \
    [split_sinks [lrange $sorted $take end] $limit]]
}

# FLAG REGISTERS
# A flag is found by its net, which synthesis may keep by name, or else by its register,
# which takes the port's name where the unit drives the port straight from a register.
set register_of_port {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    regsub {\$_[A-Z0-9_]+$} [$inst getName] {} port
    dict set register_of_port [string map {\\[ [ \\] ]} $port] $inst
  }
}

set registers {}
foreach flag $::env(FLAG_NETS) {
  set flat_name [string map {/ .} $flag]
  set net [$block findNet $flag]
  if {$net eq "NULL"} {
    set net [$block findNet $flat_name]
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    set inst ""
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        utl::error FLW 932 "net $flag has no driver"
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        break
      }
      if {[buffer_kind [[$inst getMaster] getName]] eq "none"} {
        utl::error FLW 933 "$flag is driven by logic ([$inst getName]), not by a register"
      }
      set net [[input_of $inst] getNet]
    }
  } elseif {[dict exists $register_of_port $flat_name]} {
    set inst [dict get $register_of_port $flat_name]
  } else {
    utl::error FLW 931 "no net or register $flag: synthesis must keep the flag nets or their registers by name"
  }
  if {$inst eq "" || [[$inst getMaster] findMTerm SI] eq "NULL"} {
    utl::error FLW 934 "no scan register found behind $flag"
  }
  if {![dict exists $registers $inst]} {
    dict set registers $inst {}
  }
  dict lappend registers $inst $flag
}

# CLONES
set dbu [$block getDbUnitsPerMicron]
set clone_map [open $::env(REPORTS_DIR)/flag_clones.rpt w]
puts $clone_map [format "%-48s %-10s %5s %5s %9s %9s" register role sinks odd x_um y_um]
set broadcast {}
dict for {register nets} $registers {
  set name [$register getName]
  set output [output_of $register]
  lassign [sinks_of [$output getNet] 0] sinks tree ports
  if {$ports} {
    utl::error FLW 935 "flag register $name reaches a port"
  }
  puts $clone_map "# $name drives [join $nets {, }] with [llength $sinks] sinks"
  lappend broadcast $register
  if {[llength $sinks] <= $cluster_sinks} {
    lassign [centre $register] x y
    puts $clone_map [format "%-48s %-10s %5d %5d %9.3f %9.3f" $name unchanged [llength $sinks] \
      [llength [lsearch -all -index 1 $sinks 1]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    continue
  }

  set placed {}
  foreach sink $sinks {
    lassign $sink iterm parity
    lappend placed [list $iterm $parity {*}[centre [$iterm getInst]]]
  }
  set clusters [split_sinks $placed $cluster_sinks]

  # The register keeps the cluster nearest to it and each other cluster gets a clone.
  lassign [centre $register] register_x register_y
  set nearest 0
  set best -1
  set centres {}
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 3}]] / double([llength $cluster]))}]
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest [llength $centres]
    }
    lappend centres [list $x $y]
  }

  set inverter_master ""
  foreach inst $tree {
    if {[buffer_kind [[$inst getMaster] getName]] eq "inverter"} {
      set inverter_master [$inst getMaster]
      break
    }
  }
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  foreach inst $tree {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  set master [$register getMaster]
  set width [[$register getBBox] dx]
  set height [[$register getBBox] dy]
  set counter 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    lassign [lindex $centres $index] x y
    if {$index == $nearest} {
      set driver $register
      set role register
      set out_net [$output getNet]
    } else {
      incr counter
      set driver [odb::dbInst_create $block $master "${name}_clone$counter"]
      foreach iterm [$register getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm $pin] connect [$iterm getNet]
        }
      }
      set out_net [odb::dbNet_create $block "${name}_clone${counter}_out"]
      [output_of $driver] connect $out_net
      set role clone
    }
    $driver setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $driver setPlacementStatus PLACED

    set odd [lsearch -all -inline -index 1 $cluster 1]
    if {[llength $odd]} {
      if {$inverter_master eq ""} {
        utl::error FLW 936 "$name has inverted sinks but no inverter to copy"
      }
      set inverter [odb::dbInst_create $block $inverter_master "[$driver getName]_inverter"]
      set inverted_net [odb::dbNet_create $block "[$driver getName]_inverted"]
      [input_pin $inverter] connect $out_net
      [output_of $inverter] connect $inverted_net
      $inverter setLocation [expr {$x - $width / 2}] [expr {$y + $height / 2}]
      $inverter setPlacementStatus PLACED
    }
    foreach sink $cluster {
      lassign $sink iterm parity
      $iterm connect [expr {$parity ? $inverted_net : $out_net}]
    }
    if {$role eq "clone"} {
      lappend broadcast $driver
    }
    puts $clone_map [format "%-48s %-10s %5d %5d %9.3f %9.3f" [$driver getName] $role [llength $cluster] \
      [llength $odd] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $clone_map
utl::info FLW 937 "[dict size $registers] flag registers, [expr {[llength $broadcast] - [dict size $registers]}] clones"

source [file join [file dirname [info script]] scan_stitch.tcl]

# FANOUT REPORT
# Written after stitching, so that the next flop's scan input counts as a load.
set fanout [open $::env(REPORTS_DIR)/flag_fanout.rpt w]
puts $fanout [format "%-56s %6s %8s %6s" register loads buffers status]
set over 0
foreach register $broadcast {
  lassign [sinks_of [[output_of $register] getNet] 0] sinks tree ports
  set loads [expr {[llength $sinks] + $ports}]
  set status ok
  if {$loads > $max_loads} {
    set status OVER
    incr over
  }
  puts $fanout [format "%-56s %6d %8d %6s" [$register getName] $loads [llength $tree] $status]
}
close $fanout
if {$over} {
  utl::error FLW 938 "$over flag registers drive more than $max_loads loads"
}
utl::info FLW 939 "[llength $broadcast] flag registers and clones drive at most $max_loads loads each"
