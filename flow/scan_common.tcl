# SCAN PORTS
proc scan_ports {} {
  set block [ord::get_db_block]
  set scan_in {}
  set scan_out {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lappend scan_in [$block findBTerm "scan_in\[$chain\]"]
    lappend scan_out [$block findBTerm "scan_out\[$chain\]"]
  }
  if {[llength $scan_in] < 2 || "NULL" in $scan_out} {
    utl::error FLW 921 "scan ports: [llength $scan_in] scan_in bits, scan_out incomplete or missing"
  }
  return [list $scan_in $scan_out]
}

# SOURCE PORTS
# Clock and scan enable pins are traced back through clock gates (their CLOCK pin) and
# buffers to a port.
proc transparent {master} {
  global transparent_master
  if {![info exists transparent_master($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set transparent_master($master) [expr {$cell ne ""
      && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $transparent_master($master)
}

proc port_source {net} {
  global port_source_of
  set visited {}
  set source none
  while {[llength $visited] < 64} {
    if {[info exists port_source_of($net)]} {
      set source $port_source_of($net)
      break
    }
    lappend visited $net
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set source $port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next ""
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq "" && [llength $inputs] == 1 && [transparent [[$driver getMaster] getName]]} {
      set next [lindex $inputs 0]
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  foreach seen $visited {
    set port_source_of($seen) $source
  }
  return $source
}

# SCAN FLOPS BY CLOCK
# Returns a dict from clock port to its scan flops. Every scan flop must shift on scan_en and reach a clock port.
# Spare flops are chained like the others, with their D tied low.
proc scan_flops {} {
  set block [ord::get_db_block]
  set flops [dict create core_clk {} ring_clk {}]
  set unclocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
      continue
    }
    if {[port_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      utl::error FLW 923 "SE of [$inst getName] is not on scan_en"
    }
    set clock [port_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk ring_clk}} {
      lappend unclocked [$inst getName]
      continue
    }
    dict lappend flops $clock $inst
  }
  if {[llength $unclocked]} {
    utl::error FLW 924 "[llength $unclocked] scan flops reach neither clock port: [lrange $unclocked 0 4]"
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# HILBERT ORDER
proc hilbert {x y order} {
  set side [expr {1 << $order}]
  set d 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# Position of a point along a Hilbert curve over the die, in die coordinates.
proc hilbert_key {x y} {
  set die [[ord::get_db_block] getDieArea]
  set order 10
  set scale [expr {double(1 << $order) / max([$die dx], [$die dy])}]
  return [hilbert [expr {int(($x - [$die xMin]) * $scale)}] [expr {int(($y - [$die yMin]) * $scale)}] $order]
}

proc port_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# CHAIN PLAN
# The ordered core flops are cut into equal segments, one for each core chain but the last, and the segments
# take the core ports in the order of both along x, so that each chain starts and ends roughly above its own
# flops. The ring flops form the last chain.
proc plan_chains {core_ordered ring_ordered scan_in max_length} {
  set chains [llength $scan_in]
  set core_chains [expr {$chains - 1}]
  set core_count [llength $core_ordered]
  set base [expr {$core_count / $core_chains}]
  set extra [expr {$core_count % $core_chains}]
  if {$base + ($extra > 0) > $max_length || [llength $ring_ordered] > $max_length} {
    utl::error FLW 925 "$core_count core and [llength $ring_ordered] ring flops exceed $chains chains of $max_length"
  }
  set by_x {}
  set start 0
  for {set segment 0} {$segment < $core_chains} {incr segment} {
    set length [expr {$base + ($segment < $extra)}]
    set flops [lrange $core_ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set sum 0
    foreach inst $flops {
      incr sum [lindex [centre $inst] 0]
    }
    lappend by_x [list [expr {$sum / max(1, [llength $flops])}] $flops]
  }
  set ports {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend ports [list [port_x [lindex $scan_in $chain]] $chain]
  }
  set plan [dict create]
  foreach segment [lsort -integer -index 0 $by_x] port [lsort -integer -index 0 $ports] {
    dict set plan [lindex $port 1] [lindex $segment 1]
  }
  dict set plan $core_chains $ring_ordered
  return $plan
}

# DANGLING DRIVERS
proc drop_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads [llength [$input getBTerms]]
      foreach pin [$input getITerms] {
        incr loads [$pin isInputSignal]
      }
      if {$loads == 0} {
        drop_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# STITCH
# Each chain runs from its scan_in port (or the net that the port's buffers drive) through its flops, QN into
# the next SI, to a buffer beside the last flop that drives scan_out. heads gives the first net of each chain.
# Writes the chain report and the flop listing that the scan shift check reads.
proc stitch_chains {plan scan_in scan_out heads reports_dir} {
  set block [ord::get_db_block]
  set first_stage {(^|[./])sync_stage1(\\?\[|\$|$)}
  set ring_chain [expr {[llength $scan_in] - 1}]
  lassign $::env(SCAN_OUT_BUFFER) buffer_cell buffer_in buffer_out
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set report [open $reports_dir/scan_chains.rpt w]
  set listing [open $reports_dir/scan_chains.txt w]
  puts $report [format "%-6s %-9s %6s  %-10s %-11s %s" chain clock length scan_in scan_out "first flop / last flop"]
  dict for {chain flops} $plan {
    set in_port [lindex $scan_in $chain]
    set out_port [lindex $scan_out $chain]
    if {[llength $flops] == 0} {
      utl::error FLW 926 "chain $chain has no flops"
    }

    lassign [centre [lindex $flops 0]] x0 y0
    lassign [centre [lindex $flops end]] x1 y1
    set pin_x [port_x $in_port]
    if {abs($x1 - $pin_x) < abs($x0 - $pin_x)} {
      set flops [lreverse $flops]
    }
    if {[regexp $first_stage [[lindex $flops end] getName]]} {
      set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set source [lindex $heads $chain]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in_${chain}_net"]
      $in_port connect $source
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $source
      }
      puts $listing "$chain [$inst getName]"
    }

    # scan_out leaves its tie cell (and any port buffer) for a buffer beside the last flop.
    set out_net [$out_port getNet]
    drop_drivers $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    [$buffer findITerm $buffer_in] connect $source
    [$buffer findITerm $buffer_out] connect $out_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    set last [[lindex $flops end] getName]
    if {[regexp $first_stage $last]} {
      utl::error FLW 927 "chain $chain ends on synchronizer first stage $last"
    }
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
    puts $report [format "%-6d %-9s %6d  %-10s %-11s %s" $chain $clock [llength $flops] \
      "scan_in\[$chain\]" "scan_out\[$chain\]" "[[lindex $flops 0] getName] / $last"]
  }
  close $report
  close $listing
}
