source flow/common.tcl

read_stage [file join [setting RUN_DIR] stitch.odb]
read_constraints
restrict_cells 0

# PORT BUFFERS
# Every switching port gets its own buffer.  Inputs held by case analysis
# are skipped by buffer_ports and get one by hand.
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER]
set block [ord::get_db_block]
set added 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    if {[is_clock_port [$port getName]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell [setting PORT_BUFFER] \
        -buffer_name "input_buffer_[$port getName]" -net_name "[$port getName]_buffered"
    incr added
}
puts "place: $added input buffers added by hand"

# TIMING-DRIVEN PLACEMENT
# Goes on from the first placement, which the scan chains follow.
global_placement -timing_driven -incremental -density [setting PLACE_DENSITY] -random_seed [setting PLACE_SEED]

# SPARE CELLS
source flow/spares.tcl
estimate_parasitics -placement

# REPAIR
repair_design
restrict_cells 1
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN]
restrict_cells 0
detailed_placement
check_placement
estimate_parasitics -placement

run_hook place

# REPORTS
report_stage place
report_timing_paths place

# Routing estimate: the share of the die that asks for more than the
# detailed router fills with ease, and the tracks beyond 115%.
tee -variable routability [list check_routability -allow_congestion -report_file [report_path place.congestion]]
if {![regexp {(\d+)% of the die asks for over 100%.*?adds up to (\d+) tracks} $routability -> crowded tracks]} {
    set crowded unknown
    set tracks unknown
}
set channel [open [report_path place.figures] a]
puts $channel "crowded_pct=$crowded overflow_tracks=$tracks"
close $channel

write_stage place
write_def [file join [setting RUN_DIR] place.def]
write_verilog [file join [setting RUN_DIR] place.v]
