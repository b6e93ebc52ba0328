source flow/eco/common.tcl

read_stage [file join [setting RUN_DIR] eco_route.odb]
set block [ord::get_db_block]

# CHECKS
# The cells stand as in 2.1, so the placement check only confirms it; the
# rule checks look at the new wires among the held ones.
check_placement -verbose
set antenna_count [check_antennas -report_file [report_path eco_final.antennas]]
puts "eco final: $antenna_count antenna violations"
if {$antenna_count} {
    error "eco final: antenna violations on the new wires"
}
drt::check_drc -output_file [report_path eco_final.drc]
set channel [open [report_path eco_final.drc]]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
    error "eco final: routing rule violations, [regexp -all -line {violation type} $text] listed in [report_path eco_final.drc]"
}
puts "eco final: no routing rule violations"

# RESULTS
# The database, DEF and netlist are written ahead of extraction.
set database [file join [setting RUN_DIR] final.odb]
write_def [file join [setting RUN_DIR] final.def]
write_verilog [file join [setting RUN_DIR] final.v]
write_db $database.partial

# EXTRACTED TIMING
extract_parasitics -ext_model_file [setting RCX_RULES]
set spef [file join [setting RUN_DIR] final.spef]
write_spef $spef
read_eco_timing $spef
report_stage final
report_timing_paths final

set bindings {}
set flops {}
set channel [open [file join [setting RUN_DIR] spare_binding.txt]]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || ![llength $line]} {
        continue
    }
    if {[lindex $line 0] eq "flop"} {
        lappend flops [list [lindex $line 1] [lindex $line 2] [lindex $line 4]]
    } else {
        lappend bindings [lrange $line 0 2]
    }
}
close $channel
set failures [report_spare_paths $bindings [report_path eco_final.spare_paths]]
foreach line [report_crossings $flops] {
    puts "eco final: $line"
}
if {[llength $failures]} {
    error "eco final: [join $failures {; }]"
}
file rename -force $database.partial $database
