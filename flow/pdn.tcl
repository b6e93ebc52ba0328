# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpin rails on M1 and M2, straps on M5 to M7, and the block's supply
# pins on the M8 and M9 straps.  M6 and M7 straps take the widest of their
# widths at 5.4 um, which leaves most of both layers to the signals.  M8
# and M9 carry no signals, so they take as much metal as the deck allows:
# 1.6 um M8 straps at the tightest pitch that keeps their 1 um wide-metal
# spacing, and on M9, whose widest strap is 2 um, pairs of straps 4.4 um
# apart, the first under each bump column.  The M8 and M9 straps are the
# block's supply pins, so they stay as released.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 0.8
foreach offset {10.8 15.2} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 21.6 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the deck's cut spacing from M6 upwards, so
# these connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAM supply pins are M4 rails across each macro, and a macro draws
# ten times the current of the logic around it.  Dense M5 straps pick up
# every rail pair, and M6 and M7 straps at half the core pitch carry the
# current up to the M8 straps.  A partial-sum register file draws more than
# twice the current per area of a feature RAM, so its M5 straps take the
# kit's 0.216 um power width, whose M4 vias are two bars across the strap.
foreach {grid cells m5_width} [list feature_macros [setting FEATURE_MACRO] 0.12 psum_macros [setting PSUM_MACRO] 0.216] {
    define_pdn_grid -name $grid -macro -cells $cells -orient {R0 MY} -halo [setting MACRO_HALO]
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -pitch 1.08 -offset 1.2
    add_pdn_stripe -grid $grid -layer M6 -width 0.544 -pitch 2.7 -offset 0.8
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 2.7 -offset 1.4
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen
