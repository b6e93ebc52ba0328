source flow/eco/common.tcl

# CHANGED NETS
# Each one's entry in the scratch design's DEF, by plain name.
proc def_entries {path names} {
    set entries {}
    set channel [open $path]
    set inside 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {[string match "NETS *" $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {$current eq "" && [regexp {^\s+- (\S+)} $line -> name] && [dict exists $names [string map {\\ ""} $name]]} {
            set current [string map {\\ ""} $name]
            dict set entries $current ""
        }
        if {$current ne ""} {
            dict append entries $current $line \n
            if {[string index [string trimright $line] end] eq ";"} {
                set current ""
            }
        }
    }
    close $channel
    return $entries
}

set touched {}
set channel [open [file join [setting RUN_DIR] touched_nets.txt]]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

set routed [def_entries [file join [setting RUN_DIR] eco_route_scratch.def] $touched]
if {[dict size $routed] != [dict size $touched]} {
    error "eco splice: the scratch design holds [dict size $routed] of [dict size $touched] changed nets"
}

# WIRES OF THE CHANGED NETS
# The bound database takes each changed net's wiring from the scratch
# design, point by point.  A database read back from DEF would list the
# supply pins first, and the abstract would then differ from 2.1's in order.
read_stage [file join [setting RUN_DIR] eco_bind.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set nets_by_name {}
foreach net [$block getNets] {
    dict set nets_by_name [plain_name $net] $net
}

proc encode_wire {net text} {
    global block tech
    if {![regexp {\+ ROUTED (.*);\s*$} $text -> routing]} {
        error "eco splice: no routing for [plain_name $net]"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set tokens [regexp -all -inline {\S+} $routing]
    set x ""
    set y ""
    for {set index 0} {$index < [llength $tokens]} {incr index} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED NEW} || $index == 0} {
            if {$token in {ROUTED NEW}} {
                incr index
            }
            set layer [$tech findLayer [lindex $tokens $index]]
            if {$layer eq "NULL"} {
                error "eco splice: [plain_name $net] names no layer at [lindex $tokens $index]"
            }
            $encoder newPath $layer ROUTED
        } elseif {$token eq "("} {
            set close [lsearch -start $index $tokens ")"]
            lassign [lrange $tokens $index+1 $close-1] next_x next_y extension
            if {$next_x ne "*"} {
                set x $next_x
            }
            if {$next_y ne "*"} {
                set y $next_y
            }
            if {$extension eq ""} {
                $encoder addPoint $x $y
            } else {
                $encoder addPoint $x $y $extension
            }
            set index $close
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens $index+2 $index+5] left bottom right top
            $encoder addRect $left $bottom $right $top
            incr index 6
        } else {
            set via [$tech findVia $token]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia $token]
                if {$via eq "NULL"} {
                    error "eco splice: [plain_name $net] names an unknown word $token"
                }
                $encoder addVia $via
            }
        }
    }
    $encoder end
}

dict for {name text} $routed {
    if {![dict exists $nets_by_name $name]} {
        error "eco splice: no net $name in the bound database"
    }
    set net [dict get $nets_by_name $name]
    if {[$net getWire] ne "NULL"} {
        error "eco splice: net $name is already wired"
    }
    encode_wire $net $text
    set held [held_layers_of $net]
    if {[llength $held]} {
        error "eco splice: net $name has wires on [join $held {, }]"
    }
}
puts "eco splice: [dict size $routed] nets wired from the scratch design"

# RESULTS
write_stage eco_route
