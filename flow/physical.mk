PHYSICAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(PHYSICAL_DIR)/..)
LEVEL_BUILD ?= $(PROJECT_DIR)/build
PHYS_BUILD ?= $(LEVEL_BUILD)/phys
FLOORPLAN_NETLIST ?= $(or $(firstword $(SYNTH_NETLIST_FILES)),$(LEVEL_BUILD)/synth/$(DESIGN_NAME).v)
FLOORPLAN_DIR ?= $(PHYS_BUILD)/floorplan

# FLOORPLAN
# floorplan.py sizes the L from the synthesized netlist and writes DIE_AREA and CORE_AREA
# (floorplan.mk), the macro, row, keep-out and pin script and the written pin order.
include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(PHYSICAL_DIR)/revision_cells.tcl
export POST_FLOORPLAN_TCL = $(PHYSICAL_DIR)/scan_swap.tcl

ifndef FLOORPLAN_STEP
  $(error FLOORPLAN_STEP, the level's frozen outline step, is not set)
endif
$(FLOORPLAN_DIR)/floorplan.mk $(FLOORPLAN_DIR)/floorplan.tcl &: $(FLOORPLAN_NETLIST) $(PROJECT_DIR)/scripts/floorplan.py
	python3 $(PROJECT_DIR)/scripts/floorplan.py --netlist $(FLOORPLAN_NETLIST) --out $(FLOORPLAN_DIR) \
	  --step $(FLOORPLAN_STEP) $(if $(NUM_CHANNELS),--channels $(NUM_CHANNELS))

.PHONY: floorplan_script
floorplan_script: $(FLOORPLAN_DIR)/floorplan.mk

# POWER GRID
export PDN_TCL = $(PHYSICAL_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(PHYSICAL_DIR)/pdn_rc.tcl

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(PHYSICAL_DIR)/global_place.tcl
# The Makefile lists for each level the ports whose registers move to their pins when global placement leaves them
# farther than the reach; an empty list leaves every register where placement put it.
export PORT_REGISTERS ?=
export PORT_REGISTER_REACH = 20
export FLAG_NETS = u_envelope/impulse_flag[0] u_envelope/impulse_flag[1] u_envelope/impulse_flag[2] \
  u_envelope/impulse_flag[3] u_kurtosis/burst_flag u_kurtosis/burst_flag_valid \
  u_code/code_pair[0] u_code/code_pair[1] u_code/code_pair[2] u_code/code_pair[3]
export SCAN_CHAIN_LENGTH = 600
export SCAN_OUT_BUFFER = $(MIN_BUF_CELL_AND_PORTS)
export FLAG_CLUSTER_SINKS = 15

# SPARE CELLS
# About 2% of the level's standard-cell area, which the Makefile sets for each level, with every cell within 30 um
# (Manhattan) of a free spare of each kind. The planned radius leaves 6 um for a spare's place in its cluster and
# for legalization.
ifndef SPARE_AREA_UM2
  $(error SPARE_AREA_UM2, the level's spare cell area, is not set)
endif
export SPARE_AREA_UM2
export SPARE_RADIUS = 24
