# SETTINGS
foreach name {SPARES_ODB SPARES_LIBS SPARES_REPORT SPARES_LIMIT_UM SPARES_AREA_MIN_PCT SPARES_AREA_MAX_PCT
  SPARES_REVISION SPARES_REMOVED_CELLS SPARES_REACH_KINDS SPARES_DAMAGE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "spare_cells: $name is not set"
    exit 1
  }
}
# An empty list of used spares is the normal case, but the variable must still be set.
if {![info exists ::env(SPARES_USED)]} {
  puts stderr "spare_cells: SPARES_USED is not set"
  exit 1
}
foreach name {SPARES_LIMIT_UM SPARES_AREA_MIN_PCT SPARES_AREA_MAX_PCT} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    puts stderr "spare_cells: $name is not a positive number: $::env($name)"
    exit 1
  }
}
set expected_revision $::env(SPARES_REVISION)
if {![string is integer -strict $expected_revision] || $expected_revision < 0 || $expected_revision > 255} {
  puts stderr "spare_cells: SPARES_REVISION is not a byte: $expected_revision"
  exit 1
}
set damage $::env(SPARES_DAMAGE)
if {$damage ni {none untied loaded unclocked untouched far revision missing-kind reach aligner unchained}} {
  puts stderr "spare_cells: unknown damage $damage"
  exit 1
}
set limit $::env(SPARES_LIMIT_UM)
set used_spares [string trim $::env(SPARES_USED)]
set ::used_spares $used_spares

foreach path [list {*}$::env(SPARES_LIBS) $::env(SPARES_ODB)] {
  if {![file readable $path]} {
    puts stderr "spare_cells: cannot read $path"
    exit 1
  }
}
foreach lib $::env(SPARES_LIBS) {
  read_liberty $lib
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow flag_loads.tcl]
source [file join [file dirname [info script]] .. flow spare_groups.tcl]

# SPARE KINDS
# Every kind of the cluster mix with the cell family that it must be.
set kinds {
  inv   {^INVx}
  buf2  {^BUFx2_}
  buf4  {^BUFx4f?_}
  nand2 {^NAND2x}
  nor2  {^NOR2x}
  ao21  {^AO21x}
  oa21  {^OA21x}
  xor2  {^XOR2x}
  xnor2 {^XNOR2x}
  ao22  {^AO22x}
  dff   {^(SDFH|DFFH)}
}
set tie_pattern {^TIE(HI|LO)x}
set revision_gap_um 1.0
set reach_kinds $::env(SPARES_REACH_KINDS)
foreach kind $reach_kinds {
  if {![dict exists $kinds $kind]} {
    puts stderr "spare_cells: reach kind $kind is no spare kind"
    exit 1
  }
}

# COUNTED CELLS
# Standard cells are every instance but the SRAMs and the fill, tap and decap cells, spares and ties included,
# which is how the sign-off counts cell area.
proc counted {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach pattern $::env(SPARES_REMOVED_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nearest and second nearest cluster of a point: {cluster distance second_distance}.
proc nearest {x y centres} {
  set best ""
  set first 1e12
  set second 1e12
  dict for {cluster point} $centres {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $first} {
      set second $first
      set first $distance
      set best $cluster
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  return [list $best $first $second]
}

proc spare_centres {block} {
  set points {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_c[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] && $kind ne "tie"} {
      dict lappend points $cluster [centre $inst]
    }
  }
  set centres {}
  dict for {cluster list} $points {
    set x [expr {[tcl::mathop::+ {*}[lmap point $list {lindex $point 0}]] / [llength $list]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $list {lindex $point 1}]] / [llength $list]}]
    dict set centres $cluster [list $x $y]
  }
  return $centres
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc revision_prefix {bit} {
  return "u_ring.g_revision\\\[$bit\\\].u_cell"
}

proc first_spare {block pattern} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  puts stderr "spare_cells: no spare for the damage matches $pattern"
  exit 1
}

# The database refuses to edit a dont_touch instance or net, so the damage lifts the flag around its edit
# and puts it back, to keep the dont_touch findings out of the damaged run.
proc edit_touched {objects script} {
  set touched [lmap object $objects {expr {[$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $touched {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $touched {
    $object setDoNotTouch 1
  }
}

proc destroy_spare {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  edit_touched [lsort -unique $nets] {
    odb::dbInst_destroy $inst
  }
}

# FREE SPARES
# A spare is free while each of its inputs hangs on a tie cell of its own cluster and its output drives nothing. A
# spare flop is free with its D tied in that way, its scan enable on scan_en and its QN feeding only the next scan
# input of its chain, through buffers at most.
proc chain_loads_only {net depth} {
  if {$depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_of $inst]
    if {[buffer_kind [[$inst getMaster] getName]] ne "buffer" || $output eq "" || [$output getNet] eq "NULL"
        || ![chain_loads_only [$output getNet] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

# The input port that a net comes from through buffers and inverters, or "".
proc source_port {net} {
  for {set stages 0} {$net ne "NULL" && $stages < 64} {incr stages} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || [buffer_kind [[[$driver getInst] getMaster] getName]] eq "none"} {
      return ""
    }
    set input [input_of [$driver getInst]]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
  return ""
}

proc tied_by_own_cluster {net cluster} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match ${cluster}_tie_* [[$driver getInst] getName]]}]
}

proc spare_free {inst} {
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] || $kind eq "tie"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || ![load_count $net]} {
        continue
      }
      if {$kind ne "dff" || ![chain_loads_only $net 0]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    } elseif {$kind eq "dff" && $pin eq "SI"} {
      continue
    } elseif {$kind eq "dff" && $pin eq "SE"} {
      if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
        return 0
      }
    } elseif {![tied_by_own_cluster $net $cluster]} {
      return 0
    }
  }
  return 1
}

# Free spares of each kind as {x y name}, the spares of SPARES_USED left out.
proc free_spares {block} {
  set free {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && $kind ne "tie"
        && [$inst getName] ni $::used_spares && [$inst isPlaced] && [spare_free $inst]} {
      dict lappend free $kind [list {*}[centre $inst] [$inst getName]]
    }
  }
  return $free
}

# Nearest of the spares {x y name} to a point, Manhattan: {distance name}.
proc nearest_spare {x y spares} {
  set best 1e12
  set name ""
  foreach spare $spares {
    set distance [expr {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set name [lindex $spare 2]
    }
  }
  return [list $best $name]
}

# A fix takes a spare by opening the tie of its first tied input, D on a flop.
proc take_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && $net ne "NULL"
        && [[$iterm getMTerm] getName] ni {SI SE}} {
      edit_touched [list $inst $net] {
        $iterm disconnect
      }
      return
    }
  }
}

# DAMAGE
# Every damage changes the database in memory only, and nothing is written back.
switch $damage {
  untied {
    set inst [first_spare $block {^spare_c[0-9]+_nand2_[0-9]+$}]
    set iterm [input_of $inst]
    edit_touched [list $inst [$iterm getNet]] {
      $iterm disconnect
    }
    puts "spare_cells: damage untied, [$inst getName]/[[$iterm getMTerm] getName] left open"
  }
  loaded {
    set inst [first_spare $block {^spare_c[0-9]+_inv_[0-9]+$}]
    set output [output_of $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block spare_damage_load]
      edit_touched [list $inst] {
        $output connect $net
      }
    }
    set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] damage_load]
    $load setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $load setPlacementStatus PLACED
    edit_touched [list $net] {
      [input_pin $load] connect $net
    }
    puts "spare_cells: damage loaded, [$inst getName] drives damage_load"
  }
  unclocked {
    set inst [first_spare $block {^spare_c[0-9]+_dff_[0-9]+$}]
    set clock [$inst findITerm CLK]
    edit_touched [list [$clock getNet]] {
      $clock disconnect
    }
    puts "spare_cells: damage unclocked, [$inst getName]/CLK left open"
  }
  untouched {
    set inst [first_spare $block {^spare_c[0-9]+_tie_[0-9]+$}]
    $inst setDoNotTouch 0
    puts "spare_cells: damage untouched, [$inst getName] no longer dont_touch"
  }
  far {
    # The cluster whose loss leaves a cell farthest from the others is deleted, ties and all.
    set centres [spare_centres $block]
    set worst {}
    foreach inst [$block getInsts] {
      if {![counted [$inst getMaster]]} {
        continue
      }
      lassign [nearest {*}[centre $inst] $centres] cluster first second
      if {![dict exists $worst $cluster] || $second > [dict get $worst $cluster]} {
        dict set worst $cluster $second
      }
    }
    set victim [lindex [lsort -real -decreasing -stride 2 -index 1 $worst] 0]
    set deleted 0
    foreach inst [$block getInsts] {
      if {[string first ${victim}_ [$inst getName]] == 0} {
        destroy_spare $inst
        incr deleted
      }
    }
    puts "spare_cells: damage far, $deleted cells of $victim deleted"
  }
  revision {
    set prefix [revision_prefix 0]
    set net [$block findNet $prefix.value]
    set high ""
    set low ""
    foreach {name side} {u_tie_high high u_tie_low low} {
      set inst [$block findInst $prefix.$name]
      if {$inst ne "NULL"} {
        set $side [output_of $inst]
      }
    }
    if {$net eq "NULL" || $high eq "" || $low eq ""} {
      puts stderr "spare_cells: revision bit 0 is not whole, so it cannot be damaged"
      exit 1
    }
    lassign [expr {[$high getNet] eq $net ? [list $high $low] : [list $low $high]}] driver other
    edit_touched [list [$driver getInst] [$other getInst] $net] {
      $driver disconnect
      $other disconnect
      $other connect $net
    }
    puts "spare_cells: damage revision, bit 0 moved to [[$other getInst] getName]"
  }
  reach {
    # Every NOR2 spare within the limit of the cell farthest from its nearest free NOR2 is taken.
    set nor2 [dict get [free_spares $block] nor2]
    set worst ""
    set worst_distance -1
    foreach inst [$block getInsts] {
      if {![counted [$inst getMaster]] || [string match spare_c* [$inst getName]]} {
        continue
      }
      set distance [lindex [nearest_spare {*}[centre $inst] $nor2] 0]
      if {$distance > $worst_distance} {
        set worst_distance $distance
        set worst $inst
      }
    }
    lassign [centre $worst] x y
    set taken 0
    foreach spare $nor2 {
      if {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y) <= $limit} {
        take_spare [$block findInst [lindex $spare 2]]
        incr taken
      }
    }
    puts "spare_cells: damage reach, $taken NOR2 spares near [$worst getName] taken"
  }
  aligner {
    # Every spare flop within the limit of aligner 0's frame counter is taken.
    set counter [dict get [aligner_registers $block] 0 frame_counter]
    set taken 0
    foreach spare [dict get [free_spares $block] dff] {
      foreach register $counter {
        lassign [centre $register] x y
        if {abs([lindex $spare 0] - $x) + abs([lindex $spare 1] - $y) <= $limit} {
          take_spare [$block findInst [lindex $spare 2]]
          incr taken
          break
        }
      }
    }
    puts "spare_cells: damage aligner, $taken spare flops near aligner 0's frame counter taken"
  }
  unchained {
    set inst [first_spare $block {^spare_c[0-9]+_dff_[0-9]+$}]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    puts "spare_cells: damage unchained, [$inst getName]/SI left open"
  }
  missing-kind {
    set deleted 0
    foreach inst [$block getInsts] {
      if {[regexp {^spare_c00_xor2_[0-9]+$} [$inst getName]]} {
        destroy_spare $inst
        incr deleted
      }
    }
    puts "spare_cells: damage missing-kind, $deleted xor2 spares of spare_c00 deleted"
  }
}

# PROBLEMS
# Each problem is kept under its group. The report lists them all, and the verdict names each group once.
set problems {}
proc problem {group detail} {
  dict lappend ::problems $group $detail
}

# SPARES AND CELLS
set cells {}
set cell_area 0.0
set spares {}
set kind_counts {}
set spare_area 0.0
set tie_area 0.0
set ties {}
set cluster_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![regexp {^spare_c[0-9]+_} $name]} {
    continue
  }
  if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]
      || ($kind ne "tie" && ![dict exists $kinds $kind])} {
    problem "unparsed spare names" $name
    continue
  }
  set pattern [expr {$kind eq "tie" ? $tie_pattern : [dict get $kinds $kind]}]
  if {![regexp $pattern [$master getName]]} {
    problem "spares of the wrong cell" "$name is [$master getName]"
  }
  if {![$inst isPlaced]} {
    problem "unplaced spares" $name
  }
  if {$kind eq "tie"} {
    lappend ties $inst
    set tie_area [expr {$tie_area + $area}]
    dict incr kind_counts tie
    dict incr cluster_kinds [list $cluster tie]
    continue
  }
  lappend spares [list $inst $cluster $kind]
  set spare_area [expr {$spare_area + $area}]
  dict incr kind_counts $kind
  dict incr cluster_kinds [list $cluster $kind]
}
if {![llength $cells]} {
  problem "databases without standard cells" $::env(SPARES_ODB)
}

set spare_names [lmap entry $spares {[lindex $entry 0] getName}]
foreach name $used_spares {
  if {$name ni $spare_names} {
    problem "used spares not in the database" $name
  }
}

# CLUSTERS
set centres [spare_centres $block]
if {![dict size $centres]} {
  problem "databases without spare clusters" "no instance named spare_cNN_<kind>_<i>"
}
dict for {cluster point} $centres {
  foreach kind [dict keys $kinds] {
    if {![dict exists $cluster_kinds [list $cluster $kind]]} {
      problem "clusters without the whole mix" "$cluster has no $kind"
    }
  }
}

# LOADS, TIES AND DONT_TOUCH
set cluster_clocks {}
set flops 0
foreach entry $spares {
  lassign $entry inst cluster kind
  set name [$inst getName]
  if {$kind ne "dff" && ![$inst isDoNotTouch]} {
    problem "logic spares not dont_touch" $name
  }
  if {$name in $used_spares} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set pin $name/$pin_name
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [load_count $net]
        && ($kind ne "dff" || ![chain_loads_only $net 0])} {
      problem "spare outputs with a load" "$pin drives [load_count $net] on [$net getName]"
    }
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    # A spare flop's scan input comes from the chain, or from a scan input port where it starts one, and its
    # scan enable from scan_en.
    if {$kind eq "dff" && $pin_name eq "SI"} {
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      set chain_start [expr {$net ne "NULL" && [llength [lmap bterm [$net getBTerms] {
        expr {[string match scan_in* [$bterm getName]] ? $bterm : [continue]}}]]}]
      if {!$chain_start && ($driver eq "" || [regexp $tie_pattern [[[$driver getInst] getMaster] getName]])} {
        problem "spare flops off the scan chains" "$pin is not driven by a chain"
      }
      continue
    }
    if {$kind eq "dff" && $pin_name eq "SE"} {
      if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
        problem "spare flops off the scan chains" "$pin does not come from scan_en"
      }
      continue
    }
    if {$net eq "NULL"} {
      problem "spare inputs not tied" "$pin open"
      continue
    }
    set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
    if {[llength [$net getBTerms]] || [llength $drivers] != 1
        || ![regexp $tie_pattern [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      problem "spare inputs not tied" "$pin on [$net getName]"
    }
  }
}
foreach inst $ties {
  if {![$inst isDoNotTouch]} {
    problem "spare ties not dont_touch" [$inst getName]
  }
}

# SPARE FLOP CLOCKS
# Each spare flop's clock is traced back through buffers and inverters to a clock port.
foreach entry $spares {
  lassign $entry inst cluster kind
  if {$kind ne "dff"} {
    continue
  }
  incr flops
  set clock [$inst findITerm CLK]
  set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
  set stages 0
  set inverted 0
  set source ""
  while {$net ne "NULL" && $stages < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$source ne "" || $driver eq ""} {
      break
    }
    set stage_kind [buffer_kind [[[$driver getInst] getMaster] getName]]
    if {$stage_kind eq "none"} {
      set source "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
      break
    }
    incr stages
    set inverted [expr {$inverted ^ ($stage_kind eq "inverter")}]
    set input [input_of [$driver getInst]]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
  if {$source ni {core_clk ring_clk}} {
    problem "spare flops off the clocks" "[$inst getName] CLK reaches [expr {$source eq "" ? "no port" : $source}]"
    set source none
  } elseif {$inverted} {
    problem "spare flops off the clocks" "[$inst getName] CLK is inverted from $source"
  }
  dict set cluster_clocks $cluster $source [expr {[dict exists $cluster_clocks $cluster $source]
    ? max([dict get $cluster_clocks $cluster $source], $stages) : $stages}]
}

# REACH
# Every standard cell, the spares and their ties aside, must lie within the limit (Manhattan, centre to centre) of
# a free spare of each reach kind.
set free [free_spares $block]
set reach_rows {}
foreach kind $reach_kinds {
  if {![dict exists $free $kind]} {
    problem "reach kinds without a free spare" $kind
    continue
  }
  set farthest -1.0
  set beyond 0
  foreach inst $cells {
    if {[string match spare_c* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    lassign [nearest_spare $x $y [dict get $free $kind]] distance nearest
    if {$distance > $limit} {
      incr beyond
    }
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_cell [list [$inst getName] $x $y $nearest]
    }
  }
  lassign $farthest_cell name x y nearest
  lappend reach_rows [format "%-6s free %4d  max %6.2f um  cell %s at (%.2f, %.2f) um, spare %s" $kind \
    [llength [dict get $free $kind]] $farthest [string map {\\ ""} $name] $x $y $nearest]
  if {$beyond} {
    problem "cells beyond the reach of a free spare" [format "%d cells over %s um from a free %s, farthest %s at\
      %.2f um" $beyond $limit $kind [string map {\\ ""} $name] $farthest]
  }
}

# ALIGNER REACH
# Every register of each aligner group must lie within the limit of a free spare of every kind.
set aligner_registers [aligner_registers $block]
if {![dict size $aligner_registers]} {
  problem "aligners without registers" "no g_channel\[N\].u_aligner register found"
}
set all_kinds [dict keys $kinds]
set aligner_rows {}
foreach channel [lsort -integer [dict keys $aligner_registers]] {
  foreach {group patterns} $::spare_aligner_groups {
    if {![dict exists $aligner_registers $channel $group]} {
      problem "aligners without registers" "aligner $channel has no $group register ($patterns)"
      continue
    }
    set registers [dict get $aligner_registers $channel $group]
    set worst {}
    foreach kind $all_kinds {
      set farthest -1.0
      if {[dict exists $free $kind]} {
        foreach register $registers {
          set distance [lindex [nearest_spare {*}[centre $register] [dict get $free $kind]] 0]
          set farthest [expr {max($farthest, $distance)}]
        }
      } else {
        set farthest 1e12
      }
      lappend worst $farthest
      if {$farthest > $limit} {
        problem "aligner registers beyond the reach of a free spare" [format "aligner %s %s: %s %s um" $channel \
          $group $kind [expr {$farthest >= 1e12 ? "none free" : [format %.2f $farthest]}]]
      }
    }
    lappend aligner_rows [list $channel $group [llength $registers] $worst]
  }
}

# AREA SHARE
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
if {$share < $::env(SPARES_AREA_MIN_PCT) || $share > $::env(SPARES_AREA_MAX_PCT)} {
  problem "spare area outside its window" [format "%.2f%% of %.1f um2" $share $cell_area]
}

# REVISION CELLS
# ID[15:8] is read off the database: a bit is 1 where the tie-high cell drives its value net. The two cells of a
# bit must stay within revision_gap_um of each other, box to box, so that a metal change can swap them.
set revision 0
set revision_rows {}
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix [revision_prefix $bit]
  set high [$block findInst $prefix.u_tie_high]
  set low [$block findInst $prefix.u_tie_low]
  set net [$block findNet $prefix.value]
  set lacking {}
  foreach {object label} [list $high u_tie_high $low u_tie_low $net value] {
    if {$object eq "NULL"} {
      lappend lacking $label
    }
  }
  if {[llength $lacking]} {
    problem "revision bits not whole" "bit $bit has no [join $lacking {, }]"
    lappend revision_rows [list $bit - - - - -]
    continue
  }
  foreach {inst pattern} [list $high {^TIEHIx} $low {^TIELOx}] {
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      problem "revision cells of the wrong cell" "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {![$inst isDoNotTouch]} {
      problem "revision cells not dont_touch" [$inst getName]
    }
  }
  set drivers {}
  foreach inst [list $high $low] {
    set output [output_of $inst]
    if {$output ne "" && [$output getNet] eq $net} {
      lappend drivers $inst
    }
  }
  set loads [load_count $net]
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  set dx [expr {max(0, max([$high_box xMin], [$low_box xMin]) - min([$high_box xMax], [$low_box xMax]))}]
  set dy [expr {max(0, max([$high_box yMin], [$low_box yMin]) - min([$high_box yMax], [$low_box yMax]))}]
  set gap [expr {hypot($dx, $dy) / $dbu}]
  if {[llength $drivers] != 1} {
    problem "revision bits not driven by one cell" "bit $bit is driven by [llength $drivers] of its two cells"
    lappend revision_rows [list $bit [expr {[llength $drivers] ? "both" : "none"}] $loads $gap - -]
    continue
  }
  set driver [lindex $drivers 0]
  set value [expr {$driver eq $high}]
  set revision [expr {$revision | ($value << $bit)}]
  set open [expr {$value ? $low : $high}]
  set open_net [[output_of $open] getNet]
  set open_loads [expr {$open_net eq "NULL" ? 0 : [load_count $open_net]}]
  if {!$loads} {
    problem "revision bits without a load" "bit $bit value net has no load"
  }
  if {$open_loads} {
    problem "revision cells driving logic while open" "[$open getName] drives $open_loads loads"
  }
  if {$gap > $revision_gap_um} {
    problem "revision cells apart" [format "bit %d cells %.2f um apart" $bit $gap]
  }
  lappend revision_rows [list $bit [expr {$value ? "u_tie_high" : "u_tie_low"}] $loads $gap $open_loads $value]
}
if {$revision != $expected_revision} {
  problem "revision read off the database" [format "0x%02X, expected 0x%02X" $revision $expected_revision]
}

# REPORT
set report [open $::env(SPARES_REPORT) w]
puts $report "database $::env(SPARES_ODB)"
if {$damage ne "none"} {
  puts $report "damage $damage"
}
puts $report ""
set kind_names [concat [dict keys $kinds] tie]
puts $report [format "%-10s %-17s %7s %7s %6s %5s %s" cluster clock x_um y_um stages cells \
  [join [lmap kind $kind_names {format %6s $kind}] ""]]
foreach cluster [lsort [dict keys $centres]] {
  lassign [dict get $centres $cluster] x y
  set clocks [expr {[dict exists $cluster_clocks $cluster] ? [dict get $cluster_clocks $cluster] : {}}]
  set counts [lmap kind $kind_names {
    expr {[dict exists $cluster_kinds [list $cluster $kind]] ? [dict get $cluster_kinds [list $cluster $kind]] : 0}
  }]
  puts $report [format "%-10s %-17s %7.2f %7.2f %6s %5d %s" $cluster [join [dict keys $clocks] +] $x $y \
    [join [dict values $clocks] +] [tcl::mathop::+ {*}[lrange $counts 0 end-1]] \
    [join [lmap count $counts {format %6d $count}] ""]]
}
set totals [lmap kind $kind_names {expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}}]
puts $report [format "%-10s %-17s %7s %7s %6s %5d %s" die "" "" "" "" [tcl::mathop::+ {*}[lrange $totals 0 end-1]] \
  [join [lmap count $totals {format %6d $count}] ""]]
puts $report ""

# FREE SPARES BY CLUSTER
# What the next change can take from each cluster.
set cluster_order [lsort [dict keys $centres]]
set taken {}
foreach name $used_spares {
  if {[regexp {^(spare_c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    dict incr taken [list $cluster $kind]
  }
}
set free_kinds [dict keys $kinds]
puts $report "free spares by cluster"
puts $report [format "%-10s %5s %s" cluster free [join [lmap kind $free_kinds {format %6s $kind}] ""]]
set free_totals [lrepeat [llength $free_kinds] 0]
foreach cluster $cluster_order {
  set free [lmap kind $free_kinds {
    set count [expr {[dict exists $cluster_kinds [list $cluster $kind]] ? [dict get $cluster_kinds [list $cluster $kind]] : 0}]
    expr {$count - ([dict exists $taken [list $cluster $kind]] ? [dict get $taken [list $cluster $kind]] : 0)}
  }]
  set free_totals [lmap total $free_totals count $free {expr {$total + $count}}]
  puts $report [format "%-10s %5d %s" $cluster [tcl::mathop::+ {*}$free] [join [lmap count $free {format %6d $count}] ""]]
}
puts $report [format "%-10s %5d %s" die [tcl::mathop::+ {*}$free_totals] [join [lmap count $free_totals {format %6d $count}] ""]]
puts $report ""
puts $report [format "clusters                %d" [dict size $centres]]
puts $report [format "spare cells             %d (%d flops), %d used" [llength $spares] $flops [llength $used_spares]]
foreach name [lsort $used_spares] {
  puts $report "used spare              $name ([[[$block findInst $name] getMaster] getName])"
}
puts $report [format "tie cells               %d, %.2f um2" [llength $ties] $tie_area]
puts $report [format "spare area              %.2f um2 without the ties" $spare_area]
puts $report [format "standard-cell area      %.2f um2 in %d cells" $cell_area [llength $cells]]
puts $report [format "spare share             %.2f%% (window %s%% to %s%%)" $share $::env(SPARES_AREA_MIN_PCT) \
  $::env(SPARES_AREA_MAX_PCT)]
puts $report ""
puts $report "reach from every standard cell to the nearest free spare, Manhattan (limit $limit um)"
foreach row $reach_rows {
  puts $report $row
}
puts $report ""
puts $report "aligner registers to the nearest free spare of each kind, farthest register, um (limit $limit um)"
puts $report [format "%-7s %-13s %4s %s" aligner group regs [join [lmap kind $all_kinds {format %7s $kind}] ""]]
foreach row $aligner_rows {
  lassign $row channel group count worst
  puts $report [format "%-7s %-13s %4d %s" $channel $group $count [join [lmap value $worst {
    if {$value >= 1e12} {format %7s -} else {format %7.1f $value}}] ""]]
}
puts $report ""
puts $report [format "%-3s %-10s %5s %6s %10s %5s" bit driver loads gap_um open_loads value]
foreach row $revision_rows {
  lassign $row bit driver loads gap open_loads value
  if {[string is double -strict $gap]} {
    set gap [format %.2f $gap]
  }
  puts $report [format "%-3s %-10s %5s %6s %10s %5s" $bit $driver $loads $gap $open_loads $value]
}
puts $report [format "revision 0x%02X (expected 0x%02X), cells within %.1f um" $revision $expected_revision \
  $revision_gap_um]

if {[dict size $problems]} {
  puts $report ""
  dict for {group details} $problems {
    foreach detail $details {
      puts $report "$group: $detail"
    }
  }
  set reasons {}
  dict for {group details} $problems {
    set more [expr {[llength $details] > 1 ? ", and [expr {[llength $details] - 1}] more" : ""}]
    lappend reasons "$group: [lindex $details 0]$more"
  }
  puts $report "check-spares: FAIL: [join $reasons {; }]"
} else {
  set aligner_worst [tcl::mathfunc::max {*}[concat {*}[lmap row $aligner_rows {lindex $row 3}]]]
  puts $report [format "check-spares: PASS, %d clusters, %d spares, %.2f%% of the cell area, every cell within %s um\
    of a free %s, aligner registers within %.1f um of every kind, revision 0x%02X" [dict size $centres] \
    [llength $spares] $share $limit [join $reach_kinds /] $aligner_worst $revision]
}
close $report
exit [expr {[dict size $problems] > 0}]
