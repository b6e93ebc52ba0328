source flow/common.tcl
source flow/backend.tcl
source flow/units.tcl

# INPUTS
# RUN_DIR holds the clock-tree database, or with TRACE_STAGE=route the
# routed database and its extraction, which are then only timed.
foreach name {RUN_DIR TRACE_DIR TRACE_NAME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hold margin trace: $name is not set"
    }
}
proc optional {name {default ""}} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set trace_dir $::env(TRACE_DIR)
set trace_name $::env(TRACE_NAME)
set stage [optional TRACE_STAGE replay]
if {$stage ni {replay route}} {
    error "hold margin trace: TRACE_STAGE is $stage, not replay or route"
}
set slack_cap 40.0
set kinds {}
file mkdir $trace_dir

# END PINS
# Every hold check at FF within slack_cap, worst path each, and every
# macro input with a hold check whatever its slack.
proc macro_inputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" \
                && [[$term getMTerm] getName] ni [setting MACRO_CLOCK_PINS]} {
                lappend pins [sta::db_to_sta_pin $term]
            }
        }
    }
    return $pins
}

proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [get_property [$pin instance] ref_name]
    if {$master in [setting MACROS]} {
        return $master
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        return register
    }
    return other
}

proc hold_slacks {corner} {
    global slack_cap kinds
    set slacks {}
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $slack_cap] {
        set pin [get_property $path endpoint]
        set name [clean_name [get_full_name $pin]]
        dict set slacks $name [get_property $path slack]
        dict set kinds $name [end_kind $pin]
    }
    foreach pin [macro_inputs] {
        set name [clean_name [get_full_name $pin]]
        if {[dict exists $slacks $name]} {
            continue
        }
        foreach path [find_timing_paths -to $pin -path_delay min -corner $corner] {
            dict set slacks $name [get_property $path slack]
            dict set kinds $name [end_kind $pin]
        }
    }
    return $slacks
}

# Hold buffers whose fanout, through repeaters, ends at each pin.
proc hold_buffers {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} {
            continue
        }
        foreach sink [lsort -unique [end_sinks $inst]] {
            lassign $sink load pin
            if {$load ne ""} {
                dict incr counts [clean_name [$load getName]]/$pin
            }
        }
    }
    return $counts
}

proc hold_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr count
        }
    }
    return $count
}

proc count_at {counts name} {
    return [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
}

proc format_slack {slacks name} {
    if {![dict exists $slacks $name]} {
        return NA
    }
    return [format %.2f [dict get $slacks $name]]
}

proc write_table {path columns rows} {
    set channel [open $path w]
    puts $channel [join $columns \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
    puts "hold margin trace: wrote $path ([llength $rows] rows)"
}

# Full hold paths at FF of the pins named in TRACE_PINS.
proc report_pins {path} {
    if {[optional TRACE_PINS] eq ""} {
        return
    }
    set channel [open $path w]
    close $channel
    foreach name [optional TRACE_PINS] {
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            error "hold margin trace: no pin $name"
        }
        report_checks -to $pins -path_delay min -corner ff -format full_clock_expanded \
            -fields {slew capacitance input_pin} -digits 2 >> $path
    }
}

proc read_extraction {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# ROUTED DATABASE ON ITS EXTRACTION
if {$stage eq "route"} {
    set database [file join [setting RUN_DIR] route.odb]
    set spef [file join [setting RUN_DIR] route.spef]
    foreach file [list $database $spef] {
        if {![file readable $file]} {
            error "hold margin trace: no readable $file"
        }
    }
    read_stage $database
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_extraction $spef
    set slacks [hold_slacks ff]
    set buffers [hold_buffers]
    set rows {}
    foreach name [lsort [dict keys $slacks]] {
        lappend rows [list $name [dict get $kinds $name] [format_slack $slacks $name] [count_at $buffers $name]]
    }
    write_table [file join $trace_dir $trace_name.tsv] {pin kind ff_slack buffers} $rows
    report_pins [file join $trace_dir $trace_name.paths]
    puts "hold margin trace: [hold_count] hold buffers in $database"
}

# ROUTING STAGE UP TO ITS HOLD REPAIR
# The steps of flow/route.tcl, with reports going to TRACE_DIR.
if {$stage eq "replay"} {
    set database [file join [setting RUN_DIR] cts.odb]
    if {![file readable $database]} {
        error "hold margin trace: no readable database $database"
    }
    read_stage $database
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    restrict_cells 1

    set adjustment [setting ROUTE_LAYER_ADJUSTMENT]
    if {[llength $adjustment] == 1} {
        set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] $adjustment
    } else {
        foreach {layer share} $adjustment {
            set_global_routing_layer_adjustment $layer $share
        }
    }
    global_route -congestion_report_file [file join $trace_dir $trace_name.congestion]
    source flow/port_clock.tcl

    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
    restrict_cells 0

    # A trial file changes the design or its constraints just ahead of the
    # hold repair, and the trace times what it leaves.
    if {[optional TRACE_TRIAL] ne ""} {
        puts "hold margin trace: trial [optional TRACE_TRIAL]"
        source [optional TRACE_TRIAL]
    }

    # BEFORE THE HOLD REPAIR
    set before [hold_slacks ff]
    set before_ss [hold_slacks ss]
    set buffers_before [hold_buffers]
    report_pins [file join $trace_dir $trace_name.before.paths]

    # HOLD REPAIR
    set hold_options [optional HOLD_OPTIONS]
    puts "hold margin trace: repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN] $hold_options"
    repair_timing -hold -hold_margin [setting HOLD_SLACK_MARGIN] {*}$hold_options
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing

    # AFTER THE HOLD REPAIR
    set after [hold_slacks ff]
    set buffers_after [hold_buffers]
    report_pins [file join $trace_dir $trace_name.after.paths]
    set route_count [hold_count]
    puts "hold margin trace: $route_count hold buffers after the repair"

    # ROUTED AND EXTRACTED
    # With TRACE_ROUTE=1 the rest of the routing stage follows, without the
    # antenna repair, which the kit's LEF gives no rules for.  The final
    # stage's repair then runs on the extraction as flow/eco.tcl runs it,
    # and its buffers are counted.  The final stage routes and extracts its
    # changes again, which is left out here.
    set routed {}
    set final_buffers {}
    set final_after {}
    if {[optional TRACE_ROUTE 0]} {
        place_fill
        detailed_route -output_drc [file join $trace_dir $trace_name.drc] -verbose 1 \
            -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER]
        extract_parasitics -ext_model_file [setting RCX_RULES]
        set spef [file join $trace_dir $trace_name.spef]
        write_spef $spef
        read_extraction $spef
        set routed [hold_slacks ff]
        report_pins [file join $trace_dir $trace_name.routed.paths]

        set setup_slack [worst_slack -max -corner ss]
        set hold_slack [worst_slack -min -corner ff]
        set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count]}]
        puts [format "hold margin trace: extracted setup %.1f ps, hold %.1f ps, %d limit violations" \
            $setup_slack $hold_slack $limit_violations]
        if {$setup_slack < [setting SETUP_SLACK_MARGIN] || $hold_slack < [setting FINAL_HOLD_MARGIN] || $limit_violations} {
            remove_fillers
            global_route -start_incremental
            repair_design
            restrict_cells 1
            repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
            restrict_cells 0
            repair_timing -hold -hold_margin [setting FINAL_HOLD_MARGIN] {*}[optional FINAL_HOLD_OPTIONS]
        }
        set final_after [hold_slacks ff]
        set final_buffers [hold_buffers]
        puts "hold margin trace: [expr {[hold_count] - $route_count}] hold buffers from the repair on the extraction"
    }

    set rows {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set added [expr {[count_at $buffers_after $name] - [count_at $buffers_before $name]}]
        set row [list $name [dict get $kinds $name] [format_slack $before $name] [format_slack $before_ss $name] \
            $added [format_slack $after $name]]
        if {[dict size $routed]} {
            lappend row [format_slack $routed $name] [expr {[count_at $final_buffers $name] - [count_at $buffers_after $name]}] \
                [format_slack $final_after $name]
        }
        lappend rows $row
    }
    set columns {pin kind ff_before ss_before buffers ff_after}
    if {[dict size $routed]} {
        lappend columns ff_routed final_buffers ff_final
    }
    write_table [file join $trace_dir $trace_name.tsv] $columns $rows
}
