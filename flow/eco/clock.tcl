source flow/eco/common.tcl

read_stage [file join [setting RUN_DIR] eco_place.odb]
read_constraints
set block [ord::get_db_block]

# LEAVES
# The leaf nets below a tree root, through buffers and inverters only:
# nets that drive flop clock pins.  The root itself is a leaf where it
# drives flops directly.
proc leaves_below {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set master_name [[[$term getInst] getMaster] getName]
            if {[is_flop $master_name] && [[$term getMTerm] getName] eq "CLK"} {
                incr sinks
            } elseif {[is_buffer_master $master_name]} {
                set output [[$term getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc sink_centre {net} {
    set xs 0
    set ys 0
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] eq "CLK"} {
            lassign [centre [$term getInst]] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# NEW SINKS
# Each new flop hangs on the nearest leaf of its own tree (the clock port's
# or its clock gate's), at most ECO_LEAF_SINKS new flops a leaf, so no
# clock buffer is added and every leaf keeps its slew.
set limit [setting ECO_LEAF_SINKS]
set taken {}
set leaf_cache {}
set moved 0
foreach inst [new_cells $block] {
    if {![is_flop [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set root [clock_tree_root $net]
    if {![dict exists $leaf_cache [$root getName]]} {
        set leaves {}
        foreach leaf [leaves_below $root] {
            lappend leaves [list [sink_centre $leaf] $leaf]
        }
        dict set leaf_cache [$root getName] $leaves
    }
    set place [centre $inst]
    set best ""
    foreach entry [lsort -command [list apply {{place a b} {
            expr {[distance $place [lindex $a 0]] - [distance $place [lindex $b 0]]}}} $place] \
            [dict get $leaf_cache [$root getName]]] {
        set leaf [lindex $entry 1]
        if {![dict exists $taken [$leaf getName]] || [dict get $taken [$leaf getName]] < $limit} {
            set best $leaf
            break
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of [$root getName] has room for [$inst getName]"
    }
    if {$best ne $net} {
        $clock disconnect
        $clock connect $best
        drop_wire $best
        drop_wire $net
        incr moved
    }
    dict incr taken [$best getName]
    puts "eco clock: [$inst getName] on [$best getName] below [$root getName]"
}
puts "eco clock: [dict size $taken] leaves take new flops, $moved flops moved to a leaf"

report_stage eco_clock
write_stage eco_clock
