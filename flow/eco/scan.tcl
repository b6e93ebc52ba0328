source flow/eco/common.tcl

read_stage [file join [setting RUN_DIR] eco_clock.odb]
read_constraints
set block [ord::get_db_block]

set new_flops {}
foreach inst [new_cells $block] {
    set master_name [[$inst getMaster] getName]
    if {[is_flop $master_name]} {
        if {![string match SDFH* $master_name]} {
            error "eco: new flop [$inst getName] is a $master_name, not a scan flop"
        }
        lappend new_flops $inst
    }
}

# SCAN ENABLE
# Each new flop takes the enable from the nearest net of the released
# enable tree that drives flops of its own clock, with the port's polarity,
# at most ECO_LEAF_SINKS new flops a net.  A net of the other clock would
# carry the enable over that clock's tree of hold buffers.
proc inversions_to_port {net port_net} {
    set count 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $port_net} {
            return $count
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
            return -1
        }
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
            incr count
        }
        set net [[input_of [$driver getInst]] getNet]
    }
    return -1
}

set enable_port_net [[$block findBTerm [setting SCAN_ENABLE]] getNet]
set new_names {}
foreach inst $new_flops {
    dict set new_names [$inst getName] 1
}
set enable_nets {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SE" && [is_flop [[$inst getMaster] getName]]
                && ![dict exists $new_names [$inst getName]]} {
            set parity [inversions_to_port $net $enable_port_net]
            if {$parity >= 0 && $parity % 2 == 0} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
                dict lappend enable_nets $port [list [centre [$driver getInst]] $net]
            }
            break
        }
    }
}
set limit [setting ECO_LEAF_SINKS]
set taken {}
foreach inst $new_flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $enable_nets $port]} {
        error "eco: no scan enable net drives flops on $port"
    }
    set place [centre $inst]
    set best ""
    foreach entry [lsort -command [list apply {{place a b} {
            expr {[distance $place [lindex $a 0]] - [distance $place [lindex $b 0]]}}} $place] \
            [dict get $enable_nets $port]] {
        set net [lindex $entry 1]
        if {![dict exists $taken [$net getName]] || [dict get $taken [$net getName]] < $limit} {
            set best $net
            break
        }
    }
    if {$best eq ""} {
        error "eco: no scan enable net on $port has room for [$inst getName]"
    }
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if {$old ne $best} {
        $enable disconnect
        $enable connect $best
        drop_wire $best
        if {$old ne "NULL"} {
            drop_wire $old
        }
    }
    dict incr taken [$best getName]
}
puts "eco scan: [llength $new_flops] new flops on [dict size $taken] scan enable nets"

# CHAINS
# The new flops of one clock join the end of the chain of that clock whose
# last flop lies nearest to them, in nearest-neighbour order from that
# flop, ahead of the scan output.  The clock stage has already hung them
# on their leaves.
set chains [read_chains [file join [setting BASE_DIR] scan_chains.txt]]
set groups {}
foreach inst $new_flops {
    dict lappend groups [clock_port [[$inst findITerm CLK] getNet]] $inst
}

proc chain_output_term {block index last_net} {
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    if {$net eq $last_net} {
        return [$block findBTerm scan_out\[$index\]]
    }
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set input [input_of [$driver getInst]]
        if {$input eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
            break
        }
        if {[$input getNet] eq $last_net} {
            return $input
        }
        set net [$input getNet]
    }
    error "eco: scan_out\[$index\] is not reached from the last flop of its chain"
}

set max_flops [setting SCAN_MAX_FLOPS]
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [plain_name $inst] $inst
}
dict for {port group} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set best -1
    foreach chain $chains {
        lassign $chain index clock names
        if {$clock ne $port || [llength $names] + [llength $group] > $max_flops} {
            continue
        }
        set gap [distance $middle [centre [dict get $by_name [lindex $names end]]]]
        if {$best < 0 || $gap < $best_gap} {
            set best $index
            set best_gap $gap
        }
    }
    if {$best < 0} {
        error "eco: no chain of clock $port has room for [llength $group] flops"
    }

    set position [lsearch -index 0 $chains $best]
    lassign [lindex $chains $position] index clock names
    set last [dict get $by_name [lindex $names end]]
    set last_net [[$last findITerm QN] getNet]
    set output [chain_output_term $block $index $last_net]

    # Flops on one clock leaf follow each other where they can, since a
    # link between leaves carries their skew into its hold check.
    set order {}
    set here [centre $last]
    set leaf [[$last findITerm CLK] getNet]
    set left $group
    while {[llength $left]} {
        set same {}
        foreach inst $left {
            if {[[$inst findITerm CLK] getNet] eq $leaf} {
                lappend same $inst
            }
        }
        set pool [expr {[llength $same] ? $same : $left}]
        set nearest [lindex [lsort -command [list apply {{place a b} {
            expr {[distance $place [centre $a]] - [distance $place [centre $b]]}}} $here] $pool] 0]
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        set here [centre $nearest]
        set leaf [[$nearest findITerm CLK] getNet]
    }

    set previous $last_net
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        set old [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $previous
        drop_wire $previous
        if {$old ne "NULL"} {
            drop_wire $old
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_eco_[llength $names]"]
            [$inst findITerm QN] connect $previous
        }
        lappend names [plain_name $inst]
    }
    $output disconnect
    $output connect $previous
    drop_wire $previous
    drop_wire $last_net
    lset chains $position 2 $names
    puts "eco scan: [llength $order] flops on $port join chain $index, now [llength $names] flops"
}

set unstitched 0
foreach inst $new_flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr unstitched
    }
}
if {$unstitched} {
    error "eco: $unstitched new flops are on no chain"
}
write_chains [file join [setting RUN_DIR] scan_chains.txt] $chains

report_stage eco_scan
write_stage eco_scan
