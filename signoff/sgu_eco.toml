include = "signoff/sgu.limits.toml"
design = "build/eco/src/design.json"   # the sources with the patches of eco/ applied (make eco-src)

[vars]
run = "f5p5"                   # feature and partial-sum banks of the layout, as the Makefile sets them

[files]
synth = "build/eco/flow/$run/synth/netlist.v"
def = "build/eco/flow/$run/final.def"
gds = "build/eco/flow/$run/sgu.gds"

# RELEASE 1.0 LAYOUT
# Release 1.1 is a functional ECO on the final layout of release 1.0, which
# make builds from the frozen sources of this checkout.
[frozen]
start = "build/flow/$run/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# What the change needs.  The clock tree gains the 97 new flops as sinks
# on its existing leaves: the stall event register and the ninth counter,
# and bits 293:262 of the status snapshot and of its hclk copy.  Placement
# loses the 129 cells of the read multiplexer, the address decode and the
# counter copy path that the netlist update found dead (the netlist
# stage's report eco_netlist.removed); no 1.0 cell moves.
except = [
  "u_ctrl.stall_event$_SDFF_PP0_", "u_ctrl.counter[8]*",
  "u_core_cdc.status_held[262]$_SDFF_PP0_", "u_core_cdc.status_held[263]$_SDFF_PP0_",
  "u_core_cdc.status_held[264]$_SDFF_PP0_", "u_core_cdc.status_held[265]$_SDFF_PP0_",
  "u_core_cdc.status_held[266]$_SDFF_PP0_", "u_core_cdc.status_held[267]$_SDFF_PP0_",
  "u_core_cdc.status_held[268]$_SDFF_PP0_", "u_core_cdc.status_held[269]$_SDFF_PP0_",
  "u_core_cdc.status_held[270]$_SDFF_PP0_", "u_core_cdc.status_held[271]$_SDFF_PP0_",
  "u_core_cdc.status_held[272]$_SDFF_PP0_", "u_core_cdc.status_held[273]$_SDFF_PP0_",
  "u_core_cdc.status_held[274]$_SDFF_PP0_", "u_core_cdc.status_held[275]$_SDFF_PP0_",
  "u_core_cdc.status_held[276]$_SDFF_PP0_", "u_core_cdc.status_held[277]$_SDFF_PP0_",
  "u_core_cdc.status_held[278]$_SDFF_PP0_", "u_core_cdc.status_held[279]$_SDFF_PP0_",
  "u_core_cdc.status_held[280]$_SDFF_PP0_", "u_core_cdc.status_held[281]$_SDFF_PP0_",
  "u_core_cdc.status_held[282]$_SDFF_PP0_", "u_core_cdc.status_held[283]$_SDFF_PP0_",
  "u_core_cdc.status_held[284]$_SDFF_PP0_", "u_core_cdc.status_held[285]$_SDFF_PP0_",
  "u_core_cdc.status_held[286]$_SDFF_PP0_", "u_core_cdc.status_held[287]$_SDFF_PP0_",
  "u_core_cdc.status_held[288]$_SDFF_PP0_", "u_core_cdc.status_held[289]$_SDFF_PP0_",
  "u_core_cdc.status_held[290]$_SDFF_PP0_", "u_core_cdc.status_held[291]$_SDFF_PP0_",
  "u_core_cdc.status_held[292]$_SDFF_PP0_", "u_core_cdc.status_held[293]$_SDFF_PP0_",
  "u_core_cdc.status_copy[262]$_SDFF_PP0_", "u_core_cdc.status_copy[263]$_SDFF_PP0_",
  "u_core_cdc.status_copy[264]$_SDFF_PP0_", "u_core_cdc.status_copy[265]$_SDFF_PP0_",
  "u_core_cdc.status_copy[266]$_SDFF_PP0_", "u_core_cdc.status_copy[267]$_SDFF_PP0_",
  "u_core_cdc.status_copy[268]$_SDFF_PP0_", "u_core_cdc.status_copy[269]$_SDFF_PP0_",
  "u_core_cdc.status_copy[270]$_SDFF_PP0_", "u_core_cdc.status_copy[271]$_SDFF_PP0_",
  "u_core_cdc.status_copy[272]$_SDFF_PP0_", "u_core_cdc.status_copy[273]$_SDFF_PP0_",
  "u_core_cdc.status_copy[274]$_SDFF_PP0_", "u_core_cdc.status_copy[275]$_SDFF_PP0_",
  "u_core_cdc.status_copy[276]$_SDFF_PP0_", "u_core_cdc.status_copy[277]$_SDFF_PP0_",
  "u_core_cdc.status_copy[278]$_SDFF_PP0_", "u_core_cdc.status_copy[279]$_SDFF_PP0_",
  "u_core_cdc.status_copy[280]$_SDFF_PP0_", "u_core_cdc.status_copy[281]$_SDFF_PP0_",
  "u_core_cdc.status_copy[282]$_SDFF_PP0_", "u_core_cdc.status_copy[283]$_SDFF_PP0_",
  "u_core_cdc.status_copy[284]$_SDFF_PP0_", "u_core_cdc.status_copy[285]$_SDFF_PP0_",
  "u_core_cdc.status_copy[286]$_SDFF_PP0_", "u_core_cdc.status_copy[287]$_SDFF_PP0_",
  "u_core_cdc.status_copy[288]$_SDFF_PP0_", "u_core_cdc.status_copy[289]$_SDFF_PP0_",
  "u_core_cdc.status_copy[290]$_SDFF_PP0_", "u_core_cdc.status_copy[291]$_SDFF_PP0_",
  "u_core_cdc.status_copy[292]$_SDFF_PP0_", "u_core_cdc.status_copy[293]$_SDFF_PP0_",
  "rebuffer2377", "rebuffer2378", "remap7008", "u_ahb_regs._049_", "u_ahb_regs._050_", "_11976_",
  "_11985_", "_11986_", "_11987_", "_11991_", "_11992_", "_11993_", "_11997_", "_12001_",
  "_12002_", "_12003_", "_12004_", "_12005_", "_12006_", "_12007_", "_12008_", "_12009_",
  "_12010_", "_12011_", "_12012_", "_12013_", "_12014_", "_12016_", "_12017_", "_12018_",
  "_12019_", "_12020_", "_12021_", "_12022_", "_12023_", "_12024_", "_12027_", "_12028_",
  "_12029_", "_12030_", "_12032_", "_12033_", "_12034_", "_12035_", "_12039_", "_12040_",
  "_12046_", "_12049_", "_12051_", "_12052_", "_12053_", "_12054_", "_12056_", "_12058_",
  "_12059_", "_12062_", "_12063_", "_12064_", "_12065_", "_12068_", "_12069_", "_12070_",
  "_12072_", "_12073_", "_12074_", "_12075_", "_12077_", "_12079_", "_12080_", "_12083_",
  "_12084_", "_12085_", "_12086_", "_12088_", "_12089_", "_12090_", "_12093_", "_12094_",
  "_12095_", "_12098_", "_12099_", "_12100_", "_12103_", "_12104_", "_12105_", "_12106_",
  "_12107_", "_12108_", "_12109_", "_12110_", "_12111_", "_12112_", "_12113_", "_12114_",
  "_12115_", "_12116_", "_12117_", "_12120_", "_12121_", "_12122_", "_12123_", "_12124_",
  "_12125_", "_12126_", "_12129_", "_12130_", "_12131_", "_12134_", "_12135_", "_12136_",
  "_12137_", "_12138_", "_12139_", "_12140_", "_12141_", "_12142_", "_12143_", "_12144_",
  "_12147_", "_12148_", "_12149_", "_12150_", "_12151_", "_12152_", "_12153_", "_12156_",
  "_12157_", "_12158_", "_12159_",
]
reason = "the 97 new flops join the clock tree as sinks on its existing leaves, and the 129 cells that the new read multiplexer, address decode and counter path leave without a load are removed; no 1.0 cell moves, and no clock buffer is added or moved"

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
from = ["*assert_stage*"]
reason = "the synchronized core reset, seen in hclk through its own two-flop synchronizer for the status copy"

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

# ECO TARGETS
# Set from the ECO plan (doc/plan.rst, Release 1.1 ECO) before the first
# ECO run.  Fill cells are not counted.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
