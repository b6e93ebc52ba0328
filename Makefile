# Backsaw-SGU build

SHELL := /bin/bash
BUILD := build
FEATURE_BANKS ?= 5
PSUM_BANKS ?= 5
THREADS ?= 8

.PHONY: all help test signoff

all: help

help:
	@echo "targets: test bench bench-src bench-runs unit model refmodel synth place gds views signoff signoff-sgu signoff-f6p6 check-layout check-views check-ranges releases port-diff clock-report"
	@echo "six-bank derivative: add FEATURE_BANKS=6 PSUM_BANKS=6 to a flow or check target"

# TEST
# The sign-off tool's function checks on the product with the release
# bench, the 1.0 GHz grade's lock and design, and the derivative's lock,
# design and bench, the adder's proof against release 1.4, the surviving
# mutants against their units, the SRAM wrappers against release 2.0's and
# the rest of the RTL against 2.1's, the unit tests with the latency at six
# banks, the range proofs, the reference model's self-test, the product's
# flow through global placement with its checks, and the release bench's
# bad inputs: a wrong rounding vector, a short load and the released port
# reset, each of which must fail.
test:
	$(MAKE) bench-src
	signoff run signoff/sgu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/test/function
	signoff run signoff/sgu_1ghz.toml --only lock,design -j $(THREADS) --out $(BUILD)/test/function_1ghz
	signoff run signoff/sgu_f6p6.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/test/function_f6p6
	$(MAKE) check-config
	$(MAKE) check-config SIGNOFF_NAME=sgu_1ghz
	$(MAKE) check-config $(F6P6)
	$(MAKE) check-config-bad
	$(MAKE) equiv-arith equiv-arith-bad
	$(MAKE) equiv-mutants equiv-mutants-bad
	$(MAKE) equiv-sram-wrappers equiv-sram-wrappers-bad check-rtl-2.1 check-rtl-2.1-bad
	$(MAKE) unit unit-adder-cancel-bad unit-sram-gate-bad unit-fill-after-reset-bad unit-cdc-reset-bad
	$(MAKE) unit-latency $(F6P6) UNIT_BUILD=$(BUILD)/unit/f6p6
	$(MAKE) check-ranges check-ranges-bad
	$(MAKE) refmodel-check bench-refmodel-check bench-refmodel-bad
	$(MAKE) ci-flow
	$(MAKE) check-array-reads
	$(MAKE) check-floorplan
	$(MAKE) bench-bad

# SIGN-OFF
# Both blocks, one after the other: the product's layout at 1.0 GHz and at
# 900 MHz, then the six-bank derivative at 900 MHz.
F6P6 := FEATURE_BANKS=6 PSUM_BANKS=6

# --release holds each sign-off to the release bars; --record renews the
# committed figures in runs/signoff.csv.
SIGNOFF_OPTIONS ?=

.PHONY: signoff-sgu signoff-f6p6

signoff: signoff-sgu signoff-f6p6

# The product's layout to GDS with its hand-off views, and release 2.0's
# final DEF and views, where the frozen check and the port table start;
# then the whole sign-off at 1.0 GHz and at 900 MHz with the release bench,
# the project's own checks on the same layout with the idle power, the
# proofs of the adder against release 1.4 and of the SRAM wrappers against
# 2.0's, and every bench run alone at both grades.
signoff-sgu:
	$(MAKE) check-config
	$(MAKE) check-config SIGNOFF_NAME=sgu_1ghz
	$(MAKE) gds views release-2.0-views bench-src
	signoff run signoff/sgu_1ghz.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) check-drop SIGNOFF_NAME=sgu_1ghz DROP_MAX_PCT=$(DROP_MAX_PCT_1GHZ)
	signoff run signoff/sgu.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x \
	  check-array-reads equiv-arith equiv-sram-wrappers check-rtl-2.1 check-ranges port-diff clock-report \
	  macro-clocks hold-compare check-bad-inputs check-views-bad macro-clocks-bad hold-compare-bad check-idle-power power-census-bad
	$(MAKE) bench-runs BENCH_BANKS=5

# The derivative's layout to GDS with its views in its own run folder, its
# whole sign-off, the project's checks on that layout, its ports against
# the product's, whose views signoff-sgu builds, and every bench run alone.
signoff-f6p6:
	$(MAKE) check-config $(F6P6)
	$(MAKE) gds views bench-src $(F6P6)
	signoff run signoff/sgu_f6p6.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x \
	  check-array-reads clock-report sram-hold $(F6P6)
	$(MAKE) port-diff-f6p6
	$(MAKE) bench-runs BENCH_BANKS=6

include tools/tools.mk
-include model/model.mk
-include model/ref.mk
-include tests/unit/unit.mk
-include tests/formal/formal.mk
-include flow/flow.mk
-include flow/backend.mk
-include scripts/checks.mk
-include scripts/view_check.mk
-include tests/idle/idle.mk
-include flow/releases.mk
-include tests/formal/arith.mk
-include tests/formal/sram_wrappers.mk
-include scripts/skid_trace.mk
-include bench/bench.mk
