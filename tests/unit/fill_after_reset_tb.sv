`timescale 1ps / 1ps

module fill_after_reset_tb #(
  parameter int FEATURE_BANKS = 5,
  parameter int PSUM_BANKS = 5
);

  import sgu_tb_pkg::*;

  localparam int CORE_HALF_PERIOD = 556;
  localparam int BUS_HALF_PERIOD = 1667;
  localparam int BUS_DRIVE_DELAY = 100;
  localparam int PASSES = 7;
  localparam int PASS_TIMEOUT = 20000;   // clk_core cycles
  localparam int COPY_WAIT_HCLK = 30;    // above the 16 hclk plus 16 clk_core cycles of a copy

  // Base of each stimulus pass: TILE_BASE as written before the first pass
  // and kept through the core reset, then 0, written before hresetn so that
  // the bus reset leaves it as it was.
  localparam logic [15:0] PASS_BASE [PASSES] = '{16'h0C00, 16'h0C00, 16'h0C00, 16'h0C00, 16'h0000, 16'h0000, 16'h0000};

  // CLOCKS AND PINS
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(700);
    forever #(BUS_HALF_PERIOD) hclk = ~hclk;
  end

  logic         edge_valid = 1'b0;
  logic         edge_ready;
  logic [319:0] edge_data = '0;
  logic         active_valid = 1'b0;
  logic         active_ready;
  logic [255:0] active_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [127:0] fill_data = '0;
  logic         psum_valid;
  logic [191:0] psum_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = TRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = SIZE_WORD;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [16:0]  scan_out;

  sgu #(
    .FEATURE_BANKS (FEATURE_BANKS),
    .PSUM_BANKS    (PSUM_BANKS)
  ) dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .edge_valid   (edge_valid),
    .edge_ready   (edge_ready),
    .edge_data    (edge_data),
    .active_valid (active_valid),
    .active_ready (active_ready),
    .active_data  (active_data),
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
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out)
  );

  // RESULT
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0t ps: %s", $time, message);
  endfunction

  // CYCLE COUNT
  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // STIMULUS FILES
  // Each pass folder holds the reference model's beat files and its sums.
  // Beats of all passes are kept end to end, each stream with the first
  // beat and the beat count of every pass.
  string pass_folder = "";
  logic [319:0] beat_store [$];
  int edge_first [PASSES];
  int edge_count [PASSES];
  int active_first [PASSES];
  int active_count [PASSES];
  int fill_first [PASSES];
  int fill_count [PASSES];

  function automatic int read_beats(string path);
    int file;
    int count;
    string line;
    logic [319:0] beat;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", beat) != 1) begin
        fail($sformatf("%s: unreadable line %s", path, line));
        continue;
      end
      beat_store.push_back(beat);
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // EXPECTED SUMS
  // Keys of pass p are held as p * 65536 + key.
  real expected_sum [int];
  int  expected_count [int];

  function automatic void read_sums(int pass, string path, bit patch);
    int file;
    string line;
    int key;
    logic [31:0] sum;
    logic [31:0] bound;
    int exact;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%h %h %h %d %d", key, sum, bound, exact, count) != 5) begin
        fail($sformatf("%s: unreadable line %s", path, line));
        continue;
      end
      if (exact != 1) fail($sformatf("%s: key %04h is not exact in every order", path, key));
      expected_sum[pass * 65536 + key] = fp32_real(sum);
      expected_count[pass * 65536 + key] = count;
      if (patch) $display("pass %0d: key %04h expected as %08h from %s", pass, key, sum, path);
    end
    $fclose(file);
  endfunction

  function automatic void read_settings(int pass, string path);
    int file;
    string line;
    string name;
    int value;
    bit base_seen;
    base_seen = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s %d", name, value) != 2) continue;
      if (name == "feature_banks" && value != FEATURE_BANKS) fail($sformatf("%s: %0d feature banks, the unit has %0d", path, value, FEATURE_BANKS));
      if (name == "psum_banks" && value != PSUM_BANKS) fail($sformatf("%s: %0d partial-sum banks, the unit has %0d", path, value, PSUM_BANKS));
      if (name == "tile_base") begin
        base_seen = 1'b1;
        if (value != int'(PASS_BASE[pass])) fail($sformatf("%s: tile base %04h, the pass runs with %04h", path, value, PASS_BASE[pass]));
      end
    end
    if (!base_seen) fail($sformatf("%s: no tile_base line", path));
    $fclose(file);
  endfunction

  // STREAM SENDERS
  // Each stream sends its queue in order and holds valid until the beat is
  // taken.
  logic [319:0] edge_queue [$];
  logic [319:0] active_queue [$];
  logic [319:0] fill_queue [$];
  int fill_first_cycle = -1;

  always @(posedge clk_core) begin
    if (edge_valid && edge_ready) void'(edge_queue.pop_front());
    edge_valid <= edge_queue.size() != 0;
    edge_data <= (edge_queue.size() != 0) ? edge_queue[0] : '0;
  end

  always @(posedge clk_core) begin
    if (active_valid && active_ready) void'(active_queue.pop_front());
    active_valid <= active_queue.size() != 0;
    active_data <= (active_queue.size() != 0) ? active_queue[0][255:0] : '0;
  end

  always @(posedge clk_core) begin
    if (fill_valid && fill_ready) begin
      void'(fill_queue.pop_front());
      if (fill_first_cycle < 0) fill_first_cycle = cycle;
    end
    fill_valid <= fill_queue.size() != 0;
    fill_data <= (fill_queue.size() != 0) ? fill_queue[0][127:0] : '0;
  end

  // Queues change only between edges, so no sender sees half a change.
  task automatic queue_pass(int pass);
    @(negedge clk_core);
    for (int i = 0; i < edge_count[pass]; i++) edge_queue.push_back(beat_store[edge_first[pass] + i]);
    for (int i = 0; i < active_count[pass]; i++) active_queue.push_back(beat_store[active_first[pass] + i]);
    for (int i = 0; i < fill_count[pass]; i++) fill_queue.push_back(beat_store[fill_first[pass] + i]);
  endtask

  task automatic flush_streams();
    @(negedge clk_core);
    edge_queue.delete();
    active_queue.delete();
    fill_queue.delete();
  endtask

  // RESET WINDOW
  // The readies are low from the third clk_core edge after rst_core_n falls.
  // The core leaves reset at the fourth edge after it rises and clears its
  // entries for 64 cycles before any ready rises, so no beat may be taken
  // up to the 68th edge.
  localparam int QUIET_EDGES = 4 + 64;

  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit checking_reset = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) core_high_edges++;
    end
    if (checking_reset && ((!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_high_edges <= QUIET_EDGES))) begin
      if ((fill_valid && fill_ready) || (edge_valid && edge_ready) || (active_valid && active_ready))
        fail($sformatf("a beat taken at edge %0d after rst_core_n %s: fill %b%b edge %b%b active %b%b", rst_core_n ? core_high_edges : core_low_edges,
          rst_core_n ? "rose" : "fell", fill_valid, fill_ready, edge_valid, edge_ready, active_valid, active_ready));
      if (psum_valid && (!rst_core_n || core_high_edges <= 4))
        fail("psum_valid high in core reset");
    end
  end

  // OUTPUT MONITOR
  // Passes are checked in the order they were queued. A pass cut off by a
  // core reset is not checked, so its beats are dropped.
  int check_queue [$];
  bit discard = 1'b0;
  real observed_sum [int];
  int  observed_pairs [int];
  int  passes_checked = 0;

  function automatic void compare_pass(int pass);
    int keys;
    int wrong;
    keys = 0;
    wrong = 0;
    foreach (expected_sum[index]) begin
      if (index / 65536 != pass) continue;
      keys++;
      if (!observed_sum.exists(index % 65536)) begin
        wrong++;
        fail($sformatf("pass %0d key %04h: no pair seen, %0d products expected", pass, index % 65536, expected_count[index]));
      end else if (observed_sum[index % 65536] != expected_sum[index]) begin
        wrong++;
        fail($sformatf("pass %0d key %04h: sum %g in %0d pairs, expected %g", pass, index % 65536,
          observed_sum[index % 65536], observed_pairs[index % 65536], expected_sum[index]));
      end
    end
    foreach (observed_sum[key]) begin
      if (!expected_sum.exists(pass * 65536 + key)) begin
        wrong++;
        fail($sformatf("pass %0d key %04h: %0d pairs seen, none expected", pass, key, observed_pairs[key]));
      end
    end
    $display("pass %0d: %0d keys compared, %0d wrong", pass, keys, wrong);
    observed_sum.delete();
    observed_pairs.delete();
    passes_checked++;
  endfunction

  always @(posedge clk_core) begin
    if (psum_valid === 1'b1 && !discard) begin
      int present;
      present = 0;
      for (int j = 0; j < PAIRS; j++) begin
        logic [15:0] key;
        logic [31:0] sum;
        key = psum_data[48*j +: 16];
        sum = psum_data[48*j+16 +: 32];
        if (key == RESERVED_VERTEX) continue;
        present++;
        if (!observed_sum.exists(int'(key))) begin
          observed_sum[int'(key)] = 0.0;
          observed_pairs[int'(key)] = 0;
        end
        observed_sum[int'(key)] += fp32_real(sum);
        observed_pairs[int'(key)]++;
      end
      if (present == 0) begin
        if (check_queue.size() == 0) fail("end marker with no pass outstanding");
        else compare_pass(check_queue.pop_front());
      end
    end
  end

  // WAITS
  task automatic wait_checked(int target, string what);
    int waited;
    waited = 0;
    while (passes_checked < target && waited < PASS_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (passes_checked < target) fail($sformatf("%s: no end marker after %0d cycles", what, PASS_TIMEOUT));
  endtask

  task automatic wait_edges_left(int beats);
    int waited;
    waited = 0;
    while (edge_queue.size() > beats && waited < PASS_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (edge_queue.size() > beats) fail($sformatf("%0d edge beats still waiting after %0d cycles", edge_queue.size(), PASS_TIMEOUT));
  endtask

  task automatic wait_first_fill(string what, int from_cycle);
    int waited;
    waited = 0;
    while (fill_first_cycle < 0 && waited < PASS_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (fill_first_cycle < 0) fail($sformatf("%s: no fill beat taken", what));
    else $display("%s: first fill beat taken at clk_core edge %0d after the release", what, fill_first_cycle - from_cycle + 1);
  endtask

  // AHB MASTER
  // Bus signals change a little after the hclk edge, and the response is
  // sampled at the falling edge of the data phase.
  task automatic hclk_step();
    @(posedge hclk);
    #(BUS_DRIVE_DELAY);
  endtask

  task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data, input bit aligned);
    if (!aligned) hclk_step();
    hsel = 1'b1;
    haddr = address;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize = SIZE_WORD;
    hclk_step();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : 32'h0;
    @(negedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("AHB %s %03h: hreadyout %b hresp %b, expected OKAY", write ? "write" : "read", address, hreadyout, hresp));
    read_data = hrdata;
    hclk_step();
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bus_transfer(1'b1, address, data, unused, 1'b0);
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    bus_transfer(1'b0, address, 32'h0, data, 1'b0);
  endtask

  // Releases hresetn on an hclk edge and writes ENABLE in the first address
  // phase after it.
  int bus_released_cycle = 0;

  task automatic bus_release_with_enable();
    logic [31:0] unused;
    hclk_step();
    hresetn = 1'b1;
    bus_released_cycle = cycle;
    bus_transfer(1'b1, ADDR_CTRL, CTRL_ENABLE, unused, 1'b1);
  endtask

  task automatic bus_reset_assert();
    hclk_step();
    hresetn = 1'b0;
  endtask

  // Pulls rst_core_n low between clock edges.
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(370);
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk_core);
    #(230);
    rst_core_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int polls;
    int released;
    bit patched;
    string patch;

    // STIMULUS
    if (!$value$plusargs("passes=%s", pass_folder)) begin
      fail("no +passes=FOLDER given");
      $fatal(1, "fill after reset: no stimulus");
    end
    for (int p = 0; p < PASSES; p++) begin
      string folder;
      folder = $sformatf("%s/pass_%0d", pass_folder, p);
      edge_first[p] = beat_store.size();
      edge_count[p] = read_beats({folder, "/edges.hex"});
      active_first[p] = beat_store.size();
      active_count[p] = read_beats({folder, "/active.hex"});
      fill_first[p] = beat_store.size();
      fill_count[p] = read_beats({folder, "/fill.hex"});
      read_sums(p, {folder, "/sums.txt"}, 1'b0);
      read_settings(p, {folder, "/pass.txt"});
      if (fill_count[p] != 64 * FEATURE_BANKS)
        fail($sformatf("%s: %0d fill beats, one tile needs %0d", folder, fill_count[p], 64 * FEATURE_BANKS));
    end
    patched = $value$plusargs("sums_patch=%s", patch);
    if (patched) for (int p = 0; p < PASSES; p++) read_sums(p, patch, 1'b1);
    if (error_count != 0) $fatal(1, "fill after reset: stimulus unreadable");

    // STARTUP
    repeat (6) @(posedge hclk);
    hclk_step();
    hresetn = 1'b1;
    #(3710);
    rst_core_n = 1'b1;
    polls = 0;
    value = STATUS_CORE_RESET;
    while (value[3] !== 1'b0 && polls < 100) begin
      bus_read(ADDR_STATUS, value);
      polls++;
    end
    if (value[3] !== 1'b0) fail($sformatf("STATUS still shows the core in reset (%08h)", value));
    bus_read(ADDR_ID, value);
    if (int'(value[15:12]) != FEATURE_BANKS || int'(value[11:8]) != PSUM_BANKS)
      fail($sformatf("ID reads %08h for %0d feature and %0d partial-sum banks", value, FEATURE_BANKS, PSUM_BANKS));
    checking_reset = 1'b1;

    // FIRST PASS
    bus_write(ADDR_TILE_BASE, {16'h0, PASS_BASE[0]});
    bus_write(ADDR_CTRL, CTRL_ENABLE);
    repeat (COPY_WAIT_HCLK) @(posedge hclk);
    check_queue.push_back(0);
    queue_pass(0);
    wait_checked(1, "pass 0");

    // CORE RESET ALONE
    // Pass 1 is cut off in RUN. Pass 2 waits at the pins through the reset,
    // and its first fill beat goes in the first cycle that fill_ready is high.
    discard = 1'b1;
    queue_pass(1);
    wait_edges_left(edge_count[1] / 2);
    core_reset_assert();
    repeat (4) @(posedge clk_core);
    flush_streams();
    discard = 1'b0;
    fill_first_cycle = -1;
    check_queue.push_back(2);
    queue_pass(2);
    repeat (20) @(posedge clk_core);
    core_reset_release();
    released = cycle;
    wait_first_fill("rst_core_n alone", released);
    wait_checked(2, "pass 2 after rst_core_n");

    // BUS RESET ALONE
    // The next base, 0, is written in RUN of pass 3, which keeps the base it
    // took with its first fill beat. hresetn falls in the same RUN and stays
    // low until pass 3 has read its features. The core may still hold the
    // ENABLE of before the reset, so pass 4 is offered only from the first
    // clk_core edge after hresetn rises, when ENABLE is written again.
    check_queue.push_back(3);
    queue_pass(3);
    wait_edges_left(edge_count[3] * 3 / 4);
    bus_write(ADDR_TILE_BASE, {16'h0, PASS_BASE[4]});
    repeat (COPY_WAIT_HCLK) @(posedge hclk);
    bus_reset_assert();
    wait_edges_left(0);
    repeat (COPY_WAIT_HCLK) @(posedge hclk);
    fill_first_cycle = -1;
    check_queue.push_back(4);
    fork
      bus_release_with_enable();
      begin
        @(posedge hresetn);
        queue_pass(4);
      end
    join
    wait_first_fill("hresetn alone", bus_released_cycle);
    wait_checked(4, "passes 3 and 4 around hresetn");

    // BOTH RESETS
    // Pass 5 is cut off in RUN by both resets together. rst_core_n rises
    // first and hresetn at the next hclk edge, with ENABLE written in the
    // first address phase after it.
    discard = 1'b1;
    queue_pass(5);
    wait_edges_left(edge_count[5] / 2);
    bus_reset_assert();
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    flush_streams();
    discard = 1'b0;
    fill_first_cycle = -1;
    check_queue.push_back(6);
    queue_pass(6);
    repeat (COPY_WAIT_HCLK) @(posedge hclk);
    core_reset_release();
    bus_release_with_enable();
    wait_first_fill("rst_core_n and hresetn", bus_released_cycle);
    wait_checked(5, "pass 6 after both resets");

    // RESULT
    repeat (20) @(posedge clk_core);
    if (check_queue.size() != 0) fail($sformatf("%0d passes never ended", check_queue.size()));
    if (error_count == 0) begin
      $display("fill after reset passes: %0d passes exact at %0d feature and %0d partial-sum banks", passes_checked, FEATURE_BANKS, PSUM_BANKS);
      $finish;
    end else begin
      $display("fill after reset FAILED: %0d errors", error_count);
      $fatal(1, "fill after reset failed");
    end
  end

endmodule
