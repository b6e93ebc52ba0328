Timing census of release 1.4 at 1.0 GHz
=======================================

Every end that misses setup at SS under ``constraints/sgu_1ghz_func.sdc``, on release 1.4's routed
database with its extraction and on its placed database with placement estimates and ideal
clocks, both rebuilt from f9f614d. ``make census-1.4`` writes the two tables below (runs
``census20_routed`` and ``census20_placed``).

.. Written by scripts/census_table.py from release_1_4_routed.tsv.

Release 1.4 routed, at 1.0 GHz
------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - worst (ps)
     - total (ps)
     - logic, buffers, wire, skew on the worst path (ps)
   * - adder stage 1: classify, compare and align
     - 10
     - -32.9
     - -161.8
     - 835, 0, 51, -20
   * - adder stage 2: add and leading zeros
     - 13
     - -41.6
     - -204.7
     - 858, 0, 42, -22
   * - adder stage 3: normalize, round and pack
     - 27
     - -19.4
     - -180.6
     - 784, 0, 46, -25
   * - partial-sum crossbar arbitration into the banks
     - 2
     - -46.8
     - -47.1
     - 747, 36, 73, -23
   * - lane multiplier
     - 10
     - -19.8
     - -117.8
     - 821, 0, 32, -9
   * - eviction collector out to the partial-sum stream
     - 5
     - -16.0
     - -64.0
     - 642, 156, 62, -22
   * - stream inputs and ready outputs
     - 1
     - -12.1
     - -12.1
     - 712, 60, 110, -8
   * - dispatch
     - 1
     - -18.4
     - -18.4
     - 810, 0, 76, -9
   * - all
     - 69
     - -46.8
     - -806.5
     -

.. Written by scripts/census_table.py from release_1_4_placed.tsv.

Release 1.4 placed, at 1.0 GHz
------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - worst (ps)
     - total (ps)
     - logic, buffers, wire, skew on the worst path (ps)
   * - adder stage 1: classify, compare and align
     - 67
     - -70.1
     - -1974.8
     - 879, 0, 59, 0
   * - adder stage 2: add and leading zeros
     - 30
     - -71.2
     - -1566.5
     - 924, 0, 26, 0
   * - adder stage 3: normalize, round and pack
     - 97
     - -60.9
     - -1581.9
     - 851, 0, 57, 0
   * - partial-sum crossbar arbitration into the banks
     - 56
     - -33.0
     - -769.2
     - 840, 0, 78, 0
   * - partial-sum crossbar and arbitration
     - 2
     - -28.1
     - -37.6
     - 672, 116, 111, 0
   * - lane multiplier
     - 18
     - -65.2
     - -734.4
     - 848, 0, 62, 0
   * - eviction collector in
     - 2
     - -13.1
     - -18.5
     - 669, 94, 117, 0
   * - eviction collector out to the partial-sum stream
     - 12
     - -20.3
     - -55.9
     - 717, 73, 96, 0
   * - stream inputs and ready outputs
     - 15
     - -62.8
     - -185.7
     - 827, 0, 120, 0
   * - dispatch
     - 31
     - -67.7
     - -773.5
     - 871, 0, 76, 0
   * - counters and control
     - 24
     - -65.2
     - -794.0
     - 865, 0, 71, 0
   * - all
     - 354
     - -71.2
     - -8492.0
     -

