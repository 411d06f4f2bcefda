# INPUTS
foreach name {STAGES_ODB STAGES_SDC STAGES_LIBS STAGES_PARASITICS STAGES_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "kurtosis_stages: $name is not set"
    exit 2
  }
}
set first_stage 3
set last_stage 10
set spread_limit_ps 150.0
if {[info exists ::env(STAGES_SPREAD_LIMIT_PS)]} {
  set spread_limit_ps $::env(STAGES_SPREAD_LIMIT_PS)
}

foreach lib $::env(STAGES_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGES_ODB)

# CONSTRAINTS AND PARASITICS
# Behind a built tree the SDC takes its port budgets from the mean arrival and the clocks are propagated.
set ::clock_tree_built 1
if {[info exists ::env(STAGES_TREE)]} {
  set ::clock_tree_built $::env(STAGES_TREE)
}
read_sdc $::env(STAGES_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob -- $::env(STAGES_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  *.spef {
    read_spef $::env(STAGES_PARASITICS)
  }
  default {
    puts stderr "kurtosis_stages: unknown parasitics $::env(STAGES_PARASITICS)"
    exit 2
  }
}

# WORST SLACK OF EACH STAGE
# A stage is every register of the kurtosis unit whose name starts with stage<N>_. Its worst slack is the
# least setup slack over their data pins.
set report [open $::env(STAGES_REPORT) w]
puts $report [format "%-6s %9s %10s  %s" stage registers slack_ps worst_endpoint]
set worst_of_all {}
set best_of_all {}
set missing {}
for {set stage $first_stage} {$stage <= $last_stage} {incr stage} {
  set registers [get_cells -quiet "u_kurtosis.stage${stage}_*"]
  if {[llength $registers] == 0} {
    lappend missing $stage
    continue
  }
  set worst ""
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $registers -filter "direction == input"] {
    if {[get_property $pin is_clock] || ![regexp {/D$} [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [string is alpha $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    lappend missing $stage
    continue
  }
  # The property is in the SDC's units, ps.
  set worst_ps $worst
  puts $report [format "%-6s %9d %10.1f  %s" $stage [llength $registers] $worst_ps $worst_pin]
  if {$worst_of_all eq "" || $worst_ps < $worst_of_all} {
    set worst_of_all $worst_ps
  }
  if {$best_of_all eq "" || $worst_ps > $best_of_all} {
    set best_of_all $worst_ps
  }
}

# VERDICT
# A stage without registers or without a timed data pin means the report cannot judge the spread, which fails.
set verdict PASS
if {[llength $missing]} {
  puts $report "missing stages: $missing"
  set verdict FAIL
} else {
  set spread [expr {$best_of_all - $worst_of_all}]
  puts $report [format "spread_ps %.1f (limit %.1f)" $spread $spread_limit_ps]
  if {$spread > $spread_limit_ps} {
    set verdict FAIL
  }
}
puts $report "KURTOSIS STAGES $verdict"
close $report
if {$verdict ne "PASS"} {
  exit 1
}
