Release 1.1: the PSUM_STALLS ECO
================================

Release 1.1 adds the read-only counter PSUM_STALLS at 0x030 and the release code 0x02 in the ID,
as a functional ECO on the routed 1.0 database (``doc/plan.rst``, Release 1.1 ECO). The RTL and
testbench changes are the patches in ``eco/``; ``make eco`` applies them to a copy, synthesizes
the copy with the project's synthesis rule and takes the 1.0 final database through the stages of
``flow/eco/``. Figures come from the run ``eco_record`` (working build of commit b10e04d, with
``signoff run signoff/sgu_eco.toml --record``) and are repeated by the clean-clone run
``release_1_1`` below.

Stages
------

Each stage reads the database of the one before and writes its own (``build/eco/flow/f5p5/``).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - stage
     - what it did on the 1.1 patch
   * - target
     - The patched netlist with the scan of release 1.0: 19,554 flops swapped to scan flops, 2,681
       clock gates on ``scan_en``, the 19,457 flops of the 1.0 chains stitched as in 1.0, the
       gates renamed with the prefix ``eco_`` so that no new gate can take a 1.0 name.
   * - netlist
     - The layout tool's netlist update: ``ECO-0020`` 318 inputs of registers and ports get
       another signal, 285 gates come, 6,607 nets proved equal and none undecided;
       ``ECO-0022`` 97 registers come, none go, none change kind; ``ECO-0023`` 129 cells go,
       445 come, 845 nets change pins. Eight new loads on input port nets moved behind the
       ports' buffers.
   * - place
     - 445 new cells legalised with every 1.0 cell locked, mean displacement 0.87 um, largest
       5.46 um. 20 new inputs moved from the root of a 1.0 buffer tree (the core reset, mostly)
       to the tree's net nearest to them.
   * - clock
     - Each new flop on the nearest leaf of its own tree, at most four new flops a leaf: 35
       leaves take new flops, no clock buffer added.
   * - scan
     - The 65 ``clk_core`` flops join the end of chain 4 (1,197 to 1,262 flops), the 32 ``hclk``
       flops the end of chain 16 (318 to 350), flops of one leaf next to each other. Scan
       enable from 36 nets of the 1.0 enable tree of the same clock.
   * - optimize
     - Repair of the new logic on estimated wires, 1.0 cells and nets locked: 7 slew buffers,
       30 cells resized, setup from -173 ps (the incrementer as synthesized) to +12 ps.
   * - route
     - 927 nets routed, global and detailed, 0 router violations.
   * - repair
     - Repair on extracted wires: no setup or hold miss; 13 hold buffers (BUFx2) to the 5 ps
       hold margin, 26 nets routed again.
   * - final
     - Fill, checks (0 antenna violations), DEF, netlist, extraction; flow view setup +25.0 ps,
       hold +5.7 ps.

``runs/sgu_eco_cells.png`` shows the new cells on the 1.0 placement. Nearly all lie on the west
edge, beside the register slave, the control block and the status copy, within x < 40 um and
y = 20 to 55 um. The stall gate and the event register lie between the ``psum_*`` pins
(x = 196 um) and the counter, at x = 112 and 95 um, since the netlist update places a new cell
between the cells it connects. The removed cells sit under the new ones, in the old read
multiplexer and address decode.

Cells and nets
--------------

Sign-off's comparison with the 1.0 final DEF (``frozen``, fill not counted)::

    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 129 changes
        note: clock_tree: frozen.except allows 97 changes
    cells_added 480, cells_removed 129, cells_resized 0, cells_moved 0, nets_rerouted 1060

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - cells added
     - count
     - goal
   * - new flops (SDFHx1): 65 on ``clk_core``, 32 on ``hclk``
     - 97
     -
   * - gates of the patched netlist
     - 272
     -
   * - inverters and ties of the netlist update
     - 69
     -
   * - repair: remapped gates, setup buffers, slew buffers, hold buffers
     - 13, 9, 7, 13
     -
   * - all
     - 480
     - at most 600
   * - cells removed (33 OA332, 16 OA222, 16 AO332, 12 OA211, 12 AO32 and others)
     - 129
     - at most 200
   * - cells moved, cells resized
     - 0, 0
     - 0, 0
   * - nets routed again
     - 1,060
     - at most 2,000

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_0`` (d16fb1e)
     - ``eco_record`` (1.1)
   * - func setup at SS, TT, FF
     - +48.6, +193.8, +257.4 ps
     - +48.6, +192.2, +257.2 ps
   * - func hold at SS, TT, FF
     - +17.4, +9.4, +5.8 ps
     - +17.5, +9.4, +5.8 ps
   * - shift setup at SS, TT, FF
     - +314.2, +535.9, +650.6 ps
     - +248.7, +496.4, +628.3 ps
   * - shift hold at SS, TT, FF
     - +17.4, +9.4, +5.8 ps
     - +17.5, +9.4, +5.8 ps
   * - static drop, VDD and VSS (est.)
     - 1.832%, 1.886% (13.2 mV)
     - 1.833%, 1.887% (13.2 mV)
   * - power on the workload, TT (est.)
     - 98.2 mW
     - 98.4 mW
   * - placed cells, utilization
     - 72,513, 50.71%
     - 72,864, 50.89%
   * - SLVT share
     - 1.88%
     - 1.89%
   * - cell audit
     - 0 withdrawn among 243 masters
     - 0 withdrawn among 244 masters
   * - clock skew, port skew, clock slew
     - 24 ps, 10 ps, 31 ps
     - 42 ps, 28 ps, 35 ps
   * - bench rate
     - 3.73 edges a cycle
     - 3.74 edges a cycle

The functional slack does not move: its worst paths are the same adder and multiplier paths as in
1.0. Shift setup at SS falls by 66 ps, because the worst shift path is now the ``rst_core_n``
path (timed by its 1.0 ns maximum delay) through the core reset tree to the new counter, with
248.7 ps to spare. The port skew is the event register, a port register of ``psum_ready`` on a
leaf 28 ps earlier than the mean of the 1,618 ``clk_core`` port registers, against a limit of
55.6 ps; in the timing model ``psum_ready``'s setup and hold move by under 1.5 ps, since its 1.0
endpoints still set them.

Project checks on the ECO layout (``make eco-checks``)::

    CELL AUDIT PASS
    SLVT SHARE PASS: 1.89% of 72864 cells, limit 32%
    UTILIZATION PASS: 50.89% on a 1.983:1 die
    CELL COST PASS: 72864 standard cells and 594399 instances, every one classed
    VIEW CHECK PASS ss func: every timed port within 2 ps
    VIEW CHECK PASS ff func: every timed port within 2 ps
    VIEW CHECK PASS ss shift: every timed port within 2 ps
    chain 4: 1262 flops, not inverting, 1939 bits checked
    chain 16: 350 flops, not inverting, 2851 bits checked
    SCAN SHIFT PASS: 17 chains
    RESET X PASS: 2731 samples known, from reset through 2000 core cycles after release

The cell cost fails, as it must, when the ECO netlist names a register that the layout lacks
(``make eco-checks-bad``).

Release run
-----------

We cloned commit dfec6f7 into a new folder with an empty build folder and ran, at the pinned
thread count, one whole sign-off at a time::

    THREADS=8 make signoff
    signoff run signoff/sgu.toml --release -j 8 --out build/signoff_release
    THREADS=8 make eco-signoff
    signoff run signoff/sgu_eco.toml --release -j 8 --out build/signoff_eco_release

We call the four runs ``release_1_1``. ``make signoff`` took 20 minutes and built the 1.0 final
DEF byte for byte (``4d35ef83...``, ``runs/reproducible_build.rst``); its sign-off and the 1.0
``--release`` run (17 minutes) gave SIGNOFF PASS sgu with 29 checks passed. ``make eco-signoff`` took 18
minutes: the patched sources, their synthesis, the ECO stages, GDS and views, then the sign-off
and the project checks. Its final DEF equals that of ``eco_record`` (``81e4b4be...``).

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 163 s
    PASS  slack        42 of 42 items passed, 273 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_edges_per_cycle=3.74 synth_cells=56107 die_area_um2=31661 core_area_um2=30851
      cell_area_um2=12639 wire_length_um=4.3398e+05 power_mw=98.397 period_ns=1.111
      setup_slack_ns=0.048553 hold_slack_ns=0.005766 ...
    SIGNOFF PASS sgu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/sgu_eco.toml --release (report.json: "release": true), 19 minutes
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sgu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check of ``make eco-signoff`` passed, as listed above, and so did the cell cost's
bad input and the picture. The port comparison of the clean clone's 1.0 and 1.1 models
(``scripts/lib_compare.py``, as ``make eco-port-diff`` runs it) equals the working build's, which
``doc/integration.rst`` tabulates, and its two LEF files are the same byte for byte. The run table
lists the 1.0 half of this run as ``release_1_1_base`` and the ECO half as ``release_1_1``. The 1.0 ``make signoff`` in the same folder passed all of its checks
and bad inputs as in ``runs/release.rst``.

What went wrong on the way
--------------------------

- Given the synthesized netlist alone, the netlist update turned all 19,457 scan flops back into
  plain ones and rewired 2,922 register inputs. The target stage now hands it the netlist with
  the 1.0 scan, and only the new flops come unstitched.
- The update joined new gates to the root of the core reset tree, ahead of its hold buffers. In
  the flow's view, which leaves ``test_mode`` free, that cost up to 124 ps of hold at the new
  snapshot bits, and the new loads cost 1.0 reset paths 19 ps of setup. The place stage now moves
  each such input to the nearest net of the tree, repair may buffer the 1.0 nets that carry new
  loads, and the ECO's repair holds ``test_mode`` at 0, as sign-off does in both modes.
- Repair legalises its own changes by moving neighbours, even cells under ``dont_touch``: three
  1.0 cells moved by up to 0.43 um in one trial and failed ``frozen``. The repair stages now keep
  every 1.0 cell locked.
- New flops first took the scan enable from the nearest enable buffer of either clock. For the
  ``hclk`` copy bits that was a ``clk_core`` branch behind a chain of hold buffers, 245 ps over
  the crossing's 1.0 ns bound. Each flop now takes the enable from a net that feeds flops of its own clock,
  with the port's polarity.
- One inverter of the update was INVxp33, a withdrawn cell: the netlist stage did not yet apply
  the dont-use list. It does now, and the audit passes.
- A hold repair before the flops reached their leaves added 96 hold buffers against clock pins on
  the tree roots. Repair of the new logic now runs after the clock and scan stages, and the ECO
  needs 13.

What was not run
----------------

- No crosstalk analysis, as for 1.0.
- Power and drop rest on the typical-only SRAM views and are estimates.
- The view check covers functional mode at SS and FF and shift mode at SS.
