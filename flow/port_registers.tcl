# PORT REGISTERS
# The register of a port in PORT_REGISTERS that global placement left farther than PORT_REGISTER_REACH (um,
# Manhattan) from its pin moves to the pin, and detailed placement then legalizes it. Where the list is empty,
# nothing moves.
if {![info exists ::env(PORT_REGISTERS)] || $::env(PORT_REGISTERS) eq ""} {
  return
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PORT_REGISTER_REACH) * $dbu}]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The register behind an output port, through buffers and inverters.
proc driving_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# The only register behind an input port, through buffers and inverters.
proc loaded_register {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
      } elseif {[is_repeater $inst] && [signal_output $inst] ne ""} {
        lappend queue [[signal_output $inst] getNet]
      } else {
        return ""
      }
    }
  }
  return [expr {[llength [lsort -unique $found]] == 1 ? [lindex $found 0] : ""}]
}

set core [$block getCoreArea]
set moved 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set name [$bterm getName]
  if {![llength [lmap pattern $::env(PORT_REGISTERS) {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    continue
  }
  set register [expr {[$bterm getIoType] eq "OUTPUT" ? [driving_register [$bterm getNet]] : [loaded_register [$bterm getNet]]}]
  if {$register eq ""} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$register getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$distance <= $reach} {
    continue
  }
  set width [$box dx]
  set height [$box dy]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $register setLocation $x $y
  incr moved
  set farthest [expr {max($farthest, $distance / double($dbu))}]
}
utl::info FLW 995 [format "port registers: %d moved to their pins, the farthest from %.1f um" $moved $farthest]
