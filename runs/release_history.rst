Release history
===============

Backsaw-SGU has had nine releases. Each release is a tagged commit that we built from a clean
checkout and signed off in a release run, and each run has its own record in ``runs/``. Releases
1.0 to 1.4 are the five-bank product. Release 1.5 keeps the 1.4 product and adds a six-bank
derivative. Release 2.0 is the product's 1.0 GHz grade, 2.1 its power recovery, and 2.2 a
metal-only ECO of 2.1 on both dies. Release 2.3, the reset fixes on new layouts of both blocks, is
signed off in the working build (``runs/reset_2_3.rst``) and has no release run or tag yet.

.. list-table:: Releases
   :header-rows: 1
   :widths: 8 10 8 14 22 38

   * - release
     - commit
     - tag
     - run
     - record
     - change
   * - 1.0
     - d16fb1e
     - v1.0
     - ``release_1_0``
     - ``runs/release.rst``
     - first release
   * - 1.1
     - dfec6f7
     - v1.1
     - ``release_1_1``
     - ``runs/eco_1_1.rst``
     - counter PSUM_STALLS, a functional ECO on the 1.0 layout
   * - 1.2
     - 37442c0
     - v1.2
     - ``release_1_2``
     - ``runs/recovery_1_2.rst``
     - new layout of the 1.1 function with spare cells, a third of 1.1's hold buffers and more
       drop margin
   * - 1.3
     - 150a621
     - v1.3
     - ``release_1_3``
     - ``runs/eco_1_3.rst``
     - ERROR on writes to read-only registers and the BUS_ERROR flag, a metal-only ECO on the 1.2
       layout, not signed off
   * - 1.4
     - f9f614d
     - v1.4
     - ``release_1_4``
     - ``runs/respin_1_4.rst``
     - new layout of the 1.3 function on the 1.3 abstract, for the die's next tape-out
   * - 1.5
     - 1e4f841
     - v1.5
     - ``release_1_5``
     - ``runs/derivative_1_5.rst``, ``runs/reproducible_build.rst``
     - the 1.4 product unchanged, and the six-bank derivative
   * - 2.0
     - bac4ec8
     - v2.0
     - ``release_2_0``
     - ``runs/speed_2_0.rst``, ``runs/reproducible_build.rst``
     - the product's 1.0 GHz grade on a new layout of the 1.4 function, signed off at 1.0 GHz and
       900 MHz; the derivative laid out again from the same RTL
   * - 2.1
     - dcb547a
     - v2.1
     - ``release_2_1``
     - ``runs/power_2_1.rst``, ``runs/reproducible_build.rst``
     - the 2.0 function with each SRAM clocked only when it reads or writes, on 2.0's die and
       pins: 90.21 mW at 1.0 GHz against 109.01 mW; the derivative laid out again
   * - 2.2
     - 558a0d7
     - v2.2
     - ``release_2_2``
     - ``runs/eco_2_2.rst``, ``runs/reproducible_build.rst``
     - the bus reset clears ENABLE in the core, so the fill stops while the register slave is in
       reset, and the release code 0x04: a metal-only ECO on 18 spare cells of each 2.1 die, M1 to
       M4 changed

Releases 1.0 to 1.2
-------------------

Release 1.1 added the counter PSUM_STALLS as a functional ECO on the 1.0 layout. Release 1.2 laid
out the 1.1 function again, with spare cells, a third of 1.1's hold buffers and more margin on
the static drop. Releases 1.0 to 1.2 were signed off in the same way as 1.4 (see below).

Release 1.3
-----------

Release 1.3 answers writes to read-only registers with ERROR and adds the BUS_ERROR flag. It is a
metal-only ECO on the 1.2 layout with 19 spare cells.

Release 1.3 was not signed off. Sign-off's equivalence check found 8 of 230 outputs of its netlist
different from the patched RTL's synthesis, in states that no transfer reaches and that the 1.3
RTL left undefined. Release 1.4 removes that cause and replaces 1.3.

Release 1.4
-----------

Release 1.4 is a new layout of the 1.3 function for the die's next tape-out, on the 1.3 abstract.
The 1.3 function now stands in ``rtl/`` and ``tb/``, and every array read of the RTL stays inside
its range. ``make equiv-1.3`` proves the RTL equal to release 1.3's patched RTL, with 1.3's
undefined values free, at 5, 6 and 7 banks (``runs/equiv_1_4.rst``).

The layout sets the clock lead of the input skid registers on routed timing, which brings the
port skew to 35.3 ps against 53.7 ps in 1.2 and 1.3. A finer spare grid is placed over the
register slave and the crossing. The LEF and the routed pin order are byte for byte 1.3's, and
the ID still reads 0x5347_5503.

In run ``release_1_4`` the clean-checkout ``make signoff`` and the ``--release`` run of the
sign-off command gave SIGNOFF PASS, with nothing in ``signoff/pending`` or ``tb/pending``, and
every project check passed.

Release 1.5
-----------

Release 1.5 keeps release 1.4 as the product, unchanged. Its final DEF is rebuilt byte for byte.
The release adds the six-bank derivative, which is the same RTL at six feature and six
partial-sum banks with twelve SRAMs on a 265.68 x 132.84 um die. It keeps the product's ports and
pin order and reads ID 0x5347_6603 (layout picture ``runs/sgu_f6p6_layout.png``).

The top takes its bank counts from two defines, which ``design_f6p6.json`` sets to 6.
``signoff/sgu_f6p6.toml`` signs off the derivative, and ``make signoff`` signs off both blocks.

In run ``release_1_5`` the clean-checkout ``make signoff`` and the ``--release`` runs of both
configurations gave SIGNOFF PASS, with nothing in ``signoff/pending`` or ``tb/pending``, and every
project check passed on both layouts. The commits after 1e4f841 up to 2f83d37 change only
documents and run records.

Figures of releases 1.0 to 1.3
------------------------------

The figures come from the release runs in the table above. The figures of releases 1.4 and 1.5
stand in the next section. Figures marked (est.) rest on the typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - target
     - specification
     - 1.0 (``release_1_0``)
     - 1.1 (``release_1_1``)
     - 1.2 (``release_1_2``)
     - 1.3 (``release_1_3``)
   * - clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty
     - slack >= 0 at 1.111 ns
     - +48.6 ps (TT +193.8, FF +257.4)
     - +48.6 ps (TT +192.2, FF +257.2)
     - +65.4 ps (TT +219.4, FF +271.0)
     - +65.4 ps (TT +218.9, FF +270.9)
   * - hold at SS, TT and FF, 8 ps uncertainty
     - slack >= 0
     - +17.4, +9.4, +5.8 ps
     - +17.5, +9.4, +5.8 ps
     - +28.3, +15.1, +8.5 ps
     - +28.3, +15.1, +8.5 ps
   * - hclk 300 MHz, asynchronous, 100 ps uncertainty
     - slack >= 0, crossings bounded
     - met, 289 crossings, each of a listed scheme
     - met, 321 crossings
     - met, 321 crossings
     - met, 321 crossings
   * - modes
     - functional and scan shift (100 MHz) at SS, TT and FF
     - 42 of 42 slack items pass, shift setup +314.2 ps
     - 42 of 42, shift setup +248.7 ps
     - 42 of 42, shift setup +411.5 ps
     - 42 of 42, shift setup +411.5 ps
   * - port budgets, ready signals, port skew
     - 445, 610 and 500 ps, AHB 1.67 ns, port registers within 55.6 ps of the mean
     - met, port skew 10 ps
     - met, port skew 28 ps
     - met, port skew 53.7 ps
     - met, port skew 53.7 ps
   * - scan
     - chains in one domain, at most 1,500 flops
     - 17 chains, 16 on clk_core (longest 1,197), 1 on hclk (318)
     - 17 chains, longest 1,262 on clk_core, 350 on hclk
     - 17 chains, 1,200 or 1,201 on clk_core, 350 on hclk, ordered along the clock tree
     - 17 chains, 1,200 or 1,201 on clk_core, 351 on hclk
   * - clock gating
     - throughout
     - 2,683 clock gates in the layout
     - 2,683
     - 2,683
     - 2,683
   * - sustained rate, uniform random graph
     - at least 3.5 edges per cycle
     - 3.73
     - 3.74
     - 3.74
     - 3.74
   * - edge to partial-sum write latency
     - at most 18 cycles
     - 17
     - 17
     - 17 (same RTL)
     - 17 (same core RTL)
   * - SLVT share
     - at most 32% of cells
     - 1.88%
     - 1.89%
     - 5.14%
     - 5.14%
   * - approved cell list
     - no withdrawn master
     - 0 withdrawn among 243 masters, 595,997 instances
     - 0 withdrawn among 244 masters
     - 0 withdrawn among 240 masters, 605,225 instances
     - 0 withdrawn among 240 masters, 605,225 instances
   * - outline
     - 2:1 at 50% utilization, die 31,400 to 32,700 um2
     - die 250.56 x 126.36 um (31,661 um2), 50.71%
     - same die, 50.89%
     - same die, 49.17%
     - same die, 49.17%
   * - pins
     - streams on the south edge in the stream engine's order, AHB and scan on the west
     - 904 south pins in the committed order
     - unchanged, LEF byte for byte the same
     - unchanged, LEF byte for byte 1.1's, pins and outline as 1.0's (sign-off frozen check)
     - unchanged, LEF and routed pin order byte for byte 1.2's
   * - signal layers, supply layers
     - signals on M1 to M7, M8 and M9 for power
     - signals on M2 to M7, supply pins on M8 and M9
     - same
     - same
     - same, and the ECO routes on M2 to M4 only
   * - static IR drop
     - at most 2% per rail (1.2 goal 1.8%)
     - 1.83% VDD, 1.89% VSS (est.)
     - 1.83% VDD, 1.89% VSS (est.)
     - 1.63% VDD, 1.68% VSS (est.)
     - 1.63% VDD, 1.68% VSS (est.)
   * - power on the workload
     - 1.2 goal at most 98.4 mW
     - 98.2 mW at TT (est.)
     - 98.4 mW at TT (est.)
     - 98.2 mW at TT (est.)
     - 98.2 mW at TT (est.)
   * - hold buffers
     - 1.2 goals at most 5,000, and at most 1,000 on scan hops
     - 9,308, 4,628 on scan hops
     - 9,321, 4,641
     - 2,908, 252
     - 2,908, 252 (no cell changed)
   * - spare cells
     - 1.2 goal every cell within 30 um of a complete group
     - none
     - none
     - 88 groups, 792 cells (1.2%), worst 27.2 um
     - 21 used as function, 771 left, 83 groups complete
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 markers beyond the stock rules, LVS pass
     - same
     - same
     - same
   * - cell count
     - about 50,000 (estimate)
     - 55,835 synthesized, 72,513 placed
     - 56,107 synthesized, 72,864 placed
     - 56,107 synthesized, 65,840 placed
     - 56,312 synthesized (patched RTL), 65,840 placed
   * - ECO goals
     - set from the ECO plan before its first layout
     - none
     - 480 cells added (at most 600), 129 removed (200), 0 moved, 0 resized, 1,060 nets rerouted
       (2,000)
     - none
     - 0 added, 0 removed, 0 moved, 0 resized (each at most 0), 45 nets rerouted (at most 50)
   * - equivalence of the final netlist with the synthesized RTL
     - proved (sign-off ``equiv``)
     - proved
     - proved
     - proved
     - open, 8 of 230 outputs differ, only in states no transfer reaches (``signoff/pending``)

Figures of releases 1.4 and 1.5
-------------------------------

As the README gave them for release 1.5. Figures marked (est.) rest on the typical-only SRAM
views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - target
     - limit
     - product, release 1.4, 900 MHz
     - six-bank derivative, release 1.5, 900 MHz
   * - run and commit
     - 
     - ``release_1_4`` on f9f614d (``runs/respin_1_4.rst``)
     - ``release_1_5`` on 1e4f841 (``runs/derivative_1_5.rst``)
   * - clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty
     - slack >= 0 (period 1.111 ns at 900 MHz)
     - +81.2 ps (TT +215.8, FF +271.8)
     - +90.3 ps (TT +208.1, FF +265.8), goal +40 ps
   * - hold at SS, TT and FF, 8 ps uncertainty
     - slack >= 0
     - +21.6, +11.2, +5.3 ps
     - +22.5, +12.6, +5.7 ps
   * - hclk 300 MHz, asynchronous, 100 ps uncertainty
     - slack >= 0, crossings bounded
     - met, 321 crossings
     - met, 321 crossings
   * - modes
     - functional and scan shift (100 MHz) at SS, TT and FF
     - 42 of 42 slack items, shift setup +392.2 ps
     - 42 of 42 slack items, shift setup +446.1 ps
   * - port budgets, ready signals, port skew
     - 445, 610 and 500 ps, AHB 1.67 ns, port registers within 55.6 ps of the mean
     - met, port skew 35.3 ps (goal 40)
     - met, port skew 36.4 ps (goal 40)
   * - scan
     - chains in one domain, at most 1,500 flops
     - 17 chains, 1,200 or 1,201 on clk_core, 351 on hclk, ordered along the clock tree
     - 17 chains, 1,320 or 1,321 on clk_core, 351 on hclk
   * - clock gating
     - throughout
     - 2,683 clock gates
     - 2,954 clock gates
   * - sustained rate, uniform random graph
     - at least 3.5 edges per cycle
     - 3.74
     - 3.89 (goal 3.773, the model's 3.850 less 2%)
   * - edge to partial-sum write latency
     - at most 18 cycles
     - 17
     - 17 (latency unit test at six banks)
   * - SLVT share
     - at most 32% of cells
     - 3.61%
     - 2.89%
   * - approved cell list
     - no withdrawn master
     - 0 withdrawn
     - 0 withdrawn among 254 masters
   * - outline
     - 2:1 at 50% utilization (49% to 51%)
     - 250.56 x 126.36 um (31,661 um2, goal 31,400 to 32,700), 49.27%
     - 265.68 x 132.84 um (35,293 um2, goal 34,700 to 36,100), 49.54%
   * - pins
     - streams on the south edge in the stream engine's order, AHB and scan on the west
     - 904 south pins, LEF and routed pin order byte for byte 1.3's (frozen check)
     - 904 south pins, routed order equal to the product's
   * - signal layers, supply layers
     - signals on M1 to M7, M8 and M9 for power
     - signals on M2 to M7, supply pins on M8 and M9
     - no figure recorded
   * - static IR drop
     - at most 2% per rail
     - 1.77% VDD, 1.67% VSS (est.), goal 1.8%
     - 1.68% VDD, 1.41% VSS (est.), goal 1.8%
   * - power on the workload at TT
     - none
     - 98.1 mW (est.), goal at most 98.4 mW
     - 114.5 mW (est.), goal at most 116.0 mW
   * - hold buffers
     - none
     - 2,706, 137 on scan hops (goals 3,000 and 300)
     - 3,261, 144 on scan hops (goals 3,300 and 300)
   * - spare cells
     - none
     - 124 groups, 1,116 cells (1.68%), at least 13 complete groups within 30 um of each cell of the slave and crossing (goal 10)
     - 139 groups, 1,251 cells (1.71%), no cell beyond 30 um of a complete group, 17 complete groups near the slave and crossing (goal 10)
   * - DRC and LVS
     - no class of error beyond a stock block's
     - 0 markers beyond the stock rules, LVS pass
     - 0 markers beyond the stock rules, LVS pass
   * - cell count
     - about 50,000 (estimate)
     - 56,468 synthesized, 66,486 placed
     - 61,526 synthesized, 73,180 placed
   * - equivalence
     - final netlist proved equal to the RTL
     - proved, and the RTL proved equal to release 1.3's patched RTL (``make equiv-1.3``)
     - proved, and the RTL equal to 1.3's at six banks (run ``equiv15_f6p6`` on 55583de)
