# LOADS THROUGH BUFFERS AND INVERTERS
proc buffer_kind {master} {
  global buffer_kind_of
  if {![info exists buffer_kind_of($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set buffer_kind_of($master) none
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set buffer_kind_of($master) buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set buffer_kind_of($master) inverter
    }
  }
  return $buffer_kind_of($master)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Loads of a net through buffers and inverters: sink pins with their inversion parity, the
# buffers and inverters passed, and ports reached.
proc sinks_of {net parity} {
  set sinks {}
  set tree {}
  set ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [buffer_kind [[$inst getMaster] getName]]
    set output [output_of $inst]
    if {$kind eq "none" || $output eq "" || [$output getNet] eq "NULL"} {
      lappend sinks [list $iterm $parity]
      continue
    }
    lappend tree $inst
    lassign [sinks_of [$output getNet] [expr {$parity ^ ($kind eq "inverter")}]] more_sinks more_tree more_ports
    lappend sinks {*}$more_sinks
    lappend tree {*}$more_tree
    incr ports $more_ports
  }
  return [list $sinks $tree $ports]
}
