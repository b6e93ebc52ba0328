# Boxes of the ECO picture: the released cells, the new cells by kind, and
# the released cells that the ECO removed, at their 1.0 places.
foreach name {TECH_LEF SC_LEFS MACRO_LEFS PICTURE_DEF PICTURE_BOXES BASE_DEF BASE_CELLS} {
    if {![info exists ::env($name)]} {
        error "eco picture: $name is not set"
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source [file join [file dirname [info script]] .. units.tcl]

set channel [open $::env(BASE_CELLS)]
set base {}
foreach name [split [string trim [read $channel]] \n] {
    dict set base [clean_name $name] 1
}
close $channel

proc box_line {kind box micron} {
    return [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [expr {[$box xMin] / $micron}] \
        [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

# ECO LAYOUT
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set lines [list [box_line die [$block getDieArea] $micron]]
set present {}
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [clean_name [$inst getName]]
    dict set present $name 1
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $base $name]} {
        set kind released
    } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        set kind flop
    } elseif {[added_origin $name] in {hold setup_buffer setup_logic electrical}} {
        set kind repair
    } else {
        set kind logic
    }
    dict incr counts $kind
    lappend lines [box_line $kind [$inst getBBox] $micron]
}

# REMOVED CELLS
# Read from the 1.0 DEF into a second database.
set base_db [odb::dbDatabase_create]
odb::read_lef $base_db $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    odb::read_lef $base_db $lef
}
set base_chip [odb::read_def [$base_db getTech] $::env(BASE_DEF)]
foreach inst [[$base_chip getBlock] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [clean_name [$inst getName]]
    if {[dict exists $base $name] && ![dict exists $present $name]} {
        dict incr counts removed
        lappend lines [box_line removed [$inst getBBox] $micron]
    }
}

set channel [open $::env(PICTURE_BOXES) w]
puts $channel [join $lines \n]
close $channel
dict for {kind count} $counts {
    puts "eco picture: $kind $count"
}
