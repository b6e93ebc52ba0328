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

Release 2.2 is release 2.1 with the bus reset clearing ENABLE in the core, so the fill stops while
the register slave is in reset, and the release code 0x04, made as a metal-only ECO: 18 spare cells
of each 2.1 die are wired into the function, and no cell is added, removed, moved or resized
(`doc/plan.rst`, Release 2.2 ECO; `runs/eco_2_2.rst`). The product's one ECO layout is signed off at
1.0 GHz and at 900 MHz, and the six-bank derivative's ECO layout at 900 MHz. The figures come from
the working build: ECO layouts `eco22_a` and `eco22_f6_a` of commit f4afb6d, and sign-off runs
`record22_sgu_1ghz`, `record22_sgu` and `record22_sgu_f6p6` on commit 9a63e30's sources. The
clean-clone release run `release_2_2` of commit 558a0d7 (tag v2.2) gave the same figures
(`runs/reproducible_build.rst`); the commits after it change only documents and records. Figures
marked (est.) rest on the typical-only SRAM views. The specification, plan, review rows and goals
were committed before the first ECO layout.

| target | limit | product 2.2 at 1.0 GHz | product 2.2 at 900 MHz | six-bank derivative, 900 MHz |
|---|---|---|---|---|
| metal only | no cell added, removed, moved or resized; base layers, pins, outline and clock tree 2.1's | 0, 0, 0, 0; frozen check passes from 2.1's final DEF, three spare flops' clocks excepted | the same layout | 0, 0, 0, 0; frozen check passes |
| rerouted nets | at most the plan's 60 | 44 | the same layout | 45 |
| masks that change | fewest: M5 and up held | M1, V1, M2, V2, M3, V3, M4 (`make eco-masks`) | the same layout | the same seven |
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +47.2 ps (TT +139.0, FF +183.6), goal +20 | +158.2 ps (TT +250.0, FF +294.6), goal +55 | +77.0 ps (TT +213.8, FF +271.0), goal +40 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +13.5, +9.6, +3.4 ps | the same layout | +18.8, +10.0, +3.5 ps |
| hclk 300 MHz, asynchronous, 100 ps uncertainty | slack >= 0, crossings bounded | met; the bus reset crosses from an hclk register in 104 ps against the 1.0 ns bound | met | met |
| modes | functional and scan shift (100 MHz) at SS, TT and FF | 42 of 42 slack items, shift setup +461.6 ps | 42 of 42 | 42 of 42, shift setup +404.3 ps |
| port budgets and port skew | 445, 610 and 500 ps, AHB 1.67 ns; port registers within 5% of the period of the mean | met, port skew 31.9 ps (goal 40) | met, 31.9 ps | met, 36.5 ps (goal 40) |
| power on the workload at TT | none | 90.21 mW (est.), goal 91.5 | 81.49 mW (est.), goal 82.5 | 91.30 mW (est.), goal 92.0 |
| idle power at TT, clocks running, no traffic | none | 48.62 mW (est.), goal 49.5; 48.61 with ENABLE clear or after a core reset, 48.62 polling | 43.83 mW (est.); 43.82 with ENABLE clear or after a core reset | 51.89 mW (est.), the first figure of the derivative; 51.87 with ENABLE clear or after a core reset |
| static IR drop | at most 2% per rail | 1.47% VDD, 1.50% VSS (est.), goal 1.9% | 1.33%, 1.36% (est.), goal 1.8% | 1.30% VDD, 1.06% VSS (est.), goal 1.8% |
| bus reset to ENABLE clear in the core | stated in `doc/interface.rst` | last fill beat at the fifth clk_core edge after the hclk edge that samples hresetn low; the bench saw it by the fourth in 157 resets | the same | the same |
| scan | chains in one domain, at most 1,500 flops | 17 chains: 1,200 to 1,202 on clk_core, 352 on hclk; shift passes | the same | 17 chains, 1,320 to 1,322 and 352; shift passes |
| sustained rate, uniform random graph | at least 3.5 edges per cycle | 3.73 (goal 3.652) | 3.74 | 3.89 (goal 3.773) |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 | 17 |
| SLVT share | at most 32% of cells | 1.75% | the same layout | 1.11% |
| approved cell list | no withdrawn master | 0 withdrawn | the same layout | 0 withdrawn |
| outline and utilization | 2:1 at 50% (49% to 51%); aspect taken on the die, within 1% | 2.0's die, 250.56 x 126.36 um (1.983:1, core 2:1), 49.23% | the same layout | 265.68 x 132.84 um (2.000:1), 49.41% |
| pins | streams on the south edge in the stream engine's order, AHB and scan on the west | LEF, supply pins included, and routed pin order byte for byte 2.1's (`make eco-port-diff`) | the same layout | byte for byte 2.1's |
| spare cells | none | 18 used as function (with 2 ties), 1,096 left in 124 groups, every kind at least 119 | the same layout | 18 used, 1,231 left in 139 groups |
| DRC and LVS | no class of error beyond a stock block's | 0 beyond the stock rules, LVS pass | the same layout | 0 beyond the stock rules, LVS pass |
| cell count | about 50,000 (estimate) | 56,579 synthesized (patched RTL), 66,126 placed | the same layout | 62,391 synthesized (patched RTL), 72,778 placed |
| equivalence | final netlist equal to the RTL | the ECO netlist proved equal to the patched RTL's synthesis, and the RTL check passes | the same | proved, RTL check passes |

The release history, each release's commit, run and change, is in
[runs/release_history.rst](runs/release_history.rst).

## What is closed and what is open

The product at 1.0 GHz and at 900 MHz and the derivative each give SIGNOFF PASS on their ECO
configurations with nothing pending, in the working build and in the clean-clone release run
`release_2_2` of 558a0d7 with the release bars, and every goal of the 2.2 plan is met.
We have closed the metal-only change on both dies (frozen base layers, pins, outline and clock tree
against 2.1's final DEFs, which make rebuilds byte for byte; the held masks by layer), function
(the patched bench with its new runs, gate-level simulation, coverage, mutants, the five new
mutants of the patched logic killed), equivalence of the ECO netlist with the patched RTL's
synthesis, the RTL check, structure, crossings with the new synchronizer, timing in both modes
at every corner, electrical limits, clocks, placement, routing, DRC and LVS as far as the kit
allows, power and drop, the goals, and the project's own checks on the ECO layouts, among them the
scan shift through the longer chains and the four-state reset with the new flops known after each
reset. The four findings on 2.1 are settled: the skid hold buffers are traced to the port
reference register picked before each stage's parasitics (`runs/eco_2_2.rst`), the idle power is
measured in four cases at both grades and on the derivative, the ID row gives every release code,
and the 2.2 runs kept the order of specification, plan, review and layout. In the release run
`release_2_2` (a fresh clone of 558a0d7, empty build folder, `THREADS=12`), `make signoff` with
the release bars rebuilt both 2.1 final DEFs as the released bytes before the ECO and gave
SIGNOFF PASS on the three 2.2 configurations (30 passed each) with every project check, `make
releases` rebuilt 1.0 to 2.1 with every final DEF the released one, and `.ci/run` passed on a
clean clone with an empty `HOME` (run `citest22`); `runs/reproducible_build.rst` records it.

Open or weak:

- Every power figure rests on typical-only SRAM views, whose clock energy per edge is fixed. Sign-off
  adds the specification's SRAM power to each macro whatever it does, which counts the SRAMs twice
  and is pessimistic. Glitch power is not counted. The GDS holds the SRAMs as empty cells.
- The clock network reads 8.86 mW at 900 MHz against 1.4's 8.81 mW, from the tree built at 1.0 GHz
  (`runs/power_2_1.rst`).
- Cell count is over the planned 50,000: the product by 13% at five banks with ten SRAMs, the
  derivative by about 24% at six banks and twelve SRAMs.
- Hold at FF is +3.4 ps on the product and +3.5 ps on the derivative, on a final margin of 5 ps.
  The skid registers' extra hold buffers are traced, and a respin would re-read the constraints
  after each stage's parasitics; nothing of it is applied in metal. Why the derivative's 2.1 port
  leaves came out deeper in the tree was not traced. Utilization is 49.23%, 0.23 points above its
  floor.
- Five mutants of the patched logic survive the patched bench: a third synchronizer stage, the
  synchronizer fed from the pin, a clear on the falling edge only, a copy allowed to set ENABLE
  while the reset is seen, and the TILE_BASE copy cleared with ENABLE. The specification's bound
  and the reset's clearing of the copy in flight make them look the same at the ports. Two older
  mutants still survive sign-off's locked bench (both shown to differ from their units; the
  adder's is killed by `make unit-adder-cancel`).
- The ECO moves the AHB arcs of the timing models (`hresetn`'s hold requirement rises to 63 ps at
  SS, the read data's clock to output by up to 80 ps), within the port budgets; no die-level timing
  was run with the 2.2 models, no scan patterns were generated for the changed chains, and no
  crosstalk analysis was run.
- The wrapper proof uses the RTL latch for the clock gate; the proof against release 1.3 joins
  unit jobs by our argument; mixed bank counts were not proved, and the range proofs take each
  unit alone. These proofs run on the 2.1 RTL of the checkout, which the patch changes in two
  units only.
- The bus polling idle case reads the same unchanging STATUS back to back, so it toggles no net; a
  poll loop with idle cycles between reads was not run.

## Rebuilding

`make test` is the test command, and `.ci/run` calls it after installing what it needs. It runs
the sign-off command's lock, design, bench, coverage and mutant checks on the product, its lock and
design checks at 1.0 GHz, and its lock, design and bench checks on the derivative, the
configuration check on each, the adder's proof against release 1.4, the surviving mutants against
their units, the SRAM wrappers against release 2.0's with the rest of the RTL, the unit tests,
the reference model's self-test, the flow through global placement with equivalence, the early
sign-off at both grades, the check for reads past an array's end, the range proofs and the
floorplan check; then the same function checks on release 2.2's patched copy and its three
configurations, the new bench runs on the 2.1 RTL, which must fail, the mutants of the patched
logic and the patched model's self-test. The layout targets and the project's checks act on the
product, and on the derivative with `FEATURE_BANKS=6 PSUM_BANKS=6`.

| command | what it does |
|---|---|
| `make bench` | the runs of the top-level testbench |
| `make unit` | the unit tests: edge-path latency, the rows of `sgu_pkg::folded_row`, the partial-sum crossbar given bank numbers past its last bank at 5, 6 and 7 banks, the adder on cancelling sums, both SRAM wrappers against a reference memory, and a fill in the first cycle after each reset |
| `make check-ranges` | formal proofs that no queue pointer, bank or lane number and no register word index passes its last entry from reset on |
| `make model`, `make refmodel` | the two Murphi models (needs rumur, outside CI), and the reference model's self-test and rate runs |
| `make place`, `make gds`, `make views` | the flow to placement, to GDS, and every hand-off view into `build/flow/f5p5/views/` or `build/flow/f6p6/views/` (`doc/integration.rst`) |
| `make signoff` | both blocks of release 2.2 from a clean checkout: `make signoff-sgu` (the 2.1 layout to GDS with its views, held to the released DEF, then the ECO layout, its views, the whole sign-off at 1.0 GHz and at 900 MHz, every project check on the ECO layout, its ports and masks against 2.1, the idle cases and the patched bench's runs) and `make signoff-f6p6` (the same for the derivative at 900 MHz); `SIGNOFF_OPTIONS=--release` holds each sign-off to the release bars |
| `make eco-src`, `make eco-synth`, `make eco-dry-run`, `make eco-layout`, `make eco-views` | the patched copy of the sources, its synthesis, the bind's search and timing without writing, the ECO stages on the 2.1 final database, and the 2.2 views (`build/eco/`) |
| `make eco-checks`, `make eco-port-diff`, `make eco-masks`, `make eco-picture`, `make eco-idle-power` | the project's checks on the ECO layout, its LEF, pin order and timing models against 2.1's, its GDS against 2.1's by layer, the picture of the used spares, and the idle cases on the ECO netlist |
| `make eco-bench-runs`, `make eco-bench-bad`, `make eco-mutants`, `make skid-hold-trace` | the patched bench's runs one by one, its new runs on the 2.1 RTL, the mutants of the patched logic, and the hold trace at the skid registers |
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
| `make releases`, `make release-1.4-views`, `make release-1.5-def`, `make release-2.0-views`, `make release-2.1-defs` | releases 1.0 to 2.0 built from their commits in worktrees under `build/releases/`, 2.1 from this checkout, each final DEF checked against the released one |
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
| 2.1 | dcb547a | `make signoff`; this checkout rebuilds its two layouts with `make gds` and `make release-2.1-defs` |
| 2.2 | 558a0d7 | `make signoff`, which rebuilds both 2.1 layouts and makes the ECO on each |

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
  (`runs/sgu_units.png`), spare groups (`runs/sgu_spares.png`) and the spares that release 2.2
  uses with their new wiring (`runs/sgu_2_2_spares.png`, `runs/sgu_f6p6_2_2_spares.png`)
- `runs/release_history.rst`: every release with its commit, tag, run and change, and the figures
  of releases 1.0 to 1.3
