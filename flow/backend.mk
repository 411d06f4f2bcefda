BACKEND_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# CLOCK TREE
# The SRAM clock gates leave the net while the tree is built and join the register tree afterwards, and the
# scan chains are stitched again along the tree's leaves.
export PRE_CTS_TCL = $(BACKEND_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(BACKEND_SCRIPTS)/cts.tcl
export CTS_CLOCK_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Skew and slew aims of the tree, in ps. The slew aim keeps the clock pins under the kit's 60 ps at typical.
export CTS_MAX_SKEW = 25
export CTS_MAX_SLEW = 45
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_LIMIT_ARGS)
export SMALL_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# SRAM clock pins are aimed 80 ps ahead of the registers' mean at SS, to pay for their 50 ps hold time. In run
# r12 the SRAM inputs had 550 ps of setup slack at SS and the read data 136 ps of hold at FF, with the pins 16 to
# 49 ps ahead, while 549 hold buffers sat on the SRAM inputs. Each SRAM's clock gate hangs on the tree net that
# comes nearest, and drives the pin through this buffer. The aim holds at 833 ps too (run r33): the hold time
# does not scale with the period, and the SRAM inputs keep 466 ps of setup at SS there.
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export SRAM_CLOCK_ADVANCE = 80

# The margin of lead asked for, and the reach (um) and number of the tree nets tried, are set for each level in the
# Makefile. The 1.2 GHz grade's deeper tree gave four SRAMs no net early enough within 120 um, and its pins came up
# to 9 ps later against the register mean after the repair and routing than at the search, which left six of eight
# short of the aim (run r38), so its search reaches 250 um over 32 nets and asks for 12 ps more lead.
export SRAM_CLOCK_MARGIN ?= 2
export SRAM_CLOCK_REACH ?= 120
export SRAM_CLOCK_CANDIDATES ?= 16

# Cells that an SRAM clock gate may take where no tree net brings its pin early enough with the buffer alone, set
# for each level in the Makefile. At SS an RVT ICGx1 spends about 50 ps into the larger buffers, and larger RVT
# gates gained under 2 ps on the derivative's east pair (run r45). Empty keeps every gate as synthesized.
export SRAM_CLOCK_GATES ?=

# Sizes that the SRAM clock buffer may take, to place the pin between two levels of the tree (run r28).
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L

# The SDC is read again once the tree stands, so that port budgets count from its mean arrival.
export TREE_SDC_FILE = $(DESIGN_HOME)/constraints/func.sdc

# SETUP MARGIN AFTER THE TREE
# The repairs after the tree and on the global routes keep this much setup slack at SS, in ps. The tree step is the
# first to see propagated clocks with derates, and with no margin a positive slack left every path as placed, so the
# paths that the tree parts near its root kept the derate and skew that it gave them (run r34). Without the margin on
# the global routes, that repair gave met slack back for area (833 ps: +58 ps at the tree, +7 ps after it).
export BACKEND_SETUP_MARGIN = 50
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/grt_prepare.tcl

# Nets that case analysis holds constant are repaired after the tree with this slew and load margin, in percent.
export CONSTANT_NET_MARGIN = 20

# ROUTING
export POST_DETAIL_ROUTE_TCL = $(BACKEND_SCRIPTS)/route.tcl

# FILL
# Plain fillers of every Vt, so that each gap takes the implant of its neighbours. The platform adds decap
# cells, whose M1 shapes can meet wires once they are placed after routing, so the list is an override.
override FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export FILL_CELLS

# HOLD BEFORE ROUTING
# Margins by end class on the global routes, each the ECO's aim of 12 ps plus the drop of hold from global route to
# extraction measured near the margin (run r28): the 99th percentile at data ends (2.3 ps) and the largest drop at
# SRAM inputs (3.6 ps), rounded up. Scan hops drop least and make four ends in five near the margin, so they take
# the 90th percentile (0.5 ps): their 99th would buffer about 900 more hops to keep eight ends from the ECO.
export HOLD_SCAN_MARGIN = 12.5
export HOLD_DATA_MARGIN = 14.5
export HOLD_SRAM_MARGIN = 16

# ECO
# The routed database is timed with extracted parasitics, one corner to a session, and hold is repaired to the
# sign-off aim of 10 ps plus 2 ps, which covers the 0.8 ps by which sign-off read hold below our extraction (run
# r07).
export ECO_HOLD_MARGIN = 12
