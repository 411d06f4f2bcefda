# SPARE KINDS
# One spare of every kind in three clusters, chained so that each output drives a new net into the next spare, and
# every other input on a net of the neighbourhood. The chain closes through the flop. Not for release: it shows
# that each kind can be reached and routed with the other nets held.
set kinds {inv buf2 buf4 nand2 nor2 ao21 oa21 ao22 xor2 xnor2}

# The highest routing level of a net's wire
proc top_level {net} {
  set level 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# A logic net of the neighbourhood that no spare uses yet, driven by a placed cell, with at most six pins and its
# wire on M4 or below, whose driver is nearest to the point.
set used_nets {}
proc nearby_net {x y} {
  set dbu [$::block getDbUnitsPerMicron]
  set reach [expr {4 * $dbu}]
  set best NULL
  foreach inst [$::block getInsts] {
    lassign [eco_location $inst] ix iy
    if {abs($ix - $x) > $reach || abs($iy - $y) > $reach || [string match spare_* [$inst getName]]
      || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq ""} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
      || [$net getWire] eq "NULL" || [dict exists $::used_nets [$net getName]]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || $pins > 6 || [top_level $net] > 4} {
      continue
    }
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 1030 "rehearsal: no net near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  dict set ::used_nets [$best getName] 1
  return $best
}

# The spare flop's output stays on its scan chain, and the chain's net feeds the first spare.
proc chain {label cluster} {
  set anchor [eco_inst ${cluster}_tie_0]
  lassign [eco_location $anchor] x y
  set flop [eco_spare dff $x $y $cluster]
  set previous [[eco_pin $flop QN] getNet]
  if {$previous eq "NULL"} {
    set previous [eco_net eco_${label}_dff_qn]
    eco_connect $flop QN $previous
  }
  foreach kind $::kinds {
    set gate [eco_spare $kind $x $y $cluster]
    if {![string match "${cluster}_*" [$gate getName]]} {
      utl::error FLW 1031 "rehearsal: the nearest free $kind is [$gate getName], outside $cluster"
    }
    set output [eco_net eco_${label}_$kind]
    set first 1
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [eco_location $gate] gate_x gate_y
      set net [expr {$first ? $previous : [nearby_net $gate_x $gate_y]}]
      eco_connect $gate [[$iterm getMTerm] getName] $net
      set first 0
    }
    eco_connect $gate [[[eco_output $gate] getMTerm] getName] $output
    set previous $output
  }
  eco_connect $flop D $previous
}

# CLUSTERS
# The cluster nearest to a point, by its first tie cell.
proc cluster_near {x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_tie_0$} [$inst getName] -> cluster]} {
      continue
    }
    set distance [eco_distance $inst $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1032 "rehearsal: no spare cluster"
  }
  return $best
}

# The cluster nearest aligner 1's frame counter, the one nearest the middle of the shadow registers, and the one
# nearest the north-west corner of the die. Each spare is taken from its own cluster.
lassign [eco_location [eco_register {g_channel[1].u_aligner.cycle[0]*}]] x y
set south [cluster_near $x $y]
set xs {}
set ys {}
foreach inst [$::block getInsts] {
  if {[string match u_shadow.* [plain [$inst getName]]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
    lassign [eco_location $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
set middle [cluster_near [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
set die [$::block getDieArea]
set north [cluster_near [$die xMin] [$die yMax]]
puts $::report "rehearsal clusters: $south $middle $north"
chain south $south
chain middle $middle
chain north $north
