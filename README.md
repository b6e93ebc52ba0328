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

Release 2.1 is the product of release 2.0 with each SRAM macro clocked only in the cycles that read
or write it: one layout on 2.0's die, signal pins, supply pins and pin order, signed off at 1.0 GHz
and at 900 MHz, with the six-bank derivative laid out from the same RTL. The figures come from the
working build of commit 285200a, whose flow and RTL are 4cb5a6c's (layouts `impl21_c` and `impl21_f6_c`, sign-off runs
`record21_sgu_1ghz`, `record21_sgu` and `record21_sgu_f6p6`, `runs/power_2_1.rst`) and are
repeated by the clean-clone run `release_2_1` of commit dcb547a, tag v2.1
(`runs/reproducible_build.rst`). Figures marked
(est.) rest on the typical-only SRAM views; the power saving is a figure of those views, which
charge a fixed energy on every clock edge. The goals were committed in `signoff/` before the first
2.1 layout (`doc/plan.rst`, Power recovery (2.1)).

| target | limit | product 2.1 at 1.0 GHz | product 2.1 at 900 MHz | six-bank derivative, 900 MHz |
|---|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +47.2 ps (TT +139.7, FF +183.5), goal +20 | +158.2 ps (TT +250.7, FF +294.5), goal +55 | +77.0 ps (TT +213.9, FF +270.9), goal +40 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +13.6, +9.6, +3.4 ps | the same layout | +18.8, +10.0, +3.5 ps |
| hclk 300 MHz, asynchronous, 100 ps uncertainty | slack >= 0, crossings bounded | met | met | met |
| modes | functional and scan shift (100 MHz) at SS, TT and FF | 42 of 42 slack items, shift setup +461.6 ps | 42 of 42 | 42 of 42, shift setup +404.3 ps |
| port budgets and port skew | 445, 610 and 500 ps, AHB 1.67 ns; port registers within 5% of the period of the mean | met, port skew 31.9 ps (goal 40) | met, 31.9 ps | met, 36.5 ps (goal 40) |
| power on the workload at TT | none | 90.21 mW (est.), goal 91.5; 2.0: 109.01 | 81.49 mW (est.), goal 82.5; 2.0: 98.31 | 91.29 mW (est.), goal 92.0; 2.0: 114.31 |
| idle power at TT, clocks running, no traffic | none | 48.62 mW (est.), goal 49.5; 2.0: 89.54 | 43.82 mW (est.); 2.0: 80.66 | not measured |
| static IR drop | at most 2% per rail | 1.47% VDD, 1.50% VSS (est.), goal 1.9% | 1.33%, 1.36% (est.), goal 1.8% | 1.30% VDD, 1.06% VSS (est.), goal 1.8% |
| clock network at 900 MHz | none | 8.86 mW against 1.4's 8.81 (traced to the 1.0 GHz tree) | the same layout | 9.80 mW |
| scan | chains in one domain, at most 1,500 flops | 17 chains, 1,200 or 1,201 on clk_core, 351 on hclk; shift passes | the same | 17 chains, 1,320 or 1,321 and 351; shift passes |
| sustained rate, uniform random graph | at least 3.5 edges per cycle | 3.73 (goal 3.652) | 3.74 | 3.89 (goal 3.773) |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 | 17 |
| SLVT share | at most 32% of cells | 1.75% | the same layout | 1.11% |
| approved cell list | no withdrawn master | 0 withdrawn | the same layout | 0 withdrawn |
| outline and utilization | 2:1 at 50% (49% to 51%); aspect taken on the die, within 1% | 2.0's die, 250.56 x 126.36 um (1.983:1, core 2:1), 49.23% | the same layout | 265.68 x 132.84 um (2.000:1), 49.41% |
| pins | streams on the south edge in the stream engine's order, AHB and scan on the west | LEF, supply pins included, and routed pin order byte for byte 2.0's (frozen check, `make port-diff`) | the same layout | routed pin order equal to the product's |
| hold buffers | none | 1,558, 60 on scan hops (goals 1,800 and 300) | the same layout | 2,318, 41 on scan hops (goals 3,300 and 300) |
| spare cells | none | 124 groups, every cell within 30 um of one, at least 13 within reach of the slave and crossing | the same layout | 139 groups, every cell within 30 um of one, at least 13 within reach of the slave and crossing |
| DRC and LVS | no class of error beyond a stock block's | 0 beyond the stock rules, LVS pass | the same layout | 0 beyond the stock rules, LVS pass |
| cell count | about 50,000 (estimate) | 56,714 synthesized, 66,126 placed | the same layout | 62,064 synthesized, 72,778 placed |
| equivalence | final netlist equal to the RTL | proved; the SRAM wrappers equal to 2.0's with the macros' models (`make equiv-sram-wrappers`), the rest of the RTL 2.0's (`make check-rtl-2.0`) and equal to release 1.3's patched RTL (`make equiv-1.3`) | the same | proved |

The release history, each release's commit, run and change, is in
[runs/release_history.rst](runs/release_history.rst).

## What is closed and what is open

The product at 1.0 GHz and at 900 MHz and the derivative each give SIGNOFF PASS with nothing
pending in the working build, and every goal of the 2.1 plan is met, the clock network's excepted
as the plan allows (below). We have closed function (bench, gate-level simulation, coverage,
mutants with every control mutant caught), equivalence of the netlist with the RTL, of the SRAM
wrappers with 2.0's and of the RTL with release 1.3's, the RTL check, structure, crossings,
timing in both modes at every corner, electrical limits, clocks, placement, routing, DRC and LVS
as far as the kit allows, power and drop, the goals, the frozen check against release 2.0's DEF,
and the project's own checks, among them the idle power, the four-state reset with every SRAM
gate's enable, the scan shift through the gated wrappers and the new unit tests. Release 2.1 is
commit dcb547a (tag v2.1): in the clean-clone run `release_2_1`, `make signoff` with the release
bars gave SIGNOFF PASS on all three configurations and passed every project check, with final DEFs
the same bytes as the working build's, and `make releases` rebuilt releases 1.0 to 2.0 byte for
byte (`runs/reproducible_build.rst`).

Open or weak:

- Every power figure rests on typical-only SRAM views, whose clock energy per edge is fixed; the
  18.8 mW saved at 1.0 GHz is a figure of those views, not of the real macros. Sign-off adds the
  specification's SRAM power (38.95 mW at 1.0 GHz) to each macro whatever it does, which counts
  the SRAMs twice and is pessimistic. Glitch power is not counted. The GDS holds the SRAMs as
  empty cells.
- The clock network reads 8.86 mW at 900 MHz against 1.4's 8.81 mW. The cause is the tree built
  at 1.0 GHz, which hangs directly clocked registers on small leaves (`runs/power_2_1.rst`); a tree
  built without timing took 317 more hold buffers and was not kept.
- Cell count is over the planned 50,000: the product by 13% at five banks with ten SRAMs, the
  derivative by about 24% at six banks and twelve SRAMs.
- Hold at FF is +3.4 ps on the product and +3.5 ps on the derivative, on a final margin of 5 ps set
  from two comparisons of the flow with sign-off (largest difference 3.78 ps). The derivative's
  hold buffers rose from 1,329 to 2,318, with the cause not traced. Utilization is 49.23%, 0.23
  points above its floor.
- The wrapper proof uses the RTL latch for the clock gate; the kit's gate cell is taken as equal
  to it, as in every netlist proof. The proof against release 1.3 joins unit jobs with a top job
  that holds those units and the SRAM wrappers as boxes; the join is our argument
  (`runs/equiv_1_4.rst`). Mixed bank counts were not proved, and the range proofs take each unit
  alone (`runs/ranges_1_4.rst`).
- The timing models moved at about 3,950 arcs against 2.0's (`doc/integration.rst`); no die-level
  timing was run with either grade's model, no scan patterns were generated, and no crosstalk
  analysis was run. The view check compares each model with its own block only.
- Two mutants survive sign-off's locked bench: 1.4's (a half-cycle early status snapshot, which
  `tb/README.rst` explains), and 2.0's in the adder's leading-zero count, which a cancelling sum
  exposes. `make equiv-mutants` shows that both differ from their units, and the project's
  `make unit-adder-cancel` kills the adder's (run `equivmut21`). Sign-off's RTL check leaves
  multiplier compare points to random simulation.
- The idle power was taken after one fill with ENABLE set; idle with ENABLE clear, with the bus
  polling or after a core reset was not priced, nor the derivative's idle power.
- While `hresetn` is low the core keeps its copies of CTRL and TILE_BASE, so a pass offered during
  a bus reset alone runs with the old base; `doc/interface.rst` gives no time for ENABLE to read 0
  in the core.
- The spare pool serves fixes of a few gates; it was not tried on a fix in 1.4 to 2.1.

## Rebuilding

`make test` is the test command, and `.ci/run` calls it after installing what it needs. It runs
the sign-off command's lock, design, bench, coverage and mutant checks on the product, its lock and
design checks at 1.0 GHz, and its lock, design and bench checks on the derivative, the
configuration check on each, the adder's proof against release 1.4, the surviving mutants against
their units, the SRAM wrappers against release 2.0's with the rest of the RTL, the unit tests,
the reference model's self-test, the flow through global placement with equivalence, the early
sign-off at both grades, the check for reads past an array's end, the range proofs and the floorplan check.
The layout targets and the project's checks act on the product, and on the derivative with
`FEATURE_BANKS=6 PSUM_BANKS=6`.

| command | what it does |
|---|---|
| `make bench` | the runs of the top-level testbench |
| `make unit` | the unit tests: edge-path latency, the rows of `sgu_pkg::folded_row`, the partial-sum crossbar given bank numbers past its last bank at 5, 6 and 7 banks, the adder on cancelling sums, both SRAM wrappers against a reference memory, and a fill in the first cycle after each reset |
| `make check-ranges` | formal proofs that no queue pointer, bank or lane number and no register word index passes its last entry from reset on |
| `make model`, `make refmodel` | the two Murphi models (needs rumur, outside CI), and the reference model's self-test and rate runs |
| `make place`, `make gds`, `make views` | the flow to placement, to GDS, and every hand-off view into `build/flow/f5p5/views/` or `build/flow/f6p6/views/` (`doc/integration.rst`) |
| `make signoff` | both blocks from a clean checkout: `make signoff-sgu` (GDS, views, release 2.0's final DEF and views, the whole sign-off at 1.0 GHz and at 900 MHz and every project check, the idle power among them) and `make signoff-f6p6` (the derivative's GDS, views, whole sign-off and project checks); `SIGNOFF_OPTIONS=--release` holds each sign-off to the release bars |
| `make check-config` | the bank counts of the sign-off configuration's design file and run against make's |
| `make check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x` | the project's own checks on the layout |
| `make check-array-reads` | fails when the synthesis log warns of a read past an array's end |
| `make check-bad-inputs check-views-bad` | each own check run once on a bad input, which it must fail |
| `make equiv-1.3` | the RTL against release 1.3's patched RTL, unit by unit, with 1.3's undefined values free (needs the git history) |
| `make equiv-arith` | every register of the FP32 adder against release 1.4's adder (needs the git history) |
| `make equiv-sram-wrappers`, `make check-rtl-2.0` | each gated SRAM wrapper against release 2.0's with the macro's model, and every other RTL file against 2.0's (needs the git history) |
| `make equiv-mutants` | each surviving mutant of the sign-off bench against its unit |
| `make power-census`, `make idle-power`, `make check-idle-power`, `make power-census-record` | power by group, unit and clock gate on sign-off's workload and on an idle window of the routed netlist, the idle power against the plan, and the generated record |
| `make macro-clocks`, `make tree-compare`, `make hold-compare` | each SRAM's clock arrival and margins, two layouts' clock trees side by side, and the flow's hold slack at FF against sign-off's |
| `make census-1.4`, `make census` | the failing ends at 1.0 GHz by class, on release 1.4's databases and on this layout |
| `make releases`, `make release-1.4-views`, `make release-1.5-def`, `make release-2.0-views` | releases 1.0 to 2.0 built from their commits in worktrees under `build/releases/`, each final DEF checked against the released one, and 1.4, 1.5 or 2.0 alone |
| `make port-diff`, `make port-diff-f6p6` | this layout's LEF, supply pins included, routed pin order and timing models against release 2.0's, and the derivative's timing models and routed pin order against the product's |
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
| 2.0 | bac4ec8 | `make signoff` |
| 2.1 | this checkout | `make signoff` |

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
