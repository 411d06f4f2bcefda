proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } { error "check_flow: $name is not set" }
  return [string trim $::env($name)]
}

set findings {}
proc finding { text } {
  lappend ::findings $text
  puts "FINDING: $text"
}

# Runs a command and returns what it printed, warnings included.
proc captured { command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $failed } { append text "\nERROR: $message" }
  return $text
}

set report [open [need CHECK_REPORT] w]
foreach lib [need CHECK_LIBS] { read_liberty $lib }
read_db [need CHECK_ODB]
set block [ord::get_db_block]

# CONSTRAINTS
# Every warning while the SDC is read counts, a name that matches nothing among them.
set ::clock_tree_built 0
foreach line [split [captured [list read_sdc [need CHECK_SDC]]] "\n"] {
  if { [regexp -nocase {warning|error} $line] } { finding "constraints: [string trim $line]" }
}

source [file join [need PLATFORM_DIR] setRC.tcl]
estimate_parasitics -placement

# UNCONSTRAINED AND UNCLOCKED
set setup_text [string trim [captured { check_setup -verbose }]]
if { $setup_text ne "" } {
  foreach line [split $setup_text "\n"] { finding "check_setup: [string trim $line]" }
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if { $status ni { PLACED FIRM LOCKED COVER } } {
    finding "macro $name is not placed ($status)"
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    finding "macro $name ($edges) lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } { finding "macro $name is off the manufacturing grid at $x $y" }
  lappend macros [list $name {*}$edges]
}
foreach first $macros {
  foreach second $macros {
    lassign $first name1 x1 y1 X1 Y1
    lassign $second name2 x2 y2 X2 Y2
    if { [string compare $name1 $name2] >= 0 } { continue }
    if { $x1 < $X2 && $x2 < $X1 && $y1 < $Y2 && $y2 < $Y1 } { finding "macros $name1 and $name2 overlap" }
  }
}
puts $report "macros [llength $macros]"

# SUPPLIES
# Before detailed placement the cells stand off the rows, so only the grid itself is checked for opens there,
# and every supply pin for a supply net.
set legal [expr { [info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) }]
foreach net { VDD VSS } {
  if { [$block findNet $net] eq "NULL" } {
    finding "supply net $net is missing"
    continue
  }
  set command [list check_power_grid -net $net]
  if { !$legal } { lappend command -floorplanning }
  set text [string trim [captured $command]]
  puts $report "power grid $net:\n$text"
  set faults [lsearch -all -inline -regexp [split $text "\n"] {(?i)error|unconnected|cut off}]
  if { [llength $faults] } { finding "power grid $net is not in one piece: [lindex $faults 0]" }
}
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni { POWER GROUND } } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $open_pins] } {
  finding "[llength $open_pins] supply pins are on no supply net, such as [lrange $open_pins 0 4]"
}

# LEGAL PLACEMENT
if { $legal } {
  set text [string trim [captured { check_placement -verbose }]]
  if { [regexp -nocase {error|violation|fail} $text] } {
    foreach line [lrange [split $text "\n"] 0 19] { finding "placement: [string trim $line]" }
  }
}

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } { continue }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } { incr slvt }
}
set share [expr { $cells ? 100.0 * $slvt / $cells : 0.0 }]
puts $report [format "cells %d\nslvt_cells %d\nslvt_pct %.1f" $cells $slvt $share]
if { $share > 28.0 } { finding [format "SLVT cells are %.1f%% of %d, over 28%%" $share $cells] }

# TIMING AT THE SLOW CORNER
puts $report [format "setup_worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

puts $report "findings [llength $findings]"
foreach text $findings { puts $report "finding $text" }
close $report

if { [llength $findings] } {
  puts "FLOW CHECK FAIL: [llength $findings] findings"
  exit 1
}
puts "FLOW CHECK PASS"
