source flow/common.tcl
source flow/backend.tcl

# Each SRAM's clock pins at SS and FF on the final extraction, against the
# mean arrival of the registers that launch into it, with the worst setup
# through the macro at SS and the worst hold into it at FF.
read_stage [setting MACRO_REPORT_LAYOUT]
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]
read_spef -corner ss [setting MACRO_REPORT_SS_SPEF]
read_spef -corner ff [setting MACRO_REPORT_FF_SPEF]
set block [ord::get_db_block]
source flow/chains.tcl

proc worst {corner delay args} {
    set paths [find_timing_paths -corner $corner -path_delay $delay {*}$args]
    if {![llength $paths]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set launches {}
    set inputs {}
    set outputs {}
    set clocks {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name [[$term getMTerm] getName]
        if {$pin_name in [setting MACRO_CLOCK_PINS]} {
            lappend clocks $term
        } elseif {[$term isInputSignal]} {
            lappend inputs [sta::db_to_sta_pin $term]
            foreach source [source_flops $term] {
                dict set launches [$source findITerm CLK] 1
            }
        } elseif {[$term isOutputSignal]} {
            lappend outputs [sta::db_to_sta_pin $term]
        }
    }
    if {![llength $clocks] || ![dict size $launches]} {
        error "macro clocks: $name has no clock pin or no launching register"
    }
    set launch_ss [expr {[tcl::mathop::+ {*}[lmap pin [dict keys $launches] { mid_arrival $pin ss }]] / double([dict size $launches])}]
    set launch_ff [expr {[tcl::mathop::+ {*}[lmap pin [dict keys $launches] { mid_arrival $pin ff }]] / double([dict size $launches])}]
    set arrivals {}
    foreach term $clocks {
        set ss [mid_arrival $term ss]
        set ff [mid_arrival $term ff]
        lappend arrivals [format "%s %.1f %.1f" [[$term getMTerm] getName] $ss $ff]
        dict set pin_ss $name [[$term getMTerm] getName] $ss
    }
    set setup_in [worst ss max -to $inputs]
    set setup_out [worst ss max -from $outputs]
    set hold_in [worst ff min -to $inputs]
    lappend rows [list $name $arrivals [format %.1f $launch_ss] [format %.1f $launch_ff] $setup_in $setup_out $hold_in]
}

set channel [open [setting MACRO_REPORT] w]
puts $channel [format "%-48s %-34s %9s %9s %9s %9s %9s" macro "clock pin: SS FF arrival (ps)" "launch SS" "launch FF" "setup in" "setup out" "hold in"]
foreach row $rows {
    lassign $row name arrivals launch_ss launch_ff setup_in setup_out hold_in
    puts $channel [format "%-48s %-34s %9s %9s %9s %9s %9s" $name [join $arrivals ", "] $launch_ss $launch_ff $setup_in $setup_out $hold_in]
}
dict for {name pins} $pin_ss {
    if {[dict exists $pins rclk] && [dict exists $pins wclk]} {
        puts $channel [format "%s: write clock less read clock at SS %.1f ps" $name [expr {[dict get $pins wclk] - [dict get $pins rclk]}]]
    }
}
close $channel
puts "macro clocks: [llength $rows] macros in [setting MACRO_REPORT]"
