// Range properties of the pointers, bank numbers and word indices that select array rows.

// Reset is asserted in the first cycle and the properties hold from the second cycle on. The
// inputs are otherwise free. MARGIN lowers every bound, so that a run with MARGIN 1 must fail.
module sgu_range_reset (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);

  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      reset_first: assume (!rst_n);
    end
  end

endmodule

// QUEUE POINTERS
module sgu_fifo_ranges #(
  parameter int DEPTH = 2,
  parameter int POINTER_WIDTH = 1,
  parameter int MARGIN = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [POINTER_WIDTH-1:0] read_pointer,
  input  logic [POINTER_WIDTH-1:0] write_pointer
);

  logic checking;

  sgu_range_reset u_reset (.clk(clk), .rst_n(rst_n), .checking(checking));

  always_comb begin
    if (checking) begin
      read_pointer_below_depth: assert (32'(read_pointer) < DEPTH - MARGIN);
      write_pointer_below_depth: assert (32'(write_pointer) < DEPTH - MARGIN);
    end
  end

endmodule

// EVICTION COLLECTOR POINTER
module sgu_evict_ranges #(
  parameter int PSUM_BANKS = 6,
  parameter int BANK_NUMBER_WIDTH = 3,
  parameter int MARGIN = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [BANK_NUMBER_WIDTH-1:0] pointer
);

  logic checking;

  sgu_range_reset u_reset (.clk(clk), .rst_n(rst_n), .checking(checking));

  always_comb begin
    if (checking) begin
      pointer_below_banks: assert (32'(pointer) < PSUM_BANKS - MARGIN);
    end
  end

endmodule

// PARTIAL-SUM CROSSBAR PICK POINTERS
// The pointers sit in generate blocks of the crossbar, so they are reached by name from the
// bound instance.
module sgu_psum_xbar_ranges #(
  parameter int LANES = 6,
  parameter int PSUM_BANKS = 6,
  parameter int MARGIN = 0
) (
  input  logic clk,
  input  logic rst_n
);

  logic checking;

  sgu_range_reset u_reset (.clk(clk), .rst_n(rst_n), .checking(checking));

  for (genvar b = 0; b < PSUM_BANKS; b++) begin : g_bank
    always_comb begin
      if (checking) begin
        pick_pointer_below_lanes: assert (32'(sgu_psum_xbar.g_pick[b].pointer) < LANES - MARGIN);
      end
    end
  end

endmodule

// PARTIAL-SUM BANK OF EACH DISPATCHED LANE
module sgu_dispatch_ranges #(
  parameter int LANES = 6,
  parameter int PSUM_BANKS = 6,
  parameter int MARGIN = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               out_valid,
  input  logic [3*LANES-1:0] out_psum_bank
);

  logic checking;

  sgu_range_reset u_reset (.clk(clk), .rst_n(rst_n), .checking(checking));

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      if (checking && out_valid) begin
        psum_bank_below_banks: assert (32'(out_psum_bank[3*l +: 3]) < PSUM_BANKS - MARGIN);
      end
    end
  end

endmodule

// REGISTER WORD INDEX
module sgu_ahb_regs_ranges #(
  parameter int INDEX_LAST = 12,
  parameter int MARGIN = 0
) (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       access_valid,
  input  logic [3:0] access_index
);

  logic checking;

  sgu_range_reset u_reset (.clk(hclk), .rst_n(hresetn), .checking(checking));

  always_comb begin
    if (checking && access_valid) begin
      access_index_mapped: assert (32'(access_index) <= INDEX_LAST - MARGIN);
    end
  end

endmodule
