source flow/common.tcl
source flow/backend.tcl

read_stage [file join [setting RUN_DIR] route.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
restrict_cells 0

set block [ord::get_db_block]

# PARASITICS
# The routing stage's own extraction, so that the final database follows
# from the routed one and the committed scripts alone.
set spef [file join [setting RUN_DIR] route.spef]
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
puts "eco: parasitics from $spef"
report_stage eco_start

# WHAT TO FIX
# Setup at SS, hold at FF and the electrical limits.  Edit scripts in
# ECO_EDITS change the netlist or the placement by commands on this
# database.
set setup_slack [worst_slack -max -corner ss]
set hold_slack [worst_slack -min -corner ff]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set edits [setting ECO_EDITS]
puts "eco: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps,\
    $limit_violations limit violations, [llength $edits] edit scripts"
set needed [expr {$setup_slack < [setting SETUP_SLACK_MARGIN] || $hold_slack < [setting FINAL_HOLD_MARGIN] || $limit_violations \
    || [llength $edits]}]

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

if {$needed} {
    # SNAPSHOT
    # Place and master of every cell and the pins of every signal net, so
    # that the round can tell what it changed.
    remove_fillers
    set before_cells {}
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    set before_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before_nets [$net getName] [net_pins $net]
        }
    }

    # EDITS AND REPAIR
    # The repair keeps the extracted parasitics of the nets it leaves as
    # they are; an estimate from the global routes would replace them all.
    # On extracted wires hold is repaired to FINAL_HOLD_MARGIN, and only
    # the endpoints that meet hold by less are padded.
    global_route -start_incremental
    foreach script $edits {
        puts "eco: edits from $script"
        source $script
    }
    repair_design
    restrict_cells 1
    repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
    restrict_cells 0
    repair_hold [setting FINAL_HOLD_MARGIN]

    # PLACEMENT
    # Cells that kept their master and place are locked, so only new and
    # resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name]} {
            continue
        }
        lassign [dict get $before_cells $name] master location orient status
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst $status
        }
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }

    # TOUCHED NETS
    # A net whose pins changed, or whose cells moved or changed master,
    # loses its wires and is routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before_cells $name] && [lrange [dict get $before_cells $name] 0 2] eq $now} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                dict set touched [[$term getNet] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file [report_path eco.congestion]

    # FILL AND ROUTE
    place_fill
    if {[dict size $touched]} {
        detailed_route -output_drc [report_path eco.drc] -verbose 1 \
            -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER]
    }
    global_connect
} else {
    puts "eco: nothing to fix, the routed design is passed on"
}

# CHECKS
check_placement -verbose
set antenna_count [check_antennas -report_file [report_path eco.antennas]]
puts "eco: $antenna_count antenna violations"
drt::check_drc -output_file [report_path eco.drc_check]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

# RESULTS
# The database, DEF and netlist are written ahead of extraction, which
# drops the router's patches.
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

run_hook eco
report_stage final
report_timing_paths final
file rename -force $database.partial $database
