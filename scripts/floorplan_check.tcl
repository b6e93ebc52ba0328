source [file join [file dirname [info script]] read_layout.tcl]

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "floorplan check: the flow's setting $name is not set"
    }
    return $::env($name)
}

proc microns {value} {
    return [expr {double($value) / $::micron}]
}

set failures {}
proc verdict {item ok text} {
    if {!$ok} {
        lappend ::failures $item
    }
    puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# UTILIZATION
# The placed design sits between 40% and the routed target of 50%, so that the clock tree, hold
# buffers and repair, which add up to ten points, end near 50%.  On a routed layout the bounds
# are the routed ones, given in FLOORPLAN_UTILIZATION.
lassign [setting FLOORPLAN_UTILIZATION] lowest highest
set used 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
verdict utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% of the core (%s to %s%%)" $utilization $lowest $highest]

# MACROS
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict "orientation" [expr {[$inst getOrient] in {R0 MY}}] "$name is [$inst getOrient] (R0 or MY)"
    verdict "placement" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name is [$inst getPlacementStatus] (fixed)"
    verdict "inside core" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] $name
}
if {![llength $macros]} {
    verdict macros 0 "the layout has no macros"
}

# Keep-out: no standard cell within the halo of a macro, where the rows stop short.
set halo [expr {round([setting MACRO_HALO] * $micron)}]
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo \
            && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            incr intruders
            puts "     [$inst getName] lies within [setting MACRO_HALO] um of [$macro getName]"
        }
    }
}
verdict "keep-out" [expr {$intruders == 0}] "$intruders standard cells within [setting MACRO_HALO] um of a macro"

# Neighbours in one row: the pin edges of a mirrored pair face a channel, and backs abut or leave
# room for tapped rows. The pins are on the left edge at R0 and on the right edge at MY.
set tapped_row [expr {round(14.0 * $micron)}]
set pin_channel [expr {round([setting MACRO_PIN_CHANNEL] * $micron)}]
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
set channels {}
foreach left $ordered {
    set left_box [$left getBBox]
    set right ""
    foreach other $ordered {
        set box [$other getBBox]
        if {$other ne $left && [$box xMin] >= [$left_box xMax] && [$box yMin] < [$left_box yMax] \
            && [$box yMax] > [$left_box yMin] && ($right eq "" || [$box xMin] < [[$right getBBox] xMin])} {
            set right $other
        }
    }
    if {$right eq ""} {
        continue
    }
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    set facing [expr {([$left getOrient] eq "MY") + ([$right getOrient] eq "R0")}]
    set pair "[$left getName] | [$right getName]"
    if {$facing == 2} {
        verdict "pin channel" [expr {$gap >= $pin_channel}] \
            [format "%s %.2f um (at least %s)" $pair [microns $gap] [setting MACRO_PIN_CHANNEL]]
        lappend channels [list $pair [$left_box xMax] [expr {max([$left_box yMin], [$right_box yMin])}] \
            [$right_box xMin] [expr {min([$left_box yMax], [$right_box yMax])}]]
    } else {
        verdict "macro gap" [expr {$gap == 0 || $gap >= $tapped_row}] \
            [format "%s %.2f um (abutted, or at least 14 for tapped rows)" $pair [microns $gap]]
    }
}

# Cell density in each pin channel, fill and decap aside, where the macro inputs take their hold
# buffers. Above 70% the routes from the macro pins no longer leave the channel.
set channel_limit 70.0
foreach channel $channels {
    lassign $channel pair left bottom right top
    set area 0.0
    foreach inst $cells {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + [microns $width] * [microns $height]}]
        }
    }
    set density [expr {100.0 * $area / ([microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]])}]
    verdict "channel density" [expr {$density <= $channel_limit}] \
        [format "%s %.1f%% (at most %.0f%%)" $pair $density $channel_limit]
}

# PINS
# South pins follow the pin-order file from west to east; every other port is on the west edge.
set pin_file [open [setting SOUTH_PINS_FILE]]
set south {}
foreach line [split [read $pin_file] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {![regexp {^([a-z_]+)(\[(\d+)\])?$} $line -> port]} {
        error "unparsed line in [setting SOUTH_PINS_FILE]: $line"
    }
    lappend south $line
}
close $pin_file

set groups [lmap name $south {lindex [split $name _] 0}]
set runs {}
foreach group $groups {
    if {[lindex $runs end] ne $group} {
        lappend runs $group
    }
}
verdict "pin file" [expr {$runs eq {fill edge active psum}}] "streams from west to east: $runs"
set misordered 0
foreach bus {fill_data edge_data active_data psum_data} {
    set bits [lmap name [lsearch -all -inline -glob $south "$bus\\\[*"] {string trim [string range $name [string length $bus] end] {[]}}]
    if {$bits ne [lsort -integer $bits] || ![llength $bits]} {
        incr misordered
    }
}
verdict "pin file" [expr {$misordered == 0}] "$misordered buses of the pin-order file out of bit order"

proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    return $boxes
}

set previous ""
set out_of_order 0
set wrong_side 0
set wrong_layer 0
set unplaced 0
foreach name $south {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the pin-order file names $name, which the layout lacks"
    }
    set boxes [pin_box $bterm]
    if {![llength $boxes]} {
        incr unplaced
        continue
    }
    set box [lindex $boxes 0]
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMin]} {
        incr wrong_side
    }
    if {[[$box getTechLayer] getName] ne [setting SOUTH_PIN_LAYER]} {
        incr wrong_layer
    }
    if {$previous ne "" && [$box xMin] <= $previous} {
        incr out_of_order
    }
    set previous [$box xMin]
}
verdict "south pins" [expr {$wrong_side + $unplaced == 0}] "[llength $south] pins, $wrong_side off the south edge, $unplaced unplaced"
verdict "south order" [expr {$out_of_order == 0}] "$out_of_order pins out of the file's order"
verdict "south layer" [expr {$wrong_layer == 0}] "$wrong_layer pins off [setting SOUTH_PIN_LAYER]"

set west 0
set wrong_side 0
set wrong_layer 0
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $south} {
        continue
    }
    incr west
    set boxes [pin_box $bterm]
    if {![llength $boxes]} {
        incr unplaced
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMin]} {
        incr wrong_side
        puts "     [$bterm getName] is not on the west edge"
    }
    if {[[$box getTechLayer] getName] ne [setting WEST_PIN_LAYER]} {
        incr wrong_layer
    }
}
verdict "west pins" [expr {$wrong_side + $unplaced == 0}] "$west pins, $wrong_side off the west edge, $unplaced unplaced"
verdict "west layer" [expr {$wrong_layer == 0}] "$wrong_layer pins off [setting WEST_PIN_LAYER]"

# SCAN CHAINS
# A chain runs from scan_in[i] through the scan inputs of its flops, across buffers and inverters
# only, to scan_out[i]. Its flops must share one clock port.
proc is_flop {master} {
    return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# The next scan input or scan output that the net reaches through repeaters.
proc next_stage {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $master]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through repeaters and clock gates.
proc clock_root {net} {
    global roots
    if {[info exists roots($net)]} {
        return $roots($net)
    }
    set root "none"
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            foreach input [$inst getITerms] {
                if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] ne "POWER"} {
                    set root [clock_root [$input getNet]]
                }
            }
        } elseif {[string match ICG* [$master getName]]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } else {
            set root "[$master getName] [$inst getName]"
        }
    }
    set roots($net) $root
    return $root
}

set core_chains [setting SCAN_CORE_CHAINS]
set longest [setting SCAN_MAX_FLOPS]
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set inputs $index $bterm
    }
}
set chained {}
foreach index [lsort -integer [dict keys $inputs]] {
    set bterm [dict get $inputs $index]
    set flops {}
    set end ""
    set stage [next_stage [$bterm getNet]]
    while {[llength $stage] == 1 && [lindex $stage 0 0] eq "flop"} {
        set inst [lindex $stage 0 1]
        if {[dict exists $chained $inst]} {
            break
        }
        dict set chained $inst $index
        lappend flops $inst
        set stage [next_stage [output_net $inst]]
    }
    if {[llength $stage] == 1 && [lindex $stage 0 0] eq "port"} {
        set end [lindex $stage 0 1]
    }
    set clocks [lsort -unique [lmap inst $flops {clock_root [[$inst findITerm CLK] getNet]}]]
    set expected [expr {$index < $core_chains ? "clk_core" : "hclk"}]
    set last [lindex $flops end]
    set ends_on_synchronizer [expr {$last ne "" && [regexp {sync\W.*stage\W*0\W*$} [$last getName]]}]
    verdict "chain $index" [expr {$end eq "scan_out\[$index\]" && [llength $flops] > 0 && [llength $flops] <= $longest \
        && $clocks eq [list $expected] && !$ends_on_synchronizer}] \
        "[llength $flops] flops (at most $longest), clock $clocks ($expected), ends at [expr {$end eq {} ? {nothing} : $end}]"
    if {$ends_on_synchronizer} {
        puts "     the chain ends on the first stage of a synchronizer, [$last getName]"
    }
}
verdict "chain count" [expr {[dict size $inputs] == $core_chains + 1}] "[dict size $inputs] chains ([expr {$core_chains + 1}])"

# Flops off the chains: only those with no scan twin (asynchronous clear)
# may stay off, and the spare flops must, since their clock is tied low.
set loose {}
set scanned_spares {}
set spare_flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {![is_flop $master]} {
        continue
    }
    if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
        incr spare_flops
        if {[dict exists $chained $inst]} {
            lappend scanned_spares [$inst getName]
        }
    } elseif {![dict exists $chained $inst] && ![string match DFFASRHQN* [$master getName]]} {
        lappend loose [$inst getName]
    }
}
verdict "unscanned flops" [expr {![llength $loose]}] "[llength $loose] flops with a scan twin are on no chain [lrange $loose 0 4]"
verdict "spare flops" [expr {![llength $scanned_spares]}] \
    "[llength $scanned_spares] of $spare_flops spare flops on a chain [lrange $scanned_spares 0 4]"

# ROUTING LAYERS
# Signals stay on M1 to M7: the router's range, the pins, and any signal wire already in the DEF.
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set allowed [lrange $layers 0 [lsearch -exact $layers M7]]
verdict "routing layers" [expr {[setting MIN_ROUTING_LAYER] in $allowed && [setting MAX_ROUTING_LAYER] in $allowed}] \
    "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] ([lindex $allowed 0] to M7)"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach box [pin_box $bterm] {
        if {[[$box getTechLayer] getName] ni $allowed} {
            incr high_pins
        }
    }
}
verdict "pin layers" [expr {$high_pins == 0}] "$high_pins signal pin shapes above M7"

set def_file [open $::env(DEF)]
set high_wires 0
set wires 0
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
            incr wires
            if {$layer ni $allowed} {
                incr high_wires
            }
        }
    }
}
close $def_file
verdict "wire layers" [expr {$high_wires == 0}] "$high_wires of $wires signal wire segments above M7"

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL: [llength $failures] items ([join [lsort -unique $failures] {, }])"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
