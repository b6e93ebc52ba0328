Release 1.2: spare cells, hold cost and drop margin
===================================================

Release 1.2 is a new layout of the 1.1 function on the 1.1 abstract (``doc/plan.rst``, Release
1.2 re-implementation). The RTL and bench are 1.1's, now in ``rtl/`` and ``tb/``. The figures
below come from run ``impl12_e``, the working build of commit 423b477 at ``THREADS=8`` with
``signoff run signoff/sgu.toml --record``, and are repeated by the clean-clone run
``release_1_2`` (``runs/reproducible_build.rst``). The before figures are those of run
``release_1_1``. Power, drop and SRAM paths rest on typical-only SRAM views and are estimates.

Hold buffers
------------

The plan measured 9,321 hold buffers on 1.1 and named a cause for each class. Each change below
removed one, and ``make check-cell-cost`` counts the classes on the final DEF.

*Scan hops.* 1.1 stitched its chains by location before the tree existed, so 11,456 of 19,537
hops went to a flop on another leaf, and hold at FF took the 5% early and late derates of both
clock paths below a branch point high in the tree. The clock-tree stage now stitches the chains
again in a depth-first walk of each clock's tree (``flow/cts.tcl``, ``flow/chains.tcl``). ``make
scan-hops`` on the final layout:

.. code-block:: text

    1.1:  SCAN HOPS: 19537 hops, 4746 padded, 5361 buffers
          hops to another leaf: 11456 with 4911 buffers
    1.2:  SCAN HOPS: 19537 hops, 273 padded, 302 buffers
          hops to another leaf: 2858 with 258 buffers

The cell cost check puts 252 hold buffers at SI pins, against 4,641. The chains keep 1,200 or
1,201 flops on ``clk_core`` and 350 on ``hclk``, and no chain ends on a synchronizer's first
stage (``make check-floorplan-final``).

*Scan enable.* The layout no longer repairs hold from ``scan_en`` and ``test_mode``, which
sign-off holds constant in each mode (``flow/scan_timing.tcl``). The 666 buffers at SE pins are
gone and the enable tree fell from 391 to 269 buffers.

*Input port registers.* Their clock gates hang on leaf buffers of their own, fed one level
higher in the tree, about 35 ps ahead of the mean arrival at SS. Buffers at input register D
pins fell from 1,841 to 764. The rest is on the launch side (the input delay counts from a
register near the mean, whose early derate takes about 8 ps off the data). The paths out of the
skid buffers lost the lead in hold: D buffers at other registers rose from 1,154 to 1,651, most
of them at the dispatch and merge registers that take the skid heads.

*Margins and stage.* The clock-tree stage no longer repairs hold. On the same placement, repair
there on the placement's wire estimates took 4,148 buffers to the end of the flow, and repair
left to the global routes took 2,953, because the routed wires lengthened many of the padded
paths anyway. The routing stage repairs to 3 ps (1.1: 10 ps) and the final stage to 4 ps on its
own extraction.

*SRAM inputs.* Asking the timer for register clock pins had left each register file's write
clock on a leaf at the mean arrival, about 30 ps after the bank registers that launch its write
data, and with the SRAM's 50 ps hold time the first 1.2 layout took 418 buffers at SRAM inputs.
The SRAM clock pins are now taken by name and each macro clock buffer is timed to the registers
that launch into its macro, which gives 209 (1.1: 197).

Spare cells
-----------

``flow/spares.tcl`` places 88 groups of nine approved LVT cells after the timing-driven global
placement: NAND2x1, NOR2x1, INVx1, BUFx2, AO22x1, XOR2x1, SDFHx1, TIELOx1 and TIEHIx1, every input
on the group's low tie and every output open. ``make check-spares``:

.. code-block:: text

    spare groups: 88, 88 complete, 0 incomplete
    spare cells: 792 of 65840 standard cells (1.20%, from 0.8% to 1.5% allowed)
    worst distance: 27.22 um, at output748
    cells beyond 30 um of a complete group: 0 of 65048
    SPARE CHECK PASS

The count line first quoted 64,398 cells, taken from run ``impl12_d``; the released layout
(``release_1_2``) gives 65,048, the standard cells less the spares, as the check prints it now.
All 792 survive every repair with their masters, no spare output is connected, and none of the
88 spare flops is on a chain or a clock tree. ``runs/sgu_spares.png`` shows them with their 30 um
reach.

Drop
----

Only the register files' M5 straps changed (0.216 um instead of 0.12 um); the M8 and M9 straps,
which are the supply pins, stay. Sign-off's drop, with its SRAM loads of Liberty power plus the
specification's figure (``make check-drop``):

.. code-block:: text

    VDD     11.40 mV  1.630%  (at most 1.8%)
    VSS     11.70 mV  1.680%  (at most 1.8%)
    DROP PASS: 2 rails within 1.8%

The rebuilt-grid analysis of the plan gave 1.633% and 1.678% for this change on the 1.1 layout.

Power
-----

Sign-off's power on the workload is 98.23 mW (1.1: 98.40 mW), the goal 98.4 mW. The standard
cells' share falls from 25.6 to 25.5 mW (``make power-groups``). Hold buffers draw 0.33 mW
instead of 0.52 mW, and the clock network 8.85 mW instead of 9.01 mW; the registers draw
0.12 mW more, since the 88 spare flops and the new placement add clock pin load and wire.

What failed on the way
----------------------

- ``impl12_a``: the first 1.2 layout. Sign-off stopped in every netlist check: the port clock
  leaf buffers had nets of their own names (``Cannot add cell `\port_clock_leaf_0' because a
  signal with the same name was already created``). The nets are now ``port_clock_<n>``. The
  layout had 4,148 hold buffers with repair at the clock-tree stage.
- ``impl12_b``: sign-off failed ``frozen`` and ``clocks``. The pin placer had moved 75 west pins
  for the new netlist (``pins: 75 changes: clk_core (was M4 0.0 58.176 0.084 58.2, is M4 0.0
  57.792 0.084 57.816) ...``); ``flow/sgu_west.pins``, written from the 1.0 final DEF, now places
  them. The port window failed at SS (``port_skew/func/SS/clk_core: 0.084079 ns (at most
  0.05555), u_stream_in.u_fill.head_valid$_SDFF_PP0_/CLK at 0.1859, mean 0.27``): flops without
  a clock gate had joined the port leaves and came 30 ps ahead of the gated registers. Only clock
  gates move to the port leaves now.
- ``impl12_c``: sign-off failed ``structure`` on five undriven ``wclk`` pins. Taking the SRAM
  clock pins by name put both pins of a register file in one group, and a nested dict append
  kept only the last. The pins now have a list of their own and the stage fails if any is left
  without a driver. The same bug had made a trial show 99 buffers at SRAM inputs.
- ``impl12_d``: SIGNOFF PASS with hold +1.34 ps at FF. Over the 432 endpoints within 10 ps of a
  hold miss at FF, the flow read up to 2.6 ps more slack than sign-off, more than the 2 ps final
  margin, so the margin became 4 ps (``impl12_e``, 650 more hold buffers, 1,450 nets routed
  again). In ``impl12_e`` the flow and sign-off agree within 1.2 ps over the 872 endpoints that
  the flow puts under 12 ps; the largest differences (up to 5.8 ps, flow optimistic) are at
  feature RAM write inputs, whose views are typical only.
- Trials on one placement, not signed off: feeding the port leaves from the first level of the
  tree moved the mean arrival 30 ps later and put port registers 160 ps ahead of it; a second
  buffer in front of each port leaf spread the arrivals over 50 ps and took 3,369 hold buffers.
- After the release run, the same placement with a lead of 25 and of 15 ps instead of 35: the
  earliest port clock leaf still came 37 to 39 ps ahead of the mean at SS in the flow's routed
  timing, as with 35 ps, since the leaves nearest their feed's driver are the ones that the
  clock-tree stage's wire estimates place late. A smaller port skew needs the lead chosen on
  routed wires, which the flow does not do.
- The plan's third M9 strap per rail (1.571% VSS on the rebuilt grid) was dropped after the
  review, since it changes the supply pins.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``release_1_1``
     - ``impl12_e``
   * - standard cells besides fill and taps
     - 72,864
     - 65,840
   * - hold buffers, all
     - 9,321
     - 2,908
   * - at scan hops (SI), at SE
     - 4,641, 666
     - 252, 0
   * - at input register D, at other register D
     - 1,841, 1,154
     - 764, 1,651
   * - at SRAM inputs, at other logic and clock gates
     - 197, 822
     - 209, 32
   * - spare cells, coverage
     - none
     - 792 in 88 groups, every cell within 27.2 um of a group
   * - power on the workload at TT (est.)
     - 98.40 mW
     - 98.23 mW
   * - of it: registers, clock network, logic, hold buffers
     - 11.12, 9.01, 5.02, 0.52 mW
     - 11.24, 8.85, 5.08, 0.33 mW
   * - static drop VDD, VSS (est.)
     - 1.833%, 1.887%
     - 1.630%, 1.680%
   * - func setup at SS, TT, FF
     - +48.6, +192.2, +257.2 ps
     - +65.4, +219.4, +271.0 ps
   * - func hold at SS, TT, FF
     - +17.5, +9.4, +5.8 ps
     - +28.3, +15.1, +8.5 ps
   * - shift setup at SS, TT, FF
     - +248.7, +496.4, +628.3 ps
     - +411.5, +600.2, +704.5 ps
   * - shift hold at SS, TT, FF
     - +17.5, +9.4, +5.8 ps
     - +28.3, +15.1, +8.5 ps
   * - port skew, clock skew
     - 27.8 ps, 41.8 ps
     - 53.7 ps, 81.8 ps
   * - worst setup from the stream inputs, into the skid clock gates (SS)
     - +76.8 ps, +142.7 ps
     - +118.7 ps, +158.1 ps
   * - utilization, SLVT share
     - 50.89%, 1.89%
     - 49.17%, 5.14%
   * - cell audit
     - 244 masters, 0 withdrawn
     - 240 masters, 0 withdrawn
   * - LEF and routed pin order against 1.1
     - (1.0's, unchanged)
     - the same, byte for byte

The worst setup slack from the stream inputs rose from +76.8 to +118.7 ps and into the skid
buffers' clock gates from +142.7 to +158.1 ps (``make worst-paths`` on sign-off's SS
extraction of each layout), so the earlier clock of the skid registers did not make these paths
the tightest. The port skew rose to 53.7 ps of the 55.6 ps window. It is set by the input skid branch, whose
lead is chosen at the clock-tree stage on estimated wires and lands up to about 15 ps further
ahead once routed. The clock skew figure rose for the same reason. SLVT rose from 1.89% to
5.14%, all from setup repair. Utilization is 49.17%, inside the 49% to 51% goal on the same die,
with 0.17 points to spare: the hold buffers that 1.2 removed had taken 518 um2.

Not checked
-----------

- The spare pool was not tried on a fix; ``plan.rst`` states what it can serve.
- The port-clock lead is not held to a window in the flow; only sign-off's port-skew check
  bounds it.
- No crosstalk analysis was run, and the GDS holds the SRAMs as empty cells, as in 1.0 and 1.1.
