include flow/settings.mk

FLOW_DIR := $(BUILD)/flow
SETUP_DIR := $(FLOW_DIR)/setup
RUN_DIR := $(FLOW_DIR)/f$(FEATURE_BANKS)p$(PSUM_BANKS)
SYNTH_DIR := $(RUN_DIR)/synth
STAMP_DIR := $(RUN_DIR)/stamps
COMMON_STAMP_DIR := $(FLOW_DIR)/stamps
LOG_DIR := $(RUN_DIR)/logs
REPORT_DIR := $(RUN_DIR)/reports
DONT_USE_FILE := $(SETUP_DIR)/dont_use.txt
SYNTH_NETLIST := $(SYNTH_DIR)/netlist.v
SYNTH_PARAMETERS := FEATURE_BANKS=$(FEATURE_BANKS) PSUM_BANKS=$(PSUM_BANKS)
SYNTH_BOXES ?=
PLACE_THREADS ?= $(THREADS)

export BUILD FEATURE_BANKS PSUM_BANKS THREADS RUN_DIR SETUP_DIR SYNTH_DIR REPORT_DIR
export PLATFORM_DIR TECH_LEF SC_LEFS SC_GDS MACRO_LEFS MACRO_LIBS RC_FILE RCX_RULES TRACKS_FILE KLAYOUT_TECH
export LIBS_SS LIBS_FF LIBS_TT SYNTH_LIBS FLOP_VT DONT_USE_FILE
export SYNTH_TOP RTL_FILELIST SDC_FILE SDC_SHIFT_FILE SDC_DIR SYNTH_PARAMETERS SYNTH_BOXES CLOCK_GATE_CELL SYNTH_NETLIST
export CORE_SITES CORE_ROWS CORE_MARGIN SITE FEATURE_MACRO PSUM_MACRO MACRO_PIN_CHANNEL MACRO_PAIR_GAP
export MACRO_HALO MACRO_EAST_INSET SOUTH_PINS_FILE WEST_PINS_FILE SOUTH_PIN_LAYER WEST_PIN_LAYER TAP_CELL TAP_DISTANCE
export PDN_RAIL_PITCH SCAN_CORE_CHAINS SCAN_MAX_FLOPS SCAN_ENABLE SCAN_BUFFER SCAN_ENABLE_FANOUT
export PORT_BUFFER PLACE_DENSITY PLACE_SEED SPARE_PITCH SPARE_DENSE_REGIONS SPARE_FINE_PITCH SPARE_FINE_REGIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER CLOCK_WIRE_LAYER
export MACROS MACRO_CLOCK_PINS RECOVER_POWER_PERCENT RECOVER_POWER_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN FINAL_HOLD_MARGIN PORT_REGISTERS PORT_CLOCK_BUFFER PORT_CLOCK_FANOUT PORT_CLOCK_LEAD PORT_CLOCK_SIZES PORT_CLOCK_DELAY_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER ROUTE_LAYER_ADJUSTMENT FILL_CELLS
export TOOL_HOOKS

# CONTENT STAMPS
# A stage runs again when the content of what it reads changes, not its
# date: each stamp holds a hash of the stage's input files and settings,
# and is rewritten only when that hash changes.
.PHONY: FORCE
FORCE:

$(STAMP_DIR) $(LOG_DIR) $(SETUP_DIR) $(COMMON_STAMP_DIR):
	mkdir -p $@

# $(1) stamp name, $(2) input files, $(3) setting names, $(4) folder of the
# stamp when it is not the run's own
define content_stamp
$(or $(4),$(STAMP_DIR))/$(1).hash: FORCE $(2) | $(or $(4),$(STAMP_DIR))
	@{ sha256sum $(2) | cut -c1-64; $(foreach name,$(3),echo '$(name)=$($(name))';) echo '$(TOOL_VERSIONS)'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

KIT_FILES := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) $(sort $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)) $(RC_FILE) $(TRACKS_FILE)
$(eval $(call content_stamp,kit,$(KIT_FILES),,$(COMMON_STAMP_DIR)))

# Runs one layout stage; the log stays under the run folder.
define run_layout
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "layout: $(1) (log $(LOG_DIR)/$(1).log)"
	@$(PNR_RUN) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; echo "layout: $(1) failed"; exit 1; }
endef

LAYOUT_COMMON := flow/common.tcl flow/scan_timing.tcl $(wildcard constraints/*.sdc) $(wildcard $(SDC_DIR)/sdc.tcl) $(wildcard $(TOOL_HOOKS)/*.tcl) $(DONT_USE_FILE) $(SDC_FILE) $(COMMON_STAMP_DIR)/kit.hash
LAYOUT_SETTINGS := FEATURE_BANKS PSUM_BANKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER CLOCK_WIRE_LAYER FLOP_VT

# SETUP
$(eval $(call content_stamp,setup,flow/setup.tcl $(COMMON_STAMP_DIR)/kit.hash,FLOP_VT,$(COMMON_STAMP_DIR)))
$(DONT_USE_FILE): $(COMMON_STAMP_DIR)/setup.hash | $(SETUP_DIR)
	@tclsh flow/setup.tcl $(SETUP_DIR) $(FLOP_VT) $(sort $(LIBS_SS) $(LIBS_FF) $(LIBS_TT)) -- $(SC_LEFS)

# SYNTHESIS
RTL_FILES = $(shell test -f $(RTL_FILELIST) && grep -v -e '^\s*$$' -e '^\s*//' -e '^\s*\#' -e '^\s*[-+]' $(RTL_FILELIST))
$(eval $(call content_stamp,synth,$(RTL_FILELIST) $(RTL_FILES) $(SYNTH_SCRIPT_FILES) $(SDC_FILE) $(wildcard constraints/*.sdc) $(wildcard $(SDC_DIR)/sdc.tcl) $(DONT_USE_FILE) $(COMMON_STAMP_DIR)/kit.hash,SYNTH_PARAMETERS SYNTH_BOXES CLOCK_GATE_CELL SYNTH_LIBS))
$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	@mkdir -p $(LOG_DIR) $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_PARAMETERS) (log $(LOG_DIR)/synth.log)"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@$(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/synth.log; echo "synthesis failed"; exit 1; }
	tclsh flow/unit_counts.tcl $(SYNTH_DIR)/hier.v $(SYNTH_TOP) > $(SYNTH_DIR)/unit_counts.txt

# FLOORPLAN, SCAN, PLACEMENT
# One saved database a stage; each reads the one before.
$(eval $(call content_stamp,floorplan,$(LAYOUT_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_ports.tcl $(SOUTH_PINS_FILE) $(WEST_PINS_FILE) $(SYNTH_NETLIST),$(LAYOUT_SETTINGS) CORE_SITES CORE_ROWS CORE_MARGIN MACRO_PIN_CHANNEL MACRO_PAIR_GAP MACRO_HALO MACRO_EAST_INSET SOUTH_PIN_LAYER WEST_PIN_LAYER TAP_CELL TAP_DISTANCE PDN_RAIL_PITCH))
$(RUN_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.hash
	$(call run_layout,floorplan)

$(eval $(call content_stamp,scan,$(LAYOUT_COMMON) flow/scan.tcl $(RUN_DIR)/floorplan.odb,$(LAYOUT_SETTINGS) SCAN_ENABLE SCAN_BUFFER SCAN_ENABLE_FANOUT))
$(RUN_DIR)/scan.odb: $(STAMP_DIR)/scan.hash
	$(call run_layout,scan)

$(eval $(call content_stamp,stitch,$(LAYOUT_COMMON) flow/stitch.tcl flow/chains.tcl $(RUN_DIR)/scan.odb,$(LAYOUT_SETTINGS) PLACE_DENSITY PLACE_SEED SCAN_CORE_CHAINS SCAN_MAX_FLOPS))
$(RUN_DIR)/stitch.odb: $(STAMP_DIR)/stitch.hash
	$(call run_layout,stitch)

$(eval $(call content_stamp,place,$(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl flow/spare_kinds.tcl $(RUN_DIR)/stitch.odb,$(LAYOUT_SETTINGS) PORT_BUFFER PLACE_DENSITY PLACE_SEED SETUP_SLACK_MARGIN SPARE_PITCH SPARE_DENSE_REGIONS SPARE_FINE_PITCH SPARE_FINE_REGIONS))
$(RUN_DIR)/place.odb: $(STAMP_DIR)/place.hash
	$(call run_layout,place)

# PICTURE, CHECKS AND EQUIVALENCE OF THE PLACED DESIGN
$(RUN_DIR)/place.png: $(RUN_DIR)/place.odb
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RUN_DIR)/place.def PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }

$(RUN_DIR)/place.checked: $(RUN_DIR)/place.odb flow/check_placed.tcl
	@$(foreach mode,func shift,CHECK_MODE=$(mode) $(PNR_RUN) flow/check_placed.tcl > $(LOG_DIR)/check_placed_$(mode).log 2>&1 \
	  || { grep "check:" $(LOG_DIR)/check_placed_$(mode).log; exit 1; };)
	@grep -h "check:" $(LOG_DIR)/check_placed_func.log $(LOG_DIR)/check_placed_shift.log
	@touch $@

$(RUN_DIR)/equiv/passed: $(RUN_DIR)/place.odb $(EQUIV_SCRIPT_FILES)
	@echo "equivalence: placed netlist against the RTL (log $(LOG_DIR)/equiv.log)"
	@$(EQUIV_RUN) > $(LOG_DIR)/equiv.log 2>&1 || { tail -n 30 $(LOG_DIR)/equiv.log; echo "equivalence failed"; exit 1; }
	@touch $@

# TARGETS
.PHONY: setup synth floorplan scan stitch place picture check-placed
.PHONY: equiv early ci-flow synth-counts south-pins west-pins check-south-pins flow-clean
setup: $(DONT_USE_FILE)
synth: $(SYNTH_NETLIST)
floorplan: $(RUN_DIR)/floorplan.odb
scan: $(RUN_DIR)/scan.odb
stitch: $(RUN_DIR)/stitch.odb
place: $(RUN_DIR)/place.odb
picture: $(RUN_DIR)/place.png
check-placed: $(RUN_DIR)/place.checked
equiv: $(RUN_DIR)/equiv/passed

# sign-off's early check on the placed DEF, at each grade the layout serves
EARLY_CONFIGS := $(SIGNOFF_NAME) $(if $(SDC_900MHZ_FILE),sgu_1ghz)
early: $(RUN_DIR)/place.odb
	$(foreach config,$(EARLY_CONFIGS),signoff run signoff/$(config).toml --early $(RUN_DIR)/place.def &&) true

ci-flow: check-south-pins check-placed equiv early

south-pins:
	tclsh flow/south_pins.tcl doc/interface.rst $(SOUTH_PINS_FILE)

# The west pins where release 1.0 placed them, from its final DEF.
west-pins: release-1.0-def
	tclsh flow/west_pins.tcl $(RELEASE_1_0_DEF) $(WEST_PINS_FILE)

check-south-pins:
	@mkdir -p $(FLOW_DIR)
	@tclsh flow/south_pins.tcl doc/interface.rst $(FLOW_DIR)/sgu_south.pins > /dev/null
	@cmp $(FLOW_DIR)/sgu_south.pins $(SOUTH_PINS_FILE) \
	  || { echo "$(SOUTH_PINS_FILE) differs from the port table: run make south-pins"; exit 1; }

# Cell and flop counts at five, six and seven banks of each kind.
synth-counts:
	$(foreach banks,5 6 7,$(MAKE) synth FEATURE_BANKS=$(banks) PSUM_BANKS=$(banks) &&) true
	tclsh flow/count_table.tcl runs/synth_counts.rst $(foreach banks,5 6 7,$(FLOW_DIR)/f$(banks)p$(banks)/synth)

flow-clean:
	rm -rf $(RUN_DIR)
