source flow/eco/common.tcl
source flow/backend.tcl

# CHANGED NETS
# Each one's entry in the scratch design's DEF, where it has wires.
proc def_entries {path names} {
    set entries [dict create]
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
        if {$current eq "" && [regexp {^\s+- (\S+)} $line -> name] && [dict exists $names $name]} {
            set current $name
            dict set entries $name ""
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

set touched [dict create]
set channel [open [file join [setting RUN_DIR] touched_nets.txt]]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched [string map {\[ \\\[ \] \\\]} $name] 1
}
close $channel

set routed [def_entries [file join [setting RUN_DIR] eco_route_scratch.def] $touched]
if {[dict size $routed] != [dict size $touched]} {
    error "eco final: the scratch design holds [dict size $routed] of [dict size $touched] changed nets"
}

# WIRES OF THE CHANGED NETS
# The bound database takes each changed net's wiring from the scratch
# design, point by point.  A database read back from DEF would list the
# supply pins first, and the abstract would then differ from 1.2's in order.
read_stage [file join [setting RUN_DIR] eco_bind.odb]
set ::clock_tree_built 1
read_eco_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc encode_wire {net text} {
    global block tech
    if {![regexp {\+ ROUTED (.*);\s*$} $text -> routing]} {
        error "eco final: no routing for [$net getName]"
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
                error "eco final: [$net getName] names no layer at [lindex $tokens $index]"
            }
            $encoder newPath $layer ROUTED
        } elseif {$token eq "("} {
            set close [lsearch -start $index $tokens ")"]
            set values [lrange $tokens $index+1 $close-1]
            lassign $values next_x next_y extension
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
                    error "eco final: [$net getName] names an unknown word $token"
                }
                $encoder addVia $via
            }
        }
    }
    $encoder end
}

dict for {name text} $routed {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "eco final: net $name is missing or already wired"
    }
    encode_wire $net $text
}
puts "eco final: [dict size $routed] nets wired from the scratch design"

# CHECKS
check_placement -verbose
set antenna_count [check_antennas -report_file [report_path eco_final.antennas]]
puts "eco final: $antenna_count antenna violations"
if {$antenna_count} {
    error "eco final: antenna violations on the new wiring"
}

# RESULTS
set database [file join [setting RUN_DIR] final.odb]
write_def [file join [setting RUN_DIR] final.def]
write_verilog [file join [setting RUN_DIR] final.v]
write_db $database.partial

# EXTRACTED TIMING
extract_parasitics -ext_model_file [setting RCX_RULES]
set spef [file join [setting RUN_DIR] final.spef]
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_stage final
report_timing_paths final

report_spare_paths [report_path eco_final.spare_paths]
file rename -force $database.partial $database
