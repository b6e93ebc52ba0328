# METAL-ONLY ECO OF RELEASE 2.2
# The patches in eco/ go onto a copy of the sources, which is synthesized
# with the project's own synthesis rule for the bench and the equivalence
# check.  The scripts in flow/eco/ take the released 2.1 layout of each die
# to the patched function by rewiring its spare cells, with no cell added,
# removed or moved.  The derivative runs the same scripts with
# FEATURE_BANKS=6 PSUM_BANKS=6.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RUN_DIR := $(ECO_BUILD)/flow/f$(FEATURE_BANKS)p$(PSUM_BANKS)
ECO_STAMP_DIR := $(ECO_RUN_DIR)/stamps
ECO_LOG_DIR := $(ECO_RUN_DIR)/logs
ECO_REPORT_DIR := $(ECO_RUN_DIR)/reports
ECO_FILELIST := $(ECO_SRC)/sgu.f
ECO_DESIGNS := design.json design_1ghz.json design_f6p6.json
ECO_SYNTH_NETLIST := $(ECO_RUN_DIR)/synth/netlist.v

$(ECO_STAMP_DIR) $(ECO_SRC):
	mkdir -p $@

# RELEASED LAYOUT
# Every stage starts from the 2.1 layout that this checkout rebuilds.  Its
# final DEF must be the released one, byte for byte, or nothing runs.
ECO_BASE_DEF_SHA256_f5p5 := 38061d0154d1302e31e7b57102a5df428d7f0207f8da330da6dc81277ec67a09
ECO_BASE_DEF_SHA256_f6p6 := 6e74fd3fe93a9b3e6b2ec5f3a7d368759f6f847c6df121d7a67d4a5e860d31fa
ECO_BASE_DEF_SHA256 := $(ECO_BASE_DEF_SHA256_f$(FEATURE_BANKS)p$(PSUM_BANKS))
ECO_BASE_FILES := $(RUN_DIR)/final.odb $(RUN_DIR)/final.def $(RUN_DIR)/final.spef $(RUN_DIR)/scan_chains.txt
ECO_START_DEF ?= $(RUN_DIR)/final.def

.PHONY: eco-start-check eco-start-check-bad
eco-start-check:
	@test -n "$(ECO_BASE_DEF_SHA256)" || { echo "eco: no released 2.1 layout at $(FEATURE_BANKS)/$(PSUM_BANKS) banks"; exit 1; }
	@for file in $(ECO_BASE_FILES); do test -s $$file || { echo "eco: no $$file"; exit 1; }; done
	@$(MAKE) --no-print-directory check-release-def RELEASE_CHECK_DEF=$(ECO_START_DEF) RELEASE_CHECK_SHA256=$(ECO_BASE_DEF_SHA256)

# A copy of the released DEF with one byte changed must be refused.
ECO_BAD_DIR := $(ECO_BUILD)/bad/f$(FEATURE_BANKS)p$(PSUM_BANKS)

eco-start-check-bad:
	@mkdir -p $(ECO_BAD_DIR)
	cp $(RUN_DIR)/final.def $(ECO_BAD_DIR)/final.def
	python3 -c 'import sys; f = open(sys.argv[1], "r+b"); f.seek(4096); b = f.read(1); f.seek(4096); f.write(bytes([b[0] ^ 1]))' \
	  $(ECO_BAD_DIR)/final.def
	! $(MAKE) --no-print-directory eco-start-check ECO_START_DEF=$(ECO_BAD_DIR)/final.def > $(ECO_BAD_DIR)/start_check.log 2>&1
	grep "differs from the released DEF" $(ECO_BAD_DIR)/start_check.log
	@rm $(ECO_BAD_DIR)/final.def

# PATCHED SOURCES
# A copy of rtl/, tb/ and model/ with every patch of eco/ applied, its file
# list, and the three design files naming the copy.  The constraints are
# 2.1's, read from the checkout.
ECO_TREES := rtl tb model
ECO_SOURCES := $(ECO_DESIGNS) $(sort $(shell find $(ECO_TREES) -type f 2>/dev/null))
ECO_SOURCE_STAMP := $(ECO_BUILD)/stamps/eco_src.hash
ECO_DESIGN := $(ECO_SRC)/design.json

$(ECO_SOURCE_STAMP): FORCE $(ECO_SOURCES) $(ECO_PATCHES)
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco sources changed"; fi

$(ECO_DESIGN): $(ECO_SOURCE_STAMP) | $(ECO_SRC)
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES) $(ECO_DESIGNS))
	cp -r $(ECO_TREES) $(ECO_DESIGNS) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "eco: $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/sgu.f > $(ECO_FILELIST)
	for design in $(ECO_DESIGNS); do \
	  sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|g' -e 's|"tb/|"$(ECO_SRC)/tb/|g' -e 's|"model/|"$(ECO_SRC)/model/|g' \
	    $(ECO_SRC)/$$design > $(ECO_SRC)/$$design.partial \
	    && python3 -m json.tool $(ECO_SRC)/$$design.partial > /dev/null || exit 1; \
	done
	for design in $(ECO_DESIGNS); do mv $(ECO_SRC)/$$design.partial $(ECO_SRC)/$$design; done

$(ECO_FILELIST): $(ECO_DESIGN)
	@test -s $@

# SYNTHESIS OF THE PATCHED RTL
# The project's own rule in the ECO's build folder, on the copy.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILELIST=$(ECO_FILELIST)

$(ECO_SYNTH_NETLIST): $(ECO_FILELIST) FORCE
	+@$(ECO_MAKE) synth

.PHONY: eco-src eco-synth eco-bench
eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)

# TESTBENCH
# The patched bench, its coverage and mutants, as sign-off runs them.
eco-bench: $(ECO_DESIGN)
	signoff run signoff/sgu_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(ECO_BUILD)/bench

# LAYOUT STAGES
# bind puts the patch on spare cells of the released database; route wires
# the changed nets in a scratch design where every other net is held, and
# copies their wires into the bound database; final checks, extracts and
# times it.  Routing is kept to M2-M4, and the bind refuses any net that
# has wires on the held layers, so the masks from M5 up stay 2.1's.
ECO_GATES := eco/spare_gates.list
ECO_MAX_ROUTING_LAYER := M4
ECO_HELD_LAYERS := M5 M6 M7 M8 M9
ECO_COMMON := flow/common.tcl flow/eco/common.tcl flow/spare_kinds.tcl $(SDC_FILE) $(SDC_SHIFT_FILE) \
  $(wildcard $(SDC_DIR)/sdc.tcl) $(wildcard $(TOOL_HOOKS)/*.tcl)
ECO_SETTINGS := FEATURE_BANKS PSUM_BANKS SDC_FILE SDC_SHIFT_FILE ECO_HELD_LAYERS ECO_MAX_ROUTING_LAYER MIN_ROUTING_LAYER \
  CLOCK_WIRE_LAYER SCAN_MAX_FLOPS FLOP_VT
ECO_KIT_FILES := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(MACRO_LIBS) $(sort $(LIBS_SS) $(LIBS_FF)) $(RC_FILE) $(RCX_RULES)
ECO_ENV = RUN_DIR=$(ECO_RUN_DIR) REPORT_DIR=$(ECO_REPORT_DIR) BASE_DIR=$(RUN_DIR) ECO_GATES=$(ECO_GATES) \
  ECO_MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) ECO_HELD_LAYERS="$(ECO_HELD_LAYERS)"

# A stamp of the ECO's inputs.  The released layout's files are hashed
# but are no prerequisites, so that no ECO target ever remakes them.
# $(1) stamp name, $(2) ECO input files, $(3) files hashed only, $(4) setting names
define eco_stamp
$(ECO_STAMP_DIR)/$(1).hash: FORCE $(2) | $(ECO_STAMP_DIR)
	@{ sha256sum $(2) $(3) | cut -c1-64; $(foreach name,$(4),echo '$(name)=$($(name))';) echo '$(TOOL_VERSIONS)'; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: eco $(1) inputs changed"; fi
endef

# $(1) script, without its folder and extension
define eco_stage
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	@echo "eco: $(1) (log $(ECO_LOG_DIR)/$(1).log)"
	@$(ECO_ENV) $(PNR_RUN) flow/eco/$(1).tcl > $(ECO_LOG_DIR)/$(1).log 2>&1 \
	  || { grep "^eco\|Error" $(ECO_LOG_DIR)/$(1).log | tail -n 30; echo "eco: $(1) failed"; exit 1; }
	@grep "^eco [a-z]*:" $(ECO_LOG_DIR)/$(1).log | tail -n 12
endef

$(eval $(call eco_stamp,eco_bind,$(ECO_COMMON) flow/eco/bind.tcl $(ECO_GATES),$(ECO_BASE_FILES) $(ECO_KIT_FILES),$(ECO_SETTINGS)))
$(ECO_RUN_DIR)/eco_bind.odb: $(ECO_STAMP_DIR)/eco_bind.hash | eco-start-check
	$(call eco_stage,bind)

$(eval $(call eco_stamp,eco_route,$(ECO_COMMON) flow/eco/route.tcl flow/eco/splice.tcl $(ECO_RUN_DIR)/eco_bind.odb,$(ECO_KIT_FILES),$(ECO_SETTINGS)))
$(ECO_RUN_DIR)/eco_route.odb: $(ECO_STAMP_DIR)/eco_route.hash
	$(call eco_stage,route)
	$(call eco_stage,splice)

$(eval $(call eco_stamp,eco_final,$(ECO_COMMON) flow/backend.tcl flow/eco/final.tcl $(ECO_RUN_DIR)/eco_route.odb,$(ECO_KIT_FILES),$(ECO_SETTINGS) FILL_CELLS))
$(ECO_RUN_DIR)/final.odb: $(ECO_STAMP_DIR)/eco_final.hash
	$(call eco_stage,final)

# DRY RUN
# The bind's search and its timing on estimated wires, with nothing
# written but the reports; it runs on every call.
.PHONY: eco-dry-run
eco-dry-run: eco-start-check
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORT_DIR)
	@echo "eco: dry run of the bind (log $(ECO_LOG_DIR)/bind_dry_run.log)"
	@rm -f $(ECO_REPORT_DIR)/eco_bind_dry_run.*
	@ECO_DRY_RUN=1 $(ECO_ENV) $(PNR_RUN) flow/eco/bind.tcl > $(ECO_LOG_DIR)/bind_dry_run.log 2>&1; status=$$?; \
	  cat $(ECO_REPORT_DIR)/eco_bind_dry_run.txt $(ECO_REPORT_DIR)/eco_bind_dry_run.spare_paths 2> /dev/null; \
	  test $$status = 0 || { grep "^Error" $(ECO_LOG_DIR)/bind_dry_run.log; echo "eco: dry run failed"; exit 1; }

# Gate lists that the bind must refuse: a gate tied high, a load moved with
# clearing onto a pin that does not clear, a port that would drive a gate,
# and a new D term on a register behind a clock gate.  Each stops in a dry
# run before any timing.
# $(1) case of tests/cases/eco_gates_*.list, $(2) the refusal
define eco_gates_bad
	@ECO_DRY_RUN=1 $(ECO_ENV) REPORT_DIR=$(ECO_BAD_DIR)/$(1) ECO_GATES=tests/cases/eco_gates_$(1).list \
	  $(PNR_RUN) flow/eco/bind.tcl > $(ECO_BAD_DIR)/gates_$(1).log 2>&1 \
	  && { echo "eco gates: tests/cases/eco_gates_$(1).list was taken"; exit 1; } || true
	@grep "eco bind: .*$(2)" $(ECO_BAD_DIR)/gates_$(1).log
endef

.PHONY: eco-gates-bad
eco-gates-bad: eco-start-check
	@mkdir -p $(ECO_BAD_DIR)
	$(call eco_gates_bad,tie_high,@high is refused)
	$(call eco_gates_bad,not_clearing,which a 1 does not force to 0)
	$(call eco_gates_bad,port_load,which is no buffer)
	$(call eco_gates_bad,gated_clock,is gated)
	@echo "eco gates: every bad list is refused"

# GDS, VIEWS AND CHECKS OF THE ECO LAYOUT
# The release rules, run on the ECO folder; the ECO's final database and
# chain list are taken as they stand.  Every cell of the ECO layout is a
# 2.1 cell, so the cell cost classes them against the 2.1 synthesis.
ECO_KEEP := -o $(ECO_RUN_DIR)/final.odb -o $(ECO_RUN_DIR)/scan_chains.txt -o $(ECO_SYNTH_NETLIST)
ECO_CHECKS := check-audit check-slvt check-utilization check-cell-cost check-views check-scan check-reset-x check-spares check-drop
ECO_SIGNOFF_NAME := $(SIGNOFF_NAME)_eco
ECO_DROP_LOGS = $(BUILD)/signoff/$(1)/ir/VDD.log $(BUILD)/signoff/$(1)/ir/VSS.log

.PHONY: eco-layout eco-views eco-checks
eco-layout: $(ECO_RUN_DIR)/final.odb
	+@$(ECO_MAKE) $(ECO_KEEP) gds

eco-views: eco-layout
	+@$(ECO_MAKE) $(ECO_KEEP) views VIEWS_RUN=eco_2_2_f$(FEATURE_BANKS)p$(PSUM_BANKS)

eco-checks: $(ECO_RUN_DIR)/reset_x_flops.sv
	+$(ECO_MAKE) $(ECO_KEEP) $(ECO_CHECKS) COST_NETLIST=$(SYNTH_NETLIST) RESET_X_NETLIST=$(ECO_RUN_DIR)/final.v \
	  RESET_X_FLOPS_FILE=$(ECO_RUN_DIR)/reset_x_flops.sv SPARE_RULE=eco DROP_LOGS="$(call ECO_DROP_LOGS,$(ECO_SIGNOFF_NAME))"

# The four-state reset check holds the used spare flops, which have no
# reset pin, known from the first release on and through each reset alone.
# Its bad input names a spare flop left on its tie, which never clocks.
$(ECO_RUN_DIR)/reset_x_flops.sv: $(ECO_RUN_DIR)/final.odb
	awk 'BEGIN { print "// generated by flow/eco/eco.mk from spare_binding.txt of the bind stage"; print "module reset_x_flops;" } \
	  $$1 == "flop" { count++; printf "  reset_x_flop_probe u_%s (.q(reset_x_tb.dut.%s.QN));\n", $$2, $$3 } \
	  END { print "endmodule"; if (count == 0) exit 1 }' $(ECO_RUN_DIR)/spare_binding.txt > $@.partial
	mv $@.partial $@

.PHONY: eco-reset-x-bad
eco-reset-x-bad: $(ECO_RUN_DIR)/reset_x_flops.sv
	@mkdir -p $(ECO_BAD_DIR)
	free=$$(grep -o 'spare_[0-9]*_flop ' $(ECO_RUN_DIR)/final.v | sort -u | grep -v -F -f <(awk '$$1 == "flop" { print $$3 " " }' $(ECO_RUN_DIR)/spare_binding.txt) | head -n 1); \
	  test -n "$$free" && sed "s/^endmodule/  reset_x_flop_probe u_unused (.q(reset_x_tb.dut.$${free% }.QN));\nendmodule/" \
	  $(ECO_RUN_DIR)/reset_x_flops.sv > $(ECO_BAD_DIR)/reset_x_flops.sv
	! $(ECO_MAKE) $(ECO_KEEP) check-reset-x-netlist RESET_X_NETLIST=$(ECO_RUN_DIR)/final.v \
	  RESET_X_FLOPS_FILE=$(ECO_BAD_DIR)/reset_x_flops.sv > $(ECO_BAD_DIR)/reset_x.log 2>&1
	grep "RESET X FAIL: .* named flops unknown" $(ECO_BAD_DIR)/reset_x.log

# PORT DIFFERENCES
# The 2.2 views of a die against its 2.1 views: the abstract and the routed
# pin order byte for byte, and the timing models arc by arc at SS and FF.
ECO_PORT_DIFF_DIR := $(ECO_RUN_DIR)/port_diff
ECO_VIEW_DIR := $(ECO_RUN_DIR)/views

.PHONY: eco-port-diff
eco-port-diff:
	@for file in $(VIEW_DIR)/MANIFEST $(ECO_VIEW_DIR)/MANIFEST; do \
	  test -f $$file || { echo "port diff: no view set at $$(dirname $$file)"; exit 1; }; \
	done
	@mkdir -p $(ECO_PORT_DIFF_DIR)
	@for corner in ss ff; do \
	  python3 scripts/lib_compare.py $(VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib $(ECO_VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib 0.5 \
	    > $(ECO_PORT_DIFF_DIR)/$$corner.txt || exit 1; \
	  cat $(ECO_PORT_DIFF_DIR)/$$corner.txt; \
	done
	@cmp $(VIEW_DIR)/$(SYNTH_TOP).lef $(ECO_VIEW_DIR)/$(SYNTH_TOP).lef || { echo "LEF: 2.2 differs from 2.1"; exit 1; }
	@echo "LEF: 2.1 and 2.2 are the same"
	@cmp $(VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins $(ECO_VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins \
	  || { echo "pin order: 2.2 differs from 2.1"; exit 1; }
	@echo "pin order: 2.1 and 2.2 are the same"

# The comparison must refuse a view set whose abstract or pin order differs
# from 2.1's: a copy of the 2.1 views with one pin's rectangle moved and
# with two pins swapped in the routed order.
ECO_PORT_BAD_DIR := $(ECO_BAD_DIR)/views

.PHONY: eco-port-diff-bad
eco-port-diff-bad:
	@rm -rf $(ECO_PORT_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	cp -r $(VIEW_DIR) $(ECO_PORT_BAD_DIR)
	python3 -c 'import re, sys; p = sys.argv[1]; t = open(p).read(); m = re.search(r"RECT +([0-9.]+) ", t); \
	  open(p, "w").write(t[:m.start(1)] + "%.3f" % (float(m.group(1)) + 0.036) + t[m.end(1):])' $(ECO_PORT_BAD_DIR)/$(SYNTH_TOP).lef
	! $(MAKE) --no-print-directory eco-port-diff ECO_VIEW_DIR=$(ECO_PORT_BAD_DIR) > $(ECO_BAD_DIR)/port_diff_lef.log 2>&1
	grep "LEF: 2.2 differs from 2.1" $(ECO_BAD_DIR)/port_diff_lef.log
	cp $(VIEW_DIR)/$(SYNTH_TOP).lef $(ECO_PORT_BAD_DIR)/
	python3 -c 'import sys; p = sys.argv[1]; lines = open(p).read().splitlines(True); i = next(n for n in range(len(lines) - 1) if lines[n] != lines[n + 1] and not lines[n].startswith("#")); \
	  lines[i], lines[i + 1] = lines[i + 1], lines[i]; open(p, "w").write("".join(lines))' $(ECO_PORT_BAD_DIR)/$(SYNTH_TOP)_south_routed.pins
	! $(MAKE) --no-print-directory eco-port-diff ECO_VIEW_DIR=$(ECO_PORT_BAD_DIR) > $(ECO_BAD_DIR)/port_diff_pins.log 2>&1
	grep "pin order: 2.2 differs from 2.1" $(ECO_BAD_DIR)/port_diff_pins.log
	@echo "port diff: the moved pin and the swapped pin order are refused"

# MASKS
# Each layer and datatype of the 2.2 GDS against the die's 2.1 GDS.  Every
# one that differs is listed, and any held layer, any via layer above M4 or
# any cell placement that differs fails.  The bad input is the 2.1 GDS
# with one M7 shape moved.
ECO_MASK_DIR := $(ECO_RUN_DIR)/masks
ECO_HELD_MASKS := $(ECO_HELD_LAYERS) V4 V5 V6 V7 V8 V9
ECO_MASK_RUN = $(or $(PYTHON_EXE),python3) flow/eco/mask_compare.py

.PHONY: eco-masks eco-masks-bad
eco-masks:
	@mkdir -p $(ECO_MASK_DIR)
	$(ECO_MASK_RUN) compare --tech $(KLAYOUT_TECH) --held "$(ECO_HELD_MASKS)" \
	  $(RUN_DIR)/$(SYNTH_TOP).gds $(ECO_RUN_DIR)/$(SYNTH_TOP).gds > $(ECO_MASK_DIR)/masks.txt \
	  || { cat $(ECO_MASK_DIR)/masks.txt; exit 1; }
	@cat $(ECO_MASK_DIR)/masks.txt

eco-masks-bad:
	@mkdir -p $(ECO_BAD_DIR)
	$(ECO_MASK_RUN) move-shape --tech $(KLAYOUT_TECH) --layer M7 $(RUN_DIR)/$(SYNTH_TOP).gds $(ECO_BAD_DIR)/moved_m7.gds
	$(ECO_MASK_RUN) compare --tech $(KLAYOUT_TECH) --held "$(ECO_HELD_MASKS)" \
	  $(RUN_DIR)/$(SYNTH_TOP).gds $(RUN_DIR)/$(SYNTH_TOP).gds > $(ECO_BAD_DIR)/masks_same.txt
	grep "^MASKS PASS" $(ECO_BAD_DIR)/masks_same.txt
	! $(ECO_MASK_RUN) compare --tech $(KLAYOUT_TECH) --held "$(ECO_HELD_MASKS)" \
	  $(RUN_DIR)/$(SYNTH_TOP).gds $(ECO_BAD_DIR)/moved_m7.gds > $(ECO_BAD_DIR)/masks_moved.txt
	grep "^MASKS FAIL: held layers differ: M7$$" $(ECO_BAD_DIR)/masks_moved.txt
	@rm $(ECO_BAD_DIR)/moved_m7.gds
	@echo "masks: the moved M7 shape is refused"

# PICTURE
# The used spares and the wires of the changed nets over the 2.1 cells.
ECO_PICTURE := runs/$(SIGNOFF_NAME)_2_2_spares.png
ECO_PICTURE_DIR := $(ECO_RUN_DIR)/picture

$(ECO_PICTURE): $(ECO_RUN_DIR)/final.odb flow/eco/spare_picture.tcl flow/eco/spare_picture.py
	@mkdir -p $(ECO_PICTURE_DIR)
	@echo "picture: $@"
	@awk '!/^#/ && $$1 != "flop" {print $$3}' $(ECO_RUN_DIR)/spare_binding.txt > $(ECO_PICTURE_DIR)/used_spares.txt
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RUN_DIR)/final.def PICTURE_SPARES=$(ECO_PICTURE_DIR)/used_spares.txt \
	  PICTURE_NETS=$(ECO_RUN_DIR)/touched_nets.txt PICTURE_BOXES=$(ECO_PICTURE_DIR)/spare_boxes.tsv \
	  openroad -no_init -no_splash -exit flow/eco/spare_picture.tcl > $(ECO_PICTURE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_PICTURE_DIR)/picture.log; exit 1; }
	@$(or $(PYTHON_EXE),python3) flow/eco/spare_picture.py $(ECO_PICTURE_DIR)/spare_boxes.tsv $@.partial.png
	@mv $@.partial.png $@

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

# SIGN-OFF
# Each die's ECO layout, its views and the patched synthesis; the whole
# sign-off of its configurations; the project's checks on the same layout,
# its ports and masks against 2.1, and the picture.  The product is signed
# off at 1.0 GHz and at 900 MHz.
.PHONY: eco-signoff-sgu eco-signoff-f6p6

eco-signoff-sgu:
	$(MAKE) eco-src
	$(MAKE) check-config SIGNOFF_NAME=sgu_eco
	$(MAKE) check-config SIGNOFF_NAME=sgu_1ghz_eco
	$(MAKE) eco-views eco-synth
	signoff run signoff/sgu_1ghz_eco.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	+$(ECO_MAKE) check-drop DROP_LOGS="$(call ECO_DROP_LOGS,sgu_1ghz_eco)" DROP_MAX_PCT=$(DROP_MAX_PCT_1GHZ)
	signoff run signoff/sgu_eco.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) eco-checks eco-port-diff eco-masks eco-start-check-bad eco-port-diff-bad eco-masks-bad eco-gates-bad eco-reset-x-bad eco-picture

eco-signoff-f6p6:
	$(MAKE) eco-src
	$(MAKE) check-config SIGNOFF_NAME=sgu_f6p6_eco $(F6P6)
	$(MAKE) eco-views eco-synth $(F6P6)
	signoff run signoff/sgu_f6p6_eco.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) eco-checks eco-port-diff eco-masks eco-start-check-bad eco-port-diff-bad eco-masks-bad eco-gates-bad eco-reset-x-bad eco-picture $(F6P6)

# IDLE POWER
# The idle cases on each ECO netlist, with the extraction of the die's own
# ECO sign-off runs under the names that the power rules read, and the
# product's idle figure at 1.0 GHz against its goal.
ECO_POWER_SIGNOFF := $(ECO_BUILD)/power_signoff
ECO_IDLE_DIR := $(BUILD)/idle_cases/eco_flow_f$(FEATURE_BANKS)p$(PSUM_BANKS)

.PHONY: eco-idle-power
eco-idle-power:
	@mkdir -p $(ECO_POWER_SIGNOFF)
	@for name in sgu_1ghz sgu sgu_f6p6; do ln -sfn $(abspath $(BUILD)/signoff)/$${name}_eco $(ECO_POWER_SIGNOFF)/$$name; done
	+$(MAKE) -j 3 idle-power-cases POWER_LAYOUT_DIR=$(ECO_RUN_DIR) POWER_SIGNOFF=$(ECO_POWER_SIGNOFF) IDLE_CASES_DIR=$(ECO_IDLE_DIR)
	$(if $(SDC_900MHZ_FILE),python3 scripts/power_census.py goal $(ECO_IDLE_DIR)/idle_loaded_1ghz --max-mw $(IDLE_POWER_MAX_MW))
