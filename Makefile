# Backsaw-SGU build

SHELL := /bin/bash
BUILD := build
FEATURE_BANKS ?= 5
PSUM_BANKS ?= 5
THREADS ?= 8

.PHONY: all help test signoff

all: help

help:
	@echo "targets: test bench unit model refmodel synth place gds views signoff signoff-sgu signoff-f6p6 check-layout check-views check-ranges equiv-1.3 releases port-diff clock-report"
	@echo "release 2.2 ECO: eco-src eco-synth eco-dry-run eco-layout eco-views eco-checks eco-port-diff eco-masks eco-picture eco-idle-power eco-signoff-sgu eco-signoff-f6p6"
	@echo "six-bank derivative: add FEATURE_BANKS=6 PSUM_BANKS=6 to a flow or check target"

# TEST
# The sign-off tool's function checks on the product, the 1.0 GHz grade's
# lock and design, and the derivative's lock, design and bench, the adder's
# proof against release 1.4, the surviving mutants against their units,
# the SRAM wrappers against release 2.0's and the rest of the RTL to 2.0's,
# the unit tests with the latency at six banks,
# the range proofs, the reference model's self-test, and the product's flow
# through global placement with its checks; then release 2.2's patched
# copy: the same function checks on its three configurations, its new
# runs on 2.1's RTL, its mutants and its model.
test:
	signoff run signoff/sgu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/test/function
	signoff run signoff/sgu_1ghz.toml --only lock,design -j $(THREADS) --out $(BUILD)/test/function_1ghz
	signoff run signoff/sgu_f6p6.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/test/function_f6p6
	$(MAKE) check-config
	$(MAKE) check-config SIGNOFF_NAME=sgu_1ghz
	$(MAKE) check-config $(F6P6)
	$(MAKE) check-config-bad
	$(MAKE) equiv-arith equiv-arith-bad
	$(MAKE) equiv-mutants equiv-mutants-bad
	$(MAKE) equiv-sram-wrappers equiv-sram-wrappers-bad check-rtl-2.0 check-rtl-2.0-bad
	$(MAKE) unit unit-adder-cancel-bad unit-sram-gate-bad unit-fill-after-reset-bad
	$(MAKE) unit-latency $(F6P6) UNIT_BUILD=$(BUILD)/unit/f6p6
	$(MAKE) check-ranges check-ranges-bad
	$(MAKE) refmodel-check
	$(MAKE) ci-flow
	$(MAKE) check-array-reads
	$(MAKE) check-floorplan
	$(MAKE) eco-src
	$(MAKE) check-config SIGNOFF_NAME=sgu_eco
	$(MAKE) check-config SIGNOFF_NAME=sgu_1ghz_eco
	$(MAKE) check-config SIGNOFF_NAME=sgu_f6p6_eco $(F6P6)
	signoff run signoff/sgu_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/test/function_eco
	signoff run signoff/sgu_1ghz_eco.toml --only lock,design -j $(THREADS) --out $(BUILD)/test/function_1ghz_eco
	signoff run signoff/sgu_f6p6_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/test/function_f6p6_eco
	$(MAKE) -j 2 eco-bench-bad eco-mutants eco-refmodel-check eco-refmodel-bad

# SIGN-OFF
# Release 2.2 on both dies, one after the other: each die's 2.1 layout to
# GDS with its views, held to the released final DEF, then its metal-only
# ECO with its views and the whole sign-off of its configurations (the
# product at 1.0 GHz and at 900 MHz, the derivative at 900 MHz), the
# project's checks on the ECO layout, its ports and masks against 2.1, and
# the idle power cases on the ECO netlist; last, every run of the patched
# bench alone at both bank counts and both grades.
F6P6 := FEATURE_BANKS=6 PSUM_BANKS=6

# --release holds each sign-off to the release bars; --record renews the
# committed figures in runs/signoff.csv.
SIGNOFF_OPTIONS ?=

.PHONY: signoff-sgu signoff-f6p6

signoff: signoff-sgu signoff-f6p6

signoff-sgu:
	$(MAKE) check-config
	$(MAKE) check-config SIGNOFF_NAME=sgu_1ghz
	$(MAKE) gds views
	$(MAKE) eco-start-check
	$(MAKE) eco-signoff-sgu
	$(MAKE) eco-idle-power
	$(MAKE) eco-bench-runs
	$(MAKE) check-bad-inputs check-views-bad

signoff-f6p6:
	$(MAKE) check-config $(F6P6)
	$(MAKE) gds views $(F6P6)
	$(MAKE) eco-start-check $(F6P6)
	$(MAKE) eco-signoff-f6p6
	$(MAKE) eco-idle-power $(F6P6)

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
-include tests/idle/idle.mk
-include flow/releases.mk
-include tests/formal/arith.mk
-include tests/formal/sram_wrappers.mk
-include scripts/skid_trace.mk
-include flow/eco/eco.mk
-include eco/eco_bench.mk
