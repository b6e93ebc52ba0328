// Partial-sum RAM wrapper whose read and write clock gates open one cycle after their enables.
module sgu_psum_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_index,
  output logic [48:0] read_entry,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [48:0] write_entry
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_enable_late;
  logic        write_enable_late;
  logic        read_clk;
  logic        write_clk;

  always_ff @(posedge clk) begin
    read_enable_late <= read_enable;
    write_enable_late <= write_enable;
  end

  sgu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable_late),
    .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  sgu_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable_late),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_regfile (
    .rdata_out (read_word),
    .wdata_in  ({15'd0, write_entry}),
    .raddr_in  (read_index),
    .waddr_in  (write_index),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

  assign read_entry = read_word[48:0];

endmodule
