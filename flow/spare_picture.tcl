foreach name {TECH_LEF SC_LEFS MACRO_LEFS PICTURE_DEF PICTURE_BOXES} {
    if {![info exists ::env($name)]} {
        error "spare picture: $name is not set"
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
source [file join [file dirname [info script]] spare_kinds.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {kind name xmin ymin xmax ymax} {
    global micron
    return [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name [expr {$xmin / $micron}] \
        [expr {$ymin / $micron}] [expr {$xmax / $micron}] [expr {$ymax / $micron}]]
}

# CELL BOXES
# Every placed standard cell but fill and taps, the macros, and one box
# around each spare group.
set die [$block getDieArea]
set lines [list [box_line die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend lines [box_line macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    set spare [spare_of [$inst getName]]
    if {![llength $spare]} {
        lappend lines [box_line cell - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    set group [lindex $spare 0]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] xmin ymin xmax ymax
        dict set groups $group [list [expr {min($xmin, [$box xMin])}] [expr {min($ymin, [$box yMin])}] \
            [expr {max($xmax, [$box xMax])}] [expr {max($ymax, [$box yMax])}]]
    } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
dict for {group box} $groups {
    lappend lines [box_line spare $group {*}$box]
}
if {![dict size $groups]} {
    error "spare picture: no spare groups in $::env(PICTURE_DEF)"
}

set channel [open $::env(PICTURE_BOXES) w]
puts $channel [join $lines \n]
close $channel
puts "spare picture: [dict size $groups] groups"
