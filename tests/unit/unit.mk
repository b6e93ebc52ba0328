UNIT_BUILD := $(BUILD)/unit
UNIT_ARGS ?=
VERILATOR ?= verilator

.PHONY: unit unit-latency unit-folded-row

unit: unit-latency unit-folded-row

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
