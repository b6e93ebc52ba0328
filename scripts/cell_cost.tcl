source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow units.tcl]
source [file join [file dirname [info script]] .. flow spare_kinds.tcl]
source [file join [file dirname [info script]] spare_use.tcl]

proc required_file {variable what} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "no readable $what given in $variable"
    }
    return $::env($variable)
}

proc value_or {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc write_report {lines} {
    puts [join $lines \n]
    if {[info exists ::env(REPORT)]} {
        set channel [open $::env(REPORT) w]
        puts $channel [join $lines \n]
        close $channel
    }
}

proc cell_area {master} {
    global micron
    return [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
}

# SYNTHESIZED NETLIST
# One flat module; every instance line names a master that the LEFs know.
proc read_netlist {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set instances {}
    foreach {line master name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
        if {$master eq "module"} {
            continue
        }
        if {[[ord::get_db] findMaster $master] eq "NULL"} {
            error "unparsed line in $path: $line"
        }
        dict set instances [clean_name $name] $master
    }
    if {[dict size $instances] == 0} {
        error "$path has no instances"
    }
    return $instances
}

set netlist_path [required_file NETLIST "synthesized netlist"]
set synthesized [read_netlist $netlist_path]

# ECO NETLIST
# After a functional ECO, the netlist that the layout was updated to: its
# cells that the synthesized netlist lacks came in with the update.
set eco_netlist {}
if {[info exists ::env(ECO_NETLIST)]} {
    set eco_path [required_file ECO_NETLIST "ECO netlist"]
    set eco_netlist [read_netlist $eco_path]
}

# WITHDRAWN LIST
set withdrawn_path [required_file WITHDRAWN "withdrawn cell list"]
set channel [open $withdrawn_path]
set withdrawn {}
foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^([A-Za-z0-9_]+)\t(.+)$} $line -> name reason]} {
        error "unparsed line in $withdrawn_path: $line"
    }
    dict set withdrawn $name $reason
}
close $channel
if {[dict size $withdrawn] == 0} {
    error "the withdrawn list $withdrawn_path is empty"
}

# CLASSES
# Physical cells first, then every standard cell by its origin against
# the synthesized netlist.
set classes {
    macro        "SRAM macros"
    fill         "fill"
    tap          "taps and end caps"
    kept         "synthesized, master unchanged"
    resized      "synthesized, resized (drive or Vt)"
    scan_flop    "synthesized flops rebuilt as scan flops"
    port         "port buffers"
    setup_buffer "timing-repair buffers (setup)"
    setup_logic  "logic rebuilt by setup repair"
    electrical   "repair buffers for slew, load and length"
    tie          "tie cells, one a load"
    clock        "clock-tree buffers"
    hold         "hold buffers"
    scan_enable  "scan-enable buffer tree"
    eco          "brought in by an ECO's netlist update"
    spare        "spare cells"
    spare_used   "spare cells used as function"
}
foreach {class label} $classes {
    set count($class) 0
    set area($class) 0.0
    set growth($class) 0.0
}
set physical {macro fill tap}

set spares_used [spare_use $block]
set unknown {}
set odd_spares {}
set found_eco {}
set resize_kinds {}
set class_of {}
set found {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [clean_name [$inst getName]]
    set type [$master getType]
    set class ""
    if {[$master isBlock]} {
        set class macro
        if {![dict exists $synthesized $name] || [dict get $synthesized $name] ne $master_name} {
            lappend unknown "$name ($master_name): macro not in the synthesized netlist"
            continue
        }
        dict set found $name 1
    } elseif {$type eq "CORE_SPACER"} {
        set class fill
    } elseif {$type eq "CORE_WELLTAP"} {
        set class tap
    } elseif {[llength [set spare [spare_of $name]]]} {
        lassign $spare group kind
        if {$group eq "" || ![dict exists $spare_masters $kind]} {
            lappend odd_spares "$name ($master_name)"
            continue
        }
        set class [expr {[dict exists $spares_used [$inst getName]] ? "spare_used" : "spare"}]
    } elseif {[dict exists $synthesized $name]} {
        dict set found $name 1
        set before [dict get $synthesized $name]
        if {$before eq $master_name} {
            set class kept
        } elseif {[regexp {^DFFHQN} $before] && [regexp {^SDFH} $master_name]} {
            set class scan_flop
        } else {
            set class resized
            set old_vt [lindex [split $before _] end]
            set new_vt [lindex [split $master_name _] end]
            set old_size [lindex [split $before _] 0]
            set new_size [lindex [split $master_name _] 0]
            if {[string match ICG* $before]} {
                dict incr resize_kinds "clock gates"
            } elseif {$old_size eq $new_size} {
                dict incr resize_kinds "Vt only"
            } elseif {$old_vt eq $new_vt} {
                dict incr resize_kinds "drive only"
            } else {
                dict incr resize_kinds "drive and Vt"
            }
        }
    } elseif {[dict exists $eco_netlist $name]} {
        dict set found_eco $name 1
        set class eco
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        set class tie
    } else {
        set class [added_origin $name]
        if {$class eq ""} {
            lappend unknown "$name ($master_name): no origin"
            continue
        }
    }
    incr count($class)
    set area($class) [expr {$area($class) + [cell_area $master]}]
    if {$class in {resized scan_flop}} {
        set old_area [cell_area [[ord::get_db] findMaster [dict get $synthesized $name]]]
        set growth($class) [expr {$growth($class) + [cell_area $master] - $old_area}]
    }
    if {$class ni $physical} {
        dict lappend class_of $class $inst
    }
}

# NETLIST MATCH
# Registers, clock gates and macros are never taken out by the layout, so
# each synthesized one must stand in the layout under its own name.
set missing_registers {}
set removed {}
set removed_area {}
set removed_count 0
dict for {name master} $synthesized {
    if {[dict exists $found $name]} {
        continue
    }
    set master_object [[ord::get_db] findMaster $master]
    if {[$master_object isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
        lappend missing_registers "$name ($master)"
        continue
    }
    incr removed_count
    if {[$master_object getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        set kind "tie cells"
    } elseif {[is_repeater $master_object]} {
        set kind "buffers and inverters"
    } else {
        set kind "other logic"
    }
    dict incr removed $kind
    dict set removed_area $kind [expr {[value_or $removed_area $kind 0.0] + [cell_area $master_object]}]
}

dict for {name master} $eco_netlist {
    if {![dict exists $synthesized $name] && ![dict exists $found_eco $name]
            && [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
        lappend missing_registers "$name ($master, ECO netlist)"
    }
}

set failures {}
if {[llength $unknown]} {
    lappend failures "[llength $unknown] instances of unknown origin, first [lindex $unknown 0]"
}
if {[llength $odd_spares]} {
    lappend failures "[llength $odd_spares] spare cells of unknown kind, first [lindex $odd_spares 0]"
}
if {[llength $missing_registers]} {
    lappend failures "[llength $missing_registers] synthesized registers or macros missing, first [lindex $missing_registers 0]"
}

# BREAKDOWN
set report [list "Cell cost of $::env(DEF)" "against $netlist_path"]
if {[dict size $eco_netlist]} {
    lappend report "and the ECO netlist $eco_path"
}
lappend report ""
lappend report [format "%-46s %9s %12s" class count "area um2"]
set total_count 0
set total_area 0.0
set cell_count 0
set cell_area 0.0
foreach {class label} $classes {
    lappend report [format "%-46s %9d %12.1f" $label $count($class) $area($class)]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
    if {$class ni $physical} {
        incr cell_count $count($class)
        set cell_area [expr {$cell_area + $area($class)}]
    }
}
lappend report [format "%-46s %9d %12.1f" "standard cells other than fill and taps" $cell_count $cell_area]
lappend report [format "%-46s %9d %12.1f" "all instances" $total_count $total_area]

set instance_count [llength [$block getInsts]]
if {$total_count != $instance_count} {
    lappend failures "classes add up to $total_count, the layout holds $instance_count instances"
}

# FROM SYNTHESIS TO THE LAYOUT
# Synthesized standard cells, less those the layout took out, with the
# area that rebuilt and resized cells gained, plus those it added.
set reached 0
set reached_area 0.0
dict for {name master} $synthesized {
    set master_object [[ord::get_db] findMaster $master]
    if {![$master_object isBlock]} {
        incr reached
        set reached_area [expr {$reached_area + [cell_area $master_object]}]
    }
}
lappend report "" "From synthesis to the layout"
lappend report [format "%-46s %9s %12s" step cells "area um2"]
lappend report [format "%-46s %9d %12.1f" "synthesized standard cells" $reached $reached_area]
dict for {kind number} $removed {
    lappend report [format "%-46s %+9d %+12.1f" "taken out: $kind" [expr {-$number}] [expr {-[dict get $removed_area $kind]}]]
    incr reached -$number
    set reached_area [expr {$reached_area - [dict get $removed_area $kind]}]
}
foreach class {scan_flop resized} {
    lappend report [format "%-46s %+9d %+12.1f" [dict get $classes $class] 0 $growth($class)]
    set reached_area [expr {$reached_area + $growth($class)}]
}
foreach class {port setup_buffer setup_logic electrical tie clock hold scan_enable eco spare spare_used} {
    lappend report [format "%-46s %+9d %+12.1f" [dict get $classes $class] $count($class) $area($class)]
    incr reached $count($class)
    set reached_area [expr {$reached_area + $area($class)}]
}
lappend report [format "%-46s %9d %12.1f" "placed" $reached $reached_area]
if {$reached != $cell_count || abs($reached_area - $cell_area) > 0.01} {
    lappend failures "synthesized cells less removed plus added give $reached, the layout holds $cell_count"
}

lappend report "" "Resized synthesized cells by kind"
dict for {kind number} $resize_kinds {
    lappend report [format "  %-44s %9d" $kind $number]
}
set scan_resized 0
foreach inst [value_or $class_of scan_flop {}] {
    if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
        incr scan_resized
    }
}
lappend report [format "  %-44s %9d" "scan flops above x1 drive" $scan_resized]

if {[llength $failures]} {
    set report [concat $report [list ""] [lmap failure $failures { string cat "FAIL " $failure }]]
    foreach line [lrange $unknown 0 19] {
        lappend report "  unknown: $line"
    }
    foreach line [lrange $odd_spares 0 19] {
        lappend report "  spare of unknown kind: $line"
    }
    foreach line [lrange $missing_registers 0 19] {
        lappend report "  missing: $line"
    }
    write_report $report
    puts "CELL COST FAIL: [join $failures {; }]"
    exit 1
}

# PORT REGISTERS
# Flops whose D is reached from an input port through repeaters alone, and
# flops that drive an output port through repeaters alone.
set port_registers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} {
        continue
    }
    if {[$port getIoType] eq "INPUT"} {
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets current]
            foreach load [$current getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[is_flop [$inst getMaster]] && [[$load getMTerm] getName] eq "D"} {
                    dict set port_registers $inst input
                } elseif {[is_repeater [$inst getMaster]] && ![dict exists $seen $inst]} {
                    dict set seen $inst 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
    } elseif {[$port getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[is_flop [$driver getMaster]]} {
                dict set port_registers $driver output
                break
            }
            if {![is_repeater [$driver getMaster]]} {
                break
            }
            set net "NULL"
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
        }
    }
}

# HOLD BUFFERS
# Each is counted once, at the end pin below it that ranks first: an SRAM
# input, a flop's data, scan or enable pin, a clock gate, an output port,
# other logic.
set hold_units {}
set hold_by_unit_pin {}
set hold_unit_area {}
set hold_pins {}
set hold_masters {}
set hold_sram {}
set hold_port_registers {}
set pin_ranks {"SRAM input" "flop D" "flop SI" "flop SE" "clock gate" "output port" "other logic"}
foreach inst [value_or $class_of hold {}] {
    dict incr hold_masters [[$inst getMaster] getName]
    set unit [unit_of $inst]
    dict incr hold_units $unit
    dict set hold_unit_area $unit [expr {[value_or $hold_unit_area $unit 0.0] + [cell_area [$inst getMaster]]}]
    set kinds {}
    set sram ""
    set port_register ""
    foreach sink [end_sinks $inst] {
        lassign $sink load pin
        if {$load eq ""} {
            lappend kinds "output port"
            continue
        }
        set master [$load getMaster]
        if {[$master isBlock]} {
            lappend kinds "SRAM input"
            set sram "[$master getName] [regsub {\[\d+\]$} $pin {}]"
        } elseif {[is_flop $master] && $pin in {D SI SE}} {
            lappend kinds "flop $pin"
            if {[dict exists $port_registers $load]} {
                set port_register "[dict get $port_registers $load] port register, pin $pin"
            }
        } elseif {[string match ICG* [$master getName]]} {
            lappend kinds "clock gate"
        } else {
            lappend kinds "other logic"
        }
    }
    set kind "other logic"
    foreach ranked $pin_ranks {
        if {$ranked in $kinds} {
            set kind $ranked
            break
        }
    }
    dict incr hold_pins $kind
    dict incr hold_by_unit_pin [list $unit $kind]
    if {$sram ne ""} {
        dict incr hold_sram $sram
    }
    if {$port_register ne ""} {
        dict incr hold_port_registers $port_register
    }
}

# Chains of hold buffers in series, counted from the first.
set hold_set {}
foreach inst [value_or $class_of hold {}] {
    dict set hold_set $inst 1
}
set chain_lengths {}
foreach inst [value_or $class_of hold {}] {
    set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    set driver ""
    if {[$input getNet] ne "NULL"} {
        foreach term [[$input getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
    }
    if {$driver ne "" && [dict exists $hold_set $driver]} {
        continue
    }
    set length 1
    set current $inst
    while 1 {
        set next ""
        foreach term [$current getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set loads [lmap load [[$term getNet] getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
                if {[llength $loads] == 1 && [dict exists $hold_set [lindex $loads 0]]} {
                    set next [lindex $loads 0]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        set current $next
    }
    dict incr chain_lengths $length
}

set pin_kinds [lmap kind $pin_ranks { expr {[dict exists $hold_pins $kind] ? $kind : [continue]} }]
lappend report "" "Hold buffers by unit of the cell they drive, and by the end pin below them"
set header [format "%-72s %6s %9s" unit all "area um2"]
foreach kind $pin_kinds {
    append header [format " %12s" $kind]
}
lappend report $header
foreach {unit label} $units {
    if {![dict exists $hold_units $unit]} {
        continue
    }
    set line [format "%-72s %6d %9.1f" $label [dict get $hold_units $unit] [dict get $hold_unit_area $unit]]
    foreach kind $pin_kinds {
        append line [format " %12d" [value_or $hold_by_unit_pin [list $unit $kind] 0]]
    }
    lappend report $line
}
set line [format "%-72s %6d %9.1f" all $count(hold) $area(hold)]
foreach kind $pin_kinds {
    append line [format " %12d" [dict get $hold_pins $kind]]
}
lappend report $line

lappend report "" "Hold buffers at SRAM inputs: [tcl::mathop::+ 0 {*}[dict values $hold_sram]]"
foreach key [lsort [dict keys $hold_sram]] {
    lappend report [format "  %-40s %6d" $key [dict get $hold_sram $key]]
}
lappend report "Port registers: [llength [lsearch -all [dict values $port_registers] input]] on inputs,\
    [llength [lsearch -all [dict values $port_registers] output]] on outputs"
lappend report "Hold buffers at port registers: [tcl::mathop::+ 0 {*}[dict values $hold_port_registers]]"
foreach key [lsort [dict keys $hold_port_registers]] {
    lappend report [format "  %-40s %6d" $key [dict get $hold_port_registers $key]]
}

lappend report "" "Hold buffer masters"
foreach name [lsort [dict keys $hold_masters]] {
    set note approved
    if {[dict exists $withdrawn $name]} {
        set note "WITHDRAWN: [dict get $withdrawn $name]"
    }
    set master [[ord::get_db] findMaster $name]
    lappend report [format "  %-28s %6d %8.4f um2  %s" $name [dict get $hold_masters $name] [cell_area $master] $note]
}
lappend report "Hold buffer chains by length"
foreach length [lsort -integer [dict keys $chain_lengths]] {
    lappend report [format "  %2d in series %6d" $length [dict get $chain_lengths $length]]
}
set chained 0
dict for {length number} $chain_lengths {
    incr chained [expr {$length * $number}]
}
lappend report [format "  %-14s %6d" "off a chain" [expr {$count(hold) - $chained}]]

set delay_cells {}
foreach name [dict keys $withdrawn] {
    if {[regexp {^(HB[^_]*)_ASAP7_75t_(\w+)$} $name -> base flavour]} {
        dict lappend delay_cells $base $flavour
    }
}
lappend report "Withdrawn hold-delay masters:"
foreach base [lsort [dict keys $delay_cells]] {
    lappend report "  $base in [join [lsort [dict get $delay_cells $base]] {, }]: [dict get $withdrawn ${base}_ASAP7_75t_[lindex [dict get $delay_cells $base] 0]]"
}

# SLVT CELLS
set slvt_units {}
set slvt_classes {}
set slvt_total 0
dict for {class insts} $class_of {
    foreach inst $insts {
        if {![string match *_SL [[$inst getMaster] getName]]} {
            continue
        }
        incr slvt_total
        dict incr slvt_units [unit_of $inst]
        dict incr slvt_classes $class
    }
}
lappend report "" "SLVT cells by unit ($slvt_total of $cell_count standard cells other than fill and taps)"
foreach {unit label} $units {
    if {[dict exists $slvt_units $unit]} {
        lappend report [format "  %-72s %6d" $label [dict get $slvt_units $unit]]
    }
}
lappend report "SLVT cells by origin"
foreach {class label} $classes {
    if {[dict exists $slvt_classes $class]} {
        lappend report [format "  %-72s %6d" $label [dict get $slvt_classes $class]]
    }
}

# HOLD GOALS
# The release's bounds on hold buffers, in all and on scan hops (SI pins).
set goal_failures {}
set hold_total [llength [value_or $class_of hold {}]]
set scan_hold [value_or $hold_pins "flop SI" 0]
foreach {variable figure label} [list HOLD_BUFFERS_MAX $hold_total "hold buffers" SCAN_HOLD_BUFFERS_MAX $scan_hold "hold buffers on scan hops"] {
    if {![info exists ::env($variable)] || ![string is integer -strict $::env($variable)]} {
        error "no bound on $label given in $variable"
    }
    lappend report [format "%-50s %6d, at most %d" $label $figure $::env($variable)]
    if {$figure > $::env($variable)} {
        lappend goal_failures "$figure $label, over $::env($variable)"
    }
}

write_report $report
if {[llength $goal_failures]} {
    puts "CELL COST FAIL: [join $goal_failures {; }]"
    exit 1
}
puts "CELL COST PASS: $cell_count standard cells and $total_count instances, every one classed"
