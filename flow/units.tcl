# ORIGIN OF AN ADDED CELL
# Instance names as the layout scripts and the repair commands give them:
# port buffers from the placement stage (input, output, and input_buffer_
# by hand), repair buffers (rebuffer and split for setup, load_slew,
# max_cap, max_length, fanout and wire for slew, load and length), logic
# that setup repair rebuilt or cloned (remap, clone), the clock tree and
# its macro, root and port clock buffers, hold buffers, the scan enable
# tree of the stitch stage, and the inverters and ties of an ECO's
# netlist update.
set origins {
    port         {^input_buffer_|^input\d+$|^output\d+$}
    setup_buffer {^rebuffer\d+$|^split\d+$}
    setup_logic  {^remap\d+$|^clone\d+$}
    electrical   {^load_slew\d+$|^max_cap\d+$|^max_length\d+$|^fanout\d+$|^wire\d+$}
    clock        {^clkbuf_|^clkload\d+$|^macro_clock\d+$|^port_clock_leaf_\d+(_delay)?$|^[A-Za-z0-9]+(_[A-Za-z0-9]+)*_root\d*$}
    hold         {^hold\d+$}
    scan_enable  {^scan_enable_buffer_\d+_\d+$}
    eco          {^eco\d+$}
}

proc added_origin {name} {
    global origins
    foreach {origin pattern} $origins {
        if {[regexp $pattern $name]} {
            return $origin
        }
    }
    return ""
}

# UNITS
# A unit is the top of the RTL hierarchy in the instance name.  A cell
# without one (added by the layout, or left at the top by synthesis)
# belongs to the unit of the cells it drives.
set units {
    stream       "stream inputs and merge (u_stream_in, u_merge)"
    dispatch     "dispatch (u_dispatch)"
    feature_xbar "feature crossbar (u_feature_xbar)"
    feature_bank "feature banks (u_feature_xbar.g_bank\[n\])"
    lane         "lanes (u_feature_xbar.g_lane\[n\])"
    psum_xbar    "partial-sum crossbar (u_psum_xbar)"
    psum_bank    "partial-sum banks (g_psum_bank\[n\])"
    evict        "eviction collector (u_evict)"
    control      "control and registers (u_ctrl, u_ahb_regs, u_core_cdc, u_reset_sync)"
    ports        "output ports"
    none         "drives nothing"
}

proc clean_name {name} {
    return [string map {\\ ""} $name]
}

# Gates that an ECO's netlist update brought in carry the prefix eco_
# before their synthesized name.
proc named_unit {name} {
    set parts [split [regsub {^eco_} $name ""] .]
    if {[llength $parts] < 2} {
        return ""
    }
    set top [lindex $parts 0]
    switch -regexp -- $top {
        {^u_stream_in$} - {^u_merge$} { return stream }
        {^u_dispatch$} { return dispatch }
        {^u_feature_xbar$} {
            set next [lindex $parts 1]
            if {[string match {g_bank\[*} $next]} {
                return feature_bank
            }
            if {[string match {g_lane\[*} $next]} {
                return lane
            }
            return feature_xbar
        }
        {^u_psum_xbar$} { return psum_xbar }
        {^g_psum_bank\[\d+\]$} { return psum_bank }
        {^u_evict$} { return evict }
        {^u_ctrl$} - {^u_ahb_regs$} - {^u_core_cdc$} - {^u_reset_sync$} { return control }
    }
    error "no unit for hierarchy $top of $name"
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

# End pins below a cell's outputs, through repeaters: instance pins as
# {inst pin} pairs and output ports as {"" port}.
proc end_sinks {inst} {
    set sinks {}
    set seen [dict create $inst 1]
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [$current getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set net [$term getNet]
            foreach port [$net getBTerms] {
                lappend sinks [list "" [$port getName]]
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[is_repeater [$next getMaster]]} {
                    if {![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend queue $next
                    }
                    continue
                }
                lappend sinks [list $next [[$load getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# The unit that most end pins below a cell belong to, looking through
# cells that carry no unit name themselves.
proc driven_unit {inst {depth 0}} {
    global unit_memo
    if {[info exists unit_memo($inst)]} {
        return $unit_memo($inst)
    }
    set unit_memo($inst) none
    set votes {}
    foreach sink [end_sinks $inst] {
        lassign $sink load pin
        if {$load eq ""} {
            dict incr votes ports
            continue
        }
        set unit [named_unit [clean_name [$load getName]]]
        if {$unit eq "" && $depth < 12} {
            set unit [driven_unit $load [expr {$depth + 1}]]
        }
        if {$unit ne "" && $unit ne "none"} {
            dict incr votes $unit
        }
    }
    set best none
    set best_votes 0
    dict for {unit count} $votes {
        if {$count > $best_votes} {
            set best $unit
            set best_votes $count
        }
    }
    set unit_memo($inst) $best
    return $best
}

proc unit_of {inst} {
    set unit [named_unit [clean_name [$inst getName]]]
    if {$unit eq ""} {
        set unit [driven_unit $inst]
    }
    return $unit
}
