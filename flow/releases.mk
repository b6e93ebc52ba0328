# EARLIER RELEASES
# Each earlier release is built from its own commit, checked out as a
# worktree under the build folder and made there with its own scripts and
# a clean environment.  The 2.0 final DEF is where sign-off's frozen check
# starts, and the 2.0 views are what the port table compares against.  A
# rebuilt DEF that differs from the released one stops the build.
RELEASE_DIR := $(BUILD)/releases
RELEASE_1_0_COMMIT := d16fb1e
RELEASE_1_1_COMMIT := dfec6f7
RELEASE_1_2_COMMIT := 37442c0
RELEASE_1_3_COMMIT := 150a621
RELEASE_1_4_COMMIT := f9f614d
RELEASE_1_5_COMMIT := 1e4f841
RELEASE_2_0_COMMIT := bac4ec8
RELEASE_2_1_COMMIT := dcb547a
RELEASE_2_2_COMMIT := 558a0d7
RELEASE_1_0_DEF_SHA256 := 4d35ef83faad761154263b44b2e43357981c3b24dab8ab5c8e120b75e648f63f
RELEASE_1_1_DEF_SHA256 := 81e4b4be3a411ae2a74e60a579f572ca37310fd15d2f42b77500d4abf67140dd
RELEASE_1_2_DEF_SHA256 := 7a2bdf54a58939fc32490a3614121bf0123b0a9c57aefc5b00ed9e2a5c742cc6
RELEASE_1_3_DEF_SHA256 := dfb2d4b45ec81fe98720f50a31f4cc9a873c6249ae3df06dab39980f81c1ca71
RELEASE_1_4_DEF_SHA256 := eff968f94957e864ebe0250f169400b9a620449e3caa76ea30e3168fc9dbdfb0
RELEASE_1_5_DEF_SHA256 := 188cda3ac2905383c3741c97f37af926099799c5ab230beb5c252cdd32bb53a1
RELEASE_2_0_DEF_SHA256 := 000472283d0e24b2cda85dcd0b9dca3399f5ff94ddfac13a0a3cb2c176d7363b
RELEASE_2_1_DEF_SHA256 := 38061d0154d1302e31e7b57102a5df428d7f0207f8da330da6dc81277ec67a09
RELEASE_2_1_F6P6_DEF_SHA256 := 6e74fd3fe93a9b3e6b2ec5f3a7d368759f6f847c6df121d7a67d4a5e860d31fa
RELEASE_2_2_DEF_SHA256 := 7e9ff23663083a64629a941fbf8bf75811747482e021c034f8475b0ab773a631
RELEASE_2_2_F6P6_DEF_SHA256 := 402fa886ca489f6cdba145bdda9427d2b41bb986cb0cfbba4b74656f379fa61b
RELEASE_1_0_DEF := $(RELEASE_DIR)/1.0/build/flow/f5p5/final.def
RELEASE_1_1_VIEW_DIR := $(RELEASE_DIR)/1.1/build/eco/flow/f5p5/views
RELEASE_1_2_DEF := $(RELEASE_DIR)/1.2/build/flow/f5p5/final.def
RELEASE_1_3_DEF := $(RELEASE_DIR)/1.3/build/eco/flow/f5p5/final.def
RELEASE_1_3_VIEW_DIR := $(RELEASE_DIR)/1.3/build/eco/flow/f5p5/views
RELEASE_1_4_DEF := $(RELEASE_DIR)/1.4/build/flow/f5p5/final.def
RELEASE_1_4_VIEW_DIR := $(RELEASE_DIR)/1.4/build/flow/f5p5/views
RELEASE_1_5_DEF := $(RELEASE_DIR)/1.5/build/flow/f6p6/final.def
RELEASE_2_0_DEF := $(RELEASE_DIR)/2.0/build/flow/f5p5/final.def
RELEASE_2_0_VIEW_DIR := $(RELEASE_DIR)/2.0/build/flow/f5p5/views
RELEASE_2_1_DEF := $(RELEASE_DIR)/2.1/build/flow/f5p5/final.def
RELEASE_2_1_F6P6_DEF := $(RELEASE_DIR)/2.1/build/flow/f6p6/final.def
RELEASE_2_2_DEF := $(RELEASE_DIR)/2.2/build/eco/flow/f5p5/final.def
RELEASE_2_2_F6P6_DEF := $(RELEASE_DIR)/2.2/build/eco/flow/f6p6/final.def
RELEASE_MAKE = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" \
  PYTHON_EXE="$$PYTHON_EXE" make --no-print-directory THREADS=$(THREADS)

$(RELEASE_DIR)/%/Makefile:
	@rm -rf $(RELEASE_DIR)/$*
	@mkdir -p $(RELEASE_DIR)
	@git worktree prune
	git worktree add --detach --force $(RELEASE_DIR)/$* $(RELEASE_$(subst .,_,$*)_COMMIT)

# $(1) release, $(2) its make target, $(3) DEF, $(4) released sha256
define release_build
	@echo "release $(1): $(2) (log $(RELEASE_DIR)/$(1).log)"
	@$(RELEASE_MAKE) -C $(RELEASE_DIR)/$(1) $(2) > $(RELEASE_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/$(1).log; echo "release $(1): build failed"; exit 1; }
	@$(MAKE) --no-print-directory check-release-def RELEASE_CHECK_DEF=$(3) RELEASE_CHECK_SHA256=$(4)
endef

# The DEF given against the sha256 of a released one.
check-release-def:
	@test -f "$(RELEASE_CHECK_DEF)" || { echo "release: no DEF $(RELEASE_CHECK_DEF)"; exit 1; }
	@echo "$(RELEASE_CHECK_SHA256)  $(RELEASE_CHECK_DEF)" | sha256sum --check --quiet \
	  || { echo "release: $(RELEASE_CHECK_DEF) differs from the released DEF"; exit 1; }
	@echo "release: $(RELEASE_CHECK_DEF) is the released DEF"

$(RELEASE_1_0_DEF): | $(RELEASE_DIR)/1.0/Makefile
	$(call release_build,1.0,eco,$@,$(RELEASE_1_0_DEF_SHA256))

$(RELEASE_1_1_VIEW_DIR)/MANIFEST: | $(RELEASE_DIR)/1.1/Makefile
	$(call release_build,1.1,eco-views,$(RELEASE_DIR)/1.1/build/eco/flow/f5p5/final.def,$(RELEASE_1_1_DEF_SHA256))

$(RELEASE_1_2_DEF): | $(RELEASE_DIR)/1.2/Makefile
	$(call release_build,1.2,eco,$@,$(RELEASE_1_2_DEF_SHA256))

# Release 1.3 is a metal-only change of the 1.2 layout that its own
# worktree builds first, so that layout is checked as well.
$(RELEASE_1_3_VIEW_DIR)/MANIFEST: | $(RELEASE_DIR)/1.3/Makefile
	$(call release_build,1.3,eco-views,$(RELEASE_1_3_DEF),$(RELEASE_1_3_DEF_SHA256))
	@$(MAKE) --no-print-directory check-release-def RELEASE_CHECK_DEF=$(RELEASE_DIR)/1.3/build/flow/f5p5/final.def \
	  RELEASE_CHECK_SHA256=$(RELEASE_1_2_DEF_SHA256)

$(RELEASE_1_3_DEF): $(RELEASE_1_3_VIEW_DIR)/MANIFEST
	@test -s $@

# Release 1.4, the 900 MHz product, with its views; release 1.5 adds the
# six-bank derivative, whose layout is built alone.
$(RELEASE_1_4_VIEW_DIR)/MANIFEST: | $(RELEASE_DIR)/1.4/Makefile
	$(call release_build,1.4,views,$(RELEASE_1_4_DEF),$(RELEASE_1_4_DEF_SHA256))

$(RELEASE_1_4_DEF): $(RELEASE_1_4_VIEW_DIR)/MANIFEST
	@test -s $@

$(RELEASE_1_5_DEF): | $(RELEASE_DIR)/1.5/Makefile
	$(call release_build,1.5,eco FEATURE_BANKS=6 PSUM_BANKS=6,$@,$(RELEASE_1_5_DEF_SHA256))

# Release 2.0, the 1.0 GHz grade, with its views at both grades.
$(RELEASE_2_0_VIEW_DIR)/MANIFEST: | $(RELEASE_DIR)/2.0/Makefile
	$(call release_build,2.0,views,$(RELEASE_2_0_DEF),$(RELEASE_2_0_DEF_SHA256))

$(RELEASE_2_0_DEF): $(RELEASE_2_0_VIEW_DIR)/MANIFEST
	@test -s $@

# Release 2.1, the power recovery, on both dies.  Release 2.2 is the
# metal-only ECO of those layouts, which its worktree builds first and
# holds to 2.1's DEFs before its ECO stages run.
$(RELEASE_2_1_DEF): | $(RELEASE_DIR)/2.1/Makefile
	$(call release_build,2.1,gds,$@,$(RELEASE_2_1_DEF_SHA256))

$(RELEASE_2_1_F6P6_DEF): | $(RELEASE_DIR)/2.1/Makefile
	$(call release_build,2.1,gds FEATURE_BANKS=6 PSUM_BANKS=6,$@,$(RELEASE_2_1_F6P6_DEF_SHA256))

$(RELEASE_2_2_DEF): | $(RELEASE_DIR)/2.2/Makefile
	$(call release_build,2.2,eco-layout,$@,$(RELEASE_2_2_DEF_SHA256))

$(RELEASE_2_2_F6P6_DEF): | $(RELEASE_DIR)/2.2/Makefile
	$(call release_build,2.2,eco-layout FEATURE_BANKS=6 PSUM_BANKS=6,$@,$(RELEASE_2_2_F6P6_DEF_SHA256))

.PHONY: check-release-def release-1.0-def release-1.1-views release-1.2-def release-1.3-views release-1.4-views release-1.5-def release-2.0-views
.PHONY: release-2.1-defs release-2.2-defs releases port-diff
release-1.0-def: $(RELEASE_1_0_DEF)
release-1.1-views: $(RELEASE_1_1_VIEW_DIR)/MANIFEST
release-1.2-def: $(RELEASE_1_2_DEF)
release-1.3-views: $(RELEASE_1_3_VIEW_DIR)/MANIFEST
release-1.4-views: $(RELEASE_1_4_VIEW_DIR)/MANIFEST
release-1.5-def: $(RELEASE_1_5_DEF)
release-2.0-views: $(RELEASE_2_0_VIEW_DIR)/MANIFEST
release-2.1-defs: $(RELEASE_2_1_DEF) $(RELEASE_2_1_F6P6_DEF)
release-2.2-defs: $(RELEASE_2_2_DEF) $(RELEASE_2_2_F6P6_DEF)
releases: release-1.0-def release-1.1-views release-1.2-def release-1.3-views release-1.4-views release-1.5-def \
  release-2.0-views release-2.1-defs release-2.2-defs

# PORT DIFFERENCES
# This layout's timing models against release 2.0's, arc by arc at SS and
# FF, and its abstract, supply pins included, and routed pin order against
# 2.0's, which must be the same.
PORT_DIFF_DIR := $(BUILD)/port_diff

port-diff: views release-2.0-views
	@mkdir -p $(PORT_DIFF_DIR)
	@for corner in ss ff; do \
	  python3 scripts/lib_compare.py $(RELEASE_2_0_VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib $(VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib 0.5 \
	    > $(PORT_DIFF_DIR)/$$corner.txt || exit 1; \
	  head -n 1 $(PORT_DIFF_DIR)/$$corner.txt; \
	done
	@for lef in $(RELEASE_2_0_VIEW_DIR)/$(SYNTH_TOP).lef $(VIEW_DIR)/$(SYNTH_TOP).lef; do \
	  test -s $$lef || { echo "LEF: no $$lef"; exit 1; }; \
	done
	@diff $(RELEASE_2_0_VIEW_DIR)/$(SYNTH_TOP).lef $(VIEW_DIR)/$(SYNTH_TOP).lef > $(PORT_DIFF_DIR)/lef.diff \
	  || { echo "LEF: differs from 2.0 in $$(grep -c '^[<>]' $(PORT_DIFF_DIR)/lef.diff) lines ($(PORT_DIFF_DIR)/lef.diff)"; exit 1; }
	@echo "LEF: the same as 2.0, supply pins included"
	@cmp $(RELEASE_2_0_VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins $(VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins \
	  || { echo "pin order: differs from 2.0"; exit 1; }
	@echo "pin order: the same as 2.0"

# EQUIVALENCE WITH RELEASE 1.3
# Release 1.3's RTL is commit 150a621's rtl/ with that commit's own
# eco/rtl.patch applied, taken from git into the build folder.  The units
# whose reads could pass an array's end in 1.3 are proved one by one, with
# 1.3's x free, and the rest of the design with those units as boxes.
EQUIV_1_3_DIR := $(RUN_DIR)/equiv_1_3
EQUIV_1_3_SRC := $(EQUIV_1_3_DIR)/release_1_3
EQUIV_1_3_FILELIST := $(EQUIV_1_3_SRC)/sgu.f
EQUIV_1_3_UNITS := sgu_ahb_regs:hclk:hresetn sgu_psum_xbar:clk:rst_n sgu_evict:clk:rst_n
# The SRAM wrappers are boxes on both sides of the top jobs and are not
# proved against 1.3 here, because their gated macro clocks differ from
# 1.3's.  equiv-sram-wrappers proves them against release 2.0's wrappers,
# which are 1.3's.
EQUIV_1_3_WRAPPERS := sgu_feature_ram sgu_psum_ram
EQUIV_1_3_BUDGET_S ?= 1800

$(EQUIV_1_3_FILELIST):
	@rm -rf $(EQUIV_1_3_SRC)
	@mkdir -p $(EQUIV_1_3_SRC)
	git archive $(RELEASE_1_3_COMMIT) rtl eco/rtl.patch | tar -x -C $(EQUIV_1_3_SRC)
	patch -p1 -s -d $(EQUIV_1_3_SRC) < $(EQUIV_1_3_SRC)/eco/rtl.patch
	sed 's|^rtl/|$(EQUIV_1_3_SRC)/rtl/|' $(EQUIV_1_3_SRC)/rtl/sgu.f > $@

# $(1) work folder, $(2) RTL file list, $(3) synthesis folder of the design
equiv_1_3_run = EQUIV_WORK=$(1) EQUIV_UNITS="$(EQUIV_1_3_UNITS)" EQUIV_WRAPPERS="$(EQUIV_1_3_WRAPPERS)" REFERENCE_FILELIST=$(EQUIV_1_3_FILELIST) \
  RTL_FILELIST=$(2) SYNTH_DIR=$(3) EQUIV_BUDGET_S=$(EQUIV_1_3_BUDGET_S) $(EQUIV_RELEASE_RUN) > $(1).log 2>&1

.PHONY: equiv-1.3 equiv-1.3-bad
equiv-1.3: $(SYNTH_NETLIST) $(DONT_USE_FILE) $(EQUIV_1_3_FILELIST) $(EQUIV_RELEASE_SCRIPT_FILES) $(SYNTH_SCRIPT_FILES)
	@echo "equivalence with release 1.3 (log $(EQUIV_1_3_DIR)/proof.log)"
	@$(call equiv_1_3_run,$(EQUIV_1_3_DIR)/proof,$(RTL_FILELIST),$(SYNTH_DIR)) \
	  || { grep "^release equivalence:" $(EQUIV_1_3_DIR)/proof.log; echo "equivalence with release 1.3 failed"; exit 1; }
	@grep "^release equivalence:" $(EQUIV_1_3_DIR)/proof.log

# BAD INPUT
# This checkout's RTL with tile_base resetting to 1, synthesized by the
# same rule.  The register unit's proof against 1.3 must end with a
# difference and its trace.
EQUIV_1_3_BAD_PATCH := tests/cases/equiv_tile_base_reset.patch
EQUIV_1_3_BAD_BUILD := $(EQUIV_1_3_DIR)/bad
EQUIV_1_3_BAD_SRC := $(EQUIV_1_3_BAD_BUILD)/src
EQUIV_1_3_BAD_SYNTH_DIR := $(EQUIV_1_3_BAD_BUILD)/flow/f$(FEATURE_BANKS)p$(PSUM_BANKS)/synth

equiv-1.3-bad: $(DONT_USE_FILE) $(EQUIV_1_3_FILELIST) $(EQUIV_RELEASE_SCRIPT_FILES) $(SYNTH_SCRIPT_FILES)
	@rm -rf $(EQUIV_1_3_BAD_SRC)
	@mkdir -p $(EQUIV_1_3_BAD_SRC)
	cp -r rtl $(EQUIV_1_3_BAD_SRC)/
	patch -p1 -s -d $(EQUIV_1_3_BAD_SRC) < $(EQUIV_1_3_BAD_PATCH)
	sed 's|^rtl/|$(EQUIV_1_3_BAD_SRC)/rtl/|' $(EQUIV_1_3_BAD_SRC)/rtl/sgu.f > $(EQUIV_1_3_BAD_SRC)/sgu.f
	+@$(MAKE) --no-print-directory BUILD=$(EQUIV_1_3_BAD_BUILD) RTL_FILELIST=$(EQUIV_1_3_BAD_SRC)/sgu.f synth
	! $(call equiv_1_3_run,$(EQUIV_1_3_DIR)/bad_proof,$(EQUIV_1_3_BAD_SRC)/sgu.f,$(EQUIV_1_3_BAD_SYNTH_DIR))
	@grep "^release equivalence:" $(EQUIV_1_3_DIR)/bad_proof.log
	@grep -q "job sgu_ahb_regs_release exit 1," $(EQUIV_1_3_DIR)/bad_proof.log
	@grep -q "counterexample of sgu_ahb_regs_release" $(EQUIV_1_3_DIR)/bad_proof.log

# PORTS OF THE SIX-BANK DERIVATIVE
# The derivative's timing models against the product's, arc by arc at SS
# and FF, and its routed south pin order against the product's, which must
# be the same.  Both view sets must be built first (make views, with and
# without FEATURE_BANKS=6 PSUM_BANKS=6).
PRODUCT_VIEW_DIR := $(BUILD)/flow/f5p5/views
DERIVATIVE_VIEW_DIR := $(BUILD)/flow/f6p6/views
PORT_DIFF_F6P6_DIR := $(BUILD)/port_diff/f6p6

.PHONY: port-diff-f6p6
port-diff-f6p6:
	@for file in $(PRODUCT_VIEW_DIR)/MANIFEST $(DERIVATIVE_VIEW_DIR)/MANIFEST; do \
	  test -f $$file || { echo "port diff: no view set at $$(dirname $$file)"; exit 1; }; \
	done
	@mkdir -p $(PORT_DIFF_F6P6_DIR)
	@for corner in ss ff; do \
	  python3 scripts/lib_compare.py $(PRODUCT_VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib $(DERIVATIVE_VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib 0.5 \
	    > $(PORT_DIFF_F6P6_DIR)/$$corner.txt || exit 1; \
	  head -n 1 $(PORT_DIFF_F6P6_DIR)/$$corner.txt; \
	done
	@cmp $(PRODUCT_VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins $(DERIVATIVE_VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins \
	  || { echo "pin order: the derivative's differs from the product's"; exit 1; }
	@echo "pin order: the same as the product's"
