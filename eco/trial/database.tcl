# REVISION
eco_revision 0x02

# KURTOSIS RESET VALUE
# K resets to 0x038, so bit 3 of the ring register and of its core shadow now resets to 1. Synthesis folded each
# reset into the flop's D logic, which is low while the domain's reset is asserted, so the new D is the old D or
# the reset. The reset is taken from the copy of the domain's reset net that adds the least wire, after the old D
# cone is seen to reach that net.

# The copy of the wanted polarity that adds the least wire to be routed again
proc shortest {copies parity x y} {
  set best NULL
  dict for {name copy} $copies {
    lassign $copy net copy_parity
    if {$copy_parity == $parity && ($best eq "NULL" || [eco_span $net $x $y] < $best_span)} {
      set best $net
      set best_span [eco_span $net $x $y]
    }
  }
  return $best
}

proc reset_to_one {label register source source_pin} {
  set flop [eco_register $register]
  set old_d [[eco_pin $flop D] getNet]
  set reset_net [[eco_pin [eco_register $source] $source_pin] getNet]
  set copies [eco_copies $reset_net [string match {*N} $source_pin]]

  set reached {}
  foreach net [eco_cone $old_d 8] {
    if {[dict exists $copies [$net getName]]} {
      lappend reached [plain [$net getName]]
    }
  }
  if {![llength $reached]} {
    utl::error FLW 1020 "trial: the D cone of [plain [$flop getName]] does not reach the reset of $source"
  }
  puts $::report "$label: [plain [$flop getName]], reset $source/$source_pin reaches D through [join $reached {, }]"

  lassign [eco_location $flop] x y
  set new_d [eco_net eco_${label}_d]
  if {[shortest $copies 0 $x $y] ne "NULL"} {
    # D = NOT(NOR(old D, reset)): two spares of three and two pins, which the router reaches more easily than an
    # AO21 with four pins on three nets.
    set gate [eco_spare nor2 $x $y]
    lassign [eco_location $gate] gate_x gate_y
    set inverter [eco_spare inv $gate_x $gate_y]
    set either_n [eco_net eco_${label}_d_n]
    eco_connect $gate A $old_d
    eco_connect $gate B [shortest $copies 0 $gate_x $gate_y]
    eco_connect $gate Y $either_n
    eco_connect $inverter A $either_n
    eco_connect $inverter Y $new_d
  } else {
    # Only the inverted reset exists: D = NAND(NOT old D, NOT reset).
    set inverter [eco_spare inv $x $y]
    set gate [eco_spare nand2 $x $y]
    lassign [eco_location $gate] gate_x gate_y
    set inverted [eco_net eco_${label}_d_n]
    eco_connect $inverter A $old_d
    eco_connect $inverter Y $inverted
    eco_connect $gate A $inverted
    eco_connect $gate B [shortest $copies 1 $gate_x $gate_y]
    eco_connect $gate Y $new_d
  }
  eco_connect $flop D $new_d
}

# ring_config packs guard, holdoff, ratio and iir_shift below k, which puts k[3] at bit 30. The ring register file
# resets on file_reset, the ring reset one cycle late, and the shadow on the core reset from the synchronizer's
# bypass cell.
reset_to_one ring_k3 {u_ring.ring_config[30]*} {u_ring.file_reset*} QN
reset_to_one shadow_k3 {u_shadow.cfg_k[3]*} u_core_reset_sync.u_bypass Y
