# SCAN RESTITCH
# A QN to SI hop between flops on one leaf of the clock tree meets hold unbuffered, because the launch and
# capture clocks share their path down to the leaf. A hop between leaves under different parents loses the
# derates of both branches and needs a hold buffer (run r09). The chains are therefore stitched again once the
# tree stands, leaf by leaf, with the leaves of one parent next to each other.
source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
lassign [scan_ports] scan_in scan_out

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_input {inst} {
  if {![transparent [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# CHAIN HEADS
# The net that feeds the first SI of each chain, after any buffers that follow the scan_in port.
set heads {}
foreach port $scan_in {
  set net [$port getNet]
  while {1} {
    set si ""
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set si $iterm
      } elseif {[buffer_input [$iterm getInst]] ne ""} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$si ne ""} {
      break
    }
    if {$next eq "" || $next eq "NULL"} {
      utl::error FLW 941 "[$port getName] reaches no scan input through buffers"
    }
    set net $next
  }
  lappend heads $net
}

# CHAIN TAILS
# Each scan_out buffer chain lets go of the last flop, so that the stitch can remove it without touching the flop.
foreach port $scan_out {
  set net [$port getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      utl::error FLW 942 "[$port getName] has no driver"
    }
    set input [buffer_input [$driver getInst]]
    if {$input eq ""} {
      utl::error FLW 943 "[$port getName] is driven by [[$driver getInst] getName], not by a buffer"
    }
    set net [$input getNet]
    set source [net_driver $net]
    if {$source eq "" || [buffer_input [$source getInst]] eq ""} {
      $input disconnect
      break
    }
  }
}

# UNSTITCH
# Buffers that fed scan inputs alone are removed with them.
set flops [scan_flops]
set released {}
foreach inst [concat [dict get $flops core_clk] [dict get $flops ring_clk]] {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net eq "NULL"} {
    utl::error FLW 944 "[$inst getName] is not stitched"
  }
  $si disconnect
  dict set released [$net getName] $net
}
set removed 0
dict for {name net} $released {
  while {$net ni $heads && [net_loads $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || [buffer_input [$driver getInst]] eq ""} {
      break
    }
    set inst [$driver getInst]
    set next [[buffer_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}

# ORDER ALONG THE TREE
# Flops are grouped by the net on their clock pin (the leaf), and leaves by the net that feeds the leaf's driver
# (the parent). Parents, leaves and flops each follow a Hilbert curve through their centres.
proc clock_parent {leaf} {
  set driver [net_driver $leaf]
  if {$driver eq ""} {
    return $leaf
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
      && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [buffer_input [$driver getInst]] ne "")} {
      return [$iterm getNet]
    }
  }
  return $leaf
}

proc mean_key {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [hilbert_key [expr {$x / $count}] [expr {$y / $count}]]
}

set ordered {}
set leaf_of {}
foreach clock {core_clk ring_clk} {
  set leaves [dict create]
  foreach inst [dict get $flops $clock] {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $inst
    dict set leaf_of [$inst getName] [$leaf getName]
  }
  set parents [dict create]
  dict for {name insts} $leaves {
    dict lappend parents [[clock_parent [$block findNet $name]] getName] $name
  }
  set keyed {}
  dict for {parent names} $parents {
    set parent_flops {}
    foreach name $names {
      lappend parent_flops {*}[dict get $leaves $name]
    }
    set parent_key [mean_key $parent_flops]
    foreach name $names {
      set insts [dict get $leaves $name]
      set leaf_key [mean_key $insts]
      foreach inst $insts {
        lappend keyed [list $parent_key $leaf_key [hilbert_key {*}[centre $inst]] $inst]
      }
    }
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  dict set ordered $clock [lmap item $keyed {lindex $item 3}]
  utl::info FLW 945 "$clock: [llength [dict get $flops $clock]] scan flops on [dict size $leaves] leaves under\
    [dict size $parents] parents"
}

# CHAINS
set plan [plan_chains [dict get $ordered core_clk] [dict get $ordered ring_clk] $scan_in $::env(SCAN_CHAIN_LENGTH)]
stitch_chains $plan $scan_in $scan_out $heads $::env(REPORTS_DIR)

set hops [dict create]
dict for {chain insts} $plan {
  foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
    set from_leaf [dict get $leaf_of [$from getName]]
    set to_leaf [dict get $leaf_of [$to getName]]
    if {$from_leaf eq $to_leaf} {
      dict incr hops "one leaf"
    } elseif {[clock_parent [$block findNet $from_leaf]] eq [clock_parent [$block findNet $to_leaf]]} {
      dict incr hops "one parent"
    } else {
      dict incr hops "other parents"
    }
  }
}
utl::info FLW 946 "restitched [dict size $plan] chains, $removed scan buffers removed, hops: $hops"
global_connect
