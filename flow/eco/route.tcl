source flow/eco/common.tcl

# SCRATCH DESIGN
# The router reroutes neighbours and clock trunks wherever a new wire needs
# room, whatever their wire type.  Here it works on a copy read from DEF, in
# which every net but the changed ones is special, with its 2.1 wires as
# fixed shapes, so that nothing but the changed nets can move.  The copy
# is read from the bound DEF: made from the database, it crashes the router.
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
read_def [file join [setting RUN_DIR] eco_bind.def]
set block [ord::get_db_block]

set channel [open [file join [setting RUN_DIR] touched_nets.txt]]
set touched {}
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# HELD NETS
set held 0
set shapes 0
set routed_nets {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $touched [plain_name $net]]} {
        lappend routed_nets $net
        continue
    }
    if {[$net isSpecial]} {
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
                    error "eco route: net [plain_name $net] holds a generated via"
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
if {[llength $routed_nets] != [dict size $touched]} {
    error "eco route: the bound design holds [llength $routed_nets] of [dict size $touched] changed nets"
}
puts "eco route: $held nets held with $shapes shapes, [dict size $touched] nets to route"

# ROUTING
# Only M2 to M4, clock leaf included, so that the masks from M5 up stay
# those of 2.1.
set layers [setting MIN_ROUTING_LAYER]-[setting ECO_MAX_ROUTING_LAYER]
set_routing_layers -signal $layers -clock $layers
global_route -congestion_report_file [report_path eco_route.congestion] -verbose
detailed_route -output_drc [report_path eco_route.drc] -verbose 1 \
    -bottom_routing_layer [setting MIN_ROUTING_LAYER] -top_routing_layer [setting ECO_MAX_ROUTING_LAYER]

# Every changed net has wires, and none on the held layers.
set unrouted {}
set length 0
foreach net $routed_nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [plain_name $net]
        continue
    }
    set held_layers [held_layers_of $net]
    if {[llength $held_layers]} {
        error "eco route: [plain_name $net] was routed on [join $held_layers {, }]"
    }
    incr length [[$net getWire] getLength]
}
if {[llength $unrouted]} {
    error "eco route: nets left without wires: [join $unrouted {, }]"
}
puts "eco route: [llength $routed_nets] nets routed on $layers, [microns $length] um of wire"

# RESULTS
write_def [file join [setting RUN_DIR] eco_route_scratch.def]
