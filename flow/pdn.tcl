# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP LINES
# Bumps stand on a 25 um checkerboard whose first lines lie 12.5 um from the die origin (0, 0),
# so each rail has one every 50 um. Every bump line gets a VDD strap 3 um below or left of it and a VSS strap 3 um
# above or right of it, so any 16 um pad sits over an M8 and an M9 strap of its own rail.
# M8 and M9 have a second pair halfway between the lines. That keeps the drop from the bumps
# to the dense logic within budget, and M8 ends at its last via, which the extra M9 pairs
# carry past the pads at the edges of the block.
set bump_pitch 25.0
set bump_origin 12.5
set strap_offset 3.0
set mesh_width 1.6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
proc first_strap {origin core_edge pitch} {
  upvar strap_offset offset
  set position [expr {$origin - $offset - $core_edge}]
  return [expr {$position - floor($position / $pitch) * $pitch}]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

# M7 only stitches M6 to M8, under the M9 straps on the bump lines, and carries no mesh of its own.
set stitch_width 0.544
set half_pitch [expr {$bump_pitch / 2}]
set mesh_spacing [expr {2 * $strap_offset - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width $stitch_width -pitch $bump_pitch \
  -spacing [expr {2 * $strap_offset - $stitch_width}] -offset [first_strap $bump_origin $core_x $bump_pitch]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $half_pitch -spacing $mesh_spacing \
  -offset [first_strap $bump_origin $core_y $half_pitch] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $half_pitch -spacing $mesh_spacing \
  -offset [first_strap $bump_origin $core_x $half_pitch]

# M8 ends at its last via, which for one rail can lie up to 12.5 um short of the notch
# wall. A stitch pair along the wall takes both rails' M8 straps up to it, so that the bumps
# over the SRAMs stacked against the wall still sit over full straps.
set wall ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
    set wall [expr {$x / double($dbu) - $core_x}]
  }
}
if {$wall eq ""} {
  utl::error FLW 941 "the die has no notch corner inside the core's bounding box"
}
foreach net {VSS VDD} inset {0.3 1.3} {
  set x [expr {$wall - $inset - $stitch_width / 2}]
  set taken none
  for {set line $bump_origin} {$line < $x + $bump_pitch} {set line [expr {$line + $bump_pitch}]} {
    foreach strap_net {VDD VSS} strap [list [expr {$line - $strap_offset}] [expr {$line + $strap_offset}]] {
      if {abs($strap - $x) < $stitch_width + 0.2} {
        set taken $strap_net
      }
    }
  }
  if {$taken eq "none"} {
    add_pdn_stripe -grid core -layer M7 -width $stitch_width -pitch $bump_pitch -nets $net \
      -offset [expr {$x - $core_x}] -number_of_straps 1
  } elseif {$taken ne $net} {
    utl::error FLW 942 "the $net stitch strap at the notch wall would meet a $taken strap"
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps cross the SRAMs' M4 supply pins and reach the core grid's M6 straps. The halo
# stays inside the 2 um row keep-out, so the rails next to a macro still meet core straps.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
