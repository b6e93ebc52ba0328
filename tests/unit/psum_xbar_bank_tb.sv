`timescale 1ps / 1ps

module psum_xbar_bank_tb #(
  parameter int PSUM_BANKS = 5
);

  localparam int LANES = 6;
  localparam int HALF_PERIOD = 556;
  localparam int SETTLE_CYCLES = 20;
  localparam int TIMEOUT_CYCLES = 20000;

  // CLOCK AND PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  logic [LANES-1:0]         product_valid = '0;
  logic [16*LANES-1:0]      product_key = '0;
  logic [3*LANES-1:0]       product_bank = '0;
  logic [6*LANES-1:0]       product_index = '0;
  logic [32*LANES-1:0]      product_value = '0;
  logic [LANES-1:0]         credit_return;
  logic [PSUM_BANKS-1:0]    update_valid;
  logic [16*PSUM_BANKS-1:0] update_key;
  logic [6*PSUM_BANKS-1:0]  update_index;
  logic [32*PSUM_BANKS-1:0] update_value;
  logic [PSUM_BANKS-1:0]    update_ready = '1;
  logic                     busy;
  logic [2:0]               count_updates;

  sgu_psum_xbar #(
    .LANES            (LANES),
    .PSUM_BANKS       (PSUM_BANKS),
    .LANE_QUEUE_DEPTH (12),
    .PAIR_QUEUE_DEPTH (2)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .product_valid (product_valid),
    .product_key   (product_key),
    .product_bank  (product_bank),
    .product_index (product_index),
    .product_value (product_value),
    .credit_return (credit_return),
    .update_valid  (update_valid),
    .update_key    (update_key),
    .update_index  (update_index),
    .update_value  (update_value),
    .update_ready  (update_ready),
    .busy          (busy),
    .count_updates (count_updates)
  );

  // ROOM BANK OF A NUMBER PAST THE LAST BANK
  // The number clears its lower bits from the top down until it names a bank.
  function automatic int room_bank(input int bank);
    if (PSUM_BANKS == 5) begin
      return 4;
    end
    if (PSUM_BANKS == 6) begin
      return (bank == 6) ? 4 : 5;
    end
    return 5;
  endfunction

  // CREDIT AND UPDATE COUNTS
  int credits [LANES];
  int updates [PSUM_BANKS];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && credit_return[l]) begin
        credits[l] <= credits[l] + 1;
      end
    end
    for (int b = 0; b < PSUM_BANKS; b++) begin
      if (rst_n && update_valid[b]) begin
        updates[b] <= updates[b] + 1;
      end
    end
  end

  // STEPS
  task automatic send(input int lane, input int bank, input logic [15:0] key);
    @(negedge clk);
    product_valid[lane] = 1'b1;
    product_key[16*lane +: 16] = key;
    product_bank[3*lane +: 3] = 3'(bank);
    product_value[32*lane +: 32] = {16'h3F80, key};
    @(negedge clk);
    product_valid[lane] = 1'b0;
  endtask

  task automatic settle;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  task automatic expect_counts(input string step, input int lane, input int credit_count, input int update_count [PSUM_BANKS]);
    if (credits[lane] != credit_count) begin
      $error("%s: lane %0d returned %0d credits, expected %0d", step, lane, credits[lane], credit_count);
    end
    for (int b = 0; b < PSUM_BANKS; b++) begin
      if (updates[b] != update_count[b]) begin
        $error("%s: bank %0d gave %0d updates, expected %0d", step, b, updates[b], update_count[b]);
      end
    end
  endtask

  // STIMULUS
  int cases = 0;
  int credit_base;
  int update_base [PSUM_BANKS];
  int room;
  logic [15:0] key = 16'h0100;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int bank = PSUM_BANKS; bank < 8; bank++) begin
      room = room_bank(bank);
      for (int lane = 0; lane < LANES; lane++) begin

        // Held while the room bank's queue of this lane is full, and every other bank free.
        credit_base = credits[lane];
        update_base = updates;
        update_ready = '1;
        update_ready[room] = 1'b0;
        send(lane, room, key);
        send(lane, room, key + 16'd1);
        send(lane, bank, key + 16'd2);
        key = key + 16'd3;
        settle();
        expect_counts($sformatf("bank number %0d with bank %0d full", bank, room), lane, credit_base + 2, update_base);

        update_ready[room] = 1'b1;
        settle();
        update_base[room] = update_base[room] + 2;
        expect_counts($sformatf("bank number %0d after bank %0d drains", bank, room), lane, credit_base + 3, update_base);
        cases = cases + 1;

        // Dropped at once while only the room bank has room, and no bank takes it.
        credit_base = credits[lane];
        update_base = updates;
        update_ready = '0;
        for (int other = 0; other < PSUM_BANKS; other++) begin
          if (other != room) begin
            send(lane, other, key);
            send(lane, other, key + 16'd1);
            key = key + 16'd2;
          end
        end
        send(lane, bank, key);
        key = key + 16'd1;
        settle();
        expect_counts($sformatf("bank number %0d with every bank but %0d full", bank, room), lane, credit_base + 2 * PSUM_BANKS - 1, update_base);

        update_ready = '1;
        settle();
        for (int other = 0; other < PSUM_BANKS; other++) begin
          if (other != room) begin
            update_base[other] = update_base[other] + 2;
          end
        end
        expect_counts($sformatf("bank number %0d after the other banks drain", bank), lane, credit_base + 2 * PSUM_BANKS - 1, update_base);
        if (busy) begin
          $error("bank number %0d: the crossbar is still busy once every queue has drained", bank);
        end
        cases = cases + 1;
      end
    end

    $display("bank numbers past the last bank follow their room bank in %0d cases", cases);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (cycle >= TIMEOUT_CYCLES);
    $error("no verdict within %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

endmodule
