module folded_row_tb;

  int tables = 0;

  // Rows below the entry count read themselves. Rows past it read the expected entries in order.
  task automatic check_table(input int entries, input int width, input int expected []);
    int row;

    if (entries + expected.size() != 2 ** width) begin
      $error("entries %0d, width %0d: %0d expected rows for %0d rows past the last entry", entries, width, expected.size(), 2 ** width - entries);
    end

    for (row = 0; row < 2 ** width; row++) begin
      int folded;
      int wanted;

      folded = sgu_pkg::folded_row(row, entries, width);
      wanted = (row < entries) ? row : expected[row - entries];
      if (folded != wanted) begin
        $error("entries %0d, width %0d: row %0d reads entry %0d, expected %0d", entries, width, row, folded, wanted);
      end
    end
    tables = tables + 1;
  endtask

  // TABLES
  // Bank and lane counts of 5 to 7 on three bits, the queue depths 10 and 12 on four, and the
  // one-entry queue, the only case that needs the last clamp.
  initial begin
    check_table(5, 3, '{4, 4, 4});
    check_table(6, 3, '{4, 5});
    check_table(7, 3, '{5});
    check_table(10, 4, '{8, 9, 8, 9, 8, 9});
    check_table(12, 4, '{8, 9, 10, 11});
    check_table(3, 2, '{2});
    check_table(1, 1, '{0});

    $display("folded rows match in %0d tables", tables);
    $finish;
  end

endmodule
