# BUS RESET INTO CLK_CORE
# hresetn is registered in hclk beside the synchronizer, so that the crossing into clk_core starts
# at a register and keeps the 1.0 ns bound of every crossing. Its own buffer keeps every load of the
# port a buffer. Each stage passes QN through an inverter, as synthesis builds sgu_sync.
spare_gate bus_reset_in BUF {A port:hresetn}
spare_synchronizer clk_core {near u_core_cdc.core_enable} {
    bus_reset_stage0_n {D @bus_reset_held}
    bus_reset_stage1_n {D @bus_reset_stage0}
}
spare_flop bus_reset_held_n hclk {near @bus_reset_stage0_n} {D @bus_reset_in}
spare_gate bus_reset_held INV {A @bus_reset_held_n}
spare_gate bus_reset_stage0 INV {A @bus_reset_stage0_n}
spare_gate bus_reset_synced INV {A @bus_reset_stage1_n}

# CORE ENABLE
# The next state is held at 0 while the synchronized bus reset is low.
spare_gate enable_next AO22 {A1 d:u_core_cdc.core_enable A2 @bus_reset_synced}
move_load d:u_core_cdc.core_enable @enable_next

# RELEASE CODE 0x04
# An ID read (access_index 0, access_valid set, access_write clear) clears bits 1:0 and sets
# bit 2 of the read data. Bit 1 is cleared at the gate before its output buffer, since the
# buffer's input net has wires on the held layers.
spare_gate index_low_n NAND2 {A qn:u_ahb_regs.access_index[0] B qn:u_ahb_regs.access_index[1]}
spare_gate index_high_n NAND2 {A qn:u_ahb_regs.access_index[2] B qn:u_ahb_regs.access_index[3]}
spare_gate index_id NOR2 {A @index_low_n B @index_high_n}
spare_gate write_phase INV {A qn:u_ahb_regs.access_write}
spare_gate read_phase NOR2 {A qn:u_ahb_regs.access_valid B @write_phase}
spare_gate id_read_n NAND2 {A @index_id B @read_phase}
spare_gate id_read INV {A @id_read_n}
spare_gate read_bit0 AO22 {A1 outbuf:hrdata[0] A2 @id_read_n}
spare_gate read_bit1_clear AO22 {A1 b:driver(outbuf:hrdata[1]) A2 b:driver(outbuf:hrdata[1]) B1 @id_read B2 @id_read}
spare_gate read_bit2 AO22 {A1 outbuf:hrdata[2] A2 outbuf:hrdata[2] B1 @id_read B2 @id_read}
move_load outbuf:hrdata[0] @read_bit0
move_load b:driver(outbuf:hrdata[1]) @read_bit1_clear clearing
move_load outbuf:hrdata[2] @read_bit2
