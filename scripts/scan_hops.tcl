source [file join [file dirname [info script]] read_layout.tcl]

proc required_file {variable what} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "no readable $what given in $variable"
    }
    return $::env($variable)
}

# FAST CORNER TIMING
# Shift mode at FF with the layout's own extraction: every clock gate is
# open, and the arrivals are those that shift hold sees.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2*.lib*] 0]
    }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_sdc [required_file SDC "shift-mode constraints"]
set_propagated_clock [all_clocks]
read_spef [required_file SPEF "extracted parasitics"]

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc first_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            return $term
        }
    }
    return ""
}

proc arrival {inst} {
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    return [get_property $pin arrival_min_rise]
}

# The leaf net and the nearest clock gate above a flop.
proc clock_parents {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [$net getName]
    set gate ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            set gate [$source getName]
            break
        }
        set input [first_input $source]
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    return [list $leaf $gate]
}

# HOPS
# Each SI pin is traced back through buffers and inverters to the flop
# whose QN drives it.
set hops {}
set unparsed 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set buffers 0
    set source ""
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[string match SDF* [[$cell getMaster] getName]]} {
            set source $cell
            break
        }
        if {![is_buffer $cell]} {
            break
        }
        incr buffers
        set net [[first_input $cell] getNet]
    }
    if {$source eq ""} {
        # chain heads take their scan input from a port
        continue
    }
    lappend hops [list $source $inst $buffers]
}
if {![llength $hops]} {
    error "no scan hops found"
}

# TABLE
# Bins of the capture flop's clock arrival minus the launch flop's, at FF.
set bins {-1000 -20 -10 -5 0 5 10 15 20 30 1000}
set rows {}
set totals [dict create hops 0 padded 0 buffers 0 leaf 0 leaf_buffers 0 gate 0 gate_buffers 0]
foreach hop $hops {
    lassign $hop source target buffers
    set skew [expr {[arrival $target] - [arrival $source]}]
    lassign [clock_parents $source] source_leaf source_gate
    lassign [clock_parents $target] target_leaf target_gate
    for {set index 1} {$index < [llength $bins]} {incr index} {
        if {$skew < [lindex $bins $index]} {
            break
        }
    }
    set key [expr {$index - 1}]
    dict incr rows $key,hops
    dict incr rows $key,buffers $buffers
    dict incr rows $key,padded [expr {$buffers > 0}]
    dict incr totals hops
    dict incr totals buffers $buffers
    dict incr totals padded [expr {$buffers > 0}]
    if {$source_leaf ne $target_leaf} {
        dict incr totals leaf
        dict incr totals leaf_buffers $buffers
        dict incr rows $key,leaf
    }
    if {$source_gate ne $target_gate} {
        dict incr totals gate
        dict incr totals gate_buffers $buffers
        dict incr rows $key,gate
    }
}
set lines {}
lappend lines "SCAN HOPS: [dict get $totals hops] hops, [dict get $totals padded] padded, [dict get $totals buffers] buffers"
lappend lines [format "%-16s %7s %9s %7s %8s %8s" "skew (ps)" hops "new leaf" "new gate" padded buffers]
for {set key 0} {$key < [llength $bins] - 1} {incr key} {
    set label "[lindex $bins $key] to [lindex $bins $key+1]"
    set values {}
    foreach field {hops leaf gate padded buffers} {
        lappend values [expr {[dict exists $rows $key,$field] ? [dict get $rows $key,$field] : 0}]
    }
    lappend lines [format "%-16s %7d %9d %7d %8d %8d" $label {*}$values]
}
lappend lines "hops to another leaf: [dict get $totals leaf] with [dict get $totals leaf_buffers] buffers"
lappend lines "hops to another clock gate: [dict get $totals gate] with [dict get $totals gate_buffers] buffers"
puts [join $lines \n]
if {[info exists ::env(REPORT)]} {
    set channel [open $::env(REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
