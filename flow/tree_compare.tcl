source flow/common.tcl
source flow/backend.tcl

# DATABASE AND CLOCKS
define_corners tt
foreach lib [concat [setting LIBS_TT] [setting MACRO_LIBS]] {
    read_liberty -corner tt $lib
}
read_db [setting TREE_LAYOUT]
read_sdc [setting TREE_SDC]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# NAMES
# Units are the first three levels of the hierarchy with their indices
# taken out, so that the banks and lanes of one kind add up.
proc unit_of {name} {
    set plain [regsub -all {\[[0-9]+\]} [string map {\\ {}} $name] ""]
    set path [lrange [split $plain .] 0 end-1]
    if {![llength $path]} {
        return top
    }
    return [join [lrange $path 0 2] .]
}

proc buffer_kind {name} {
    if {[string match clkbuf_leaf_* $name]} {
        return leaf
    }
    if {[string match clkbuf_* $name] || [regexp {_root$} $name]} {
        return trunk
    }
    if {[string match macro_clock* $name]} {
        return macro
    }
    if {[regexp {^port_clock_leaf_[0-9]+$} $name]} {
        return port
    }
    if {[regexp {^port_clock_leaf_[0-9]+_delay$} $name]} {
        return port_delay
    }
    return other
}

proc short_master {name} {
    return [regsub {_ASAP7_75t_[A-Z]+$} $name ""]
}

# Routed length where the net has wires, else the half perimeter of its
# pins, in um.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list [expr {[$wire getLength] / $::dbu}] routed]
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {!$found} {
            lassign [centre [$term getInst]] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} {
        return [list 0.0 estimated]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    return [list $length estimated]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return ""
}

proc tally {text key {amount 1}} {
    upvar $text table
    if {![dict exists $table $key]} {
        dict set table $key 0
    }
    dict set table $key [expr {[dict get $table $key] + $amount}]
}

proc sorted_pairs {table} {
    set pairs {}
    foreach key [lsort -dictionary [dict keys $table]] {
        lappend pairs "$key:[dict get $table $key]"
    }
    return [join $pairs " "]
}

# DESIGN COUNTS
# Every register and clock gate of the design, reached by a clock or not.
set design_registers 0
set design_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        incr design_gates
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} {
        incr design_registers
    }
}

# POWER
# The buffers of a clock switch with the clock alone, so their power
# needs no activity from a simulation.  A clock gate's output follows its
# enable: with TREE_ACTIVITY, the testbench's activity that sign-off wrote
# for this netlist, it is the workload's, else that of the default
# activity of the data nets.
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
set activity [expr {[info exists ::env(TREE_ACTIVITY)] ? $::env(TREE_ACTIVITY) : ""}]
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef -corner tt $spef
} else {
    source [setting RC_FILE]
    set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
    estimate_parasitics -placement
}

# The activity file gives transitions a second and the duty of each pin
# and port, and names the setters of another timer, so these two are
# defined here on the layout tool's own command.
proc set_pin_density {objects rate duty} {
    set density [expr {$rate * [sta::time_ui_sta 1.0]}]
    set_power_activity -pins $objects -density $density -duty $duty
}

proc set_port_density {objects rate duty} {
    set density [expr {$rate * [sta::time_ui_sta 1.0]}]
    set_power_activity -input_ports $objects -density $density -duty $duty
}

if {$activity ne ""} {
    namespace eval ::so {}
    interp alias {} ::sta::set_power_pin_activity {} set_pin_density
    interp alias {} ::sta::set_power_input_port_activity {} set_port_density
    source $activity
}

# Internal, switching and total power of one cell in mW.
proc power_mw {name} {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        fail "no timing view of $name"
    }
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
    return [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
}

proc add_power {text kind name} {
    upvar $text table
    lassign [power_mw $name] internal switching total
    tally table "$kind internal" $internal
    tally table "$kind switching" $switching
    tally table $kind $total
}

# WALK
# The report, the list of clock cells and the figures for the side by
# side table are written under temporary names and renamed once every
# clock has been walked, so that a failed run leaves none of them.
set outputs [list [setting TREE_REPORT] [setting TREE_REPORT].cells [setting TREE_REPORT].figures]
file delete {*}$outputs
set channels [lmap path $outputs { open $path.partial w }]
lassign $channels report cell_list figures

proc fail {message} {
    foreach channel $::channels path $::outputs {
        close $channel
        file delete $path.partial
    }
    error "tree: $message"
}
puts $report "layout: [setting TREE_LAYOUT]"
puts $report "constraints: [setting TREE_SDC]"
puts $report "parasitics: [expr {$spef eq "" ? "placement estimates" : $spef}]"
puts $report "activity: [expr {$activity eq "" ? "clocks, and the default on data nets" : $activity}]"
puts $report "design: $design_registers registers, $design_gates clock gates"
puts $figures "design.registers $design_registers"
puts $figures "design.clock_gates $design_gates"

foreach clock_name [setting TREE_CLOCKS] {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        fail "no clock $clock_name in [setting TREE_SDC]"
    }
    set sources [get_property $clock sources]
    if {![llength $sources]} {
        fail "clock $clock_name has no source"
    }
    set port [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no clock net at the $clock_name port of [setting TREE_LAYOUT]"
    }
    set period [get_property $clock period]

    set levels {}
    set kinds {}
    set masters {}
    set gate_masters {}
    set units {}
    set gated_units {}
    set gates 0
    set gate_loads {}
    set macro_pins 0
    set port_leaf_registers 0
    set others {}
    set tree_sinks 0
    set sink_slews {}
    set leaf_nets 0
    set leaf_length 0.0
    set leaf_lengths {}
    set tree_length 0.0
    set net_counts {}
    set leaf_mix {}
    set net_wire {}
    set length_kind routed
    set power [dict create]

    # Each entry is a net, the level of its loads, whether a clock gate or
    # a port leaf stands above it, and the kind and master of its driver.
    set queue [list [list [$port getNet] 1 0 0 "" ""]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level gated under_port driver_kind driver_master
        lassign [net_length $net] length measure
        if {$measure ne "routed"} {
            set length_kind estimated
        }
        set tree_length [expr {$tree_length + $length}]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$term getMTerm] getName]
            if {[is_buffer $inst]} {
                set name [$inst getName]
                set kind [buffer_kind $name]
                set output [output_net $inst]
                set fanout 0
                if {$output ne ""} {
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal]} {
                            incr fanout
                        }
                    }
                    lappend queue [list $output [expr {$level + 1}] $gated [expr {$under_port || [string match port* $kind]}] $kind \
                        [short_master $master_name]]
                }
                set short [short_master $master_name]
                if {$driver_kind eq "leaf"} {
                    tally leaf_mix "$driver_master buffers"
                }
                dict lappend levels $level [list $short $fanout $kind]
                tally kinds $kind
                tally masters "$kind $short"
                add_power power $kind $name
                puts $cell_list [format "%s %s %s %d %d %s" $clock_name $name $short $level $fanout $kind]
                continue
            }
            if {$driver_kind in {"" leaf trunk other}} {
                incr tree_sinks
                lappend sink_slews [get_property [sta::db_to_sta_pin $term] slew_max_rise]
            }
            if {[$master isBlock]} {
                incr macro_pins
            } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
                incr gates
                tally gate_masters [short_master $master_name]
                add_power power gate [$inst getName]
                set output [output_net $inst]
                set loads 0
                if {$output ne ""} {
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal]} {
                            incr loads
                        }
                    }
                    lappend queue [list $output [expr {$level + 1}] 1 $under_port gate [short_master $master_name]]
                }
                if {$driver_kind eq "leaf"} {
                    tally leaf_mix "$driver_master gates"
                }
                lappend gate_loads $loads
                puts $cell_list [format "%s %s %s %d %d gate" $clock_name [$inst getName] [short_master $master_name] $level $loads]
            } elseif {$pin eq "CLK"} {
                tally [expr {$gated ? "gated_units" : "units"}] [unit_of [$inst getName]]
                if {$driver_kind eq "leaf"} {
                    tally leaf_mix "$driver_master registers"
                }
                if {$under_port} {
                    incr port_leaf_registers
                }
            } else {
                tally others "$master_name/$pin"
            }
        }
        set label [expr {$driver_kind eq "" ? "clock port" : $driver_kind}]
        tally net_counts $label
        tally net_wire $label $length
        if {$driver_kind eq "leaf"} {
            tally leaf_mix "$driver_master leaves"
            incr leaf_nets
            set leaf_length [expr {$leaf_length + $length}]
            lappend leaf_lengths $length
        }
    }

    set count [tcl::mathop::+ 0 {*}[dict values $kinds]]
    if {!$count} {
        fail "the $clock_name net of [setting TREE_LAYOUT] drives no buffer, so there is no clock tree"
    }
    set registers [expr {[tcl::mathop::+ 0 {*}[dict values $units]] + [tcl::mathop::+ 0 {*}[dict values $gated_units]]}]
    if {!$registers || ![llength $sink_slews]} {
        fail "the $clock_name tree reaches no register"
    }

    # REPORT
    puts $report ""
    puts $report [format "CLOCK %s (port %s, period %.3f ns)" $clock_name [$port getName] [expr {[sta::time_ui_sta $period] * 1e9}]]
    puts $report "buffers: $count ([sorted_pairs $kinds])"
    puts $report "masters: [sorted_pairs $masters]"
    puts $report ""
    puts $report [format "%-6s %-8s %-40s %-12s %s" level buffers masters fanout "fanout distribution"]
    foreach level [lsort -integer [dict keys $levels]] {
        set level_masters {}
        set fanouts {}
        foreach item [dict get $levels $level] {
            lassign $item short fanout kind
            tally level_masters $short
            tally fanouts $fanout
        }
        set values [lmap item [dict get $levels $level] { lindex $item 1 }]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        puts $report [format "%-6d %-8d %-40s %-12s %s" $level [llength $values] [sorted_pairs $level_masters] \
            [format "%d/%.1f/%d" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]] [sorted_pairs $fanouts]]
        puts $figures "$clock_name.level$level.buffers [llength $values]"
        puts $figures "$clock_name.level$level.fanout_mean [format %.1f $mean]"
    }
    puts $report ""
    puts $report "sinks of the tree (loads of tree buffers that are no buffers): $tree_sinks"
    puts $report "registers: $registers, [tcl::mathop::+ 0 {*}[dict values $units]] on tree buffers and [tcl::mathop::+ 0 {*}[dict values $gated_units]] behind clock gates, $port_leaf_registers under port leaves"
    set gate_total [tcl::mathop::+ 0 {*}$gate_loads]
    puts $report [format "clock gates: %d with %d loads (mean %.1f, most %d), %s" $gates $gate_total \
        [expr {$gates ? $gate_total / double($gates) : 0.0}] [expr {$gates ? [tcl::mathfunc::max {*}$gate_loads] : 0}] [sorted_pairs $gate_masters]]
    puts $report "macro clock pins: $macro_pins"
    if {[dict size $others]} {
        puts $report "other loads: [sorted_pairs $others]"
    }
    puts $report ""
    puts $report [format "%-40s %-10s %s" unit "on tree" "behind gates"]
    foreach unit [lsort [lsort -unique [concat [dict keys $units] [dict keys $gated_units]]]] {
        set direct [expr {[dict exists $units $unit] ? [dict get $units $unit] : 0}]
        set behind [expr {[dict exists $gated_units $unit] ? [dict get $gated_units $unit] : 0}]
        puts $report [format "%-40s %-10d %d" $unit $direct $behind]
        puts $figures "$clock_name.registers.$unit [expr {$direct + $behind}]"
    }
    puts $report ""
    puts $report [format "%-12s %-8s %-8s %-10s %-8s %s" "leaf master" leaves gates registers buffers "mean loads"]
    foreach short [lsort -unique [lmap key [dict keys $leaf_mix] { lindex $key 0 }]] {
        set row {}
        foreach column {leaves gates registers buffers} {
            lappend row [expr {[dict exists $leaf_mix "$short $column"] ? [dict get $leaf_mix "$short $column"] : 0}]
        }
        lassign $row leaves leaf_gates leaf_registers leaf_buffers
        puts $report [format "%-12s %-8d %-8d %-10d %-8d %.1f" $short $leaves $leaf_gates $leaf_registers $leaf_buffers \
            [expr {($leaf_gates + $leaf_registers + $leaf_buffers) / double($leaves)}]]
        puts $figures "$clock_name.leaves.$short $leaves"
        puts $figures "$clock_name.leaves.$short.gates $leaf_gates"
        puts $figures "$clock_name.leaves.$short.registers $leaf_registers"
    }
    set sorted [lsort -real $leaf_lengths]
    puts $report ""
    puts $report [format "leaf nets: %d, wire %.0f um (%s), mean %.1f um, median %.1f um, longest %.1f um; whole tree %.0f um" \
        $leaf_nets $leaf_length $length_kind [expr {$leaf_nets ? $leaf_length / $leaf_nets : 0.0}] \
        [expr {$leaf_nets ? [lindex $sorted [expr {$leaf_nets / 2}]] : 0.0}] [expr {$leaf_nets ? [lindex $sorted end] : 0.0}] $tree_length]
    puts $report "nets by driver: [join [lmap label [lsort [dict keys $net_counts]] { format "%s %d nets %.0f um" $label [dict get $net_counts $label] [dict get $net_wire $label] }] ", "]"
    puts $report [format "rising slew at the tree sinks: mean %.1f ps, most %.1f ps" \
        [expr {[tcl::mathop::+ {*}$sink_slews] / [llength $sink_slews]}] [tcl::mathfunc::max {*}$sink_slews]]
    puts $figures "$clock_name.sink_slew_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$sink_slews] / [llength $sink_slews]}]]"
    set power_total 0.0
    set power_text {}
    foreach kind [lsort [dict keys $power]] {
        if {[string match "* internal" $kind] || [string match "* switching" $kind]} {
            continue
        }
        set power_total [expr {$power_total + [dict get $power $kind]}]
        lappend power_text [format "%s %.3f (%.3f internal)" $kind [dict get $power $kind] [dict get $power "$kind internal"]]
        puts $figures "$clock_name.power_mw.$kind [format %.3f [dict get $power $kind]]"
        puts $figures "$clock_name.power_mw.$kind.internal [format %.3f [dict get $power "$kind internal"]]"
    }
    puts $report [format "power at TT, mW: %s; all %.3f" [join $power_text ", "] $power_total]

    puts $figures "$clock_name.buffers $count"
    foreach kind [lsort [dict keys $kinds]] {
        puts $figures "$clock_name.buffers.$kind [dict get $kinds $kind]"
    }
    foreach key [lsort [dict keys $masters]] {
        puts $figures "$clock_name.masters.[string map {" " .} $key] [dict get $masters $key]"
    }
    puts $figures "$clock_name.levels [tcl::mathfunc::max {*}[dict keys $levels]]"
    puts $figures "$clock_name.tree_sinks $tree_sinks"
    puts $figures "$clock_name.registers $registers"
    puts $figures "$clock_name.clock_gates $gates"
    puts $figures "$clock_name.clock_gate_loads $gate_total"
    puts $figures "$clock_name.macro_pins $macro_pins"
    puts $figures "$clock_name.port_leaf_registers $port_leaf_registers"
    puts $figures "$clock_name.leaf_nets $leaf_nets"
    puts $figures "$clock_name.leaf_wire_um [format %.0f $leaf_length]"
    puts $figures "$clock_name.tree_wire_um [format %.0f $tree_length]"
    puts $figures "$clock_name.power_mw [format %.3f $power_total]"
    puts "tree: $clock_name $count buffers, $registers registers, $gates clock gates, leaf wire [format %.0f $leaf_length] um"
}
foreach channel $channels path $outputs {
    close $channel
    file rename -force $path.partial $path
}
puts "tree: [setting TREE_REPORT]"
