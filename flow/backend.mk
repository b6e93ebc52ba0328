# ECO SETTINGS
# Edit scripts of an ECO round.
ECO_EDITS ?= $(sort $(wildcard eco/*.tcl))
export ECO_EDITS

# GDS SETTINGS
# The SRAMs have LEF views only and stream as empty cells.
empty :=
space := $(empty) $(empty)
GDS_ALLOW_EMPTY ?= $(subst $(space),|,$(strip $(MACROS)))
LAYOUT_PICTURE := runs/$(SIGNOFF_NAME)_layout.png

# One session a view: the abstract, the netlists, the constraints of each
# mode, then the timing model and SPEF of each corner.
VIEWS := abstract netlist func shift ss ff tt $(if $(SDC_900MHZ_FILE),func_900mhz)
VIEW_DIR := $(RUN_DIR)/views

BACKEND_COMMON := $(LAYOUT_COMMON) flow/backend.tcl

# CLOCK TREE
$(eval $(call content_stamp,cts,$(BACKEND_COMMON) flow/cts.tcl flow/chains.tcl $(RUN_DIR)/place.odb,$(LAYOUT_SETTINGS) MACRO_CLOCK_PINS CTS_BUFFERS CTS_ROOT_BUFFER SCAN_ENABLE SCAN_ENABLE_FANOUT SCAN_CORE_CHAINS SCAN_MAX_FLOPS PORT_REGISTERS PORT_CLOCK_BUFFER PORT_CLOCK_FANOUT PORT_CLOCK_LEAD SETUP_SLACK_MARGIN))
$(RUN_DIR)/cts.odb: $(STAMP_DIR)/cts.hash
	$(call run_layout,cts)

# ROUTING
$(eval $(call content_stamp,route,$(BACKEND_COMMON) flow/route.tcl flow/port_clock.tcl $(RUN_DIR)/cts.odb,$(LAYOUT_SETTINGS) ROUTE_LAYER_ADJUSTMENT FILL_CELLS SETUP_SLACK_MARGIN RECOVER_POWER_PERCENT RECOVER_POWER_MARGIN HOLD_SLACK_MARGIN PORT_CLOCK_LEAD PORT_CLOCK_SIZES PORT_CLOCK_DELAY_BUFFER))
$(RUN_DIR)/route.odb: $(STAMP_DIR)/route.hash
	$(call run_layout,route)

# The routing stage writes its extraction beside the database.
$(RUN_DIR)/route.spef: $(RUN_DIR)/route.odb
	@test -s $@

# ECO
# The final database, DEF and netlist; with nothing to fix they are the
# routed design as it stands.
$(eval $(call content_stamp,eco,$(BACKEND_COMMON) flow/eco.tcl $(ECO_EDITS) $(RUN_DIR)/route.odb $(RUN_DIR)/route.spef,$(LAYOUT_SETTINGS) FILL_CELLS SETUP_SLACK_MARGIN FINAL_HOLD_MARGIN ECO_EDITS))
$(RUN_DIR)/final.odb: $(STAMP_DIR)/eco.hash
	$(call run_layout,eco)

# GDS
$(eval $(call content_stamp,gds,flow/gds_merge.py $(RUN_DIR)/final.odb $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SC_GDS),GDS_ALLOW_EMPTY))
$(RUN_DIR)/$(SYNTH_TOP).gds: $(STAMP_DIR)/gds.hash
	@mkdir -p $(LOG_DIR)
	@echo "gds: stream (log $(LOG_DIR)/gds.log)"
	@klayout -zz -rd def_file=$(RUN_DIR)/final.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd cells="$(SC_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd top=$(SYNTH_TOP) -rd out=$@.partial \
	  -r flow/gds_merge.py > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/gds.log; echo "gds failed"; exit 1; }
	@mv $@.partial $@

$(LAYOUT_PICTURE): $(RUN_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(LOG_DIR)
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RUN_DIR)/final.def PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/layout_picture.log; exit 1; }

# HAND-OFF VIEWS
# The manifest is written last and stands for the whole set.
VIEW_WORK := $(RUN_DIR)/views_work
VIEWS_RUN ?= $(notdir $(RUN_DIR))
VIEW_FILES := $(addprefix $(SYNTH_TOP),.gds .lef .v _physical.v _func.sdc _shift.sdc $(if $(SDC_900MHZ_FILE),_func_900mhz.sdc) \
  $(foreach corner,ss ff tt,_$(corner).lib _$(corner).spef) _south.pins _south_routed.pins _cell_audit.txt _scan_chains.txt)
export VIEW_DIR VIEW_WORK SDC_900MHZ_FILE

$(RUN_DIR)/final.def: $(RUN_DIR)/final.odb
	@test -s $@

$(RUN_DIR)/scan_chains.txt: $(RUN_DIR)/cts.odb
	@test -s $@

$(SETUP_DIR)/approved.txt: $(DONT_USE_FILE)
	@test -s $@

$(eval $(call content_stamp,views,$(LAYOUT_COMMON) flow/views.tcl flow/abstract_check.tcl flow/pin_order.tcl flow/manifest.tcl scripts/cell_audit.tcl scripts/spare_use.tcl scripts/read_layout.tcl $(SOUTH_PINS_FILE) $(SETUP_DIR)/approved.txt $(RUN_DIR)/scan_chains.txt $(RUN_DIR)/final.odb $(RUN_DIR)/final.def $(RUN_DIR)/$(SYNTH_TOP).gds,$(LAYOUT_SETTINGS) VIEWS))
$(VIEW_DIR)/MANIFEST: $(STAMP_DIR)/views.hash
	@rm -rf $(VIEW_DIR) $(VIEW_WORK)
	@mkdir -p $(VIEW_DIR) $(VIEW_WORK) $(LOG_DIR)
	@for view in $(VIEWS); do \
	  echo "layout: views $$view (log $(LOG_DIR)/views_$$view.log)"; \
	  VIEW=$$view $(PNR_RUN) flow/views.tcl > $(LOG_DIR)/views_$$view.log 2>&1 \
	    || { tail -n 30 $(LOG_DIR)/views_$$view.log; echo "layout: views $$view failed"; exit 1; }; \
	done
	@ABSTRACT_LEF=$(VIEW_DIR)/$(SYNTH_TOP).lef $(PNR_RUN) flow/abstract_check.tcl > $(LOG_DIR)/views_abstract_check.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/views_abstract_check.log; exit 1; }
	@grep "^abstract:\|^ABSTRACT" $(LOG_DIR)/views_abstract_check.log
	@cp $(SOUTH_PINS_FILE) $(VIEW_DIR)/$(SYNTH_TOP)_south.pins
	@cp $(RUN_DIR)/scan_chains.txt $(VIEW_DIR)/$(SYNTH_TOP)_scan_chains.txt
	@PIN_ORDER_LAYOUT=$(RUN_DIR)/final.odb PIN_ORDER_OUT=$(VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins \
	  $(PNR_RUN) flow/pin_order.tcl > $(LOG_DIR)/views_pin_order.log 2>&1 \
	  || { tail -n 15 $(LOG_DIR)/views_pin_order.log; exit 1; }
	@grep "^PIN ORDER" $(LOG_DIR)/views_pin_order.log
	@DEF=$(RUN_DIR)/final.def APPROVED=$(SETUP_DIR)/approved.txt REPORT=$(VIEW_DIR)/$(SYNTH_TOP)_cell_audit.txt \
	  $(CHECK_LAYOUT_RUN) scripts/cell_audit.tcl > $(LOG_DIR)/views_cell_audit.log 2>&1 \
	  || { tail -n 5 $(LOG_DIR)/views_cell_audit.log; exit 1; }
	@tail -n 2 $(LOG_DIR)/views_cell_audit.log
	@cp $(RUN_DIR)/$(SYNTH_TOP).gds $(VIEW_DIR)/
	@tclsh flow/manifest.tcl $(VIEW_DIR) $(VIEWS_RUN) $(VIEW_FILES)

# VIEW CHECKS
# The abstract read back alone, and the south pins of a routed database or
# DEF against the committed order.
ABSTRACT_LEF ?= $(VIEW_DIR)/$(SYNTH_TOP).lef
PIN_ORDER_LAYOUT ?= $(RUN_DIR)/final.odb
PIN_ORDER_OUT ?= $(basename $(PIN_ORDER_LAYOUT))_south.pins

check-abstract:
	ABSTRACT_LEF=$(ABSTRACT_LEF) $(PNR_RUN) flow/abstract_check.tcl

check-pin-order:
	PIN_ORDER_LAYOUT=$(PIN_ORDER_LAYOUT) PIN_ORDER_OUT=$(PIN_ORDER_OUT) $(PNR_RUN) flow/pin_order.tcl

.PHONY: check-abstract check-pin-order
.PHONY: cts route eco gds views layout-picture
cts: $(RUN_DIR)/cts.odb
route: $(RUN_DIR)/route.odb
eco: $(RUN_DIR)/final.odb
gds: $(RUN_DIR)/$(SYNTH_TOP).gds
views: $(VIEW_DIR)/MANIFEST
layout-picture: $(LAYOUT_PICTURE)

# UNIT PICTURE
# Placed cells coloured by unit.  The picture tool's highlight groups have
# too few colours for the units, so its Tcl writes the cell boxes by unit
# and klayout draws them.  Another run's layout is drawn by giving its DEF
# in UNIT_PICTURE_DEF; the boxes and the log stay under the build.
UNIT_PICTURE := runs/$(SIGNOFF_NAME)_units.png
UNIT_PICTURE_DEF ?= $(RUN_DIR)/final.def
UNIT_PICTURE_DIR := $(BUILD)/pictures

$(UNIT_PICTURE): $(UNIT_PICTURE_DEF) flow/unit_picture.tcl flow/units.tcl flow/unit_picture.py
	@mkdir -p $(UNIT_PICTURE_DIR)
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(UNIT_PICTURE_DEF) PICTURE_BOXES=$(UNIT_PICTURE_DIR)/unit_boxes.tsv \
	  openroad -no_init -no_splash -exit flow/unit_picture.tcl > $(UNIT_PICTURE_DIR)/unit_picture.log 2>&1 \
	  || { tail -n 20 $(UNIT_PICTURE_DIR)/unit_picture.log; exit 1; }
	@$(or $(PYTHON_EXE),python3) flow/unit_picture.py $(UNIT_PICTURE_DIR)/unit_boxes.tsv $@.partial.png
	@mv $@.partial.png $@

.PHONY: unit-picture
unit-picture: $(UNIT_PICTURE)

# SPARE PICTURE
# The final layout with the spare groups marked and the reach of each,
# drawn the same way as the unit picture.
SPARE_PICTURE := runs/$(SIGNOFF_NAME)_spares.png
SPARE_PICTURE_DEF ?= $(RUN_DIR)/final.def

$(SPARE_PICTURE): $(SPARE_PICTURE_DEF) flow/spare_picture.tcl flow/spare_kinds.tcl flow/spare_picture.py
	@mkdir -p $(UNIT_PICTURE_DIR)
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_PICTURE_DEF) PICTURE_BOXES=$(UNIT_PICTURE_DIR)/spare_boxes.tsv \
	  openroad -no_init -no_splash -exit flow/spare_picture.tcl > $(UNIT_PICTURE_DIR)/spare_picture.log 2>&1 \
	  || { tail -n 20 $(UNIT_PICTURE_DIR)/spare_picture.log; exit 1; }
	@$(or $(PYTHON_EXE),python3) flow/spare_picture.py $(UNIT_PICTURE_DIR)/spare_boxes.tsv $@.partial.png
	@mv $@.partial.png $@

.PHONY: spare-picture
spare-picture: $(SPARE_PICTURE)

# WORST PATHS
# The functional setup paths at SS, one an endpoint, on the final
# database and the SPEF given (sign-off's own, when it has run).
WORST_LAYOUT ?= $(RUN_DIR)/final.odb
WORST_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
WORST_COUNT ?= 20
WORST_REPORT ?= $(REPORT_DIR)/worst_setup.paths

.PHONY: worst-paths
worst-paths:
	@test -s $(WORST_LAYOUT) && test -s $(WORST_SPEF) || { echo "worst paths: no $(WORST_LAYOUT) or $(WORST_SPEF)"; exit 1; }
	@mkdir -p $(dir $(WORST_REPORT))
	WORST_LAYOUT=$(WORST_LAYOUT) WORST_SPEF=$(WORST_SPEF) WORST_COUNT=$(WORST_COUNT) WORST_REPORT=$(WORST_REPORT) \
	  $(PNR_RUN) flow/worst_paths.tcl > $(dir $(WORST_REPORT))/worst_paths.log 2>&1 \
	  || { tail -n 20 $(dir $(WORST_REPORT))/worst_paths.log; exit 1; }
	@grep -c "slack (" $(WORST_REPORT)

# CLOCK ARRIVALS
# The spread of the clk_core registers' clock arrivals at SS, with and
# without the input skid registers.
CLOCK_REPORT_LAYOUT ?= $(RUN_DIR)/final.odb
CLOCK_REPORT_SPEF ?= $(RUN_DIR)/final.spef
CLOCK_REPORT ?= $(REPORT_DIR)/clock_arrivals.txt

.PHONY: clock-report
clock-report: $(CLOCK_REPORT_LAYOUT)
	@mkdir -p $(dir $(CLOCK_REPORT))
	@CLOCK_REPORT_LAYOUT=$(CLOCK_REPORT_LAYOUT) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) CLOCK_REPORT=$(CLOCK_REPORT) \
	  $(PNR_RUN) flow/clock_report.tcl > $(LOG_DIR)/clock_report.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/clock_report.log; exit 1; }
	@cat $(CLOCK_REPORT)

# CLOCK TREE COMPARISON
# Release 1.4's clock trees against this layout's, at the clock tree stage
# and on the final database, each timed at 900 MHz at TT.  TREE_ACTIVITY,
# the activity of a sign-off run's testbench, prices the clock gates on the
# workload.  Without it they take the default activity.
TREE_DIR ?= $(BUILD)/tree_compare
TREE_BASE_DIR ?= $(BUILD)/releases/1.4/build/flow/f5p5
TREE_NEW_DIR ?= $(RUN_DIR)
TREE_BASE_SPEF ?= $(TREE_BASE_DIR)/final.spef
TREE_NEW_SPEF ?= $(TREE_NEW_DIR)/final.spef
TREE_BASE_LABEL ?= 1.4
TREE_NEW_LABEL ?= new
TREE_SDC ?= $(or $(SDC_900MHZ_FILE),$(SDC_FILE))
TREE_CLOCKS ?= clk_core hclk
TREE_ACTIVITY ?= $(wildcard $(BUILD)/signoff/$(SIGNOFF_NAME)/activity/activity.tcl)
TREE_BAD_LAYOUT ?= $(TREE_BASE_DIR)/place.odb
TREE_REPORTS := base_cts base_final new_cts new_final

# $(1) report, $(2) database, $(3) SPEF, or nothing for placement estimates
define tree_report
	@rm -f $(TREE_DIR)/$(1).txt $(TREE_DIR)/$(1).txt.cells $(TREE_DIR)/$(1).txt.figures
	@echo "tree: $(2) (log $(TREE_DIR)/$(1).log)"
	@TREE_LAYOUT=$(2) TREE_SPEF=$(3) TREE_SDC=$(TREE_SDC) TREE_CLOCKS="$(TREE_CLOCKS)" TREE_ACTIVITY=$(TREE_ACTIVITY) \
	  TREE_REPORT=$(TREE_DIR)/$(1).txt $(PNR_RUN) flow/tree_compare.tcl > $(TREE_DIR)/$(1).log 2>&1 \
	  || { tail -n 5 $(TREE_DIR)/$(1).log; echo "tree: $(1) failed"; exit 1; }

endef

.PHONY: tree-compare tree-compare-bad
tree-compare:
	@mkdir -p $(TREE_DIR)
	$(call tree_report,base_cts,$(TREE_BASE_DIR)/cts.odb,)
	$(call tree_report,base_final,$(TREE_BASE_DIR)/final.odb,$(TREE_BASE_SPEF))
	$(call tree_report,new_cts,$(TREE_NEW_DIR)/cts.odb,)
	$(call tree_report,new_final,$(TREE_NEW_DIR)/final.odb,$(TREE_NEW_SPEF))
	@awk -v labels="$(TREE_BASE_LABEL)_cts $(TREE_BASE_LABEL)_final $(TREE_NEW_LABEL)_cts $(TREE_NEW_LABEL)_final" \
	  'FNR == 1 { column++ } !($$1 in seen) { seen[$$1] = 1; order[++rows] = $$1 } { value[$$1, column] = $$2 } \
	  END { split(labels, head, " "); printf "%-48s %12s %12s %12s %12s\n", "figure", head[1], head[2], head[3], head[4]; \
	    for (row = 1; row <= rows; row++) { key = order[row]; printf "%-48s", key; \
	      for (column = 1; column <= 4; column++) printf " %12s", ((key, column) in value) ? value[key, column] : "-"; printf "\n" } }' \
	  $(foreach report,$(TREE_REPORTS),$(TREE_DIR)/$(report).txt.figures) > $(TREE_DIR)/figures.txt
	@grep -E "^(figure|design|clk_core|hclk)\.?[a-z_]* " $(TREE_DIR)/figures.txt
	@echo "tree: reports in $(TREE_DIR), side by side in $(TREE_DIR)/figures.txt"

# A clock that the constraints lack, and a database without a clock tree
# (the placed one), must each stop the comparison with its own message.
tree-compare-bad:
	@mkdir -p $(TREE_DIR)
	@! TREE_LAYOUT=$(TREE_NEW_DIR)/cts.odb TREE_SDC=$(TREE_SDC) TREE_CLOCKS="clk_core clk_fast" \
	  TREE_REPORT=$(TREE_DIR)/bad_clock.txt $(PNR_RUN) flow/tree_compare.tcl > $(TREE_DIR)/bad_clock.log 2>&1
	@grep "tree: no clock clk_fast" $(TREE_DIR)/bad_clock.log
	@! TREE_LAYOUT=$(TREE_BAD_LAYOUT) TREE_SDC=$(TREE_SDC) TREE_CLOCKS="$(TREE_CLOCKS)" \
	  TREE_REPORT=$(TREE_DIR)/bad_layout.txt $(PNR_RUN) flow/tree_compare.tcl > $(TREE_DIR)/bad_layout.log 2>&1
	@grep "there is no clock tree" $(TREE_DIR)/bad_layout.log
	@for name in bad_clock bad_layout; do \
	  for file in $(TREE_DIR)/$$name.txt $(TREE_DIR)/$$name.txt.partial $(TREE_DIR)/$$name.txt.figures; do \
	    test ! -e $$file || { echo "tree compare: $$file left by a refused run"; exit 1; }; \
	  done; \
	done
	@echo "tree compare: both bad inputs refused"

# SRAM CLOCKS
# Each macro's clock arrival at SS and FF against its launching registers,
# with setup through it at SS and hold into it at FF, on sign-off's
# extraction of the given layout.
MACRO_REPORT_LAYOUT ?= $(RUN_DIR)/final.odb
MACRO_REPORT_SS_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
MACRO_REPORT_FF_SPEF ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics/FF.spef
MACRO_REPORT ?= $(REPORT_DIR)/macro_clocks.txt

.PHONY: macro-clocks
macro-clocks:
	@mkdir -p $(dir $(MACRO_REPORT))
	@MACRO_REPORT_LAYOUT=$(MACRO_REPORT_LAYOUT) MACRO_REPORT_SS_SPEF=$(MACRO_REPORT_SS_SPEF) \
	  MACRO_REPORT_FF_SPEF=$(MACRO_REPORT_FF_SPEF) MACRO_REPORT=$(MACRO_REPORT) \
	  $(PNR_RUN) flow/macro_clocks.tcl > $(dir $(MACRO_REPORT))/macro_clocks.log 2>&1 \
	  || { tail -n 5 $(dir $(MACRO_REPORT))/macro_clocks.log; exit 1; }
	@cat $(MACRO_REPORT)

# Without a clock in the constraints no macro pin has an arrival, and the
# report must stop.
.PHONY: macro-clocks-bad
macro-clocks-bad:
	@mkdir -p $(dir $(MACRO_REPORT))
	@! MACRO_REPORT_LAYOUT=$(MACRO_REPORT_LAYOUT) MACRO_REPORT_SS_SPEF=$(MACRO_REPORT_SS_SPEF) \
	  MACRO_REPORT_FF_SPEF=$(MACRO_REPORT_FF_SPEF) MACRO_REPORT=$(MACRO_REPORT).bad SDC_FILE=tests/cases/macro_clocks_no_clock.sdc \
	  $(PNR_RUN) flow/macro_clocks.tcl > $(dir $(MACRO_REPORT))/macro_clocks_bad.log 2>&1
	@grep "no rising arrival" $(dir $(MACRO_REPORT))/macro_clocks_bad.log
	@test ! -e $(MACRO_REPORT).bad || { echo "macro clocks: a report was written without clocks"; exit 1; }
	@echo "macro clocks: the constraints without a clock are refused"
