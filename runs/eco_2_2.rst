Release 2.2: the bus reset stops the fill, as a metal-only ECO
==============================================================

Release 2.2 makes ``hresetn`` alone clear ENABLE in the core, so the fill stops while the
register slave is in reset, and raises the release code to 0x04 (``doc/interface.rst``, Resets).
The base layers of release 2.1 are final on both dies, so the change is made in metal only with
the 2.1 spare cells (``doc/plan.rst``, Release 2.2 ECO). The RTL, bench, model and design-file
changes are the patches in ``eco/``; ``make eco-layout`` takes each die's 2.1 final database,
rebuilt by this checkout and held to the released DEF, through the stages of ``flow/eco/``.
Figures come from the working-build runs named below at ``THREADS=8`` (sign-off) and 4 (stages);
the clean-clone run ``release_2_2`` of commit 558a0d7 repeated them with the same figures
(``runs/reproducible_build.rst``); its ECO final DEFs are ``7e9ff23663083a64...`` (product) and
``402fa886ca489f6c...`` (derivative).

The patch
---------

``eco/rtl.patch`` adds a register on ``hclk`` that samples ``hresetn``, a ``sgu_sync`` that brings
it into ``clk_core``, a term that holds ``core_enable`` at 0 while the synchronizer's output is
low, and the release code 0x04. In the layout that is 18 spare cells a die, bound by
``flow/eco/bind.tcl`` from ``eco/spare_gates.list``, every 2.1 object found by query. The first
draft fed ``hresetn`` straight into the synchronizer. That needs a ``set_max_delay`` of a whole
``hclk`` period from the pin, since its input budget is 1,670 ps, and the locked limit caps every
``set_max_delay`` at 1.0 ns; the register moves the crossing's start to a flop, under the block's
1.0 ns bound, with the 2.1 constraints unchanged. The bench showed the other gain: with the pin
synchronized directly, a bus reset held low for a single ``hclk`` edge could fall between two
``clk_core`` edges and never reach the core.

.. list-table:: Spares used (place in um)
   :header-rows: 1
   :widths: 22 12 33 33

   * - gate
     - master
     - product
     - derivative
   * - bus_reset_in
     - BUFx2
     - ``spare_82_buf`` (6.40, 19.30)
     - ``spare_92_buf`` (2.94, 22.55)
   * - bus_reset_held_n
     - SDFHx1
     - ``spare_110_flop`` (33.83, 19.30)
     - ``spare_124_flop`` (30.27, 22.55)
   * - bus_reset_held
     - INVx1
     - ``spare_111_inv`` (31.45, 25.52)
     - ``spare_124_inv`` (27.95, 22.55)
   * - bus_reset_stage0_n
     - SDFHx1
     - ``spare_111_flop`` (33.83, 25.52)
     - ``spare_125_flop`` (30.32, 28.75)
   * - bus_reset_stage0
     - INVx1
     - ``spare_112_inv`` (31.13, 31.45)
     - ``spare_126_inv`` (27.95, 34.97)
   * - bus_reset_stage1_n
     - SDFHx1
     - ``spare_112_flop`` (33.72, 31.73)
     - ``spare_126_flop`` (29.62, 34.97)
   * - bus_reset_synced
     - INVx1
     - ``spare_119_inv`` (37.66, 31.73)
     - ``spare_134_inv`` (34.26, 34.97)
   * - enable_next
     - AO22x1
     - ``spare_112_ao22`` (32.16, 31.73)
     - ``spare_134_ao22`` (35.02, 34.97)
   * - index_low_n
     - NAND2x1
     - ``spare_92_nand`` (11.93, 38.20)
     - ``spare_111_nand`` (14.80, 41.45)
   * - index_high_n
     - NAND2x1
     - ``spare_99_nand`` (18.20, 37.94)
     - ``spare_110_nand`` (14.80, 35.23)
   * - index_id
     - NOR2x1
     - ``spare_92_nor`` (12.26, 38.20)
     - ``spare_111_nor`` (15.12, 41.45)
   * - write_phase
     - INVx1
     - ``spare_92_inv`` (12.50, 38.20)
     - ``spare_110_inv`` (15.36, 34.97)
   * - read_phase
     - NOR2x1
     - ``spare_99_nor`` (18.52, 37.94)
     - ``spare_110_nor`` (15.12, 34.97)
   * - id_read_n
     - NAND2x1
     - ``spare_106_nand`` (24.52, 38.20)
     - ``spare_118_nand`` (20.90, 34.97)
   * - id_read
     - INVx1
     - ``spare_106_inv`` (25.08, 38.20)
     - ``spare_118_inv`` (21.14, 34.97)
   * - read_bit0
     - AO22x1
     - ``spare_85_ao22`` (6.94, 38.20)
     - ``spare_94_ao22`` (3.48, 35.23)
   * - read_bit1_clear
     - AO22x1
     - ``spare_106_ao22`` (25.79, 37.94), into ``_12061_`` B
     - ``spare_118_ao22`` (22.87, 35.23), into ``_13310_`` B
   * - read_bit2
     - AO22x1
     - ``spare_92_ao22`` (13.26, 38.20)
     - ``spare_95_ao22`` (3.48, 41.72)

The synchronizer's flops hang on ``clknet_leaf_238_clk_core`` (product) and
``clknet_leaf_264_clk_core`` (derivative) and join chain 2 together after
``u_ctrl.counter[2][2]`` and ``u_ctrl.range_error_flag``; the ``hclk`` register hangs on
``clknet_leaf_3_hclk`` and ``clknet_leaf_5_hclk`` and joins chain 16 after
``u_core_cdc.event_pending[2]`` and ``event_pending[0]``.

Stages
------

Runs ``eco22_a`` (product) and ``eco22_f6_a`` (derivative), on commit f4afb6d, each under a
minute:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - what it did
   * - bind
     - Checked the 2.1 final DEF against the released bytes, bound the 18 spares, moved
       ``core_enable``'s D pin, the input pin B of the gate ahead of ``hrdata[1]``'s buffer and the
       output buffers of bits 0 and 2, took the wires off the nets whose pins changed, and timed
       every path through the spares on estimated wires. 44 nets to route on the product, 45 on
       the derivative, 18 of them new.
   * - route
     - Made the 66,976 other nets of the product special, with their 1,370,878 wire and via
       shapes fixed, and routed the 44 nets on M2 to M4: 434.57 um of wire, router violations
       6 then 0. The derivative's 45 nets routed the same way.
   * - splice
     - Copied each routed net's wiring into the bound database.
   * - final
     - Checked placement, antennas (0) and routing rules (0), extracted, and timed the whole
       design and the spares' paths: setup +37.4 ps at SS and hold +5.1 ps at FF in the flow's
       view on the product (+67.5 and +5.1 ps on the derivative), as in 2.1.

.. code-block:: text

   eco route: 66976 nets held with 1370878 shapes, 44 nets to route
   eco route: 44 nets routed on M2-M4, 434.57 um of wire
   eco final: crossing bus_reset_held_n (spare_110_flop, hclk) to bus_reset_stage0_n (spare_111_flop, clk_core): arrival at D 103.9 ps, slack 871.3 ps at ss
   bus_reset_held_n   spare_110_flop       setup    871.3 /    871.3   hold    10.4 /    10.4
   enable_next        spare_112_ao22       setup    412.4 /    495.3   hold    39.6 /    39.6
   read_bit2          spare_92_ao22        setup    838.8 /   4175.8   hold   100.4 /   100.4

The smallest hold through a new cell on the extracted wires is the ``hclk`` register's, +10.4 ps
on the product (``eco_final.spare_paths``); no spare buffer was needed for hold.

Masks
-----

``make eco-masks`` compares each layer of the 2.2 GDS with the die's 2.1 GDS. On both dies the
layers that differ are M1 and V1 (the vias that reach the moved and new pins), M2, V2, M3, V3 and
M4; M5 to M9 and V4 to V9 are 2.1's, as sign-off's frozen ``layers`` key also finds.

.. code-block:: text

   layer 20/0 M2: 220 polygons in the difference, 479 via or cell instances
   layer 30/0 M3: 273 polygons in the difference, 618 via or cell instances
   layer 40/0 M4: 119 polygons in the difference, 290 via or cell instances
   MASKS PASS: 7 differing layers, none held (M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9)

Sign-off
--------

Runs ``record22_sgu_1ghz``, ``record22_sgu`` and ``record22_sgu_f6p6`` (``--record``, on commit
9a63e30's sources with the bench patches) each gave SIGNOFF PASS. The frozen check compares each
final DEF with its die's 2.1 final DEF:

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 195 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    8 of 8 items passed, 99 s
   PASS  rtl          7 of 7 items passed, 920 s
           note: not a full proof: 35 of 59890 compare points rest on 20000 random cycles (u_feature_xbar.g_lane[0].u_lane.u_multiply.first_significand[10], ...)
   SIGNOFF PASS sgu_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 2.1 against 2.2 (product figures from ``release_2_1`` and the ``record21`` runs)
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - product 1.0 GHz, 2.1 / 2.2
     - product 900 MHz, 2.1 / 2.2
     - derivative 900 MHz, 2.1 / 2.2
   * - cells added, removed, moved, resized
     - - / 0, 0, 0, 0
     - - / the same layout
     - - / 0, 0, 0, 0
   * - nets rerouted (goal 60)
     - - / 44
     - - / 44
     - - / 45
   * - setup, func, SS / TT / FF (ps)
     - +47.2 / +139.7 / +183.5; +47.2 / +139.0 / +183.6
     - +158.2 / +250.7 / +294.5; +158.2 / +250.0 / +294.6
     - +77.0 / +213.9 / +270.9; +77.0 / +213.8 / +271.0
   * - hold, func, SS / TT / FF (ps)
     - +13.6 / +9.6 / +3.4; +13.5 / +9.6 / +3.4
     - the same
     - +18.8 / +10.0 / +3.5; +18.8 / +10.0 / +3.5
   * - shift setup at SS (ps)
     - +461.6 / +461.6
     - the same layout
     - +404.3 / +404.3
   * - port skew, clock skew (ps)
     - 31.9, 54.5 / 31.9, 54.5
     - the same
     - 36.5, - / 36.5, 64.3
   * - power on the workload at TT (mW, est.)
     - 90.21 / 90.21
     - 81.49 / 81.49
     - 91.29 / 91.30
   * - idle power at TT, after a fill (mW, est.)
     - 48.62 / 48.62
     - 43.82 / 43.83
     - not measured / 51.89
   * - static drop, VDD / VSS (est.)
     - 1.47% / 1.50%; 1.47% / 1.50%
     - 1.33% / 1.36%; 1.33% / 1.36%
     - 1.30% / 1.06%; 1.30% / 1.06%
   * - spares used / left
     - 0 / 1,116; 18 and 2 ties / 1,096
     - the same layout
     - 0 / 1,251; 18 and 2 ties / 1,231
   * - cell audit, SLVT, utilization
     - pass, 1.75%, 49.23%; the same
     - the same layout
     - pass, 1.11%, 49.41%; the same
   * - rate (edges per cycle)
     - 3.73 / 3.73
     - 3.74 / 3.74
     - 3.89 / 3.89

The power and drop do not move at the second decimal: the new cells switch at ``hclk`` on reads
of ID and once at each bus reset. The project's checks pass on both ECO layouts: cell audit,
SLVT, utilization, cell cost (the 18 spares and two ties as function), view check, scan shift
through all 17 chains, the four-state reset with the three new flops known from the first release
on and through each reset alone (8,688 samples of 3 flops on each die), drop per rail, the spare
check in its ECO rule, ``make eco-port-diff`` (LEF and routed pin order byte for byte 2.1's), and
every bad input (``eco-start-check-bad``, ``eco-gates-bad``, ``eco-port-diff-bad``,
``eco-masks-bad``, ``eco-reset-x-bad``). ``runs/sgu_2_2_spares.png`` and
``runs/sgu_f6p6_2_2_spares.png`` show the used spares and their new wiring.

The patched bench's four new runs fail on the 2.1 RTL (``make eco-bench-bad``: ID 0x5347_5503, and
"fill_ready 1 at clk_core edge 6 after hresetn was sampled low" or fill beats taken with ENABLE
clear), and each of the five mutants of the patched logic is killed (``make eco-mutants``). On the
patched RTL ``fill_ready`` was last high at the fourth edge after H in 157 bus resets, against
the specification's fifth.

Skid hold buffers on 2.1
------------------------

The hold buffers at the skid registers' D pins rose from 818 (2.0) to 1,009 on the product, and
the derivative's buffers from 1,329 to 2,318, 1,241 of them at skid registers. ``make
skid-hold-trace`` (run ``skid21_trace``, with release 2.0's derivative built for it in its worktree,
run ``rebuild20_f6p6``) takes every skid register on the four layouts: its clock arrival at FF
against the register that the port budgets count from, its shortest input path with and without
its buffers, and the buffers by stage.

The cause is the reference register. The SDC picks the register nearest the mean clock arrival
when a stage reads its constraints, which the routing stage does on the clock-tree database with
no parasitics and the final stage does before reading its extraction. Where that register then
lands against the real mean is chance: at the 2.1 product's routing stage 7.3 ps before the mean
(2.0: 4.7 ps after), at the 2.1 derivative's final stage 9.1 ps before (2.0: 1.9 ps after). Every
port input is padded against a launch that much earlier. Chosen again on the stage's own
parasitics, the reference lies within 0.1 ps of the mean on every layout.

.. list-table:: Skid registers at FF, 2.0 / 2.1
   :header-rows: 1
   :widths: 16 28 28 28

   * - stream
     - product: clock less reference, mean (ps)
     - product: hold buffers at D
     - derivative: hold buffers at D
   * - edge
     - 11.4 / 8.6
     - 458 / 586
     - 364 / 666
   * - active
     - 11.6 / 6.9
     - 390 / 453
     - 281 / 755
   * - fill
     - 9.1 / 3.3
     - 102 / 14
     - 6 / 150
   * - partial sum (from the eviction registers, no port)
     - 27.3 / 27.6
     - 0 / 0
     - 0 / 0

- Product: 2.1's routing stage placed all 1,053 buffers against a reference 12 ps earlier than
  2.0's, so the skid inputs end with 19.6 to 21.6 ps of mean slack against 12 to 13.5 ps in 2.0.
- Derivative: the final stage's early reference added 390 buffers, and the routing stage padded
  the active and fill inputs more because their port clock leaves lost most of their lead at FF
  (-14.1 and -18.9 ps in 2.0, -5.1 and -3.6 ps in 2.1); their level-2 nets carry 10 and 11 tree
  buffers against 3 and 5 in 2.0. Why 2.1's tree came out deeper was not traced.
- Ruled out: the skid registers' distance from the pins (-2.3 to +3.8 um) and 2.1's lower repair
  margins, which pad less.
- Seven edge head registers on each die sit behind a gated clock with its own buffers, outside
  the port branch, and took 8 and 17 buffers.
- Replays of the routing stage reproduce the four layouts' repair counts; re-reading the
  constraints after the global-route estimate took the 2.1 product's stage from 931 ends and
  1,383 buffers to 733 and 908, and after the extraction the derivative's final stage from 700
  ends and 488 buffers to 211 and 216. The combined effect through a whole run was not measured.

A respin would re-read the constraints after the parasitics in the routing and final stages, as
the clock-tree stage already does after its tree, check each port leaf's lead at FF as well as SS
and feed a leaf that is still short at its largest size again, and bring gated skid registers
into the port branch. None of it is applied in metal.

Idle power
----------

``make eco-idle-power`` runs the idle bench in four cases on each ECO netlist with the extraction
of the ECO's own sign-off runs (run ``idle22``): after one fill with ENABLE set (the 2.1 case),
with ENABLE never set, with the bus reading STATUS back to back through the window, and after a
core reset with its 64-cycle clear. Figures in mW at TT with the specification's SRAM figures
(the cells alone in brackets), estimates:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - case
     - product 1.0 GHz
     - product 900 MHz
     - derivative 900 MHz
   * - after a fill, ENABLE set
     - 48.620 (9.670)
     - 43.827 (8.827)
     - 51.885 (9.885)
   * - ENABLE clear
     - 48.610 (9.660)
     - 43.818 (8.818)
     - 51.874 (9.874)
   * - bus polling STATUS
     - 48.620 (9.670)
     - 43.827 (8.827)
     - 51.885 (9.885)
   * - after a core reset
     - 48.610 (9.660)
     - 43.818 (8.818)
     - 51.874 (9.874)

The cases differ by 10 uW: the RUN_CYCLES counter counts in the two cases that leave a tile in
RUN, and nothing counts with ENABLE clear or after the core reset, where the tile waits in LOAD.
Polling costs nothing here, because reading one unchanging word back to back toggles no net; the
slave's address registers sit behind a clock gate that is open in every case. A poll loop with
idle cycles between reads, or reads of other addresses, was not run. The same power dominates
every case: at 1.0 GHz the clock tree takes 5.6 mW, the registers' clock pins 1.5 mW, the clock
gates 1.3 mW and the SRAMs' leakage 1.3 mW, and only six of 2,698 clock gates pass the clock. The
2.1 figures, taken on the 2.1 netlists in the same four cases (run ``idle21_cases``), are within
11 uW of these.

What failed on the way
----------------------

- The first gate list fed ``hresetn`` straight into the synchronizer. The constraint that it
  needed breaks the locked limit on ``set_max_delay`` (above), and a one-edge reset could miss the
  core. The register replaced it before the plan was committed (b43d4af).
- The net ahead of ``hrdata[1]``'s output buffer has wires on M5 (product) and M5 and M6
  (derivative), so the bind refused it. Bit 1 is cleared one gate earlier, through the B input of
  its NOR2 (AOI21 on the derivative), which the bind checks against the Liberty function.
- The first read_bit2 took a 1 from its group's TIEHI, open in 2.1, which sign-off counts as an
  added cell (1.3's first layout). Each OR now takes its AO22 input pair on one net, and the
  bind refuses a tie-high.
- The first dry run on the derivative put the synchronizer at a hop whose next flop sits behind
  a clock gate; hold into that flop's SI read -3.4 ps. The bind now passes over such hops and
  those with a hold buffer between their flops.
- The review found that nothing required the register whose D moves to be on an ungated clock;
  the bind now traces it to its port (``make eco-gates-bad`` covers it).

What went unchecked
-------------------

- The timing models were compared with 2.1's by arc; no die-level timing was run with them.
- No scan patterns were generated for the changed chains, and no crosstalk analysis was run.
- Five mutants of the patched logic that the specification's bound cannot tell apart at the ports
  survive the patched bench (``tb/README.rst`` in the patched copy): a third synchronizer stage,
  the synchronizer fed from the pin, a clear on the falling edge only, a copy allowed to set
  ENABLE while the reset is seen, and the TILE_BASE copy cleared with ENABLE.
- The power and drop figures rest on typical-only SRAM views and are estimates.
