Reference model
===============

The reference model (``model/sgu_ref.py``) gives the expected results of a pass and measures the
sustained rate. It runs on Python 3 with NumPy. It has four parts:

- the arithmetic, bit-exact on integer bit patterns,
- a transaction-level model of a pass, which gives the kept edges, the range drops, the products
  of every destination key and the counters that do not depend on order,
- a queue-level cycle model of the datapath, which gives the sustained rate,
- the register map and response rules of each release, and cycle-level models of the
  PSUM_STALLS counter and of BUS_ERROR.

Arithmetic
----------

``bf16_mul`` and ``fp32_add`` follow the Arithmetic section of ``interface.rst``. Both work on
integers, so no host floating point is involved. The sum aligns both significands to the smaller
exponent, adds them exactly and rounds once to nearest even. An FP32 subnormal input to the adder
is taken as zero of its sign, although the datapath never produces one.

The self-test checks 35 listed cases (overflow of 0x6000 x 0x6000, the flush of 0x1BFF x 0x1BFF,
ties to even at 1.0 + 2^-24, signed zeros, infinities and NaN), a spread of products against the
exactly rounded product, and 20,000 random sums against the exactly rounded sum. It also runs
the register cases described below, and exits 1 if any case gives a wrong result.
``python3 model/sgu_ref.py check mul 6000 6000 7f800001`` shows a failing case and exits 1.

Pass model
----------

``run_pass`` takes the fill words, the edge beats and the active beats of a pass in the stream
formats of ``interface.rst``, with TILE_BASE and both bank counts. It writes each tile's fill
through the bank hash, runs the merge beat by beat and applies the range rule before the feature
read. It returns the kept edges with their features and products, the dropped edges, the products
of every destination key, the counters for tiles, edges accepted, edges kept, range drops and
updates, and the ORDER_ERROR and RANGE_ERROR flags. Evictions and repeat stalls depend on the
order of the updates and are not given. After an ORDER_ERROR the kept edges are those of a merge
on sorted input, which the block does not promise.

For every key ``key_sum`` gives the exact sum rounded once to FP32 and tells whether every order
of the additions is exact (all products on one grid at or above 2^-126 and their absolute sum
below 2^24 grid steps). Where it is not, it gives a bound on the distance of any order's result
from the listed sum: (n-1)u/(1-(n-1)u) times the absolute sum, plus (n-1) x 2^-126 for flushed
sums, plus the rounding of the listed sum, with u = 2^-24 and n products.

Rate model
----------

The cycle model follows the data-flow table of ``plan.rst`` cycle by cycle: the merge of one edge
beat and one active beat a cycle, dispatch with per-lane credits, both middle-band registers,
the feature arbitration a beat at a time with read combining, the fixed lane latency, the lane
and pair queues, the round-robin pick per bank, the bank stages with the repeat stall and the
forwarded eviction, the eviction queues with their room rule, the collector, the overlapped LOAD
of the next tile, DRAIN, FLUSH and the end marker. It carries the values as well, so on exact data
its output pairs must add up to the pass model's sums, which ``rate --cross-check`` checks. The
rate table and the choice of queue depths are in ``runs/model_rate.rst``.

The rate model keeps ``psum_ready`` high throughout. The collector sends a beat in every cycle in
which it holds pairs, so the model never sees a PSUM_STALLS cycle, and its rate is that of a
stream engine that never holds the output off.

Registers
---------

``register_map(release)`` gives the registers of release ``"1.0"``, ``"1.1"``, ``"1.2"`` or
``"1.3"`` as a dictionary from offset to name and access, following the Registers table of
``interface.rst``. Release 1.1 adds PSUM_STALLS at 0x030, which is an unmapped offset in 1.0, and
1.2 keeps 1.1's map. ``id_value(feature_banks, psum_banks, release)`` gives the ID register, whose
low byte is the release code (0x01 in 1.0, 0x02 in 1.1 and 1.2, 0x03 in 1.3).
``transfer_error(release, write, offset, size)`` says whether a transfer gets the ERROR response:
every size but a word and every unmapped offset in each release, and from 1.3 on also a word
write to a read-only register.

``slave_cycles(release, cycles)`` models the slave edge by edge. Each cycle gives ``hresetn``,
the transfer offered in the address phase and ``hwdata``, and the model returns ``hreadyout``,
``hresp``, STATUS bit 6 as a read in that data phase returns it, and BUS_ERROR after the edge.
An ERROR sets the flag at the edge that ends its first cycle, a word write to STATUS with bit 6
set clears it at the edge that ends its data phase, and ``hresetn`` clears it. The model has no
core reset, since the flag lives in the slave.

``psum_stall_counts`` models PSUM_STALLS in core cycles. It takes ``psum_valid`` and
``psum_ready`` as sampled at each ``clk_core`` edge, the cycles in which COUNTER_CLEAR acts and
the cycles in which the core is in reset, and returns the count after every edge. An edge with
``psum_valid`` high and ``psum_ready`` low adds one, and the count wraps at 32 bits. A clear or a
core reset leaves 0 in its own cycle, and a stall in that cycle is not counted. A start value
lets a test begin close to the wrap. The copy into ``hclk`` is not modelled, so a register read
can return a count a few core cycles older than the model's.

The self-test checks these cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - expected
   * - ID, release 1.0, five and five banks
     - 0x5347_5501
   * - ID, release 1.1, five and five banks
     - 0x5347_5502
   * - ID, release 1.1, six feature and seven partial-sum banks
     - 0x5347_6702
   * - offsets mapped in 1.0 and in 1.1
     - 0x000 to 0x02C, and 0x000 to 0x030
   * - 0x030 in 1.1
     - PSUM_STALLS, RO
   * - 0x030 in 1.0, and 0x034 in 1.1
     - unmapped
   * - PSUM_STALLS, 20-cycle trace
     - a clear with a stall gives 0 and the next stall gives 1, a clear without a stall gives 0,
       a core reset in mid-stall gives 0 from its first cycle (with ``psum_valid`` still high at
       that edge), and counting starts again from 0 after the reset
   * - PSUM_STALLS, three stalls from 0xFFFF_FFFE
     - 0xFFFF_FFFF, 0, 1
   * - ID, release 1.3, five and five banks
     - 0x5347_5503
   * - word writes to ID and to 0x010 to 0x030, per release
     - OKAY up to 1.2, ERROR in 1.3
   * - BUS_ERROR, six traces
     - set by a read-only write and cleared only by bit 6, a clear right after an ERROR, a clear
       whose data phase meets an erroring address phase (the flag ends set), a refused STATUS
       write with bit 6 (the flag ends set), ``hresetn`` alone and in an ERROR, and no flag in
       release 1.2

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command
     - result
   * - ``mul 3f80 4000``
     - FP32 product of two BF16 patterns, in hex
   * - ``add 3f800000 33800000``
     - FP32 sum, in hex
   * - ``check mul A B EXPECTED``
     - exits 1 unless the result matches
   * - ``selftest``
     - the arithmetic and register self-test
   * - ``graph --out DIR``
     - the workload pass and its expected results as files in DIR
   * - ``pass DIR``
     - runs the pass model on the beat files in DIR and writes the expected results there
   * - ``rate``
     - the workload through the cycle model, with ``FIGURE edges_per_cycle``
   * - ``sweep``
     - the rate over bank counts and queue depths, eight processes

``graph`` takes ``--feature-banks``, ``--psum-banks``, ``--seed``, ``--vertices``, ``--edges``,
``--tile-base`` and ``--values``. With ``--values random`` the weights and features have random
signs and exponents from 2^-7 to 2^7. With ``--values exact`` they are integers from -8 to 8, so
every sum is exact in any order. ``rate`` takes the bank counts, ``--lane-depth``,
``--pair-depth``, ``--evict-depth``, ``--credit-loop``, ``--seed`` and ``--target``, and exits 1
below the target. ``make refmodel`` runs the self-test and the rate at 5, 6 and 7 banks into
``build/model/``.

Files
-----

The beat files hold one beat a line in hex, most significant digit first, and can be read with
``$readmemh``. A first line starting with ``//`` says that the file is generated.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - content
   * - ``edges.hex``
     - edge beats, 80 digits (320 bits) a line
   * - ``active.hex``
     - active beats, 64 digits a line
   * - ``fill.hex``
     - fill beats, 32 digits a line, 64 x ``FEATURE_BANKS`` for each tile
   * - ``sums.txt``
     - one line a key: key (4 hex digits), sum (8 hex digits), bound (8 hex digits, FP32 rounded
       up, 0 where exact), 1 if every order is exact, number of products
   * - ``pass.txt``
     - one ``name value`` line each for the bank counts, TILE_BASE, tiles, accepted, kept,
       dropped, updates, keys, order_error and range_error

Lines of ``sums.txt`` and ``pass.txt`` that start with ``#`` are comments.
