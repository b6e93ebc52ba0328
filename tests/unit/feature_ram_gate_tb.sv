`timescale 1ps / 1ps

module feature_ram_gate_tb;

  localparam int HALF_PERIOD = 556;
  localparam int WORDS = 256;
  localparam int RANDOM_CYCLES = 100000;

  // CLOCK
  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // WRAPPER
  // The inputs come from registers on clk, as in the feature bank, so they
  // change at the edge where a clock gate's latch closes.
  logic        chip_enable = 1'b0;
  logic        write_enable = 1'b0;
  logic [7:0]  address = '0;
  logic [31:0] write_data = '0;
  logic [31:0] read_data;

  sgu_feature_ram dut (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // REFERENCE MEMORY
  // A read gives its word after the edge and the output keeps it while
  // chip_enable is low. A write leaves the output unknown until the next read.
  logic [31:0] memory [WORDS];
  bit          written [WORDS];
  logic [31:0] expected = '0;
  bit          expected_known = 1'b0;
  string       phase = "load";
  int          compared [string];
  int          mismatched [string];
  int          error_count = 0;

  // Each negedge first checks the result of the last edge, then applies the
  // inputs that the next edge will take.
  always @(negedge clk) begin
    if (expected_known) begin
      if (!compared.exists(phase)) compared[phase] = 0;
      compared[phase]++;
      if (read_data !== expected) begin
        error_count++;
        if (!mismatched.exists(phase)) mismatched[phase] = 0;
        mismatched[phase]++;
        if (error_count <= 10)
          $display("ERROR %0t ps %s: read_data %08h, expected %08h", $time, phase, read_data, expected);
      end
    end

    if (chip_enable) begin
      if (write_enable) begin
        memory[address] = write_data;
        written[address] = 1'b1;
        expected_known = 1'b0;
      end else begin
        expected = memory[address];
        expected_known = written[address];
      end
    end
  end

  // DRIVE
  // The sequence sets the next inputs at the falling edge and the registers
  // take them at the rising edge.
  logic        next_enable = 1'b0;
  logic        next_write = 1'b0;
  logic [7:0]  next_address = '0;
  logic [31:0] next_data = '0;

  always @(posedge clk) begin
    chip_enable <= next_enable;
    write_enable <= next_write;
    address <= next_address;
    write_data <= next_data;
  end

  task automatic drive(logic enable, logic write, logic [7:0] where, logic [31:0] data);
    @(negedge clk);
    next_enable = enable;
    next_write = write;
    next_address = where;
    next_data = data;
  endtask

  task automatic write_word(logic [7:0] where, logic [31:0] data);
    drive(1'b1, 1'b1, where, data);
  endtask

  task automatic read_word(logic [7:0] where);
    drive(1'b1, 1'b0, where, random32());
  endtask

  // Idle cycles carry noise on every other input, which the macro must ignore.
  task automatic idle(int cycles);
    logic write;
    logic [7:0] where;
    repeat (cycles) begin
      write = random32() % 2 == 1;
      where = 8'(random32());
      drive(1'b0, write, where, random32());
    end
  endtask

  // A second address whose word differs from the first one's.
  function automatic logic [7:0] other_address(logic [7:0] where);
    logic [7:0] other;
    other = 8'(int'(where) + 1 + random_below(WORDS - 1));
    while (memory[other] === memory[where]) other = other + 8'd1;
    return other;
  endfunction

  localparam int GAPS = 7;
  localparam int GAP [GAPS] = '{1, 2, 3, 4, 7, 16, 61};

  initial begin
    int seed;
    int enable_percent;
    int write_percent;
    int total;
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] target;
    logic write;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    repeat (4) void'(random32());

    // LOAD
    idle(3);
    for (int i = 0; i < WORDS; i++) write_word(8'(i), random32());
    idle(1);

    // FIRST READ AFTER THE GATE OPENS
    phase = "first read after idle";
    for (int g = 0; g < GAPS; g++) begin
      first = 8'(random32());
      second = other_address(first);
      read_word(first);
      idle(GAP[g]);
      read_word(second);
      idle(1);
      target = 8'(random32());
      write_word(target, random32());
      idle(GAP[g]);
      read_word(first);
      read_word(second);
      idle(1);
    end

    // WRITE, IDLE, READ BACK
    phase = "read back after idle";
    for (int g = 0; g < GAPS; g++) begin
      first = 8'(random32());
      second = other_address(first);
      read_word(second);
      write_word(first, ~memory[first]);
      idle(GAP[g]);
      read_word(first);
      idle(1);
      write_word(first, random32());
      write_word(second, random32());
      idle(GAP[g]);
      read_word(second);
      read_word(first);
      idle(1);
    end

    // OUTPUT HELD WHILE IDLE
    phase = "held while idle";
    for (int g = 0; g < GAPS; g++) begin
      first = 8'(random32());
      read_word(first);
      idle(GAP[g] + 8);
      read_word(other_address(first));
      idle(GAP[g]);
    end

    // RANDOM TRAFFIC
    // Segments change the enable and write rates, and some use only a few
    // addresses so that reads often meet recent writes.
    phase = "random";
    total = 0;
    while (total < RANDOM_CYCLES) begin
      int length;
      int span;
      int low;
      enable_percent = 5 + random_below(95);
      write_percent = random_below(60);
      span = (random_below(3) == 0) ? 4 : WORDS;
      low = random_below(WORDS);
      length = 50 + random_below(400);
      for (int c = 0; c < length; c++) begin
        if (random_below(100) < enable_percent) begin
          write = random_below(100) < write_percent;
          target = 8'(low + random_below(span));
          drive(1'b1, write, target, random32());
        end else begin
          idle(1);
        end
      end
      total += length;
    end
    idle(2);

    // RESULT
    if (error_count == 0) begin
      $display("feature RAM wrapper matches the reference, seed %0d: first read after idle %0d, read back after idle %0d, held while idle %0d, random %0d cycles compared",
        seed, compared["first read after idle"], compared["read back after idle"], compared["held while idle"], compared["random"]);
      $finish;
    end else begin
      $display("feature RAM wrapper FAILED, seed %0d: %0d mismatches", seed, error_count);
      foreach (mismatched[name]) $display("  %s: %0d of %0d compared cycles", name, mismatched[name], compared[name]);
      $fatal(1, "feature RAM wrapper differs from the reference");
    end
  end

endmodule
