# Settings of the six-bank derivative (FEATURE_BANKS = PSUM_BANKS = 6),
# read after flow/settings.mk.

# SIGN-OFF CONFIGURATION AND CHECK FOLDER
SIGNOFF_NAME := sgu_f6p6
CHECK_SUBDIR := /f6p6

# The derivative keeps the 900 MHz grade.
SDC_FILE := constraints/sgu_func.sdc
SDC_900MHZ_FILE :=

# The top's bank counts for RTL simulations that take its defaults.
RTL_DEFINES := -DSGU_FEATURE_BANKS=6 -DSGU_PSUM_BANKS=6

# FLOORPLAN
# A 2:1 core of 4880 sites by 484 rows (263.52 x 130.68 um) for the 6/6
# synthesis at 50% utilization.  Its top edge lies on a multiple of the M4
# pitch, as the product's does, so that the macros sit on track.
CORE_SITES := 4880
CORE_ROWS := 484

# The partial-sum group ends 14 um short of the core's east edge, so that
# the last register file lies between the last VDD and VSS bump columns, no
# farther from either than the product's last register file; the middle
# band keeps 25 um.
MACRO_EAST_INSET := 14.0

# SPARE CELLS
# The dense regions follow the longer die: the west strip over its full
# height, and the output and eviction path under the partial-sum banks.
# The slave and the crossing sit by the west pins at the product's heights.
SPARE_DENSE_REGIONS := 0 0 50 132.84 150 0 262 80
SPARE_FINE_REGIONS := 0 16 40 62

# HOLD BUFFER BOUNDS
# The derivative's goals: at most 3,300 in all and 300 on scan hops.
HOLD_BUFFERS_MAX := 3300
SCAN_HOLD_BUFFERS_MAX := 300

# POWER RECOVERY
# The derivative's goal keeps +40 ps of setup slack at SS, so power takes
# only the slack beyond 55 ps.
RECOVER_POWER_MARGIN := 55

# PORT BUFFERS
# Setup repair at placement took out rst_core_n's own buffer on this die,
# where the pin reaches both test-mode reset muxes and the synchronizer's
# first flops directly; the final stage puts it back.  The product kept
# every port buffer.
ECO_EDITS := flow/port_buffers.tcl
