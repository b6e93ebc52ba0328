// Block ports around a feature SRAM whose clock gate takes its enable from a flop without reset.
module sgu (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         edge_valid,
  output logic         edge_ready,
  input  logic [319:0] edge_data,
  input  logic         active_valid,
  output logic         active_ready,
  input  logic [255:0] active_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  output logic         psum_valid,
  input  logic         psum_ready,
  output logic [191:0] psum_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic read_pending;
  logic enable_latched;
  logic macro_clock;
  logic [31:0] read_data;

  always_ff @(posedge clk_core) begin
    read_pending <= read_pending && psum_ready;
  end

  always_latch begin
    if (!clk_core) begin
      enable_latched = read_pending;
    end
  end

  assign macro_clock = clk_core & enable_latched;

  fakeram7_256x32 u_macro (
    .rd_out(read_data),
    .addr_in(8'd0),
    .we_in(1'b0),
    .wd_in(32'd0),
    .clk(macro_clock),
    .ce_in(read_pending)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      edge_ready <= 1'b0;
      active_ready <= 1'b0;
      fill_ready <= 1'b0;
      psum_valid <= 1'b0;
    end else begin
      edge_ready <= 1'b1;
      active_ready <= 1'b1;
      fill_ready <= 1'b1;
      psum_valid <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  assign psum_data = '0;
  assign hrdata = '0;
  assign scan_out = '0;

endmodule
