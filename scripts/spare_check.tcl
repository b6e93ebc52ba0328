source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow spare_kinds.tcl]
source [file join [file dirname [info script]] spare_use.tcl]

set reach_um 30.0
set share_min_pct 0.8
set share_max_pct 2.0

# A released layout holds every spare unused, with a complete group within
# reach of every cell.  A metal-only ECO uses up the spares where it lands
# and can add none, so no ECO layout can restore that reach.  The ECO rule
# therefore judges the wiring of the used spares and that every kind still
# has unused spares, and reports the reach to complete groups and to each
# kind as figures of the pool that is left.
set rule release
if {[info exists ::env(SPARE_RULE)] && $::env(SPARE_RULE) ne ""} {
    set rule $::env(SPARE_RULE)
}
if {$rule ni {release eco}} {
    error "SPARE_RULE is $rule, not release or eco"
}

proc function_of {master_name} {
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+_} $master_name -> function]} {
        error "no function in the master name $master_name"
    }
    return $function
}

# LOGIC OF THE SPARE KINDS
# For the flop, the state its clock loads.
set logic {
    nand {!($A && $B)}
    nor  {!($A || $B)}
    inv  {!$A}
    buf  {$A}
    ao22 {($A1 && $A2) || ($B1 && $B2)}
    xor  {$A ^ $B}
    flop {$SE ? $SI : $D}
}

# True when the pins held at 0 or 1 fix the output whatever the free pins do.
proc fixed_output {expression levels} {
    set free [dict keys [dict filter $levels value free]]
    set outputs {}
    for {set code 0} {$code < (1 << [llength $free])} {incr code} {
        set values $levels
        set bit 0
        foreach pin $free {
            dict set values $pin [expr {($code >> $bit) & 1}]
            incr bit
        }
        dict set outputs [apply [list values "dict with values {}; expr {$expression}"] $values] 1
    }
    return [expr {[dict size $outputs] == 1}]
}

# Level of a net driven by a tie cell, or free.
proc net_level {net} {
    if {$net eq "NULL"} {
        return free
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            switch [[[$term getInst] getMaster] getType] {
                CORE_TIELOW { return 0 }
                CORE_TIEHIGH { return 1 }
            }
        }
    }
    return free
}

# CELLS AND SPARES
# Fill, taps, end caps and macros are left out.  Every other standard cell
# counts towards the share, and every one that is not an unused spare must
# have spares within reach.
set members {}
set unparsed {}
set cells {}
set standard 0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        continue
    }
    incr standard
    set spare [spare_of [$inst getName]]
    if {![llength $spare]} {
        if {[$inst isPlaced]} {
            lappend cells $inst
        }
        continue
    }
    incr spare_count
    lassign $spare group kind
    if {$group eq "" || ![dict exists $spare_masters $kind] || [dict exists $members $group $kind]} {
        lappend unparsed [$inst getName]
        continue
    }
    dict set members $group $kind $inst
}
if {$standard == 0} {
    error "$::env(DEF) has no standard cells"
}

# GROUPS
# A group is complete while all nine kinds are there, placed and unused,
# with every input of its unused gates and flop on its own tie-low net.
# A used gate or flop must drive a load, with a free clock and with its
# output not fixed by inputs held at 0 or 1.
set use [spare_use $block]
set used {}
set unused_boxes {}
foreach kind [dict keys $spare_masters] {
    dict set used $kind {}
    dict set unused_boxes $kind {}
}
set miswired {}
set incomplete {}
set partial {}
set boxes {}
foreach group [lsort -integer [dict keys $members]] {
    set kinds [dict get $members $group]
    set tie_name spare_${group}_low
    set faults {}
    set group_used {}
    foreach {kind master_name} $spare_masters {
        if {![dict exists $kinds $kind]} {
            lappend faults "no $kind"
        } elseif {[function_of [[[dict get $kinds $kind] getMaster] getName]] ne [function_of $master_name]} {
            lappend faults "$kind is a [[[dict get $kinds $kind] getMaster] getName]"
        }
    }
    if {[$block findNet $tie_name] eq "NULL"} {
        lappend faults "no net $tie_name"
    }

    dict for {kind inst} $kinds {
        set name [$inst getName]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
        }
        set levels {}
        foreach term [$inst getITerms] {
            set pin [$term getMTerm]
            if {[$pin getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {[$pin getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    lappend faults "$name/[$pin getName] on no net"
                }
                dict set levels [$pin getName] [net_level $net]
            } elseif {$kind eq "tielo"} {
                if {$net_name ne $tie_name} {
                    lappend faults "$name/[$pin getName] on $net_name"
                }
            } elseif {$net ne "NULL" && ![dict exists $use $name]} {
                lappend faults "$name/[$pin getName] on $net_name with no load"
            }
        }
        if {![dict exists $use $name]} {
            continue
        }
        dict set group_used $kind [dict get $use $name]
        lassign [dict get $use $name] inputs loads
        if {$kind in {tielo tiehi}} {
            continue
        }
        if {![llength $loads]} {
            lappend miswired "$name: inputs from [join $inputs {, }], output open"
        } elseif {$kind eq "flop" && [dict get $levels CLK] ne "free"} {
            lappend miswired "$name: clock tied [dict get $levels CLK]"
        } elseif {[fixed_output [dict get $logic $kind] $levels]} {
            lappend miswired "$name: drives [join [lrange $loads 0 2] {, }] from tied inputs"
        }
    }

    # A released layout holds every spare unused.
    if {$rule eq "release"} {
        foreach kind [dict keys $group_used] {
            lappend faults "spare_${group}_$kind used"
        }
    }

    set xmin inf
    set ymin inf
    set xmax -inf
    set ymax -inf
    dict for {kind inst} $kinds {
        set box [$inst getBBox]
        set xmin [expr {min($xmin, [$box xMin])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymax [expr {max($ymax, [$box yMax])}]
        if {[dict exists $group_used $kind]} {
            dict set used $kind $group [dict get $group_used $kind]
            if {[$inst isPlaced]} {
                lappend cells $inst
            }
        } elseif {![llength $faults]} {
            dict lappend unused_boxes $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $faults]} {
        dict set incomplete $group $faults
    } elseif {[dict size $group_used]} {
        dict set partial $group [dict keys $group_used]
    } else {
        dict set boxes $group [list $xmin $ymin $xmax $ymax]
    }
}

# REACH
# The Manhattan distance from a cell's centre to the farthest corner of a
# box bounds the distance to every cell in it.  Candidates are sorted out
# once for each bin of the die: a box is dropped from a bin when its
# nearest possible distance there exceeds another box's farthest.
proc farthest {x y box} {
    lassign $box xmin ymin xmax ymax
    return [expr {max($x - $xmin, $xmax - $x) + max($y - $ymin, $ymax - $y)}]
}

set bin [expr {10 * $micron}]
set die [$block getDieArea]

proc bin_candidates {boxes} {
    upvar #0 bin bin die die
    set candidates {}
    for {set bin_x [$die xMin]} {$bin_x < [$die xMax]} {incr bin_x $bin} {
        for {set bin_y [$die yMin]} {$bin_y < [$die yMax]} {incr bin_y $bin} {
            set corners [list $bin_x $bin_y [expr {$bin_x + $bin}] $bin_y $bin_x [expr {$bin_y + $bin}] \
                [expr {$bin_x + $bin}] [expr {$bin_y + $bin}]]
            set bound inf
            foreach box $boxes {
                set worst 0
                foreach {x y} $corners {
                    set worst [expr {max($worst, [farthest $x $y $box])}]
                }
                set bound [expr {min($bound, $worst)}]
            }
            set kept {}
            foreach box $boxes {
                lassign $box xmin ymin xmax ymax
                set centre_x [expr {($xmin + $xmax) / 2.0}]
                set centre_y [expr {($ymin + $ymax) / 2.0}]
                set gap_x [expr {max(0, $bin_x - $centre_x, $centre_x - $bin_x - $bin)}]
                set gap_y [expr {max(0, $bin_y - $centre_y, $centre_y - $bin_y - $bin)}]
                if {$gap_x + $gap_y + ($xmax - $xmin + $ymax - $ymin) / 2.0 <= $bound} {
                    lappend kept $box
                }
            }
            dict set candidates [list [expr {($bin_x - [$die xMin]) / $bin}] [expr {($bin_y - [$die yMin]) / $bin}]] $kept
        }
    }
    return $candidates
}

# Complete groups first, then the unused spares of each kind.
set targets [list group [dict values $boxes]]
foreach kind [dict keys $spare_masters] {
    lappend targets $kind [dict get $unused_boxes $kind]
}
set reach [expr {$reach_um * $micron}]
foreach {target target_boxes} $targets {
    set worst_distance($target) -1
    set worst_cell($target) ""
    set beyond($target) 0
    if {![llength $target_boxes]} {
        set beyond($target) [llength $cells]
        continue
    }
    set candidates [bin_candidates $target_boxes]
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set key [list [expr {int(($x - [$die xMin]) / $bin)}] [expr {int(($y - [$die yMin]) / $bin)}]]
        set nearest inf
        foreach target_box [dict get $candidates $key] {
            set nearest [expr {min($nearest, [farthest $x $y $target_box])}]
        }
        if {$nearest > $reach} {
            incr beyond($target)
        }
        if {$nearest > $worst_distance($target)} {
            set worst_distance($target) $nearest
            set worst_cell($target) [$inst getName]
        }
    }
}

# REGION OF LIKELY FIXES
# Every cell whose name matches SPARE_REGION_CELLS must have at least
# SPARE_REGION_GROUPS complete groups within reach, so that a fix there
# finds each kind of gate that many times.
set region_pattern [expr {[info exists ::env(SPARE_REGION_CELLS)] ? $::env(SPARE_REGION_CELLS) : ""}]
set region_groups_min [expr {[info exists ::env(SPARE_REGION_GROUPS)] ? $::env(SPARE_REGION_GROUPS) : 0}]
set region_skip [expr {[info exists ::env(SPARE_REGION_SKIP)] ? $::env(SPARE_REGION_SKIP) : ""}]
set region_cells 0
set region_skipped {}
set region_fewest Inf
set region_fewest_cell ""
# A buffer or inverter keeps its unit's name wherever repair moves it, so
# it counts as region logic only while it drives a cell of the region.
proc drives_region {inst pattern} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal] && [regexp -- $pattern [[$load getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

if {$region_pattern ne ""} {
    set group_boxes [dict values $boxes]
    foreach inst $cells {
        if {![regexp -- $region_pattern [$inst getName]]} {
            continue
        }
        if {$region_skip ne "" && [regexp -- $region_skip [[$inst getMaster] getName]] && ![drives_region $inst $region_pattern]} {
            lappend region_skipped [$inst getName]
            continue
        }
        incr region_cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set count 0
        foreach group_box $group_boxes {
            if {[farthest $x $y $group_box] <= $reach} {
                incr count
            }
        }
        if {$count < $region_fewest} {
            set region_fewest $count
            set region_fewest_cell [$inst getName]
        }
    }
}

# REPORT
set share [expr {100.0 * $spare_count / $standard}]
puts "spare groups: [dict size $members], [dict size $boxes] complete, [dict size $partial] in use,\
    [dict size $incomplete] incomplete ($rule rule)"
dict for {group faults} $incomplete {
    puts "  group $group: [join [lrange $faults 0 3] {, }][expr {[llength $faults] > 4 ? ", ..." : ""}]"
}
puts [format "spare cells: %d of %d standard cells (%.2f%%, from %.1f%% to %.1f%% allowed)" \
    $spare_count $standard $share $share_min_pct $share_max_pct]
set used_counts [lmap kind [dict keys $spare_masters] { dict size [dict get $used $kind] }]
set left_counts [lmap kind [dict keys $spare_masters] { llength [dict get $unused_boxes $kind] }]
puts "spares used: [tcl::mathop::+ {*}$used_counts] ([join [lmap kind [dict keys $spare_masters] count $used_counts { string cat $kind " " $count }] {, }])"
puts "spares left: [tcl::mathop::+ {*}$left_counts] ([join [lmap kind [dict keys $spare_masters] count $left_counts { string cat $kind " " $count }] {, }])"
foreach kind [dict keys $spare_masters] {
    dict for {group connections} [dict get $used $kind] {
        lassign $connections inputs loads
        set line "  spare_${group}_$kind:"
        if {$kind ni {tielo tiehi}} {
            append line " inputs [expr {[llength $inputs] ? [join $inputs {, }] : "tied"}];"
        }
        if {[llength $loads]} {
            append line " drives [llength $loads] ([join [lrange $loads 0 2] {, }][expr {[llength $loads] > 3 ? ", ..." : ""}])"
        } else {
            append line " output open"
        }
        puts $line
    }
}
foreach line $miswired {
    puts "  miswired $line"
}
if {$worst_cell(group) ne ""} {
    puts [format "worst distance: %.2f um, at %s" [expr {$worst_distance(group) / $micron}] $worst_cell(group)]
}
puts [format "cells beyond %.0f um of a complete group: %d of %d" $reach_um $beyond(group) [llength $cells]]
if {$region_pattern ne ""} {
    puts [format "region cells (%s): %d, fewest complete groups within %.0f um: %s, at %s (at least %d)" \
        $region_pattern $region_cells $reach_um $region_fewest $region_fewest_cell $region_groups_min]
    puts "region buffers and inverters that drive no region cell, left out: [llength $region_skipped] [lrange $region_skipped 0 4]"
}
puts "worst distance to an unused spare of each kind:"
foreach kind [dict keys $spare_masters] {
    if {$worst_cell($kind) eq ""} {
        puts [format "  %-6s none left" $kind]
        continue
    }
    puts [format "  %-6s %6.2f um, at %s, %d cells beyond %.0f um" $kind [expr {$worst_distance($kind) / $micron}] \
        $worst_cell($kind) $beyond($kind) $reach_um]
}

set failures {}
if {[llength $unparsed]} {
    lappend failures "[llength $unparsed] spare names not understood or repeated, first [lindex $unparsed 0]"
}
if {[dict size $members] == 0} {
    lappend failures "no spare groups"
}
if {[dict size $incomplete]} {
    lappend failures "[dict size $incomplete] incomplete groups"
}
if {[llength $miswired]} {
    lappend failures "[llength $miswired] used spares miswired, first [lindex $miswired 0]"
}
if {$share < $share_min_pct || $share > $share_max_pct} {
    lappend failures [format "spare share %.2f%%" $share]
}
if {[dict size $boxes] && ![llength $cells]} {
    lappend failures "no placed standard cells"
}
if {$rule eq "release" && $region_pattern ne ""} {
    if {!$region_cells} {
        lappend failures "no cell matches $region_pattern"
    } elseif {$region_fewest < $region_groups_min} {
        lappend failures "$region_fewest complete groups within reach of $region_fewest_cell, under $region_groups_min"
    }
}
if {$rule eq "release" && $beyond(group)} {
    lappend failures [format "%d cells beyond %.0f um" $beyond(group) $reach_um]
}
if {$rule eq "eco"} {
    foreach kind [dict keys $spare_masters] {
        if {![llength [dict get $unused_boxes $kind]]} {
            lappend failures "no unused $kind left"
        }
    }
    set short {}
    foreach kind [dict keys $spare_masters] {
        if {$beyond($kind)} {
            lappend short [format "%s %d" $kind $beyond($kind)]
        }
    }
    if {[llength $short]} {
        puts [format "reach after the ECO, reported and not judged: cells beyond %.0f um of an unused spare: %s" \
            $reach_um [join $short {, }]]
    }
}
if {[llength $failures]} {
    puts "SPARE CHECK FAIL: [join $failures {; }]"
    exit 1
}
puts "SPARE CHECK PASS"
