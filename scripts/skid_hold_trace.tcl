source flow/common.tcl
source flow/backend.tcl
source flow/units.tcl
source flow/chains.tcl

# LAYOUT
# SKID_LAYOUT_DIR holds the final database, its extraction and the routed
# DEF.  The constraints are read before the extraction, as the final stage
# reads them.  A caller that has loaded and timed a design itself sets
# skid_hold_design to its name and skid_hold_route_def to the routed DEF,
# or to nothing before routing.
if {![info exists ::skid_hold_design]} {
    set layout_dir [setting SKID_LAYOUT_DIR]
    set database [file join $layout_dir final.odb]
    set spef [file join $layout_dir final.spef]
    set route_def [file join $layout_dir route.def]
    foreach file [list $database $spef $route_def] {
        if {![file readable $file]} {
            error "skid hold trace: no readable $file"
        }
    }
    read_stage $database
    set ::clock_tree_built 1
    read_constraints
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set design "$database on $spef"
} else {
    set design $::skid_hold_design
    set route_def $::skid_hold_route_def
}
set widths [setting SKID_WIDTHS]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK ARRIVALS
# Earliest and latest rising arrival at one corner, as the checks take
# them with their derates.
proc clock_window {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "skid hold trace: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc middle {window} {
    return [expr {([lindex $window 0] + [lindex $window 1]) / 2.0}]
}

# HOLD BUFFERS OF THE ROUTING STAGE
# Hold buffers already in the routed DEF came from the stages up to global
# routing, the rest from the final stage's repair on the extraction.
# Before routing there is no DEF and no stage is given.
set routed_buffers {}
if {$route_def ne ""} {
    set channel [open $route_def]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+- (hold\d+) (\S+)} $line -> name master]} {
            dict set routed_buffers $name $master
        }
    }
    close $channel
}

proc buffer_stage {name} {
    if {$::route_def eq ""} {
        return -
    }
    return [expr {[dict exists $::routed_buffers $name] ? "route" : "final"}]
}

# SKID REGISTERS
set skid_pattern {^u_stream_in\.u_(edge|active|fill|psum)\.(head|spare)_data\[(\d+)\]}
set registers {}
foreach inst [$block getInsts] {
    set name [clean_name [$inst getName]]
    if {![regexp $skid_pattern $name -> stream kind bit]} {
        continue
    }
    if {![is_flop [$inst getMaster]] || [$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        error "skid hold trace: $name ([[$inst getMaster] getName]) is no flop with D and CLK"
    }
    if {[dict exists $registers [list $stream $kind $bit]]} {
        error "skid hold trace: two registers for $stream $kind bit $bit"
    }
    dict set registers [list $stream $kind $bit] $inst
}
foreach {stream width} $widths {
    foreach kind {head spare} {
        for {set bit 0} {$bit < $width} {incr bit} {
            if {![dict exists $registers [list $stream $kind $bit]]} {
                error "skid hold trace: no register for $stream ${kind}_data\[$bit\]"
            }
        }
    }
}
if {[dict size $registers] != 2 * [tcl::mathop::+ {*}[dict values $widths]]} {
    error "skid hold trace: [dict size $registers] skid registers, SKID_WIDTHS gives [expr {2 * [tcl::mathop::+ {*}[dict values $widths]]}]"
}

# REFERENCE
# The register whose clock the port delays count from is fixed when the
# constraints are read, so it is taken from the launch of one port path.
# A choice made again on the present parasitics is reported beside it.
proc launch_reference {port pin} {
    with_output_to_variable text {
        report_checks -from $port -to $pin -path_delay min -corner ff -format full_clock_expanded -digits 3
    }
    set reference ""
    foreach line [split $text \n] {
        if {[regexp {([-0-9.]+) [\^v] input external delay} $line -> launch]} {
            return [list $reference $launch]
        }
        if {[regexp {[\^v] (\S+) \(} $line -> name]} {
            set reference $name
        }
    }
    error "skid hold trace: no launch clock in the path from [get_full_name $port] to [get_full_name $pin]"
}

set first [dict get $registers [list edge spare 0]]
lassign [launch_reference [get_ports {edge_data[0]}] [sta::db_to_sta_pin [$first findITerm D]]] reference_name launch_time
set reference [get_pins -quiet [string map {[ \\[ ] \\]} $reference_name]]
if {$reference eq ""} {
    error "skid hold trace: the port delays count from $reference_name, which is no pin of the layout"
}
set reference_ff [clock_window $reference ff]
set reference_ss [clock_window $reference ss]
if {abs([lindex $reference_ff 0] - $launch_time) > 0.01} {
    error "skid hold trace: the port paths launch at $launch_time ps, $reference_name arrives at [lindex $reference_ff 0] ps"
}
set mean_ff [mean_clock_arrival clk_core ff]
set mean_ss [mean_clock_arrival clk_core ss]
set present_reference [lindex [at_mean_arrival clk_core] end]
set present_ff [clock_window $present_reference ff]

# CLOCK FEED
# The clock gate behind a register, through any tree the gated clock has
# of its own, and the clock buffer nearest the register, or nearest the
# gate where the gate drives the register.
proc clock_feed {inst} {
    set gate -
    set leaf -
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} {
            set gate [clean_name [$source getName]]
            set feed [driver_of [[$source findITerm CLK] getNet]]
            if {$leaf eq "-" && $feed ne ""} {
                set leaf [clean_name [[$feed getInst] getName]]
            }
            break
        }
        if {$leaf eq "-"} {
            set leaf [clean_name [$source getName]]
        }
        if {![is_buffer $source]} {
            break
        }
        set net [[buffer_input $source] getNet]
    }
    return [list $gate $leaf]
}

proc port_centre {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "skid hold trace: no port $name in the layout"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# INPUT PATH
# The shortest path at FF into D from the register's own input: the
# stream's data port, or for the partial-sum stream an eviction register.
proc input_path {d_pin stream bit} {
    if {$stream eq "psum"} {
        foreach path [find_timing_paths -to $d_pin -path_delay min -corner ff -group_path_count 100 -endpoint_path_count 100] {
            set start [get_full_name [get_property $path startpoint]]
            if {[string match u_evict.* $start]} {
                return [list register $path]
            }
        }
        return [list unclassified ""]
    }
    set port [get_ports -quiet "${stream}_data\[$bit\]"]
    if {$port eq ""} {
        return [list unclassified ""]
    }
    set path [lindex [find_timing_paths -from $port -to $d_pin -path_delay min -corner ff] 0]
    if {$path eq ""} {
        return [list unclassified ""]
    }
    return [list port $path]
}

# Each hold buffer on a path adds its cell arc and the wire to the next pin.
proc path_buffers {path} {
    set points [get_property $path points]
    set buffers {}
    set delay 0.0
    set count [llength $points]
    for {set index 0} {$index < $count} {incr index} {
        set name [get_full_name [get_property [lindex $points $index] pin]]
        if {![regexp {^(hold\d+)/A$} $name -> buffer] || $index + 2 >= $count} {
            continue
        }
        set entry [get_property [lindex $points $index] arrival]
        set next [get_property [lindex $points [expr {$index + 2}]] arrival]
        set delay [expr {$delay + $next - $entry}]
        lappend buffers $buffer
    }
    return [list $buffers $delay]
}

set rows {}
set unclassified {}
set on_paths {}
dict for {key inst} $registers {
    lassign $key stream kind bit
    set name [clean_name [$inst getName]]
    set d_pin [sta::db_to_sta_pin [$inst findITerm D]]
    set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    lassign [input_path $d_pin $stream $bit] start_kind path
    if {$start_kind eq "unclassified"} {
        lappend unclassified "$stream ${kind}_data\[$bit\] ($name)"
        continue
    }
    set points [get_property $path points]
    set start [get_full_name [get_property $path startpoint]]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path slack]
    lassign [path_buffers $path] buffers buffer_delay
    set buffer_kinds {}
    foreach buffer $buffers {
        dict lappend on_paths $buffer $stream
        lappend buffer_kinds [[[$block findInst $buffer] getMaster] getName]/[buffer_stage $buffer]
    }

    # A port path starts at the reference's early arrival, plus the
    # driving cell; a register path at its own launch.
    set window_ff [clock_window $clock_pin ff]
    set window_ss [clock_window $clock_pin ss]
    if {$start_kind eq "port"} {
        set launch_clock [lindex $reference_ff 0]
        set drive [expr {$launch - $launch_clock}]
        if {$drive < 0 || $drive > 10} {
            error "skid hold trace: $start starts at $launch ps, the reference $reference_name at $launch_clock ps"
        }
        lassign [port_centre [get_full_name [get_property $path startpoint]]] port_x port_y
        lassign [centre $inst] x y
        set distance [format %.1f [expr {(abs($x - $port_x) + abs($y - $port_y)) / $dbu}]]
    } else {
        set launch_clock [lindex [clock_window [[[get_property $path startpoint] instance] find_pin CLK] ff] 0]
        set distance -
    }
    set delay [expr {$arrival - $launch_clock}]
    set required [expr {$arrival - $slack}]
    set worst [lindex [find_timing_paths -to $d_pin -path_delay min -corner ff] 0]
    lassign [clock_feed $inst] gate leaf
    lappend rows [list $stream $kind $bit $name [[$inst getMaster] getName] $start_kind $start $gate $leaf $distance \
        [format %.2f [middle $window_ss]] [format %.2f [middle $window_ff]] [format %.2f [lindex $window_ff 1]] \
        [format %.2f [expr {[lindex $window_ff 1] - $launch_clock}]] [format %.2f [expr {$required - [lindex $window_ff 1]}]] \
        [format %.2f $delay] [llength $buffers] [format %.2f $buffer_delay] [format %.2f [expr {$delay - $buffer_delay}]] \
        [format %.2f $slack] [format %.2f [expr {$slack - $buffer_delay}]] \
        [format %.2f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
        [expr {[llength $buffers] ? [join $buffers ,] : "-"}] [expr {[llength $buffers] ? [join $buffer_kinds ,] : "-"}]]
}
if {[llength $unclassified]} {
    error "skid hold trace: [llength $unclassified] skid registers without an input path of their stream, first [lindex $unclassified 0]"
}

# HOLD BUFFERS
# Each by master and stage, with the skid registers (stream and kind)
# whose D pins end its fanout through repeaters, as the cell cost check
# follows it, and the streams whose input paths run through it.
set skid_of {}
dict for {key inst} $registers {
    dict set skid_of $inst [join [lrange $key 0 1] .]
}
set buffer_rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} {
        continue
    }
    set ends {}
    foreach sink [end_sinks $inst] {
        lassign $sink load pin
        if {$load ne "" && $pin eq "D" && [dict exists $skid_of $load]} {
            dict set ends [dict get $skid_of $load] 1
        }
    }
    set paths [expr {[dict exists $on_paths $name] ? [join [lsort -unique [dict get $on_paths $name]] ,] : "-"}]
    lappend buffer_rows [list $name [[$inst getMaster] getName] [buffer_stage $name] \
        [expr {[dict size $ends] ? [join [lsort [dict keys $ends]] ,] : "-"}] $paths]
}

# TABLE
set channel [open [setting SKID_OUT].partial w]
puts $channel "section\tlayout"
puts $channel "key\tvalue"
puts $channel "design\t$design"
puts $channel "constraints\t[setting SDC_FILE]"
puts $channel "period\t[get_property [get_clocks clk_core] period]"
puts $channel "hold_buffers\t[llength $buffer_rows]"
puts $channel "section\treference"
puts $channel "key\tvalue"
puts $channel "pin\t$reference_name"
puts $channel "early_ff\t[format %.2f [lindex $reference_ff 0]]"
puts $channel "late_ff\t[format %.2f [lindex $reference_ff 1]]"
puts $channel "middle_ff\t[format %.2f [middle $reference_ff]]"
puts $channel "middle_ss\t[format %.2f [middle $reference_ss]]"
puts $channel "mean_ff\t[format %.2f $mean_ff]"
puts $channel "mean_ss\t[format %.2f $mean_ss]"
puts $channel "present_pin\t[get_full_name $present_reference]"
puts $channel "present_middle_ff\t[format %.2f [middle $present_ff]]"
puts $channel "section\tregisters"
puts $channel [join {stream kind bit instance master start_kind start clock_gate clock_leaf distance_um \
    clock_ss clock_ff capture_ff capture_less_reference check_time input_delay buffers buffer_delay \
    delay_without slack slack_without worst_slack worst_start buffer_names buffer_kinds} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
puts $channel "section\tbuffers"
puts $channel [join {name master stage ends paths} \t]
foreach row $buffer_rows {
    puts $channel [join $row \t]
}
puts $channel "section\tend"
close $channel
file rename -force [setting SKID_OUT].partial [setting SKID_OUT]
puts "skid hold trace: [llength $rows] registers and [llength $buffer_rows] hold buffers of $design in [setting SKID_OUT]"
