bind sgu_fifo sgu_fifo_ranges #(
  .DEPTH         (DEPTH),
  .POINTER_WIDTH (POINTER_WIDTH)
) u_ranges (.*);

bind sgu_evict sgu_evict_ranges #(
  .PSUM_BANKS        (PSUM_BANKS),
  .BANK_NUMBER_WIDTH (BANK_NUMBER_WIDTH)
) u_ranges (.*);

bind sgu_psum_xbar sgu_psum_xbar_ranges #(
  .LANES      (LANES),
  .PSUM_BANKS (PSUM_BANKS)
) u_ranges (.*);

bind sgu_dispatch sgu_dispatch_ranges #(
  .LANES      (LANES),
  .PSUM_BANKS (PSUM_BANKS)
) u_ranges (.*);

bind sgu_ahb_regs sgu_ahb_regs_ranges #(
  .INDEX_LAST (INDEX_LAST)
) u_ranges (.*);
