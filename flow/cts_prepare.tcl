# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 (19 ohm/um) and above.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# Their clock pins leave the net here, and flow/cts.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 951 "SRAM [$inst getName] has no clock pin on a net"
  }
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 952 "took [dict size $::sram_clock_nets] SRAM clock pins off their nets for the tree"
