// Stand-in block that answers every bus read with the product's ID and never takes a fill beat.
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

  assign edge_ready = 1'b0;
  assign active_ready = 1'b0;
  assign fill_ready = 1'b0;
  assign psum_valid = 1'b0;
  assign psum_data = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign hrdata = 32'h5347_5503;
  assign scan_out = '0;

endmodule
