source flow/common.tcl

# NAMES
# Escaped names lose their backslashes, so that a query, the chain list and
# the SPEF name one object the same way.
proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# NETLIST WALKS
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc is_buffer_master {master_name} {
    return [regexp {^(BUF|HB)} $master_name]
}

# The place a net is driven from: its driver's cell or its input port.
proc source_place {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [centre [$driver getInst]]
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [port_centre $port]
        }
    }
    error "eco: net [plain_name $net] has no driver"
}

# HELD LAYERS
# Layers of a net's wires, a via counted on its upper layer.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            dict set layers [[$via getTopLayer] getName] 1
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

proc held_layers_of {net} {
    set held {}
    foreach layer [wire_layers $net] {
        if {$layer in [setting ECO_HELD_LAYERS]} {
            lappend held $layer
        }
    }
    return [lsort $held]
}

# SCAN CHAIN LIST
# As the stitch stage writes it: a header line a chain, then its flops in
# shift order.
proc read_chains {path} {
    set channel [open $path]
    set chains {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
            lappend chains [list $index $clock {}]
        } elseif {[string trim $line] ne "" && ![string match #* $line]} {
            set last [lindex $chains end]
            lset chains end 2 [concat [lindex $last 2] [list [string trim $line]]]
        }
    }
    close $channel
    foreach chain $chains {
        if {![llength [lindex $chain 2]]} {
            error "eco: chain [lindex $chain 0] of $path lists no flop"
        }
    }
    return $chains
}

proc write_chains {path chains} {
    set channel [open $path w]
    puts $channel "# chain clock flops: scan_in\[chain\] -> flops in shift order -> scan_out\[chain\]; each flop passes on QN"
    foreach chain $chains {
        lassign $chain index clock names
        puts $channel "chain $index $clock [llength $names]"
        foreach name $names {
            puts $channel "  $name"
        }
    }
    close $channel
}

# ECO TIMING
# Both sign-off modes with the 2.1 constraints: the layout's functional
# grade (scenes ss and ff) and scan shift (shift_ss and shift_ff).  Setup
# is read at SS and hold at FF.
set setup_scenes {ss shift_ss}
set hold_scenes {ff shift_ff}

proc read_eco_timing {spef} {
    set_mode func
    set_mode shift
    set_mode func
    define_scene shift_ss -mode shift -liberty [concat [setting LIBS_SS] [setting MACRO_LIBS]]
    define_scene shift_ff -mode shift -liberty [concat [setting LIBS_FF] [setting MACRO_LIBS]]

    source [setting RC_FILE]
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]

    # Nets that the ECO wires again are estimated on M3, the middle of the
    # layers that it routes on; every other net keeps the given extraction.
    set_wire_rc -signal -layer M3
    estimate_parasitics -placement
    read_spef $spef

    set ::clock_tree_built 1
    foreach mode {func shift} sdc [list [setting SDC_FILE] [setting SDC_SHIFT_FILE]] {
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Worst slack of the paths given by the find options, over the scenes.
proc worst_path_slack {delay scenes options} {
    set worst ""
    foreach end [find_timing_paths {*}$options -path_delay $delay -scenes $scenes -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# PATHS THROUGH THE USED SPARES
# Through each gate's output, and into and out of each flop, in both modes;
# a negative slack stops the stage, since only other spares could mend it,
# which is a new binding.  A gate with no timed path in the functional mode
# is an error as well.
proc report_spare_paths {bindings report} {
    global setup_scenes hold_scenes
    set output [open $report w]
    puts $output "# gate spare: setup func/shift at SS, hold func/shift at FF, ps; flops into D and SI and out of CLK; cross: crossing paths alone, no hold check"
    set failures {}
    set paths {}
    foreach binding $bindings {
        lassign $binding name master spare
        set cell [get_cells $spare]
        if {[string match SDF* $master]} {
            set groups [list [list -to [get_pins $spare/D]] [list -to [get_pins $spare/SI]] [list -from [get_pins $spare/CLK]]]
        } else {
            set groups [list [list -through [get_pins -of_objects $cell -filter "direction == output"]]]
        }
        set figures {}
        foreach delay {max min} scenes [list $setup_scenes $hold_scenes] {
            foreach scene $scenes {
                set worst ""
                foreach options $groups {
                    set slack [worst_path_slack $delay $scene $options]
                    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                        set worst $slack
                    }
                }
                if {$worst eq "" && $delay eq "min" && [crossings_only $groups $scene]} {
                    lappend figures cross
                    continue
                }
                if {$worst eq ""} {
                    lappend figures -
                    if {$scene in {ss ff}} {
                        lappend failures "$name untimed at $scene"
                    }
                    continue
                }
                lappend figures [format %.1f $worst]
                if {$worst < 0} {
                    lappend failures "$name [format %.1f $worst] ps at $scene"
                    lappend paths [failing_path $delay $scene $groups]
                }
            }
        }
        lassign $figures setup_func setup_shift hold_func hold_shift
        set line [format "%-18s %-20s setup %8s / %8s   hold %7s / %7s" $name $spare $setup_func $setup_shift $hold_func $hold_shift]
        puts $output $line
        puts "eco timing: $line"
    }
    foreach path $paths {
        puts $output \n$path
    }
    close $output
    return $failures
}

# A gate on a clock crossing alone has no hold check, since the constraints
# remove it between the clocks.  Its setup paths must all cross.
proc crossings_only {groups scene} {
    set setup_scene [expr {$scene eq "ff" ? "ss" : "shift_ss"}]
    set count 0
    foreach options $groups {
        foreach end [find_timing_paths {*}$options -path_delay max -scenes $setup_scene \
                -group_path_count 1000 -endpoint_path_count 1000] {
            if {[get_name [get_property $end startpoint_clock]] eq [get_name [get_property $end endpoint_clock]]} {
                return 0
            }
            incr count
        }
    }
    return [expr {$count > 0}]
}

proc failing_path {delay scene groups} {
    set text ""
    foreach options $groups {
        with_output_to_variable part {
            report_checks {*}$options -path_delay $delay -scenes $scene -slack_max 0 -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 1
        }
        append text $part
    }
    return $text
}

# CROSSINGS BETWEEN SPARE FLOPS
# From the clock pin of each spare flop to the D pin of each spare flop of
# another clock: the arrival at D, which holds no clock latency because the
# crossing bound leaves it out, and its slack at SS.  Flops of two clocks
# with no such path between them are an error, since the crossing then
# went untimed.
proc report_crossings {flops} {
    set lines {}
    set clocks {}
    foreach source $flops {
        lassign $source source_name source_spare source_clock
        dict set clocks $source_clock 1
        foreach target $flops {
            lassign $target target_name target_spare target_clock
            if {$target_clock eq $source_clock} {
                continue
            }
            set ends [find_timing_paths -from [get_pins $source_spare/CLK] -to [get_pins $target_spare/D] \
                -path_delay max -scenes ss -group_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set arrival [get_property [lindex [get_property $end points] end] arrival]
            lappend lines [format "crossing %s (%s, %s) to %s (%s, %s): arrival at D %.1f ps, slack %.1f ps at ss" \
                $source_name $source_spare $source_clock $target_name $target_spare $target_clock \
                $arrival [get_property $end slack]]
        }
    }
    if {[dict size $clocks] > 1 && ![llength $lines]} {
        error "eco: spare flops of [join [dict keys $clocks] { and }] with no timed path between them"
    }
    return $lines
}
