# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 (19 ohm/um) and above.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# SRAM CLOCK GATES
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers. Each
# SRAM is clocked through a clock gate of its own, whose clock pin leaves the net here, and flow/cts.tcl hangs
# the gate on the register tree.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no clock pin on a net"
  }
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [get_property [get_cells [[$iterm getInst] getName]] is_clock_gate]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [[$pin getNet] getITerms]] != 2} {
    utl::error FLW 958 "SRAM [$inst getName] is not clocked by a clock gate of its own"
  }
  set gate_clock [$gate findITerm CLK]
  dict set ::sram_clock_gates [$inst getName] [list [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
utl::info FLW 952 "took [dict size $::sram_clock_gates] SRAM clock gates off their nets for the tree"
