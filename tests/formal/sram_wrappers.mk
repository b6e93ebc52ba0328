# SRAM WRAPPERS AGAINST RELEASE 2.0
# Each wrapper, with its macro's simulation model in place of the macro, is
# proved equal to release 2.0's for any inputs from equal memory contents:
# the read data and every memory word at every edge.  Release 2.0's
# wrappers and models, which are 1.3's, are taken from git into the build
# folder.  Another wrapper source can be given, e.g. a candidate or a bad
# case.
SRAM_EQUIV_DIR ?= $(BUILD)/equiv_sram
SRAM_EQUIV_RELEASE := $(RELEASE_2_0_COMMIT)
SRAM_EQUIV_RELEASE_DIR := $(SRAM_EQUIV_DIR)/release_2_0
SRAM_EQUIV_BUDGET_S ?= 600
SRAM_EQUIV_SCRIPT_FILES := tools/equiv_wrapper.tcl
SRAM_EQUIV_RUN = tclsh tools/equiv_wrapper.tcl
FEATURE_RAM_WRAPPER ?= rtl/sgu_feature_ram.sv
PSUM_RAM_WRAPPER ?= rtl/sgu_psum_ram.sv

.PHONY: equiv-sram-wrappers equiv-sram-wrappers-bad

define sram_release_sources
	@rm -rf $(SRAM_EQUIV_RELEASE_DIR)
	@mkdir -p $(SRAM_EQUIV_RELEASE_DIR)
	@for file in rtl/sgu_feature_ram.sv rtl/sgu_psum_ram.sv rtl/macros/fakeram7_256x32.sv rtl/macros/fakeregfile_64x64.sv; do \
	  git show $(SRAM_EQUIV_RELEASE):$$file > $(SRAM_EQUIV_RELEASE_DIR)/$$(basename $$file) || exit 1; \
	done
endef

# The register file model reads wclk as data in its read port, which the
# rule against clock pulses cannot pair even for the 2.0 wrapper against
# itself, so that rule is off for the partial-sum wrapper only.
# $(1) work folder, $(2) wrapper, $(3) its source, $(4) macro, $(5) macro array, $(6) pulse rule
sram_wrapper_proof = WRAPPER_WORK=$(1) WRAPPER_TOP=$(2) WRAPPER_MEMORY=$(5) \
  REFERENCE_SOURCES="$(SRAM_EQUIV_RELEASE_DIR)/$(2).sv $(SRAM_EQUIV_RELEASE_DIR)/$(4).sv" \
  CANDIDATE_SOURCES="$(3) rtl/sgu_clock_gate.sv rtl/macros/$(4).sv" WRAPPER_CONTROL_RULE=$(6) \
  THREADS=$(THREADS) WRAPPER_BUDGET_S=$(SRAM_EQUIV_BUDGET_S) $(SRAM_EQUIV_RUN) > $(1).log 2>&1

feature_ram_proof = $(call sram_wrapper_proof,$(1),sgu_feature_ram,$(2),fakeram7_256x32,u_macro.memory,on)
psum_ram_proof = $(call sram_wrapper_proof,$(1),sgu_psum_ram,$(2),fakeregfile_64x64,u_regfile.memory,off)

equiv-sram-wrappers: $(SRAM_EQUIV_SCRIPT_FILES)
	$(sram_release_sources)
	@$(call feature_ram_proof,$(SRAM_EQUIV_DIR)/feature,$(FEATURE_RAM_WRAPPER)) \
	  || { tail -n 20 $(SRAM_EQUIV_DIR)/feature.log; echo "feature RAM wrapper: not proved equal to release 2.0's"; exit 1; }
	@grep "^wrapper equivalence:" $(SRAM_EQUIV_DIR)/feature.log
	@$(call psum_ram_proof,$(SRAM_EQUIV_DIR)/psum,$(PSUM_RAM_WRAPPER)) \
	  || { tail -n 20 $(SRAM_EQUIV_DIR)/psum.log; echo "partial-sum RAM wrapper: not proved equal to release 2.0's"; exit 1; }
	@grep "^wrapper equivalence:" $(SRAM_EQUIV_DIR)/psum.log
	@echo "SRAM wrappers: both equal to release 2.0's"

# BAD INPUTS
# Gates that open one cycle late, a write gate on the read enable, and a
# bare AND in place of the gate's latch.  Each must end with a difference
# and its trace, not with an undecided or refused proof.
SRAM_EQUIV_BAD := feature:sgu_feature_ram_late_gate psum:sgu_psum_ram_late_gate psum:sgu_psum_ram_swapped_gate \
  feature:sgu_feature_ram_bare_and

equiv-sram-wrappers-bad: $(SRAM_EQUIV_SCRIPT_FILES)
	$(sram_release_sources)
	@for entry in $(SRAM_EQUIV_BAD); do \
	  wrapper=$${entry%%:*}; \
	  case=$${entry#*:}; \
	  status=0; \
	  if [ $$wrapper = feature ]; then \
	    $(call feature_ram_proof,$(SRAM_EQUIV_DIR)/bad_$$case,tests/cases/$$case.sv) || status=$$?; \
	  else \
	    $(call psum_ram_proof,$(SRAM_EQUIV_DIR)/bad_$$case,tests/cases/$$case.sv) || status=$$?; \
	  fi; \
	  grep "^wrapper equivalence:.*differs" $(SRAM_EQUIV_DIR)/bad_$$case.log; \
	  [ $$status -eq 1 ] || { tail -n 20 $(SRAM_EQUIV_DIR)/bad_$$case.log; echo "$$case: ended with $$status, not a difference"; exit 1; }; \
	done
	@echo "SRAM wrappers: every bad input is refused"
