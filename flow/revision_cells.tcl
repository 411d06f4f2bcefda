# REVISION CELLS
# ID[15:8] comes from eight revision cells, each a tie-high and a tie-low cell of which one drives the bit
# (specification, section Register map). Both cells of every bit are dont_touch from the floorplan on, so that
# no repair removes, resizes or replaces them, and the bit's net keeps its name.
set block [ord::get_db_block]
set revision_cells 0
for {set bit 0} {$bit < 8} {incr bit} {
  # The database keeps the netlist's escaped brackets in its names.
  set prefix "u_ring.g_revision\\\[$bit\\\].u_cell"
  set driven 0
  foreach name {u_tie_high u_tie_low} {
    set inst [$block findInst $prefix.$name]
    if {$inst eq "NULL"} {
      utl::error FLW 970 "revision cell $prefix.$name is missing"
    }
    $inst setDoNotTouch 1
    incr revision_cells
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[$net getName] eq "$prefix.value"} {
          $net setDoNotTouch 1
          incr driven
        }
      }
    }
  }
  if {$driven != 1} {
    utl::error FLW 971 "revision bit $bit is driven by $driven of its two cells, not one"
  }
}
utl::info FLW 972 "kept $revision_cells revision cells of 8 bits"
