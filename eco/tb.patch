diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -43,17 +43,25 @@
              taken in the first cycle ``fill_ready`` is high. Both passes exact, no
              RANGE_ERROR. The first reset falls while an output beat waits on
              ``psum_ready`` low. PSUM_STALLS must read 0 while STATUS shows the
-             core in reset and count from 0 after it. Four of the five
-             ``rst_core_n`` rises are followed by PSUM_STALLS reads back to back
-             from the first ``hclk`` cycle on.
+             core in reset and count from 0 after it. Three of the five ``rst_core_n``
+             rises are followed by PSUM_STALLS reads back to back from the first
+             ``hclk`` cycle on. The second reset comes with BUS_ERROR set by a write
+             to RUN_CYCLES in traffic. While the core is held, STATUS must show
+             BUS_ERROR, which is written clear and set again by writes to EDGES_KEPT
+             and ID. STATUS is read back to back in the first four ``hclk`` cycles
+             after the pin rises, then PSUM_STALLS, and BUS_ERROR must read set until
+             it is written clear after the passes.
 reset_bus    ``hresetn`` alone just after the first fill beat (CTRL written in the     DR-4, DR-5, case 3
-             first cycle after release) and in the second tile's fill (TILE_BASE read
-             in that cycle, fill must stop with ENABLE clear, tile state LOAD). The
-             pass must finish with the bases latched before the reset. A last pass
-             holds an output beat on ``psum_ready`` low across about 60 ``hclk``
-             cycles of ``hresetn``, and PSUM_STALLS is read in the first cycle
-             after. The stalls during the reset must be counted, and every counter
-             is exact at the end of the run.
+             first cycle after release) and in the second tile's fill (STATUS read in
+             that cycle with BUS_ERROR clear, TILE_BASE read in the next, fill must
+             stop with ENABLE clear, tile state LOAD). Both resets come with BUS_ERROR
+             set by a write to a counter in traffic and must clear it. The pass must
+             finish with the bases latched before the reset. A last pass holds an
+             output beat on ``psum_ready`` low across about 60 ``hclk`` cycles of
+             ``hresetn``, which falls in the first cycle of the ERROR to a write to ID
+             and must leave BUS_ERROR clear, and PSUM_STALLS is read in the first
+             cycle after. The stalls during the reset must be counted, and every
+             counter is exact at the end of the run.
 boundary     Empty tile, early and late terminators, the flush beat after a 300-cycle  DR-8
              gap with its six keys in one bank, three passes back to back (the last
              one an empty tile). Every pair must come before its end marker.
@@ -63,13 +71,26 @@
              falling ID and a falling source, with sums unchanged.
 rounding     Bit-exact single-lane sums of products with extreme exponents,            DR-7
              infinities, NaN, 0 x infinity, subnormal inputs, ties and signed zeros.
-ahb          Reset values (ID release code 0x02), reads and writes, writes to the      DR-4, case 4
-             read-only registers up to PSUM_STALLS at 0x030, ERROR for every other
-             size and for six unmapped offsets from 0x034 to 0xFFC, transfers
-             without ``hsel``, a back-to-back sequence with errors inside it, address
-             lines changing while idle, CTRL written in the first cycle after
-             ``hresetn`` rises, COUNTER_CLEAR at eight handshake phases in traffic,
-             STATUS write-one-to-clear while drops continue.
+ahb          Reset values (ID release code 0x03), reads and writes. A write of ones to DR-4, case 4
+             ID and to every offset from 0x010 to 0x030 gets ERROR. STATUS read right
+             after it shows BUS_ERROR, the register, CTRL and TILE_BASE read back
+             unchanged, and STATUS reads 0 in bit 6 right after BUS_ERROR is written
+             clear. A byte read, a halfword write, an unmapped read and write and a
+             write to PSUM_STALLS each set BUS_ERROR. Writing 0 to bit 6 leaves it,
+             and a refused byte write of ones to STATUS neither clears it nor changes
+             STATUS. A clear whose data phase meets the address phase of an erroring
+             transfer leaves BUS_ERROR set, with three kinds of ERROR. Then ERROR for
+             every other size and for six unmapped offsets from 0x034 to 0xFFC,
+             transfers without ``hsel`` (BUS_ERROR stays clear), a back-to-back
+             sequence with errors inside it, address lines changing while idle, IDLE
+             and BUSY with ``hsel`` high to ID and to 0x034 (OKAY with no wait state,
+             BUS_ERROR stays clear),
+             ``hresetn`` for exactly the first cycle of an ERROR (BUS_ERROR clear in a
+             STATUS read in the first cycle after), CTRL written in the first cycle
+             after ``hresetn`` rises (BUS_ERROR cleared), COUNTER_CLEAR at eight
+             handshake phases in traffic, STATUS write-one-to-clear while drops
+             continue. Refused writes of ones to STATUS, CTRL, ID and every counter
+             after the traffic leave the counters and RANGE_ERROR as they were.
 conflict     Many updates to two and three keys on one bank index with ``psum_ready``  case 1, case 3
              low, runs of one key (repeat stall counter). TILE_BASE taken with the
              first fill beat: ``hresetn`` and a TILE_BASE write for the next pass both
@@ -113,6 +134,10 @@
   high takes exactly 64 x ``FEATURE_BANKS`` cycles. A load during which ENABLE
   changes or ``hresetn`` is asserted, or that starts within 200 cycles after
   that, is left out of this last check,
+- every transfer the slave takes gets OKAY with no wait state, or the
+  two-cycle ERROR where its size, offset or direction is refused. The bench
+  keeps its own BUS_ERROR from the responses, the writes to STATUS and
+  ``hresetn``, and every OKAY read of STATUS must show it in bit 6,
 - after reset no handshake signal is unknown.
 
 Review rows checked elsewhere: DR-3 by the flop count of the synthesized
@@ -163,8 +188,11 @@
 - An edge with source 0xFFFF is a range drop whatever the active list holds.
   Other out-of-range edges are sent only with active sources, because the
   specification does not say whether an inactive one is counted.
-- A write that gets ERROR changes nothing. TILE_BASE bits 31:16 read 0. Only
-  bits 0 and 1 of CTRL are checked.
+- TILE_BASE bits 31:16 read 0. Only bits 0 and 1 of CTRL are checked.
+- A STATUS read in the first cycle after ``hresetn`` is checked for BUS_ERROR
+  and bits 31:7 clear, since bits 5:0 may show 0x08 or a copy of the core that
+  landed on the edge of the rise. Of 24 bus resets of one to three cycles tried
+  at eight ``hclk`` phases, 10 showed the core's copy there.
 - The idle tile state is LOAD. Counters and flags live in the core, so they
   are checked after an ``hresetn`` alone (base_latch, reset_bus). Apart from
   PSUM_STALLS, counters are not checked across a core reset.
@@ -174,6 +202,11 @@
 - A clear and a stall at one edge cannot be told at the ports from a clear
   one edge earlier, because the clear's edge is known only within its
   window. That case is checked through the window.
+- The edge that sets BUS_ERROR shows at the ports only through a clear that
+  meets an erroring address phase. A set one edge later, or one edge earlier
+  where it wins over that clear, gives the same reads, because the only data
+  phase between those edges is the ERROR's own. The bench checks the set by a
+  read right after the ERROR and by that clear.
 - EVICTIONS may count the pairs of the two output beats held at the pins
   before they are taken, so a read during a flush may lead the port by eight
   pairs.
diff -ruN a/tb/sgu_tb.sv b/tb/sgu_tb.sv
--- a/tb/sgu_tb.sv
+++ b/tb/sgu_tb.sv
@@ -336,6 +336,51 @@
       bench.fail("hreadyout or hresp is unknown after reset");
   end
 
+  // BUS MONITOR
+  // Sampled half a cycle before each hclk edge, for the cycle that edge ends.
+  // The expected BUS_ERROR is set at the edge that ends an ERROR's first
+  // cycle and cleared at the edge that ends an OKAY write to STATUS with bit
+  // 6 set, or by hresetn.
+  bit bus_error_expected = 1'b0;
+  bit bus_data_phase = 1'b0;
+  bit bus_refused = 1'b0;
+  bit bus_error_first = 1'b0;
+  logic bus_write = 1'b0;
+  logic [11:0] bus_address = '0;
+  logic [2:0] bus_size = '0;
+
+  always @(negedge hclk) begin
+    if (hresetn !== 1'b1) begin
+      bus_error_expected = 1'b0;
+      bus_data_phase = 1'b0;
+      bus_error_first = 1'b0;
+    end else begin
+      if (bus_data_phase) begin
+        if (bus_error_first) begin
+          if (hreadyout !== 1'b0 || hresp !== 1'b1)
+            bench.fail($sformatf("AHB %s %03h size %0d: hreadyout %b hresp %b in the first data cycle, expected ERROR", bus_write ? "write" : "read", bus_address, bus_size, hreadyout, hresp));
+          bus_error_expected = 1'b1;
+          bus_error_first = 1'b0;
+        end else if (hreadyout !== 1'b1 || hresp !== bus_refused) begin
+          bench.fail($sformatf("AHB %s %03h size %0d: hreadyout %b hresp %b, expected %s", bus_write ? "write" : "read", bus_address, bus_size, hreadyout, hresp, bus_refused ? "the second ERROR cycle" : "OKAY"));
+        end else if (!bus_refused && bus_address == ADDR_STATUS) begin
+          if (!bus_write && hrdata[6] !== bus_error_expected)
+            bench.fail($sformatf("STATUS reads %08h, BUS_ERROR %b expected", hrdata, bus_error_expected));
+          if (bus_write && hwdata[6] === 1'b1) bus_error_expected = 1'b0;
+        end
+        if (hreadyout === 1'b1) bus_data_phase = 1'b0;
+      end
+      if (hreadyout === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1) begin
+        bus_data_phase = 1'b1;
+        bus_write = hwrite;
+        bus_address = haddr;
+        bus_size = hsize;
+        bus_refused = transfer_refused(hwrite, haddr, hsize);
+        bus_error_first = bus_refused;
+      end
+    end
+  end
+
   // WAITS
   task automatic wait_cycles(int count);
     repeat (count) @(posedge clk_core);
@@ -660,6 +705,41 @@
     wait_hclk(COPY_HCLK);
   endtask
 
+  // A refused transfer with STATUS read right after it, then BUS_ERROR
+  // written clear and STATUS read right after that.
+  task automatic expect_bus_error(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] data, string what);
+    ahb_count = 0;
+    ahb_add(write, address, size, data, 1'b1);
+    ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
+    ahb_add(1'b1, ADDR_STATUS, SIZE_WORD, STATUS_BUS_ERROR, 1'b1);
+    ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
+    ahb_run(1'b0);
+    expect_error(0);
+    for (int i = 1; i < 4; i++) expect_okay(i);
+    if (ahb_rdata[1][6] !== 1'b1) bench.fail($sformatf("%s: STATUS reads %08h right after the ERROR, BUS_ERROR expected", what, ahb_rdata[1]));
+    if (ahb_rdata[3][6] !== 1'b0) bench.fail($sformatf("%s: STATUS reads %08h right after BUS_ERROR was written clear", what, ahb_rdata[3]));
+  endtask
+
+  // A STATUS read in the first cycle after hresetn. A core copy may already
+  // land on the first edge after the rise, so 0x08 is not required, but
+  // BUS_ERROR and the bits above it must read 0.
+  function automatic void check_first_status(logic [31:0] value, string what);
+    if (value[31:6] !== 26'h0 || $isunknown(value))
+      bench.fail($sformatf("%s: STATUS reads %08h in the first cycle after hresetn", what, value));
+    if (value !== STATUS_CORE_RESET) $display("%s: STATUS reads %08h in the first cycle after hresetn, a core copy", what, value);
+  endfunction
+
+  // Sets BUS_ERROR with a write to a read-only register and checks it.
+  task automatic set_bus_error(logic [11:0] address, string what);
+    ahb_count = 0;
+    ahb_add(1'b1, address, SIZE_WORD, 32'h0, 1'b1);
+    ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
+    ahb_run(1'b0);
+    expect_error(0);
+    expect_okay(1);
+    if (ahb_rdata[1][6] !== 1'b1) bench.fail($sformatf("%s: STATUS reads %08h after a write to %03h, BUS_ERROR expected", what, ahb_rdata[1], address));
+  endtask
+
   task automatic pass_begin(logic [15:0] base);
     int waited;
     waited = 0;
@@ -737,21 +817,34 @@
   endtask
 
   // PSUM_STALLS is read back to back from the first hclk cycle after the pin
-  // rises until well after the core has left reset.
+  // rises until well after the core has left reset. With status_reads, four
+  // STATUS reads come first, across the fourth clk_core edge where the core
+  // leaves reset, and each must show BUS_ERROR as it was before the reset.
   localparam int RELEASE_READS = 6;
+  localparam int RELEASE_STATUS_READS = 4;
 
-  task automatic core_reset_release();
+  task automatic core_reset_release(bit status_reads = 1'b0);
     int first_fill;
+    int status_count;
     longint released;
+    bit bus_error_before;
+    status_count = status_reads ? RELEASE_STATUS_READS : 0;
+    bus_error_before = bus_error_expected;
     @(negedge clk_core);
     #(period_ns * 0.21);
     rst_core_n = 1'b1;
     released = cycle;
     first_fill = bench.fill_total;
     ahb_count = 0;
+    for (int i = 0; i < status_count; i++) ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
     for (int i = 0; i < RELEASE_READS; i++) ahb_add(1'b0, ADDR_PSUM_STALLS, SIZE_WORD, '0, 1'b1);
     ahb_run(1'b0);
-    for (int i = 0; i < RELEASE_READS; i++) begin
+    for (int i = 0; i < status_count; i++) begin
+      expect_okay(i);
+      if (ahb_rdata[i][6] !== bus_error_before)
+        bench.fail($sformatf("STATUS read %0d after rst_core_n rises reads %08h, BUS_ERROR %b before the reset", i, ahb_rdata[i], bus_error_before));
+    end
+    for (int i = status_count; i < status_count + RELEASE_READS; i++) begin
       expect_okay(i);
       check_stall_read(ahb_rdata[i], ahb_start_cycle[i], ahb_done_cycle[i], $sformatf("read %0d after rst_core_n rises", i));
     end
@@ -762,10 +855,22 @@
   endtask
 
   // BUS RESET
-  // Holds hresetn low for some hclk cycles and offers a write to TILE_BASE
-  // and to CTRL meanwhile, which the slave must not take.
-  task automatic bus_reset_assert(int cycles);
+  // Holds hresetn low for some hclk cycles and offers a write to TILE_BASE,
+  // to CTRL and to ID meanwhile, which the slave must not take. With
+  // in_error, hresetn falls in the first cycle of an ERROR to a write to ID.
+  task automatic bus_reset_assert(int cycles, bit in_error = 1'b0);
     hclk_step();
+    if (in_error) begin
+      hsel = 1'b1;
+      haddr = ADDR_ID;
+      htrans = TRANS_NONSEQ;
+      hwrite = 1'b1;
+      hsize = SIZE_WORD;
+      hclk_step();
+      hsel = 1'b0;
+      htrans = TRANS_IDLE;
+      hwdata = 32'hFFFF_FFFF;
+    end
     hresetn = 1'b0;
     enable_event_cycle = cycle;
     hclk_step();
@@ -778,6 +883,9 @@
     haddr = ADDR_CTRL;
     hwdata = 32'h0000_3333;
     hclk_step();
+    haddr = ADDR_ID;
+    hwdata = CTRL_ENABLE;
+    hclk_step();
     hsel = 1'b0;
     htrans = TRANS_IDLE;
     hwdata = CTRL_ENABLE;
@@ -941,22 +1049,33 @@
     if (bench.expected_counter[COUNT_PSUM_STALLS] == 0) bench.fail("no psum_ready stall after the core reset");
     expect_counter(COUNT_PSUM_STALLS, bench.expected_counter[COUNT_PSUM_STALLS], "passes after a core reset in a stall");
 
-    // reset with two TILE_BASE writes while rst_core_n is held low
+    // Reset with two TILE_BASE writes while rst_core_n is held low. BUS_ERROR
+    // is set in traffic before it, keeps its value through it, is written
+    // clear and set again while the core is held, and STATUS is read from
+    // the first hclk cycle after the pin rises.
     start = bench.edges_total;
     pass_begin(16'h0C00);
     bench.simple_tile(3000, 4000, 100, 1'b0);
     bench.simple_tile(3000, 4000, 100, 1'b1);
+    wait_edges(start + 1500, 40000);
+    set_bus_error(ADDR_COUNTERS + 12'(4 * COUNT_RUN_CYCLES), "in traffic before rst_core_n");
     wait_edges(start + 2000, 40000);
     core_reset_assert();
+    check_status(STATUS_CORE_RESET | STATUS_BUS_ERROR, STATUS_CORE_RESET | STATUS_BUS_ERROR, "BUS_ERROR while rst_core_n is low");
+    expect_bus_error(1'b1, ADDR_COUNTERS + 12'(4 * COUNT_KEPT), SIZE_WORD, 32'h0, "ERROR while rst_core_n is low");
     ahb_write(ADDR_TILE_BASE, 32'h0000_1800);
     ahb_write(ADDR_TILE_BASE, 32'h0000_2400);
+    set_bus_error(ADDR_ID, "while rst_core_n is low");
+    check_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS after an ERROR while rst_core_n is low");
     wait_hclk(COPY_HCLK);
     pass_begin(16'h2400);
     bench.simple_tile(2500, 4000, 100, 1'b0);
     bench.simple_tile(2500, 4000, 100, 1'b1);
-    core_reset_release();
+    core_reset_release(1'b1);
     wait_passes(100000);
     expect_register(ADDR_TILE_BASE, 32'hFFFF_FFFF, 32'h0000_2400, "TILE_BASE after two writes in core reset");
+    check_status(STATUS_CORE_RESET | STATUS_BUS_ERROR, STATUS_BUS_ERROR, "BUS_ERROR after the core reset");
+    clear_status(STATUS_BUS_ERROR);
 
     // a reset while idle, then a pass with counters checked
     psum_mode = READY_HIGH;
@@ -991,18 +1110,30 @@
 
     // reset just after the first fill beat, CTRL written in the first cycle after
     wait_fill(1, 5000);
+    set_bus_error(ADDR_COUNTERS + 12'(4 * COUNT_ACCEPTED), "in the fill before hresetn");
     wait_cycles(20);
     bus_reset_assert(4);
     bus_reset_release(1'b1, ADDR_CTRL, CTRL_ENABLE);
     ctrl_enable = 1'b1;
     expect_register(ADDR_CTRL, CTRL_ENABLE, CTRL_ENABLE, "CTRL written in the first cycle after hresetn");
     expect_register(ADDR_TILE_BASE, 32'hFFFF_FFFF, 32'h0, "TILE_BASE after hresetn");
+    check_status(STATUS_BUS_ERROR, 32'h0, "BUS_ERROR after hresetn");
 
-    // reset in the fill of the second tile, ENABLE left clear for a while
+    // Reset in the fill of the second tile, ENABLE left clear for a while.
+    // STATUS is read in the first cycle after and TILE_BASE in the second.
     wait_fill(bench.fill_beats + 100, 40000);
+    set_bus_error(ADDR_PSUM_STALLS, "in the second fill before hresetn");
     bus_reset_assert(5);
-    bus_reset_release(1'b0, ADDR_TILE_BASE, 32'h0);
-    if (ahb_rdata[0] !== 32'h0) bench.fail($sformatf("TILE_BASE reads %08h in the first cycle after hresetn", ahb_rdata[0]));
+    hclk_step();
+    hresetn = 1'b1;
+    ahb_count = 0;
+    ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
+    ahb_add(1'b0, ADDR_TILE_BASE, SIZE_WORD, '0, 1'b1);
+    ahb_run(1'b1);
+    expect_okay(0);
+    expect_okay(1);
+    check_first_status(ahb_rdata[0], "hresetn in the second fill");
+    if (ahb_rdata[1] !== 32'h0) bench.fail($sformatf("TILE_BASE reads %08h in the second cycle after hresetn", ahb_rdata[1]));
     expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after hresetn");
     wait_cycles(150);
     stopped = bench.fill_total;
@@ -1021,9 +1152,10 @@
     bench.simple_tile(2500, 4000, 100, 1'b1);
     hold_stall("hresetn in a psum_ready stall");
     start = cycle;
-    bus_reset_assert(60);
+    bus_reset_assert(60, 1'b1);
     bus_reset_release(1'b0, ADDR_PSUM_STALLS, 32'h0);
     if (ahb_rdata[0] !== 32'h0) check_stall_read(ahb_rdata[0], ahb_start_cycle[0], ahb_done_cycle[0], "first cycle after hresetn");
+    check_status(STATUS_BUS_ERROR, 32'h0, "BUS_ERROR after an ERROR cut short by hresetn");
     wait_cycles(counter_lag + 40);
     check_stall_copy("stall continued over hresetn");
     if (stall_gap_cycle >= start) bench.fail("the psum_ready stall broke off during hresetn");
@@ -1270,15 +1402,79 @@
     ahb_write(ADDR_CTRL, 32'h0);
     expect_register(ADDR_CTRL, CTRL_ENABLE, 32'h0, "CTRL.ENABLE clear");
 
-    // read-only registers ignore writes
-    ahb_write(ADDR_ID, 32'h0);
-    expect_register(ADDR_ID, 32'hFFFF_FFFF, id_value(), "ID after a write");
-    for (int i = 0; i < COUNTERS; i++) begin
-      ahb_write(ADDR_COUNTERS + 12'(4 * i), 32'h0BAD_0000 + i);
-      expect_register(ADDR_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "counter after a write");
+    // Writes to read-only registers get ERROR. Each register is read back
+    // while BUS_ERROR is set, and its data would set ENABLE, COUNTER_CLEAR
+    // and every STATUS clear if it reached CTRL or STATUS.
+    for (int i = 0; i <= COUNTERS; i++) begin
+      logic [11:0] address;
+      logic [31:0] expected;
+      address = i == 0 ? ADDR_ID : ADDR_COUNTERS + 12'(4 * (i - 1));
+      expected = i == 0 ? id_value() : 32'h0;
+      ahb_count = 0;
+      ahb_add(1'b1, address, SIZE_WORD, 32'hFFFF_FFFF, 1'b1);
+      ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
+      ahb_add(1'b0, address, SIZE_WORD, '0, 1'b1);
+      ahb_add(1'b0, ADDR_CTRL, SIZE_WORD, '0, 1'b1);
+      ahb_add(1'b0, ADDR_TILE_BASE, SIZE_WORD, '0, 1'b1);
+      ahb_add(1'b1, ADDR_STATUS, SIZE_WORD, STATUS_BUS_ERROR, 1'b1);
+      ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
+      ahb_run(1'b0);
+      expect_error(0);
+      for (int j = 1; j < 7; j++) expect_okay(j);
+      if (ahb_rdata[1] !== (STATUS_BUS_ERROR | {29'h0, STATE_LOAD}))
+        bench.fail($sformatf("write to %03h: STATUS reads %08h right after the ERROR", address, ahb_rdata[1]));
+      if (ahb_rdata[2] !== expected)
+        bench.fail($sformatf("write to %03h: it reads %08h after the ERROR, expected %08h", address, ahb_rdata[2], expected));
+      if (ahb_rdata[3] !== 32'h0 || ahb_rdata[4] !== 32'h0000_5A5A)
+        bench.fail($sformatf("write to %03h: CTRL reads %08h and TILE_BASE %08h after the ERROR", address, ahb_rdata[3], ahb_rdata[4]));
+      if (ahb_rdata[6] !== {29'h0, STATE_LOAD})
+        bench.fail($sformatf("write to %03h: STATUS reads %08h right after BUS_ERROR was written clear", address, ahb_rdata[6]));
     end
-    ahb_write(ADDR_STATUS, 32'hFFFF_FFCF);
-    check_status(32'hFFFF_FFFF, {29'h0, STATE_LOAD}, "STATUS after a write of its read-only bits");
+    wait_hclk(COPY_HCLK);
+    for (int i = 0; i < COUNTERS; i++)
+      expect_register(ADDR_COUNTERS + 12'(4 * i), 32'hFFFF_FFFF, 32'h0, "counter after refused writes");
+    expect_register(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after refused writes");
+
+    // each cause of ERROR sets BUS_ERROR, and the write-one-to-clear takes it back
+    expect_bus_error(1'b0, ADDR_STATUS, SIZE_BYTE, 32'h0, "byte read of STATUS");
+    expect_bus_error(1'b1, ADDR_TILE_BASE, 3'b001, 32'h0000_7777, "halfword write to TILE_BASE");
+    expect_bus_error(1'b0, 12'h034, SIZE_WORD, 32'h0, "read of 034");
+    expect_bus_error(1'b1, 12'hFFC, SIZE_WORD, 32'h0000_7777, "write to FFC");
+    expect_bus_error(1'b1, ADDR_PSUM_STALLS, SIZE_WORD, 32'h0000_7777, "write to PSUM_STALLS");
+
+    // Writing 0 to bit 6 leaves BUS_ERROR, and a refused write to STATUS with
+    // bit 6 set neither clears it nor touches the other bits.
+    set_bus_error(ADDR_ID, "before a write of 0 to bit 6");
+    ahb_write(ADDR_STATUS, 32'hFFFF_FF8F);
+    check_status(32'hFFFF_FFFF, STATUS_BUS_ERROR | {29'h0, STATE_LOAD}, "STATUS after a write of its read-only bits");
+    ahb_count = 0;
+    ahb_add(1'b1, ADDR_STATUS, SIZE_BYTE, 32'hFFFF_FFFF, 1'b1);
+    ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
+    ahb_run(1'b0);
+    expect_error(0);
+    expect_okay(1);
+    if (ahb_rdata[1] !== (STATUS_BUS_ERROR | {29'h0, STATE_LOAD}))
+      bench.fail($sformatf("STATUS reads %08h after a refused byte write of ones", ahb_rdata[1]));
+
+    // A clear in its data phase while the next transfer's address phase gets
+    // ERROR acts first, so the flag ends set. BUS_ERROR is set before the
+    // first two rounds and clear before the third.
+    for (int round = 0; round < 3; round++) begin
+      ahb_count = 0;
+      ahb_add(1'b1, ADDR_STATUS, SIZE_WORD, STATUS_BUS_ERROR, 1'b1);
+      if (round == 0) ahb_add(1'b1, ADDR_COUNTERS + 12'(4 * COUNT_RUN_CYCLES), SIZE_WORD, 32'h0, 1'b1);
+      else if (round == 1) ahb_add(1'b0, ADDR_CTRL, SIZE_BYTE, 32'h0, 1'b1);
+      else ahb_add(1'b1, 12'h040, SIZE_WORD, 32'h0, 1'b1);
+      ahb_add(1'b0, ADDR_STATUS, SIZE_WORD, '0, 1'b1);
+      ahb_run(1'b0);
+      expect_okay(0);
+      expect_error(1);
+      expect_okay(2);
+      if (ahb_rdata[2][6] !== 1'b1) bench.fail($sformatf("clear and ERROR back to back (round %0d): STATUS reads %08h, BUS_ERROR expected", round, ahb_rdata[2]));
+      if (round == 1) clear_status(STATUS_BUS_ERROR);
+    end
+    clear_status(STATUS_BUS_ERROR);
+    check_status(32'hFFFF_FFFF, {29'h0, STATE_LOAD}, "STATUS after BUS_ERROR was written clear");
 
     // sizes other than a word, and unmapped offsets
     for (int size = 0; size < 8; size++) begin
@@ -1302,13 +1498,17 @@
       expect_error(1);
     end
     expect_register(ADDR_TILE_BASE, 32'hFFFF_FFFF, 32'h0000_5A5A, "TILE_BASE after refused writes");
+    clear_status(STATUS_BUS_ERROR);
 
     // transfers without hsel, then back to back
     ahb_count = 0;
     ahb_add(1'b1, ADDR_TILE_BASE, SIZE_WORD, 32'h0000_0101, 1'b0);
     ahb_add(1'b1, ADDR_CTRL, SIZE_WORD, CTRL_ENABLE, 1'b0);
+    ahb_add(1'b1, ADDR_ID, SIZE_WORD, 32'h0, 1'b0);
+    ahb_add(1'b0, 12'h034, SIZE_WORD, 32'h0, 1'b0);
     ahb_run(1'b0);
     expect_register(ADDR_TILE_BASE, 32'hFFFF_FFFF, 32'h0000_5A5A, "TILE_BASE after a write without hsel");
+    check_status(STATUS_BUS_ERROR, 32'h0, "BUS_ERROR after refused transfers without hsel");
     ahb_count = 0;
     ahb_add(1'b1, ADDR_TILE_BASE, SIZE_WORD, 32'h0000_1111, 1'b1);
     ahb_add(1'b0, ADDR_TILE_BASE, SIZE_WORD, 32'h0, 1'b1);
@@ -1333,12 +1533,51 @@
     if (ahb_rdata[9] !== 32'h0000_3333) bench.fail($sformatf("back to back: TILE_BASE reads %08h", ahb_rdata[9]));
     if (ahb_rdata[11][0] !== 1'b0) bench.fail($sformatf("back to back: CTRL reads %08h after clearing ENABLE", ahb_rdata[11]));
     ahb_idle_noise = 1'b0;
+    check_status(STATUS_BUS_ERROR, STATUS_BUS_ERROR, "BUS_ERROR after the back-to-back sequence");
+    clear_status(STATUS_BUS_ERROR);
+
+    // IDLE and BUSY with hsel high, to ID and to an unmapped offset: OKAY, no wait state, flag alone
+    for (int k = 0; k < 4; k++) begin
+      hclk_step();
+      hsel = 1'b1;
+      haddr = k[0] ? 12'h034 : ADDR_ID;
+      htrans = k[1] ? TRANS_BUSY : TRANS_IDLE;
+      hwrite = 1'b1;
+      hsize = SIZE_WORD;
+      hclk_step();
+      hsel = 1'b0;
+      htrans = TRANS_IDLE;
+      for (int c = 0; c < 2; c++) begin
+        if (hreadyout !== 1'b1 || hresp !== 1'b0)
+          bench.fail($sformatf("%s to %03h: hreadyout %b hresp %b, expected OKAY with no wait state", k[1] ? "BUSY" : "IDLE", haddr, hreadyout, hresp));
+        hclk_step();
+      end
+    end
+    check_status(STATUS_BUS_ERROR, 32'h0, "BUS_ERROR after IDLE and BUSY transfers with hsel high");
+
+    // hresetn for exactly the first cycle of an ERROR, STATUS read in the first cycle after
+    hclk_step();
+    hsel = 1'b1;
+    haddr = ADDR_ID;
+    htrans = TRANS_NONSEQ;
+    hwrite = 1'b1;
+    hsize = SIZE_WORD;
+    hclk_step();
+    hsel = 1'b0;
+    htrans = TRANS_IDLE;
+    hresetn = 1'b0;
+    enable_event_cycle = cycle;
+    bus_reset_release(1'b0, ADDR_STATUS, 32'h0);
+    check_first_status(ahb_rdata[0], "hresetn in the first cycle of an ERROR");
+    check_status(STATUS_BUS_ERROR, 32'h0, "BUS_ERROR after hresetn in the first cycle of an ERROR");
 
-    // CTRL written in the first cycle after hresetn rises
+    // CTRL written in the first cycle after hresetn rises, BUS_ERROR set before
+    set_bus_error(ADDR_ID, "before hresetn");
     ahb_write(ADDR_TILE_BASE, 32'h0000_0777);
     bus_reset_assert(3);
     bus_reset_release(1'b1, ADDR_CTRL, CTRL_ENABLE);
     ctrl_enable = 1'b1;
+    check_status(STATUS_BUS_ERROR, 32'h0, "BUS_ERROR after hresetn");
     expect_register(ADDR_CTRL, CTRL_ENABLE, CTRL_ENABLE, "CTRL written in the first cycle after hresetn");
     expect_register(ADDR_TILE_BASE, 32'hFFFF_FFFF, 32'h0, "TILE_BASE after hresetn");
     wait_hclk(COPY_HCLK);
@@ -1393,7 +1632,22 @@
     if (ahb_done_cycle[0] < HISTORY)
       check_clear_window(int'(data), clear_low - 8, clear_high, ahb_done_cycle[0] - 1, ahb_done_cycle[0], "last clear after the traffic");
     check_status(STATUS_RANGE_ERROR | STATUS_ORDER_ERROR, STATUS_RANGE_ERROR, "RANGE_ERROR after the traffic");
-    clear_status(STATUS_RANGE_ERROR);
+
+    // refused writes of ones leave the counters and RANGE_ERROR as they are
+    read_counters(values);
+    ahb_count = 0;
+    ahb_add(1'b1, ADDR_STATUS, SIZE_BYTE, 32'hFFFF_FFFF, 1'b1);
+    ahb_add(1'b1, ADDR_CTRL, 3'b001, 32'hFFFF_FFFF, 1'b1);
+    ahb_add(1'b1, ADDR_ID, SIZE_WORD, 32'hFFFF_FFFF, 1'b1);
+    for (int i = 0; i < COUNTERS; i++) ahb_add(1'b1, ADDR_COUNTERS + 12'(4 * i), SIZE_WORD, 32'hFFFF_FFFF, 1'b1);
+    ahb_run(1'b0);
+    for (int i = 0; i < COUNTERS + 3; i++) expect_error(i);
+    wait_hclk(COPY_HCLK);
+    wait_counter_lag();
+    for (int i = 0; i < COUNTERS; i++)
+      expect_counter(i, values[i], "after refused writes of ones");
+    check_status(STATUS_RANGE_ERROR | STATUS_ORDER_ERROR | STATUS_BUS_ERROR, STATUS_RANGE_ERROR | STATUS_BUS_ERROR, "flags after refused writes of ones");
+    clear_status(STATUS_RANGE_ERROR | STATUS_BUS_ERROR);
     check_status(32'hFFFF_FFFF, {29'h0, STATE_LOAD}, "STATUS after the last clear");
     clear_counters();
     wait_hclk(100);
diff -ruN a/tb/sgu_tb_pkg.sv b/tb/sgu_tb_pkg.sv
--- a/tb/sgu_tb_pkg.sv
+++ b/tb/sgu_tb_pkg.sv
@@ -8,7 +8,7 @@
   localparam logic [11:0] ADDR_COUNTERS = 12'h010;
   localparam logic [11:0] ADDR_PSUM_STALLS = 12'h030;
   localparam int COUNTERS = 9;
-  localparam logic [7:0] RELEASE_CODE = 8'h02;
+  localparam logic [7:0] RELEASE_CODE = 8'h03;
 
   // COUNTER ORDER
   localparam int COUNT_TILES = 0;
@@ -27,12 +27,22 @@
   localparam logic [31:0] STATUS_CORE_RESET = 32'h8;
   localparam logic [31:0] STATUS_RANGE_ERROR = 32'h10;
   localparam logic [31:0] STATUS_ORDER_ERROR = 32'h20;
+  localparam logic [31:0] STATUS_BUS_ERROR = 32'h40;
   localparam logic [2:0] STATE_LOAD = 3'd1;
 
   // AHB CODES
   localparam logic [1:0] TRANS_IDLE = 2'b00;
+  localparam logic [1:0] TRANS_BUSY = 2'b01;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [2:0] SIZE_WORD = 3'b010;
+  localparam logic [2:0] SIZE_BYTE = 3'b000;
+
+  // Word reads of every register and word writes to CTRL, STATUS and
+  // TILE_BASE are OKAY. Everything else gets the two-cycle ERROR.
+  function automatic bit transfer_refused(logic write, logic [11:0] address, logic [2:0] size);
+    if (size != SIZE_WORD || address[1:0] != 2'b00 || address > ADDR_PSUM_STALLS) return 1'b1;
+    return write && (address == ADDR_ID || address >= ADDR_COUNTERS);
+  endfunction
 
   // STREAM CONSTANTS
   localparam logic [15:0] RESERVED_VERTEX = 16'hFFFF;
