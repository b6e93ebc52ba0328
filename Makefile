# Backsaw-SGU build

SHELL := /bin/bash
BUILD := build
FEATURE_BANKS ?= 5
PSUM_BANKS ?= 5
THREADS ?= 8

.PHONY: all help test signoff

all: help

help:
	@echo "targets: test bench unit model refmodel synth place gds views signoff check-layout check-views check-ranges equiv-1.3 releases port-diff clock-report"

# TEST
# The sign-off tool's function checks, the latency test, the range proofs,
# the reference model's self-test, and the flow through global placement
# with its checks.
test:
	signoff run signoff/sgu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/test/function
	$(MAKE) unit
	$(MAKE) check-ranges check-ranges-bad
	$(MAKE) refmodel-check
	$(MAKE) ci-flow
	$(MAKE) check-array-reads
	$(MAKE) check-floorplan

# SIGN-OFF
# The layout to GDS with its ECO stage and hand-off views, and release
# 1.3's final DEF and views, where the frozen check and the port table
# start; then the whole sign-off, the project's own checks on the same
# layout, and the proofs of the RTL against release 1.3.
signoff:
	$(MAKE) gds views release-1.3-views
	signoff run signoff/sgu.toml -j $(THREADS)
	$(MAKE) check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x \
	  check-array-reads equiv-1.3 check-ranges port-diff clock-report check-bad-inputs check-views-bad

include tools/tools.mk
-include model/model.mk
-include model/ref.mk
-include tb/tb.mk
-include tests/unit/unit.mk
-include tests/formal/formal.mk
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include scripts/view_check.mk
-include flow/releases.mk
