# TOOLS
GATESYN := $(or $(shell command -v gatesyn),gatesyn)
LAYPNR := $(or $(shell command -v laypnr),laypnr)
EQCHECK := $(or $(shell command -v eqcheck),eqcheck)

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# PLACE AND ROUTE
# The stock flow runs on laypnr, which takes OpenROAD's commands and variables.
export OPENROAD_EXE := $(LAYPNR)
export PNR_TOOL := laypnr

# laypnr draws its placement seed from PNR_SEED, not from OR_SEED, so both are pinned.
export PNR_SEED ?= 1

# Runs an OpenROAD script in the place-and-route tool: $(call run_pnr_script,SCRIPT,LOG)
run_pnr_script = $(LAYPNR) -exit -no_init -no_splash -threads $(NUM_CORES) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# SYNTHESIS
# tools/synth.tcl reads its settings from the environment that the Makefile exports.
run_synthesis = $(GATESYN) tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# EQUIVALENCE
# $(call run_equivalence,NETLIST,FOLDER): proves a netlist equal to the RTL, with the synthesis stages as hints.
EQCHECK_WALL_S ?= 1800
run_equivalence = DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(SYNTH_SOURCE)" EQCHECK_LIBS="$(SLOW_LIBS)" NUM_CORES=$(NUM_CORES) \
  EQCHECK_WALL_S=$(EQCHECK_WALL_S) EQCHECK_HINTS=$(SYNTH_DIR)/stages GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
  tools/eqcheck.sh $(1) $(2)

# $(call run_mutant_equivalence,ARGUMENTS): scripts/equiv_mutants.sh, proving the netlist equal to mutated RTL copies.
run_mutant_equivalence = DESIGN_NAME=$(DESIGN_NAME) EQCHECK_LIBS="$(SLOW_LIBS)" NUM_CORES=$(NUM_CORES) \
  EQCHECK_WALL_S=$(EQCHECK_WALL_S) EQCHECK_HINTS=$(SYNTH_DIR)/stages GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
  MUTANT_EQUIVALENCE=tools/mutant_equiv.sh scripts/equiv_mutants.sh $(1)

# CLOCK TREE
# laypnr's tree builder takes skew and slew limits of its own; OpenROAD's has no such options.
CTS_LIMIT_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
