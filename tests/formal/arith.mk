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
