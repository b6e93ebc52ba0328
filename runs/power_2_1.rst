Release 2.1: power recovery of the 1.0 GHz product
==================================================

Release 2.1 is the product of release 2.0 with each SRAM macro clocked only in the cycles that
read or write it (``doc/plan.rst``, Power recovery (2.1)). The function, registers, ID, die, signal
pins, supply pins and routed pin order are 2.0's, and the same layout is signed off at 1.0 GHz
(``signoff/sgu_1ghz.toml``) and at 900 MHz (``signoff/sgu.toml``). The six-bank derivative is laid
out again from the same RTL at 900 MHz on its 1.5 outline. The figures below come from the working
build at ``THREADS=8``: layouts ``impl21_c`` (product) and ``impl21_f6_c`` (derivative), sign-off
runs ``record21_sgu_1ghz``, ``record21_sgu`` and ``record21_sgu_f6p6``. The 2.0 figures are those
of runs ``record20_sgu_1ghz``, ``record20_sgu``, ``record20_sgu_f6p6`` and ``release_2_0``. Power,
drop and SRAM paths rest on typical-only SRAM views and are estimates, and the SRAM saving is a
figure of those views, which charge a fixed energy on every clock edge.

The census before and after
---------------------------

``make power-census-record`` prices every instance at TT on sign-off's extraction and activity,
and on an idle window of the routed netlist (``tests/idle/idle_tb.sv``). The tables are
``runs/power_census_2_0.rst`` (run ``census21``) and ``runs/power_census_2_1.rst`` (run
``census21_after``).

.. list-table:: Power by group, 2.0 and 2.1 (mW, estimates)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - group, 2.0 / 2.1
     - workload, 1.0 GHz
     - workload, 900 MHz
     - idle, 1.0 GHz
     - idle, 900 MHz
   * - SRAM clock pins
     - 40.35 / 21.90
     - 36.32 / 19.81
     - 40.35 / 0.00
     - 36.32 / 0.00
   * - SRAM other pins and leakage
     - 1.43 / 1.45
     - 1.42 / 1.44
     - 1.29 / 1.29
     - 1.29 / 1.29
   * - registers
     - 12.35 / 12.38
     - 11.18 / 11.21
     - 1.48 / 1.48
     - 1.33 / 1.33
   * - clock gates
     - 3.95 / 4.03
     - 3.57 / 3.64
     - 1.22 / 1.27
     - 1.10 / 1.15
   * - clock tree buffers
     - 6.24 / 5.79
     - 5.62 / 5.22
     - 6.22 / 5.59
     - 5.60 / 5.03
   * - logic of all units, repair, port, hold and spare cells
     - 5.74 / 5.71
     - 5.20 / 5.17
     - 0.03 / 0.03
     - 0.03 / 0.03
   * - cells (Liberty)
     - 70.06 / 51.26
     - 63.30 / 46.48
     - 50.59 / 9.67
     - 45.66 / 8.82
   * - specification's SRAM figures
     - 38.95 / 38.95
     - 35.00 / 35.00
     - 38.95 / 38.95
     - 35.00 / 35.00
   * - total
     - 109.01 / 90.21
     - 98.30 / 81.48
     - 89.54 / 48.62
     - 80.66 / 43.82

Each group, its cause and fix
-----------------------------

*SRAM clock pins* (40.35 mW at 1.0 GHz in 2.0, busy or idle). The typical views charge 1.345 pJ
on each clock edge whatever the enables do, and the wrappers clocked every macro on every cycle,
while the feature RAMs are enabled in 16.8% of the workload's cycles and the register files' ports
in about 73%. Each wrapper now puts the clock-gate wrapper in front of each macro clock pin,
enabled by the macro's own enable (``rtl/sgu_feature_ram.sv``, ``rtl/sgu_psum_ram.sv``), and the
clock tree stage hangs each gate beside the nearest register's leaf buffer with a buffer of the
root's size behind it (``flow/cts.tcl``). The SRAMs' Liberty power fell from 41.78 to 23.35 mW at
1.0 GHz, 18.43 mW against the plan's 18.45 mW.

*Clock network* (10.20 mW at 1.0 GHz in 2.0). The tree builder made 360 buffers for ``clk_core``
on the 2.1 netlist at 1.0 GHz, against 422 on 2.0's, from the same script and settings; the
synthesized netlist and the placement differ in the wrappers' gates only, so the count moves with
the placement, as the 2.0 trace found (333 to 426 from the two releases' placements at the two
periods). The clock network read 9.82 mW at 1.0 GHz and 8.86 mW at 900 MHz, against 1.4's
8.81 mW at 900 MHz (``make tree-compare``, run ``tree21_after``). A tree built without timing
(``probe21_d``) made 268 buffers but took 1,875 hold buffers, over the goal of 1,800, so it was not
kept, as the plan required.

*Registers, clock gates and logic.* Nothing was planned there (``doc/plan.rst``), and the
figures moved by the new layout only: registers 12.35 to 12.38 mW, logic and repair 5.54 to
5.56 mW, hold buffers 0.20 to 0.15 mW at 1.0 GHz.

The tree's trace
----------------

``make tree-compare`` walks both clocks of two layouts from their ports (``flow/tree_compare.tcl``).
Between 1.4 and 2.0 (run ``tree21``) the sinks were the same, 19,681 registers and 2,683 clock
gates, and so were the tree script, the macro buffers and the port leaves; the builder made 422
buffers at 1.0 GHz against 324 in 1.4. Replays of each release's clock tree stage from its own
placement gave 426 from 1.4's placement at 1.0 GHz and 333 from 2.0's at 900 MHz, and both control
replays reproduced the released databases byte for byte. At 1.0 GHz the builder, which times the
data paths while it builds, hangs 653 of the registers that the tree clocks directly on 104 BUFx4
leaves, about six each (1.4: 55 on 15), and moves the clock gates onto BUFx12 leaves (2,036 against
852). The extra 71 leaf and 22 trunk buffers cost 0.39 mW at 900 MHz (9.20 against 8.81 mW).
``CTS_MAX_SKEW`` was set but never reached the builder, and is removed. Bounding the skew (315
buffers, 570 more upsized clock gates, 2,156 hold buffers) or building without timing (270, 1,826
hold buffers) did not bring both the power and the hold count within reach in the 2.0 replays.

.. list-table:: ``clk_core`` tree by release (``make tree-compare``; power at 900 MHz at TT on the flow's extraction with the activity of ``record21_sgu``, estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.4
     - 2.0
     - 2.1
   * - buffers the builder made
     - 324
     - 422
     - 360
   * - buffers in the final database, leaf / trunk / macro / port
     - 354: 302 / 20 / 10 / 22
     - 447: 373 / 42 / 10 / 22
     - 394: 337 / 19 / 15 / 21
   * - leaves BUFx4 / BUFx8 / BUFx12
     - 15 / 210 / 77
     - 104 / 94 / 175
     - 69 / 160 / 108
   * - registers on BUFx4 leaves
     - 55
     - 653
     - 554
   * - clock gates, registers
     - 2,683, 19,681
     - 2,683, 19,681
     - 2,698, 19,681
   * - clock network, flow's extraction
     - 8.93 mW
     - 9.32 mW
     - 8.98 mW
   * - clock network, sign-off
     - 8.81 mW
     - 9.20 mW
     - 8.86 mW

Against 1.4 the 2.1 clock network has 0.10 mW more in its leaves (69 BUFx4 leaves against 15, the
builder's answer to the 1.0 GHz period) and 0.04 mW more in clock gates (the 15 SRAM gates), and
0.10 mW less at the macros, whose gated pins no longer switch on closed cycles; sign-off reads
8.86 mW against 8.81 mW. The cause of the difference is the tree built at 1.0 GHz, as traced
above. A tree built without timing made 268 buffers from the same placement (``probe21_d``) but took
317 more hold buffers, 1,875 in all.

Hold and the final margin
-------------------------

The first two 2.1 layouts took 1,925 hold buffers, over the goal of 1,800. The routing stage
repairs hold on the global routes at its margin; at 3 ps it padded 1,229 ends of ``impl21_b``,
against 783 in 2.0, and the skid registers' inputs then read 15 to 30 ps of hold at FF after
routing, where 2.0's read 5 to 25 ps. At 0 ps (``probe21_c``) the layout took 1,663. ``make
hold-compare`` then compared the flow's hold slack at FF, on its own extraction, with sign-off's
on every end within 20 ps: on ``impl21_b`` the flow read at most 3.78 ps more than sign-off over
19,605 ends (run ``hc21_b``), and on ``impl21_c`` at most 3.50 ps over 19,908 ends (run
``hc21_c``), both into SRAM write data. The final stage therefore repairs to 5 ps, the largest
difference rounded up with a picosecond for the next layout, in place of 2.0's 7 ps from one end.
``impl21_c`` took 1,558 hold buffers: 28 at SRAM inputs (2.0: 126), 1,009 at the skid registers'
D pins (818), 60 on scan hops (72) and 461 elsewhere (774). Sign-off read hold at FF +3.4 ps where
the flow read +5.1 ps.

The SRAMs' clocks
-----------------

``make macro-clocks`` gives each macro's clock arrival against the registers that launch into it.
On ``impl21_c`` at SS the arrivals lie between 17 ps before and 6 ps after the launch mean (2.0:
17 ps before to 2 ps after), setup into the macros is at least +174.4 ps and out of them
+189.6 ps, hold into them at FF at least +2.6 ps, and each register file's write clock lies
within 1.3 ps of its read clock.

``make macro-clocks`` on ``impl21_c`` (run ``macroclock21``)::

    macro                                            clock pin: SS FF arrival (ps)      launch SS launch FF  setup in setup out   hold in
    g_psum_bank[0].u_psum_bank.u_ram.u_regfile     wclk 263.5 159.4, rclk 264.3 159.9     259.6     154.7     267.4     189.6       6.2
    g_psum_bank[1].u_psum_bank.u_ram.u_regfile     wclk 263.1 158.8, rclk 263.5 159.3     277.0     166.3     271.2     242.0       4.8
    g_psum_bank[2].u_psum_bank.u_ram.u_regfile     wclk 266.6 162.4, rclk 265.3 161.9     259.6     153.3     329.2     199.8       3.4
    g_psum_bank[3].u_psum_bank.u_ram.u_regfile     wclk 264.4 161.8, rclk 265.0 161.8     263.7     156.2     317.3     284.5       3.9
    g_psum_bank[4].u_psum_bank.u_ram.u_regfile     wclk 261.5 159.8, rclk 260.3 159.4     267.5     159.4     364.6     232.9       9.1
    u_feature_xbar.g_bank[0].u_bank.u_ram.u_macro  clk 262.3 159.6                        260.7     152.6     310.7     547.4       5.7
    u_feature_xbar.g_bank[1].u_bank.u_ram.u_macro  clk 259.7 156.9                        260.7     152.6     211.3     550.6       3.0
    u_feature_xbar.g_bank[2].u_bank.u_ram.u_macro  clk 251.3 152.9                        260.7     152.6     174.4     556.3       2.6
    u_feature_xbar.g_bank[3].u_bank.u_ram.u_macro  clk 249.3 151.0                        260.7     152.5     273.8     616.4      11.4
    u_feature_xbar.g_bank[4].u_bank.u_ram.u_macro  clk 242.5 143.4                        260.5     152.4     188.9     613.6      24.3
    g_psum_bank[0].u_psum_bank.u_ram.u_regfile: write clock less read clock at SS -0.7 ps
    g_psum_bank[1].u_psum_bank.u_ram.u_regfile: write clock less read clock at SS -0.4 ps
    g_psum_bank[2].u_psum_bank.u_ram.u_regfile: write clock less read clock at SS 1.3 ps
    g_psum_bank[3].u_psum_bank.u_ram.u_regfile: write clock less read clock at SS -0.6 ps
    g_psum_bank[4].u_psum_bank.u_ram.u_regfile: write clock less read clock at SS 1.3 ps

What failed on the way
----------------------

- The first gated layout (``impl21_a``) hung the gates on the macro clock buffer beside the macro.
  The one-bit gate took 145 to 160 ps at SS to drive the macro's clock pin, so the feed search
  tied every macro buffer to the second level of the tree; that load delayed the registers' mean
  arrival from about 278 to 326 ps at the port clock step, and setup on the flow fell to +25.5 ps.
  Each gate now stands beside the leaf buffer and drives a buffer of the root's size.
- ``impl21_b`` met every sign-off figure but took 1,925 hold buffers (above).
- The tree without timing (``probe21_d``) took 1,875 hold buffers and was dropped.
- The sign-off bench run ``function21`` on the gated RTL ran from uncommitted RTL before the
  review rows were committed; the RTL landed after them, and no layout ran before.

Lines from the reports
----------------------

Sign-off at 1.0 GHz (``record21_sgu_1ghz``)::

    SIGNOFF PASS sgu_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=90.21 setup_slack_ns=0.047165 hold_slack_ns=0.003394 port_skew_ns=0.0319
    DROP PASS: 2 rails within 1.9% (VDD 1.470%, VSS 1.500%)

Sign-off at 900 MHz on the same layout (``record21_sgu``)::

    SIGNOFF PASS sgu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: power_mw=81.49 setup_slack_ns=0.158 hold_slack_ns=0.003394 port_skew_ns=0.0319
    DROP PASS: 2 rails within 1.8% (VDD 1.330%, VSS 1.360%)

Sign-off of the derivative (``record21_sgu_f6p6``)::

    SIGNOFF PASS sgu_f6p6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_edges_per_cycle=3.89 power_mw=91.292 setup_slack_ns=0.077014 hold_slack_ns=0.003458
    DROP PASS: 2 rails within 1.8% (VDD 1.300%, VSS 1.060%)

The project's checks on the product's layout::

    CELL COST PASS: 66126 standard cells and 605239 instances, every one classed
    hold buffers                                         1558, at most 1800
    UTILIZATION PASS: 49.23% on a 1.983:1 die
    region cells (^u_(ahb_regs|core_cdc)\.): 1380, fewest complete groups within 30 um: 13, at u_core_cdc._1347_ (at least 10)
    SPARE CHECK PASS
    SCAN SHIFT PASS: 17 chains
    RESET X PASS: 2731 samples known, and 20480 of the clock gate enables and gated clocks of 10 SRAMs, from reset through 2000 core cycles after release
    LEF: the same as 2.0, supply pins included
    pin order: the same as 2.0
    SRAM wrappers: both equal to release 2.0's
    RTL: the same as bac4ec8 outside rtl/sgu_feature_ram.sv rtl/sgu_psum_ram.sv
    POWER GOAL PASS: build/idle_power/idle_1ghz: 48.616 mW with the specification's SRAM figures, goal 49.5 mW

A table of 2.1 against 2.0
--------------------------

Timing in ps; power, drop and SRAM paths are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 2.0 at 1.0 GHz
     - 2.1 at 1.0 GHz
     - 2.0 at 900 MHz
     - 2.1 at 900 MHz
   * - setup, func, SS / TT / FF
     - +49.8 / +150.4 / +193.7
     - +47.2 / +139.7 / +183.5
     - +160.8 / +261.4 / +304.7
     - +158.2 / +250.7 / +294.5
   * - setup, shift, SS
     - +437.7
     - +461.6
     - +437.7
     - +461.6
   * - hold, SS / TT / FF (both modes)
     - +22.9 / +12.5 / +5.6
     - +13.6 / +9.6 / +3.4
     - the same layout
     - the same layout
   * - port skew / clock skew at SS
     - 36.6 / 64.1
     - 31.9 / 54.5
     - the same layout
     - the same layout
   * - ``clk_core`` tree buffers (builder)
     - 422
     - 360
     - the same layout
     - the same layout
   * - power on the workload at TT
     - 109.01 mW
     - 90.21 mW (goal 91.5)
     - 98.31 mW
     - 81.49 mW (goal 82.5)
   * - SRAMs (Liberty) / clock network / registers
     - 41.78 / 10.20 / 12.35 mW
     - 23.35 / 9.82 / 12.38 mW
     - 37.74 / 9.20 / 11.18 mW
     - 21.25 / 8.86 / 11.21 mW
   * - idle power at TT (``make idle-power``)
     - 89.54 mW
     - 48.62 mW (goal 49.5)
     - 80.66 mW
     - 43.82 mW
   * - static drop, VDD / VSS
     - 1.71% / 1.75%
     - 1.47% / 1.50%
     - 1.54% / 1.58%
     - 1.33% / 1.36%
   * - hold buffers: all, SRAM inputs, skid D pins, scan hops
     - 1,790, 126, 818, 72
     - 1,558, 28, 1,009, 60
     - the same layout
     - the same layout
   * - utilization
     - 49.29%
     - 49.23%
     - the same layout
     - the same layout
   * - SLVT share
     - 1.62%
     - 1.75%
     - the same layout
     - the same layout
   * - spares: groups, fewest complete groups near the slave and crossing
     - 124, 13 (26 cells left out)
     - 124, 13 (no buffer or inverter left out)
     - the same layout
     - the same layout
   * - cells synthesized / placed, flops
     - 56,486 / 66,214, 19,557
     - 56,714 / 66,126, 19,557
     - the same layout
     - the same layout
   * - sustained rate (bench), latency
     - 3.73, 17 cycles
     - 3.73, 17 cycles
     - 3.74, 17 cycles
     - 3.74, 17 cycles

The derivative against 2.0's
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (900 MHz)
     - 2.0 (``record20_sgu_f6p6``)
     - 2.1 (``record21_sgu_f6p6``)
   * - setup, func, SS / TT / FF
     - +87.2 / +217.6 / +272.5
     - +77.0 / +213.9 / +270.9 (goal +40 at SS)
   * - hold, SS / TT / FF
     - +21.4 / +12.1 / +4.2
     - +18.8 / +10.0 / +3.5
   * - port skew / clock skew
     - 35.8 / -
     - 36.5 / 64.3
   * - power on the workload at TT
     - 114.31 mW
     - 91.29 mW (goal 92.0, the plan's 91.34 with its allowance)
   * - static drop, VDD / VSS
     - 1.58% / 1.34%
     - 1.30% / 1.06%
   * - hold buffers: all, SRAM inputs, skid D pins, scan hops
     - 1,329, -, -, 61
     - 2,318, 17, 1,241, 41 (goal 3,300)
   * - utilization, SLVT
     - 49.29%, 1.26%
     - 49.41%, 1.11%
   * - spares: groups, fewest near the slave and crossing
     - 139, 17
     - 139, 13
   * - sustained rate, latency
     - 3.89, 17 cycles
     - 3.89, 17 cycles

The derivative's hold buffers rose from 1,329 to 2,318, 1,241 of them at the skid registers' D
pins; the cause was not traced, and the count stays under its goal of 3,300.

What went unchecked
-------------------

- Every power figure rests on the SRAMs' typical views, whose clock energy per edge is fixed; the
  real macros' power with their enables low was not known, and sign-off adds the specification's
  SRAM power to each macro whatever it does.
- Glitch power is not counted (the activity comes from a run without cell delays).
- The wrapper proof uses the RTL latch for the gate; the kit's gate cell is taken as equal to it.
- The idle case is one idle window after one fill; idle with ENABLE clear, with the bus polling or
  after a core reset was not priced.
- The die-level timing with the 2.1 models, scan patterns and crosstalk were not run.
