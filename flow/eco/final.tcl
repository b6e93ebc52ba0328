source flow/eco/common.tcl
source flow/backend.tcl

read_stage [file join [setting RUN_DIR] eco_repair.odb]
set ::clock_tree_built 1
read_eco_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Fill carries only the rails, which the grid's followpins already draw,
# so it goes in after the wires.
place_fill

# CHECKS
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file [report_path eco_final.antennas]]
puts "eco final: $antenna_count antenna violations"
drt::check_drc -output_file [report_path eco_final.drc_check]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

# RESULTS
set database [file join [setting RUN_DIR] final.odb]
write_def [file join [setting RUN_DIR] final.def]
write_verilog [file join [setting RUN_DIR] final.v]
write_db $database.partial

# EXTRACTED TIMING
extract_parasitics -ext_model_file [setting RCX_RULES]
set spef [file join [setting RUN_DIR] final.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_stage final
report_timing_paths final
file rename -force $database.partial $database
