source flow/common.tcl
source flow/backend.tcl
source flow/units.tcl
source flow/chains.tcl

# LAYOUT
# RUN_DIR names the run folder and STAGE its database (final by default).
# The final and routing stages are timed on their own extraction, the
# clock-tree stage on placement estimates as it was repaired.  A caller
# that has loaded and timed a design itself sets sram_hold_parasitics.
if {![info exists ::sram_hold_parasitics]} {
    if {![info exists ::env(RUN_DIR)] || $::env(RUN_DIR) eq ""} {
        error "sram hold trace: RUN_DIR is not set"
    }
    set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
    set database [file join $::env(RUN_DIR) $stage.odb]
    if {![file readable $database]} {
        error "sram hold trace: no readable database $database"
    }
    set spef [file join $::env(RUN_DIR) $stage.spef]
    if {$stage ne "cts" && ![file readable $spef]} {
        error "sram hold trace: no readable extraction $spef"
    }

    read_stage $database
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    if {$stage eq "cts"} {
        estimate_parasitics -placement
        set parasitics "placement estimates"
    } else {
        foreach corner {ss ff} {
            read_spef -corner $corner $spef
        }
        set parasitics $spef
    }
} else {
    set parasitics $::sram_hold_parasitics
    set database "the design in memory"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "sram hold trace: $database, timed on $parasitics"

# PIN GROUPS
set pin_groups {
    wen_in  "write enable"
    ren_in  "read enable"
    waddr_in "write address"
    raddr_in "read address"
    wdata_in "write data"
    wmask_in "write mask"
    we_in   "write enable"
    ce_in   "chip enable"
    addr_in "address"
    wd_in   "write data"
}
set clock_pins [setting MACRO_CLOCK_PINS]

proc pin_group {pin} {
    global pin_groups
    set bus [regsub {\[\d+\]$} $pin {}]
    if {![dict exists $pin_groups $bus]} {
        error "sram hold trace: macro input $pin is in no pin group"
    }
    return $bus
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    error "sram hold trace: no macros in $database"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# HOLD BUFFERS AT MACRO INPUTS
# A hold buffer counts at the macro input that ends its fanout, as the cell
# cost check ranks an SRAM input first.
set hold_total 0
set sram_total 0
set by_group {}
set by_macro {}
set mixed 0
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    incr hold_total
    set ends {}
    foreach sink [end_sinks $inst] {
        lassign $sink load pin
        if {$load ne "" && [[$load getMaster] isBlock]} {
            dict set ends [list [[$load getMaster] getName] [pin_group $pin]] $load
        }
    }
    if {![dict size $ends]} {
        continue
    }
    incr sram_total
    if {[dict size $ends] > 1} {
        incr mixed
    }
    set key [lindex [dict keys $ends] 0]
    dict incr by_group $key
    dict incr by_macro [[dict get $ends $key] getName]
}
if {$hold_total == 0} {
    error "sram hold trace: no hold buffers in $database"
}

puts ""
puts "Hold buffers: $hold_total, at macro inputs: $sram_total ($mixed reach more than one pin group)"
puts [format "  %-20s %-16s %6s" master "pin group" buffers]
foreach master [lsort -unique [lmap key [dict keys $by_group] { lindex $key 0 }]] {
    set subtotal 0
    foreach key [lsort [dict keys $by_group]] {
        lassign $key key_master bus
        if {$key_master ne $master} {
            continue
        }
        puts [format "  %-20s %-16s %6d" $master [dict get $pin_groups $bus] [dict get $by_group $key]]
        incr subtotal [dict get $by_group $key]
    }
    puts [format "  %-20s %-16s %6d" $master all $subtotal]
}
puts "Hold buffers by macro, and the clock buffer of the macro with the net that feeds it"
foreach inst $macros {
    set number [expr {[dict exists $by_macro [$inst getName]] ? [dict get $by_macro [$inst getName]] : 0}]
    set feed "-"
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in $clock_pins && [$term getNet] ne "NULL"} {
            set driver [driver_of [$term getNet]]
            if {$driver ne ""} {
                set input [buffer_input [$driver getInst]]
                set feed "[[$driver getInst] getName] from [expr {$input eq "" ? "-" : [[$input getNet] getName]}]"
            }
            break
        }
    }
    puts [format "  %-52s %6d  %s" [clean_name [$inst getName]] $number $feed]
}

# CLOCK ARRIVALS AND HOLD SLACK
# Per macro and pin group: the midpoint of the clock arrival at the macro
# and at the registers that launch into the group, at SS and FF, the
# registers' distance to the macro pins, and the hold slack of the pins,
# with the pins under the margin and their shortfall in sum.
proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

set hold_margin [setting HOLD_SLACK_MARGIN]
puts ""
puts "Clock arrivals (midpoint of early and late, ps), launch distance (um) and hold slack at FF and SS (ps)"
puts [format "  %-44s %-14s %5s %7s %7s %7s %7s %7s %7s %6s %7s %7s %5s %7s %7s %5s" macro "pin group" pins \
    "mac SS" "mac FF" "lau SS" "lau FF" "d SS" "d FF" dist "worst" "mean" "<$hold_margin" "short" "SS wst" "<$hold_margin"]
set summary {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set clock_arrival {}
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {$name in $clock_pins && [$term getNet] ne "NULL"} {
            foreach corner {ss ff} {
                dict set clock_arrival $name $corner [mid_arrival $term $corner]
            }
        }
    }
    set groups {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set name [[$term getMTerm] getName]
        if {$name in $clock_pins} {
            continue
        }
        dict lappend groups [pin_group $name] $term
    }
    foreach bus [lsort [dict keys $groups]] {
        set terms [dict get $groups $bus]
        set pins [lmap term $terms { sta::db_to_sta_pin $term }]

        # Capture clock pin of the group, as the library relates it.
        set related [expr {[string match r* $bus] ? "rclk" : ([dict exists $clock_arrival wclk] ? "wclk" : "clk")}]
        if {![dict exists $clock_arrival $related]} {
            error "sram hold trace: [$inst getName] has no clock on $related"
        }
        set macro_ss [dict get $clock_arrival $related ss]
        set macro_ff [dict get $clock_arrival $related ff]

        set launch_ss {}
        set launch_ff {}
        set distances {}
        lassign [[lindex $terms 0] getAvgXY] placed pin_x pin_y
        foreach clock_pin [get_fanin -to $pins -startpoints_only] {
            if {[get_property $clock_pin lib_pin_name] ni [concat CLK $clock_pins]} {
                continue
            }
            set register [$block findInst [get_full_name [$clock_pin instance]]]
            set register_term [$register findITerm [get_property $clock_pin lib_pin_name]]
            lappend launch_ss [mid_arrival $register_term ss]
            lappend launch_ff [mid_arrival $register_term ff]
            lassign [centre $register] x y
            lappend distances [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        }

        set slacks {}
        set slacks_ss {}
        foreach pin $pins {
            foreach path [find_timing_paths -to $pin -path_delay min -corner ff] {
                lappend slacks [get_property $path slack]
            }
            foreach path [find_timing_paths -to $pin -path_delay min -corner ss] {
                lappend slacks_ss [get_property $path slack]
            }
        }
        set short 0
        set deficit 0.0
        foreach slack $slacks {
            if {$slack < $hold_margin} {
                incr short
                set deficit [expr {$deficit + $hold_margin - $slack}]
            }
        }
        set short_ss 0
        foreach slack $slacks_ss {
            if {$slack < $hold_margin} {
                incr short_ss
            }
        }
        set line [format "  %-44s %-14s %5d %7.1f %7.1f" [clean_name [$inst getName]] [dict get $pin_groups $bus] \
            [llength $terms] $macro_ss $macro_ff]
        if {[llength $launch_ss]} {
            append line [format " %7.1f %7.1f %7.1f %7.1f %6.1f" [mean $launch_ss] [mean $launch_ff] \
                [expr {$macro_ss - [mean $launch_ss]}] [expr {$macro_ff - [mean $launch_ff]}] [mean $distances]]
        } else {
            append line [format " %7s %7s %7s %7s %6s" - - - - -]
        }
        if {[llength $slacks]} {
            append line [format " %7.1f %7.1f %5d %7.1f %7.1f %5d" [tcl::mathfunc::min {*}$slacks] [mean $slacks] $short $deficit \
                [tcl::mathfunc::min {*}$slacks_ss] $short_ss]
        } else {
            append line [format " %7s %7s %5s %7s %7s %5s" - - - - - -]
        }
        puts $line
        set key [list $master $bus]
        dict lappend summary $key [list $macro_ss $macro_ff $launch_ss $launch_ff $distances $slacks $short $deficit $slacks_ss $short_ss]
    }
}

# SUMMARY BY MASTER AND PIN GROUP
puts ""
puts "By master and pin group: mean macro and launch arrivals (ps), mean distance (um), hold at FF and SS (ps)"
puts [format "  %-20s %-14s %7s %7s %7s %7s %7s %7s %6s %7s %7s %5s %7s %7s %5s" master "pin group" \
    "mac SS" "mac FF" "lau SS" "lau FF" "d SS" "d FF" dist "worst" "mean" "<$hold_margin" "short" "SS wst" "<$hold_margin"]
foreach key [lsort [dict keys $summary]] {
    lassign $key master bus
    set macro_ss {}
    set macro_ff {}
    set launch_ss {}
    set launch_ff {}
    set distances {}
    set slacks {}
    set short 0
    set deficit 0.0
    set slacks_ss {}
    set short_ss 0
    foreach entry [dict get $summary $key] {
        lassign $entry one_ss one_ff many_ss many_ff many_distances many_slacks one_short one_deficit many_slacks_ss one_short_ss
        lappend slacks_ss {*}$many_slacks_ss
        incr short_ss $one_short_ss
        set deficit [expr {$deficit + $one_deficit}]
        lappend macro_ss $one_ss
        lappend macro_ff $one_ff
        lappend launch_ss {*}$many_ss
        lappend launch_ff {*}$many_ff
        lappend distances {*}$many_distances
        lappend slacks {*}$many_slacks
        incr short $one_short
    }
    set line [format "  %-20s %-14s %7.1f %7.1f" $master [dict get $pin_groups $bus] [mean $macro_ss] [mean $macro_ff]]
    if {[llength $launch_ss]} {
        append line [format " %7.1f %7.1f %7.1f %7.1f %6.1f" [mean $launch_ss] [mean $launch_ff] \
            [expr {[mean $macro_ss] - [mean $launch_ss]}] [expr {[mean $macro_ff] - [mean $launch_ff]}] [mean $distances]]
    } else {
        append line [format " %7s %7s %7s %7s %6s" - - - - -]
    }
    if {[llength $slacks]} {
        append line [format " %7.1f %7.1f %5d %7.1f %7.1f %5d" [tcl::mathfunc::min {*}$slacks] [mean $slacks] $short $deficit \
            [tcl::mathfunc::min {*}$slacks_ss] $short_ss]
    }
    puts $line
}
puts [format "Mean clock arrival of clk_core registers: %.1f ps at SS" [mean_clock_arrival clk_core ss]]
