# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
# gatesyn synthesizes, laypnr places and routes (OpenROAD's commands and
# the scripts in flow/), eqcheck proves the placed netlist against the RTL.
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -n 1; $(PNR_TOOL) -version 2>/dev/null | head -n 1; $(EQUIV_TOOL) --version 2>/dev/null | head -n 1)

# Tcl run at fixed points of the layout scripts (flow/common.tcl run_hook).
TOOL_HOOKS := tools/hooks

SYNTH_SCRIPT_FILES := tools/synth.tcl tools/cells/sgu_clock_gate.v tools/cells/sgu_reset_mux.v
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(PLACE_THREADS) -exit
EQUIV_SCRIPT_FILES := tools/equiv.tcl
EQUIV_RUN = tclsh tools/equiv.tcl
EQUIV_BUDGET_S ?= 5400
export EQUIV_BUDGET_S
EQUIV_RELEASE_SCRIPT_FILES := tools/equiv_release.tcl
EQUIV_RELEASE_RUN = tclsh tools/equiv_release.tcl
CLOCK_GATE_MAP := tools/cells/sgu_clock_gate.v tools/cells/sgu_reset_mux.v
export CLOCK_GATE_MAP
