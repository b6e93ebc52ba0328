`timescale 1ps / 1ps

module adder_cancel_tb;

  localparam int HALF_PERIOD = 556;
  localparam int LATENCY = 3;
  localparam int PATTERNS = 4;
  localparam logic [7:0] EXPONENT = 8'd127;

  // CLOCK AND PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        out_valid;
  logic [31:0] sum;

  sgu_fp32_add dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .out_valid (out_valid),
    .sum       (sum)
  );

  // OPERANDS OF ONE DIFFERENCE
  // The operands differ by difference * 2^(EXPONENT - 150), and the larger
  // one's exponent is above the smaller one's by apart (0 or 1).  Such a
  // difference is exact in FP32 while it has at most 24 bits, and with
  // equal exponents it has at most 23.
  function automatic logic [23:0] filler(input int lead, input int pattern);
    logic [23:0] mask;
    mask = (24'd1 << lead) - 24'd1;
    return mask & (24'h5A3C96 ^ 24'(pattern * 24'h13579B));
  endfunction

  function automatic void operands(input int lead, input int apart, input int pattern,
                                   output logic [31:0] larger, output logic [31:0] smaller);
    int difference;
    int lowest;
    int choices;
    int small_mantissa;
    int large_mantissa;
    difference = (1 << lead) | int'(filler(lead, pattern));
    if (apart == 0) begin
      choices = 32'h80_0000 - difference;
      small_mantissa = 32'h80_0000 + (pattern * 32'h2B_1D3F) % choices;
      large_mantissa = small_mantissa + difference;
    end else begin
      lowest = (difference > 32'h80_0000) ? 32'h80_0000 : 32'h100_0000 - difference;
      lowest += (lowest + difference) % 2;
      choices = (32'hFF_FFFF - lowest) / 2 + 1;
      small_mantissa = lowest + 2 * ((pattern * 32'h1_0F1D) % choices);
      large_mantissa = (small_mantissa + difference) / 2;
    end
    larger = {1'b0, EXPONENT + 8'(apart), 23'(large_mantissa)};
    smaller = {1'b0, EXPONENT, 23'(small_mantissa)};
  endfunction

  function automatic logic [31:0] exact_difference(input int lead, input int pattern);
    logic [24:0] difference;
    logic [22:0] fraction;
    difference = (25'd1 << lead) | 25'(filler(lead, pattern));
    fraction = 23'(difference << (23 - lead));
    return {1'b0, EXPONENT + 8'(lead) - 8'd23, fraction};
  endfunction

  // EXPECTED SUMS
  logic [31:0] expected [$];
  logic [31:0] sent_a [$];
  logic [31:0] sent_b [$];
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("sum %08x with none expected", sum);
        errors++;
      end else begin
        if (sum !== expected[0]) begin
          if (errors < 10) begin
            $display("%08x + %08x: sum %08x, expected %08x", sent_a[0], sent_b[0], sum, expected[0]);
          end
          errors++;
        end
        checked++;
        void'(expected.pop_front());
        void'(sent_a.pop_front());
        void'(sent_b.pop_front());
      end
    end
  end

  task automatic send(input logic [31:0] left, input logic [31:0] right, input logic [31:0] result);
    a <= left;
    b <= right;
    in_valid <= 1'b1;
    expected.push_back(result);
    sent_a.push_back(left);
    sent_b.push_back(right);
    @(posedge clk);
  endtask

  // SWEEP
  // Every place of the leading one of a cancelling difference, so that
  // each group of the leading-zero tree decides the shift.  Both operand
  // orders and both signs of the result are sent.
  initial begin
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [31:0] result;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int lead = 0; lead < 24; lead++) begin
      for (int apart = 0; apart < 2; apart++) begin
        if (lead == 23 && apart == 0) begin
          continue;
        end
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
          operands(lead, apart, pattern, larger, smaller);
          result = exact_difference(lead, pattern);
          send(larger, {1'b1, smaller[30:0]}, result);
          send({1'b1, smaller[30:0]}, larger, result);
          send({1'b1, larger[30:0]}, smaller, {1'b1, result[30:0]});
          send(smaller, {1'b1, larger[30:0]}, {1'b1, result[30:0]});
        end
      end
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 2) @(posedge clk);
    if (expected.size() != 0) begin
      $display("%0d sums missing", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("adder cancellation: %0d sums exact", checked);
    end else begin
      $display("adder cancellation: %0d errors in %0d sums", errors, checked);
    end
    $finish;
  end

endmodule
