Row index ranges
================

Commit 7994d62 made every array read of the RTL stay inside its range.
The register slave reads its counters from a 16-word vector whose words 9
to 15 read 0, and the queues, the eviction collector and the partial-sum
crossbar read through tables of 2^n rows whose rows past the last entry
repeat a lower row.  The function at the ports stays 1.3's only if no
index ever reaches those extra rows, or, for the slave, if no valid data
phase carries a word index above 12.  We prove this from reset on each
unit that holds such a read.

Method
------

The properties are immediate assertions in ``tests/formal/range_checks.sv``,
bound into the units by ``tests/formal/range_binds.sv``, so the RTL is
read unchanged.  ``make check-ranges`` runs ``tests/formal/ranges.sby``:
one task per unit and size, elaborated by Yosys with read_slang, and
proved by the PDR engine of ABC (``abc --keep-going pdr``), which decides
each property separately and without a bound.  The only assumption is
reset asserted in the first cycle.  Every other input is free in every
cycle, and reset may return at any time.

At the top every one of these units is clocked by ``clk_core`` (the
slave by ``hclk``) without a gate, and its inputs come from ports or
other units, whose values the free inputs include, so each unit's result
holds in the block.

.. list-table::
   :header-rows: 1

   * - property
     - unit
     - statement
   * - ``read_pointer_below_depth``, ``write_pointer_below_depth``
     - ``sgu_fifo``
     - both pointers < DEPTH
   * - ``pointer_below_banks``
     - ``sgu_evict``
     - collector pointer < PSUM_BANKS
   * - ``pick_pointer_below_lanes``
     - ``sgu_psum_xbar``
     - every ``g_pick`` pointer < LANES (6)
   * - ``psum_bank_below_banks``
     - ``sgu_dispatch``
     - with ``out_valid``, every lane's ``out_psum_bank`` < PSUM_BANKS
   * - ``access_index_mapped``
     - ``sgu_ahb_regs``
     - with ``access_valid``, ``access_index`` <= 12 (INDEX_LAST)

The queue properties are also proved inside the collector (depth 10) and
the crossbar (lane queues, depth 12).  The crossbar's pair queues have
two rows and one-bit pointers, so their properties hold by width and are
not counted.

Results
-------

Commit 285c479, started 2026-12-21T12:37:05Z, 4 jobs, 4.2 s wall and
under 0.2 GB::

    $ make check-ranges
    RANGES dispatch_5   PASS   abc pdr, last frame 5, 3 s
    RANGES dispatch_5   psum_bank_below_banks                              6 of 6   proved
    RANGE CHECK PASS: 67 of 67 expected properties proved

.. list-table::
   :header-rows: 1

   * - task
     - unit and sizes
     - properties proved
     - last PDR frame
     - time (s)
   * - ``fifo_12``
     - ``sgu_fifo``, DEPTH 12, WIDTH 2
     - 2 of 2
     - 3
     - 0
   * - ``fifo_10``
     - ``sgu_fifo``, DEPTH 10, WIDTH 2
     - 2 of 2
     - 4
     - 0
   * - ``evict_5``
     - ``sgu_evict``, 5 banks
     - 11 of 11 (collector, 5 queues)
     - 4
     - 1
   * - ``evict_6``
     - ``sgu_evict``, 6 banks
     - 13 of 13
     - 4
     - 1
   * - ``evict_7``
     - ``sgu_evict``, 7 banks
     - 15 of 15
     - 4
     - 1
   * - ``psum_xbar_5``
     - ``sgu_psum_xbar``, 5 banks, 6 lanes
     - 17 of 17 (5 pick pointers, 6 lane queues)
     - 3
     - 2
   * - ``dispatch_5``
     - ``sgu_dispatch``, 5 and 5 banks
     - 6 of 6
     - 5
     - 3
   * - ``ahb_regs``
     - ``sgu_ahb_regs``
     - 1 of 1
     - 2
     - 0

Every property is PASS.  The last frame is the PDR frame at which the
last property of the task closed.  The collector pointer and the pick
pointers are inductive on their own, and a 4-step k-induction run proves
them as well.  The dispatch
property also needs the beat register and both entries of the request
skid buffer, which PDR finds in five frames.  A 4-step k-induction run
failed on it: its start state, unreachable from reset, holds a bad bank
in the beat register while the request buffer is full, and the beat
leaves with it four steps later.

Bad input
---------

``make check-ranges-bad`` runs the same rule with
``tests/cases/range_binds_tight.sv``, which lowers every bound by one.
Each of the 67 properties is disproved with its own counterexample, and
the rule passes only on that line (38.6 s, started 2026-12-21T12:37:42Z)::

    RANGE CHECK FAIL: sby exit 2 (build/formal/ranges_bad/sby.log)
    RANGE CHECK FAIL: 67 of 67 expected properties disproved

Each counterexample ends where the lowered bound is first reached: a
queue pointer of 11 at depth 12 at step 12 (10 at depth 10, step 10), the
collector pointer at 4 with 5 banks and a pick pointer at 5 by step 4,
bank 4 at the dispatch output at step 3, and word index 12 at step 2.
The queues inside the collector and the crossbar fail later (steps 10 to
41), since their pushes and pops come through the unit's own logic.

The check fails when sby or a tool under it is missing (seen:
``sby exit 127``), when a task ends other than PASS (seen with the
timeout cut to 3 s in a copy of the sby file: ``result TIMEOUT``), when
the engine leaves a property undecided, when a named property is missing, and on any log line that
``tests/formal/range_log.tcl`` does not know (seen on an inserted line).
It also fails on an undriven bit inside a unit: the register arrays are
mapped to flops ahead of the model steps, because mapped later the read
multiplexer of the six-word credit array in ``sgu_dispatch`` kept two
undriven rows as free inputs, and replaying a counterexample crashed on
them.

What is not proved
------------------

- The bank number into ``room_by_bank`` is proved in range only at
  ``sgu_dispatch``, where it is made.  From there it passes the feature
  crossbar (``beat_side``, ``return_side``), the three side registers and
  the product register of ``sgu_lane``, and the crossbar's input register
  and lane queue, each of which copies the bits under its valid flag.
  That path is argued from the RTL, not proved.  One PDR run on
  ``sgu_dispatch``, ``sgu_feature_xbar`` and ``sgu_psum_xbar`` together,
  with the SRAM outputs free and ``lane_head_valid`` implying a head bank
  below 5, was stopped by its 25-minute timeout undecided.  A proof there
  would need lemmas on the occupied rows of the lane queues and on the
  credit count between the dispatch and the crossbar.
- The crossbar and the dispatch are proved at 5 banks only, the
  collector at 5, 6 and 7.
- The proofs rest on Yosys's elaboration of the RTL, which synthesis does
  not use.  The claim that the ports behave as 1.3's rests on these
  properties, and no equivalence run against 1.3 was made for this
  record.
