# ================================================================
# tools.mk  Tool commands and their standard options
# ================================================================

# ----------------------------------------------------------------
# Commands
# ----------------------------------------------------------------
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Versions go into every stage hash, so a new tool redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
# $(1) log file; the script reads its settings from the environment
SYNTH_RUN = $(SYNTH) --run-record $(basename $(1)).run.json tools/synth.tcl > $(1) 2>&1

# Reference of the RTL for the equivalence check
SYNTH_REF = $(SYNTH) ref

# ----------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------
# $(1) stage script, $(2) log file
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1

# Scripts in the router's Tcl that are not stages, such as checks
PNR_SCRIPT = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------
SIM_RUN = $(SIM) sim

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------
# $(1) level; proves the netlist of the last placed stage against the RTL
EQUIV_RUN = tools/equiv.sh $(1)
