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

Release 2.3 mends two reset faults of release 2.2 on both blocks and lays both out again with the
2.1 flow, floorplan, grid and pins. A reset of one side alone, of the shortest allowed width, no
longer disturbs the register copies between `hclk` and `clk_core`: each copy restarts with the
other side (`doc/plan.rst`, Release 2.3 re-implementation). The stream readies and `psum_valid`
are low at the third `clk_core` edge after `rst_core_n` falls, one edge before the buffers behind
them are reset. The release code is 0x05. The figures come from the working build: layouts
`impl23_b` and `impl23_f6_c` of commit 11f58d2's RTL, the product's sign-off runs of `record23` on
commit 9a3aa7f's sources, and the derivative's run `record23_f6` on commit 80c6cb3's
(`runs/reset_2_3.rst`); no clean-clone release run was made for 2.3. Figures
marked (est.) rest on the typical-only SRAM views.

| target | limit | product 2.3 at 1.0 GHz | product 2.3 at 900 MHz | six-bank derivative, 900 MHz |
|---|---|---|---|---|
| register copies through a reset of one side | `doc/interface.rst`, Resets | `make unit-cdc-reset`: about 1,940 bus and 1,950 core resets at each grade, bursts included, 0 errors; release 2.2's module fails it | the same RTL | the same RTL |
| stream readies and `psum_valid` at a core reset | low at edge 3, last transfer at edge 2 | bench `reset_core_ports`: 96 resets, last transfer at edge 2 in every case | the same | the same |
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +49.6 ps (TT +143.9, FF +188.3), goal +20 | +160.6 ps (TT +254.9, FF +299.3), goal +55 | +78.1 ps (TT +207.9, FF +262.2), goal +40 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +18.8, +9.7, +2.5 ps | the same layout | +18.7, +9.9, +3.2 ps |
| hclk 300 MHz, asynchronous, 100 ps uncertainty | slack >= 0, crossings bounded | met; every crossing within 1.0 ns, the bus reset's restart flag within 500 ps | met | met |
| modes | functional and scan shift (100 MHz) at SS, TT and FF | 42 of 42 slack items, shift setup +369.9 ps | 42 of 42 | 42 of 42, shift setup +366.4 ps |
| port budgets and port skew | 445, 610 and 500 ps, AHB 1.67 ns; port registers within 5% of the period of the mean | met, port skew 35.6 ps (goal 40) | met, 35.6 ps | met, port skew 34.3 ps (goal 40) |
| power on the workload at TT | none | 90.23 mW (est.), goal 91.5 | 81.36 mW (est.), goal 82.5 | 90.92 mW (est.), goal 92.0 |
| idle power at TT, clocks running, no traffic | none | 48.68 mW (est.) after a tile of fill, goal 49.5; the other three idle cases of 2.2 were not run | 43.88 mW (est.) | not measured for 2.3 |
| static IR drop | at most 2% per rail | 1.48% VDD, 1.51% VSS (est.), goal 1.9% | 1.33%, 1.36% (est.), goal 1.8% | 1.29% VDD, 1.05% VSS (est.), goal 1.8% |
| bus reset to ENABLE clear in the core | stated in `doc/interface.rst` | last fill beat at the fifth clk_core edge after the hclk edge that samples hresetn low, unchanged | the same | the same |
| scan | chains in one domain, at most 1,500 flops | 17 chains; shift passes | the same | 17 chains; shift passes |
| sustained rate, uniform random graph | at least 3.5 edges per cycle | 3.73 (goal 3.652) | 3.73 | 3.88 (goal 3.773) |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 | 17 |
| SLVT share | at most 32% of cells | 1.63% | the same layout | 1.15% |
| approved cell list | no withdrawn master | 0 withdrawn | the same layout | 0 withdrawn |
| outline and utilization | 2:1 at 50% (49% to 51%); aspect taken on the die, within 1% | 2.0's die, 250.56 x 126.36 um (1.983:1, core 2:1), 49.26% | the same layout | 265.68 x 132.84 um (2.000:1), 49.10% |
| pins | streams on the south edge in the stream engine's order, AHB and scan on the west | LEF, supply pins included, and routed pin order byte for byte 2.0's (`make port-diff`); frozen check against 2.0's DEF | the same layout | pin order the same as the product's |
| spare cells | none | 1,116 | the same layout | 1,251 |
| DRC and LVS | no class of error beyond a stock block's | 0 beyond the stock rules, LVS pass | the same layout | 0 beyond the stock rules, LVS pass |
| cell count | about 50,000 (estimate) | 56,775 synthesized, 66,353 placed | the same layout | 61,689 synthesized, 71,126 placed |
| equivalence | final netlist equal to the RTL | proved, and the RTL check passes (32 of 59,935 points on random cycles) | the same | proved, RTL check passes |

The release history, each release's commit, run and change, is in
[runs/release_history.rst](runs/release_history.rst).

## What is closed and what is open

The product at 1.0 GHz and at 900 MHz and the derivative each give SIGNOFF PASS with nothing
pending in the working build (`record23`, `record23_f6`), and every goal of the plan is met. We have closed both
reset faults, with tests that fail on release 2.2 (`make unit-cdc-reset-bad`, `make bench-bad`),
the review of the 2.3 plan (R23-1 to R23-6; the RTL and constraints that settle them were committed
before the layout that was kept started, and the rows while it ran), function
(the release bench with its new run, gate-level simulation, coverage, mutants), equivalence and
the RTL check, structure, crossings with the four restart flags, timing in both modes at every
corner, electrical limits, clocks, placement, routing, DRC and LVS as far as the kit allows, power
and drop, the goals, and the project's own checks on both layouts. The derivative's first layout
lost `rst_core_n`'s port buffer to placement repair, which the final stage now puts back
(80c6cb3); the commits after that change documents and records only.

Open or weak:

- No clean-clone release run was made for 2.3, so `make signoff` from a fresh checkout has not
  been repeated on these sources and no release tag is set; the derivative's part of `make
  signoff` ran as its steps one by one after the final stage was rerun, and its bench runs alone
  at six banks come from `bench23` on the same RTL and bench. `make releases` (now with 2.1 and
  2.2 in worktrees) was not run.
- The restart's flag ages assume `hclk` at 300 MHz and `clk_core` at 900 MHz or more, which the
  interface states. The protocol is covered by the unit test's random sweep with its synchronizer
  model, not by a proof. Four mutants of the restart pass that test and are argued equal at the
  stated clocks, not proved (`runs/reset_2_3.rst`).
- Every power figure rests on typical-only SRAM views, whose clock energy per edge is fixed.
  Sign-off adds the specification's SRAM power to each macro whatever it does, which counts the
  SRAMs twice and is pessimistic. Glitch power is not counted. The GDS holds the SRAMs as empty
  cells.
- Cell count is over the planned 50,000: the product by 14% at five banks with ten SRAMs, the
  derivative by about 23% at six banks and twelve SRAMs.
- Hold at FF is +2.5 ps on the product and +3.2 ps on the derivative, on a final margin of
  5 ps; the skid registers' extra hold buffers traced in 2.2 were not reworked.
- The timing models were compared with 2.0's, not with 2.2's; no die-level timing was run with the
  2.3 models, no scan patterns were generated, and no crosstalk analysis was run.
- The proof against release 1.3 no longer applies to the changed units and runs at 558a0d7 only;
  the RTL outside the seven changed files is held to 2.1's text (`make check-rtl-2.1`). The
  wrapper proof uses the RTL latch for the clock gate; mixed bank counts were not proved, and the
  range proofs take each unit alone.
- Two older mutants still survive sign-off's bench (both shown to differ from their units; the
  adder's is killed by `make unit-adder-cancel`); of the two new survivors, one is proved equal and
  the other is killed by `make unit-cdc-reset`.
- The bus polling idle case reads the same unchanging STATUS back to back, so it toggles no net; a
  poll loop with idle cycles between reads was not run.

## Rebuilding

`make test` is the test command, and `.ci/run` calls it after installing what it needs. It makes
the release bench (a copy of the locked `tb/` with `bench/sgu_tb.patch`), then runs the sign-off
command's lock, design, bench, coverage and mutant checks on the product, its lock and design
checks at 1.0 GHz, and its lock, design and bench checks on the derivative, the configuration
check on each, the adder's proof against release 1.4, the surviving mutants against their units,
the SRAM wrappers against release 2.0's and the rest of the RTL against 2.1's outside the files of
the 2.3 change, the unit tests with the register copies through resets and their bad inputs, the
reference model's self-test, the flow through global placement with equivalence, the early
sign-off at both grades, the check for reads past an array's end, the range proofs, the
floorplan check and the release bench's bad inputs. The layout targets and the project's checks
act on the product, and on the derivative with `FEATURE_BANKS=6 PSUM_BANKS=6`.

| command | what it does |
|---|---|
| `make bench`, `make bench-src`, `make bench-runs` | the release bench's copy, and every test alone and every grouped run of the design files at 1.111 and 1.000 ns at five and six banks (`BENCH_BANKS=5` for one) |
| `make bench-bad` | the release bench on a wrong rounding vector, a load one beat short and the released port reset (`tests/cases/skid_late_port_reset.patch`), each of which must fail |
| `make unit` | the unit tests: edge-path latency, the rows of `sgu_pkg::folded_row`, the partial-sum crossbar given bank numbers past its last bank at 5, 6 and 7 banks, the adder on cancelling sums, both SRAM wrappers against a reference memory, a fill in the first cycle after each reset, and the register copies through resets of either side (`unit-cdc-reset`) |
| `make unit-cdc-reset-bad` | the register copy test on release 2.2's module and on four mutants of the restart, each of which must fail |
| `make check-ranges` | formal proofs that no queue pointer, bank or lane number and no register word index passes its last entry from reset on |
| `make model`, `make refmodel`, `make bench-refmodel-check`, `make bench-refmodel-bad` | the two Murphi models (needs rumur, outside CI), and the reference model's self-test and rate runs, with its bus reset cases and a bound one edge late that must fail |
| `make place`, `make gds`, `make views` | the flow to placement, to GDS, and every hand-off view into `build/flow/f5p5/views/` or `build/flow/f6p6/views/` (`doc/integration.rst`) |
| `make signoff` | both blocks from a clean checkout: `make signoff-sgu` (the layout to GDS with its views, release 2.0's DEF and views, the whole sign-off at 1.0 GHz and at 900 MHz, the project's checks on the layout, the idle power and every bench run at five banks) and `make signoff-f6p6` (the same for the derivative at 900 MHz); `SIGNOFF_OPTIONS=--release` holds each sign-off to the release bars |
| `make check-config` | the bank counts of the sign-off configuration's design file and run against make's |
| `make check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x` | the project's own checks on the layout |
| `make check-array-reads` | fails when the synthesis log warns of a read past an array's end |
| `make check-bad-inputs check-views-bad` | each own check run once on a bad input, which it must fail |
| `make equiv-arith` | every register of the FP32 adder against release 1.4's adder (needs the git history) |
| `make equiv-sram-wrappers`, `make check-rtl-2.1` | each gated SRAM wrapper against release 2.0's with the macro's model, and every RTL file outside the 2.3 change against 2.1's (needs the git history) |
| `make equiv-mutants` | each surviving mutant of the sign-off bench against its unit |
| `make power-census`, `make idle-power`, `make check-idle-power`, `make power-census-record` | power by group, unit and clock gate on sign-off's workload and on an idle window of the routed netlist, the idle power against the plan, and the generated record |
| `make macro-clocks`, `make tree-compare`, `make hold-compare` | each SRAM's clock arrival and margins, two layouts' clock trees side by side, and the flow's hold slack at FF against sign-off's |
| `make census-1.4`, `make census` | the failing ends at 1.0 GHz by class, on release 1.4's databases and on this layout |
| `make releases`, `make release-1.4-views`, `make release-1.5-def`, `make release-2.0-views`, `make release-2.1-defs`, `make release-2.2-defs` | releases 1.0 to 2.2 built from their commits in worktrees under `build/releases/`, each final DEF checked against the released one |
| `make port-diff`, `make port-diff-f6p6` | this layout's LEF, supply pins included, routed pin order and timing models against release 2.0's, and the derivative's timing models and routed pin order against the product's |
| `make sram-hold`, `make clock-report`, `make scan-hops`, `make power-groups`, `make worst-paths` | hold buffers and clock feed at each SRAM, the spread of clock arrivals at SS, arrivals at the scan hops, power by group, the worst setup paths |
| `make west-pins`, `make south-pins` | the pin files, from the 1.0 final DEF and from `doc/interface.rst` |
| `signoff run signoff/sgu_1ghz.toml --release`, and the same with `sgu.toml` and `sgu_f6p6.toml` | the release bars of the sign-off command for the product at 1.0 GHz and at 900 MHz, and the derivative (after `make bench-src`) |

Release 2.2's metal-only ECO (`eco/`, `flow/eco/`, `signoff/*_eco.toml`) and
the proof of the RTL against release 1.3 (`make equiv-1.3`) stay in the tree as their record and
run at 2.2's commit, 558a0d7; this checkout's make no longer includes the ECO rules. To build a
release in full, check out its commit and run its command there:

| release | commit | command |
|---|---|---|
| 1.0 | d16fb1e | `make signoff` |
| 1.1 | dfec6f7 | `make eco-signoff` |
| 1.2 | 37442c0 | `make signoff` |
| 1.3 | 150a621 | `make signoff`, then `make eco-signoff`, which ends SIGNOFF OPEN on its equivalence row |
| 1.4 | f9f614d | `make signoff` |
| 1.5 | 1e4f841 | `make signoff`, which builds the 1.4 product and the six-bank derivative |
| 2.0 | bac4ec8 | `make signoff` |
| 2.1 | dcb547a | `make signoff` |
| 2.2 | 558a0d7 | `make signoff`, which rebuilds both 2.1 layouts and makes the ECO on each |
| 2.3 | this checkout | `make signoff` |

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
