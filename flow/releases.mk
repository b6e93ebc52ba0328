# EARLIER RELEASES
# Each earlier release is built from its own commit, checked out as a
# worktree under the build folder and made there with its own scripts and
# a clean environment.  The 1.0 final DEF is where sign-off's frozen check starts,
# and the 1.1 views are what the port table compares against.  A rebuilt
# DEF that differs from the released one stops the build.
RELEASE_DIR := $(BUILD)/releases
RELEASE_1_0_COMMIT := d16fb1e
RELEASE_1_1_COMMIT := dfec6f7
RELEASE_1_0_DEF_SHA256 := 4d35ef83faad761154263b44b2e43357981c3b24dab8ab5c8e120b75e648f63f
RELEASE_1_1_DEF_SHA256 := 81e4b4be3a411ae2a74e60a579f572ca37310fd15d2f42b77500d4abf67140dd
RELEASE_1_2_COMMIT := 37442c0
RELEASE_1_2_DEF_SHA256 := 7a2bdf54a58939fc32490a3614121bf0123b0a9c57aefc5b00ed9e2a5c742cc6
RELEASE_1_0_DEF := $(RELEASE_DIR)/1.0/build/flow/f5p5/final.def
RELEASE_1_1_VIEW_DIR := $(RELEASE_DIR)/1.1/build/eco/flow/f5p5/views
RELEASE_MAKE = env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" \
  PYTHON_EXE="$$PYTHON_EXE" make --no-print-directory THREADS=$(THREADS)

$(RELEASE_DIR)/%/Makefile:
	@rm -rf $(RELEASE_DIR)/$*
	@mkdir -p $(RELEASE_DIR)
	@git worktree prune
	git worktree add --detach --force $(RELEASE_DIR)/$* $(RELEASE_$(subst .,_,$*)_COMMIT)

$(RELEASE_1_0_DEF): | $(RELEASE_DIR)/1.0/Makefile
	@echo "release 1.0: layout (log $(RELEASE_DIR)/1.0.log)"
	@$(RELEASE_MAKE) -C $(RELEASE_DIR)/1.0 eco > $(RELEASE_DIR)/1.0.log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/1.0.log; echo "release 1.0: build failed"; exit 1; }
	@echo "$(RELEASE_1_0_DEF_SHA256)  $@" | sha256sum --check --quiet \
	  || { echo "release 1.0: $@ differs from the released DEF"; exit 1; }

$(RELEASE_1_1_VIEW_DIR)/MANIFEST: | $(RELEASE_DIR)/1.1/Makefile
	@echo "release 1.1: layout and views (log $(RELEASE_DIR)/1.1.log)"
	@$(RELEASE_MAKE) -C $(RELEASE_DIR)/1.1 eco-views > $(RELEASE_DIR)/1.1.log 2>&1 \
	  || { tail -n 20 $(RELEASE_DIR)/1.1.log; echo "release 1.1: build failed"; exit 1; }
	@echo "$(RELEASE_1_1_DEF_SHA256)  $(RELEASE_DIR)/1.1/build/eco/flow/f5p5/final.def" | sha256sum --check --quiet \
	  || { echo "release 1.1: the final DEF differs from the released one"; exit 1; }

.PHONY: release-1.0-def release-1.1-views port-diff check-release-1.2-def
release-1.0-def: $(RELEASE_1_0_DEF)
release-1.1-views: $(RELEASE_1_1_VIEW_DIR)/MANIFEST

# This checkout's own layout is release 1.2, built from the same sources as
# commit 37442c0, and its final DEF must be the released one.
RELEASE_1_2_CHECK_DEF ?= $(RUN_DIR)/final.def
check-release-1.2-def:
	@test -f $(RELEASE_1_2_CHECK_DEF) || { echo "release 1.2: no DEF $(RELEASE_1_2_CHECK_DEF)"; exit 1; }
	@echo "$(RELEASE_1_2_DEF_SHA256)  $(RELEASE_1_2_CHECK_DEF)" | sha256sum --check --quiet \
	  || { echo "release 1.2: $(RELEASE_1_2_CHECK_DEF) differs from the released DEF"; exit 1; }
	@echo "release 1.2: $(RELEASE_1_2_CHECK_DEF) is the released DEF"

# PORT DIFFERENCES
# This layout's timing models against release 1.1's, arc by arc at SS and
# FF, and its abstract and routed pin order against 1.1's.
PORT_DIFF_DIR := $(BUILD)/port_diff

port-diff: views release-1.1-views
	@mkdir -p $(PORT_DIFF_DIR)
	@for corner in ss ff; do \
	  python3 scripts/lib_compare.py $(RELEASE_1_1_VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib $(VIEW_DIR)/$(SYNTH_TOP)_$$corner.lib 0.5 \
	    > $(PORT_DIFF_DIR)/$$corner.txt || exit 1; \
	  head -n 1 $(PORT_DIFF_DIR)/$$corner.txt; \
	done
	@if cmp -s $(RELEASE_1_1_VIEW_DIR)/$(SYNTH_TOP).lef $(VIEW_DIR)/$(SYNTH_TOP).lef; then echo "LEF: the same as 1.1"; \
	  else diff $(RELEASE_1_1_VIEW_DIR)/$(SYNTH_TOP).lef $(VIEW_DIR)/$(SYNTH_TOP).lef > $(PORT_DIFF_DIR)/lef.diff; \
	  echo "LEF: differs from 1.1, $$(grep -c '^[<>]' $(PORT_DIFF_DIR)/lef.diff) lines in $(PORT_DIFF_DIR)/lef.diff"; fi
	@cmp $(RELEASE_1_1_VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins $(VIEW_DIR)/$(SYNTH_TOP)_south_routed.pins \
	  && echo "pin order: the same as 1.1"
