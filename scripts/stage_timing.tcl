# INPUTS
foreach name {TIMING_ODB TIMING_SDC TIMING_LIBS TIMING_PARASITICS TIMING_TREE TIMING_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "stage_timing: $name is not set"
    exit 1
  }
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built $::env(TIMING_TREE)
read_sdc $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Placed stages take the clock wires at M5, as the tree step does. Routed stages are extracted here or read
# the final SPEF.
source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob -- $::env(TIMING_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(TIMING_RCX_RULES)
    write_spef $::env(TIMING_REPORT).spef
    read_spef $::env(TIMING_REPORT).spef
  }
  *.spef {
    read_spef $::env(TIMING_PARASITICS)
  }
  default {
    puts stderr "stage_timing: unknown parasitics $::env(TIMING_PARASITICS)"
    exit 1
  }
}

# The port budgets count from the register nearest the mean clock arrival, which the wires move, so the SDC is read
# again with the parasitics in place, as sign-off reads it.
if {$::clock_tree_built} {
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}

set report [open $::env(TIMING_REPORT) w]
proc figure {name value} {
  puts $::report [format "%-28s %s" $name $value]
}

# SLACK
foreach side {max min} word {setup hold} {
  figure ${word}_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  figure ${word}_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  figure ${word}_failing [sta::endpoint_violation_count $side]
}

# CLOCKS
# Latency is taken midway between the early and late arrival at each register clock pin, as for the port budgets.
# SRAMs and clock gates are no sinks of the tree and are reported apart.
set sinks {}
set sram_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || [get_property $cell is_clock_gate]} {
    continue
  }
  set latency [expr {($late + $early) / 2.0}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    lappend sram_pins [list $clock [get_full_name $pin] $latency]
    continue
  }
  dict lappend sinks $clock [list $latency $slew [get_full_name $pin]]
}
if {!$::clock_tree_built} {
  set sinks {}
  set sram_pins {}
}
dict for {clock pins} $sinks {
  set latencies [lmap pin $pins {lindex $pin 0}]
  set slews [lmap pin $pins {lindex $pin 1}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict set means $clock $mean
  figure ${clock}_sinks [llength $pins]
  figure ${clock}_latency_ps [format "%.1f mean, %.1f to %.1f" $mean [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies]]
  figure ${clock}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
  figure ${clock}_slew_max_ps [format %.1f [tcl::mathfunc::max {*}$slews]]
  set ordered [lsort -real -index 0 $pins]
  figure ${clock}_earliest [format "%s %.1f" [lindex $ordered 0 2] [lindex $ordered 0 0]]
  figure ${clock}_latest [format "%s %.1f" [lindex $ordered end 2] [lindex $ordered end 0]]
}
foreach sram $sram_pins {
  lassign $sram clock name latency
  figure sram_clock [format "%s %.1f (%+.1f from the %s mean)" $name $latency [expr {$latency - [dict get $means $clock]}] $clock]
}

# CELLS
set cells 0
set slvt 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}
set dbu [$block getDbUnitsPerMicron]
figure cells $cells
figure cell_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]
figure buffers $buffers
figure slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]

# SRAM PATHS
# Worst slack into the SRAM inputs and through their read data, which bound the SRAM clock lead: a lead costs the
# inputs setup and pays their hold, and the read data the other way round.
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
if {[llength $sram_cells]} {
  set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && name != clk"]
  set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
  foreach side {max min} word {setup hold} {
    set into [find_timing_paths -path_delay $side -to $sram_inputs -group_path_count 1]
    set out_of [find_timing_paths -path_delay $side -through $sram_outputs -group_path_count 1]
    figure sram_inputs_${word}_ps [expr {[llength $into] ? [format %.1f [get_property [lindex $into 0] slack]] : "none"}]
    figure sram_read_${word}_ps [expr {[llength $out_of] ? [format %.1f [get_property [lindex $out_of 0] slack]] : "none"}]
  }
}

# PATHS
report_checks -path_delay max -group_path_count 5 -format end > $::env(TIMING_REPORT).paths
report_checks -path_delay min -group_path_count 5 -format end >> $::env(TIMING_REPORT).paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT).paths
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT).paths

# ENDPOINT CLASSES
# The worst setup path to each register group: the endpoint's instance name without bit indices, channel numbers
# and the flop's suffix, with the startpoint of its worst path. Written for the 1,000 worst endpoints.
set classes [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set start_pin [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  if {$slack eq "" || [string is double -strict $slack] == 0} {
    continue
  }
  set key [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} [regsub {/[A-Za-z0-9_]+$} $end_pin ""] ""] {[*]}]
  if {![dict exists $classes $key] || $slack < [lindex [dict get $classes $key] 0]} {
    dict set classes $key [list $slack $start_pin $end_pin]
  }
}
set class_file [open $::env(TIMING_REPORT).classes w]
foreach entry [lsort -real -index 1 [lmap {key value} $classes {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $entry key slack start_pin
  puts $class_file [format "%8.1f  %-60s from %s" $slack $key $start_pin]
}
close $class_file

# ELECTRICAL
# The timer leaves nets that case analysis holds constant out of the slew and load checks, which sign-off
# makes on every net, so the case is taken off the ports for the count. Slack is not read after this.
foreach port [all_inputs] {
  if {[sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
    unset_case_analysis $port
  }
}
figure slew_violations [sta::max_slew_violation_count]
figure capacitance_violations [sta::max_capacitance_violation_count]
close $report
