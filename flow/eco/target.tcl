source flow/eco/common.tcl

# The netlist that the released layout is to take on: the synthesized
# patched RTL with the scan of release 1.0, so that the netlist update
# changes only what the patch changes.
read_libraries
read_verilog [setting ECO_SYNTH_NETLIST]
link_design [setting SYNTH_TOP]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm [setting SCAN_ENABLE]] getNet]

# SCAN FLOPS
# Swapped as the flow's scan stage swaps them, under their own names.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            incr gates
        }
    }
}

# CHAINS OF RELEASE 1.0
# New flops stay off the chains here; the scan stage adds them once they
# are placed.
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [plain_name $inst] $inst
}
set stitched 0
foreach chain [read_chains [file join [setting BASE_DIR] scan_chains.txt]] {
    lassign $chain index clock names
    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach name $names {
        if {![dict exists $by_name $name]} {
            error "eco: chain $index flop $name is not in the patched netlist"
        }
        set inst [dict get $by_name $name]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_$stitched"]
            [$inst findITerm QN] connect $previous
        }
        incr stitched
    }
    set out_port [$block findBTerm scan_out\[$index\]]
    $out_port disconnect
    $out_port connect $previous
}

# NAMES
# Gates take a prefix, so that no new gate can take the name of a
# released cell.  Flops, clock gates and macros keep theirs.
set renamed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        continue
    }
    $inst rename "eco_[$inst getName]"
    incr renamed
}

puts "eco target: $swapped scan flops, $gates clock gates on [setting SCAN_ENABLE],\
    $stitched flops on the chains of release 1.0, $renamed gates renamed"
write_verilog [file join [setting RUN_DIR] target.v]
