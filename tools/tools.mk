# ============================================================================
# tools.mk  Tools that run each step, and their commands
# ============================================================================

THREADS := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL := gatesyn

# $(call synthesize,OUT_DIR,VIEWS_DIR,SDC,SOURCES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

LAYOUT_TOOL := /usr/local/bin/laypnr

# The stock flow runs on laypnr in place of openroad.
FLOW_TOOLS := OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)

# $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call prove,WORK_DIR,NETLIST,SOURCES)
prove = tools/equivalence.sh $(1) $(2) $(3)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_TOOL := poppy

# $(SIMULATE) LIST TOP LOG [+PLUSARG ...]
SIMULATE := tools/simulate.sh
