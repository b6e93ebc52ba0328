source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow spare_kinds.tcl]
source [file join [file dirname [info script]] spare_use.tcl]

# APPROVED LIST
if {![info exists ::env(APPROVED)] || ![file readable $::env(APPROVED)]} {
    error "no readable approved cell list given in APPROVED"
}
set channel [open $::env(APPROVED)]
set approved {}
foreach name [split [string trim [read $channel]] \n] {
    if {![regexp {^[A-Za-z0-9_]+$} $name]} {
        error "unparsed line in $::env(APPROVED): $name"
    }
    dict set approved $name 1
}
close $channel
if {[dict size $approved] == 0} {
    error "the approved cell list $::env(APPROVED) is empty"
}

# MASTERS IN USE
# Instances are also counted by class, with the spare groups apart and
# the spares that an ECO wired into the function apart from those.
set spares_used [spare_use $block]
set counts {}
set classes {"SRAM macros" 0 "fill, taps and end caps" 0 "spare cells" 0 "spare cells used as function" 0 "other standard cells" 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    if {[$master isBlock]} {
        dict incr classes "SRAM macros"
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        dict incr classes "fill, taps and end caps"
    } elseif {[dict exists $spares_used [$inst getName]]} {
        dict incr classes "spare cells used as function"
    } elseif {[llength [spare_of [$inst getName]]]} {
        dict incr classes "spare cells"
    } else {
        dict incr classes "other standard cells"
    }
}
if {[dict size $counts] == 0} {
    error "$::env(DEF) has no instances"
}

# AUDIT
# Macros are outside the list; every standard cell, physical-only ones included, must be on it.
set rows {}
set withdrawn 0
set exceptions 0
set flavours {L LVT R RVT SL SLVT}
foreach name [lsort [dict keys $counts]] {
    set master [[ord::get_db] findMaster $name]
    if {[$master isBlock]} {
        set vt -
        set verdict macro
    } else {
        set flavour [lindex [split $name _] end]
        if {![dict exists $flavours $flavour]} {
            error "no Vt flavour in the name of $name"
        }
        set vt [dict get $flavours $flavour]
        if {[dict exists $approved $name]} {
            set verdict approved
        } else {
            set verdict WITHDRAWN
            incr withdrawn
            incr exceptions [dict get $counts $name]
        }
    }
    lappend rows [format "%-32s %-20s %-5s %7d  %s" $name [$master getType] $vt [dict get $counts $name] $verdict]
}

set report [list "Cell audit of $::env(DEF) against $::env(APPROVED)" ""]
lappend report [format "%-32s %-20s %-5s %7s  %s" master class Vt count verdict]
lappend report {*}$rows
lappend report "" [format "%-32s %7s" class count]
dict for {class number} $classes {
    lappend report [format "%-32s %7d" $class $number]
}
lappend report "" "[dict size $counts] masters, [llength [$block getInsts]] instances, $withdrawn withdrawn masters, $exceptions exceptions"
if {[info exists ::env(REPORT)]} {
    set channel [open $::env(REPORT) w]
    puts $channel [join $report \n]
    close $channel
}
puts [join $report \n]

if {$exceptions != 0} {
    puts "CELL AUDIT FAIL: $withdrawn masters with $exceptions instances are not on the approved list"
    exit 1
}
puts "CELL AUDIT PASS"
