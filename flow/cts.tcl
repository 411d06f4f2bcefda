set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set candidates {}

proc buffer_output {inst} {
  global buffer_master
  set master [[$inst getMaster] getName]
  if {![info exists buffer_master($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set buffer_master($master) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  if {!$buffer_master($master)} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the free-running buffer tree below a root net, with their drivers. Nets behind clock gates
# are not entered, so that an SRAM never hangs on a gated branch.
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [buffer_output [$iterm getInst]]
      if {$output ne ""} {
        dict set nets [[$output getNet] getName] $output
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# The clock whose source port drives a net.
proc clock_of_net {net} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq [get_full_name $source]} {
          return $clock
        }
      }
    }
  }
  utl::error FLW 957 "net [$net getName] carries no clock from a port"
}

# Mean late arrival at the edge-triggered registers of a clock, SRAMs and clock gates aside.
proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}

# The tree net nearest in arrival to the wanted one, among those whose driver lies within reach of the pin.
proc nearest_net {nets pin wanted} {
  lassign [centre [$pin getBBox]] x y
  foreach reach {30 60 120 1000} {
    set best ""
    dict for {name output} $nets {
      lassign [centre [[$output getInst] getBBox]] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach * $::dbu} {
        continue
      }
      set miss [expr {abs([late_arrival $output] - $wanted)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $name
        set best_miss $miss
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# Tree nets whose drivers lie within reach of the pin, nearest in arrival to the wanted one first.
proc candidate_nets {nets pin wanted reach count} {
  lassign [centre [$pin getBBox]] x y
  set ranked {}
  dict for {name output} $nets {
    lassign [centre [[$output getInst] getBBox]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach * $::dbu} {
      lappend ranked [list [expr {abs([late_arrival $output] - $wanted)}] $name]
    }
  }
  return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $item 1}]
}

# SRAM CLOCKS
# Each SRAM clock gate hangs on the tree net whose arrival puts the SRAM clock pin SRAM_CLOCK_ADVANCE ahead of
# the registers' mean. The early clock pays for the SRAM hold time, so that its inputs need few hold buffers.
# The gate stands beside the clock pin and drives it through a buffer of its own, because the gate cannot drive
# the 25 fF pin. The delay through both is first guessed, then measured.
if {![info exists ::sram_clock_gates] || ![dict size $::sram_clock_gates]} {
  utl::error FLW 953 "no SRAM clock gates were taken off before the tree was built"
}
set advance $::env(SRAM_CLOCK_ADVANCE)
set guessed_delay 60.0
set sram_clocks {}
dict for {name gate_info} $::sram_clock_gates {
  lassign $gate_info gate_name root_name
  if {![dict exists $candidates $root_name]} {
    dict set candidates $root_name [tree_nets [$block findNet $root_name]]
  }
  set nets [dict get $candidates $root_name]
  if {![dict size $nets]} {
    utl::error FLW 954 "clock net $root_name has no buffer tree to hang $name on"
  }
  set wanted [expr {[register_mean [clock_of_net [$block findNet $root_name]]] - $advance}]
  set pin [[$block findInst $name] findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins "$name/clk"] -location $location \
    -buffer_name sram_clock -net_name sram_clock
  set gate [$block findInst $gate_name]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [$block findNet [nearest_net $nets $pin [expr {$wanted - $guessed_delay}]]]
  dict set sram_clocks $name [list $wanted $gate]
}

# The wire from the tree net to the gate adds its own delay, so the nets nearest in arrival are each tried and
# the one that puts the pin nearest the wanted arrival is kept. A pin that comes late misses the plan's lead, so
# an early pin is taken before any late one, and SRAM_CLOCK_MARGIN more lead is asked for, since the pins of run
# r29 came 0.3 to 6.8 ps earlier after routing than at the tree.
proc lead_miss {arrival wanted} {
  set aim [expr {$wanted - $::env(SRAM_CLOCK_MARGIN)}]
  if {$arrival <= $aim} {
    return [expr {$aim - $arrival}]
  }
  return [expr {1000.0 + $arrival - $aim}]
}

# The tree's levels lie about 50 ps apart, so the SRAM clock buffer is then sized on the best nets to close the
# rest: a smaller buffer adds delay at the pin.
set buffer_masters [lmap master $::env(SRAM_CLOCK_BUFFERS) {[ord::get_db] findMaster $master}]
if {"NULL" in $buffer_masters} {
  utl::error FLW 959 "SRAM clock buffers not all found: $::env(SRAM_CLOCK_BUFFERS)"
}
# Each SRAM's gate loads the net that it hangs on, and so moves the SRAMs already hung there, so the search runs a
# second time with every gate in place.
estimate_parasitics -placement
set trials [open $::env(REPORTS_DIR)/sram_clock_trials.rpt w]
foreach pass {1 2} {
  dict for {name clock_info} $sram_clocks {
    lassign $clock_info wanted gate
    set gate_clock [$gate findITerm CLK]
    set pin [[$block findInst $name] findITerm clk]
    set buffer [[driver_of [$pin getNet]] getInst]
    set delay [expr {[late_arrival $pin] - [late_arrival $gate_clock]}]
    set nets [dict get $candidates [lindex [dict get $::sram_clock_gates $name] 1]]
    set first [[$gate_clock getNet] getName]
    set tried [list [list [lead_miss [late_arrival $pin] $wanted] $first]]
    puts $trials [format "pass %d, %s: wanted %.1f ps, gate to pin %.1f ps, first net %s at %.1f ps" $pass $name $wanted \
      $delay $first [late_arrival $pin]]
    foreach net [candidate_nets $nets $pin [expr {$wanted - $delay}] $::env(SRAM_CLOCK_REACH) $::env(SRAM_CLOCK_CANDIDATES)] {
      $gate_clock disconnect
      $gate_clock connect [$block findNet $net]
      estimate_parasitics -placement
      lappend tried [list [lead_miss [late_arrival $pin] $wanted] $net]
      puts $trials [format "  %-28s driver %6.1f ps, pin %6.1f ps" $net [late_arrival [dict get $nets $net]] \
        [late_arrival $pin]]
    }
    set best [lindex [lsort -real -index 0 $tried] 0]
    lappend best [$buffer getMaster]
    foreach entry [lrange [lsort -real -index 0 $tried] 0 3] {
      set net [lindex $entry 1]
      $gate_clock disconnect
      $gate_clock connect [$block findNet $net]
      foreach master $buffer_masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set miss [lead_miss [late_arrival $pin] $wanted]
        puts $trials [format "  %-28s %-20s pin %6.1f ps" $net [$master getName] [late_arrival $pin]]
        if {$miss < [lindex $best 0]} {
          set best [list $miss $net $master]
        }
      }
    }
    # Where no tree net brings the pin early enough, as for SRAMs far from the root buffer of a small tree, the gate
    # may take a faster cell of SRAM_CLOCK_GATES.
    lassign $best miss net master
    $buffer swapMaster $master
    $gate_clock disconnect
    $gate_clock connect [$block findNet $net]
    if {$pass == 2 && $miss >= 1000.0 && [llength $::env(SRAM_CLOCK_GATES)]} {
      set gate_master [$gate getMaster]
      lappend best $gate_master
      foreach size $::env(SRAM_CLOCK_GATES) {
        $gate swapMaster [[ord::get_db] findMaster $size]
        foreach master $buffer_masters {
          $buffer swapMaster $master
          estimate_parasitics -placement
          set miss [lead_miss [late_arrival $pin] $wanted]
          puts $trials [format "  %-28s %-20s %-20s pin %6.1f ps" $net [$master getName] $size [late_arrival $pin]]
          if {$miss < [lindex $best 0]} {
            set best [list $miss $net $master [$gate getMaster]]
          }
        }
      }
      $gate swapMaster [lindex $best 3]
      $buffer swapMaster [lindex $best 2]
    }
  }
}
close $trials

estimate_parasitics -placement
dict for {name clock_info} $sram_clocks {
  set wanted [lindex $clock_info 0]
  set arrival [late_arrival [[$block findInst $name] findITerm clk]]
  set buffer [[driver_of [[[$block findInst $name] findITerm clk] getNet]] getInst]
  utl::info FLW 955 [format "%s clocked at %.1f ps, %+.1f ps from the wanted %.1f ps, through %s" $name $arrival \
    [expr {$arrival - $wanted}] $wanted [[$buffer getMaster] getName]]
}

# SCAN CHAINS ALONG THE TREE
source [file join [file dirname [info script]] scan_restitch.tcl]

# CLOCK PORTS
# A clock port that still drives registers directly, as the tree builder may leave a clock of ten registers
# or fewer, gets a buffer after it.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      set cell [get_cells [[$iterm getInst] getName]]
      if {[$iterm isInputSignal] && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
        incr registers
      }
    }
    if {$registers} {
      insert_buffer -buffer_cell $::env(SMALL_CLOCK_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name [$bterm getName]_root -net_name [$bterm getName]_root
      utl::info FLW 956 "[$bterm getName] drove $registers registers directly and got a root buffer"
    }
  }
}

# CONSTANT NETS
# Case analysis holds scan_en and test_mode in both modes, so repairs leave their trees alone, while
# sign-off holds every net to the slew and load limits. They are repaired here with the case taken off,
# with a margin for what routing adds. The SDC read below sets the case again.
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
    unset_case_analysis $port
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(CONSTANT_NET_MARGIN) -cap_margin $::env(CONSTANT_NET_MARGIN)

# TIMING AFTER THE TREE
# The SDC is read again with the tree in place, so that port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(BACKEND_SETUP_MARGIN)
# Setup alone: hold is repaired on the global routes, one mode and corner to a session (flow/hold.tcl). With both
# corners loaded, the port budgets count from a register chosen for both corners, which at FF lies about 7 ps
# ahead of the FF mean that sign-off uses, so every port path read that much short of hold here (run r40).
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
