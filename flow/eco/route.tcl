source flow/eco/common.tcl

read_stage [file join [setting RUN_DIR] eco_optimize.odb]
set ::clock_tree_built 1
read_eco_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# NETS TO ROUTE
# The earlier stages took the wires off every net whose pins changed.
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend open $net
    }
}
puts "eco route: [llength $open] nets without wires"

# GLOBAL ROUTE
# The incremental router routes the nets that change inside its session,
# so each open net has one pin taken off and put back.
global_route -start_incremental
foreach net $open {
    set term [lindex [$net getITerms] 0]
    $term disconnect
    $term connect $net
}
global_route -end_incremental -congestion_report_file [report_path eco_route.congestion]

# DETAILED ROUTE
detailed_route -output_drc [report_path eco_route.drc] -verbose 1 \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER]

set unrouted 0
foreach net $open {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "eco: $unrouted nets left without wires"
}

# RESULTS
set database [file join [setting RUN_DIR] eco_route.odb]
write_db $database.partial

# EXTRACTED TIMING
extract_parasitics -ext_model_file [setting RCX_RULES]
set spef [file join [setting RUN_DIR] eco_route.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_stage eco_route
report_timing_paths eco_route
file rename -force $database.partial $database
