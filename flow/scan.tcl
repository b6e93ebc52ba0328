source flow/common.tcl

read_stage [file join [setting RUN_DIR] floorplan.odb]
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet [setting SCAN_ENABLE]]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block [setting SCAN_ENABLE]]
    [$block findBTerm [setting SCAN_ENABLE]] connect $scan_enable
}

# SCAN FLOPS
# SDFH has no pin for pin match with DFFHQN (two more inputs), so each
# flop is rebuilt under its own name at its place, which keeps the
# register names for the equivalence check.  Flops with an asynchronous
# clear (the core reset synchronizer) have no scan twin and stay.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred, and the SRAM gates whose test enable the
# RTL ties low, come with SE tied low; in shift every gate must pass the
# clock, so all of them take the scan enable.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && $net ne $scan_enable} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [[[$term getInst] getMaster] getName]
            }
        }
        if {![string match TIELO* $driver]} {
            continue
        }
        $test_enable disconnect
    }
    if {$net ne $scan_enable} {
        $test_enable connect $scan_enable
        incr gates
    }
}

# Tie cells that now drive nothing go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

global_connect
puts "scan: $swapped flops swapped to scan flops, $gates clock gates on [setting SCAN_ENABLE]"

run_hook scan
report_stage scan
write_stage scan
