Release 2.3: register copies through a reset of one side, and the port readies at edge 3
=========================================================================================

Release 2.3 mends two faults of the 2.2 RTL on both blocks (``doc/design_review.rst``, P22-1 and
P22-2) and lays both out again with the 2.1 flow, floorplan, grid and pins (``doc/plan.rst``,
Release 2.3 re-implementation). The figures below come from the working build at ``THREADS=7``
(layouts) and 10 (sign-off), on the commits named in ``runs/runs.csv``.

The faults
----------

A reset of the launching side of a register copy reset its request toggle while the far side's
acknowledge toggle and both synchronizers kept their state. ``hresetn`` sampled low at one
``hclk`` edge, with the last acknowledge between the two flops of its synchronizer, left three
transitions in the control loop, and a one-cycle core reset did the same to the status loop.
The unit test of ``sgu_core_cdc`` (``make unit-cdc-reset``), written from the specification,
shows it on the released module, ``tests/cases/sgu_core_cdc_2_2.sv``:

.. code-block:: text

   ERROR 4085.240 ns after both sides reset: status word taken while changing: status_held changed 0.729 ns before the capture
   ERROR 6260.790 ns after one-edge bus reset: control handshake too fast: captures 6.008 ns apart, bound 8.011 ns
   ERROR 67708.877 ns after one-edge bus reset: event lost: event 0 written at 67635.551 ns
   cdc reset 1.111 ns: 1935 bus resets, 1931 core resets, 2399 errors

In its first form (460 bus and 600 core resets 420 ns apart) the released module gave 1,614
errors at 1.111 ns and 1,326 at 1.000 ns: fast handshakes after about a third of the one-edge bus
resets that found both loops at their normal rate, words taken while they changed, clears lost
or applied twice, and core resets unseen on ``hclk`` at both grades (63 and 80), not only at
1.0 GHz. Words mixed by per-bit delays and most lost or doubled clears need the synchronizer
model's wire delays; the fast handshakes, unstable captures and unseen resets show at zero
delay.

The port readies and ``psum_valid`` took the same synchronous reset as the buffers behind them,
so they were high at edge 3 after ``rst_core_n`` fell. The bench's ``reset_core_ports`` run fails
on that RTL in every kind of case, for example ``fill_ready 1 at clk_core edge 3 after rst_core_n
fell, fill beat taken``.

The fix and its review
----------------------

The first restart (61b8282) stopped the far side on a flag and returned the request to 0 once the
far side answered. The plan's review (``review23``, R23-1 to R23-6) worked close resets through it
in a timing model and found that a second reset late in a restart was answered by the first
restart's acknowledge: with two core resets 7 ns apart at 1.0 GHz the status copy stopped for
good. The unit test in its first form had passed that RTL, since its resets came 420 ns or more
apart. An uncommitted variant that also stopped the far side on its own reset gave 608 errors
at 1.111 ns in the same test. The restart as built (11f58d2) raises the flag on every cycle of the
launching side's reset and drops it only at 8 ``hclk`` or 32 ``clk_core`` cycles of age, once the
far side reads as stopped, and the far side clears ENABLE while stopped. The control flag's
crossing is bounded to 500 ps (R23-3). The test then gained bursts of two to four resets 0 to
120 ns apart, synchronizers that take a changing input a cycle late, the bound on a write after a
bus reset, liveness, and the rule that every clear written after a reset ends is applied exactly
once.

.. list-table:: make unit-cdc-reset on the RTL (b329aa0)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.111 ns
     - 1.000 ns
     - bound
   * - resets (bus, core), bursts included
     - 1,939, 1,958
     - 1,945, 1,948
     -
   * - errors
     - 0
     - 0
     - 0
   * - write just after a bus reset in the core
     - 36.9 ns
     - 36.3 ns
     - 71.1 / 69.4 ns
   * - new status word after a core reset
     - 59.1 ns
     - 52.3 ns
     - 160.1 / 149.5 ns
   * - slowest clear written within 100 ns of a reset
     - 41.3 ns
     - 40.6 ns
     - 71.1 / 69.4 ns

``make unit-cdc-reset-bad`` runs the released module (2,516 and 2,258 errors) and four mutants of
the restart, each caught by its own check: a status launch while the bus side reads as stopped
(loop stopped), ENABLE kept while stopped, flags held 32 ``hclk`` and 256 ``clk_core`` cycles
(copies late), and a control launch during a bus reset and its restart (464 lost clears at
900 MHz), which sign-off's mutant run had left alive (survivor 102). Four more mutants pass the
test and are argued equal at the stated clocks, not proved: the far side's hold on the request
(flag and request fall at one launching edge and arrive at most one edge apart), the age check
and the launch guard of the control loop (hclk is the slow side, so a one-cycle flag is seen on
three core edges), and ENABLE cleared on the flag alone (every stop begins with the flag).
Sign-off's survivor 106, a flipped age bit when the flag falls, is proved equal to the unit
(``make equiv-mutants``).

The bench's ``reset_core_ports`` (96 resets at four offsets in the cycle, one to six cycles long,
with a fill in progress, both streams offered in RUN and output beats waiting or leaving) passes
on the new RTL with the last transfer at edge 2 in every case, and ``make bench-bad`` runs it on
the released port reset (``tests/cases/skid_late_port_reset.patch``), which fails every kind.
The locked bench's window check of a core reset counted from the rise; the release bench counts
from the fall, as the interface does.

Layouts
-------

.. list-table:: Flow figures at the final stage (flow extraction, 1.0 GHz for the product)
   :header-rows: 1
   :widths: 16 10 16 12 12 12 22

   * - run
     - banks
     - RTL
     - setup ps
     - hold ps
     - cells
     - note
   * - ``impl23_a``
     - 5/5
     - 61b8282
     - +26.9
     - +4.8
     - 65,719
     - first restart, not kept
   * - ``impl23_f6_a``
     - 6/6
     - 61b8282
     - +68.5
     - +5.1
     - 70,530
     - first restart, not kept
   * - ``impl23_b``
     - 5/5
     - 11f58d2
     - +40.8
     - +5.1
     - 65,501
     - signed off
   * - ``impl23_f6_b``
     - 6/6
     - 11f58d2
     - +57.4
     - +5.1
     - 70,132
     - failed one electrical item
   * - ``impl23_f6_c``
     - 6/6
     - 11f58d2
     - +57.4
     - +5.1
     - 70,134
     - ``impl23_f6_b`` with the port buffers put back; signed off

The product's layout needed no setting of the flow changed. The derivative's sign-off on
``impl23_f6_b`` (within ``record23``) failed one item of 13 in the electrical check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 700 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The placement stage's setup repair, which removed 1,809 buffers on the derivative, had taken out
the pin's own buffer, so ``rst_core_n`` drove the reset synchronizer's first two flops and both
test-mode muxes (the core's and the new port reset's) directly; ``test_mode`` had lost its buffer
the same way, which the check does not ask for on a pin held by case analysis. The product kept
both. ``flow/port_buffers.tcl``, an edit script of the final stage that the derivative's settings
run, gives every input port whose net reaches logic directly a buffer again and holds it against
later repair. That run was stopped, the final stage ran again on the routed database
(``impl23_f6_c``: two ports buffered, timing at the final stage unchanged), and the derivative
was signed off on it. A partial sign-off of ``impl23_a`` at 1.0 GHz (``so23_pre_1ghz``)
passed size, structure, equivalence, crossings, frozen, timing and the RTL check before it was
stopped for the new RTL; the same checks on ``impl23_b`` (``so23_b_1ghz``) passed with 20 of 20,
and the new flag's 500 ps path measured 92 ps on ``impl23_a``.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` (run ``record23``) on the ``impl23_b`` layout, and the
derivative's steps of it on ``impl23_f6_c`` (run ``record23_f6``):

.. code-block:: text

   SIGNOFF PASS sgu_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_edges_per_cycle=3.73 synth_cells=56775 ... power_mw=90.225 period_ns=1 setup_slack_ns=0.049637 hold_slack_ns=0.002489
   SIGNOFF PASS sgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sgu_f6p6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Against release 2.2 (``record22_*``)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - 2.2, 1.0 GHz
     - 2.3, 1.0 GHz
     - 2.2, derivative
     - 2.3, derivative
   * - setup at SS (goal +20, +40 ps)
     - +47.2
     - +49.6
     - +77.0
     - +78.1
   * - hold at SS, TT, FF (ps)
     - +13.5, +9.6, +3.4
     - +18.8, +9.7, +2.5
     - +18.8, +10.0, +3.5
     - +18.7, +9.9, +3.2
   * - port skew (goal 40 ps)
     - 31.9
     - 35.6
     - 36.5
     - 34.3
   * - power on the workload at TT (est.)
     - 90.21 mW
     - 90.23 mW
     - 91.30 mW
     - 90.92 mW
   * - drop VDD, VSS (est.)
     - 1.47%, 1.50%
     - 1.48%, 1.51%
     - 1.30%, 1.06%
     - 1.29%, 1.05%
   * - rate, edges per cycle
     - 3.73
     - 3.73
     - 3.89
     - 3.88
   * - cells synthesized, placed
     - 56,579, 66,126
     - 56,775, 66,353
     - 62,391, 72,778
     - 61,689, 71,126

At 900 MHz on the same layout (``record23_sgu``) the product gave SIGNOFF PASS (29 passed), setup
+160.6 ps at SS (goal +55), power 81.36 mW (est., goal 82.5) and drop 1.33% and 1.36% (est., goal
1.8%). The derivative on ``impl23_f6_c`` (``record23_f6``) gave ``SIGNOFF PASS sgu_f6p6: 28 passed``
(frozen is not applicable: the derivative has no frozen table). Idle power, clocks running after a
tile of fill (``make check-idle-power``), is 48.68 mW at 1.0 GHz (goal 49.5) and 43.88 mW at
900 MHz, estimates. Every test of the release bench passed alone and in its grouped runs at both
periods on the product (``record23``, 42 runs) and at six banks in ``bench23``.

What went unchecked
-------------------

- The restart's flag ages assume hclk at 300 MHz and clk_core at 900 MHz or more, which the
  interface now states; no proof covers the protocol, only the unit test's random sweep with its
  synchronizer model.
- The four surviving mutants of the unit test are argued equal, not proved.
- No die-level timing with the 2.3 models, no scan patterns, no crosstalk analysis.
