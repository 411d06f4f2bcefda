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
	$(foreach mode,func shift,$(call hold_slacks,$(BACKEND_RESULTS)/5_1_grt.odb,$(mode),global_routing,grt) \
	  $(call hold_slacks,$(BACKEND_RESULTS)/5_3_fillcell.odb,$(mode),extracted,route))
	$(PYTHON) scripts/hold_correlation.py --tables $(HOLD_CORRELATION_DIR) --band $(HOLD_CORRELATION_BAND) \
	  --out $(HOLD_CORRELATION_DIR)/band.txt
	$(PYTHON) scripts/hold_correlation.py --tables $(HOLD_CORRELATION_DIR) --band 0 30 --out $(HOLD_CORRELATION_DIR)/wide.txt
