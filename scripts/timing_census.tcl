source flow/common.tcl

# LAYOUT AND CONSTRAINTS
# The functional constraints of the grade under test at SS, as sign-off
# reads them: scan_en and test_mode held at 0, derates and uncertainty in.
# A routed database gets its propagated clocks and its own extraction; a
# placed one gets ideal clocks and placement parasitics, as the placement
# stage sees it.
set layout [setting CENSUS_LAYOUT]
set spef [setting CENSUS_SPEF]
read_stage $layout
source [setting RC_FILE]
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
if {$spef ne "none"} {
    set ::clock_tree_built 1
}
read_sdc [setting CENSUS_SDC]
if {$spef ne "none"} {
    set_propagated_clock [all_clocks]
    read_spef -corner ss $spef
} else {
    estimate_parasitics -placement
}

# FAILING ENDS
# One line for each endpoint bit under CENSUS_SLACK_MAX of setup slack at
# SS (0: every end that misses), with its worst path split into logic,
# buffers, wire and skew.
report_failing_paths -format tsv -bits -slack_max [setting CENSUS_SLACK_MAX] -scene ss -file [setting CENSUS_OUT]
puts "census: worst setup at SS [format %.1f [worst_slack -max -corner ss]] ps"
puts "census: total negative setup slack at SS [format %.1f [total_negative_slack -max -corner ss]] ps"
puts "census: [setting CENSUS_OUT]"

# PORT PATHS
# The worst setup slack from each stream input and to each stream output.
proc worst_path {args} {
    set paths [find_timing_paths -corner ss -path_delay max {*}$args]
    if {![llength $paths]} {
        error "census: no path for $args"
    }
    set path [lindex $paths 0]
    return [format "%.1f %s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set channel [open [setting CENSUS_OUT].ports w]
foreach {label direction ports} {
    edge from {edge_valid edge_data*}
    active from {active_valid active_data*}
    fill from {fill_valid fill_data*}
    psum_ready from {psum_ready}
    edge_ready to {edge_ready}
    active_ready to {active_ready}
    fill_ready to {fill_ready}
    psum to {psum_valid psum_data*}
} {
    puts $channel "$label $direction [worst_path -$direction [get_ports $ports]]"
}
close $channel
