source [file join [file dirname [info script]] .. flow units.tcl]

proc census_fail {message} {
    puts "POWER CENSUS FAIL: $message"
    exit 1
}

foreach name {CENSUS_LIBS CENSUS_DB CENSUS_SPEF CENSUS_SDC CENSUS_ACTIVITY CENSUS_OUT MACRO_CLOCK_PINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        census_fail "$name is not set"
    }
}
foreach file [concat $::env(CENSUS_LIBS) [list $::env(CENSUS_DB) $::env(CENSUS_SPEF) $::env(CENSUS_SDC) $::env(CENSUS_ACTIVITY)]] {
    if {![file readable $file]} {
        census_fail "no readable file $file"
    }
}
set out $::env(CENSUS_OUT)
set coverage_min [expr {[info exists ::env(CENSUS_COVERAGE_MIN)] ? $::env(CENSUS_COVERAGE_MIN) : 95.0}]

# ACTIVITY
# One row a pin: instance/pin or a port bit, transitions per second, and the
# share of time at 1.
array set activity {}
set channel [open $::env(CENSUS_ACTIVITY)]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    if {$line_number == 1 && $line eq "pin\tdensity_per_s\tduty"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
        census_fail "unparsed line $line_number of $::env(CENSUS_ACTIVITY): $line"
    }
    set activity([lindex $fields 0]) [lrange $fields 1 2]
}
close $channel
if {[array size activity] == 0} {
    census_fail "no activity rows in $::env(CENSUS_ACTIVITY)"
}

# LAYOUT, TT LIBRARIES AND EXTRACTION
foreach lib $::env(CENSUS_LIBS) {
    read_liberty $lib
}
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
read_spef $::env(CENSUS_SPEF)

# PORT CONSTRAINTS OF THE GRADE
# The functional constraints give the port loads and the input drivers.  The
# clocks and the test controls' case values are taken out again, because a
# pin of the clock network would otherwise take the ideal clock's activity
# in place of the annotated one.
source $::env(CENSUS_SDC)
delete_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

# ANNOTATION
# Densities go to the power tool per nanosecond.
set_cmd_units -time ns

set used 0
foreach port [get_ports *] {
    set name [string map {\\ ""} [get_full_name $port]]
    if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr used
    }
}

set instances [sta::network_leaf_instances]
foreach inst $instances {
    set inst_name [string map {\\ ""} [get_full_name $inst]]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set key $inst_name/[get_property $pin lib_pin_name]
        if {[info exists activity($key)]} {
            lassign $activity($key) density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            incr used
        }
    }
}

# COVERAGE
# Counted on the activity that the power tool holds for each pin of a
# Liberty cell, as set by the annotation above or left to its defaults.
set pins 0
set annotated 0
set left [open $out.unannotated.txt w]
foreach inst $instances {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[$inst liberty_cell] eq "NULL"} {
            census_fail "no Liberty cell for [get_full_name $inst] ([get_property $inst ref_name]), whose pins are connected"
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
        } else {
            puts $left [string map {\\ ""} [get_full_name $pin]]
        }
    }
}
close $left
set coverage [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "activity: %d of %d pins annotated (%.2f%%), %d of %d rows used" $annotated $pins $coverage $used [array size activity]]
set summary [open $out.coverage.tsv w]
puts $summary "pins\tannotated\tcoverage_pct"
puts $summary [format "%d\t%d\t%.3f" $pins $annotated $coverage]
close $summary
if {$coverage < $coverage_min} {
    census_fail [format "activity covers %.2f%% of %d pins, under %.1f%%" $coverage $pins $coverage_min]
}

# INSTANCE POWER
set scene [sta::cmd_scene]
set table [open $out.instances.tsv w]
puts $table "instance\tcell\torigin\tunit\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $instances {
    set name [string map {\\ ""} [get_full_name $inst]]
    set origin [added_origin $name]
    set unit [unit_of [sta::sta_to_db_inst $inst]]
    puts $table [join [list $name [get_property $inst ref_name] [expr {$origin eq "" ? "-" : $origin}] $unit {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# CLOCK STRUCTURE
# Each register's and macro's clock pin traced back through buffers and
# inverters to the first clock gate or to a port.  A gate's registers are
# counted from those traces.
proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        if {[is_gate $driver]} {
            return [list gate [clean_name [$driver getName]]]
        }
        if {![is_repeater [$driver getMaster]]} {
            return [list logic [clean_name [$driver getName]]]
        }
        set net "NULL"
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set net [$term getNet]
            }
        }
    }
    return [list none ""]
}

set gate_loads {}
set registers [open $out.registers.tsv w]
puts $registers "register\tcell\tunit\tsource\tname"
set sram_clocks [open $out.sram_clocks.tsv w]
puts $sram_clocks "instance\tpin\tsource\tname"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_register $inst]} {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
                lassign [clock_source $term] kind source
                set name [clean_name [$inst getName]]
                puts $registers [join [list $name [$master getName] [unit_of $inst] $kind $source] \t]
                if {$kind eq "gate"} {
                    dict incr gate_loads $source
                }
            }
        }
    } elseif {[$master isBlock]} {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getName] in $::env(MACRO_CLOCK_PINS)} {
                lassign [clock_source $term] kind source
                puts $sram_clocks [join [list [clean_name [$inst getName]] [[$term getMTerm] getName] $kind $source] \t]
            }
        }
    }
}
close $registers
close $sram_clocks

set gates [open $out.clock_gates.tsv w]
puts $gates "gate\tcell\tunit\tregisters\tsource\tname"
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        set name [clean_name [$inst getName]]
        set loads [expr {[dict exists $gate_loads $name] ? [dict get $gate_loads $name] : 0}]
        set clock_term [$inst findITerm CLK]
        lassign [clock_source $clock_term] kind source
        puts $gates [join [list $name [[$inst getMaster] getName] [unit_of $inst] $loads $kind $source] \t]
    }
}
close $gates

# SRAM CLOCK PINS
# The macros' power again with their clock pins still, so that the
# difference is the clock pins' own internal power.
set macros [open $out.sram.tsv w]
puts $macros "instance\tcell\tclock_pins\tclock_density_per_s\tinternal_w\tinternal_still_w\tswitching_w\tleakage_w"
foreach inst $instances {
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set clock_pins {}
    set densities {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin lib_pin_name] in $::env(MACRO_CLOCK_PINS)} {
            lappend clock_pins [get_property $pin lib_pin_name]
            lappend densities [lindex [get_property $pin activity] 0]
            set_power_activity -pins $pin -density 0 -duty 0
        }
    }
    if {![llength $clock_pins]} {
        census_fail "no clock pin on [get_full_name $inst]"
    }
    lassign [sta::instance_power $inst $scene] internal_still
    puts $macros [join [list [string map {\\ ""} [get_full_name $inst]] [get_property $inst ref_name] [join $clock_pins ,] [join $densities ,] \
        $internal $internal_still $switching $leakage] \t]
}
close $macros
puts "POWER CENSUS DONE: $out"
