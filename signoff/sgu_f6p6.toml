include = "signoff/sgu_f6p6.limits.toml"
design = "design_f6p6.json"

[vars]
run = "f6p6"                   # feature and partial-sum banks of the layout, as the Makefile sets them

[files]
synth = "build/flow/$run/synth/netlist.v"
def = "build/flow/$run/final.def"
gds = "build/flow/$run/sgu.gds"

# GOALS OF THE SIX-BANK DERIVATIVE
# From the plan (doc/plan.rst, Six-bank derivative), set before its first
# layout.  The die is the 2:1 outline that holds the 6/6 cells and macros
# at 49% to 51% utilization; the rate is the reference model's 6/6 figure
# on the bench workload, 3.850, less 2%; power is the 2.1 plan's estimate
# (doc/plan.rst, Power recovery) with half a percent, rounded up.
[[goal]]
figure = "die_area_um2"
min = 34700
max = 36100

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "port_skew_ns"
max = 0.040

[[goal]]
figure = "power_mw"
max = 92.0

[[goal]]
figure = "ir_drop_pct"
max = 1.8

[[goal]]
figure = "utilisation_pct"
min = 49.0
max = 51.0

[[goal]]
figure = "bench_edges_per_cycle"
min = 3.773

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
# Bumps at the product's pitch, 43.2 um by 42.12 um a rail, on the first M9
# strap of every other strap pair of each rail, in three rows centred on
# the die's height (24.30 um from the south and north edges).  The columns
# start at the first VDD pair, 22.68 um from the west edge, and end on a
# VSS pair 16.2 um from the east edge.
sources.VDD = [
  ["M9", 22.68, 24.30], ["M9", 22.68, 66.42], ["M9", 22.68, 108.54],
  ["M9", 65.88, 24.30], ["M9", 65.88, 66.42], ["M9", 65.88, 108.54],
  ["M9", 109.08, 24.30], ["M9", 109.08, 66.42], ["M9", 109.08, 108.54],
  ["M9", 152.28, 24.30], ["M9", 152.28, 66.42], ["M9", 152.28, 108.54],
  ["M9", 195.48, 24.30], ["M9", 195.48, 66.42], ["M9", 195.48, 108.54],
  ["M9", 238.68, 24.30], ["M9", 238.68, 66.42], ["M9", 238.68, 108.54],
]
sources.VSS = [
  ["M9", 33.48, 24.30], ["M9", 33.48, 66.42], ["M9", 33.48, 108.54],
  ["M9", 76.68, 24.30], ["M9", 76.68, 66.42], ["M9", 76.68, 108.54],
  ["M9", 119.88, 24.30], ["M9", 119.88, 66.42], ["M9", 119.88, 108.54],
  ["M9", 163.08, 24.30], ["M9", 163.08, 66.42], ["M9", 163.08, 108.54],
  ["M9", 206.28, 24.30], ["M9", 206.28, 66.42], ["M9", 206.28, 108.54],
  ["M9", 249.48, 24.30], ["M9", 249.48, 66.42], ["M9", 249.48, 108.54],
]
