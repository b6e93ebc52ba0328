# NETS AND CELLS
proc chain_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc is_buffer_master {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc chain_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getSigType] in {SIGNAL CLOCK}} {
            if {[[$term getMTerm] getName] in {A CLK}} {
                return $term
            }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a flop's clock pin, through buffers, inverters and
# clock gates.
proc clock_root {clock_pin} {
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [chain_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![is_buffer_master $master_name] && ![string match ICG* $master_name]} {
            return ""
        }
        set net [[chain_input $inst] getNet]
    }
    return ""
}

# The flops that feed a data pin, through up to four levels of logic
# besides buffers and inverters.
proc source_flops {data_pin} {
    set found {}
    set seen {}
    set queue [list [list [$data_pin getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 4} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [chain_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            lappend found $inst
        } elseif {![$master isBlock]} {
            # Buffers and inverters count no level, so a buffered reset
            # net does not hide its source flop.
            set step [expr {[is_buffer_master [$master getName]] ? 0 : 1}]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend queue [list [$term getNet] [expr {$depth + $step}]]
                }
            }
        }
    }
    return $found
}

# FLOPS BY DOMAIN
# Scan flops by the clock port behind them.  A flop whose clock is tied
# (a spare) belongs to no domain.
proc scan_domains {block} {
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL"} {
            set driver [chain_driver $clock_net]
            if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
        }
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        dict lappend domains $root $inst
    }
    return $domains
}

# A synchronizer's first stage takes its data from a flop of another
# domain, directly or through a little logic (the reset bypass mux).  No
# chain may end on one; a flop that takes held words from the other
# domain counts too, which costs nothing.
proc first_stages {domains} {
    foreach {root flops} $domains {
        foreach inst $flops {
            set domain_of([$inst getName]) $root
        }
    }
    set found {}
    foreach {root flops} $domains {
        foreach inst $flops {
            foreach source [source_flops [$inst findITerm D]] {
                set name [$source getName]
                if {([info exists domain_of($name)] && $domain_of($name) ne $root) || [string match DFFASR* [[$source getMaster] getName]]} {
                    dict set found [$inst getName] 1
                    break
                }
            }
        }
    }
    return $found
}

proc move_first_stage_off_end {chain first_stages} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: a chain holds synchronizer first stages only"
    }
    if {$index < $last} {
        set keeper [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $keeper
    }
    return $chain
}

# Splits an ordered list of flops into count chains of equal length.
proc split_order {flops count} {
    set chains {}
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {($total * $index) / $count}]
        set last [expr {($total * ($index + 1)) / $count - 1}]
        lappend chains [lrange $flops $first $last]
    }
    return $chains
}

# Halves a list of {x y item} by place, across its longer side, until
# each part holds at most limit items.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_place [lrange $sorted $half end] $limit]]
}

# STITCH
# SDFH has only QN, so each flop hands on its inverted state.
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Removes the buffers and ties left driving nothing, up their inputs.
proc drop_dead_drivers {block net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set terms [$net getITerms]
        if {![llength $terms]} {
            odb::dbNet_destroy $net
            break
        }
        set driver [chain_driver $net]
        if {[llength $terms] > 1 || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![is_buffer_master $master_name] && ![string match TIE* $master_name]} {
            break
        }
        set input [chain_input $inst]
        set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# The net that feeds a chain's first flop: the scan input port's net, or
# the output of its port buffer once the placement has added one.
proc scan_in_net {block index} {
    set net [port_net $block scan_in\[$index\]]
    while {1} {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer_master [[$inst getMaster] getName]]} {
            break
        }
        set output [output_of $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            break
        }
        set net [$output getNet]
    }
    return $net
}

# Hangs a chain's last flop on the scan output port, through the port's
# buffer where it has one, and returns the net that the port or its
# buffer left.
proc connect_scan_out {block index net} {
    set port [$block findBTerm scan_out\[$index\]]
    if {$port eq "NULL"} {
        error "scan: no port scan_out\[$index\]"
    }
    set port_net [$port getNet]
    if {$port_net ne "NULL"} {
        set driver [chain_driver $port_net]
        if {$driver ne "" && [llength [$port_net getITerms]] == 1 && [is_buffer_master [[[$driver getInst] getMaster] getName]]} {
            set input [chain_input [$driver getInst]]
            set old [$input getNet]
            $input disconnect
            $input connect $net
            return $old
        }
        $port disconnect
    }
    $port connect $net
    return $port_net
}

# Connects each chain from scan_in[n] through its flops to scan_out[n],
# and returns the chain list.  The nets that the old order leaves without
# a load lose their buffers and ties.
proc stitch_chains {block chains first_stages core_chains max_flops} {
    set old_nets {}
    set listing {}
    set index 0
    foreach chain $chains {
        set chain [move_first_stage_off_end $chain $first_stages]
        if {[llength $chain] > $max_flops} {
            error "scan: chain $index has [llength $chain] flops, over $max_flops"
        }
        set previous [scan_in_net $block $index]
        foreach inst $chain {
            set scan_input [$inst findITerm SI]
            if {[$scan_input getNet] ne "NULL"} {
                lappend old_nets [[$scan_input getNet] getName]
            }
            $scan_input disconnect
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${index}_[llength $listing]"]
                $output connect $previous
            }
        }
        set old [connect_scan_out $block $index $previous]
        if {$old ne "NULL"} {
            lappend old_nets [$old getName]
        }
        set clock [expr {$index < $core_chains ? "clk_core" : "hclk"}]
        lappend listing [list $index $clock [llength $chain] [lmap inst $chain { string map {\\ ""} [$inst getName] }]]
        incr index
    }
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            drop_dead_drivers $block $net
        }
    }
    return $listing
}

# CHAIN LIST
# One header line a chain, then its flops from scan input to scan output.
proc write_chain_list {path listing} {
    set channel [open $path w]
    puts $channel "# chain clock flops: scan_in\[chain\] -> flops in shift order -> scan_out\[chain\]; each flop passes on QN"
    foreach entry $listing {
        lassign $entry index clock length names
        puts $channel "chain $index $clock $length"
        foreach name $names {
            puts $channel "  $name"
        }
    }
    close $channel
}
