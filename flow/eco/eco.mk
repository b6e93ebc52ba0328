# METAL-ONLY ECO OF RELEASE 1.3
# The patches in eco/ go onto a copy of rtl/ and tb/; the copy is
# synthesized with the project's own synthesis rule, for equivalence and
# for the gate list that the ECO maps onto the spare cells.  The scripts in
# flow/eco/ take the released 1.2 layout of this checkout to the patched
# function by rewiring spare cells, with no cell added, removed or moved.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RUN_DIR := $(ECO_BUILD)/flow/f$(FEATURE_BANKS)p$(PSUM_BANKS)
ECO_STAMP_DIR := $(ECO_RUN_DIR)/stamps
ECO_LOG_DIR := $(ECO_RUN_DIR)/logs
ECO_FILELIST := $(ECO_SRC)/sgu.f
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_NETLIST := $(ECO_RUN_DIR)/synth/netlist.v
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILELIST=$(ECO_FILELIST)

$(ECO_STAMP_DIR) $(ECO_SRC):
	mkdir -p $@

# PATCHED SOURCES
# A copy of the released sources with both patches applied, its file list
# and the design description that names the copy.
ECO_SOURCES := design.json rtl/sgu.f rtl/macros.f $(shell cat rtl/sgu.f rtl/macros.f 2>/dev/null) $(wildcard tb/*)
$(eval $(call content_stamp,eco_src,$(ECO_SOURCES) $(ECO_PATCHES),,$(ECO_STAMP_DIR)))
$(ECO_DESIGN): $(ECO_STAMP_DIR)/eco_src.hash | $(ECO_SRC)
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/sgu.f > $(ECO_FILELIST)
	sed -e 's|"rtl/sgu|"$(ECO_SRC)/rtl/sgu|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $@.partial
	mv $@.partial $@

$(ECO_FILELIST): $(ECO_DESIGN)
	@test -s $@

# SYNTHESIS OF THE PATCHED RTL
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
# Each reads the results of the stage before it; the bind stage reads the
# final database and chain list of release 1.2.  Routing is kept to M2-M4,
# and the bind stage refuses any net that has wires on the held layers.
ECO_GATES := eco/spare_gates.list
ECO_MAX_ROUTING_LAYER := M4
ECO_HELD_LAYERS := M5 M6 M7 M8 M9
ECO_COMMON := $(LAYOUT_COMMON) flow/eco/common.tcl
ECO_ENV = RUN_DIR=$(ECO_RUN_DIR) REPORT_DIR=$(ECO_RUN_DIR)/reports BASE_DIR=$(RUN_DIR) ECO_GATES=$(ECO_GATES) \
  ECO_MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) ECO_HELD_LAYERS="$(ECO_HELD_LAYERS)"

define eco_stage
	@mkdir -p $(ECO_LOG_DIR)
	@echo "eco: $(1) (log $(ECO_LOG_DIR)/$(1).log)"
	@$(ECO_ENV) $(PNR_RUN) flow/eco/$(1).tcl > $(ECO_LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_LOG_DIR)/$(1).log; echo "eco: $(1) failed"; exit 1; }
	@grep "^eco " $(ECO_LOG_DIR)/$(1).log
endef

$(eval $(call content_stamp,eco_bind,$(ECO_COMMON) flow/eco/bind.tcl $(ECO_GATES) $(RUN_DIR)/final.odb $(RUN_DIR)/scan_chains.txt,$(LAYOUT_SETTINGS) ECO_HELD_LAYERS,$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_bind.def: $(ECO_STAMP_DIR)/eco_bind.hash
	$(call eco_stage,bind)

$(eval $(call content_stamp,eco_route,$(ECO_COMMON) flow/eco/route.tcl $(ECO_RUN_DIR)/eco_bind.def,$(LAYOUT_SETTINGS) ECO_MAX_ROUTING_LAYER,$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_route_scratch.def: $(ECO_STAMP_DIR)/eco_route.hash
	$(call eco_stage,route)

$(eval $(call content_stamp,eco_final,$(ECO_COMMON) flow/backend.tcl flow/eco/final.tcl $(ECO_RUN_DIR)/eco_route_scratch.def,$(LAYOUT_SETTINGS),$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/final.odb: $(ECO_STAMP_DIR)/eco_final.hash
	$(call eco_stage,final)

# GDS, VIEWS AND CHECKS OF THE ECO LAYOUT
# The release rules, run on the ECO folder; the ECO's final database and
# chain list are taken as they stand.  Every cell of the ECO layout is a
# 1.2 cell, so the cell cost classes them against the 1.2 synthesis.
ECO_KEEP := -o $(ECO_RUN_DIR)/final.odb -o $(ECO_RUN_DIR)/scan_chains.txt -o $(ECO_SYNTH_NETLIST)
ECO_CHECKS := check-audit check-slvt check-utilization check-cell-cost check-views check-scan check-reset-x check-spares check-drop

.PHONY: eco eco-views eco-checks eco-signoff eco-port-diff
eco: $(ECO_RUN_DIR)/final.odb
	+@$(ECO_MAKE) $(ECO_KEEP) gds

eco-views: eco
	+@$(ECO_MAKE) $(ECO_KEEP) views VIEWS_RUN=eco

eco-checks:
	+$(ECO_MAKE) $(ECO_KEEP) $(ECO_CHECKS) COST_NETLIST=$(SYNTH_NETLIST) RESET_X_NETLIST=$(ECO_RUN_DIR)/final.v \
	  SPARE_RULE=eco DROP_LOGS="$(BUILD)/signoff/sgu_eco/ir/VDD.log $(BUILD)/signoff/sgu_eco/ir/VSS.log"

# PORT DIFFERENCES
# The 1.3 timing models against the 1.2 ones, arc by arc, at SS and FF.
eco-port-diff: views eco-views
	@for corner in ss ff; do \
	  python3 scripts/lib_compare.py $(VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib $(ECO_RUN_DIR)/views/$(SYNTH_TOP)_$$corner.lib 0.5 \
	    > $(ECO_BUILD)/port_diff_$$corner.txt || exit 1; \
	  head -n 1 $(ECO_BUILD)/port_diff_$$corner.txt; \
	done
	@cmp $(VIEW_DIR)/$(SYNTH_TOP).lef $(ECO_RUN_DIR)/views/$(SYNTH_TOP).lef && echo "LEF: 1.2 and 1.3 are the same"
	@cmp $(VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins $(ECO_RUN_DIR)/views/$(SYNTH_TOP)_south_routed.pins \
	  && echo "pin order: 1.2 and 1.3 are the same"

# SIGN-OFF
# The ECO layout, its views, the sign-off command on the ECO's own
# configuration, and the project's checks on the ECO layout.
eco-signoff: eco-views eco-synth
	signoff run signoff/sgu_eco.toml -j $(THREADS)
	$(MAKE) eco-checks eco-port-diff eco-picture

# PICTURE
# The used spares and the wiring of the changed nets over the 1.2 cells.
ECO_PICTURE := runs/$(SYNTH_TOP)_eco_spares.png
ECO_PICTURE_DIR := $(ECO_BUILD)/pictures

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
