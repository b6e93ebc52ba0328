Release 1.3: AHB error reporting as a metal-only ECO
====================================================

Release 1.3 answers word writes to the read-only registers with ERROR, adds the sticky BUS_ERROR
flag in STATUS bit 6 and raises the release code to 0x03 (``doc/interface.rst``). The base layers
of release 1.2 are final, so the change is made in metal only, with the spare cells that 1.2
placed (``doc/plan.rst``, Release 1.3 ECO). The RTL and testbench changes are the patches in
``eco/``; ``make eco`` takes the 1.2 final database that this checkout rebuilds through the
stages of ``flow/eco/``. Figures come from the working-build runs below; the clean-clone run
``release_1_3`` repeats them (``runs/reproducible_build.rst``).

The patch
---------

``eco/rtl.patch`` widens the slave's ERROR condition to word writes to ID and to 0x010-0x030 (an
erroring write then leaves no data phase), adds the BUS_ERROR register (set at the edge that ends
an ERROR's first cycle, cleared by a STATUS write with bit 6, cleared by ``hresetn``), returns it
in STATUS bit 6 and changes the release code to 0x03. ``eco/tb.patch`` adds a bus monitor that
checks every response and keeps its own copy of the flag, and the cases listed in
``tb/README.rst``. In the layout the patch is 18 gates and one flop, bound to spares by
``flow/eco/bind.tcl`` from the table ``eco/spare_gates.list``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - what it did
   * - bind
     - Bound the flop and 18 gates to 19 free spares of groups 1, 2, 7, 66 and 67, each by the
       least summed distance to the pins it connects. Hung the flop on ``clknet_leaf_9_hclk``
       (its buffer 7.1 um away) and put it into the ``hclk`` chain between
       ``u_core_cdc.status_copy[79]`` and ``u_ahb_regs.access_index[1]`` (1.1 um of detour),
       with the scan enable ``net5235`` of the flop before it. Took the wires off 26 1.2 nets
       whose pins changed; 19 nets are new. Timed every path through the spares on estimated
       wires: no negative slack.
   * - route
     - Read the bound design from DEF into a scratch session and made the 66,983 other nets
       special, with their 1,325,544 wire and via shapes as fixed obstacles. Routed the 45
       changed nets on M2 to M4: 727 um of wire, 8, 1, 0 and 0 router violations over the
       passes.
   * - final
     - Wired the 45 nets into the bound database from the scratch DEF, checked antennas
       (0 violations), wrote DEF, netlist and database, extracted, and timed the spares' paths
       again. Flow view: setup +57.4 ps at SS, hold +9.0 ps at FF, as in 1.2.

.. list-table:: Gates and the spares that hold them
   :header-rows: 1
   :widths: 18 10 22 20 30

   * - gate
     - master
     - spare
     - place (um)
     - worst slack SS setup / FF hold (ps)
   * - bus_error
     - SDFHx1
     - ``spare_67_flop``
     - 27.35, 41.17
     - +1,285.7 / +14.1 (into D and SI)
   * - upper_zero
     - NOR2x1
     - ``spare_1_nor``
     - 13.77, 29.84
     - +1,112.8 / +110.8
   * - lower_zero
     - NOR2x1
     - ``spare_2_nor``
     - 13.88, 51.98
     - +1,129.6 / +102.7
   * - lower_any
     - INVx1
     - ``spare_2_inv``
     - 14.01, 52.52
     - +1,129.6 / +102.7
   * - read_only
     - NAND2x1
     - ``spare_2_nand``
     - 13.55, 51.98
     - +1,112.8 / +102.7
   * - write_ok
     - NAND2x1
     - ``spare_1_nand``
     - 13.28, 30.11
     - +1,112.8 / +76.1
   * - access_bad
     - NAND2x1
     - ``spare_67_nand``
     - 24.46, 41.17
     - +1,051.0 / +76.1
   * - access_good
     - INVx1
     - ``spare_67_inv``
     - 25.03, 41.17
     - +1,051.0 / +78.9
   * - read_any
     - NOR2x1
     - ``spare_67_nor``
     - 24.79, 41.17
     - +1,132.6 / +114.1
   * - low_read
     - AO22x1
     - ``spare_67_ao22``
     - 25.79, 41.17
     - +987.1 / +114.1
   * - read_bit0
     - AO22x1
     - ``spare_1_ao22``
     - 14.77, 30.38
     - +890.5 / +89.2
   * - status_flag
     - NOR2x1
     - ``spare_66_nor``
     - 24.79, 19.30
     - +1,037.8 / +112.8
   * - status_read_n
     - NAND2x1
     - ``spare_66_nand``
     - 24.46, 19.30
     - +987.1 / +112.8
   * - status_mux
     - AO22x1
     - ``spare_66_ao22``
     - 25.79, 19.30
     - +879.4 / +112.8
   * - clear_n
     - NAND2x1
     - ``spare_7_nand``
     - 35.42, 29.84
     - +1,285.7 / +37.3
   * - clear
     - INVx1
     - ``spare_7_inv``
     - 36.26, 30.11
     - +1,285.7 / +37.3
   * - flag_hold
     - NOR2x1
     - ``spare_7_nor``
     - 35.75, 29.84
     - +1,285.7 / +37.3
   * - ready_low
     - INVx1
     - ``spare_1_inv``
     - 13.85, 30.11
     - +2,952.9 / +79.1
   * - flag_next
     - AO22x1
     - ``spare_7_ao22``
     - 36.80, 30.11
     - +1,285.7 / +37.3

The slack columns are the flow's extracted view (``eco_final.spare_paths``) at SS and FF, in the
flow's own constraints with ``scan_en`` free. The spares of groups 66 and 7 lie 15 to 20 um from
the slave, since each group holds one NAND2, NOR2 and AO22 and groups 1, 2 and 67 supplied the
nearest ones.

Rerouted nets and layers
------------------------

Sign-off's frozen check counts 45 nets rerouted: 19 new nets (18 gate outputs and the flop's
QN), and 26 1.2 nets whose pins changed: the address and ``hwrite``, ``hwdata[6]``,
``hresetn`` and ``hreadyout`` nets (``net688`` to ``net691``, ``net719``, ``net715``,
``net989``, ``net775``), ``net743`` ahead of ``hrdata[0]``'s buffer, ``u_ahb_regs._016_`` and
``_017_``, ``_00779_``, ``_08237_``, ``_08239_``, ``_08245_``, ``_08266_``, ``_08301_``,
``u_core_cdc._0943_``, the chain's ``_00080_``, the clock leaf ``clknet_leaf_9_hclk``, the scan
enable ``net5235`` and the tie-low nets of groups 1, 2, 7, 66 and 67. Every rerouted net reaches
M4 at most: 43 of them end on M4, one on M3 and one on M2. No other net changed.

The masks that change are M1 to M4 and V1 to V3: M2 to M4 carry the new wires, V1 to V3 their
vias, and M1 changes only by the landing of the V1 vias on the cells' pins, since the ECO draws no
M1 wire. Sign-off's frozen check finds 0 changes on M5 to M9 and V4 to V8, on the base layers,
ports, pins, pin order, outline and clock tree (the spare flop's clock pin is the one listed
exception).

Before and after
----------------

Release 1.2 is run ``release_1_2`` (commit 37442c0); release 1.3 is run ``eco13_e`` below, whose
figures equal ``eco13_d``'s. The plan's first figures and its draft binding came from the scratch
run ``eco13_probe``, made while the plan was written and before its review and goals; it built no
layout that was signed off. Figures marked (est.) rest on the typical-only SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.2
     - 1.3
   * - setup, func, SS / TT / FF (ps)
     - +65.4 / +219.4 / +271.0
     - +65.4 / +218.9 / +270.9
   * - hold, func and shift, SS / TT / FF (ps)
     - +28.3 / +15.1 / +8.5
     - +28.3 / +15.1 / +8.5
   * - setup, shift, SS / TT / FF (ps)
     - +411.5 / +600.2 / +704.5
     - +411.5 / +600.2 / +704.5
   * - port skew, ``clk_core`` / ``hclk`` (ps)
     - 53.7 / 4.3
     - 53.7 / 4.1
   * - clock skew (ps)
     - 81.8
     - 82.1
   * - power at TT on the workload (mW, est.)
     - 98.23
     - 98.23
   * - static drop VDD / VSS (est.)
     - 1.630% / 1.675%
     - 1.630% / 1.675%
   * - cells added, removed, moved, resized
     - (release layout)
     - 0, 0, 0, 0
   * - nets rerouted
     - (release layout)
     - 45 (goal at most 50)
   * - spares used / left
     - 0 / 792
     - 21 / 771 (19 gates and the flop, and the tie-low cells of two used AO22)
   * - cell audit
     - 240 masters, 0 withdrawn
     - 240 masters, 0 withdrawn; 21 spares counted as function
   * - utilization, SLVT share
     - 49.17%, 5.14%
     - 49.17%, 5.14%
   * - wire length (um)
     - 440,346
     - 440,941
   * - ``hclk`` scan chain
     - 350 flops
     - 351 flops, one more inversion

Setup and hold move by less than 0.5 ps: the worst paths are the 1.2 ones, far from the slave.
Every ``hclk`` sink's clock arrives about 2.4 ps later at SS: the new wires run beside the
``hclk`` port's net on the west edge and add 0.4 fF to it, which slows the port's input and the
root buffer by 1.4 and 1.1 ps. The ``hclk`` port skew, set by ``tile_base[8]``, moves by
-0.2 ps. The 1.2 figures are those of the working build of this checkout, whose final DEF
is the released one.

Pool after the ECO
------------------

``make check-spares SPARE_RULE=eco`` passes. 83 of 88 groups stay complete. The five used groups
were the nearest to the slave, so near the west edge an unused NAND2 is now up to 45.1 um away,
an unused NOR2 45.6 um, an INV 45.7 um and an AO22 34.6 um (1,008, 1,060, 836 and 99 cells lie
beyond 30 um of one). Every other kind stays within 30 um of every cell. The next fix in the
slave will take its gates from groups further out, or build them from the unused XOR2, BUFx2 and
tie cells of the used groups.

What failed on the way
----------------------

- ``eco13_a`` (commit d718218): sign-off's frozen figures counted one cell added. read_bit0 took
  its constant 1 from the group's TIEHI, which had no connected pin in 1.2, and the check counts
  only cells with a connected pin in the start. read_bit0 now takes ``net743`` on both B inputs,
  which needs no tie.
- ``eco13_b`` (commit 6144cf3, M2 to M5): every layout and timing check passed, but the final
  stage had not renamed its database into place, so the GDS and views came from a stale
  database; fixed before the checks that read them. The ECO's LEF then differed from 1.2's in the
  order of its pins, because a database read back from DEF lists the supply pins first. The
  final stage now wires the changed nets into the bound database, and the LEF and routed pin
  order are byte for byte 1.2's.
- ``eco13_b``: the spare check's first ECO rule asked every cell to keep an unused spare of each
  kind within 30 um, and failed with 1,008 cells. No metal-only change can add spares, so the
  rule now judges the used spares' wiring and that every kind is left, and reports the reach.
- ``eco13_c`` (scratch, commit 617b50f with the top routing layer set to M4): the 45 nets routed
  on M2 to M4 as cleanly as on M2 to M5 and kept the same slack, so M5 and V4 are held too.
- Equivalence: sign-off's ``equiv`` finds 8 of 230 outputs differing from the patched RTL's
  synthesis: the bits of ``hrdata[31:19]`` where ID reads 0, only with ``access_valid`` set and
  ``access_index`` 13 to 15. The slave maps offsets up to 0x030, so no transfer reaches those
  states, and the RTL's read of ``counter_values`` past its end leaves them undefined (synthesis
  warns: "simulation gives x there, the netlist any value, another synthesis another one"). The
  kept 1.2 gates resolve them one way and a new synthesis another. Three syntheses were tried:

  .. list-table::
     :header-rows: 1
     :widths: 50 50

     * - synthesis of the patched RTL
       - outputs and registers that differ
     * - as written (``make eco-synth``)
       - 8 outputs, 0 registers
     * - undefined values fixed as the design is read
       - 30 outputs, 7,140 registers
     * - the 1.2 read multiplexer kept verbatim and the new bits ORed after it
       - 32 outputs, 0 registers

  A simulation of both netlists' read paths over random register states found differences only
  at ``access_index`` 13 to 15 with ``access_valid`` set. The miss stands in ``signoff/pending``.
  The ``rtl`` check, which takes the RTL's x as either value, proves the ECO netlist against the
  patched RTL (36 multiplier compare points rest on random cycles, as in 1.2).

Lines from the reports
----------------------

Run ``eco13_d``, ``build/signoff/sgu_eco/``::

    PASS  frozen       17 of 17 items passed
    PASS  slack        42 of 42 items passed
    PASS  goals        10 of 10 items passed
    OPEN  equiv        5 of 6 items passed
            fail outputs: 8 of 230 outputs differ from the synthesised netlist: hrdata[19], hrdata[20], hrdata[21], hrdata[23], hrdata[26] and 3 more
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

``make eco-checks`` (run ``eco13_e``)::

    SCAN SHIFT PASS: 17 chains
    RESET X PASS: 2731 samples known, from reset through 2000 core cycles after release
    CELL COST PASS: 65840 standard cells and 605225 instances, every one classed
    SPARE CHECK PASS

Not checked
-----------

- A full proof of the ECO netlist against the patched RTL by the equivalence tool, with the RTL's
  x as don't-care (the project's ``make equiv`` job set up by hand on the ECO netlist), ran out of
  its one-hour budget without an answer (exit 2), so the only proof against the RTL is sign-off's
  ``rtl`` check, whose 36 multiplier compare points rest on random cycles.
- Scan patterns were not generated; the chain list changed for chain 16.
- The pool left after the ECO was not tried on a second fix.
- Crosstalk was not analysed, as in every release; the new wires run beside 1.2 nets on M2 to
  M4, and the extracted coupling is in the timing above.
- Power, drop and every SRAM path rest on typical-only SRAM views and are estimates.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - run
     - commit
     - started (UTC)
     - result
   * - eco13_probe
     - 6e90f0f
     - 2026-12-21 06:47
     - scratch timing of the 1.2 database (run ``sta_1_2`` of the plan) and scratch bind and
       route trials of the draft patch, which found the five nets that reach M6; no sign-off
   * - eco13_a
     - d718218
     - 2026-12-21 06:57
     - frozen passed, goal cells_added failed (1, the TIEHI)
   * - eco13_b
     - d718218 with the read_bit0 change of 6144cf3
     - 2026-12-21 07:05
     - every layout and timing check passed; equiv 8 outputs; LEF order and spare rule fixed
   * - eco13_c
     - 617b50f with the top routing layer at M4
     - 2026-12-21 07:35
     - scratch route on M2 to M4: 0 violations, same slack
   * - eco13_d
     - 6d3688f
     - 2026-12-21 07:35
     - ``make eco-signoff``: 28 passed, equiv open, record failed on the 1.1 figures
   * - eco13_e
     - f55c82c
     - 2026-12-21 07:58
     - ``signoff run signoff/sgu_eco.toml --record`` on eco13_d's layout: SIGNOFF OPEN, equiv
       open, 28 passed; then ``make eco-checks``: every project check passed
   * - release_1_3
     - 150a621
     - 2026-12-21 08:21
     - clean clone: ``make signoff`` (1.2) SIGNOFF PASS, ``--release`` on 1.2 passed, ``make
       eco-signoff`` SIGNOFF OPEN (equiv) with every project check passing and the same final
       DEF as eco13_d, ``--release`` on 1.3 failed on equiv (``runs/reproducible_build.rst``)
