.PHONY: report-spare-reach report-drc-windows report-hold-correlation

# SPARE REACH
# Distance from every standard cell to the nearest free spare of each kind that fixes take most, on any routed
# database (an ECO's too). SPARE_REACH_DAMAGE=take_nor2 takes every NOR2 spare in memory, which must fail. The
# database is no prerequisite, so that a missing one fails here instead of starting the back end.
SPARE_REACH_ODB ?= $(BACKEND_RESULTS)/6_final.odb
SPARE_REACH_KINDS := inv nand2 nor2 buf2
SPARE_REACH_DAMAGE ?= none
SPARE_REACH_TAG = $(if $(filter-out none,$(SPARE_REACH_DAMAGE)),.$(SPARE_REACH_DAMAGE))
SPARE_REACH_REPORT ?= $(BUILD)/reports/spare_reach$(SPARE_REACH_TAG).txt

report-spare-reach:
	mkdir -p $(dir $(SPARE_REACH_REPORT))
	rm -f $(SPARE_REACH_REPORT)
	SPARE_REACH_ODB=$(SPARE_REACH_ODB) SPARE_REACH_KINDS="$(SPARE_REACH_KINDS)" \
	  SPARE_REACH_REMOVED_CELLS="$(REMOVED_CELLS)" SPARE_REACH_DAMAGE=$(SPARE_REACH_DAMAGE) \
	  SPARE_REACH_REPORT=$(SPARE_REACH_REPORT) \
	  $(call run_pnr_script,scripts/spare_reach.tcl,$(basename $(SPARE_REACH_REPORT)).log)
	@cat $(SPARE_REACH_REPORT)

# DRC WINDOWS
# The windows that the sign-off DRC deck ran on in each run, placed on the die from their own wires and vias, and
# the share of the die that they judged together. DRC_WINDOW_GDS must be the GDS that the runs read.
DRC_WINDOW_RUNS ?= $(BUILD)/signoff/$(LEVEL)
DRC_WINDOW_GDS ?= $(VIEWS_DIR)/$(DESIGN_NAME).gds
DRC_WINDOW_REPORT ?= $(BUILD)/reports/drc_windows.txt

report-drc-windows:
	mkdir -p $(dir $(DRC_WINDOW_REPORT))
	rm -f $(DRC_WINDOW_REPORT)
	$(PYTHON) scripts/drc_windows.py --gds $(DRC_WINDOW_GDS) $(addprefix --run ,$(DRC_WINDOW_RUNS)) \
	  --out $(DRC_WINDOW_REPORT)
	@cat $(DRC_WINDOW_REPORT)

# DRC DRAWS
# Further seeds of sign-off's DRC draw on the level's layout, two at a time, after its whole sign-off run, until every
# window on the die has been judged or five draws in a row add none. The union after each draw is in
# $(BUILD)/signoff/drc_draws/union.txt. Finished draws in that folder count, so DRC_DRAWS_FIRST_SEED resumes.
.PHONY: drc-draws
DRC_DRAWS_FIRST_SEED ?= 1

drc-draws:
	scripts/drc_draws.sh --level $(LEVEL) --build $(BUILD) --first-seed $(DRC_DRAWS_FIRST_SEED) --stall 5 --jobs 3 \
	  --parallel 2

# HOLD CORRELATION
# Hold slack of every end at FF in both modes, on the global routes of the database that detailed routing starts
# from and on the extracted routed database before the ECO, and the drop between them by end class. The margins
# before routing (flow/backend.mk) are read off this report.
HOLD_CORRELATION_DIR ?= $(BUILD)/reports/hold_correlation
HOLD_CORRELATION_BAND ?= 12 20
hold_slacks = SLACKS_ODB=$(1) SLACKS_SDC=constraints/$(2).sdc SLACKS_LIBS="$(CORNER_LIBS_fast)" SLACKS_PARASITICS=$(3) \
  SLACKS_OUT=$(HOLD_CORRELATION_DIR)/$(2).$(4).tsv PLATFORM_DIR=$(PLATFORM_DIR) \
  $(call run_pnr_script,scripts/hold_slacks.tcl,$(HOLD_CORRELATION_DIR)/$(2).$(4).log);

report-hold-correlation:
	mkdir -p $(HOLD_CORRELATION_DIR)
	rm -f $(HOLD_CORRELATION_DIR)/*.tsv $(HOLD_CORRELATION_DIR)/*.txt
	$(foreach mode,$(MODES),$(call hold_slacks,$(BACKEND_RESULTS)/5_1_grt.odb,$(mode),global_routing,grt) \
	  $(call hold_slacks,$(BACKEND_RESULTS)/5_3_fillcell.odb,$(mode),extracted,route))
	$(PYTHON) scripts/hold_correlation.py --tables $(HOLD_CORRELATION_DIR) --band $(HOLD_CORRELATION_BAND) \
	  --out $(HOLD_CORRELATION_DIR)/band.txt
	$(PYTHON) scripts/hold_correlation.py --tables $(HOLD_CORRELATION_DIR) --band 0 30 --out $(HOLD_CORRELATION_DIR)/wide.txt

# MAP SRAM SHADOW
# Stuck-at fault sites that capture cannot reach, because every path between them and a flop or port runs through
# a map SRAM, which pattern generation takes as a black box. SRAM_SHADOW_DAMAGE=sram_as_flop reads the SRAMs as
# flops and must bring the figure to zero; drop_sram, unparsed and unclocked must fail.
.PHONY: report-sram-shadow
SRAM_SHADOW_NETLIST ?= $(VIEWS_DIR)/$(DESIGN_NAME).v
SRAM_SHADOW_SRAMS ?= $(NUM_CHANNELS)
SRAM_SHADOW_DAMAGE ?= none
SRAM_SHADOW_TAG = $(if $(filter-out none,$(SRAM_SHADOW_DAMAGE)),.$(SRAM_SHADOW_DAMAGE))
SRAM_SHADOW_REPORT ?= $(BUILD)/reports/sram_shadow$(SRAM_SHADOW_TAG).txt

report-sram-shadow:
	mkdir -p $(dir $(SRAM_SHADOW_REPORT))
	rm -f $(SRAM_SHADOW_REPORT)
	$(PYTHON) scripts/sram_shadow.py --netlist $(SRAM_SHADOW_NETLIST) --liberty $(CORNER_LIBS_slow) \
	  --exclude $(foreach pattern,$(REMOVED_CELLS),'$(pattern)') --srams $(SRAM_SHADOW_SRAMS) \
	  --damage $(SRAM_SHADOW_DAMAGE) --out $(SRAM_SHADOW_REPORT)

# TEST POWER
# Power of scan shift, at-speed capture and the functional mode at TT on the final routed database and its SPEF,
# with activities set on the scan flops, inputs and clock gates and propagated through the logic. The functional
# report is written first, since the test modes give their ratio to it. TEST_POWER_VCD_shift and
# TEST_POWER_VCD_capture can name dumps of a netlist simulation (scope TEST_POWER_VCD_SCOPE) to price instead.
.PHONY: report-test-power
TEST_POWER_DIR ?= $(BUILD)/reports/test_power
TEST_POWER_ODB ?= $(BACKEND_RESULTS)/6_final.odb
TEST_POWER_SPEF ?= $(BACKEND_RESULTS)/6_final.spef
TEST_POWER_VCD_SCOPE ?= tb/dut
test_power = POWER_ODB=$(TEST_POWER_ODB) POWER_SPEF=$(TEST_POWER_SPEF) POWER_SDC=constraints/$(1).sdc \
  POWER_LIBS="$(CORNER_LIBS_typical)" POWER_MODE=$(1) POWER_REPORT=$(TEST_POWER_DIR)/$(1).txt \
  POWER_FUNCTIONAL=$(if $(filter func,$(1)),,$(TEST_POWER_DIR)/func.txt) \
  POWER_VCD="$(TEST_POWER_VCD_$(1))" POWER_VCD_SCOPE=$(TEST_POWER_VCD_SCOPE) \
  $(call run_pnr_script,scripts/test_power.tcl,$(TEST_POWER_DIR)/$(1).log);

report-test-power:
	mkdir -p $(TEST_POWER_DIR)
	rm -f $(TEST_POWER_DIR)/*.txt $(TEST_POWER_DIR)/*.groups
	$(foreach mode,func shift capture,$(call test_power,$(mode)))
	@cat $(TEST_POWER_DIR)/func.txt $(TEST_POWER_DIR)/shift.txt $(TEST_POWER_DIR)/capture.txt
