Release 2.0: the 1.0 GHz grade
==============================

Release 2.0 is the product at 1.0 GHz (``doc/plan.rst``, 1.0 GHz grade): the 1.4 function, ID and
registers on 1.4's die and signal pins, laid out for a 1.000 ns ``clk_core`` and signed off on the
same layout at 1.0 GHz (``signoff/sgu_1ghz.toml``) and at 900 MHz (``signoff/sgu.toml``). The
six-bank derivative is laid out again from the same RTL at 900 MHz on its 1.5 outline. The figures
below come from the working build of commit 914b7b6 at ``THREADS=8``: layout runs ``impl20_b``
(product) and ``impl20_f6d`` (derivative), sign-off runs ``record20_sgu_1ghz``, ``record20_sgu`` and ``record20_sgu_f6p6``, and are repeated by the
clean-clone run ``release_2_0`` (``runs/reproducible_build.rst``). The 1.4 and 1.5 figures are
those of runs ``release_1_4`` and ``release_1_5``. Power, drop and SRAM paths rest on typical-only
SRAM views and are estimates.

The census before and after
---------------------------

``make census-1.4`` timed release 1.4, rebuilt from f9f614d, under the 1.0 GHz constraints at SS
(``runs/census_1_4.rst``): 69 failing ends on the routed database, worst -46.8 ps, total
-806.5 ps, three quarters of them in the partial-sum adder's three stages; 354 on the placed
database, worst -71.2 ps. ``make census`` on the 2.0 layout finds no failing end; its worst ends
by class, on the flow's extraction:

.. list-table:: Ends under +100 ps at SS, 2.0 routed (run ``census20_after``, written by ``make census``)
   :header-rows: 1

   * - class
     - ends
     - worst (ps)
     - total (ps)
     - logic, buffers, wire, skew on the worst path (ps)
   * - adder stage 1: classify, compare and align
     - 83
     - 40.4
     - 6192.8
     - 775, 0, 45, -19
   * - adder stage 2: add and leading zeros
     - 14
     - 37.3
     - 1082.9
     - 769, 0, 47, -17
   * - adder stage 3: normalize, round and pack
     - 83
     - 68.6
     - 6956.6
     - 722, 0, 45, -17
   * - partial-sum crossbar arbitration into the banks
     - 25
     - 83.3
     - 2316.4
     - 596, 66, 83, -33
   * - partial-sum crossbar and arbitration
     - 5
     - 72.8
     - 455.1
     - 648, 51, 70, -26
   * - lane multiplier
     - 15
     - 46.3
     - 1099.3
     - 725, 35, 38, -30
   * - stream inputs and ready outputs
     - 21
     - 60.9
     - 1454.9
     - 718, 0, 99, 18
   * - dispatch
     - 29
     - 51.5
     - 2367.4
     - 762, 0, 54, -12
   * - counters and control
     - 12
     - 62.9
     - 1017.2
     - 197, 20, 13, -34
   * - all
     - 287
     - 37.3
     - 22942.6
     -

.. Written by scripts/census_table.py from sgu_placed.tsv.

Each class, its cause and fix
-----------------------------

*Adder stage 1* (10 ends, -32.9 ps). The alignment's shift amount waited for a compare with 26,
and the sticky bit for the 50-bit shifter and a 24-input OR behind it. The amount now saturates
at 31 by an OR of the exponent difference's top bits, which shifts the same bits out, and sticky
compares the mantissa's trailing zeros with the amount beside the shifter.

*Adder stage 2* (13 ends, -41.6 ps). The leading-zero count was written as a priority loop, and
synthesis mapped it to a chain of one gate per bit (a standalone synthesis of the 1.4 adder showed
twelve and more AO gates in a row). It is now a tree of pairs, five levels deep, which the
trailing-zero count shares.

*Adder stage 3* (27 ends, -19.4 ps). The exponent's range checks waited for the carry out of the
24-bit rounding increment. The carry is now round-up AND an all-ones mantissa, and both exponent
candidates with their checks are ready early; the carry selects.

The adder keeps its three stages and every register, so the loop, the 17-cycle latency and the
three repeat stalls that ``REPEAT_STALLS`` counts stay. ``make equiv-arith`` proves every one of
its 206 register and output points equal to release 1.4's (run ``equiv20_b``), and ``make
equiv-1.3`` still proves the whole RTL equal to release 1.3's patched RTL, whose adder and bank are
1.4's: 9 jobs, 0 open points.

*Arbitration into the banks* (2 ends, -46.8 ps). The crossbar's pick decides ``update_valid``
late, and the bank's ready then added it into a seven-term count and a compare. Ready is now worked
out for both values of the valid, which selects last. The same proof covers it.

*Lane multiplier, eviction collector, partial-sum crossbar, stream inputs, dispatch, counters*
(-12 to -20 ps routed). 1.4 repaired these only to its own clock's margin; the repair at 1.0 GHz
closes them with no RTL change.

*Fill input into its skid buffer's clock gates* (+5.8 ps on 1.4 at 1.0 GHz, under the +20 ps
goal). Placement and the repair at 1.0 GHz gave +62.9 ps from fill_valid into the fill counter. Into
the skid buffers' clock gates, the fill input has +69.6 ps and the edge and active inputs +162.5 and
+167.8 ps (``make worst-paths``, the flow's 1.0 GHz constraints on sign-off's SS extraction of the
2.0 layout, run ``worst20_skid``).

Three more changes came from the flow at 1.0 GHz rather than from the census:

- *Hold buffers.* By default the hold repair keeps slack in hand at ends that already meet the
  margin, up to where most register hold slacks sit at FF, about 16 ps; this padded SRAM inputs in
  1.4 (run ``holdtrace20``, a replay of 1.4's routing stage that reproduced it exactly). The repair
  now pads only ends under its margin (``tools/hooks/hold_repair.tcl``). At 1.0 GHz, 13 of the 22
  skid-register leaves hung on a BUFx8 that the tree builder sized for its own 7 loads, so their
  registers were only 6 ps ahead of the mean and needed hold delay at their D pins
  (``porthold20``); the routing stage now raises the drivers of those feeds to the root buffer and
  sizes the leaves to a 32 ps lead. Together: 1,790 hold buffers against 3,702 in
  ``probe20`` and 2,706 in 1.4. Sign-off read hold at FF 3 ps under the flow on ``probe20g``
  (+1.0 against +4.0 ps), so the final stage repairs to 7 ps.
- *Drop.* At 1.0 GHz the 1.4 grid dropped 1.96% on VDD and 1.91% on VSS, over the 1.9% goal. The
  grid generator had kept at most two M9 series a rail because it drops, silently, a strap within
  the sum of both straps' spacing-table values of another: 2 um between two 2 um straps, twice the
  deck's rule, which the 4.4 um gaps never leave. A third series of 0.96 um straps (0.5 um
  spacing) midway in those gaps is kept; with second M5 and M6 series over the register files'
  strip the same layout drops 1.72% and 1.76% (``powergrid20_v2``). The hot spot of 1.4 was the
  macro clock buffer of partial-sum bank 2, with those of banks 3 and 4 beside it, midway between
  two VDD bump columns; on 2.0 the worst points are the register files of banks 3 and 4.
- *Power at 900 MHz.* The 1.0 GHz layout read 98.42 mW at 900 MHz, over the goal of 98.4 mW: its
  tree has 422 buffers where 1.4's had 324, and the clock network takes 9.20 mW against 8.81 mW.
  Bounding the tree builder's skew on purpose (``-may_skew 0``, run ``probe20s``) built the same
  tree. Giving setup slack beyond 40 ps to power saved 0.01 mW (``probe20r``); beyond 25 ps it gave
  98.31 mW and cut SLVT from 4.4% to 1.6% of the cells (``probe20t``), which the flow keeps. The
  derivative, whose goal keeps +40 ps, recovers only beyond 55 ps.

What failed on the way
----------------------

The plan and its review rows (83f7a16, 20:16:46) were committed 17 seconds before the RTL
(4a100df), but the four-stage adder (``bench20_four_stages``, ``place20_four_stages``), the skid
probe (``probe20_skid``), the sticky fault (``probe20_sticky_fault``) and ``probe20`` had run from
uncommitted RTL on 088b03c between 18:47 and 18:55, about 90 minutes before either commit. Those
runs informed the plan rather than following it.

- A four-stage adder, with the bank's pipeline a cycle longer (in-flight window 11 to 16, write in
  16, 18 cycles of latency), cleared the adder easily at placement (``place20_four_stages``,
  +35.1 ps placed) but held a repeat four cycles: the locked bench's one-repeat-a-key case read 32
  stalls against the specification's 24 (``bench20_four_stages``). It was dropped before the
  plan was written, with the Murphi and reference models' updates for it.
- A skid buffer that loads its free entry whenever ready is high, to keep the fill port off the
  clock gates' enables (``probe20_skid``), was not needed once the repair ran at 1.0 GHz, and it
  would have taken ``sgu_stream_in`` out of the proof against 1.3; it was dropped.
- The first rebuilt adder took the trailing zeros of the mantissa with eight zeros on the wrong
  side, so sticky was lost for small shifts; the bench's ``rounding`` run caught it (12 sums one
  unit high) after one layout probe had carried it (``probe20_sticky_fault``), and the
  register-by-register proof now guards it.
- Two builds of the product and the derivative started at the same moment raced on the shared
  stamp of the kit files and one stopped; it was run again.

Lines from the reports
----------------------

Sign-off at 1.0 GHz (``record20_sgu_1ghz``):

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS sgu_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns 0.04978   hold_slack_func_FF_ns 0.005565   port_skew_ns 0.0366
    power_mw 109.01   ir_drop_pct 1.754   utilisation_pct 49.29   bench_edges_per_cycle 3.73

Sign-off at 900 MHz on the same layout (``record20_sgu``):

.. code-block:: text

    PASS  frozen       4 of 4 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS sgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns 0.16078   power_mw 98.31   ir_drop_pct 1.580

Sign-off of the derivative (``record20_sgu_f6p6``):

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS sgu_f6p6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns 0.087214   port_skew_ns 0.0358   power_mw 114.31   ir_drop_pct 1.584

The project's checks on the product's layout (``make signoff-sgu``'s list):

.. code-block:: text

    CELL AUDIT PASS
    SLVT SHARE PASS: 1.62% of 66214 cells, limit 32%
    UTILIZATION PASS: 49.29% on a 1.983:1 die
    SPARE CHECK PASS
    hold buffers                                         1790, at most 1800
    hold buffers on scan hops                              72, at most 300
    VIEW CHECK PASS ss func: every timed port within 2 ps
    SCAN SHIFT PASS: 17 chains
    RESET X PASS: 2731 samples known, from reset through 2000 core cycles after release
    adder: every register equal to release 1.4's
    LEF: the same as 1.4 outside the supply pins
    LEF supply pins: 22 shapes in 2.0 against 0 in 1.4 that differ
    pin order: the same as 1.4

``make clock-report`` on the product:

.. code-block:: text

    mean arrival at SS: 259.7 ps over 19216 registers
    all registers: 19216, from -37.3 to 27.3 ps of the mean, spread 64.6 ps
    skid registers: 1366, from -37.3 to 10.5 ps of the mean, spread 47.8 ps

The worst paths at the end
--------------------------

Sign-off's worst setup path at SS at 1.0 GHz has +49.8 ps. On the flow's extraction the closest
classes are adder stage 2 (+37.3 ps, 769 ps of logic), adder stage 1 (+40.4 ps), the lane
multiplier (+46.3 ps) and dispatch (+51.5 ps): the power recovery gave every path's slack beyond
25 ps to smaller and slower cells, so many classes now end near the same slack. The worst port
paths are fill_valid into the fill counter (+62.9 ps), fill_ready (+153.4 ps), edge_valid into a
skid clock gate (+155.4 ps), psum_ready (+160.0 ps) and psum_valid (+250.6 ps).

2.0 against release 1.4
-----------------------

Timing in ps; power, drop and SRAM paths are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``release_1_4`` (900 MHz)
     - 2.0 at 1.0 GHz
     - 2.0 at 900 MHz
   * - setup, func, SS / TT / FF
     - +81.2 / +215.8 / +271.8
     - +49.8 / +150.4 / +193.7
     - +160.8 / +261.4 / +304.7
   * - setup, shift, SS
     - +392.2
     - +437.7
     - +437.7
   * - hold, SS / TT / FF (both modes)
     - +21.6 / +11.2 / +5.3
     - +22.9 / +12.5 / +5.6
     - +22.9 / +12.5 / +5.6
   * - port skew / clock skew at SS
     - 35.3 / 55.8
     - 36.6 / 64.1
     - 36.6 / 64.1
   * - hold buffers: all, SRAM inputs, skid D pins, scan hops
     - 2,706, 286, 988, 137
     - 1,790, 126, 818, 72
     - the same layout
   * - power on the workload at TT
     - 98.11 mW
     - 109.01 mW
     - 98.31 mW
   * - static drop, VDD / VSS
     - 1.770% / 1.674%
     - 1.71% / 1.75%
     - 1.54% / 1.58%
   * - utilization
     - 49.27%
     - 49.29%
     - the same layout
   * - SLVT share
     - 3.61%
     - 1.62%
     - the same layout
   * - spares: groups, fewest complete groups near the slave and crossing
     - 124, 13
     - 124, 13 (26 buffers and inverters left out)
     - the same layout
   * - cells synthesized / placed, flops
     - 56,468 / 66,486, 19,557
     - 56,486 / 66,214, 19,557
     - the same layout
   * - sustained rate (bench), latency
     - 3.74, 17 cycles
     - 3.73, 17 cycles
     - 3.74, 17 cycles

The derivative against release 1.5
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``release_1_5``
     - 2.0 RTL at 6/6, 900 MHz
   * - setup, func, SS / TT / FF (ps)
     - +90.3 / +208.1 / +265.8
     - +87.2 / +217.6 / +272.5
   * - setup, shift, SS (ps)
     - +446.1
     - +448.9
   * - hold, SS / TT / FF (ps)
     - +22.5 / +12.6 / +5.7
     - +21.4 / +12.1 / +4.2
   * - port skew / clock skew (ps)
     - 36.4 / -
     - 35.8 / 54.4
   * - hold buffers, on scan hops
     - 3,261, 144
     - 1,329, 61
   * - power on the workload at TT (est.)
     - 114.54 mW
     - 114.31 mW
   * - static drop, VDD / VSS (est.)
     - 1.679% / 1.410%
     - 1.58% / 1.34%
   * - utilization, SLVT
     - 49.54%, 2.89%
     - 49.29%, 1.26%
   * - cells synthesized / placed, flops
     - 61,526 / 73,180, 21,478
     - 62,340 / 71,981, 21,478
   * - rate (bench), latency
     - 3.89, 17 cycles
     - 3.89, 17 cycles

What went unchecked
-------------------

- Power, drop and every SRAM path rest on typical-only SRAM views and are estimates; sign-off's
  power counts each SRAM twice.
- No die-level timing was run with either grade's model, and no crosstalk analysis.
- Scan patterns were not generated; every chain's order changed again.
- The adder's proof against 1.4 and the proof against 1.3 cover the RTL; the range proofs were not
  run again, since no unit they cover changed.
- The hold margin of 7 ps rests on one comparison of the flow with sign-off (``so20_g_slack``).
- The four-stage adder and its model changes were not kept, so their proofs were not finished.
- A second mutant survives in 2.0. This record first placed it in the leading-zero tree's lowest
  group and argued it equivalent; that was wrong. Synthesis folds the lowest group before mutants
  are drawn, and the survivor flips the upper bit of ``count_4[4]``, over the total's bits 15 to
  12, so a total with 12 or 13 leading zeros reads 14 or 15 when close operands cancel.
  ``make equiv-mutants`` shows the difference (run ``equivmut21``: 95FFDE21 plus 16000010 gives
  1087FC00, the mutant 0F9FF000), and ``make unit-adder-cancel``, added in 2.1, kills it with 64
  errors in 752 sums. The locked bench sends no such cancellation, so sign-off still counts it a
  survivor. The survivor of 1.4 (the clock inverted in a clock gate's model) remains.
