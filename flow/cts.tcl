source flow/common.tcl
source flow/backend.tcl

read_stage [file join [setting RUN_DIR] place.odb]
read_constraints
restrict_cells 0
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
source flow/chains.tcl

# SCAN ENABLE TREE
# The scan stage builds the tree.  Should the port still drive its loads
# directly, a repair buffers the net by its slew and load.
set scan_net [[$block findBTerm [setting SCAN_ENABLE]] getNet]
lassign [buffer_tree $scan_net] loads buffers widest
puts "cts: [setting SCAN_ENABLE] reaches $loads loads through $buffers buffers, widest fanout $widest"
if {[llength [$scan_net getITerms]] > [setting SCAN_ENABLE_FANOUT]} {
    repair_design
    lassign [buffer_tree $scan_net] loads buffers widest
    puts "cts: [setting SCAN_ENABLE] repaired, $loads loads through $buffers buffers, widest fanout $widest"
}
if {[llength [$scan_net getITerms]] > [setting SCAN_ENABLE_FANOUT]} {
    error "cts: [setting SCAN_ENABLE] drives [llength [$scan_net getITerms]] pins without a buffer tree"
}

# SRAM CLOCK PINS
# Left in place, the SRAMs get a tree of their own that is clocked well
# ahead of the flops, which costs hold buffers on every macro input.  Their
# clock pins (MACRO_CLOCK_PINS, the register file's write clock among them)
# come off before the tree and are hung on the register tree of the same
# clock net after it.  Where a clock gate of its own drives the pin, the
# gate's clock pin comes off instead and the gate stays on the macro.
set macro_clocks {}
set macro_terms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in [setting MACRO_CLOCK_PINS] && [$term getNet] ne "NULL"} {
            lappend macro_terms $term
        }
    }
}

set feed_terms {}
foreach term $macro_terms {
    set feed $term
    set gate_output [driver_of [$term getNet]]
    if {$gate_output ne "" && [string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                error "cts: the clock gate of [[$term getInst] getName] drives more than the macro"
            }
        }
        set feed [[$gate_output getInst] findITerm CLK]
    }
    dict set feed_terms $term $feed
}

set feeds [dict values $feed_terms]
foreach term $macro_terms {
    set feed [dict get $feed_terms $term]
    set net [$feed getNet]
    set siblings {}
    foreach other [$net getITerms] {
        if {$other ni $feeds && [$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} {
            lappend siblings $other
        }
    }
    lappend macro_clocks [list $term $feed $net $siblings]
}
foreach feed [lsort -unique $feeds] {
    $feed disconnect
}
set gated 0
dict for {term feed} $feed_terms {
    if {$term ne $feed} {
        incr gated
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree, $gated of them behind clock gates"

# CLOCK TREE
# Root, trunk and leaves use the flops' Vt, and the clock wires are
# estimated on CLOCK_WIRE_LAYER.  Options of the layout tool's own, such
# as a bound on skew, come from the hook cts_options.
set ::cts_options {}
run_hook cts_options
clock_tree_synthesis -root_buf [setting CTS_ROOT_BUFFER] -buf_list [setting CTS_BUFFERS] \
    -sink_clustering_enable {*}$::cts_options

# A clock of a few registers can be left without a tree, which sign-off
# fails; its port then gets one root buffer.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL"} {
            continue
        }
        set bare 0
        foreach load [[$port getNet] getITerms] {
            if {[$load isInputSignal] && ![is_buffer [$load getInst]]} {
                incr bare
            }
        }
        if {$bare} {
            insert_buffer -net [get_nets [[$port getNet] getName]] -buffer_cell [setting CTS_ROOT_BUFFER] \
                -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
            puts "cts: [get_name $clock] had no tree, root buffer added"
        }
    }
}

# MACRO CLOCK BUFFERS
# Each macro takes a buffer of the root's size, since one clock pin loads
# as much as fifty flops.  The buffer stands beside the leaf buffer of the
# nearest register and is first fed from the same net.  A gated macro pin
# takes a buffer of its own behind its gate, and the gate moves beside the
# buffer: the one-bit gate alone took 150 ps to drive the macro's pin.
set dbu [$block getDbUnitsPerMicron]

proc nearest_leaf_input {pin siblings net} {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance Inf
    foreach other $siblings {
        lassign [[$other getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    if {$nearest ne ""} {
        set leaf_driver [driver_of [$nearest getNet]]
        if {$leaf_driver ne "" && [is_clock_buffer [$leaf_driver getInst]]} {
            return [list [[buffer_input [$leaf_driver getInst]] getNet] [$leaf_driver getInst]]
        }
    }
    return [list $net ""]
}

proc place_beside {inst leaf} {
    lassign [$leaf getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [list [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
        [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Each entry of buffered: the pin whose net moves up the tree, the macro,
# its clock pins behind that pin, and the registers on the first feed.
set buffered {}
set groups {}
set group_siblings {}
foreach entry $macro_clocks {
    lassign $entry term feed net siblings
    if {$term ne $feed} {
        lassign [nearest_leaf_input $term $siblings $net] feed_net leaf
        $feed connect $feed_net
        if {$leaf eq ""} {
            puts "cts: [[$feed getInst] getName] clocked from [$feed_net getName]"
            continue
        }
        set location [place_beside [$feed getInst] $leaf]
        insert_buffer -buffer_cell [setting CTS_ROOT_BUFFER] -load_pins [sta::db_to_sta_pin $term] \
            -location $location -buffer_name macro_clock -net_name macro_clock
        lappend buffered [list $feed [$term getInst] [list $term]] $siblings
    } else {
        dict set group_siblings [list [$term getInst] $net] $siblings
        dict lappend groups [list [$term getInst] $net] $term
    }
}

dict for {key terms} $groups {
    lassign $key inst net
    set siblings [dict get $group_siblings $key]
    lassign [nearest_leaf_input [lindex $terms 0] $siblings $net] feed_net leaf
    foreach term $terms {
        $term connect $feed_net
    }
    if {$leaf eq ""} {
        puts "cts: [$inst getName] clocked from [$feed_net getName]"
        continue
    }
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell [setting CTS_ROOT_BUFFER] -load_pins [sta::db_to_sta_pin [lindex $terms 0]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_clock -net_name macro_clock
    # The buffer takes one pin; a register file's second clock pin joins
    # it on the buffer's net.
    foreach term [lrange $terms 1 end] {
        $term disconnect
        $term connect [[lindex $terms 0] getNet]
    }
    lappend buffered [list [buffer_input [[driver_of [[lindex $terms 0] getNet]] getInst]] $inst $terms] $siblings
}

foreach entry $macro_clocks {
    lassign $entry term feed
    foreach pin [list $term $feed] {
        if {[$pin getNet] eq "NULL" || [driver_of [$pin getNet]] eq ""} {
            error "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] is left without a clock"
        }
    }
}

# The wire up the macro's pin edge can land it well after the registers.
# Each feed then moves up the tree, to the net whose arrival plus the delay
# of the buffer, and of the gate, comes nearest the mean arrival at SS of
# the registers that launch into the macro's inputs, or of every register
# of the same clock net where none does.  The SRAM's 50 ps hold time is
# then padded against launches of its own clock arrival.
estimate_parasitics -placement
set means {}
foreach {entry siblings} $buffered {
    lassign $entry input inst clock_pins
    set launches {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni [setting MACRO_CLOCK_PINS] && [$pin getNet] ne "NULL"} {
            foreach source [source_flops $pin] {
                dict set launches [$source findITerm CLK] 1
            }
        }
    }
    if {[dict size $launches]} {
        set mean [expr {[tcl::mathop::+ {*}[lmap pin [dict keys $launches] { rise_arrival $pin }]] / double([dict size $launches])}]
    } else {
        if {![dict exists $means $siblings]} {
            set total 0.0
            foreach sibling $siblings {
                set total [expr {$total + [rise_arrival $sibling]}]
            }
            dict set means $siblings [expr {$total / [llength $siblings]}]
        }
        set mean [dict get $means $siblings]
    }
    set arrival [expr {[tcl::mathop::+ {*}[lmap pin $clock_pins { rise_arrival $pin }]] / double([llength $clock_pins])}]
    set stage [expr {$arrival - [rise_arrival [driver_of [$input getNet]]]}]
    set best [$input getNet]
    set best_gap Inf
    set net $best
    while {$net ne ""} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set gap [expr {abs([rise_arrival $driver] + $stage - $mean)}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
        set net [expr {[is_clock_buffer [$driver getInst]] ? [[buffer_input [$driver getInst]] getNet] : ""}]
    }
    if {$best ne [$input getNet]} {
        $input disconnect
        $input connect $best
    }
    puts [format "cts: %s clocked through %s from %s, %.1f ps through the feed, launch mean %.1f ps" \
        [$inst getName] [[$input getInst] getName] [$best getName] $stage $mean]
}

# INPUT PORT REGISTERS
# The data and valid registers of the input skid buffers take the
# streams' zero minimum input delay, and behind their clock gates they are
# clocked after the mean arrival.  They get a branch of their own: the
# clock gates whose clock loads are all such registers are grouped by
# place under new leaf buffers, and each leaf buffer is fed
# from the net of the tree that brings its registers nearest
# PORT_CLOCK_LEAD ahead of the mean arrival at SS.  The port window allows
# 5% of the period either side.  A second buffer in front of each leaf,
# to land nearer the lead, spread the arrivals over 50 ps in a trial.
# Flops without a clock gate stay on their leaves: on a port leaf they
# came 30 ps ahead of the gated registers beside them, which took the
# first 1.2 layout 84 ps ahead of the mean at SS, outside the window.
set port_registers [setting PORT_REGISTERS]
proc is_port_register {inst pattern} {
    return [expr {[string match SDF* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]}]
}

set sinks {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set registers {}
        foreach term [$gated getITerms] {
            if {[$term isInputSignal]} {
                lappend registers [$term getInst]
            }
        }
        if {![llength $registers] || 0 in [lmap register $registers { is_port_register $register $port_registers }]} {
            continue
        }
        set register [lindex $registers 0]
    } else {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaf_driver [driver_of [$clock_pin getNet]]
    if {$leaf_driver eq "" || ![is_clock_buffer [$leaf_driver getInst]]} {
        continue
    }
    lappend sinks [list {*}[centre $inst] [list $clock_pin [$register findITerm CLK] [buffer_input [$leaf_driver getInst]]]]
}

set leaf_master [$db findMaster [setting PORT_CLOCK_BUFFER]]
set emptied {}
set port_leaves {}
foreach group [split_by_place $sinks [setting PORT_CLOCK_FANOUT]] {
    set buffer [odb::dbInst_create $block $leaf_master "port_clock_leaf_[llength $port_leaves]"]
    set net [odb::dbNet_create $block "port_clock_[llength $port_leaves]"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach item $group {
        lassign [lindex $item 2] clock_pin register_pin feed_pin
        lappend emptied [[$clock_pin getNet] getName]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    lassign [lindex $group 0 2] clock_pin register_pin feed_pin
    [$buffer findITerm A] connect [$feed_pin getNet]
    lappend port_leaves [list $buffer $register_pin]
}
foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        drop_dead_drivers $block $net
    }
}
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk_core ss] - [setting PORT_CLOCK_LEAD]}]

# Each leaf buffer starts on the net above the leaf that its sinks had,
# and may move one level higher.  Feeds higher still load the trunk with
# long wires, which in a trial moved the mean arrival 30 ps later and put
# the port registers outside the port window.
foreach entry $port_leaves {
    lassign $entry buffer register_pin
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set stage [expr {[mid_arrival $register_pin] - [mid_arrival [driver_of $feed]]}]
    set candidates [list $feed]
    set driver [driver_of $feed]
    if {$driver ne "" && [is_clock_buffer [$driver getInst]]} {
        lappend candidates [[buffer_input [$driver getInst]] getNet]
    }
    set best $feed
    set best_gap Inf
    foreach net $candidates {
        set gap [expr {abs([mid_arrival [driver_of $net]] + $stage - $target)}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best ne $feed} {
        $input disconnect
        $input connect $best
    }
}
estimate_parasitics -placement
set arrivals [lmap entry $port_leaves { mid_arrival [lindex $entry 1] }]
puts [format "cts: %d input port clock gates and flops under %d port clock leaves, arrivals %.1f to %.1f ps at SS against a mean of %.1f" \
    [llength $sinks] [llength $port_leaves] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_clock_arrival clk_core ss]]

# SCAN CHAINS ALONG THE TREE
# Chains stitched by location before the tree pass from leaf to leaf, and
# hold at FF then takes the early and late derates of both clock paths
# below the point where they part.  Each clock's flops are taken again in
# a depth-first walk of its tree, nearest load first, so that neighbours
# in a chain share the lowest branch point, and the chains are stitched
# anew.
proc walk_tree {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    while {[llength $loads]} {
        lassign $::tree_cursor x y
        set best 0
        set best_distance Inf
        set index 0
        foreach term $loads {
            lassign [centre [$term getInst]] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set term [lindex $loads $best]
        set loads [lreplace $loads $best $best]
        set inst [$term getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
            if {[[$term getMTerm] getName] eq "CLK"} {
                lappend ::tree_order $inst
                set ::tree_cursor [centre $inst]
            }
        } elseif {[is_buffer_master $master_name] || [string match ICG* $master_name]} {
            set output [output_of $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                walk_tree [$output getNet]
            }
        }
    }
}

set domains [scan_domains $block]
set first_stages [first_stages $domains]
set chains {}
foreach clock {clk_core hclk} count [list [setting SCAN_CORE_CHAINS] 1] {
    set port_name [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set port [$block findBTerm $port_name]
    set box [[lindex [$port getBPins] 0] getBBox]
    set ::tree_cursor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set ::tree_order {}
    walk_tree [$port getNet]
    set expected [llength [dict get $domains $port_name]]
    if {[llength $::tree_order] != $expected || [llength [lsort -unique $::tree_order]] != $expected} {
        error "cts: the $clock tree reaches [llength $::tree_order] scan flops, the domain has $expected"
    }
    lappend chains {*}[split_order $::tree_order $count]
}
set listing [stitch_chains $block $chains $first_stages [setting SCAN_CORE_CHAINS] [setting SCAN_MAX_FLOPS]]
write_chain_list [file join [setting RUN_DIR] scan_chains.txt] $listing
puts "cts: chains stitched along the tree, [lmap entry $listing { lindex $entry 2 }] flops"

# PORT BUDGETS
# The constraints are read again so that the port delays count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > [report_path cts.skew]
report_clock_latency -corner ss > [report_path cts.latency]
report_clock_latency -corner ff >> [report_path cts.latency]

# TIMING REPAIR
# Setup is judged at SS.  Hold waits for the routing stage: repaired here
# on the placement's wire estimates, it padded paths that the routed wires
# then made long enough, and a trial took 4,148 buffers against 2,953.
restrict_cells 1
repair_design
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
restrict_cells 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

run_hook cts
report_stage cts
report_timing_paths cts
write_stage cts
