export DESIGN_NAME = jawfish_ind
export DESIGN_NICKNAME = jawfish_ind
export PLATFORM = asap7

export DESIGN_HOME ?= $(realpath $(dir $(DESIGN_CONFIG))..)
include $(DESIGN_HOME)/tools/tools.mk

# RUN
export NUM_CORES = 8
export OR_SEED = 1

# LIBRARIES AND CORNERS
# LVT is the base Vt and SLVT is left to repair. RVT only serves the instantiated clock gates.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform assigns its own list after this file, so ours is an override. Flops without an SDFHx1 twin
# and every RVT cell are barred, which keeps the scan swap one to one. The platform bars the weak xp cells to
# ease congestion; the list names their families one by one so that the hold buffers (HB1xp67 to HB4xp67)
# stay free for hold repair.
override DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
  MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* XOR*xp*_ASAP7* \
  XNOR*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R
export DONT_USE_CELLS

# SYNTHESIS
# Each level builds in a folder of its own, which the Makefile passes as LEVEL_BUILD.
LEVEL_BUILD ?= $(DESIGN_HOME)/build
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(DESIGN_HOME)/constraints/func.sdc

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# REPAIR
# The stock repairs take setup alone. Hold is repaired on the global routes, with margins by end class
# (flow/backend.mk, run r40).
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# CLOCK TREE
# Timing is repaired after the tree by the hook that sources the SDC again, once port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPORTS
# The project's own stage checks time every stage, so the stock metrics reports are left out.
export SKIP_REPORT_METRICS = 1

# FLOORPLAN, PINS, GRID, SCAN AND CLONES
include $(DESIGN_HOME)/flow/physical.mk

# CLOCK TREE, ROUTING, FILL AND ECO
include $(DESIGN_HOME)/flow/backend.mk
