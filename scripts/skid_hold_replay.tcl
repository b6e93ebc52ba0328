# The replay of scripts/hold_margin_trace.tcl leaves out the routing
# stage's power recovery, which resizes cells on the skid input paths, so
# it runs here as flow/route.tcl runs it, ahead of the skid trace.
restrict_cells 1
repair_timing -recover_power [setting RECOVER_POWER_PERCENT] -setup_margin [setting RECOVER_POWER_MARGIN]
restrict_cells 0

set ::skid_hold_design "[file join [setting RUN_DIR] cts.odb] on global routes before the hold repair"
set ::skid_hold_route_def ""
source scripts/skid_hold_trace.tcl
