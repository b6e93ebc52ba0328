source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow spare_kinds.tcl]

set reach_um 30.0
set share_min_pct 0.8
set share_max_pct 1.5

proc function_of {master_name} {
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+_} $master_name -> function]} {
        error "no function in the master name $master_name"
    }
    return $function
}

# CELLS AND SPARES
# Fill, taps, end caps and macros are left out.  Every other standard cell
# counts towards the share, and every one that is not a spare must have a
# complete group within reach.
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

# COMPLETE GROUPS
# All kinds present and placed, every input on the group's own tie-low net,
# which its TIELO drives and nothing outside the group loads, and no output
# connected.
set boxes {}
set incomplete {}
foreach group [lsort -integer [dict keys $members]] {
    set kinds [dict get $members $group]
    set faults {}
    foreach {kind master_name} $spare_masters {
        if {![dict exists $kinds $kind]} {
            lappend faults "no $kind"
        } elseif {[function_of [[[dict get $kinds $kind] getMaster] getName]] ne [function_of $master_name]} {
            lappend faults "$kind is a [[[dict get $kinds $kind] getMaster] getName]"
        }
    }
    set tie [$block findNet spare_${group}_low]
    if {$tie eq "NULL"} {
        lappend faults "no net spare_${group}_low"
    } else {
        foreach term [$tie getITerms] {
            if {[lindex [spare_of [[$term getInst] getName]] 0] ne $group} {
                lappend faults "spare_${group}_low reaches [[$term getInst] getName]"
                break
            }
        }
        if {[llength [$tie getBTerms]]} {
            lappend faults "spare_${group}_low reaches a port"
        }
    }
    set xmin inf
    set ymin inf
    set xmax -inf
    set ymax -inf
    dict for {kind inst} $kinds {
        if {![$inst isPlaced]} {
            lappend faults "[$inst getName] is not placed"
        }
        foreach term [$inst getITerms] {
            set pin [$term getMTerm]
            if {[$pin getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {[$pin getIoType] eq "INPUT" || $kind eq "tielo"} {
                if {$net_name ne "spare_${group}_low"} {
                    lappend faults "[$inst getName]/[$pin getName] on $net_name"
                }
            } elseif {$net ne "NULL"} {
                lappend faults "[$inst getName]/[$pin getName] drives $net_name"
            }
        }
        set box [$inst getBBox]
        set xmin [expr {min($xmin, [$box xMin])}]
        set ymin [expr {min($ymin, [$box yMin])}]
        set xmax [expr {max($xmax, [$box xMax])}]
        set ymax [expr {max($ymax, [$box yMax])}]
    }
    if {[llength $faults]} {
        dict set incomplete $group $faults
    } else {
        dict set boxes $group [list $xmin $ymin $xmax $ymax]
    }
}

# REACH
# The Manhattan distance from a cell's centre to the farthest corner of a
# group's box bounds the distance to every member.  Candidates are sorted
# out once for each bin of the die: a group is dropped from a bin when its
# nearest possible distance there exceeds another group's farthest.
proc farthest {x y box} {
    lassign $box xmin ymin xmax ymax
    return [expr {max($x - $xmin, $xmax - $x) + max($y - $ymin, $ymax - $y)}]
}

set bin [expr {10 * $micron}]
set die [$block getDieArea]
set candidates {}
for {set bin_x [$die xMin]} {$bin_x < [$die xMax]} {incr bin_x $bin} {
    for {set bin_y [$die yMin]} {$bin_y < [$die yMax]} {incr bin_y $bin} {
        set corners [list $bin_x $bin_y [expr {$bin_x + $bin}] $bin_y $bin_x [expr {$bin_y + $bin}] \
            [expr {$bin_x + $bin}] [expr {$bin_y + $bin}]]
        set bound inf
        dict for {group box} $boxes {
            set worst 0
            foreach {x y} $corners {
                set worst [expr {max($worst, [farthest $x $y $box])}]
            }
            set bound [expr {min($bound, $worst)}]
        }
        set kept {}
        dict for {group box} $boxes {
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

set reach [expr {$reach_um * $micron}]
set worst_distance -1
set worst_cell ""
set beyond 0
if {[dict size $boxes]} {
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set key [list [expr {int(($x - [$die xMin]) / $bin)}] [expr {int(($y - [$die yMin]) / $bin)}]]
        set nearest inf
        foreach group_box [dict get $candidates $key] {
            set nearest [expr {min($nearest, [farthest $x $y $group_box])}]
        }
        if {$nearest > $reach} {
            incr beyond
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst_cell [$inst getName]
        }
    }
}

# REPORT
set share [expr {100.0 * $spare_count / $standard}]
puts "spare groups: [dict size $members], [dict size $boxes] complete, [dict size $incomplete] incomplete"
dict for {group faults} $incomplete {
    puts "  group $group: [join [lrange $faults 0 3] {, }][expr {[llength $faults] > 4 ? ", ..." : ""}]"
}
puts [format "spare cells: %d of %d standard cells (%.2f%%, from %.1f%% to %.1f%% allowed)" \
    $spare_count $standard $share $share_min_pct $share_max_pct]
if {$worst_cell ne ""} {
    puts [format "worst distance: %.2f um, at %s" [expr {$worst_distance / $micron}] $worst_cell]
}
puts [format "cells beyond %.0f um of a complete group: %d of %d" $reach_um $beyond [llength $cells]]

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
if {$share < $share_min_pct || $share > $share_max_pct} {
    lappend failures [format "spare share %.2f%%" $share]
}
if {[dict size $boxes] && ![llength $cells]} {
    lappend failures "no placed standard cells"
}
if {$beyond} {
    lappend failures [format "%d cells beyond %.0f um" $beyond $reach_um]
}
if {[llength $failures]} {
    puts "SPARE CHECK FAIL: [join $failures {; }]"
    exit 1
}
puts "SPARE CHECK PASS"
