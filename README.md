# Backsaw-SGU

Backsaw-SGU is the sparse gather-compute unit of a graph accelerator, which keeps the edges whose
source is in the active-vertex list, multiplies each source's BF16 feature by the edge's weight in
six lanes, and accumulates the FP32 products into partial sums keyed by destination. The product
is one flat ASAP7 block with five feature and five partial-sum banks, closed at 900 MHz under the
approved cell list with an AHB-Lite register port on its own 300 MHz clock, and its die tiles 64
copies of this layout. A six-bank derivative of the same RTL, with twelve SRAMs on its own
outline, serves a second die.

![Product layout](runs/sgu_layout.png)

## Targets and results

Each result column names the run and commit that made its figures, and a cell that names another
run comes from that run. Figures marked (est.) rest on the typical-only SRAM views and are
estimates. The derivative's goals were committed in `signoff/sgu_f6p6.toml` before its first
layout (`doc/plan.rst`, Six-bank derivative).

| target | limit | product, release 1.4, 900 MHz | six-bank derivative, release 1.5, 900 MHz |
|---|---|---|---|
| run and commit | | `release_1_4` on f9f614d (`runs/respin_1_4.rst`) | `release_1_5` on 1e4f841 (`runs/derivative_1_5.rst`) |
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 (period 1.111 ns at 900 MHz) | +81.2 ps (TT +215.8, FF +271.8) | +90.3 ps (TT +208.1, FF +265.8), goal +40 ps |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +21.6, +11.2, +5.3 ps | +22.5, +12.6, +5.7 ps |
| hclk 300 MHz, asynchronous, 100 ps uncertainty | slack >= 0, crossings bounded | met, 321 crossings | met, 321 crossings |
| modes | functional and scan shift (100 MHz) at SS, TT and FF | 42 of 42 slack items, shift setup +392.2 ps | 42 of 42 slack items, shift setup +446.1 ps |
| port budgets, ready signals, port skew | 445, 610 and 500 ps, AHB 1.67 ns, port registers within 55.6 ps of the mean | met, port skew 35.3 ps (goal 40) | met, port skew 36.4 ps (goal 40) |
| scan | chains in one domain, at most 1,500 flops | 17 chains, 1,200 or 1,201 on clk_core, 351 on hclk, ordered along the clock tree | 17 chains, 1,320 or 1,321 on clk_core, 351 on hclk |
| clock gating | throughout | 2,683 clock gates | 2,954 clock gates |
| sustained rate, uniform random graph | at least 3.5 edges per cycle | 3.74 | 3.89 (goal 3.773, the model's 3.850 less 2%) |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 (latency unit test at six banks) |
| SLVT share | at most 32% of cells | 3.61% | 2.89% |
| approved cell list | no withdrawn master | 0 withdrawn | 0 withdrawn among 254 masters |
| outline | 2:1 at 50% utilization (49% to 51%) | 250.56 x 126.36 um (31,661 um2, goal 31,400 to 32,700), 49.27% | 265.68 x 132.84 um (35,293 um2, goal 34,700 to 36,100), 49.54% |
| pins | streams on the south edge in the stream engine's order, AHB and scan on the west | 904 south pins, LEF and routed pin order byte for byte 1.3's (frozen check) | 904 south pins, routed order equal to the product's |
| signal layers, supply layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M8 and M9 | no figure recorded |
| static IR drop | at most 2% per rail | 1.77% VDD, 1.67% VSS (est.), goal 1.8% | 1.68% VDD, 1.41% VSS (est.), goal 1.8% |
| power on the workload at TT | none | 98.1 mW (est.), goal at most 98.4 mW | 114.5 mW (est.), goal at most 116.0 mW |
| hold buffers | none | 2,706, 137 on scan hops (goals 3,000 and 300) | 3,261, 144 on scan hops (goals 3,300 and 300) |
| spare cells | none | 124 groups, 1,116 cells (1.68%), at least 13 complete groups within 30 um of each cell of the slave and crossing (goal 10) | 139 groups, 1,251 cells (1.71%), no cell beyond 30 um of a complete group, 17 complete groups near the slave and crossing (goal 10) |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond the stock rules, LVS pass | 0 markers beyond the stock rules, LVS pass |
| cell count | about 50,000 (estimate) | 56,468 synthesized, 66,486 placed | 61,526 synthesized, 73,180 placed |
| equivalence | final netlist proved equal to the RTL | proved, and the RTL proved equal to release 1.3's patched RTL (`make equiv-1.3`) | proved, and the RTL equal to 1.3's at six banks (run `equiv15_f6p6` on 55583de) |

Earlier releases, their runs and their figures are listed in
[runs/release_history.rst](runs/release_history.rst).

## What is closed and what is open

Release 1.5 is signed off. The product (release 1.4, unchanged) and the six-bank derivative each
give SIGNOFF PASS with `--release` in run `release_1_5` on 1e4f841, and every goal of the
derivative's plan is met.

On both blocks we have closed function (bench, gate-level simulation, and on the product 99.8% of
lines and 99.2% of branches covered with 29 of 30 mutants and 20 of 20 control mutants caught in
run `release_1_4` on f9f614d), equivalence of the netlist with the RTL and of the RTL with release
1.3's, the RTL check, structure, crossings, timing in both modes at every corner, electrical
limits, clocks, placement, routing, DRC and LVS as far as the kit allows, power and drop, the
goals, and the project's own checks. The product also passes the frozen abstract, the port table
against 1.3, the formal range proofs and the check that its final DEF is release 1.4's. Two builds
of one commit give one final database for each block (`runs/reproducible_build.rst`).

Open or weak, with figures from the table's runs or from the record named:

- Cell count is over the planned 50,000. The product is 12% over at five banks, the smallest
  accepted count, with ten SRAMs in place of twelve. The derivative, at the planned six banks and
  twelve SRAMs, is 23% over.
- The product's VDD drop of 1.77% is 0.03 points under its 1.8% goal, at a macro clock buffer in
  the north-east corner beside the register files. The derivative's is 1.68%.
- Hold slack at FF (+5.3 and +5.7 ps) comes from the final stage's 4 ps hold margin.
- The derivative's 3,261 hold buffers are 39 under its goal, and 1,229 of them pad the skid
  registers' D pins. The buffers at SRAM inputs follow where each macro's clock feed lands in the
  tree, about 30 ps a level (`runs/derivative_1_5.rst`). Why the routing stage's hold repair pads
  macro inputs up to about 16 ps of slack was not traced.
- Utilization (49.27% and 49.54%) has little room above the 49% floor.
- The grid generator did not keep a third M9 strap a rail on the derivative's floorplan, and the
  cause was not traced.
- The proof against release 1.3 joins unit jobs with a top job that holds those units as boxes.
  The join is our argument, since no single job proves the design against the 1.3 RTL
  (`runs/equiv_1_4.rst`). Mixed bank counts (such as 5 and 7) were not proved.
- The range proofs take each unit alone (`runs/ranges_1_4.rst`). The bank number into the
  partial-sum crossbar's room table is proved in range where the dispatch unit gives it, and its
  way through the feature crossbar and the lanes is argued from the RTL. A proof over the three
  units together ran out of its 25 minutes. The crossbar and dispatch are proved at five banks.
- Power, drop and every SRAM path rest on typical-only SRAM views and are estimates. Sign-off's
  power and drop load each SRAM with its Liberty power plus the specification's figure, which is
  pessimistic. The GDS holds the SRAMs as empty cells.
- The spare pool serves fixes of a few gates and state bits, and a change the size of 1.1's needs
  new base layers. It was not tried on a fix in 1.4 or 1.5.
- The timing model is pessimistic on outputs by the block's common-path credit, and `rst_core_n`
  cannot be timed against it. The product's model differs from 1.3's at most ports, and the
  derivative's from the product's (`doc/integration.rst`). No scan patterns were generated.
- Die-level timing with the 1.4 or derivative models was not run. The view check compares each
  model with its own block only.
- One mutant survives (a half-cycle early status snapshot), and `tb/README.rst` explains why no
  port test can see it.
- Sign-off's RTL check leaves multiplier compare points to random simulation, while `make equiv`
  proves the synthesized netlist equal to the RTL in full.
- No crosstalk analysis was run.

## Rebuilding

`make test` is the test command, and `.ci/run` calls it after installing what it needs. It runs
the sign-off command's lock, design, bench, coverage and mutant checks on the product and its
lock, design and bench checks on the derivative, the configuration check on both, the unit tests,
the reference model's self-test, the flow through global placement with equivalence, the early
sign-off, the check for reads past an array's end, the range proofs and the floorplan check.
The layout targets and the project's checks act on the product, and on the derivative with
`FEATURE_BANKS=6 PSUM_BANKS=6`.

| command | what it does |
|---|---|
| `make bench` | the runs of the top-level testbench |
| `make unit` | the unit tests: edge-path latency, the rows of `sgu_pkg::folded_row`, and the partial-sum crossbar given bank numbers past its last bank at 5, 6 and 7 banks |
| `make check-ranges` | formal proofs that no queue pointer, bank or lane number and no register word index passes its last entry from reset on |
| `make model`, `make refmodel` | the two Murphi models (needs rumur, outside CI), and the reference model's self-test and rate runs |
| `make place`, `make gds`, `make views` | the flow to placement, to GDS, and every hand-off view into `build/flow/f5p5/views/` or `build/flow/f6p6/views/` (`doc/integration.rst`) |
| `make signoff` | both blocks from a clean checkout, `make signoff-sgu` (GDS, views, the check against the 1.4 final DEF, release 1.3's final DEF and views, the whole sign-off and every project check) and `make signoff-f6p6` (the derivative's GDS, views, whole sign-off and project checks) |
| `make check-config` | the bank counts of the sign-off configuration's design file and run against make's |
| `make check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x` | the project's own checks on the layout |
| `make check-array-reads` | fails when the synthesis log warns of a read past an array's end |
| `make check-bad-inputs check-views-bad` | each own check run once on a bad input, which it must fail |
| `make equiv-1.3` | the RTL against release 1.3's patched RTL, unit by unit, with 1.3's undefined values free (needs the git history) |
| `make releases`, `make release-1.3-views`, `make check-release-1.4-def` | releases 1.0 to 1.3 built from their commits in worktrees under `build/releases/`, each final DEF checked against the released one, 1.3 alone, and the product's final DEF against release 1.4's |
| `make port-diff`, `make port-diff-f6p6` | this layout's abstract, pin order and timing models against release 1.3's, and the derivative's timing models and routed pin order against the product's |
| `make sram-hold`, `make clock-report`, `make scan-hops`, `make power-groups`, `make worst-paths` | hold buffers and clock feed at each SRAM, the spread of clock arrivals at SS, arrivals at the scan hops, power by group, the worst setup paths |
| `make west-pins`, `make south-pins` | the pin files, from the 1.0 final DEF and from `doc/interface.rst` |
| `signoff run signoff/sgu.toml --release`, `signoff run signoff/sgu_f6p6.toml --release` | the release bars of the sign-off command for the product and the derivative |

To build a release in full, check out its commit and run its command there:

| release | commit | command |
|---|---|---|
| 1.0 | d16fb1e | `make signoff` |
| 1.1 | dfec6f7 | `make eco-signoff` |
| 1.2 | 37442c0 | `make signoff` |
| 1.3 | 150a621 | `make signoff`, then `make eco-signoff`, which ends SIGNOFF OPEN on its equivalence row |
| 1.4 | f9f614d | `make signoff` |
| 1.5 | 1e4f841 | `make signoff`, which builds the 1.4 product and the six-bank derivative |

## Tools

The project needs the sign-off command `signoff`, and only its SIGNOFF PASS counts as signed off.
The synthesis, layout, simulation and equivalence tools are named in
[tools/README.rst](tools/README.rst), with their versions and the step each runs. The formal range
proofs use the open SymbiYosys flow. The flow needs the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`, and `build/` holds every generated file.

## Documents

- `doc/plan.rst`: the implementation plan, pipeline, sizes, floorplan, clocking and flow stages
- `doc/interface.rst`: ports, stream formats, registers and resets, the specification verified against
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/models.rst`, `doc/reference_model.rst`: the Murphi models and the reference model
- `doc/integration.rst`: the hand-off views and notes for chip integration
- `runs/`: the run table, a record of each run that decided something, and the pictures of units
  (`runs/sgu_units.png`) and spare groups (`runs/sgu_spares.png`)
- `runs/release_history.rst`: every release with its commit, tag, run and change, and the figures
  of releases 1.0 to 1.3
