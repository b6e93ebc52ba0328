source flow/eco/common.tcl

read_stage [file join [setting RUN_DIR] eco_scan.odb]
set ::clock_tree_built 1
read_eco_constraints
set_propagated_clock [all_clocks]
restrict_cells 0
set block [ord::get_db_block]

# REPAIR ON ESTIMATED WIRES
# The new logic comes from synthesis unrepaired, as the released logic
# did before its placement stage, and gets the same repair here, once
# its flops hang on their clock leaves and scan chains.
# Released cells stay locked throughout, since the repair legalises its
# own changes by moving neighbours.
set protected [protect_base $block]
set locked [lock_base_cells $block]
estimate_parasitics -placement
repair_design
restrict_cells 1
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
restrict_cells 0
detailed_placement
restore_status $locked
release_base $protected
foreach inst [new_cells $block] {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            drop_wire [$term getNet]
        }
    }
}
check_placement -verbose

report_stage eco_optimize
write_stage eco_optimize
