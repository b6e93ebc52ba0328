# ADDER AGAINST RELEASE 1.4
# The adder keeps 1.4's registers, so each register's next value is proved
# equal to 1.4's, whose source is taken from git at build time under a new
# module name.  The bad input rounds ties away from zero and must fail.
ARITH_DIR ?= $(BUILD)/arith
ARITH_RELEASE := f9f614d
ARITH_ADD ?= rtl/sgu_fp32_add.sv

.PHONY: equiv-arith equiv-arith-bad

# $(1) folder, $(2) adder source
arith_proof = mkdir -p $(1) \
  && git show $(ARITH_RELEASE):rtl/sgu_fp32_add.sv | sed 's/^module sgu_fp32_add (/module sgu_fp32_add_1_4 (/' > $(1)/release_1_4.sv \
  && grep -q '^module sgu_fp32_add_1_4 (' $(1)/release_1_4.sv \
  && ARITH_REFERENCE=$(1)/release_1_4.sv ARITH_ADD=$(2) yosys -q -l $(1)/proof.log -c tests/formal/arith_equiv.tcl > /dev/null 2>&1

equiv-arith:
	$(call arith_proof,$(ARITH_DIR)/proof,$(ARITH_ADD))
	@grep "Of those cells" $(ARITH_DIR)/proof/proof.log
	@grep -q "Equivalence successfully proven" $(ARITH_DIR)/proof/proof.log
	@echo "adder: every register equal to release 1.4's"

equiv-arith-bad:
	mkdir -p $(ARITH_DIR)/bad
	sed 's/assign round_up = guard && (sticky || kept\[0\]);/assign round_up = guard;/' \
	  $(ARITH_ADD) > $(ARITH_DIR)/bad/sgu_fp32_add.sv
	! cmp -s $(ARITH_ADD) $(ARITH_DIR)/bad/sgu_fp32_add.sv
	! { $(call arith_proof,$(ARITH_DIR)/bad,$(ARITH_DIR)/bad/sgu_fp32_add.sv); }
	grep "Found [0-9]* unproven .equiv cells in 'equiv_status -assert'" $(ARITH_DIR)/bad/proof.log
	@echo "adder: the bad input is refused"

# SURVIVING MUTANTS
# Each survivor of sign-off's mutant run is a patch to a copy of the RTL,
# compared with its unit after a reset.  One listed as equal must prove
# equal.  One listed as different must show a difference, and is either
# killed by a unit test (lzc_group by unit-adder-cancel, cdc_idle_stuck by
# unit-cdc-reset) or explained in the release bench's README
# (launch_gate_clock).  Any other end of a proof fails.
MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_BUDGET_S ?= 600
MUTANT_SCRIPT_FILES := tools/equiv_mutant.tcl
MUTANT_RUN = tclsh tools/equiv_mutant.tcl

# name:unit:clocks:resets:held inputs:verdict, lists joined by commas
MUTANTS ?= lzc_group:sgu_fp32_add:clk:rst_n::different \
  launch_gate_clock:sgu_core_cdc:clk,hclk:rst_n,hresetn:test_enable:different \
  cdc_idle_stuck:sgu_core_cdc:clk,hclk:rst_n,hresetn:test_enable:different \
  cdc_age_bit:sgu_core_cdc:clk,hclk:rst_n,hresetn:test_enable:equal

.PHONY: equiv-mutants equiv-mutants-bad

equiv-mutants: $(MUTANT_SCRIPT_FILES)
	@for entry in $(MUTANTS); do \
	  IFS=: read -r name unit clocks resets held verdict <<< "$$entry"; \
	  folder=$(MUTANT_DIR)/$$name; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/source; \
	  cp -r rtl $$folder/source/; \
	  patch -p1 -s -d $$folder/source < tests/cases/mutant_$$name.patch || exit 1; \
	  sed "s|^rtl/|$$folder/source/rtl/|" $(RTL_FILELIST) > $$folder/source/sgu.f; \
	  status=0; \
	  MUTANT_WORK=$$folder/proof MUTANT_TOP=$$unit MUTANT_FILELIST=$$folder/source/sgu.f RTL_FILELIST=$(RTL_FILELIST) \
	    MUTANT_CLOCKS=$$clocks MUTANT_RESETS=$$resets MUTANT_HELD=$$held THREADS=$(THREADS) \
	    MUTANT_BUDGET_S=$(MUTANT_BUDGET_S) $(MUTANT_RUN) > $$folder/proof.log 2>&1 || status=$$?; \
	  grep "^mutant equivalence:" $$folder/proof.log; \
	  case $$verdict:$$status in \
	    equal:0|different:1) echo "mutant $$name: $$verdict, as listed";; \
	    *) echo "mutant $$name: listed as $$verdict, but the proof ended with $$status (log $$folder/proof.log)"; exit 1;; \
	  esac; \
	done

# BAD INPUT
# The adder's survivor listed as equal, and the same constant flipped in
# the lowest group, which reads only the zeros below the total, listed as
# different.  Both must fail.
MUTANTS_BAD := lzc_group:sgu_fp32_add:clk:rst_n::equal lzc_lowest_group:sgu_fp32_add:clk:rst_n::different

equiv-mutants-bad: $(MUTANT_SCRIPT_FILES)
	@mkdir -p $(MUTANT_DIR)
	@for entry in $(MUTANTS_BAD); do \
	  ! $(MAKE) --no-print-directory equiv-mutants MUTANTS=$$entry MUTANT_DIR=$(MUTANT_DIR)/bad \
	    > $(MUTANT_DIR)/bad_$${entry%%:*}.log 2>&1 || { echo "mutant $$entry was not refused"; exit 1; }; \
	  grep "listed as" $(MUTANT_DIR)/bad_$${entry%%:*}.log; \
	done
	@echo "mutants: both bad inputs are refused"
