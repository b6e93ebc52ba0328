# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_TAGS := L R SL
SC_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACROS := fakeram7_256x32 fakeregfile_64x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_FILE := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Liberty of one corner (SS, FF, TT) for the Vt flavours given.
corner_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call corner_libs,SS,LVT RVT SLVT)
LIBS_FF := $(call corner_libs,FF,LVT RVT SLVT)
LIBS_TT := $(call corner_libs,TT,LVT RVT SLVT)

# SETUP
# Flops, latches, clock gates and the clock tree are LVT.
FLOP_VT := L

# SYNTHESIS
SYNTH_TOP := sgu
RTL_FILELIST := rtl/sgu.f
# The product is laid out for its 1.0 GHz grade and signed off at 900 MHz
# as well, on the same layout; the derivative keeps 900 MHz.
SDC_FILE := constraints/sgu_1ghz_func.sdc
# The product's views carry the 900 MHz grade's functional constraints too.
SDC_900MHZ_FILE := constraints/sgu_func.sdc
SDC_SHIFT_FILE := constraints/sgu_shift.sdc
SDC_DIR := /opt/signoff
SYNTH_LIBS := $(call corner_libs,SS,LVT RVT)
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L

# FLOORPLAN
# A 2:1 core of 4600 sites by 460 rows (248.4 x 124.2 um), whose top edge
# lies on a multiple of the M4 pitch so that the macros sit on track.
CORE_SITES := 4600
CORE_ROWS := 460
CORE_MARGIN := 1.08
SITE := asap7sc7p5t
FEATURE_MACRO := fakeram7_256x32
PSUM_MACRO := fakeregfile_64x64
MACRO_PIN_CHANNEL := 10.0
MACRO_PAIR_GAP := 16.0
MACRO_HALO := 0.54
MACRO_EAST_INSET := 0
SOUTH_PINS_FILE := flow/sgu_south.pins
WEST_PINS_FILE := flow/sgu_west.pins
SOUTH_PIN_LAYER := M5
WEST_PIN_LAYER := M4
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25

# POWER GRID
PDN_RAIL_PITCH := 0.54

# SCAN
SCAN_CORE_CHAINS := 16
SCAN_MAX_FLOPS := 1500
SCAN_ENABLE := scan_en
SCAN_BUFFER := BUFx4_ASAP7_75t_L
SCAN_ENABLE_FANOUT := 24

# PLACEMENT
PORT_BUFFER := BUFx4_ASAP7_75t_R
PLACE_DENSITY := 0.62
PLACE_SEED := 1
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_ROUTING_LAYER := M4
CLOCK_WIRE_LAYER := M5
# Repair margins in ps.  The worst paths are logic chains in the adders and
# multipliers, which repair leaves at zero slack unless asked for more.  A
# hold margin of 15 ps took 6,600 more buffers and 52% utilization.  The
# final stage repairs hold on its own extraction, so the routing stage
# repairs only the ends that miss on the global routes: at 3 ps there, the
# first 2.1 layout padded 1,229 ends, read 15 to 30 ps at the skid inputs
# after routing, and took 1,925 buffers; at 0 ps, 1,663.  Since the hold
# repair pads only the ends under its margin, many ends sit just above it.
# On that layout the flow read at most 3.78 ps more hold at FF than
# sign-off over the 19,605 ends within 20 ps (make hold-compare), so the
# final stage repairs to 5 ps.
SETUP_SLACK_MARGIN := 25
# The routing stage gives setup slack beyond the repair's margin to power,
# on every path with slack.  At 40 ps it saved 0.01 mW; at 25 ps the 900 MHz
# power fell from 98.42 to 98.31 mW and SLVT from 4.4% to 1.6% of the cells.
RECOVER_POWER_PERCENT := 100
RECOVER_POWER_MARGIN := 25
HOLD_SLACK_MARGIN := 0
FINAL_HOLD_MARGIN := 5
# Spare groups for metal-only fixes sit on a grid of this pitch in um over
# the core.  A second grid offset by half a pitch doubles them inside each
# dense region, given as boxes x0 y0 x1 y1 in um: the register slave,
# control and status copy on the west, and the output and eviction path.
SPARE_PITCH := 22
SPARE_DENSE_REGIONS := 0 0 50 126.36 150 0 235 75
# A finer grid replaces both inside each fine region: the register slave
# and the crossing on the west, where the bus-side fixes of 1.1 and 1.3
# landed.
SPARE_FINE_PITCH := 6.3
SPARE_FINE_REGIONS := 0 16 40 62

# CLOCK TREE
MACRO_CLOCK_PINS := clk rclk wclk
# The data and valid registers of the input skid buffers get a branch of
# their own, at most 32 ps ahead of the mean arrival at SS, inside the
# port window of 50 ps at 1.0 GHz.  Less lead leaves hold buffers at their
# D inputs, more puts them on the paths out of the skid buffers and widens
# the port skew.  The routing stage sizes each leaf on the global routes,
# after the tree buffers that feed the leaves are raised to the root's size.
# The ready registers, which drive output ports, keep their leaves.
PORT_REGISTERS := ^u_stream_in\.u_(edge|active|fill)\.(head|spare)_
PORT_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
PORT_CLOCK_FANOUT := 12
PORT_CLOCK_LEAD := 32
PORT_CLOCK_SIZES := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
PORT_CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L

# ROUTING
ROUTE_LAYER_ADJUSTMENT := 0.25
# Fillers only: decaps placed after routing can break spacing to wires.
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# HOLD BUFFER BOUNDS
# The goals of release 2.0: at most 1,800 in all and 300 on scan hops.
HOLD_BUFFERS_MAX := 1800
SCAN_HOLD_BUFFERS_MAX := 300

# SIGN-OFF CONFIGURATION AND CHECK FOLDER
SIGNOFF_NAME := sgu
CHECK_SUBDIR :=
RTL_DEFINES :=

# SIX-BANK DERIVATIVE
# Six feature and six partial-sum banks on an outline of their own; every
# setting not named there is the product's.
ifeq ($(FEATURE_BANKS)/$(PSUM_BANKS),6/6)
include flow/settings_f6p6.mk
endif
