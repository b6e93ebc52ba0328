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
  a copy recovers by itself after either side alone is reset.
- STATUS clears and COUNTER_CLEAR are events. Each is held as a request in ``hclk`` until the
  handshake has delivered it, and the core applies it once.
- ``rst_core_n`` passes through ``sgu_reset_sync``, two flops with an asynchronous clear followed
  by two plain flops. Both the assertion and the release are therefore synchronous, and every
  ready and ``psum_valid`` stays a flop output that changes only on a clock edge. Only the two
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
is placed and routed. The RTL and testbench changes are patches in ``eco/``, applied to a copy,
so that the frozen sources still build release 1.0.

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
