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
# block's supply pins, so the released ones stay where they are.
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

# A third M9 series stands midway in the 4.4 um gaps between the rails,
# each strap beside a pair of its own net.  The grid generator
# silently drops a strap that comes within the sum of both straps' spacings
# of another (2 um between 2 um straps, twice the deck's rule), so these
# stay under 1 um wide, whose spacing is 0.5 um.
add_pdn_stripe -grid core -layer M9 -width 0.96 -pitch 21.6 -offset 18.4 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the deck's cut spacing from M6 upwards, so
# these connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# REGISTER FILE ROW
# The partial-sum register files draw the most current per area.  A second
# M5 series from one pitch west of that group to the east edge halves the
# rails' distance to a strap, where the macro clock buffers of several
# banks can stand side by side, and a second M6 series from the bottom of
# the group to the north edge carries current along the gaps between the
# macros.  Both sit half a pitch from the first series.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set psum_left Inf
set psum_bottom Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting PSUM_MACRO]} {
        set psum_left [expr {min($psum_left, [[$inst getBBox] xMin] / $dbu)}]
        set psum_bottom [expr {min($psum_bottom, [[$inst getBBox] yMin] / $dbu)}]
    }
}
set m5_offset [expr {3.0 + 5.4 * (floor(($psum_left - [$core xMin] / $dbu - 3.0) / 5.4) - 1)}]
set m6_offset [expr {3.213 + 5.4 * floor(($psum_bottom - [$core yMin] / $dbu - 3.213) / 5.4)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset $m6_offset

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
