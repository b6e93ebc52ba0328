yosys read_slang $::env(ARITH_REFERENCE) $::env(ARITH_ADD)
yosys proc
yosys opt_clean

# Registers and ports pair by name; the other nets of the new form are
# hidden, so that a rebuilt net is not paired with one of the same name.
yosys rename -hide sgu_fp32_add/w:* sgu_fp32_add/x:* %d sgu_fp32_add/w:stage* %d sgu_fp32_add/w:sum %d sgu_fp32_add/w:out_valid %d
yosys equiv_make sgu_fp32_add_1_4 sgu_fp32_add equiv
yosys hierarchy -top equiv
yosys equiv_simple -undef
yosys equiv_induct -undef
yosys equiv_status -assert
