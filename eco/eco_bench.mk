# RELEASE 2.2 BENCH
# Each target builds the bench in its own copy of rtl/, tb/, model/,
# tests/cases/ and the design files under $(ECO_TB_BUILD), patched as
# eco-src patches its copy, and runs it there. The release copy takes every
# eco/*.patch in name order, the 2.1 copy every patch but the RTL's, and each
# mutant copy the release patches and then one patch from tests/cases/.
ECO_TB_BUILD := $(BUILD)/eco_tb
ECO_TB_THREADS := 4
ECO_TB_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TB_OLD_PATCHES := $(filter-out eco/rtl.patch,$(ECO_TB_PATCHES))
ECO_TB_NEW_TESTS := reset_bus_fill reset_bus_copy reset_bus_tiles reset_both
ECO_TB_TESTS := workload sparse stalls reset_core reset_bus boundary range rounding ahb conflict base_latch psum_cases \
  $(ECO_TB_NEW_TESTS)
ECO_TB_GROUPED := reset_core,reset_both reset_bus,reset_bus_tiles ahb,reset_bus_copy conflict,reset_bus_fill
ECO_TB_PERIODS := 1.111 1.000
ECO_TB_MUTANT_TESTS := $(ECO_TB_NEW_TESTS) reset_bus ahb
ECO_TB_MUTANTS := bus_reset_keeps_enable bus_reset_release_code bus_reset_masked_enable bus_reset_polarity bus_reset_core_reset

.PHONY: eco-bench-runs eco-bench-runs-5 eco-bench-runs-6 eco-bench-bad eco-refmodel-check eco-refmodel-bad eco-mutants $(ECO_TB_MUTANTS:%=eco-mutant-%)

# $(1) folder, $(2) patches
define eco_tb_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl tb model $(1)/
	cp -r tests/cases $(1)/tests/
	cp design.json design_1ghz.json design_f6p6.json $(1)/
	for patch in $(2); do \
	  patch -p1 -s -d $(1) < $$patch || { echo "$$patch does not apply to $(1)"; exit 1; }; \
	done
endef

# $(1) folder, $(2) banks of both kinds
define eco_tb_build
	cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(ECO_TB_THREADS) --top-module sgu_tb \
	  +define+SGU_FEATURE_BANKS=$(2) +define+SGU_PSUM_BANKS=$(2) -Mdir obj_$(2) -o sgu_tb \
	  -f rtl/macros.f -f rtl/sgu.f tb/sgu_tb_pkg.sv tb/sgu_tb.sv > build_$(2).log 2>&1 \
	  || { tail -n 40 build_$(2).log; exit 1; }
endef

# A run passes as in tb/tb.mk: exit 0, BENCH PASS as its last own line and
# no BENCH FAIL. $(1) folder, $(2) banks, $(3) periods, $(4) runs
define eco_tb_runs
	@cd $(1) && failed=""; \
	for period in $(3); do \
	  for test in $(4); do \
	    log=logs_$(2)/$$(echo $$test | tr , +)_$$period.log; \
	    mkdir -p logs_$(2); \
	    obj_$(2)/sgu_tb +test=$$test +period_ns=$$period > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "PASS $(2)/$(2) $$period ns $$test"; \
	    else \
	      echo "FAIL $(2)/$(2) $$period ns $$test: $$(grep -m 3 -E 'ERROR|BENCH FAIL|%Error' $$log | tr '\n' ' ')"; \
	      failed="$$failed $$test@$$period"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "eco bench $(2)/$(2) failed:$$failed"; exit 1; fi
endef

# Every test alone and the design files' grouped runs, at 900 MHz and 1.0 GHz,
# on the release RTL at five and at six banks. $(1) banks
define eco_tb_release
	$(call eco_tb_copy,$(ECO_TB_BUILD)/release_$(1),$(ECO_TB_PATCHES))
	$(call eco_tb_build,$(ECO_TB_BUILD)/release_$(1),$(1))
	$(call eco_tb_runs,$(ECO_TB_BUILD)/release_$(1),$(1),$(ECO_TB_PERIODS),$(ECO_TB_TESTS) $(ECO_TB_GROUPED))
endef

eco-bench-runs: eco-bench-runs-5 eco-bench-runs-6

eco-bench-runs-5:
	$(call eco_tb_release,5)

eco-bench-runs-6:
	$(call eco_tb_release,6)

eco-refmodel-check:
	$(call eco_tb_copy,$(ECO_TB_BUILD)/model,$(ECO_TB_OLD_PATCHES))
	set -o pipefail && python3 $(ECO_TB_BUILD)/model/model/sgu_ref.py selftest | tee $(ECO_TB_BUILD)/model/selftest.log
	grep -q "bus reset cases passed" $(ECO_TB_BUILD)/model/selftest.log

# A bound one edge late must fail the model's self-test at the sixth edge.
eco-refmodel-bad: eco-refmodel-check
	sed 's/"fill_ready low": 5,/"fill_ready low": 6,/' $(ECO_TB_BUILD)/model/model/sgu_ref.py > $(ECO_TB_BUILD)/model/sgu_ref_late.py
	! cmp -s $(ECO_TB_BUILD)/model/model/sgu_ref.py $(ECO_TB_BUILD)/model/sgu_ref_late.py
	! python3 $(ECO_TB_BUILD)/model/sgu_ref_late.py selftest > $(ECO_TB_BUILD)/model/selftest_late.log
	grep "beat taken at the sixth edge = .* FAIL" $(ECO_TB_BUILD)/model/selftest_late.log

# The new runs and the ID check on the 2.1 RTL, which keeps ENABLE in the
# core through the bus reset and reads release code 0x03. Each run must
# fail, and with the check named beside it.
ECO_TB_BAD := \
  reset_bus_fill:"after hresetn was sampled low" \
  reset_bus_copy:"taken with ENABLE clear in the core" \
  reset_bus_tiles:"taken with ENABLE clear in the core" \
  reset_both:"after hresetn was sampled low" \
  reset_bus:"after hresetn was sampled low" \
  ahb:"ID: register 000 reads 5347550"

eco-bench-bad:
	$(call eco_tb_copy,$(ECO_TB_BUILD)/release_2.1,$(ECO_TB_OLD_PATCHES))
	$(call eco_tb_build,$(ECO_TB_BUILD)/release_2.1,5)
	@cd $(ECO_TB_BUILD)/release_2.1 && mkdir -p logs_5 && passed=""; \
	for entry in $(ECO_TB_BAD); do \
	  test=$${entry%%:*}; \
	  expected=$${entry#*:}; \
	  log=logs_5/$$test.log; \
	  obj_5/sgu_tb +test=$$test +period_ns=1.111 > $$log 2>&1; \
	  if ! grep -q 'BENCH FAIL' $$log; then echo "$$test: passed on the 2.1 RTL"; passed="$$passed $$test"; continue; fi; \
	  if ! grep -q "release code 04 expected" $$log; then echo "$$test: no release code failure"; passed="$$passed $$test"; continue; fi; \
	  if ! grep -q "$$expected" $$log; then echo "$$test: failed, but not with \"$$expected\""; passed="$$passed $$test"; continue; fi; \
	  echo "$$test: fails as expected: $$(grep -m 1 "$$expected" $$log)"; \
	done; \
	if [ -n "$$passed" ]; then echo "eco-bench-bad: not caught:$$passed"; exit 1; fi

# Each mutant of the release 2.2 logic must fail at least one of the runs.
eco-mutants: $(ECO_TB_MUTANTS:%=eco-mutant-%)
	@echo "eco-mutants: all $(words $(ECO_TB_MUTANTS)) mutants killed"

# $(1) mutant
define eco_mutant
	$(call eco_tb_copy,$(ECO_TB_BUILD)/mutant_$(1),$(ECO_TB_PATCHES) tests/cases/mutant_$(1).patch)
	$(call eco_tb_build,$(ECO_TB_BUILD)/mutant_$(1),5)
	@cd $(ECO_TB_BUILD)/mutant_$(1) && mkdir -p logs_5 && killed=""; \
	for test in $(ECO_TB_MUTANT_TESTS); do \
	  log=logs_5/$$test.log; \
	  obj_5/sgu_tb +test=$$test +period_ns=1.111 > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    echo "mutant $(1): killed by $$test: $$(grep -m 1 -E 'ERROR|%Error' $$log)"; \
	    killed="$$killed $$test"; \
	  fi; \
	done; \
	if [ -z "$$killed" ]; then echo "mutant $(1): survived every run"; exit 1; fi
endef

$(foreach mutant,$(ECO_TB_MUTANTS),$(eval eco-mutant-$(mutant): ; $$(call eco_mutant,$(mutant))))
