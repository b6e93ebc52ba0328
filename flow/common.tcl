# SETTINGS
# Every setting comes from the environment that flow/flow.mk exports.
proc setting {name} {
    if {![info exists ::env($name)]} {
        error "layout: $name is not set"
    }
    return $::env($name)
}

proc run_hook {name} {
    if {[info exists ::env(TOOL_HOOKS)]} {
        set hook [file join $::env(TOOL_HOOKS) $name.tcl]
        if {[file exists $hook]} {
            uplevel #0 [list source $hook]
        }
    }
}

# LIBRARIES
# SS for setup and FF for hold share the extracted RC of the kit; the
# SRAM views are typical-only and stand in at both corners.
proc read_libraries {} {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
    define_corners ss ff
    foreach lib [setting LIBS_SS] {
        read_liberty -corner ss $lib
    }
    foreach lib [setting LIBS_FF] {
        read_liberty -corner ff $lib
    }
    foreach lib [setting MACRO_LIBS] {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
}

proc read_stage {input} {
    read_libraries
    read_db $input
}

# CONSTRAINTS
proc read_constraints {} {
    read_sdc [setting SDC_FILE]
    source flow/scan_timing.tcl
    source [setting RC_FILE]

    # The kit gives M8 and M9 no resistance, which the grid analysis needs.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting MIN_CLOCK_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
    run_hook constraints
}

# CELL RESTRICTIONS
# The dont-use list holds the cells withdrawn from the approved list and
# the flow's own bars.  SLVT is barred except where repair needs it.
proc dont_use_list {} {
    set channel [open [setting DONT_USE_FILE]]
    set cells [split [string trim [read $channel]] \n]
    close $channel
    return $cells
}

proc restrict_cells {allow_slvt} {
    set barred [dont_use_list]
    set_dont_use $barred
    set fast [get_lib_cells *_ASAP7_75t_SL]
    if {$allow_slvt} {
        set free {}
        foreach cell $fast {
            if {[get_name $cell] ni $barred} {
                lappend free $cell
            }
        }
        unset_dont_use $free
    } else {
        set_dont_use $fast
    }
}

# HOLD REPAIR
# The tool hook may add options of the layout tool's own.
proc repair_hold {margin} {
    set ::hold_repair_options {}
    run_hook hold_repair
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
}

# RESULTS
proc write_stage {name} {
    set path [file join [setting RUN_DIR] $name.odb]
    write_db $path.partial
    file rename -force $path.partial $path
}

proc report_path {name} {
    file mkdir [setting REPORT_DIR]
    return [file join [setting REPORT_DIR] $name]
}

# Worst and total negative slack at each corner, utilization and the Vt
# mix, as one line of key=value pairs for the run table.
proc report_stage {stage} {
    set figures [list stage=$stage]
    foreach corner {ss ff} kind {max min} label {setup hold} {
        set worst [worst_slack -$kind -corner $corner]
        set total [total_negative_slack -$kind -corner $corner]
        lappend figures ${label}_worst_ps=[format %.1f $worst]
        lappend figures ${label}_tns_ps=[format %.1f $total]
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron])**2}]
    set cell_area 0.0
    set counts [dict create all 0 flops 0 L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
        set cell_area [expr {$cell_area + $area}]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set name [$master getName]
        dict incr counts all
        dict incr counts [lindex [split $name _] end]
        if {[regexp {^(DFF|SDF)} $name]} {
            dict incr counts flops
        }
    }
    lappend figures utilization_pct=[format %.1f [expr {100.0 * $cell_area / $core_area}]]
    lappend figures cells=[dict get $counts all] flops=[dict get $counts flops]
    foreach vt {L R SL} {
        lappend figures ${vt}_pct=[format %.1f [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts all])}]]
    }
    set line [join $figures " "]
    puts "FIGURES $line"
    set channel [open [report_path $stage.figures] w]
    puts $channel $line
    close $channel
}

proc report_timing_paths {stage} {
    foreach corner {ss ff} kind {max min} {
        report_checks -corner $corner -path_delay $kind -group_path_count 20 -sort_by_slack -format full_clock_expanded \
            -fields {slew capacitance fanout input_pin} -digits 1 > [report_path $stage.$corner.$kind.paths]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path $stage.limits]
}

proc is_clock_port {name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_name $source] eq $name} {
                return 1
            }
        }
    }
    return 0
}
