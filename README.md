# Backsaw-SGU

Backsaw-SGU is the sparse gather-compute unit of a graph accelerator, which keeps the edges whose
source is in the active-vertex list, multiplies each source's BF16 feature by the edge's weight in
six lanes, and accumulates the FP32 products into partial sums keyed by destination. The product
is one flat ASAP7 block with five feature and five partial-sum banks, closed at 1.0 GHz and at
900 MHz on one layout under the approved cell list, with an AHB-Lite register port on its own
300 MHz clock, and its die tiles 64 copies of this layout. A six-bank derivative of the same RTL,
with twelve SRAMs on its own outline, serves a second die.

![Product layout](runs/sgu_layout.png)

## Targets and results

Release 2.0 (commit bac4ec8, tag v2.0) is the product's 1.0 GHz grade: one layout, signed off at
1.0 GHz and at 900 MHz, on release 1.4's die and signal pins. The figures come from the working
build of commit 914b7b6
(layouts `impl20_d` and `impl20_f6d`, sign-off runs `record20_sgu_1ghz`, `record20_sgu` and
`record20_sgu_f6p6`, `runs/speed_2_0.rst`) and are repeated by the clean-clone run `release_2_0`
(`runs/reproducible_build.rst`). Figures marked (est.) rest on the typical-only SRAM views. The
goals were committed in `signoff/` before the first 2.0 layout (`doc/plan.rst`, 1.0 GHz grade).

| target | limit | product 2.0 at 1.0 GHz | product 2.0 at 900 MHz | six-bank derivative, 900 MHz |
|---|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +49.8 ps (TT +150.4, FF +193.7), goal +20 | +160.8 ps (TT +261.4, FF +304.7), goal +55 | +87.2 ps (TT +217.6, FF +272.5), goal +40 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +22.9, +12.5, +5.6 ps | the same layout, +22.9, +12.5, +5.6 ps | +21.4, +12.1, +4.2 ps |
| hclk 300 MHz, asynchronous, 100 ps uncertainty | slack >= 0, crossings bounded | met, 321 crossings | met | met, 321 crossings |
| modes | functional and scan shift (100 MHz) at SS, TT and FF | 42 of 42 slack items, shift setup +437.7 ps | 42 of 42 | 42 of 42, shift setup +448.9 ps |
| port budgets and port skew | 445, 610 and 500 ps, AHB 1.67 ns; port registers within 5% of the period of the mean | met, port skew 36.6 ps (goal 40) | met, 36.6 ps | met, 35.8 ps (goal 40) |
| scan | chains in one domain, at most 1,500 flops | 17 chains, 1,200 or 1,201 on clk_core, 351 on hclk; shift passes | the same | 17 chains, 1,320 or 1,321 and 351; shift passes |
| sustained rate, uniform random graph | at least 3.5 edges per cycle | 3.73 (goal 3.652, the model's 3.727 less 2%) | 3.74 | 3.89 (goal 3.773) |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 | 17 |
| SLVT share | at most 32% of cells | 1.62% | the same layout | 1.26% |
| approved cell list | no withdrawn master | 0 withdrawn | the same layout | 0 withdrawn |
| outline and utilization | 2:1 at 50% (49% to 51%); aspect taken on the die, within 1% | 1.4's die, 250.56 x 126.36 um (1.983:1, core 2:1), 49.29% | the same layout | 265.68 x 132.84 um (2.000:1), 49.29% |
| pins | streams on the south edge in the stream engine's order, AHB and scan on the west | 904 south pins, signal pins and routed pin order as 1.4's (frozen check, `make port-diff`); supply pins gain a third M9 series | the same layout | routed pin order equal to the product's |
| static IR drop | at most 2% per rail | 1.71% VDD, 1.75% VSS (est.), goal 1.9% | 1.54%, 1.58% (est.), goal 1.8% | 1.58% VDD, 1.34% VSS (est.), goal 1.8% |
| power on the workload at TT | none | 109.01 mW (est.), goal 109.5 | 98.31 mW (est.), goal 98.4 | 114.31 mW (est.), goal 116.0 |
| hold buffers | none | 1,790, 72 on scan hops (goals 1,800 and 300) | the same layout | 1,329, 61 on scan hops (goals 3,300 and 300) |
| spare cells | none | 124 groups, every cell within 30 um of one, at least 13 within reach of the slave and crossing | the same layout | 139 groups, every cell within 30 um of one, at least 17 within reach of the slave and crossing |
| DRC and LVS | no class of error beyond a stock block's | 0 beyond the stock rules, LVS pass | the same layout | 0 beyond the stock rules, LVS pass |
| cell count | about 50,000 (estimate) | 56,486 synthesized, 66,214 placed | the same layout | 62,340 synthesized, 71,981 placed |
| equivalence | final netlist equal to the RTL | proved; the RTL equal to release 1.3's patched RTL (`make equiv-1.3`) and the adder to 1.4's register by register (`make equiv-arith`) | the same | proved |

The release history, each release's commit, run and change, is in
[runs/release_history.rst](runs/release_history.rst).

## What is closed and what is open

The product at 1.0 GHz and at 900 MHz and the derivative each give SIGNOFF PASS with nothing
pending in the working build of 914b7b6, and every goal of the 2.0 plan is met. We have closed
function (bench, gate-level simulation, 99.8% of lines and 99.3% of branches, 28 of 30 mutants and
every control mutant caught), equivalence of the netlist with the RTL and of the RTL with release
1.3's, the RTL check, structure, crossings, timing in both modes at every corner, electrical
limits, clocks, placement, routing, DRC and LVS as far as the kit allows, power and drop, the
goals, the frozen check against release 1.4's DEF, and the project's own checks. Release 2.0 is
commit bac4ec8: in the clean-clone run `release_2_0`, `make signoff` with the release bars gave
SIGNOFF PASS on all three configurations and passed every project check, with final DEFs the same
bytes as the working build's, and releases 1.4 and 1.5 rebuilt byte for byte
(`runs/reproducible_build.rst`).

Open or weak:

- Cell count is over the planned 50,000: the product by 13% at five banks with ten SRAMs, the
  derivative by about 23% at the planned six banks and twelve SRAMs.
- Hold buffers (1,790) are 10 under the product's goal, and utilization (49.29%) is 0.29 points
  above its floor. Hold at FF (+5.6 ps) rests on the final stage's 7 ps margin and on one
  comparison of the flow with sign-off.
- The spare check's region rule leaves out the slave's and the crossing's buffers and inverters,
  since 2.0 placed one beside the eviction collector (`runs/speed_2_0.rst`).
- The supply pins gain a third M9 strap series a rail; the die's grid must be checked against
  them (`doc/integration.rst`, 1.0 GHz grade).
- The proof against release 1.3 joins unit jobs with a top job that holds those units as boxes.
  The join is our argument (`runs/equiv_1_4.rst`). Mixed bank counts were not proved, and the
  range proofs take each unit alone (`runs/ranges_1_4.rst`).
- Power, drop and every SRAM path rest on typical-only SRAM views and are estimates. Sign-off's
  power counts each SRAM twice, which is pessimistic. The GDS holds the SRAMs as empty cells.
- No scan patterns were generated, no die-level timing was run with either grade's model, and no
  crosstalk analysis was run. The view check compares each model with its own block only.
- Two mutants survive sign-off's locked bench: 1.4's (a half-cycle early status snapshot, which
  `tb/README.rst` explains), and 2.0's in the adder's leading-zero count, which a cancelling sum
  exposes. `make equiv-mutants` shows that both differ from their units, and the project's
  `make unit-adder-cancel` kills the adder's (run `equivmut21`). Sign-off's RTL check leaves
  multiplier compare points to random simulation.
- The spare pool serves fixes of a few gates; it was not tried on a fix in 1.4, 1.5 or 2.0.

## Rebuilding

`make test` is the test command, and `.ci/run` calls it after installing what it needs. It runs
the sign-off command's lock, design, bench, coverage and mutant checks on the product, its lock and
design checks at 1.0 GHz, and its lock, design and bench checks on the derivative, the
configuration check on each, the adder's proof against release 1.4, the unit tests,
the reference model's self-test, the flow through global placement with equivalence, the early
sign-off at both grades, the check for reads past an array's end, the range proofs and the floorplan check.
The layout targets and the project's checks act on the product, and on the derivative with
`FEATURE_BANKS=6 PSUM_BANKS=6`.

| command | what it does |
|---|---|
| `make bench` | the runs of the top-level testbench |
| `make unit` | the unit tests: edge-path latency, the rows of `sgu_pkg::folded_row`, and the partial-sum crossbar given bank numbers past its last bank at 5, 6 and 7 banks |
| `make check-ranges` | formal proofs that no queue pointer, bank or lane number and no register word index passes its last entry from reset on |
| `make model`, `make refmodel` | the two Murphi models (needs rumur, outside CI), and the reference model's self-test and rate runs |
| `make place`, `make gds`, `make views` | the flow to placement, to GDS, and every hand-off view into `build/flow/f5p5/views/` or `build/flow/f6p6/views/` (`doc/integration.rst`) |
| `make signoff` | both blocks from a clean checkout: `make signoff-sgu` (GDS, views, release 1.4's final DEF and views, the whole sign-off at 1.0 GHz and at 900 MHz and every project check) and `make signoff-f6p6` (the derivative's GDS, views, whole sign-off and project checks); `SIGNOFF_OPTIONS=--release` holds each sign-off to the release bars |
| `make check-config` | the bank counts of the sign-off configuration's design file and run against make's |
| `make check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x` | the project's own checks on the layout |
| `make check-array-reads` | fails when the synthesis log warns of a read past an array's end |
| `make check-bad-inputs check-views-bad` | each own check run once on a bad input, which it must fail |
| `make equiv-1.3` | the RTL against release 1.3's patched RTL, unit by unit, with 1.3's undefined values free (needs the git history) |
| `make equiv-arith` | every register of the FP32 adder against release 1.4's adder (needs the git history) |
| `make census-1.4`, `make census` | the failing ends at 1.0 GHz by class, on release 1.4's databases and on this layout |
| `make releases`, `make release-1.4-views`, `make release-1.5-def` | releases 1.0 to 1.5 built from their commits in worktrees under `build/releases/`, each final DEF checked against the released one, and 1.4 or 1.5 alone |
| `make port-diff`, `make port-diff-f6p6` | this layout's LEF outside the supply pins, routed pin order and timing models against release 1.4's, and the derivative's timing models and routed pin order against the product's |
| `make sram-hold`, `make clock-report`, `make scan-hops`, `make power-groups`, `make worst-paths` | hold buffers and clock feed at each SRAM, the spread of clock arrivals at SS, arrivals at the scan hops, power by group, the worst setup paths |
| `make west-pins`, `make south-pins` | the pin files, from the 1.0 final DEF and from `doc/interface.rst` |
| `signoff run signoff/sgu_1ghz.toml --release`, and the same with `sgu.toml` and `sgu_f6p6.toml` | the release bars of the sign-off command for the product at 1.0 GHz and at 900 MHz, and the derivative |

To build a release in full, check out its commit and run its command there:

| release | commit | command |
|---|---|---|
| 1.0 | d16fb1e | `make signoff` |
| 1.1 | dfec6f7 | `make eco-signoff` |
| 1.2 | 37442c0 | `make signoff` |
| 1.3 | 150a621 | `make signoff`, then `make eco-signoff`, which ends SIGNOFF OPEN on its equivalence row |
| 1.4 | f9f614d | `make signoff` |
| 1.5 | 1e4f841 | `make signoff`, which builds the 1.4 product and the six-bank derivative |
| 2.0 | this checkout | `make signoff` |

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
