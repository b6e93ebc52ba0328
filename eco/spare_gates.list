# ADDRESS PHASE
# ERROR for word writes to ID and to 0x010-0x030; an erroring write leaves no data phase.
spare_gate upper_zero NOR2 {A net691 B net690}
spare_gate lower_zero NOR2 {A net689 B net688}
spare_gate lower_any INV {A @lower_zero}
spare_gate read_only NAND2 {A @upper_zero B @lower_any}
spare_gate write_ok NAND2 {A net719 B @read_only}
spare_gate access_bad NAND2 {A u_ahb_regs._017_ B @write_ok}
spare_gate access_good INV {A @access_bad}
move_load u_ahb_regs._058_ A @access_bad
move_load u_ahb_regs._054_ A @access_good

# READ DATA
# ID bit 0 for the release code 0x03, and STATUS bit 6 forced through the B input of the
# bit's last gate, since hrdata[6]'s own net reaches M6.
spare_gate read_any NOR2 {A _00779_ B _08237_}
spare_gate low_read AO22 {A1 @read_any A2 _08239_}
spare_gate read_bit0 AO22 {A1 @low_read A2 _08245_ B1 net743 B2 net743}
move_load output743 A @read_bit0
spare_gate status_flag NOR2 {A _08266_ B @bus_error_n}
spare_gate status_read_n NAND2 {A @low_read B @status_flag}
spare_gate status_mux AO22 {A1 _08301_ A2 @status_read_n}
move_load _12121_ B @status_mux

# BUS_ERROR FLAG
# Set while hreadyout is low, cleared by a STATUS write with bit 6, synchronous hresetn.  The
# flop binds near the cells it serves and joins its clock's scan chain at the nearest hop.
spare_gate clear_n NAND2 {A u_core_cdc._0943_ B net715}
spare_gate clear INV {A @clear_n}
spare_gate flag_hold NOR2 {A @bus_error_n B @clear}
spare_gate ready_low INV {A net775}
spare_gate flag_next AO22 {A1 net989 A2 @ready_low B1 net989 B2 @flag_hold}
spare_flop bus_error {D @flag_next} bus_error_n hclk {
    {u_ahb_regs.hreadyout$_SDFF_PP1_} _08266_ u_core_cdc._0943_ net989
}
