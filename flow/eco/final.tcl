source flow/eco/common.tcl
source flow/backend.tcl

# SPLICE
# The changed nets take their wiring from the scratch design; every other
# line is the bound design's, which is 1.2's for every other net.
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

set spliced [file join [setting RUN_DIR] eco_route.def]
set input [open [file join [setting RUN_DIR] eco_bind.def]]
set output [open $spliced.partial w]
set inside 0
set skipping 0
set replaced 0
while {[gets $input line] >= 0} {
    if {[string match "NETS *" $line]} {
        set inside 1
    } elseif {[string match "END NETS*" $line]} {
        set inside 0
    }
    if {$skipping} {
        if {[string index [string trimright $line] end] eq ";"} {
            set skipping 0
        }
        continue
    }
    if {$inside && [regexp {^\s+- (\S+)} $line -> name] && [dict exists $routed $name]} {
        puts -nonewline $output [dict get $routed $name]
        incr replaced
        if {[string index [string trimright $line] end] ne ";"} {
            set skipping 1
        }
        continue
    }
    puts $output $line
}
close $input
close $output
if {$replaced != [dict size $routed]} {
    error "eco final: spliced $replaced of [dict size $routed] nets"
}
file rename -force $spliced.partial $spliced
puts "eco final: $replaced nets spliced"

# ECO DESIGN
read_libraries
read_def $spliced
set ::clock_tree_built 1
read_eco_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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
