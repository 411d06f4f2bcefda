# INPUTS
foreach name {CLOCKS_ODB CLOCKS_SDC CLOCKS_LIBS CLOCKS_SPEF CLOCKS_CORNER CLOCKS_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "clock_insertion: $name is not set"
    exit 1
  }
}
proc fail {message} {
  puts stderr "clock_insertion: $message"
  exit 1
}

# One corner's libraries alone are read, so that every arrival belongs to that corner.
foreach lib $::env(CLOCKS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCKS_ODB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(CLOCKS_SDC)
if {[llength [all_clocks]] == 0} {
  fail "$::env(CLOCKS_SDC) defines no clock"
}
set_propagated_clock [all_clocks]
read_spef $::env(CLOCKS_SPEF)

# A clock driver without parasitics would be timed with no wire at all, so it fails the report.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set pin [sta::find_pin [string trim $line]]
  if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
    lappend unannotated [string trim $line]
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] clock drivers have no parasitics in $::env(CLOCKS_SPEF), such as [lindex $unannotated 0]"
}

# Every SRAM clock pin must be reached by a clock of the constraints.
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr srams
  }
}
set clocked_srams 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  if {[llength [get_property $pin clocks]] == 0} {
    fail "no clock reaches [get_full_name $pin]"
  }
  incr clocked_srams
}
if {$clocked_srams != $srams} {
  fail "$srams macros in the database, but $clocked_srams SRAM clock pins among the registers"
}

# ARRIVALS
# A sink's arrival is taken midway between its early and late arrival, as for the port budgets, and counted
# from the rising edge at the clock port.
set ps_per_unit [expr {[sta::time_ui_sta 1.0] / 1e-12}]
proc arrival_ps {object} {
  set late [get_property $object arrival_max_rise]
  set early [get_property $object arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      fail "no rising arrival at [get_full_name $object]"
    }
  }
  return [list [expr {($early + $late) / 2.0 * $::ps_per_unit}] [expr {$early * $::ps_per_unit}] \
    [expr {$late * $::ps_per_unit}]]
}

proc spread {sinks} {
  set arrivals [lmap sink $sinks {lindex $sink 1}]
  set minimum [tcl::mathfunc::min {*}$arrivals]
  set maximum [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [list $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

set names [lmap clock [all_clocks] {get_name $clock}]
if {[info exists ::env(CLOCKS_NAMES)] && [string trim $::env(CLOCKS_NAMES)] ne ""} {
  set names $::env(CLOCKS_NAMES)
}

set table [list [format "%-10s %-10s %6s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps skew_ps]]
set details {}
foreach name $names {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    fail "$::env(CLOCKS_SDC) defines no clock $name"
  }
  set port [lindex [get_property $clock sources] 0]
  if {$port eq ""} {
    fail "$name has no source pin"
  }
  set port_arrival [lindex [arrival_ps $port] 0]
  set port_slew [get_property $port slew_max_rise]
  if {![string is double -strict $port_slew]} {
    fail "no slew at the $name port"
  }

  set registers {}
  set sram_pins {}
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    lassign [arrival_ps $pin] arrival early late
    set sink [list [get_full_name $pin] [expr {$arrival - $port_arrival}]]
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend sram_pins $sink
      continue
    }
    lappend registers $sink
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  if {[llength $registers] == 0} {
    fail "$name reaches no register"
  }

  lassign [spread $registers] minimum mean maximum skew
  lappend table [format "%-10s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name registers [llength $registers] \
    $minimum $mean $maximum $skew]
  if {[llength $sram_pins]} {
    lassign [spread $sram_pins] sram_minimum sram_mean sram_maximum sram_skew
    lappend table [format "%-10s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $name sram [llength $sram_pins] \
      $sram_minimum $sram_mean $sram_maximum $sram_skew]
  } else {
    lappend table [format "%-10s %-10s %6d %8s %8s %8s %8s" $name sram 0 - - - -]
  }

  lappend details "" "$name"
  lappend details [format "  %-30s %.1f ps (port budgets count from this)" "register mean arrival" $mean]
  lappend details [format "  %-30s %.1f ps, slew %.1f ps" "arrival at the clock port" $port_arrival \
    [expr {$port_slew * $ps_per_unit}]]
  lappend details [format "  %-30s %.1f ps early to %.1f ps late" "registers with derates" \
    [expr {$earliest - $port_arrival}] [expr {$latest - $port_arrival}]]
  set ordered [lsort -real -index 1 $registers]
  lappend details [format "  %-30s %.1f ps  %s" "earliest register" [lindex $ordered 0 1] [lindex $ordered 0 0]]
  lappend details [format "  %-30s %.1f ps  %s" "latest register" [lindex $ordered end 1] [lindex $ordered end 0]]
  foreach sink [lsort -index 0 $sram_pins] {
    lassign $sink pin arrival
    lappend details [format "  %-30s %.1f ps (%+.1f from the register mean)  %s" "sram" $arrival \
      [expr {$arrival - $mean}] $pin]
  }
}

# REPORT
set report [open $::env(CLOCKS_REPORT) w]
puts $report "corner       $::env(CLOCKS_CORNER)"
puts $report "database     $::env(CLOCKS_ODB)"
puts $report "constraints  $::env(CLOCKS_SDC)"
puts $report "parasitics   $::env(CLOCKS_SPEF)"
puts $report "arrivals     midway between early and late, rising edge, from the clock port"
puts $report ""
puts $report [join $table "\n"]
puts $report [join $details "\n"]
close $report
