SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_NAME := jawfish_ind
NUM_CORES := 8

# LEVELS
# Both speed grades of the eight-channel block and the six-channel derivative are built from one RTL and one
# flow, each level in a build folder of its own. A level's channel count comes from the level package that its
# design file lists; NUM_CHANNELS here only checks the netlist. FLOORPLAN_STEP is the outline frozen for the
# level, and SPARE_AREA_UM2 about 2% of its routed cell area. PORT_REGISTERS lists the ports whose registers move
# to their pins after global placement; the eight-channel levels keep release 1.5's layouts and list none
# (specification, Six-channel derivative). The SRAM clock settings are those of flow/backend.mk, and
# REHEARSAL_TRIM that of eco/rehearsal/settings.mk.
LEVEL ?= jawfish_ind
LEVELS := jawfish_ind jawfish_ind_1g2 jawfish_ind_6ch
ifeq ($(LEVEL),jawfish_ind)
  BUILD := build
  CORE_PERIOD_PS := 941
  DESIGN_FILE := design.json
  CASES_DIR := tests/cases
  NUM_CHANNELS := 8
  FLOORPLAN_STEP := 243
  SPARE_AREA_UM2 := 100
  SRAM_CLOCK_MARGIN := 2
  SRAM_CLOCK_REACH := 120
  SRAM_CLOCK_CANDIDATES := 16
  REHEARSAL_TRIM := lost
else ifeq ($(LEVEL),jawfish_ind_1g2)
  BUILD := build/1g2
  CORE_PERIOD_PS := 833
  DESIGN_FILE := designs/jawfish_ind_1g2.json
  CASES_DIR := tests/cases_1g2
  NUM_CHANNELS := 8
  FLOORPLAN_STEP := 243
  SPARE_AREA_UM2 := 100
  SRAM_CLOCK_MARGIN := 12
  SRAM_CLOCK_REACH := 250
  SRAM_CLOCK_CANDIDATES := 32
  REHEARSAL_TRIM := lost
else ifeq ($(LEVEL),jawfish_ind_6ch)
  BUILD := build/6ch
  CORE_PERIOD_PS := 941
  DESIGN_FILE := designs/jawfish_ind_6ch.json
  CASES_DIR := tests/cases_6ch
  NUM_CHANNELS := 6
  FLOORPLAN_STEP := 220
  SPARE_AREA_UM2 := 88
  PORT_REGISTERS := blk_*
  SRAM_CLOCK_MARGIN := 12
  SRAM_CLOCK_REACH := 120
  SRAM_CLOCK_CANDIDATES := 16
  SRAM_CLOCK_GATES := ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  REHEARSAL_TRIM := none
else
  $(error LEVEL must be one of $(LEVELS))
endif
export NUM_CHANNELS FLOORPLAN_STEP SPARE_AREA_UM2 PORT_REGISTERS SRAM_CLOCK_MARGIN SRAM_CLOCK_REACH \
  SRAM_CLOCK_CANDIDATES SRAM_CLOCK_GATES
export CORE_PERIOD_PS
export LEVEL_BUILD := $(CURDIR)/$(BUILD)

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow

include tools/tools.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
  $(error $(DESIGN_FILE) lists no RTL files)
endif
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(arg.split()[0].split("=", 1)[1] for arg in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
MACRO_LIB := $(LIB_DIR)/fakeram_256x64.lib
SLOW_LIBS := $(call slow_libs,LVT) $(call slow_libs,SLVT) $(call slow_libs,RVT) $(MACRO_LIB)

FORCE:
.PHONY: FORCE sim-models own-checks check-stages all synth floorplan gpl place check-gpl check-place equiv equiv-gpl equiv-synth early early-gpl bench ci signoff-level \
  check-floorplan picture signoff clean equiv-mutants

all: synth check-gpl check-place equiv early check-floorplan picture

# SYNTHESIS
# Flag broadcast nets, which the layout flow clones by name (FLAG_NETS of flow/physical.mk).
FLAG_NETS := u_envelope.impulse_flag[*] u_kurtosis.burst_flag u_kurtosis.burst_flag_valid u_code.code_pair[*]
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_INPUTS := $(DESIGN_FILE) $(RTL_FILES) constraints/func.sdc tools/synth.tcl
SYNTH_SETTINGS = $(TOOL_VERSIONS) $(NUM_CORES) $(CORE_PERIOD_PS) $(call slow_libs,LVT) $(MACRO_LIB) $(FLAG_NETS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(SYNTH_SETTINGS)" $(SYNTH_INPUTS)

# The RTL is copied before synthesis, and the equivalence checks read the copy, so that both sides of a
# proof come from one version of the RTL while it is being edited.
SYNTH_SOURCE := $(addprefix $(SYNTH_DIR)/source/,$(RTL_FILES))

$(SYNTH_NETLIST): export DESIGN_NAME := $(DESIGN_NAME)
$(SYNTH_NETLIST): export SYNTH_DIR := $(SYNTH_DIR)
$(SYNTH_NETLIST): export NUM_CORES := $(NUM_CORES)
$(SYNTH_NETLIST): export SYNTH_LIBS := $(call slow_libs,LVT)
$(SYNTH_NETLIST): export SYNTH_RVT_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
$(SYNTH_NETLIST): export SYNTH_MACRO_LIBS := $(MACRO_LIB)
$(SYNTH_NETLIST): export SYNTH_RTL := $(SYNTH_SOURCE)
$(SYNTH_NETLIST): export SYNTH_SDC := $(SYNTH_DIR)/source/constraints/func.sdc
$(SYNTH_NETLIST): export SIGNOFF_SDC_DIR := /opt/signoff
$(SYNTH_NETLIST): export SYNTH_KEEP_NETS := $(FLAG_NETS)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/source
	mkdir -p $(SYNTH_DIR)/source
	cp --parents $(filter-out $(DESIGN_FILE),$(SYNTH_INPUTS)) $(SYNTH_DIR)/source/
	$(call run_synthesis,$(SYNTH_DIR)/synth.log)
	$(PYTHON) scripts/unit_report.py --netlist $@ --top-rtl $(SYNTH_DIR)/source/rtl/$(DESIGN_NAME).sv \
	  $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_RVT_LIBS) $(MACRO_LIB)) -o $(SYNTH_DIR)/synth_units.tsv
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_DIR)/synth_results.txt
	@column -t $(SYNTH_DIR)/synth_units.tsv

# FLOW
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  DESIGN_HOME=$(CURDIR) WORK_HOME=$(CURDIR)/$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME)
RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/base
# The back end's hooks and settings rerun only the back end (flow/backend_targets.mk).
BACKEND_ONLY_FILES := flow/backend.mk flow/backend_targets.mk flow/cts_prepare.tcl flow/cts.tcl flow/grt_prepare.tcl \
  flow/scan_restitch.tcl flow/route.tcl flow/eco.tcl flow/hold.tcl
FLOW_FILES := $(filter-out $(BACKEND_ONLY_FILES),$(wildcard flow/*.mk flow/*.tcl scripts/floorplan.py)) \
  constraints/func.sdc tools/tools.mk
FLOW_SETTINGS = $(TOOL_VERSIONS) $(FLOW_HOME) $(CORE_PERIOD_PS) $(NUM_CHANNELS) $(FLOORPLAN_STEP) $(SPARE_AREA_UM2) \
  $(PORT_REGISTERS) $(SRAM_CLOCK_MARGIN) $(SRAM_CLOCK_REACH) $(SRAM_CLOCK_CANDIDATES) $(SRAM_CLOCK_GATES)

# Writes a stage's DEF and netlist: $(call write_stage,ODB,NAME)
write_stage = STAGE_ODB=$(1) STAGE_DEF=$(FLOW_DIR)/$(2).def STAGE_NETLIST=$(FLOW_DIR)/$(2).v \
  STAGE_REMOVED_CELLS="TAPCELL* FILLER* DECAP*" $(call run_pnr_script,scripts/write_stage.tcl,$(FLOW_DIR)/$(2).write.log)

floorplan: $(FLOW_DIR)/floorplan.def
gpl: $(FLOW_DIR)/gpl.def
place: $(FLOW_DIR)/place.def

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(FLOW_SETTINGS)" $(SYNTH_NETLIST) $(FLOW_FILES)

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.sha256
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call write_stage,$(RESULTS)/2_floorplan.odb,floorplan)

$(FLOW_DIR)/gpl.sha256: $(FLOW_DIR)/floorplan.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(FLOW_SETTINGS)" $(RESULTS)/2_floorplan.odb $(FLOW_FILES)

$(FLOW_DIR)/gpl.def: $(FLOW_DIR)/gpl.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_stage,$(RESULTS)/3_3_place_gp.odb,gpl)

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/gpl.def FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(FLOW_SETTINGS)" $(RESULTS)/3_3_place_gp.odb $(FLOW_FILES)

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.sha256
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_stage,$(RESULTS)/3_place.odb,place)

# FLOW CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and open supplies fail the stage.
# $(call check_stage,ODB,NAME,LEGAL): LEGAL is 1 once detailed placement has put the cells on the rows.
check_stage = CHECK_ODB=$(1) CHECK_LEGAL=$(3) CHECK_SDC=constraints/func.sdc CHECK_LIBS="$(SLOW_LIBS)" \
  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_REPORT=$(FLOW_DIR)/$(2).check.txt \
  $(call run_pnr_script,scripts/check_flow.tcl,$(FLOW_DIR)/$(2).check.log)

check-gpl: $(FLOW_DIR)/gpl.def
	$(call check_stage,$(RESULTS)/3_3_place_gp.odb,gpl,0)
	@grep -v '^power grid\|^\[INFO' $(FLOW_DIR)/gpl.check.txt

check-place: $(FLOW_DIR)/place.def
	$(call check_stage,$(RESULTS)/3_place.odb,place,1)
	@grep -v '^power grid\|^\[INFO' $(FLOW_DIR)/place.check.txt

# The floorplan and scan targets are held against the placed stage that CI reaches, unless PLACED_STAGE says otherwise.
PLACED_STAGE ?= gpl
OBJECTS := $(FLOW_DIR)/objects/asap7/$(DESIGN_NAME)/base

check-floorplan: $(FLOW_DIR)/$(PLACED_STAGE).def
	$(ORFS) vars > $(FLOW_DIR)/vars.log 2>&1 || { tail -20 $(FLOW_DIR)/vars.log; exit 1; }
	$(PYTHON) scripts/check_placement.py --floorplan-def $(FLOW_DIR)/floorplan.def \
	  --placed-def $(FLOW_DIR)/$(PLACED_STAGE).def --vars $(OBJECTS)/vars.sh

# EQUIVALENCE
equiv: $(FLOW_DIR)/place.def
	$(call run_equivalence,$(FLOW_DIR)/place.v,$(FLOW_DIR)/equiv.place)

equiv-gpl: $(FLOW_DIR)/gpl.def
	$(call run_equivalence,$(FLOW_DIR)/gpl.v,$(FLOW_DIR)/equiv.gpl)

equiv-synth: $(SYNTH_NETLIST)
	$(call run_equivalence,$(SYNTH_NETLIST),$(SYNTH_DIR)/equiv)

# The surviving mutants of the sign-off mutant check, each proved equal to the netlist synthesized from the
# unchanged RTL, after that netlist is proved equal to the unchanged RTL. The aligner's line 166 is proved at the
# aligner's ports from its reset states, since the proof from any state found no answer on revision 0x10's RTL.
EQUIV_MUTANTS ?= aligner-141-bit3 envelope-37-bit1 aligner-166-bit5-reset

equiv-mutants: $(SYNTH_NETLIST)
	$(call run_equivalence,$(SYNTH_NETLIST),$(SYNTH_DIR)/equiv)
	$(call run_mutant_equivalence,--out $(BUILD)/equiv_mutants --top $(DESIGN_NAME) --netlist $(SYNTH_NETLIST) \
	  $(addprefix --rtl ,$(SYNTH_SOURCE)) $(addprefix --mutant ,$(EQUIV_MUTANTS)))

# SIGN-OFF
early: $(FLOW_DIR)/place.def
	signoff run signoff/$(LEVEL).toml --early $(FLOW_DIR)/place.def --out $(BUILD)/signoff/early

early-gpl: $(FLOW_DIR)/gpl.def
	signoff run signoff/$(LEVEL).toml --early $(FLOW_DIR)/gpl.def --out $(BUILD)/signoff/early-gpl

bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Coverage and mutants reuse the bench's runs, so they join it in CI.
ci:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

# The whole sign-off: every stage from a clean checkout to GDS and the hand-off views, the sign-off
# command, and the project's own checks of what the command does not measure, for each level in turn.
# The levels run side by side, each logged to build/signoff_LEVEL.log, whose end is printed when all are done.
# SIGNOFF_ARGS adds options to each level's sign-off run, such as --record.
SIGNOFF_CORES ?= 5
SIGNOFF_ARGS ?=

signoff:
	mkdir -p build
	pids=(); \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level > build/signoff_$$level.log 2>&1 & pids+=($$!); \
	done; \
	status=0; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do echo "=== $$level"; tail -60 build/signoff_$$level.log; done; \
	exit $$status

signoff-level: backend
	status=0; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(LEVEL) || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Every own check runs, and any failure fails the target.
OWN_CHECKS = "check-floorplan PLACED_STAGE=place" \
  "check-scan SCAN_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v SCAN_REPORT=$(BACKEND_REPORTS)/scan_chains.rpt" \
  "check-reset-x RESET_X_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v" \
  "check-test-exit TEST_EXIT_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v" check-latency check-history-gate check-average \
  check-hold-clear check-map-clock check-gate-reset check-assertions-start equiv-mutants check-stages check-fanout \
  check-hold-buffers check-spares equiv-final

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [[ -n $$failed ]]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# SIMULATION MODELS
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells of the RTL and the
# netlists get copies of those models under their own names, for the project's own simulation runs.
SIM_DIR := $(BUILD)/sim
SIM_GROUPS := AO INVBUF OA SEQ SIMPLE
SIM_MODELS := $(foreach vt,LVT SLVT,$(patsubst %,$(SIM_DIR)/asap7sc7p5t_%_$(vt).v,$(SIM_GROUPS)))
kit_model = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(1)_RVT_TT_*.v)

sim-models: $(SIM_MODELS)

$(SIM_DIR)/asap7sc7p5t_%_LVT.v:
	mkdir -p $(SIM_DIR)
	test -f "$(call kit_model,$*)"
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(call kit_model,$*) > $@

$(SIM_DIR)/asap7sc7p5t_%_SLVT.v:
	mkdir -p $(SIM_DIR)
	test -f "$(call kit_model,$*)"
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(call kit_model,$*) > $@

# PICTURE
picture: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	@test -s $@

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# OWN CHECKS
# Scan shift through every chain, unknown outputs after reset and the decision latencies, run in
# the four-state simulator through the command that tools/ provides.
CHECKS_DIR := $(BUILD)/checks
FOUR_STATE_SIM ?= tools/four_state_sim.sh
# The checks that replay the bench's runs take the level's vectors and period.
export BENCH_CASES := $(CASES_DIR)
export BENCH_PERIOD_NS := 0.$(CORE_PERIOD_PS)
CHECK_MODELS := $(CHECKS_DIR)/fakeram_256x64.v $(SIM_MODELS) $(call kit_model,SEQ) $(call kit_model,SIMPLE)
SCAN_NETLIST ?= $(FLOW_DIR)/place.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/asap7/$(DESIGN_NAME)/base/scan_chains.rpt
SCAN_DAMAGE ?= none
RESET_X_NETLIST ?= $(FLOW_DIR)/place.v
RESET_X_DAMAGE ?= none
TEST_EXIT_NETLIST ?= $(FLOW_DIR)/place.v
TEST_EXIT_DAMAGE ?= none
LATENCY_DAMAGE ?= none
HISTORY_GATE_DAMAGE ?= none
AVERAGE_DAMAGE ?= none
HOLD_CLEAR_DAMAGE ?= none
MAP_CLOCK_DAMAGE ?= none
GATE_RESET_DAMAGE ?= none
ASSERTIONS_START_DAMAGE ?= none
ASSERTIONS_START_SEEDS ?= 1000
FOLD_NETLIST ?= $(FLOW_DIR)/gpl.v
FOLD_DAMAGE ?= none

.PHONY: bench-sim check-scan check-reset-x check-test-exit check-latency check-history-gate check-average check-hold-clear \
  check-map-clock check-gate-reset check-fold check-assertions-start

# The kit's SRAM model ORs a write into the old word, so the checks use a copy that overwrites it.
$(CHECKS_DIR)/fakeram_256x64.v:
	mkdir -p $(CHECKS_DIR)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(PLATFORM_DIR)/verilog/fakeram_256x64.v > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# BENCH IN VERILATOR
# The bench notes' Verilator command on the level's RTL files, with the kit's SIMPLE RVT model that the revision
# cells need. BENCH_ROOT can name a patched copy (build/eco/NAME).
BENCH_ROOT ?= .
BENCH_TEST ?= workload
BENCH_OBJ = $(BUILD)/tb/obj$(if $(filter-out .,$(BENCH_ROOT)),_$(notdir $(BENCH_ROOT)))

bench-sim: $(CHECKS_DIR)/fakeram_256x64.v $(SIM_MODELS)
	mkdir -p $(BUILD)/tb
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module jawfish_ind_tb -Mdir $(BENCH_OBJ) \
	  -o jawfish_ind_tb $(addprefix $(BENCH_ROOT)/,$(RTL_FILES)) \
	  $(CHECKS_DIR)/fakeram_256x64.v $(call kit_model,SEQ) $(call kit_model,SIMPLE) $(SIM_DIR)/asap7sc7p5t_AO_LVT.v \
	  $(SIM_DIR)/asap7sc7p5t_INVBUF_LVT.v $(BENCH_ROOT)/tb/jawfish_ind_tb.sv > $(BENCH_OBJ).log 2>&1 \
	  || { tail -20 $(BENCH_OBJ).log; exit 1; }
	$(BENCH_OBJ)/jawfish_ind_tb +test=$(BENCH_TEST) +cases=$(BENCH_ROOT)/$(CASES_DIR) +period_ns=0.$(CORE_PERIOD_PS)

check-scan: $(CHECK_MODELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" $(PYTHON) scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) \
	  --chains $(SCAN_REPORT) $(addprefix --model ,$(CHECK_MODELS)) --out $(CHECKS_DIR)/scan --damage $(SCAN_DAMAGE)

check-reset-x: $(CHECK_MODELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/check_reset_x.sh --out $(CHECKS_DIR)/reset_x \
	  $(addprefix --rtl ,$(RTL_FILES)) $(addprefix --model ,$(CHECK_MODELS)) \
	  $(if $(RESET_X_NETLIST),--netlist $(RESET_X_NETLIST)) --damage $(RESET_X_DAMAGE)

# The exit from scan test from an unknown start: both pins low with test_mode at 1, then test_mode low and
# both resets held for their minimum lengths. The RTL run also reads the shadow registers by name.
check-test-exit: $(CHECK_MODELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/check_test_exit.sh --out $(CHECKS_DIR)/test_exit \
	  $(addprefix --rtl ,$(RTL_FILES)) $(addprefix --model ,$(CHECK_MODELS)) \
	  $(if $(TEST_EXIT_NETLIST),--netlist $(TEST_EXIT_NETLIST)) --damage $(TEST_EXIT_DAMAGE)

check-latency: $(CHECK_MODELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/check_decision_latency.sh --out $(CHECKS_DIR)/latency \
	  $(addprefix --rtl ,$(RTL_FILES)) $(addprefix --model ,$(CHECK_MODELS)) --damage $(LATENCY_DAMAGE)

# The q history's clock gate against its rule in every cycle of the bench's runs and of one more run, whose
# input stays idle for up to 40 cycles right after core resets. Only the RTL has the envelope's names, so
# this check never runs on a netlist.
HISTORY_GATE_CASES := $(CHECKS_DIR)/history_gate/cases

check-history-gate: $(CHECK_MODELS)
	rm -rf $(HISTORY_GATE_CASES)
	$(PYTHON) scripts/make_history_gate_case.py --out $(HISTORY_GATE_CASES) --period-ps $(CORE_PERIOD_PS) \
	  --channels $(NUM_CHANNELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/check_history_gate.sh --out $(CHECKS_DIR)/history_gate \
	  $(addprefix --rtl ,$(RTL_FILES)) $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --run ,$(BENCH_RUNS)) \
	  --case $(HISTORY_GATE_CASES)/reset_idle --damage $(HISTORY_GATE_DAMAGE)

# The IIR update of the envelope's average against its rule, in every cycle of one run in which the partial
# powers sit at the threshold, so that a change of the average's whole part by one moves flags and blk_data.
# Like the history gate check, it runs on the RTL only.
AVERAGE_CASES := $(CHECKS_DIR)/average/cases

check-average: $(CHECK_MODELS)
	rm -rf $(AVERAGE_CASES)
	$(PYTHON) scripts/make_average_case.py --out $(AVERAGE_CASES) --period-ps $(CORE_PERIOD_PS) \
	  --channels $(NUM_CHANNELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/check_average.sh --out $(CHECKS_DIR)/average \
	  $(addprefix --rtl ,$(RTL_FILES)) $(addprefix --model ,$(CHECK_MODELS)) \
	  --case $(AVERAGE_CASES)/average_track --damage $(AVERAGE_DAMAGE)

# The hold counts of every aligner at zero after each reset edge, in every cycle of the bench's runs. Like the
# history gate check, it runs on the RTL only.
check-hold-clear: $(CHECK_MODELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/check_hold_clear.sh --out $(CHECKS_DIR)/hold_clear \
	  $(addprefix --rtl ,$(RTL_FILES)) $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --run ,$(BENCH_RUNS)) \
	  --damage $(HOLD_CLEAR_DAMAGE)

# The map SRAM clock gates and the word-buffer loads against the rules of the design review (section Map SRAM
# clock gate), in every cycle of the bench's runs and of one more run, in which commits move a delay right
# before a read set-up. Like the history gate check, it runs on the RTL only.
MAP_CLOCK_CASES := $(CHECKS_DIR)/map_clock/cases

check-map-clock: $(CHECK_MODELS)
	rm -rf $(MAP_CLOCK_CASES)
	$(PYTHON) scripts/make_map_clock_case.py --out $(MAP_CLOCK_CASES) --period-ps $(CORE_PERIOD_PS) \
	  --channels $(NUM_CHANNELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/check_map_clock.sh --out $(CHECKS_DIR)/map_clock \
	  $(addprefix --rtl ,$(RTL_FILES)) $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --run ,$(BENCH_RUNS)) \
	  --case $(MAP_CLOCK_CASES)/read_setup_load --damage $(MAP_CLOCK_DAMAGE)

# Every clock gate held open in its domain's reset, but the map SRAM gates, in every cycle of the bench's runs. The
# same runs check that the first reset edge clears the input register, the impulse line and the flag history,
# and that the first kurtosis window after a reset closes in cycle 63.
check-gate-reset: $(CHECK_MODELS)
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/check_gate_reset.sh --out $(CHECKS_DIR)/gate_reset \
	  $(addprefix --rtl ,$(RTL_FILES)) $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --run ,$(BENCH_RUNS)) \
	  --damage $(GATE_RESET_DAMAGE)

# The RTL's assertions from a random start state in Verilator: each seed runs 1,000 cycles with both reset pins
# high, then resets both domains and enables every channel. No assertion may fire, before or after the resets.
check-assertions-start: $(CHECKS_DIR)/fakeram_256x64.v $(SIM_MODELS)
	scripts/check_assertions_start.sh --out $(CHECKS_DIR)/assertions_start $(addprefix --rtl ,$(RTL_FILES)) \
	  $(addprefix --model ,$(CHECKS_DIR)/fakeram_256x64.v $(call kit_model,SEQ) $(call kit_model,SIMPLE) \
	  $(SIM_DIR)/asap7sc7p5t_AO_LVT.v $(SIM_DIR)/asap7sc7p5t_INVBUF_LVT.v) --seeds $(ASSERTIONS_START_SEEDS) \
	  --threads 4 --damage $(ASSERTIONS_START_DAMAGE)

# The clone folding ahead of the CI equivalence proof, on a stitched netlist or a damaged copy of it.
check-fold:
	$(PYTHON) scripts/check_fold_clones.py --netlist $(FOLD_NETLIST) --out $(CHECKS_DIR)/fold --damage $(FOLD_DAMAGE)

# CLOCK TREE, ROUTING, GDS AND HAND-OFF VIEWS
include flow/backend_targets.mk

# Kurtosis stage slacks on the routed database with its extracted parasitics at SS, spread at most 150 ps.
check-stages: $(VIEWS_DIR)/checked
	STAGES_ODB=$(BACKEND_RESULTS)/6_final.odb STAGES_SDC=constraints/func.sdc STAGES_LIBS="$(CORNER_LIBS_slow)" \
	  STAGES_PARASITICS=$(VIEWS_DIR)/$(DESIGN_NAME)_slow.spef STAGES_REPORT=$(VIEWS_DIR)/kurtosis_stages.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call run_pnr_script,scripts/kurtosis_stages.tcl,$(BACKEND_DIR)/kurtosis_stages.log)
	@cat $(VIEWS_DIR)/kurtosis_stages.txt

# METAL-ONLY ECO
include eco/eco.mk

# SPARE REACH AND DRC WINDOWS
include scripts/reports.mk
