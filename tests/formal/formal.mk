# RANGE PROOFS
# Pointers, bank numbers and word indices that select array rows stay below the rows in use,
# proved unbounded by PDR on each unit with free inputs after one reset cycle.
RANGE_DIR ?= $(BUILD)/formal/ranges
RANGE_BINDS ?= tests/formal/range_binds.sv
RANGE_JOBS ?= 4
RANGE_TASKS := fifo_12 fifo_10 evict_5 evict_6 evict_7 psum_xbar_5 dispatch_5 ahb_regs

.PHONY: check-ranges check-ranges-bad

# sby exits non-zero on a disproved property, so the log reader always runs and decides.
check-ranges:
	rm -rf $(RANGE_DIR)
	mkdir -p $(RANGE_DIR)
	{ RANGE_BINDS=$(RANGE_BINDS) sby -j $(RANGE_JOBS) --prefix $(RANGE_DIR)/run tests/formal/ranges.sby $(RANGE_TASKS); \
	  echo "sby exit $$?"; } > $(RANGE_DIR)/sby.log 2>&1
	sby --statusfmt csv --latest $(RANGE_DIR)/run_$(firstword $(RANGE_TASKS)) > $(RANGE_DIR)/properties.csv 2>&1 || true
	tclsh tests/formal/range_log.tcl $(RANGE_DIR) run $(RANGE_TASKS)

# Every bound one lower: each expected property must be disproved with a counterexample.
check-ranges-bad:
	mkdir -p $(BUILD)/formal
	! $(MAKE) --no-print-directory check-ranges RANGE_BINDS=tests/cases/range_binds_tight.sv RANGE_DIR=$(BUILD)/formal/ranges_bad \
	  > $(BUILD)/formal/ranges_bad.log 2>&1 \
	  && grep "RANGE CHECK FAIL: 67 of 67 expected properties disproved" $(BUILD)/formal/ranges_bad.log
