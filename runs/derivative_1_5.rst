Release 1.5: the six-bank derivative
====================================

Release 1.5 adds a derivative of the 1.4 function at six feature and six partial-sum banks,
twelve SRAMs, on its own 2:1 outline (``doc/plan.rst``, Six-bank derivative). The product, 1.4
at five and five, is unchanged. The derivative's figures below come from run ``impl15_b``, the
working build of commit 1cfb850 at ``THREADS=8``, with sign-off runs ``signoff15_b`` and
``record15_f6p6``, and are repeated by the clean-clone run ``release_1_5``
(``runs/reproducible_build.rst``). The 1.4 figures are those of run ``release_1_4``. Power,
drop and SRAM paths rest on typical-only SRAM views and are estimates.

The plan's choices and what they gave
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - choice
     - planned
     - as built
   * - top selected by ``SGU_FEATURE_BANKS`` and ``SGU_PSUM_BANKS`` in ``design_f6p6.json``,
       synthesis by make's variables, compared by ``make check-config``
     - 5/5 netlist unchanged
     - 5/5 netlist sha256 795445e2cc6039ea..., floorplan, stitched and clock-tree databases
       byte for byte as before; 1.4 final DEF rebuilt to eff968f9... (``make
       check-release-1.4-def``)
   * - core 4,880 sites by 484 rows, die 265.68 x 132.84 um
     - 50.1% by the 1.4 ratio of routed to synthesized area
     - 49.54% routed, 2.000:1 (``make check-utilization``), die 35,293 um2
   * - macro row as the product's, register files 14 um short of the east edge
     - last register file beside the last VDD column
     - worst drop 1.679% (VDD), 1.410% (VSS), under the goal of 1.8%
   * - the product's grid, M9 pairs unchanged
     - a third M9 strap a rail was tried on the floorplan
     - the grid generator kept at most two series a rail (``probe15_m9``); not used
   * - clock tree and skid lead of 34 ps as in 1.4
     - port skew near 1.4's 35.3 ps
     - 36.4 ps at SS
   * - spares on the 22 um grid, dense regions stretched, 6.3 um grid over the slave and crossing
     - every cell within 30 um of a complete group, 10 near the slave and crossing
     - 0 cells beyond 30 um; fewest complete groups near the slave and crossing 17
       (``make check-spares``)
   * - hold buffers scaled by place
     - about 3,000
     - 3,261, 144 of them on scan hops (goal 3,300 and 300)
   * - power scaled by group
     - 115.5 mW, goal 116.0 mW
     - 114.54 mW

What failed on the way
----------------------

*A chain ending on a synchronizer's first stage.* The first layout, ``impl15_a``, failed sign-off's
crossing check: chain 16, the bus-domain chain, ended on ``u_core_cdc.u_core_reset_sync.stage[0]``,
the first stage of the synchronizer that carries the core reset into ``hclk``. The stitcher moves
such flops off a chain's end, but finds them by tracing a data pin back through at most four
levels of logic. At six banks synthesis put a BUFx24 and a BUFx2 between the reset mux and that
flop, so the trace ran out one level short of the core-domain flop. Buffers and inverters now
count no level (``flow/chains.tcl``). The product's stitched and clock-tree databases came out
byte for byte as before, so its layout did not move. The second layout, ``impl15_b``, ends chain 16
on ``u_core_cdc.u_control_ack_sync.stage[1]`` and passes the crossing check.

*A picture written over the product's.* ``make layout-picture`` with the derivative's settings
wrote ``runs/sgu_layout.png``. The pictures are now named after the sign-off configuration, and
the product's picture was restored from git.

*The third M9 strap.* To lower the drop, the derivative's floorplan was given three M9 straps a
rail in every 21.6 um. The grid generator kept only two series a rail for every set of offsets tried,
without a message, so the derivative keeps the product's pattern. The cause was not traced. The
drop came out under the goal without it.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/sgu_f6p6.toml`` on ``impl15_b`` (run ``signoff15_b``) passed every check but
``record``, which needs the derivative's row in ``runs/signoff.csv``; run ``record15_f6p6`` wrote it:

.. code-block:: text

    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        10 of 10 items passed
    figures: bench_edges_per_cycle=3.89 synth_cells=61526 die_area_um2=35293 core_area_um2=34437
      cell_area_um2=13384 wire_length_um=5.0164e+05 power_mw=114.54 period_ns=1.111
      setup_slack_ns=0.09029 hold_slack_ns=0.005726

The project's checks on the same layout (``FEATURE_BANKS=6 PSUM_BANKS=6``):

.. code-block:: text

    CONFIG CHECK PASS: signoff/sgu_f6p6.toml and design_f6p6.json give 6 and 6 banks, run f6p6
    CELL AUDIT PASS
    SLVT SHARE PASS: 2.89% of 73180 cells, limit 32%
    UTILIZATION PASS: 49.54% on a 2.000:1 die
    FLOORPLAN CHECK PASS
    SPARE CHECK PASS
    hold buffers                                         3261, at most 3300
    hold buffers on scan hops                             144, at most 300
    CELL COST PASS: 73180 standard cells and 669553 instances, every one classed
    VDD     11.80 mV  1.680%  (at most 1.8%)
    VSS      9.84 mV  1.410%  (at most 1.8%)
    DROP PASS: 2 rails within 1.8%
    VIEW CHECK PASS ss func: every timed port within 2 ps
    VIEW CHECK PASS ff func: every timed port within 2 ps
    VIEW CHECK PASS ss shift: every timed port within 2 ps
    SCAN SHIFT PASS: 17 chains
    RESET X PASS: 2731 samples known, from reset through 2000 core cycles after release
    ARRAY READS PASS: no read past an array's end and no undefined value in build/flow/f6p6/logs/synth.log
    PIN ORDER PASS: 904 south pins of build/flow/f6p6/final.odb in the order of flow/sgu_south.pins

``make clock-report`` on the derivative's extraction:

.. code-block:: text

    mean arrival at SS: 267.6 ps over 21139 registers
    all registers: 21139, from -36.7 to 30.1 ps of the mean, spread 66.8 ps
    without the skid registers: 19773, from -31.1 to 30.1 ps of the mean, spread 61.2 ps
    skid registers: 1366, from -36.7 to 7.2 ps of the mean, spread 43.9 ps

The worst functional setup paths at SS lie inside the partial-sum adders, as in 1.4 (stage 1 to
stage 2 of ``g_psum_bank[3].u_psum_bank.u_add``, +84.3 ps on the flow's extraction, +90.3 ps in
sign-off; ``make worst-paths``). The worst path from a stream input has +93.2 ps. The plan's
long reaches, timed at SS on each layout's own extraction by a scratch script (worst setup slack
over the group):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - paths
     - 1.4 (5/5)
     - derivative (6/6)
   * - into the feature RAMs' inputs
     - +201.0 ps
     - +179.0 ps
   * - out of the register files
     - +344.9 ps
     - +294.0 ps
   * - into the eviction collector
     - +129.2 ps
     - +199.2 ps
   * - out of the eviction collector
     - +95.0 ps
     - +153.3 ps

The reaches lose up to 51 ps against 1.4 where the die grew, and none comes near the worst path.

Power by group from the derivative's sign-off (``make power-groups``, estimates on the SRAMs'
typical-only views), against the plan's scaling of 1.4:

.. code-block:: text

    SRAMs, Liberty                                 12    45.29 mW   (plan 45.3)
    clock network                                3392     9.82 mW   (plan 9.7)
    registers                                   21617    11.64 mW   (plan 12.3)
    hold buffers                                 3261     0.37 mW
    combinational logic and repair buffers      43265     5.42 mW   (with hold buffers: plan 6.2)
    all instances                              669553    72.54 mW

Sign-off adds the specification's 42.0 mW for the twelve SRAMs to the instance power, which gives
its 114.54 mW.

The derivative against release 1.4
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``release_1_4`` (5/5)
     - derivative (6/6)
   * - func setup at SS, TT, FF
     - +81.2, +215.8, +271.8 ps
     - +90.3, +208.1, +265.8 ps
   * - shift setup at SS, TT, FF
     - +392.2, +578.9, +682.4 ps
     - +446.1, +620.2, +714.5 ps
   * - hold at SS, TT, FF (both modes)
     - +21.6, +11.2, +5.3 ps
     - +22.5, +12.6, +5.7 ps
   * - port skew at SS
     - 35.3 ps
     - 36.4 ps
   * - clock skew, with and without the skid registers
     - 55.8 ps, 53.2 ps
     - 66.4 ps (sign-off); 66.8 ps, 61.2 ps (``make clock-report``)
   * - hold buffers, all
     - 2,706
     - 3,261
   * - at input register D, other register D
     - 988, 1,237
     - 1,229, 1,570
   * - at scan hops, SRAM inputs, other logic
     - 137, 286, 58
     - 144, 279, 39
   * - power on the workload at TT (est.)
     - 98.11 mW
     - 114.54 mW
   * - static drop VDD, VSS (est.)
     - 1.770%, 1.674%
     - 1.679%, 1.410%
   * - die, utilization
     - 31,661 um2 (250.56 x 126.36 um), 49.27%
     - 35,293 um2 (265.68 x 132.84 um), 49.54%
   * - SLVT share of cells
     - 3.61%
     - 2.89%
   * - spares: groups and cells, fewest complete groups near the slave and crossing
     - 124 groups, 1,116 cells, 13
     - 139 groups, 1,251 cells, 17
   * - cells synthesized, placed
     - 56,468, 66,486
     - 61,526, 73,180
   * - flops
     - 19,557
     - 21,478
   * - sustained rate on the bench workload (goal)
     - 3.74 (3.5)
     - 3.89 (3.773, the model's 3.850 less 2%)

Hold buffers at the SRAM inputs
-------------------------------

Between 1.2 and 1.4 the buffers at SRAM inputs rose from 209 to 286, 62 of the rise on the
register files' inputs. ``scripts/sram_hold_trace.tcl`` (``make sram-hold``) on both releases'
final databases, and a replay of each release's routing stage from its clock-tree database up to
its hold repair, which reproduced both releases' buffer counts exactly, show the cause. The
clock-tree stage feeds each macro's clock from a tree net one level at a time, about 30 ps a
level, so where a macro's clock lands against the registers that launch into it depends on the
tree. In 1.4, partial-sum banks 2 and 3 hung from another tree net and were clocked 6 to 8 ps
later at FF against their launching registers than in 1.2 (bank 2: 5.5 to 13.2 ps after them at
FF). The routing stage's hold repair buffered every register-file input below about 16 ps of hold
slack at FF on global routes, and that shift pushed 58 more inputs under the line; the inputs
that really missed hold before repair stayed at 61 and 59, all on bank 4. The launching registers
stood as far from the macros as before (write data: 31.9 and 32.9 um). A trial that fed the
clock buffers of banks 2 and 3 one level higher took their buffers from 55 and 28 to 0, which
confirms the mechanism; it was not used, since only setup on global routes was checked after it.
Why the repair's line sits at about 16 ps rather than at the 3 ps margin was not traced.

The cause holds at six banks. In the derivative the register files take 233 buffers and the
feature RAMs 46 (279 in all). The register file clocked latest against its launching registers at
FF, bank 5 at +5.8 ps on its write data, takes 74; bank 0, at -3.9 ps, takes 17. Feature RAMs 2 to
5, clocked 8 to 18 ps before their launching registers at FF, take none. Per macro the derivative
spends fewer than 1.4 (38.8 against 43.2 a register file, 7.7 against 14 a feature RAM), which
the tree's levels, not the bank count, decide.

What went unchecked
-------------------

- Crosstalk, as in every release.
- Scan patterns for the derivative's chains: the chains are shifted, not tested by patterns.
- Timing of the derivative in its die: the view check compares its models with the block's own
  timing only.
- Power, drop and SRAM paths rest on typical-only SRAM views and are estimates.
- ``make equiv-1.3 FEATURE_BANKS=6 PSUM_BANKS=6`` proved the 6/6 RTL of this commit equal to
  release 1.3's patched RTL at six banks (run ``equiv15_f6p6``: 9 jobs, 0 open points), joined by
  the same argument as at five banks (``runs/equiv_1_4.rst``). ``make signoff`` repeats it at five
  banks only. The range proofs ran for 1.4 and are not repeated at six banks.
- Why the grid generator drops a third M9 strap series, and why the routing stage's hold repair
  buffers macro inputs up to about 16 ps of slack.
