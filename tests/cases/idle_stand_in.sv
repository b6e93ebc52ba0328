// Stand-in block with the registers, fill and core reset that the idle cases see, and one fault chosen by define.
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

  localparam int FILL_BEATS = 320;
  localparam int CLEAR_CYCLES = 68;   // four to leave reset, then the 64-cycle clear

  assign edge_ready = 1'b0;
  assign active_ready = 1'b0;
  assign psum_valid = 1'b0;
  assign psum_data = '0;
  assign hresp = 1'b0;
  assign scan_out = '0;

  // REGISTERS
  logic        enable;
  logic [15:0] tile_base;
  logic [31:0] ctrl_writes;
  logic        data_phase;
  logic        data_phase_before;
  logic        write_phase;
  logic [11:0] address;
  logic [2:0]  tile_state;
  logic        core_in_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable <= 1'b0;
      tile_base <= '0;
      ctrl_writes <= '0;
      data_phase <= 1'b0;
      data_phase_before <= 1'b0;
      write_phase <= 1'b0;
      address <= '0;
    end else if (hreadyout) begin
      data_phase <= hsel && htrans[1] && hready;
      data_phase_before <= data_phase;
      write_phase <= hwrite;
      address <= haddr;
      if (data_phase && write_phase && address == 12'h004) begin
        enable <= hwdata[0];
        ctrl_writes <= ctrl_writes + 1;
      end
      if (data_phase && write_phase && address == 12'h00C) tile_base <= hwdata[15:0];
    end
  end

`ifdef IDLE_FAULT_BUS_WAIT
  // A slave that cannot take back-to-back transfers and waits in the second one for good.
  assign hreadyout = !(data_phase && data_phase_before);
`else
  assign hreadyout = 1'b1;
`endif

  always_comb begin
    case (address)
      12'h000: hrdata = 32'h5347_5503;
      12'h004: hrdata = {31'd0, enable};
      12'h008: hrdata = {28'd0, core_in_reset, tile_state};
      12'h00C: hrdata = {16'd0, tile_base};
      default: hrdata = '0;
    endcase
  end

  // CORE
  logic core_enable;
  int   reset_cycles;
  int   fill_count;

`ifdef IDLE_FAULT_RESET_CLEARS_ENABLE
  // The core takes ENABLE only from a CTRL write, so a core reset loses it.
  logic [31:0] ctrl_writes_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_enable <= 1'b0;
      ctrl_writes_seen <= ctrl_writes;
    end else if (ctrl_writes_seen != ctrl_writes) begin
      core_enable <= enable;
      ctrl_writes_seen <= ctrl_writes;
    end
  end
`else
  assign core_enable = enable;
`endif

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_cycles <= 0;
      fill_count <= 0;
      tile_state <= 3'd0;
    end else begin
      if (reset_cycles < CLEAR_CYCLES) reset_cycles <= reset_cycles + 1;
      if (reset_cycles == CLEAR_CYCLES && tile_state == 3'd0) tile_state <= 3'd1;
      if (fill_valid && fill_ready) begin
        fill_count <= fill_count + 1;
        if (fill_count == FILL_BEATS - 1) tile_state <= 3'd2;
      end
    end
  end

  assign core_in_reset = reset_cycles < 4;

`ifdef IDLE_FAULT_FILL_WITHOUT_ENABLE
  assign fill_ready = tile_state == 3'd1 && fill_count < FILL_BEATS;
`else
  assign fill_ready = tile_state == 3'd1 && core_enable && fill_count < FILL_BEATS;
`endif

endmodule
