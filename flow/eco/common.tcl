source flow/common.tcl

# CONSTRAINTS
# The flow's view, but with test_mode held at 0.  The flow leaves it free
# so that the released trees behind it were sized; it is a static pin, and
# sign-off holds it in both modes, so the ECO pads no path from it.
# scan_en stays free, so the new chain links get their hold repair.
proc read_eco_constraints {} {
    read_constraints
    set_case_analysis 0 [get_ports test_mode]
}

# RELEASE 1.0 CELLS
# The netlist stage lists every cell of the released layout but fill;
# later stages tell the cells of the change from that list.
proc base_list_path {} {
    return [file join [setting RUN_DIR] base_cells.txt]
}

proc base_cells {} {
    set channel [open [base_list_path]]
    set names [dict create]
    foreach name [split [string trim [read $channel]] \n] {
        dict set names $name 1
    }
    close $channel
    return $names
}

proc new_cells {block} {
    set base [base_cells]
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $base [$inst getName]] && ![[$inst getMaster] isFiller]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc base_nets_path {} {
    return [file join [setting RUN_DIR] base_nets.txt]
}

# Repair may size and buffer the new logic and the released nets that new
# cells load, but no released cell changes and no released net that the
# change leaves alone.
proc protect_base {block} {
    set base [base_cells]
    set protected {}
    foreach inst [$block getInsts] {
        if {[dict exists $base [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend protected $inst
        }
    }
    set channel [open [base_nets_path]]
    foreach name [split [string trim [read $channel]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        set shared 0
        foreach term [$net getITerms] {
            if {![dict exists $base [[$term getInst] getName]]} {
                set shared 1
                break
            }
        }
        if {!$shared} {
            $net setDoNotTouch 1
            lappend protected $net
        }
    }
    close $channel
    return $protected
}

proc release_base {protected} {
    foreach object $protected {
        $object setDoNotTouch 0
    }
}

# Released cells are locked while new ones are legalised, so that none of
# them moves; their own status comes back afterwards.
proc lock_base_cells {block} {
    set base [base_cells]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $base [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
            lappend locked $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $locked
}

proc restore_status {locked} {
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
}

# NETLIST WALKS
proc is_buffer_master {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc is_flop {master_name} {
    return [regexp {^(DFF|SDF)} $master_name]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc input_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
            return $term
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The net at the root of a clock pin's tree: the clock port's net or a
# clock gate's output, above the buffers between.
proc clock_tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "eco: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_buffer_master [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[input_of $inst] getNet]
    }
    error "eco: no clock root within 64 levels"
}

# The clock port above a clock pin, through buffers and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set inst [[driver_of $net] getInst]
        set master_name [[$inst getMaster] getName]
        if {![is_buffer_master $master_name] && ![string match ICG* $master_name]} {
            error "eco: clock net [$net getName] is driven by $master_name"
        }
        set net [[input_of $inst] getNet]
    }
    error "eco: no clock port within 64 levels"
}

# Wires of a net whose pins changed go, so that routing wires it again.
proc drop_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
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

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# PATHS THROUGH THE USED SPARES
# The worst setup and hold slack through each used gate, and into the D
# and SI pins of a used flop, at both corners; a negative slack stops the
# stage, since only spare buffers could mend it and that is a new binding.
proc report_spare_paths {report} {
    set channel [open [file join [setting RUN_DIR] spare_binding.txt]]
    set spares {}
    foreach line [split [read $channel] \n] {
        if {[llength $line] >= 3 && ![string match #* $line] && [lindex $line 0] ne "flop"} {
            lappend spares [lindex $line 2]
        }
    }
    close $channel
    set output [open $report w]
    puts $output "# spare, then corner, setup and hold slack in ps; gates through their output, the flop into D and SI"
    set failures {}
    foreach spare $spares {
        set line $spare
        foreach corner {ss ff} {
            set pins [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
            set side -through
            if {[string match *_flop $spare]} {
                set pins [get_pins [list $spare/D $spare/SI]]
                set side -to
            }
            set setup [get_property [find_timing_paths $side $pins -corner $corner -path_delay max] slack]
            set hold [get_property [find_timing_paths $side $pins -corner $corner -path_delay min] slack]
            append line " $corner [format %.1f $setup] [format %.1f $hold]"
            if {$setup < 0 || $hold < 0} {
                lappend failures "$spare $corner"
            }
        }
        puts $output $line
    }
    close $output
    if {[llength $failures]} {
        error "eco: negative slack through used spares: $failures"
    }
    puts "eco: [llength $spares] used spares timed, no negative slack"
}
