source flow/common.tcl

read_stage [file join [setting RUN_DIR] scan.odb]
read_constraints
restrict_cells 0

# FIRST PLACEMENT
# A wire-length placement, only to learn where the flops lie.
global_placement -density [setting PLACE_DENSITY] -random_seed [setting PLACE_SEED]

set block [ord::get_db_block]
set db [ord::get_db]
source flow/chains.tcl

set domains [scan_domains $block]
set first_stages [first_stages $domains]

# Band order: split the flops by y into equal bands, and stitch each band
# east along its north half and back west along its south half, so that
# a chain starts and ends at the west edge.
proc band_chains {flops count} {
    set placed [lmap inst $flops { list {*}[centre $inst] $inst }]
    set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
    set size [expr {int(ceil([llength $placed] / double($count)))}]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set members [lrange $placed [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set half [expr {[llength $members] / 2}]
        set south [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
        set north [lsort -integer -index 0 [lrange $members $half end]]
        lappend chains [lmap entry [concat $north $south] { lindex $entry 2 }]
    }
    return $chains
}

set core_clock [lindex [get_name [get_clocks clk_core]] 0]
set core_port [get_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set bus_port [get_name [lindex [get_property [get_clocks hclk] sources] 0]]
foreach root [dict keys $domains] {
    if {$root ni [list $core_port $bus_port]} {
        error "scan: flops on clock port $root, which has no chain"
    }
}
set chains [band_chains [dict get $domains $core_port] [setting SCAN_CORE_CHAINS]]
lappend chains [band_chains [dict get $domains $bus_port] 1]
set chains [concat [lrange $chains 0 end-1] [lindex $chains end]]

# STITCH
set listing [stitch_chains $block $chains $first_stages [setting SCAN_CORE_CHAINS] [setting SCAN_MAX_FLOPS]]

# SCAN ENABLE TREE
# Recursive halving by place down to SCAN_ENABLE_FANOUT pins a buffer,
# then the same over the buffers, up to the port.
set enable_net [port_net $block [setting SCAN_ENABLE]]
set buffer_master [$db findMaster [setting SCAN_BUFFER]]
set fanout [setting SCAN_ENABLE_FANOUT]
set sinks {}
foreach term [$enable_net getITerms] {
    if {[$term isInputSignal]} {
        lappend sinks [list {*}[centre [$term getInst]] $term]
    }
}
set level 0
set buffers 0
while {[llength $sinks] > $fanout} {
    set next {}
    foreach group [split_by_place $sinks $fanout] {
        set name "scan_enable_buffer_${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "scan_enable_${level}_[llength $next]"]
        [$buffer findITerm Y] connect $net
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
        foreach item $group {
            set term [lindex $item 2]
            $term disconnect
            $term connect $net
        }
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr buffers
    }
    set sinks $next
    incr level
}
global_connect
puts "scan: [llength $chains] chains, [dict size $first_stages] synchronizer first stages, $buffers scan enable buffers"

write_chain_list [file join [setting RUN_DIR] scan_chains.txt] $listing

run_hook stitch
report_stage stitch
write_stage stitch
