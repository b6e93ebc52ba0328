source flow/spare_kinds.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round([setting MACRO_HALO] * $dbu)}]

# GROUP FOOTPRINT
# The cells of a group stand side by side in one row.
set group_width 0
set barred [dont_use_list]
foreach {kind master_name} $spare_masters {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    if {$master_name in $barred} {
        error "spares: $master_name is on the dont-use list"
    }
    dict set spare_master_objects $kind $master
    incr group_width [$master getWidth]
    set row_height [$master getHeight]
}

# GRID
# Nodes at the centres of a square grid laid over the core, and inside
# each dense region the corners of that grid as well.
set pitch [expr {round([setting SPARE_PITCH] * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set grid_left [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2}]
set grid_bottom [expr {[$core yMin] + ([$core dy] - $rows * $pitch) / 2}]
set nodes {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lappend nodes [list [expr {$grid_left + $column * $pitch + $pitch / 2}] \
            [expr {$grid_bottom + $row * $pitch + $pitch / 2}]]
    }
}
set regions [setting SPARE_DENSE_REGIONS]
if {[llength $regions] % 4} {
    error "spares: SPARE_DENSE_REGIONS is not a list of boxes x0 y0 x1 y1"
}
foreach {x0 y0 x1 y1} $regions {
    for {set column 1} {$column < $columns} {incr column} {
        for {set row 1} {$row < $rows} {incr row} {
            set x [expr {$grid_left + $column * $pitch}]
            set y [expr {$grid_bottom + $row * $pitch}]
            if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
                lappend nodes [list $x $y]
            }
        }
    }
}

# Inside each fine region a grid of SPARE_FINE_PITCH takes the place of
# the others.
set fine_pitch [expr {round([setting SPARE_FINE_PITCH] * $dbu)}]
set fine_boxes [setting SPARE_FINE_REGIONS]
if {[llength $fine_boxes] % 4} {
    error "spares: SPARE_FINE_REGIONS is not a list of boxes x0 y0 x1 y1"
}
proc in_boxes {x y boxes} {
    upvar #0 dbu dbu
    foreach {x0 y0 x1 y1} $boxes {
        if {$x >= $x0 * $dbu && $x < $x1 * $dbu && $y >= $y0 * $dbu && $y < $y1 * $dbu} {
            return 1
        }
    }
    return 0
}
set kept {}
foreach node $nodes {
    if {![in_boxes {*}$node $fine_boxes]} {
        lappend kept $node
    }
}
set nodes $kept
for {set x [expr {$grid_left + $fine_pitch / 2}]} {$x < [$core xMax]} {incr x $fine_pitch} {
    for {set y [expr {$grid_bottom + $fine_pitch / 2}]} {$y < [$core yMax]} {incr y $fine_pitch} {
        if {[in_boxes $x $y $fine_boxes]} {
            lappend nodes [list $x $y]
        }
    }
}

# MACRO KEEP-OUT
# A node whose group would touch a macro or its halo goes to the nearest
# spot beside it that is free and inside the core.
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc group_blocker {x y} {
    upvar #0 keep_outs keep_outs group_width width row_height height core core
    set left [expr {$x - $width / 2}]
    set bottom [expr {$y - $height / 2}]
    set right [expr {$left + $width}]
    set top [expr {$bottom + $height}]
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
        return core
    }
    foreach box $keep_outs {
        lassign $box box_left box_bottom box_right box_top
        if {$left < $box_right && $box_left < $right && $bottom < $box_top && $box_bottom < $top} {
            return $box
        }
    }
    return ""
}

proc free_spot {x y} {
    upvar #0 group_width width row_height height
    set candidates [list [list 0 $x $y]]
    set tried 0
    while {[llength $candidates] && [incr tried] < 64} {
        set candidates [lassign [lsort -integer -index 0 $candidates] best]
        lassign $best distance spot_x spot_y
        set blocker [group_blocker $spot_x $spot_y]
        if {$blocker eq ""} {
            return [list $spot_x $spot_y]
        }
        if {$blocker eq "core"} {
            continue
        }
        lassign $blocker box_left box_bottom box_right box_top
        foreach spot [list \
                [list [expr {$box_left - $width / 2 - 1}] $spot_y] \
                [list [expr {$box_right + $width / 2 + 1}] $spot_y] \
                [list $spot_x [expr {$box_bottom - $height / 2 - 1}]] \
                [list $spot_x [expr {$box_top + $height / 2 + 1}]]] {
            lassign $spot next_x next_y
            lappend candidates [list [expr {abs($next_x - $x) + abs($next_y - $y)}] $next_x $next_y]
        }
    }
    error "spares: no free spot near [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]\
        [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
}

# Row under a point, for its origin and orientation.
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return ""
}

# GROUPS
# Every input, the flop's clock and scan pins too, is tied to the group's
# TIELO, and every output stays open.  The cells go in PLACED, and the
# detailed placement after repair makes them legal.
set moved 0
set spare_cells {}
set spare_nets {}
foreach node $nodes {
    set group [llength $spare_nets]
    lassign $node node_x node_y
    lassign [free_spot $node_x $node_y] x y
    if {$x != $node_x || $y != $node_y} {
        incr moved
    }
    set row [row_at $x $y]
    if {$row eq ""} {
        error "spares: no row under group $group"
    }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set left [expr {[$row_box xMin] + ($x - $group_width / 2 - [$row_box xMin]) / $site_width * $site_width}]
    set net [odb::dbNet_create $block spare_${group}_low]
    lappend spare_nets $net
    foreach {kind master_name} $spare_masters {
        set master [dict get $spare_master_objects $kind]
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$row_box yMin]
        $inst setPlacementStatus PLACED
        incr left [$master getWidth]
        foreach term [$inst getITerms] {
            set pin [$term getMTerm]
            if {[$pin getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin getIoType] eq "INPUT" || $kind eq "tielo"} {
                $term connect $net
            }
        }
        lappend spare_cells $inst
    }
}
global_connect

# KEPT THROUGH REPAIR
# The flops stay free of dont_touch: the clock tree builder stops on a
# dont_touch register (ODB-0370), even one whose clock is tied off.
set_dont_touch [get_cells [lmap inst $spare_cells {
    expr {[lindex [spare_of [$inst getName]] 1] eq "flop" ? [continue] : [$inst getName]}
}]]
set_dont_touch [get_nets [lmap net $spare_nets { $net getName }]]
puts "spares: [llength $spare_nets] groups of [expr {[llength $spare_cells] / max(1, [llength $spare_nets])}] cells,\
    [llength $nodes] nodes at a pitch of [setting SPARE_PITCH] um, $moved moved off the macros"
