Equivalence of the 1.4 RTL with release 1.3
===========================================

The 1.4 RTL (``rtl/`` from commit 7994d62 on) keeps every array read inside its range. Release
1.3's patched RTL, commit 150a621 with its own ``eco/rtl.patch`` (the same text as ``rtl/`` at
585b778), has six reads that can pass an array's end: the counter words of the register slave,
the queues of depth 10 and 12, and three bank and lane reads in the partial-sum crossbar and the
eviction collector. 1.3 reads x there. We prove that 1.4 does what 1.3 does wherever 1.3 is
defined, with ``make equiv-1.3`` (``tools/equiv_release.tcl``), run with ``THREADS=4`` on four
pinned cores (``taskset -c 4-7``).

The equivalence tool takes no RTL as the design under proof, so 1.4 enters as netlists of the
project's synthesis script, each proved against both RTLs. Only the jobs against 1.3 take its x
as don't-care.

Whole design
------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - job
     - result
   * - 1.3 RTL against the design's netlist, x don't-care, synthesis hints, 3600 s
     - no answer (exit 2): "no relation between the registers was found" at 3532 s
   * - the same without hints, 900 s
     - no answer (exit 2), budget spent
   * - the same, only registers that moved searched
     - no answer (exit 2) in 33 s
   * - the same, registers paired by name
     - refused (exit 4): don't-care x needs free registers
   * - the three units and the glue, the other units as boxes, 900 s
     - no answer (exit 2) at 638 s, clock gates of the lane queues left without partner
   * - the partial-sum crossbar alone, unit netlist without constraints
     - equivalent in 5 s

The first row ran on 7994d62 with a first form of the script before it was committed
(run ``equiv_1_4_whole``). The hints of 1.4's synthesis start from 1.4's text, so they no longer
lead the search from 1.3's, and over 19,800 registers the search finds no relation. A detour
through a netlist of the 1.3 RTL does not help either: that netlist proves equal to the 1.3 RTL
in 19 s, but against the 1.4 netlist it has no answer after 900 s. Register by register the two
netlists differ at ``hrdata``, since each synthesis fills 1.3's undefined counter words in its
own way.

Split by unit
-------------

The units that hold 1.3's reads past an end (``sgu_ahb_regs``, ``sgu_psum_xbar`` and
``sgu_evict``, whose queues are the two ``sgu_fifo`` depths) are proved alone, and the rest of
the design with those three as boxes compared at their pins. Run ``equiv_1_4``, commit 15be828,
wall time 61 s for the whole target, at most 1.8 GB per job:

.. list-table::
   :header-rows: 1

   * - job
     - reference
     - netlist (registers and clock gates)
     - compare points
     - open
     - wall
   * - ``design``
     - 1.4 RTL
     - the design's own, 56,478 cells (22,240)
     - 1,171
     - 0
     - 15 s
   * - ``top_release``
     - 1.3 RTL, three units as boxes
     - 1.4 with the same boxes (11,406)
     - 2,143
     - 0
     - 8 s
   * - ``top_rtl``
     - 1.4 RTL, three units as boxes
     - the same
     - 2,143
     - 0
     - 8 s
   * - ``sgu_ahb_regs_release``, ``_rtl``
     - 1.3 and 1.4 unit
     - unit alone (26)
     - 54
     - 0
     - 1 s each
   * - ``sgu_psum_xbar_release``, ``_rtl``
     - 1.3 and 1.4 unit
     - unit alone (7,116)
     - 285
     - 0
     - 5 s, 4 s
   * - ``sgu_evict_release``, ``_rtl``
     - 1.3 and 1.4 unit
     - unit alone (2,480)
     - 222
     - 0
     - 7 s, 2 s

Every job ended EQUIVALENT (exit 0) with every compare point compared and none undecided. The
top jobs hold ``scan_en`` at 0, leave out ``scan_out``, list ``clk_core`` and ``hclk`` and
reset both domains for 8 cycles. Each unit job lists the unit's own clock and holds its reset for
one cycle only.

The jobs join into a proof of the whole design as follows, and that step is ours, not the
tool's:

- The units' parameters come from the box list of the same reference, and the script stops if
  the two releases box different pins or parameters.
- All six reads past an end lie inside the three units (6 in the whole 1.3 reference, 0 outside
  the units, 0 in 1.4), so the top jobs take no x as don't-care.
- In the block each unit's reset is low from the start of the block's reset: ``hresetn``
  directly, ``core_rst_n`` within two ``clk_core`` edges and then for at least six.
- With the unit netlists in the boxes, the pieces follow both the 1.3 RTL (x free) and the 1.4
  RTL. The design's own netlist follows the 1.4 RTL by ``design``.

Six and seven banks
-------------------

``make synth check-array-reads equiv-1.3 FEATURE_BANKS=N PSUM_BANKS=N THREADS=4`` for N = 5, 6
and 7 on commit 1f9f003 with the work folder under each run's own folder (run ``equiv_1_4_banks``):
no synthesis warns of a read past an end, and every job ends equivalent with none open.

.. list-table::
   :header-rows: 1

   * - banks
     - ``design``
     - ``top_release``, ``top_rtl``
     - ``sgu_psum_xbar``
     - ``sgu_evict``
     - ``sgu_ahb_regs``
   * - 5
     - 1,171
     - 2,143
     - 285
     - 222
     - 54
   * - 6
     - 1,358
     - 2,384
     - 340
     - 226
     - 54
   * - 7
     - 1,545
     - 2,625
     - 395
     - 230
     - 54

Bad input
---------

``make equiv-1.3-bad`` (run ``equiv_1_4_bad``, 62 s) patches a copy of ``rtl/`` so that
``tile_base`` resets to 1 (``tests/cases/equiv_tile_base_reset.patch``) and runs the same target.
``sgu_ahb_regs_release`` fails with a counterexample, and every other job passes, since the change
lies inside that unit::

    Found difference for PO: tile_base[0] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)
    release equivalence: job sgu_ahb_regs_release exit 1, 54 compare points, 0 open, 1 s

The trace (3 frames) is written to ``build/flow/f5p5/equiv_1_3/bad_proof/sgu_ahb_regs_release.vcd``.

Synthesis log check
-------------------

``make check-array-reads`` passes on this checkout's synthesis log. It fails on a synthesis of
``rtl/`` at 585b778 (6 warnings), on ``tests/cases/synth_read_past_end.txt`` and on an empty or
missing log.

Not checked
-----------

- No single job proves the design's own netlist against the 1.3 RTL. The proof goes through
  the boxed and unit netlists, which no layout uses.
- The unit netlists are built without constraints, so they are untimed and have no clock gates.
- With the control rule off at the top, glitches and crossings are left to sign-off. Scan shift
  is not covered, since ``scan_en`` is held at 0.
- Of the accepted bank counts, 5, 6 and 7 of each kind were proved, each with the same count of
  feature and partial-sum banks; mixed counts (such as 5 and 7) were not.
