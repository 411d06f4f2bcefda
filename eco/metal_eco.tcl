source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_BASE_ODB ECO_PATCH ECO_OUTPUT ECO_REPORT ECO_LAYERS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "metal_eco: $name is not set"
  }
}
set started [clock seconds]
# ECO_DAMAGE=open takes the wires off one rerouted net after routing, which the open-net check must find.
set damage [expr {[env_var_exists_and_non_empty ECO_DAMAGE] ? $::env(ECO_DAMAGE) : "none"}]
# ECO_HOLD=none lets the router move the wires of nets that the patch left alone, as release 1.2's session did.
set hold [expr {[env_var_exists_and_non_empty ECO_HOLD] ? $::env(ECO_HOLD) : "all"}]
# ECO_TRIM=lost keeps the wire of a changed net that keeps its driver, less the branches to the pins it loses.
set trim [expr {[env_var_exists_and_non_empty ECO_TRIM] ? $::env(ECO_TRIM) : "none"}]
# ECO_MARKED says what a net that a marker names takes into the next round: destroy takes its wire off, so that it
# is routed afresh; keep leaves the wire for the router to mend where the marker is; released keeps the wires of
# released nets and takes off those of changed nets; restore does the same, but gives a changed net that kept
# its wire (extended or trimmed) that wire back as it was before the first round. ECO_ROUNDS is the number of
# rounds.
set marked_mode [expr {[env_var_exists_and_non_empty ECO_MARKED] ? $::env(ECO_MARKED) : "destroy"}]
set rounds [expr {[env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 3}]
# ECO_NEAR_UM above 0 also releases every held net with a wire that close to a marker, so that the router can move
# a neighbour that a marker does not name, such as one beside a blocked pin.
set near_um [expr {[env_var_exists_and_non_empty ECO_NEAR_UM] ? $::env(ECO_NEAR_UM) : 0}]

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set report [open $::env(ECO_REPORT) w]
puts $report "base $::env(ECO_BASE_ODB)"
puts $report "patch $::env(ECO_PATCH)"

# PATCH COMMANDS
# Names are compared without the escapes that the database keeps in front of brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1000 "metal_eco: no instance $name"
  }
  return $inst
}

# The one instance whose plain name matches the pattern, such as a register with its cell suffix. Only * is a
# wildcard, and brackets stand for themselves.
proc eco_register {pattern} {
  set glob [string map {[ \\[ ] \\] ? \\?} $pattern]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $glob [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1001 "metal_eco: [llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1002 "metal_eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 1003 "metal_eco: [$inst getName] has no output"
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 1004 "metal_eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {inst x y} {
  lassign [eco_location $inst] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Moves a pin to a net, or leaves it open with NULL. The database refuses to connect a pin of a dont_touch cell or
# a dont_touch net, so the flags are taken off for the change and set again after it.
proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  set kept {}
  foreach object [list $inst [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts $::report [format "connect %-60s %-4s %s" [plain [$inst getName]] $pin \
    [expr {$net eq "NULL" ? "open" : [plain [$net getName]]}]]
}

# Half the perimeter of the box around a net's pins and a point, in database units: the wire that is routed
# again when a pin at that point joins the net.
proc eco_span {net x y} {
  set xs [list $x]
  set ys [list $y]
  foreach iterm [$net getITerms] {
    lassign [eco_location [$iterm getInst]] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}]
}

# TRACING
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# The nets of a fan-in cone, up to a number of cell levels and never through a register.
proc eco_cone {net levels} {
  set cone [dict create [$net getName] $net]
  set front [list $net]
  for {set level 0} {$level < $levels && [llength $front]} {incr level} {
    set next {}
    foreach current $front {
      set driver [eco_driver $current]
      if {$driver eq "NULL" || [eco_sequential [$driver getInst]]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $cone [$input getName]]} {
          dict set cone [$input getName] $input
          lappend next $input
        }
      }
    }
    set front $next
  }
  return [dict values $cone]
}

# A net and its copies through buffers and inverters, each with its parity against the net (1 where inverted).
proc eco_copies {net parity} {
  set copies [dict create [$net getName] [list $net $parity]]
  set front [list $net $parity]
  while {[llength $front]} {
    set next {}
    foreach {current current_parity} $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![string match {BUF*} $master] && ![string match {HB*} $master]
          && ![string match {INV*} $master]} {
          continue
        }
        set output [[eco_output $inst] getNet]
        if {$output eq "NULL" || [dict exists $copies [$output getName]]} {
          continue
        }
        set output_parity [expr {[string match {INV*} $master] ? !$current_parity : $current_parity}]
        dict set copies [$output getName] [list $output $output_parity]
        lappend next $output $output_parity
      }
    }
    set front $next
  }
  return $copies
}

# SPARE CELLS
# A spare is free while its output drives nothing and each input but a flop's clock hangs on a tie cell of its own
# cluster. From release 1.3 the spare flops are on the scan chains, so a flop's scan input and enable may hang on
# its chain, and its output may drive the next scan input or the chain's end.
proc chain_load {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set master [[$inst getMaster] getName]
  if {![string match {BUF*} $master] && ![string match {HB*} $master]} {
    return 0
  }
  # A buffer on the chain, such as a hold buffer on the scan hop or the buffer of a chain's end.
  set output [[eco_output $inst] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach bterm [$output getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  set loads 0
  foreach other [$output getITerms] {
    if {[$other getInst] eq $inst} {
      continue
    }
    if {![chain_load $other]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads || [llength [$output getBTerms]]}]
}

proc spare_free {inst} {
  set name [$inst getName]
  if {![regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
    return 0
  }
  set master [$inst getMaster]
  set chained [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || $pin eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && !($chained && [chain_load $other])} {
          return 0
        }
      }
      if {[llength [$net getBTerms]] && !$chained} {
        return 0
      }
    } elseif {$net eq "NULL"} {
      return 0
    } elseif {$chained && $pin in {SI SE}} {
      continue
    } else {
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ${cluster}_tie_* [[$other getInst] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    }
  }
  return 1
}

# Takes the free spare of a kind (inv, nand2, ao21, ...) nearest to a point, from any cluster or from the one named. Its inputs stay on their tie cell until
# the patch moves them, so that an input that the change does not use, such as a flop's scan enable, stays low.
set spare_clusters {}
set spares_taken {}
proc eco_spare {kind x y {cluster spare_c*}} {
  set best NULL
  foreach inst [$::block getInsts] {
    if {![string match "${cluster}_${kind}_*" [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    set distance [eco_distance $inst $x $y]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 1005 "metal_eco: no free spare of kind $kind in $cluster"
  }
  regexp {^(spare_c[0-9]+)_} [$best getName] -> cluster
  dict set ::spare_clusters $cluster 1
  dict set ::spares_taken [$best getName] 1
  set dbu [$::block getDbUnitsPerMicron]
  puts $::report [format "spare %s (%s), %.1f um from (%.1f, %.1f)" [$best getName] [[$best getMaster] getName] \
    [expr {double($best_distance) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $best
}

# REVISION CELLS
# Each bit's net is driven by the tie-high or the tie-low cell of its pair, and the other cell's output hangs on
# a net of its own. Changing a bit swaps the two nets between the cells.
proc eco_revision {value} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set prefix "u_ring.g_revision\\\[$bit\\\].u_cell"
    set high [eco_inst $prefix.u_tie_high]
    set low [eco_inst $prefix.u_tie_low]
    set bit_net [$::block findNet $prefix.value]
    if {$bit_net eq "NULL"} {
      utl::error FLW 1006 "metal_eco: no net $prefix.value"
    }
    set high_net [[eco_pin $high H] getNet]
    set low_net [[eco_pin $low L] getNet]
    set wanted [expr {($value >> $bit) & 1}]
    if {$high_net eq $bit_net} {
      set now 1
    } elseif {$low_net eq $bit_net} {
      set now 0
    } else {
      utl::error FLW 1007 "metal_eco: neither cell of revision bit $bit drives $prefix.value"
    }
    if {$wanted == $now} {
      continue
    }
    set open_net [expr {$now ? $low_net : $high_net}]
    eco_connect $high H NULL
    eco_connect $low L NULL
    eco_connect $high H [expr {$wanted ? $bit_net : $open_net}]
    eco_connect $low L [expr {$wanted ? $open_net : $bit_net}]
  }
}

# BASE
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# CHANGE
source $::env(ECO_PATCH)

# A metal-only change leaves every cell where it stands.
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts $report "cell added: [plain $name]"
    incr cell_changes
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts $report "cell moved or resized: [plain $name]"
    incr cell_changes
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  puts $report "cell removed: [plain $name]"
  incr cell_changes
}
if {$cell_changes} {
  close $report
  utl::error FLW 1008 "metal_eco: the patch added, moved, resized or removed $cell_changes cells"
}
foreach name [lsort [dict keys $spares_taken]] {
  puts $report "spare taken [plain $name] ([[[$block findInst $name] getMaster] getName])"
}

# CHANGED NETS
# The shapes of a wire, segments and vias, as a sorted list
proc wire_shapes {wire} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set result {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getName] : [[$shape getVia] getName]}]
      lappend result [list via $via {*}[$shape getViaXY]]
    } else {
      lappend result [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $result]
}

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
if {![dict size $changed]} {
  close $report
  utl::error FLW 1009 "metal_eco: the patch changed no net"
}

# BRANCH TRIM
# The router writes each segment and each via of a wire as a path of its own, so a wire is taken apart into those
# elements, the branches that end on a lost pin are cut back to the nearest junction, and the rest is written again
# element by element.
proc wire_elements {wire} {
  set elements {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set point {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $step {
      0 - 1 {
        set layer [$decoder getLayer]
        set point {}
        if {[$decoder getWireType] ne "ROUTED"} {
          return NULL
        }
      }
      4 - 5 {
        if {$step == 4} {
          lassign [$decoder getPoint] x y
          set ext -1
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $point]} {
          lappend elements [list segment $layer {*}$point $x $y $ext]
        }
        set point [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$step == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lassign $point x y
        lappend elements [list via $via $step $x $y [$via getBottomLayer] [$via getTopLayer]]
        set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set point [list $x $y -1]
      }
      8 {
        lassign $point x y
        lassign [$decoder getRect] x1 y1 x2 y2
        lappend elements [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
      9 - 10 {}
      default {
        return NULL
      }
    }
  }
  return $elements
}

# Boxes of an element by layer, as drawn: a segment with its width and end extensions, a via with its own boxes.
proc element_boxes {element} {
  switch -- [lindex $element 0] {
    segment {
      lassign $element kind layer x1 y1 e1 x2 y2 e2
      set half [expr {[$layer getWidth] / 2}]
      set e1 [expr {$e1 < 0 ? $half : $e1}]
      set e2 [expr {$e2 < 0 ? $half : $e2}]
      if {$y1 == $y2 && $x1 != $x2} {
        set left [expr {$x1 < $x2 ? $x1 - $e1 : $x2 - $e2}]
        set right [expr {$x1 < $x2 ? $x2 + $e2 : $x1 + $e1}]
        return [list [list $layer $left [expr {$y1 - $half}] $right [expr {$y1 + $half}]]]
      }
      set bottom [expr {$y1 < $y2 ? $y1 - $e1 : $y2 - $e2}]
      set top [expr {$y1 < $y2 ? $y2 + $e2 : $y1 + $e1}]
      return [list [list $layer [expr {min($x1, $x2) - $half}] $bottom [expr {max($x1, $x2) + $half}] $top]]
    }
    via {
      lassign $element kind via step x y bottom top
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]]
        }
      }
      return $boxes
    }
    rect {
      return [list [lrange $element 1 end]]
    }
  }
}

# Where another element meets this one: a via's bottom or top layer, a segment's first or second end or its middle.
proc element_side {element boxes other} {
  switch -- [lindex $element 0] {
    via {
      lassign $element kind via step x y bottom top
      set sides {}
      foreach box $boxes {
        if {[boxes_touch [list $box] $other]} {
          set layer [lindex $box 0]
          lappend sides [expr {$layer eq $bottom ? "bottom" : ($layer eq $top ? "top" : "middle")}]
        }
      }
      set sides [lsort -unique $sides]
      return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "middle"}]
    }
    segment {
      lassign $element kind layer x1 y1 e1 x2 y2 e2
      set half [expr {[$layer getWidth] / 2}]
      set first [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]]
      set second [list [list $layer [expr {$x2 - $half}] [expr {$y2 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}]]]
      set at_first [boxes_touch $first $other]
      set at_second [boxes_touch $second $other]
      if {$at_first && !$at_second} {
        return first
      } elseif {$at_second && !$at_first} {
        return second
      }
      return middle
    }
  }
  return middle
}

proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Pin shapes of an instance pin, placed, as boxes by layer.
proc pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set box [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $box
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Writes a net's wire again from its elements, each as a path of its own.
proc encode_elements {net elements} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    switch -- [lindex $element 0] {
      segment {
        lassign $element kind layer x1 y1 e1 x2 y2 e2
        $encoder newPath $layer ROUTED
        if {$e1 < 0} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $e1 }
        if {$e2 < 0} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $e2 }
      }
      via {
        lassign $element kind via step x y bottom top
        $encoder newPath $bottom ROUTED
        $encoder addPoint $x $y
        if {$step == 7} { $encoder addTechVia $via } else { $encoder addVia $via }
      }
      rect {
        lassign $element kind layer x1 y1 x2 y2
        set cx [expr {($x1 + $x2) / 2}]
        set cy [expr {($y1 + $y2) / 2}]
        $encoder newPath $layer ROUTED
        $encoder addPoint $cx $cy
        $encoder addRect [expr {$x1 - $cx}] [expr {$y1 - $cy}] [expr {$x2 - $cx}] [expr {$y2 - $cy}]
      }
    }
  }
  $encoder end
}

# Cuts from the wire every element that leads only to a lost pin, and returns how many elements are kept and cut.
proc trim_wire {net lost} {
  set wire [$net getWire]
  set elements [wire_elements $wire]
  if {$elements eq "NULL"} {
    return {}
  }
  set count [llength $elements]
  set boxes [lmap element $elements {element_boxes $element}]
  set kept_pins {}
  foreach iterm [$net getITerms] {
    lappend kept_pins [pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend kept_pins [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  set anchored {}
  set neighbours {}
  for {set i 0} {$i < $count} {incr i} {
    set anchor 0
    foreach pin $kept_pins {
      if {[boxes_touch [lindex $boxes $i] $pin]} {
        set anchor 1
        break
      }
    }
    lappend anchored $anchor
    set near {}
    for {set j 0} {$j < $count} {incr j} {
      if {$i != $j && [boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        lappend near $j [element_side [lindex $elements $i] [lindex $boxes $i] [lindex $boxes $j]]
      }
    }
    lappend neighbours $near
  }

  # Starting from the elements on a lost pin, an element whose live neighbours all meet it on one side, and
  # which touches no kept pin, is taken off, and its neighbours are looked at next.
  set alive [lrepeat $count 1]
  set front {}
  for {set i 0} {$i < $count} {incr i} {
    foreach pin $lost {
      if {[boxes_touch [lindex $boxes $i] $pin]} {
        lappend front $i
      }
    }
  }
  while {[llength $front]} {
    set next {}
    foreach i $front {
      if {![lindex $alive $i] || [lindex $anchored $i]} {
        continue
      }
      set sides {}
      set live {}
      foreach {j side} [lindex $neighbours $i] {
        if {[lindex $alive $j]} {
          dict set sides $side 1
          lappend live $j
        }
      }
      if {[dict size $sides] <= 1 && ![dict exists $sides middle]} {
        lset alive $i 0
        lappend next {*}$live
      }
    }
    set front $next
  }
  set cut [llength [lsearch -all $alive 0]]
  if {!$cut} {
    return [list $count 0]
  }
  set kept {}
  foreach element $elements live $alive {
    if {$live} {
      lappend kept $element
    }
  }
  encode_elements $net $kept
  return [list [expr {$count - $cut}] $cut]
}

# The pins that a changed net had before the patch and has no more, as placed shapes.
proc lost_pins {net before} {
  set now [net_pins $net]
  set lost {}
  foreach pin $before {
    if {$pin in $now} {
      continue
    }
    set split [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      return NULL
    }
    lappend lost [pin_boxes [$inst findITerm [string range $pin [expr {$split + 1}] end]]]
  }
  return $lost
}

proc driver_pin {net} {
  set driver [eco_driver $net]
  return [expr {$driver eq "NULL" ? "" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
}

# A net that only gained pins keeps its wire, and the router adds the branches to the new pins. With ECO_TRIM=lost,
# a net that keeps its driver keeps its wire less the branches to the pins that it lost. Every other changed net
# loses its wire.
set extended {}
set trimmed {}
set kept_elements {}
dict for {name net} $changed {
  set grown [expr {[dict exists $pins_before $name] && [$net getWire] ne "NULL"}]
  if {$grown} {
    foreach pin [dict get $pins_before $name] {
      if {$pin ni [net_pins $net]} {
        set grown 0
      }
    }
  }
  set cut {}
  if {!$grown && $trim eq "lost" && [dict exists $pins_before $name] && [$net getWire] ne "NULL"
    && [driver_pin $net] ne "" && [driver_pin $net] in [dict get $pins_before $name]} {
    set lost [lost_pins $net [dict get $pins_before $name]]
    if {$lost ne "NULL" && [llength $lost]} {
      set cut [trim_wire $net $lost]
    }
  }
  if {$grown} {
    dict set extended $name [wire_shapes [$net getWire]]
    dict set kept_elements $name [wire_elements [$net getWire]]
  } elseif {[llength $cut]} {
    dict set trimmed $name [wire_shapes [$net getWire]]
    dict set kept_elements $name [wire_elements [$net getWire]]
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "changed [plain $name]: [llength [net_pins $net]] pins[expr {$grown ? ", extended" : ""}][expr {[llength $cut] ? ", trimmed to [lindex $cut 0] elements ([lindex $cut 1] cut)" : ""}]"
}
puts $report "nets changed [dict size $changed], extended [dict size $extended][expr {$trim eq "lost" ? ", trimmed [dict size $trimmed]" : ""}]"

# HELD WIRES
# The router rips up any wire near a marker that it is fixing, of whatever net. Each net that the patch left alone
# is therefore shown to it as special wiring, which it never moves, and its own wire is set aside and put back after
# routing, unchanged.
set held {}
set held_boxes {}
if {$hold eq "all"} {
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    set box [$wire getBBox]
    dict set held_boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $net $wire $special]
  }
}
puts $report "nets held [dict size $held]"

# ROUTE
# The changed nets are routed on the layers of ECO_LAYERS alone, so that the masks above stay the release's. Where
# the router leaves markers, the held nets that they name are released, their wires taken off, and the round is
# routed again. A released net gets fresh guides from the global route, which sees every held wire. Rerouting a
# neighbour inside its stored guides fails, since the final wires of most nets have left the guides of the
# release's global route (run r22).
proc release {name} {
  lassign [dict get $::held $name] net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
  dict unset ::held $name
  dict set ::released_shapes $name [wire_shapes $wire]
}
set released_shapes {}

# The boxes of a marker file, in database units.
proc marker_boxes {file} {
  set dbu [$::block getDbUnitsPerMicron]
  set boxes {}
  set lines [open $file]
  while {[gets $lines line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  close $lines
  return $boxes
}

# Held nets whose special wiring comes within a distance of a marker box.
proc held_near {boxes distance} {
  set found {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {$x1 - $distance}]
    set y1 [expr {$y1 - $distance}]
    set x2 [expr {$x2 + $distance}]
    set y2 [expr {$y2 + $distance}]
    dict for {name net_box} $::held_boxes {
      if {![dict exists $::held $name]} {
        continue
      }
      lassign $net_box nx1 ny1 nx2 ny2
      if {$nx1 > $x2 || $nx2 < $x1 || $ny1 > $y2 || $ny2 < $y1} {
        continue
      }
      foreach sbox [[lindex [dict get $::held $name] 2] getWires] {
        if {[$sbox xMin] <= $x2 && [$sbox xMax] >= $x1 && [$sbox yMin] <= $y2 && [$sbox yMax] >= $y1} {
          dict set found $name 1
          break
        }
      }
    }
  }
  return [dict keys $found]
}

proc marker_nets {file} {
  set names {}
  set lines [open $file]
  while {[gets $lines line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        dict set names [string range $source 4 end] 1
      }
    }
  }
  close $lines
  return [dict keys $names]
}

lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ECO_LAYERS) -clock $::env(ECO_LAYERS)
set released {}
if {$hold eq "all"} {
  for {set round 1} {$round <= $rounds} {incr round} {
    global_route
    detailed_route -output_drc $::env(ECO_REPORT).drc$round -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    set names [marker_nets $::env(ECO_REPORT).drc$round]
    puts $report "round $round: router markers name [llength $names] nets"
    if {![llength $names] || $round == $rounds} {
      break
    }
    if {$near_um > 0} {
      set near [held_near [marker_boxes $::env(ECO_REPORT).drc$round] \
        [expr {round($near_um * [$block getDbUnitsPerMicron])}]]
      foreach name $near {
        if {$name ni $names} {
          release $name
          dict set released $name $round
          puts $report "released [plain $name] after round $round, near a marker"
        }
      }
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1011 "metal_eco: router marker names an unknown net $name"
      }
      set was_held [dict exists $held [$net getName]]
      if {$was_held} {
        release [$net getName]
        dict set released [$net getName] $round
        puts $report "released [plain [$net getName]] after round $round"
      }
      set destroy [expr {$marked_mode eq "destroy" || ($marked_mode in {released restore} && !$was_held)}]
      set restore [expr {$marked_mode eq "restore" && [dict exists $kept_elements [$net getName]]
        && [dict get $kept_elements [$net getName]] ne "NULL"}]
      if {$restore} {
        encode_elements $net [dict get $kept_elements [$net getName]]
        puts $report "restored the kept wire of [plain [$net getName]] after round $round"
      } elseif {$destroy && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
} else {
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORT).drc -verbose 1
}
puts $report "nets released [dict size $released]"

set rerouted_untouched 0
dict for {name shapes} $released_shapes {
  set wire [[$block findNet $name] getWire]
  set now [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  if {$now ne $shapes} {
    incr rerouted_untouched
    set gone [llength [lmap item $shapes {expr {$item in $now ? [continue] : $item}}]]
    puts $report "rerouted untouched [plain $name]: $gone of [llength $shapes] shapes gone, [llength $now] now"
  }
}
puts $report "untouched nets rerouted $rerouted_untouched of [dict size $released_shapes] released"

foreach name [dict keys $held] {
  release $name
}

# NEW WIRES
# The layers of the changed nets' wires, and what each extended net kept of its old wire.
set new_layers {}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict incr new_layers [[$decoder getLayer] getName]
    }
  }
}
puts $report "rerouted wire segments by layer: $new_layers"
set intact 0
dict for {name shapes} $extended {
  set wire [[$block findNet $name] getWire]
  set now [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  set missing [llength [lmap item $shapes {expr {$item in $now ? [continue] : $item}}]]
  puts $report "extended [plain $name]: [llength $shapes] shapes before, [llength $now] after, $missing of the old ones gone"
  if {!$missing} {
    incr intact
  }
}
puts $report "nets extended with every old shape kept $intact of [dict size $extended]"
if {$trim eq "lost"} {
  set intact 0
  dict for {name shapes} $trimmed {
    set wire [[$block findNet $name] getWire]
    set now [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    set missing [llength [lmap item $shapes {expr {$item in $now ? [continue] : $item}}]]
    puts $report "trimmed [plain $name]: [llength $shapes] shapes kept, [llength $now] after, $missing of the kept ones gone"
    if {!$missing} {
      incr intact
    }
  }
  puts $report "nets trimmed with every kept shape still there $intact of [dict size $trimmed]"
}
set ::route_check_stage 6_0_metal_eco
source $::env(DESIGN_HOME)/flow/route.tcl
puts $report "router markers 0"

# OPEN NETS
# The router's markers do not show a pin that its net's metal misses, and extraction stops on one.
if {$damage eq "open"} {
  set net [lindex [lmap net [dict values $changed] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}] 0]
  odb::dbWire_destroy [$net getWire]
  puts $report "damage: wires of [plain [$net getName]] taken off"
}
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  close $report
  utl::error FLW 1010 "metal_eco: the routed nets are not all connected ($message)"
}
puts $report "open nets 0"

puts $report "runtime_s [expr {[clock seconds] - $started}]"
close $report
write_db $::env(ECO_OUTPUT)
