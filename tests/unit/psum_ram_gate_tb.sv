`timescale 1ps / 1ps

module psum_ram_gate_tb;

  localparam int HALF_PERIOD = 556;
  localparam int ENTRIES = 64;
  localparam int RANDOM_CYCLES = 100000;

  // CLOCK
  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // WRAPPER
  // The inputs come from registers on clk, as in the partial-sum bank, so
  // they change at the edge where the clock gates' latches close.
  logic        read_enable = 1'b0;
  logic [5:0]  read_index = '0;
  logic [48:0] read_entry;
  logic        write_enable = 1'b0;
  logic [5:0]  write_index = '0;
  logic [48:0] write_entry = '0;

  sgu_psum_ram dut (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .read_entry   (read_entry),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_entry  (write_entry)
  );

  // RANDOM NUMBERS
  longint unsigned random_state = 64'hD1B5_4A32_D192_ED03;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [48:0] random_entry();
    return 49'(random64());
  endfunction

  // REFERENCE MEMORY
  // A read gives its entry after the edge and the output keeps it while
  // read_enable is low, whatever the write port does. A read of the index
  // written at the same edge is undefined and is not compared.
  logic [48:0] memory [ENTRIES];
  bit          written [ENTRIES];
  logic [48:0] expected = '0;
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
      if (read_entry !== expected) begin
        error_count++;
        if (!mismatched.exists(phase)) mismatched[phase] = 0;
        mismatched[phase]++;
        if (error_count <= 10)
          $display("ERROR %0t ps %s: read_entry %013h, expected %013h", $time, phase, read_entry, expected);
      end
    end

    if (read_enable) begin
      expected = memory[read_index];
      expected_known = written[read_index] && !(write_enable && write_index == read_index);
    end
    if (write_enable) begin
      memory[write_index] = write_entry;
      written[write_index] = 1'b1;
    end
  end

  // DRIVE
  // The sequence sets the next inputs at the falling edge and the registers
  // take them at the rising edge. A disabled port carries noise on its index
  // and data, which the macro must ignore.
  bit          read_on = 1'b0;
  logic [5:0]  read_at = '0;
  bit          write_on = 1'b0;
  logic [5:0]  write_at = '0;
  logic [48:0] write_value = '0;
  logic        next_read_enable = 1'b0;
  logic [5:0]  next_read_index = '0;
  logic        next_write_enable = 1'b0;
  logic [5:0]  next_write_index = '0;
  logic [48:0] next_write_entry = '0;

  always @(posedge clk) begin
    read_enable <= next_read_enable;
    read_index <= next_read_index;
    write_enable <= next_write_enable;
    write_index <= next_write_index;
    write_entry <= next_write_entry;
  end

  task automatic step();
    @(negedge clk);
    next_read_enable = read_on;
    next_read_index = read_on ? read_at : 6'(random64());
    next_write_enable = write_on;
    next_write_index = write_on ? write_at : 6'(random64());
    next_write_entry = write_on ? write_value : random_entry();
    read_on = 1'b0;
    write_on = 1'b0;
  endtask

  function automatic void read_port(logic [5:0] where);
    read_on = 1'b1;
    read_at = where;
  endfunction

  function automatic void write_port(logic [5:0] where, logic [48:0] value);
    write_on = 1'b1;
    write_at = where;
    write_value = value;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  // A second index whose entry differs from the first one's.
  function automatic logic [5:0] other_index(logic [5:0] where);
    logic [5:0] other;
    other = 6'(int'(where) + 1 + random_below(ENTRIES - 1));
    while (memory[other] === memory[where]) other = other + 6'd1;
    return other;
  endfunction

  localparam int GAPS = 7;
  localparam int GAP [GAPS] = '{1, 2, 3, 4, 7, 16, 61};

  initial begin
    int seed;
    int read_percent;
    int write_percent;
    int total;
    logic [5:0] first;
    logic [5:0] second;
    logic [5:0] target;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    repeat (4) void'(random64());

    // LOAD
    idle(3);
    for (int i = 0; i < ENTRIES; i++) begin
      write_port(6'(i), random_entry());
      step();
    end
    idle(1);

    // FIRST READ AFTER THE READ GATE OPENS
    // Once with the write port idle and once with it writing other indices.
    phase = "first read after idle";
    for (int busy = 0; busy < 2; busy++) begin
      for (int g = 0; g < GAPS; g++) begin
        first = 6'(random64());
        second = other_index(first);
        read_port(first);
        step();
        for (int c = 0; c < GAP[g]; c++) begin
          if (busy != 0) begin
            target = 6'(int'(first) + 2 + random_below(ENTRIES - 3));
            write_port(target, random_entry());
          end
          step();
        end
        if (busy != 0 && memory[second] === memory[first]) second = other_index(first);
        read_port(second);
        step();
        idle(1);
      end
    end

    // WRITE, IDLE, READ BACK
    // The read port runs on other indices while the write gate is closed.
    phase = "read back after idle";
    for (int g = 0; g < GAPS; g++) begin
      first = 6'(random64());
      write_port(first, ~memory[first]);
      step();
      for (int c = 0; c < GAP[g]; c++) begin
        if (c % 2 == 1) read_port(6'(int'(first) + 1 + random_below(ENTRIES - 1)));
        step();
      end
      read_port(first);
      step();
      idle(1);
    end

    // OUTPUT HELD WHILE THE READ PORT IS IDLE
    // Writes to the index just read, and to others, must not reach the output.
    phase = "held while idle";
    for (int g = 0; g < GAPS; g++) begin
      first = 6'(random64());
      read_port(first);
      step();
      write_port(first, ~memory[first]);
      step();
      for (int c = 0; c < GAP[g] + 6; c++) begin
        target = 6'(random64());
        write_port(target, random_entry());
        step();
      end
      read_port(first);
      step();
      idle(GAP[g]);
    end

    // RANDOM TRAFFIC
    // Segments change both enable rates, and some use only a few indices
    // so that reads often meet writes, also at the same edge.
    phase = "random";
    total = 0;
    while (total < RANDOM_CYCLES) begin
      int length;
      int span;
      int low;
      read_percent = random_below(100);
      write_percent = random_below(100);
      span = (random_below(3) == 0) ? 3 : ENTRIES;
      low = random_below(ENTRIES);
      length = 50 + random_below(400);
      for (int c = 0; c < length; c++) begin
        if (random_below(100) < read_percent) read_port(6'(low + random_below(span)));
        if (random_below(100) < write_percent) begin
          target = 6'(low + random_below(span));
          write_port(target, random_entry());
        end
        step();
      end
      total += length;
    end
    idle(2);

    // RESULT
    if (error_count == 0) begin
      $display("partial-sum RAM wrapper matches the reference, seed %0d: first read after idle %0d, read back after idle %0d, held while idle %0d, random %0d cycles compared",
        seed, compared["first read after idle"], compared["read back after idle"], compared["held while idle"], compared["random"]);
      $finish;
    end else begin
      $display("partial-sum RAM wrapper FAILED, seed %0d: %0d mismatches", seed, error_count);
      foreach (mismatched[name]) $display("  %s: %0d of %0d compared cycles", name, mismatched[name], compared[name]);
      $fatal(1, "partial-sum RAM wrapper differs from the reference");
    end
  end

endmodule
