UNIT_BUILD := $(BUILD)/unit
UNIT_ARGS ?=
VERILATOR ?= verilator
UNIT_XBAR_BANKS := 5 6 7

.PHONY: unit unit-latency unit-folded-row unit-psum-xbar unit-adder-cancel unit-adder-cancel-bad \
  unit-sram-gate unit-sram-gate-bad unit-fill-after-reset unit-fill-after-reset-bad \
  unit-cdc-reset unit-cdc-reset-bad

unit: unit-latency unit-folded-row unit-psum-xbar unit-adder-cancel unit-sram-gate unit-fill-after-reset \
  unit-cdc-reset

# EDGE LATENCY
unit-latency:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR) --binary --timing -j 4 -Wall -Wno-fatal --top-module edge_latency_tb \
	  -GFEATURE_BANKS=$(FEATURE_BANKS) -GPSUM_BANKS=$(PSUM_BANKS) \
	  -Mdir $(UNIT_BUILD)/obj -f rtl/macros.f -f rtl/sgu.f tests/unit/edge_latency_tb.sv \
	  > $(UNIT_BUILD)/build.log 2>&1 || { tail -20 $(UNIT_BUILD)/build.log; exit 1; }
	$(UNIT_BUILD)/obj/Vedge_latency_tb $(UNIT_ARGS) | tee $(UNIT_BUILD)/run.log
	grep -q "^edge latency .* within the limit" $(UNIT_BUILD)/run.log

# READ TABLE ROWS
unit-folded-row:
	mkdir -p $(UNIT_BUILD)/folded_row
	$(VERILATOR) --binary -j 4 -Wall -Wno-fatal --top-module folded_row_tb \
	  -Mdir $(UNIT_BUILD)/folded_row/obj rtl/sgu_pkg.sv tests/unit/folded_row_tb.sv \
	  > $(UNIT_BUILD)/folded_row/build.log 2>&1 || { tail -20 $(UNIT_BUILD)/folded_row/build.log; exit 1; }
	set -o pipefail && $(UNIT_BUILD)/folded_row/obj/Vfolded_row_tb | tee $(UNIT_BUILD)/folded_row/run.log
	grep -q "^folded rows match" $(UNIT_BUILD)/folded_row/run.log

# BANK NUMBERS PAST THE LAST BANK
unit-psum-xbar:
	set -o pipefail && for banks in $(UNIT_XBAR_BANKS); do \
	  dir=$(UNIT_BUILD)/psum_xbar_$$banks; \
	  mkdir -p $$dir; \
	  $(VERILATOR) --binary --timing -j 4 -Wall -Wno-fatal --top-module psum_xbar_bank_tb -GPSUM_BANKS=$$banks \
	    -Mdir $$dir/obj rtl/sgu_pkg.sv rtl/sgu_fifo.sv rtl/sgu_psum_xbar.sv tests/unit/psum_xbar_bank_tb.sv \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/Vpsum_xbar_bank_tb | tee $$dir/run.log || exit 1; \
	  grep -q "^bank numbers past the last bank follow their room bank" $$dir/run.log || exit 1; \
	done

# ADDER CANCELLATION
# $(1) folder, $(2) adder source
adder_cancel = mkdir -p $(1) \
  && $(VERILATOR) --binary --timing -j 2 -Wall -Wno-fatal --top-module adder_cancel_tb \
    -Mdir $(1)/obj $(2) tests/unit/adder_cancel_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }; \
  set -o pipefail && $(1)/obj/Vadder_cancel_tb | tee $(1)/run.log

unit-adder-cancel:
	$(call adder_cancel,$(UNIT_BUILD)/adder_cancel,rtl/sgu_fp32_add.sv)
	grep -q "^adder cancellation: [0-9]* sums exact" $(UNIT_BUILD)/adder_cancel/run.log

# The adder with sign-off's surviving mutant of 2.0 must fail.
unit-adder-cancel-bad:
	rm -rf $(UNIT_BUILD)/adder_cancel_bad
	mkdir -p $(UNIT_BUILD)/adder_cancel_bad/source/rtl
	cp rtl/sgu_fp32_add.sv $(UNIT_BUILD)/adder_cancel_bad/source/rtl/
	patch -p1 -s -d $(UNIT_BUILD)/adder_cancel_bad/source < tests/cases/mutant_lzc_group.patch
	$(call adder_cancel,$(UNIT_BUILD)/adder_cancel_bad,$(UNIT_BUILD)/adder_cancel_bad/source/rtl/sgu_fp32_add.sv)
	grep "^adder cancellation: [0-9]* errors in" $(UNIT_BUILD)/adder_cancel_bad/run.log

# SRAM WRAPPERS AGAINST A REFERENCE MEMORY
# Another wrapper source can be given, e.g. a gated candidate or a bad case.
FEATURE_RAM_WRAPPER ?= rtl/sgu_feature_ram.sv
PSUM_RAM_WRAPPER ?= rtl/sgu_psum_ram.sv
SRAM_GATE_BUILD ?= $(UNIT_BUILD)/sram_gate
SRAM_GATE_SEEDS := 1 2 3 4 5

# $(1) testbench, $(2) wrapper source, $(3) build folder
define sram_gate_build
	mkdir -p $(3)
	$(VERILATOR) --binary --timing -j 3 -Wall -Wno-fatal --top-module $(1) -Mdir $(3)/obj \
	  -f rtl/macros.f rtl/sgu_clock_gate.sv $(2) tests/unit/$(1).sv \
	  > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
endef

# $(1) testbench, $(2) build folder, $(3) pass line
define sram_gate_seeds
	set -o pipefail && for seed in $(SRAM_GATE_SEEDS); do \
	  $(2)/obj/V$(1) +seed=$$seed | tee $(2)/run_$$seed.log || exit 1; \
	  grep -q "^$(3), seed $$seed:" $(2)/run_$$seed.log || exit 1; \
	done
endef

unit-sram-gate:
	$(call sram_gate_build,feature_ram_gate_tb,$(FEATURE_RAM_WRAPPER),$(SRAM_GATE_BUILD)/feature)
	$(call sram_gate_seeds,feature_ram_gate_tb,$(SRAM_GATE_BUILD)/feature,feature RAM wrapper matches the reference)
	$(call sram_gate_build,psum_ram_gate_tb,$(PSUM_RAM_WRAPPER),$(SRAM_GATE_BUILD)/psum)
	$(call sram_gate_seeds,psum_ram_gate_tb,$(SRAM_GATE_BUILD)/psum,partial-sum RAM wrapper matches the reference)

# Wrappers whose clock gates open one cycle late must fail.
unit-sram-gate-bad:
	$(call sram_gate_build,feature_ram_gate_tb,tests/cases/sgu_feature_ram_late_gate.sv,$(SRAM_GATE_BUILD)/feature_bad)
	! $(SRAM_GATE_BUILD)/feature_bad/obj/Vfeature_ram_gate_tb +seed=1 > $(SRAM_GATE_BUILD)/feature_bad/run.log 2>&1
	grep -A 4 "^feature RAM wrapper FAILED" $(SRAM_GATE_BUILD)/feature_bad/run.log
	! grep -q "matches the reference" $(SRAM_GATE_BUILD)/feature_bad/run.log
	$(call sram_gate_build,psum_ram_gate_tb,tests/cases/sgu_psum_ram_late_gate.sv,$(SRAM_GATE_BUILD)/psum_bad)
	! $(SRAM_GATE_BUILD)/psum_bad/obj/Vpsum_ram_gate_tb +seed=1 > $(SRAM_GATE_BUILD)/psum_bad/run.log 2>&1
	grep -A 4 "^partial-sum RAM wrapper FAILED" $(SRAM_GATE_BUILD)/psum_bad/run.log
	! grep -q "matches the reference" $(SRAM_GATE_BUILD)/psum_bad/run.log

# FILL IN THE FIRST CYCLE AFTER EACH RESET
# Seven one-tile passes from the reference model with exact values. Passes 0
# to 3 start at 0x0C00 and passes 4 to 6 at 0, as the testbench writes
# TILE_BASE.
FILL_RESET_BUILD ?= $(UNIT_BUILD)/fill_after_reset
FILL_RESET_BANKS := 5 6
FILL_RESET_ARGS ?=
FILL_RESET_RTL = $(filter-out rtl/sgu_feature_ram.sv rtl/sgu_psum_ram.sv,$(shell cat rtl/macros.f rtl/sgu.f)) \
  $(FEATURE_RAM_WRAPPER) $(PSUM_RAM_WRAPPER)

# $(1) bank count
define fill_reset_build
	mkdir -p $(FILL_RESET_BUILD)/banks_$(1)
	for pass in 0 1 2 3 4 5 6; do \
	  base=$$( [ $$pass -le 3 ] && echo 0x0C00 || echo 0 ); \
	  python3 $(REF_MODEL) graph --feature-banks $(1) --psum-banks $(1) --vertices $$((512 * $(1))) --edges 3000 \
	    --seed $$((pass + 1)) --values exact --tile-base $$base --out $(FILL_RESET_BUILD)/banks_$(1)/pass_$$pass || exit 1; \
	done
	$(VERILATOR) --binary --timing -j 3 -Wall -Wno-fatal --top-module fill_after_reset_tb \
	  -GFEATURE_BANKS=$(1) -GPSUM_BANKS=$(1) -Mdir $(FILL_RESET_BUILD)/banks_$(1)/obj \
	  $(FILL_RESET_RTL) tb/sgu_tb_pkg.sv tests/unit/fill_after_reset_tb.sv \
	  > $(FILL_RESET_BUILD)/banks_$(1)/build.log 2>&1 || { tail -20 $(FILL_RESET_BUILD)/banks_$(1)/build.log; exit 1; }
endef

unit-fill-after-reset: $(FILL_RESET_BANKS:%=unit-fill-after-reset-%)

unit-fill-after-reset-%:
	$(call fill_reset_build,$*)
	set -o pipefail && $(FILL_RESET_BUILD)/banks_$*/obj/Vfill_after_reset_tb +passes=$(FILL_RESET_BUILD)/banks_$* $(FILL_RESET_ARGS) \
	  | tee $(FILL_RESET_BUILD)/banks_$*/run.log
	grep -q "^fill after reset passes: 5 passes exact at $* feature" $(FILL_RESET_BUILD)/banks_$*/run.log

# One wrong expected sum must fail the run.
unit-fill-after-reset-bad:
	$(call fill_reset_build,5)
	! $(FILL_RESET_BUILD)/banks_5/obj/Vfill_after_reset_tb +passes=$(FILL_RESET_BUILD)/banks_5 \
	  +sums_patch=tests/cases/fill_after_reset_wrong_sum.txt > $(FILL_RESET_BUILD)/banks_5/bad.log 2>&1
	grep -E "^ERROR|FAILED" $(FILL_RESET_BUILD)/banks_5/bad.log
	! grep -q "^fill after reset passes" $(FILL_RESET_BUILD)/banks_5/bad.log

# REGISTER COPIES THROUGH A RESET OF ONE SIDE
# The testbench brings its own sgu_sync with a wire delay on its input, so
# rtl/ is only searched for the other modules. One build runs both core
# clock periods (ps).
CDC_SOURCE ?= rtl/sgu_core_cdc.sv
CDC_RESET_BUILD ?= $(UNIT_BUILD)/cdc_reset
CDC_RESET_PERIODS := 1111 1000
CDC_RESET_ARGS ?=

# $(1) folder, $(2) copy source
define cdc_reset_build
	mkdir -p $(1)
	$(VERILATOR) --binary --timing -j 4 -Wall -Wno-fatal --top-module cdc_reset_tb -Mdir $(1)/obj \
	  -y rtl $(2) tests/unit/cdc_reset_tb.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

unit-cdc-reset:
	$(call cdc_reset_build,$(CDC_RESET_BUILD)/rtl,$(CDC_SOURCE))
	set -o pipefail && for period in $(CDC_RESET_PERIODS); do \
	  timeout 300 $(CDC_RESET_BUILD)/rtl/obj/Vcdc_reset_tb +core_period=$$period $(CDC_RESET_ARGS) \
	    | tee $(CDC_RESET_BUILD)/rtl/run_$$period.log || exit 1; \
	  grep -q "^cdc reset [0-9.]* ns: [0-9]* bus resets, [0-9]* core resets, 0 errors$$" $(CDC_RESET_BUILD)/rtl/run_$$period.log || exit 1; \
	done

# A mutant of the current copy, run at 900 MHz.
# $(1) name in tests/cases/mutant_cdc_$(1).patch
define cdc_reset_mutant
	rm -rf $(CDC_RESET_BUILD)/mutant_$(1)
	mkdir -p $(CDC_RESET_BUILD)/mutant_$(1)/source/rtl
	cp rtl/sgu_core_cdc.sv $(CDC_RESET_BUILD)/mutant_$(1)/source/rtl/
	patch -p1 -s -d $(CDC_RESET_BUILD)/mutant_$(1)/source < tests/cases/mutant_cdc_$(1).patch
	$(call cdc_reset_build,$(CDC_RESET_BUILD)/mutant_$(1),$(CDC_RESET_BUILD)/mutant_$(1)/source/rtl/sgu_core_cdc.sv)
	! timeout 300 $(CDC_RESET_BUILD)/mutant_$(1)/obj/Vcdc_reset_tb +core_period=1111 $(CDC_RESET_ARGS) \
	  > $(CDC_RESET_BUILD)/mutant_$(1)/run.log 2>&1
	grep "^cdc reset [0-9.]* ns: [0-9]* bus resets, [0-9]* core resets, [1-9][0-9]* errors$$" $(CDC_RESET_BUILD)/mutant_$(1)/run.log
endef

# The released 2.2 copy, which resets a launching toggle alone, must report
# errors at both periods. Each mutant of the restart must be caught by the
# check that targets it: a status launch while the bus side still reads as
# stopped hangs the loop, a core ENABLE that is not cleared while stopped
# outlives the bus reset, and flags held 32 hclk and 256 clk_core cycles
# make both copies late. A control loop that launches through a bus reset and
# its restart drops a clear written in the first cycles after the rise.
unit-cdc-reset-bad:
	$(call cdc_reset_build,$(CDC_RESET_BUILD)/release_2_2,tests/cases/sgu_core_cdc_2_2.sv)
	for period in $(CDC_RESET_PERIODS); do \
	  ! timeout 300 $(CDC_RESET_BUILD)/release_2_2/obj/Vcdc_reset_tb +core_period=$$period $(CDC_RESET_ARGS) \
	    > $(CDC_RESET_BUILD)/release_2_2/run_$$period.log 2>&1 || exit 1; \
	  grep "^ERROR" $(CDC_RESET_BUILD)/release_2_2/run_$$period.log | head -5; \
	  grep "^cdc reset [0-9.]* ns: [0-9]* bus resets, [0-9]* core resets, [1-9][0-9]* errors$$" $(CDC_RESET_BUILD)/release_2_2/run_$$period.log || exit 1; \
	done
	$(call cdc_reset_mutant,launch_on_ack)
	grep -m 1 "^ERROR .*: loop stopped: status loop" $(CDC_RESET_BUILD)/mutant_launch_on_ack/run.log
	$(call cdc_reset_mutant,enable_kept)
	grep -m 1 "^ERROR .*: core ENABLE set after a bus reset before a write set it: " $(CDC_RESET_BUILD)/mutant_enable_kept/run.log
	$(call cdc_reset_mutant,long_restart)
	grep -m 1 "^ERROR .*: CTRL and TILE_BASE written after a bus reset late in the core: " $(CDC_RESET_BUILD)/mutant_long_restart/run.log
	grep -m 1 "^ERROR .*: status word after a core reset late: no word" $(CDC_RESET_BUILD)/mutant_long_restart/run.log
	$(call cdc_reset_mutant,idle_stuck)
	grep -m 1 "^ERROR .*: event lost: " $(CDC_RESET_BUILD)/mutant_idle_stuck/run.log
