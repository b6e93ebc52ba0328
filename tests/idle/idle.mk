# IDLE POWER BY CASE
# The idle testbench in each of its cases on a layout's routed netlist, at
# every grade of the die, then the power census of each window.  The
# layout and sign-off folders are those of make idle-power (POWER_LAYOUT_DIR
# and POWER_SIGNOFF), and every layout folder gets its own output folder.
IDLE_CASES ?= loaded disabled polling core_reset
IDLE_GRADES ?= $(if $(SDC_900MHZ_FILE),1ghz 900mhz,900mhz)
IDLE_CASES_DIR ?= $(BUILD)/idle_cases/$(subst /,_,$(patsubst $(BUILD)/%,%,$(POWER_LAYOUT_DIR)))
IDLE_CASES_BAD_DIR = $(IDLE_CASES_DIR)/bad

idle_case_targets := $(foreach grade,$(IDLE_GRADES),$(foreach case,$(IDLE_CASES),idle-case-$(case)-$(grade)))

.PHONY: idle-power-cases idle-cases-bad

idle-power-cases idle-cases-bad idle-case-%: PLACE_THREADS = $(POWER_THREADS)

# The derivative has the 900 MHz grade alone, in its own constraints and
# under its own sign-off run.
ifeq ($(SDC_900MHZ_FILE),)
idle-case-%: power_signoff_900mhz = $(SIGNOFF_NAME)
idle-case-%: power_sdc_900mhz = $(SDC_FILE)
endif

# $(1) case, $(2) grade, $(3) output prefix
idle_case_run = $(CHECK_SIM_RUN) --top idle_tb tests/idle/idle_tb.sv $(POWER_LAYOUT_DIR)/final.v $(MACRO_MODELS) \
  -f $(CHECK_DIR)/cells/models.f +idle_case=$(1) +core_period_ps=$(call sdc_period,core,$(2)) \
  +bus_period_ps=$(call sdc_period,bus,$(2)) +idle_cycles=$(IDLE_CYCLES) +vcd=$(3).vcd > $(3).sim.log 2>&1 \
  || { tail -n 20 $(3).sim.log; exit 1; }; \
  grep -x "IDLE CASE $(1)" $(3).sim.log && grep "IDLE\|STATUS polling\|core reset" $(3).sim.log \
  && python3 scripts/power_census.py dump-activity $(3).vcd $(3).sim.log $(POWER_LAYOUT_DIR)/final.v $(3).activity.tsv \
  && $(call power_cells,$(3),$(2)) \
  && $(call power_case,$(3),$(2))

# One case at one grade, named idle-case-CASE-GRADE.
idle-case-%: $(CHECK_DIR)/cells/models.f
	@mkdir -p $(IDLE_CASES_DIR)
	@test -f $(POWER_LAYOUT_DIR)/final.v || { echo "IDLE CASES FAIL: no netlist $(POWER_LAYOUT_DIR)/final.v"; exit 1; }
	@test -n "$(filter $(lastword $(subst -, ,$*)),$(IDLE_GRADES))" \
	  || { echo "IDLE CASES FAIL: grade $(lastword $(subst -, ,$*)) is not among this die's ($(IDLE_GRADES))"; exit 1; }
	$(call idle_case_run,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(IDLE_CASES_DIR)/idle_$(subst -,_,$*))

idle-power-cases: $(idle_case_targets)
	python3 tests/idle/idle_table.py $(IDLE_CASES_DIR) --cases $(IDLE_CASES) --grades $(IDLE_GRADES) \
	  | tee $(IDLE_CASES_DIR)/idle_cases.txt

# Each case must fail once on a stand-in block with its fault: a block
# that takes no fill, a fill ready without ENABLE, a slave that waits on
# back-to-back reads, and a core reset that loses ENABLE.  An unknown case,
# a missing layout and a grade the die lacks must stop the run.  The
# stand-in without a fault passes every case first.
idle_stand_in_run = $(CHECK_SIM_RUN) --top idle_tb tests/idle/idle_tb.sv tests/cases/idle_stand_in.sv $(2) \
  +core_period_ps=1000 +bus_period_ps=3333 +idle_cycles=100 +idle_case=$(1) +vcd=$(IDLE_CASES_BAD_DIR)/$(1).vcd

idle-cases-bad:
	@mkdir -p $(IDLE_CASES_BAD_DIR)
	for case in loaded disabled polling core_reset; do \
	  $(call idle_stand_in_run,$$case) > $(IDLE_CASES_BAD_DIR)/good_$$case.log 2>&1 || exit 1; \
	  grep "IDLE PASS" $(IDLE_CASES_BAD_DIR)/good_$$case.log || exit 1; \
	done
	! $(CHECK_SIM_RUN) --top idle_tb tests/idle/idle_tb.sv tests/cases/idle_no_fill.sv +core_period_ps=1000 +bus_period_ps=3333 \
	  +idle_cycles=100 +idle_case=loaded +vcd=$(IDLE_CASES_BAD_DIR)/no_fill.vcd > $(IDLE_CASES_BAD_DIR)/no_fill.log 2>&1
	grep "IDLE FAIL: 0 of 320 fill beats accepted" $(IDLE_CASES_BAD_DIR)/no_fill.log
	! $(call idle_stand_in_run,disabled,-DIDLE_FAULT_FILL_WITHOUT_ENABLE) > $(IDLE_CASES_BAD_DIR)/fill_without_enable.log 2>&1
	grep -m 1 "IDLE FAIL: idle at [0-9]*: fill_ready 1 " $(IDLE_CASES_BAD_DIR)/fill_without_enable.log
	! $(call idle_stand_in_run,polling,-DIDLE_FAULT_BUS_WAIT) > $(IDLE_CASES_BAD_DIR)/bus_wait.log 2>&1
	grep "IDLE FAIL: 0 STATUS reads completed in the window, at least 29 expected" $(IDLE_CASES_BAD_DIR)/bus_wait.log
	! $(call idle_stand_in_run,core_reset,-DIDLE_FAULT_RESET_CLEARS_ENABLE) > $(IDLE_CASES_BAD_DIR)/reset_clears_enable.log 2>&1
	grep "IDLE FAIL: fill_ready still low .* after the core reset, with ENABLE set" $(IDLE_CASES_BAD_DIR)/reset_clears_enable.log
	! $(call idle_stand_in_run,standby) > $(IDLE_CASES_BAD_DIR)/unknown_case.log 2>&1
	grep "IDLE FAIL: unknown case standby" $(IDLE_CASES_BAD_DIR)/unknown_case.log
	! $(MAKE) --no-print-directory idle-case-polling-$(firstword $(IDLE_GRADES)) POWER_LAYOUT_DIR=$(IDLE_CASES_BAD_DIR)/no_layout \
	  IDLE_CASES_DIR=$(IDLE_CASES_BAD_DIR) > $(IDLE_CASES_BAD_DIR)/no_layout.log 2>&1
	grep "IDLE CASES FAIL: no netlist $(IDLE_CASES_BAD_DIR)/no_layout/final.v" $(IDLE_CASES_BAD_DIR)/no_layout.log
	! $(MAKE) --no-print-directory idle-case-loaded-750mhz IDLE_CASES_DIR=$(IDLE_CASES_BAD_DIR) > $(IDLE_CASES_BAD_DIR)/grade.log 2>&1
	grep "IDLE CASES FAIL: grade 750mhz is not among this die's" $(IDLE_CASES_BAD_DIR)/grade.log
	! python3 tests/idle/idle_table.py $(IDLE_CASES_BAD_DIR) --cases loaded --grades 750mhz > $(IDLE_CASES_BAD_DIR)/table.log 2>&1
	grep "IDLE CASES FAIL: no file .*idle_loaded_750mhz.census.json" $(IDLE_CASES_BAD_DIR)/table.log
	@echo "idle cases: every case failed on its bad input"
