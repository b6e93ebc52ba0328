Release 1.4: the 1.3 function in the RTL, laid out again
========================================================

Release 1.4 is the block's respin for the next tape-out (``doc/plan.rst``, Release 1.4 respin).
The 1.3 function moved into ``rtl/`` and ``tb/``, the reads that could pass an array's end were
closed, and the block was placed and routed again on the 1.3 abstract. The layout figures below
come from run ``impl14_a``, the working build of commit 23f0815 at ``THREADS=8``, and are repeated
by the clean-clone run ``release_1_4`` on commit f9f614d, whose final DEF is the same bytes
(``runs/reproducible_build.rst``). The before figures are
those of runs ``release_1_2`` and ``release_1_3``. Power, drop and SRAM paths rest on
typical-only SRAM views and are estimates.

RTL change and its proofs
-------------------------

Synthesis of the 1.3 RTL warned six times of a read that can pass an array's end
(``sgu_ahb_regs``, ``sgu_fifo`` twice, ``sgu_psum_xbar`` twice, ``sgu_evict``). Two syntheses
resolve such a read differently, which is what failed 1.3's equivalence check. The reads now go
through tables of 2^n rows: the counter words past the ninth read 0, and a row past the last
entry of a queue, bank or lane repeats a row below it (``sgu_pkg::folded_row``). Synthesis gives
56,478 cells against 56,322 for the patched 1.3 RTL, spread over units that the change does not
touch. The proofs:

- ``make equiv-1.3`` proves the 1.4 RTL equal to the 1.3 patched RTL with 1.3's undefined values
  free, at 5, 6 and 7 banks, with no open compare point (runs ``equiv_1_4`` and
  ``equiv_1_4_banks``, ``runs/equiv_1_4.rst``). No single job over the whole design gave an
  answer in an hour, so the three units that hold 1.3's reads past an end are proved alone and
  the rest with them as boxes; joining the jobs is our argument. The bad input, ``tile_base``
  resetting to 1, fails with a counterexample.
- ``make check-array-reads`` finds no warning of a read past an end in the synthesis log, and
  fails on the 1.3 RTL's log (six warnings), on a hand-written excerpt and on an empty log.
- ``make check-ranges`` proves, unbounded, 67 properties: every queue pointer of depth 12 and 10,
  the collector's bank pointer at 5, 6 and 7 banks, the crossbar's lane pointers, the bank number
  that the dispatch unit gives each product, and the slave's word index under ``access_valid``
  stay below their counts from reset on (``tests/formal/``, 6 s). With every bound one lower,
  all 67 are disproved with a counterexample (``make check-ranges-bad``).

- The locked bench (the 1.3 bench, now ``tb/``) passes in all 12 runs at 3.74 edges per cycle,
  with 99.8% of lines and 99.2% of branches covered, 29 of 30 mutants and 20 of 20 control
  mutants caught. The survivor is the one of 1.2 (``tb/README.rst``). One drawn mutant fell on
  a changed line (``sgu_psum_xbar.sv:153``) and was caught.
- ``make unit`` checks ``folded_row``'s table at the depths and bank counts in use, and drives
  the partial-sum crossbar with bank numbers past its last bank at 5, 6 and 7 banks (36, 24 and
  12 cases). Each bench failed once on a planted fault.
- Sign-off's equivalence check passes on the 1.4 netlist, where 1.3's failed on 8 outputs.

Port clock lead
---------------

The 1.2 port skew of 53.7 ps did not come from estimated wires. The clock-tree stage compared the
late arrival at each port leaf's registers with the mean of midpoints that the port window uses,
and a skid register's early and late arrivals lie about 33 ps apart at SS. Measured on the 1.2
tree, ``u_stream_in.u_fill.head_data[102]`` read 37.1, 40.7 and 37.6 ps ahead of the mean on
placement estimates, global routes and extraction, by late arrivals alike, and 54.0 ps by its
midpoint. The stage now compares midpoints, and the routing stage sizes each port leaf on the
global routes (``flow/port_clock.tcl``):

.. code-block:: text

    cts: 198 input port clock gates and flops under 22 port clock leaves, arrivals 216.6 to 254.4 ps at SS against a mean of 273.0
    port clock: global routes, 1360 registers 11.8 to 61.1 ps ahead of the mean at SS
    port clock: sized, 1360 registers 19.7 to 42.2 ps ahead of the mean at SS
    port clock: 4 delay buffers, 1360 registers 19.7 to 34.2 ps ahead of the mean at SS

Sign-off then read the port skew as 35.3 ps at SS, 27.5 at TT and 22.9 at FF (goal 40 ps),
again at ``u_stream_in.u_fill.head_data[102]``. ``make clock-report`` on the final extraction:

.. code-block:: text

    mean arrival at SS: 255.9 ps over 19216 registers
    all registers: 19216, from -35.1 to 20.3 ps of the mean, spread 55.5 ps
    without the skid registers: 17850, from -32.9 to 20.3 ps of the mean, spread 53.2 ps
    skid registers: 1366, from -35.1 to 19.6 ps of the mean, spread 54.7 ps

Without the skid registers the spread of 1.2 was 55.0 ps and with them 81.9 ps, which sign-off
gave as its clock skew figure (81.8 ps). In 1.4 the lead adds 2.3 ps to the spread, and sign-off
gives 55.8 ps. The latest skid registers (+19.6 ps) are the ungated valid flops, which keep their
leaves.

Hold buffers by place
---------------------

The plan measured on the 1.2 tree that the shorter lead moves buffers from the registers behind
the skid buffers to the skid registers' own D pins and leaves the total about even. The final
layout:

.. code-block:: text

    hold buffers                                         2706, at most 3000
    hold buffers on scan hops                             137, at most 300
    Hold buffers at port registers: 1000
      input port register, pin D                  988

Of 2,706, 988 pad input register D pins (1.2: 764), 1,237 other register D pins (1.2: 1,651),
137 scan hops (252), 286 SRAM inputs (209) and 58 other logic and clock gates (32). Of the SRAM
buffers, 216 pad the register files' inputs in the partial-sum banks; we did not trace why that
class rose by 77.

Spare cells
-----------

``flow/spares.tcl`` places 124 groups (1,116 cells, 1.68% of the standard cells), 42 of them on a
6.3 um grid over the register slave and the crossing. ``make check-spares``:

.. code-block:: text

    cells beyond 30 um of a complete group: 0 of 65370
    region cells (^u_(ahb_regs|core_cdc)\.): 1373, fewest complete groups within 30 um: 13, at u_core_cdc._1371_ (at least 10)
    SPARE CHECK PASS

Every cell of the two units reaches at least 13 complete groups, so a change of 1.3's size (five
NAND2, five NOR2, four INV, four AO22 and a flop) fits there twice with every gate within 30 um
of its pins. On the 1.2 layout the same count was 1 at ``u_ahb_regs._053_``, beside the west
edge. ``runs/sgu_spares.png`` shows the grid.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``release_1_2``
     - ``release_1_3``
     - ``impl14_a``
   * - func setup at SS, TT, FF
     - +65.4, +219.4, +271.0 ps
     - +65.4, +218.9, +270.9 ps
     - +81.2, +215.8, +271.8 ps
   * - shift setup at SS, TT, FF
     - +411.5, +600.2, +704.5 ps
     - +411.5, +600.2, +704.5 ps
     - +392.2, +578.9, +682.4 ps
   * - hold at SS, TT, FF (both modes)
     - +28.3, +15.1, +8.5 ps
     - +28.3, +15.1, +8.5 ps
     - +21.6, +11.2, +5.3 ps
   * - port skew at SS (window 55.6 ps)
     - 53.7 ps
     - 53.7 ps
     - 35.3 ps
   * - clock skew, with and without the skid registers
     - 81.8 ps, 55.0 ps
     - 81.8 ps
     - 55.8 ps, 53.2 ps
   * - hold buffers, all
     - 2,908
     - 2,908
     - 2,706
   * - at input register D, other register D
     - 764, 1,651
     - 764, 1,651
     - 988, 1,237
   * - at scan hops, SRAM inputs, other
     - 252, 209, 32
     - 252, 209, 32
     - 137, 286, 58
   * - power on the workload at TT (est.)
     - 98.23 mW
     - 98.23 mW
     - 98.11 mW
   * - static drop VDD, VSS (est.)
     - 1.630%, 1.680%
     - 1.63%, 1.675%
     - 1.770%, 1.674%
   * - utilization
     - 49.17%
     - 49.17%
     - 49.27%
   * - SLVT share
     - 5.14%
     - 5.14%
     - 3.61%
   * - spare groups, cells; fewest in reach of the slave and crossing
     - 88, 792; 1
     - 21 spares used, 771 left
     - 124, 1,116; 13
   * - cells synthesized, placed
     - 56,107, 65,840
     - 56,322 (patched RTL), 65,840
     - 56,468, 66,486
   * - sign-off equivalence
     - pass
     - 8 of 230 outputs open
     - pass

What failed on the way, and what went unchecked
-----------------------------------------------

*Late arrivals against a mean of midpoints.* The first try of the route-stage sizing compared
late arrivals as the clock-tree stage had, and read the skid registers 1 to 41 ps ahead on global
routes where extraction gives 26 to 54. Taking the midpoint of one corner's early and late
arrival fixed both stages. A first version read the early arrival with every corner loaded and
got the fast corner's, 64 to 98 ps ahead; the midpoint now comes from one corner's report.

*Feeds one level apart.* Moving a leaf's feed one level down the tree moves it about 50 ps, so the
routing stage sizes the leaf buffer instead (BUFx2 to BUFx12) and puts a BUFx2 in front where the
smallest size is still too fast (four leaves).

*Unknown cells.* The cell cost check first failed on the four delay buffers, whose names it did
not know; they are now counted with the clock tree.

*Drop on VDD.* The static drop on VDD rose from 1.630% to 1.770%, 0.03 points under the goal,
at a macro clock buffer in the north-east corner beside the register files. It passes, but with
little margin.

Not checked: the bank number's way from the dispatch unit through the feature crossbar and the
lanes to the partial-sum crossbar's room table, which the range proofs leave to an argument from
the RTL (``runs/ranges_1_4.rst``); crosstalk; scan patterns for the new chains; the die-level timing with the 1.4
models (the view check compares them with the block's own timing only).
