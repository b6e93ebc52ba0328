source flow/common.tcl

read_stage [file join [setting RUN_DIR] place.odb]
source [setting RC_FILE]
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "check: FAIL $text"
}

# CONSTRAINTS
# One mode a session, named by CHECK_MODE, with the committed constraints
# as sign-off reads them: any warning fails, and so does an unconstrained
# endpoint.
set mode [setting CHECK_MODE]
set sdc [dict get [list func [setting SDC_FILE] shift [setting SDC_SHIFT_FILE]] $mode]
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "$mode constraints: [string trim $line]"
    }
}
estimate_parasitics -placement
tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]

# The layout tool's check_setup also lists endpoints whose only path
# starts at an unclocked port under set_max_delay (rst_core_n in shift
# mode); those are timed, so an endpoint fails only if no path to it is
# constrained.  Spare flops have their clock tied low until a metal fix
# takes them, so their clock pins are the only unclocked ones allowed.
set listed 0
set unclocked 0
set examined 0
foreach line [split $setup_log \n] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
        set listed 1
        set unclocked 0
        continue
    }
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
        set listed 0
        set unclocked 1
        continue
    }
    if {$unclocked && [regexp {^spare_\d+_flop/CLK$} $line]} {
        continue
    }
    if {$listed && ![string match Warning:* $line]} {
        if {[incr examined] > 100} {
            fail "$mode: over 100 endpoints without a clocked path"
            break
        }
        tee -variable path_log -quiet [list report_checks -to $line -format end]
        if {[regexp {No paths} $path_log] || ![regexp {\d} $path_log]} {
            fail "$mode unconstrained endpoint $line"
        }
        continue
    }
    set listed 0
    fail "$mode check_setup: $line"
}

# MACROS
# Inside the core, R0 or MY, pins on the M4 tracks, flush with the north
# edge, fixed, and clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set tracks [$track_grid getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set origin [lindex $tracks 0]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$core yMax] - [$box yMax] >= $pitch} {
        fail "macro $name is not flush with the north edge"
    }
    set off_track 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$term getBBox]
        if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $origin) % $pitch != 0} {
            incr off_track
        }
    }
    if {$off_track} {
        fail "macro $name has $off_track pins off the M4 tracks"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a box_a
        lassign $second name_b box_b
        if {[string compare $name_a $name_b] >= 0} {
            continue
        }
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            fail "macros $name_a and $name_b overlap"
        }
    }
}
if {[llength $macros] != [expr {[setting FEATURE_BANKS] + [setting PSUM_BANKS]}]} {
    fail "[llength $macros] macros, expected [expr {[setting FEATURE_BANKS] + [setting PSUM_BANKS]}]"
}

# SUPPLY
set open_pins 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: placed design passes"
