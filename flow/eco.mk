# make eco ECO=NAME takes the change in eco/NAME (rtl.patch and database.tcl) from the release's routed database
# to a new GDS, its views and their sign-off. ECO_RELEASE is the release's source tree, whose rtl/, design.json
# and synthesis rule the change starts from.
ECO ?= trial
ECO_CORES ?= 4
ECO_RELEASE ?= $(CURDIR)
ECO_BASE_ODB ?= $(BACKEND_RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(basename $(ECO_BASE_ODB)).sdc
ECO_BASE_DEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).def
ECO_BASE_GDS ?= $(VIEWS_DIR)/$(DESIGN_NAME).gds

ECO_SOURCE := eco/$(ECO)
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_VARIANT := eco_$(ECO)
ECO_RESULTS := $(BACKEND_DIR)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_LOGS := $(BACKEND_DIR)/logs/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
ECO_VIEWS := $(ECO_DIR)/views
ECO_ORFS = $(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)
ECO_RELEASE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_RELEASE)/design.json"))["files"]))')

.PHONY: eco eco-rtl eco-synth eco-layout eco-damage eco-views eco-layers eco-signoff

eco: eco-synth eco-views eco-layers
	$(MAKE) --no-print-directory eco-signoff

# CHANGED RTL
# The release's RTL is copied and patched, and the copy's design.json names the patched files.
eco-rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/rtl.sha256: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RELEASE)/design.json $(addprefix $(ECO_RELEASE)/,$(ECO_RELEASE_RTL)) \
	  $(ECO_SOURCE)/rtl.patch

$(ECO_DIR)/design.json: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tree
	mkdir -p $(ECO_DIR)
	cp -r $(ECO_RELEASE)/rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch --forward -i $(CURDIR)/$(ECO_SOURCE)/rtl.patch
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_RELEASE)/design.json $(ECO_DIR) $@.new
	mv $@.new $@

# RESYNTHESIS
# The release's synthesis rule runs in a tree of its own, whose rtl/ is the patched copy, with the build one level
# up, so that the netlist lands in $(ECO_DIR)/synth and the rule's own stamp decides whether it runs.
eco-synth: $(ECO_DIR)/design.json
	mkdir -p $(ECO_DIR)/tree
	cp $(ECO_RELEASE)/design.json $(ECO_DIR)/tree/design.json
	ln -sfn ../rtl $(ECO_DIR)/tree/rtl
	for folder in constraints flow scripts tools; do ln -sfn $(abspath $(ECO_RELEASE))/$$folder $(ECO_DIR)/tree/$$folder; done
	$(MAKE) --no-print-directory -C $(ECO_DIR)/tree -f $(abspath $(ECO_RELEASE))/Makefile BUILD=.. \
	  NUM_CORES=$(ECO_CORES) FLOW_HOME=$(FLOW_HOME) synth

# ECO SESSION
# The patch is sourced on the release's final database, the touched nets are routed again, and the result is
# handed to the stock flow as its filled database, from which it writes the final database, DEF, netlist,
# parasitics and GDS.
eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_DIR)/layout.sha256: FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(FLOW_SETTINGS)" $(ECO_BASE_ODB) $(ECO_BASE_SDC) \
	  $(ECO_SOURCE)/database.tcl flow/metal_eco.tcl flow/route.tcl flow/config.mk flow/backend.mk flow/physical.mk

# $(call metal_eco_session,VARIANT,REPORT,DAMAGE)
metal_eco_session = rm -rf $(dir $(ECO_RESULTS))$(1) $(dir $(ECO_LOGS))$(1); \
  mkdir -p $(dir $(ECO_RESULTS))$(1) $(dir $(ECO_LOGS))$(1); \
  cp $(ECO_BASE_SDC) $(dir $(ECO_RESULTS))$(1)/6_1_fill.sdc; \
  cp $(ECO_BASE_SDC) $(dir $(ECO_RESULTS))$(1)/6_final.sdc; \
  ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_PATCH=$(CURDIR)/$(ECO_SOURCE)/database.tcl ECO_DAMAGE=$(3) \
  ECO_OUTPUT=$(CURDIR)/$(dir $(ECO_RESULTS))$(1)/6_1_fill.odb ECO_REPORT=$(CURDIR)/$(2) \
  $(BACKEND_ORFS) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
  RUN_LOG_NAME_STEM=6_0_metal_eco > /dev/null || { tail -30 $(dir $(ECO_LOGS))$(1)/6_0_metal_eco.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_DIR)/layout.sha256
	$(call metal_eco_session,$(ECO_VARIANT),$(ECO_DIR)/metal_eco.txt,none)
	grep -E '^(spare|nets rerouted|router markers|open nets|runtime_s)' $(ECO_DIR)/metal_eco.txt
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_final.log 2>&1 || { tail -30 $(ECO_LOGS)/6_final.log; exit 1; }

# The session with a damage, in a variant of its own, which must fail. open takes the wires off one rerouted net
# after routing.
ECO_DAMAGE ?= open

eco-damage:
	$(call metal_eco_session,$(ECO_VARIANT)_damage,$(ECO_DIR)/metal_eco.$(ECO_DAMAGE).txt,$(ECO_DAMAGE))

# VIEWS
# The views rule of the release runs on the ECO's final database, into a views folder of the ECO. Its GDS is taken
# as made, so that the rule never reaches back into the release's stages.
eco-views: $(ECO_DIR)/views.checked

$(ECO_DIR)/views.checked: $(ECO_RESULTS)/6_final.gds scripts/write_views.tcl scripts/check_views.py
	rm -rf $(ECO_VIEWS)
	$(MAKE) --no-print-directory views BACKEND_RESULTS=$(ECO_RESULTS) BACKEND_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) \
	  NUM_CORES=$(ECO_CORES) -o $(ECO_RESULTS)/6_final.gds
	touch $@

# CHANGED LAYERS
# The ECO's GDS against the release's, layer by layer. A change below V1 fails. LAYERS_DAMAGE=m1 adds a shape on M1
# to the ECO's GDS before the comparison, which must then fail.
LAYERS_DAMAGE ?= none

eco-layers: $(ECO_DIR)/views.checked
	$(PYTHON) scripts/compare_layers.py --base $(ECO_BASE_GDS) --changed $(ECO_VIEWS)/$(DESIGN_NAME).gds \
	  --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --threads $(ECO_CORES) --damage $(LAYERS_DAMAGE) \
	  --out $(ECO_DIR)/layers$(if $(filter none,$(LAYERS_DAMAGE)),,.$(LAYERS_DAMAGE)).txt

# SIGN-OFF
# The bench is left out: it expects the release's ID and reset values, which an ECO changes on purpose.
eco-signoff:
	signoff run signoff/$(DESIGN_NAME)_eco.toml -D eco=$(ECO) -D base_def=$(ECO_BASE_DEF) \
	  --only logic,timing,layout,decks --out $(BUILD)/signoff/eco_$(ECO)
