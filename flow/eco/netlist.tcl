source flow/eco/common.tcl

read_stage [file join [setting BASE_DIR] final.odb]
read_constraints
restrict_cells 0
set block [ord::get_db_block]

# RELEASE 1.0 CELLS
set before {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
}
set channel [open [base_list_path] w]
puts $channel [join [dict keys $before] \n]
close $channel
set channel [open [base_nets_path] w]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        puts $channel [$net getName]
    }
}
close $channel

# PORT BUFFERS
# Each input keeps its buffer, even where the change leaves it no load.
# An output buffer may take a new driver, and must stay as well.
proc port_buffers {block} {
    set buffers {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[is_buffer_master [[$inst getMaster] getName]]} {
                dict set buffers [$port getName] [$inst getName]
            }
        }
    }
    return $buffers
}

set port_buffers [port_buffers $block]
dict for {port name} $port_buffers {
    if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
        set_dont_touch [get_cells $name]
    }
}

# NETLIST
set eco_changed_nets 0
run_hook eco_netlist
if {!$eco_changed_nets} {
    error "eco: the netlist was not updated"
}

set kept [port_buffers $block]
dict for {port name} $port_buffers {
    if {![dict exists $kept $port] || [dict get $kept $port] ne $name} {
        error "eco: port $port lost its buffer $name"
    }
}

# PORT NETS
# A new gate on an input port's net moves behind the port's buffer.
set moved 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "INPUT" || ![dict exists $port_buffers [$port getName]]} {
        continue
    }
    set buffer [$block findInst [dict get $port_buffers [$port getName]]]
    set buffered [[$buffer findITerm Y] getNet]
    foreach term [$net getITerms] {
        if {[$term getInst] ne $buffer} {
            $term disconnect
            $term connect $buffered
            drop_wire $buffered
            incr moved
        }
    }
}

dict for {port name} $port_buffers {
    [$block findInst $name] setDoNotTouch 0
}

# CHANGES
set added {}
set removed {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name $master"
    }
}
foreach {list file} [list $added eco_netlist.added $removed eco_netlist.removed] {
    set channel [open [report_path $file] w]
    puts $channel [join $list \n]
    close $channel
}
puts "eco netlist: [llength $added] cells added, [llength $removed] removed, $moved port loads moved behind their buffers"

report_stage eco_netlist
write_stage eco_netlist
