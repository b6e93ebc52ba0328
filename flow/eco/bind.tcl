source flow/eco/common.tcl
source flow/spare_kinds.tcl

# A dry run makes every choice and times it, in memory, and writes reports
# only: no database, DEF or chain list.
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"}]
set report_name [expr {$dry_run ? "eco_bind_dry_run" : "eco_bind"}]

read_stage [file join [setting BASE_DIR] final.odb]
set block [ord::get_db_block]
set report_lines {}

proc note {line} {
    global report_lines
    lappend report_lines $line
    puts "eco bind: $line"
}

# CELLS BY NAME
# A query names a cell by its plain name up to the register suffix that
# synthesis appends ($_SDFFE_PP0P_ and the like).
set cells_by_name {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set dollar [string first \$ $name]
    if {$dollar > 0} {
        dict lappend cells_by_name [string range $name 0 $dollar-1] $inst
    }
    dict lappend cells_by_name $name $inst
}

proc find_cell {query} {
    global cells_by_name
    set found {}
    if {[dict exists $cells_by_name $query]} {
        set found [lsort -unique [dict get $cells_by_name $query]]
    }
    if {[llength $found] != 1} {
        error "eco bind: $query matches [llength $found] cells, not one"
    }
    return [lindex $found 0]
}

proc find_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "eco bind: no port $name"
    }
    return $port
}

# PIN QUERIES
# port:NAME is a port, inbuf:PORT the output of the buffer that an input
# port drives, outbuf:PORT the input of the buffer that drives an output
# port, and PIN:CELL a pin of a cell (d:, qn:, a: and so on), where
# CELL may be driver(QUERY), the cell that drives the net of another
# query's pin.  A value stands for the net on its pin.
proc find_pin {query} {
    if {![regexp {^([a-z0-9]+):(.+)$} $query -> kind name]} {
        error "eco bind: $query is not a query"
    }
    switch -- $kind {
        port {
            return [find_port $name]
        }
        inbuf {
            set net [[find_port $name] getNet]
            set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
            set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
            if {$buffer eq "" || ![is_buffer_master [[$buffer getMaster] getName]]} {
                error "eco bind: port $name does not drive a buffer alone"
            }
            foreach term [$buffer getITerms] {
                if {[$term isOutputSignal]} {
                    return $term
                }
            }
            error "eco bind: the buffer of port $name has no output"
        }
        outbuf {
            set net [[find_port $name] getNet]
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            if {$driver eq "" || ![is_buffer_master [[[$driver getInst] getMaster] getName]]} {
                error "eco bind: port $name is not driven by a buffer"
            }
            set inputs {}
            foreach term [[$driver getInst] getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            if {[llength $inputs] != 1} {
                error "eco bind: the buffer of port $name has [llength $inputs] inputs"
            }
            return [lindex $inputs 0]
        }
        default {
            if {[regexp {^driver\((.+)\)$} $name -> inner]} {
                set net [pin_net [find_pin $inner]]
                set driver [driver_of $net]
                if {$driver eq ""} {
                    error "eco bind: no cell drives [plain_name $net] ($inner)"
                }
                set inst [$driver getInst]
            } else {
                set inst [find_cell $name]
            }
            set term [$inst findITerm [string toupper $kind]]
            if {$term eq "NULL"} {
                error "eco bind: [plain_name $inst] ([[$inst getMaster] getName]) has no pin [string toupper $kind]"
            }
            return $term
        }
    }
}

proc pin_net {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "eco bind: pin [pin_label $pin] is on no net"
    }
    return $net
}

proc pin_label {pin} {
    if {[string match *dbBTerm* $pin]} {
        return [$pin getName]
    }
    return "[plain_name [$pin getInst]]/[[$pin getMTerm] getName]"
}

proc pin_place {pin} {
    if {[string match *dbBTerm* $pin]} {
        return [port_centre $pin]
    }
    return [centre [$pin getInst]]
}

# SPARE POOL
# Cells of the spare stage: spare_<group>_<kind>, every input on the
# group's own tie-low net and the output open.
set kind_of_function {}
foreach {kind master_name} $spare_masters {
    regexp {^([A-Z0-9]+?)x[0-9p]+_} $master_name -> function
    dict set kind_of_function $function $kind
}
set output_pin {nand Y nor Y inv Y buf Y ao22 Y xor Y flop QN tiehi H tielo L}

set pool {}
foreach inst [$block getInsts] {
    lassign [spare_of [plain_name $inst]] group kind
    if {$group ne ""} {
        dict lappend pool $kind [list $inst $group]
    }
}
if {![dict size $pool]} {
    error "eco bind: the layout holds no spare cells"
}

proc spare_is_free {inst group} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$term isInputSignal] && [$net getName] ne "spare_${group}_low"} {
            return 0
        }
        if {[$term isOutputSignal] && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Free spares of a kind, by summed distance to the points.
proc ranked_spares {kind points} {
    global pool
    if {![dict exists $pool $kind]} {
        error "eco bind: the pool has no $kind spares"
    }
    set ranked {}
    foreach entry [dict get $pool $kind] {
        lassign $entry inst group
        if {![spare_is_free $inst $group]} {
            continue
        }
        set cost 0
        foreach point $points {
            incr cost [distance [centre $inst] $point]
        }
        lappend ranked [list $cost $inst $group]
    }
    if {![llength $ranked]} {
        error "eco bind: no free $kind spare left"
    }
    return [lsort -integer -index 0 $ranked]
}

# CHANGED NETS
# A net whose pins change loses its wires and is routed again on the ECO
# layers, so a net with wires on the held layers is refused.  A dry run
# goes on and lists every refusal.
set touched {}
set new_nets {}
set refusals {}

proc touch {net} {
    global touched refusals dry_run
    set name [plain_name $net]
    if {[dict exists $touched $name]} {
        return
    }
    set held [held_layers_of $net]
    if {[llength $held]} {
        lappend refusals "$name has wires on [join $held {, }]"
        if {!$dry_run} {
            error "eco bind: net $name has wires on the held layers [join $held {, }]"
        }
    }
    dict set touched $name $net
}

proc new_net {name} {
    global new_nets
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set new_nets $name 1
    }
    return $net
}

# The spare stage keeps spares and their tie nets from repair with
# dont_touch, which also refuses this edit; the flags come back after it.
proc rewire {term net} {
    set old [$term getNet]
    set held {}
    foreach object [list $old $net [$term getInst]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    $term connect $net
    touch $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# THE GATE LIST
# Tcl words, read as lists so that a bracket in a name stays as written:
#   spare_gate NAME FUNCTION {PIN VALUE ...}, a gate whose output is eco_NAME
#   spare_synchronizer CLOCK {near ANCHOR} {NAME {D VALUE} NAME {D VALUE}}, two
#     flops in series, each giving eco_NAME on QN
#   spare_flop NAME CLOCK {near ANCHOR} {D VALUE}, one flop giving eco_NAME on QN
#   move_load PIN @NAME [clearing], a pin of the released layout moving to
#     eco_NAME; with clearing, a 1 on the pin must force its cell's output to 0
# A value is @NAME for a gate or flop of the list, or a pin query, whose net
# it stands for.  Inputs left out stay on the group's tie-low.  An anchor is
# a cell query, or @NAME of a flop bound before it: the synchronizer binds
# first, then each spare_flop in the order of the list.
set gate_file [setting ECO_GATES]
set channel [open $gate_file]
set text [read $channel]
close $channel
set commands {}
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    set words [string trim $command]
    set command ""
    if {$words ne "" && [string index $words 0] ne "#"} {
        lappend commands $words
    }
}

# Every query is resolved on the released layout before anything changes,
# so a value means the net that the pin has there.
set gates {}
set gate_order {}
set flop_sets {}
set loads {}
set names {}

# A group's TIEHI has no connected pin in 2.1, so tying an input high would
# add a cell to the frozen comparison.  A gate takes its 1 from logic.
proc resolve {value} {
    if {$value eq "@high"} {
        error "eco bind: @high is refused, since a TIEHI that 2.1 leaves open counts as an added cell"
    }
    if {[string index $value 0] eq "@"} {
        return [list gate [string range $value 1 end]]
    }
    set pin [find_pin $value]
    return [list net [pin_net $pin] [pin_place $pin]]
}

proc resolve_pins {pins} {
    set resolved {}
    foreach {pin value} $pins {
        dict set resolved $pin [resolve $value]
    }
    return $resolved
}

proc resolve_anchor {anchor words} {
    if {[llength $anchor] != 2 || [lindex $anchor 0] ne "near"} {
        error "eco bind: a flop wants {near CELL} or {near @FLOP}: $words"
    }
    set target [lindex $anchor 1]
    if {[string index $target 0] eq "@"} {
        return [list flop [string range $target 1 end]]
    }
    set cell [find_cell $target]
    return [list cell $cell [plain_name $cell]]
}

proc declare {name} {
    global names
    if {[dict exists $names $name]} {
        error "eco bind: $name is named twice in [setting ECO_GATES]"
    }
    dict set names $name 1
}

# A load moved with clearing reads an input that is OR-ed into its cell's
# inverted output, so a 1 there drives the output to 0, and that output
# must reach nothing but the pin that the query went through.
set clearing_inputs {NOR2 {A B} NOR3 {A B C} AOI21 {B} AOI211 {B C} AOI221 {C}}

proc check_clearing {pin query} {
    global clearing_inputs
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set input [[$pin getMTerm] getName]
    regexp {^([A-Z0-9]+?)x[0-9p]+_} $master -> function
    if {![info exists function] || ![dict exists $clearing_inputs $function] \
            || $input ni [dict get $clearing_inputs $function]} {
        error "eco bind: $query is pin $input of [plain_name $inst] ($master), which a 1 does not force to 0"
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [pin_net $term]
        }
    }
    set fanout [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$fanout != 1} {
        error "eco bind: [plain_name $inst] ($master) for $query drives $fanout loads, not one"
    }
    note "clearing: $query is pin $input of [plain_name $inst] ($master), whose output has one load"
}

foreach words $commands {
    switch -- [lindex $words 0] {
        spare_gate {
            if {[llength $words] != 4} {
                error "eco bind: spare_gate takes a name, a function and pins: $words"
            }
            lassign $words - name function pins
            if {![dict exists $kind_of_function $function]} {
                error "eco bind: no spare kind is a $function"
            }
            declare $name
            dict set gates $name [list $function [resolve_pins $pins]]
            lappend gate_order $name
        }
        spare_synchronizer {
            if {[llength $words] != 4 || [llength [lindex $words 3]] != 4} {
                error "eco bind: spare_synchronizer takes a clock, an anchor and two stages: $words"
            }
            if {[llength $flop_sets] && [lindex $flop_sets 0 0] eq "synchronizer"} {
                error "eco bind: [setting ECO_GATES] has more than one spare_synchronizer"
            }
            lassign $words - clock anchor stages
            set resolved {}
            foreach {name pins} $stages {
                declare $name
                lappend resolved $name [resolve_pins $pins]
            }
            set flop_sets [linsert $flop_sets 0 [list synchronizer $clock [resolve_anchor $anchor $words] $resolved]]
        }
        spare_flop {
            if {[llength $words] != 5} {
                error "eco bind: spare_flop takes a name, a clock, an anchor and pins: $words"
            }
            lassign $words - name clock anchor pins
            declare $name
            lappend flop_sets [list flop $clock [resolve_anchor $anchor $words] [list $name [resolve_pins $pins]]]
        }
        move_load {
            if {[llength $words] ni {3 4} || ([llength $words] == 4 && [lindex $words 3] ne "clearing")} {
                error "eco bind: move_load takes a pin, a value and optionally clearing: $words"
            }
            lassign $words - query value mode
            if {[string index $value 0] ne "@"} {
                error "eco bind: move_load takes a gate of the list, not $value"
            }
            set pin [find_pin $query]
            if {[string match *dbBTerm* $pin]} {
                error "eco bind: move_load moves cell pins, not the port $query"
            }
            if {$mode eq "clearing"} {
                check_clearing $pin $query
            }
            lappend loads [list $pin [string range $value 1 end]]
        }
        default {
            error "eco bind: unknown line in $gate_file: $words"
        }
    }
}
foreach {name spec} $gates {
    foreach {pin value} [lindex $spec 1] {
        if {[lindex $value 0] eq "gate" && ![dict exists $names [lindex $value 1]]} {
            error "eco bind: $name reads @[lindex $value 1], which the list does not make"
        }
    }
}
foreach load $loads {
    if {![dict exists $names [lindex $load 1]]} {
        error "eco bind: a load moves to @[lindex $load 1], which the list does not make"
    }
}

# PLACES
# A gate binds to the free spare of its kind with the least summed distance
# to the sources of its inputs, the cells already bound that read it, and
# the pins that move to it.
set places {}
set readers {}
set bindings {}
set flop_records {}

proc value_points {value} {
    global places
    switch -- [lindex $value 0] {
        net {
            return [list [lindex $value 2]]
        }
        gate {
            set name [lindex $value 1]
            if {[dict exists $places $name]} {
                return [list [dict get $places $name]]
            }
        }
    }
    return {}
}

proc load_points {name} {
    global readers loads
    set points {}
    if {[dict exists $readers $name]} {
        set points [dict get $readers $name]
    }
    foreach load $loads {
        if {[lindex $load 1] eq $name} {
            lappend points [pin_place [lindex $load 0]]
        }
    }
    return $points
}

proc net_of {value} {
    if {[lindex $value 0] eq "net"} {
        return [lindex $value 1]
    }
    return [new_net eco_[lindex $value 1]]
}

proc record_binding {name master inst group pins} {
    global places readers bindings
    set place [centre $inst]
    dict set places $name $place
    foreach {pin value} $pins {
        if {[lindex $value 0] eq "gate"} {
            dict lappend readers [lindex $value 1] $place
        }
    }
    lappend bindings [list $name $master [plain_name $inst] $group $place]
}

# CLOCK LEAVES
# An ungated leaf is a net of buffers alone below the clock port.  The
# flops take the leaf whose buffer is nearest to all of them.
proc ungated_root {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![is_buffer_master [[$inst getMaster] getName]]} {
            return 0
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc nearest_leaf {clock places} {
    set block [ord::get_db_block]
    set leaf ""
    set refused {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*_$clock [$net getName]] || ![ungated_root $net $clock]} {
            continue
        }
        set driver_place [centre [[driver_of $net] getInst]]
        set gap 0
        foreach place $places {
            incr gap [distance $driver_place $place]
        }
        set held [held_layers_of $net]
        if {[llength $held]} {
            lappend refused [list $gap [$net getName] $held]
            continue
        }
        if {$leaf eq "" || $gap < $leaf_gap} {
            set leaf $net
            set leaf_gap $gap
        }
    }
    if {$leaf eq ""} {
        error "eco bind: no ungated $clock leaf without wires on the held layers"
    }
    set nearer [lsort -integer -index 0 [lmap entry $refused {
        expr {[lindex $entry 0] < $leaf_gap ? $entry : [continue]}
    }]]
    return [list $leaf $nearer]
}

# SCAN HOPS
# The flops join one chain of their clock together, at the hop that they
# lengthen least.  A hop with a hold buffer between its flops is passed
# over, and so is one whose second flop sits behind a clock gate: the
# gate's delay comes on top of the new hop's hold margin, and took it below
# 0 on the derivative.
proc least_hop {clock places} {
    global chains
    set hop ""
    set refused {}
    set inner 0
    for {set index 1} {$index < [llength $places]} {incr index} {
        incr inner [distance [lindex $places $index-1] [lindex $places $index]]
    }
    foreach chain $chains {
        lassign $chain index chain_clock members
        if {$chain_clock ne $clock} {
            continue
        }
        for {set position 0} {$position < [llength $members] - 1} {incr position} {
            set before [find_cell [lindex $members $position]]
            set after [find_cell [lindex $members $position+1]]
            set before_place [centre $before]
            set after_place [centre $after]
            set detour [expr {[distance $before_place [lindex $places 0]] + $inner \
                + [distance [lindex $places end] $after_place] - [distance $before_place $after_place]}]
            if {$hop ne "" && $detour >= $hop_detour} {
                continue
            }
            set scan_net [[$before findITerm QN] getNet]
            set enable_net [[$before findITerm SE] getNet]
            if {[[$after findITerm SI] getNet] ne $scan_net || ![ungated_root [[$after findITerm CLK] getNet] $clock]} {
                continue
            }
            set held [lsort -unique [concat [held_layers_of $scan_net] [held_layers_of $enable_net]]]
            if {[llength $held]} {
                lappend refused [list $detour [plain_name $before] $held]
                continue
            }
            set hop [list $index $position $before $after $detour [llength $members]]
            set hop_detour $detour
        }
    }
    if {$hop eq ""} {
        error "eco bind: no hop of the $clock chains can take the flops"
    }
    set shorter [lsort -integer -index 0 [lmap entry $refused {
        expr {[lindex $entry 0] < $hop_detour ? $entry : [continue]}
    }]]
    return [list $hop $shorter]
}

# FLOPS
# Each set of flops binds to the free spare flops nearest its anchor, the
# last stage to the nearest, and is wired stage after stage: data, clock
# leaf, the scan enable of the flop before the hop, and the scan path
# through the hop.
set chains [read_chains [file join [setting BASE_DIR] scan_chains.txt]]

proc anchor_place {anchor} {
    global places
    if {[lindex $anchor 0] eq "cell"} {
        return [centre [lindex $anchor 1]]
    }
    set name [lindex $anchor 1]
    if {![dict exists $places $name]} {
        error "eco bind: anchor @$name is no flop bound before"
    }
    return [dict get $places $name]
}

proc anchor_label {anchor} {
    return [expr {[lindex $anchor 0] eq "cell" ? [lindex $anchor 2] : [lindex $anchor 1]}]
}

foreach flop_set $flop_sets {
    lassign $flop_set - clock anchor stages
    set count [expr {[llength $stages] / 2}]
    set ranked [ranked_spares flop [list [anchor_place $anchor]]]
    if {[llength $ranked] < $count} {
        error "eco bind: fewer than $count free spare flops"
    }
    set picked [lreverse [lrange $ranked 0 $count-1]]
    set flop_places [lmap entry $picked {centre [lindex $entry 1]}]

    lassign [nearest_leaf $clock $flop_places] leaf nearer_refused
    lassign [least_hop $clock $flop_places] hop shorter_refused
    lassign $hop chain_index position before after detour chain_length
    if {$chain_length + $count > [setting SCAN_MAX_FLOPS]} {
        error "eco bind: chain $chain_index would hold [expr {$chain_length + $count}] flops, over [setting SCAN_MAX_FLOPS]"
    }
    set leaf_driver [[driver_of $leaf] getInst]
    set scan_net [[$before findITerm QN] getNet]
    set enable_net [[$before findITerm SE] getNet]
    set next_scan [$after findITerm SI]

    set chain_names {}
    foreach {name pins} $stages entry $picked place $flop_places {
        lassign $entry cost flop group
        foreach {pin value} $pins {
            if {$pin ne "D"} {
                error "eco bind: a spare flop takes D only, not $pin"
            }
            rewire [$flop findITerm D] [net_of $value]
        }
        rewire [$flop findITerm CLK] $leaf
        rewire [$flop findITerm SE] $enable_net
        rewire [$flop findITerm SI] $scan_net
        set scan_net [new_net eco_$name]
        rewire [$flop findITerm QN] $scan_net
        touch [$block findNet spare_${group}_low]
        record_binding $name [[$flop getMaster] getName] $flop $group $pins
        lappend chain_names [plain_name $flop]
        lappend flop_records [list $name [plain_name $flop] $group $clock [$leaf getName] $chain_index \
            [expr {$position + 1}] [plain_name $before] [plain_name $after] [microns $detour] [plain_name $enable_net]]
        note "flop $name: [plain_name $flop] (group $group), [microns $cost] um from [anchor_label $anchor],\
            clock leaf [$leaf getName] driven by [plain_name $leaf_driver] ([[$leaf_driver getMaster] getName])\
            [microns [distance [centre $leaf_driver] $place]] um away"
    }
    rewire $next_scan $scan_net

    for {set slot 0} {$slot < [llength $chains]} {incr slot} {
        if {[lindex $chains $slot 0] == $chain_index} {
            set members [lindex $chains $slot 2]
            set at [lsearch -exact $members [plain_name $before]]
            lset chains $slot 2 [linsert $members $at+1 {*}$chain_names]
        }
    }
    note "scan: [join [lmap {name pins} $stages {set name}] { and }] join chain $chain_index ($clock, $chain_length flops)\
        between [plain_name $before] and [plain_name $after] (hop [expr {$position + 1}]), detour [microns $detour] um,\
        scan enable [plain_name $enable_net]"
    if {[llength $nearer_refused]} {
        note "  [llength $nearer_refused] nearer $clock leaves refused for held wires"
        foreach entry [lrange $nearer_refused 0 4] {
            lassign $entry gap name held
            note "  refused leaf $name (summed distance [microns $gap] um): wires on [join $held {, }]"
        }
    }
    if {[llength $shorter_refused]} {
        lassign [lindex $shorter_refused 0] shortest name held
        note "  [llength $shorter_refused] shorter hops refused for held wires; the shortest, after $name,\
            [microns $shortest] um, has wires on [join $held {, }]"
    }
}

# Distances between the flops, and from each to the cells they are anchored near.
set anchor_cells {}
foreach flop_set $flop_sets {
    set anchor [lindex $flop_set 2]
    if {[lindex $anchor 0] eq "cell"} {
        dict set anchor_cells [lindex $anchor 2] [centre [lindex $anchor 1]]
    }
}
set flop_names [lmap record $flop_records {lindex $record 0}]
foreach name $flop_names {
    set figures {}
    foreach other $flop_names {
        if {$other ne $name} {
            lappend figures "[microns [distance [dict get $places $name] [dict get $places $other]]] um to $other"
        }
    }
    dict for {cell place} $anchor_cells {
        lappend figures "[microns [distance [dict get $places $name] $place]] um to $cell"
    }
    note "distances of $name: [join $figures {, }]"
}

# THE GATES
foreach name $gate_order {
    lassign [dict get $gates $name] function pins
    set kind [dict get $kind_of_function $function]
    set points [load_points $name]
    foreach {pin value} $pins {
        lappend points {*}[value_points $value]
    }
    lassign [lindex [ranked_spares $kind $points] 0] cost inst group
    foreach {pin value} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || ![$term isInputSignal]} {
            error "eco bind: [[$inst getMaster] getName] has no input $pin for $name"
        }
        rewire $term [net_of $value]
    }
    rewire [$inst findITerm [dict get $output_pin $kind]] [new_net eco_$name]
    touch [$block findNet spare_${group}_low]
    record_binding $name [[$inst getMaster] getName] $inst $group $pins
}

# MOVED LOADS
# A register whose D pin moves must take it at every edge of its clock, so
# its clock comes from the port through buffers alone; behind a clock gate
# the new term would act only when the gate opens.
foreach load $loads {
    lassign $load pin name
    set inst [$pin getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [[$pin getMTerm] getName] ne "D"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![ungated_root $clock_net clk_core] && ![ungated_root $clock_net hclk]} {
        error "eco bind: [plain_name $inst] takes a new D term, but its clock [$clock_net getName] is gated"
    }
    note "ungated: [plain_name $inst] takes its clock [$clock_net getName] from its port through buffers alone"
}

foreach load $loads {
    lassign $load pin name
    rewire $pin [new_net eco_$name]
}

# An input port whose net changes still drives buffers alone, as the flow
# leaves every port.
dict for {name net} $touched {
    foreach port [$net getBTerms] {
        if {[$port getIoType] ne "INPUT"} {
            continue
        }
        set masters {}
        foreach term [$net getITerms] {
            set master [[[$term getInst] getMaster] getName]
            if {![is_buffer_master $master]} {
                error "eco bind: port [$port getName] would drive [plain_name [$term getInst]] ($master), which is no buffer"
            }
            lappend masters "[plain_name [$term getInst]] ($master)"
        }
        note "port [$port getName] drives [join $masters {, }]"
    }
}

# Every new net is driven and loaded.
foreach name [dict keys $new_nets] {
    set net [$block findNet $name]
    if {[driver_of $net] eq "" || [llength [$net getITerms]] < 2} {
        error "eco bind: new net $name is not driven or has no load"
    }
}

# BINDING
foreach binding $bindings {
    lassign $binding name master spare group place
    note [format "gate %-18s %-20s %-20s group %4s at %7s %7s um" $name $master $spare $group \
        [microns [lindex $place 0]] [microns [lindex $place 1]]]
}
set old_count [expr {[dict size $touched] - [dict size $new_nets]}]
note "nets: [dict size $touched] to route, [dict size $new_nets] new and $old_count released nets whose pins change"
foreach name [lsort [dict keys $touched]] {
    note "  net $name [expr {[dict exists $new_nets $name] ? "(new)" : "on [join [wire_layers [dict get $touched $name]] { }]"}]"
}
note "held wires: [llength $refusals] nets refused"
foreach refusal $refusals {
    note "  refused $refusal"
}

set channel [open [report_path $report_name.binding] w]
puts $channel "# gate master spare group x_um y_um"
foreach binding $bindings {
    lassign $binding name master spare group place
    puts $channel "$name $master $spare $group [microns [lindex $place 0]] [microns [lindex $place 1]]"
}
puts $channel "# flop name spare group clock leaf chain hop before after detour_um scan_enable"
foreach record $flop_records {
    puts $channel "flop [join $record { }]"
}
close $channel

write_chains [report_path $report_name.scan_chains] $chains

set channel [open [report_path $report_name.nets] w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

# TIMING ON ESTIMATED WIRES
# The released extraction serves every net whose pins stay; the changed
# and new nets are estimated from the placement.  The extraction is copied
# without the changed nets, since a net that the file lists keeps the
# file's parasitics.
proc spef_without {source target names} {
    set input [open $source]
    set output [open $target w]
    set map {}
    set skipping 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[string index $line 0] ne "*"} {
            # data lines of a net
        } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set map *$index [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
            set name [expr {[dict exists $map $key] ? [dict get $map $key] : [string map {\\ ""} $key]}]
            set skipping [dict exists $names $name]
            incr dropped $skipping
        }
        if {!$skipping} {
            puts $output $line
        }
        if {$skipping && [string match {\*END*} $line]} {
            set skipping 0
        }
    }
    close $input
    close $output
    return $dropped
}

set base_spef [file join [setting RUN_DIR] $report_name.base.spef]
set dropped [spef_without [file join [setting BASE_DIR] final.spef] $base_spef $touched]
note "parasitics: released extraction less $dropped changed nets, estimates for [expr {[dict size $touched] - $dropped}] nets"
read_eco_timing $base_spef
file delete $base_spef
set failures [report_spare_paths $bindings [report_path $report_name.spare_paths]]
foreach line [report_crossings [lmap record $flop_records {lmap index {0 1 3} {lindex $record $index}}]] {
    note $line
}
foreach scene [concat $setup_scenes $hold_scenes] delay {max max min min} {
    note "design worst [expr {$delay eq "max" ? "setup" : "hold"}] at $scene: [format %.1f [worst_slack -$delay -corner $scene]] ps"
}

set channel [open [report_path $report_name.txt] w]
puts $channel [join $report_lines \n]
close $channel

if {[llength $refusals]} {
    error "eco bind: [llength $refusals] nets with wires on the held layers"
}
if {[llength $failures]} {
    error "eco bind: [join $failures {; }]"
}

# RESULTS
# The wires of every changed net go, so that the route stage wires them
# again on the ECO layers.
if {$dry_run} {
    puts "eco bind: dry run, nothing written but the reports"
} else {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    file copy -force [report_path eco_bind.binding] [file join [setting RUN_DIR] spare_binding.txt]
    file copy -force [report_path eco_bind.nets] [file join [setting RUN_DIR] touched_nets.txt]
    file copy -force [report_path eco_bind.scan_chains] [file join [setting RUN_DIR] scan_chains.txt]
    write_def [file join [setting RUN_DIR] eco_bind.def]
    write_stage eco_bind
}
