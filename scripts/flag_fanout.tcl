# INPUTS
foreach name {FANOUT_ODB FANOUT_LIBS FANOUT_CLONE_MAP FANOUT_LIMIT FANOUT_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "flag_fanout: $name is not set"
    exit 1
  }
}
set damage none
if {[info exists ::env(FANOUT_DAMAGE)] && $::env(FANOUT_DAMAGE) ne ""} {
  set damage $::env(FANOUT_DAMAGE)
}
if {$damage ni {none merge}} {
  puts stderr "flag_fanout: unknown damage $damage"
  exit 1
}

foreach lib $::env(FANOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(FANOUT_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow flag_loads.tcl]

# CLONE MAP
# Every register and clone that the flow's clone map names must still stand in the database.
set registers {}
set file [open $::env(FANOUT_CLONE_MAP)]
gets $file header
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6 || [lindex $fields 1] ni {unchanged register clone}} {
    puts stderr "flag_fanout: unparsed clone map line: $line"
    exit 1
  }
  lappend registers [lrange $fields 0 1]
}
close $file
if {![llength $registers]} {
  puts stderr "flag_fanout: the clone map lists no register"
  exit 1
}

set missing 0
set listed {}
foreach entry $registers {
  lassign $entry name role
  if {[$block findInst $name] eq "NULL"} {
    puts stderr "flag_fanout: $name ($role) is not in the database"
    incr missing
  }
  dict set listed $name $role
}
foreach inst [$block getInsts] {
  if {[regexp {_clone[0-9]+$} [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    puts stderr "flag_fanout: [$inst getName] is a clone that the clone map does not list"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# DAMAGE
# merge: the loads of the first clone move to its source register, as if the clone had been removed.
if {$damage eq "merge"} {
  set clone [lindex [lsearch -inline -index 1 $registers clone] 0]
  regsub {_clone[0-9]+$} $clone {} source
  set source_net [[output_of [$block findInst $source]] getNet]
  set clone_net [[output_of [$block findInst $clone]] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source_net
    }
  }
  puts "flag_fanout: damage merge, loads of $clone moved to $source"
}

# LOADS
set limit $::env(FANOUT_LIMIT)
set report [open $::env(FANOUT_REPORT) w]
puts $report [format "%-44s %-9s %6s %8s %8s %6s" register role loads buffers inverted status]
set over 0
set most 0
foreach entry $registers {
  lassign $entry name role
  set net [[output_of [$block findInst $name]] getNet]
  if {$net eq "NULL"} {
    puts stderr "flag_fanout: $name drives no net"
    exit 1
  }
  lassign [sinks_of $net 0] sinks tree ports
  set loads [expr {[llength $sinks] + $ports}]
  set inverted [llength [lsearch -all -index 1 $sinks 1]]
  set status ok
  if {$loads > $limit} {
    set status OVER
    incr over
  }
  set most [expr {max($most, $loads)}]
  puts $report [format "%-44s %-9s %6d %8d %8d %6s" $name $role $loads [llength $tree] $inverted $status]
}
set verdict PASS
if {$over} {
  set verdict FAIL
}
set summary "flag fanout: $verdict, [llength $registers] registers and clones, at most $most loads (limit $limit)"
if {$over} {
  append summary ", $over over"
}
puts $report $summary
close $report
puts $summary
exit [expr {$over ? 1 : 0}]
