# ROUTER MARKERS
# The stock flow only reports what the router leaves, so the stage fails here on any marker.
set block [ord::get_db_block]
set check_stage [expr {[info exists ::route_check_stage] ? $::route_check_stage : "5_route"}]
set drc_report $::env(REPORTS_DIR)/${check_stage}_check.rpt
drt::check_drc -output_file $drc_report
set markers 0
set drc_lines [open $drc_report]
while {[gets $drc_lines line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc_lines
if {$markers} {
  utl::error FLW 961 "$markers router markers remain, see $drc_report"
}

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only guards against a kit that has them.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${check_stage}_antennas.rpt]
if {$antennas} {
  utl::error FLW 962 "$antennas antenna violations remain"
}

# SIGNAL LAYERS
# M8 and M9 carry the supply mesh alone.
set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set wire_counts {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      dict incr wire_counts [$layer getName]
      if {[$layer getRoutingLevel] > $top} {
        utl::error FLW 963 "signal net [$net getName] has wire on [$layer getName], above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}
utl::info FLW 964 "no router markers, no antenna violations, signal wire segments by layer: $wire_counts"
