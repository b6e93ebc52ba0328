# Backsaw-SGU

Backsaw-SGU is the sparse gather-compute unit of a graph accelerator. It keeps the edges of a
source-sorted edge stream whose source is in the active-vertex list, multiplies each source's BF16
feature by the edge's BF16 weight in six lanes, and accumulates the FP32 products into partial sums
keyed by destination, which leave on a four-pair output stream. It is one flat ASAP7 block with five
feature banks and five partial-sum banks, closed at 900 MHz under the approved cell list, with an
AHB-Lite register port on its own 300 MHz clock. The die tiles 64 copies of this layout.

![layout](runs/sgu_layout.png)

**Releases.** Release 1.0 is commit d16fb1e (run `release_1_0`, `runs/release.rst`). Release 1.1
adds the counter PSUM_STALLS as a functional ECO on the 1.0 layout (`runs/eco_1_1.rst`); it is commit
dfec6f7, run `release_1_1`. For both releases the clean-checkout `make signoff` (1.0) and
`make eco-signoff` (1.1) and the `--release` runs of the sign-off command gave SIGNOFF PASS, with
nothing in `signoff/pending` or `tb/pending`, and every project check passed. The 1.1 commit still
builds the 1.0 final DEF byte for byte. The RTL is frozen at 58c95a8 and the 1.1 changes are the
patches in `eco/`. `runs/sgu_eco_cells.png` shows where the ECO's cells went.

## Targets and results

Figures come from the release runs `release_1_0` on commit `d16fb1e` (`runs/release.rst`) and
`release_1_1` on commit `dfec6f7` (`runs/eco_1_1.rst`), unless the row names another run. Figures
marked (est.) rest on the typical-only SRAM views and are estimates.

| target | specification | 1.0 (`release_1_0`) | 1.1 (`release_1_1`) |
|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.111 ns | +48.6 ps (TT +193.8, FF +257.4) | +48.6 ps (TT +192.2, FF +257.2) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +17.4, +9.4, +5.8 ps | +17.5, +9.4, +5.8 ps |
| hclk 300 MHz, asynchronous, 100 ps uncertainty | slack >= 0, crossings bounded | met; 289 crossings, each of a listed scheme | met; 321 crossings |
| modes | func and scan shift (100 MHz) at SS, TT, FF | 42 of 42 slack items pass; shift setup +314.2 ps | 42 of 42; shift setup +248.7 ps |
| port budgets, ready signals, port skew | 445 / 610 / 500 ps, AHB 1.67 ns | met; port skew 10 ps | met; port skew 28 ps |
| scan | chains in one domain, at most 1,500 flops | 17 chains, 16 on clk_core (longest 1,197), 1 on hclk (318) | 17 chains, longest 1,262 on clk_core, 350 on hclk |
| clock gating | throughout | 2,683 clock gates in the layout | 2,683; the new snapshot and copy bits sit behind the 1.0 gates |
| sustained rate, uniform random graph | at least 3.5 edges per cycle | 3.73 | 3.74 |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 (the ECO leaves the edge path alone) |
| SLVT share | at most 32% of cells | 1.88% | 1.89% |
| approved cell list | no withdrawn master | 0 withdrawn among 243 masters, 595,997 instances | 0 withdrawn among 244 masters |
| outline | 2:1 at 50% utilization; die 31,400 to 32,700 um2 | die 250.56 x 126.36 um (31,661 um2), 50.71% | same die, 50.89% |
| pins | streams on the south edge in the stream engine's order, AHB and scan on the west | 904 south pins in the committed order | unchanged, LEF byte for byte the same |
| signal layers, supply layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M8 and M9 | same |
| static IR drop | at most 2% per rail | 1.83% VDD, 1.89% VSS (est.) | 1.83% VDD, 1.89% VSS (est.) |
| power on the workload | (none) | 98.2 mW at TT (est.) | 98.4 mW at TT (est.) |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond the stock rules, LVS pass | same |
| cell count | about 50,000 (estimate) | 55,835 synthesized, 72,513 placed | 56,107 synthesized, 72,864 placed |
| ECO goals | set from the ECO plan | (none) | 480 cells added (at most 600), 129 removed (200), 0 moved, 0 resized, 1,060 nets rerouted (2,000) |

## What is closed and what is open

Closed: function (bench, coverage 99.8% of lines and 99.2% of branches, mutants 29 of 30 and 20 of
20, gate-level simulation), equivalence and the RTL check, structure, crossings, timing in both
modes at every corner, electrical limits, clocks, placement, routing, DRC and LVS as far as the kit
allows, power and IR drop, the die-area goal, and the project's own checks (cell audit, SLVT share,
utilization, floorplan and scan, cell cost, scan shift, four-state reset, and the hand-off view
check). Two builds of one commit give one final database (`runs/reproducible_build.rst`).
Release 1.1 closes the same checks on the ECO layout, with its own sign-off configuration
(`signoff/sgu_eco.toml`): the patched bench with coverage and mutants, gate-level simulation,
equivalence and the RTL check on the patched design, the comparison with the 1.0 layout (ports,
pins, pin order, outline, placement of every 1.0 cell, clock tree) and the ECO's goals, and the
project's checks on the ECO layout and its views (`make eco-checks`).

Open or weak:

- The design is 12% over the planned 50,000 cells at five banks, the smallest accepted bank count,
  and has ten SRAMs in place of the planned twelve. The approved list adds 9,308 hold buffers
  (`runs/cell_cost.rst`).
- The IR drop margin is under 1 mV on VSS (1.89% against 2%), set by the distance from the east
  register files to the fixed bump columns (`runs/closure.rst`).
- Power, drop and every SRAM path rest on typical-only SRAM views and are estimates. The GDS holds
  the SRAMs as empty cells.
- Hold at FF is +5.8 ps. Flat timing at the level above can read a few ps worse than the block alone.
- The timing model is pessimistic on outputs by the block's common-path credit, and `rst_core_n`
  cannot be timed against it (`doc/integration.rst`).
- One mutant survives (a half-cycle early status snapshot); `tb/README.rst` explains why no port
  test can see it.
- Sign-off's RTL check leaves 35 multiplier compare points to random simulation; `make equiv`
  proves the synthesized netlist equal to the RTL in full.
- Synthesis warns of array reads past the end in queues whose depth is no power of two
  (`sgu_fifo`, `sgu_psum_xbar`, `sgu_evict`). The index never reaches those values, but synthesis
  cannot see that, so the equivalence job takes the reference's x values as don't-care.
- No crosstalk analysis was run.
- Release 1.1: the stall event register, a port register of `psum_ready`, landed between the pins
  and the counter, so the port skew rose from 10 to 28 ps (limit 55.6 ps) and shift setup at SS
  fell to +248.7 ps, now set by the `rst_core_n` path to the new counter (`runs/eco_1_1.rst`).
  The mutant run still leaves the one survivor of 1.0, and sign-off's RTL check leaves 36
  multiplier compare points to random cycles.

## Rebuilding

The test command is `make test`, which `.ci/run` calls after installing what it needs. It runs the
sign-off tool's lock, design, bench, coverage and mutant checks, on release 1.0 and on the patched
sources of release 1.1, the latency unit test, the
reference model's self-test, and the flow through global placement with equivalence, the early
sign-off and the floorplan check.

| command | what it does |
|---|---|
| `make bench` | the runs of the top-level testbench |
| `make unit` | the edge-path latency test |
| `make model` | the two Murphi models (needs rumur; outside CI) |
| `make refmodel` | the reference model's self-test and rate runs |
| `make place`, `make gds` | the flow to placement and to GDS, ECO stage included |
| `make views` | every hand-off view into `build/flow/f5p5/views/` (`doc/integration.rst`) |
| `make signoff` | GDS, views, the whole sign-off and every project check, from a clean checkout |
| `make check-layout check-cell-cost check-views check-scan check-reset-x` | the project's own checks on the layout |
| `make check-bad-inputs check-views-bad` | each own check run once on a bad input, which it must fail |
| `signoff run signoff/sgu.toml --release` | the release bars of the sign-off command |
| `make eco` | release 1.1: the patches of `eco/` on a copy of the sources, its synthesis and the ECO stages on the 1.0 database, to GDS |
| `make eco-views`, `make eco-checks` | the 1.1 views into `build/eco/flow/f5p5/views/`, and the project's checks on the ECO layout |
| `make eco-signoff` | release 1.1's ECO, views, sign-off (`signoff/sgu_eco.toml`) and project checks |
| `make eco-bench`, `make eco-port-diff` | the patched bench's sign-off checks; the 1.1 timing models against 1.0's |

The sign-off command `signoff` must be installed; only its SIGNOFF PASS counts as signed off. The
synthesis, layout, simulation and equivalence tools are named, with their versions and the step
each runs, in `tools/README.rst`. The flow needs the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` holds every generated file.

## Documents

- `doc/plan.rst`: the implementation plan, pipeline, sizes, floorplan, clocking and flow stages
- `doc/interface.rst`: ports, stream formats, registers and resets, the specification verified against
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/models.rst`, `doc/reference_model.rst`: the Murphi models and the reference model
- `doc/integration.rst`: the hand-off views and notes for chip integration
- `runs/`: the run table and a record of each run that decided something
