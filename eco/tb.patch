diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,9 @@
 sparse       Active lists with 10%, 50% and a few vertices, one vertex in 64, and a
              dense list with few edges. Exact sums and counters.
 stalls       Random gaps on all input streams, random and long ``psum_ready`` stalls.
-             A 2,500-cycle stall must stop the edge stream.
+             A 2,500-cycle stall must stop the edge stream. PSUM_STALLS is read
+             back to back for 5,500 cycles of traffic under random, held and burst
+             ``psum_ready`` patterns.
 reset_core   ``rst_core_n`` alone in mid-traffic, twice. The restarted pass runs with  DR-5, case 2,
              TILE_BASE not written again, then with two TILE_BASE writes made while
              the core is held in reset. Stream beats wait at the ports, so the first
@@ -39,11 +41,19 @@
              reset, with the fill held for 16 ``hclk`` and 16 ``clk_core`` cycles,
              and in a second round while the core is held in reset, with the fill
              taken in the first cycle ``fill_ready`` is high. Both passes exact, no
-             RANGE_ERROR.
+             RANGE_ERROR. The first reset falls while an output beat waits on
+             ``psum_ready`` low. PSUM_STALLS must read 0 while STATUS shows the
+             core in reset and count from 0 after it. Four of the five
+             ``rst_core_n`` rises are followed by PSUM_STALLS reads back to back
+             from the first ``hclk`` cycle on.
 reset_bus    ``hresetn`` alone just after the first fill beat (CTRL written in the     DR-4, DR-5, case 3
              first cycle after release) and in the second tile's fill (TILE_BASE read
              in that cycle, fill must stop with ENABLE clear, tile state LOAD). The
-             pass must finish with the bases latched before the reset.
+             pass must finish with the bases latched before the reset. A last pass
+             holds an output beat on ``psum_ready`` low across about 60 ``hclk``
+             cycles of ``hresetn``, and PSUM_STALLS is read in the first cycle
+             after. The stalls during the reset must be counted, and every counter
+             is exact at the end of the run.
 boundary     Empty tile, early and late terminators, the flush beat after a 300-cycle  DR-8
              gap with its six keys in one bank, three passes back to back (the last
              one an empty tile). Every pair must come before its end marker.
@@ -53,12 +63,13 @@
              falling ID and a falling source, with sums unchanged.
 rounding     Bit-exact single-lane sums of products with extreme exponents,            DR-7
              infinities, NaN, 0 x infinity, subnormal inputs, ties and signed zeros.
-ahb          Reset values, reads and writes, writes to read-only registers, ERROR for  DR-4, case 4
-             every other size and unmapped offsets, transfers without ``hsel``, a
-             back-to-back sequence with errors inside it, address lines changing
-             while idle, CTRL written in the first cycle after ``hresetn`` rises,
-             COUNTER_CLEAR at eight handshake phases in traffic, STATUS write-one-to-
-             clear while drops continue.
+ahb          Reset values (ID release code 0x02), reads and writes, writes to the      DR-4, case 4
+             read-only registers up to PSUM_STALLS at 0x030, ERROR for every other
+             size and for six unmapped offsets from 0x034 to 0xFFC, transfers
+             without ``hsel``, a back-to-back sequence with errors inside it, address
+             lines changing while idle, CTRL written in the first cycle after
+             ``hresetn`` rises, COUNTER_CLEAR at eight handshake phases in traffic,
+             STATUS write-one-to-clear while drops continue.
 conflict     Many updates to two and three keys on one bank index with ``psum_ready``  case 1, case 3
              low, runs of one key (repeat stall counter). TILE_BASE taken with the
              first fill beat: ``hresetn`` and a TILE_BASE write for the next pass both
@@ -81,6 +92,8 @@
              the update counter reads 128. Tile states read from the moment
              ``psum_ready`` rises keep the order DRAIN, FLUSH, LOAD, and the
              evictions counter climbs to its final value without passing it.
+             Last, COUNTER_CLEAR is written while the flush waits on ``psum_ready``
+             low, which stays low across the clear's whole window.
 ============ ========================================================================= ===================
 
 Case N is review row SR-N, and model N is the counterexample or case N of
@@ -117,12 +130,30 @@
   magnitudes of the key's n products. Products of the random data are exact.
 - The rounding vectors are sequences of updates to one key in one lane,
   compared bit for bit with the reference model's sequential sum.
-- Register copies and counter snapshots are read 24 ``hclk`` cycles after a
-  write or an event, more than the 16 ``hclk`` and 16 ``clk_core`` cycles that
-  a copy takes.
-- A COUNTER_CLEAR must act once, between its address phase and 128
-  ``clk_core`` cycles after its data phase. A counter read may be up to 128
-  cycles old, and the edges-accepted count may lag the port by two beats.
+- Register copies and STATUS are read 24 ``hclk`` cycles after a write or an
+  event, more than the 16 ``hclk`` and 16 ``clk_core`` cycles that a copy
+  takes.
+- The counters use the same limit of 16 ``hclk`` plus 16 ``clk_core`` cycles,
+  converted to ``clk_core`` cycles from the two periods of the run and
+  rounded up. This counter lag is 65 cycles at 1.100 and 1.111 ns and 64
+  cycles at 1.120 ns, and every run prints it.
+- A COUNTER_CLEAR must act once, between its address phase and one counter
+  lag after its data phase. A counter read shows the count of a cycle at most
+  one counter lag before its address phase, and the edges-accepted count may
+  lag the port by two beats.
+- Counters are compared exactly in reads that start one counter lag after
+  the last event, or two after a clear. A counter polled after its events
+  must show its final value in every read that starts more than one counter
+  lag plus 24 cycles after the poll, because updates can still be on their
+  way to the banks when it begins.
+- The bench keeps its own PSUM_STALLS, the ``clk_core`` edges at which
+  ``psum_valid`` is high and ``psum_ready`` is low since the last clear. It is
+  compared exactly wherever the counters are checked. A read in traffic must
+  lie between the lowest and the highest of the bench's counts from one
+  counter lag before its address phase to its data phase.
+- After a COUNTER_CLEAR in a stall, PSUM_STALLS must equal the stalls after
+  some edge of the clear's window. The bench checks that the stall lasted
+  from one counter lag before the window to its end.
 - ``hclk`` runs at 3.334 ns, so its phase drifts across ``clk_core`` by about
   1 ps a cycle. Bus signals change 0.1 ns after the ``hclk`` edge and are
   sampled half a cycle before it.
@@ -135,8 +166,14 @@
 - A write that gets ERROR changes nothing. TILE_BASE bits 31:16 read 0. Only
   bits 0 and 1 of CTRL are checked.
 - The idle tile state is LOAD. Counters and flags live in the core, so they
-  are checked after an ``hresetn`` alone (base_latch). Counters are not
-  checked across a core reset.
+  are checked after an ``hresetn`` alone (base_latch, reset_bus). Apart from
+  PSUM_STALLS, counters are not checked across a core reset.
+- The bench zeroes its PSUM_STALLS at every edge with ``rst_core_n`` low. A
+  stall at the edges before the core enters reset is thus cleared with the
+  counter.
+- A clear and a stall at one edge cannot be told at the ports from a clear
+  one edge earlier, because the clear's edge is known only within its
+  window. That case is checked through the window.
 - EVICTIONS may count the pairs of the two output beats held at the pins
   before they are taken, so a read during a flush may lead the port by eight
   pairs.
@@ -165,8 +202,8 @@
   out.
 - The word is therefore ready half a cycle sooner, and the ``hclk`` side can
   at most see a new value one ``hclk`` cycle sooner. The specification bounds
-  how far a copy may lag the core ("within a few cycles of each clock"), never
-  how soon it may follow. An earlier copy is correct behaviour, so a test that
+  how far a copy may lag the core (16 ``hclk`` plus 16 ``clk_core`` cycles),
+  never how soon it may follow. An earlier copy is correct behaviour, so a test that
   failed on it would test something the specification does not state.
 - A copy of the bench that logged every AHB read, run with and without the
   mutant on all twelve runs and on 4,800 back-to-back STATUS and counter reads
diff -ru a/tb/sgu_tb.sv b/tb/sgu_tb.sv
--- a/tb/sgu_tb.sv
+++ b/tb/sgu_tb.sv
@@ -5,6 +5,8 @@
   localparam int HISTORY = 262144;
   localparam int COPY_HCLK = 24;
   localparam int AHB_MAX = 16;
+  localparam int STALL_HISTORY = 4096;
+  localparam real HCLK_PERIOD_NS = 3.334;
 
   // CLOCKS AND RESETS
   logic clk_core = 1'b0;
@@ -12,6 +14,7 @@
   logic rst_core_n = 1'b0;
   logic hresetn = 1'b0;
   real period_ns = 1.111;
+  int counter_lag = 0;   // clk_core cycles
 
   // PORTS
   logic edge_valid = 1'b0;
@@ -103,6 +106,11 @@
     real high_ns;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
     high_ns = $floor(period_ns * 500.0) / 1000.0;
+
+    // A counter copy and a clear may each lag by 16 hclk plus 16 clk_core
+    // cycles. The lag is rounded up to whole cycles of this run's clk_core.
+    counter_lag = int'($ceil((16.0 * HCLK_PERIOD_NS + 16.0 * period_ns) / period_ns));
+    $display("counter lag: %0d clk_core cycles at %0.3f ns", counter_lag, period_ns);
     #0.213;
     forever begin
       clk_core = 1'b1;
@@ -117,9 +125,9 @@
     #1.877;
     forever begin
       hclk = 1'b1;
-      #1.667;
+      #(HCLK_PERIOD_NS / 2.0);
       hclk = 1'b0;
-      #1.667;
+      #(HCLK_PERIOD_NS / 2.0);
     end
   end
 
@@ -280,6 +288,25 @@
     psum_held_data = psum_data;
   end
 
+  // PARTIAL-SUM STALLS
+  // The expected PSUM_STALLS counts every edge with psum_valid high and
+  // psum_ready low and reads 0 while rst_core_n is low. Its value after each
+  // cycle is kept for reads of the lagging copy.
+  int stall_history [STALL_HISTORY];
+  longint stall_gap_cycle = 0;
+
+  always @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      bench.expected_counter[COUNT_PSUM_STALLS] = 0;
+      stall_gap_cycle = cycle;
+    end else if (psum_valid === 1'b1 && psum_ready === 1'b0) begin
+      bench.expected_counter[COUNT_PSUM_STALLS]++;
+    end else begin
+      stall_gap_cycle = cycle;
+    end
+    stall_history[cycle % STALL_HISTORY] = bench.expected_counter[COUNT_PSUM_STALLS];
+  end
+
   // RESET WINDOWS
   // The reset synchronizer asserts two edges after the pin falls and releases
   // four edges after it rises, so every ready and psum_valid must be low from
@@ -321,9 +348,11 @@
   // Bus signals change a little after the edge and are sampled a half cycle
   // before it, so no ordering between processes at the edge matters.
   localparam real DRIVE_DELAY_NS = 0.1;
+  longint hclk_edge_cycle = 0;
 
   task automatic hclk_step();
     @(posedge hclk);
+    hclk_edge_cycle = cycle;
     #(DRIVE_DELAY_NS);
   endtask
 
@@ -391,7 +420,7 @@
     htrans = TRANS_NONSEQ;
     hwrite = ahb_write_flag[index];
     hsize = ahb_size[index];
-    ahb_start_cycle[index] = cycle;
+    ahb_start_cycle[index] = hclk_edge_cycle;
   endtask
 
   // Transfers run pipelined: the next address phase overlaps each data phase.
@@ -511,6 +540,58 @@
       bench.fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
   endtask
 
+  // A read of PSUM_STALLS shows the expected count of some cycle from
+  // counter_lag cycles before its address phase up to the end of its data phase.
+  function automatic void check_stall_read(logic [31:0] value, longint address_cycle, longint read_cycle, string what);
+    int lowest;
+    int highest;
+    longint oldest;
+    oldest = address_cycle - 1 - counter_lag;
+    if (oldest < 0 || cycle - oldest >= STALL_HISTORY) begin
+      bench.fail($sformatf("%s: PSUM_STALLS read at cycle %0d is outside the stall history", what, read_cycle));
+      return;
+    end
+    lowest = stall_history[(read_cycle - 1) % STALL_HISTORY];
+    highest = lowest;
+    for (longint c = oldest; c < read_cycle - 1; c++) begin
+      if (stall_history[c % STALL_HISTORY] < lowest) lowest = stall_history[c % STALL_HISTORY];
+      if (stall_history[c % STALL_HISTORY] > highest) highest = stall_history[c % STALL_HISTORY];
+    end
+    if ($isunknown(value) || int'(value) < lowest || int'(value) > highest)
+      bench.fail($sformatf("%s: PSUM_STALLS reads %0d, cycles %0d to %0d allow %0d to %0d", what, value, oldest, read_cycle - 1, lowest, highest));
+  endfunction
+
+  task automatic check_stall_copy(string what);
+    logic [31:0] data;
+    ahb_read(ADDR_PSUM_STALLS, data);
+    check_stall_read(data, ahb_start_cycle[0], ahb_done_cycle[0], what);
+  endtask
+
+  // Reads PSUM_STALLS back to back for the given number of cycles.
+  task automatic watch_stalls(int cycles, string what);
+    longint stop;
+    stop = cycle + cycles;
+    while (cycle < stop) check_stall_copy(what);
+  endtask
+
+  // Holds psum_ready low until an output beat has waited for more than a
+  // copy's lag, so that the step that follows lands in a stall.
+  task automatic hold_stall(string what);
+    int waited;
+    longint start;
+    psum_mode = READY_LOW;
+    waited = 0;
+    while (psum_valid !== 1'b1 && waited < 5000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    start = cycle + 1;
+    wait_cycles(counter_lag + 40);
+    check_stall_copy(what);
+    if (stall_gap_cycle >= start)
+      bench.fail($sformatf("%s: no output beat waiting on psum_ready (%0d cycles waited)", what, waited));
+  endtask
+
   // REGISTER ACCESS TASKS
   bit ctrl_enable = 1'b0;
 
@@ -533,11 +614,18 @@
     end
   endtask
 
+  // Waits until a read that starts next sees every counter event so far.
+  task automatic wait_counter_lag();
+    wait_cycles(counter_lag + 1);
+  endtask
+
   // Clears the counters while the unit is idle and checks that all read zero.
+  // The read waits for the latest clear edge and then for a copy of it.
   task automatic clear_counters();
     int values [COUNTERS];
     ahb_write(ADDR_CTRL, (ctrl_enable ? CTRL_ENABLE : 32'h0) | CTRL_COUNTER_CLEAR);
-    wait_hclk(2 * COPY_HCLK);
+    wait_cycles(counter_lag);
+    wait_counter_lag();
     read_counters(values);
     for (int i = 0; i < COUNTERS; i++)
       if (values[i] != 0) bench.fail($sformatf("counter %s reads %0d after COUNTER_CLEAR", counter_name(i), values[i]));
@@ -546,7 +634,7 @@
 
   task automatic check_counters(string what);
     int values [COUNTERS];
-    wait_hclk(2 * COPY_HCLK);
+    wait_counter_lag();
     read_counters(values);
     bench.expected_counter[COUNT_UPDATES] = bench.expected_counter[COUNT_KEPT];
     bench.expected_counter[COUNT_EVICTIONS] = bench.pairs_seen;
@@ -557,8 +645,10 @@
         bench.fail($sformatf("%s: counter %s reads %0d, expected %0d", what, counter_name(i), values[i], bench.expected_counter[i]));
     if (bench.expected_counter[COUNT_TILES] > 0 && values[COUNT_RUN_CYCLES] == 0)
       bench.fail($sformatf("%s: RUN cycles counter reads 0", what));
-    $display("%s: counters tiles %0d accepted %0d kept %0d drops %0d updates %0d evictions %0d stalls %0d run %0d", what,
-      values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
+    if (values[COUNT_PSUM_STALLS] != bench.expected_counter[COUNT_PSUM_STALLS])
+      bench.fail($sformatf("%s: counter %s reads %0d, expected %0d", what, counter_name(COUNT_PSUM_STALLS), values[COUNT_PSUM_STALLS], bench.expected_counter[COUNT_PSUM_STALLS]));
+    $display("%s: counters tiles %0d accepted %0d kept %0d drops %0d updates %0d evictions %0d stalls %0d run %0d psum stalls %0d", what,
+      values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7], values[8]);
   endtask
 
   task automatic check_status(logic [31:0] mask, logic [31:0] value, string what);
@@ -619,11 +709,12 @@
     ahb_read(ADDR_ID, id);
     bench.feature_banks = int'(id[15:12]);
     bench.psum_banks = int'(id[11:8]);
-    if (id[31:16] !== 16'h5347 || id[7:0] !== 8'h01 || bench.feature_banks < 5 || bench.feature_banks > 7 || bench.psum_banks < 5 || bench.psum_banks > 7) begin
+    if (id[31:16] !== 16'h5347 || bench.feature_banks < 5 || bench.feature_banks > 7 || bench.psum_banks < 5 || bench.psum_banks > 7) begin
       bench.fail($sformatf("ID reads %08h", id));
       bench.feature_banks = 6;
       bench.psum_banks = 6;
     end
+    if (id[7:0] !== RELEASE_CODE) bench.fail($sformatf("ID reads %08h, release code %02h expected", id, RELEASE_CODE));
     bench.tile_size = 512 * bench.feature_banks;
     bench.fill_beats = 64 * bench.feature_banks;
     if (!$value$plusargs("load_beats=%d", load_beats)) load_beats = bench.fill_beats;
@@ -645,6 +736,10 @@
     monitor_discard = 1'b0;
   endtask
 
+  // PSUM_STALLS is read back to back from the first hclk cycle after the pin
+  // rises until well after the core has left reset.
+  localparam int RELEASE_READS = 6;
+
   task automatic core_reset_release();
     int first_fill;
     longint released;
@@ -653,6 +748,13 @@
     rst_core_n = 1'b1;
     released = cycle;
     first_fill = bench.fill_total;
+    ahb_count = 0;
+    for (int i = 0; i < RELEASE_READS; i++) ahb_add(1'b0, ADDR_PSUM_STALLS, SIZE_WORD, '0, 1'b1);
+    ahb_run(1'b0);
+    for (int i = 0; i < RELEASE_READS; i++) begin
+      expect_okay(i);
+      check_stall_read(ahb_rdata[i], ahb_start_cycle[i], ahb_done_cycle[i], $sformatf("read %0d after rst_core_n rises", i));
+    end
     if (bench.fill_queue.size() != 0) begin
       while (bench.fill_total == first_fill && cycle < released + 2000) @(posedge clk_core);
       $display("core reset released: first fill beat taken %0d cycles later", cycle - released);
@@ -781,10 +883,11 @@
     bench.simple_tile(5000, 4096, 100, 1'b0);
     bench.simple_tile(5000, 4096, 100, 1'b1);
 
-    // a long stall must stop the edge stream
+    // PSUM_STALLS read in traffic, then a long stall that must stop the edge stream
     wait_edges(3000, 20000);
+    watch_stalls(1000, "random psum_ready");
     psum_mode = READY_LOW;
-    wait_cycles(1500);
+    watch_stalls(1500, "long psum_ready stall");
     previous = bench.edges_total;
     wait_cycles(1000);
     if (bench.edges_total != previous)
@@ -800,6 +903,7 @@
     psum_mode = READY_BURSTS;
     pass_begin(16'h0000);
     bench.simple_tile(4000, 65000, 100, 1'b1);
+    watch_stalls(3000, "psum_ready bursts");
     wait_passes(200000);
     psum_mode = READY_HIGH;
     check_counters("stalls pass 2");
@@ -813,14 +917,17 @@
     psum_mode = READY_RANDOM;
     psum_ready_percent = 70;
 
-    // reset alone in mid-traffic, TILE_BASE not written again
+    // reset alone in mid-traffic and in a psum_ready stall, TILE_BASE not written again
     pass_begin(16'h0C00);
     bench.simple_tile(3000, 4000, 100, 1'b0);
     bench.simple_tile(3000, 4000, 100, 1'b0);
     bench.simple_tile(3000, 4000, 100, 1'b1);
     wait_edges(4000, 40000);
+    hold_stall("rst_core_n in a psum_ready stall");
     core_reset_assert();
     check_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS while rst_core_n is low");
+    expect_counter(COUNT_PSUM_STALLS, 0, "STATUS shows the core in reset");
+    psum_mode = READY_RANDOM;
     pass_begin(16'h0C00);
     bench.simple_tile(2500, 4000, 100, 1'b0);
     bench.simple_tile(2500, 4000, 100, 1'b1);
@@ -830,6 +937,9 @@
     expect_register(ADDR_TILE_BASE, 32'hFFFF_FFFF, 32'h0000_0C00, "TILE_BASE after a core reset");
     expect_register(ADDR_CTRL, CTRL_ENABLE, CTRL_ENABLE, "CTRL after a core reset");
     check_status(STATUS_CORE_RESET, 32'h0, "STATUS after a core reset");
+    wait_counter_lag();
+    if (bench.expected_counter[COUNT_PSUM_STALLS] == 0) bench.fail("no psum_ready stall after the core reset");
+    expect_counter(COUNT_PSUM_STALLS, bench.expected_counter[COUNT_PSUM_STALLS], "passes after a core reset in a stall");
 
     // reset with two TILE_BASE writes while rst_core_n is held low
     start = bench.edges_total;
@@ -868,6 +978,7 @@
   // BUS RESET
   task automatic test_reset_bus();
     int stopped;
+    longint start;
     set_enable(1'b1);
     set_base(16'h0400);
     clear_counters();
@@ -902,6 +1013,24 @@
     wait_passes(100000);
     wait_hclk(COPY_HCLK);
     check_status(32'h7, {29'h0, STATE_LOAD}, "tile state after the pass");
+
+    // reset while an output beat waits, PSUM_STALLS read in the first cycle after.
+    // The copy may still hold its reset value 0 then.
+    set_base(16'h0400);
+    pass_begin(16'h0400);
+    bench.simple_tile(2500, 4000, 100, 1'b1);
+    hold_stall("hresetn in a psum_ready stall");
+    start = cycle;
+    bus_reset_assert(60);
+    bus_reset_release(1'b0, ADDR_PSUM_STALLS, 32'h0);
+    if (ahb_rdata[0] !== 32'h0) check_stall_read(ahb_rdata[0], ahb_start_cycle[0], ahb_done_cycle[0], "first cycle after hresetn");
+    wait_cycles(counter_lag + 40);
+    check_stall_copy("stall continued over hresetn");
+    if (stall_gap_cycle >= start) bench.fail("the psum_ready stall broke off during hresetn");
+    set_enable(1'b1);
+    psum_mode = READY_RANDOM;
+    wait_passes(100000);
+    check_counters("reset_bus");
   endtask
 
   // TILE AND PASS BOUNDARIES
@@ -1099,16 +1228,21 @@
 
   // AHB REGISTERS
   // The history holds the edges accepted up to each finished clk_core cycle,
-  // so a read at cycle N sees entries up to N - 1.
-  function automatic void check_clear_window(int value, longint low_cycle, longint high_cycle, longint read_cycle, longint snapshot_cycles, string what);
+  // so a read at cycle N sees entries up to N - 1. The read shows the count
+  // of some cycle from oldest_cycle on.
+  function automatic void check_clear_window(int value, longint low_cycle, longint high_cycle, longint oldest_cycle, longint read_cycle, string what);
     int lower;
     int upper;
-    lower = accepted_history[read_cycle - 1 - snapshot_cycles] - accepted_history[high_cycle] - 2 * EDGE_SLOTS;
+    lower = accepted_history[oldest_cycle] - accepted_history[high_cycle] - 2 * EDGE_SLOTS;
     upper = accepted_history[read_cycle - 1] - accepted_history[low_cycle] + 2 * EDGE_SLOTS;
     if (value < lower || value > upper)
       bench.fail($sformatf("%s: edges accepted counter reads %0d, a single clear allows %0d to %0d", what, value, lower, upper));
   endfunction
 
+  function automatic logic [31:0] id_value();
+    return 32'h5347_0000 | (bench.feature_banks << 12) | (bench.psum_banks << 8) | 32'(RELEASE_CODE);
+  endfunction
+
   task automatic test_ahb();
     int clears;
     logic [31:0] data;
@@ -1121,7 +1255,7 @@
     ahb_idle_noise = 1'b1;
 
     // reset values
-    expect_register(ADDR_ID, 32'hFFFF_FFFF, 32'h5347_0001 | (bench.feature_banks << 12) | (bench.psum_banks << 8), "ID");
+    expect_register(ADDR_ID, 32'hFFFF_FFFF, id_value(), "ID");
     expect_register(ADDR_CTRL, CTRL_ENABLE, 32'h0, "CTRL after reset");
     expect_register(ADDR_TILE_BASE, 32'hFFFF_FFFF, 32'h0, "TILE_BASE after reset");
     check_status(32'hFFFF_FFFF, {29'h0, STATE_LOAD}, "STATUS after reset");
@@ -1138,7 +1272,7 @@
 
     // read-only registers ignore writes
     ahb_write(ADDR_ID, 32'h0);
-    expect_register(ADDR_ID, 32'hFFFF_FFFF, 32'h5347_0001 | (bench.feature_banks << 12) | (bench.psum_banks << 8), "ID after a write");
+    expect_register(ADDR_ID, 32'hFFFF_FFFF, id_value(), "ID after a write");
     for (int i = 0; i < COUNTERS; i++) begin
       ahb_write(ADDR_COUNTERS + 12'(4 * i), 32'h0BAD_0000 + i);
       expect_register(ADDR_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "counter after a write");
@@ -1153,12 +1287,13 @@
       ahb_add(1'b1, ADDR_TILE_BASE, 3'(size), 32'h0000_7777, 1'b1);
       ahb_add(1'b0, ADDR_TILE_BASE, 3'(size), 32'h0, 1'b1);
       ahb_add(1'b0, ADDR_ID, 3'(size), 32'h0, 1'b1);
+      ahb_add(1'b0, ADDR_PSUM_STALLS, 3'(size), 32'h0, 1'b1);
       ahb_run(1'b0);
-      for (int i = 0; i < 3; i++) expect_error(i);
+      for (int i = 0; i < 4; i++) expect_error(i);
     end
     for (int i = 0; i < 6; i++) begin
       logic [11:0] address;
-      address = i == 0 ? 12'h030 : i == 1 ? 12'h034 : i == 2 ? 12'h07C : i == 3 ? 12'h100 : i == 4 ? 12'h800 : 12'hFFC;
+      address = i == 0 ? 12'h034 : i == 1 ? 12'h038 : i == 2 ? 12'h07C : i == 3 ? 12'h100 : i == 4 ? 12'h800 : 12'hFFC;
       ahb_count = 0;
       ahb_add(1'b1, address, SIZE_WORD, 32'h0000_7777, 1'b1);
       ahb_add(1'b0, address, SIZE_WORD, 32'h0, 1'b1);
@@ -1193,7 +1328,7 @@
     expect_error(7);
     if (ahb_rdata[1] !== 32'h0000_1111) bench.fail($sformatf("back to back: TILE_BASE reads %08h after its write, expected 00001111", ahb_rdata[1]));
     if (ahb_rdata[3][0] !== 1'b1) bench.fail($sformatf("back to back: CTRL reads %08h after its write", ahb_rdata[3]));
-    if (ahb_rdata[4] !== (32'h5347_0001 | (bench.feature_banks << 12) | (bench.psum_banks << 8))) bench.fail($sformatf("back to back: ID reads %08h", ahb_rdata[4]));
+    if (ahb_rdata[4] !== id_value()) bench.fail($sformatf("back to back: ID reads %08h", ahb_rdata[4]));
     if (ahb_rdata[6] !== 32'h0000_1111) bench.fail($sformatf("back to back: TILE_BASE reads %08h after an error", ahb_rdata[6]));
     if (ahb_rdata[9] !== 32'h0000_3333) bench.fail($sformatf("back to back: TILE_BASE reads %08h", ahb_rdata[9]));
     if (ahb_rdata[11][0] !== 1'b0) bench.fail($sformatf("back to back: CTRL reads %08h after clearing ENABLE", ahb_rdata[11]));
@@ -1237,7 +1372,7 @@
       ahb_run(1'b0);
       expect_okay(0);
       clear_low = ahb_start_cycle[0];
-      clear_high = ahb_done_cycle[0] + 128;
+      clear_high = ahb_done_cycle[0] + counter_lag;
       if (i == 3) begin
         previous = bench.edges_total;
         clear_status(STATUS_RANGE_ERROR);
@@ -1248,15 +1383,15 @@
       wait_hclk(130 - 7 * i);
       ahb_read(ADDR_COUNTERS + 12'(4 * COUNT_ACCEPTED), data);
       if (ahb_done_cycle[0] < HISTORY)
-        check_clear_window(int'(data), clear_low - 8, clear_high, ahb_done_cycle[0], 128, $sformatf("clear %0d", i));
+        check_clear_window(int'(data), clear_low - 8, clear_high, ahb_start_cycle[0] - 1 - counter_lag, ahb_done_cycle[0], $sformatf("clear %0d", i));
     end
     if (clears < 8) bench.fail($sformatf("traffic ended after %0d of 8 counter clears", clears));
     edge_gap_percent = 0;
     wait_passes(100000);
-    wait_hclk(2 * COPY_HCLK);
+    wait_counter_lag();
     ahb_read(ADDR_COUNTERS + 12'(4 * COUNT_ACCEPTED), data);
     if (ahb_done_cycle[0] < HISTORY)
-      check_clear_window(int'(data), clear_low - 8, clear_high, ahb_done_cycle[0], 0, "last clear after the traffic");
+      check_clear_window(int'(data), clear_low - 8, clear_high, ahb_done_cycle[0] - 1, ahb_done_cycle[0], "last clear after the traffic");
     check_status(STATUS_RANGE_ERROR | STATUS_ORDER_ERROR, STATUS_RANGE_ERROR, "RANGE_ERROR after the traffic");
     clear_status(STATUS_RANGE_ERROR);
     check_status(32'hFFFF_FFFF, {29'h0, STATE_LOAD}, "STATUS after the last clear");
@@ -1473,28 +1608,33 @@
 
   // PARTIAL-SUM CASES
   // Reads one counter until it shows the expected value. No read may show
-  // more than the events so far, and the copy may lag by 128 cycles.
+  // more than the events so far. Events may land up to 24 cycles after the
+  // poll begins, because updates can still be on their way to the banks, so a
+  // read that starts counter_lag cycles after that must show the final count.
   task automatic poll_counter(int index, int expected, string what);
     logic [31:0] data;
     int reads;
     int previous;
     longint start;
+    bit late;
     start = cycle;
     reads = 0;
     previous = 0;
+    late = 1'b0;
     data = '0;
-    while (reads < 64) begin
+    while (reads < 64 && !late) begin
       ahb_read(ADDR_COUNTERS + 12'(4 * index), data);
       reads++;
       if (int'(data) > expected || int'(data) < previous)
         bench.fail($sformatf("%s: counter %s reads %0d after %0d, at most %0d events", what, counter_name(index), data, previous, expected));
       previous = int'(data);
       if (int'(data) == expected) break;
+      late = ahb_start_cycle[0] - 1 - counter_lag > start + 24;
     end
-    if (int'(data) != expected)
+    if (late)
+      bench.fail($sformatf("%s: counter %s reads %0d, expected %0d, in a read starting %0d cycles after the poll", what, counter_name(index), data, expected, ahb_start_cycle[0] - start));
+    else if (int'(data) != expected)
       bench.fail($sformatf("%s: counter %s reads %0d, expected %0d", what, counter_name(index), data, expected));
-    else if (cycle - start > 128 + 24)
-      bench.fail($sformatf("%s: counter %s reached %0d only %0d cycles after the last event", what, counter_name(index), expected, cycle - start));
   endtask
 
   task automatic expect_counter(int index, int expected, string what);
@@ -1520,6 +1660,17 @@
     bench.tile_break();
   endfunction
 
+  // Every index of bank 0 and of the last bank holds a key.
+  function automatic void two_bank_tile();
+    bench.tile_active_range(0, 128, 100);
+    for (int i = 0; i < 64; i++) begin
+      bench.tile_edge(16'(2 * i), psum_key(0, i), bench.random_value());
+      bench.tile_edge(16'(2 * i + 1), psum_key(bench.psum_banks - 1, 63 - i), bench.random_value());
+      bench.expected_pairs[bench.pass_slot][psum_key(0, i)] = 1;
+      bench.expected_pairs[bench.pass_slot][psum_key(bench.psum_banks - 1, 63 - i)] = 1;
+    end
+  endfunction
+
   task automatic test_psum_cases();
     int stall_cases;
     int source;
@@ -1535,6 +1686,11 @@
     logic [31:0] status;
     logic [31:0] count;
     int evictions;
+    longint clear_low;
+    longint clear_high;
+    int stalls_before;
+    int stalls_after;
+    int stalls_total;
     set_enable(1'b1);
     set_base(16'h0000);
     clear_counters();
@@ -1598,20 +1754,13 @@
     expect_counter(COUNT_STALLS, 0, "replacement at distances 1 to 5");
 
     // FLUSH WITH PSUM_READY LOW
-    // Every index of bank 0 and of the last bank holds a key. psum_ready is
-    // low from before the flush beat until depth cycles after it.
+    // psum_ready is low from before the flush beat until depth cycles after it.
     for (int round = 0; round < 2; round++) begin
       depth = round == 0 ? 20 : 600;
       clear_counters();
       psum_mode = READY_LOW;
       pass_begin(16'h0000);
-      bench.tile_active_range(0, 128, 100);
-      for (int i = 0; i < 64; i++) begin
-        bench.tile_edge(16'(2 * i), psum_key(0, i), bench.random_value());
-        bench.tile_edge(16'(2 * i + 1), psum_key(bench.psum_banks - 1, 63 - i), bench.random_value());
-        bench.expected_pairs[bench.pass_slot][psum_key(0, i)] = 1;
-        bench.expected_pairs[bench.pass_slot][psum_key(bench.psum_banks - 1, 63 - i)] = 1;
-      end
+      two_bank_tile();
       start = bench.edges_total;
       bench.tile_commit(1'b1);
       wait_edges(start + 128, 5000);
@@ -1652,6 +1801,43 @@
         if (states[i] < 1 || states[i] > 4 || (i > 0 && states[i] != 1 && states[i] < states[i - 1]))
           bench.fail($sformatf("tile state %0d read after %0d in the flush", states[i], i > 0 ? states[i - 1] : -1));
     end
+
+    // COUNTER_CLEAR IN A HELD FLUSH
+    // psum_ready stays low from before the clear's address phase to after its
+    // window, so the clear meets a stall at whichever edge it acts.
+    clear_counters();
+    psum_mode = READY_LOW;
+    pass_begin(16'h0000);
+    two_bank_tile();
+    start = bench.edges_total;
+    bench.tile_commit(1'b1);
+    wait_edges(start + 128, 5000);
+    poll_counter(COUNT_UPDATES, 128, "flush held for COUNTER_CLEAR");
+    hold_stall("COUNTER_CLEAR in a psum_ready stall");
+    ahb_count = 0;
+    ahb_add(1'b1, ADDR_CTRL, SIZE_WORD, CTRL_ENABLE | CTRL_COUNTER_CLEAR, 1'b1);
+    ahb_run(1'b0);
+    expect_okay(0);
+    clear_low = ahb_start_cycle[0];
+    clear_high = ahb_done_cycle[0] + counter_lag;
+    stalls_before = stall_history[clear_low % STALL_HISTORY];
+    while (cycle <= clear_high + 40) @(posedge clk_core);
+    stalls_after = stall_history[clear_high % STALL_HISTORY];
+    if (stall_gap_cycle >= clear_low - counter_lag)
+      bench.fail("the psum_ready stall broke off inside the COUNTER_CLEAR window");
+    psum_mode = READY_HIGH;
+    wait_passes(20000);
+    wait_counter_lag();
+    stalls_total = bench.expected_counter[COUNT_PSUM_STALLS];
+    ahb_read(ADDR_PSUM_STALLS, count);
+    if ($isunknown(count) || int'(count) < stalls_total - stalls_after || int'(count) > stalls_total - stalls_before)
+      bench.fail($sformatf("COUNTER_CLEAR in a stall: PSUM_STALLS reads %0d, a single clear in its window allows %0d to %0d", count, stalls_total - stalls_after, stalls_total - stalls_before));
+    $display("COUNTER_CLEAR in a stall: PSUM_STALLS reads %0d of %0d stalls, window %0d to %0d", count, stalls_total, stalls_total - stalls_after, stalls_total - stalls_before);
+    ahb_read(ADDR_COUNTERS + 12'(4 * COUNT_EVICTIONS), count);
+    if ($isunknown(count) || int'(count) < 128 - 2 * PAIRS || int'(count) > 128)
+      bench.fail($sformatf("COUNTER_CLEAR before the flush: evictions counter reads %0d, expected 128 less at most the two beats at the pins", count));
+    expect_counter(COUNT_UPDATES, 0, "COUNTER_CLEAR after the updates");
+    clear_counters();
   endtask
 
   // MAIN
diff -ru a/tb/sgu_tb_pkg.sv b/tb/sgu_tb_pkg.sv
--- a/tb/sgu_tb_pkg.sv
+++ b/tb/sgu_tb_pkg.sv
@@ -6,7 +6,9 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_TILE_BASE = 12'h00C;
   localparam logic [11:0] ADDR_COUNTERS = 12'h010;
-  localparam int COUNTERS = 8;
+  localparam logic [11:0] ADDR_PSUM_STALLS = 12'h030;
+  localparam int COUNTERS = 9;
+  localparam logic [7:0] RELEASE_CODE = 8'h02;
 
   // COUNTER ORDER
   localparam int COUNT_TILES = 0;
@@ -17,6 +19,7 @@
   localparam int COUNT_EVICTIONS = 5;
   localparam int COUNT_STALLS = 6;
   localparam int COUNT_RUN_CYCLES = 7;
+  localparam int COUNT_PSUM_STALLS = 8;
 
   // CTRL AND STATUS BITS
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
@@ -47,7 +50,8 @@
       COUNT_UPDATES: return "updates";
       COUNT_EVICTIONS: return "evictions";
       COUNT_STALLS: return "repeat stalls";
-      default: return "RUN cycles";
+      COUNT_RUN_CYCLES: return "RUN cycles";
+      default: return "psum stalls";
     endcase
   endfunction
 
