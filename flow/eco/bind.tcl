source flow/eco/common.tcl

read_stage [file join [setting BASE_DIR] final.odb]
set block [ord::get_db_block]

# SPARE POOL
# Cells that the spare stage made: spare_<group>_<kind>, every input on the
# group's tie-low net and the output open.
set kind_of_master {NAND2 nand NOR2 nor INV inv BUF buf AO22 ao22 XOR2 xor SDFH flop}
set output_pin {nand Y nor Y inv Y buf Y ao22 Y xor Y flop QN tiehi H tielo L}

proc spare_is_free {inst group} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isInputSignal] && [$net getName] ne "spare_${group}_low"} {
            return 0
        }
        if {[$term isOutputSignal] && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set pool {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
        dict lappend pool $kind [list $inst $group]
    }
}

proc free_spares {kind} {
    global pool
    set free {}
    foreach entry [dict get $pool $kind] {
        lassign $entry inst group
        if {[spare_is_free $inst $group]} {
            lappend free $entry
        }
    }
    return $free
}

# The spare with the least summed distance to the given points.
proc nearest_spare {kind points} {
    set best ""
    set best_cost 0
    foreach entry [free_spares $kind] {
        set place [centre [lindex $entry 0]]
        set cost 0
        foreach point $points {
            incr cost [distance $place $point]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $entry
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "eco bind: no free $kind spare left"
    }
    return $best
}

# CHANGES
set touched [dict create]
set new_nets [dict create]
set bindings {}

# Wires on the held layers belong to masks that stay 1.2's, so a net that
# has any cannot be routed again.
set held_layers [setting ECO_HELD_LAYERS]

proc held_wiring {net} {
    global held_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [[$via getTopLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in $held_layers} {
            return 1
        }
    }
    return 0
}

proc touch {net} {
    global touched
    if {[dict exists $touched [$net getName]]} {
        return
    }
    if {[held_wiring $net]} {
        error "eco bind: net [$net getName] has wires on the held layers"
    }
    dict set touched [$net getName] 1
    drop_wire $net
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco bind: no net $name in the 1.2 database"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco bind: no instance $name in the 1.2 database"
    }
    return $inst
}

proc new_net {name} {
    global new_nets
    set block [ord::get_db_block]
    set net [$block findNet eco_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_$name]
        $net setSigType SIGNAL
        dict set new_nets eco_$name 1
    }
    return $net
}

# The spare stage keeps spares and their tie nets from repair with
# dont_touch, which also refuses this edit; the flags come back after it.
proc rewire {term net} {
    set old [$term getNet]
    set inst [$term getInst]
    set held {}
    foreach object [list $old $net $inst] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    $term connect $net
    touch $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# A group's high tie drives a net of its own once a spare asks for it.
proc high_net {group} {
    set block [ord::get_db_block]
    set net [$block findNet spare_${group}_high]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block spare_${group}_high]
        $net setSigType SIGNAL
        rewire [[find_inst spare_${group}_tiehi] findITerm H] $net
        global new_nets
        dict set new_nets spare_${group}_high 1
    }
    return $net
}

proc net_value {value group} {
    if {$value eq "@high"} {
        return [high_net $group]
    }
    if {[string index $value 0] eq "@"} {
        return [new_net [string range $value 1 end]]
    }
    return [find_net $value]
}

# Places that a gate's cost counts: drivers of its 1.2 input nets and the
# cells of gates already bound.
set placed_gates [dict create]

proc value_place {value} {
    global placed_gates
    if {$value eq "@high"} {
        return ""
    }
    if {[string index $value 0] eq "@"} {
        set name [string range $value 1 end]
        if {[dict exists $placed_gates $name]} {
            return [dict get $placed_gates $name]
        }
        return ""
    }
    set driver [driver_of [find_net $value]]
    if {$driver eq ""} {
        error "eco bind: net $value has no driver"
    }
    return [centre [$driver getInst]]
}

set pending_loads {}

proc move_load {inst_name pin value} {
    global pending_loads
    lappend pending_loads [list $inst_name $pin $value]
}

# Bound cells that read a gate not bound yet.
set readers [dict create]

proc note_readers {pins place} {
    global readers
    foreach {pin value} $pins {
        if {[string index $value 0] eq "@" && $value ne "@high"} {
            dict lappend readers [string range $value 1 end] $place
        }
    }
}

proc load_places {name} {
    global pending_loads readers
    set points {}
    if {[dict exists $readers $name]} {
        set points [dict get $readers $name]
    }
    foreach load $pending_loads {
        if {[lindex $load 2] eq "@$name"} {
            lappend points [centre [find_inst [lindex $load 0]]]
        }
    }
    return $points
}

proc bind_record {name master entry} {
    global bindings placed_gates
    lassign $entry inst group
    set place [centre $inst]
    dict set placed_gates $name $place
    lappend bindings [list $name $master [$inst getName] $group $place]
}

proc spare_gate {name master pins} {
    global kind_of_master output_pin
    set kind [dict get $kind_of_master $master]
    set points [load_places $name]
    foreach {pin value} $pins {
        set place [value_place $value]
        if {$place ne ""} {
            lappend points $place
        }
    }
    set entry [nearest_spare $kind $points]
    lassign $entry inst group
    foreach {pin value} $pins {
        rewire [$inst findITerm $pin] [net_value $value $group]
    }
    rewire [$inst findITerm [dict get $output_pin $kind]] [new_net $name]
    touch [find_net spare_${group}_low]
    bind_record $name $master $entry
    note_readers $pins [centre $inst]
}

# The hclk leaf nets: buffered copies of the port's net with no clock gate
# between.
proc ungated_leaves {port} {
    set block [ord::get_db_block]
    set leaves {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[is_buffer_master [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

# The flop joins its clock's scan chain at the hop that it lengthens least,
# takes the scan enable of the flop before it, and hangs on the ungated leaf
# whose buffer is nearest.  Every net it takes must be free of held wiring.
proc spare_flop {name pins qn_name port anchors} {
    global flop_record chains
    set block [ord::get_db_block]
    set points {}
    foreach anchor $anchors {
        set inst [$block findInst $anchor]
        if {$inst eq "NULL"} {
            set inst [[driver_of [find_net $anchor]] getInst]
        }
        lappend points [centre $inst]
    }
    set entry [nearest_spare flop $points]
    lassign $entry inst group
    set place [centre $inst]

    set best ""
    foreach chain $chains {
        lassign $chain index clock names
        if {$clock ne $port} {
            continue
        }
        for {set position 0} {$position < [llength $names] - 1} {incr position} {
            set before [find_inst [lindex $names $position]]
            set after [find_inst [lindex $names $position+1]]
            set detour [expr {[distance [centre $before] $place] + [distance $place [centre $after]] \
                - [distance [centre $before] [centre $after]]}]
            if {$best ne "" && $detour >= $best_detour} {
                continue
            }
            if {[held_wiring [[$before findITerm QN] getNet]] || [held_wiring [[$before findITerm SE] getNet]]} {
                continue
            }
            set best [list $index $position $before $after]
            set best_detour $detour
        }
    }
    if {$best eq ""} {
        error "eco bind: no hop of the $port chains can take the flop"
    }
    lassign $best chain_index position before after
    set scan_net [[$before findITerm QN] getNet]
    set enable_net [[$before findITerm SE] getNet]
    set next_scan [$after findITerm SI]
    if {[$next_scan getNet] ne $scan_net} {
        error "eco bind: [$after getName] does not follow [$before getName] in the layout"
    }

    set leaf ""
    foreach net [ungated_leaves $port] {
        if {[held_wiring $net]} {
            continue
        }
        set gap [distance [centre [[driver_of $net] getInst]] $place]
        if {$leaf eq "" || $gap < $leaf_gap} {
            set leaf $net
            set leaf_gap $gap
        }
    }

    foreach {pin value} $pins {
        rewire [$inst findITerm $pin] [net_value $value $group]
    }
    rewire [$inst findITerm CLK] $leaf
    rewire [$inst findITerm SE] $enable_net
    rewire [$inst findITerm SI] $scan_net
    set qn [new_net $qn_name]
    rewire [$inst findITerm QN] $qn
    rewire $next_scan $qn
    touch [find_net spare_${group}_low]
    bind_record $name SDFH $entry
    note_readers $pins $place

    # The chain list of the ECO layout.
    for {set slot 0} {$slot < [llength $chains]} {incr slot} {
        if {[lindex $chains $slot 0] == $chain_index} {
            set names [lindex $chains $slot 2]
            lset chains $slot 2 [linsert $names $position+1 [plain_name $inst]]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set flop_record [list [$inst getName] [$leaf getName] [$enable_net getName] $chain_index \
        [plain_name $before] [plain_name $after]]
    puts "eco bind: $name on [$inst getName], clock [$leaf getName] ([format %.1f [expr {$leaf_gap / double($dbu)}]] um),\
        chain $chain_index after [plain_name $before], detour [format %.1f [expr {$best_detour / double($dbu)}]] um"
}

# THE PATCH
# The flop comes first, so that the gates around it bind near it.
set chains [read_chains [file join [setting BASE_DIR] scan_chains.txt]]
set gate_file [setting ECO_GATES]
set channel [open $gate_file]
set text [read $channel]
close $channel
set flop_commands {}
set gate_commands {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set words [string trim $command]
    set command ""
    if {$words eq "" || [string index $words 0] eq "#"} {
        continue
    }
    switch -- [lindex $words 0] {
        spare_flop {lappend flop_commands $words}
        spare_gate {lappend gate_commands $words}
        move_load {eval $words}
        default {error "eco bind: unknown line in $gate_file: $words"}
    }
}
foreach words [concat $flop_commands $gate_commands] {
    eval $words
}
foreach load $pending_loads {
    lassign $load inst_name pin value
    rewire [[find_inst $inst_name] findITerm $pin] [net_value $value ""]
}

# No floating input and no open output on the new nets.
foreach name [dict keys $new_nets] {
    set net [find_net $name]
    if {[driver_of $net] eq "" || [llength [$net getITerms]] < 2} {
        error "eco bind: new net $name is not driven or has no load"
    }
}

# RESULTS
set dbu [$block getDbUnitsPerMicron]
set channel [open [file join [setting RUN_DIR] spare_binding.txt] w]
puts $channel "# gate master spare group x_um y_um"
foreach binding $bindings {
    lassign $binding name master spare group place
    puts $channel [format "%s %s %s %s %.2f %.2f" $name $master $spare $group \
        [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}
puts $channel "# flop spare, clock leaf, scan enable, chain, chain before, chain after"
puts $channel "flop $flop_record"
close $channel

write_chains [file join [setting RUN_DIR] scan_chains.txt] $chains

set channel [open [file join [setting RUN_DIR] touched_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
    puts $channel $name
}
close $channel
puts "eco bind: [llength $bindings] spares used, [dict size $touched] nets to route, [dict size $new_nets] of them new"

# TIMING ON ESTIMATED WIRES
# The new nets have no wires yet, so their delays come from the placement.
set ::clock_tree_built 1
read_eco_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_spare_paths [report_path eco_bind.spare_paths]

set database [file join [setting RUN_DIR] eco_bind.odb]
write_def [file join [setting RUN_DIR] eco_bind.def]
write_db $database.partial
file rename -force $database.partial $database
