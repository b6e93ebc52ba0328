foreach name {TECH_LEF SC_LEFS MACRO_LEFS PICTURE_DEF PICTURE_SPARES PICTURE_NETS PICTURE_BOXES} {
    if {![info exists ::env($name)]} {
        error "spare eco picture: $name is not set"
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
source [file join [file dirname [info script]] .. spare_kinds.tcl]
source [file join [file dirname [info script]] .. .. scripts spare_use.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc read_names {path} {
    set channel [open $path]
    set names [lsearch -all -inline -not [split [read $channel] \n] ""]
    close $channel
    return [lmap name $names { string trim $name }]
}

proc box_line {kind name xmin ymin xmax ymax} {
    global micron
    return [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind $name [expr {$xmin / $micron}] \
        [expr {$ymin / $micron}] [expr {$xmax / $micron}] [expr {$ymax / $micron}]]
}

# USED SPARES
# The list must name spare cells of the layout.  Spares that the layout
# uses but the list leaves out are reported and drawn as unused.
set listed {}
foreach name [read_names $::env(PICTURE_SPARES)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![llength [spare_of $name]]} {
        error "spare eco picture: $name in $::env(PICTURE_SPARES) is not a spare cell of $::env(PICTURE_DEF)"
    }
    dict set listed $name 1
}
set use [spare_use $block]
set unlisted [lmap name [dict keys $use] { expr {[dict exists $listed $name] ? [continue] : $name} }]
set unused_listed [lmap name [dict keys $listed] { expr {[dict exists $use $name] ? [continue] : $name} }]
if {[llength $unlisted]} {
    puts "spare eco picture: used but not listed: [join $unlisted {, }]"
}
if {[llength $unused_listed]} {
    puts "spare eco picture: listed but not used: [join $unused_listed {, }]"
}

# CELL BOXES
set die [$block getDieArea]
set lines [list [box_line die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $listed [$inst getName]]} {
        set kind used
    } elseif {[llength [spare_of [$inst getName]]]} {
        set kind spare
    } else {
        set kind cell
    }
    set name [expr {$kind eq "used" ? [$inst getName] : "-"}]
    lappend lines [box_line $kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# CHANGED NETS
# Routed segments as they stand in the layout, and a line from the driver
# to every load.  A net that the ECO left unrouted shows the lines alone.
proc pin_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set net_count 0
set connection_count 0
set routed_count 0
foreach name [read_names $::env(PICTURE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "spare eco picture: no net $name in $::env(PICTURE_DEF)"
    }
    incr net_count

    if {[$net getWire] ne "NULL"} {
        incr routed_count
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set previous {}
        # Decoder codes: 0 to 3 start a path or a branch, 4 and 5 are
        # points, 12 ends the wire.
        while {[set code [$decoder next]] != 12} {
            if {$code in {0 1 2 3}} {
                set previous {}
            } elseif {$code in {4 5}} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous] && $previous ne $point} {
                    lappend lines [box_line wire [$net getName] {*}$previous {*}$point]
                }
                set previous $point
            }
        }
    }

    set driver {}
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [pin_point $term]
        } else {
            lappend loads [pin_point $term]
        }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$port getIoType] eq "INPUT"} {
            set driver $point
        } else {
            lappend loads $point
        }
    }
    if {![llength $driver]} {
        set loads [lassign $loads driver]
    }
    foreach load $loads {
        incr connection_count
        lappend lines [box_line connection [$net getName] {*}$driver {*}$load]
    }
}

set channel [open $::env(PICTURE_BOXES) w]
puts $channel [join $lines \n]
close $channel
puts "spare eco picture: [dict size $listed] used spares, $net_count changed nets ($routed_count with wires),\
    $connection_count connections"
