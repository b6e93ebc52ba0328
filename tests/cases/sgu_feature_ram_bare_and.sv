// Feature SRAM wrapper that gates the macro clock with a bare AND, without the gate's latch.
module sgu_feature_ram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clk;

  assign macro_clk = clk & chip_enable;

  fakeram7_256x32 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(chip_enable)
  );

endmodule
