source flow/common.tcl
source flow/backend.tcl

read_stage [file join [setting RUN_DIR] cts.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
restrict_cells 1

# GLOBAL ROUTE
# One share for every signal layer, or layer and share pairs where the
# congestion report asks for more room on some layers.
set adjustment [setting ROUTE_LAYER_ADJUSTMENT]
if {[llength $adjustment] == 1} {
    set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] $adjustment
} else {
    foreach {layer share} $adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
}
global_route -congestion_report_file [report_path route.congestion] -verbose

proc congested_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
puts "route: [congested_edges [report_path route.congestion]] gcell edges over capacity"

source flow/port_clock.tcl

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]

# POWER RECOVERY
# Setup slack beyond RECOVER_POWER_MARGIN goes to smaller and slower cells,
# mostly SLVT cells that the repair at 1.0 GHz put on paths it no longer
# needs.
repair_timing -recover_power [setting RECOVER_POWER_PERCENT] -setup_margin [setting RECOVER_POWER_MARGIN]
restrict_cells 0
repair_hold [setting HOLD_SLACK_MARGIN]
detailed_placement
global_route -end_incremental -congestion_report_file [report_path route.congestion_repaired]
puts "route: [congested_edges [report_path route.congestion_repaired]] gcell edges over capacity after repair"
estimate_parasitics -global_routing
report_stage global_route

# ANTENNAS
# The kit's technology LEF has no antenna rules, so on it the repair is
# skipped and only the check after detailed routing remains.
set antenna_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        lappend antenna_layers [$layer getName]
    }
}
if {[llength $antenna_layers]} {
    set diodes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                lappend diodes [$master getName]
            }
        }
    }
    if {![llength $diodes]} {
        error "route: antenna rules on [join $antenna_layers], but no diode cell"
    }
    repair_antennas [lindex $diodes 0] -ratio_margin 30
    detailed_placement
} else {
    puts "route: no antenna rules in the technology LEF, nothing to repair"
}

# FILL
# Fill goes in before detailed routing, so that the router sees every
# shape of the fill cells.
place_fill

# DETAILED ROUTE
detailed_route -output_drc [report_path route.drc] -verbose 1 \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting MAX_ROUTING_LAYER]

# CHECKS
global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file [report_path route.antennas]]
puts "route: $antenna_count antenna violations"
drt::check_drc -output_file [report_path route.drc_check]

# RESULTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set database [file join [setting RUN_DIR] route.odb]
write_def [file join [setting RUN_DIR] route.def]
write_db $database.partial

# EXTRACTED TIMING
extract_parasitics -ext_model_file [setting RCX_RULES]
set spef [file join [setting RUN_DIR] route.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}

run_hook route
report_stage route
report_timing_paths route
file rename -force $database.partial $database
