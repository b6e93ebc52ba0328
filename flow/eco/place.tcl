source flow/eco/common.tcl

read_stage [file join [setting RUN_DIR] eco_netlist.odb]
set ::clock_tree_built 1
read_eco_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LEGAL PLACES
# The netlist update leaves each new cell near the cells it connects to.
# Fill gives way, every released cell is locked, and the legaliser moves
# the new cells alone into the nearest free sites.
set new [new_cells $block]
set start {}
foreach inst $new {
    dict set start [$inst getName] [centre $inst]
}
remove_fillers
set locked [lock_base_cells $block]
detailed_placement
restore_status $locked

set total 0
set largest 0
foreach inst $new {
    set moved [distance [dict get $start [$inst getName]] [centre $inst]]
    set total [expr {$total + $moved}]
    set largest [expr {max($largest, $moved)}]
}
set units [$block getDbUnitsPerMicron]
puts [format "eco place: %d new cells legalised, mean displacement %.2f um, largest %.2f um" \
    [llength $new] [expr {$total / double(max(1, [llength $new])) / $units}] [expr {$largest / double($units)}]]

# LOAD TAPS
# The netlist update joins a new gate to the first net of the function it
# needs, which may be the root of a released buffer tree (the core reset,
# say) far from the gate and ahead of the tree's hold buffers.  Each data
# input of a new cell moves to the net of that tree, through buffers only,
# that passes nearest to it.  Port nets stay with their buffers.
proc tree_nets {root} {
    set nets [list $root]
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![llength [$output getBTerms]] && [lsearch -exact $nets $output] < 0} {
                lappend nets $output
                lappend pending $output
            }
        }
    }
    return $nets
}

# Distance from a place to the nearest released pin of a net.
proc reach {net place new_names} {
    set best Inf
    foreach term [$net getITerms] {
        if {![dict exists $new_names [[$term getInst] getName]]} {
            set best [expr {min($best, [distance $place [centre [$term getInst]]])}]
        }
    }
    return $best
}

set new_names {}
foreach inst $new {
    dict set new_names [$inst getName] 1
}

set tapped 0
set trees {}
foreach inst $new {
    set place [centre $inst]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]
                || [[$term getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        if {![dict exists $trees [$net getName]]} {
            dict set trees [$net getName] [tree_nets $net]
        }
        set nets [dict get $trees [$net getName]]
        if {[llength $nets] < 2} {
            continue
        }
        set best $net
        set best_reach [reach $net $place $new_names]
        foreach candidate $nets {
            set candidate_reach [reach $candidate $place $new_names]
            if {$candidate_reach < $best_reach} {
                set best $candidate
                set best_reach $candidate_reach
            }
        }
        if {$best ne $net} {
            $term disconnect
            $term connect $best
            drop_wire $net
            drop_wire $best
            incr tapped
        }
    }
}
puts "eco place: $tapped inputs of new cells moved down a released buffer tree"

check_placement -verbose

report_stage eco_place
write_stage eco_place
