# ALIGNER REGISTER GROUPS
# The registers that a late fix of an aligner most often touches, by group: the frame counter, the written-word
# count, the map read path and the erasure outputs. Names are matched below g_channel[N].u_aligner, so the
# channels are found in the netlist rather than listed.
set ::spare_aligner_groups {
  frame_counter {cycle}
  word_count    {words_written last_word}
  map_read      {ram_addr g_entry read_capture}
  erasure       {ch_erasure* miss_event unwritten_event}
}

# Returns a dict from channel to group to the group's flops. Clock gates inside the groups are left out.
proc aligner_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_channel\[([0-9]+)\]\.u_aligner\.([A-Za-z0-9_]+)} $name -> channel token]} {
      continue
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach {group patterns} $::spare_aligner_groups {
      foreach pattern $patterns {
        if {[string match $pattern $token]} {
          set members [expr {[dict exists $registers $channel $group] ? [dict get $registers $channel $group] : {}}]
          dict set registers $channel $group [linsert $members end $inst]
          break
        }
      }
    }
  }
  return $registers
}
