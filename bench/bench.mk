# RELEASE BENCH
# tb/ stays as release 2.1 left it. The release bench is a copy of it with
# bench/sgu_tb.patch applied, built with the checkout's rtl/.
BENCH_BUILD ?= $(BUILD)/bench
BENCH_PATCH := bench/sgu_tb.patch
BENCH_THREADS := 4
BENCH_BANKS ?= 5 6
BENCH_PERIODS := 1.111 1.000
BENCH_TESTS := workload sparse stalls reset_core reset_bus boundary range rounding ahb conflict base_latch psum_cases \
  reset_bus_fill reset_bus_copy reset_bus_tiles reset_both reset_core_ports
BENCH_DESIGN_5 := design.json
BENCH_DESIGN_6 := design_f6p6.json

.PHONY: bench bench-src bench-runs bench-runs-5 bench-runs-6 bench-vectors bench-bad bench-ports-bad bench-refmodel-check \
  bench-refmodel-bad

# PATCHED COPY
# Made again on every call, so it never holds an older patch. Fuzz is off,
# because a hunk that lands a few lines away may land in the wrong task.
bench-src:
	rm -rf $(BENCH_BUILD)/tb
	mkdir -p $(BENCH_BUILD)
	cp -r tb $(BENCH_BUILD)/tb
	patch -p1 -s -f -F 0 --no-backup-if-mismatch -d $(BENCH_BUILD) < $(BENCH_PATCH) \
	  || { rm -rf $(BENCH_BUILD)/tb; echo "$(BENCH_PATCH) does not apply to tb/"; exit 1; }

# BUILD AND RUNS
# Grouped runs are the design file's plusargs that name several tests.
bench_grouped = $(shell python3 -c 'import json, sys; \
  print(" ".join(p.split()[0][6:] for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "," in p))' $(BENCH_DESIGN_$(1)))

# $(1) folder holding rtl/, $(2) banks of both kinds, $(3) folder for the
# build and its log
define bench_build
	mkdir -p $(3)
	cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) --top-module sgu_tb \
	  +define+SGU_FEATURE_BANKS=$(2) +define+SGU_PSUM_BANKS=$(2) -Mdir $(abspath $(3))/obj_$(2) -o sgu_tb \
	  -f rtl/macros.f -f rtl/sgu.f $(abspath $(BENCH_BUILD))/tb/sgu_tb_pkg.sv $(abspath $(BENCH_BUILD))/tb/sgu_tb.sv \
	  > $(abspath $(3))/build_$(2).log 2>&1 || { tail -n 40 $(abspath $(3))/build_$(2).log; exit 1; }
endef

# Runs go from the checkout's root, where the rounding vectors are. A run
# passes as in tb/tb.mk: exit 0, BENCH PASS as its last own line and no
# BENCH FAIL. $(1) banks, $(2) runs
define bench_runs
	@test -n "$(call bench_grouped,$(1))" || { echo "no grouped runs in $(BENCH_DESIGN_$(1))"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/logs_$(1) && failed=""; \
	for period in $(BENCH_PERIODS); do \
	  for test in $(2); do \
	    log=$(BENCH_BUILD)/logs_$(1)/$$(echo $$test | tr , +)_$$period.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BUILD)/obj_$(1)/sgu_tb +test=$$test +period_ns=$$period > $$log 2>&1; \
	    code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      printf 'PASS %s/%s %s ns %s (%.1f s)\n' $(1) $(1) $$period $$test $$seconds; \
	    else \
	      echo "FAIL $(1)/$(1) $$period ns $$test: $$(grep -m 3 -E 'ERROR|BENCH FAIL|%Error' $$log | tr '\n' ' ')"; \
	      failed="$$failed $$test@$$period"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench $(1)/$(1) failed:$$failed"; exit 1; fi
endef

bench: bench-runs

bench-runs: $(BENCH_BANKS:%=bench-runs-%)

bench-runs-5: bench-src
	$(call bench_build,.,5,$(BENCH_BUILD))
	$(call bench_runs,5,$(BENCH_TESTS) $(call bench_grouped,5))

bench-runs-6: bench-src
	$(call bench_build,.,6,$(BENCH_BUILD))
	$(call bench_runs,6,$(BENCH_TESTS) $(call bench_grouped,6))

# PORT RESET ON THE RELEASED SKID BUFFER
# The port readies and psum_valid take the core reset again, as in release
# 2.2, so they fall one edge late. Each kind of case of reset_core_ports
# must then fail with the port check at edge 3.
BENCH_BAD := $(BENCH_BUILD)/bad
BENCH_BAD_PATCH := tests/cases/skid_late_port_reset.patch
BENCH_BAD_CASES := \
  fill:"fill_ready 1 at clk_core edge 3 after rst_core_n fell, fill beat taken" \
  run:"(edge|active)_ready 1 at clk_core edge 3 after rst_core_n fell" \
  waiting:"psum_valid 1 at clk_core edge 3 after rst_core_n fell" \
  leaving:"psum_valid 1 at clk_core edge 3 after rst_core_n fell, output beat taken"

bench-ports-bad: bench-src
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)
	cp -r rtl $(BENCH_BAD)/
	patch -p1 -s -f -F 0 --no-backup-if-mismatch -d $(BENCH_BAD) < $(BENCH_BAD_PATCH) \
	  || { echo "$(BENCH_BAD_PATCH) does not apply to rtl/"; exit 1; }
	! cmp -s rtl/sgu_skid.sv $(BENCH_BAD)/rtl/sgu_skid.sv
	$(call bench_build,$(BENCH_BAD),5,$(BENCH_BAD))
	@cd $(BENCH_BAD) && mkdir -p logs_5 && passed=""; \
	for entry in $(BENCH_BAD_CASES); do \
	  kind=$${entry%%:*}; \
	  expected=$${entry#*:}; \
	  log=logs_5/reset_core_ports_$$kind.log; \
	  obj_5/sgu_tb +test=reset_core_ports +port_case=$$kind +period_ns=1.111 > $$log 2>&1; \
	  if ! grep -q 'BENCH FAIL' $$log; then echo "$$kind: passed on the late port reset"; passed="$$passed $$kind"; continue; fi; \
	  if ! grep -q -E "$$expected" $$log; then echo "$$kind: failed, but not with \"$$expected\""; passed="$$passed $$kind"; continue; fi; \
	  echo "$$kind: fails as expected: $$(grep -m 1 -E "$$expected" $$log)"; \
	done; \
	if [ -n "$$passed" ]; then echo "bench-bad: not caught:$$passed"; exit 1; fi

# ROUNDING AND LOAD SIZE
# One wrong expected sum must fail the rounding run, and a load size one
# beat short must fail the fill load check; then the port reset above.
bench-vectors:
	python3 tests/cases/gen_rounding.py

bench-bad: bench-src
	$(call bench_build,.,5,$(BENCH_BUILD))
	mkdir -p $(BENCH_BUILD)/bad_vectors
	cp tests/cases/rounding_edges.hex $(BENCH_BUILD)/bad_vectors/
	awk 'NR == 2 { last = substr($$0, 16, 1); $$0 = substr($$0, 1, 15) (last == "0" ? "1" : "0") } { print }' \
	  tests/cases/rounding_sums.hex > $(BENCH_BUILD)/bad_vectors/rounding_sums.hex
	! $(BENCH_BUILD)/obj_5/sgu_tb +test=rounding +vectors=$(BENCH_BUILD)/bad_vectors > $(BENCH_BUILD)/bad_vectors/rounding.log 2>&1
	grep -m 1 'ERROR' $(BENCH_BUILD)/bad_vectors/rounding.log
	grep -q 'BENCH FAIL' $(BENCH_BUILD)/bad_vectors/rounding.log
	! $(BENCH_BUILD)/obj_5/sgu_tb +test=base_latch +load_beats=$$((64 * 5 - 1)) > $(BENCH_BUILD)/bad_vectors/base_latch.log 2>&1
	grep -m 1 'fill_ready high after' $(BENCH_BUILD)/bad_vectors/base_latch.log
	grep -q 'BENCH FAIL' $(BENCH_BUILD)/bad_vectors/base_latch.log
	$(MAKE) --no-print-directory bench-ports-bad

# REFERENCE MODEL
bench-refmodel-check:
	mkdir -p $(BENCH_BUILD)/model
	set -o pipefail && python3 model/sgu_ref.py selftest | tee $(BENCH_BUILD)/model/selftest.log
	grep -q "bus reset cases passed" $(BENCH_BUILD)/model/selftest.log

# A bound one edge late must fail the model's self-test at the sixth edge.
bench-refmodel-bad: bench-refmodel-check
	sed 's/"fill_ready low": 5,/"fill_ready low": 6,/' model/sgu_ref.py > $(BENCH_BUILD)/model/sgu_ref_late.py
	! cmp -s model/sgu_ref.py $(BENCH_BUILD)/model/sgu_ref_late.py
	! python3 $(BENCH_BUILD)/model/sgu_ref_late.py selftest > $(BENCH_BUILD)/model/selftest_late.log
	grep "beat taken at the sixth edge = .* FAIL" $(BENCH_BUILD)/model/selftest_late.log
