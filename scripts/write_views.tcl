# INPUTS
foreach name {VIEW_ODB VIEW_SDC VIEW_LIBS VIEW_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "write_views: $name is not set"
    exit 1
  }
}
proc wanted {name} {
  return [expr {[info exists ::env($name)] && [string trim $::env($name)] ne ""}]
}

# One corner's libraries alone are read. With several corners loaded, a timing model takes clock-to-output
# from the slowest one, which would hide hold at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
# The block has no clock source latency of its own, and a model counts whatever stands into every arc.
if {[wanted VIEW_LIB]} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name [current_design] $::env(VIEW_LIB)
}

# ABSTRACT
# The abstract obstructs the whole bounding box, notch included, and the notch of the L belongs to the top.
# Each obstruction is cut to the die outline, taken as horizontal slabs of the rectilinear polygon.
proc outline_slabs {block} {
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  set ys {}
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x1 y1
    lassign $next x2 y2
    lappend ys $y1
    if {$x1 == $x2} {
      lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  set ys [lsort -integer -unique $ys]
  set slabs {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x bottom top
      if {$bottom < $middle && $middle < $top} {
        lappend crossings $x
      }
    }
    set crossings [lsort -integer $crossings]
    foreach {left right} $crossings {
      lappend slabs [lmap value [list $left $low $right $high] {expr {double($value) / $dbu}}]
    }
  }
  return $slabs
}

if {[wanted VIEW_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  set slabs [outline_slabs [ord::get_db_block]]
  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  # The block draws nothing on the bump layer, and the top lands its bumps on the M9 supply pins, so that
  # layer is left free.
  set open_layers {Pad}
  set carved {}
  set obstructions 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$layer in $open_layers} {
        continue
      }
    } elseif {$obstructions && $layer in $open_layers} {
      if {![regexp {^\s*END(\s|$)} $line]} {
        continue
      }
      set obstructions 0
    } elseif {$obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      foreach slab $slabs {
        lassign $slab left bottom right top
        set box [list [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
        if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
          lappend carved "${indent}RECT  [join [lmap value $box {format %.3f $value}]] ;"
        }
      }
      continue
    } elseif {[regexp {^\s*END(\s|$)} $line]} {
      set obstructions 0
    }
    lappend carved $line
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $carved "\n"]
  close $file
}

# NETLIST AND CONSTRAINTS
if {[wanted VIEW_NETLIST]} {
  write_verilog -remove_cells [concat {*}$::env(VIEW_REMOVED_CELLS)] $::env(VIEW_NETLIST)
}
if {[wanted VIEW_WRITTEN_SDC]} {
  write_sdc -no_timestamp $::env(VIEW_WRITTEN_SDC)
}
