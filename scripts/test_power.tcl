# INPUTS
foreach name {POWER_ODB POWER_SPEF POWER_SDC POWER_LIBS POWER_MODE POWER_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "test_power: $name is not set"
    exit 1
  }
}
set mode $::env(POWER_MODE)
if {$mode ni {shift capture func}} {
  puts stderr "test_power: unknown mode $mode"
  exit 1
}
set dumps {}
if {[info exists ::env(POWER_VCD)]} {
  set dumps $::env(POWER_VCD)
}
set dump_scope tb/dut
if {[info exists ::env(POWER_VCD_SCOPE)] && $::env(POWER_VCD_SCOPE) ne ""} {
  set dump_scope $::env(POWER_VCD_SCOPE)
}
set functional_report ""
if {$mode ne "func" && [info exists ::env(POWER_FUNCTIONAL)]} {
  set functional_report $::env(POWER_FUNCTIONAL)
}
foreach file [list $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_SDC) {*}$::env(POWER_LIBS) {*}$dumps \
    {*}$functional_report] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts stderr "test_power: $file is missing or empty"
    exit 1
  }
}
file delete -force $::env(POWER_REPORT) $::env(POWER_REPORT).groups

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# PARASITICS
# Only the ties and the unconnected outputs of the spare cells have no wire, so a SPEF that leaves more than
# a twentieth of the drivers bare was not read or does not belong to this database.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) unannotated} $annotation -> drivers] || $drivers == 0} {
  puts stderr "test_power: no drivers to annotate"
  exit 1
}
read_spef $::env(POWER_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found ([0-9]+) unannotated} $annotation -> bare_drivers] || $bare_drivers > 0.05 * $drivers} {
  puts stderr "test_power: the SPEF left $bare_drivers of $drivers drivers without parasitics"
  exit 1
}

# POWER FIGURES
# Group, then internal, switching, leakage and total in mW, in the order of the timer's own report.
set columns {internal switching leakage total}
proc design_figures {} {
  set figures [sta::design_power [lindex [sta::scenes] 0]]
  set index 0
  foreach group {total registers combinational {clock network} macros} {
    foreach column $::columns {
      dict set power $group $column [expr {1000.0 * [lindex $figures $index]}]
      incr index
    }
  }
  set total [dict get $power total total]
  if {![string is double -strict $total] || $total <= 0.0} {
    puts stderr "test_power: the total power is $total mW"
    exit 1
  }
  return $power
}

proc cycle_share {pin clock} {
  set density [lindex [get_property $pin activity] 0]
  expr {$density * [sta::time_ui_sta [get_property [get_clocks $clock] period]]}
}

# ACTIVITY FROM DUMPS
# Each dump covers the cycles to be priced and nothing else, and the power is the mean over the dumps.
set dump_totals {}
set power {}
foreach dump $dumps {
  read_vcd -scope $dump_scope -nets $dump
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {vcd +([0-9]+)} $annotation -> dumped] || ![regexp {unannotated +([0-9]+)} $annotation -> missed]
      || $missed > 0.05 * ($dumped + $missed)} {
    puts stderr "test_power: $dump under $dump_scope left most pins without activity"
    exit 1
  }
  set figures [design_figures]
  lappend dump_totals [list [file tail [file dirname $dump]]/[file tail $dump] [dict get $figures total total] \
    [dict get $figures macros total]]
  foreach group [dict keys $figures] {
    foreach column $columns {
      dict set power $group $column [expr {([dict exists $power $group $column] ? [dict get $power $group $column] : 0.0)
        + [dict get $figures $group $column] / [llength $dumps]}]
    }
  }
}

# PORTS
# Without dumps, activities are set on the ports, the SRAM outputs, the scan flops and the gated clocks below, and
# the timer propagates them. Each entry: ports, clock, transitions per cycle of that clock, share of the time high.
# The case analysis of the constraints does not reach the activities, so the mode pins get their held values.
set ring_ports {ring_in_valid ring_in_data[*]}
set held_data_ports {adc_valid adc_data[*] ch_strobe[*]}
switch -- $mode {
  shift {
    set port_activities [list \
      [list {scan_en test_mode core_rst_n ring_rst_n} core_clk 0.0 1.0] \
      [list {scan_in[*]} core_clk 0.5 0.5] \
      [list $held_data_ports core_clk 0.0 0.5] \
      [list $ring_ports ring_clk 0.0 0.5]]
  }
  capture {
    set port_activities [list \
      [list scan_en core_clk 0.0 0.0] \
      [list {test_mode core_rst_n ring_rst_n} core_clk 0.0 1.0] \
      [list {scan_in[*]} core_clk 0.0 0.5] \
      [list $held_data_ports core_clk 0.0 0.5] \
      [list $ring_ports ring_clk 0.0 0.5]]
  }
  func {
    set port_activities [list \
      [list {scan_en test_mode} core_clk 0.0 0.0] \
      [list {core_rst_n ring_rst_n adc_valid} core_clk 0.0 1.0] \
      [list {scan_in[*]} core_clk 0.0 0.5] \
      [list {adc_data[*]} core_clk 0.5 0.5] \
      [list {ch_strobe[*]} core_clk 0.25 0.125] \
      [list {ring_in_valid} ring_clk 0.1 0.05] \
      [list {ring_in_data[*]} ring_clk 0.1 0.5]]
  }
}
if {![llength $dumps]} {
  foreach entry $port_activities {
    lassign $entry ports clock activity duty
    set_power_activity -input_ports [get_ports $ports] -activity $activity -duty $duty -clock $clock
  }
}

# SRAM READ DATA
# The SRAM model has no function on its read data, which would otherwise count as never switching. In the test
# modes the chip enable is off or the map is a black box to the patterns, so the data holds. In func each map is
# read once in 16 cycles and half of the bits change.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set sram_read_activity [expr {$mode eq "func" ? 0.5 / 16 : 0.0}]
if {![llength $dumps]} {
  set_power_activity -pins [get_pins -of_objects $srams -filter "direction == output"] \
    -activity $sram_read_activity -duty 0.5 -clock core_clk
}

# SYNCHRONIZERS
# The first stages are no scan flops and keep the activity propagated from their inputs. In func the second
# stages do so too, so that the held reset pins keep the internal resets deasserted, as they do in the bench.
set second_stages {}
foreach cell [all_registers -cells -edge_triggered] {
  if {$mode ne "func" || [llength $dumps] || [string match SDF* [get_property $cell ref_name]]
      || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach next [get_fanout -from $output -endpoints_only -only_cells] {
      if {[get_full_name $next] ne ""} {
        dict set second_stages [get_full_name $next] 1
      }
    }
  }
}

# SCAN FLOPS
set scan_flops {}
foreach clock {core_clk ring_clk} {
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    if {[string match SDF* [get_property $cell ref_name]] && ![dict exists $second_stages [get_full_name $cell]]} {
      lappend scan_flops [list $cell $clock]
    }
  }
}
if {[llength $scan_flops] == 0} {
  puts stderr "test_power: no scan flops were found"
  exit 1
}
set flop_activity [dict get {shift 0.5 capture 0.5 func 0.1} $mode]
if {$mode eq "func" && [info exists ::env(POWER_FUNCTIONAL_ACTIVITY)] && $::env(POWER_FUNCTIONAL_ACTIVITY) ne ""} {
  set flop_activity $::env(POWER_FUNCTIONAL_ACTIVITY)
}
if {![llength $dumps]} {
  foreach entry $scan_flops {
    lassign $entry cell clock
    set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] \
      -activity $flop_activity -duty 0.5 -clock $clock
  }
}

# CLOCK GATES
# The timer opens a gate by its functional enable alone, so each gated clock is set here from the share of cycles
# in which the enable or the test enable is high, taken as independent. With scan_en high every gate is open.
set gate_open_shares {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  set test_enable [get_pins -of_objects $gate -filter "name == SE"]
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set gated_clock [get_pins -of_objects $gate -filter "name == GCLK"]
  set clocks [get_property $clock_pin clocks]
  if {[llength $enable] != 1 || [llength $test_enable] != 1 || [llength $gated_clock] != 1 || [llength $clocks] != 1} {
    puts stderr "test_power: clock gate [get_full_name $gate] has no clock or not the pins ENA, SE, CLK and GCLK"
    exit 1
  }
  set clock [get_name [lindex $clocks 0]]
  if {[llength $dumps]} {
    set open [expr {[cycle_share $gated_clock $clock] / 2.0}]
  } else {
    set open [expr {1.0 - (1.0 - [lindex [get_property $enable activity] 1])
      * (1.0 - [lindex [get_property $test_enable activity] 1])}]
  }
  lappend gate_open_shares [list $gated_clock $clock [expr {[cycle_share $clock_pin $clock] * $open}] $open]
}
if {![llength $dumps]} {
  foreach entry $gate_open_shares {
    lassign $entry gated_clock clock edges open
    set_power_activity -pins $gated_clock -activity $edges -duty [expr {0.5 * $open}] -clock $clock
  }
}

# GATED FLOPS
# A flop behind a closed gate keeps its state, so its output changes only in the cycles in which its clock
# pin sees an edge pair.
set scaled_flops {}
foreach entry $scan_flops {
  lassign $entry cell clock
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set pulses [expr {min(1.0, [cycle_share $clock_pin $clock] / 2.0)}]
  if {$pulses < 0.999} {
    lappend scaled_flops [list $cell $clock $pulses]
  }
}
if {![llength $dumps]} {
  foreach entry $scaled_flops {
    lassign $entry cell clock pulses
    set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] \
      -activity [expr {$flop_activity * $pulses}] -duty 0.5 -clock $clock
  }
  set power [design_figures]
}
set total_mw [dict get $power total total]
report_power > $::env(POWER_REPORT).groups

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report "Power of [[ord::get_db_block] getName] in $mode at TT, [format %.0f $core_period] ps core_clk and [format %.0f $ring_period] ps ring_clk"
puts $report "database $::env(POWER_ODB)"
puts $report "parasitics $::env(POWER_SPEF) ([expr {$drivers - $bare_drivers}] of $drivers drivers)"
puts $report "constraints $::env(POWER_SDC)"
puts $report ""
puts $report "Activity"
if {[llength $dumps]} {
  puts $report "- From [llength $dumps] value-change dumps of a zero-delay simulation of this netlist, under $dump_scope."
  puts $report "  Each dump holds only the cycles priced, and the figures below are the mean over the dumps."
  puts $report "- Glitches are not counted."
} else {
  switch -- $mode {
    shift {
      puts $report "- Scan shift at 10 ns on both clocks from a random scan load: every scan flop output changes with"
      puts $report "  a probability of 0.5 in each shift cycle and is high half of the time."
      puts $report "- scan_en, test_mode and both resets are held high. Each scan input changes with a probability of"
      puts $report "  0.5 per cycle, and the functional inputs are held."
      puts $report "- Every clock gate is open, since its test enable is scan_en, so every gated clock and every map"
      puts $report "  SRAM clock pulses in each cycle. The SRAM chip and write enables follow from scan_en."
    }
    capture {
      puts $report "- One launch-on-capture cycle at the functional core period from a random scan load. Each scan"
      puts $report "  flop output changes with a probability of 0.5 at the launch edge, in proportion to the cycles in"
      puts $report "  which its clock pin pulses. These are the capture cycles alone, not averaged with the shift."
      puts $report "- scan_en is low, test_mode and both resets are held high, and the scan and functional inputs are"
      puts $report "  held."
      puts $report "- Each clock gate opens in the share of cycles in which its enable, propagated from the random"
      puts $report "  state, is high. The map SRAMs are clocked through their own gates in the same way."
      puts $report "- ring_clk runs at 10 ns, and its flops launch as the core flops do, once per ring cycle."
    }
    func {
      puts $report "- Functional mode by the same method. Each scan flop output changes with a probability of"
      puts $report "  $flop_activity per cycle in which its clock pin pulses, and is high half of the time."
      puts $report "- Each sample bit changes with a probability of 0.5 per cycle and adc_valid is held high. Each"
      puts $report "  channel strobe is a one-cycle pulse every 8 cycles. Ring inputs change in 0.1 of the ring cycles."
      puts $report "- Each clock gate opens in the share of cycles in which its enable, propagated from the flops, is"
      puts $report "  high."
      puts $report "- Each map is read once in 16 cycles, when half of its read data bits change."
    }
  }
  puts $report "- Activities are propagated through the logic by the timer, which takes the inputs of a gate as"
  puts $report "  independent and switching at their own times. It therefore counts transitions that cancel in a"
  puts $report "  zero-delay simulation, and overstates the combinational power of deep arithmetic."
}
puts $report "- The SRAM power is what its Liberty model gives, without the fixed allowance per SRAM of the IR"
puts $report "  analysis."
puts $report ""
puts $report "Power (mW)"
puts $report [format "%-16s %10s %10s %10s %10s" group {*}$columns]
foreach group {{clock network} registers combinational macros total} {
  set row {}
  foreach column $columns {
    lappend row [format %.3f [dict get $power $group $column]]
  }
  puts $report [format "%-16s %10s %10s %10s %10s" $group {*}$row]
}
puts $report [format "%-16s %43.3f" {standard cells} [expr {$total_mw - [dict get $power macros total]}]]
puts $report ""
foreach entry $dump_totals {
  lassign $entry name total macros
  puts $report [format "dump %s: total %.3f mW, macros %.3f mW" $name $total $macros]
}
if {[llength $dumps] > 1} {
  puts $report "The lines below are taken from the last dump."
}
set open_sum 0.0
foreach entry $gate_open_shares {
  set open_sum [expr {$open_sum + [lindex $entry 3]}]
}
puts $report [format "scan flops %d, %d of them behind a gate that is not always open" [llength $scan_flops] \
  [llength $scaled_flops]]
if {[dict size $second_stages]} {
  puts $report [format "synchronizer second stages left to propagation %d" [dict size $second_stages]]
}
puts $report [format "clock gates %d, open in %.3f of the cycles on average" [llength $gate_open_shares] \
  [expr {[llength $gate_open_shares] ? $open_sum / [llength $gate_open_shares] : 0.0}]]
foreach sram $srams {
  set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
  set chip_enable [get_pins -of_objects $sram -filter "name == ce_in"]
  set write_enable [get_pins -of_objects $sram -filter "name == we_in"]
  puts $report [format "%s: clock edge pairs in %.3f of the cycles, chip enable high in %.3f, write enable high in %.3f" \
    [get_full_name $sram] [expr {[cycle_share $clock_pin core_clk] / 2.0}] \
    [lindex [get_property $chip_enable activity] 1] [lindex [get_property $write_enable activity] 1]]
}
if {$functional_report ne ""} {
  set channel [open $functional_report]
  set functional_text [read $channel]
  close $channel
  if {![regexp -line {^total +\S+ +\S+ +\S+ +(\S+)$} $functional_text -> functional_mw] || $functional_mw <= 0.0} {
    puts stderr "test_power: no functional total in $functional_report"
    exit 1
  }
  puts $report [format "ratio to the functional total of %.3f mW: %.3f" $functional_mw [expr {$total_mw / $functional_mw}]]
}
close $report
puts "test_power: $mode [format %.3f $total_mw] mW"
