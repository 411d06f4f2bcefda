# SPARE CELLS
# Clusters of spare cells for metal-only changes, made once global placement has spread the logic. The first
# clusters sit among the registers that late fixes most often touch, and further ones are added until every cell
# lies within SPARE_RADIUS (Manhattan) of a cluster. Logic spares and their tie cells are dont_touch. Spare flops
# stay free, since the tree builder must connect their clock pins to a leaf, and join the scan chains, which are
# stitched after this step.
foreach name {SPARE_AREA_UM2 SPARE_RADIUS REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "spare cells: $name is not set"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# MIX
# One set of each cluster. ASAP7 has no 2:1 multiplexer, so the select is an AO22 with one of the inverters. The
# kinds that every cell must reach come first, so that they stand in the middle rows of the cluster.
set mix {
  inv   INVx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  buf2  BUFx2_ASAP7_75t_L   1
  buf4  BUFx4_ASAP7_75t_L   1
  ao21  AO21x1_ASAP7_75t_L  1
  oa21  OA21x2_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L  1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  dff   SDFHx1_ASAP7_75t_L  2
}
set masters {}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set set_area 0.0
foreach {kind master_name count} $mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "spare cells: no master $master_name"
  }
  dict set masters $kind $master
  set set_area [expr {$set_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OCCUPIED BINS
# Every standard cell, taps included, marks its 2 um bin.
# The stock flow sources hooks inside a procedure, so the procedures below read globals of their own.
set bin 2.0
set ::spare_bin $bin
set ::spare_block $block
set ::spare_dbu $dbu
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set i [expr {int(($x0 + $x1) / 2.0 / $dbu / $bin)}]
  set j [expr {int(($y0 + $y1) / 2.0 / $dbu / $bin)}]
  dict set occupied "$i $j" 1
}

set ::spare_occupied $occupied

proc bin_centre {key} {
  lassign $key i j
  return [list [expr {($i + 0.5) * $::spare_bin}] [expr {($j + 0.5) * $::spare_bin}]]
}

# The occupied bin nearest a point, so that no cluster is planned over an SRAM.
proc snap {x y} {
  set best ""
  set best_distance 1e12
  dict for {key value} $::spare_occupied {
    lassign [bin_centre $key] bx by
    set distance [expr {hypot($bx - $x, $by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $bx $by]
    }
  }
  return $best
}

# ANCHORS
# The ring node, the register file, the shadow registers and the detectors' flags, each at the centre of its
# registers.
set anchors {
  ring_node     ring_clk {u_ring.ring_out_ u_ring.held_word u_ring.frame_address u_ring.beat_count}
  register_file ring_clk {u_ring.ring_config u_ring.channel_config}
  shadow        core_clk {u_shadow.cfg_}
  impulse_flag  core_clk {u_envelope.impulse_flag}
  burst_flag    core_clk {u_kurtosis.stage10_flag u_kurtosis.stage10_valid}
}

set anchor_sums {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach {anchor clock prefixes} $anchors {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [box_of $inst] x0 y0 x1 y1
        dict lappend anchor_sums $anchor [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        break
      }
    }
  }
}

set clusters {}
foreach {anchor clock prefixes} $anchors {
  if {![dict exists $anchor_sums $anchor]} {
    utl::error FLW 982 "spare cells: no register of anchor $anchor ($prefixes)"
  }
  set points [dict get $anchor_sums $anchor]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lappend clusters [list $anchor $clock {*}[snap $x $y]]
}

# ALIGNERS
# Each aligner's cluster goes to the point that is nearest, in Manhattan distance, to the farthest of its frame
# counter, written-word count, map read and erasure registers. Where that point leaves a register beyond
# SPARE_RADIUS, the registers are split in two by distance and each part gets a cluster of its own: the erasure
# outputs of the channels whose SRAMs stand in the upper leg lie across the SRAM row from the rest of their aligner.
source [file join [file dirname [info script]] spare_groups.tcl]

# Centre and radius of the smallest Manhattan disc around points {x y}.
proc minimax_centre {points} {
  set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
  set radius [expr {max([tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us],
    [tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs]) / 2.0}]
  return [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}] $radius]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Two parts, seeded by the two registers farthest apart and refined a few times.
proc split_points {points} {
  lassign [minimax_centre $points] x y
  set first [lindex [lsort -real -decreasing -index 0 [lmap point $points {list [manhattan $point [list $x $y]] $point}]] 0 1]
  set second [lindex [lsort -real -decreasing -index 0 [lmap point $points {list [manhattan $point $first] $point}]] 0 1]
  set centres [list $first $second]
  for {set round 0} {$round < 8} {incr round} {
    set parts [list {} {}]
    foreach point $points {
      set side [expr {[manhattan $point [lindex $centres 0]] > [manhattan $point [lindex $centres 1]]}]
      lset parts $side [linsert [lindex $parts $side] end $point]
    }
    if {![llength [lindex $parts 0]] || ![llength [lindex $parts 1]]} {
      break
    }
    set centres [lmap part $parts {lrange [minimax_centre $part] 0 1}]
  }
  return $parts
}

set aligner_registers [aligner_registers $block]
if {![dict size $aligner_registers]} {
  utl::error FLW 987 "spare cells: no aligner registers found"
}
set plan_radius $::env(SPARE_RADIUS)
foreach channel [lsort -integer [dict keys $aligner_registers]] {
  set points {}
  foreach {group patterns} $::spare_aligner_groups {
    if {![dict exists $aligner_registers $channel $group]} {
      utl::error FLW 988 "spare cells: aligner $channel has no $group register ($patterns)"
    }
    foreach inst [dict get $aligner_registers $channel $group] {
      lassign [box_of $inst] x0 y0 x1 y1
      lappend points [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    }
  }
  lassign [minimax_centre $points] x y radius
  if {$radius <= $plan_radius} {
    lappend clusters [list aligner_$channel core_clk {*}[snap $x $y]]
    utl::info FLW 989 [format "spare cells: aligner %s, one cluster, registers within %.1f um" $channel $radius]
    continue
  }
  set radii {}
  foreach part [split_points $points] side {a b} {
    lassign [minimax_centre $part] x y radius
    lappend clusters [list aligner_${channel}$side core_clk {*}[snap $x $y]]
    lappend radii [format %.1f $radius]
  }
  utl::info FLW 989 "spare cells: aligner $channel, two clusters, registers within [join $radii { and }] um"
}

# COVER
# Greedy cover of the occupied bins: each new cluster goes to the candidate point, on a 4 um grid, that brings
# the most uncovered bins within the radius. The radius is Manhattan, as the wire of a fix runs, and is planned
# below the 30 um rule, since a spare stands up to 4 um from its cluster's centre and legalization moves it.
set radius $::env(SPARE_RADIUS)
set ::spare_radius $radius
set ::spare_reach [expr {int(ceil($radius / $bin))}]
set ::spare_uncovered $occupied
proc cover {x y} {
  set i0 [expr {int($x / $::spare_bin)}]
  set j0 [expr {int($y / $::spare_bin)}]
  for {set i [expr {$i0 - $::spare_reach}]} {$i <= $i0 + $::spare_reach} {incr i} {
    for {set j [expr {$j0 - $::spare_reach}]} {$j <= $j0 + $::spare_reach} {incr j} {
      if {[dict exists $::spare_uncovered "$i $j"]} {
        lassign [bin_centre "$i $j"] bx by
        if {abs($bx - $x) + abs($by - $y) <= $::spare_radius} {
          dict unset ::spare_uncovered "$i $j"
        }
      }
    }
  }
}
proc gain {x y} {
  set i0 [expr {int($x / $::spare_bin)}]
  set j0 [expr {int($y / $::spare_bin)}]
  set count 0
  for {set i [expr {$i0 - $::spare_reach}]} {$i <= $i0 + $::spare_reach} {incr i} {
    for {set j [expr {$j0 - $::spare_reach}]} {$j <= $j0 + $::spare_reach} {incr j} {
      if {[dict exists $::spare_uncovered "$i $j"]} {
        lassign [bin_centre "$i $j"] bx by
        if {abs($bx - $x) + abs($by - $y) <= $::spare_radius} {
          incr count
        }
      }
    }
  }
  return $count
}
foreach cluster $clusters {
  cover [lindex $cluster 2] [lindex $cluster 3]
}

set candidates {}
dict for {key value} $occupied {
  lassign $key i j
  if {$i % 2 == 0 && $j % 2 == 0} {
    lappend candidates [bin_centre $key]
  }
}
set gains [lmap candidate $candidates {gain {*}$candidate}]
while {[dict size $::spare_uncovered]} {
  # Gains only fall as bins are covered, so a candidate whose fresh gain still leads is the best.
  while {1} {
    set best [lindex [lsort -integer -decreasing -indices $gains] 0]
    set fresh [gain {*}[lindex $candidates $best]]
    lset gains $best $fresh
    if {$fresh >= [tcl::mathfunc::max {*}$gains]} {
      break
    }
  }
  if {$fresh > 0} {
    lassign [lindex $candidates $best] x y
  } else {
    # An occupied bin out of every candidate's reach, such as a few cells in a narrow column, gets a cluster at its
    # own centre.
    lassign [bin_centre [lindex [dict keys $::spare_uncovered] 0]] x y
    utl::info FLW 983 [format "spare cells: a cluster of its own for the lone bin at (%.1f, %.1f)" $x $y]
  }
  lappend clusters [list cover core_clk $x $y]
  cover $x $y
}

# PRUNE
# The greedy cover leaves late clusters that cover little of their own. A covering cluster goes again where every
# bin that it reaches is also reached by another cluster.
proc reached {x y} {
  set bins {}
  set i0 [expr {int($x / $::spare_bin)}]
  set j0 [expr {int($y / $::spare_bin)}]
  for {set i [expr {$i0 - $::spare_reach}]} {$i <= $i0 + $::spare_reach} {incr i} {
    for {set j [expr {$j0 - $::spare_reach}]} {$j <= $j0 + $::spare_reach} {incr j} {
      if {[dict exists $::spare_occupied "$i $j"]} {
        lassign [bin_centre "$i $j"] bx by
        if {abs($bx - $x) + abs($by - $y) <= $::spare_radius} {
          lappend bins "$i $j"
        }
      }
    }
  }
  return $bins
}
set reach_count {}
foreach cluster $clusters {
  foreach key [reached [lindex $cluster 2] [lindex $cluster 3]] {
    dict incr reach_count $key
  }
}
for {set index [expr {[llength $clusters] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $clusters $index] anchor clock x y
  if {$anchor ne "cover"} {
    continue
  }
  set bins [reached $x $y]
  if {[llength [lmap key $bins {expr {[dict get $reach_count $key] < 2 ? $key : [continue]}}]] == 0} {
    foreach key $bins {
      dict incr reach_count $key -1
    }
    set clusters [lreplace $clusters $index $index]
  }
}

# SETS
# The area budget is shared out in whole sets: one for each cluster, and the rest to the anchors in turn.
set budget [expr {int(round($::env(SPARE_AREA_UM2) / $set_area))}]
set count [llength $clusters]
set anchor_count [llength [lmap cluster $clusters {expr {[lindex $cluster 0] eq "cover" ? [continue] : 1}}]]
set sets [lrepeat $count 1]
for {set k 0} {$k < $budget - $count} {incr k} {
  set index [expr {$k % $anchor_count}]
  lset sets $index [expr {[lindex $sets $index] + 1}]
}

# CELLS
proc clock_net {port} {
  set bterm [$::spare_block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 984 "spare cells: no net on port $port"
  }
  return [$bterm getNet]
}

proc place_at {inst x y} {
  $inst setLocation [expr {int($x * $::spare_dbu)}] [expr {int($y * $::spare_dbu)}]
  $inst setPlacementStatus PLACED
}

set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report [format "%-10s %-14s %8s %8s %-8s %4s %5s" cluster anchor x_um y_um clock sets cells]
set total_area 0.0
set total_cells 0
set row_width 6.0
set spare_gap 1.0
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 990 "spare cells: port scan_en has no net"
}
set row_height 0.27
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $clusters $index] anchor clock x y
  set prefix [format "spare_c%02d" $index]
  set clock_net [clock_net $clock]
  set cells {}
  set number {}
  for {set copy 0} {$copy < [lindex $sets $index]} {incr copy} {
    foreach {kind master_name per_set} $mix {
      for {set k 0} {$k < $per_set} {incr k} {
        set n [expr {[dict exists $number $kind] ? [dict get $number $kind] : 0}]
        dict set number $kind [expr {$n + 1}]
        lappend cells [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_${kind}_$n]
      }
    }
  }

  # Each spare stands beside a tie cell of its own, which ties its inputs low, and the pairs stand apart on every
  # other row. Shared tie nets crossed a packed cluster on M2, and a fix could then reach a spare's pins only by
  # rerouting its neighbours (run r17). Flop clocks join the clock net, and a flop's scan enable joins scan_en,
  # while its scan input stays open for the stitch, so that a fix that takes the flop finds it on a chain.
  set cursor 0.0
  set row 0
  set tie_cells {}
  set tie_width [expr {[$tie_master getWidth] / double($dbu)}]
  for {set n 0} {$n < [llength $cells]} {incr n} {
    set inst [lindex $cells $n]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu) + $tie_width}]
    if {$cursor + $width > $row_width} {
      set cursor 0.0
      incr row
    }
    set offset [expr {($row % 2 ? -1 : 1) * (($row + 1) / 2) * 2 * $row_height}]
    set left [expr {$x - $row_width / 2 + $cursor}]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$n]
    set tie_net [odb::dbNet_create $block ${prefix}_low_$n]
    [$tie findITerm L] connect $tie_net
    lappend tie_cells $tie $tie_net
    place_at $tie $left [expr {$y + $offset}]
    place_at $inst [expr {$left + $tie_width}] [expr {$y + $offset}]
    set cursor [expr {$cursor + $width + $spare_gap}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$pin ne "SI"} {
        $iterm connect $tie_net
      }
    }
  }
  foreach {tie net} $tie_cells {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
      $inst setDoNotTouch 1
    }
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set total_area [expr {$total_area + $area}]
  incr total_cells [llength $cells]
  puts $report [format "%-10s %-14s %8.2f %8.2f %-8s %4d %5d" $prefix $anchor $x $y $clock [lindex $sets $index] \
    [llength $cells]]
}
puts $report [format "total: %d clusters, %d spare cells, %.2f um2 without the tie cells" $count $total_cells \
  $total_area]
close $report
utl::info FLW 985 [format "spare cells: %d clusters, %d cells, %.2f um2" $count $total_cells $total_area]

# REVISION PAIRS
# The open cell of each revision bit moves beside the one that drives the bit, so that a change of the bit is a
# short jog of metal.
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_ring.g_revision\\\[$bit\\\].u_cell"
  set high [$block findInst $prefix.u_tie_high]
  set low [$block findInst $prefix.u_tie_low]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 986 "revision bit $bit has lost a cell"
  }
  set driver $high
  set open $low
  set net [[$low findITerm L] getNet]
  if {$net ne "NULL" && [$net getName] eq "$prefix.value"} {
    set driver $low
    set open $high
  }
  lassign [box_of $driver] x0 y0 x1 y1
  $open setLocation $x1 $y0
  $open setPlacementStatus PLACED
}

global_connect
