source $::env(SCRIPTS_DIR)/load.tcl
foreach name {HOLD_INPUT HOLD_OUTPUT HOLD_SDC HOLD_MODE HOLD_CORNER HOLD_SCAN_MARGIN HOLD_DATA_MARGIN HOLD_SRAM_MARGIN
  HOLD_REPORT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "hold: $name is not set"
  }
}
set started [clock seconds]

# DESIGN, MODE AND CORNERS
# Hold is repaired on the global routes, one mode to a session, and nowhere before (run r40). A session with both
# corners loaded mends the register paths, so that no buffer takes a path's setup slack at SS below the margin of
# the tree step. There the port budgets count from a register chosen for both corners, which lies about 7 ps ahead
# of the FF mean that sign-off uses, so port paths are left to a session with the fast corner alone.
set corners [expr {$::env(HOLD_CORNER) eq "both" ? {slow fast} : [list $::env(HOLD_CORNER)]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $::env(HOLD_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# The SDC is read again with the parasitics in place: the port budgets count from the register nearest the mean
# clock arrival, which the wires move, and sign-off picks it with its parasitics read.
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# PORT PATHS
# Left to the session with the fast corner alone, for the reason above.
if {[llength $corners] > 1} {
  set_false_path -hold -from [all_inputs -no_clocks]
  set_false_path -hold -to [all_outputs]
}

# MARGINS BY END CLASS
# Scan inputs take HOLD_SCAN_MARGIN, other register and port ends HOLD_DATA_MARGIN, and SRAM inputs
# HOLD_SRAM_MARGIN. The repair takes one margin, the scan one, so the other classes get the difference as a
# minimum delay on their ends, which adds exactly that much to the hold requirement and leaves false paths false.
set classes {scan {} data {} sram {}}
foreach pin [all_registers -data_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    dict lappend classes sram $pin
  } elseif {[lindex [split [get_full_name $pin] /] end] eq "SI"} {
    dict lappend classes scan $pin
  } else {
    dict lappend classes data $pin
  }
}
dict lappend classes data {*}[all_outputs]
foreach class {data sram} {
  set extra [expr {$::env(HOLD_[string toupper $class]_MARGIN) - $::env(HOLD_SCAN_MARGIN)}]
  if {$extra < 0} {
    error "hold: the $class margin lies below the scan margin"
  }
  if {$extra > 0} {
    set_min_delay $extra -to [dict get $classes $class]
  }
}

# Worst slack of each class against its margin, and the ends below it.
proc class_figures {classes} {
  set figures {}
  dict for {class pins} $classes {
    set worst 1e12
    set below 0
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack > 1e10} {
        continue
      }
      set slack [expr {$slack - $::env(HOLD_SCAN_MARGIN)}]
      set worst [expr {min($worst, $slack)}]
      incr below [expr {$slack < 0}]
    }
    lappend figures [format "%s %.1f ps (%d ends below)" $class $worst $below]
  }
  return [join $figures ", "]
}

proc hold_buffer_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    incr count [regexp {^hold[0-9]+$} [$inst getName]]
  }
  return $count
}

# REPAIR
# Only ends below their margin are mended. The margins hold the drop to extraction, and padding the ends that
# meet them only adds buffers.
set report [open $::env(HOLD_REPORT) w]
puts $report [format "mode %s, corner %s, margins %s ps scan, %s ps data, %s ps SRAM inputs" $::env(HOLD_MODE) \
  $::env(HOLD_CORNER) $::env(HOLD_SCAN_MARGIN) $::env(HOLD_DATA_MARGIN) $::env(HOLD_SRAM_MARGIN)]
puts $report "before  [class_figures $classes]"
set buffers [hold_buffer_count $block]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SCAN_MARGIN) -setup_margin $::env(BACKEND_SETUP_MARGIN) \
  -hold_missed_only -verbose
detailed_placement

# REVISION PAIRS
# Legalization can leave the open cell of a revision bit more than 1 um from the cell that drives the bit. It then
# moves to a free site beside that cell, in its row or the rows above and below, so that a metal change of the bit
# stays a short jog.
proc overlaps_any {block box skipped} {
  foreach inst [$block getInsts] {
    if {$inst eq $skipped} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0] && [$other yMin] < [lindex $box 3]
        && [$other yMax] > [lindex $box 1]} {
      return 1
    }
  }
  return 0
}
set dbu [$block getDbUnitsPerMicron]
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_ring.g_revision\\\[$bit\\\].u_cell"
  set high [$block findInst $prefix.u_tie_high]
  set low [$block findInst $prefix.u_tie_low]
  set net [[$low findITerm L] getNet]
  lassign [expr {$net ne "NULL" && [$net getName] eq "$prefix.value" ? [list $low $high] : [list $high $low]}] driver open
  set near [$driver getBBox]
  set box [$open getBBox]
  set dx [expr {max(0, max([$near xMin], [$box xMin]) - min([$near xMax], [$box xMax]))}]
  set dy [expr {max(0, max([$near yMin], [$box yMin]) - min([$near yMax], [$box yMax]))}]
  if {hypot($dx, $dy) <= $dbu} {
    continue
  }
  set width [$box dx]
  set moved 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - [$near yMin]) > [$row_box dy] || $moved} {
      continue
    }
    set site [[$row getSite] getWidth]
    set right [expr {[$row_box xMin] + (([$near xMax] - [$row_box xMin] + $site - 1) / $site) * $site}]
    set left [expr {[$row_box xMin] + (([$near xMin] - $width - [$row_box xMin]) / $site) * $site}]
    foreach x [list $right $left] {
      set y [$row_box yMin]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      if {![overlaps_any $block [list $x $y [expr {$x + $width}] [expr {$y + [$row_box dy]}]] $open]} {
        $open setOrient [$row getOrient]
        $open setLocation $x $y
        set moved 1
        break
      }
    }
  }
  utl::info FLW 996 "revision bit $bit: open cell [expr {$moved ? "moved beside its driver" : "left, no free site beside its driver"}]"
}

check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts $report "after   [class_figures $classes]"
puts $report "hold buffers added [expr {[hold_buffer_count $block] - $buffers}]"
puts $report "runtime_s [expr {[clock seconds] - $started}]"
close $report
write_db $::env(HOLD_OUTPUT)
