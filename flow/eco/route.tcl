source flow/eco/common.tcl

# SCRATCH DESIGN
# The router reroutes neighbours and clock trunks wherever a new wire needs
# room, whatever their wire type.  Here it works on a copy read from DEF, in
# which every net but the changed ones is special, with its 1.2 wires as
# fixed shapes, so that nothing but the changed nets can move.
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
read_def [file join [setting RUN_DIR] eco_bind.def]
set block [ord::get_db_block]

set channel [open [file join [setting RUN_DIR] touched_nets.txt]]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "eco route: net [$net getName] holds a generated via"
                }
                set centre_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                odb::dbSBox_create $special $via $centre_x $centre_y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# ROUTING
# Only M2 to M4, so that the masks from M5 up stay those of 1.2.
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting ECO_MAX_ROUTING_LAYER]
global_route -congestion_report_file [report_path eco_route.congestion] -verbose
detailed_route -output_drc [report_path eco_route.drc] -verbose 1 \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting ECO_MAX_ROUTING_LAYER]

set unrouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco route: nets left without wires: $unrouted"
}

# RESULTS
write_def [file join [setting RUN_DIR] eco_route_scratch.def]
