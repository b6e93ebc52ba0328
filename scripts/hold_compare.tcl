source flow/common.tcl
source flow/backend.tcl

# The flow's hold slack at FF, on its own extraction and constraints, at
# every end where sign-off's hold slack at FF is within HOLD_COMPARE_WITHIN
# ps.  The final stage's hold margin must cover the largest amount by which
# the flow reads more slack than sign-off.
read_stage [setting HOLD_COMPARE_LAYOUT]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner ff [setting HOLD_COMPARE_SPEF]

set within [expr {[setting HOLD_COMPARE_WITHIN] / 1000.0}]
set ends {}
set channel [open [setting HOLD_COMPARE_SIGNOFF]]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lrange $fields 1 2] ne {min hold}} {
        continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        error "hold compare: unparsed line $number of [setting HOLD_COMPARE_SIGNOFF]: $line"
    }
    set slack [lindex $fields 4]
    set end [lindex $fields 5]
    if {$slack <= $within && (![dict exists $ends $end] || $slack < [dict get $ends $end])} {
        dict set ends $end $slack
    }
}
close $channel
if {![dict size $ends]} {
    error "hold compare: no hold end within [setting HOLD_COMPARE_WITHIN] ps in [setting HOLD_COMPARE_SIGNOFF]"
}

set rows {}
dict for {end signoff} $ends {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
    if {$pin eq ""} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $end]]
    }
    if {$pin eq ""} {
        error "hold compare: sign-off's end $end is not in the layout"
    }
    set flow [get_property $pin slack_min]
    if {![string is double -strict $flow]} {
        error "hold compare: no hold slack at $end in the flow"
    }
    lappend rows [list [expr {$flow - $signoff * 1000.0}] $end [expr {$signoff * 1000.0}] $flow]
}
set rows [lsort -real -decreasing -index 0 $rows]

set report [open [setting HOLD_COMPARE_REPORT] w]
puts $report [format "%d ends within %s ps of hold at FF in sign-off" [llength $rows] [setting HOLD_COMPARE_WITHIN]]
set differences [lmap row $rows { lindex $row 0 }]
puts $report [format "flow less sign-off: largest %.2f ps, mean %.2f ps, smallest %.2f ps" \
    [lindex $differences 0] [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] [lindex $differences end]]
set bins {}
foreach difference $differences {
    dict incr bins [expr {int(floor($difference))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
    puts $report [format "  %3d to %3d ps: %d" $bin [expr {$bin + 1}] [dict get $bins $bin]]
}
puts $report "largest differences (flow less sign-off, sign-off, flow, end):"
foreach row [lrange $rows 0 9] {
    lassign $row difference end signoff flow
    puts $report [format "  %6.2f %7.2f %7.2f  %s" $difference $signoff $flow $end]
}
close $report
puts "hold compare: [llength $rows] ends, largest difference [format %.2f [lindex $differences 0]] ps"
