include = "signoff/sgu.limits.toml"
design = "design.json"

[vars]
run = "f5p5"                   # feature and partial-sum banks of the layout, as the Makefile sets them

[files]
synth = "build/flow/$run/synth/netlist.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/sgu.gds"

# FROZEN ABSTRACT
# Release 2.1 replaces 2.0 in the die on its outline, signal pins and pin
# order: the 2.0 final DEF, rebuilt from commit bac4ec8 by make
# release-2.0-views, is where the comparison starts.  make port-diff
# compares the supply pins.
[frozen]
start = "build/releases/2.0/build/flow/f5p5/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS AT 900 MHZ
# The product's layout at the 900 MHz grade keeps release 1.4's goals, with
# the die, the rate of the reference model at 5/5 less 2%, and the drop at
# 900 MHz (an estimate); power from the 2.1 plan (Power recovery), its
# estimate with half a percent for the layout, rounded up.
[[goal]]
figure = "die_area_um2"
min = 31660
max = 31661

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.055

[[goal]]
figure = "port_skew_ns"
max = 0.040

[[goal]]
figure = "power_mw"
max = 82.5

[[goal]]
figure = "ir_drop_pct"
max = 1.8

[[goal]]
figure = "utilisation_pct"
min = 49.0
max = 51.0

[[goal]]
figure = "bench_edges_per_cycle"
min = 3.652

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sgu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgu_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# INPUTS THAT NOTHING READS
[[allow]]
what = "unread_input"
names = ["edge_data[296]", "edge_data[297]", "edge_data[298]", "edge_data[299]", "edge_data[300]", "edge_data[301]", "edge_data[302]", "edge_data[303]", "edge_data[304]", "edge_data[305]", "edge_data[306]", "edge_data[307]", "edge_data[308]", "edge_data[309]", "edge_data[310]", "edge_data[311]", "edge_data[312]", "edge_data[313]", "edge_data[314]", "edge_data[315]", "edge_data[316]", "edge_data[317]", "edge_data[318]", "edge_data[319]"]
reason = "bits 319:296 of an edge beat are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable register field lies in bits 15:0 (CTRL, STATUS clears, TILE_BASE)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer on NONSEQ or SEQ, which htrans[1] alone tells; BUSY is answered like IDLE"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset pin clears only the first two flops of the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizer so that the tester drives the core reset from the pin"

[[crossing]]
scheme = "synchroniser"
from = ["*control_req_toggle", "*control_ack_toggle", "*status_req_toggle", "*status_ack_toggle"]
reason = "request and acknowledge toggles of the register handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*control_restart", "*control_restart_ack", "*status_restart", "*status_restart_ack"]
reason = "restart flags of the register handshakes, by which each side stops its loop for the other side's reset, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*control_held*", "*status_held*"]
reason = "register words held stable while their request is in flight, and taken only when the synchronized request toggles"

# POWER
[power]
workload = "test=workload"
mode = "func"
# Bumps on the first M9 strap of every other strap pair of each rail, in three rows: about 43 by 42 um a rail.
# The array is centred on the die, 11.88 um from the west and east edges and 21.06 um from
# the south and north edges.
sources.VDD = [
  ["M9", 22.68, 21.06], ["M9", 22.68, 63.18], ["M9", 22.68, 105.30],
  ["M9", 65.88, 21.06], ["M9", 65.88, 63.18], ["M9", 65.88, 105.30],
  ["M9", 109.08, 21.06], ["M9", 109.08, 63.18], ["M9", 109.08, 105.30],
  ["M9", 152.28, 21.06], ["M9", 152.28, 63.18], ["M9", 152.28, 105.30],
  ["M9", 195.48, 21.06], ["M9", 195.48, 63.18], ["M9", 195.48, 105.30],
  ["M9", 238.68, 21.06], ["M9", 238.68, 63.18], ["M9", 238.68, 105.30],
]
sources.VSS = [
  ["M9", 11.88, 21.06], ["M9", 11.88, 63.18], ["M9", 11.88, 105.30],
  ["M9", 55.08, 21.06], ["M9", 55.08, 63.18], ["M9", 55.08, 105.30],
  ["M9", 98.28, 21.06], ["M9", 98.28, 63.18], ["M9", 98.28, 105.30],
  ["M9", 141.48, 21.06], ["M9", 141.48, 63.18], ["M9", 141.48, 105.30],
  ["M9", 184.68, 21.06], ["M9", 184.68, 63.18], ["M9", 184.68, 105.30],
  ["M9", 227.88, 21.06], ["M9", 227.88, 63.18], ["M9", 227.88, 105.30],
]
