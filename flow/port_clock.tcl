# INPUT PORT CLOCK LEAVES ON GLOBAL ROUTES
# The port window reads each register's clock as the midpoint of its
# early and late arrival, against the mean of those midpoints.  The
# clock-tree stage places the leaves with a feed one tree level apart
# (about 50 ps), so here each leaf takes the size from PORT_CLOCK_SIZES
# that brings its earliest register nearest PORT_CLOCK_LEAD ahead of the
# mean at SS without passing it.  A leaf still ahead with the smallest size
# gets a delay buffer in front and is sized again.

proc port_leaf_registers {buffer} {
    set registers {}
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set gated [[$term getInst] findITerm GCLK]
        if {$gated eq "NULL"} {
            lappend registers $term
            continue
        }
        foreach load [[$gated getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend registers $load
            }
        }
    }
    return $registers
}

proc port_leaf_leads {registers mean} {
    return [lmap term $registers { expr {$mean - [mid_arrival $term]} }]
}

# The size whose earliest register comes nearest the lead without passing
# it, or the smallest size when every size passes it.
proc size_port_leaf {buffer registers mean} {
    set lead [setting PORT_CLOCK_LEAD]
    set sizes [setting PORT_CLOCK_SIZES]
    set best [lindex $sizes 0]
    set best_lead Inf
    foreach size $sizes {
        replace_cell $buffer $size
        set earliest [tcl::mathfunc::max {*}[port_leaf_leads $registers $mean]]
        if {$earliest <= $lead && ($best_lead > $lead || $earliest > $best_lead)} {
            set best $size
            set best_lead $earliest
        } elseif {$best_lead > $lead && $earliest < $best_lead} {
            set best $size
            set best_lead $earliest
        }
    }
    replace_cell $buffer $best
    return $best_lead
}

proc report_port_leaves {label leaves mean} {
    set leads {}
    foreach {buffer registers} $leaves {
        lappend leads {*}[port_leaf_leads $registers $mean]
    }
    puts [format "port clock: %s, %d registers %.1f to %.1f ps ahead of the mean at SS" $label \
        [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match port_clock_leaf_* [$inst getName]]} {
        lappend leaves $inst [port_leaf_registers $inst]
    }
}
if {![llength $leaves]} {
    error "port clock: no port clock leaves"
}

# FEED DRIVERS
# The tree sizes its buffers for its own loads before the port leaves
# hang on them, so a driver of a port leaf feed is raised to the root's
# size.
set feed_drivers {}
foreach {buffer registers} $leaves {
    set driver [driver_of [[$buffer findITerm A] getNet]]
    if {$driver ne "" && [is_clock_buffer [$driver getInst]]} {
        dict set feed_drivers [$driver getInst] 1
    }
}
foreach driver [dict keys $feed_drivers] {
    if {[[$driver getMaster] getName] ne [setting CTS_ROOT_BUFFER]} {
        puts "port clock: [$driver getName] [[$driver getMaster] getName] to [setting CTS_ROOT_BUFFER]"
        replace_cell $driver [setting CTS_ROOT_BUFFER]
    }
}

estimate_parasitics -global_routing
set mean [mean_clock_arrival clk_core ss]
report_port_leaves "global routes" $leaves $mean

# SIZES
set early {}
foreach {buffer registers} $leaves {
    if {[size_port_leaf $buffer $registers $mean] > [setting PORT_CLOCK_LEAD]} {
        lappend early $buffer $registers
    }
}
report_port_leaves "sized" $leaves $mean

# DELAY BUFFERS
set delay_master [[ord::get_db] findMaster [setting PORT_CLOCK_DELAY_BUFFER]]
global_route -start_incremental
foreach {buffer registers} $early {
    set name [$buffer getName]
    set delay [odb::dbInst_create $block $delay_master "${name}_delay"]
    set net [odb::dbNet_create $block "${name}_delayed"]
    $net setSigType CLOCK
    set input [$buffer findITerm A]
    set feed [$input getNet]
    [buffer_input $delay] connect $feed
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach {buffer registers} $early {
    size_port_leaf $buffer $registers $mean
}
set mean [mean_clock_arrival clk_core ss]
report_port_leaves "[expr {[llength $early] / 2}] delay buffers" $leaves $mean
