# PROJECT CHECKS
# The layout checks (scripts/*.tcl) run in laypnr, which reads the DEF with OpenROAD's commands.
# The scan shift and reset simulations run in Poppy, four-state, with the kit's cell models and
# their timing blocks off.
CHECK_LAYOUT_RUN = laypnr -no_init -no_splash -exit
CHECK_SIM_RUN = poppy sim -nospecify --threads 4 --seed 1

# READS PAST AN ARRAY'S END
# The synthesis log of the run must hold no SV-276 or SV-277.
SYNTH_LOG ?= $(RUN_DIR)/logs/synth.log

.PHONY: check-array-reads
check-array-reads:
	tclsh tools/array_reads.tcl $(SYNTH_LOG)
