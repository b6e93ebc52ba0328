source flow/eco/common.tcl

read_stage [file join [setting RUN_DIR] eco_route.odb]
set ::clock_tree_built 1
read_eco_constraints
set_propagated_clock [all_clocks]
restrict_cells 0
set block [ord::get_db_block]
set spef [file join [setting RUN_DIR] eco_route.spef]
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_stage eco_repair_start

# RELEASED CELLS AND NETS
set protected [protect_base $block]
set locked [lock_base_cells $block]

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

set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

# REPAIR
# Setup and hold to the flow's margins, on the extracted wires.  The hold
# margin stays under the released layout's own worst hold slack in this
# view, so that only the new paths are padded.
global_route -start_incremental
repair_design
restrict_cells 1
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
restrict_cells 0
repair_timing -hold -hold_margin [setting ECO_HOLD_MARGIN]

detailed_placement
restore_status $locked

# TOUCHED NETS
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            dict set touched [[$term getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $before_nets [$net getName]]
            || [dict get $before_nets [$net getName]] ne [net_pins $net])} {
        dict set touched [$net getName] 1
    }
}
foreach name [dict keys $touched] {
    drop_wire [$block findNet $name]
}
puts "eco repair: [llength [new_cells $block]] new cells, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file [report_path eco_repair.congestion]
if {[dict size $touched]} {
    detailed_route -output_drc [report_path eco_repair.drc] -verbose 1 \
        -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER]
}

release_base $protected
write_stage eco_repair
