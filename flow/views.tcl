source flow/common.tcl

# Each view comes from a session of its own.  With several corners loaded,
# every timing model would take the slow corner's clock-to-output, which
# hides hold misses at the level above.
set view [setting VIEW]
set out [setting VIEW_DIR]
set work [setting VIEW_WORK]
file mkdir $out $work
set top [setting SYNTH_TOP]

# LIBRARIES
# A timing model reads its own corner alone.  The other views read SS and
# FF, so that the reference pin of each port budget in the constraints lies
# near the mean clock arrival at both sign-off corners.
if {$view in {ss ff tt}} {
    set corner $view
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
    define_corners $corner
    foreach lib [concat [setting [dict get {ss LIBS_SS ff LIBS_FF tt LIBS_TT} $corner]] [setting MACRO_LIBS]] {
        read_liberty -corner $corner $lib
    }
    read_db [file join [setting RUN_DIR] final.odb]
} else {
    read_stage [file join [setting RUN_DIR] final.odb]
}
set ::clock_tree_built 1
set block [ord::get_db_block]

switch $view {
    abstract {
        # SUPPLY LAYERS
        # The abstract blocks every occupied layer over the whole block.  The
        # level above routes its grid on M8 and M9, so the blockage there is
        # dropped, which is safe only while every supply shape on those layers
        # lies inside a pin of its net.
        set supply_layers {M8 M9}
        set uncovered 0
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                continue
            }
            set pins {}
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    foreach box [$bpin getBoxes] {
                        dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia]} {
                        set via [$wire getBlockVia]
                        if {$via eq "NULL"} {
                            set via [$wire getTechVia]
                        }
                        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    } else {
                        set layers [list [[$wire getTechLayer] getName]]
                    }
                    foreach layer $layers {
                        if {$layer ni $supply_layers} {
                            continue
                        }
                        set inside 0
                        if {[dict exists $pins $layer]} {
                            foreach pin [dict get $pins $layer] {
                                lassign $pin left bottom right upper
                                if {[$wire xMin] >= $left && [$wire yMin] >= $bottom && [$wire xMax] <= $right && [$wire yMax] <= $upper} {
                                    set inside 1
                                    break
                                }
                            }
                        }
                        if {!$inside} {
                            incr uncovered
                        }
                    }
                }
            }
        }
        if {$uncovered} {
            error "abstract: $uncovered supply shapes on $supply_layers lie outside the supply pins"
        }

        # ABSTRACT
        # Blockages stay on the signal layers (M1 up to the top routing layer)
        # and go from M8, M9 and the implant layers.
        set signal_layers {}
        set highest [[[ord::get_db] getTech] findLayer [setting MAX_ROUTING_LAYER]]
        foreach layer [[[ord::get_db] getTech] getLayers] {
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$highest getRoutingLevel]} {
                lappend signal_layers [$layer getName]
            }
        }
        set full [file join $work $top.full.lef]
        write_abstract_lef -bloat_occupied_layers $full
        set channel [open $full]
        set lines [split [read $channel] \n]
        close $channel
        set kept {}
        set obstruction 0
        set keep 1
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstruction 1
            } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
                set obstruction 0
                set keep 1
            } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set keep [expr {$layer in $signal_layers}]
            }
            if {$keep} {
                lappend kept $line
            }
        }
        set channel [open [file join $out $top.lef] w]
        puts -nonewline $channel [join $kept \n]
        close $channel
    }
    netlist {
        # NETLISTS
        # The logical netlist leaves out taps and fill, which have no function.
        # The physical one keeps them with their supply connections for LVS.
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical [file join $out $top.v]
        write_verilog -include_pwr_gnd [file join $out ${top}_physical.v]
    }
    func -
    shift {
        # CONSTRAINTS
        set sdc [dict get [list func [setting SDC_FILE] shift [setting SDC_SHIFT_FILE]] $view]
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        write_sdc [file join $out ${top}_$view.sdc]
    }
    func_900mhz {
        # CONSTRAINTS OF THE 900 MHZ GRADE
        read_sdc [setting SDC_900MHZ_FILE]
        set_propagated_clock [all_clocks]
        write_sdc [file join $out ${top}_func_900mhz.sdc]
    }
    ss -
    ff -
    tt {
        # PARASITICS
        extract_parasitics -ext_model_file [setting RCX_RULES]
        set spef [file join $out ${top}_$corner.spef]
        write_spef $spef
        read_spef $spef

        # CONSTRAINTS WITHOUT DRIVERS
        # write_timing_model would count the input driving cell into every arc,
        # so the model is written from a copy of the constraints without
        # set_driving_cell.  The SPEF is read again after the constraints, since
        # a load set after it is timed wrongly until then.
        set copy [file join $work constraints]
        file mkdir $copy
        foreach path [glob [file join [file dirname [setting SDC_FILE]] *.sdc]] {
            set channel [open $path]
            set lines [split [read $channel] \n]
            close $channel
            set kept {}
            set dropping 0
            foreach line $lines {
                if {[regexp {^\s*set_driving_cell\M} $line]} {
                    set dropping 1
                }
                if {!$dropping} {
                    lappend kept $line
                }
                if {$dropping && ![string match {*\\} $line]} {
                    set dropping 0
                }
            }
            set channel [open [file join $copy [file tail $path]] w]
            puts -nonewline $channel [join $kept \n]
            close $channel
        }
        read_sdc [file join $copy [file tail [setting SDC_FILE]]]
        set_propagated_clock [all_clocks]
        read_spef $spef

        # TIMING MODEL
        write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top [file join $out ${top}_$corner.lib]
    }
    default {
        error "views: unknown view $view"
    }
}
