source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_INPUT ECO_OUTPUT ECO_SDC ECO_MODE ECO_CORNER ECO_HOLD_MARGIN ECO_REPORT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco: $name is not set"
  }
}
set started [clock seconds]

# DESIGN, MODE AND CORNER
# Each mode and corner is repaired in a session of its own, as sign-off times them: constraints once read
# cannot be taken back, and a session that holds both corners read hold up to 4 ps better than either alone.
proc read_mode {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

foreach lib $::env([string toupper $::env(ECO_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
read_mode
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics are extracted from the routed wires and handed to the timer through a SPEF file.
proc extract {} {
  set spef $::env(RESULTS_DIR)/eco_$::env(ECO_MODE)_$::env(ECO_CORNER).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# The timer leaves nets that case analysis holds constant out of the slew and load checks, so the case is
# taken off for the count and the repair, and the SDC is read again after them.
proc free_constants {} {
  foreach port [all_inputs] {
    if {[sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]] in {0 1}} {
      unset_case_analysis $port
    }
  }
}

proc measure {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_ends [sta::endpoint_violation_count max]
  set hold_ends [sta::endpoint_violation_count min]
  free_constants
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  read_mode
  puts $::report [format "%-7s setup %8.1f ps (%d ends), hold %8.1f ps (%d ends), %d slew or load violations" \
    $label $setup $setup_ends $hold $hold_ends $electrical]
  return [list $setup $hold $electrical]
}

set report [open $::env(ECO_REPORT) w]
puts $report "mode $::env(ECO_MODE), corner $::env(ECO_CORNER)"
extract
lassign [measure before] setup hold electrical
if {$setup >= 0 && $hold >= $::env(ECO_HOLD_MARGIN) && !$electrical} {
  puts $report "setup, hold and electrical limits are met, the database is kept"
  close [open $::env(ECO_REPORT).added w]
  puts $report "runtime_s [expr {[clock seconds] - $started}]"
  close $report
  write_db $::env(ECO_OUTPUT)
  exit
}
report_checks -path_delay max -group_path_count 20 -format end > $::env(ECO_REPORT).before
report_checks -path_delay min -group_path_count 20 -format end >> $::env(ECO_REPORT).before

# REPAIR
# Cells that stand before the repair are locked while the new ones are legalized, so that only new and resized
# cells move and the nets of the other cells keep their wires.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {$setup < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}
# Only the ends that miss the margin are mended. Padding the ends that meet it, the repair's default, put 1,050
# buffers on a routed database for 24 missed ends (run r28).
if {$hold < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
}
if {$electrical} {
  free_constants
  repair_design
  read_mode
}

set unlocked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
    && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Nets on new, resized or moved cells lose their wires and are routed again.
# The names of the new cells are listed, so that the hold-buffer check can tell this step's buffers apart.
set changed {}
set added 0
set added_list [open $::env(ECO_REPORT).added w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    puts $added_list $name
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $added_list
puts $report "$added cells added, [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT).drc -verbose 1
set ::route_check_stage 5_4_eco_$::env(ECO_MODE)_$::env(ECO_CORNER)
source [file join [file dirname [info script]] route.tcl]
puts $report "router markers 0"

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract
measure after
report_checks -path_delay max -group_path_count 20 -format end > $::env(ECO_REPORT).after
report_checks -path_delay min -group_path_count 20 -format end >> $::env(ECO_REPORT).after
puts $report "runtime_s [expr {[clock seconds] - $started}]"
close $report
write_db $::env(ECO_OUTPUT)
