# SCAN STITCH
# The first stitching follows placement alone, along a Hilbert curve. Once the clock tree stands, the chains are
# stitched again along its leaves (scan_restitch.tcl).
source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
lassign [scan_ports] scan_in scan_out

# FLOPS BY CLOCK
set flops [scan_flops]
set ordered {}
foreach clock {core_clk ring_clk} {
  set keyed {}
  foreach inst [dict get $flops $clock] {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      utl::error FLW 922 "[$inst getName] is already stitched"
    }
    lappend keyed [list [hilbert_key {*}[centre $inst]] $inst]
  }
  dict set ordered $clock [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# CHAINS
set plan [plan_chains [dict get $ordered core_clk] [dict get $ordered ring_clk] $scan_in $::env(SCAN_CHAIN_LENGTH)]
set heads [lmap port $scan_in {$port getNet}]
stitch_chains $plan $scan_in $scan_out $heads $::env(REPORTS_DIR)
utl::info FLW 928 "stitched [llength [dict get $ordered core_clk]] core_clk flops into [expr {[llength $scan_in] - 1}]\
  chains and [llength [dict get $ordered ring_clk]] ring_clk flops into chain [expr {[llength $scan_in] - 1}]"

# SUPPLIES
# The scan-out buffers, and any cells added since the grid was built, join the supply nets.
global_connect
