Backsaw-SGU plan
================

Backsaw-SGU is the sparse gather-compute unit of the graph accelerator. It filters a
source-sorted edge stream against the sorted list of active vertices, gathers each kept edge's
BF16 source feature from on-block feature banks, multiplies it by the edge weight and accumulates
the FP32 product into a partial sum keyed by the destination vertex. It is one flat ASAP7 block of
about 56,000 cells and ten SRAM macros, closed at 900 MHz under the approved cell list. The die
tiles 64 copies of the same layout.

The ports, stream formats, registers and reset behaviour are specified in ``interface.rst``. This
note covers the implementation: the pipeline, the sizes and margins, the clocking, the floorplan
and the verification plan.

Names and parameters
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - level and top module
     - ``sgu``, one flat level
   * - clocks
     - ``clk_core`` 1.111 ns, ``hclk`` 3.333 ns, asynchronous
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns, ``scan_en`` = 1 and ``test_mode`` = 1
   * - ``FEATURE_BANKS``, ``PSUM_BANKS``
     - 5 and 5 (each 5 to 7 is legal; see the bank-count choice below)
   * - lanes
     - 6, edge slot i goes to lane i
   * - feature bank
     - fakeram7_256x32, single port, 256 words of two BF16 features
   * - partial-sum bank
     - fakeregfile_64x64, one read and one write port, 64 entries of valid, key and FP32 sum
   * - scan
     - 16 chains on ``clk_core`` and 1 on ``hclk``

Data flow
---------

The edge path is a fixed pipeline from the pins to the partial-sum write. Nothing between the
feature arbiter and the lane queues can stall, so dispatch sends a beat only when every lane it
uses holds a credit for a lane-queue entry.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - edge
     - unit
     - registered at this edge
   * - 0
     - ``sgu_stream_in``
     - edge beat in the pin skid buffer
   * - 1
     - ``sgu_merge``
     - 96 source-to-ID compares done, beat popped into dispatch
   * - 2
     - ``sgu_dispatch``
     - range check, both bank hashes, credits taken; middle-band request register
   * - 3
     - ``sgu_feature_xbar``
     - beat register beside the feature row
   * - 4
     - ``sgu_feature_xbar``
     - per-bank arbitration with read combining; RAM address and enable sampled
   * - 5
     - ``sgu_feature_bank``
     - RAM data (218 ps after the edge) selected into the lane's input register
   * - 6, 7
     - ``sgu_lane``
     - half select and BF16 x BF16 product in two stages
   * - 8
     - ``sgu_lane``
     - product register
   * - 9
     - ``sgu_psum_xbar``
     - middle-band product register
   * - 10
     - ``sgu_psum_xbar``
     - lane queue, then the pair queue for this lane and bank
   * - 11
     - ``sgu_psum_xbar``
     - round-robin pick per bank; bank input register
   * - 12, 13
     - ``sgu_psum_bank``
     - in-flight check and forwarded-entry select (one cycle), RF read, tag compare
   * - 14 to 16
     - ``sgu_fp32_add``
     - FP32 add, round to nearest even
   * - 17
     - ``sgu_psum_bank``
     - RF write, eviction push

An accepted edge therefore reaches its partial-sum write 17 cycles after acceptance when nothing
conflicts, within the limit of 18, as the latency unit test measures. The two middle-band
registers use two of the plan's three spare cycles. The hazard rules below number the bank's own
stages 10 to 15, from bank entry to the RF write.

Merge
~~~~~

The merge holds one edge beat and one active beat, both at the heads of their pin buffers. Each
present edge whose source is at most the active beat's last ID is resolved in the cycle and kept
if its source equals one of the sixteen IDs. The edge beat pops when all its present edges are
resolved. The active beat pops when an unresolved source exceeds its last ID. The kept mask is
held while one edge beat is resolved across several active beats. After the tile's last edge beat
the merge pops active beats up to and including the terminator.

Feature banks
~~~~~~~~~~~~~

The feature index is ``idx = src - base`` in 17 bits. With ``q = idx >> 1`` and ``FEATURE_BANKS``
= 2^k x m (m odd), the bank is q mod ``FEATURE_BANKS`` and the word is (q >> k) mod 256. By the
Chinese remainder theorem this maps the 256 x ``FEATURE_BANKS`` words one to one onto the banks,
and neighbouring sources fall in neighbouring banks, so a source-sorted beat rarely asks one bank
for two words. Each bank reads one word per cycle and serves every lane that asked for that word.
A fill beat's four words go to four different banks in one cycle, so a tile loads in
64 x ``FEATURE_BANKS`` cycles.

Partial-sum banks
~~~~~~~~~~~~~~~~~

The bank is dst mod ``PSUM_BANKS`` and the index is (dst >> k) mod 64, with k the trailing zeros
of ``PSUM_BANKS``. Each entry holds valid, the 16-bit key and the FP32 sum, 49 of the 64 bits.
Entries are always written whole, so the write mask and the 15 unused data bits are tied off in
``sgu_psum_ram``.

Updates in the bank's stages 11 to 15 are in flight. In stage 10 an update compares its index with
every in-flight update of its bank and takes the youngest match, in one cycle.

- No match: the update reads the RF. A valid entry with another key is displaced and evicted.
- The youngest match has the same key: the update waits in stage 10 until that sum leaves the
  adder (at most three cycles) and adds to the forwarded sum. Nothing is evicted.
- The youngest match has another key: the update goes on without a stall and installs its own
  product. The entry it displaces is the older update's result, taken from the forward path and
  evicted at its own write.

Each update evicts at most one entry, at its write, so a bank pushes at most one eviction a cycle,
and updates to distinct keys enter at one a cycle. A bank takes an update only when its eviction
queue has room for every update in flight plus one.

Crossbars and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch takes a credit for each kept edge from its lane's queue. The credit returns when the
entry leaves the lane queue for its pair queue, one for each lane and partial-sum bank (36 at six
banks). Each bank picks round-robin among its pair-queue heads. The eviction collector packs up to
four pairs a beat, at most one from each bank, round-robin, and fills the other slots as empty.
Backpressure runs from ``psum_ready`` through the eviction queues, the banks, the pair and lane
queues, the credits and the merge to ``edge_ready`` and ``active_ready``, with no loop.

Tile and pass control
~~~~~~~~~~~~~~~~~~~~~

``sgu_ctrl`` runs the states CLEAR, LOAD, RUN, DRAIN and FLUSH of ``interface.rst``. CLEAR follows
every core reset while the banks clear their entries. DRAIN waits until dispatch, every lane,
every crossbar queue, every bank stage and every eviction queue is empty and every credit has
returned. FLUSH has each bank walk its 64 entries and evict every valid one, and the end marker
follows the last eviction.

Clocks and resets
-----------------

``clk_core`` drives everything but the register slave. ``hclk`` drives the AHB slave and the
register copies. The clocks are asynchronous, and every crossing is bounded in the constraints by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with the hold check removed.

- CTRL and TILE_BASE reach the core, and STATUS and the counters reach ``hclk``, through
  request and acknowledge handshakes that repeat continuously. Each side holds its data while a
  request is in flight. A copy follows its register within a few cycles, a write never waits, and
  a copy recovers by itself after either side alone is reset: the launching side's reset stops
  its loop and restarts it with the other side (Release 2.3 re-implementation), so a loop never
  carries more than one request.
- STATUS clears and COUNTER_CLEAR are events. Each is held as a request in ``hclk`` until the
  handshake has delivered it, and the core applies it once.
- ``rst_core_n`` passes through ``sgu_reset_sync``, two flops with an asynchronous clear followed
  by two plain flops. Both the assertion and the release are therefore synchronous, and every
  ready and ``psum_valid`` stays a flop output that changes only on a clock edge. The port
  readies and ``psum_valid`` take their reset from the first plain flop and the rest of the core
  from the second, so the ports close one edge before the logic behind them is reset. Only the two
  first flops have an asynchronous clear, because ASAP7 has no scan flop with one. In
  ``test_mode`` the synchronizer is bypassed so scan controls the reset.
- ``hresetn`` is released by the bus on an ``hclk`` edge, so the ``hclk`` flops use it directly as
  a synchronous reset, timed like the other AHB inputs.
- SRAMs, clock gates and synchronizers sit behind the wrappers ``sgu_feature_ram``,
  ``sgu_psum_ram``, ``sgu_clock_gate``, ``sgu_sync`` and ``sgu_reset_sync``.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - interface
     - outside delay
     - inside budget at 1.111 ns less 35 ps
   * - edge and active streams, readies
     - 445 ps
     - 631 ps
   * - fill stream
     - 610 ps
     - 466 ps
   * - partial-sum stream
     - 500 ps
     - 576 ps
   * - AHB (3.333 ns less 100 ps)
     - 1,670 ps
     - 1,563 ps

Every stream input goes straight into a skid-buffer flop and every stream output comes straight
from one, so each port path is a wire and a buffer. The fill path's 466 ps is the tightest.

Sizes and margins
-----------------

The flop count follows from the structures above. The largest are the lane queues (6 x 12
entries), the pair queues (6 x ``PSUM_BANKS`` x 2 entries), the pin buffers (about 1,750 bits),
the bank pipelines and the eviction queues. The plan estimated 20,000 flops and the first
synthesis at five banks gave 19,459. At 0.36 um2 for a scan flop and about 0.1 um2 for each of
the other 36,000 cells this gives about 10,600 um2 of standard cells, plus 10% for the clock
tree, hold buffers and repair. The macros add 5 x 351 um2 and 5 x 234 um2, about 2,900 um2. The
first core of 250 x 125 um (31,250 um2) then starts near 46%. The outline is fixed at RTL freeze
from the routed utilization.

The south edge carries 904 stream pins in 250 um, a pitch of about 0.28 um, well above the vertical
layers' 0.036 to 0.048 um tracks.

Bank-count choice
~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL (``runs/synth_counts.rst``) gave the counts below. The
back end's queues dominate: the pair queues alone hold 6 x ``PSUM_BANKS`` x 2 entries.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - banks (feature, partial sum)
     - cells
     - flops
     - reference-model rate
   * - 5, 5
     - 55,805
     - 19,459
     - 3.73
   * - 6, 6
     - 61,662
     - 21,380
     - 3.85
   * - 7, 7
     - 67,814
     - 23,301
     - 3.92

We build five and five, the setting nearest the planned 50,000 cells. The design is still about
12% over that estimate at five banks. Nothing was cut to reach it, and the rate at five banks
(3.73 in the model, 3.73 on the bench) keeps its margin over the 3.5 goal. Ten SRAMs replace the
planned twelve.

Floorplan
---------

- The ten macros stand in one row along the north edge, feature banks in the west half and
  partial-sum banks in the east half. Their pins are all on one vertical edge, so neighbours are
  mirrored in pairs (R0 and MY) around a common pin channel, whose width is set from the placed
  cell density there. Backs either abut or leave at least 14 um for tapped rows.
- Below the row each bank's logic sits next to its macro. The adders and hazard tables sit under
  their RFs.
- The pin buffers sit along the south edge under their pins. The merge and dispatch sit above
  the edge and active pins. The lanes and the partial-sum queues fill the middle band between the
  two macro groups. The eviction collector sits in the south-east under the partial-sum pins.
- The AHB slave, the register copies and the synchronizers sit on the west edge, with the AHB,
  clock, reset and scan pins.
- South pins from west to east: fill, edge, active, partial sum, each bus in bit order, from the
  committed pin-order file.
- Power: M1 and M2 followpin rails, M5 to M7 straps, and M8 and M9 straps that carry the block's
  supply pins. Signals route on M1 to M7.
- Outline: we quote the aspect ratio on the die, width over height, and hold it to 2:1 within
  1%. The product's die is 250.56 x 126.36 um, 1.983:1, around a core of 248.4 x 124.2 um that is
  exactly 2:1, because the 1.08 um margin is the same on all four sides. The derivative's die,
  265.68 x 132.84 um, is exactly 2:1, and its core 2.017:1.

The long reaches are the feature requests from dispatch to the west half, the products from the
lanes to the east half, and the 128-bit fill bus to the feature row. Each has a register where it
crosses the middle band.

Placement by unit
~~~~~~~~~~~~~~~~~

``runs/sgu_units.png`` shows the placed cells coloured by unit (``make unit-picture``). The
placement follows the data flow as a U over the die. The edge and active skid buffers sit on their
south pins with the merge between them. Dispatch lies west of the merge, and the feature crossbar
and the lanes lie north-west of it, below the feature SRAMs. The partial-sum crossbar fills the
centre, the partial-sum banks sit in the north-east under their register files, and the eviction
collector lies below them, next to the output skid and the partial-sum pins. Control and the
registers sit on the west edge beside the AHB pins.

It departs from the flow in three places.

- The partial-sum crossbar, the largest unit, spreads from about x = 60 to 150 um and up the middle
  band to the north edge. Its six lane queues overlap there instead of forming columns.
- The partial-sum banks are not compact. Bank 1's adder sits about 60 um south of its register
  file near the collector, and some bank cells mix into the crossbar region.
- The fill skid stands about 50 um north of its pins on the west edge, beside the control block and
  halfway to the feature SRAMs, so the fill bus crosses that distance in one stage.

None of these sets the worst paths, which are logic-bound inside the adders and lanes
(``runs/closure.rst``).

Flow stages and the ECO
~~~~~~~~~~~~~~~~~~~~~~~

Each stage reads the database of the stage before it and the committed scripts and settings, and
writes its own. A stage runs again when the content of its inputs changes, not their dates. The ECO
stage reads the routed database and the routing stage's own extraction, fixes what misses there,
and writes the final database, so the final database follows from the committed files alone. The
release uses this stage. Sign-off extracts the final DEF again with its own rules, and an ECO on
sign-off's parasitics is not part of the flow. Two builds of one commit at one thread count, one in
an empty build folder and one in a folder where sign-off had run, gave byte-identical final DEFs
(``runs/reproducible_build.rst``).

Release 1.1 ECO
---------------

Release 1.1 adds the read-only counter PSUM_STALLS at 0x030 (``interface.rst``) and moves the
ID's release code to 0x02. The level above places this layout 64 times from the 1.0 abstract, so
the change is made as a functional ECO on the 1.0 routed database: every 1.0 cell keeps its
master and place, the ports, pins, pin order, outline and clock tree stay, and only the new logic
is placed and routed. The RTL and testbench changes were patches in ``eco/``, applied to a copy,
so that the frozen sources still built release 1.0. Release 1.2 applied both patches to ``rtl/``
and ``tb/``. The ECO's patches, make targets and configuration stay at commit dfec6f7, and its
stage scripts stay in ``flow/eco/`` for the next ECO.

Logic that changes
~~~~~~~~~~~~~~~~~~

- ``sgu_ctrl`` gains a one-bit event register, loaded at every ``clk_core`` edge with
  ``psum_valid`` and not ``psum_ready``, and a ninth 32-bit counter, which adds it. The counter
  has the same reset and COUNTER_CLEAR as the other eight. The clear register rises at the edge C
  of the specification and zeroes every counter at the next edge, which drops the event
  registers' content of edge C, so the stall at C is dropped and the stall at the next edge is
  counted, exactly as for the 1.0 counters.
- The status word of ``sgu_core_cdc`` grows from 262 to 294 bits. The new counter takes bits
  293:262 of the snapshot (``status_held``, on the snapshot clock gate) and of the ``hclk`` copy
  (``status_copy``, on the capture clock gate). The bits of the 1.0 word keep their positions.
- ``sgu_ahb_regs`` maps offset 0x030, reads the new counter there, and gives 0x02 as the ID's low
  byte. The address decode, the error response and the read multiplexer change with it.

The new registers are 97 flops: the event bit and 32 counter bits on ``clk_core``, 32 snapshot
bits on the gated ``clk_core``, and 32 copy bits on the gated ``hclk``. A trial synthesis of the
patched RTL and a functional comparison with the 1.0 database found about 280 gates to add and
about 130 to remove, nearly all in the read multiplexer and the counter's incrementer.

Crossing into hclk
~~~~~~~~~~~~~~~~~~

The new counter reaches ``hclk`` in the existing status handshake. Its snapshot bits load in the
same ``clk_core`` cycle as the rest of the word and stay stable while the request toggle is in
flight, and the copy bits load only when the synchronized request toggles. No synchronizer is
added, and the sign-off crossing entry for ``status_held`` covers the new bits as qualified data.
The paths from the new snapshot bits to the new copy bits are bounded like every ``clk_core`` to
``hclk`` path, by the clock-to-clock ``set_max_delay`` of 1.0 ns, which names no bit.

Scan and clock tree
~~~~~~~~~~~~~~~~~~~

Every new flop becomes an SDFH scan flop, as the 1.0 flops did. The 65 ``clk_core`` flops join the
end of the core chain whose last flop lies nearest to them, and the 32 ``hclk`` flops join the end
of the ``hclk`` chain, which grows from 318 to 350 flops. The core chains hold 1,184 or 1,197
flops, so the chosen one ends with at most 1,262, within the 1,500 limit. The chains still end at
the west edge, the new flops keep the chains' inversion rule (each flop passes on QN), and the
chain list and the shift simulation are taken from the new database. The ECO adds no scan port.

Each new flop is hung on the nearest existing leaf net of its own clock tree (the clock port's,
or its clock gate's), at most four new flops a leaf. No clock buffer is added or moved, so the
tree's cells and places stay and only its sinks grow. The event register is a port register of
``psum_ready``, and its leaf's arrival counts in the port skew of sign-off's clock check.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The netlist update puts each new cell near the cells it connects to, and the legaliser moves the
new cells alone into the nearest free sites, with every 1.0 cell locked. The counter sits beside
the 1.0 counters, and the copy and read logic beside the register slave on the west edge. The
stall gate and the event register connect the ``psum_*`` pins at x = 196 um with the counter on
the west edge, and the update put them between the two, at x = 112 um and 95 um
(``runs/eco_1_1.rst``). The ``psum_ready`` path therefore carries about 85 um of wire, which
repair buffered, and the event register is a port register on a leaf of its own. The core is
at 50.7% utilization, so there is room without moving anything. Fill cells give way and are
placed again afterwards; fill carries no logic, and the sign-off comparison of the ECO layout with
the 1.0 layout does not count it (a test run that removed one fill cell and moved another
reported no change).

Nets whose pins change lose their wires and are routed again. The detailed router may also
reroute 1.0 signal nets next to the new cells, where their wires block a new pin, so those count
among the rerouted nets too. New ports are not allowed, and every input port keeps its buffer.

Repair uses the approved cell list of release 1.0 and leaves every 1.0 cell as it is: hold is
mended with BUFx2 or larger buffers (the HB cells are withdrawn), and SLVT only where setup needs
it. Release 1.0 has 1.88% SLVT, so the cap of 32% is far off.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

- ``psum_ready`` arrives 500 ps after the clock, which leaves 576 ps less the setup time and the
  derates for the wire and one gate into the event register. Its hold, with no input delay at
  the fast corner, may need a few hold buffers, as the 1.0 input registers did.
- The new gate loads the ``psum_valid`` flop's output net and the buffered ``psum_ready`` net
  beside their 1.0 loads, so the 1.0 port paths of both move by a few picoseconds. Sign-off times
  them again.
- The path from the event register to the counter is flop to flop, a full cycle across the
  block, and the counter has the same incrementer and clear as the 1.0 counters.
- The read path goes from the ``hclk`` copy through the read multiplexer to ``hrdata``, which has
  1.67 ns of output budget on a 3.333 ns clock.
- Scan shift at 100 MHz adds the new chain links, which have 10 ns.

Views and tests
~~~~~~~~~~~~~~~

The ECO writes its own hand-off views (GDS, LEF, Liberty per corner, netlists, SPEF, SDC, pin
order, cell audit, chain list) from the ECO database, and the view check runs on them at SS and
FF. The port differences from 1.0 go into ``integration.rst``. The testbench patch checks
PSUM_STALLS against the bench's own count of stall cycles, the clear, each reset alone, the first
access after each reset and the new ID, and the reference model gives the register map of both
releases and the counter.

ECO targets
~~~~~~~~~~~

The ECO configuration ``signoff/sgu_eco.toml`` sets these goals from the plan above, before any
ECO run. They count cells and nets, not fill: at most 600 cells added (97 flops, about 300 gates
and room for hold buffers), at most 200 removed, none moved or resized, and at most 2,000 nets
routed again (about 850 changed by the netlist, the scan and clock links, the hold buffers' nets,
and room for 1.0 nets that the router moves).

Release 1.2 re-implementation
-----------------------------

Release 1.2 is a new layout of the 1.1 function for the die's next tape-out. It drops into the
die in place of 1.1: the outline, ports, pin shapes, pin order and supply pins stay, and the RTL
is 1.1's, unchanged. Three things change in the implementation. The layout gets spare cells, so
that a later fix can be made in metal only. Hold repair costs less, where its cost comes from the
implementation and not from the function. The static drop gets margin under its 2% limit.
Release 1.2 is built by ``make signoff`` from its commit. Releases 1.0 and 1.1 stay buildable
from commits d16fb1e and dfec6f7 (``flow/releases.mk``).

Where 1.1 spends its hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We measured the layout of run ``release_1_1`` before planning. The cell cost check gives the hold
buffers by the pin that they pad (``scripts/cell_cost.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - class
     - buffers
     - where
   * - scan hops, flop QN to SI
     - 4,641
     - all units, most in the partial-sum crossbar and banks and the collector
   * - scan enable, SE pins
     - 666
     - all units
   * - flop D, input port registers
     - 1,841
     - the edge, active and fill skid buffers
   * - flop D, other registers
     - 1,154
     - all units
   * - SRAM write inputs
     - 197
     - ``wdata_in``, ``waddr_in``, ``wd_in``
   * - other logic and clock gates
     - 822
     - 542 of them in control and registers
   * - all
     - 9,321
     - 5.9% of the standard-cell area

``scripts/scan_hops.tcl`` follows each scan hop back from SI to the QN that drives it and takes
the two flops' clock arrivals at FF in the shift mode, on the layout's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - capture minus launch arrival
     - hops
     - to another leaf
     - to another clock gate
     - padded
     - buffers
   * - below -5 ps
     - 192
     - 192
     - 190
     - 105
     - 105
   * - -5 to 0 ps
     - 9,730
     - 5,487
     - 5,402
     - 1,890
     - 2,084
   * - 0 to 5 ps
     - 9,426
     - 5,588
     - 5,500
     - 2,571
     - 2,888
   * - 5 ps and above
     - 189
     - 189
     - 186
     - 180
     - 284
   * - all
     - 19,537
     - 11,456
     - 11,278
     - 4,746
     - 5,361

(The script counts every buffer and inverter on a hop, the 5,361 include the repair's buffers on
long hops.) Skew is not the cause: 98% of the hops see less than 5 ps between the two clock
arrivals. The cause is where the two clock paths part. Chains are stitched by location before the
tree exists, so 59% of the hops go to a flop on another leaf, mostly behind another clock gate,
and the branch point of the two clock paths is then high in the tree. Hold at FF takes 5% early
derate on the launch path and 5% late derate on the capture path below that point, which on
about 150 ps of unshared tree is up to 15 ps. Hops to another leaf carry 4,911 of the buffers,
hops within a leaf 450.

The input port registers have the streams' zero minimum input delay, counted from the mean clock
arrival of all registers. The skid-buffer registers sit behind clock gates, whose delay puts them
about 11 ps after the mean at FF. With 8 ps of uncertainty, the FF hold time, the late derate on
their whole clock path and the flow's 10 ps hold margin, each D needed two or three buffers after
its port buffer.

The SE buffers pad the scan enable tree, which the layout times from its port with zero minimum
input delay. Sign-off holds ``scan_en`` constant in both modes, so no sign-off check needs them.

The flow's hold margin is 10 ps in the clock-tree and routing stages. The final stage repairs
on its own extraction, and in 1.0 and 1.1 its worst hold slack matched sign-off's within 0.1 ps
(+5.7 against +5.8 ps at FF). A trial in 1.0 raised the margin to 15 ps and took 6,600 more
buffers, so the margin sets a large share of the count.

Power and drop of 1.1
~~~~~~~~~~~~~~~~~~~~~

Power on the workload at TT is 98.4 mW (estimate, typical-only SRAM views). The sign-off figure
is the instance power of the layout, SRAMs included at their Liberty power, plus the
specification's 35 mW for the ten SRAMs. The static drop run adds the same figures per SRAM, so
it loads each register file with 9.0 mW and each feature RAM with 5.55 mW, more than the
specification's 4 and 3 mW, and is pessimistic by that much. By group, from sign-off's instance
table (``make power-groups``):

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - group
     - instances
     - power (mW)
   * - SRAMs, specification's figure
     - 10
     - 35.0
   * - SRAMs, Liberty
     - 10
     - 37.7
   * - registers
     - 19,556
     - 11.1
   * - clock network (tree buffers and clock gates)
     - 3,071
     - 9.0
   * - combinational logic and repair buffers
     - 40,524
     - 5.0
   * - hold buffers
     - 9,321
     - 0.5
   * - scan enable tree
     - 392
     - 0.0

The standard cells draw 25.6 mW of it. Hold buffers draw 0.5 mW, so cutting them gains little
power. The power goal bounds the same figure as 1.1's, so any rise in the standard cells' power
fails it. The drop is set by the
partial-sum register files, each of which draws 5 mW through its pins on the north edge. The worst
points are g_psum_bank[4] on VSS (13.2 mV, 1.89%) and g_psum_bank[3] on VDD (12.8 mV, 1.83%).
The standard cells around them sit at 9.7 mV (VSS) and 11.2 mV (VDD). The north-east corner is
the farthest point of the die from a bump row, and the register files are the largest single
loads there.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - change
     - cause removed
     - expected gain
   * - scan chains ordered along the clock tree, after the tree is built
     - hops whose clock paths part high in the tree
     - scan-hop buffers from 4,641 to about 500
   * - no hold repair on ``scan_en`` and ``test_mode`` in the layout
     - repair of a timing that no sign-off mode has
     - SE buffers from 666 to 0
   * - input skid data and valid registers on a branch of their own, ahead of the mean arrival
     - input registers about 11 ps after the mean arrival, behind clock gates
     - D buffers at input registers from 1,841 to about 700
   * - hold margin of 3 ps in the clock-tree and routing stages, instead of 10 ps, and 2 ps in the
       final stage
     - margin over what the final stage needs
     - fewer buffers in every class
   * - spare-cell groups over the whole standard-cell area
     - no metal-only fix possible
     - about 1% of the cells, every cell within 30 um of a group
   * - wider M5 straps over the register files
     - the register files' own straps and vias
     - drop from 1.89% to about 1.68% (VSS) and from 1.83% to about 1.63% (VDD)

We expect about 3,000 hold buffers in all. A clock-tree stage trial of these changes on the 1.0
placement inserted 2,134 (against 7,947 in 1.0's clock-tree stage), 56 of them on scan hops. Power should fall by about 0.4 mW with the hold
buffers and rise by less than 0.05 mW with the spares' leakage and the port clock leaves, so 1.2
should stay at or under 1.1's 98.4 mW.

Setup changes on the paths into the input skid registers and their clock gates, which are now
clocked about 35 ps ahead of the mean at SS instead of after it. Their port budgets are 631 ps
(edge and active) and 466 ps (fill) less that lead and the registers' own lateness in 1.1, about
45 ps in all, for paths that are a port buffer and a wire. The clock gates' enables come from the
valid pins and from the pop logic behind the skid buffers. Sign-off times all of them at SS, and
the record gives their worst slack before and after. Paths out of the skid registers lose the same
lead in hold and gain it in setup.

Scan chains and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan stage still swaps every flop for a scan flop, and the first placement still stitches
chains by location, since timing-driven placement needs the SI nets. Once the tree is built, and
before any timing repair, the clock-tree stage stitches every chain again. It walks each clock's
tree from its port, depth first, and at every net takes the load nearest to the last flop
visited: a flop goes into the order, a buffer or clock gate is walked into. Consecutive flops then
share the lowest possible branch point, and the order stays local because the tree is built by
location. The ``clk_core`` order is cut into 16 chains of equal length (about 1,220 flops), the
``hclk`` order makes chain 16. Where a cut would end a chain on a synchronizer's first stage, the
last flop of the chain that is not a first stage moves to its end. Chains stay in one domain and
under 1,500 flops, and ``make signoff`` runs the chain rules of the floorplan check on the routed
layout as well as on the placed one, since CI sees only the chains of the placement. Their heads and tails move away from the west edge, which costs
up to about 250 um of wire on each of 34 port connections, at 10 ns of shift period. Every chain's
contents change, so the chain list in the views, written from the final order, replaces 1.1's and
the die's scan patterns must be generated again. The scan shift simulation runs through every
chain.

Port registers' clock
~~~~~~~~~~~~~~~~~~~~~

The input port registers are the data and valid registers of the edge, active and fill skid
buffers, most of them behind clock gates. After the tree is built they get a branch of their own.
The ready registers drive the ready outputs and keep their leaves, so the ready outputs' timing
stays as in 1.1. The clock gates and flops whose clock loads are all input skid data and valid
registers (207 on the 1.0 placement, ready registers included) are grouped by
place, at most 12 a group, and each group hangs on a new leaf buffer (BUFx8, LVT) at its centre.
The leaf buffer is fed from the net above the leaf that its sinks had, or from one level higher,
whichever brings its registers nearer 35 ps ahead of the mean arrival at SS. The port window is the
mean plus or minus 5% of the period (55.6 ps) at every corner, which the 35 ps lead was planned
to stay well inside.
Feeding the leaves from higher in the tree loads the trunk with long wires. A trial on the 1.0
placement that let them go to the first level moved the mean arrival 30 ps later and put some
port registers 160 ps ahead of it, far outside the window.

The same trial with one level up gave arrivals 3 to 38 ps ahead of the mean at SS and took the
hold buffers at input register D pins at the clock-tree stage from 1,770 to 734. The rest is
the launch side: the input delay counts from a register near the mean, whose early derate at FF
takes about 8 ps off the data arrival, so a register needs more than about 15 ps of lead at FF to
need no buffer. More lead costs margin in the port window, so we keep 35 ps at SS. The output
skid's registers keep their leaves, because an early clock there would add hold on the paths into
them.

Hold margin
~~~~~~~~~~~

The clock-tree and routing stages repair hold to 3 ps, and the final stage repairs on its own
extraction to 2 ps. The flow and sign-off differed by 0.1 ps in worst hold slack in 1.0 and 1.1,
but with a 10 ps margin few endpoints sat near the worst. With a 2 ps target many more do, so the
record compares the flow's and sign-off's hold slack at FF endpoint by endpoint, and the final
margin is raised if any endpoint differs by more than 2 ps. The 2 ps also leave a little room
for a metal-only fix that adds a load to a leaf net.

Spare cells
~~~~~~~~~~~

A metal-only fix must be able to invert, gate, select or compare a signal, add drive or delay,
and add a state bit. The 1.1 ECO needed one new register, an AND of two signals and an
incrementer stage. A group therefore holds, all LVT like the flops:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cell
     - per group
     - use
   * - NAND2x1, NOR2x1
     - 1 each
     - gating, decode
   * - INVx1, BUFx2
     - 1 each
     - polarity, drive, hold delay
   * - AO22x1
     - 1
     - a two-input select or an AND-OR term
   * - XOR2x1
     - 1
     - compare, parity, an incrementer bit
   * - SDFHx1
     - 1
     - a state bit, with scan
   * - TIELOx1, TIEHIx1
     - 1 each
     - the low tie holds every input of the group, the high tie is for the fix

Every input is tied to the group's TIELO, the flop's clock too, and every output is left open.
A group covers about 3.5 um of a row. The groups stand on a grid of 22 um over the whole core,
11 columns by 6 rows, so that any point lies within 22 um (Manhattan) of a grid node and a cell
is within 30 um of a complete group after legalisation. A grid node that falls on an SRAM moves to
the nearest free row. A second grid, offset by half a pitch, doubles the density over the two
regions where fixes are most likely: the register slave, control and status copy on the west
(x below 50 um), where the 1.1 ECO landed, and the output and eviction path in the south-east
(x from 150 to 235 um, y below 75 um). This gives 88 groups and 792 cells, about 1.1% of the
standard cells. The spares are created after the timing-driven global placement, are
legalised with the rest and are kept from every repair (dont_touch on the gates and tie nets).
The flop is left free, since a dont_touch flop stops the tree builder. The cell audit and the cell
cost check count spares as a class of their own, and ``scripts/spare_check.tcl`` checks that
every placed standard cell has a complete group with all its cells within 30 um. The grid alone
does not guarantee that near the corners and beside the SRAMs, so the check, not the grid, is
the guarantee.

A metal-only ECO uses spares and cannot add any. A gate or flop counts as used once an input
leaves its group's tie net or its output drives a load, and a tie cell once its output reaches a
pin other than the inputs of its group's unused cells. The groups an ECO draws on are then no
longer complete, and no metal-only change can restore the reach that the release rule holds.
On the ECO layout the check therefore runs with ``SPARE_RULE=eco``: a used cell must drive a
load, its tied inputs must not fix its output, a used flop's clock must not be tied, and every
kind must have unused spares left. The reach of the complete groups and of each kind is reported
as the figure of the pool that is left, not judged. The cell audit and the cell cost check count
used spares as function, in a class of their own.

The pool serves fixes of a few gates and state bits in one place: a polarity or gating error, a
missed term in a select, a hold or drive problem, a status bit or two. The west region holds 22
groups, so 22 flops. A change the size of 1.1's PSUM_STALLS (64 flops, an incrementer and its
clear) needs new base layers, as 1.1 had. A spare flop has no reset pin, so a reset needs a NOR
or AO22 of the group in front of D, and its SI and SE are tied low, so a bit added this way is
outside scan unless a chain is rewired and the chain list issued again.

Grid
~~~~

We took the 1.1 database, rebuilt its grid in a separate session and ran sign-off's own
static analysis on it, with every instance's power from the sign-off run. With the unchanged grid
it gave 1.887% (VSS) and 1.833% (VDD), the sign-off figures. Setting one group of layers to
nearly no resistance at a time shows where the drop at the worst register file comes from:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layers without resistance
     - VSS at g_psum_bank[4] (mV)
     - VDD at g_psum_bank[3] (mV)
   * - none
     - 13.21
     - 12.83
   * - M9
     - 5.48
     - 5.76
   * - M9 and M8
     - 3.11
     - 3.33
   * - M9 to M5
     - 2.03
     - 2.17

M9 alone carries 58% of the drop on VSS and 55% on VDD, and M9 with M8 about three quarters:
current spreads from bumps 43 um apart, each of which feeds one 2 um M9 strap, to the register
files in the north-east corner. About 2 mV is local to each register file, in its 0.12 um M5
straps and their M4 vias. The M8 and M9 straps are the block's supply pins in the abstract, which
1.2 must keep, so the change stays below them:

- The register files' M5 straps take the kit's 0.216 um power width at the same 1.08 um pitch,
  with two bar cuts to M4. The feature RAMs keep their 0.12 um straps.

On the rebuilt 1.1 grid this gave 1.678% on VSS and 1.633% on VDD, for about 30 M5 tracks' length
over the register files (0.6% of M5) and nothing on M6 or M7. A third M9 strap per rail in every
21.6 um, with the wider M5 straps, took VSS to 1.571%, but it changes the supply pins.

As built
~~~~~~~~

The first 1.2 layouts changed five points of this plan (``runs/recovery_1_2.rst``):

- Hold is repaired only after global routing, at 3 ps. Repair at the clock-tree stage on the
  placement's wire estimates padded paths that the routed wires lengthened anyway.
- The final stage repairs hold to 4 ps, since the flow read up to 2.6 ps more hold slack than
  sign-off at some FF endpoints.
- Only clock gates take the port clock leaves. Flops without a gate came 30 ps ahead of the gated
  registers beside them and left the port window.
- Every SRAM clock pin, the register files' write clock included, is taken off the tree by name
  and hung on a macro clock buffer timed to the registers that launch into the macro.
- The west pins are placed from ``flow/sgu_west.pins``, written from the 1.0 final DEF, since
  the pin placer moved them for the new netlist.

The port clock lead, chosen on the clock-tree stage's wire estimates, lands further ahead once
routed: the branch's registers reach 53.7 ps ahead of the mean at SS, inside the 55.6 ps window
but with little to spare.

Targets of 1.2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - figure
     - goal
     - checked by
   * - abstract: ports, pins, pin order, outline
     - unchanged from 1.0
     - sign-off's frozen check, from the 1.0 final DEF
   * - abstract and timing model against 1.1
     - LEF (supply pins and obstructions included) and routed pin order unchanged; port timing
       differences listed and explained
     - ``make port-diff``, ``integration.rst``
   * - hold buffers, all
     - at most 5,000
     - cell cost check
   * - hold buffers on scan hops
     - at most 1,000
     - cell cost check
   * - spare cells
     - every standard cell within 30 um of a complete group, 0.8% to 1.5% of the cells
     - ``scripts/spare_check.tcl``
   * - power at TT on the workload
     - at most 98.4 mW
     - sign-off goal ``power_mw``
   * - static drop on each rail
     - at most 1.8%
     - sign-off goal ``ir_drop_pct`` and the drop check
   * - every 1.1 target
     - met as in 1.1
     - sign-off and the project's checks

The hold-buffer goals are the ones asked for, well above the expected 3,000. The drop goal keeps
a tenth of the limit as margin, since the drop rests on estimated power.

Release 1.3 ECO
---------------

Release 1.3 answers writes to read-only registers with ERROR, adds the sticky BUS_ERROR flag in
STATUS bit 6 and raises the release code to 0x03 (``interface.rst``). Release 1.2's base layers
are final, so the change is made in metal only, on the 1.2 final database that make rebuilds,
with the spare cells that 1.2 placed. No cell is added, removed, moved or resized. The RTL and
testbench changes are patches in ``eco/`` applied to a copy, and ``rtl/`` and ``tb/`` stay at the
1.2 sources.

Held masks
~~~~~~~~~~

Only the masks of M1 to M5 and V1 to V4 may change. The wires and vias of M6 to M9, and the V5
vias up from M5, stay exactly 1.2's. A net whose 1.2 wiring reaches M6 therefore cannot gain or
lose a pin, since its whole wiring would be routed again. Five nets that the first draft of the
patch used do so (``_00960_``, ``_08238_``, ``_08243_``, ``net697`` and ``net771``, the last being
``hrdata[6]`` ahead of its output buffer), and the patch below reads equivalent nets that stay on
M1 to M4. The bind stage refuses any net with wiring on a held layer.

The changed nets are short, and a trial route on M2 to M4 alone was as clean and as fast as on
M2 to M5 (``runs/eco_1_3.rst``, run eco13_c), so the ECO holds M5 and V4 as well and changes only
the masks of M1 to M4 and V1 to V3.

Logic of the patch
~~~~~~~~~~~~~~~~~~

The 1.2 netlist already holds most of what the patch needs, under the names below. The index bits
are those of ``haddr[5:2]`` in the address phase and of ``access_index`` in the data phase.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - 1.2 net
     - value
   * - ``net688`` to ``net691``
     - ``haddr[2]`` to ``haddr[5]`` after their input buffers
   * - ``net719``, ``net715``
     - ``hwrite`` and ``hwdata[6]`` after their input buffers
   * - ``net989``
     - ``hresetn``, a buffered copy
   * - ``u_ahb_regs._017_``, ``u_ahb_regs._016_``
     - ``access_ok`` of 1.2 (mapped word access) and its inverse
   * - ``net775``
     - ``hreadyout``, low in the first cycle of an ERROR response
   * - ``_00779_``, ``_08237_``
     - ``access_valid`` inverted, ``access_write``
   * - ``_08239_``, ``_08245_``, ``_08266_``
     - index bits 3:2 are 00, index bits 1:0 are 00, and not (index bits 3, 1, 0 are 0, 1, 0)
   * - ``u_core_cdc._0943_``
     - a write data phase to STATUS with ``hready`` high (the STATUS clear requests use it)
   * - ``net743``
     - ``hrdata[0]`` ahead of its output buffer
   * - ``_08301_``
     - the B input of ``_12121_``, the OAI21 that drives ``hrdata[6]``

The patch takes 18 gates and one flop from the spare masters. ``@name`` is a new net, and an AO22
input that the table leaves out stays on its group's tie-low net.

.. list-table::
   :header-rows: 1
   :widths: 18 10 44 28

   * - gate
     - master
     - function
     - drives
   * - upper_zero
     - NOR2
     - ``haddr[5:4]`` both 0
     - read_only
   * - lower_zero
     - NOR2
     - ``haddr[3:2]`` both 0
     - lower_any
   * - lower_any
     - INV
     - its inverse
     - read_only
   * - read_only
     - NAND2
     - not an offset from 0x004 to 0x00C
     - write_ok
   * - write_ok
     - NAND2
     - not a write to a read-only offset
     - access_bad
   * - access_bad
     - NAND2
     - ERROR for the 1.3 slave: not (``_017_`` and write_ok)
     - ``u_ahb_regs._058_/A`` in place of ``_016_``
   * - access_good
     - INV
     - its inverse
     - ``u_ahb_regs._054_/A`` in place of ``_017_``
   * - read_any
     - NOR2
     - a read data phase
     - low_read
   * - low_read
     - AO22
     - a read of index 0 to 3
     - read_bit0, status_read_n
   * - read_bit0
     - AO22
     - ``net743`` or (low_read and ``_08245_``), with B2 on the group's TIEHI
     - ``output743/A`` (``hrdata[0]``)
   * - status_flag
     - NOR2
     - index bits 3, 1, 0 are 0, 1, 0 and BUS_ERROR is set
     - status_read_n
   * - status_read_n
     - NAND2
     - not (a read of STATUS with BUS_ERROR set)
     - status_mux
   * - status_mux
     - AO22
     - ``_08301_`` and status_read_n
     - ``_12121_/B`` in place of ``_08301_``
   * - clear_n
     - NAND2
     - not (``_0943_`` and ``hwdata[6]``)
     - clear
   * - clear
     - INV
     - a write of 1 to STATUS bit 6
     - flag_hold
   * - flag_hold
     - NOR2
     - BUS_ERROR set and no clear
     - flag_next
   * - ready_low
     - INV
     - ``hreadyout`` low
     - flag_next
   * - flag_next
     - AO22
     - ``hresetn`` and (ready_low or flag_hold)
     - the flop's D
   * - bus_error
     - SDFH
     - the flag; QN is ``@bus_error_n``
     - status_flag, flag_hold, the next flop of the chain

The 1.2 ERROR logic reads ``_016_`` in the AND that starts the response and ``_017_`` in the AND
that loads ``access_valid``, so moving those two pins makes an erroring write leave no data phase,
as the patched RTL does. ``_12121_`` computes ``hrdata[6]`` as not ((A1 or A2) and B), so taking B
low forces the bit high for a STATUS read with the flag set and leaves every other read as it
was. The ID's other bits and every other read stay on the 1.2 multiplexer. The flop has no reset
pin, so ``hresetn`` enters through flag_next, like the synchronous resets of the slave's other
registers.

Binding to spares
~~~~~~~~~~~~~~~~~

``flow/eco/bind.tcl`` reads the gate table (``eco/spare_gates.list``) and binds each gate to a
free spare by query, never by name. The flop is bound first, to the free spare flop with the
least summed Manhattan distance to the cells it serves: the ``hreadyout`` flop and the drivers of
``_08266_``, ``u_core_cdc._0943_`` and ``net989``. Then each gate in the table's order takes the
free spare of its master with the least summed distance to the pins it connects that already
have a place: 1.2 cells, gates already bound, and the loads it takes over. A used AO22's idle
inputs stay on its group's tie-low net, and its TIEHI drives the inputs that must be high. Each
used input is taken off its tie-low net, and each moved load off its 1.2 net. On the 1.2 layout
the query takes the flop ``spare_67_flop`` (27.4, 41.2 um) and gates from groups 1, 2, 7, 66 and
67, all within 30 um of the slave. Each group holds one NAND2, NOR2, INV, BUFx2, AO22, XOR2,
SDFH, TIELO and TIEHI, so the five NAND2 and five NOR2 gates spread the patch over five groups.
Their five BUFx2 and five XOR2 stay free, and the BUFx2 cells are the reserve for a hold fix. The
record lists the binding.

Clock, reset and scan of the flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock: the flop's CLK leaves its tie for the ungated ``hclk`` leaf net whose buffer is nearest
  and whose wiring stays off the held layers (``clknet_leaf_9_hclk``, 7.1 um away). No clock cell is
  added, moved or resized, so sign-off's clock-tree comparison needs an exception for this one
  sink and no other.
- Reset: synchronous, ``hresetn`` through flag_next, as above. The core reset does not reach it.
- Scan: the flop joins the ``hclk`` chain by metal at the hop that it lengthens least, among hops
  whose nets stay off the held layers: between ``u_core_cdc.status_copy[79]`` and
  ``u_ahb_regs.access_index[1]``, a detour of 1.1 um. Its SI takes the first flop's QN net, its
  QN drives the second flop's SI, and its SE takes the first flop's scan-enable net. The chain
  grows from 350 to 351 flops and its inversion count by one. The chain list is written again by
  the bind stage, and the shift simulation runs through every chain. The flag is then as testable
  as every other register, at the cost of two rerouted nets. Test patterns must be generated
  again for the ``hclk`` chain.

Timing at 300 MHz
~~~~~~~~~~~~~~~~~

The 1.2 layout's slack on the affected paths, in the flow's extracted view (run ``sta_1_2``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - setup SS (ps)
     - hold FF (ps)
   * - AHB inputs to ``hreadyout``, ``hresp``, ``access_valid``
     - +1,161
     - +11.8
   * - read multiplexer to ``hrdata[0]``
     - +939
     - +99
   * - read multiplexer to ``hrdata[6]``
     - +960
     - +65

- The address decode puts at most six gates (lower_zero, lower_any, read_only, write_ok,
  access_bad, then access_good) and about 80 um of wire between the AHB input buffers and the
  flops. At SS that is under 500 ps against 1,161 ps of slack. It only adds delay to those paths,
  so their hold improves.
- ``hrdata[0]`` gains one AO22 and its wire ahead of the output buffer. ``hrdata[6]`` gains
  nothing on its 1.2 path, since status_mux sits on the B input, whose path from the copy
  registers runs through the AO22 instead of straight in: under 150 ps against at least 939 ps.
- The clear path starts at AHB inputs (``hready`` inside ``_0943_``, ``hwdata[6]``) and so does
  the reset term (``hresetn``), so they have 3,333 less 1,670 and 100 ps, 1,563 ps, through at
  most four gates. The set term and the hold loop are register to register in one cycle.
- The new read selects reach ``hrdata[0]`` through read_any, low_read and read_bit0, and
  ``hrdata[6]`` through read_any or status_flag, then low_read, status_read_n, status_mux and the
  1.2 OAI21: four or five gates against the 1,563 ps that the output delay leaves.
- New loads on 1.2 nets: one pin each on the address and ``hwrite`` buffer nets and on
  ``_00779_``, ``_08237_``, ``_08239_``, ``_08245_``, ``_08266_``, ``_0943_``, ``net715``,
  ``net775`` and ``net989``, a few femtofarads each. ``net775`` also drives the ``hreadyout``
  port, whose path has 1,375 ps of setup slack and 57 ps of hold. The clock leaf and the
  scan-enable net gain one sink each.
- Hold on the flop: D comes from the ``hresetn`` input through one AO22, with no input delay at
  the fast corner, and from the ``hreadyout`` flop; SI comes from the gated ``status_copy`` flop.
  The flop's leaf is not the 1.2 input registers', so their +11.8 ps does not carry over, and
  its QN feeds ``access_index[1]``'s SI on a gated branch. The clock leaf also gains a sink and is
  routed again, which moves the capture clock of every flop on it.
- Hold is therefore timed at both corners on every path through a used spare, and into the
  flop's D and SI, twice: by the bind stage on the placement's wire estimates, before any routing,
  and by the final stage on the extracted wires (reports ``eco_bind.spare_paths`` and
  ``eco_final.spare_paths``). A negative slack stops either stage. The flow's constraints leave
  ``scan_en`` free, so shift paths are timed too. A miss would be mended with spare BUFx2 cells in
  the D or SI path, the only hold cells that a metal-only change has; each costs its output net
  and, in a group not yet used, that group's tie-low net, so the four nets of margin allow two.

Sign-off times every path again, in both modes and at every corner, on the ECO layout.

Routing
~~~~~~~

The nets whose pins change are routed again, and no other net is touched. The router otherwise
reroutes neighbours and clock trunks where a new wire needs room, which would change the held
masks, so the route stage works on a scratch copy of the design read from DEF: every other net
becomes a fixed special net with its 1.2 wires as obstacles, the changed nets are routed on M2 to
M4 with their pins on M1, and their wiring is copied into the bound database. Fill cells and the grid
stay as they are.

The changed nets are 20 new nets (18 gate outputs, ``@bus_error_n`` and one TIEHI net), 19 1.2
nets that gain or lose pins (``net688`` to ``net691``, ``net715``, ``net719``, ``net743``,
``net775``, ``net989``, ``u_ahb_regs._016_``, ``_017_``, ``_00779_``, ``_08237_``, ``_08239_``,
``_08245_``, ``_08266_``, ``_08301_``, ``u_core_cdc._0943_`` and the chain's QN net), the clock
leaf, the scan-enable net and the tie-low nets of the five groups: 46 nets. The goal is 50 at
most, which leaves room for a hold fix.

Targets of 1.3
~~~~~~~~~~~~~~

``signoff/sgu_eco.toml`` holds them, with the specification's limits:

- cells added, removed, moved and resized: 0
- nets rerouted: at most 50
- ``[frozen]`` from the 1.2 final DEF: base layers, ports, pins, pin order, outline and clock tree,
  with the clock-tree exception for the spare flop alone, and the layers M5 to M9 and V4 to V8
- power at most 98.4 mW and drop at most 1.8% per rail, as in 1.2
- every other 1.2 target and limit, met as in 1.2

The new logic switches at ``hclk`` only on ERROR responses and reads, so power moves by far less
than the rounding of the figure, and the grid does not change.

As built
~~~~~~~~

The first 1.3 layouts changed three points of this plan (``runs/eco_1_3.rst``):

- read_bit0 takes ``net743`` on both B inputs instead of its group's TIEHI. Sign-off counts a
  start cell only where it has a connected pin, so the TIEHI, open in 1.2, counted as an added
  cell.
- The changed nets route on M2 to M4, and M5 and V4 are held as well.
- The final stage copies the changed nets' wiring into the bound database, since a database read
  back from DEF wrote the abstract's pins in another order.

Sign-off's equivalence check does not pass: the kept 1.2 gates and a new synthesis of the patched
RTL resolve the read multiplexer's undefined reads (index 13 to 15, which no transfer reaches)
differently. The RTL check, which takes those reads as don't-care, passes.

Release 1.4 respin
------------------

Release 1.4 is the block owner's respin for the next tape-out, which takes new base layers. The
1.1 to 1.3 function moves into ``rtl/`` and ``tb/``, every read past an array's end goes, and
the block is laid out again. It drops into the die in place of 1.3: the function, the ID value
(0x5347_5503), the outline, ports, pin shapes, pin order and supply pins stay. The layout fixes
three things that 1.2 and 1.3 left: the port skew of 53.7 ps in a 55.6 ps window, the spare pool
that 1.3 used up beside the register slave, and the equivalence miss of 1.3. Releases 1.0 to 1.3
stay buildable from their commits (``flow/releases.mk``).

RTL change
~~~~~~~~~~

Synthesis of the 1.3 RTL warns of six reads that can pass an array's end. Where they do, the
value is left to the tool, and two syntheses of one RTL can differ there, which is what failed
1.3's equivalence check. The reads now stay in range by construction:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - place
     - read
     - value outside the entries
   * - ``sgu_ahb_regs``, read data
     - counter word ``access_index - 4`` of nine
     - words 9 to 15 of a 16-word vector read 0
   * - ``sgu_fifo``, head
     - entry at the read pointer, 12 or 10 entries
     - a table of 16 rows; a row past the last entry repeats the row with its lower index bits
       cleared (12 to 15 read 8 to 11)
   * - ``sgu_psum_xbar``, lane move
     - room of the head's bank, 3 bits for 5 banks
     - banks 5 to 7 read bank 4's room
   * - ``sgu_psum_xbar``, pair pick
     - valid of a lane number that wraps once, 3 bits for 6 lanes
     - lanes 6 and 7 read lanes 4 and 5
   * - ``sgu_evict``, collector
     - valid of a bank number that wraps once, 3 bits for 5 banks
     - banks 5 to 7 read bank 4

No pointer, bank or lane number reaches those rows in operation, so the function at the ports is
1.3's. The folded rows repeat rows that the multiplexer already has, so they add no multiplexer
inputs. Queue depths, latencies and the rate do not change. Synthesis gives 56,478 cells against
56,322 for the patched 1.3 RTL. The difference is spread over units that the change does not
touch (control, dispatch, feature crossbar), as timing-driven synthesis varies with any change of
its netlist. The proofs are:

- ``make equiv-1.3``: the 1.4 design against the 1.3 patched RTL in eqcheck, with the 1.3 side's
  undefined values free, in full.
- Sign-off's equivalence and RTL checks on the 1.4 netlist.
- A project check that fails the build on a synthesis warning of a read past an end.
- The locked bench, its coverage and mutants, unchanged, on the new RTL.
- A formal check (``make check-ranges``) that no pointer, bank or lane number passes its last
  entry from reset on, since the bench cannot reach those rows.
- Unit benches of the read tables (``make unit``), which drive the crossbar with bank numbers
  past its last bank.
- The synthesis warning check and ``make equiv-1.3`` at six and seven banks as well as five.

Port registers' clock
~~~~~~~~~~~~~~~~~~~~~

Sign-off reads a register's clock as the midpoint of its early and late arrival and judges it
against the mean of those midpoints. The clock-tree stage of 1.2 compared the late arrival of each
port leaf's registers with that mean. At SS the early and late arrivals of a skid register lie
about 33 ps apart, so the late arrival reads 16 ps after the midpoint. The stage set one register
of each leaf 4 to 37 ps ahead by its late arrival, and the skid registers landed 26 to 54 ps ahead
by their midpoints. The wires are not the cause. On the 1.2
tree, ``u_stream_in.u_fill.head_data[102]`` reads 37.1 ps ahead of the mean on placement
estimates, 40.7 ps on global routes and 37.6 ps on the extracted wires, all on late arrivals.

The clock-tree stage now compares midpoints. Its feed choice moves a leaf by one tree level, which
is about 50 ps here, so the routing stage sets each leaf after global routing, ahead of every
repair (``flow/port_clock.tcl``):

- Each port leaf takes the size from BUFx2 to BUFx12 that brings its earliest register nearest
  to 34 ps ahead of the mean at SS without passing it.
- A leaf that is still further ahead with BUFx2 gets a BUFx2 in front of it, and is sized again.

A trial on the 1.2 tree and global routes took the skid registers from 21.7 to 57.8 ps ahead to
21.0 to 34.6 ps ahead, with two delay buffers. The spread under one leaf
is 1 to 8 ps, from its clock gates' loads. The other port registers lie from 14.4 ps ahead to
20.9 ps behind the mean in 1.2 (``u_stream_in.u_edge.head_valid``, a flop on its own leaf). With
about 3 ps between global routes and extraction, the port skew should land near 38 ps at SS,
against a goal of 40 ps. At FF every arrival scales down with the tree's delay, so the skew there
is smaller (1.2: 33.1 ps at FF for 53.7 ps at SS).

Clock skew is reported twice, once over every register and once with the skid registers left
out, so the part that the lead takes is seen. No goal is set on it.

Hold and setup cost of the lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead moves hold buffers between two places. Registers behind the skid buffers (the merge and
dispatch registers that take the skid heads) see their launch earlier by the lead, and the skid
registers' own D inputs see their capture earlier. In 1.1 the skid registers were about 11 ps
behind the mean and took 1,154 buffers behind and 1,841 at their D inputs. In 1.2 they were 26 to
54 ps ahead (36.7 ps on average, 87 registers at 45 ps or more) and took 1,651 behind and 764 at
their D inputs. A straight line through these two points says that each picosecond of lead taken
away costs about 11 buffers, which would put 1.4 over 3,000. The line mixes the launch-side
padding and the ungated flops, which the lead does not move, so we measured instead. On the 1.2
clock tree and global routes, the routing stage's hold repair at 3 ps took:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - port leaves
     - hold buffers
     - of them at skid D pins
     - worst setup from the skid heads
   * - as built in 1.2 (21.7 to 57.8 ps ahead)
     - 2,135
     - 589
     - +54.0 ps
   * - sized to at most 34 ps (21.0 to 34.6 ps ahead, two delay buffers)
     - 2,103
     - 694
     - +158.6 ps

The buffers at the skid D pins rise by about 100 and the rest fall by about as many, so we expect
the total to stay near 1.2's 2,908, under the goal of 3,000, once the final stage has repaired on
its own extraction. The paths out of the skid registers launch later and keep their setup, since
their worst slack did not come from the lead. Scan hops are reordered along the new tree as in
1.2, and the trial gave 143 buffers at SI pins at this stage (goal 300 in all).

Spare cells
~~~~~~~~~~~

The grid and the release rule of 1.2 stay: every cell within 30 um of a complete group. 1.3 used
5 NAND2, 5 NOR2, 4 INV, 4 AO22 and a flop from five groups, so the same change twice needs ten
complete groups, each within 30 um of the pins that it serves. The register slave and the crossing
(``u_ahb_regs`` and ``u_core_cdc``) lie within 1.3 to 39.7 um of the west edge and 22 to 55 um up
in 1.2. Near the edge a cell reaches only half a diamond of 30 um, which held one complete group
for ``u_ahb_regs._053_`` in 1.2. Inside a box from 0 to 40 um across and 16 to 62 um up, a grid of
6.3 um therefore takes the place of the 22 um grids. A cell at the edge then reaches about
13 groups. ``scripts/spare_check.tcl`` counts, for every cell of the two units, the complete groups
within 30 um, and fails under ten. A trial on the 1.2 placement gave 124 groups (1,116 cells,
1.77% of the standard cells), every cell within 24.4 um of a group, and at least 13 groups within
reach of each cell of the two units. The share is taken over the placed standard cells without
fill and taps, so it rises from 1.2% to about 1.8%, and the check's bound rises from 1.5% to 2.0%
for the finer grid. Spares are LVT, so the SLVT share does not move, and 324 more of them add
about 0.01 mW of leakage at TT.

Abstract and the frozen check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen check starts from the 1.3 final DEF, which ``make release-1.3-views`` rebuilds from
commit 150a621 and compares with the released DEF. It keeps ports, pins, pin order and outline,
with no exception. ``make port-diff`` compares the LEF and the routed pin order with 1.3's byte
for byte and the timing models arc by arc at SS and FF. The abstract covers each layer with one
obstruction and carries no antenna figures, so new cells under it leave it unchanged, as 1.2's was
1.1's. ``integration.rst`` explains each arc change of more than 5 ps. Every setup arc must stay
inside its port budget (445, 610 and 500 ps on the streams, 1,670 ps on AHB), and a hold arc
that worsens by more than 5 ps is named with its cause.

Targets of 1.4
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - figure
     - goal
     - checked by
   * - setup slack, func at SS
     - at least +55 ps (1.2: +65.4)
     - sign-off goal ``setup_slack_func_SS_ns``
   * - port skew
     - at most 40 ps of the 55.6 ps window
     - sign-off goal ``port_skew_ns``
   * - hold buffers, all and on scan hops
     - at most 3,000 and 300
     - cell cost check
   * - power at TT on the workload
     - at most 98.4 mW
     - sign-off goal ``power_mw``
   * - static drop on each rail
     - at most 1.8%
     - sign-off goal ``ir_drop_pct`` and the drop check
   * - spares
     - every cell within 30 um of a complete group, ten within reach of every cell of the slave
       and the crossing
     - ``scripts/spare_check.tcl``
   * - utilization
     - 49% to 51% on the same die
     - sign-off goal ``utilisation_pct`` and the floorplan check
   * - abstract
     - ports, pins, pin order and outline as 1.3; LEF and routed pin order byte for byte
     - sign-off's frozen check, ``make port-diff``
   * - equivalence
     - 1.4 equal to the 1.3 patched RTL in full; sign-off's equivalence passes
     - ``make equiv-1.3``, sign-off
   * - cell audit and SLVT
     - 0 withdrawn masters, SLVT at most 32% of the cells
     - cell audit, SLVT share check
   * - function
     - the locked 1.3 bench (BUS_ERROR, read-only writes, IDLE and BUSY) with its coverage and
       mutants
     - sign-off ``bench``, ``coverage``, ``mutants``
   * - every other 1.2 and 1.3 target and limit
     - met as in 1.2 and 1.3
     - sign-off and the project's checks

As built
~~~~~~~~

The first 1.4 layout (run ``impl14_a``, ``runs/respin_1_4.rst``) followed the plan and met every
goal, so no second layout was made. Points where it differs from the plan's figures:

- The clock-tree stage left the port leaves 18.6 to 56.4 ps ahead by midpoints on placement
  estimates, and the routing stage sized them to 19.7 to 34.2 ps on global routes with four
  delay buffers. Sign-off reads the port skew as 35.3 ps at SS and 22.9 ps at FF.
- Hold took 2,706 buffers, 988 of them at the skid D pins and 137 on scan hops; the SRAM inputs
  took 286, 77 more than in 1.2.
- The static drop on VDD rose to 1.77% (1.2: 1.63%), close to the goal of 1.8%, at a macro clock
  buffer beside the register files in the north-east corner.
- The cell cost check did not know the delay buffers' names at first, and now counts them with
  the clock tree.

Six-bank derivative
-------------------

Release 1.5 adds a derivative of the 1.4 function for a second die that wants its rate: the same
RTL at six feature and six partial-sum banks, twelve SRAMs, on an outline of its own. Release 1.4
stays the product at five and five, built and signed off as before. Integration sees a second
block with the same ports and pin order on a longer south edge, and the ID value 0x5347_6603
(``sgu_ahb_regs`` already forms the two bank digits from the parameters).

Selecting the top
~~~~~~~~~~~~~~~~~

The locked bench instantiates ``sgu`` with its defaults and reads the bank counts from the ID
register, and sign-off reads the design through a design file. The top's parameter defaults
therefore come from two defines, ``SGU_FEATURE_BANKS`` and ``SGU_PSUM_BANKS``, which default to 5
in ``rtl/sgu.sv``. ``design_f6p6.json`` sets both to 6, and ``signoff/sgu_f6p6.toml`` names it.
Synthesis sets the parameters as before (``FEATURE_BANKS=6 PSUM_BANKS=6`` on make's command line),
and ``flow/settings_f6p6.mk`` holds the derivative's floorplan, spares and bounds. The
derivative's limits are the specification's ``signoff/sgu_f6p6.limits.toml``, which is the
product's without its die area.

Two settings thus name the bank counts: the design file's defines for simulation and sign-off,
and make's variables for synthesis and layout. ``make check-config`` compares the two for each
configuration, with the run folder that the sign-off configuration reads, and fails on a design
file whose feature count disagrees (``tests/cases/design_banks_mismatch.json``). Sign-off's own
equivalence and gate-level runs read the netlist against the RTL through the design file as well.

With the change in place the 5/5 synthesized netlist hashes to
``795445e2cc6039ea...`` as before, and the product's floorplan database came out byte for byte
the same, so no later stage ran again. ``make check-release-1.4-def`` compares the product's final
DEF with release 1.4's,
``eff968f94957e864ebe0250f169400b9a620449e3caa76ea30e3168fc9dbdfb0``. ``make signoff`` runs
``signoff-sgu`` and then ``signoff-f6p6``; each can run alone, so a miss in the derivative does not
hide the product's result.

The locked bench passes all its runs on the 6/6 RTL through ``design_f6p6.json``
(``signoff run signoff/sgu_f6p6.toml --only bench``: 16 of 16 items, 3.89 edges per cycle), and
the latency unit test gives 17 cycles in every bank at 6/6.

Size and outline
~~~~~~~~~~~~~~~~

.. list-table:: Synthesis at SS (``make synth``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 5/5 (1.4)
     - 6/6
   * - cells
     - 56,478
     - 61,538
   * - flops
     - 19,557
     - 21,478
   * - standard-cell area
     - 12,606 um2
     - 14,121 um2
   * - macros
     - 5 x 351.1 + 5 x 234.1 = 2,926 um2
     - 6 x 351.1 + 6 x 234.1 = 3,511 um2

In 1.4 the routed standard cells, taps and fill aside, came to 12,276 um2, 0.974 times the
synthesized area: scan flops, the tree and 2,706 hold buffers added area, and repair sized
cells down. At the same ratio the 6/6 layout needs 13,751 um2 of standard cells and 17,262 um2
with its macros, and a core of 34,524 um2 at 50%. The core is 4,880 sites by 484 rows, 263.52 x
130.68 um (34,437 um2, 50.1% by this estimate), in a die of 265.68 x 132.84 um (35,293 um2, 2.000:1)
with the product's 1.08 um margin. 484 rows put the core's top edge on the M4 track grid, as in
the product. The goal on ``die_area_um2`` is the range of 2:1 dies that hold 17,262 um2 at 49% to
51%, 34,700 to 36,100 um2. The estimate carries the hold buffers at the 1.4 rate; if the routed
utilization leaves 49% to 51%, the core is resized from the routed area and laid out again.

The cell count is 61,538, 23% over the planned 50,000, for the planned twelve SRAMs.

Rate
~~~~

The reference model (``model/sgu_ref.py rate``, lane depth 12, pair depth 2) runs a uniform
random graph of 8,192 vertices and 131,072 edges, the shape of the bench workload from the model's
own draw. It gives 3.850 edges per cycle at 6/6 against 3.727 at 5/5 (``make refmodel``).
The goal on ``bench_edges_per_cycle`` is that figure less 2%, 3.773, which is above the
specification's 3.5. The locked bench measures 3.89 on the 6/6 RTL.

Floorplan
~~~~~~~~~

The row of macros along the north edge and the unit placement stay as in the product
(``Floorplan``). Measured on the 6/6 floorplan (``make floorplan FEATURE_BANKS=6 PSUM_BANKS=6``):

- The product's die is 250.56 x 126.36 um (1.983:1, core 248.4 x 124.2 um); the derivative's is
  15.12 um wider and 6.48 um taller.
- The six feature RAMs span x = 1.08 to 113.23 um in three mirrored pairs; the six register files
  span 138.46 to 250.60 um. Each group is 112.2 um long (product: 93.8 um), and the middle band is
  25.2 um wide.
- The register-file group ends 14 um short of the core's east edge (``MACRO_EAST_INSET``). Flush
  with the edge, the last register file would span 256.24 to 264.60 um, 17.6 to 25.9 um east of
  the last VDD bump column (238.68 um). Inset, it spans 242.24 to 250.60 um, 3.6 to 11.9 um east of
  that column, with the last VSS column (249.48 um) over it; the product's last register file spans
  241.11 to 249.47 um against the same VDD column. Standard cells fill the strip east of it, up to
  26 um east of the VDD column.
- The 904 south pins keep their order (fill, edge, active, partial sum), spread from x = 2.08 to
  263.60 um at 0.2896 um (product: 2.08 to 247.40 um at 0.2733 um) and snapped to the M5 tracks.
  AHB, clocks, resets and scan stay on the west edge at the product's heights; the die is 6.5 um
  taller, so the scan ports move up with the core's top edge.

Reach, by Manhattan distance on the two floorplans from a pin group's centre to the middle of the
far macro's pin edge (pins: fill 0 to 129, partial sum 710 to 903 in pin order):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - path
     - 5/5
     - 6/6
     - registers on the way, all the product's
   * - fill pins to the east-most feature RAM
     - 180 um
     - 195 um
     - fill skid, feature crossbar's write register
   * - west-most register file to the partial-sum pins
     - 178 um
     - 207 um
     - bank pipeline, eviction queue, collector, output skid
   * - dispatch (above the edge pins) to feature RAM 0
     - about 165 um
     - about 170 um
     - middle-band request register
   * - lanes to the east-most register file
     - about 150 um
     - about 160 um
     - middle-band product register

The two longest reaches grow by 15 and 29 um; the last two rows depend on where the placer puts
dispatch and the lanes. Each reach crosses at least two registers, so no single stage carries the
whole growth, and no register is added. 1.4 met setup at SS by +81.2 ps with its worst paths
inside the adders and lanes, whose logic does not change; the goal at 6/6 is +40 ps, and the
placed and routed paths from the fill skid and into the eviction queues are read at the first
layout.

At six banks the partial-sum loop is the product's: each bank compares its stage-10 index with
its own updates in flight, in one cycle, and the bank number only selects which bank. The bank
hash is now dst mod 6 and the index (dst >> 1) mod 64, both in dispatch's stage 2, which has its
own register. The edge-to-write latency stays 17 cycles within the 18 allowed, measured at 6/6 by
the latency unit test.

Power and drop
~~~~~~~~~~~~~~

The grid is the product's (``flow/pdn.tcl``): followpins on M1 and M2, M5 to M7 straps, M8 and M9
straps as the supply pins, and the register files' 0.216 um M5 straps. The derivative's supply
pins are its own, so nothing of the product's abstract binds them.

Bumps are assumed at the product's pitch, 43.2 by 42.12 um a rail, on the first M9 strap of every
other pair: six columns a rail, VDD from 22.68 um and VSS from 33.48 um, in three rows at 24.30,
66.42 and 108.54 um, centred on the die's height. The array lies 3.2 um east of the die's centre,
the nearest that the M9 straps allow.

1.4 read its worst VDD drop, 1.770%, at a macro clock buffer beside the register files in the
north-east corner, 11.9 um east of the last VDD column. The grid study of 1.2 (this plan, Release
1.2 re-implementation, Grid) put over half of the drop at the worst register file on M9 and about
three quarters on M8 and M9. With the inset the derivative's last register file lies at the same
distance from the last VDD column, and one more VSS column lies over it, but the north edge is
24.3 um from the top bump row against 21.06 um in 1.4.

The main change is the current per bump. Both dies hold six columns by three rows a rail, and
power rises by about 18% (below), so each bump carries about 18% more current while the mean
current density rises about 7%. Scaling 1.4's 1.770% by the density gives 1.89%; scaling the
M8 and M9 three quarters by the bump current gives 2.01%. The derivative's drop is therefore
expected between 1.8% and 2.0%, at or over the goal of 1.8% and near the limit of 2.0%. A third
M9 strap a rail in every 21.6 um, which the 1.2 study found worth about 0.1 point, was tried on
the derivative's floorplan (probe ``probe15_m9``): of the strap offsets tried 3 to 3.8 um apart,
the grid generator kept at most two series a rail (10.8, 13.8 and 16.8 um gave two; 10.8 with
14.4 or with 18.0 gave one), with no message. The cause was not traced, so the derivative keeps
the product's M9 pattern. The first layout's
sign-off gives the figure and the worst place. If it is over 1.8%, the attempts in order are
denser M6 and M7 straps in the register files' macro grids (the 1.2 study put about 2 mV at each
register file), a placement blockage over the standard-cell strip in the north-east corner if
that is where the worst point lies, and the inset set from the measured worst point.

Power on the workload at TT, by group, scaled from 1.4's sign-off (``make power-groups``,
estimates on the SRAMs' typical-only views). As in the product (Power and drop of 1.1), the
sign-off figure ``power_mw`` counts each SRAM twice: its Liberty power in the instance table, and
the specification's 3 or 4 mW on top. The SRAMs' Liberty power is scaled by their number, since
most of it is clock and idle power; scaled by the rate instead (3.850 / 3.727) it would be about
39 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - group
     - 1.4 (mW)
     - scaled by
     - 6/6 (mW)
   * - SRAMs, Liberty
     - 37.73
     - 12 / 10
     - 45.3
   * - clock network
     - 8.81
     - flops, 1.10
     - 9.7
   * - registers
     - 11.21
     - flops, 1.10
     - 12.3
   * - combinational logic, repair and hold buffers
     - 5.35
     - area 1.12, rate 1.033
     - 6.2
   * - macros, specification's figure
     - 35.0
     - 6 x 3.0 + 6 x 4.0
     - 42.0
   * - total
     - 98.11 (rows 98.10)
     -
     - 115.5

The goal on ``power_mw`` is the estimate rounded up to 116.0 mW. Without the specification's
per-SRAM figure, the integration's own budget, the estimate is 73.5 mW.

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock tree is the product's: SRAM clock pins on the register tree after it is built, a
  BUFx12 tree with its wires on M5, and the skid registers on their own leaves, sized on global
  routes with the lead of 34 ps (``PORT_CLOCK_LEAD``) as in 1.4. 1.4 landed the port skew at
  35.3 ps at SS with this setting, so we keep it and read the routed skew.
- Scan: 16 core chains and one bus chain, each in one domain. 21,478 flops give about 1,310 a
  core chain, under 1,500.
- Hold buffers: 1.4 took 2,706 for 19,557 flops and ten SRAMs, 286 of them at SRAM inputs.
  Scaling the SRAM-input buffers by the macros (12 / 10) and the rest by the flops (1.098) gives
  2,420 x 1.098 + 286 x 1.2 = 3,000, under the goal of 3,300, with at most 300 on scan hops.
- The port skew goal keeps 40 ps; 1.4 read 35.3 ps at SS with the 34 ps lead. If the derivative
  reads more, the lead is set again from the routed skid-register arrivals.
- SLVT: 1.4 used 3.61% of the cells, against a cap of 32%; the derivative is read at its first
  layout.
- Spares: the product's 22 um grid with the dense regions stretched over the derivative's west
  strip (the full height) and the partial-sum side (x = 150 to 262 um, y below 80 um), and the
  6.3 um grid over the slave and crossing, whose pins stay at the product's heights. Every cell
  must lie within 30 um of a complete group, and every cell of the slave and crossing within
  30 um of ten.

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - figure
     - goal
     - checked by
   * - die
     - 2:1, 34,700 to 36,100 um2
     - sign-off goal ``die_area_um2``, utilization check
   * - utilization
     - 49% to 51%
     - sign-off goal ``utilisation_pct``, utilization and floorplan checks
   * - setup slack, func at SS
     - at least +40 ps
     - sign-off goal ``setup_slack_func_SS_ns``
   * - port skew
     - at most 40 ps
     - sign-off goal ``port_skew_ns``
   * - hold buffers, all and on scan hops
     - at most 3,300 and 300
     - cell cost check (``HOLD_BUFFERS_MAX``)
   * - power at TT on the workload
     - at most 116.0 mW (estimate)
     - sign-off goal ``power_mw``
   * - static drop on each rail
     - at most 1.8%
     - sign-off goal ``ir_drop_pct`` and the drop check
   * - sustained rate
     - at least 3.773 edges per cycle
     - sign-off goal ``bench_edges_per_cycle``
   * - spares
     - every cell within 30 um of a complete group
     - ``scripts/spare_check.tcl``
   * - every mission target and locked limit
     - as for 1.4
     - sign-off (``signoff/sgu_f6p6.toml``) and the project's checks

The 1.4 layout must still rebuild byte for byte, and ``make signoff`` signs off both blocks.

As built
~~~~~~~~

The second layout of the derivative (run ``impl15_b``, ``runs/derivative_1_5.rst``) met every goal,
so no further attempt was made. Points where it differs from the plan:

- The first layout (``impl15_a``) ended the bus-domain scan chain on the first stage of the
  synchronizer that carries the core reset into ``hclk``: at six banks two buffers stand between
  the reset mux and that flop, and the stitcher's four-level search for synchronizer inputs ran out.
  Buffers and inverters now count no level; the product's databases did not change.
- Utilization is 49.54% against the planned 50.1%: the routed standard cells with taps took
  13,548 um2 (``make check-utilization``), 0.959 times the synthesized area against 0.974 in 1.4.
- The worst drop is 1.68% on VDD and 1.41% on VSS, under the plan's scaled range of 1.89% to
  2.01%, so none of the planned attempts was needed.
- Hold took 3,261 buffers against the plan's 3,000, with 1,229 at the skid registers' D pins
  (1.4: 988) and 279 at SRAM inputs (planned 343), within the goal of 3,300.
- Power on the workload is 114.5 mW against the estimate of 115.5 mW.
- Setup at SS is +90.3 ps and the port skew 36.4 ps. The plan's long reaches keep 153 to 294 ps
  of slack at SS, up to 51 ps less than in 1.4.

1.0 GHz grade
-------------

Release 2.0 is the product's 1.0 GHz speed grade, for the die bin whose data fabric runs from an
8.0 Gb/s HBM3 pin rate: ``clk_core`` at 1.000 ns. The function is 1.4's (five feature and five
partial-sum banks, the same registers, ID 0x5347_5503), on 1.4's die and signal pins, so that the
die's 64-tile floorplan holds. One layout serves both grades: it is laid out and signed off at
1.0 GHz (``signoff/sgu_1ghz.toml``, level ``sgu_1ghz``) and, unchanged, at 900 MHz
(``signoff/sgu.toml``). The limits are the specification's ``sgu_1ghz.limits.toml``: the 1.4 limits
with the period at 1.0 ns, the port budgets kept in picoseconds and each SRAM's power scaled to
1.0 GHz (3.34 and 4.45 mW). The six-bank derivative is rebuilt from the same RTL at 900 MHz on its
1.5 outline.

The 1.0 GHz constraints are ``constraints/sgu_1ghz_func.sdc``, which sets the period and reads the
functional constraints that both grades share (``sgu_func_body.sdc``); ``sgu_func.sdc`` does the
same at 1.111 ns. The product's flow reads the 1.0 GHz file, the derivative's the 900 MHz one.

Census of 1.4 at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

``make census-1.4`` times release 1.4's databases, rebuilt from f9f614d, under the 1.0 GHz
constraints at SS with the derates and uncertainty in, and puts every failing end into a class by
its end and start registers (``scripts/timing_census.tcl``, ``scripts/census_table.py``; the tables
are ``runs/census_1_4.rst``). The routed database, on its own extraction, misses at 69 ends, worst
-46.8 ps, total -806.5 ps. The placed database, with ideal clocks and the placement repair that
1.4 stopped at its own clock's margin, misses at 354 ends, worst -71.2 ps.

.. list-table:: Release 1.4 routed, at 1.0 GHz (run ``census20_routed``)
   :header-rows: 1
   :widths: 40 10 12 12 26

   * - class
     - ends
     - worst (ps)
     - total (ps)
     - logic, buffers, wire, skew (ps)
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

No routed end in the in-flight check and forward select, the register-file read into the adder,
the eviction collector's input, the feature crossbar, the feature RAMs' address and data, or the
partial-sum outputs misses. The placed database adds three classes, all within -72 ps: the
counters and control (24 ends), the partial-sum crossbar and its arbitration (2 ends, -28.1 ps)
and the eviction collector's input (2 ends, -13.1 ps).

Every port path meets 1.0 GHz on the 1.4 layout, but the fill input into its skid buffer's clock
gates has only +5.8 ps, under the goal below.

Fixes by class
~~~~~~~~~~~~~~

Three quarters of the routed misses lie in the adder, whose three stages each hold 780 to 860 ps of
logic. The adder's loop sets the repeat stall, which the specification shows at the ports
(``REPEAT_STALLS``, three cycles a repeat), so the adder keeps its three stages and its registers,
and each stage's logic is rebuilt. Synthesis of the 1.4 adder alone shows where the time goes: the
leading-zero count, written as a priority loop, maps to a chain of one gate per bit, and the
alignment's sticky bit waits for the 50-bit shifter and a 24-input OR behind it.

.. list-table::
   :header-rows: 1
   :widths: 22 36 30 12

   * - class
     - cause
     - fix
     - expected gain
   * - adder stage 1
     - the shift amount waits for a compare with 26, and sticky for the shifter and the OR of the
       bits shifted out
     - the amount saturates at 31 by an OR of the difference's top bits; sticky compares the
       mantissa's trailing zeros with the amount, beside the shifter
     - about 150 ps
   * - adder stage 2
     - the leading-zero count is a priority chain after the 28-bit add
     - a tree of pairs, five levels deep (also used for the trailing zeros)
     - about 200 ps
   * - adder stage 3
     - the exponent's range checks wait for the rounding increment's carry
     - the carry is round-up AND an all-ones mantissa; both exponent candidates and their checks
       are ready early and the carry selects
     - about 100 ps
   * - arbitration into the banks
     - the crossbar's pick decides ``update_valid`` late, and ready then adds it into a seven-term
       count and a compare
     - ready is worked out for both values of the valid, which selects last
     - about 150 ps
   * - lane multiplier, eviction collector in and out, partial-sum crossbar, stream inputs,
       dispatch, counters
     - 1.4 repaired these only to its own clock (+25 ps at 1.111 ns)
     - the flow's repair at 1.0 GHz (sizing, SLVT within its cap); no RTL change
     - the misses, -12 to -20 ps
   * - fill input to its skid buffer's clock gates
     - as above
     - the flow's repair and placement at 1.0 GHz
     - to +20 ps or more

Each rebuilt unit keeps its registers, so the proofs against release 1.3's RTL (``make
equiv-1.3``) still cover the whole design, the adder and the bank included. That proof holds:
9 jobs, 0 open points (run ``equiv20_a``). Release 1.3's adder and bank are 1.4's.

A four-stage adder, with the bank's pipeline one cycle longer (18 cycles to the write, the
in-flight window 11 to 16), was tried first. It cleared the adder with room to spare, but it holds
a repeat four cycles: the locked bench's case of one repeat a key reads 32 stalls where the
specification gives 24 (run ``bench20_four_stages``). It was dropped.

The fixes were judged at placement and then routed, from uncommitted files on 088b03c, with
scan flops, clock gates, OCV and uncertainty in. ``probe20`` read +37.8 ps placed with ideal
clocks, +49.2 ps at global route and +55.4 ps on the routed extraction, with no failing end.
``probe20g``, with the flow's hold, port-clock and grid changes below, read +53.3 ps at global route
and +66.0 ps routed. Its worst end by class, against the 1.4 census (the gain is the RTL change and
the repair at 1.0 GHz together):

.. list-table:: Worst end by class at 1.0 GHz, routed, on the flow's extraction
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - 1.4 (ps)
     - ``probe20g`` (ps)
     - logic (ps)
   * - adder stage 1
     - -32.9
     - +79.1
     - 835 to 630
   * - adder stage 2
     - -41.6
     - +70.5
     - 858 to 730
   * - adder stage 3
     - -19.4
     - +100.6
     - 784 to 666
   * - arbitration into the banks
     - -46.8
     - +106.5
     - 747 to 559
   * - lane multiplier
     - -19.8
     - +73.5
     - 821 to 721
   * - eviction collector out
     - -16.0
     - over +120
     -
   * - stream inputs (fill into its skid's clock gates)
     - +5.8
     - +85.6
     -
   * - dispatch
     - -18.4
     - +66.0
     - 810 to 738

The estimates above were larger than the measured gains in the adder (about 110 ps a stage
against 100 to 200), since the repair at 1.0 GHz also sized the 1.4 logic that the RTL change
replaced.

The partial-sum loop
~~~~~~~~~~~~~~~~~~~~

The loop keeps its depth and its rules (Partial-sum banks, above): updates in the bank's stages 11
to 15 are in flight, the adder takes 12 to 14 and the register file is written in 15. An update to
a distinct key enters a bank every cycle, the in-flight check and the select of the forwarded sum
take stage 10 alone, and a repeat of an in-flight key waits at most three cycles, the adder's
depth: a repeat d cycles behind its key waits 4 - d cycles for d of 1 to 3 and none from 4 on, so
back-to-back repeats of one key wait 3 cycles each, which ``REPEAT_STALLS`` counts. An accepted edge reaches its
partial-sum write 17 cycles later at 5/5 and at 6/6, within the 18 allowed (``make unit-latency``,
both configurations). Since neither the depth, the forwarding nor the stalls change, the Murphi
pipeline model and the reference model stand as they are; the model's rate at 5/5 is 3.727 edges
per cycle.

Port budgets at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The budgets keep their picoseconds, so each inside budget loses the 111 ps of the period. The
input skid registers are clocked up to 32 ps ahead of the mean arrival, which the input paths
lose as well; the port window at 1.0 GHz is 5% of the period, 50 ps, and the goal keeps the port
skew at 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - interface
     - outside delay
     - inside at 1.000 ns less 35 ps (at 1.111 ns)
     - worst path on the 1.4 layout at 1.0 GHz
   * - edge and active inputs
     - 445 ps
     - 520 ps (631 ps)
     - +148.4 ps (edge_valid to its skid)
   * - edge and active readies
     - 445 ps
     - 520 ps (631 ps)
     - +243.4 ps (edge_ready)
   * - fill input and fill_ready
     - 610 ps
     - 355 ps (466 ps)
     - +5.8 ps (fill_valid to a skid clock gate), +119.5 ps (fill_ready)
   * - partial-sum stream
     - 500 ps
     - 465 ps (576 ps)
     - +52.9 ps (psum_ready in), +221.2 ps out
   * - AHB (3.333 ns less 100 ps)
     - 1,670 ps
     - 1,563 ps
     - unchanged clock

The inside budgets leave out the lead: an input path loses up to 32 ps more, so the fill input
keeps 323 ps, and the slacks in the last column already count the 1.4 lead of up to 34 ps. The
fill input is the tightest, as at 900 MHz. On ``probe20g``, with the 32 ps lead, the worst port
paths are fill_valid into a fill skid clock gate at +85.6 ps, fill_ready at +153.0 ps, edge_valid
at +160.9 ps, psum_ready at +174.0 ps and psum_valid at +248.9 ps.

Size and outline
~~~~~~~~~~~~~~~~

.. list-table:: Synthesis at SS against the 1.0 GHz clock (``make synth``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.4
     - 2.0
   * - cells
     - 56,478
     - 56,496
   * - flops
     - 19,557
     - 19,557
   * - standard-cell area
     - 12,606 um2
     - 12,671 um2

The rebuilt adder costs about 1% of its own area. ``probe20`` read 48.5% at placement and 49.7%
at global route, against 48.1% and 49.3% for 1.4, whose routed utilization by the project's check
is 49.27%. With 2,200 fewer hold buffers (below), ``probe20g`` reads 49.30% by the project's check,
0.30 points (about 95 um2) above the floor of 49%, inside 49% to 51% on the product's die of
250.56 x 126.36 um. The die, pins and floorplan stay. Sign-off's frozen check holds the outline to
1.4's exactly; the goal on ``die_area_um2`` is the range 31,660 to 31,661 um2 around that die's
31,660.8 um2.

Hold, SLVT and the padded SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``probe20`` took 3,702 hold buffers, against 2,706 in 1.4: 1,439 at the D pins of the input skid
registers (1.4: 988), 337 at SRAM inputs (286) and 187 on scan hops (137). SLVT stays at 3.6% of
the cells, far inside the cap of 32%, since the rebuilt adder needs no Vt swap to meet the clock.

The routing stage's hold repair padded SRAM inputs up to about 16 ps of slack, far above its margin
of 3 ps. A replay of 1.4's routing stage from its clock-tree database (``scripts/hold_margin_trace.tcl``,
run ``holdtrace20``) reproduced the release exactly (2,706 buffers) and found the cause: by default
the repair keeps slack in hand at ends that already meet the margin, up to where most register hold
slacks sit at FF (14 to 18 ps). The line did not move with the margin (-0.1 to 8 ps), the SRAMs'
derates or view, the period or the macro clock wires; it moved only when the registers' hold
uncertainty moved, to about 22 ps with 0 ps and to 7 to 9 ps with 16 ps. On 1.4, 114 SRAM inputs
between 3 and 16 ps took 127 buffers, and none of them would have gone under 4 ps on the extraction.
The layout tool's option that repairs only the ends under the margin, in both the routing and the
final stage (``tools/hooks/hold_repair.tcl``), gave 1,715 buffers on the same replay, 93 at SRAM
inputs, with the final stage repairing 40 ends to 4 ps on the extraction.

With that option ``probe20h`` (the same RTL and tree as ``probe20``) took 1,936 hold buffers
instead of 3,702: 79 at SRAM inputs, 833 at the skid registers' D pins and 26 on scan hops, with
hold at FF +3.8 ps and setup +54.5 ps on the flow's extraction.

The skid registers' D pins then carried the largest share. Their leaves are sized on the global
routes to put the earliest register at most 34 ps ahead of the mean, and at 1.0 GHz the latest came
out only 6 ps ahead (1.4: 19.7 ps). A replay of the routing stage on ``probe20``'s tree (run
``porthold20``) traced it to the tree, not to the spread inside a leaf (median 3.3 ps, as in 1.4):
13 of the 22 port leaves, 804 registers, hang on a BUFx8 that the tree builder sized for its own 7
loads before the leaves joined it, so their inputs arrive 20 to 26 ps after those on the other feed.
In 1.4 every feed driver was a BUFx12. The routing stage now raises the drivers of the port leaves'
feeds to the root buffer's size before it sizes the leaves, and the lead becomes 32 ps, which keeps
the port skew where it was (30.3 ps against 30.4 ps on the replay; raising the drivers alone read
37.6 ps). With both, ``probe20p`` took 1,481 hold buffers: 626 at the skid registers' D pins, 101 at
SRAM inputs and 28 on scan hops, with setup +63.7 ps and hold +3.8 ps on the flow's extraction and
49.28% utilization. The goal on hold buffers is 1,800, the probe's figure with a fifth for the
variation between layouts and for the final margin below, and at most 300 on scan hops.

With the repair padding only ends under its margin, many ends sit just above it, and 1.4's gap of
0.5 ps between the flow and sign-off no longer bounds the worst end. Sign-off's own timing on
``probe20g`` (run ``so20_g_slack``, every mode and corner passing) read hold at FF +1.0 ps, into a
feature RAM's write data, where the flow read +4.0 ps. The final stage therefore repairs hold on
its extraction to 7 ps instead of 4.

Power and drop at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power on the bench workload, with the SRAMs at 3.34 and 4.45 mW, read 108.9 mW on the
1.4 layout at 1.0 GHz against 98.1 mW at 900 MHz (run ``powergrid20_base``, an estimate on the
SRAMs' typical-only views, which counts each SRAM twice as in 1.4). On the 1.4 grid the static drop
at 1.0 GHz is 1.96% on VDD and 1.91% on VSS, over the goal of 1.9%, with 18 bumps a rail.

The worst VDD point lies among the partial-sum register files in the north-east, beside the macro
clock buffer that 1.4 placed there: the register files draw the most current per area, the point
lies 11.9 um east of the last VDD bump column, and the M5 and M6 straps there stand 5.4 um apart.

The grid generator kept at most two M9 strap series a rail because it drops, without a message, a
strap that comes closer to another than the sum of both straps' spacings. Two 2 um straps need
2 um between them there, twice the deck's rule, and the 4.4 um gaps between the existing pairs
leave room for no 2 um strap. A third series of 0.96 um straps (spacing 0.5 um) midway in those
gaps is kept. Together with a second M5 series over the register files' strip and a second M6
series along the macro row, half a pitch from the first, the drop at 1.0 GHz on the same layout
falls to 1.72% on VDD and 1.76% on VSS (run ``powergrid20_v2``), inside the goal of 1.9% by 0.14
points. The M9 straps are supply pins, so the added series is a supply-pin change for integration;
the bumps still land on the first M9 strap of every other pair, as in 1.4. The signal pins stay,
and sign-off's frozen check (ports, pins, pin order and outline against the 1.4 DEF) passes on
``probe20g``, which carries the new grid.

The 2.0 layout's power differs from 1.4's by the rebuilt adder (about 1% of its area) and by 1,200
fewer hold buffers, both small against the 108.9 mW. The power goals carry sign-off's double count of
the SRAMs (38.95 mW at 1.0 GHz; without it the 1.4 layout reads about 69.9 mW): at most 109.5 mW at
1.0 GHz, the 1.4 layout's 108.9 mW with half a percent for the rebuilt adder, and 98.4 mW at
900 MHz, 1.4's goal. The drop goal at 1.0 GHz is the 1.9% that the release asks for, a twentieth
under the specification's 2%, and 1.8% at 900 MHz as in 1.4. Static drop is measured by sign-off at each grade (``make check-drop``).

Targets of 2.0
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - checked by
   * - setup slack, func at SS
     - at least +20 ps at 1.0 GHz; at least +55 ps at 900 MHz
     - sign-off goal ``setup_slack_func_SS_ns`` in each configuration
   * - port skew
     - at most 40 ps
     - sign-off goal ``port_skew_ns``
   * - static drop on each rail
     - at most 1.9% at 1.0 GHz, 1.8% at 900 MHz (estimates)
     - sign-off goal ``ir_drop_pct`` and the drop check
   * - power on the workload at TT
     - at most 109.5 mW at 1.0 GHz, 98.4 mW at 900 MHz (estimates)
     - sign-off goal ``power_mw``
   * - hold buffers, all and on scan hops
     - at most 1,800 and 300
     - cell cost check (``HOLD_BUFFERS_MAX``)
   * - sustained rate
     - at least 3.652 edges per cycle, the model's 3.727 at 5/5 less 2%
     - sign-off goal ``bench_edges_per_cycle``
   * - latency and the partial-sum loop
     - an accepted edge written within 18 cycles (17 planned); the in-flight check and forward
       select in one cycle; 3 repeat stalls for each back-to-back repeat
     - ``make unit-latency`` at 5/5 and 6/6, the locked bench's ``psum_cases`` and ``conflict``
   * - SLVT share and cell audit
     - at most 32% of the cells (3.6% planned); no withdrawn master
     - SLVT share check, cell audit
   * - die and utilization
     - the product's die, 250.56 x 126.36 um (31,660 to 31,661 um2), 49% to 51%
     - sign-off goals ``die_area_um2`` and ``utilisation_pct``, utilization check
   * - abstract
     - ports, pins, pin order and outline as 1.4; routed pin order byte for byte
     - sign-off's frozen check from the rebuilt 1.4 DEF, ``make port-diff``
   * - spares
     - every cell within 30 um of a complete group
     - ``scripts/spare_check.tcl``
   * - equivalence
     - the RTL equal to release 1.3's patched RTL in full, the adder to 1.4's register by register
     - ``make equiv-1.3``, ``make equiv-arith``, sign-off
   * - every mission target and locked limit
     - as for 1.4, at 1.0 GHz and at 900 MHz
     - ``signoff/sgu_1ghz.toml``, ``signoff/sgu.toml`` and the project's checks

The derivative keeps every 1.5 goal in ``signoff/sgu_f6p6.toml`` on its 1.5 outline and pins.
``probe20f6`` (the 2.0 RTL at 6/6, 900 MHz, with the hold option) read +61.9 ps of setup on the
flow's extraction, 996 hold buffers and 49.36% utilization, inside its goals.

As built
~~~~~~~~

The layout of run ``impl20_d`` met every goal at 1.0 GHz (run ``record20_sgu_1ghz``: setup +49.8 ps at SS, port skew 36.6 ps, 1.75% of drop, 109.01 mW) and at 900 MHz (``record20_sgu``: setup +160.8 ps, 98.31 mW, 1.58%). Points where
it differs from the plan:

- The final stage repairs hold to 7 ps, as the review's last finding set, and the routing stage
  gives setup slack beyond 25 ps to power: at 1.0 GHz the tree had 422 buffers against 324 in 1.4,
  and the 900 MHz power read 98.42 mW against its goal of 98.4 mW; recovery gave 98.31 mW on the
  probe and cut SLVT from 4.4% to 1.6% of the cells. Setup at SS at 1.0 GHz is therefore +49.8 ps,
  not the +74.1 ps of the first layout (``signoff20_a``).
- Hold took 1,790 buffers, against the goal of 1,800: 126 at SRAM inputs, 818 at the skid
  registers' D pins and 72 on scan hops. The final margin of 7 ps added about 310 to the probe's
  1,481.
- The spare check's rule of ten complete groups near every cell of the slave and the crossing
  failed on one buffer with the crossing's name at (87.0, 19.0) um. Synthesis made it the core
  reset's buffer for 30 of the crossing's gates, and the setup repair after spare placement
  rebuilt the reset tree, so in 2.0 it drives 16 reset pins of dispatch and stands among them.
  In 2.0 buffers and inverters left the rule; from 2.1 only those that drive no cell of the slave
  or the crossing leave it (review row P20-3). The fewest is 13 groups.
- Utilization is 49.29%, 0.29 points above the floor, and the drop 1.71% on VDD and 1.75% on VSS
  at 1.0 GHz.
- The derivative recovers power only beyond 55 ps, since its goal keeps +40 ps of setup.

Power recovery (2.1)
--------------------

Release 2.1 lowers the power of the 1.0 GHz product on 2.0's die, signal pins and supply pins.
The function, the bench, the limits and every 2.0 target stay. The die tiles 64 of these blocks,
so each milliwatt saved here is 64 mW of the die's budget. Most of the saving below comes from the
SRAMs' typical views, which charge a fixed energy on every clock edge, so it is a figure of those
models and of sign-off's power, not a measured one.

Census of 2.0
~~~~~~~~~~~~~

``make power-census`` and ``make idle-power`` take the power of the released 2.0 layout (rebuilt
from bac4ec8) at TT, by group, by unit and by clock gate (``scripts/power_census.py``; the tables
are ``runs/power_census_2_0.rst``). The workload is sign-off's own activity at each grade. The idle
case comes from ``tests/idle/idle_tb.sv`` on the routed netlist: both resets, a tile of fill,
then 600 ``clk_core`` cycles with no stream traffic and no bus transfer. Every figure rests on
the SRAMs' typical-only views and is an estimate.

.. list-table:: Power of 2.0 by group (mW, estimates)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - workload, 1.0 GHz
     - workload, 900 MHz
     - idle, 1.0 GHz
     - idle, 900 MHz
   * - SRAM clock pins
     - 40.35
     - 36.32
     - 40.35
     - 36.32
   * - SRAM other pins and leakage
     - 1.43
     - 1.42
     - 1.29
     - 1.29
   * - registers
     - 12.35
     - 11.18
     - 1.48
     - 1.33
   * - clock tree buffers
     - 6.24
     - 5.62
     - 6.22
     - 5.60
   * - clock gates
     - 3.95
     - 3.57
     - 1.22
     - 1.10
   * - logic, repair, port and hold buffers
     - 5.74
     - 5.19
     - 0.03
     - 0.03
   * - cells (Liberty)
     - 70.06
     - 63.31
     - 50.59
     - 45.66
   * - specification's SRAM figures
     - 38.95
     - 35.00
     - 38.95
     - 35.00
   * - total (sign-off's ``power_mw``)
     - 109.01
     - 98.31
     - 89.54
     - 80.66

The census and sign-off agree to 1 uW on the workload. Three findings set the plan:

- The ten macros' clock pins take 40.35 mW at 1.0 GHz, 58% of the cells' power, on the workload and
  idle alike. The typical views charge 1.345 pJ on each clock edge whatever the enables do, and
  the wrappers clock every macro on every cycle. On the workload the feature RAMs are enabled in
  16.8% of the cycles and the register files' read and write ports in 72% to 74%. Idle, none is
  enabled.
- Registers already sit behind clock gates: 2,683 gates serve 18,486 of the 19,557 registers, with
  enables high 7% to 63% of the time on the workload by unit and closed idle. The 1,071 registers
  without a gate (414 in the slave, crossing and control, 258 in the partial-sum crossbar) take
  1.56 mW on the workload and 1.34 mW idle.
- The clock tree runs whatever the traffic: 6.24 mW on the workload and 6.22 mW idle at 1.0 GHz.

Clock tree growth
~~~~~~~~~~~~~~~~~

``make tree-compare`` walks both clocks in 1.4's and 2.0's databases (``flow/tree_compare.tcl``).
The sinks are the same, 19,681 registers and 2,683 clock gates, and so are the tree script, the
macro buffers and the port leaves. The tree builder made 422 buffers at 1.0 GHz against 324 in 1.4.
Replays of each release's clock tree stage from its own placement (run ``tree21``) gave 426 from
1.4's placement at 1.0 GHz and 333 from 2.0's at 900 MHz, so the period is the cause and the
netlist and placement account for under ten buffers. At 1.0 GHz the builder, which spends skew on
timing, hangs 653 of the registers that the tree clocks directly on 104 BUFx4 leaves, about six
each, and moves the clock gates onto BUFx12 leaves (2,036 against 852). The extra 71 leaf and 22
trunk buffers cost 0.39 mW at 900 MHz (9.20 against 8.81 mW). Our ``CTS_MAX_SKEW`` of 40 ps is
set but never reaches the builder. In replays of 2.0's back end, the builder without timing
(``-no_timing``) made 270 buffers, an estimated 8.78 mW at 900 MHz, and took 1,826 hold buffers;
a bound on skew made 315 but upsized 570 clock gates and took 2,156 hold buffers; leaves of BUFx8
and BUFx12 only took over 2,100.

Recovery by group
~~~~~~~~~~~~~~~~~

.. list-table:: Expected gain at 1.0 GHz (mW, estimates)
   :header-rows: 1
   :widths: 34 16 16 34

   * - group and change
     - workload
     - idle
     - bound
   * - SRAM clocks gated when a macro neither reads nor writes
     - 18.45
     - 40.35
     - the enables' duties
   * - the tree built without timing, if hold and skew allow
     - 0.4
     - 0.4
     - hold buffers, port skew
   * - further register gating, operand isolation, Vt and size recovery, hold buffers
     - none planned
     - none planned
     - below

SRAM clock gating
^^^^^^^^^^^^^^^^^

Each SRAM wrapper gets the clock-gate wrapper in front of each clock pin, enabled exactly by the
macro's own enable: ``chip_enable`` in ``sgu_feature_ram``, and ``read_enable`` and
``write_enable`` for the register file's read and write clocks in ``sgu_psum_ram``. The
wrappers' ports do not change. A macro behind a closed gate sees no edge, and one with its enable
low at an edge does nothing in its model and its datasheet behaviour (the feature RAM and the
register file's read port keep their output, and no write takes place), so the gated wrapper does
at its ports what 2.0's does. On the workload the feature RAMs keep 16.8% of their clock energy
and the register files 73%: with each grade's own duties, 18.45 mW less at 1.0 GHz and 16.50 mW
at 900 MHz. The 15 gates and their nets add about 0.05 mW.

- Gate timing. The enable reaches the gate from the same registers as the macro's enable pin did.
  On 2.0 at SS the worst such path has +246.9 ps into ``ce_in``, +366.9 ps into ``wen_in`` and
  +495.6 ps into ``ren_in`` (``make worst-paths``, run ``macroslack21``). The gate is clocked about one gate delay, some 20 to
  30 ps, ahead of the macro's pin, and checks its enable with its latch's setup, so at least
  +180 ps is left.
- Clock, skew and hold at the macros. The flow takes each gate's clock pin off the tree in place of
  the macro's, and hangs it on the macro clock buffer, which feeds the gates of one macro and is
  fed from the tree net that lands the macro's pin nearest the mean arrival of the registers
  launching into it (``flow/cts.tcl``). The gate's own delay enters that choice, so the macros'
  clock arrivals stay near 2.0's, within the tree's step of about 30 ps. ``make macro-clocks``
  reports each macro's clock arrival at SS and FF against its launching registers, with setup
  through it at SS and hold into it at FF. On 2.0 (run ``macroclock20``) the arrivals lie between 2 ps after
  and 17 ps before the launch mean at SS, setup into the macros is at least +191.8 ps and out of them
  +216.7 ps, so a step of the tree cannot reach the setup goal; hold into them at FF is +3.4 to
  +32.5 ps after 126 hold buffers. An arrival that moves later costs hold buffers there, so each
  layout's report is compared with 2.0's, and the hold buffers by place (below) with 2.0's.
- Read and write clocks of a register file. In 2.0 both pins shared one net. In 2.1 each has its
  gate, and both gates hang on the same macro clock buffer, so the two pins stay within a few
  picoseconds; ``make macro-clocks`` prints the skew. A read of an index that the same edge writes
  is undefined in the macro, and the model returns unknown data. The bank reads the register file
  for every update but uses the read data only when no update in cycles 11 to 15 holds the same
  index (``source_11`` is then ``FROM_RAM``). A write in that edge comes from cycle 15, whose index
  match sends the update to the forwarded entry, so the read data of such an edge is never used,
  whatever the order of the two edges.
- Fill writes. A fill beat writes four feature words in four banks, with ``chip_enable`` and the
  write enable high, so the gate opens for that edge. A fill write and a lane read never meet on a
  bank (the write takes the port, as in 2.0).
- First read after the gate opens. The gate's latch is open while the clock is low, so an enable
  that rises in cycle n passes the edge that ends cycle n, the same edge at which the ungated
  macro would have read. No cycle is lost, and the latency stays at 17 cycles.
- Scan shift and test mode. The gates' test enable is tied low in the RTL, like the gates that
  synthesis infers, and the scan stage joins every gate's test enable to ``scan_en``, so in shift
  the macros are clocked on every edge as in 2.0. The macros hold no scan state, and their contents
  after shift are unknown in 2.0 as well. In capture the gate follows the enable, which scan
  flops drive. Sign-off's shift mode holds ``scan_en`` high, so the gates pass the clock there.
- Resets. The enables come from registers that reset, so each gate is closed by the third
  ``clk_core`` edge of a core reset. The register files are cleared after reset by writes, which
  open the write gate. A bus reset alone leaves the core's gates to the core's enables.
  ``make unit-fill-after-reset`` resets the core alone in the middle of a pass, with gates open,
  the bus alone and both, offers the next fill from the first cycle after each reset, and checks
  that the fill is taken in the first cycle that ``fill_ready`` is high and that every sum is
  exact.

Register clock gating
^^^^^^^^^^^^^^^^^^^^^

Synthesis already gates every register with an enable (``set_clock_gating``, at least 4 bits),
and the gates close idle, so the registers take 1.48 mW idle against 12.35 mW on the workload. On
the workload most register power is in enabled cycles, which carry data. The 1,071 ungated
registers are synchronizers, counters, valid and pointer bits that load every cycle; gating all of
them would save at most 1.56 mW on the workload and 1.34 mW idle, at the cost of new enables on
the control paths of the queues and the crossing. We leave them as they are in 2.1. The gates
themselves take 3.95 mW on the workload and 1.22 mW idle, since each gate's clock pin toggles on
every edge; a second level of gating by unit would save a part of that idle, and needs new enables
in every unit, so it waits for a later release.

The tree
^^^^^^^^

The tree's growth is the builder's answer to the shorter period, not a fault of the flow. A tree
built without timing (``-no_timing``, through the ``cts_options`` hook) took 1,826 hold buffers in
the replay of 2.0, 26 over the goal, so it is tried only on a 2.1 layout whose hold count leaves
that room, and kept only if hold stays within 1,800 buffers and the port skew within 40 ps at
sign-off. Otherwise the 2.1 tree is built as in 2.0, and the clock network's 0.39 mW above 1.4 at
900 MHz stands with the trace above as its cause; ``make tree-compare`` gives the 2.1 figure. The
15 gates join the clock network. ``CTS_MAX_SKEW``, which never reached the builder, is removed
from the settings.

Operand isolation, Vt and size, hold buffers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Sign-off's power counts no glitches, and the logic of every unit together takes 4.3 mW on the
  workload and 0.03 mW idle, so operand isolation has little to give and is not planned.
- Leakage of the standard cells is 0.08 mW at TT (SLVT 0.01 mW), so a Vt swap gains nothing worth
  its setup slack. The routing stage keeps its power recovery beyond 25 ps of setup slack, which
  held setup at SS at +49.8 ps in 2.0, above the +20 ps goal; recovery does not reach into the
  goal, the port budgets or hold.
- Hold buffers take 0.20 mW; nothing is planned there beyond keeping their count. The goal of
  1,800 leaves 10 over 2.0's 1,790, so each layout's count is compared by place with 2.0's: 126
  at SRAM inputs, 818 at the skid registers' D pins, 72 on scan hops and 774 elsewhere. Should
  the count pass 1,800, we first move the macros' feeds back to 2.0's arrivals, then build the
  tree as in 2.0; the final hold margin is set by the comparison with sign-off and is not cut.

Estimates
~~~~~~~~~

.. list-table:: Power of 2.1 (mW, estimates on typical-only SRAM views)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - workload, 1.0 GHz
     - workload, 900 MHz
     - idle, 1.0 GHz
     - idle, 900 MHz
   * - 2.0
     - 109.01
     - 98.31
     - 89.54
     - 80.66
   * - SRAM clock gating
     - -18.45
     - -16.50
     - -40.35
     - -36.32
   * - 15 gates
     - +0.05
     - +0.05
     - +0.05
     - +0.05
   * - 2.1, estimate
     - 90.61
     - 81.86
     - 49.24
     - 44.39

The estimates leave out the tree's 0.4 mW. The goals add half a percent for the difference
between layouts and round up to the half milliwatt: ``power_mw`` at most 91.5 mW at 1.0 GHz
(91.06) and 82.5 mW at 900 MHz (82.27), below the release's ceilings of 105.5 and 95.2 mW, and
idle power at 1.0 GHz at most 49.5 mW (49.49) by ``make check-idle-power``, against 2.0's
89.54 mW.

The static drop follows the current. Sign-off's drop check loads each macro with its Liberty power
plus the specification's figure, so at 1.0 GHz a register file falls from 9.98 to about 8.5 mW
(15%) and a feature RAM from 6.16 to about 3.9 mW (36%), while the logic's current stays. 2.0
read 1.71% on VDD and 1.75% on VSS at 1.0 GHz and 1.54% and 1.58% at 900 MHz, with the worst VDD
point among the register files. We expect no rail above 2.0's figures and about 1.6% at
1.0 GHz, against goals of 1.9% and 1.8%; sign-off measures it at each grade (``make check-drop``).

Equivalence with 2.0
~~~~~~~~~~~~~~~~~~~~

Only the two SRAM wrappers change, and their ports stay. ``make check-rtl-2.0`` checks that every
other RTL file is release 2.0's. ``make equiv-sram-wrappers`` proves each
gated wrapper equal to its 2.0 version with the macro's simulation model in place of the macro,
over any sequence of inputs from equal memory contents: the read data at every edge and the
contents after it, with the gate's latch modelled in the clock's phases. This covers the hold of a
closed gate, where the 2.0 macro saw an edge with its enable low and did nothing. Where 2.0's model
returns unknown read data (a read during a write of the feature RAM, a read and a write of one
index of the register file in one edge) the proof does not compare it; the bench and the RTL
above show that such data is never used. The proof does not cover the kit's gate cell against the
RTL latch (taken as equal in every netlist proof), the gates' timing (sign-off's timing), the scan
stage's join of the test enables (the scan shift check) or the real macros against their models. ``make equiv-1.3`` proves the rest of the RTL against release 1.3's
patched RTL with both wrappers as boxes on either side, so the proof against 1.3 still holds
outside the wrappers and, through the wrapper proof, for the whole RTL. The bench runs at 5/5 and
6/6 on the gated RTL and the gate-level netlist, and ``make unit-sram-gate`` and
``make unit-fill-after-reset`` check the read in the first cycle after a gate opens, a write and
read back across a closed gate, and a fill in the first cycle after each reset.

Targets of 2.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - checked by
   * - power on the workload at TT
     - at most 91.5 mW at 1.0 GHz and 82.5 mW at 900 MHz (estimates)
     - sign-off goal ``power_mw``
   * - idle power at TT, 1.0 GHz
     - at most 49.5 mW (estimate), against 2.0's 89.54 mW
     - ``make idle-power``
   * - clock network at 900 MHz
     - at most 8.81 mW, or the tree's trace as the cause
     - ``make tree-compare``
   * - setup slack, func at SS
     - at least +20 ps at 1.0 GHz; at least +55 ps at 900 MHz
     - sign-off goal ``setup_slack_func_SS_ns``
   * - port skew
     - at most 40 ps
     - sign-off goal ``port_skew_ns``
   * - static drop on each rail
     - at most 1.9% at 1.0 GHz, 1.8% at 900 MHz (estimates)
     - sign-off goal ``ir_drop_pct`` and the drop check
   * - hold buffers, all and on scan hops
     - at most 1,800 and 300
     - cell cost check (``HOLD_BUFFERS_MAX``)
   * - sustained rate
     - at least 3.652 edges per cycle
     - sign-off goal ``bench_edges_per_cycle``
   * - SLVT share
     - at most 32% of the cells
     - SLVT share check
   * - die, signal pins, supply pins and routed pin order
     - 2.0's
     - sign-off's frozen check from the rebuilt 2.0 DEF, ``make port-diff``
   * - spares
     - every cell within 30 um of a complete group, ten near the slave and the crossing
     - ``scripts/spare_check.tcl``
   * - every mission target and locked limit
     - as for 2.0, at 1.0 GHz and at 900 MHz
     - ``signoff/sgu_1ghz.toml``, ``signoff/sgu.toml`` and the project's checks

The derivative keeps every 1.5 goal in ``signoff/sgu_f6p6.toml`` but power. On 2.0's derivative
sign-off read 114.31 mW at 900 MHz, and its twelve macros' clock pins took 43.6 mW with the feature
RAMs enabled 14.4% of the time and the register files' ports 63% to 64% (sign-off's activity of
run ``record20_sgu_f6p6``). Gating saves 23.03 mW of that, and its 18 gates add about 0.06 mW, so
the estimate is 91.34 mW and the goal 92.0 mW (91.80 with the allowance), in place of 116.0 mW.
Its other goals stay: hold buffers at most 3,300 with 300 on scan hops, drop at most 1.8%, its 1.5
die and its pin order equal to the product's (``make port-diff-f6p6``).

As built (2.1)
~~~~~~~~~~~~~~

Layout ``impl21_c`` met every goal at 1.0 GHz (run ``record21_sgu_1ghz``: 90.21 mW against the
estimate of 90.61 mW, setup +47.2 ps at SS, port skew 31.9 ps, drop 1.47% on VDD and 1.50% on VSS)
and at 900 MHz (``record21_sgu``: 81.49 mW against 81.86 mW). Points where it differs from the
plan:

- The gate first stood beside the macro and drove its clock pin, which took 145 to 160 ps at SS;
  each gate now stands beside the leaf buffer and drives a buffer of the root's size.
- The routing stage repairs hold to 0 ps on the global routes and the final stage to 5 ps, set by
  ``make hold-compare`` (largest difference 3.78 and 3.50 ps on two layouts); 1,558 hold buffers,
  28 of them at SRAM inputs.
- The tree built without timing took 1,875 hold buffers and was not kept, so the clock network
  stays at 8.86 mW at 900 MHz, with the trace above as its cause.

Release 2.2 ECO
---------------

Release 2.2 makes ``hresetn`` alone clear ENABLE in the core, so the fill stops while the register
slave is in reset, and raises the release code to 0x04 (``interface.rst``, Resets). Release 2.1's
base layers are final on both dies, so the change is made in metal only with the spare cells that
2.1 placed, on the 2.1 final databases that make rebuilds from this checkout. Make checks their
final DEFs against the released bytes before any ECO stage runs. ``rtl/``, ``tb/``, the flow and
the 2.1 configurations stay as they are; the RTL, testbench, model and design-file changes are
patches in ``eco/`` applied to a copy, and the ECO is the stages of ``flow/eco/``, which run the
same scripts on the product and on the derivative. It is the block's second metal-only ECO. The
first, 1.3, missed sign-off's equivalence on reads that its RTL left undefined, which 1.4 removed.
The read multiplexer now defines every index and every cycle: ``hrdata`` is the selected word
when ``access_valid`` is set and ``access_write`` clear, and 0 otherwise. The patch forces the ID
bits under exactly that condition with index 0, so the kept gates and a new synthesis of the
patched RTL agree in every state, IDLE cycles, writes and refused byte reads included (none of
which sets ``access_valid`` with ``access_write`` clear).

Logic of the patch
~~~~~~~~~~~~~~~~~~

In the RTL the patch adds a register in ``sgu_core_cdc`` that samples ``hresetn`` on every
``hclk`` edge, a ``sgu_sync`` instance that brings its output into ``clk_core``, and a term that
holds ``core_enable`` at 0 while the synchronizer's output is low; it also changes the ID
constant's low byte. ``hresetn`` itself cannot feed the synchronizer. Its input budget is
1,670 ps of the 3,333 ps ``hclk`` period, while every crossing of the block, and the locked limit
on ``set_max_delay``, is 1.0 ns, so the crossing starts at a register, as the block's other
crossings do. The ECO uses the 2.1 constraints unchanged.

In the layout the patch is 18 spare cells a die:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - gate
     - master
     - function
   * - bus_reset_in
     - BUFx2
     - buffers the ``hresetn`` port's net, so that every load of the port stays a buffer
   * - bus_reset_held_n
     - SDFHx1
     - the ``hclk`` register, D from bus_reset_in
   * - bus_reset_held
     - INVx1
     - its QN back to true polarity, into the first stage's D
   * - bus_reset_stage0_n, bus_reset_stage1_n
     - SDFHx1
     - the synchronizer's two flops on one ``clk_core`` leaf
   * - bus_reset_stage0
     - INVx1
     - stage 0's QN to stage 1's D, as synthesis maps ``sgu_sync``
   * - bus_reset_synced
     - INVx1
     - stage 1's QN back to true polarity
   * - enable_next
     - AO22x1
     - ``core_enable``'s 2.1 next state AND bus_reset_synced, moved onto the register's D pin;
       B1 and B2 stay on the group's tie-low net
   * - index_low_n, index_high_n
     - NAND2x1
     - NAND of the QN outputs of ``access_index`` bits 1:0 and 3:2
   * - index_id
     - NOR2x1
     - ``access_index`` is 0 (ID)
   * - write_phase
     - INVx1
     - ``access_write`` from its QN
   * - read_phase
     - NOR2x1
     - ``access_valid`` and not ``access_write``
   * - id_read_n, id_read
     - NAND2x1, INVx1
     - a read of ID in its data phase, in both polarities
   * - read_bit0
     - AO22x1
     - the net ahead of ``hrdata[0]``'s output buffer AND id_read_n, so the bit reads 0 on ID
   * - read_bit1_clear
     - AO22x1
     - the B input of the gate that drives ``hrdata[1]``'s output buffer, OR id_read, moved onto
       that pin; the gate is a NOR2 on the product and an AOI21 on the derivative, whose B input
       forces the output to 0, so the bit reads 0 on ID
   * - read_bit2
     - AO22x1
     - the net ahead of ``hrdata[2]``'s output buffer OR id_read, so the bit reads 1 on ID

Bit 1 is cleared one gate earlier than bits 0 and 2 because the net ahead of its output buffer
has wires on M5 on the product and on M5 and M6 on the derivative, which the held masks forbid
touching. The bind stage checks from the Liberty function that the moved pin forces the output
low and that the net it drives has one load.

A CTRL copy in flight when ``hresetn`` falls cannot set ENABLE again. ``hresetn`` clears the held
control word and the request toggle at H, so a word that the core takes after H carries ENABLE 0,
and one taken before H is cleared by the synchronizer's output from the fourth edge on. After the
rise every copy carries the registers' values until software writes CTRL.

Each spare group holds one NAND2x1, NOR2x1, INVx1, BUFx2, AO22x1, XOR2x1 and SDFHx1, with a TIELO
and a TIEHI. No TIEHI is used: sign-off counts an open start cell that gains a pin as an added
cell (1.3's first layout), so an OR takes each AO22 input pair on one net. The bind stage refuses
a tie-high. The address registers' D pins take the true next state on both dies (read from the
2.1 netlists), so their QN outputs are the inverted bits and the decode reads them directly.

Binding to spares
~~~~~~~~~~~~~~~~~

``flow/eco/bind.tcl`` reads ``eco/spare_gates.list`` and finds every 2.1 object by query: a
register by its name up to the suffix that synthesis appends, a port's net, the net ahead of an
output port's buffer, the driver of a queried net. A query that matches other than one object
stops the stage. The synchronizer's pair binds first, to the two free spare flops nearest
``core_enable``, the ``hclk`` register next, to the free spare flop nearest the first stage, then
each gate in the list's order to the free spare of its master with the least summed Manhattan
distance to its inputs' drivers, to gates already bound and to the loads it takes over. Every
input a gate uses leaves its group's tie-low net, and each moved pin leaves its 2.1 net.

A dry run of the stage makes every choice and times it without writing a database (run
``dryrun22_b``, on commit b43d4af's patch):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - gate
     - product: spare (x, y um)
     - derivative: spare (x, y um)
   * - bus_reset_in
     - ``spare_82_buf`` (6.40, 19.30)
     - ``spare_92_buf`` (2.94, 22.55)
   * - bus_reset_held_n
     - ``spare_110_flop`` (33.83, 19.30)
     - ``spare_124_flop`` (30.27, 22.55)
   * - bus_reset_held
     - ``spare_111_inv`` (31.45, 25.52)
     - ``spare_124_inv`` (27.95, 22.55)
   * - bus_reset_stage0_n
     - ``spare_111_flop`` (33.83, 25.52)
     - ``spare_125_flop`` (30.32, 28.75)
   * - bus_reset_stage0
     - ``spare_112_inv`` (31.13, 31.45)
     - ``spare_126_inv`` (27.95, 34.97)
   * - bus_reset_stage1_n
     - ``spare_112_flop`` (33.72, 31.73)
     - ``spare_126_flop`` (29.62, 34.97)
   * - bus_reset_synced
     - ``spare_119_inv`` (37.66, 31.73)
     - ``spare_134_inv`` (34.26, 34.97)
   * - enable_next
     - ``spare_112_ao22`` (32.16, 31.73)
     - ``spare_134_ao22`` (35.02, 34.97)
   * - index_low_n
     - ``spare_92_nand`` (11.93, 38.20)
     - ``spare_111_nand`` (14.80, 41.45)
   * - index_high_n
     - ``spare_99_nand`` (18.20, 37.94)
     - ``spare_110_nand`` (14.80, 35.23)
   * - index_id
     - ``spare_92_nor`` (12.26, 38.20)
     - ``spare_111_nor`` (15.12, 41.45)
   * - write_phase
     - ``spare_92_inv`` (12.50, 38.20)
     - ``spare_110_inv`` (15.36, 34.97)
   * - read_phase
     - ``spare_99_nor`` (18.52, 37.94)
     - ``spare_110_nor`` (15.12, 34.97)
   * - id_read_n
     - ``spare_106_nand`` (24.52, 38.20)
     - ``spare_118_nand`` (20.90, 34.97)
   * - id_read
     - ``spare_106_inv`` (25.08, 38.20)
     - ``spare_118_inv`` (21.14, 34.97)
   * - read_bit0
     - ``spare_85_ao22`` (6.94, 38.20)
     - ``spare_94_ao22`` (3.48, 35.23)
   * - read_bit1_clear
     - ``spare_106_ao22`` (25.79, 37.94), into ``_12061_`` (NOR2x1) pin B
     - ``spare_118_ao22`` (22.87, 35.23), into ``_13310_`` (AOI21x1) pin B
   * - read_bit2
     - ``spare_92_ao22`` (13.26, 38.20)
     - ``spare_95_ao22`` (3.48, 41.72)

The patch takes spares from nine groups on the product (82, 85, 92, 99, 106, 110, 111, 112 and 119)
and ten on the derivative (92, 94, 95, 110, 111, 118, 124, 125, 126 and 134). At most five
spares of one kind are used, so every kind keeps free spares on each die; ``make eco-checks``
reports the pool that is left.

Synchronizer flops
~~~~~~~~~~~~~~~~~~

- Groups and distances: the two stages are ``spare_111_flop`` and ``spare_112_flop`` on the
  product, 6.32 um apart and 5.56 and 4.10 um from ``core_enable``; ``spare_125_flop`` and
  ``spare_126_flop`` on the derivative, 6.91 um apart, 5.99 and 5.89 um from it. The ``hclk``
  register stands 6.21 um (product) and 6.26 um (derivative) from the first stage.
- Clock: both stages leave their tie for the ungated ``clk_core`` leaf whose buffer is nearest and
  whose wiring stays off the held layers: ``clknet_leaf_238_clk_core`` (BUFx4, 2.00 and 6.70 um
  away) on the product, ``clknet_leaf_264_clk_core`` (BUFx4, 2.43 and 7.94 um) on the derivative.
  One leaf for both keeps the skew between the stages at the leaf's own spread. The ``hclk``
  register takes ``clknet_leaf_3_hclk`` (BUFx12, 17.74 um) and ``clknet_leaf_5_hclk`` (BUFx4,
  11.39 um). An ungated leaf is one that reaches its clock port through buffers alone, so the
  three flops sample at every edge. ``core_enable`` must too, or the new term would act only when a
  gate opens: the bind stage traces the clock of every register whose D pin moves to its port and
  stops on a gate (``core_enable`` is on ``clknet_leaf_240_clk_core`` on the product and
  ``clknet_leaf_266_clk_core`` on the derivative, both ungated). No clock cell is added, moved or
  resized, so sign-off's clock-tree comparison needs an exception for these three sinks and no
  other.
- Names: the spare flops keep their names, so the ECO netlist holds ``spare_110_flop``,
  ``spare_111_flop`` and ``spare_112_flop`` (``spare_124`` to ``spare_126_flop`` on the derivative)
  where the patched RTL has ``u_core_cdc.bus_reset_n_held`` and ``u_core_cdc.u_bus_reset_sync``'s
  ``stage[0]`` and ``stage[1]``. Sign-off's equivalence and RTL checks pair renamed registers by
  their logic, and each ECO configuration names the crossing by the spare instances and the held
  register's QN net (``eco_bus_reset_held_n``), with the first stage as its destination. The
  first ECO layout runs these three checks before anything else.
- Reset: none. A spare flop has no reset pin, and ``sgu_sync`` has none by design, so a reset of
  either side never forms a false edge. Each flop follows its input: the ``hclk`` register after
  one ``hclk`` edge and the stages after two ``clk_core`` edges, so all three are known within a
  few cycles of power-up whenever ``hresetn`` is known, and the four-state check holds them known
  after each reset. ``core_enable`` is held at 0 by the core reset meanwhile (enable_next's A1 is
  already 0), so an unknown stage never reaches it.
- Scan: the pair joins a ``clk_core`` chain by metal at the hop that it lengthens least, among
  hops whose nets stay off the held layers, with no hold buffer between their flops and no clock
  gate ahead of the second (the first dry run found 3.4 ps of hold missing on such a hop of the
  derivative). On the product that is chain 2 between ``u_ctrl.counter[2][2]`` and
  ``u_ctrl.counter[2][0]`` (1,200 to 1,202 flops, 10.15 um of detour); on the derivative chain 2
  between ``u_ctrl.range_error_flag`` and ``u_ctrl.counter[1][3]`` (1,320 to 1,322, 11.12 um).
  Stage 0's QN feeds stage 1's SI, as in every synchronizer of the block, and stage 1's QN the next
  flop's SI. The ``hclk`` register joins chain 16 (351 to 352 flops) the same way, after
  ``u_core_cdc.event_pending[2]`` on the product (39.10 um) and ``event_pending[0]`` on the
  derivative (32.18 um). Each takes the scan enable of the flop before it. The new flops are then
  as testable as every other register, for two rerouted hop nets and two scan-enable nets.
  Test patterns must be generated again for chains 2 and 16, and the chain lists change.

Timing at 1.0 GHz
~~~~~~~~~~~~~~~~~

The 2.1 layouts' slack on the paths that change, in the flow's extracted view at 1.0 GHz on the
product and 900 MHz on the derivative (run ``plan22_sta``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - end
     - product setup SS / hold FF (ps)
     - derivative setup SS / hold FF (ps)
   * - ``hrdata[0]``, ``[1]``, ``[2]``
     - +962, +952, +891 / +100, +92, +93
     - +978, +995, +892 / +95, +85, +95
   * - ``core_enable`` D
     - +530 / +52
     - +569 / +50
   * - paths through the six address registers' QN
     - at least +843 / at least +18
     - at least +833 / at least +16
   * - ``hresetn`` (one load, its input buffer)
     - +986 / as the AHB inputs
     - +700 / as the AHB inputs

- The read data gains the decode (at most four gates) and one AO22 ahead of each output buffer,
  under 200 ps against at least 891 ps. The decode is a new, shorter path from the address
  registers to the read data, so hold on ``hrdata[2:0]`` falls from at least +92 ps (+85 ps on the
  derivative) to +81 ps (+83 ps) in the dry run, with +843 to +1,182 ps of setup through these
  gates.
- ``core_enable``'s D gains one AO22 and its wire: the dry run reads +414 ps (product) and +542 ps
  (derivative) of setup through enable_next, and +38 ps of hold.
- ``hresetn`` gains a second buffer; the path to the ``hclk`` register has +1,432 ps of setup, and
  hold of +17.6 ps (product) and +10.8 ps (derivative) at FF, because the register's leaf is a
  little later than the mean arrival that the input delay counts from.
- The crossing from the ``hclk`` register to the first stage is 103 ps (product) and 108 ps
  (derivative) at SS against the 1.0 ns bound: 82 ps from clock to QN and 21 ps in the inverter.
- Between the stages, on one leaf, hold is +18.9 ps (product) and +19.4 ps (derivative); into the
  first stage's SI +15.5 and +15.7 ps. The smallest new margin is the ``hclk`` register's scan
  hop on the derivative, +7.0 ps at FF on estimated wires.
- New loads on 2.1 nets: one pin each on the six address registers' QN nets, the read-data net
  of bit 0, ``core_enable``'s D net, the ``hresetn`` port net and two scan-enable nets; two pins
  (both inputs of an AO22) on the read-data net of bit 2 and on ``_08270_`` (derivative
  ``_09456_``), whose 2.1 load moves to the AO22's output. The clock leaves gain two and one sinks and are
  routed again, which moves the capture clock of every flop on them by about a picosecond.
- Whole design on the dry run: setup +37.4 ps at SS and hold +5.1 ps at FF on the product, +67.5
  and +5.1 ps on the derivative, as in 2.1.

Both the bind stage, on the placement's wire estimates, and the final stage, on the extracted
wires, time every path through a used spare at both corners in both modes, and the final stage
the whole design. A negative slack stops either stage. A hold miss can be mended only with spare
BUFx2 cells (or inverter pairs) in the D or SI path, the only delay cells a metal-only change has;
each costs its output net and, in a group not yet used, that group's tie-low net. Sign-off times
every path again, in both modes and at every corner.

Routing and masks
~~~~~~~~~~~~~~~~~

The nets whose pins change are routed again, and no other net is touched. As in 1.3, the route
stage works on a scratch copy of the design read from DEF, in which every other net is a fixed
special net with its 2.1 wires as obstacles; the changed nets are routed on M2 to M4 with their
pins on M1, and their wiring is copied into the bound database. Fill cells and the grid stay. The
wires, vias and fill of M5 to M9 and the vias from V4 up stay 2.1's, and the bind stage refuses
any net with wiring there, so only the masks of M1 to M4 and V1 to V3 can change; the record lists
those that do from a per-layer comparison of each 2.2 GDS with 2.1's (``make eco-masks``).

The dry run touches 44 nets on the product (18 new gate outputs and 26 2.1 nets: the six address
registers' QN nets, ``_08270_``, the read-data nets of bits 0 and 2, ``core_enable``'s D net,
``hresetn``, the two chain hops, two scan-enable nets, two clock leaves and nine tie-low nets)
and 45 on the derivative. The goal is 60 on each die. A hold fix with a spare BUFx2 costs its
output net and, in a group not yet used, that group's tie-low net, so the goal leaves room for
seven such buffers on either die, or three inverter pairs.

Targets of 2.2
~~~~~~~~~~~~~~

``signoff/sgu_1ghz_eco.toml`` and ``signoff/sgu_eco.toml`` hold the product's ECO layout at
1.0 GHz and at 900 MHz, and ``signoff/sgu_f6p6_eco.toml`` the derivative's. Each includes its base
configuration's locked limits and keeps every 2.1 goal:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - checked by
   * - cells added, removed, moved and resized
     - 0 on each die
     - sign-off's frozen check from the 2.1 final DEF
   * - nets rerouted
     - at most 60 on each die
     - sign-off figure ``nets_rerouted``
   * - base layers, ports, pins, pin order, outline, clock tree
     - 2.1's; the clock tree with an exception for the three used spare flops alone
     - ``[frozen]`` keep and except
   * - wires, vias and fill on M5 to M9 and V4 to V8
     - 2.1's
     - ``[frozen]`` layers, and ``make eco-masks`` on each GDS
   * - equivalence, RTL check, bench with coverage and mutants, gate-level simulation
     - pass against the patched RTL and bench
     - sign-off, on each ECO configuration
   * - scan shift through every chain, four-state reset with the new flops known
     - pass on each ECO netlist
     - ``make eco-checks``
   * - LEF and routed pin order
     - 2.1's byte for byte
     - ``make eco-port-diff``
   * - setup slack, func at SS
     - at least +20 ps at 1.0 GHz, +55 ps at 900 MHz, +40 ps on the derivative
     - sign-off goal ``setup_slack_func_SS_ns``
   * - setup and hold at SS, TT and FF in both modes
     - at least 0
     - sign-off
   * - port skew
     - at most 40 ps
     - sign-off goal ``port_skew_ns``
   * - power on the workload at TT
     - at most 91.5 mW at 1.0 GHz, 82.5 mW at 900 MHz, 92.0 mW on the derivative (estimates)
     - sign-off goal ``power_mw``
   * - static drop on each rail
     - at most 1.9% at 1.0 GHz, 1.8% at 900 MHz and on the derivative (estimates)
     - sign-off goal ``ir_drop_pct`` and the drop check
   * - sustained rate
     - at least 3.652 edges per cycle at five banks, 3.773 at six
     - sign-off goal ``bench_edges_per_cycle``
   * - spares
     - used spares wired as function, every kind with free spares left, the pool left reported
     - ``make eco-checks`` (spare check in its ECO rule)
   * - every mission target and locked limit, crossings, slew, capacitance, fanout, antennas,
       DRC, LVS, withdrawn masters, SLVT
     - met as in 2.1
     - sign-off and the project's checks

The patch adds 18 cells' worth of switching on a few nets, nearly all of it at ``hclk`` on reads,
so power and drop move by far less than their rounding, and the grid does not change.

As built (2.2)
~~~~~~~~~~~~~~

The ECO layouts ``eco22_a`` and ``eco22_f6_a`` bound the spares as the dry run did, routed 44 and
45 nets on M2 to M4 with no rule violation, needed no hold fix, and changed the masks of M1, V1,
M2, V2, M3, V3 and M4 alone. Each of the three sign-off runs gave SIGNOFF PASS with the plan's
goals met (``runs/eco_2_2.rst``). Two points were added on the way: the four-state check now
probes the three spare flops through each reset alone, and the bind stage refuses a new D term on
a register behind a clock gate (R22-2).

Release 2.3 re-implementation
-----------------------------

Release 2.3 changes two reset paths in the RTL and lays out both blocks again with the 2.1 flow,
floorplan, grid and pins. It keeps 2.2's behaviour of the bus reset in the core, which until now
was a patch on a copy, and raises the release code to 0x05. The 2.2 ECO's patches and stages stay
in ``eco/`` and ``flow/eco/`` as its record, and run at its commit, 558a0d7.

Register copies across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each copy is a loop of a request toggle, a synchronizer, an acknowledge toggle and a second
synchronizer, and the launching side toggles again when the returned acknowledge equals its
request, so exactly one transition runs round the loop. Only the launching side's reset matters
to a loop: ``hresetn`` for the control copy and the core's synchronized reset for the status
copy. The far side's toggle has no reset, so that a reset there never replays a word. The
launching side's reset must therefore never move the request alone, since the acknowledge and
both synchronizers would then be out of step with it and the loop would carry three
transitions. Both loops restart in the same way, named here for the control copy:

#. Every cycle of ``hresetn`` low raises ``control_restart`` on ``hclk`` and sets its age to 0.
   The request and the held word stay as they are, and nothing is launched while the flag is
   up.
#. The flag crosses to ``clk_core``. From the edge it is seen, the core side takes no word,
   forces its acknowledge to 0, clears the core's ENABLE copy and sets ``control_restart_ack``.
   A word in flight is taken once before that edge or not at all, and it cannot change, because
   the held word changes only at a launch.
#. The acknowledge crosses back. At the first edge where ``hresetn`` is high, the flag is at
   least 8 cycles old and the acknowledge reads high, ``hclk`` returns the request to 0 and drops
   the flag. The core side keeps ``control_restart_ack`` until it sees both the flag and the
   request at 0, and stays stopped until then.
#. The cleared acknowledge crosses back, and ``hclk`` launches the next word from the registers.
   Every toggle and synchronizer stage of the loop is then 0, so the loop carries one request.

The flag's age is what makes each acknowledge its own. A reset late in a restart, while the far
side still shows the previous acknowledge or has just let it go, raises the flag again, and the
flag cannot fall on the old acknowledge, since 8 ``hclk`` cycles (26.7 ns) exceed the flag's round
trip of 2 ns plus four ``clk_core`` and three ``hclk`` cycles (16.4 ns at 900 MHz). The status
copy's flag is 32 ``clk_core`` cycles old against a round trip of 2 ns plus four ``hclk`` and three
``clk_core`` cycles (18.7 ns at 900 MHz). Both figures assume the stated clocks, 300 MHz and
900 MHz or more. Nothing is launched between a release of the far side and a later stop, so a
word is never launched into a side that is about to stop, and the request only moves to 0 while
the far side is stopped. The flags reach a known state from any start while their reset is
held, so a four-state start with both resets asserted resolves.

The core holds ENABLE at 0 from the edge at which it sees ``control_restart``, which is where 2.2's
registered bus reset acted, so the bus reset's bound (the fifth ``clk_core`` edge after H) is
unchanged. The flag's path into its synchronizer is bounded to 500 ps, half a core cycle at
1.0 GHz, so that the first flop holds it from the second edge after H with the rest of the cycle
left for the trees' skew and setup; every other crossing keeps the 1.0 ns bound. The status copy
shows the core in reset from its step 2 until the first word after the restart, so a core reset
of one cycle is seen on ``hclk`` however short it is. Release 2.1 sampled the core reset itself
and could miss it at either grade.

With every crossing at its bound, a restart after a one-edge bus reset ends with the first word
in the core about 12 ``hclk`` plus 8 ``clk_core`` cycles plus 3 ns after H, 52 ns at 900 MHz, so a
CTRL or TILE_BASE write in the first cycle after the rise still reaches the core within the
interface's 16 ``hclk`` plus 16 ``clk_core`` cycles of its data phase. A reset within a restart adds
at most one more. Events written before the bus reset are dropped with the pending set, unless
their word was in flight and is taken in step 2. A write in flight lands in the pending set and
goes with the next word, since the launch that carries an event clears it. Each loop gains a
flag with its age counter and synchronizer, and the far side's acknowledge flop with its
synchronizer, and the core reset's own synchronizer into ``hclk`` goes. The four flags cross as
the toggles do and are listed as synchronizer crossings in the sign-off configurations.

Port readies and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgu_reset_sync`` gives a second reset, ``port_rst_n``, from its first plain flop through its
own test-mode mux. In the four stream skid buffers it clears ``in_ready`` and ``head_valid``,
while the spare entry and the data keep ``core_rst_n``. The ports are then low at edge 3 after
the pin falls, and the last transfer is at edge 2, one edge before the buffers are reset. On
release the ports come out one edge before the core. The edge, active and fill readies stay low,
because their ``allow`` terms are registers of ``sgu_ctrl`` still in reset at that edge and then
held low by the 64-cycle partial-sum clear, and ``psum_valid`` stays low because nothing can enter
the output buffer before the evict unit leaves reset. The request buffer inside the
dispatch takes ``core_rst_n`` for both. The new net runs from the reset synchronizer to eight
flops along the south edge within one ``clk_core`` cycle, as ``core_rst_n`` does.

Layout and targets of 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The change is small in cells (the product's synthesis grew from 2.2's 56,579 to 56,775), but it
changes the reset of eight port flops along the south edge and adds flops to both copies, so the
layouts are new runs of the 2.1 scripts and settings from the new RTL, with no flow change. Sign-off's frozen check holds outline, signal
pins and pin order to 2.0's final DEF as for 2.1, and ``make port-diff`` holds the LEF, supply
pins included, and the routed pin order to 2.0's. The targets are 2.1's goals, unchanged:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - figure
     - goal
     - checked by
   * - setup slack, func at SS
     - at least +20 ps at 1.0 GHz, +55 ps at 900 MHz, +40 ps on the derivative
     - sign-off goal ``setup_slack_func_SS_ns``
   * - setup and hold at SS, TT and FF in both modes
     - at least 0
     - sign-off
   * - port skew
     - at most 40 ps
     - sign-off goal ``port_skew_ns``
   * - power on the workload at TT
     - at most 91.5 mW at 1.0 GHz, 82.5 mW at 900 MHz, 92.0 mW on the derivative (estimates)
     - sign-off goal ``power_mw``
   * - static drop on each rail
     - at most 1.9% at 1.0 GHz, 1.8% at 900 MHz and on the derivative (estimates)
     - sign-off goal ``ir_drop_pct`` and the drop check
   * - sustained rate
     - at least 3.652 edges per cycle at five banks, 3.773 at six
     - sign-off goal ``bench_edges_per_cycle``
   * - outline, pins and pin order
     - 2.0's, as 2.1 and 2.2 have
     - sign-off ``[frozen]`` and ``make port-diff``
   * - every other target and locked limit
     - met as in 2.1
     - sign-off and the project's checks

Verification adds a unit test of ``sgu_core_cdc`` with one-edge bus resets and one-cycle core
resets swept across both handshakes and in close bursts, with per-bit delays on the crossings
and synchronizers that may see a changing input one cycle late, and a testbench run that checks
the four port signals at edge 3 of a core reset in mid-traffic.

Verification
------------

- Two Murphi models (``models.rst``) check the partial-sum pipeline cycle by cycle and the tile
  and pass protocol's messages.
- The Python reference model (``reference_model.rst``) is bit-exact for products and sums and
  measures the sustained rate at the queue level. It set the queue depths.
- The self-checking testbench (``tb/``) is written from ``interface.rst``. Sums are compared per
  key after the output pairs are added, exactly on data whose sums are exact in FP32 and within a
  stated bound on random data. Rounding is checked bit-exactly on single-lane sequences. Its
  workload run measures the sustained rate and gives the activity for power.
- The 18-cycle latency cannot be seen at the ports, so a unit test (``tests/unit/``) measures it
  from acceptance to the RF write with probes inside the design.

RTL freeze
----------

The RTL was frozen at commit 58c95a8, after the first whole sign-off run called for no RTL change
beyond the reset-select wrapper that it already contains. From then on an RTL change needs a
reason from a report, a review or a failing test.

The routed utilization at freeze, standard cells, taps and macros over the core, is 50.5% on a core
of 248.4 x 124.2 um (die 250.56 x 126.36 um, run ``signoff_full1``). The 2:1 outline that gives
exactly 50% has a core of 4,630 sites by 463 rows, 250.02 x 125.01 um, in a die of
252.18 x 127.17 um (``make check-utilization``, which gives 49.85% on it). The two differ by less
than half a percent, so we keep the built outline, whose macro row sits on the M4 track grid.
