# make eco ECO=NAME takes the change in eco/NAME from the release's routed database to a new GDS, its views, our own
# checks and its sign-off. ECO_RELEASE is the release's source tree, whose RTL, bench, model and synthesis rule the
# change starts from.
ECO ?= rehearsal
ECO_CORES ?= 4
ECO_RELEASE ?= $(CURDIR)

# Changed nets are routed on M2 to M4 with every other net held, so that no new wire reaches V4 or above.
ECO_LAYERS ?= M2-M4
ECO_HOLD ?= all
ECO_TRIM ?= none
ECO_MARKED ?= destroy
ECO_ROUNDS ?= 3
ECO_NEAR_UM ?= 0

# BASE
# A change made on the layout of an earlier change names it as ECO_BASE in its settings.mk, which can also set its
# own session's options. Without one, the base is the release. The chain lists every change from the release on.
ECO_SOURCE := eco/$(ECO)
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_BASE :=
-include $(ECO_SOURCE)/settings.mk
eco_base_of = $(shell sed -n 's/^ECO_BASE *:= *//p' eco/$(1)/settings.mk 2>/dev/null)
eco_chain = $(if $(call eco_base_of,$(1)),$(call eco_chain,$(call eco_base_of,$(1))) )$(1)
ECO_CHAIN := $(call eco_chain,$(ECO))

ifeq ($(ECO_BASE),)
ECO_BASE_ODB ?= $(BACKEND_RESULTS)/6_final.odb
ECO_BASE_DEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).def
ECO_BASE_GDS ?= $(VIEWS_DIR)/$(DESIGN_NAME).gds
ECO_SCAN_BASE ?= $(BACKEND_REPORTS)
else
ECO_BASE_ODB ?= $(BACKEND_DIR)/results/asap7/$(DESIGN_NAME)/eco_$(ECO_BASE)/6_final.odb
ECO_BASE_DEF ?= $(BUILD)/eco/$(ECO_BASE)/views/$(DESIGN_NAME).def
ECO_BASE_GDS ?= $(BUILD)/eco/$(ECO_BASE)/views/$(DESIGN_NAME).gds
ECO_SCAN_BASE ?= $(BUILD)/eco/$(ECO_BASE)/scan
endif
ECO_BASE_SDC ?= $(basename $(ECO_BASE_ODB)).sdc
ECO_VARIANT := eco_$(ECO)
ECO_RESULTS := $(BACKEND_DIR)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_LOGS := $(BACKEND_DIR)/logs/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_VIEWS := $(ECO_DIR)/views
ECO_ORFS = $(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)

.PHONY: eco eco-base eco-synth eco-layout eco-damage eco-views eco-layers eco-checks eco-signoff eco-rehearsal

# The whole change: sources, resynthesis, layout, views, changed layers, our own checks and sign-off. Each step runs,
# and any failure fails the target.
eco: eco-synth eco-views eco-layers
	status=0; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# CHANGED SOURCES
# eco/bench.mk copies the release's RTL, bench and model into $(ECO_DIR), patches them and writes the vectors.
include eco/bench.mk

# RESYNTHESIS
# The release's synthesis rule runs in a tree of its own, whose rtl/ is the patched copy, with the build one level
# up, so that the netlist lands in $(ECO_DIR)/synth and the rule's own stamp decides whether it runs.
eco-synth: $(ECO_DIR)/design.json
	mkdir -p $(ECO_DIR)/tree
	cp $(ECO_RELEASE)/design.json $(ECO_DIR)/tree/design.json
	ln -sfn ../rtl $(ECO_DIR)/tree/rtl
	ln -sfn ../tb $(ECO_DIR)/tree/tb
	for folder in checks constraints eco flow scripts tools; do ln -sfn $(abspath $(ECO_RELEASE))/$$folder $(ECO_DIR)/tree/$$folder; done
	$(MAKE) --no-print-directory -C $(ECO_DIR)/tree -f $(abspath $(ECO_RELEASE))/Makefile BUILD=.. \
	  NUM_CORES=$(ECO_CORES) FLOW_HOME=$(FLOW_HOME) synth

# ECO SESSION
# The patch is sourced on the release's final database, the changed nets are routed again with the others held,
# and the result is handed to the stock flow as its filled database, from which it writes the final database, DEF,
# netlist, parasitics and GDS.
eco-layout: $(ECO_RESULTS)/6_final.gds

# The base change's layout and views come first.
eco-base:
	$(if $(ECO_BASE),$(MAKE) --no-print-directory eco-views ECO=$(ECO_BASE))

$(ECO_DIR)/layout.sha256: eco-base FORCE
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) scripts/stamp.py $@ --text "$(FLOW_SETTINGS) $(ECO_LAYERS) $(ECO_HOLD)$(if $(filter-out none,$(ECO_TRIM)), $(ECO_TRIM))$(if $(filter-out destroy,$(ECO_MARKED)), $(ECO_MARKED))$(if $(filter-out 3,$(ECO_ROUNDS)), rounds $(ECO_ROUNDS))$(if $(filter-out 0,$(ECO_NEAR_UM)), near $(ECO_NEAR_UM))" \
	  $(ECO_BASE_ODB) $(ECO_BASE_SDC) $(ECO_SOURCE)/database.tcl eco/metal_eco.tcl flow/route.tcl flow/config.mk \
	  flow/backend.mk flow/physical.mk $(ECO_SCAN_BASE)/scan_chains.rpt $(ECO_SCAN_BASE)/scan_chains.txt

# $(call metal_eco_session,VARIANT,REPORT,DAMAGE,SCAN)
# The base's scan chain report and listing are copied into SCAN, where a patch that threads a flop into a chain
# rewrites them.
metal_eco_session = rm -rf $(dir $(ECO_RESULTS))$(1) $(dir $(ECO_LOGS))$(1) $(4); \
  mkdir -p $(dir $(ECO_RESULTS))$(1) $(dir $(ECO_LOGS))$(1) $(dir $(2)) $(4); \
  cp $(ECO_BASE_SDC) $(dir $(ECO_RESULTS))$(1)/6_1_fill.sdc; \
  cp $(ECO_BASE_SDC) $(dir $(ECO_RESULTS))$(1)/6_final.sdc; \
  cp $(ECO_SCAN_BASE)/scan_chains.rpt $(ECO_SCAN_BASE)/scan_chains.txt $(4)/; \
  ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_PATCH=$(CURDIR)/$(ECO_SOURCE)/database.tcl ECO_DAMAGE=$(3) \
  ECO_LAYERS=$(ECO_LAYERS) ECO_HOLD=$(ECO_HOLD) ECO_TRIM=$(ECO_TRIM) ECO_MARKED=$(ECO_MARKED) ECO_ROUNDS=$(ECO_ROUNDS) ECO_NEAR_UM=$(ECO_NEAR_UM) ECO_SCAN=$(abspath $(4)) \
  ECO_OUTPUT=$(CURDIR)/$(dir $(ECO_RESULTS))$(1)/6_1_fill.odb ECO_REPORT=$(CURDIR)/$(2) \
  $(BACKEND_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl \
  RUN_LOG_NAME_STEM=6_0_metal_eco > /dev/null || { tail -30 $(dir $(ECO_LOGS))$(1)/6_0_metal_eco.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_DIR)/layout.sha256
	$(call metal_eco_session,$(ECO_VARIANT),$(ECO_DIR)/metal_eco.txt,none,$(ECO_DIR)/scan)
	grep -E '^(spare taken|nets|rerouted|router markers|open nets|scan|runtime_s)' $(ECO_DIR)/metal_eco.txt
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_final.log 2>&1 || { tail -30 $(ECO_LOGS)/6_final.log; exit 1; }

# The session with a damage, in a variant of its own, which must fail. open takes the wires off one rerouted net
# after routing.
ECO_DAMAGE ?= open

eco-damage:
	$(call metal_eco_session,$(ECO_VARIANT)_damage,$(ECO_DIR)/metal_eco.$(ECO_DAMAGE).txt,$(ECO_DAMAGE),$(ECO_DIR)/scan_damage)

# VIEWS
# The views rule of the release runs on the ECO's final database, into a views folder of the ECO. Its GDS is taken
# as made, so that the rule never reaches back into the release's stages. The chain report and listing go with
# them (VIEW_SCAN_DIR), since test patterns follow the chain order.
eco-views: $(ECO_DIR)/views.checked

$(ECO_DIR)/views.checked: $(ECO_RESULTS)/6_final.gds scripts/write_views.tcl scripts/check_views.py
	rm -rf $(ECO_VIEWS)
	$(MAKE) --no-print-directory views BACKEND_RESULTS=$(ECO_RESULTS) BACKEND_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) \
	  VIEW_SCAN_DIR=$(ECO_DIR)/scan NUM_CORES=$(ECO_CORES) -o $(ECO_RESULTS)/6_final.gds
	touch $@

# CHANGED LAYERS
# The ECO's GDS against the release's, layer by layer. A change below V1 fails. LAYERS_DAMAGE=m1 adds a shape on M1
# to the ECO's GDS before the comparison, which must then fail.
LAYERS_DAMAGE ?= none

eco-layers: $(ECO_DIR)/views.checked
	$(PYTHON) scripts/compare_layers.py --base $(ECO_BASE_GDS) --changed $(ECO_VIEWS)/$(DESIGN_NAME).gds \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(ECO_CORES) --damage $(LAYERS_DAMAGE) \
	  --out $(ECO_DIR)/layers$(if $(filter none,$(LAYERS_DAMAGE)),,.$(LAYERS_DAMAGE)).txt
	$(if $(ECO_BASE),$(PYTHON) scripts/compare_layers.py --base $(VIEWS_DIR)/$(DESIGN_NAME).gds \
	  --changed $(ECO_VIEWS)/$(DESIGN_NAME).gds --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(ECO_CORES) \
	  --damage none --out $(ECO_DIR)/layers_release.txt)

# OWN CHECKS
# Our own checks of the release run again on the ECO's layout, in the tree of the resynthesis, whose RTL is the
# patched copy and whose build is $(ECO_DIR). The ECO's final database and views stand in for the release's, and
# make takes them as made. The spare check reads the revision and the spares that the session took.
ECO_TREE_MAKE = $(MAKE) --no-print-directory -C $(ECO_DIR)/tree -f $(abspath $(ECO_RELEASE))/Makefile BUILD=.. \
  NUM_CORES=$(ECO_CORES) FLOW_HOME=$(FLOW_HOME) BACKEND_RESULTS=$(abspath $(ECO_RESULTS)) \
  FLAG_CLONE_MAP=$(abspath $(FLAG_CLONE_MAP)) -o $(abspath $(ECO_RESULTS))/6_final.odb \
  -o $(abspath $(ECO_RESULTS))/6_final.gds -o ../views/checked
ECO_REVISION = $(shell sed -n 's/^eco_revision \(0x[0-9a-fA-F]*\).*/\1/p' $(ECO_SOURCE)/database.tcl)
ECO_SPARES_USED = $(shell sed -n 's/^spare taken \([^ ]*\) .*/\1/p' $(foreach eco,$(ECO_CHAIN),$(BUILD)/eco/$(eco)/metal_eco.txt))
ECO_OWN_CHECKS = "check-scan SCAN_NETLIST=../views/$(DESIGN_NAME).v SCAN_REPORT=$(abspath $(ECO_DIR))/scan/scan_chains.rpt" \
  "check-reset-x RESET_X_NETLIST=../views/$(DESIGN_NAME).v" check-latency check-stages check-fanout check-hold-buffers \
  "check-spares SPARES_REVISION=$(ECO_REVISION) SPARES_USED='$(ECO_SPARES_USED)'" \
  "check-fold FOLD_NETLIST=../views/$(DESIGN_NAME).v" equiv-final

eco-checks: $(ECO_DIR)/views.checked
	@test -n "$(ECO_REVISION)" || { echo "eco-checks: $(ECO_SOURCE)/database.tcl sets no revision"; exit 1; }
	@mkdir -p $(ECO_DIR)/backend
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  eval $(ECO_TREE_MAKE) $$check || failed="$$failed $${check%% *}"; \
	done; \
	if [[ -n $$failed ]]; then echo "own checks of $(ECO): FAIL:$$failed"; exit 1; fi; \
	echo "own checks of $(ECO): PASS"

# SIGN-OFF
# The ECO's own configuration, with the locked limits, the release's goals and its [frozen] table. ECO_SIGNOFF_ARGS
# can narrow the run, as for a rehearsal that only the layout checks judge.
ECO_SIGNOFF_ARGS ?=

eco-signoff:
	signoff run signoff/$(LEVEL)_$(ECO).toml -D base_def=$(ECO_BASE_DEF) $(ECO_SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/$(LEVEL)_$(ECO)

# SPARE REHEARSAL
# One spare of every kind taken in three clusters of the release's routed database and routed with every other net
# held. Its logic is no function of the RTL, so only the layout checks judge it.
eco-rehearsal:
	$(MAKE) --no-print-directory eco-layers eco-signoff ECO=rehearsal ECO_SIGNOFF_ARGS=--only=frozen,drc,lvs
