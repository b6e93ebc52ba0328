UNIT_BUILD := $(BUILD)/unit
UNIT_ARGS ?=
VERILATOR ?= verilator
UNIT_XBAR_BANKS := 5 6 7

.PHONY: unit unit-latency unit-folded-row unit-psum-xbar unit-adder-cancel unit-adder-cancel-bad

unit: unit-latency unit-folded-row unit-psum-xbar unit-adder-cancel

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
