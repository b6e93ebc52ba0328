Backsaw-SGU interface
=====================

Backsaw-SGU takes a source-sorted edge stream and a sorted list of active vertices, keeps the
edges whose source is active, multiplies each source's BF16 feature by the edge's BF16 weight and
accumulates the product into an FP32 partial sum keyed by the destination vertex. Partial sums
leave on the output stream when another key displaces them or when a pass ends. This note gives
everything that can be seen at the block's ports and registers. Verification works from it.

The block has two clocks. ``clk_core`` runs the datapath and the four streams, at 900 MHz, or at
1.0 GHz for the product from release 2.0, whose one layout serves both grades.
``hclk`` (300 MHz, asynchronous to ``clk_core``) runs the AHB-Lite register slave.

Ports
-----

All stream ports are on ``clk_core``. All AHB ports are on ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk_core``
     - in
     - 1
     - core clock, 1.111 ns, or 1.000 ns for the 2.0 product
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous to both clocks
   * - ``edge_valid``, ``edge_ready``
     - in, out
     - 1, 1
     - edge stream handshake
   * - ``edge_data``
     - in
     - 320
     - edge beat
   * - ``active_valid``, ``active_ready``
     - in, out
     - 1, 1
     - active-vertex stream handshake
   * - ``active_data``
     - in
     - 256
     - active beat
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - feature fill stream handshake
   * - ``fill_data``
     - in
     - 128
     - fill beat
   * - ``psum_valid``, ``psum_ready``
     - out, in
     - 1, 1
     - partial-sum stream handshake
   * - ``psum_data``
     - out
     - 192
     - partial-sum beat
   * - ``hclk``
     - in
     - 1
     - register clock, 3.333 ns
   * - ``hresetn``
     - in
     - 1
     - register reset, active low, held low by the bus for at least one ``hclk`` edge
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - scan chains 0 to 15 on ``clk_core``, chain 16 on ``hclk``

``FEATURE_BANKS`` and ``PSUM_BANKS`` are the size parameters of the top module ``sgu``. Each may
be 5, 6 or 7. Two blocks are delivered: the product with 5 and 5 (ID 0x5347_5505 in release
2.3), and from release 1.5 the six-bank derivative with 6 and 6 (ID 0x5347_6605). Both have the
same ports and the same south pin order, and the ID register reports the counts.

Streams
-------

Every stream transfers a beat on a rising ``clk_core`` edge where valid and ready are both high.
Each ready and ``psum_valid`` is driven straight from a flop. The sender may raise valid without
waiting for ready, and must hold valid and data until the transfer. Ready may fall without a
transfer. Behind each pin there is a two-beat buffer, so the edge and active ports can take up to
two beats more than the logic behind them has consumed. The fill port never takes a beat beyond
the current load.

Edge beat
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - content
   * - ``48i+15 : 48i``
     - source vertex of edge slot i (i = 0 to 5)
   * - ``48i+31 : 48i+16``
     - destination vertex of slot i
   * - ``48i+47 : 48i+32``
     - BF16 weight of slot i
   * - ``293 : 288``
     - present mask, one bit per slot, filled from slot 0 upwards
   * - ``294``
     - last beat of a tile
   * - ``295``
     - end of the pass, set only together with bit 294
   * - ``319 : 296``
     - reserved, ignored

Sources never decrease within a tile, across beats and across slots. A beat with no present edge
is legal only as the last beat of a tile, so an empty tile is a single such beat.

Active beat
~~~~~~~~~~~

Sixteen 16-bit vertex IDs, entry j in bits ``16j+15 : 16j``, never decreasing within a tile's list.
Vertex 0xFFFF is reserved. Each tile's list ends with a beat whose entry 15 is 0xFFFF (the
terminator), and every 0xFFFF entry is padding that matches no edge.

Fill beat
~~~~~~~~~

Four 32-bit words. Within a tile, word q = 4t + j is word j of fill beat t. It holds the feature of
source ``base + 2q`` in bits 15:0 and of source ``base + 2q + 1`` in bits 31:16. A tile's fill is
exactly 64 x ``FEATURE_BANKS`` beats (320 at five banks, 384 at six), covering 512 x ``FEATURE_BANKS``
consecutive sources from the tile's base.

Partial-sum beat
~~~~~~~~~~~~~~~~

Pair j (j = 0 to 3) is ``psum_data[48j+47 : 48j]``, with the key in bits 15:0 and the FP32 sum in
bits 47:16. An empty slot carries key 0xFFFF and sum 0x80000000. Pairs fill from slot 0 upwards.
No beat carries the same key twice. A beat of four empty slots is the end marker of a pass. A key
may appear in several beats of a pass, and the stream engine adds up all sums it receives for a
key.

Tiles and passes
----------------

A tile is a block of 512 x ``FEATURE_BANKS`` consecutive source vertices (2,560 at five banks,
3,072 at six). A
pass is a run of tiles. Partial sums stay in the block from one tile to the next, so a destination
keeps accumulating across tiles until another key displaces it or the pass ends.

Normal operation is the following sequence.

#. Software writes TILE_BASE with the first source of the pass and sets CTRL.ENABLE.
#. LOAD. ``fill_ready`` is high while ENABLE is set, until the tile's 64 x ``FEATURE_BANKS``
   fill beats (320 at five banks, 384 at six) have been accepted, and it is low in the cycle
   after the last of them. The block takes the base from its copy of TILE_BASE when it accepts
   the first fill beat of a pass, and adds 512 x ``FEATURE_BANKS`` to it at the first fill beat of
   every later tile of the pass. The base is 16 bits wide and the addition wraps modulo 65,536,
   so a pass should end before its tiles pass vertex 0xFFFE.
#. RUN. The edge and active streams are consumed. The beat with bit 294 ends the tile's edges,
   and the block then consumes active beats up to and including the terminator.
#. The next tile's LOAD starts as soon as the last edge beat of the current tile has finished
   its feature reads, while its products are still on their way to the partial-sum banks.
#. After a beat with bit 295 the block drains, then evicts every valid partial sum, then sends
   the end marker. The next pass's RUN starts once the end marker has entered the output buffer,
   where it may still wait for ``psum_ready``. The next pass's pairs follow it. Its fill may
   already have been taken during the drain.

The edge and active streams may be presented at any time. Their beats wait at the pins until
their tile is in RUN. ENABLE gates only the fill, so a tile already loaded runs to its end
with ENABLE clear.

Software must write TILE_BASE before it sends the first fill beat of a pass. Copies of TILE_BASE
and CTRL reach the core within 16 ``hclk`` cycles plus 16 ``clk_core`` cycles of the write. Once
the copy of a CTRL write that sets ENABLE has reached the core, ``fill_ready`` rises within two
more ``clk_core`` edges when a tile is in LOAD. After a CTRL write that clears ENABLE, no fill
beat is taken later than 16 ``hclk`` plus 17 ``clk_core`` cycles after the write's data phase.

Edges that are dropped
~~~~~~~~~~~~~~~~~~~~~~

The feature index is ``idx = src - base``, computed in 17 bits. An edge whose source is active is
dropped, counted under range drops and flagged in STATUS.RANGE_ERROR if the subtraction borrows,
if idx is 512 x ``FEATURE_BANKS`` or more, or if its destination is 0xFFFF. An edge whose source is
0xFFFF is always dropped, counted and flagged. An edge whose source is not active is not kept,
whatever its index, and is not counted as a drop. A dropped edge produces no update.

STATUS.ORDER_ERROR is raised when a present source is smaller than the previous present source of
the same tile, when an active ID other than 0xFFFF is smaller than the previous ID other than 0xFFFF
in the same tile's list, or when a beat with no present edge is not the last beat of its tile. The block
carries on. Results of the affected tile, and the pass's sums of every key that its edges name,
are then unspecified, but the block keeps every stream protocol and the following passes are
correct.

Arithmetic
~~~~~~~~~~

The product is BF16 x BF16 to FP32 and the sum is FP32 + FP32, with these rules.

- A BF16 subnormal input counts as zero of its sign.
- A product is exact unless its exponent leaves the FP32 normal range.
- A product or sum below the normal range becomes zero with its sign.
- Sums round to nearest, ties to even. Overflow gives infinity with the sign.
- Every NaN result, and 0 x infinity and infinity - infinity, is 0x7FC00000.
- x + (-0) is x, (+0) + (-0) is +0, and (-0) + (-0) is -0.
- A key's first update stores its product as the sum, so a lone -0 leaves as -0.

Updates to one key from different lanes are added in an unspecified order, so sums compare
exactly only where every partial sum is exact in FP32.

Registers
---------

The slave decodes ``haddr[11:0]``. Word reads (``hsize`` = 3'b010) of the offsets below, and word
writes to CTRL, STATUS and TILE_BASE, are OKAY with no wait state. Every other transfer gets the
two-cycle ERROR response and changes no register but BUS_ERROR: other sizes, unmapped offsets, and
writes to the read-only registers (ID and every offset from 0x010 to 0x030). The ERROR response
holds ``hreadyout`` low with ``hresp`` high for one cycle, then completes with both high. IDLE and
BUSY transfers, and cycles with ``hsel`` or ``hready`` low, are not transfers to the slave: they
get OKAY with no wait state, at any address, and leave BUS_ERROR as it is. In
releases 1.0 to 1.2 a word write to a read-only register was ignored with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 15 20 12 53

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x5347_0000 + ``FEATURE_BANKS`` x 0x1000 + ``PSUM_BANKS`` x 0x100 + release code
       (0x5347_5505 at five banks, 0x5347_6605 at six). The release code is 0x05 in release 2.3,
       0x04 in 2.2, 0x03 in releases 1.3 to 2.1, 0x02 in releases 1.1 and 1.2, and 0x01 in 1.0.
   * - 0x004
     - CTRL
     - RW
     - bit 0 ENABLE, bit 1 COUNTER_CLEAR (writes 1 to clear every counter, reads 0)
   * - 0x008
     - STATUS
     - RO, W1C
     - bits 2:0 tile state, bit 3 core in reset, also set during the clear that follows it (state
       CLEAR), bit 4 RANGE_ERROR, bit 5 ORDER_ERROR, bit 6 BUS_ERROR (new in release 1.3, reads 0
       before)
   * - 0x00C
     - TILE_BASE
     - RW
     - bits 15:0 first source vertex of a pass
   * - 0x010
     - TILES
     - RO
     - tiles whose last beat has finished its feature reads
   * - 0x014
     - EDGES_ACCEPTED
     - RO
     - present edges of edge beats that have left the two-beat pin buffer, so up to two accepted
       beats are not yet counted
   * - 0x018
     - EDGES_KEPT
     - RO
     - edges whose source is active and that the range rule keeps
   * - 0x01C
     - RANGE_DROPS
     - RO
     - edges dropped by the range rule
   * - 0x020
     - UPDATES
     - RO
     - updates entering a partial-sum bank
   * - 0x024
     - EVICTIONS
     - RO
     - non-empty pairs passed to the output buffer, which holds up to two beats ahead of
       ``psum_data``
   * - 0x028
     - REPEAT_STALLS
     - RO
     - bank cycles in which an update waits for an in-flight sum of its own key
   * - 0x02C
     - RUN_CYCLES
     - RO
     - ``clk_core`` cycles in state RUN
   * - 0x030
     - PSUM_STALLS
     - RO
     - ``clk_core`` edges at which ``psum_valid`` is high and ``psum_ready`` is low, whatever the
       tile state (new in release 1.1, an unmapped offset in 1.0)

The tile state codes are 0 CLEAR, 1 LOAD, 2 RUN, 3 DRAIN and 4 FLUSH. Bits not listed read 0,
and writes to them are ignored. The counters are 32 bits and wrap. STATUS and the counters are
copies of the core's, so a read never waits on the core.

The counters live in the core and count events at ``clk_core`` edges. A COUNTER_CLEAR acts on
all of them at one ``clk_core`` edge C, within 16 ``hclk`` cycles plus 16 ``clk_core`` cycles of
the data phase of its write: events at edges up to and including C are dropped, and events at
later edges are counted. A read returns the counts of one ``clk_core`` edge, at most 16 ``hclk``
cycles plus 16 ``clk_core`` cycles before the read's address phase, so a counter read while its
events have stopped for that long is exact. A read of STATUS returns bits 5:0 of one
``clk_core`` edge within the same bound. The core reset clears every counter, and while
STATUS shows the core in reset the counters read 0.

PSUM_STALLS shows how long the stream engine holds the output off. Together with EVICTIONS it
tells whether the stream engine limits the rate of a unit.

RANGE_ERROR and ORDER_ERROR are sticky in the core. Writing 1 to bit 4 or 5 of STATUS sends a
clear request to the core, which applies it exactly once. A STATUS clear acts within 16 ``hclk``
cycles plus 16 ``clk_core`` cycles of the data phase of its write, and until then reads may still
show the flag.

BUS_ERROR is sticky in the slave, on ``hclk``. Every ERROR response sets it, at the ``hclk`` edge
that ends the response's first cycle (where ``hreadyout`` is low). A word write to STATUS with bit
6 set clears it at the edge that ends the write's data phase, so a read right after the write
returns 0 unless another ERROR came between. No data phase completes on an edge that sets the
flag, because ``hreadyout`` is low in the cycle before it, so a clear and a set never act on the
same edge. A clear whose data phase runs with the address phase of an erroring transfer acts
first, and the ERROR then sets the flag again one edge later.

The release history of the register map:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - release
     - change
   * - 1.0
     - first release, release code 0x01
   * - 1.1
     - PSUM_STALLS at 0x030, release code 0x02
   * - 1.2
     - new layout of 1.1, no change at the ports or registers
   * - 1.3
     - ERROR response to writes to read-only registers, STATUS bit 6 BUS_ERROR, release code 0x03
   * - 1.4
     - new layout of 1.3, no change at the ports or registers; release code 0x03 as in 1.3
   * - 1.5
     - the product unchanged from 1.4; adds the six-bank derivative, the same registers with
       ID 0x5347_6603 (release code 0x03)
   * - 2.0
     - the product at 1.0 GHz as well as 900 MHz, on a new layout; no change at the ports or
       registers, release code 0x03; the derivative laid out again at 900 MHz
   * - 2.1
     - power recovery on new layouts of both blocks; no change at the ports or registers,
       release code 0x03
   * - 2.2
     - ``hresetn`` alone clears ENABLE in the core and stops the fill (see Resets); release code
       0x04; both blocks changed in metal only
   * - 2.3
     - register copies keep their words and events through a reset of either side of any
       allowed width, and the stream readies and ``psum_valid`` are low at the third edge of a
       core reset (see Resets); release code 0x05; new layouts of both blocks

Resets
------

No port accepts a transfer while the logic behind it is in reset. After a reset of either side
alone, of any width allowed below, the register copies keep the bounds of Registers, every clear
written after the reset ends is applied exactly once, and the core's CTRL and TILE_BASE copies
hold only values that software wrote or their reset values. Both clocks must run at their
stated rates through either reset and for 100 ns after it. At power-on both resets must be
applied, and each must stay low for at least 100 ns with its clock running.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` may fall at any time and must stay low for at least one ``clk_core`` cycle. It
passes through a synchronizer for both edges, so ``clk_core`` must run. Count ``clk_core`` edges
from the pin's fall, which lies between edges 0 and 1 (a fall within the synchronizer's setup
time of edge 1 counts from edge 1 or from edge 2). ``edge_ready``, ``active_ready``,
``fill_ready`` and ``psum_valid`` are low at edge 3 and change only on clock edges, so the last
transfer on these ports is at edge 2, and pairs of a cut pass can leave on ``psum_data`` up to
edge 2. The logic behind the ports is reset at edge 3. The core leaves reset on the fourth edge
after the pin rises.
The reset clears the tile state, every queue and every partial sum. It also clears RANGE_ERROR
and ORDER_ERROR. The block then clears its 64 x ``PSUM_BANKS`` entries, which takes 64 cycles,
before any ready rises again. After the clear the tile state is LOAD. The stream engine must
restart the pass, with its first fill beat. It discards the pairs it has received of the cut
pass, since the restarted pass sends every sum again. CTRL and TILE_BASE keep their values,
STATUS shows the core in reset after any core reset, one cycle long or more, until the first
copy after the core leaves reset, and the copies of CTRL and TILE_BASE reach the core again by
themselves. BUS_ERROR belongs to the slave and keeps its value through a core reset, so a read of
STATUS in the first ``hclk`` cycle after the core leaves reset shows bit 6 as it was before. A pass therefore restarts without a register write as long as TILE_BASE still holds
its base. If software has already written the next pass's base, it must write the restarted
pass's base again before the stream engine sends the first fill beat.

hclk reset alone
~~~~~~~~~~~~~~~~

``hresetn`` is sampled on ``hclk`` edges like any other AHB input, and a transfer in the first
address phase after it rises is taken. The reset returns every register to its reset value: CTRL
and TILE_BASE read 0, BUS_ERROR is cleared, and the counter and STATUS copies read 0 and 0x08
(core in reset) until the first copy after the reset arrives, within 16 ``hclk`` cycles plus 16
``clk_core`` cycles of the rise. The status copy keeps running through the bus reset, so a read of
STATUS in the first cycle after the reset returns BUS_ERROR and bits 31:7 clear, and bits 5:0
either as 0x08 or as the core's, where a copy landed on the edge of the rise. An ERROR response
cut short by the reset leaves BUS_ERROR clear. The counters themselves live in the core and keep
counting through the bus reset. A COUNTER_CLEAR or STATUS clear whose write came before the reset
may be applied or dropped, and the bus reset never clears a counter or a flag by itself.

From release 2.2 the bus reset also reaches the core. ``hresetn`` sets a restart flag of the
control copy on ``hclk``, the flag enters ``clk_core`` through a two-flop synchronizer, and while
the synchronizer's output is high the core's copy of ENABLE is held at 0. Let H be the ``hclk`` edge at
which ``hresetn`` is first sampled low, and count ``clk_core`` edges from the first one after H.
The table gives the latest edge for each step. Since the bus drove the pin low one ``hclk`` cycle
before H, ENABLE reads 0 in the core within one ``hclk`` cycle plus four ``clk_core`` cycles of
that launch.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - latest ``clk_core`` edge after H
   * - the synchronizer's output is high
     - third
   * - ENABLE reads 0 in the core
     - fourth
   * - last fill beat that may be taken (``fill_valid`` and ``fill_ready`` high at the edge)
     - fifth
   * - ``fill_ready`` low, as left by that edge, until a CTRL write with ENABLE set made after
       the rise reaches the core
     - after the fifth

A beat taken up to that edge is written to its bank as usual. A beat offered after it is not
taken, whether or not ``fill_valid`` was high before H. The flag is set at H, and
the path from it to the synchronizer is bounded to 500 ps, so the synchronizer's first flop holds
the flag from the second edge on.
``hresetn`` itself is timed against ``hclk`` alone, as before.

ENABLE stays 0 in the core after ``hresetn`` rises, until software writes CTRL with ENABLE set.
Every copy sent after the rise carries the registers' values, so ENABLE is 0 in them until that
write. A copy of CTRL that was in flight when ``hresetn`` fell either lands before the synchronizer's
output rises, and ENABLE is then cleared with the rest, or never lands, because the core takes no
copy from then until the control copy has restarted. It cannot set ENABLE again, even when the
reset is released before it would have landed. A CTRL write in the first cycle after the rise is
taken, and its copy reaches the core as any write's does.

The bus reset leaves the core's tile state, its queues, its partial sums and the base of the
pass in progress alone. What it does to a tile depends on where the tile is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - tile at H
     - outcome
   * - loaded, waiting for RUN or in RUN
     - runs to its end, because ENABLE gates only the fill
   * - draining (after a beat with bit 295)
     - drains, evicts every valid sum and sends the end marker; a fill of the next pass that had
       started during the drain stops as a half-filled tile does
   * - half filled
     - the fill stops within the bound; the beats taken stay written. Once ENABLE is set again,
       ``fill_ready`` rises and the tile takes its remaining beats, so the stream engine must
       offer the rest of that tile, not a new one
   * - fill held off (``fill_valid`` low, or no tile in LOAD)
     - nothing is taken after the fifth edge, and ``fill_ready`` stays low after the reset until
       ENABLE is set

The core's base of the pass in progress, taken from the copy of TILE_BASE at the pass's first
fill beat, is not changed by the reset. A pass that was cut by it resumes once ENABLE is set
again, with its own base, and TILE_BASE written after the reset takes effect at the first fill
beat of the next pass. The core's copy of TILE_BASE reads 0 from the first copy after the reset
until software writes it. To abandon a cut pass instead, software also pulses ``rst_core_n``,
writes TILE_BASE and CTRL, and the stream engine restarts the pass with its first fill beat.

Releases 1.0 to 2.1 kept the core's copies of CTRL and TILE_BASE while ``hresetn`` was low. A
reset that came with a copy's request in flight cleared ENABLE by the next copy, and any other
kept it, so ``fill_ready`` could stay high and fill beats could be taken through the bus
reset.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each reset acts as it does alone, in any order and overlap. The core reset clears the tile state,
the queues and the partial sums, and ENABLE is 0 in the core while either reset holds it. Once
both have ended, ENABLE reaches the core only from a CTRL write made after ``hresetn`` rose, and
the stream engine restarts the pass with its first fill beat. TILE_BASE must be written before
that beat, because the bus reset cleared it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - several edges of one beat read one feature word
     - one read serves them all in the same cycle
   * - several edges of one beat read different words of one bank
     - the reads go one per cycle; the beat waits until all are done
   * - updates to one key in flight together
     - each is added exactly once; a repeat waits for the earlier sum, 4 - d cycles when it reaches its bank d = 1 to 3 cycles after its key and none from 4 on, so 3 for each back-to-back repeat, each counted in REPEAT_STALLS; the order across lanes is free, within a lane it is the edge order
   * - updates to two keys that share a bank index
     - the later update displaces the earlier key, whose sum is evicted; no update is lost
   * - a fill beat and edge reads on one feature bank
     - they cannot meet: a tile's fill is taken only after the previous tile's reads are done
   * - a key displaced several times while ``psum_ready`` is low
     - its pairs leave in separate beats; one beat holds at most one pair from each bank and never a key twice
   * - a register write while the copy to the core is in flight
     - the write completes at once; the core follows the last value written
   * - two TILE_BASE writes while ``rst_core_n`` is held low
     - the core takes the later value
   * - COUNTER_CLEAR and a counter event in one core cycle
     - the counter becomes 0 and the event is not counted
   * - COUNTER_CLEAR at edge C and a ``psum_ready`` stall at C (new in release 1.1)
     - PSUM_STALLS becomes 0 and that stall is not counted; stalls at later edges are counted
   * - a ``psum_ready`` stall while ``rst_core_n`` is low (new in release 1.1)
     - the core reset clears PSUM_STALLS, and ``psum_valid`` is low from the third ``clk_core``
       edge after the pin falls, so no stall is counted until the core leaves reset
   * - ``hresetn`` alone while ``psum_ready`` stalls (new in release 1.1)
     - the core keeps counting; PSUM_STALLS reads 0 until the first copy after the reset arrives,
       then the core's count, stalls during the bus reset included
   * - a read of PSUM_STALLS while stalls continue (new in release 1.1)
     - the read returns the count of an edge at most 16 ``hclk`` plus 16 ``clk_core`` cycles
       earlier and never waits
   * - STATUS clear and a new error in one core cycle
     - the flag stays set
   * - a STATUS write with bit 6 set in the data phase, and an erroring transfer in the address
       phase of the same edge (new in release 1.3)
     - the clear acts at that edge and the ERROR sets BUS_ERROR at the next, so the flag ends set
       and a later read of STATUS shows it
   * - a STATUS write with bit 6 set right after an ERROR response (new in release 1.3)
     - the flag was set at the end of the ERROR's first cycle, and the write clears it
   * - an ERROR response while ``rst_core_n`` is low (new in release 1.3)
     - the slave answers as usual and sets BUS_ERROR; the core reset does not touch it
   * - back-to-back AHB transfers
     - each completes in order with no wait state; a read after a write to the same register returns the new value
   * - fill beats offered every cycle while ``hresetn`` falls (new in release 2.2)
     - beats up to the fifth ``clk_core`` edge after H may be taken, and each one taken is
       written; none is taken after it until ENABLE is set again
   * - a CTRL write with ENABLE set whose copy is in flight when ``hresetn`` falls (new in
       release 2.2)
     - ENABLE reads 0 in the core from the fourth edge after H at the latest and stays 0 after
       the reset until CTRL is written again
   * - a fill beat offered in the first ``clk_core`` cycle after ``hresetn`` rises (new in release
       2.2)
     - not taken; ``fill_ready`` rises only after a CTRL write with ENABLE set has reached the core
   * - a CTRL write in the first cycle after ``hresetn`` rises (new in release 2.2)
     - taken; its copy reaches the core within 16 ``hclk`` plus 16 ``clk_core`` cycles and the
       fill resumes
   * - ``hresetn`` while a tile runs or drains (new in release 2.2)
     - the tile finishes, drains and sends the end marker; only the fill stops
