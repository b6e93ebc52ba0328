// Holds every control output of the block to known values once both resets have acted.
module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 556;     // 900 MHz
  localparam int BUS_HALF = 1667;     // 300 MHz
  localparam int RESET_CYCLES = 16;   // hclk cycles with both resets low
  localparam int SETTLE_CYCLES = 4;   // core cycles before the reset has reached every flop
  localparam int RUN_CYCLES = 2000;   // core cycles checked after release
  localparam int ALONE_CYCLES = 400;  // core cycles checked after each reset alone

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        checking = 1'b0;
  int          failures = 0;
  int          samples = 0;
  int          gate_probes = 0;
  int          gate_failures = 0;
  int          gate_samples = 0;
  logic        flops_checking = 1'b0;
  int          flop_probes = 0;
  int          flop_failures = 0;
  int          flop_samples = 0;

  logic        edge_ready;
  logic        active_ready;
  logic        fill_ready;
  logic        psum_valid;
  logic        hreadyout;
  logic        hresp;
  logic [16:0] scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(BUS_HALF) hclk = ~hclk;

  // Idle bus and streams: every input known, no transfer offered.
  sgu dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .edge_valid   (1'b0),
    .edge_ready   (edge_ready),
    .edge_data    ('0),
    .active_valid (1'b0),
    .active_ready (active_ready),
    .active_data  ('0),
    .fill_valid   (1'b0),
    .fill_ready   (fill_ready),
    .fill_data    ('0),
    .psum_valid   (psum_valid),
    .psum_ready   (1'b1),
    .psum_data    (),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (1'b0),
    .haddr        ('0),
    .htrans       ('0),
    .hwrite       (1'b0),
    .hsize        (3'b010),
    .hwdata       ('0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // CHECKS ON EVERY FALLING EDGE
  task automatic check(input string clock);
    logic [5:0] control;
    control = {edge_ready, active_ready, fill_ready, psum_valid, hreadyout, hresp};
    samples += checking;
    if (checking && $isunknown(control)) begin
      if (failures < 10) begin
        $display("%t %s: edge_ready %b active_ready %b fill_ready %b psum_valid %b hreadyout %b hresp %b",
                 $time, clock, edge_ready, active_ready, fill_ready, psum_valid, hreadyout, hresp);
      end
      failures++;
    end
  endtask

  always @(negedge clk_core) check("clk_core");
  always @(negedge hclk) check("hclk");

  // SRAM CLOCK GATES
  // Each macro's enables are its clock gates' enables; its clock pins while
  // clk_core is high show each gate's latched enable.
  bind fakeram7_256x32 reset_x_gate_probe u_reset_x_probe (.macro_clocks({clk, clk}), .enables({ce_in, ce_in}));
  bind fakeregfile_64x64 reset_x_gate_probe u_reset_x_probe (.macro_clocks({rclk, wclk}), .enables({ren_in, wen_in}));

  // FLOPS WITHOUT RESET
  // Flops added with no reset pin, named in a generated module, must be
  // known from the first release on and through each reset alone.
`ifdef RESET_X_FLOPS
  reset_x_flops u_reset_x_flops ();
`endif

  initial begin
    // RESET
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    @(posedge hclk);
    @(negedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge hclk);

    // RELEASE, core first
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    flops_checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);

    // BUS RESET ALONE, then CORE RESET ALONE
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (ALONE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (ALONE_CYCLES) @(posedge clk_core);

    if (failures != 0) begin
      $error("RESET X FAIL: %0d of %0d samples with an unknown control output", failures, samples);
    end else if (gate_probes == 0) begin
      $error("RESET X FAIL: no SRAM macro, so no SRAM clock gate was checked");
    end else if (gate_failures != 0) begin
      $error("RESET X FAIL: %0d of %0d samples with an unknown SRAM gate enable or gated clock", gate_failures, gate_samples);
    end else if (flop_failures != 0) begin
      $error("RESET X FAIL: %0d of %0d samples of %0d named flops unknown", flop_failures, flop_samples, flop_probes);
    end else begin
      $display("RESET X PASS: %0d samples known, %0d of the clock gate enables and gated clocks of %0d SRAMs, and %0d of %0d named flops, from reset through %0d core cycles after release, then each reset alone",
               samples, gate_samples, gate_probes, flop_samples, flop_probes, RUN_CYCLES);
    end
    $finish;
  end

endmodule

// Samples the enables and gated clock pins of one SRAM macro for reset_x_tb.
module reset_x_gate_probe (
  input logic [1:0] macro_clocks,
  input logic [1:0] enables
);

  initial reset_x_tb.gate_probes++;

  always @(negedge reset_x_tb.clk_core) begin
    reset_x_tb.gate_samples += reset_x_tb.checking;
    if (reset_x_tb.checking && $isunknown(enables)) begin
      if (reset_x_tb.gate_failures < 10) begin
        $display("%t %m: enables %b", $time, enables);
      end
      reset_x_tb.gate_failures++;
    end
  end

  always @(posedge reset_x_tb.clk_core) begin
    #1;
    if (reset_x_tb.checking && $isunknown(macro_clocks)) begin
      if (reset_x_tb.gate_failures < 10) begin
        $display("%t %m: gated clocks %b", $time, macro_clocks);
      end
      reset_x_tb.gate_failures++;
    end
  end

endmodule

// Samples one flop's output for reset_x_tb.
module reset_x_flop_probe (
  input logic q
);

  initial reset_x_tb.flop_probes++;

  always @(negedge reset_x_tb.clk_core) begin
    reset_x_tb.flop_samples += reset_x_tb.flops_checking;
    if (reset_x_tb.flops_checking && $isunknown(q)) begin
      if (reset_x_tb.flop_failures < 10) begin
        $display("%t %m: flop output %b", $time, q);
      end
      reset_x_tb.flop_failures++;
    end
  end

endmodule
