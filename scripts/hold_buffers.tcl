foreach name {HOLD_ODB HOLD_LIBS HOLD_LIMIT HOLD_DAMAGE HOLD_REPORT HOLD_ECO_ADDED HOLD_ECO_MAX_PCT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "hold_buffers: $name is not set"
    exit 1
  }
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

# CELLS ADDED AFTER ROUTING
# Each ECO session lists the cells that it added, one name a line. A session that changed nothing lists none.
set eco_added {}
foreach path $::env(HOLD_ECO_ADDED) {
  if {![file readable $path]} {
    puts stderr "hold_buffers: cannot read $path"
    exit 1
  }
  set list [open $path]
  foreach name [split [read $list] \n] {
    if {[string trim $name] ne ""} {
      dict set eco_added [string trim $name] 1
    }
  }
  close $list
}

# DAMAGE
# unlisted: one hold buffer takes a name that no repair gives. excess: a buffer goes in front of the data pin
# of limit + 1 registers, under the hold repair's own names. late: every hold buffer counts as added after
# routing.
switch $::env(HOLD_DAMAGE) {
  none {}
  late {
    foreach inst [$block getInsts] {
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        dict set eco_added [$inst getName] 1
      }
    }
  }
  unlisted {
    foreach inst [$block getInsts] {
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        $inst rename delay_fix_1
        break
      }
    }
  }
  excess {
    set count 0
    foreach inst [$block getInsts] {
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
      }
      incr count
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/D"] \
        -buffer_name hold_damage_$count -net_name hold_damage_$count
      if {$count > $::env(HOLD_LIMIT)} {
        break
      }
    }
  }
  default {
    puts stderr "hold_buffers: unknown damage $::env(HOLD_DAMAGE)"
    exit 1
  }
}

# BUFFERS BY ORIGIN
# Every buffer of the routed database is counted under the step that made it, by the name that the step gives.
# A buffer with any other name fails the check, since it could be an uncounted hold repair.
set origins {
  {hold repair}          {^hold(_damage_)?[0-9]+$}
  {clock tree}           {^(clkbuf_.*|sram_clock[0-9]*|.*_root)$}
  {setup and slew repair} {^(rebuffer|split|wire|load_slew|max_cap|max_length)[0-9]+$}
  {port buffers}         {^(input|output)[0-9]+$}
  {scan outputs}         {^scan_out_[0-9]+_buffer$}
  {spare cells}          {^spare_c[0-9]+_buf[24]_[0-9]+$}
}
set counts [dict create]
foreach {origin pattern} $origins {
  dict set counts $origin 0
}
set buffer_master [dict create]
set unlisted {}
set hold_cells [dict create]
set hold_after_routing 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $buffer_master $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    dict set buffer_master $master [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  if {![dict get $buffer_master $master]} {
    continue
  }
  set found ""
  foreach {origin pattern} $origins {
    if {[regexp $pattern [$inst getName]]} {
      set found $origin
      break
    }
  }
  if {$found eq ""} {
    lappend unlisted [$inst getName]
    continue
  }
  dict incr counts $found
  if {$found eq "hold repair"} {
    dict incr hold_cells $master
    incr hold_after_routing [dict exists $eco_added [$inst getName]]
  }
}

# REPORT
set hold [dict get $counts "hold repair"]
set report [open $::env(HOLD_REPORT) w]
puts $report "database $::env(HOLD_ODB)"
dict for {origin count} $counts {
  puts $report [format "%-24s %6d" $origin $count]
}
puts $report [format "%-24s %6d" unlisted [llength $unlisted]]
foreach master [lsort [dict keys $hold_cells]] {
  puts $report [format "  %-22s %6d" $master [dict get $hold_cells $master]]
}
set eco_share [expr {$hold ? 100.0 * $hold_after_routing / $hold : 0.0}]
puts $report [format "%-24s %6d" "hold, before routing" [expr {$hold - $hold_after_routing}]]
puts $report [format "%-24s %6d (%.1f%%, limit %s%%)" "hold, ECO after routing" $hold_after_routing $eco_share \
  $::env(HOLD_ECO_MAX_PCT)]
set failures {}
if {[llength $unlisted]} {
  lappend failures "[llength $unlisted] buffers of no known origin ([lrange $unlisted 0 4])"
}
if {$hold > $::env(HOLD_LIMIT)} {
  lappend failures "$hold hold-repair buffers, over the limit of $::env(HOLD_LIMIT)"
}
if {$eco_share > $::env(HOLD_ECO_MAX_PCT)} {
  lappend failures [format "the ECO added %d of the %d hold-repair buffers (%.1f%%, over %s%%)" $hold_after_routing \
    $hold $eco_share $::env(HOLD_ECO_MAX_PCT)]
}
if {[dict get $counts "clock tree"] == 0} {
  lappend failures "no clock tree buffers found, so the names were not read"
}
if {[llength $failures]} {
  puts $report "check-hold-buffers: FAIL: [join $failures {; }]"
} else {
  puts $report [format "check-hold-buffers: PASS, %d hold-repair buffers (limit %s), %d of them from the ECO after\
    routing (%.1f%%)" $hold $::env(HOLD_LIMIT) $hold_after_routing $eco_share]
}
close $report
exit [expr {[llength $failures] > 0}]
