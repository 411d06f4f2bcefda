# INPUTS
foreach name {SLACKS_ODB SLACKS_SDC SLACKS_LIBS SLACKS_PARASITICS SLACKS_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts stderr "hold_slacks: $name is not set"
    exit 1
  }
}
foreach lib $::env(SLACKS_LIBS) {
  read_liberty $lib
}
read_db $::env(SLACKS_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACKS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Global routes are estimated, and routed wires extracted as the stage timing does.
source $::env(PLATFORM_DIR)/setRC.tcl
switch -- $::env(SLACKS_PARASITICS) {
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(SLACKS_OUT).spef
    read_spef $::env(SLACKS_OUT).spef
  }
  default {
    puts stderr "hold_slacks: unknown parasitics $::env(SLACKS_PARASITICS)"
    exit 1
  }
}

# ENDPOINTS
# Every register and SRAM data input and every output port, with its hold slack and the class of the end.
proc end_class {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return sram
  }
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  switch [lindex [split [get_full_name $pin] /] end] {
    SI {return scan}
    SE {return scan_enable}
    default {return data}
  }
}

set out [open $::env(SLACKS_OUT) w]
puts $out "pin\tclass\thold_ps"
set count 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e10} {
    continue
  }
  puts $out [format "%s\t%s\t%.2f" [get_full_name $pin] [end_class $pin] $slack]
  incr count
}
foreach port [all_outputs] {
  set slack [get_property $port slack_min]
  if {$slack eq "" || $slack > 1e10} {
    continue
  }
  puts $out [format "%s\tport\t%.2f" [get_full_name $port] $slack]
  incr count
}
close $out
puts "hold_slacks: $count ends written to $::env(SLACKS_OUT)"
