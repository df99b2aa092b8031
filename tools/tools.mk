# ----------------------------------------------------------------------------
# tools.mk : tool commands for synthesis, layout, simulation, equivalence
# ----------------------------------------------------------------------------

# ============================================================================
# Threads
# ============================================================================

TOOL_THREADS    ?= 4

# ============================================================================
# Commands
# ============================================================================

# synthesis: TOP OUT_DIR SDC FILE_LIST [BLACKBOX ..]
SYNTHESIZE      := SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synthesize.tcl

# synthesis reference for the equivalence check: TOP OUT FILES
SYNTH_REFERENCE := gatesyn ref --threads $(TOOL_THREADS)

# layout: runs one Tcl script and exits
LAYOUT          := LAYOUT_THREADS=$(TOOL_THREADS) laypnr -exit

# simulation: four-state compile and run
SIMULATE        := poppy sim

# equivalence: a job file
EQUIVALENCE     := eqcheck --config

# equivalence of a layout netlist: TOP FILE_LIST NETLIST STAGES OUT CLOCK..
EQUIVALENCE_CHECK := TOOL_THREADS=$(TOOL_THREADS) tools/equivalence.sh

# synthesis summary line (period reached) from a log: LOG
SYNTH_SUMMARY     := grep -h "FLOW-040"
