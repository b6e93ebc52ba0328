source flow/common.tcl
source flow/backend.tcl

# The clk_core registers' clock arrivals at SS on the final extraction, as
# the port window reads them, over every register and with the input skid
# registers, which take the port clock leaves, left out.
read_stage [setting CLOCK_REPORT_LAYOUT]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner ss [setting CLOCK_REPORT_SPEF]

set mean [mean_clock_arrival clk_core ss]
set all {}
set others {}
set skid {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
        continue
    }
    set name [get_full_name $inst]
    set term [[[ord::get_db_block] findInst $name] findITerm [get_property $pin lib_pin_name]]
    set offset [expr {[mid_arrival $term] - $mean}]
    lappend all $offset
    if {[regexp [setting PORT_REGISTERS] $name]} {
        lappend skid $offset
    } else {
        lappend others $offset
    }
}

set channel [open [setting CLOCK_REPORT] w]
puts $channel [format "mean arrival at SS: %.1f ps over %d registers" $mean [llength $all]]
foreach label {"all registers" "without the skid registers" "skid registers"} offsets [list $all $others $skid] {
    if {![llength $offsets]} {
        error "clock report: no registers for $label"
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts $channel [format "%s: %d, from %.1f to %.1f ps of the mean, spread %.1f ps" $label [llength $offsets] $low $high [expr {$high - $low}]]
}
close $channel
puts "clock report: [setting CLOCK_REPORT]"
