# SCAN SWAP
set block [ord::get_db_block]
set db [ord::get_db]

set twins {
  {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} {SDFHx\1_\2}
  {^DFFLQNx([0-9])_(ASAP7_75t_[A-Z]+)$} {SDFLx\1_\2}
}
set registers {^(DFF|SDF|DHL|DLL)}
set first_stage {(^|[./])sync_stage1(\\?\[|\$|$)}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "port scan_en has no net"
}

set swapped [dict create]
set kept {}
set already 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $registers $master]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $first_stage $name]} {
    lappend kept $name
    continue
  }
  if {[string match SDF* $master]} {
    incr already
    continue
  }
  set twin ""
  foreach {pattern replacement} $twins {
    if {[regexp $pattern $master]} {
      set twin [regsub $pattern $master $replacement]
    }
  }
  set twin_master [$db findMaster $twin]
  if {$twin eq "" || $twin_master eq "NULL"} {
    utl::error FLW 912 "register $name ($master) has no scan twin"
  }

  # The twin takes the register's nets and name, so that constraints and reports still find it.
  set scan [odb::dbInst_create $block $twin_master "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[$inst isPlaced]} {
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr swapped "$master $twin"
}

# REPORT
set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
set total 0
dict for {pair count} $swapped {
  puts $report [format "%-44s %6d" [join $pair " -> "] $count]
  incr total $count
}
puts $report [format "%-44s %6d" "already scan" $already]
puts $report [format "%-44s %6d" "synchronizer first stages kept" [llength $kept]]
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
utl::info FLW 913 "swapped $total registers to their scan twins, kept [llength $kept] synchronizer first stages"
