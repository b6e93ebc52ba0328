// Brings the netlist into one idle state and dumps every pin over an idle window with both clocks running.
module idle_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TILE_BASE = 12'h00C;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int STATE_CLEAR = 0;
  localparam int STATE_LOAD = 1;
  localparam int STATE_RUN = 2;
  localparam int SCAN_CYCLES = 5000;        // core cycles, also 1,500 hclk cycles: the longest legal chain

  int core_period;                          // ps, +core_period_ps
  int bus_period;                           // ps, +bus_period_ps
  int idle_cycles = 600;                    // clk_core cycles in the window, +idle_cycles
  string dump_file = "idle.vcd";            // +vcd
  string idle_case = "loaded";              // +idle_case: loaded, disabled, polling or core_reset
  int failures = 0;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         fill_valid = 1'b0;
  logic [127:0] fill_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = TRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;

  logic         edge_ready;
  logic         active_ready;
  logic         fill_ready;
  logic         psum_valid;
  logic [191:0] psum_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [16:0]  scan_out;

  // No edge or active traffic, and the output stream always ready.
  sgu dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .edge_valid   (1'b0),
    .edge_ready   (edge_ready),
    .edge_data    ('0),
    .active_valid (1'b0),
    .active_ready (active_ready),
    .active_data  ('0),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .psum_valid   (psum_valid),
    .psum_ready   (1'b1),
    .psum_data    (psum_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (SIZE_WORD),
    .hwdata       (hwdata),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // Both periods come from the grade's constraints, and a run without them stops.
  initial begin
    if (!$value$plusargs("core_period_ps=%d", core_period) || !$value$plusargs("bus_period_ps=%d", bus_period)
        || core_period < 100 || bus_period < 100) begin
      $fatal(1, "IDLE FAIL: +core_period_ps and +bus_period_ps must give both periods in ps");
    end
    fork
      forever begin
        #(core_period / 2) clk_core = 1'b1;
        #(core_period - core_period / 2) clk_core = 1'b0;
      end
      forever begin
        #(bus_period / 2) hclk = 1'b1;
        #(bus_period - bus_period / 2) hclk = 1'b0;
      end
    join
  end

  function automatic void fail(string what);
    $error("IDLE FAIL: %s", what);
    failures++;
  endfunction

  // AHB TRANSFERS
  // Inputs change on falling hclk edges. A transfer with a wait state fails the test.
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = data;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("%s of %03h: hreadyout %b hresp %b", write ? "write" : "read", address, hreadyout, hresp));
    end
    read_data = hrdata;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_transfer(1'b1, address, data, ignored);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_transfer(1'b0, address, '0, data);
  endtask

  // FILL
  // One tile: 64 beats a feature bank, each beat random, offered back to back.
  task automatic fill_tile(input int beats);
    int accepted = 0;
    int waited = 0;
    @(negedge clk_core);
    fill_data = {$urandom, $urandom, $urandom, $urandom};
    fill_valid = 1'b1;
    while (accepted < beats && waited < 20 * beats) begin
      logic taken;
      taken = fill_ready === 1'b1;
      @(negedge clk_core);
      waited++;
      if (taken) begin
        accepted++;
        fill_data = {$urandom, $urandom, $urandom, $urandom};
      end
      if (accepted == beats) fill_valid = 1'b0;
    end
    fill_valid = 1'b0;
    if (accepted != beats) fail($sformatf("%0d of %0d fill beats accepted in %0d cycles", accepted, beats, waited));
    if (fill_ready !== 1'b0) fail($sformatf("fill_ready %b after the last fill beat", fill_ready));
    $display("fill: %0d beats in %0d cycles", accepted, waited);
  endtask

  // IDLE CHECKS
  // After a core reset with ENABLE still set the block waits for the restarted pass, so
  // fill_ready stays high through the window. In every other case it stays low.
  logic watching = 1'b0;
  logic fill_ready_idle = 1'b0;

  always @(negedge clk_core) begin
    if (watching && (fill_ready !== fill_ready_idle || psum_valid !== 1'b0 || $isunknown({edge_ready, active_ready, hreadyout, hresp}))) begin
      fail($sformatf("idle at %0t: fill_ready %b psum_valid %b edge_ready %b active_ready %b hreadyout %b hresp %b",
                     $time, fill_ready, psum_valid, edge_ready, active_ready, hreadyout, hresp));
    end
  end

  // STATUS POLLING
  // Word reads of STATUS back to back, an address phase in every hclk cycle while polling is
  // set. Each data phase must complete with no wait state and read the expected value.
  logic polling = 1'b0;
  logic poll_done = 1'b0;
  int polled_reads = 0;
  int poll_faults = 0;

  task automatic poll_status(input logic [31:0] expected);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = ADDR_STATUS;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1 && hresp === 1'b0 && hrdata === expected) begin
        if (watching) polled_reads++;
      end else begin
        if (poll_faults == 0) begin
          fail($sformatf("STATUS poll at %0t: hreadyout %b hresp %b hrdata %08h, %08h expected", $time, hreadyout, hresp, hrdata, expected));
        end
        poll_faults++;
      end
      if (!polling) break;
    end
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    poll_done = 1'b1;
  endtask

  // CORE RESET
  // The pin is low for four core cycles. The readies must be low from the third edge after
  // it falls until the clear of the partial-sum banks is done, and ENABLE, still set in the
  // registers, must then raise fill_ready without a register write.
  task automatic pulse_core_reset();
    int cycles;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (3) @(negedge clk_core);
    if ({edge_ready, active_ready, fill_ready, psum_valid} !== 4'b0) begin
      fail($sformatf("3 core edges into the core reset: edge_ready %b active_ready %b fill_ready %b psum_valid %b",
                     edge_ready, active_ready, fill_ready, psum_valid));
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (cycles = 1; cycles <= 64; cycles++) begin
      @(negedge clk_core);
      if ({edge_ready, active_ready, fill_ready, psum_valid} !== 4'b0) begin
        fail($sformatf("%0d core edges after the core reset, within the clear: edge_ready %b active_ready %b fill_ready %b psum_valid %b",
                       cycles, edge_ready, active_ready, fill_ready, psum_valid));
        break;
      end
    end

    // The core leaves reset at the fourth edge and clears for 64 cycles, and the copy of CTRL
    // arrives within 16 cycles of each clock.
    cycles = 0;
    while (fill_ready !== 1'b1 && cycles < 32 + 16 * (bus_period / core_period + 1)) begin
      @(negedge clk_core);
      cycles++;
    end
    if (fill_ready !== 1'b1) begin
      fail($sformatf("fill_ready still low %0d core cycles after the core reset, with ENABLE set", 64 + cycles));
    end else begin
      $display("core reset: fill_ready high %0d core cycles after the pin rose", 64 + cycles);
    end
  endtask

  initial begin
    logic [31:0] data;
    int polls;
    int banks;
    int reads_expected;
    longint start;
    longint stop;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("vcd=%s", dump_file));
    void'($value$plusargs("idle_case=%s", idle_case));
    if (!(idle_case inside {"loaded", "disabled", "polling", "core_reset"})) begin
      $fatal(1, "IDLE FAIL: unknown case %s, one of loaded, disabled, polling and core_reset expected", idle_case);
    end
    $display("IDLE CASE %s", idle_case);

    // SCAN LOAD
    // Registers without reset would stay unknown in a four-state run and hide the activity
    // behind them, so every chain first shifts in random bits, as a random power-up state.
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) begin
      @(negedge clk_core);
      scan_in = 17'($urandom);
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge hclk);
    test_mode = 1'b0;

    // RESET
    // The bus reset is released on an hclk edge, the core reset between core edges.
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    data = 32'h8;
    polls = 0;
    while (data[3] !== 1'b0 && polls < 100) begin
      bus_read(ADDR_STATUS, data);
      polls++;
    end
    if (data[3] !== 1'b0) fail($sformatf("STATUS %08h: core still in reset", data));
    bus_read(ADDR_ID, data);
    if (data[31:16] !== 16'h5347) fail($sformatf("ID reads %08h", data));
    banks = int'(data[15:12]);

    // LOAD
    // With ENABLE never set the block takes no fill and holds no tile, so its state is CLEAR
    // or LOAD.
    if (idle_case == "disabled") begin
      repeat (24) @(negedge hclk);
      bus_read(ADDR_STATUS, data);
      if (!(data[2:0] inside {3'(STATE_CLEAR), 3'(STATE_LOAD)}) || data[6:3] !== 4'b0) begin
        fail($sformatf("STATUS %08h with ENABLE clear, CLEAR or LOAD expected", data));
      end
    end else begin
      bus_write(ADDR_TILE_BASE, 32'h0);
      bus_write(ADDR_CTRL, 32'h1);
      fill_tile(64 * banks);

      // The status copy lags by up to 16 hclk plus 16 core cycles.
      repeat (24) @(negedge hclk);
      bus_read(ADDR_STATUS, data);
      if (data[2:0] !== 3'(STATE_RUN) || data[6:3] !== 4'b0) fail($sformatf("STATUS %08h after the fill, RUN expected", data));
    end

    if (idle_case == "core_reset") begin
      pulse_core_reset();
      fill_ready_idle = 1'b1;
      repeat (24) @(negedge hclk);
      bus_read(ADDR_STATUS, data);
      if (data[2:0] !== 3'(STATE_LOAD) || data[6:3] !== 4'b0) fail($sformatf("STATUS %08h after the core reset, LOAD expected", data));
    end

    if (idle_case == "polling") begin
      polling = 1'b1;
      fork
        poll_status(32'(STATE_RUN));
      join_none
    end

    // IDLE WINDOW
    // Starts a quarter period after a rising edge, so that no core edge falls on either end.
    repeat (64) @(posedge clk_core);
    #(core_period / 4);
    watching = 1'b1;
    start = $time;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    #(longint'(idle_cycles) * core_period);
    watching = 1'b0;
    stop = $time;

    // Every hclk cycle of the window ends one read, less one for the cycle cut at each end.
    if (idle_case == "polling") begin
      polling = 1'b0;
      wait (poll_done);
      reads_expected = int'(longint'(idle_cycles) * core_period / bus_period) - 1;
      $display("STATUS polling: %0d reads in the window, %0d faults", polled_reads, poll_faults);
      if (polled_reads < reads_expected) fail($sformatf("%0d STATUS reads completed in the window, at least %0d expected", polled_reads, reads_expected));
    end
    $dumpflush;
    $display("IDLE WINDOW %0d %0d ps, %0d core cycles of %0d ps, hclk %0d ps", start, stop, idle_cycles, core_period, bus_period);
    if (failures != 0) begin
      $error("IDLE FAIL: %0d failures", failures);
    end else if (idle_case == "loaded") begin
      $display("IDLE PASS: one tile of %0d fill beats loaded, then %0d idle core cycles", 64 * banks, idle_cycles);
    end else begin
      $display("IDLE PASS: case %s, %0d idle core cycles", idle_case, idle_cycles);
    end
    $finish;
  end

endmodule
