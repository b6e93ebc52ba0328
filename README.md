# Backsaw-SGU

Backsaw-SGU is the sparse gather-compute unit of a graph accelerator. It keeps the edges of a
source-sorted edge stream whose source is in the active-vertex list, multiplies each source's BF16
feature by the edge's BF16 weight in six lanes, and accumulates the FP32 products into partial sums
keyed by destination, which leave on a four-pair output stream. It is one flat ASAP7 block with five
feature banks and five partial-sum banks, closed at 900 MHz under the approved cell list, with an
AHB-Lite register port on its own 300 MHz clock. The die tiles 64 copies of this layout.
A six-bank derivative of the same RTL, with twelve SRAMs on its own outline, serves a second die
(release 1.5).

![layout](runs/sgu_layout.png)

**Release 1.5** keeps release 1.4 as the product, unchanged (its final DEF is rebuilt byte for
byte), and adds the **six-bank derivative**: the same RTL at six feature and six partial-sum banks,
twelve SRAMs, on a 265.68 x 132.84 um die, with the product's ports and pin order and ID
0x5347_6603 (`runs/derivative_1_5.rst`; layout picture [runs/sgu_f6p6_layout.png](runs/sgu_f6p6_layout.png)). The top takes its
bank counts from two defines, which `design_f6p6.json` sets to 6; `signoff/sgu_f6p6.toml` signs
it off, and `make signoff` signs off both blocks. Release 1.5 is commit 1e4f841, run
`release_1_5`: the clean-checkout `make signoff` and the `--release` runs of both configurations
gave SIGNOFF PASS, with nothing in `signoff/pending` or `tb/pending`, and every project check
passed on both layouts (`runs/reproducible_build.rst`). Commits after 1e4f841 change only
documents and run records.

**Release 1.4** is a new layout of the 1.3 function for the die's next tape-out, on the 1.3
abstract (`runs/respin_1_4.rst`). The 1.3 function now stands in `rtl/` and `tb/`, every array
read of the RTL stays inside its range, and `make equiv-1.3` proves the RTL equal to release 1.3's
patched RTL, with 1.3's undefined values free, at 5, 6 and 7 banks (`runs/equiv_1_4.rst`). The
layout sets the input skid registers' clock lead on routed timing (port skew 35.3 ps, against
53.7 ps in 1.2 and 1.3) and places a finer spare grid over the register slave and the crossing.
The LEF and the routed pin order are byte for byte 1.3's, and the ID still reads 0x5347_5503.
Release 1.4 is commit f9f614d, run `release_1_4`: the clean-checkout `make signoff` and the
`--release` run of the sign-off command gave SIGNOFF PASS, with nothing in `signoff/pending` or
`tb/pending`, and every project check passed. Release 1.5 rebuilds the same 1.4 final DEF, byte
for byte.

**Earlier releases.** Release 1.0 is commit d16fb1e (run `release_1_0`, `runs/release.rst`).
Release 1.1 added the counter PSUM_STALLS as a functional ECO on the 1.0 layout; it is commit
dfec6f7, run `release_1_1` (`runs/eco_1_1.rst`). Release 1.2 is a new layout of the 1.1 function
with spare cells, a third of 1.1's hold buffers and more drop margin; it is commit 37442c0, run
`release_1_2` (`runs/recovery_1_2.rst`). Releases 1.0 to 1.2 were signed off in the same way as
1.4. Release 1.3 answered writes to read-only registers with ERROR and added the BUS_ERROR flag,
as a metal-only ECO on the 1.2 layout with 19 spare cells; it is commit 150a621, run
`release_1_3` (`runs/eco_1_3.rst`). **Release 1.3 was not signed off**: sign-off's equivalence
check found 8 of 230 outputs of its netlist different from the patched RTL's synthesis in states
that no transfer reaches, which the 1.3 RTL left undefined. Release 1.4 removes that cause and
replaces 1.3.

`make releases` rebuilds releases 1.0 to 1.3 from their commits in worktrees under
`build/releases/` and checks each final DEF against the released one; `make signoff` builds the
1.3 views, where the frozen check and the port table start. `runs/sgu_spares.png` shows the
spare groups.

## Targets and results

Figures come from the release runs `release_1_0` on commit `d16fb1e` (`runs/release.rst`),
`release_1_1` on commit `dfec6f7` (`runs/eco_1_1.rst`), `release_1_2` on commit `37442c0`
(`runs/recovery_1_2.rst`), `release_1_3` on commit `150a621` (`runs/eco_1_3.rst`) and
`release_1_4` on commit f9f614d (`runs/respin_1_4.rst`), unless the row names another run. Figures marked (est.) rest on the
typical-only SRAM views and are estimates.

| target | specification | 1.0 (`release_1_0`) | 1.1 (`release_1_1`) | 1.2 (`release_1_2`) | 1.3 (`release_1_3`) | 1.4 (`release_1_4`) |
|---|---|---|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.111 ns | +48.6 ps (TT +193.8, FF +257.4) | +48.6 ps (TT +192.2, FF +257.2) | +65.4 ps (TT +219.4, FF +271.0) | +65.4 ps (TT +218.9, FF +270.9) | +81.2 ps (TT +215.8, FF +271.8) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +17.4, +9.4, +5.8 ps | +17.5, +9.4, +5.8 ps | +28.3, +15.1, +8.5 ps | +28.3, +15.1, +8.5 ps | +21.6, +11.2, +5.3 ps |
| hclk 300 MHz, asynchronous, 100 ps uncertainty | slack >= 0, crossings bounded | met; 289 crossings, each of a listed scheme | met; 321 crossings | met; 321 crossings | met; 321 crossings | met; 321 crossings |
| modes | func and scan shift (100 MHz) at SS, TT, FF | 42 of 42 slack items pass; shift setup +314.2 ps | 42 of 42; shift setup +248.7 ps | 42 of 42; shift setup +411.5 ps | 42 of 42; shift setup +411.5 ps | 42 of 42; shift setup +392.2 ps |
| port budgets, ready signals, port skew | 445 / 610 / 500 ps, AHB 1.67 ns; port registers within 55.6 ps of the mean | met; port skew 10 ps | met; port skew 28 ps | met; port skew 53.7 ps | met; port skew 53.7 ps | met; port skew 35.3 ps (1.4 goal: at most 40) |
| scan | chains in one domain, at most 1,500 flops | 17 chains, 16 on clk_core (longest 1,197), 1 on hclk (318) | 17 chains, longest 1,262 on clk_core, 350 on hclk | 17 chains, 1,200 or 1,201 on clk_core, 350 on hclk, ordered along the clock tree | 17 chains, 1,200 or 1,201 on clk_core, 351 on hclk | 17 chains, 1,200 or 1,201 on clk_core, 351 on hclk, ordered along the clock tree |
| clock gating | throughout | 2,683 clock gates in the layout | 2,683 | 2,683 | 2,683 | 2,683 |
| sustained rate, uniform random graph | at least 3.5 edges per cycle | 3.73 | 3.74 | 3.74 | 3.74 | 3.74 |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 | 17 (same RTL) | 17 (same core RTL) | 17 |
| SLVT share | at most 32% of cells | 1.88% | 1.89% | 5.14% | 5.14% | 3.61% |
| approved cell list | no withdrawn master | 0 withdrawn among 243 masters, 595,997 instances | 0 withdrawn among 244 masters | 0 withdrawn among 240 masters, 605,225 instances | 0 withdrawn among 240 masters, 605,225 instances | 0 withdrawn |
| outline | 2:1 at 50% utilization; die 31,400 to 32,700 um2 | die 250.56 x 126.36 um (31,661 um2), 50.71% | same die, 50.89% | same die, 49.17% | same die, 49.17% | same die, 49.27% |
| pins | streams on the south edge in the stream engine's order, AHB and scan on the west | 904 south pins in the committed order | unchanged, LEF byte for byte the same | unchanged: LEF byte for byte 1.1's, pins and outline as 1.0's (sign-off frozen check) | unchanged: LEF and routed pin order byte for byte 1.2's | unchanged: LEF and routed pin order byte for byte 1.3's, pins and outline as 1.3's (frozen check) |
| signal layers, supply layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M8 and M9 | same | same | same; the ECO routes on M2 to M4 only | same as 1.2 |
| static IR drop | at most 2% per rail (1.2 goal 1.8%) | 1.83% VDD, 1.89% VSS (est.) | 1.83% VDD, 1.89% VSS (est.) | 1.63% VDD, 1.68% VSS (est.) | 1.63% VDD, 1.68% VSS (est.) | 1.77% VDD, 1.67% VSS (est.) |
| power on the workload | (1.2 goal: at most 98.4 mW) | 98.2 mW at TT (est.) | 98.4 mW at TT (est.) | 98.2 mW at TT (est.) | 98.2 mW at TT (est.) | 98.1 mW at TT (est.) |
| hold buffers | (1.2 goals: at most 5,000, at most 1,000 on scan hops) | 9,308, 4,628 on scan hops | 9,321, 4,641 | 2,908, 252 | 2,908, 252 (no cell changed) | 2,706, 137 on scan hops (1.4 goals: at most 3,000 and 300) |
| spare cells | (1.2 goal: every cell within 30 um of a complete group) | none | none | 88 groups, 792 cells (1.2%), worst 27.2 um | 21 used as function, 771 left, 83 groups complete | 124 groups, 1,116 cells (1.68%), at least 13 complete groups within 30 um of each cell of the slave and crossing (goal 10) |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond the stock rules, LVS pass | same | same | same | same |
| cell count | about 50,000 (estimate) | 55,835 synthesized, 72,513 placed | 56,107 synthesized, 72,864 placed | 56,107 synthesized, 65,840 placed | 56,312 synthesized (patched RTL), 65,840 placed | 56,468 synthesized, 66,486 placed |
| ECO goals | set from the ECO plan before its first layout | (none) | 480 cells added (at most 600), 129 removed (200), 0 moved, 0 resized, 1,060 nets rerouted (2,000) | (none) | 0 added, 0 removed, 0 moved, 0 resized (each at most 0), 45 nets rerouted (at most 50) | (none) |
| equivalence of the final netlist with the synthesized RTL | proved (sign-off `equiv`) | proved | proved | proved | open: 8 of 230 outputs differ, only in states no transfer reaches (`signoff/pending`) | proved; the RTL proved equal to 1.3's patched RTL (`make equiv-1.3`) |

## The six-bank derivative

Figures come from the release run `release_1_5` on commit 1e4f841 (`runs/derivative_1_5.rst`),
against the product's `release_1_4`. Figures marked (est.) rest on the typical-only SRAM views.
The derivative's goals were committed in `signoff/sgu_f6p6.toml` before its first layout
(`doc/plan.rst`, Six-bank derivative).

| target | specification, derivative's goal | product, 1.4 (`release_1_4`) | derivative, 1.5 (`release_1_5`) |
|---|---|---|---|
| clk_core setup at SS | slack >= 0 at 1.111 ns; goal +40 ps | +81.2 ps (TT +215.8, FF +271.8) | +90.3 ps (TT +208.1, FF +265.8) |
| hold at SS, TT and FF | slack >= 0 | +21.6, +11.2, +5.3 ps | +22.5, +12.6, +5.7 ps |
| hclk and crossings | slack >= 0, crossings bounded | met; 321 crossings | met; 321 crossings |
| modes | func and scan shift at SS, TT, FF | 42 of 42; shift setup +392.2 ps | 42 of 42; shift setup +446.1 ps |
| port budgets, port skew | as the product; goal 40 ps | met; 35.3 ps | met; 36.4 ps |
| scan | chains in one domain, at most 1,500 flops | 1,200 or 1,201 on clk_core, 351 on hclk | 1,320 or 1,321 on clk_core, 351 on hclk |
| clock gating | throughout | 2,683 clock gates | 2,954 clock gates |
| sustained rate, bench workload | at least 3.5; goal 3.773 (model 3.850 less 2%) | 3.74 | 3.89 |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 (latency unit test at 6/6) |
| SLVT share | at most 32% of cells | 3.61% | 2.89% |
| approved cell list | no withdrawn master | 0 withdrawn | 0 withdrawn among 254 masters |
| outline | 2:1 at 49% to 51%; goal die 34,700 to 36,100 um2 | 250.56 x 126.36 um (31,661 um2), 49.27% | 265.68 x 132.84 um (35,293 um2), 49.54% |
| pins | streams south in the product's order, AHB and scan west | 904 south pins | 904 south pins, routed order equal to the product's |
| static IR drop | at most 2% per rail; goal 1.8% | 1.77% VDD, 1.67% VSS (est.) | 1.68% VDD, 1.41% VSS (est.) |
| power on the workload at TT | goal at most 116.0 mW, the plan's estimate | 98.1 mW (est.) | 114.5 mW (est.) |
| hold buffers | goal at most 3,300, 300 on scan hops | 2,706, 137 on scan hops | 3,261, 144 on scan hops |
| spare cells | every cell within 30 um of a complete group | 124 groups, 1,116 cells, 13 complete groups near the slave | 139 groups, 1,251 cells (1.71%), 17 complete groups near the slave |
| DRC and LVS | as the product | 0 markers beyond the stock rules, LVS pass | same |
| cell count | about 50,000 (estimate, for six and six banks) | 56,468 synthesized, 66,486 placed | 61,526 synthesized, 73,180 placed |
| equivalence | proved | proved; RTL equal to 1.3's | proved; RTL equal to 1.3's at six banks (`equiv15_f6p6`) |

## What is closed and what is open

Release 1.5 is signed off: the product (1.4, unchanged) and the six-bank derivative each give
SIGNOFF PASS, with `--release`, and every goal of the derivative's plan is met.

Closed, on both blocks: function (bench, coverage 99.8% of lines and 99.2% of branches, mutants
29 of 30 and 20 of 20, gate-level simulation), equivalence of the netlist with the RTL and of the
RTL with release 1.3's (at five banks in `make signoff`, at six in run `equiv15_f6p6`), the RTL
check, structure, crossings, timing in both modes at every corner, electrical limits, clocks,
placement, routing, DRC and LVS as far as the kit allows, power and IR drop, the goals, and the
project's own checks (configuration, cell audit, SLVT share, utilization, floorplan and scan on
the placed and routed layout, cell cost with the hold-buffer goals, spare coverage with the slave
and crossing count, drop per rail, scan shift, four-state reset, the hand-off view check, and the
synthesis check for reads past an array's end). On the product also the frozen abstract, the
port table against 1.3, the formal range proofs and the check that its final DEF is release
1.4's. Two builds of one commit give one final database for each block
(`runs/reproducible_build.rst`).

Open or weak:

- The product is 12% over the planned 50,000 cells at five banks, the smallest accepted bank
  count, with ten SRAMs in place of twelve. The derivative, at the planned six banks and twelve
  SRAMs, is 23% over (61,526 cells).
- The product's static drop on VDD is 1.77%, 0.03 points under the 1.8% goal, at a macro clock
  buffer in the north-east corner beside the register files. The derivative's is 1.68%.
- Hold slack at FF is +5.3 ps on the product and +5.7 ps on the derivative, from the final
  stage's hold margin of 4 ps.
- The derivative took 3,261 hold buffers, 39 under its goal of 3,300; 1,229 of them pad the skid
  registers' D pins. The buffers at SRAM inputs follow where each macro's clock feed lands in the
  tree, about 30 ps a level (`runs/derivative_1_5.rst`); why the routing stage's hold repair pads
  macro inputs up to about 16 ps of slack was not traced.
- Utilization is 49.27% (product) and 49.54% (derivative), inside 49% to 51% with little room
  below.
- A third M9 strap a rail, tried on the derivative's floorplan, was not kept by the grid
  generator; the cause was not traced.
- The proof against release 1.3 joins unit jobs and a top job with those units as boxes; the join
  is our argument, and no single job proves the design against the 1.3 RTL
  (`runs/equiv_1_4.rst`). Mixed bank counts (such as 5 and 7) were not proved.
- The range proofs take each unit alone (`runs/ranges_1_4.rst`). The bank number into the
  partial-sum crossbar's room table is proved in range where the dispatch unit gives it; its way
  through the feature crossbar and the lanes is argued from the RTL, and a proof over the three
  units together ran out of its 25 minutes. The crossbar and dispatch are proved at five banks.
- Power, drop and every SRAM path rest on typical-only SRAM views and are estimates. Sign-off's
  power and drop load each SRAM with its Liberty power plus the specification's figure, which is
  pessimistic. The GDS holds the SRAMs as empty cells.
- The spare pool serves fixes of a few gates and state bits; a change the size of 1.1's needs
  new base layers. It was not tried on a fix in 1.4 or 1.5.
- The timing model is pessimistic on outputs by the block's common-path credit, and `rst_core_n`
  cannot be timed against it (`doc/integration.rst`). The product's model differs from 1.3's at
  most ports, and the derivative's from the product's, as that document lists. Scan patterns for
  either block's chains were not generated.
- Die-level timing with the 1.4 or derivative models was not run; the view check compares each
  model with its own block only.
- One mutant survives (a half-cycle early status snapshot); `tb/README.rst` explains why no port
  test can see it.
- Sign-off's RTL check leaves multiplier compare points to random simulation; `make equiv`
  proves the synthesized netlist equal to the RTL in full.
- No crosstalk analysis was run.

## Rebuilding

The test command is `make test`, which `.ci/run` calls after installing what it needs. It runs the
sign-off tool's lock, design, bench, coverage and mutant checks on the product and its lock,
design and bench checks on the derivative, the configuration check on both, the unit tests with
the latency at six banks, the reference model's self-test, the flow through global placement with equivalence, the early
sign-off, the synthesis check for reads past an array's end, the formal range proofs and the
floorplan check.

| command | what it does |
|---|---|
| `make bench` | the runs of the top-level testbench |
| `make unit` | the unit tests: the edge-path latency, the read-table rows of `sgu_pkg::folded_row`, and the partial-sum crossbar given bank numbers past its last bank at 5, 6 and 7 banks |
| `make check-ranges` | formal proofs that no queue pointer, bank or lane number and no register word index passes its last entry from reset on |
| `make model` | the two Murphi models (needs rumur; outside CI) |
| `make refmodel` | the reference model's self-test and rate runs |
| `make place`, `make gds` | the flow to placement and to GDS, final stage included |
| `make views` | every hand-off view into `build/flow/f5p5/views/` (`doc/integration.rst`); with `FEATURE_BANKS=6 PSUM_BANKS=6`, the derivative's into `build/flow/f6p6/views/` |
| `make signoff` | both blocks from a clean checkout: `make signoff-sgu` (GDS, views, the check against the 1.4 final DEF, release 1.3's final DEF and views, the whole sign-off and every project check) and `make signoff-f6p6` (the derivative's GDS, views, whole sign-off and project checks) |
| `make check-config` | the bank counts of the sign-off configuration's design file and run against make's (add `FEATURE_BANKS=6 PSUM_BANKS=6` for the derivative) |
| `make check-release-1.4-def` | the product's final DEF against release 1.4's |
| `make check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x` | the project's own checks on the layout; with `FEATURE_BANKS=6 PSUM_BANKS=6`, on the derivative's |
| `make check-array-reads` | fails when the synthesis log warns of a read past an array's end |
| `make equiv-1.3` | the RTL against release 1.3's patched RTL, unit by unit, with 1.3's undefined values free (needs the git history) |
| `make check-bad-inputs check-views-bad` | each own check run once on a bad input, which it must fail |
| `signoff run signoff/sgu.toml --release`, `signoff run signoff/sgu_f6p6.toml --release` | the release bars of the sign-off command for the product and the derivative |
| `make releases` | releases 1.0 to 1.3, each built from its commit and checked against its released final DEF (needs the git history); `make release-1.3-views` builds 1.3 alone |
| `make port-diff` | this layout's abstract, pin order and timing models against release 1.3's |
| `make port-diff-f6p6` | the derivative's timing models and routed pin order against the product's (both view sets built first) |
| `make sram-hold` | the hold buffers at each SRAM's inputs, its clock feed and the arrivals against its launching registers |
| `make clock-report` | the spread of the clock arrivals at SS, with and without the input skid registers |
| `make scan-hops`, `make power-groups`, `make worst-paths` | clock arrivals at the scan hops, power by group, the worst setup paths |
| `make west-pins`, `make south-pins` | the pin files, from the 1.0 final DEF and from `doc/interface.rst` |

To build a release in full, check out its commit and run `make signoff` there (1.1: `make
eco-signoff`; 1.3: `make signoff`, then `make eco-signoff`, which ends SIGNOFF OPEN on its
equivalence row; 1.4: `make signoff`). On this commit `make signoff` builds release 1.5: the 1.4
product and the six-bank derivative. The sign-off command
`signoff` must be installed; only its SIGNOFF PASS counts as signed off. The synthesis, layout,
simulation and equivalence tools are named, with their versions and the step each runs, in
`tools/README.rst`; the formal range proofs use the open SymbiYosys flow. The flow needs the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated file.

## Documents

- `doc/plan.rst`: the implementation plan, pipeline, sizes, floorplan, clocking and flow stages
- `doc/interface.rst`: ports, stream formats, registers and resets, the specification verified against
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/models.rst`, `doc/reference_model.rst`: the Murphi models and the reference model
- `doc/integration.rst`: the hand-off views and notes for chip integration
- `runs/`: the run table and a record of each run that decided something
