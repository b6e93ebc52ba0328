// Feature SRAM wrapper whose clock gate opens one cycle after chip_enable.
module sgu_feature_ram (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic enable_late;
  logic macro_clk;

  always_ff @(posedge clk) begin
    enable_late <= chip_enable;
  end

  sgu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable_late),
    .test_enable(1'b0),
    .gated_clk(macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(chip_enable)
  );

endmodule
