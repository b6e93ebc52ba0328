# FUNCTIONAL ECO OF RELEASE 1.1
# The patches in eco/ go onto a copy of rtl/ and tb/; the copy is
# synthesized with the project's own synthesis rule, and the scripts in
# flow/eco/ take the released layout of this checkout on to the new
# netlist.  Results sit under $(ECO_BUILD) with the same layout as a
# flow run, so the view and check targets serve both releases.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RUN_DIR := $(ECO_BUILD)/flow/f$(FEATURE_BANKS)p$(PSUM_BANKS)
ECO_STAMP_DIR := $(ECO_RUN_DIR)/stamps
ECO_LOG_DIR := $(ECO_RUN_DIR)/logs
ECO_FILELIST := $(ECO_SRC)/sgu.f
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_NETLIST := $(ECO_RUN_DIR)/synth/netlist.v
ECO_LEAF_SINKS := 4
# Hold margin of the ECO's repair in ps: under the 5.7 ps worst hold slack
# that the released layout shows in the flow's own view, so repair pads the
# new paths and leaves the released ones alone.
ECO_HOLD_MARGIN := 5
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

# LAYOUT STAGES
# Each reads the database of the stage before it; the netlist stage reads
# the final database of release 1.0.
ECO_STAGES := target netlist place clock scan optimize route repair final
ECO_COMMON := $(LAYOUT_COMMON) flow/eco/common.tcl tools/hooks/eco_netlist.tcl
ECO_ENV = RUN_DIR=$(ECO_RUN_DIR) REPORT_DIR=$(ECO_RUN_DIR)/reports BASE_DIR=$(RUN_DIR) \
  ECO_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

define eco_stage
	@mkdir -p $(ECO_LOG_DIR)
	@echo "eco: $(1) (log $(ECO_LOG_DIR)/$(1).log)"
	@$(ECO_ENV) $(PNR_RUN) flow/eco/$(1).tcl > $(ECO_LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_LOG_DIR)/$(1).log; echo "eco: $(1) failed"; exit 1; }
endef

$(eval $(call content_stamp,eco_target,$(ECO_COMMON) flow/eco/target.tcl $(ECO_SYNTH_NETLIST) $(RUN_DIR)/scan_chains.txt,$(LAYOUT_SETTINGS),$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/target.v: $(ECO_STAMP_DIR)/eco_target.hash
	$(call eco_stage,target)

$(eval $(call content_stamp,eco_netlist,$(ECO_COMMON) flow/eco/netlist.tcl $(ECO_RUN_DIR)/target.v $(RUN_DIR)/final.odb,$(LAYOUT_SETTINGS),$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_netlist.odb: $(ECO_STAMP_DIR)/eco_netlist.hash
	$(call eco_stage,netlist)

$(eval $(call content_stamp,eco_place,$(ECO_COMMON) flow/eco/place.tcl $(ECO_RUN_DIR)/eco_netlist.odb,$(LAYOUT_SETTINGS),$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_place.odb: $(ECO_STAMP_DIR)/eco_place.hash
	$(call eco_stage,place)

$(eval $(call content_stamp,eco_clock,$(ECO_COMMON) flow/eco/clock.tcl $(ECO_RUN_DIR)/eco_place.odb,$(LAYOUT_SETTINGS) ECO_LEAF_SINKS,$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_clock.odb: $(ECO_STAMP_DIR)/eco_clock.hash
	$(call eco_stage,clock)

$(eval $(call content_stamp,eco_scan,$(ECO_COMMON) flow/eco/scan.tcl $(ECO_RUN_DIR)/eco_clock.odb $(RUN_DIR)/scan_chains.txt,$(LAYOUT_SETTINGS) SCAN_MAX_FLOPS SCAN_ENABLE,$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_scan.odb: $(ECO_STAMP_DIR)/eco_scan.hash
	$(call eco_stage,scan)

$(eval $(call content_stamp,eco_optimize,$(ECO_COMMON) flow/eco/optimize.tcl $(ECO_RUN_DIR)/eco_scan.odb,$(LAYOUT_SETTINGS) SETUP_SLACK_MARGIN,$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_optimize.odb: $(ECO_STAMP_DIR)/eco_optimize.hash
	$(call eco_stage,optimize)

$(eval $(call content_stamp,eco_route,$(ECO_COMMON) flow/eco/route.tcl $(ECO_RUN_DIR)/eco_optimize.odb,$(LAYOUT_SETTINGS),$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_route.odb: $(ECO_STAMP_DIR)/eco_route.hash
	$(call eco_stage,route)

$(eval $(call content_stamp,eco_repair,$(ECO_COMMON) flow/eco/repair.tcl $(ECO_RUN_DIR)/eco_route.odb,$(LAYOUT_SETTINGS) SETUP_SLACK_MARGIN ECO_HOLD_MARGIN,$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/eco_repair.odb: $(ECO_STAMP_DIR)/eco_repair.hash
	$(call eco_stage,repair)

$(eval $(call content_stamp,eco_final,$(ECO_COMMON) flow/backend.tcl flow/eco/final.tcl $(ECO_RUN_DIR)/eco_repair.odb,$(LAYOUT_SETTINGS) FILL_CELLS,$(ECO_STAMP_DIR)))
$(ECO_RUN_DIR)/final.odb: $(ECO_STAMP_DIR)/eco_final.hash
	$(call eco_stage,final)

# GDS, VIEWS AND CHECKS OF THE ECO LAYOUT
# The release 1.0 rules, run on the ECO folder; the ECO's final database
# and chain list are taken as they stand.
ECO_KEEP := -o $(ECO_RUN_DIR)/final.odb -o $(ECO_RUN_DIR)/scan_chains.txt -o $(ECO_SYNTH_NETLIST)
ECO_CHECKS := check-audit check-slvt check-utilization check-cell-cost check-views check-scan check-reset-x

.PHONY: eco-src eco-synth eco eco-views eco-checks eco-checks-bad eco-signoff eco-bench eco-port-diff
eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)

eco: $(ECO_RUN_DIR)/final.odb
	+@$(ECO_MAKE) $(ECO_KEEP) gds

eco-views: eco
	+@$(ECO_MAKE) $(ECO_KEEP) views VIEWS_RUN=eco

# The ECO keeps the floorplan, which sign-off's frozen check holds to the
# 1.0 layout, so the placed-design floorplan check is not run again.  The
# cell cost classes the 1.0 cells against the 1.0 synthesis and the new
# ones against the ECO's target netlist.
eco-checks:
	+ECO_NETLIST=$(ECO_RUN_DIR)/target.v $(ECO_MAKE) $(ECO_KEEP) $(ECO_CHECKS) COST_NETLIST=$(SYNTH_NETLIST)

# The cell cost must fail where the ECO netlist names a register that the
# layout lacks.
eco-checks-bad:
	@mkdir -p $(ECO_BUILD)/checks/bad
	! ECO_NETLIST=tests/cases/cell_cost_eco_missing.v $(ECO_MAKE) $(ECO_KEEP) check-cell-cost \
	  COST_NETLIST=$(SYNTH_NETLIST) COST_REPORT=$(ECO_BUILD)/checks/bad/cell_cost.txt \
	  > $(ECO_BUILD)/checks/bad/cell_cost.log 2>&1
	grep "CELL COST FAIL" $(ECO_BUILD)/checks/bad/cell_cost.log
	grep -m 1 "missing:" $(ECO_BUILD)/checks/bad/cell_cost.txt

# PORT DIFFERENCES
# The 1.1 timing models against the 1.0 ones, arc by arc, at SS and FF.
eco-port-diff: views eco-views
	@for corner in ss ff; do \
	  python3 scripts/lib_compare.py $(VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib $(ECO_RUN_DIR)/views/$(SYNTH_TOP)_$$corner.lib 0.5 \
	    > $(ECO_BUILD)/port_diff_$$corner.txt || exit 1; \
	  head -n 1 $(ECO_BUILD)/port_diff_$$corner.txt; \
	done
	@cmp $(VIEW_DIR)/$(SYNTH_TOP).lef $(ECO_RUN_DIR)/views/$(SYNTH_TOP).lef && echo "LEF: 1.0 and 1.1 are the same"
	@cmp $(VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins $(ECO_RUN_DIR)/views/$(SYNTH_TOP)_south_routed.pins \
	  && echo "pin order: 1.0 and 1.1 are the same"

# TESTBENCH
# The patched bench, its coverage and mutants, as sign-off runs them.
eco-bench: $(ECO_DESIGN)
	signoff run signoff/sgu_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(ECO_BUILD)/bench

# PICTURE
# The new, repaired and removed cells on the 1.0 placement.
ECO_PICTURE := runs/$(SYNTH_TOP)_eco_cells.png
ECO_PICTURE_DIR := $(ECO_BUILD)/pictures

$(ECO_PICTURE): $(ECO_RUN_DIR)/final.odb flow/eco/picture.tcl flow/eco/picture.py flow/units.tcl
	@mkdir -p $(ECO_PICTURE_DIR)
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_RUN_DIR)/final.def PICTURE_BOXES=$(ECO_PICTURE_DIR)/eco_boxes.tsv \
	  BASE_DEF=$(RUN_DIR)/final.def BASE_CELLS=$(ECO_RUN_DIR)/base_cells.txt \
	  openroad -no_init -no_splash -exit flow/eco/picture.tcl > $(ECO_PICTURE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_PICTURE_DIR)/picture.log; exit 1; }
	@$(or $(PYTHON_EXE),python3) flow/eco/picture.py $(ECO_PICTURE_DIR)/eco_boxes.tsv $@.partial.png
	@mv $@.partial.png $@

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

# SIGN-OFF
# The ECO layout, its views, the sign-off command on the ECO's own
# configuration, and the project's checks on the ECO layout.
eco-signoff: eco-views
	signoff run signoff/sgu_eco.toml -j $(THREADS)
	$(MAKE) eco-checks eco-checks-bad eco-picture
