`timescale 1ps / 1fs

package cdc_reset_tb_pkg;

  // SYNCHRONIZER WIRE MODEL
  int unsigned sync_instances = 0;
  int unsigned sync_arrivals = 0;
  int unsigned sync_delay_faults = 0;
  string       sync_delay_first_fault = "";

  // An arrival this close before an edge of the first flop may resolve either way.
  localparam realtime SETTLE_WINDOW = 25.0;

  int unsigned window_arrivals = 0;
  int unsigned window_resolved_old = 0;

  function automatic int unsigned run_seed();
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  function automatic bit wire_delays_on();
    int unsigned enabled = 1;
    void'($value$plusargs("wire_delay=%d", enabled));
    return enabled != 0;
  endfunction

  function automatic int unsigned name_hash(string name);
    int unsigned hash = 32'h811C_9DC5 ^ (run_seed() * 32'h9E37_79B1);
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ 32'(name[i])) * 32'h0100_0193;
    end
    return hash ^ (hash >> 15);
  endfunction

  // 50 to 250 ps in steps of 1 fs
  function automatic realtime wire_delay_for(string name);
    if (!wire_delays_on()) return 0.0;
    return 50.0 + real'(name_hash(name) % 200001) / 1000.0;
  endfunction

  // Draws from $urandom, which the testbench seeds from +seed before the clocks start.
  function automatic bit resolves_old();
    window_arrivals++;
    if ($urandom % 2 == 0) return 1'b0;
    window_resolved_old++;
    return 1'b1;
  endfunction

endpackage

// Synchronizer with a transport delay on its input wire, used in place of rtl/sgu_sync.sv.
module sgu_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  realtime           wire_delay;
  realtime           launched [$];
  logic              data_late;
  logic              late_before;                 // value before the last arrival
  realtime           late_changed_at = -1.0e9;
  logic [STAGES-1:0] stage;

  // Each change gets its own process, so a pulse shorter than the delay
  // still arrives. A delayed nonblocking assignment is inertial in Verilator.
  initial begin
    wire_delay = cdc_reset_tb_pkg::wire_delay_for($sformatf("%m"));
    cdc_reset_tb_pkg::sync_instances++;
    data_late = data_in;
    forever begin
      @(data_in);
      launched.push_back($realtime);
      if (wire_delay == 0.0) begin
        late_before = data_late;
        late_changed_at = $realtime;
        data_late = data_in;
      end else begin
        fork
          automatic logic value = data_in;
          begin
            #(wire_delay);
            late_before = data_late;
            late_changed_at = $realtime;
            data_late = value;
          end
        join_none
      end
    end
  end

  // Arrival time check
  initial begin
    forever begin
      @(data_late);
      cdc_reset_tb_pkg::sync_arrivals++;
      if (launched.size() == 0 || $realtime - launched[0] < wire_delay - 0.001
          || $realtime - launched[0] > wire_delay + 0.001) begin
        cdc_reset_tb_pkg::sync_delay_faults++;
        if (cdc_reset_tb_pkg::sync_delay_first_fault == "")
          cdc_reset_tb_pkg::sync_delay_first_fault = $sformatf("%m: change at %.3f ps, wire delay %.3f ps", $realtime, wire_delay);
      end
      if (launched.size() != 0) void'(launched.pop_front());
    end
  end

  // First flop
  // An arrival inside the settling window takes the old or the new value at
  // random, so a change can be seen one cycle late. An arrival in the same
  // time step but after this edge is taken old, as it should be.
  always @(posedge clk) begin
    logic first;
    first = data_late;
    if ($realtime - late_changed_at < cdc_reset_tb_pkg::SETTLE_WINDOW && cdc_reset_tb_pkg::resolves_old())
      first = late_before;
    stage <= {stage[STAGES-2:0], first};
  end

  assign data_out = stage[STAGES-1];

endmodule

module cdc_reset_tb;

  import cdc_reset_tb_pkg::*;

  localparam realtime BUS_PERIOD = 3333.0;
  localparam realtime CORE_DRIFT = 1.41421356;     // ps added to clk_core, so its phase against hclk sweeps
  localparam realtime CROSSING_BOUND = 1000.0;     // set_max_delay of every crossing
  localparam realtime WIRE_DELAY_MAX = 250.0;
  localparam realtime EARLY_WINDOW = 100000.0;     // clears written this soon after a reset are counted apart
  localparam int      EARLY_EDGES = 30;            // hclk edges in the early window
  localparam int      EVENT_SPACING = 25;          // hclk edges between two writes of one event
  localparam realtime LOOSE_EVENT_LIMIT = 400000.0;
  localparam realtime WARM_UP = 3000000.0;
  localparam realtime LIVE_LIMIT = 1000000.0;      // a loop takes a new word this soon after a reset or burst
  localparam realtime BURST_GAP_MAX = 120000.0;
  localparam int      GAP_BINS = 12;               // 10 ns each
  localparam int      CONTROL_WIDTH = 20;
  localparam int      STATUS_WIDTH = 294;
  localparam logic [STATUS_WIDTH-1:0] STATUS_RESET = STATUS_WIDTH'(8);
  localparam logic [31:0] COUNTER_FACTOR [9] = '{32'h0000_0001, 32'h9E37_79B1, 32'h85EB_CA77, 32'hC2B2_AE3D,
                                                 32'h27D4_EB2F, 32'h1656_67B1, 32'hD3A2_646D, 32'hFD70_46C5,
                                                 32'hB55A_4F09};

  // RUN SETTINGS
  int unsigned core_period_ps = 1111;
  int unsigned one_edge_bus_resets = 360;
  int unsigned long_bus_resets = 40;
  int unsigned core_resets = 540;
  int unsigned joint_resets = 60;
  int unsigned bus_write_resets = 150;
  int unsigned bursts = 900;
  realtime     core_period;
  realtime     copy_limit;
  string       rate_name;

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CLOCKS
  logic hclk = 1'b0;
  logic clk = 1'b0;
  realtime core_start = 0.0;

  // Edges are placed at absolute times, so the drift does not pile up rounding.
  task automatic run_core_clock();
    longint unsigned index = 0;
    forever begin
      #(core_start + index * core_period - $realtime);
      clk = 1'b1;
      #(core_start + index * core_period + core_period / 2.0 - $realtime);
      clk = 1'b0;
      index++;
    end
  endtask

  task automatic run_bus_clock();
    forever begin
      #(BUS_PERIOD / 2.0);
      hclk = 1'b1;
      #(BUS_PERIOD / 2.0);
      hclk = 1'b0;
    end
  endtask

  // DEVICE UNDER TEST
  logic         hresetn = 1'b0;
  logic         enable = 1'b0;
  logic [15:0]  tile_base = '0;
  logic [2:0]   slave_clears = '0;      // order, range, counter
  logic [2:0]   planned_clears = '0;    // placed next to a reset
  logic         write_counter_clear;
  logic         write_range_clear;
  logic         write_order_clear;
  logic [2:0]   status_state;
  logic         status_in_reset;
  logic         status_range_error;
  logic         status_order_error;
  logic [287:0] counter_values;
  logic         rst_n = 1'b0;
  logic         core_enable;
  logic [15:0]  core_tile_base;
  logic         core_counter_clear;
  logic         core_range_clear;
  logic         core_order_clear;
  logic [2:0]   core_state = '0;
  logic         core_clearing = 1'b0;
  logic         core_range_error = 1'b0;
  logic         core_order_error = 1'b0;
  logic [287:0] core_counter_values = '0;

  assign {write_order_clear, write_range_clear, write_counter_clear} = slave_clears | planned_clears;

  sgu_core_cdc u_dut (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .enable              (enable),
    .tile_base           (tile_base),
    .write_counter_clear (write_counter_clear),
    .write_range_clear   (write_range_clear),
    .write_order_clear   (write_order_clear),
    .status_state        (status_state),
    .status_in_reset     (status_in_reset),
    .status_range_error  (status_range_error),
    .status_order_error  (status_order_error),
    .counter_values      (counter_values),
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .core_enable         (core_enable),
    .core_tile_base      (core_tile_base),
    .core_counter_clear  (core_counter_clear),
    .core_range_clear    (core_range_clear),
    .core_order_clear    (core_order_clear),
    .core_state          (core_state),
    .core_clearing       (core_clearing),
    .core_range_error    (core_range_error),
    .core_order_error    (core_order_error),
    .core_counter_values (core_counter_values)
  );

  // Probe of the wire model
  logic probe_in = 1'b0;
  logic probe_out;

  sgu_sync u_probe (
    .clk      (1'b0),
    .data_in  (probe_in),
    .data_out (probe_out)
  );

  // Probe of the settling window
  logic window_probe_clock = 1'b0;
  logic window_probe_in = 1'b0;
  logic window_probe_out;

  sgu_sync u_window_probe (
    .clk      (window_probe_clock),
    .data_in  (window_probe_in),
    .data_out (window_probe_out)
  );

  // RATES
  // A loop with one request in flight launches once per round trip, a whole
  // number of launching-clock cycles. The synchronizer moves each capture by
  // less than one capturing-clock period, so two captures closer than the
  // quietest interval measured before the first reset, less one capturing
  // period, mean that more than one request is in flight.
  bit          measuring = 1'b0;
  bit          rate_checked = 1'b0;
  realtime     control_captured_at = -1.0;
  realtime     status_captured_at = -1.0;
  realtime     control_interval_min = 1.0e9;
  realtime     status_interval_min = 1.0e9;
  realtime     control_interval_bound = 0.0;
  realtime     status_interval_bound = 0.0;
  realtime     control_interval_last = 0.0;
  realtime     status_interval_last = 0.0;
  int unsigned control_captures = 0;
  int unsigned status_captures = 0;

  // ERRORS
  typedef enum int {
    HELD_CONTROL, HELD_STATUS, CONTROL_RATE, STATUS_RATE, CONTROL_STALL, STATUS_STALL,
    EVENT_TWICE, EVENT_UNWRITTEN, EVENT_LOST, EVENT_LATE, CORE_COPY, STATUS_MIXED,
    STATUS_STALE, STATUS_RESET_WORD, RESET_UNSEEN, WIRE_CONTROL_MIXED, WIRE_STATUS_MIXED,
    LOOP_STOPPED, ENABLE_EARLY, WRITE_LATE, STATUS_RESTART_LATE, BENCH, KIND_COUNT
  } error_kind_t;

  localparam string KIND_NAME [KIND_COUNT] = '{
    "control word taken while changing", "status word taken while changing",
    "control handshake too fast", "status handshake too fast",
    "control handshake stalled", "status handshake stalled",
    "event applied twice", "event applied without a write", "event lost", "event late",
    "core copy not presented by the bus", "status copy not the word of one edge",
    "status copy stale or out of order", "reset word with no reset", "core reset unseen on hclk",
    "control word mixed through the wire delays", "status word mixed through the wire delays",
    "loop stopped", "core ENABLE set after a bus reset before a write set it",
    "CTRL and TILE_BASE written after a bus reset late in the core",
    "status word after a core reset late", "bench self-check"};

  typedef enum int {
    START, BUS_ONE, BUS_TWO, BUS_FOUR, CORE_ONE, CORE_TWO, CORE_THREE, JOINT, BUS_WRITE,
    BUS_BURST, CORE_BURST, MIXED_BURST, EPOCH_KIND_COUNT
  } epoch_kind_t;

  localparam string EPOCH_NAME [EPOCH_KIND_COUNT] = '{
    "start", "one-edge bus", "two-edge bus", "four-edge bus", "one-cycle core", "two-cycle core",
    "three-cycle core", "both sides", "one-edge bus with a write after it", "bus burst",
    "core burst", "mixed burst"};

  int unsigned error_count = 0;
  int unsigned kind_errors [KIND_COUNT];
  bit          epoch_kinds [KIND_COUNT];
  epoch_kind_t epoch_kind = START;
  int unsigned epoch_total [EPOCH_KIND_COUNT];
  int unsigned epoch_faulty [EPOCH_KIND_COUNT];
  int unsigned epoch_from_normal [EPOCH_KIND_COUNT];
  int unsigned epoch_made_fast [EPOCH_KIND_COUNT];
  bit          epoch_failed = 1'b0;
  bit          epoch_fast = 1'b0;
  bit          epoch_normal_before = 1'b0;

  // A fault that repeats within one reset interval counts once.
  function automatic void fail(error_kind_t kind, string detail);
    if (epoch_kinds[kind]) return;
    epoch_kinds[kind] = 1'b1;
    epoch_failed = 1'b1;
    if (kind inside {CONTROL_RATE, STATUS_RATE}) epoch_fast = 1'b1;
    error_count++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= 3) begin
      $display("ERROR %.3f ns after %s reset: %s: %s", $realtime / 1000.0, EPOCH_NAME[epoch_kind], KIND_NAME[kind], detail);
    end
  endfunction

  // Whether a reset found both handshakes at the normal rate tells a new
  // fault from one left over by an earlier reset.
  function automatic void start_epoch(epoch_kind_t kind);
    if (epoch_failed) epoch_faulty[epoch_kind]++;
    if (epoch_normal_before) epoch_from_normal[epoch_kind]++;
    if (epoch_normal_before && epoch_fast) epoch_made_fast[epoch_kind]++;
    epoch_normal_before = rate_checked && control_interval_last >= control_interval_bound && status_interval_last >= status_interval_bound;
    epoch_kind = kind;
    epoch_total[kind]++;
    epoch_failed = 1'b0;
    epoch_fast = 1'b0;
    for (int i = 0; i < KIND_COUNT; i++) epoch_kinds[i] = 1'b0;
  endfunction

  // CORE WORD
  // Every field is a function of the edge number, so a word made from two
  // edges does not decode. CLEARING stays low, so only a reset can show the
  // core in reset on the hclk side.
  function automatic logic [STATUS_WIDTH-1:0] status_word(int unsigned number);
    logic [STATUS_WIDTH-1:0] word;
    word[2:0] = 3'(number % 5);
    word[3] = 1'b0;
    word[4] = number[3];
    word[5] = number[4];
    for (int i = 0; i < 9; i++) word[6 + 32 * i +: 32] = number * COUNTER_FACTOR[i];
    return word;
  endfunction

  function automatic bit edge_word(logic [STATUS_WIDTH-1:0] word);
    return word == status_word(word[37:6]);
  endfunction

  // RESET REQUESTS
  int unsigned bus_reset_request = 0;
  int unsigned core_reset_request = 0;
  int unsigned bus_reset_left = 0;
  int unsigned core_reset_left = 0;
  realtime     bus_low_at = 0.0;    // last hclk edge with hresetn low
  realtime     core_low_at = 0.0;   // last clk_core edge with rst_n low
  realtime     core_pulse_start = 0.0;
  realtime     reset_pulses [$];    // start and end of each rst_n pulse, in pairs
  int unsigned bus_reset_total = 0;
  int unsigned core_reset_total = 0;
  int unsigned bus_pulses = 0;       // counted at the pins, for bursts
  int unsigned core_pulses = 0;
  realtime     bus_fall_at = 0.0;    // H, the first hclk edge of a pulse with hresetn low
  int unsigned core_edges_after_fall = 0;

  function automatic realtime any_low_at();
    return bus_low_at > core_low_at ? bus_low_at : core_low_at;
  endfunction

  // BURSTS
  // While a burst runs, and until the copy limit after its last reset, the
  // core copies may hold any value presented since before the burst.
  bit          burst_active = 1'b0;
  realtime     burst_settle_from = -1.0e9;
  int unsigned burst_bus_resets = 0;
  int unsigned burst_core_resets = 0;
  int unsigned gap_cover [2][2][GAP_BINS];    // earlier side, later side (0 bus, 1 core), gap bin

  function automatic bit burst_settling();
    return burst_active || $realtime - burst_settle_from <= copy_limit + 4.0 * BUS_PERIOD;
  endfunction

  // LIVENESS
  // Resets still waiting for a new word of each loop
  realtime     control_live_from [$];
  realtime     status_live_from [$];
  realtime     control_live_worst = 0.0;
  realtime     status_live_worst = 0.0;

  function automatic void expect_new_words();
    realtime reset_at = any_low_at();
    if (control_captured_at <= reset_at) control_live_from.push_back(reset_at);
    if (status_captured_at <= reset_at) status_live_from.push_back(reset_at);
  endfunction

  function automatic void new_word(bit status);
    if (status) begin
      while (status_live_from.size() != 0 && status_live_from[0] < $realtime) begin
        if ($realtime - status_live_from[0] > status_live_worst) status_live_worst = $realtime - status_live_from[0];
        void'(status_live_from.pop_front());
      end
    end else begin
      while (control_live_from.size() != 0 && control_live_from[0] < $realtime) begin
        if ($realtime - control_live_from[0] > control_live_worst) control_live_worst = $realtime - control_live_from[0];
        void'(control_live_from.pop_front());
      end
    end
  endfunction

  // WRITE RIGHT AFTER A BUS RESET
  // The address phase follows the first edge that samples hresetn high, the
  // data phase starts at the next edge, and the register takes the value at
  // the edge after that. The copy limit counts from the start of the data
  // phase.
  bit          bus_write_armed = 1'b0;
  int unsigned bus_write_step = 0;
  bit          bus_write_waiting = 1'b0;
  logic [15:0] bus_write_base = '0;
  realtime     bus_write_data_at = 0.0;
  realtime     bus_write_worst = 0.0;
  int unsigned bus_writes_made = 0;
  int unsigned bus_writes_seen = 0;
  bit          enable_written_after_fall = 1'b0;

  // STATUS AFTER A CORE RESET
  // The core shows itself in reset for its 64-cycle clear, so the bound
  // allows 80 clk_core cycles more than the copy limit.
  bit          core_bound_armed = 1'b0;
  bit          core_bound_waiting = 1'b0;
  realtime     core_bound_fall_at = 0.0;
  realtime     core_bound_rise_at = 0.0;
  int unsigned core_bound_rise_edge = 0;
  realtime     core_bound_limit;
  realtime     core_bound_worst = 0.0;
  int unsigned core_bounds_armed = 0;
  int unsigned core_bounds_seen = 0;

  // EVENT BOOKKEEPING
  // The last writes of each event, in fixed rings, because an array of
  // queues loses entries in the simulator.
  localparam int RING = 8;

  realtime     write_time [3][RING];
  realtime     write_after_reset [3][RING];
  bit          write_exact [3][RING];
  bit          write_applied [3][RING];
  bit          write_closed [3][RING];
  int unsigned write_count [3];
  int unsigned exact_applied = 0;
  int unsigned early_applied = 0;
  realtime     exact_worst = 0.0;
  int unsigned loose_applied = 0;
  int unsigned loose_dropped = 0;

  // A write taken with hresetn sampled high and rst_n high must be applied
  // exactly once, however soon after a reset of either side it comes. A
  // pulse taken while hresetn is low is no write, and one taken while rst_n
  // is low may be lost, so both are only held to at most once.
  function automatic void record_write(int index, bit bus_high);
    int slot = int'(write_count[index] % RING);
    write_time[index][slot] = $realtime;
    write_after_reset[index][slot] = $realtime - any_low_at();
    write_exact[index][slot] = bus_high && rst_n && $realtime > core_low_at;
    write_applied[index][slot] = 1'b0;
    write_closed[index][slot] = 1'b0;
    write_count[index]++;
  endfunction

  function automatic string write_name(int index, int slot);
    return $sformatf("event %0d written at %.3f ns, %.3f ns after the last edge in reset", index,
                     write_time[index][slot] / 1000.0, write_after_reset[index][slot] / 1000.0);
  endfunction

  // A write stays exact only if no reset of either side began before it was applied.
  function automatic bit still_exact(int index, int slot);
    return write_exact[index][slot] && any_low_at() < write_time[index][slot];
  endfunction

  function automatic void record_application(int index);
    int slot = int'((write_count[index] + RING - 1) % RING);
    if (write_count[index] == 0) begin
      fail(EVENT_UNWRITTEN, $sformatf("event %0d applied, never written", index));
    end else if (write_applied[index][slot]) begin
      fail(EVENT_TWICE, $sformatf("%s applied again", write_name(index, slot)));
    end else if (write_closed[index][slot]) begin
      fail(EVENT_UNWRITTEN, $sformatf("event %0d applied after its write at %.3f ns had expired", index, write_time[index][slot] / 1000.0));
    end else begin
      write_applied[index][slot] = 1'b1;
      if (!still_exact(index, slot)) begin
        loose_applied++;
      end else if ($realtime - write_time[index][slot] <= copy_limit) begin
        exact_applied++;
        if (write_after_reset[index][slot] <= EARLY_WINDOW) early_applied++;
        if ($realtime - write_time[index][slot] > exact_worst) exact_worst = $realtime - write_time[index][slot];
      end else begin
        fail(EVENT_LATE, $sformatf("%s applied %.3f ns later", write_name(index, slot),
                                   ($realtime - write_time[index][slot]) / 1000.0));
      end
    end
  endfunction

  function automatic void expire_writes();
    for (int index = 0; index < 3; index++) begin
      for (int slot = 0; slot < RING; slot++) begin
        if (slot < write_count[index] && !write_applied[index][slot] && !write_closed[index][slot]) begin
          if (still_exact(index, slot) && $realtime - write_time[index][slot] > copy_limit) begin
            write_closed[index][slot] = 1'b1;
            fail(EVENT_LOST, $sformatf("%s", write_name(index, slot)));
          end else if ($realtime - write_time[index][slot] > LOOSE_EVENT_LIMIT) begin
            write_closed[index][slot] = 1'b1;
            loose_dropped++;
          end
        end
      end
    end
  endfunction

  // BUS SIDE
  // The register slave: TILE_BASE and ENABLE written now and then, and event
  // pulses of one hclk cycle. Writes of one event are at least 25 hclk
  // cycles apart, longer than the copy limit, so each application has one
  // write to answer. Clears placed next to a reset hold off the countdown
  // writes until they are done.
  typedef struct {
    logic [16:0] value;   // tile_base, enable
    realtime     start;
  } presented_t;

  presented_t  presented [$];
  int unsigned write_countdown = 40;
  int unsigned since_write = 0;
  bit          write_request = 1'b0;
  int unsigned bus_edges = 0;
  bit          bus_was_low = 1'b0;
  int          event_edge [3] = '{-1000, -1000, -1000};   // hclk edge that took the last write of each event
  bit          clears_planned = 1'b0;

  // Events whose last write is far enough back for one taken at the next edge
  function automatic logic [2:0] free_events();
    logic [2:0] free;
    for (int i = 0; i < 3; i++) free[i] = int'(bus_edges) + 1 - event_edge[i] >= EVENT_SPACING;
    return free;
  endfunction

  function automatic void present(logic [16:0] value);
    presented_t entry;
    if (presented.size() != 0 && presented[$].value == value) return;
    entry.value = value;
    entry.start = $realtime;
    presented.push_back(entry);
    while (!burst_settling() && presented.size() > 2 && $realtime - presented[1].start > copy_limit + 2 * BUS_PERIOD)
      void'(presented.pop_front());
  endfunction

  always @(posedge hclk) begin
    bus_edges++;

    // Writes taken at this edge
    begin
      automatic logic [2:0] taken = {write_order_clear, write_range_clear, write_counter_clear};
      for (int i = 0; i < 3; i++) begin
        if (taken[i]) begin
          record_write(i, hresetn);
          event_edge[i] = int'(bus_edges);
        end
      end
    end

    // Reset pin
    if (bus_reset_request != 0) begin
      bus_reset_left = bus_reset_request;
      bus_reset_request = 0;
    end
    hresetn <= bus_reset_left == 0;
    if (bus_reset_left != 0) bus_reset_left--;

    // Register slave
    slave_clears <= '0;
    if (!hresetn) begin
      if (!bus_was_low) begin
        bus_pulses++;
        bus_fall_at = $realtime;
        core_edges_after_fall = 0;
        enable_written_after_fall = 1'b0;
      end
      bus_low_at = $realtime;
      tile_base <= '0;
      enable <= 1'b0;
      present('0);
      write_countdown = random_range(0, 1) == 0 ? 0 : random_range(2, 40);
      if (bus_write_armed) begin
        bus_write_armed = 1'b0;
        bus_write_step = 1;
      end
    end else if (bus_write_step != 0) begin
      bus_write_step++;
      if (bus_write_step == 3) bus_write_data_at = $realtime;
      if (bus_write_step == 4) begin
        bus_write_step = 0;
        do bus_write_base = 16'(random32()); while (bus_write_base == '0 || bus_write_base == core_tile_base);
        tile_base <= bus_write_base;
        enable <= 1'b1;
        present({bus_write_base, 1'b1});
        enable_written_after_fall = 1'b1;
        bus_write_waiting = 1'b1;
        bus_writes_made++;
        write_countdown = random_range(25, 40);
        since_write = 0;
      end
    end else if ((write_countdown == 0 && !clears_planned) || (write_request && since_write >= EVENT_SPACING)) begin
      logic [16:0] value;
      write_countdown = random_range(EVENT_SPACING, 40);
      since_write = 0;
      slave_clears <= 3'(random_range(0, 7)) & free_events();
      if (random_range(0, 1) == 0) begin
        value = 17'(random32());
        tile_base <= value[16:1];
        enable <= value[0];
        present(value);
        if (value[0]) enable_written_after_fall = 1'b1;
      end
    end else if (write_countdown != 0) begin
      write_countdown--;
    end
    write_request = 1'b0;
    since_write++;
    bus_was_low = !hresetn;
  end

  // CORE SIDE
  int unsigned core_edges = 0;

  always @(posedge clk) begin
    core_edges++;
    if ($realtime > bus_fall_at) core_edges_after_fall++;

    // Reset pin
    if (!rst_n) core_low_at = $realtime;
    if (core_reset_request != 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
    end
    if (core_reset_left != 0 && rst_n) begin
      core_pulse_start = $realtime + core_period;
      core_pulses++;
    end
    if (core_reset_left == 0 && !rst_n) begin
      reset_pulses.push_back(core_pulse_start);
      reset_pulses.push_back($realtime);
      if (core_bound_armed) begin
        core_bound_armed = 1'b0;
        core_bound_waiting = 1'b1;
        core_bound_fall_at = core_pulse_start;
        core_bound_rise_at = $realtime;
        core_bound_rise_edge = core_edges;
      end
    end
    rst_n <= core_reset_left == 0;
    if (core_reset_left != 0) core_reset_left--;

    // Core word of this edge
    {core_counter_values, core_order_error, core_range_error, core_clearing, core_state} <= status_word(core_edges);

    // Events
    if (core_counter_clear) record_application(0);
    if (core_range_clear) record_application(1);
    if (core_order_clear) record_application(2);
  end

  function automatic realtime core_edge_time(int unsigned number);
    return core_start + real'(number - 1) * core_period;
  endfunction

  // HELD WORDS
  // A captured word must be unchanged for the crossing's 1.0 ns plus one
  // period of the capturing clock, so it has settled by the edge at which the
  // synchronized request appears. A word launched with its request is held
  // for two periods plus the request's wire delay, which meets this at 1.0 GHz.
  logic [CONTROL_WIDTH-1:0] control_now = '0;
  logic [CONTROL_WIDTH-1:0] control_before = '0;
  realtime                  control_changed_at = -1.0e9;
  int unsigned              control_changes = 0;
  logic [STATUS_WIDTH-1:0]  status_now = STATUS_RESET;
  logic [STATUS_WIDTH-1:0]  status_before = STATUS_RESET;
  realtime                  status_changed_at = -1.0e9;
  int unsigned              status_changes = 0;
  realtime                  control_bit_delay [CONTROL_WIDTH];
  realtime                  status_bit_delay [STATUS_WIDTH];

  always @(u_dut.control_held) begin
    control_before = control_now;
    control_now = u_dut.control_held;
    control_changed_at = $realtime;
    control_changes++;
  end

  always @(u_dut.status_held) begin
    status_before = status_now;
    status_now = u_dut.status_held;
    status_changed_at = $realtime;
    status_changes++;
  end

  // CONTROL CHECKS (clk_core)
  always @(posedge clk) begin
    if (u_dut.control_capture) begin
      control_captures++;
      new_word(1'b0);
      assert ($realtime - control_changed_at >= CROSSING_BOUND + core_period)
      else fail(HELD_CONTROL, $sformatf("control_held %05h changed %.3f ns before the capture, was %05h",
                                       control_now, ($realtime - control_changed_at) / 1000.0, control_before));

      // The word as each bit's own wire delay would deliver it
      if ($realtime - control_changed_at <= WIRE_DELAY_MAX) begin
        logic [CONTROL_WIDTH-1:0] taken;
        for (int i = 0; i < CONTROL_WIDTH; i++)
          taken[i] = $realtime - control_bit_delay[i] >= control_changed_at ? control_now[i] : control_before[i];
        if (taken != control_now && taken != control_before)
          fail(WIRE_CONTROL_MIXED, $sformatf("taken %05h from %05h and %05h (tile_base %04h, enable %0d)",
                                             taken, control_before, control_now, taken[16:1], taken[0]));
      end

      if (control_captured_at >= 0.0) begin
        automatic realtime interval = $realtime - control_captured_at;
        control_interval_last = interval;
        if (measuring && interval < control_interval_min) control_interval_min = interval;
        if (rate_checked && interval < control_interval_bound)
          fail(CONTROL_RATE, $sformatf("captures %.3f ns apart, bound %.3f ns", interval / 1000.0, control_interval_bound / 1000.0));
      end
      control_captured_at = $realtime;
    end

    // The core copies must be values the bus presented within the copy limit,
    // counted from the rise where a bus reset replaced them. Within a burst
    // the limit counts from its last reset.
    if (rate_checked) begin
      automatic bit tile_base_known = 1'b0;
      automatic bit enable_known = 1'b0;
      automatic bit reset_near = $realtime - core_low_at <= copy_limit + core_period;
      automatic bit settling = burst_settling();
      for (int i = presented.size() - 1; i >= 0; i--) begin
        if (settling || i == presented.size() - 1 || $realtime - presented[i + 1].start <= copy_limit + 4.0 * BUS_PERIOD) begin
          if (presented[i].value[16:1] == core_tile_base) tile_base_known = 1'b1;
          if (presented[i].value[0] == core_enable) enable_known = 1'b1;
        end
      end
      if (reset_near && core_tile_base == '0) tile_base_known = 1'b1;
      if (reset_near && !core_enable) enable_known = 1'b1;
      if (!tile_base_known || !enable_known)
        fail(CORE_COPY, $sformatf("core_tile_base %04h core_enable %0d, bus tile_base %04h enable %0d",
                                  core_tile_base, core_enable, tile_base, enable));
    end
  end

  // CORE ENABLE AFTER A BUS RESET (clk_core)
  // Read half a cycle after each edge, so the values are those the edge left.
  // ENABLE must be 0 from the fourth edge after H until a write after H sets
  // it, and after a write right after the reset, until that word arrives.
  always @(negedge clk) begin
    if (core_edges_after_fall >= 4 && !enable_written_after_fall && core_enable)
      fail(ENABLE_EARLY, $sformatf("core_enable high at clk_core edge %0d after the bus reset at %.3f ns",
                                   core_edges_after_fall, bus_fall_at / 1000.0));
    if (bus_write_waiting) begin
      automatic realtime edge_at = $realtime - core_period / 2.0;
      if (core_enable && core_tile_base == bus_write_base) begin
        bus_write_waiting = 1'b0;
        bus_writes_seen++;
        if (edge_at - bus_write_data_at > bus_write_worst) bus_write_worst = edge_at - bus_write_data_at;
        if (edge_at - bus_write_data_at > copy_limit)
          fail(WRITE_LATE, $sformatf("tile base %04h and ENABLE reached the core %.3f ns after the data phase at %.3f ns",
                                     bus_write_base, (edge_at - bus_write_data_at) / 1000.0, bus_write_data_at / 1000.0));
      end else if (core_enable && core_edges_after_fall >= 4) begin
        fail(ENABLE_EARLY, $sformatf("core_enable high with tile base %04h before %04h arrived", core_tile_base, bus_write_base));
      end else if (edge_at - bus_write_data_at > copy_limit) begin
        bus_write_waiting = 1'b0;
        fail(WRITE_LATE, $sformatf("tile base %04h and ENABLE written with the data phase at %.3f ns not in the core, which holds %04h and %0d",
                                   bus_write_base, bus_write_data_at / 1000.0, core_tile_base, core_enable));
      end
    end
  end

  // STATUS CHECKS (hclk)
  int unsigned status_number_last = 0;
  realtime     in_reset_seen_at = -1.0;

  always @(posedge hclk) begin
    logic [STATUS_WIDTH-1:0] shown;
    shown = {counter_values, status_order_error, status_range_error, status_in_reset, status_state};

    if (u_dut.status_capture) begin
      status_captures++;
      new_word(1'b1);
      assert ($realtime - status_changed_at >= CROSSING_BOUND + BUS_PERIOD)
      else fail(HELD_STATUS, $sformatf("status_held changed %.3f ns before the capture", ($realtime - status_changed_at) / 1000.0));

      if ($realtime - status_changed_at <= WIRE_DELAY_MAX) begin
        logic [STATUS_WIDTH-1:0] taken;
        for (int i = 0; i < STATUS_WIDTH; i++)
          taken[i] = $realtime - status_bit_delay[i] >= status_changed_at ? status_now[i] : status_before[i];
        if (taken != STATUS_RESET && !edge_word(taken))
          fail(WIRE_STATUS_MIXED, $sformatf("counter 0 reads edge %0d, counter 1 %08h, state %0d", taken[37:6], taken[69:38], taken[2:0]));
      end

      if (status_captured_at >= 0.0) begin
        automatic realtime interval = $realtime - status_captured_at;
        status_interval_last = interval;
        if (measuring && interval < status_interval_min) status_interval_min = interval;
        if (rate_checked && interval < status_interval_bound)
          fail(STATUS_RATE, $sformatf("captures %.3f ns apart, bound %.3f ns", interval / 1000.0, status_interval_bound / 1000.0));
      end
      status_captured_at = $realtime;
    end

    // Copy shown on the bus
    if (status_in_reset) in_reset_seen_at = $realtime;
    if (shown == STATUS_RESET) begin
      if (rate_checked && $realtime - core_low_at > copy_limit + BUS_PERIOD && $realtime - bus_low_at > copy_limit + BUS_PERIOD)
        fail(STATUS_RESET_WORD, "status shows the core in reset");
    end else if (!edge_word(shown)) begin
      fail(STATUS_MIXED, $sformatf("counter 0 reads edge %0d, counter 1 %08h, state %0d", shown[37:6], shown[69:38], shown[2:0]));
    end else begin
      if (shown[37:6] < status_number_last)
        fail(STATUS_STALE, $sformatf("edge %0d shown after edge %0d", shown[37:6], status_number_last));
      else if (rate_checked && $realtime - core_edge_time(shown[37:6]) > copy_limit)
        fail(STATUS_STALE, $sformatf("edge %0d is %.3f ns old", shown[37:6], ($realtime - core_edge_time(shown[37:6])) / 1000.0));
      status_number_last = shown[37:6];
    end

    // A word taken after a core reset, with the reset word shown first
    if (core_bound_waiting) begin
      automatic realtime edge_at = $realtime - BUS_PERIOD;
      if (shown != STATUS_RESET && edge_word(shown) && shown[37:6] >= core_bound_rise_edge) begin
        core_bound_waiting = 1'b0;
        core_bounds_seen++;
        if (edge_at - core_bound_rise_at > core_bound_worst) core_bound_worst = edge_at - core_bound_rise_at;
        if (in_reset_seen_at < core_bound_fall_at)
          fail(STATUS_RESTART_LATE, $sformatf("edge %0d shown after rst_n rose at %.3f ns, with no reset word before it",
                                              shown[37:6], core_bound_rise_at / 1000.0));
        else if (edge_at - core_bound_rise_at > core_bound_limit)
          fail(STATUS_RESTART_LATE, $sformatf("edge %0d shown %.3f ns after rst_n rose at %.3f ns",
                                              shown[37:6], (edge_at - core_bound_rise_at) / 1000.0, core_bound_rise_at / 1000.0));
      end else if (edge_at - core_bound_rise_at > core_bound_limit) begin
        core_bound_waiting = 1'b0;
        fail(STATUS_RESTART_LATE, $sformatf("no word of edge %0d or later %.3f ns after rst_n rose at %.3f ns, reset word %0s",
                                            core_bound_rise_edge, core_bound_limit / 1000.0, core_bound_rise_at / 1000.0,
                                            in_reset_seen_at < core_bound_fall_at ? "not shown" : "shown"));
      end
    end

    // Each core reset must show as the reset word for at least one hclk cycle.
    while (reset_pulses.size() >= 2 && $realtime - reset_pulses[1] > copy_limit + 2 * BUS_PERIOD) begin
      if (in_reset_seen_at < reset_pulses[0])
        fail(RESET_UNSEEN, $sformatf("rst_n low from %.3f ns to %.3f ns", reset_pulses[0] / 1000.0, reset_pulses[1] / 1000.0));
      void'(reset_pulses.pop_front());
      void'(reset_pulses.pop_front());
    end

    // Each loop takes a new word within 1 us of every reset or burst.
    if (control_live_from.size() != 0 && $realtime - control_live_from[0] > LIVE_LIMIT) begin
      fail(LOOP_STOPPED, $sformatf("control loop took no word after the reset at %.3f ns", control_live_from[0] / 1000.0));
      void'(control_live_from.pop_front());
    end
    if (status_live_from.size() != 0 && $realtime - status_live_from[0] > LIVE_LIMIT) begin
      fail(LOOP_STOPPED, $sformatf("status loop took no word after the reset at %.3f ns", status_live_from[0] / 1000.0));
      void'(status_live_from.pop_front());
    end

    // Handshakes keep running outside resets.
    if (rate_checked && $realtime - any_low_at() > copy_limit) begin
      if ($realtime - control_captured_at > copy_limit)
        fail(CONTROL_STALL, $sformatf("no capture since %.3f ns", control_captured_at / 1000.0));
      if ($realtime - status_captured_at > copy_limit)
        fail(STATUS_STALL, $sformatf("no capture since %.3f ns", status_captured_at / 1000.0));
    end

    expire_writes();
  end

  // SEQUENCE
  epoch_kind_t schedule [$];

  task automatic wait_traffic();
    #(real'(random_range(420000, 620000)) + real'(random32() % 1000) / 1000.0);
  endtask

  // A write just before or after a core reset, where the handshake is disturbed
  task automatic core_reset_with_write(int unsigned cycles);
    automatic int choice = random_range(0, 2);
    automatic realtime gap = real'(random_range(0, 12000)) + real'(random32() % 1000) / 1000.0;
    if (choice == 0) begin
      write_request = 1'b1;
      #(gap / 2.0);
      core_reset_request = cycles;
    end else begin
      core_reset_request = cycles;
      if (choice == 1) begin
        #(gap);
        write_request = 1'b1;
      end
    end
  endtask

  // Each event is written once, at the first, second or third hclk edge
  // after the reset pin rises or at a random edge up to 100 ns later. The
  // pulses change 1 ps after an edge, so the next edge takes them.
  int unsigned early_clears [2][4];    // bus or core reset; edge 1, 2, 3 or later

  task automatic write_clears_after_reset(bit core_side);
    int unsigned edge_of [3];
    int unsigned last = 0;
    logic [2:0]  free;
    logic [2:0]  events;
    clears_planned = 1'b1;
    for (int i = 0; i < 3; i++) begin
      edge_of[i] = random_range(0, 3) != 0 ? random_range(1, 3) : random_range(4, EARLY_EDGES);
      if (edge_of[i] > last) last = edge_of[i];
    end
    if (core_side) @(posedge rst_n);
    else @(posedge hresetn);
    #1.0;
    for (int n = 1; n <= int'(last); n++) begin
      free = free_events();
      events = '0;
      for (int i = 0; i < 3; i++) begin
        if (edge_of[i] == n && free[i]) begin
          events[i] = 1'b1;
          early_clears[core_side][n > 3 ? 3 : n - 1]++;
        end
      end
      planned_clears = events;
      @(posedge hclk);
      #1.0;
    end
    planned_clears = '0;
    write_countdown = random_range(EVENT_SPACING, 40);
    since_write = 0;
    clears_planned = 1'b0;
  endtask

  task automatic wait_reset_done();
    #(6.0 * BUS_PERIOD);
  endtask

  // Two to four resets, 0 to 120 ns apart, so that they land in every step
  // of a restart of either loop. A mixed burst alternates the sides. Resets
  // of one side closer than a pulse merge, so the pins are counted.
  task automatic reset_burst(epoch_kind_t kind);
    automatic int unsigned count = random_range(2, 4);
    automatic int unsigned bus_before = bus_pulses;
    automatic int unsigned core_before = core_pulses;
    automatic int first_side = random_range(0, 1);
    automatic int earlier_side = 0;
    burst_active = 1'b1;
    for (int i = 0; i < count; i++) begin
      automatic int side = kind == BUS_BURST ? 0 : kind == CORE_BURST ? 1 : (first_side + i) % 2;
      if (i != 0) begin
        automatic realtime gap = real'(random_range(0, int'(BURST_GAP_MAX) - 1)) + real'(random32() % 1000) / 1000.0;
        #(gap);
        gap_cover[earlier_side][side][int'($floor(gap / (BURST_GAP_MAX / GAP_BINS)))]++;
      end
      if (side == 0) bus_reset_request = 1;
      else core_reset_request = random_range(1, 3);
      earlier_side = side;
    end
    wait_reset_done();
    burst_bus_resets += bus_pulses - bus_before;
    burst_core_resets += core_pulses - core_before;
    bus_reset_total += bus_pulses - bus_before;
    core_reset_total += core_pulses - core_before;
    burst_settle_from = any_low_at();
    burst_active = 1'b0;
  endtask

  initial begin
    int unsigned seed;

    void'($value$plusargs("core_period=%d", core_period_ps));
    void'($value$plusargs("one_edge_bus_resets=%d", one_edge_bus_resets));
    void'($value$plusargs("long_bus_resets=%d", long_bus_resets));
    void'($value$plusargs("core_resets=%d", core_resets));
    void'($value$plusargs("joint_resets=%d", joint_resets));
    void'($value$plusargs("bus_write_resets=%d", bus_write_resets));
    void'($value$plusargs("bursts=%d", bursts));
    seed = run_seed();
    random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    void'($urandom(seed * 32'h2C1B_3C6D + 32'h297A_2D39));
    core_period = real'(core_period_ps) + CORE_DRIFT;
    copy_limit = 16.0 * BUS_PERIOD + 16.0 * core_period;
    core_bound_limit = 16.0 * BUS_PERIOD + 96.0 * core_period;
    rate_name = $sformatf("%.3f ns", real'(core_period_ps) / 1000.0);
    core_start = 1300.0 + real'(random32() % 1000);

    for (int i = 0; i < CONTROL_WIDTH; i++) control_bit_delay[i] = wire_delay_for($sformatf("control_held[%0d]", i));
    for (int i = 0; i < STATUS_WIDTH; i++) status_bit_delay[i] = wire_delay_for($sformatf("status_held[%0d]", i));

    // Wire model: a pulse shorter than the delay must arrive whole.
    #100.0;
    if (wire_delays_on()) begin
      realtime sent_at;
      realtime rise_at;
      realtime fall_at;
      sent_at = $realtime;
      rise_at = -1.0;
      fall_at = -1.0;
      fork
        begin
          @(posedge u_probe.data_late);
          rise_at = $realtime;
          @(negedge u_probe.data_late);
          fall_at = $realtime;
        end
      join_none
      probe_in = 1'b1;
      #(u_probe.wire_delay / 2.0);
      probe_in = 1'b0;
      #(2.0 * WIRE_DELAY_MAX);
      if (rise_at - sent_at < u_probe.wire_delay - 0.001 || rise_at - sent_at > u_probe.wire_delay + 0.001
          || fall_at - rise_at < u_probe.wire_delay / 2.0 - 0.001 || fall_at - rise_at > u_probe.wire_delay / 2.0 + 0.001)
        fail(BENCH, $sformatf("pulse of %.3f ps sent at %.3f ps arrived from %.3f to %.3f ps",
                              u_probe.wire_delay / 2.0, sent_at, rise_at, fall_at));
      else
        $display("wire model: %.3f ps pulse arrived %.3f ps late", u_probe.wire_delay / 2.0, rise_at - sent_at);

      // Settling window: an arrival 10 ps before the edge resolves either
      // way, one 40 ps before is taken new, one 10 ps after is taken old.
      begin
        int unsigned outcome [3][2];
        for (int i = 0; i < 3; i++) outcome[i] = '{0, 0};
        for (int trial = 0; trial < 96; trial++) begin
          automatic int lead_index = trial % 3;
          automatic realtime lead = lead_index == 0 ? 10.0 : lead_index == 1 ? 40.0 : -10.0;
          automatic logic previous = window_probe_in;
          window_probe_in = !previous;
          #(u_window_probe.wire_delay + lead);
          window_probe_clock = 1'b1;
          #1.0;
          outcome[lead_index][u_window_probe.stage[0] == previous ? 0 : 1]++;
          window_probe_clock = 1'b0;
          #(2.0 * WIRE_DELAY_MAX);
        end
        if (outcome[0][0] == 0 || outcome[0][1] == 0 || outcome[1][0] != 0 || outcome[2][1] != 0)
          fail(BENCH, $sformatf("settling window took old and new %0d and %0d times 10 ps before the edge, %0d and %0d 40 ps before, %0d and %0d 10 ps after",
                                outcome[0][0], outcome[0][1], outcome[1][0], outcome[1][1], outcome[2][0], outcome[2][1]));
        else
          $display("settling window: %0d of %0d arrivals 10 ps before the edge taken old, none 40 ps before, all 10 ps after",
                   outcome[0][0], outcome[0][0] + outcome[0][1]);
        cdc_reset_tb_pkg::window_arrivals = 0;
        cdc_reset_tb_pkg::window_resolved_old = 0;
      end
    end

    // Both sides start in reset.
    core_start += $realtime;
    bus_reset_request = 6;
    core_reset_request = 12;
    fork
      run_core_clock();
      run_bus_clock();
    join_none

    // Quiet intervals before the first reset
    #(WARM_UP / 6.0);
    measuring = 1'b1;
    #(WARM_UP);
    measuring = 1'b0;
    control_interval_bound = control_interval_min - core_period;
    status_interval_bound = status_interval_min - BUS_PERIOD;
    $display("%s: quietest intervals %.3f ns control, %.3f ns status; bounds %.3f ns and %.3f ns", rate_name,
             control_interval_min / 1000.0, status_interval_min / 1000.0,
             control_interval_bound / 1000.0, status_interval_bound / 1000.0);
    if (control_captures == 0 || status_captures == 0 || control_changes == 0 || status_changes == 0)
      fail(BENCH, "no capture or no change of a held word before the first reset");
    if (control_interval_bound < 2.0 * BUS_PERIOD)
      fail(CONTROL_RATE, "the quietest interval before any reset is shorter than one request per round trip allows");
    if (status_interval_bound < 2.0 * core_period)
      fail(STATUS_RATE, "the quietest interval before any reset is shorter than one request per round trip allows");
    rate_checked = 1'b1;

    // Reset sweep in random order
    repeat (one_edge_bus_resets) schedule.push_back(BUS_ONE);
    repeat (long_bus_resets / 2) schedule.push_back(BUS_TWO);
    repeat (long_bus_resets - long_bus_resets / 2) schedule.push_back(BUS_FOUR);
    for (int i = 0; i < core_resets; i++) schedule.push_back(epoch_kind_t'(CORE_ONE + i % 3));
    repeat (joint_resets) schedule.push_back(JOINT);
    repeat (bus_write_resets) schedule.push_back(BUS_WRITE);
    for (int i = 0; i < bursts; i++) schedule.push_back(epoch_kind_t'(BUS_BURST + i % 3));
    for (int i = schedule.size() - 1; i > 0; i--) begin
      automatic int j = random_range(0, i);
      automatic epoch_kind_t kind = schedule[i];
      schedule[i] = schedule[j];
      schedule[j] = kind;
    end

    foreach (schedule[i]) begin
      wait_traffic();
      start_epoch(schedule[i]);
      case (schedule[i])
        BUS_ONE: bus_reset_request = 1;
        BUS_TWO: bus_reset_request = 2;
        BUS_FOUR: bus_reset_request = 4;
        BUS_WRITE: begin
          bus_write_armed = 1'b1;
          bus_reset_request = 1;
        end
        CORE_ONE, CORE_TWO, CORE_THREE: begin
          core_bound_armed = 1'b1;
          core_bounds_armed++;
          core_reset_with_write(schedule[i] - CORE_ONE + 1);
        end
        BUS_BURST, CORE_BURST, MIXED_BURST: reset_burst(schedule[i]);
        default: begin
          automatic int unsigned bus_edges_low = random_range(1, 4);
          automatic int unsigned core_cycles_low = random_range(1, 3);
          automatic realtime gap = real'(random_range(0, 10000)) + real'(random32() % 1000) / 1000.0;
          if (random_range(0, 1) == 0) begin
            bus_reset_request = bus_edges_low;
            #(gap);
            core_reset_request = core_cycles_low;
          end else begin
            core_reset_request = core_cycles_low;
            #(gap);
            bus_reset_request = bus_edges_low;
          end
          bus_reset_total++;
          core_reset_total++;
        end
      endcase
      if (schedule[i] inside {BUS_ONE, BUS_TWO, BUS_FOUR, BUS_WRITE}) begin
        bus_reset_total++;
        fork
          write_clears_after_reset(1'b0);
        join_none
      end
      if (schedule[i] inside {CORE_ONE, CORE_TWO, CORE_THREE}) begin
        core_reset_total++;
        fork
          write_clears_after_reset(1'b1);
        join_none
      end
      wait_reset_done();
      expect_new_words();
    end
    wait_traffic();
    #(LIVE_LIMIT);
    start_epoch(START);

    // Wire model over the whole run
    if (wire_delays_on() && sync_instances < 5)
      fail(BENCH, $sformatf("only %0d synchronizer models", sync_instances));
    if (sync_arrivals < 100)
      fail(BENCH, $sformatf("only %0d synchronizer input changes", sync_arrivals));
    if (sync_delay_faults != 0)
      fail(BENCH, $sformatf("%0d arrivals off their wire delay, first %s", sync_delay_faults, sync_delay_first_fault));
    if (window_resolved_old < 20 || window_arrivals - window_resolved_old < 20)
      fail(BENCH, $sformatf("%0d arrivals in the settling window, %0d taken old", window_arrivals, window_resolved_old));

    // Stimulus reached
    if (bus_writes_made != bus_write_resets || core_bounds_seen + kind_errors[STATUS_RESTART_LATE] < core_bounds_armed)
      fail(BENCH, $sformatf("%0d of %0d writes after a bus reset made, %0d of %0d core resets followed to a new word",
                            bus_writes_made, bus_write_resets, core_bounds_seen, core_bounds_armed));
    for (int side = 0; side < 2; side++)
      if ((side == 0 ? one_edge_bus_resets + long_bus_resets + bus_write_resets : core_resets) >= 30)
        for (int bin = 0; bin < 4; bin++)
          if (early_clears[side][bin] == 0)
            fail(BENCH, $sformatf("no clear written %s after a %s reset", bin == 3 ? "4 to 30 hclk edges" : $sformatf("at hclk edge %0d", bin + 1),
                                  side == 0 ? "bus" : "core"));
    if (bursts >= 30) begin
      for (int earlier = 0; earlier < 2; earlier++)
        for (int later = 0; later < 2; later++)
          for (int bin = 0; bin < GAP_BINS; bin++)
            if (gap_cover[earlier][later][bin] == 0)
              fail(BENCH, $sformatf("no %s reset %0d to %0d ns after a %s reset in a burst", later == 0 ? "bus" : "core",
                                    bin * 10, bin * 10 + 10, earlier == 0 ? "bus" : "core"));
    end

    // SUMMARY
    $display("%s: %0d control and %0d status captures; events applied once %0d, at most %.3f ns after the write; written before a reset or in one %0d applied and %0d dropped",
             rate_name, control_captures, status_captures, exact_applied, exact_worst / 1000.0, loose_applied, loose_dropped);
    $display("%s: %0d events written within %.0f ns after a reset applied once; clears written at hclk edge 1, 2, 3 and 4 to %0d after a bus reset %0d, %0d, %0d and %0d, after a core reset %0d, %0d, %0d and %0d",
             rate_name, early_applied, EARLY_WINDOW / 1000.0, EARLY_EDGES, early_clears[0][0], early_clears[0][1], early_clears[0][2], early_clears[0][3],
             early_clears[1][0], early_clears[1][1], early_clears[1][2], early_clears[1][3]);
    for (int i = 0; i < KIND_COUNT; i++)
      if (kind_errors[i] != 0) $display("%s: %s after %0d resets", rate_name, KIND_NAME[i], kind_errors[i]);
    for (int i = BUS_ONE; i < EPOCH_KIND_COUNT; i++)
      $display("%s: %s %s followed by an error: %0d of %0d; a handshake too fast after %0d of the %0d that found both normal",
               rate_name, EPOCH_NAME[i], i >= BUS_BURST ? "bursts" : "resets", epoch_faulty[i], epoch_total[i],
               epoch_made_fast[i], epoch_from_normal[i]);
    begin
      automatic int unsigned fewest [2][2];
      for (int earlier = 0; earlier < 2; earlier++)
        for (int later = 0; later < 2; later++) begin
          fewest[earlier][later] = gap_cover[earlier][later][0];
          for (int bin = 1; bin < GAP_BINS; bin++)
            if (gap_cover[earlier][later][bin] < fewest[earlier][later]) fewest[earlier][later] = gap_cover[earlier][later][bin];
        end
      $display("%s: bursts held %0d bus and %0d core resets; fewest in a 10 ns gap bin up to 120 ns: %0d bus after bus, %0d core after bus, %0d core after core, %0d bus after core",
               rate_name, burst_bus_resets, burst_core_resets, fewest[0][0], fewest[0][1], fewest[1][1], fewest[1][0]);
    end
    $display("%s: CTRL and TILE_BASE written right after a bus reset reached the core at most %.3f ns after the data phase (%0d writes, bound %.3f ns)",
             rate_name, bus_write_worst / 1000.0, bus_writes_seen, copy_limit / 1000.0);
    $display("%s: a status word taken after a core reset showed at most %.3f ns after rst_n rose (%0d resets, bound %.3f ns)",
             rate_name, core_bound_worst / 1000.0, core_bounds_seen, core_bound_limit / 1000.0);
    $display("%s: a new word at most %.3f ns (control) and %.3f ns (status) after a reset or burst, limit %.3f ns",
             rate_name, control_live_worst / 1000.0, status_live_worst / 1000.0, LIVE_LIMIT / 1000.0);
    $display("%s: %0d synchronizer arrivals inside the %.0f ps settling window, %0d taken old",
             rate_name, window_arrivals, SETTLE_WINDOW, window_resolved_old);
    $display("cdc reset %s: %0d bus resets, %0d core resets, %0d errors", rate_name, bus_reset_total, core_reset_total, error_count);
    if (error_count != 0) $fatal(1, "cdc reset %s FAILED", rate_name);
    $finish;
  end

endmodule
