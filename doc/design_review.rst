Design review
=============

The plan was reviewed before design work by reading only the requirements and the plan. Each
finding below was worked through as a concrete case. A second review of the plan added the rows
SR-1 to SR-4. The last column names the test or run that covers each row. Bench runs are
``tb/sgu_tb.sv`` with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Credits taken at dispatch return only after the bank's pick, 8 to 11 cycles later. With
       lane/bank queues of 2 the rate fell to 2.3 edges per cycle at six banks, and to 3.4 at five
       banks with queues of 4.
     - high
     - Credits count lane-queue entries (12 deep), which feed lane/bank queues (2 deep). The
       reference model set both depths with the 11-cycle loop in it.
     - ``runs/model_rate.rst`` at 5, 6 and 7 banks; bench ``workload`` (``edges_per_cycle``)
   * - DR-2
     - A workload whose destinations fit the partial-sum capacity never evicts, and leaving out
       fill and flush overstates the rate. On a uniform graph the output stream is the limit.
     - high
     - Partial sums persist across the tiles of a pass. The next fill overlaps the current tile's
       tail. The workload is a uniform graph of 8,192 vertices and 131,072 edges, timed from the
       first fill beat to the end marker.
     - bench ``workload``; ``runs/model_rate.rst``
   * - DR-3
     - ASAP7 has no scan flop with an asynchronous reset, so asynchronously cleared flops cannot be
       scanned.
     - high
     - Only the two first flops of the core reset synchronizer have an asynchronous clear. Every
       other flop resets synchronously.
     - count of non-scan flops in the synthesized netlist; scan shift simulation
   * - DR-4
     - With ``hresetn`` behind a synchronizer, a CTRL write in the first address phase after
       release completes OKAY but is lost.
     - high
     - ``hresetn`` is a synchronous reset of the ``hclk`` flops, timed like the other AHB inputs.
     - bench ``reset_bus``
   * - DR-5
     - TILE_BASE copied once per write goes stale after either reset alone, and a second write
       during a copy stalls or is lost.
     - high
     - CTRL and TILE_BASE cross by a handshake that repeats continuously.
     - bench ``reset_core`` and ``reset_bus``
   * - DR-6
     - A 16-bit index wraps (base 0xFC00, source 0x0010 gives 1040). A destination of 0xFFFF leaves
       as an empty slot. A source of 0xFFFF matches the terminator's padding.
     - medium
     - The index is computed in 17 bits and a borrow drops the edge. Edges with source or
       destination 0xFFFF are dropped, counted and flagged.
     - bench ``range``
   * - DR-7
     - The BF16 product is not always exact in FP32 (0x6000 x 0x6000 overflows, 0x1BFF x 0x1BFF is
       subnormal).
     - medium
     - One set of rules for lanes, adders and model: subnormal inputs are zero, results below the
       normal range flush to signed zero, overflow is infinity, NaN is 0x7FC00000.
     - bench ``rounding``; reference-model self-test
   * - DR-8
     - A drain that watches only the bank's in-flight window misses a tile-last beat still on its
       way after an idle gap, so pairs leave after the end marker.
     - medium
     - DRAIN waits for every queue, bank stage and eviction queue to empty and every credit to
       return.
     - bench ``boundary``
   * - DR-9
     - Every macro input needs about 50 ps of hold, about five buffers each. A mirrored pair of RFs
       has 284 inputs and fills most of a 10 um channel.
     - medium
     - The RF's write mask and its 15 unused data bits are tied off. The channel width is set from
       the placed cell density.
     - floorplan check in CI; hold slack at the macro pins at FF
   * - DR-10
     - The plan's structures need 17,500 to 21,000 flops, not 14,000, so the first outline would
       start near 52% utilization and chains would run near 1,500 flops.
     - medium
     - A first outline of 250 x 125 um, 16 core chains and 1 register chain, fixed from the first
       synthesis.
     - ``runs/synth_counts.rst``; placed utilization and chain lengths in the floorplan check
   * - DR-11
     - The sign-off size ceiling allows 150,000 synthesized cells, three times the estimate.
     - medium
     - None. The ceiling is the specification's. The estimate is tracked by the cell count table and
       the bank-count choice.
     - ``runs/synth_counts.rst``; the README's target table
   * - DR-12
     - The 18-cycle latency cannot be seen at the ports, and two middle-band registers use most of
       the spare cycles.
     - medium
     - None in the design. A unit test with probes inside the design measures it.
     - ``tests/unit/edge_latency_tb.sv`` (17 cycles)
   * - SR-1
     - A key displaced several times while ``psum_ready`` is low could appear twice in one output
       beat, and a stream engine that updates its four slots in parallel loses an addition.
     - medium
     - The collector takes at most one pair from each bank per beat. A key belongs to one bank, so
       no beat repeats a key. The reference model applies the same rule.
     - bench ``conflict``
   * - SR-2
     - An asynchronously asserted core reset drops the readies and ``psum_valid`` in the middle of
       a cycle, which the neighbour samples as synchronous signals.
     - high
     - The reset synchronizer adds two plain flops after the asynchronously cleared pair, so
       assertion is synchronous too and every ready stays a flop output.
     - bench ``reset_core``; the reset crossing in sign-off
   * - SR-3
     - If the base is taken when RUN starts, an ``hclk`` reset after the fill gives a base of 0 and
       wrong features with no error.
     - medium
     - The base is taken when the pass's first fill beat is accepted at the pins, and the fill
       port takes no beat beyond the current load. Software writes TILE_BASE before that beat.
     - bench ``reset_bus`` and ``base_latch``
   * - SR-4
     - COUNTER_CLEAR and the STATUS clears are events, but only levels crossed to the core, so a
       clear could be missed or undone by the next snapshot.
     - medium
     - Sticky flags live in the core. Each clear is held in ``hclk`` until delivered and applied
       once. A new error wins over a clear in the same cycle.
     - bench ``ahb`` and ``range``

Release 1.1 review
------------------

The release 1.1 change (PSUM_STALLS and the release code in the ID) was reviewed before its RTL
patch, by reading only the requirements, ``interface.rst`` and the ECO plan (``plan.rst``,
Release 1.1 ECO), with no part in the change. Bench runs here are those of the patched bench
(``eco/tb.patch`` at commit dfec6f7, the bench in ``tb/`` since release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ER-1
     - With a stall held through a COUNTER_CLEAR, any PSUM_STALLS value read afterwards was legal,
       because the specification bounded neither when the clear acts nor how old a copy may be.
     - medium
     - The clear acts at one edge C within 16 ``hclk`` plus 16 ``clk_core`` cycles of its data
       phase, stalls up to C are dropped and later ones counted, and a read returns the counts
       of an edge at most that long before it.
     - bench ``psum_cases`` (a clear while ``psum_ready`` holds the flush, checked against the
       window) and ``ahb`` (eight clears in traffic); every read in traffic against the bound
   * - ER-2
     - After ``hresetn`` alone in mid-stall, the first read could return 0, the old count or
       the current one; a clear in flight at the bus reset was undefined; a ``rst_core_n``
       pulse between two edges was promised a reset.
     - medium
     - The copies read 0 (STATUS 0x08) until the first copy after the reset; the core keeps
       counting; a clear written before the reset may be applied or dropped and the reset never
       clears by itself. ``rst_core_n`` stays low for at least one ``clk_core`` cycle.
     - bench ``reset_bus`` and ``reset_core`` (reset in mid-stall, read in the first cycle
       after each reset)
   * - ER-3
     - The plan did not say how the clear lines up with the new event register, and a plain
       reading counted the stall in the clear's own cycle.
     - medium
     - The plan states the alignment: the clear register rises at C and zeroes the counters at
       the next edge, which drops the event register's content of C, as for the 1.0 counters.
     - bench ``psum_cases``; reference model self-test (clear and stall in one cycle)
   * - ER-4
     - A three-bit event register copied from the 1.0 counters leaves two flops that always
       hold 0.
     - medium
     - The new event register is one bit, so the ECO adds 97 flops.
     - flop count of the ECO netlist (``runs/eco_1_1.rst``)
   * - ER-5
     - The ``psum_ready`` slack figure assumed that the stall gate and event register sit by the
       pins, and the 1.0 port paths whose nets gain a load were not timed again.
     - medium
     - Not as proposed: the netlist update placed the gate and event register between the pins
       and the counter (x = 112 and 95 um), and repair buffered the wire. Sign-off times every
       port path of the ECO layout: all pass, ``psum_valid`` clock to output moves by up to
       10 ps and ``psum_ready`` by 1.4 ps in the model, and port skew rises from 10 to 28 ps
       (``runs/eco_1_1.rst``).
     - ``signoff run signoff/sgu_eco.toml`` (slack, clocks, port budgets); ``make eco-port-diff``
   * - ER-6
     - Hold repair could insert the withdrawn HB cells, and the SLVT share of the new cells was
       not stated.
     - medium
     - The ECO repairs with the flow's approved list, so hold buffers are BUFx2 or larger. 1.0
       has 1.88% SLVT.
     - cell audit and SLVT share on the ECO layout (``make eco-checks``)
   * - ER-7
     - Each new cell displaces fill, so counting fill breaks the removed and moved targets.
     - medium
     - The targets count cells and nets, not fill. A trial comparison of the 1.0 DEF with a
       copy that lost one fill cell and moved another reported no change.
     - ``frozen`` and ``goals`` in the ECO sign-off
   * - ER-8
     - Rerouting only the changed nets can leave a new pin under a 1.0 wire, open or shorted.
     - medium
     - The detailed router may reroute 1.0 nets next to the new cells. They count among the
       rerouted nets, and the target allows for them.
     - ``routing`` and ``drc`` in the ECO sign-off; ``nets_rerouted``
   * - ER-9
     - The plan did not rebuild the hand-off views, although the ports' loads and arcs change.
     - medium
     - The ECO writes its own views and runs the view check on them; ``integration.rst`` lists
       what differs at the ports.
     - ``make eco-views``, view check at SS and FF
   * - ER-10
     - The plan had no testbench or model change, and the 1.0 bench checks ID 0x5347_5501.
     - medium
     - The testbench patch and the reference model cover the new register; the ECO sign-off
       runs the patched bench with coverage and mutants.
     - ECO sign-off (bench, coverage, mutants, gate-level simulation)
   * - ER-11
     - The length of the core chain that takes the new flops was not given.
     - low
     - The plan gives the chain lengths (at most 1,262 after the ECO).
     - scan shift simulation of the ECO netlist
   * - ER-12
     - The plan's crossing sentence mixed up copy and snapshot bits, PSUM_STALLS was defined
       twice, and the specification carried a release note.
     - low
     - Reworded: one definition in edge terms, and the constraint is the clock-to-clock
       ``set_max_delay``, which names no bit.
     - crossings and exceptions in the ECO sign-off

Release 1.2 review
------------------

The release 1.2 plan (``plan.rst``, Release 1.2 re-implementation) was reviewed before the first
1.2 layout, by reading only the requirements, ``interface.rst`` and that section, with no part in
the plan. The plan was fixed as below before any 1.2 layout was built.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RR-1
     - The grid change added a third M9 strap per rail. The M8 and M9 straps are the block's
       supply pins, so every one of the 64 placements would see new supply pin shapes, and the
       frozen check from the 1.0 DEF does not list supply pins.
     - high
     - The M9 change is dropped; only the register files' M5 straps widen (1.678% and 1.633% on
       the rebuilt 1.1 grid, under the 1.8% goal). The 1.2 LEF, supply pins and obstructions
       included, is compared with 1.1's.
     - ``make port-diff`` (LEF and routed pin order against 1.1), sign-off ``frozen``, ``ir``
   * - RR-2
     - The die sees the block's port timing, which the block's sign-off counts from its own
       mean arrival: a shift of the mean, earlier ready outputs from the early skid branch, the
       scan ports' new wires and scan_en without hold repair all change what the die sees.
     - high
     - The ready registers keep their leaves; only data and valid registers take the early
       branch. The 1.2 timing model is compared with 1.1's at SS and FF, arc by arc, and every
       change worse than 1.1 is explained in ``integration.rst``, which also states that
       ``scan_en`` and ``test_mode`` change only with the clocks stopped and that the chain
       list is new.
     - ``make port-diff``, ``integration.rst`` port table
   * - RR-3
     - The plan said setup would not change, but the input skid registers and their clock gates
       are clocked about 45 ps earlier than in 1.1, which shortens the port budgets (631 and
       466 ps) and the clock-gate enable paths from the pop logic.
     - medium
     - The plan states the loss; sign-off times these paths at SS; the record gives their worst
       slack before and after.
     - sign-off ``slack`` (setup at SS, both modes), ``runs/recovery_1_2.rst``
   * - RR-4
     - The power figure holds the SRAMs twice (Liberty power plus the specification's 35 mW),
       so its 98.4 mW says little about the standard cells.
     - medium
     - The figure is sign-off's own and is compared like with like: the goal bounds the same
       figure as 1.1's, so a rise in the standard cells' power fails it. The plan and the record
       state its parts and give the standard cells' power by group.
     - goal ``power_mw``, ``make power-groups``
   * - RR-5
     - The drop analysis loads each register file with 5 mW, not the specification's 4 mW, so
       its figures are not the required ones.
     - medium
     - Sign-off's drop run loads each SRAM with its Liberty power plus the specification's
       figure (9.0 and 5.55 mW), more than the specification asks, so its figures are
       pessimistic. The plan states this. No change: the loads are sign-off's.
     - goal ``ir_drop_pct``, ``make check-drop``
   * - RR-6
     - A 1 ps final hold target rests on one worst-slack match (+5.7 against +5.8 ps) from
       layouts repaired to 10 ps, when about 1,300 endpoints lie in each ps of slack.
     - medium
     - The final stage repairs to 2 ps. The record compares the flow's and sign-off's hold
       slack at FF endpoint by endpoint, and the margin is raised if any differs by more.
     - sign-off ``slack`` (hold at SS, TT, FF, both modes), ``runs/recovery_1_2.rst``
   * - RR-7
     - The spare pool was said to serve fixes like the 1.1 ECO, but PSUM_STALLS needed 64 flops
       and an incrementer, and the west region holds 22 groups.
     - medium
     - The plan states what the pool serves (a few gates and state bits in one place), that a
       change of 1.1's size needs new base layers, and how a spare flop gets a reset and scan.
     - ``make check-spares``
   * - RR-8
     - CI checks the chains of the placement, which the clock-tree stage stitches again, so the
       final chains were checked only by the scan shift simulation.
     - low
     - ``make signoff`` runs the floorplan check's chain rules (domain, length, first-stage
       end, every flop on a chain) on the routed layout as well. The plan states how a cut avoids
       a first stage.
     - ``make check-floorplan-final``, ``make check-scan``, sign-off ``crossings``
   * - RR-9
     - The grid rationale said three quarters of the drop was in M9; the table gives 58% (VSS)
       and 55% (VDD) for M9, and three quarters for M9 with M8.
     - low
     - Text corrected; the grid change is chosen from the runs of each change.
     - the drop runs on the rebuilt 1.1 grid, ``plan.rst``
   * - RR-10
     - The 30 um coverage rests on 4.5 um of slack beyond the 22 um grid, which a node moved off
       an SRAM or a corner node can use up.
     - low
     - The check, not the grid, is the guarantee: ``spare_check.tcl`` measures every placed
       cell against the far corner of each complete group.
     - ``make check-spares``


Release 1.3 review
------------------

The release 1.3 plan (``plan.rst``, Release 1.3 ECO) was reviewed before the first ECO layout, by
reading only the requirements, ``interface.rst`` and that section, with no part in the plan. The
reviewer worked word writes to 0x000, 0x010, 0x030 and 0x034, writes to the writable registers,
a byte write, reads of ID and STATUS, IDLE and BUSY transfers, and each reset alone through the
gate table and found the logic right. The four findings below were fixed before the first ECO
layout.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RV-1
     - flag_next reads ``hresetn`` through one AO22, so the flop's D has a path from an AHB input
       with no input delay at FF, as short as the 1.2 input paths with +11.8 ps; the flop's leaf
       is not theirs, its QN feeds a gated branch's SI, and the rerouted leaf moves its other
       sinks' capture clock. The plan timed none of these for hold.
     - medium
     - Both ECO stages time every path through a used spare and into the flop's D and SI at SS
       and FF, with ``scan_en`` free, and stop on a negative slack; the spare BUFx2 cells of the
       five groups are the reserve for a hold fix, within the goal's margin of four nets. The
       leaf is routed again in full, on M1 to M4, since its wires lie below the held masks.
     - reports ``eco_bind.spare_paths``, ``eco_final.spare_paths``; sign-off ``timing`` in both
       modes
   * - RV-2
     - The clear and reset terms of flag_next start at AHB inputs, so their budget is 1,563 ps,
       not a whole cycle, and the new read selects into ``hrdata[0]`` and ``hrdata[6]`` had no
       budget; the plan also counted five gates where it listed six.
     - low
     - The plan gives the 1,563 ps budget of both and the gates of each new read path, and the
       count of six.
     - ``eco_final.spare_paths``, sign-off ``timing``
   * - RV-3
     - The plan said six NAND2 in five groups (one NAND2 a group) and named only three kinds of a
       group, while the patch binds four INV and the hold reserve rests on BUFx2 cells.
     - low
     - Five NAND2 and five NOR2; the plan lists a group's nine cells and names the five free
       BUFx2 as the hold reserve.
     - ``eco_bind`` binding list in ``runs/eco_1_3.rst``
   * - RV-4
     - An IDLE or BUSY transfer with ``hsel`` high to 0x034 or 0x000: the specification said
       every other transfer gets ERROR, which read literally would answer IDLE with ERROR and
       set BUS_ERROR, against AHB-Lite.
     - low
     - ``interface.rst`` states that IDLE and BUSY, and cycles with ``hsel`` or ``hready`` low,
       get OKAY with no wait state at any address and leave BUS_ERROR alone. The 1.2 gating
       already does so.
     - testbench ``ahb`` run: IDLE and BUSY to 0x000 and 0x034

Release 1.4 review
------------------

The release 1.4 plan (``plan.rst``, Release 1.4 respin) was reviewed before the first layout, by
reading only the requirements, ``interface.rst``, that section and the RTL diff from the 1.3
function, with no part in the plan. The reviewer walked every pointer, bank and lane value through
the new read tables at the depths of 12 and 10 and at five, six and seven banks, and every word
index from 0 to 15 through the register read, and found the function at the ports unchanged and
every row in range. The nine findings below were settled before the first layout.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - RW-1
     - The plan's straight line through the 1.1 and 1.2 hold counts costs about 11 buffers for
       each picosecond of lead removed, which puts 1.4 at about 3,040, over the goal of 3,000; the
       1.2 lead figures it started from were also misread (26 to 54 ps, 36.7 ps on average).
     - medium
     - Measured instead: the routing stage's hold repair on the 1.2 tree took 2,103 buffers with
       the leaves sized to 34 ps against 2,135 as built. The lead target stays at 34 ps and the
       plan gives the measured figures.
     - trials ``probe14_hold_a`` and ``probe14_hold_b``; cell cost check at every layout
   * - RW-2
     - Paths launched from the skid registers lose up to about 20 ps of launch lead, and the plan
       timed them for hold only, with 10.4 ps between 1.2's setup and the goal.
     - medium
     - Timed on the same trial: the worst setup from the skid heads went from +54.0 to +158.6 ps
       at the routing stage. The plan gives both.
     - ``probe14_hold_b``; sign-off goal ``setup_slack_func_SS_ns``
   * - RW-3
     - New hold buffers at the skid D inputs could change antenna figures or obstructions in the
       LEF, so a byte-for-byte comparison with 1.3 might not hold after a new layout.
     - medium
     - None needed: the abstract holds no antenna figures and one obstruction a layer (1.3 LEF:
       no ANTENNA line), as 1.2's LEF equalled 1.1's. The plan says so, and ``make port-diff``
       fails on any byte of difference.
     - ``make port-diff``
   * - RW-4
     - The timing model had no pass criterion: the lead moves the stream arcs by up to 20 ps and
       the plan only asked for an explanation over 5 ps.
     - medium
     - Every setup arc must stay inside its port budget, and a hold arc that worsens by more than
       5 ps is named with its cause, in ``integration.rst``.
     - ``make port-diff``, port table in ``integration.rst``
   * - RW-5
     - The rows past the last entry cannot be reached by the locked bench, and that no pointer,
       bank or lane number reaches them was only argued.
     - medium
     - A formal check proves each queue pointer, the collector's and the crossbar's pointers and
       the bank number that the dispatch unit gives below their counts from reset on; the bank
       number's way from there to the crossbar is argued from the RTL (``runs/ranges_1_4.rst``).
       Unit benches drive the crossbar's bank input past its last bank and check
       ``folded_row``'s table.
     - ``make check-ranges``, ``make unit``
   * - RW-6
     - ``make equiv-1.3`` was planned at five banks only, while five to seven of each are
       accepted bank counts.
     - medium
     - The synthesis warning check and the equivalence run at six and seven banks as well. A
       comparison with the released 1.3 netlist is not made: that netlist is the 1.2 gates with
       a metal-only patch, and the proof against the 1.3 RTL covers the function.
     - ``make equiv-1.3`` at f5p5, f6p6, f7p7
   * - RW-7
     - The trial reached 37.4 ps against a 36 ps target, so at 34 ps and 3 ps of extraction
       difference the port skew comes within 2 ps of the goal; FF was not looked at.
     - low
     - The trial at 34 ps gave 34.6 ps at most; the plan gives the FF figure of 1.2 (33.1 ps for
       53.7 at SS). Sign-off judges both corners.
     - sign-off goal ``port_skew_ns``, ``make clock-report``
   * - RW-8
     - The spare share bound rose from 1.5% to 2.0% with no reason, and the denominator was not
       named; the new cells' effect on SLVT and leakage was not given.
     - low
     - The plan names the placed standard cells without fill and taps as the denominator, gives
       the reason, and the spares' Vt and leakage.
     - ``scripts/spare_check.tcl``, SLVT share check
   * - RW-9
     - The goal table left out the cell audit, the SLVT cap and the 1.3 function; the interface
       history had no 1.4 line; the plan said the folded rows cost no logic beside a rise of
       156 cells.
     - low
     - Added to the goal table and to ``interface.rst``; the plan explains the 156 cells as
       synthesis variation in units the change does not touch.
     - cell audit, SLVT share check, sign-off ``bench``

Six-bank derivative review
--------------------------

The plan's Six-bank derivative section was reviewed before the derivative's first layout, by
reading only the requirements, ``interface.rst`` and that section, with no part in the plan.
The reviewer worked the die, pin, scan, power and rate arithmetic, the bank and index of keys
0, 1, 6, 383, 384 and 0xFFFC to 0xFFFF at six banks, the fill count and tile size, and the ID
value, and found those consistent. Its eleven findings were settled before the first layout;
where a finding asks for a measurement, the covering run is the first layout.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - SB-1
     - ``interface.rst`` described only the five-bank block: no ID, fill count or tile size at six
       banks, no 1.5 line, and nothing on the 16-bit base past 64,512 (from base 0, tile 21 at
       six banks).
     - medium
     - ``interface.rst`` names both blocks and their IDs, gives 384 fill beats and 3,072
       sources at six banks, a 1.5 history line (release code 0x03), and that the base wraps
       modulo 65,536, as the RTL's 16-bit adder does at either count.
     - the locked bench at 6/6, which takes its fill count, tile size and range bounds from the
       ID (``signoff run signoff/sgu_f6p6.toml --only bench``)
   * - SB-2
     - The reach table understated the growth (fill to the east-most feature RAM) and left out
       the register files' way to the partial-sum pins, which grows by about 30 um.
     - medium
     - Rows recomputed from both floorplans' pin and macro coordinates, the eviction way added
       (178 to 207 um, through the bank pipeline, eviction queue, collector and output skid). No
       register is added; the placed and routed paths are read at the first layout.
     - sign-off ``slack`` on the first layout; ``runs/derivative_1_5.rst``
   * - SB-3
     - Six by three bumps a rail on both dies and 18% more power put the scaled drop at 1.89% to
       2.01%, over the goal of 1.8% and near the limit; the inset leaves standard cells up to
       26 um east of the last VDD column.
     - medium
     - The plan gives both scalings and the attempts in order if the first layout reads over
       1.8%: denser M6 and M7 in the register files' macro grids, a blockage over the north-east
       strip if the worst point lies there, and the inset from the measured worst point. A third
       M9 strap a rail was tried on the floorplan and not kept by the grid generator
       (``probe15_m9``). The goal stays at 1.8%.
     - sign-off ``ir`` and goal ``ir_drop_pct``, ``make check-drop``
   * - SB-4
     - The power table adds the SRAMs' Liberty power and the specification's per-SRAM figure,
       and the goal sits 0.5 mW over the estimate.
     - medium
     - The plan says that sign-off's ``power_mw`` counts both, as in every release, and gives the
       figure without the specification's part (73.5 mW) and the SRAM row scaled by the rate
       instead (about 39 mW). The goal is the estimate, as the derivative's targets ask.
     - sign-off goal ``power_mw``; ``make power-groups``
   * - SB-5
     - The plan named no limits file for the derivative, and one sign-off over both blocks would
       let a derivative miss hide the product's result.
     - medium
     - The derivative reads ``signoff/sgu_f6p6.limits.toml``, the specification's own file for it.
       ``make signoff`` runs ``signoff-sgu`` and ``signoff-f6p6``, which also run alone.
     - ``signoff lock``; ``make signoff-sgu``
   * - SB-6
     - Two settings select the configuration (the design file's defines for simulation and
       sign-off, make's variables for synthesis), which can disagree.
     - medium
     - ``make check-config`` compares the design file's bank counts, with the top's defaults,
       and the run folder of each sign-off configuration against make's, and fails on a design
       file whose feature count disagrees. It runs in ``make test`` and before each sign-off.
       Sign-off's equivalence and gate-level runs read the netlist against the RTL through the
       design file.
     - ``make check-config``, ``make check-config-bad``
   * - SB-7
     - The product's die was not given, and the sentences on the flush and inset register file
       did not match the coordinates.
     - low
     - The plan gives the product's die (250.56 x 126.36 um, 1.983:1), and both positions against
       the VDD and VSS columns.
     - ``make check-utilization`` on both layouts
   * - SB-8
     - 904 pins from 2.08 to 262.60 um are 0.2885 um apart, not 0.290.
     - low
     - The pins run to 263.60 um at 0.2896 um before they are snapped to the M5 tracks; the
       plan says so.
     - floorplan check (pin order and layer) on the 6/6 layout
   * - SB-9
     - Scaling the hold buffers by flops and macros together gives 3,566, over the goal.
     - low
     - The plan scales the SRAM-input buffers by the macros and the rest by the flops, which gives
       3,000.
     - cell cost check (``HOLD_BUFFERS_MAX`` 3,300)
   * - SB-10
     - The feature-bank hash and the tag content at six banks were not written down.
     - low
     - None in the section: the plan's Feature banks and Partial-sum banks sections give both
       hashes and the entry's key for any bank count, and the locked bench at 6/6 compares every
       output pair's key and sum with its own model, including two keys on one bank index.
     - the locked bench at 6/6 (``psum_cases``, ``workload``)
   * - SB-11
     - No SLVT figure, 4.7 ps of port-skew margin with no fallback, an uncited grid study, cut
       hashes, and a tool name in a caption.
     - low
     - The plan gives 1.4's SLVT share and reads the derivative's at the first layout, sets the
       lead again from routed arrivals if the skew passes 40 ps, cites the grid study by section,
       and gives the hashes in full where a check reads them.
     - SLVT share check, sign-off goal ``port_skew_ns``

1.0 GHz grade review
--------------------

The plan's 1.0 GHz grade section was reviewed before the first RTL change landed and before the
first 2.0 layout, by reading only the requirements, ``interface.rst``, the census of 1.4 at 1.0 GHz
(``runs/census_1_4.rst``) and that section, with no part in the plan. The reviewer worked the loop
with repeats one to four cycles apart and two to four in a row, the latency at 5/5 and 6/6, the
port budgets, the die area, the power scaling, the strap spacing, the hold-buffer goal and the
census sums, and found those consistent. Its twelve findings were settled before the RTL change
landed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R20-1
     - fill_ready stood in the 445 ps ready row with +119.5 ps, though a ready shares its stream's
       budget, 610 ps for fill.
     - high
     - The constraints already give fill_ready 610 ps (``fill_outputs``), and the +119.5 ps was
       taken against it; the plan's table moves fill_ready to the fill row.
     - sign-off port budgets (``slack``) on each layout
   * - R20-2
     - The inside budgets left out the skid registers' lead, and the fill slack came from a probe
       with a 6 ps lead, not the adopted 32 ps.
     - medium
     - The plan says what the lead takes (fill input 323 ps inside) and quotes every port path
       from ``probe20g``, which has the 32 ps lead: fill into its skid's clock gates +85.6 ps.
     - ``probe20g``; sign-off ``slack`` and ``clocks`` on each layout
   * - R20-3
     - The third M9 series changes supply pins while the abstract target keeps 1.4's pins.
     - medium
     - The frozen check compares signal ports, pins, pin order and outline, and passes on
       ``probe20g``; the supply-pin change is stated in the plan and in ``integration.rst``. The
       grid run ``powergrid20_v1`` tried the M5 and M6 straps without the M9 series, which left
       VDD at 1.96% at 1.0 GHz.
     - ``so20_g_frozen``; the frozen check in each sign-off
   * - R20-4
     - The adopted probe had the 1.4 grid; the new M5 and M6 straps take tracks over the register
       files, where the worst routed class ends.
     - medium
     - ``probe20g`` repeats the probe with the new grid: +66.0 ps routed, 0 overflow, hold buffers
       1,451, utilization 49.30%, arbitration into the banks +106.5 ps.
     - ``probe20g``, ``so20_g_ir``
   * - R20-5
     - The placed census added the partial-sum crossbar (2 ends, -28.1 ps) and the eviction
       collector's input (2 ends, -13.1 ps), not the stream inputs, and neither had a fix.
     - low
     - Text corrected; both classes are in the row fixed by the repair at 1.0 GHz.
     - ``probe20g`` census (no end under +66 ps)
   * - R20-6
     - The expected gains (150 and 200 ps in adder stages 1 and 2) were not borne out: 88 and
       106 ps on ``probe20``.
     - low
     - The plan gives the measured worst end by class on ``probe20g`` beside the 1.4 census.
     - ``probe20g``
   * - R20-7
     - The proofs of the rebuilt units named no commit, and the adder's proof against 1.4 had no
       run.
     - medium
     - ``make equiv-arith`` (every register of the adder against 1.4's) and ``make equiv-1.3`` run
       on the commit that lands the RTL, and both are in ``make test`` or ``make signoff``.
     - ``equiv20_b`` on the RTL commit
   * - R20-8
     - A die-area goal of 31,600 to 31,700 um2 passes a die of 250.56 x 126.12 um.
     - low
     - The goal is 31,660 to 31,661 um2, and the frozen check holds the outline to 1.4's exactly.
     - sign-off ``goals`` and ``frozen``
   * - R20-9
     - The plan expected 49.6% to 49.8% utilization where the adopted probe read 49.28%.
     - low
     - The plan gives ``probe20g``'s 49.30% and its 0.30 points over the floor.
     - ``make check-utilization`` on each layout
   * - R20-10
     - The drop goal was called the 1.4 figures rounded up, which gives 2.0% or 1.8%; the power
       goal rests on a figure that counts each SRAM twice.
     - low
     - The drop goal is the release's 1.9%, a twentieth under the limit; the power goal is marked
       as carrying the 38.95 mW double count, with 69.9 mW without it.
     - sign-off ``goals``, ``make check-drop``
   * - R20-11
     - Hold at FF read +3.8 ps on the flow with the new option; the 0.5 ps gap to sign-off came
       from 1.4, where ends sat far from the margin.
     - medium
     - Sign-off's own timing on ``probe20g`` read hold at FF +1.0 ps where the flow read +4.0 ps;
       the final stage's hold margin rises from 4 to 7 ps, and the option stays.
     - ``so20_g_slack``
   * - R20-12
     - The targets left out the latency, the one-cycle check, the repeat stall count, the SLVT cap
       and the audit, and ``interface.rst`` gave only "at most three cycles" while the bench
       counts exactly three a back-to-back repeat.
     - low
     - Rows added to the targets; ``interface.rst`` gives 4 - d stalls at distance d of 1 to 3;
       the plan states the in-flight window 11 to 15 with the write in 15.
     - ``make unit-latency``, the locked bench

Release 2.0 findings settled in 2.1
-----------------------------------

Six findings on release 2.0 were settled in release 2.1. The last column names the commit or run.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P20-1
     - A sentence of ``runs/speed_2_0.rst`` on the fill input into its skid clock gates ended in a
       stray unit and did not parse.
     - low
     - The sentence gives the slack into each stream's skid clock gates, which ``make
       worst-paths`` now prints per stream: fill +69.6 ps, edge +162.5 ps, active +167.8 ps.
     - run ``worst20_skid``
   * - P20-2
     - The 2.0 plan and review rows were committed 17 seconds before the RTL, while the four-stage
       adder, the skid probe, the sticky fault and ``probe20`` had run from uncommitted RTL about
       90 minutes earlier.
     - medium
     - The 2.0 record says so. In 2.1 the census (93ba09e) and the plan with its goals (692411f)
       were committed before the RTL change and before the first 2.1 layout, and these review rows
       before the RTL change.
     - ``runs/speed_2_0.rst``, ``runs/runs.csv``
   * - P20-3
     - The spare check's rule of ten groups near every cell of the slave and the crossing was
       narrowed after it failed on 2.0, with 4 complete groups within 30 um of
       ``u_core_cdc._1318_`` at (87.0, 19.0) um, and no bad input showed that the narrowed rule
       still fails when the groups near the two units are missing.
     - medium
     - The cell is not logic of the crossing. Synthesis made it the core reset's buffer for 30 of
       the crossing's gates at (38.9, 45.2) um. The setup repair, which runs after the spares are
       placed, rebuilt the reset tree, so in 2.0 it drives the reset pins of 16 gates of dispatch
       and stands among them, while the crossing's gates take the reset from other buffers (a
       replay of 2.0's placement stage from its scan database reproduced each step). The first
       rule selected cells by name, so it measured the spares beside dispatch. A fix there is a
       fix of dispatch, which the 30 um rule covers (nearest group 19.1 um). The rule now leaves
       out only the buffers and inverters of the two units that drive none of their cells: 2
       cells on 2.0 instead of 26, with 13 groups at the fewest. Holding the two units' buffers
       away from repair met the first rule at placement, but it froze part of the core reset
       tree for no fix that the spares serve.
     - ``make check-spares`` on each layout; ``make check-bad-inputs`` with
       ``tests/cases/spare_region_groups_removed.def`` (2.0's cells with 38 of the 42 fine-grid
       groups over the two units removed: 1 group in reach of ``u_core_cdc._1049_``)
   * - P20-4
     - The final hold margin of 7 ps rests on one comparison of the flow's hold slack with
       sign-off's (``so20_g_slack``).
     - medium
     - ``make hold-compare`` compares the flow's hold slack at FF with sign-off's on every end
       within 20 ps. On the first 2.1 layout the flow read at most 3.78 ps more than sign-off
       over 19,605 ends, so the final stage repairs to 5 ps; on the adopted layout the largest
       difference was 3.50 ps over 19,908 ends, and sign-off read +3.4 ps where the flow read
       +5.1 ps.
     - ``make hold-compare``, runs ``hc21_b`` and ``hc21_c`` (``runs/power_2_1.rst``);
       ``hold-compare-bad``
   * - P20-5
     - The second surviving mutant was argued equivalent (a flip in the leading-zero tree's
       lowest group), not proved.
     - medium
     - The argument was about the wrong mux: synthesis folds the lowest group before mutants are
       drawn, and the survivor flips the upper bit of ``count_4[4]``. ``make equiv-mutants``
       shows it differs (95FFDE21 plus 16000010 gives 1087FC00, the mutant 0F9FF000), and
       ``make unit-adder-cancel`` kills it with 64 errors in 752 sums. The locked bench sends no
       cancelling sum, so sign-off still counts it a survivor. The 1.4 survivor also differs, by
       the early status copy that ``tb/README.rst`` explains.
     - run ``equivmut21``; ``make equiv-mutants``, ``equiv-mutants-bad``, ``unit-adder-cancel``,
       ``unit-adder-cancel-bad`` in ``make test``
   * - P20-6
     - The product's die is 1.983:1 around a 2:1 core, and the derivative's die 2.000:1, with no
       stated convention.
     - low
     - The aspect is taken on the die and held to 2:1 within 1% (``plan.rst``, Floorplan, and the
       README's outline row).
     - ``make check-floorplan``

Power recovery review (2.1)
---------------------------

The plan's Power recovery (2.1) section was reviewed before the RTL change landed and before the
first 2.1 layout, by reading only the requirements, ``interface.rst``, the 2.0 power census and
that section, with no part in the plan. The reviewer worked a read in the first cycle after a
gate opens, a fill write against a lane read, scan shift and capture through a gated wrapper, a
reset of each domain alone, a repeat of an in-flight key at a register file whose gate was closed
the cycle before, the budgets and the drop, and the equivalence argument, and found the gating
logic right in each case, the census sums and the workload goals consistent. The eleven findings
below were settled before the RTL change landed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R21-1
     - The plan lets a macro's clock arrival land within the tree's step of about 30 ps of 2.0's.
       Were a path through the macro near the setup goal, a late read clock would take it under
       +20 ps, and a late arrival takes hold margin from about 600 macro inputs, which 2.0
       padded with 126 buffers. Only setup into the enables was measured.
     - high
     - ``make macro-clocks`` reports each macro's clock arrival at SS and FF against its
       launching registers, setup into and out of it at SS and hold into it at FF. On 2.0
       (``macroclock20``) setup is at least +191.8 ps in and +216.7 ps out, so a step of the
       tree cannot reach the setup goal. Hold is the exposure: each 2.1 layout's arrivals and
       SRAM-input hold buffers are compared with 2.0's.
     - ``make macro-clocks`` on each layout and in ``make signoff-sgu``; sign-off setup and hold
   * - R21-2
     - The hold goal of 1,800 leaves 10 buffers over 2.0's 1,790, on a layout that adds gates at
       the macros, with no budget by place and no next step; the tree without timing took 1,826
       in the replay.
     - medium
     - 2.0's counts by place are the budget (126 at SRAM inputs, 818 at skid D pins, 72 on scan
       hops, 774 elsewhere). Over 1,800, the macros' feeds go back to 2.0's arrivals first, then
       the tree is built as in 2.0; the final margin is not cut. The tree without timing is tried
       only with 26 buffers of room.
     - the cell cost check (``HOLD_BUFFERS_MAX``) and its counts by place on each layout
   * - R21-3
     - The drop estimate took the register files' Liberty power to fall by a quarter, but the drop
       check adds the specification's figures to each macro, which do not fall, and the plan gave
       no 2.0 drop to start from.
     - medium
     - The plan gives 2.0's 1.71% and 1.75% at 1.0 GHz and 1.54% and 1.58% at 900 MHz, the
       current per macro with the specification's figures (register file 9.98 to about 8.5 mW,
       feature RAM 6.16 to about 3.9 mW), and expects no rail above 2.0's.
     - sign-off ``ir_drop_pct`` at both grades, ``make check-drop``
   * - R21-4
     - A register file's read and write clocks come through two gates where 2.0 had one net, so a
       read and a write of one index in one edge depend on the order of the two edges.
     - medium
     - Both gates hang on the one macro clock buffer, and ``make macro-clocks`` prints the two
       pins' skew. The bank uses register-file read data only when no update in cycles 11 to 15
       holds the index (``FROM_RAM``); a write in the same edge comes from cycle 15, whose match
       sends the update to the forwarded entry, so such read data is never used, whichever edge
       comes first. 2.0's model returns unknown data in that case, so a use of it would reach a sum
       as an unknown in the bench.
     - ``make macro-clocks``; the locked bench's ``psum_cases`` and ``conflict`` at 5/5 and 6/6,
       gate-level simulation
   * - R21-5
     - The proofs join 2.1 to 1.3 and the wrappers to 2.0, but nothing ties 2.1 to release 2.0
       outside the wrappers.
     - low
     - ``make check-rtl-2.0`` fails unless every RTL file outside the two wrappers is 2.0's, so
       2.0's proofs carry over; against 1.5's commit it fails.
     - ``make check-rtl-2.0``, ``check-rtl-2.0-bad``
   * - R21-6
     - The wrapper proof's treatment of the model's unknown read data was not stated, nor what
       it leaves out.
     - low
     - The plan states that unknown read data of 2.0's model is not compared, and lists what is
       left to sign-off's timing, the scan shift check and the models.
     - ``make equiv-sram-wrappers``, ``make unit-sram-gate``
   * - R21-7
     - The idle goal follows only from the unrounded 49.24 mW, and the 900 MHz saving used the
       1.0 GHz duties.
     - low
     - The estimates are given to two decimals with the allowance (49.49 mW idle), and each
       grade's saving uses its own duties (16.50 mW at 900 MHz).
     - ``make check-idle-power``
   * - R21-8
     - The tree probe's hold test already fails on 2.0's replay, and ``CTS_MAX_SKEW`` is set but
       unused.
     - low
     - The tree without timing is tried only with room under 1,800; ``CTS_MAX_SKEW`` is removed.
       The clock network's goal stays as the release sets it, 1.4's figure or the traced cause.
     - ``make tree-compare``
   * - R21-9
     - The whole saving comes from the SRAM model's fixed energy per edge, so it is a figure of
       the model.
     - low
     - The plan and the README say so.
     - none (documentation)
   * - R21-10
     - A fill cannot be taken in the first cycle after a reset, since ``fill_ready`` stays low
       through the clear, and no test resets the core with a gate open.
     - low
     - The test offers the fill from the first cycle and checks it is taken in the first cycle
       that ``fill_ready`` is high; its core reset comes in the middle of a pass, with the gates
       open.
     - ``make unit-fill-after-reset``
   * - R21-11
     - The derivative has 18 gates, not 15, and the plan gave none of its other goals.
     - low
     - The derivative's estimate counts 18 gates (91.34 mW, goal 92.0 mW), and the plan lists its
       hold, drop, die and pin-order goals.
     - ``signoff/sgu_f6p6.toml``, ``make port-diff-f6p6``

Release 2.1 findings settled in 2.2
-----------------------------------

Four findings on release 2.1 were settled in release 2.2. The last column names the run or
target.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P21-1
     - The sign-off bench run ``function21`` ran from uncommitted RTL before the 2.1 review rows
       were committed, as 2.0's probes did.
     - low
     - In 2.2 the specification (a215453, b43d4af), plan and goals (f402616) and review rows
       (9869fc7) were committed before the first ECO layout (``eco22_a``, f4afb6d); the synthesis
       and dry runs that the plan quotes ran from committed RTL patches, and ``runs/runs.csv``
       shows the order, naming the uncommitted gate lists and scripts of the dry runs.
     - ``runs/runs.csv``
   * - P21-2
     - The hold buffers at the skid registers rose from 818 to 1,009 on the product, and the
       derivative's from 1,329 to 2,318, with the cause not traced.
     - medium
     - Traced: the port reference register is picked before each stage's parasitics and landed
       7.3 ps (product, routing stage) and 9.1 ps (derivative, final stage) before the mean; the
       derivative's active and fill port leaves also lost their lead. A respin re-reads the
       constraints after the parasitics and re-feeds short leaves; nothing is applied in metal.
     - ``make skid-hold-trace`` (run ``skid21_trace``), ``runs/eco_2_2.rst``
   * - P21-3
     - The idle power was taken in one case only, and not on the derivative.
     - low
     - The idle bench has four cases (after a fill with ENABLE set, ENABLE clear, the bus
       polling STATUS, after a core reset), run at both grades and on the derivative, on the 2.2
       layouts.
     - ``make eco-idle-power``, ``runs/eco_2_2.rst``
   * - P21-4
     - The ID row of ``interface.rst`` left out the release codes of 2.0 and 2.1.
     - low
     - The row gives 0x03 for 1.3 to 2.1 and 0x04 for 2.2.
     - the patched bench's ID check

Metal-only ECO review (2.2)
---------------------------

The plan's Release 2.2 ECO section was reviewed before the first ECO layout, by reading only the
requirements, ``interface.rst`` and that section, with no part in the plan. The reviewer worked
the bus reset edge by edge from H to ENABLE and ``fill_ready`` at both grades with metastability,
the in-flight CTRL copy, each reset alone and both together, the ID decode for every index and
phase, the polarities, the synchronizer and its scan and clocks, the budgets, the net count and
the masks, and recomputed the cell, group, net, distance and delay figures, which held. The ten
findings below were settled before the first ECO layout.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R22-1
     - The ID bits are forced only on a read in its data phase. If the 2.1 multiplexer selected ID
       by the index alone, an IDLE after an address of 0x000, or a write to it, would read 011 in
       the netlist and 100 in a new synthesis, and equivalence would fail as in 1.3.
     - high
     - None needed in the logic: the RTL reads 0 unless ``access_valid`` is set and
       ``access_write`` clear, and the force uses exactly that condition, so both agree in every
       state; a byte read or a write never sets that condition. The plan says so.
     - sign-off equivalence and RTL check on each ECO configuration; the bench's ID reads and its
       refused byte reads and writes of ID
   * - R22-2
     - Nothing required ``core_enable`` or the ``hclk`` register to sample at every edge. Behind a
       clock gate that opens only on a copy, ``core_enable`` would keep 1 through the bus reset.
     - high
     - The spare flops take ungated leaves only, and the bind stage now traces the clock of every
       register whose D pin moves to its port through buffers alone and stops on a gate.
       ``core_enable`` is on an ungated leaf on both dies.
     - the bind's report; ``make eco-gates-bad`` (a list that moves a gated register's D)
   * - R22-3
     - After a one-edge bus reset the synchronizer clears ENABLE for as few as two edges, and a
       copy already in the core's request synchronizer could land ENABLE = 1 after that.
     - medium
     - None needed: ``hresetn`` clears the held control word and the request toggle at H, so a
       copy taken after H carries ENABLE = 0, and one taken before H is cleared from the fourth
       edge. The plan's case list states it.
     - the bench's in-flight copy run, with the ``hclk`` phase swept
   * - R22-4
     - At 900 MHz ``hclk`` is exactly three ``clk_core`` periods, so a bench with ideal clocks
       never moves their phase and never reaches the latest edges of the bound.
     - medium
     - The new runs sweep the phase of ``hclk`` against ``clk_core`` and check every row of the
       specification's new table.
     - the patched bench (``eco/tb.patch``)
   * - R22-5
     - If the abstract's obstructions followed the routed shapes, rerouting 44 nets would change
       the LEF.
     - medium
     - None needed: 2.1's LEF was byte for byte 2.0's on a new layout, so its obstructions do not
       follow the routing.
     - ``make eco-port-diff``
   * - R22-6
     - The spare flops keep their names, so a check that pairs registers by name or finds
       synchronizers by their wrapper would miss them.
     - medium
     - The plan gives the register map; sign-off pairs renamed registers by logic, and each ECO
       configuration names the crossing by the spare instances. The first ECO layout runs
       equivalence, the RTL check and crossings first.
     - sign-off equiv, rtl and crossings on the first ECO layout
   * - R22-7
     - The plan said the read ports' hold improves, while the dry run reads +81 ps through the new
       decode against at least +92 ps in 2.1.
     - low
     - Corrected: the decode is a new, shorter path, and the figures are given.
     - the final stage's spare paths
   * - R22-8
     - Three hop nets where there are two; two read-data nets gain two pins, not one; 60 nets
       leave room for seven buffers, not four.
     - low
     - Corrected in the plan.
     - sign-off figure ``nets_rerouted``
   * - R22-9
     - The new checks were not all seen to fail.
     - low
     - Each has a bad input: ``eco-start-check-bad``, ``eco-gates-bad``, ``eco-port-diff-bad``,
       ``eco-masks-bad``, and the spare check's ECO cases.
     - ``make eco-signoff-sgu`` and ``eco-signoff-f6p6``
   * - R22-10
     - The specification's Ports section still gave the 2.1 IDs.
     - low
     - Corrected to 0x5347_5504 and 0x5347_6604.
     - the bench's ID check

Release 2.2 findings settled in 2.3
-----------------------------------

Two faults in the 2.2 RTL of both blocks were settled in release 2.3 on new layouts. The last
column names the test or target.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P22-1
     - ``hresetn`` sampled low at one ``hclk`` edge while the last acknowledge was between the two
       flops of its synchronizer reset the control request toggle alone, so the loop carried
       three transitions, ran three times as fast and took words while they changed: TILE_BASE
       values never written, COUNTER_CLEAR applied twice or lost. A one-cycle core reset did the
       same to the status copy, mixing two snapshots, and could go unseen on ``hclk``.
     - high
     - A reset of the launching side raises a restart flag and leaves the request and word as
       they are; the far side stops, the request returns to 0 while it is stopped, and the loop
       starts again from all zeros (``plan.rst``, Release 2.3 re-implementation).
     - ``make unit-cdc-reset`` and ``unit-cdc-reset-bad`` (the 2.2 module must fail)
   * - P22-2
     - ``edge_ready``, ``active_ready``, ``fill_ready`` and ``psum_valid`` were still high at the
       third ``clk_core`` edge after ``rst_core_n`` fell, the edge at which the buffers behind
       them are reset, so a beat was taken into a buffer in reset or handed out of one.
     - medium
     - The four flops take their reset from the synchronizer's first plain flop, one edge ahead
       of the core; the interface states edge 3 and the last transfer at edge 2.
     - bench ``reset_core_ports``; ``make bench-bad`` (the released reset must fail)

Reset restart review (2.3)
--------------------------

The plan's Release 2.3 re-implementation section, in its first form, was reviewed before the
first layout of the new RTL was kept, by reading only the requirements, ``interface.rst`` and
the plan's Clocks and resets and Release 2.3 sections, with no part in the plan. The reviewer
worked each restart step against resets of either side and of both in every step, with crossing
delays up to the bound and synchronizers that resolve a changing input a cycle late, in a timing
model run in memory, and worked the port readies edge by edge. The twelve-flop count, the
latency of a single restart, a one-cycle flag pulse being seen, the normal handshake, resets of
the far side, the readies on release and the ID values held.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 28 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R23-1
     - A second reset late in a restart, while the far side still showed the first restart's
       acknowledge, was answered by it at once: the flag fell after one cycle, the far side
       started again, the launching side launched, and the late flag stopped the far side
       again. With two close core resets at 1.0 GHz the status copy stopped for good; three
       one-edge bus resets at 900 MHz lost a word's events and took a word 51 ps after it
       changed.
     - high
     - The flag rises on every cycle of the reset and falls only once it is 8 ``hclk`` (control)
       or 32 ``clk_core`` (status) cycles old, longer than its round trip, so the acknowledge it
       finds is its own; nothing is launched between a release and a later stop.
     - ``make unit-cdc-reset`` (bursts of close resets, synchronizers that resolve late)
   * - R23-2
     - The plan did not say what stops the core side. If only the synchronized flag did, the
       flag's fall arriving before the request's would let the core take the pre-reset word
       again, setting ENABLE with no write and applying a clear twice.
     - medium
     - The core side stops while it sees the flag or its own acknowledge, clears ENABLE
       throughout, and drops the acknowledge only when flag and request both read 0. The plan
       says so.
     - ``make unit-cdc-reset``
   * - R23-3
     - The bus reset's table at 1.0 GHz: with the flag's crossing at its 1.0 ns bound, which
       equals the period and ignores the trees, the flag can miss edge 2, so ENABLE clears at
       edge 5 and the last fill beat is at edge 6.
     - medium
     - The flag's path into its synchronizer is bounded to 500 ps in the constraints.
     - sign-off ``slack`` and ``exceptions`` at every corner
   * - R23-4
     - Two clears merge: a second COUNTER_CLEAR written after the first was applied but before
       its acknowledge returned would be lost if delivering the first cleared the pending bit.
     - medium
     - None needed in the logic: the launch that carries an event clears it, and a later write
       lands in the pending set for the next word. The plan says so.
     - ``make unit-cdc-reset`` (every clear counted)
   * - R23-5
     - A fall of ``rst_core_n`` just before edge 1 is captured only at edge 2, so the readies fall
       and the core is reset one edge later than counted; the port flops now share the first
       plain flop's output with the second.
     - low
     - The interface counts a fall within the setup time of edge 1 from edge 1 or edge 2. The
       ports and the core take the same first flop's output one edge apart, so their order holds
       either way.
     - bench ``reset_core_ports`` (falls at several offsets in the cycle)
   * - R23-6
     - At power-on with a one-edge ``hresetn`` and no core reset, the ``hclk`` side could take a
       status word of random state before the status flag arrives.
     - low
     - None in the logic: at power-on the core reset is applied too, and its restart flag holds
       the status copy at the reset word until the first snapshot after it. The four-state check
       applies both resets.
     - ``make check-reset-x``
