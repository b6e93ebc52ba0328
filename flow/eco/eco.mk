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
