include tools/checks.mk

CHECK_DIR := $(BUILD)/checks$(CHECK_SUBDIR)
RUN_DIR ?= $(BUILD)/flow/f$(FEATURE_BANKS)p$(PSUM_BANKS)
FINAL_DEF ?= $(RUN_DIR)/final.def
PLACED_DEF ?= $(RUN_DIR)/place.def
FINAL_NETLIST ?= $(RUN_DIR)/final.v
SYNTH_NETLIST ?= $(RUN_DIR)/synth/netlist.v

AUDIT_DEF ?= $(FINAL_DEF)
SLVT_DEF ?= $(FINAL_DEF)
UTILIZATION_DEF ?= $(FINAL_DEF)
FLOORPLAN_DEF ?= $(PLACED_DEF)
SCAN_NETLIST ?= $(FINAL_NETLIST)
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
COST_DEF ?= $(FINAL_DEF)
SPARE_DEF ?= $(FINAL_DEF)
COST_NETLIST ?= $(SYNTH_NETLIST)
AUDIT_REPORT ?= $(CHECK_DIR)/cell_audit.txt
COST_REPORT ?= $(CHECK_DIR)/cell_cost.txt

KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := rtl/macros/fakeram7_256x32.sv rtl/macros/fakeregfile_64x64.sv

.PHONY: check-audit check-slvt check-utilization check-floorplan check-floorplan-final check-scan check-reset-x
.PHONY: check-reset-x-rtl check-reset-x-netlist check-layout check-bad-inputs check-cell-cost check-spares check-drop

# APPROVED CELLS
# The same list as the flow's setup, built afresh from the installed Liberty.
$(CHECK_DIR)/cells/approved.txt: flow/setup.tcl
	@mkdir -p $(CHECK_DIR)/cells
	tclsh flow/setup.tcl $(CHECK_DIR)/cells $(FLOP_VT) $(sort $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)) -- $(SC_LEFS)

# CELL MODELS
# The kit's models come in the RVT flavour only; the other flavours are copies under their own names.
$(CHECK_DIR)/cells/models.f:
	@mkdir -p $(CHECK_DIR)/cells
	@test -d $(KIT_CELL_MODELS) || { echo "no cell models in $(KIT_CELL_MODELS)"; exit 1; }
	@rm -f $@.partial
	@for flavour in R L SL; do \
	  for model in $(KIT_CELL_MODELS)/asap7sc7p5t_*.v $(KIT_CELL_MODELS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CHECK_DIR)/cells/$${flavour}_$$(basename $$model); \
	    echo $(CHECK_DIR)/cells/$${flavour}_$$(basename $$model) >> $@.partial; \
	  done; \
	done
	@mv $@.partial $@

# CELL AUDIT
check-audit: $(CHECK_DIR)/cells/approved.txt
	@mkdir -p $(CHECK_DIR)
	DEF=$(AUDIT_DEF) APPROVED=$< REPORT=$(AUDIT_REPORT) $(CHECK_LAYOUT_RUN) scripts/cell_audit.tcl

# SLVT SHARE
check-slvt:
	DEF=$(SLVT_DEF) $(CHECK_LAYOUT_RUN) scripts/slvt_share.tcl

# ROUTED UTILIZATION AND OUTLINE
check-utilization:
	DEF=$(UTILIZATION_DEF) $(CHECK_LAYOUT_RUN) scripts/utilization.tcl

# FLOORPLAN AND SCAN OF THE PLACED DESIGN
FLOORPLAN_UTILIZATION ?= 40 50

check-floorplan:
	DEF=$(FLOORPLAN_DEF) FLOORPLAN_UTILIZATION="$(FLOORPLAN_UTILIZATION)" $(CHECK_LAYOUT_RUN) scripts/floorplan_check.tcl

# The same rules on the routed layout, whose chains the clock-tree stage
# stitched again, with the routed utilization bounds.
check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FINAL_DEF) FLOORPLAN_UTILIZATION="49 51"

# SPARE CELLS
# Complete spare groups within reach of every cell, and their share of the cells.
# A metal-only ECO runs it with SPARE_RULE=eco on its own DEF: spares may
# then serve the function, each must be wired to do so, every kind must
# have unused spares left, and the reach that is left is reported.
SPARE_RULE ?= release
SPARE_REGION_CELLS ?= ^u_(ahb_regs|core_cdc)\.
SPARE_REGION_GROUPS ?= 10
# Buffers and inverters that carry the slave's or the crossing's name but
# drive none of their cells are left out of the region: repair reuses them
# elsewhere, in 2.0 a core reset buffer that came to drive dispatch's gates.
SPARE_REGION_SKIP ?= ^(BUF|INV)

check-spares:
	DEF=$(SPARE_DEF) SPARE_RULE=$(SPARE_RULE) SPARE_REGION_CELLS='$(SPARE_REGION_CELLS)' SPARE_REGION_GROUPS=$(SPARE_REGION_GROUPS) \
	  SPARE_REGION_SKIP='$(SPARE_REGION_SKIP)' \
	  $(CHECK_LAYOUT_RUN) scripts/spare_check.tcl

check-layout: check-audit check-slvt check-utilization check-floorplan check-spares

# BANK COUNTS OF THE CONFIGURATION
# The design file and run that the sign-off configuration names against
# the bank counts that synthesis and layout take from make; the bad input
# is a design file whose feature banks disagree.
.PHONY: check-config check-config-bad
check-config:
	python3 scripts/config_check.py signoff/$(SIGNOFF_NAME).toml rtl/sgu.sv $(FEATURE_BANKS) $(PSUM_BANKS)

check-config-bad:
	@mkdir -p $(CHECK_DIR)/bad
	! python3 scripts/config_check.py tests/cases/sgu_banks_mismatch.toml rtl/sgu.sv 6 6 > $(CHECK_DIR)/bad/config.log 2>&1
	grep "CONFIG CHECK FAIL: tests/cases/design_banks_mismatch.json gives SGU_FEATURE_BANKS = 5" $(CHECK_DIR)/bad/config.log

# CELL COST
# Every placed instance by origin against the synthesized netlist of the
# same run, and the release's bounds on hold buffers.
HOLD_BUFFERS_MAX ?= 3000
SCAN_HOLD_BUFFERS_MAX ?= 300

check-cell-cost: $(CHECK_DIR)/cells/approved.txt
	@mkdir -p $(CHECK_DIR)
	DEF=$(COST_DEF) NETLIST=$(COST_NETLIST) WITHDRAWN=$(CHECK_DIR)/cells/withdrawn.tsv REPORT=$(COST_REPORT) \
	  HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX) SCAN_HOLD_BUFFERS_MAX=$(SCAN_HOLD_BUFFERS_MAX) \
	  $(CHECK_LAYOUT_RUN) scripts/cell_cost.tcl

# STATIC DROP PER RAIL
# Each rail's worst drop from the last whole sign-off run, against the
# release's bound, which keeps a tenth of the specification's 2% limit at
# 900 MHz.
DROP_MAX_PCT ?= 1.8
# At 1.0 GHz the goal keeps a twentieth of the limit.
DROP_MAX_PCT_1GHZ ?= 1.9
DROP_LOGS ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/ir/VDD.log $(BUILD)/signoff/$(SIGNOFF_NAME)/ir/VSS.log

check-drop:
	tclsh scripts/drop_per_rail.tcl $(DROP_MAX_PCT) $(DROP_LOGS)

# SCAN HOPS
# Clock arrivals at both ends of every scan hop at FF in the shift mode,
# on the layout's own extraction, and the buffers on each hop.  A
# measurement, not a check.
HOPS_DEF ?= $(FINAL_DEF)
HOPS_SPEF ?= $(RUN_DIR)/final.spef
HOPS_REPORT ?= $(CHECK_DIR)/scan_hops.txt

.PHONY: scan-hops
scan-hops:
	@mkdir -p $(CHECK_DIR)
	DEF=$(HOPS_DEF) SDC=$(SDC_SHIFT_FILE) SPEF=$(HOPS_SPEF) REPORT=$(HOPS_REPORT) \
	  $(CHECK_LAYOUT_RUN) scripts/scan_hops.tcl > $(CHECK_DIR)/scan_hops.log 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/scan_hops.log; exit 1; }
	@cat $(HOPS_REPORT)

# POWER BY GROUP
# The instance power of the last whole sign-off run, summed by group.
POWER_TABLE ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/power/instances.tsv

.PHONY: power-groups
power-groups:
	python3 scripts/power_groups.py $(POWER_TABLE)

# SCAN SHIFT SIMULATION
check-scan: $(CHECK_DIR)/cells/models.f
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan
	$(CHECK_SIM_RUN) --top scan_shift_tb scripts/scan_shift_tb.sv $(SCAN_NETLIST) $(MACRO_MODELS) -f $< \
	  > $(CHECK_DIR)/scan/shift.log 2>&1 || { tail -n 20 $(CHECK_DIR)/scan/shift.log; exit 1; }
	@grep "chain\|SCAN SHIFT" $(CHECK_DIR)/scan/shift.log

# FOUR-STATE RESET SIMULATION
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@test -f $(RTL_FILELIST) || { echo "no file list $(RTL_FILELIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/reset_x
	$(CHECK_SIM_RUN) --top reset_x_tb $(RTL_DEFINES) scripts/reset_x_tb.sv -f $(RTL_FILELIST) $(MACRO_MODELS) \
	  > $(CHECK_DIR)/reset_x/rtl.log 2>&1 || { tail -n 20 $(CHECK_DIR)/reset_x/rtl.log; exit 1; }
	@tail -n 1 $(CHECK_DIR)/reset_x/rtl.log

# RESET_X_FLOPS_FILE names flops without a reset pin that must be known
# too, as a generated module of probes (an ECO's spare flops).
RESET_X_FLOPS_FILE ?=

check-reset-x-netlist: $(CHECK_DIR)/cells/models.f
	@test -f $(RESET_X_NETLIST) || { echo "no netlist $(RESET_X_NETLIST)"; exit 1; }
	@mkdir -p $(CHECK_DIR)/reset_x
	$(CHECK_SIM_RUN) --top reset_x_tb $(if $(RESET_X_FLOPS_FILE),-DRESET_X_FLOPS $(RESET_X_FLOPS_FILE)) \
	  scripts/reset_x_tb.sv $(RESET_X_NETLIST) $(MACRO_MODELS) -f $< \
	  > $(CHECK_DIR)/reset_x/netlist.log 2>&1 || { tail -n 20 $(CHECK_DIR)/reset_x/netlist.log; exit 1; }
	@tail -n 1 $(CHECK_DIR)/reset_x/netlist.log

# BAD INPUTS
# Each check must fail on its bad input: a withdrawn cell, too much SLVT, a square die, a turned
# macro, a cut scan chain, a ready flop without reset, a cell of unknown origin, spare groups
# out of reach or incomplete, spares miswired by an ECO or a kind used up, a DEF that is not the
# released 1.3 one, swapped south pins, a blocked supply layer in the abstract, a synthesis log
# with a read past an array's end or none at all, an RTL whose register differs from 1.3's, a
# slave and crossing short of spare groups, and range properties with every bound one lower.
$(CHECK_DIR)/bad/turned_macro.def: $(FLOORPLAN_DEF)
	@mkdir -p $(dir $@)
	sed -E '0,/( fakeram7_256x32 .*\( -?[0-9]+ -?[0-9]+ \)) F?N( |;)/s//\1 S\2/' $< > $@

$(CHECK_DIR)/bad/cut_chain.v: $(SCAN_NETLIST)
	@mkdir -p $(dir $@)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $@

check-bad-inputs: $(CHECK_DIR)/bad/turned_macro.def $(CHECK_DIR)/bad/cut_chain.v
	! $(MAKE) --no-print-directory check-audit AUDIT_DEF=tests/cases/audit_withdrawn_cells.def \
	  AUDIT_REPORT=$(CHECK_DIR)/bad/cell_audit.txt > $(CHECK_DIR)/bad/audit.log 2>&1 \
	  && grep "CELL AUDIT FAIL" $(CHECK_DIR)/bad/audit.log
	! $(MAKE) --no-print-directory check-slvt SLVT_DEF=tests/cases/slvt_over_limit.def > $(CHECK_DIR)/bad/slvt.log 2>&1 \
	  && grep "SLVT SHARE FAIL" $(CHECK_DIR)/bad/slvt.log
	! $(MAKE) --no-print-directory check-utilization UTILIZATION_DEF=tests/cases/utilization_square_die.def \
	  > $(CHECK_DIR)/bad/utilization.log 2>&1 && grep "UTILIZATION FAIL" $(CHECK_DIR)/bad/utilization.log
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(CHECK_DIR)/bad/turned_macro.def \
	  > $(CHECK_DIR)/bad/floorplan.log 2>&1 && grep "FAIL orientation" $(CHECK_DIR)/bad/floorplan.log
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(CHECK_DIR)/bad/cut_chain.v > $(CHECK_DIR)/bad/scan.log 2>&1 \
	  && grep "SCAN SHIFT FAIL" $(CHECK_DIR)/bad/scan.log
	! $(MAKE) --no-print-directory check-reset-x-netlist RESET_X_NETLIST=tests/cases/sgu_ready_without_reset.sv \
	  > $(CHECK_DIR)/bad/reset_x.log 2>&1 && grep "RESET X FAIL: .* unknown control output" $(CHECK_DIR)/bad/reset_x.log
	! $(MAKE) --no-print-directory check-reset-x-netlist RESET_X_NETLIST=tests/cases/sgu_gate_enable_without_reset.sv \
	  > $(CHECK_DIR)/bad/reset_x_gate.log 2>&1 && grep "RESET X FAIL: .* unknown SRAM gate enable" $(CHECK_DIR)/bad/reset_x_gate.log
	! $(MAKE) --no-print-directory check-cell-cost COST_DEF=tests/cases/cell_cost_unknown_origin.def \
	  COST_NETLIST=tests/cases/cell_cost_unknown_origin.v COST_REPORT=$(CHECK_DIR)/bad/cell_cost.txt > $(CHECK_DIR)/bad/cell_cost.log 2>&1 \
	  && grep "CELL COST FAIL" $(CHECK_DIR)/bad/cell_cost.log
	! $(MAKE) --no-print-directory check-spares SPARE_DEF=tests/cases/spare_groups_out_of_reach.def \
	  > $(CHECK_DIR)/bad/spares.log 2>&1 && grep "SPARE CHECK FAIL: .*incomplete.*beyond 30 um" $(CHECK_DIR)/bad/spares.log
	! $(MAKE) --no-print-directory check-spares SPARE_DEF=tests/cases/spare_region_sparse.def \
	  > $(CHECK_DIR)/bad/spares_region.log 2>&1 \
	  && grep "SPARE CHECK FAIL: .*1 complete groups within reach of u_ahb_regs._053_, under 10" $(CHECK_DIR)/bad/spares_region.log
	! $(MAKE) --no-print-directory check-spares SPARE_DEF=tests/cases/spare_region_groups_removed.def \
	  > $(CHECK_DIR)/bad/spares_region_removed.log 2>&1 \
	  && grep "SPARE CHECK FAIL: .*1 complete groups within reach of u_core_cdc._1049_, under 10" $(CHECK_DIR)/bad/spares_region_removed.log
	! $(MAKE) --no-print-directory check-spares SPARE_DEF=tests/cases/spare_eco_miswired.def SPARE_RULE=eco \
	  > $(CHECK_DIR)/bad/spares_eco.log 2>&1 && grep "SPARE CHECK FAIL: 3 used spares miswired" $(CHECK_DIR)/bad/spares_eco.log
	! $(MAKE) --no-print-directory check-spares SPARE_DEF=tests/cases/spare_eco_pool_empty.def SPARE_RULE=eco \
	  > $(CHECK_DIR)/bad/spares_empty.log 2>&1 && grep "SPARE CHECK FAIL: .*no unused nand left" $(CHECK_DIR)/bad/spares_empty.log
	! $(MAKE) --no-print-directory check-release-def RELEASE_CHECK_DEF=tests/cases/spare_eco_pool_empty.def \
	  RELEASE_CHECK_SHA256=$(RELEASE_1_3_DEF_SHA256) \
	  > $(CHECK_DIR)/bad/release_def.log 2>&1 && grep "differs from the released DEF" $(CHECK_DIR)/bad/release_def.log
	! $(MAKE) --no-print-directory check-cell-cost COST_DEF=tests/cases/cell_cost_hold_over.def \
	  COST_NETLIST=tests/cases/cell_cost_unknown_origin.v COST_REPORT=$(CHECK_DIR)/bad/cell_cost_hold.txt \
	  HOLD_BUFFERS_MAX=1 SCAN_HOLD_BUFFERS_MAX=0 > $(CHECK_DIR)/bad/cell_cost_hold.log 2>&1 \
	  && grep "CELL COST FAIL: 2 hold buffers, over 1; 1 hold buffers on scan hops, over 0" $(CHECK_DIR)/bad/cell_cost_hold.log
	sed -E 's/^(    - fill_data\[)0(\] \+ NET )/\1@\2/; s/^(    - fill_data\[)1(\] \+ NET )/\10\2/; s/^(    - fill_data\[)@/\11/' \
	  $(FINAL_DEF) > $(CHECK_DIR)/bad/swapped_pins.def
	! $(MAKE) --no-print-directory check-pin-order PIN_ORDER_LAYOUT=$(CHECK_DIR)/bad/swapped_pins.def \
	  > $(CHECK_DIR)/bad/pin_order.log 2>&1 && grep "PIN ORDER FAIL" $(CHECK_DIR)/bad/pin_order.log
	! $(MAKE) --no-print-directory check-abstract ABSTRACT_LEF=tests/cases/abstract_blocked_supply.lef \
	  > $(CHECK_DIR)/bad/abstract.log 2>&1 && grep "ABSTRACT FAIL" $(CHECK_DIR)/bad/abstract.log
	! $(MAKE) --no-print-directory check-drop DROP_LOGS=tests/cases/ir_rail_over_limit.txt > $(CHECK_DIR)/bad/drop.log 2>&1 \
	  && grep "DROP FAIL: VSS drops 1.89%" $(CHECK_DIR)/bad/drop.log
	! $(MAKE) --no-print-directory check-array-reads SYNTH_LOG=tests/cases/synth_read_past_end.txt \
	  > $(CHECK_DIR)/bad/array_reads.log 2>&1 && grep "ARRAY READS FAIL: .*: 1$$" $(CHECK_DIR)/bad/array_reads.log
	: > $(CHECK_DIR)/bad/empty_synth.log
	! $(MAKE) --no-print-directory check-array-reads SYNTH_LOG=$(CHECK_DIR)/bad/empty_synth.log \
	  > $(CHECK_DIR)/bad/array_reads_empty.log 2>&1 && grep "ARRAY READS FAIL: no synthesis log" $(CHECK_DIR)/bad/array_reads_empty.log
	$(MAKE) --no-print-directory check-ranges-bad
	@echo "every check failed on its bad input"

# HOLD BUFFERS AT SRAM INPUTS
# The hold buffers at each macro's inputs by pin group, each macro's clock
# feed, and the clock arrivals at SS and FF of the macros against their
# launching registers.  A measurement, not a check; it stops on a missing
# database or extraction.
SRAM_HOLD_STAGE ?= final
SRAM_HOLD_REPORT ?= $(CHECK_DIR)/sram_hold.txt

.PHONY: sram-hold
sram-hold:
	@mkdir -p $(CHECK_DIR)
	RUN_DIR=$(RUN_DIR) STAGE=$(SRAM_HOLD_STAGE) $(PNR_RUN) scripts/sram_hold_trace.tcl > $(SRAM_HOLD_REPORT).log 2>&1 \
	  || { tail -n 5 $(SRAM_HOLD_REPORT).log; exit 1; }
	@sed -n '/^sram hold trace:/,$$p' $(SRAM_HOLD_REPORT).log | grep -v '^\[' > $(SRAM_HOLD_REPORT)
	@test -s $(SRAM_HOLD_REPORT) || { echo "sram hold trace: no report in $(SRAM_HOLD_REPORT).log"; exit 1; }
	@cat $(SRAM_HOLD_REPORT)

# TIMING CENSUS AT 1.0 GHZ
# Every end that misses setup at SS under the 1.0 GHz constraints, classed
# by path: on release 1.4's routed and placed databases, rebuilt in its
# worktree, and on this checkout's.  A measurement, not a check; the table
# script fails on an end that no class takes.
CENSUS_DIR := $(BUILD)/census
CENSUS_SDC := constraints/sgu_1ghz_func.sdc
CENSUS_1_4_DIR = $(RELEASE_DIR)/1.4/build/flow/f5p5

# $(1) database, $(2) extraction or none, $(3) output list, $(4) slack bound in ps
census_run = CENSUS_LAYOUT=$(1) CENSUS_SPEF=$(2) CENSUS_SDC=$(CENSUS_SDC) CENSUS_OUT=$(3) CENSUS_SLACK_MAX=$(or $(4),0) \
  $(PNR_RUN) scripts/timing_census.tcl > $(3).log 2>&1 || { tail -n 20 $(3).log; exit 1; }

.PHONY: census census-1.4 census-bad

census-1.4: release-1.4-views
	@mkdir -p $(CENSUS_DIR)
	$(call census_run,$(CENSUS_1_4_DIR)/final.odb,$(CENSUS_1_4_DIR)/final.spef,$(CENSUS_DIR)/release_1_4_routed.tsv)
	$(call census_run,$(CENSUS_1_4_DIR)/place.odb,none,$(CENSUS_DIR)/release_1_4_placed.tsv)
	python3 scripts/census_table.py $(CENSUS_DIR)/release_1_4_routed.tsv "Release 1.4 routed, at 1.0 GHz" > $(CENSUS_DIR)/release_1_4.rst
	python3 scripts/census_table.py $(CENSUS_DIR)/release_1_4_placed.tsv "Release 1.4 placed, at 1.0 GHz" >> $(CENSUS_DIR)/release_1_4.rst
	@cat $(CENSUS_DIR)/release_1_4.rst $(CENSUS_DIR)/release_1_4_routed.tsv.ports

# On this checkout's layout the census also lists the ends within
# CENSUS_NEAR ps of a miss, so that the classes closest to the clock show.
CENSUS_NEAR ?= 100

census: $(RUN_DIR)/final.odb
	@mkdir -p $(CENSUS_DIR)
	$(call census_run,$(RUN_DIR)/final.odb,$(RUN_DIR)/final.spef,$(CENSUS_DIR)/$(SIGNOFF_NAME)_routed.tsv,$(CENSUS_NEAR))
	$(call census_run,$(RUN_DIR)/place.odb,none,$(CENSUS_DIR)/$(SIGNOFF_NAME)_placed.tsv,$(CENSUS_NEAR))
	python3 scripts/census_table.py $(CENSUS_DIR)/$(SIGNOFF_NAME)_routed.tsv "This layout routed, ends under +$(CENSUS_NEAR) ps at 1.0 GHz" > $(CENSUS_DIR)/$(SIGNOFF_NAME).rst
	python3 scripts/census_table.py $(CENSUS_DIR)/$(SIGNOFF_NAME)_placed.tsv "This layout placed, ends under +$(CENSUS_NEAR) ps at 1.0 GHz" >> $(CENSUS_DIR)/$(SIGNOFF_NAME).rst
	@cat $(CENSUS_DIR)/$(SIGNOFF_NAME).rst $(CENSUS_DIR)/$(SIGNOFF_NAME)_routed.tsv.ports

# An end in no class, and a line whose slack is not a number, must each stop the table.
census-bad:
	! python3 scripts/census_table.py tests/cases/census_unclassed.tsv "bad" > /dev/null 2> $(CENSUS_DIR).unclassed.log
	grep -q "in no class" $(CENSUS_DIR).unclassed.log
	! python3 scripts/census_table.py tests/cases/census_unparsed.tsv "bad" > /dev/null 2> $(CENSUS_DIR).unparsed.log
	grep -q "unparsed line" $(CENSUS_DIR).unparsed.log
	@echo "census: both bad lists refused"

# POWER CENSUS
# Instance power of a routed layout at TT, by group, by unit and by clock
# gate, on the sign-off workload activity of each grade and on an idle
# window of the routed netlist in the simulator.  The layout and sign-off
# folders default to this checkout's; a release's are given by
# POWER_LAYOUT_DIR and POWER_SIGNOFF, with the file names inside them.
POWER_LAYOUT_DIR ?= $(RUN_DIR)
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_ACTIVITY_FILE ?= activity/activity.tcl
POWER_SPEF_FILE ?= parasitics/TT.spef
POWER_CENSUS_DIR ?= $(BUILD)/power_census
IDLE_POWER_DIR ?= $(BUILD)/idle_power
POWER_RECORD ?= $(POWER_CENSUS_DIR)/power_census.rst
POWER_RECORD_TITLE ?= Power census of this layout
POWER_THREADS ?= 1
IDLE_CYCLES ?= 600

power_signoff_1ghz := sgu_1ghz
power_signoff_900mhz := sgu
power_sdc_1ghz := $(SDC_FILE)
power_sdc_900mhz := $(SDC_900MHZ_FILE)

# The simulated periods are the ones the grade's constraints set.
sdc_period = $(shell sed -n 's/^set $(1)_period //p' $(power_sdc_$(2)))

# $(1) case prefix, $(2) grade, $(3) layout database if not the given layout's
power_cells_run = CENSUS_LIBS="$(LIBS_TT) $(MACRO_LIBS)" CENSUS_DB=$(or $(3),$(POWER_LAYOUT_DIR)/final.odb) \
  CENSUS_SPEF=$(POWER_SIGNOFF)/$(power_signoff_$(2))/$(POWER_SPEF_FILE) CENSUS_SDC=$(power_sdc_$(2)) \
  CENSUS_ACTIVITY=$(1).activity.tsv CENSUS_OUT=$(1) $(PNR_RUN) scripts/power_census.tcl > $(1).log 2>&1
power_cells = { $(power_cells_run) || { grep -v STA-1212 $(1).log | tail -n 5; exit 1; }; }

# $(1) case prefix, $(2) grade, $(3) sign-off report or none
power_case = python3 scripts/power_census.py case $(1) --limits signoff/$(power_signoff_$(2)).limits.toml \
  $(if $(3),--report $(3))

# $(1) grade
power_workload = python3 scripts/power_census.py signoff-activity \
  $(POWER_SIGNOFF)/$(power_signoff_$(1))/$(POWER_ACTIVITY_FILE) $(POWER_CENSUS_DIR)/workload_$(1).activity.tsv \
  && $(call power_cells,$(POWER_CENSUS_DIR)/workload_$(1),$(1)) \
  && $(call power_case,$(POWER_CENSUS_DIR)/workload_$(1),$(1),$(POWER_SIGNOFF)/$(power_signoff_$(1))/report.json)

# $(1) grade
power_idle = $(CHECK_SIM_RUN) --top idle_tb tests/idle/idle_tb.sv $(POWER_LAYOUT_DIR)/final.v $(MACRO_MODELS) \
  -f $(CHECK_DIR)/cells/models.f +core_period_ps=$(call sdc_period,core,$(1)) +bus_period_ps=$(call sdc_period,bus,$(1)) \
  +idle_cycles=$(IDLE_CYCLES) +vcd=$(IDLE_POWER_DIR)/idle_$(1).vcd > $(IDLE_POWER_DIR)/idle_$(1).sim.log 2>&1 \
  || { tail -n 20 $(IDLE_POWER_DIR)/idle_$(1).sim.log; exit 1; }; \
  grep "IDLE" $(IDLE_POWER_DIR)/idle_$(1).sim.log \
  && python3 scripts/power_census.py dump-activity $(IDLE_POWER_DIR)/idle_$(1).vcd $(IDLE_POWER_DIR)/idle_$(1).sim.log \
    $(POWER_LAYOUT_DIR)/final.v $(IDLE_POWER_DIR)/idle_$(1).activity.tsv \
  && $(call power_cells,$(IDLE_POWER_DIR)/idle_$(1),$(1)) \
  && $(call power_case,$(IDLE_POWER_DIR)/idle_$(1),$(1))

.PHONY: power-census idle-power power-census-record power-census-bad check-idle-power

# The idle power at 1.0 GHz against the plan's estimate (doc/plan.rst,
# Power recovery), with the specification's SRAM figures.
IDLE_POWER_MAX_MW ?= 49.5

check-idle-power: idle-power
	python3 scripts/power_census.py goal $(IDLE_POWER_DIR)/idle_1ghz --max-mw $(IDLE_POWER_MAX_MW)

power-census idle-power power-census-bad: PLACE_THREADS = $(POWER_THREADS)

power-census:
	@mkdir -p $(POWER_CENSUS_DIR)
	$(call power_workload,1ghz)
	$(call power_workload,900mhz)

idle-power: $(CHECK_DIR)/cells/models.f
	@mkdir -p $(IDLE_POWER_DIR)
	@test -f $(POWER_LAYOUT_DIR)/final.v || { echo "POWER CENSUS FAIL: no netlist $(POWER_LAYOUT_DIR)/final.v"; exit 1; }
	$(call power_idle,1ghz)
	$(call power_idle,900mhz)

# The record of the four cases, with sign-off's instance tables to compare against.
power-census-record: power-census idle-power
	python3 scripts/power_census.py record --def $(POWER_LAYOUT_DIR)/final.def --title "$(POWER_RECORD_TITLE)" \
	  --workload $(POWER_CENSUS_DIR)/workload_1ghz $(POWER_CENSUS_DIR)/workload_900mhz \
	  --idle $(IDLE_POWER_DIR)/idle_1ghz $(IDLE_POWER_DIR)/idle_900mhz \
	  --signoff-instances $(POWER_SIGNOFF)/$(power_signoff_1ghz)/power/instances.tsv $(POWER_SIGNOFF)/$(power_signoff_900mhz)/power/instances.tsv \
	  $(POWER_RECORD)

# Each census script must stop on its bad input: a missing table, an
# unparsed line, an instance of no group, a register clocked from logic, a
# total off sign-off's, activity on too few pins of a dump or of the
# layout, a missing layout, and for the idle test a run without its clock
# periods and a block that takes no fill.  The small case of tests/cases
# must pass first.
POWER_BAD_DIR = $(POWER_CENSUS_DIR)/bad
power_case_copy = for part in instances sram sram_clocks coverage activity clock_gates registers; do \
  cp tests/cases/power_case.$$part.tsv $(POWER_BAD_DIR)/$(1).$$part.tsv; done

power-census-bad:
	@mkdir -p $(POWER_BAD_DIR)
	$(call power_case_copy,good)
	python3 scripts/power_census.py case $(POWER_BAD_DIR)/good --limits signoff/sgu_1ghz.limits.toml \
	  --report tests/cases/power_case_report.json > $(POWER_BAD_DIR)/good.log
	$(call power_case_copy,unclassified)
	sed -i 's/NAND2x1_ASAP7_75t_R\t-\tdispatch/MYSTERY_CELL\t-\tdispatch/' $(POWER_BAD_DIR)/unclassified.instances.tsv
	! python3 scripts/power_census.py case $(POWER_BAD_DIR)/unclassified --limits signoff/sgu_1ghz.limits.toml \
	  > $(POWER_BAD_DIR)/unclassified.log 2>&1
	grep "POWER CENSUS FAIL: unclassified instance u_dispatch._100_: master MYSTERY_CELL" $(POWER_BAD_DIR)/unclassified.log
	$(call power_case_copy,clocked)
	sed -i 's/\tport\tclk_core$$/\tlogic\t_0412_/' $(POWER_BAD_DIR)/clocked.registers.tsv
	! python3 scripts/power_census.py case $(POWER_BAD_DIR)/clocked --limits signoff/sgu_1ghz.limits.toml \
	  > $(POWER_BAD_DIR)/clocked.log 2>&1
	grep "POWER CENSUS FAIL: register u_dispatch.valid\$$_SDFF_PP0_ is clocked from logic _0412_" $(POWER_BAD_DIR)/clocked.log
	$(call power_case_copy,unparsed)
	echo "u_dispatch._101_ NAND2x1_ASAP7_75t_R" >> $(POWER_BAD_DIR)/unparsed.instances.tsv
	! python3 scripts/power_census.py case $(POWER_BAD_DIR)/unparsed --limits signoff/sgu_1ghz.limits.toml \
	  > $(POWER_BAD_DIR)/unparsed.log 2>&1
	grep "POWER CENSUS FAIL: unparsed line 14 of" $(POWER_BAD_DIR)/unparsed.log
	$(call power_case_copy,missing)
	rm $(POWER_BAD_DIR)/missing.registers.tsv
	! python3 scripts/power_census.py case $(POWER_BAD_DIR)/missing --limits signoff/sgu_1ghz.limits.toml \
	  > $(POWER_BAD_DIR)/missing.log 2>&1
	grep "POWER CENSUS FAIL: no file .*missing.registers.tsv" $(POWER_BAD_DIR)/missing.log
	sed 's/"power_mw": [0-9.]*/"power_mw": 6.5/' tests/cases/power_case_report.json > $(POWER_BAD_DIR)/report_off.json
	! python3 scripts/power_census.py case $(POWER_BAD_DIR)/good --limits signoff/sgu_1ghz.limits.toml \
	  --report $(POWER_BAD_DIR)/report_off.json > $(POWER_BAD_DIR)/report_off.log 2>&1
	grep "POWER CENSUS FAIL: .* against the sign-off's 6.500 mW" $(POWER_BAD_DIR)/report_off.log
	! python3 scripts/power_census.py goal $(POWER_BAD_DIR)/good --max-mw 0.001 > $(POWER_BAD_DIR)/goal.log 2>&1
	grep "POWER CENSUS FAIL: .* over the goal of 0.001 mW" $(POWER_BAD_DIR)/goal.log
	! python3 scripts/power_census.py signoff-activity tests/cases/power_activity_unparsed.tcl $(POWER_BAD_DIR)/unparsed.activity.tsv \
	  > $(POWER_BAD_DIR)/signoff_activity.log 2>&1
	grep "POWER CENSUS FAIL: unparsed line 2 of" $(POWER_BAD_DIR)/signoff_activity.log
	! python3 scripts/power_census.py dump-activity tests/cases/power_idle_sparse.vcd tests/cases/power_idle_sparse.log \
	  tests/cases/power_idle_sparse.v $(POWER_BAD_DIR)/sparse.activity.tsv > $(POWER_BAD_DIR)/dump.log 2>&1
	grep "POWER CENSUS FAIL: the dump gives 50.00% of the netlist pins, under 95.0%" $(POWER_BAD_DIR)/dump.log
	cp tests/cases/power_activity_sparse.tsv $(POWER_BAD_DIR)/layout_sparse.activity.tsv
	! $(call power_cells_run,$(POWER_BAD_DIR)/layout_sparse,1ghz)
	grep "POWER CENSUS FAIL: activity covers .* under 95.0%" $(POWER_BAD_DIR)/layout_sparse.log
	cp tests/cases/power_activity_sparse.tsv $(POWER_BAD_DIR)/layout_unparsed.activity.tsv
	printf 'u_dispatch._100_/A\tfast\t0.5\n' >> $(POWER_BAD_DIR)/layout_unparsed.activity.tsv
	! $(call power_cells_run,$(POWER_BAD_DIR)/layout_unparsed,1ghz)
	grep "POWER CENSUS FAIL: unparsed line 5 of" $(POWER_BAD_DIR)/layout_unparsed.log
	cp tests/cases/power_activity_sparse.tsv $(POWER_BAD_DIR)/layout_missing.activity.tsv
	! $(call power_cells_run,$(POWER_BAD_DIR)/layout_missing,1ghz,$(POWER_BAD_DIR)/no_such_layout.odb)
	grep "POWER CENSUS FAIL: no readable file .*no_such_layout.odb" $(POWER_BAD_DIR)/layout_missing.log
	! $(CHECK_SIM_RUN) --top idle_tb tests/idle/idle_tb.sv tests/cases/idle_no_fill.sv +bus_period_ps=3333 \
	  > $(POWER_BAD_DIR)/idle_period.log 2>&1
	grep "IDLE FAIL: +core_period_ps and +bus_period_ps must give both periods" $(POWER_BAD_DIR)/idle_period.log
	! $(CHECK_SIM_RUN) --top idle_tb tests/idle/idle_tb.sv tests/cases/idle_no_fill.sv +core_period_ps=1000 +bus_period_ps=3333 \
	  +idle_cycles=10 +vcd=$(POWER_BAD_DIR)/idle_no_fill.vcd > $(POWER_BAD_DIR)/idle_no_fill.log 2>&1
	grep "IDLE FAIL: 0 of 320 fill beats accepted" $(POWER_BAD_DIR)/idle_no_fill.log
	@echo "power census: every script stopped on its bad input"

# RTL AGAINST RELEASE 2.1
# Outside the files of release 2.3's two reset changes and its release
# code, every RTL file must be release 2.1's, so that the SRAM wrappers'
# proof against 2.0 and the adder's against 1.4 carry over.
RTL_BASE_COMMIT ?= $(RELEASE_2_1_COMMIT)
RTL_CHANGED_FROM_BASE ?= rtl/sgu.sv rtl/sgu_ahb_regs.sv rtl/sgu_core_cdc.sv rtl/sgu_dispatch.sv rtl/sgu_reset_sync.sv \
  rtl/sgu_skid.sv rtl/sgu_stream_in.sv

.PHONY: check-rtl-2.1 check-rtl-2.1-bad
check-rtl-2.1:
	@git diff --quiet $(RTL_BASE_COMMIT) -- rtl $(addprefix :!,$(RTL_CHANGED_FROM_BASE)) \
	  || { git diff --stat $(RTL_BASE_COMMIT) -- rtl $(addprefix :!,$(RTL_CHANGED_FROM_BASE)); \
	       echo "RTL: differs from $(RTL_BASE_COMMIT) outside $(RTL_CHANGED_FROM_BASE)"; exit 1; }
	@echo "RTL: the same as $(RTL_BASE_COMMIT) outside $(RTL_CHANGED_FROM_BASE)"

# Release 2.0's RTL has the SRAM wrappers before 2.1's clock gates, so it
# must differ.
check-rtl-2.1-bad:
	@mkdir -p $(CHECK_DIR)
	! $(MAKE) --no-print-directory check-rtl-2.1 RTL_BASE_COMMIT=$(RELEASE_2_0_COMMIT) > $(CHECK_DIR)/rtl_base_bad.log 2>&1
	grep "RTL: differs from $(RELEASE_2_0_COMMIT)" $(CHECK_DIR)/rtl_base_bad.log

# HOLD AT FF, THE FLOW AGAINST SIGN-OFF
# The flow's hold slack at FF on its own extraction against sign-off's at
# every end within HOLD_COMPARE_WITHIN ps, which sets the final stage's
# hold margin (FINAL_HOLD_MARGIN).
HOLD_COMPARE_LAYOUT ?= $(RUN_DIR)/final.odb
HOLD_COMPARE_SPEF ?= $(RUN_DIR)/final.spef
HOLD_COMPARE_SIGNOFF ?= $(BUILD)/signoff/$(HOLD_COMPARE_NAME)/timing/func/FF/sta.tsv
HOLD_COMPARE_NAME ?= sgu_1ghz
HOLD_COMPARE_WITHIN ?= 20
HOLD_COMPARE_REPORT ?= $(CHECK_DIR)/hold_compare.txt

.PHONY: hold-compare hold-compare-bad
hold-compare:
	@mkdir -p $(dir $(HOLD_COMPARE_REPORT))
	@test -s $(HOLD_COMPARE_SIGNOFF) || { echo "hold compare: no sign-off table $(HOLD_COMPARE_SIGNOFF)"; exit 1; }
	HOLD_COMPARE_LAYOUT=$(HOLD_COMPARE_LAYOUT) HOLD_COMPARE_SPEF=$(HOLD_COMPARE_SPEF) HOLD_COMPARE_SIGNOFF=$(HOLD_COMPARE_SIGNOFF) \
	  HOLD_COMPARE_WITHIN=$(HOLD_COMPARE_WITHIN) HOLD_COMPARE_REPORT=$(HOLD_COMPARE_REPORT) \
	  $(PNR_RUN) scripts/hold_compare.tcl > $(dir $(HOLD_COMPARE_REPORT))/hold_compare.log 2>&1 \
	  || { tail -n 5 $(dir $(HOLD_COMPARE_REPORT))/hold_compare.log; exit 1; }
	@cat $(HOLD_COMPARE_REPORT)

# A sign-off table with a hold line that does not parse, and one that names
# an end the layout lacks, must each stop the comparison.
hold-compare-bad:
	@mkdir -p $(CHECK_DIR)
	! $(MAKE) --no-print-directory hold-compare HOLD_COMPARE_SIGNOFF=tests/cases/hold_compare_unparsed.tsv \
	  HOLD_COMPARE_REPORT=$(CHECK_DIR)/hold_compare_unparsed.txt > $(CHECK_DIR)/hold_compare_unparsed.log 2>&1
	grep "hold compare: unparsed line 2 of" $(CHECK_DIR)/hold_compare_unparsed.log
	! $(MAKE) --no-print-directory hold-compare HOLD_COMPARE_SIGNOFF=tests/cases/hold_compare_unknown_end.tsv \
	  HOLD_COMPARE_REPORT=$(CHECK_DIR)/hold_compare_unknown.txt > $(CHECK_DIR)/hold_compare_unknown.log 2>&1
	grep "hold compare: sign-off's end u_nowhere.flop/D is not in the layout" $(CHECK_DIR)/hold_compare_unknown.log
