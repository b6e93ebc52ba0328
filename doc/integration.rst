Integration notes
=================

Backsaw-SGU is one flat ASAP7 hard macro. The die tiles 64 copies of one layout, so every copy
has the same pins, timing views and power figures. These notes are for the engineer who places
the copies and times and powers the level above. Figures come from the release run
``release_1_0`` (commit ``d16fb1e``) unless a row names another run. Figures on paths through the
SRAMs, power and IR drop are estimates, because the SRAM views of the kit are typical only.

Views
-----

``make views`` writes every view from the final database of the run into
``build/flow/f5p5/views/``. Each timing view comes from a session with its corner alone, because a
session with several corners loaded gives every model the slow corner's clock-to-output, which hides
hold misses at the level above.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - file
     - content and how it is made
     - how it is checked
   * - ``sgu.gds``
     - the routed layout with the standard cells merged from the kit's GDS. The two SRAM masters
       (``fakeram7_256x32``, ``fakeregfile_64x64``) are streamed as empty cells, because the kit
       ships them as LEF only. They must be filled from the memory compiler's GDS.
     - sign-off DRC and LVS on this file
   * - ``sgu.lef``
     - abstract from the final database: 1,030 signal pins (904 on M5 on the south edge, 126 on M4
       on the west edge), VDD and VSS pins on the M8 and M9 straps, obstructions over the whole
       block on M1 to M7
     - read back alone; the build fails if a supply shape on M8 or M9 lies outside a supply pin or
       if M8 or M9 is blocked
   * - ``sgu_ss.lib``, ``sgu_tt.lib``, ``sgu_ff.lib``
     - timing models, one session a corner, written from the block's constraints without the input
       driving cell
     - ``make check-views`` (below)
   * - ``sgu.v``
     - netlist with scan, without taps and fill
     - equivalence and gate-level simulation in sign-off
   * - ``sgu_physical.v``
     - the same netlist with taps, fill and supply connections, for LVS at the level above
     - instance count equals the database's
   * - ``sgu_ss.spef``, ``sgu_tt.spef``, ``sgu_ff.spef``
     - parasitics of the final layout by corner
     - read by the view check's block session
   * - ``sgu_func.sdc``, ``sgu_shift.sdc``
     - the block's constraints by mode after the clock tree, with propagated clocks
     - read back against ``sgu.v`` with no unmatched object
   * - ``sgu_south.pins``, ``sgu_south_routed.pins``
     - the committed south pin order and the order read back from the routed database
     - the build fails unless the two agree
   * - ``sgu_cell_audit.txt``
     - every master of the routed database with its count, Vt and status on the approved list
     - fails on any withdrawn master; 0 withdrawn
   * - ``sgu_scan_chains.txt``
     - each scan chain's clock, length and flop order
     - ``make check-scan`` shifts through every chain
   * - ``MANIFEST``
     - checksum of every file, the commit and the run
     - the build fails on a missing or unlisted file

Pins and abutment
-----------------

The four streams sit on the south edge on M5, from west to east fill, edge, active and partial
sum, each bus in bit order as the stream engine's interface definition gives it. The order is
written by ``make south-pins`` from the port table of ``interface.rst`` into
``flow/sgu_south.pins``. The AHB port, both clocks, both resets, ``scan_en``, ``test_mode`` and the
scan ports sit on the west edge on M4.

The south edge abuts the stream engine. The north and east edges carry no signal pins, so copies
may abut there. The core is inset 1.08 um from the die edge on every side.

Clocks and port budgets
-----------------------

The port budgets count from the clock arrival at the block's registers. In the block's own
constraints each budget is referred to one register near the mean arrival (the reference register),
so the outside logic is assumed to be clocked in step with the block's registers. The parent must
therefore deliver ``clk_core`` and ``hclk`` to the block's pins early by the block's insertion
delay, relative to the neighbour's registers.

.. list-table:: Clock arrival at the block's registers, from its clock pin (``make check-views``, ``release_1_0``)
   :header-rows: 1

   * - corner
     - clock
     - mean
     - reference register, early
     - reference register, late
   * - SS
     - ``clk_core``
     - 260.1 ps
     - 238.8 ps
     - 281.4 ps
   * - SS
     - ``hclk``
     - 131.6 ps
     - 120.9 ps
     - 142.3 ps
   * - FF
     - ``clk_core``
     - 155.6 ps
     - 143.7 ps
     - 167.4 ps
   * - FF
     - ``hclk``
     - 74.4 ps
     - 68.7 ps
     - 80.0 ps

.. list-table:: Port budgets (outside delay at the block's pins)
   :header-rows: 1
   :widths: 45 25 30

   * - ports
     - outside delay
     - load
   * - ``edge_*``, ``active_*``, with their readies
     - 445 ps
     - 5 fF
   * - ``fill_*``, with ``fill_ready``
     - 610 ps
     - 5 fF
   * - ``psum_*``, with ``psum_ready``
     - 500 ps
     - 5 fF
   * - AHB
     - 1,670 ps
     - 10 fF

Every stream input is captured in a flop and every stream output, readies included, comes from a
flop, so no combinational path crosses the block.

To time the block from its views in a parent:

- keep the clocks that reach the block propagated. With ideal clocks the timer shifts the model's
  clock pin by its own clock-tree arcs;
- set each input delay to the budget plus the reference register's arrival, late for ``-max`` and
  early for ``-min``, and each output delay to the budget less the arrival, early for ``-max`` and
  late for ``-min``;
- apply the parent's own OCV derates (0.95 and 1.05 on cell and net delays) to the model as to any
  cell. Its clock-to-output arcs carry no derate. Never add a ``-cell_check`` derate, because the
  setup and hold arcs already contain the block's;
- expect the model to be pessimistic on outputs by the block's common-path credit, up to 21.2 ps at SS and 11.1 ps at FF;
- do not time ``rst_core_n`` against the model. Its bound in the block ignores clock latency, which
  the model's arcs cannot express.

``make check-views`` times the views so in an empty parent and compares every port with the
routed block at the same corner (``runs/view_check.rst``). At SS and FF in functional mode and at
SS in shift mode every port agrees within 0.9 ps once the common-path credit is taken out.

Resets
------

Each domain can be reset alone, and no port accepts a transfer while the logic behind it is in
reset (``interface.rst``).

- ``rst_core_n`` may fall at any time and must be held low while ``clk_core`` runs. By the third
  ``clk_core`` edge after it falls, every stream ready and ``psum_valid`` is low. The core leaves
  reset on the fourth edge after the pin rises, then clears its partial-sum entries for 64 cycles
  before a ready rises. The stream engine restarts the pass with its first fill beat.
- ``hresetn`` is sampled on ``hclk`` edges like any AHB input and must meet the AHB budget. A
  transfer in the first address phase after it rises is taken. A running tile finishes, and the
  block then waits with ``fill_ready`` low until software sets ENABLE again.

Power
-----

The supply pins are the M8 and M9 straps of VDD and VSS. The sign-off drop analysis feeds each
rail at 18 points on the M9 straps, three rows of six about 43 x 42 um apart and centred on the
die (``signoff/sgu.toml``, ``[power]``). The chip's bump array must give the block feed points at
least as close as these.

.. list-table:: Power and static drop on the workload run (estimates, ``release_1_0``)
   :header-rows: 1

   * - figure
     - value
   * - power at TT
     - 98.2 mW (72.7 mW of it in the ten SRAMs)
   * - drop on VDD
     - 1.83% (12.8 mV), at the register file of partial-sum bank 3
   * - drop on VSS
     - 1.89% (13.2 mV), at the register file of partial-sum bank 4

The specification allows 2% static drop per rail inside the block, and the block uses nearly all
of it. The drops of the package, the bumps and the top grid add to the block's own, so the die's
budget must leave the block its 2% share. The worst points are the partial-sum register files on
the north edge.

Scan
----

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high. ``test_mode``
also bypasses the core reset synchronizer, so the tester drives the core reset from the pin.

.. list-table:: Scan chains (``release_1_0``)
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - data at ``scan_out``
   * - 0 to 14
     - ``clk_core``
     - 1,197
     - inverted
   * - 15
     - ``clk_core``
     - 1,184
     - not inverted
   * - 16
     - ``hclk``
     - 318
     - not inverted

The scan flops of ASAP7 have only an inverting output, so each flop passes its data on inverted,
and a chain with an odd number of flops delivers its data inverted.
``sgu_scan_chains.txt`` lists every chain in shift order, and ``make check-scan`` shifts a pattern
through all of them in simulation.

What the views do not model
---------------------------

- The SRAM views are typical only. The constraints derate the SRAMs by 10% instead of 5%, and
  every timing figure through an SRAM, the power and the drop are estimates until the memory
  compiler's corner views replace them.
- The Liberty models carry no crosstalk, and the SPEF carries coupling capacitance that no
  crosstalk analysis has used.
- The GDS holds the SRAMs as empty cells.
- No router at the level above has been run against the abstract. Its obstructions cover the
  whole block on M1 to M7, pin edges included, as the layout tool writes them.
- The models have no power tables for the SRAMs beyond what their Liberty gives.

Release 1.1
-----------

Release 1.1 adds the counter PSUM_STALLS at 0x030 and reads 0x02 as the ID's release code
(``interface.rst``). It is a functional ECO on the 1.0 layout (``plan.rst``, Release 1.1 ECO), so
the level above keeps the 1.0 abstract and pin order, and only retimes with the 1.1 timing
models. ``make eco-views`` writes the 1.1 views into ``build/eco/flow/f5p5/views/``, the same set
of files as 1.0, with the same checks, and ``make eco-checks`` runs the view check on them at SS
and FF. ``make eco-port-diff`` compares the 1.1 models with the 1.0 ones arc by arc. These
targets stay at commit dfec6f7. Figures below come from the release run ``release_1_1``
(``runs/eco_1_1.rst``).

The table gives the largest change of any entry of each arc's table (slew and load), so it
overstates the change at the usual operating point. Arcs that moved by less than 0.5 ps are
left out.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view or arc
     - change at SS
     - change at FF
   * - LEF abstract (pins, obstructions, supplies)
     - none, byte for byte
     - none
   * - south pin order, routed and committed
     - none
     - none
   * - ``hrdata`` clock to output
     - up to +297 ps (read multiplexer gains an input)
     - up to +113 ps
   * - ``haddr`` setup and hold
     - setup up to +144 ps, hold -52 to +17 ps (address decode)
     - setup up to +65 ps, hold -21 to +9 ps
   * - ``hresetn`` setup, ``hreadyout`` clock to output
     - +29 ps, -22 ps
     - +12 ps, -9 ps
   * - ``hwdata``, ``hsize``, ``hwrite``, ``hready``, ``hresp``
     - within 6 ps
     - within 3 ps
   * - ``psum_valid`` clock to output
     - up to +10 ps (the stall gate loads the output flop's net)
     - up to +4 ps
   * - ``psum_ready`` setup and hold
     - +1.4 ps, -0.9 ps
     - +0.9 ps, -0.7 ps
   * - ``edge_data``, ``fill_data`` setup and hold
     - within 6 ps (clock leaves shared with new flops)
     - within 3 ps
   * - ``scan_out`` clock to output, ``scan_in`` setup and hold
     - up to +96 ps on chains 4 and 16, which end on new flops; within 7 ps
     - up to +37 ps; within 3 ps
   * - clock tree paths of ``clk_core`` and ``hclk``
     - within 3 ps
     - within 2 ps

The AHB arcs keep more than a nanosecond of their 1.67 ns budgets, and sign-off of the 1.1 layout
passes every port budget. Chain 4 grows from 1,197 to 1,262 flops and no longer inverts, since
its flop count is now even; chain 16 grows from 318 to 350 and keeps its polarity
(``sgu_scan_chains.txt`` of the 1.1 views). Power on the
workload rises by 0.1 mW and the static drop does not change (``runs/eco_1_1.rst``), so the
power-grid notes above hold for 1.1.

Release 1.2
-----------

Release 1.2 is a new layout of the 1.1 function (``plan.rst``, Release 1.2 re-implementation) that
replaces 1.1 in the die. The abstract is 1.1's: ``make port-diff`` found the LEF, with its supply
pins on M8 and M9 and its obstructions, byte for byte the same as 1.1's, and the routed south pin
order the same. The west pins stand where 1.0 placed them (``flow/sgu_west.pins``), and
sign-off's frozen check holds ports, pin shapes, pin order and outline to the 1.0 final DEF. The
views are those of ``make views``, with the same checks as before.

The timing models change, since the layout is new. ``make port-diff`` compares them with 1.1's arc
by arc at SS and FF. The table gives the range of change over each arc's table entries (slew and
load); a positive setup or hold change asks more of the level above, a positive clock-to-output
change is later. Figures come from run ``impl12_e`` (``runs/recovery_1_2.rst``), which the
clean-clone run ``release_1_2`` rebuilt byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view or arc
     - change at SS
     - change at FF
   * - LEF abstract (pins, obstructions, supplies)
     - none, byte for byte
     - none
   * - south pin order, routed and committed
     - none
     - none
   * - ``edge_data``, ``active_data``, ``fill_data`` hold
     - -50 to +65 ps (``fill_data``), up to +39 ps on the others
     - -29 to +18 ps
   * - ``edge_data``, ``active_data``, ``fill_data`` setup
     - -66 to +43 ps
     - -30 to +39 ps
   * - ``edge_valid``, ``active_valid``, ``fill_valid``, ``psum_ready`` hold
     - -1 to +43 ps
     - +3 to +17 ps
   * - ready and ``psum_valid`` clock to output
     - ``edge_ready`` and ``active_ready`` -6 and -22 ps, ``fill_ready`` -22 to -59 ps,
       ``psum_valid`` -20 to -25 ps
     - -30 to +14 ps
   * - ``fill_ready`` output slew
     - +105 to +122 ps
     - (not in the FF model's changes)
   * - ``psum_data`` clock to output
     - -62 to +35 ps
     - -14 to +15 ps
   * - AHB inputs setup (``haddr``, ``hsize``, ``hsel``, ``htrans``)
     - up to +74 ps
     - up to +38 ps
   * - ``hrdata`` clock to output
     - -280 to +5 ps
     - -103 to -4 ps
   * - ``scan_in`` setup and hold, ``scan_out`` clock to output
     - up to +68 ps, +64 ps, +96 ps
     - up to +35 ps, +19 ps, +67 ps
   * - ``clk_core`` clock tree path, early and late
     - -11 ps and +11 ps
     - -20 ps and -2 ps

The largest changes worse than 1.1 have these causes.

- Stream data and valid hold: 1.1 padded each input register's D with two or three hold buffers
  (about 40 ps); 1.2 has none on most of them and clocks those registers about 35 ps earlier
  from a branch of their own instead. The model counts from the clock pin, so the hold it asks
  at the pin rises where the lead is smaller than the buffers' delay. Sign-off keeps the
  specification's budget: zero minimum input delay from the mean clock arrival.
- Stream data setup moves both ways with the same lead and with the new placement of each
  register. Every stream keeps the specification's 445 and 610 ps input budgets at SS.
- ``fill_ready`` keeps the same output buffer (BUFx4), but its wire to the pin is longer in the
  new placement, so at the largest loads of the table its slew rises by up to 122 ps at SS. At
  the specification's 5 fF load it stays within 3 ps of 1.1's, inside the slew limits that
  sign-off checks.
- AHB setup rises by up to 74 ps against budgets of 1.67 ns that keep more than a nanosecond.
- Every chain's contents changed, and chains now start and end wherever the tree walk takes them,
  so the scan ports' arcs move by up to 96 ps. The chain list in the views (``sgu_scan_chains.txt``)
  replaces 1.1's, and scan patterns must be generated again.
- ``scan_en`` and ``test_mode`` get no hold repair inside the block. The tester must change them
  only while the clocks are stopped, as sign-off assumes by holding them constant in each mode.

Power on the workload is 98.2 mW against 1.1's 98.4 mW (estimate), and the static drop falls to
1.63% (VDD) and 1.68% (VSS) from 1.83% and 1.89% (estimates), so the power-grid notes above
hold with more margin. The layout carries 88 groups of spare cells (``plan.rst``), every standard
cell within 30 um of one, for fixes in metal only.

Release 1.3
-----------

Release 1.3 is a metal-only ECO of the 1.2 layout (``plan.rst``, Release 1.3 ECO). The die takes
it with 1.2's base layers, and only these masks change, as sign-off's frozen check and the ECO's
route stage establish (``runs/eco_1_3.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - masks
     - change
   * - M2, M3, M4 and V1, V2, V3
     - wires and vias of the 45 rerouted nets
   * - M1
     - only the landing of the new V1 vias on cell pins; no M1 wire is drawn
   * - every base layer, M5 to M9, V4 to V8, fill
     - none (frozen check: 0 changes on each)

The abstract is 1.2's: ``make eco-port-diff`` finds the LEF, with its supply pins and
obstructions, and the routed south pin order byte for byte the same. The views are in
``build/eco/flow/f5p5/views/`` and pass the view check. The timing models differ from 1.2's only
at the AHB ports, and by at most 0.5 ps elsewhere. The table gives the range of change over each
arc's table entries at SS and FF (run ``eco13_e``); a positive setup or clock-to-output change
asks more of the level above.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view or arc
     - change at SS
     - change at FF
   * - LEF abstract, south pin order
     - none, byte for byte
     - none
   * - ``haddr``, ``hsize`` setup
     - +110 to +153 ps
     - +48 to +79 ps
   * - ``haddr``, ``hsize`` hold
     - -137 to -12 ps
     - -66 to -5 ps
   * - ``hwrite`` setup, hold
     - +184 to +205 ps, -9 ps
     - +89 to +100 ps, -5 ps
   * - ``hwdata`` setup, hold
     - +1 to +78 ps (``hwdata[6]``), -22 to -1 ps
     - +1 to +40 ps, -11 to -10 ps
   * - ``hready``, ``hresetn``, ``hsel`` setup
     - +10 to +20, +3, +1 ps
     - +2 to +12, +1, under 0.5 ps
   * - ``hrdata`` clock to output
     - +1 to +77 ps (``hrdata[6]``, ``hrdata[0]`` +47 ps, other bits up to +47 ps)
     - +1 to +42 ps
   * - ``hreadyout`` clock to output
     - +31 to +75 ps
     - +15 ps
   * - ``hclk`` minimum period
     - +49 ps
     - +27 ps
   * - every other arc
     - at most 0.5 ps (one ``fill_data`` setup arc)
     - under 0.5 ps

The changes worse than 1.2 have these causes.

- The address phase now decodes writes to the read-only registers: ``haddr[5:2]`` and ``hwrite``
  pass through up to six spare gates and about 80 um of wire before the ERROR logic. ``hwrite``
  goes furthest, to a NAND2 of group 1 at the south end of the slave. The budget is the AHB input
  delay of 1.67 ns against 3.333 ns, and the worst path from an AHB input keeps 1,049 ps of setup
  slack at SS, against 1,053 ps in 1.2. ``hsize`` shares the same ERROR logic.
- ``hwdata[6]``, ``hready`` and ``hresetn`` now also feed the BUS_ERROR flop, through the clear
  and reset terms of group 7, about 30 um away.
- ``hrdata[6]`` passes the STATUS term through an AO22 of group 66 and ``hrdata[0]`` the ID term
  through an AO22 of group 1. Every ``hrdata`` bit moves because the read strobe's inputs,
  ``access_valid`` and ``access_write``, gained a load in group 67 and were routed again, about
  20 um longer. The output budget is 1.67 ns; the worst ``hrdata`` path keeps 822 ps of setup
  slack at SS, against 838 ps in 1.2.
- ``hreadyout``'s own net gained the input of the spare inverter that sets the flag, 20 um away.
- The ``hclk`` minimum period is the slowest internal ``hclk`` path, now the ERROR decode, far
  below 3.333 ns.
- The new wires add 0.4 fF beside the ``hclk`` port's net on the west edge, so every ``hclk``
  clock arrival is about 2.4 ps later at SS; the port skew on ``hclk`` stays 4.1 ps.
- At FF, ``hreadyout``'s fall-slew table has seven load points in 1.3 and six in 1.2, so the
  comparison cannot pair it point by point; at the six common points it moves by at most
  +0.5 ps.

The scan chain on ``hclk`` (chain 16) gains the BUS_ERROR flop after
``u_core_cdc.status_copy[79]`` and grows from 350 to 351 flops, with one more inversion; the
chain list in the views replaces 1.2's, and patterns for that chain must be generated again.
Software sees the register changes in ``interface.rst``: ERROR for writes to ID and 0x010 to
0x030, BUS_ERROR in STATUS bit 6, and the release code 0x03. Power (98.2 mW, estimate) and drop
(1.63% and 1.68%, estimates) are 1.2's.

Release 1.4
-----------

Release 1.4 is a new layout of the 1.3 function for the die's next tape-out (``plan.rst``, Release
1.4 respin), so every mask changes. The die takes it in place of 1.3 with nothing else changed:
the function, registers and ID value (0x5347_5503, release code 0x03 as in 1.3) are 1.3's, and
``make port-diff`` finds the LEF, with its supply pins and obstructions, and the routed south pin
order byte for byte 1.3's. Sign-off's frozen check finds ports, pins, pin order and outline as in
the 1.3 final DEF. The RTL differs from 1.3's only at reads that no operation reaches, and
``make equiv-1.3`` proves the two equal.

The timing models differ from 1.3's at most ports, as a new placement and tree give. The table
gives the range of change over each group's arcs and table entries (run ``impl14_a``,
``build/port_diff/``); a positive setup or clock-to-output change asks more of the level above,
a positive hold change asks the level above to hold its data longer.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - view or arc
     - change at SS
     - change at FF
   * - LEF abstract, south pin order
     - none, byte for byte
     - none
   * - ``edge_data``, ``active_data`` setup
     - -54 to +69 ps
     - -19 to +34 ps
   * - ``edge_data``, ``active_data`` hold
     - -36 to +40 ps
     - -23 to +13 ps
   * - ``edge_valid`` setup, hold
     - -48 to -27 ps, +13 to +42 ps
     - -31 to -23 ps, +1 to +12 ps
   * - ``fill_data`` setup, hold
     - -33 to +16 ps, -44 to +5 ps
     - -19 to +3 ps, -21 to -3 ps
   * - ``psum_ready`` setup, hold
     - +73 to +79 ps, -79 to -42 ps
     - +24 to +33 ps, -34 to -26 ps
   * - ``psum_data``, ``psum_valid`` clock to output
     - -47 to +63 ps
     - -53 to +31 ps
   * - stream ``*_ready`` clock to output
     - -122 to +51 ps (``fill_ready``)
     - -8 to +21 ps
   * - ``haddr``, ``hsize``, ``hwrite`` setup
     - -142 to -94 ps
     - -77 to -43 ps
   * - ``haddr``, ``hsize``, ``hwrite`` hold
     - +6 to +130 ps
     - +2 to +64 ps
   * - ``hwdata`` setup, hold
     - -46 to +37 ps, -7 to +22 ps
     - -25 to +17 ps, -4 to +13 ps
   * - ``hresetn`` setup; ``hready``, ``hsel``, ``htrans`` setup
     - +43 to +61 ps; -53 to -21 ps
     - +36 ps; -26 to -13 ps
   * - ``hrdata`` clock to output
     - -91 to +109 ps
     - -46 to +37 ps
   * - ``hreadyout``, ``hresp`` clock to output
     - +1 to +14 ps
     - -1 to +6 ps
   * - ``scan_in`` setup, hold; ``scan_out`` clock to output
     - -84 to +88 ps, -79 to +69 ps; -246 to +381 ps
     - -28 to +41 ps, -42 to +22 ps; -184 to +366 ps
   * - ``clk_core``, ``hclk`` minimum period
     - -7 ps, -69 ps
     - +16 ps, -30 ps

Some output arcs exist in one model only (a few ``hrdata``, ``psum_data``, ``fill_ready`` and
``scan_out`` bits): their last cell changed between an inverting and a non-inverting one, so
the model gives the other edge's arc. The changes have these causes.

- Every setup arc still fits its port budget (445, 610 and 500 ps on the streams, 1,670 ps on
  AHB, half a shift period on scan), and every hold arc the zero minimum input delay, since
  sign-off times the block against those budgets at every corner in both modes and passes
  (``runs/respin_1_4.rst``). The view check matches the models to the block's own timing within
  2 ps.
- The stream inputs land on the skid registers, whose clock now comes at most 34 ps ahead of the
  mean at SS instead of 26 to 54 ps (``plan.rst``, Port registers' clock). A register whose
  clock came later than in 1.3 asks less setup and more hold at its port, and the reverse. The
  hold arcs that worsen by more than 5 ps are on ``edge_data``, ``active_data`` and
  ``edge_valid`` (up to +42 ps at SS, +13 ps at FF), and each stays inside the zero minimum
  input delay.
- ``haddr``, ``hsize`` and ``hwrite`` passed through up to six spare gates and long ECO wires in
  1.3. The new synthesis decodes them in a few gates beside the slave, so setup falls by about
  100 ps and hold rises by as much, back to within 30 ps of 1.2's models (``hwrite`` setup
  +85 to +101 ps against 1.2, the ERROR decode that 1.2 did not have).
- ``psum_ready`` reaches the output skid and the collector through a new placement; its setup
  rises by up to 79 ps inside the 500 ps budget.
- ``hrdata``, ``psum_data``, the ready outputs and ``scan_out`` leave from registers that were
  placed again; the scan outputs' chain tails moved along the new tree, far inside the 10 ns
  shift period.

Every scan chain's contents changed, with 1,200 or 1,201 flops on each ``clk_core`` chain and
351 on ``hclk``. The chain list in the views replaces 1.3's, and patterns must be generated again.
Power is 98.1 mW at TT on the workload and the static drop 1.77% on VDD and 1.67% on VSS, both
estimates on the typical-only SRAM views (1.3: 98.2 mW, 1.63% and 1.68%). Software sees no
change from 1.3.

Six-bank derivative (release 1.5)
---------------------------------

Release 1.5 adds a second block for a second die: the 1.4 function at six feature and six
partial-sum banks, with twelve SRAMs, laid out on its own outline (``plan.rst``, Six-bank
derivative). The product, five and five banks, is unchanged. Figures in this section come from
run ``impl15_b`` with sign-off run ``signoff15_b`` (``runs/derivative_1_5.rst``), repeated by
the release run ``release_1_5``. Power, drop and SRAM paths are estimates on the typical-only
SRAM views.

``make views FEATURE_BANKS=6 PSUM_BANKS=6`` writes the derivative's views, the same files as the
product's, into ``build/flow/f6p6/views/``; ``make check-views FEATURE_BANKS=6 PSUM_BANKS=6``
checks its timing models against its own layout.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - product (``build/flow/f5p5/views/``)
     - derivative (``build/flow/f6p6/views/``)
   * - banks, SRAMs
     - 5 and 5; five ``fakeram7_256x32``, five ``fakeregfile_64x64``
     - 6 and 6; six of each
   * - ID register
     - 0x5347_5503
     - 0x5347_6603
   * - die (LEF ``SIZE``)
     - 250.56 x 126.36 um (31,661 um2)
     - 265.68 x 132.84 um (35,293 um2)
   * - south pins (M5)
     - 904, from x = 2.08 to 247.40 um, 0.273 um apart
     - 904 in the same order, from x = 2.08 to 263.60 um, 0.290 um apart
   * - west pins (M4)
     - AHB, clocks, resets at the 1.0 heights; scan ports below the core's top edge
     - AHB, clocks and resets at the same heights; the scan ports move up with the core's top edge
       (6.48 um)
   * - supply pins
     - M8 and M9 straps over the whole block
     - the same pattern over the larger block
   * - power at TT on the workload (sign-off, est.)
     - 98.1 mW
     - 114.5 mW
   * - static drop VDD, VSS (est.)
     - 1.77%, 1.67%
     - 1.68%, 1.41%
   * - assumed bumps, each rail
     - 6 x 3, centred on the die
     - 6 x 3 at the same pitch (43.2 x 42.12 um): VDD from x = 22.68 um, VSS from 33.48 um, rows
       at y = 24.30, 66.42 and 108.54 um (``signoff/sgu_f6p6.toml``)
   * - scan chains
     - 16 on ``clk_core`` (1,200 or 1,201 flops), 1 on ``hclk`` (351)
     - 16 on ``clk_core`` (1,320 or 1,321 flops), 1 on ``hclk`` (351)
   * - tile, fill
     - 2,560 sources, 320 fill beats
     - 3,072 sources, 384 fill beats
   * - sustained rate, bench workload
     - 3.74 edges per cycle
     - 3.89 edges per cycle

Telling the two apart. Both blocks are the cell ``sgu`` with the same ports, so one die uses one of
them. A library that holds both keeps them in separate folders, as the build does; each view
folder's ``MANIFEST`` names its run (``f5p5`` or ``f6p6``) and commit, the LEF ``SIZE`` differs,
and software tells them apart by the ID register's bank digits (0x55 or 0x66).

The ports against the product's. The routed south pin order is the product's, line for line
(``make port-diff-f6p6``, which also compares the timing models arc by arc). The timing models
differ from the product's as a different placement and a wider die give. The table gives the range
of change over each group's arcs and table entries, derivative less product; a positive setup or
clock-to-output change asks more of the level above, a positive hold change asks it to hold its
data longer.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - arc
     - change at SS
     - change at FF
   * - ``edge_data`` setup, hold
     - -45 to +45 ps, -26 to +48 ps
     - -28 to +16 ps, -3 to +31 ps
   * - ``active_data`` setup, hold
     - -28 to +81 ps, -39 to +26 ps
     - -22 to +33 ps, -12 to +23 ps
   * - ``fill_data`` setup, hold
     - -28 to +25 ps, -16 to +60 ps
     - -13 to +6 ps, -6 to +30 ps
   * - ``edge_valid``, ``active_valid``, ``fill_valid`` setup
     - +35 to +52, +48 to +56, +3 to +7 ps
     - +38 to +40, +16 to +21, -5 to -3 ps
   * - ``psum_ready`` setup, hold
     - +27 to +40 ps, -23 to -6 ps
     - +4 to +6 ps, -5 to +2 ps
   * - ``psum_data`` clock to output
     - -42 to +71 ps
     - -7 to +20 ps
   * - ``psum_valid`` clock to output
     - +32 ps
     - +21 ps
   * - ``edge_ready``, ``active_ready``, ``fill_ready`` clock to output
     - -6 to -4, +26 to +28, +15 ps
     - +9, +17, +17 ps
   * - AHB setup and hold (``haddr``, ``hsize``, ``hwrite``, ``hwdata``, ``hsel``, ``htrans``, ``hready``)
     - -26 to +15 ps, -20 to +12 ps
     - -12 to +12 ps, -13 to +5 ps
   * - ``hresetn`` setup, hold
     - +54 to +66 ps, -55 to -36 ps
     - +14 to +15 ps, -27 to -19 ps
   * - ``hrdata`` clock to output
     - -80 to +106 ps
     - -30 to +53 ps
   * - ``clk_core`` clock tree path, late and early
     - +22 to +25 ps, +10 ps
     - +19 to +22 ps, +9 to +10 ps
   * - ``scan_in`` setup, hold; ``scan_out`` clock to output
     - -112 to +66 ps, -61 to +100 ps; -125 to +65 ps
     - -52 to +26 ps, -20 to +49 ps; -32 to +56 ps

Every setup arc fits its port budget and every hold arc the zero minimum input delay, since
sign-off times the derivative against the same budgets at every corner in both modes and passes;
the port registers lie within 36.4 ps of the mean clock arrival at SS (window 55.6 ps). The
models' clock tree path at ``clk_core`` is 22 to 25 ps longer at SS than the product's (sign-off's
mean clock arrival: 269.8 against 256.4 ps), which a die that balances its tree to the block must
allow for. Some output arcs exist in one model only, where a port's
last cell inverts in one block and not in the other.

1.0 GHz grade (release 2.0)
---------------------------

Release 2.0 replaces 1.4 in the die. It has the 1.4 function, registers and ID (0x5347_5503), on
1.4's die of 250.56 x 126.36 um with the same signal pins and routed pin order, laid out for
``clk_core`` at 1.0 GHz. The same layout is signed off at 1.0 GHz (``signoff/sgu_1ghz.toml``)
and at 900 MHz (``signoff/sgu.toml``), so one block serves both bins. Figures in this section
come from run ``impl20_d`` with the sign-off runs ``record20_sgu_1ghz`` and ``record20_sgu`` (``runs/speed_2_0.rst``), repeated
by the release run ``release_2_0``. Power, drop and SRAM paths are estimates on the typical-only
SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 1.4
     - 2.0
   * - ``clk_core``
     - 900 MHz
     - 1.0 GHz or 900 MHz
   * - port budgets
     - 445, 610 and 500 ps, AHB 1.67 ns
     - the same picoseconds at either grade
   * - latency, accepted edge to its partial-sum write
     - 17 cycles
     - 17 cycles; 3 repeat stalls for each back-to-back repeat, as before
   * - die, signal pins, routed pin order
     - 250.56 x 126.36 um, 904 south pins
     - the same (``make port-diff``: LEF outside the supply pins and routed pin order byte for
       byte 1.4's)
   * - supply pins
     - M8 straps and two 2 um M9 series a rail
     - as 1.4, plus a third M9 series a rail of 0.96 um straps, 11 VDD and 11 VSS, midway in
       the 4.4 um gaps between the rails; the bump landings on the first M9 strap of every
       other pair are unchanged
   * - power on the workload at TT (sign-off, SRAMs counted twice)
     - 98.11 mW at 900 MHz
     - 109.01 mW at 1.0 GHz, 98.31 mW at 900 MHz
   * - static drop, worst rail
     - 1.770% (VDD) at 900 MHz
     - 1.75% (VSS) at 1.0 GHz, 1.58% (VSS) at 900 MHz
   * - scan
     - 17 chains, 1,200 or 1,201 flops on ``clk_core``, 351 on ``hclk``
     - the same lengths; every chain's order changed, so patterns must be generated again

The views (``make views``, ``build/flow/f5p5/views/``) are 1.4's set, with the timing models
written from the 1.0 GHz constraints and the 900 MHz grade's functional constraints added as
``sgu_func_900mhz.sdc``. The timing models' arcs are those of the block and do not depend on the
period; at the 900 MHz bin the die reads the same Liberty against its 900 MHz clock.

Against 1.4's timing models, about 4,000 arcs at SS and at FF moved by 0.5 ps or more (``make
port-diff``). By interface at SS, in ps (a negative setup change asks less of the die):

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - interface
     - setup
     - hold
     - clock to output
   * - edge stream inputs, edge_ready
     - -84.8 to +20.3
     - -67.7 to +55.6
     - -49.7
   * - active stream inputs, active_ready
     - -60.7 to +47.0
     - -26.0 to +46.3
     - +28.1 to +31.2
   * - fill stream inputs, fill_ready
     - -127.9 to -8.0
     - -1.8 to +80.0
     - -55.4 to -26.0
   * - partial-sum stream
     - psum_ready -150.2 to -135.4
     - psum_ready +72.9 to +73.2
     - -63.7 to +37.7
   * - AHB
     - -39.2 to +37.4
     - -16.0 to +13.0
     - -104.1 to +32.7

Sign-off meets every port budget at both grades with the input minimum at 0 ps, as before. The
hold requirements that rise most at SS are fill_valid's (+80.0 ps) and psum_ready's (+73.2 ps);
the die's own timing must check its neighbours' minimum delays against these models, which was not
run here.

The six-bank derivative is laid out again from the 2.0 RTL at 900 MHz, on its 1.5 outline, with
the same south pin order as the product (``make port-diff-f6p6``). Its supply pins gain the same
third M9 series. Its ID, function and latency are 1.5's.

Power recovery (release 2.1)
----------------------------

Release 2.1 replaces 2.0 in the die at both grades. It has the same function, registers and ID
(0x5347_5503), die, signal pins, supply pins and routed pin order: ``make port-diff`` finds the
LEF, supply pins included, and the routed pin order byte for byte 2.0's, and sign-off's frozen
check passes against the 2.0 final DEF rebuilt from bac4ec8. Each SRAM macro is now clocked only
in the cycles that read or write it, through a clock gate in its wrapper. Figures in this section
come from layout ``impl21_c`` with the sign-off runs ``record21_sgu_1ghz`` and ``record21_sgu``
(``runs/power_2_1.rst``). Power, drop and SRAM paths are estimates on the typical-only SRAM views,
and the SRAM saving is a figure of those views, which charge a fixed energy on every clock edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 2.0
     - 2.1
   * - power on the workload at TT, 1.0 GHz (sign-off, SRAMs counted twice)
     - 109.01 mW
     - 90.21 mW
   * - power on the workload at TT, 900 MHz
     - 98.31 mW
     - 81.49 mW
   * - idle power at TT, 1.0 GHz (``make idle-power``), clocks running, no traffic
     - 89.54 mW
     - 48.62 mW
   * - idle power at TT, 900 MHz
     - 80.66 mW
     - 43.82 mW
   * - static drop, VDD and VSS, 1.0 GHz
     - 1.71% and 1.75%
     - 1.47% and 1.50%
   * - static drop, VDD and VSS, 900 MHz
     - 1.54% and 1.58%
     - 1.33% and 1.36%
   * - latency, ports, registers, scan chain lengths
     - 17 cycles; 17 chains of 1,200 or 1,201 flops on ``clk_core``, 351 on ``hclk``
     - the same; the chains' order changed, so patterns must be generated again

The idle figures are the block with both clocks running, after reset and a tile of fill, with no
stream traffic and no bus transfer. About 39 mW of each workload and idle figure at 1.0 GHz (35 mW
at 900 MHz) is the specification's SRAM power that sign-off adds to each macro whatever it does;
a die budget that takes the macros' own figures instead should subtract it.

Nothing changes in the port budgets or their constraints, and sign-off meets every budget at both
grades. The layout is new, so the timing models' arcs move as they did for 2.0: against 2.0's,
about 3,950 arcs at SS and at FF moved by 0.5 ps or more (``make port-diff``). By interface at SS,
in ps (a negative setup or hold change asks less of the die):

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - interface
     - setup
     - hold
     - clock to output
   * - edge stream inputs, edge_ready
     - -30.9 to +65.9
     - -41.1 to +68.5
     - +42.7
   * - active stream inputs, active_ready
     - -32.5 to +70.2
     - -43.4 to +25.8
     - +1.6 to +12.2
   * - fill stream inputs, fill_ready
     - -8.8 to +49.3
     - -47.2 to +38.6
     - +75.2
   * - partial-sum stream
     - psum_ready +14.9 to +28.3
     - psum_ready -18.4 to +15.1
     - -43.1 to +53.3
   * - AHB
     - -36.1 to +49.8
     - -6.3 to +22.0
     - -21.7 to +109.0

A few dozen output arcs, most on ``psum_data`` and ``scan_out``, change their table's form
between the two models and are listed in ``build/port_diff/`` without a figure. The die must
time its neighbours against the 2.1 models at each grade, which was not run here. The
six-bank derivative takes the same RTL change on its 1.5 outline, with its pin order equal to the
product's (``make port-diff-f6p6``).

Bus reset in the core (release 2.2)
-----------------------------------

Release 2.2 replaces 2.1 in the die on both blocks. Its base layers are 2.1's: no cell is added,
removed, moved or resized, and 18 spare cells of the 2.1 pools are wired into the function by
metal alone (``runs/eco_2_2.rst``). The die, signal and supply pins, LEF and routed pin order are
2.1's byte for byte on each block (``make eco-port-diff``), and sign-off's frozen check passes
against each 2.1 final DEF.

As software and the die see it:

- ``hresetn`` alone now clears ENABLE in the core. Counted from the ``hclk`` edge H at which the
  pin is first sampled low, the last fill beat that may be taken is taken at the fifth
  ``clk_core`` edge after H, and ``fill_ready`` stays low after it until software writes CTRL
  with ENABLE set after the reset (``interface.rst``, Resets). A tile that was loaded, running or
  draining finishes; a half-filled tile waits for the rest of its beats. A stream engine that
  resets the bus must therefore either resume the cut tile once ENABLE is set again, or also
  pulse ``rst_core_n`` and restart the pass.
- ID reads 0x5347_5504 on the product and 0x5347_6604 on the derivative (release code 0x04).
- The bus reset reaches the core through a register on ``hclk`` and a two-flop synchronizer on
  ``clk_core``, a crossing bounded like the block's others. ``hresetn`` gets no check against
  ``clk_core``: its only timing is against ``hclk``, as before, and its hold requirement at the pin
  rises because the new register takes it through one buffer.
- The masks that change are M1, V1, M2, V2, M3, V3 and M4 on each block (``make eco-masks``); M5
  to M9 and V4 to V9, with their fill, are 2.1's. A die that has 2.1's base layers made takes 2.2
  with those seven masks.
- Three spare flops join scan chains: two on ``clk_core`` chain 2 (1,200 to 1,202 flops on the
  product, 1,320 to 1,322 on the derivative) and one on ``hclk`` chain 16 (351 to 352). Test
  patterns must be generated again for those chains; the chain lists are in the views.

The timing models against 2.1's, each block against its own 2.1 views, arcs that moved by 0.5 ps
or more, in ps (a positive hold change asks more of the die):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - arc
     - product SS
     - product FF
     - derivative SS
     - derivative FF
   * - ``hresetn`` hold against ``hclk``
     - +89.8 to +97.0
     - +46.3 to +48.3
     - +78.3 to +79.6
     - +36.8 to +38.7
   * - ``hrdata[2:0]`` clock to output
     - +7.3 to +79.5
     - +21.3 to +42.3
     - -0.6 to +54.0
     - +6.7 to +28.6
   * - other ``hrdata`` bits, clock to output
     - +5.6 to +37.4
     - +3.3 to +23.0
     - +12.2 to +44.6
     - +6.4 to +21.1
   * - AHB input setup and hold, other than ``hresetn``
     - -2.5 to +1.1
     - -1.3 to +0.5
     - +0.8 to +1.0
     - +0.5
   * - fill stream setup and hold
     - -0.8 to +1.1
     - +0.6
     - -1.2 to +1.2
     - -0.7 to +0.6
   * - ``hclk`` earliest clock-tree path
     - -19.8
     - -10.5
     - -14.7
     - -6.6

The new ``hclk`` register sits on a leaf near the tree's root and takes ``hresetn`` through one
BUFx2, so ``hresetn``'s hold requirement rises to 63 ps at SS and 38 ps at FF on the product at a
fast input edge (2.1: 15 and 16 ps), and the model's earliest ``hclk`` path is that register's.
Both stay inside the AHB inputs' budget, which lets the pin change only after the mean ``hclk``
arrival at the registers (134 ps at SS, 76 ps at FF), and sign-off meets every budget on both
blocks. The read data's arcs move with the ID decode ahead of ``hrdata[2:0]``, and by up to
45 ps on the other bits, whose read paths start at the six address registers, each of which now
drives one more input on a net routed again; ``hreadyout`` and ``hresp`` do not move. One arc
group of ``hrdata[0]`` (the fall at SS) is in one model only, and is listed without a figure in
``port_diff/``. No other interface moves by more than about a picosecond. The die must time its
neighbours against the 2.2 models, which was not run here.

Reset fixes (release 2.3)
-------------------------

Release 2.3 replaces 2.2 in the die on both blocks, on new layouts made by the 2.1 flow from the
2.3 RTL. The die, signal and supply pins, LEF and routed pin order are 2.0's, as 2.1's and 2.2's
are: ``make port-diff`` finds the LEF, supply pins included, and the routed pin order byte for
byte 2.0's, sign-off's frozen check passes against the 2.0 final DEF, and the derivative's pin
order equals the product's (``make port-diff-f6p6``). Figures come from the layouts ``impl23_b``
and ``impl23_f6_b`` with the sign-off runs of ``record23`` (``runs/reset_2_3.rst``).

As software and the die see it:

- A reset of either side alone, one ``hclk`` edge or one ``clk_core`` cycle long, no longer
  disturbs the register copies. After it the core's ENABLE and TILE_BASE are values that
  software wrote, every clear written after the reset is applied exactly once, and STATUS and
  the counters are the words of one ``clk_core`` edge. STATUS shows every core reset, however
  short. Both clocks must run at their stated rates through either reset and for 100 ns after
  it, and both resets are applied at power-on (``interface.rst``, Resets).
- After a bus reset the control copy restarts before it carries the next word: a CTRL or
  TILE_BASE write in the first cycle after the rise reached the core within 37 ns in the unit
  test, against the interface's 16 ``hclk`` plus 16 ``clk_core`` cycles. The bus reset's table of
  edges is unchanged.
- ``edge_ready``, ``active_ready``, ``fill_ready`` and ``psum_valid`` are low at the third
  ``clk_core`` edge after ``rst_core_n`` falls, so the last transfer on those ports is at the
  second edge. A stream engine that counted a transfer at the third edge must stop doing so, and
  pairs of a cut pass may leave up to the second edge.
- ID reads 0x5347_5505 on the product and 0x5347_6605 on the derivative (release code 0x05).
- The layout is new, so the scan chains' order changed and test patterns must be generated again;
  the chain lists are in the views.

Nothing changes in the port budgets or their constraints, and sign-off meets every budget on both
blocks. The one new exception bounds the bus reset's restart flag inside the block to 500 ps. The
timing models move as a new layout's do. Against 2.0's views (``make port-diff``), 3,972 arcs at SS
and 3,894 at FF moved by 0.5 ps or more; by interface at SS, in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - interface
     - setup
     - hold
     - clock to output
   * - edge stream inputs, edge_ready
     - -45.9 to +36.5
     - -36.1 to +62.9
     - +73.7 (rise)
   * - active stream inputs, active_ready
     - -53.6 to +16.4
     - -28.4 to +31.8
     - -11.7 to -6.5
   * - fill stream inputs, fill_ready
     - -7.9 to +61.9
     - -74.3 to +28.7
     - +73.4 (rise)
   * - partial-sum stream
     - psum_ready +17.4 to +23.0
     - psum_ready -26.2 to +3.7
     - psum_valid +92.4 (rise), psum_data -47.4 to +52.9
   * - AHB
     - -34.7 to +37.1
     - -7.7 to +36.7
     - -40.8 to +114.0

The falling clock-to-output arc of ``edge_ready``, ``fill_ready`` and ``psum_valid`` is in one
model only, as are a few dozen ``psum_data``, ``hrdata`` and ``scan_out`` arcs; they are listed in
``build/port_diff/`` without a figure. The models were not compared with
2.2's, which 558a0d7 rebuilds (``make eco-views`` there), and the die must time its neighbours
against the 2.3 models at each grade, which was not run here.

Software
--------

- Write TILE_BASE, then set CTRL.ENABLE, then start the fill. The base is taken from the core's copy
  when the pass's first fill beat is accepted, and the copy follows a register write within 16
  ``hclk`` plus 16 ``clk_core`` cycles.
- After a core reset, rewrite TILE_BASE for the pass to restart, wait for the copy, and restart the
  pass from its first fill beat.
- From release 2.2, a bus reset alone stops the fill until CTRL.ENABLE is set again. To go on
  with the cut pass, set ENABLE and let the stream engine offer the rest of the cut tile; to drop
  it, pulse ``rst_core_n`` as well, write TILE_BASE and CTRL, and restart the pass. Check the
  ID's release code (0x04 or later) before relying on this.
- From release 1.3, a write to a read-only register gets ERROR and sets STATUS.BUS_ERROR; clear
  it by writing 1 to STATUS bit 6. Software that writes the counters to no effect must stop
  doing so.
- From release 1.1, PSUM_STALLS counts the cycles in which the stream engine holds the output
  off. Read it with EVICTIONS and RUN_CYCLES: a count close to RUN_CYCLES means that the stream
  engine sets the unit's rate. Check the ID's release code before reading 0x030, which is an
  unmapped offset (ERROR) in release 1.0.
- A pass ends with the end marker (four empty slots on ``psum_data``). Add up every pair of a key
  over the pass.
