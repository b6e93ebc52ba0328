source flow/common.tcl

# The functional constraints at SS on a given extraction, so that the
# worst paths can be read as sign-off sees them.
read_stage [setting WORST_LAYOUT]
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
read_spef -corner ss [setting WORST_SPEF]

report_checks -corner ss -path_delay max -group_path_count [setting WORST_COUNT] -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > [setting WORST_REPORT]
puts "worst paths: [setting WORST_REPORT]"

# PORT PATHS
# The worst setup slack from the stream inputs, and into the clock gates of
# the input skid buffers, whose registers take the port clock branch.
proc worst_setup {args} {
    set paths [find_timing_paths -corner ss -path_delay max {*}$args]
    if {![llength $paths]} {
        error "worst paths: no path for $args"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set stream_inputs [get_ports -filter "direction == input" {edge_* active_* fill_*}]
puts "worst paths: from the stream inputs [worst_setup -from $stream_inputs] ps"
puts "worst paths: into the input skid clock gates [worst_setup -to [get_pins {u_stream_in.u_edge.clockgate*/ENA u_stream_in.u_active.clockgate*/ENA u_stream_in.u_fill.clockgate*/ENA}]] ps"
foreach stream {edge active fill} {
    puts "worst paths: into the $stream skid clock gates [worst_setup -to [get_pins u_stream_in.u_$stream.clockgate*/ENA]] ps"
}
foreach {label pattern} {"feature RAM enables" *u_macro/ce_in "register file read enables" *u_regfile/ren_in
                          "register file write enables" *u_regfile/wen_in} {
    puts "worst paths: into the $label [worst_setup -to [get_pins -hierarchical $pattern]] ps"
}
