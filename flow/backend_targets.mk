# BACK END
# The back end runs the stock flow from the placed database on, in a work folder of its own, with the hooks
# and settings of flow/backend.mk, which flow/config.mk includes.
BACKEND_DIR := $(BUILD)/backend
VIEWS_DIR := $(BUILD)/views
BACKEND_CONFIG ?= $(CURDIR)/flow/config.mk
BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BACKEND_CONFIG) \
  DESIGN_HOME=$(CURDIR) WORK_HOME=$(CURDIR)/$(BACKEND_DIR) FLOW_HOME=$(FLOW_HOME)
BACKEND_RESULTS := $(BACKEND_DIR)/results/asap7/$(DESIGN_NAME)/base
BACKEND_LOGS := $(BACKEND_DIR)/logs/asap7/$(DESIGN_NAME)/base
BACKEND_REPORTS := $(BACKEND_DIR)/reports/asap7/$(DESIGN_NAME)/base
BACKEND_FILES := flow/backend.mk flow/backend_targets.mk flow/cts_prepare.tcl flow/cts.tcl flow/grt_prepare.tcl flow/scan_restitch.tcl flow/route.tcl \
  flow/eco.tcl flow/hold.tcl \
  constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
REMOVED_CELLS := TAPCELL* FILLER* DECAP*

# Libraries of one corner: $(call corner_libs,SS|FF|TT). The SRAM has a typical view alone.
corner_libs = $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(MACRO_LIB)
CORNER_LIBS_slow = $(call corner_libs,SS)
CORNER_LIBS_fast = $(call corner_libs,FF)
CORNER_LIBS_typical = $(call corner_libs,TT)

.PHONY: backend backend-cts backend-grt backend-route backend-final backend-timing backend-summary views \
  backend-picture equiv-final check-fanout check-hold-buffers check-spares clock-insertion handoff clean-backend

backend: backend-timing views backend-picture backend-summary

# CLOCK TREE
$(BACKEND_DIR)/cts.sha256: $(FLOW_DIR)/place.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(FLOW_SETTINGS)" $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
	  $(BACKEND_FILES) $(FLOW_FILES)

backend-cts: $(BACKEND_RESULTS)/4_cts.odb

$(BACKEND_RESULTS)/3_place.odb: $(BACKEND_DIR)/cts.sha256
	mkdir -p $(BACKEND_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BACKEND_RESULTS)/

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb
	@$(BACKEND_ORFS) print-POST_CTS_TCL | grep -q '/flow/cts.tcl$$' \
	  || { echo "backend: $(BACKEND_CONFIG) does not include flow/backend.mk"; exit 1; }
	$(BACKEND_ORFS) do-4_1_cts do-4_cts

# ROUTING
backend-grt: $(BACKEND_RESULTS)/5_1_grt.odb
backend-route: $(BACKEND_RESULTS)/5_route.odb

# HOLD BEFORE ROUTING
# Hold is repaired on the global routes in each mode, with the margins of flow/backend.mk, and nowhere before: the
# tree step and the stock global-route step repair setup alone (run r40). Register paths are mended with both
# corners loaded, so that setup at SS is kept, and port paths then with the fast corner alone, timed as sign-off
# times them. The modes at the functional clocks go first: their misses on functional paths are shift's too, and
# only their sessions see what a buffer costs those paths' setup at the functional period.
MODES := func shift capture
HOLD_SESSIONS := func.both capture.both shift.both func.fast capture.fast shift.fast

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb
	$(BACKEND_ORFS) do-5_1_grt
	mkdir -p $(BACKEND_DIR)/hold
	rm -f $(BACKEND_DIR)/hold/*.txt
	cp $@ $(BACKEND_RESULTS)/5_1_grt_stock.odb
	input=$(CURDIR)/$(BACKEND_RESULTS)/5_1_grt_stock.odb; \
	for session in $(HOLD_SESSIONS); do \
	  output=$(CURDIR)/$(BACKEND_RESULTS)/5_1_hold_$$session.odb; \
	  HOLD_INPUT=$$input HOLD_OUTPUT=$$output HOLD_SDC=$(CURDIR)/constraints/$${session%.*}.sdc \
	  HOLD_MODE=$${session%.*} HOLD_CORNER=$${session#*.} HOLD_REPORT=$(CURDIR)/$(BACKEND_DIR)/hold/$$session.txt \
	    $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=5_1_hold_$$session > /dev/null \
	    || { tail -30 $(BACKEND_LOGS)/5_1_hold_$$session.log; exit 1; }; \
	  cat $(BACKEND_DIR)/hold/$$session.txt; \
	  input=$$output; \
	done; \
	cp $$input $@

$(BACKEND_RESULTS)/5_3_fillcell.odb: $(BACKEND_RESULTS)/5_1_grt.odb
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# ECO
# Each mode and corner in turn repairs what the routed database still misses, in a session of its own.
ECO_SESSIONS := shift.fast shift.slow func.fast func.slow capture.fast capture.slow

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_3_fillcell.odb
	mkdir -p $(BACKEND_DIR)/eco
	rm -f $(BACKEND_DIR)/eco/*.txt $(BACKEND_DIR)/eco/*.added
	input=$(CURDIR)/$<; \
	for session in $(ECO_SESSIONS); do \
	  output=$(CURDIR)/$(BACKEND_RESULTS)/5_4_eco_$$session.odb; \
	  ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_SDC=$(CURDIR)/constraints/$${session%.*}.sdc \
	  ECO_MODE=$${session%.*} ECO_CORNER=$${session#*.} ECO_REPORT=$(CURDIR)/$(BACKEND_DIR)/eco/$$session.txt \
	    $(BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$session > /dev/null \
	    || { tail -30 $(BACKEND_LOGS)/5_4_eco_$$session.log; exit 1; }; \
	  cat $(BACKEND_DIR)/eco/$$session.txt; \
	  input=$$output; \
	done; \
	cp $$input $@

# FINAL DATABASE AND GDS
backend-final: $(BACKEND_RESULTS)/6_final.gds

$(BACKEND_RESULTS)/6_final.odb: $(BACKEND_RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_final.odb
	$(BACKEND_ORFS) do-gds

# STAGE TIMING
# Every stage is timed in each mode at each corner, one corner to a session, as sign-off does.
# $(call stage_timing,NAME,ODB,PARASITICS,TREE)
TIMING_DIR := $(BACKEND_DIR)/timing
timing_session = TIMING_ODB=$(2) TIMING_SDC=constraints/$(5).sdc TIMING_PARASITICS=$(3) TIMING_TREE=$(4) \
  TIMING_LIBS="$(CORNER_LIBS_$(6))" TIMING_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) \
  TIMING_REPORT=$(TIMING_DIR)/$(1).$(5).$(6).txt \
  $(call run_pnr_script,scripts/stage_timing.tcl,$(TIMING_DIR)/$(1).$(5).$(6).log);
stage_timing = mkdir -p $(TIMING_DIR); \
  $(foreach mode,$(MODES),$(foreach corner,slow fast,$(call timing_session,$(1),$(2),$(3),$(4),$(mode),$(corner))))

$(TIMING_DIR)/place.done: $(BACKEND_RESULTS)/3_place.odb scripts/stage_timing.tcl
	@echo "stage timing: place"
	@$(call stage_timing,place,$<,placement,0)
	touch $@

$(TIMING_DIR)/cts.done: $(BACKEND_RESULTS)/4_cts.odb scripts/stage_timing.tcl
	@echo "stage timing: cts"
	@$(call stage_timing,cts,$<,placement,1)
	touch $@

$(TIMING_DIR)/grt.done: $(BACKEND_RESULTS)/5_1_grt.odb scripts/stage_timing.tcl
	@echo "stage timing: grt"
	@$(call stage_timing,grt,$<,global_routing,1)
	touch $@

$(TIMING_DIR)/route.done: $(BACKEND_RESULTS)/5_3_fillcell.odb scripts/stage_timing.tcl
	@echo "stage timing: route"
	@$(call stage_timing,route,$<,extracted,1)
	touch $@

# The typical corner gives the clock pin slew that the ASAP7 limit of 60 ps applies to.
$(TIMING_DIR)/final.done: $(BACKEND_RESULTS)/6_final.odb scripts/stage_timing.tcl
	@echo "stage timing: final"
	@$(call stage_timing,final,$<,$(BACKEND_RESULTS)/6_final.spef,1)
	@$(call timing_session,final,$<,$(BACKEND_RESULTS)/6_final.spef,1,func,typical)
	touch $@

TIMING_STAGES := place cts grt route final
backend-timing: $(foreach stage,$(TIMING_STAGES),$(TIMING_DIR)/$(stage).done)

# SUMMARY
# Fails where the final database misses a target: slack in any mode or corner, SLVT share, clock slew,
# router markers or global route overflow.
backend-summary: backend-timing $(BACKEND_RESULTS)/6_final.gds
	$(PYTHON) scripts/backend_summary.py --timing $(TIMING_DIR) --logs $(BACKEND_LOGS) --eco $(BACKEND_DIR)/eco \
	  --stages $(TIMING_STAGES) --out $(BACKEND_DIR)/summary.txt

# HAND-OFF VIEWS
# The timing models come from each mode's SDC without the input drivers, since a model would count the driver
# of the clock port into every arc; capture's model reads the functional model's SDC. Each model is written in a session of its own, with one corner loaded.
# ASAP7 has one set of extraction rules, so both corners take the same parasitics.
VIEW_MODES := $(MODES)
# Timing views carry the level's name, since the two speed grades share the abstract and differ in timing.
VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEWS_DIR)/$(LEVEL)_$(mode)_$(corner).lib))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .def .lef .v _slow.spef _fast.spef .func.sdc .shift.sdc .capture.sdc) \
  $(VIEW_LIBERTY) $(VIEWS_DIR)/pin_order.txt
PIN_ORDER := $(BUILD)/phys/floorplan/pin_order.txt
# Test patterns follow the chain report and flop order, which go with the views.
VIEW_SCAN_DIR ?= $(BACKEND_REPORTS)
view_session = VIEW_ODB=$(BACKEND_RESULTS)/6_final.odb VIEW_SPEF=$(BACKEND_RESULTS)/6_final.spef \
  VIEW_LIBS="$(CORNER_LIBS_$(1))" VIEW_REMOVED_CELLS="$(REMOVED_CELLS)"
# $(call view_model,MODE,CORNER)
view_model = $(call view_session,$(2)) VIEW_SDC=$(BACKEND_DIR)/model.$(1).sdc \
  VIEW_LIB=$(VIEWS_DIR)/$(LEVEL)_$(1)_$(2).lib VIEW_LIBRARY=$(LEVEL)_$(1)_$(2) \
  $(call run_pnr_script,scripts/write_views.tcl,$(BACKEND_DIR)/views_$(1)_$(2).log);

views: $(VIEWS_DIR)/checked

$(VIEW_FILES) &: $(BACKEND_RESULTS)/6_final.gds scripts/write_views.tcl $(PIN_ORDER)
	mkdir -p $(VIEWS_DIR)
	$(call view_session,slow) VIEW_SDC=constraints/func.sdc VIEW_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v $(call run_pnr_script,scripts/write_views.tcl,$(BACKEND_DIR)/views_abstract.log)
	for mode in $(VIEW_MODES); do \
	  sed -e '/^ *set_driving_cell/d' -e 's/ func\.sdc\]$$/ model.func.sdc]/' constraints/$$mode.sdc \
	    > $(BACKEND_DIR)/model.$$mode.sdc; \
	  $(call view_session,slow) VIEW_SDC=constraints/$$mode.sdc VIEW_WRITTEN_SDC=$(VIEWS_DIR)/$(DESIGN_NAME).$$mode.sdc \
	    $(call run_pnr_script,scripts/write_views.tcl,$(BACKEND_DIR)/views_$$mode.log); \
	done
	$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(call view_model,$(mode),$(corner))))
	cp $(BACKEND_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(BACKEND_RESULTS)/6_final.def $(VIEWS_DIR)/$(DESIGN_NAME).def
	cp $(BACKEND_RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef
	cp $(BACKEND_RESULTS)/6_final.spef $(VIEWS_DIR)/$(DESIGN_NAME)_fast.spef
	cp $(PIN_ORDER) $(VIEWS_DIR)/pin_order.txt
	cp $(VIEW_SCAN_DIR)/scan_chains.rpt $(VIEW_SCAN_DIR)/scan_chains.txt $(VIEWS_DIR)/
	# The committed abstract and timing views carry no tool stamp, so that they compare with a rebuild.
	sed -i '1{/generated-by/d}' $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_LIBERTY)

$(VIEWS_DIR)/checked: $(VIEW_FILES) scripts/check_views.py
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --design $(DESIGN_NAME) --level $(LEVEL) --pin-order $(PIN_ORDER) \
	  --removed $(foreach pattern,$(REMOVED_CELLS),'$(pattern)')
	touch $@

# FLAG FANOUT
# Every flag register and clone of the clone map, with its loads on the final routed database counted
# through buffers and inverters. The specification allows 16 loads.
FLAG_MAX_LOADS := 16
FLAG_CLONE_MAP := $(FLOW_DIR)/reports/asap7/$(DESIGN_NAME)/base/flag_clones.rpt
FANOUT_DAMAGE ?= none
FANOUT_REPORT = $(if $(filter none,$(FANOUT_DAMAGE)),$(VIEWS_DIR),$(CHECKS_DIR))/flag_fanout$(if $(filter none,$(FANOUT_DAMAGE)),,.$(FANOUT_DAMAGE)).txt

check-fanout: $(BACKEND_RESULTS)/6_final.odb
	mkdir -p $(dir $(FANOUT_REPORT))
	FANOUT_ODB=$< FANOUT_LIBS="$(CORNER_LIBS_slow)" FANOUT_CLONE_MAP=$(FLAG_CLONE_MAP) FANOUT_LIMIT=$(FLAG_MAX_LOADS) \
	  FANOUT_DAMAGE=$(FANOUT_DAMAGE) FANOUT_REPORT=$(FANOUT_REPORT) \
	  $(call run_pnr_script,scripts/flag_fanout.tcl,$(basename $(FANOUT_REPORT)).log)
	@cat $(FANOUT_REPORT)

# HOLD REPAIR
# Hold-repair buffers on the final routed database, every buffer counted under the step that made it. Release
# 1.1 allows 3,500. The ECO after routing may add at most a tenth of them, counted by the names that its sessions
# list.
HOLD_BUFFER_LIMIT := 3500
HOLD_ECO_MAX_PCT := 10
HOLD_ECO_ADDED := $(foreach session,$(ECO_SESSIONS),$(BACKEND_DIR)/eco/$(session).txt.added)
HOLD_BUFFERS_DAMAGE ?= none
HOLD_BUFFERS_REPORT = $(if $(filter none,$(HOLD_BUFFERS_DAMAGE)),$(VIEWS_DIR),$(CHECKS_DIR))/hold_buffers$(if $(filter none,$(HOLD_BUFFERS_DAMAGE)),,.$(HOLD_BUFFERS_DAMAGE)).txt

check-hold-buffers: $(BACKEND_RESULTS)/6_final.odb
	mkdir -p $(dir $(HOLD_BUFFERS_REPORT))
	HOLD_ODB=$< HOLD_LIBS="$(CORNER_LIBS_slow)" HOLD_LIMIT=$(HOLD_BUFFER_LIMIT) HOLD_DAMAGE=$(HOLD_BUFFERS_DAMAGE) \
	  HOLD_ECO_ADDED="$(HOLD_ECO_ADDED)" HOLD_ECO_MAX_PCT=$(HOLD_ECO_MAX_PCT) \
	  HOLD_REPORT=$(HOLD_BUFFERS_REPORT) $(call run_pnr_script,scripts/hold_buffers.tcl,$(basename $(HOLD_BUFFERS_REPORT)).log) \
	  || { cat $(HOLD_BUFFERS_REPORT) 2>/dev/null; exit 1; }
	@cat $(HOLD_BUFFERS_REPORT)

# SPARE CELLS
# Spare clusters, their ties, loads, clocks and scan chains, and the revision cells, on the final routed database. A
# placed database can stand in through SPARES_ODB, which puts the report under build/checks. Spares must take 1.5%
# to 3% of the standard-cell area, every standard cell must lie within 30 um (Manhattan) of a free spare of each
# reach kind, and every register of each aligner group within 30 um of a free spare of every kind. SPARES_USED
# names the spares that an ECO has taken, which may then have loads and open inputs.
SPARES_FINAL := $(BACKEND_RESULTS)/6_final.odb
SPARES_ODB ?= $(SPARES_FINAL)
SPARES_LIMIT_UM := 30
SPARES_REACH_KINDS := inv nand2 nor2 buf2
SPARES_AREA_MIN_PCT := 1.5
SPARES_AREA_MAX_PCT := 3
SPARES_REVISION := 0x$(shell sed -n "s/.*REVISION = 8'h\([0-9a-fA-F]*\).*/\1/p" rtl/ind_ring.sv)
SPARES_USED ?=
SPARES_DAMAGE ?= none
SPARES_TAG = $(if $(filter-out $(SPARES_FINAL),$(SPARES_ODB)),.$(basename $(notdir $(SPARES_ODB))))$(if \
  $(filter-out none,$(SPARES_DAMAGE)),.$(SPARES_DAMAGE))
SPARES_REPORT = $(if $(SPARES_TAG),$(CHECKS_DIR),$(VIEWS_DIR))/spare_cells$(SPARES_TAG).txt

check-spares: $(SPARES_ODB)
	mkdir -p $(dir $(SPARES_REPORT))
	rm -f $(SPARES_REPORT)
	SPARES_ODB=$< SPARES_LIBS="$(CORNER_LIBS_slow)" SPARES_LIMIT_UM=$(SPARES_LIMIT_UM) \
	  SPARES_AREA_MIN_PCT=$(SPARES_AREA_MIN_PCT) SPARES_AREA_MAX_PCT=$(SPARES_AREA_MAX_PCT) \
	  SPARES_REVISION=$(SPARES_REVISION) SPARES_USED="$(SPARES_USED)" SPARES_REMOVED_CELLS="$(REMOVED_CELLS)" \
	  SPARES_REACH_KINDS="$(SPARES_REACH_KINDS)" \
	  SPARES_DAMAGE=$(SPARES_DAMAGE) SPARES_REPORT=$(SPARES_REPORT) \
	  $(call run_pnr_script,scripts/spare_cells.tcl,$(basename $(SPARES_REPORT)).log) \
	  || { cat $(SPARES_REPORT) 2>/dev/null; exit 1; }
	@cat $(SPARES_REPORT)

# ROUTED DATABASE
# The hand-off set carries the final database with the constraints of every mode.
$(VIEWS_DIR)/database/$(DESIGN_NAME).odb: $(BACKEND_RESULTS)/6_final.odb $(foreach mode,$(MODES),constraints/$(mode).sdc)
	mkdir -p $(dir $@)
	cp $(BACKEND_RESULTS)/6_final.sdc $(dir $@)$(DESIGN_NAME).final.sdc
	cp $(foreach mode,$(MODES),constraints/$(mode).sdc) $(dir $@)
	cp $< $@

# EQUIVALENCE
# The routed netlist, with the tree, repairs and ECO cells, proved equal to the RTL.
equiv-final: $(VIEWS_DIR)/checked
	$(call run_equivalence,$(VIEWS_DIR)/$(DESIGN_NAME).v,$(BACKEND_DIR)/equiv)

# PICTURE
backend-picture: $(BACKEND_DIR)/final.png

$(BACKEND_DIR)/final.png: $(BACKEND_RESULTS)/6_final.gds scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(BACKEND_RESULTS)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(BACKEND_DIR)/picture.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/picture.log; exit 1; }
	@test -s $@

clean-backend:
	rm -rf $(BACKEND_DIR) $(VIEWS_DIR)

# CLOCK INSERTION
# Insertion delay and skew of both clocks on the final database, one corner to a session, in the functional mode
# and in capture, whose clock gates follow their functional enables too.
CLOCK_INSERTION_REPORTS := $(foreach corner,slow fast,$(VIEWS_DIR)/clock_insertion_$(corner).txt \
  $(VIEWS_DIR)/clock_insertion_capture_$(corner).txt)

clock-insertion: $(CLOCK_INSERTION_REPORTS)

# $(call clock_insertion,SDC,CORNER,REPORT)
clock_insertion = CLOCKS_ODB=$(BACKEND_RESULTS)/6_final.odb CLOCKS_SPEF=$(BACKEND_RESULTS)/6_final.spef CLOCKS_SDC=$(1) \
  CLOCKS_LIBS="$(CORNER_LIBS_$(2))" CLOCKS_CORNER=$(2) CLOCKS_NAMES="core_clk ring_clk" CLOCKS_REPORT=$(3) \
  $(call run_pnr_script,scripts/clock_insertion.tcl,$(basename $(3)).log)

$(VIEWS_DIR)/clock_insertion_capture_%.txt: $(VIEWS_DIR)/checked scripts/clock_insertion.tcl constraints/func.sdc \
  constraints/capture.sdc
	$(call clock_insertion,constraints/capture.sdc,$*,$@)
	@cat $@

$(VIEWS_DIR)/clock_insertion_%.txt: $(VIEWS_DIR)/checked scripts/clock_insertion.tcl constraints/func.sdc
	$(call clock_insertion,constraints/func.sdc,$*,$@)
	@cat $@

# HAND-OFF SET
# The views, the routed database with its constraints, and the stage-slack, fanout, spare-cell and clock
# reports of the final database, all in build/views.
handoff: views check-fanout check-hold-buffers check-spares check-stages clock-insertion \
  $(VIEWS_DIR)/database/$(DESIGN_NAME).odb
	@ls -l $(VIEWS_DIR) $(VIEWS_DIR)/database
