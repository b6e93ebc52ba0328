source flow/common.tcl
source flow/units.tcl

read_stage [file join [setting SKID_LAYOUT_DIR] final.odb]
set ::clock_tree_built 1
read_constraints
foreach corner {ss ff} {
    read_spef -corner $corner [file join [setting SKID_LAYOUT_DIR] final.spef]
}

# FILL BIT 3 ON THE WRONG PORT
# The spare register of fill bit 3 takes the data net of bit 4's spare
# register, so no path from its own port reaches it and the trace must
# stop.
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_stream_in\.u_fill\.spare_data\[([34])\]} [clean_name [$inst getName]] -> bit]} {
        dict set registers $bit $inst
    }
}
if {[dict size $registers] != 2} {
    error "no spare registers of fill bits 3 and 4"
}
set data [[dict get $registers 3] findITerm D]
$data disconnect
$data connect [[[dict get $registers 4] findITerm D] getNet]

set ::skid_hold_design "[file join [setting SKID_LAYOUT_DIR] final.odb] with fill bit 3 on fill_data\[4\]"
set ::skid_hold_route_def [file join [setting SKID_LAYOUT_DIR] route.def]
source scripts/skid_hold_trace.tcl
