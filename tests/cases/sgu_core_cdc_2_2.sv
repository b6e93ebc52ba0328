// Register copies between hclk and clk_core through repeating toggle handshakes.
module sgu_core_cdc (
  // BUS CLOCK SIDE
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         enable,
  input  logic [15:0]  tile_base,
  input  logic         write_counter_clear,
  input  logic         write_range_clear,
  input  logic         write_order_clear,
  output logic [2:0]   status_state,
  output logic         status_in_reset,
  output logic         status_range_error,
  output logic         status_order_error,
  output logic [287:0] counter_values,

  // CORE CLOCK SIDE
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  output logic         core_enable,
  output logic [15:0]  core_tile_base,
  output logic         core_counter_clear,
  output logic         core_range_clear,
  output logic         core_order_clear,
  input  logic [2:0]   core_state,
  input  logic         core_clearing,
  input  logic         core_range_error,
  input  logic         core_order_error,
  input  logic [287:0] core_counter_values
);

  // Control word: enable, tile base and three event requests.
  localparam int CONTROL_WIDTH = 20;

  // Status word: tile state, clearing, two flags and nine counters.
  localparam int STATUS_WIDTH = 294;

  // Reads as state CLEAR with the core in reset until the first snapshot arrives.
  localparam logic [STATUS_WIDTH-1:0] STATUS_RESET = STATUS_WIDTH'(8);

  // CONTROL LAUNCH (hclk)
  logic                     control_req_toggle;
  logic [CONTROL_WIDTH-1:0] control_held;
  logic                     control_ack_synced;
  logic [2:0]               event_pending;
  logic [2:0]               event_written;
  logic                     control_idle;

  assign event_written = {write_order_clear, write_range_clear, write_counter_clear};
  assign control_idle = control_ack_synced == control_req_toggle;

  // A write lands in the pending set, so it never waits for the handshake.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control_req_toggle <= 1'b0;
      control_held <= '0;
      event_pending <= 3'd0;
    end else if (control_idle) begin
      control_req_toggle <= ~control_req_toggle;
      control_held <= {event_pending | event_written, tile_base, enable};
      event_pending <= 3'd0;
    end else begin
      event_pending <= event_pending | event_written;
    end
  end

  // CONTROL CAPTURE (clk_core)
  logic control_req_synced;
  logic control_ack_toggle;
  logic control_capture;

  sgu_sync u_control_req_sync (
    .clk      (clk),
    .data_in  (control_req_toggle),
    .data_out (control_req_synced)
  );

  // The acknowledge follows the request with no reset, so a reset of the core alone never replays a request.
  always_ff @(posedge clk) begin
    control_ack_toggle <= control_req_synced;
  end

  assign control_capture = control_req_synced != control_ack_toggle;

  // BUS RESET (hclk to clk_core)
  // The bus reset crosses from a register, because hresetn's own input budget leaves no room
  // for the crossing's bound.
  logic bus_reset_n_held;
  logic bus_reset_n_synced;

  always_ff @(posedge hclk) begin
    bus_reset_n_held <= hresetn;
  end

  sgu_sync u_bus_reset_sync (
    .clk      (clk),
    .data_in  (bus_reset_n_held),
    .data_out (bus_reset_n_synced)
  );

  // Events apply once, in the cycle after their word is taken.
  // ENABLE is held at 0 while the bus reset is seen here, so the fill stops with the registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_enable <= 1'b0;
      core_tile_base <= 16'd0;
      core_counter_clear <= 1'b0;
      core_range_clear <= 1'b0;
      core_order_clear <= 1'b0;
    end else begin
      if (!bus_reset_n_synced) begin
        core_enable <= 1'b0;
      end else if (control_capture) begin
        core_enable <= control_held[0];
      end
      if (control_capture) begin
        core_tile_base <= control_held[16:1];
      end
      core_counter_clear <= control_capture && control_held[17];
      core_range_clear <= control_capture && control_held[18];
      core_order_clear <= control_capture && control_held[19];
    end
  end

  sgu_sync u_control_ack_sync (
    .clk      (hclk),
    .data_in  (control_ack_toggle),
    .data_out (control_ack_synced)
  );

  // STATUS LAUNCH (clk_core)
  logic                    status_req_toggle;
  logic [STATUS_WIDTH-1:0] status_held;
  logic                    status_ack_synced;
  logic                    status_idle;
  logic                    status_launch_clock;

  assign status_idle = status_ack_synced == status_req_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req_toggle <= 1'b0;
    end else if (status_idle) begin
      status_req_toggle <= ~status_req_toggle;
    end
  end

  // The snapshot clock runs only to reset it or to launch a new one.
  sgu_clock_gate u_status_launch_gate (
    .clk         (clk),
    .enable      (status_idle || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (status_launch_clock)
  );

  always_ff @(posedge status_launch_clock) begin
    if (!rst_n) begin
      status_held <= STATUS_RESET;
    end else begin
      status_held <= {core_counter_values, core_order_error, core_range_error, core_clearing, core_state};
    end
  end

  // STATUS CAPTURE (hclk)
  logic                    status_req_synced;
  logic                    status_ack_toggle;
  logic                    status_capture;
  logic                    core_rst_synced;
  logic                    status_clear;
  logic                    status_capture_clock;
  logic [STATUS_WIDTH-1:0] status_copy;

  sgu_sync u_status_req_sync (
    .clk      (hclk),
    .data_in  (status_req_toggle),
    .data_out (status_req_synced)
  );

  sgu_sync u_core_reset_sync (
    .clk      (hclk),
    .data_in  (rst_n),
    .data_out (core_rst_synced)
  );

  always_ff @(posedge hclk) begin
    status_ack_toggle <= status_req_synced;
  end

  assign status_capture = status_req_synced != status_ack_toggle;

  // The copy shows the core in reset for as long as the core reset is seen here.
  assign status_clear = !hresetn || !core_rst_synced;

  sgu_clock_gate u_status_capture_gate (
    .clk         (hclk),
    .enable      (status_capture || status_clear),
    .test_enable (test_enable),
    .gated_clk   (status_capture_clock)
  );

  always_ff @(posedge status_capture_clock) begin
    if (status_clear) begin
      status_copy <= STATUS_RESET;
    end else begin
      status_copy <= status_held;
    end
  end

  sgu_sync u_status_ack_sync (
    .clk      (clk),
    .data_in  (status_ack_toggle),
    .data_out (status_ack_synced)
  );

  // BUS VIEW
  assign status_state = status_copy[2:0];
  assign status_in_reset = status_copy[3];
  assign status_range_error = status_copy[4];
  assign status_order_error = status_copy[5];
  assign counter_values = status_copy[STATUS_WIDTH-1:6];

endmodule
