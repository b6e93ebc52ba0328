# Backsaw-SGU

Backsaw-SGU is the sparse gather-compute unit of a graph accelerator. It keeps the edges of a
source-sorted edge stream whose source is in the active-vertex list, multiplies each source's BF16
feature by the edge's BF16 weight in six lanes, and accumulates the FP32 products into partial sums
keyed by destination, which leave on a four-pair output stream. It is one flat ASAP7 block with five
feature banks and five partial-sum banks, closed at 900 MHz under the approved cell list, with an
AHB-Lite register port on its own 300 MHz clock. The die tiles 64 copies of this layout.

![layout](runs/sgu_layout.png)

**Releases.** Release 1.0 is commit d16fb1e (run `release_1_0`, `runs/release.rst`). Release 1.1
added the counter PSUM_STALLS as a functional ECO on the 1.0 layout; it is commit dfec6f7, run
`release_1_1` (`runs/eco_1_1.rst`). Release 1.2 is a new layout of the 1.1 function on the 1.1
abstract, with spare cells for fixes in metal only, a third of 1.1's hold buffers and more
margin on the static drop (`runs/recovery_1_2.rst`). It is commit 37442c0, run `release_1_2`.
For releases 1.0 to 1.2 the clean-checkout `make signoff` (1.1: `make eco-signoff`) and the
`--release` run of the sign-off command gave SIGNOFF PASS, with nothing in `signoff/pending` or
`tb/pending`, and every project check passed.

Release 1.3 answers writes to read-only registers with ERROR, adds the BUS_ERROR flag in STATUS
bit 6 and the release code 0x03, as a metal-only ECO on the 1.2 layout with 19 of its spare
cells (`runs/eco_1_3.rst`, picture `runs/sgu_eco_spares.png`). It is commit 150a621,
run `release_1_3`. No cell is added, moved or resized, and only the masks M1 to M4 and V1 to V3
change. **Release 1.3 is not signed off**: sign-off's equivalence check finds 8 of 230 outputs
different from the patched RTL's synthesis in states that no transfer reaches (index 13 to 15 of
the read multiplexer, which the RTL leaves undefined), so its run ends SIGNOFF OPEN with that
row in `signoff/pending`, and `--release` fails on it. Every other check and every project check
passes, and sign-off's RTL check matches the ECO netlist to the patched RTL (by proof, with 36
multiplier compare points over random cycles, as in 1.2). Commits after 150a621 change only
documents, run records, the picture script and the bad-input run of the 1.2 DEF check.

The RTL and bench in `rtl/` and `tb/` are 1.2's (1.1's function); 1.3's changes are the patches
in `eco/`. `make signoff` rebuilds 1.2 and checks its final DEF against the released one
(`check-release-1.2-def`); `make eco-signoff` builds and signs off 1.3 on top of it.
`make release-1.0-def` and `make release-1.1-views` rebuild the earlier releases from their
commits in worktrees under `build/releases/`, and each checks its final DEF against the released
one. `runs/sgu_spares.png` shows the spare groups.

## Targets and results

Figures come from the release runs `release_1_0` on commit `d16fb1e` (`runs/release.rst`),
`release_1_1` on commit `dfec6f7` (`runs/eco_1_1.rst`), `release_1_2` on commit `37442c0`
(`runs/recovery_1_2.rst`) and `release_1_3` on commit `150a621` (`runs/eco_1_3.rst`),
unless the row names another run. Figures marked (est.) rest on the
typical-only SRAM views and are estimates.

| target | specification | 1.0 (`release_1_0`) | 1.1 (`release_1_1`) | 1.2 (`release_1_2`) | 1.3 (`release_1_3`) |
|---|---|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.111 ns | +48.6 ps (TT +193.8, FF +257.4) | +48.6 ps (TT +192.2, FF +257.2) | +65.4 ps (TT +219.4, FF +271.0) | +65.4 ps (TT +218.9, FF +270.9) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +17.4, +9.4, +5.8 ps | +17.5, +9.4, +5.8 ps | +28.3, +15.1, +8.5 ps | +28.3, +15.1, +8.5 ps |
| hclk 300 MHz, asynchronous, 100 ps uncertainty | slack >= 0, crossings bounded | met; 289 crossings, each of a listed scheme | met; 321 crossings | met; 321 crossings | met; 321 crossings |
| modes | func and scan shift (100 MHz) at SS, TT, FF | 42 of 42 slack items pass; shift setup +314.2 ps | 42 of 42; shift setup +248.7 ps | 42 of 42; shift setup +411.5 ps | 42 of 42; shift setup +411.5 ps |
| port budgets, ready signals, port skew | 445 / 610 / 500 ps, AHB 1.67 ns; port registers within 55.6 ps of the mean | met; port skew 10 ps | met; port skew 28 ps | met; port skew 53.7 ps | met; port skew 53.7 ps |
| scan | chains in one domain, at most 1,500 flops | 17 chains, 16 on clk_core (longest 1,197), 1 on hclk (318) | 17 chains, longest 1,262 on clk_core, 350 on hclk | 17 chains, 1,200 or 1,201 on clk_core, 350 on hclk, ordered along the clock tree | 17 chains, 1,200 or 1,201 on clk_core, 351 on hclk |
| clock gating | throughout | 2,683 clock gates in the layout | 2,683 | 2,683 | 2,683 |
| sustained rate, uniform random graph | at least 3.5 edges per cycle | 3.73 | 3.74 | 3.74 | 3.74 |
| edge to partial-sum write latency | at most 18 cycles | 17 | 17 | 17 (same RTL) | 17 (same core RTL) |
| SLVT share | at most 32% of cells | 1.88% | 1.89% | 5.14% | 5.14% |
| approved cell list | no withdrawn master | 0 withdrawn among 243 masters, 595,997 instances | 0 withdrawn among 244 masters | 0 withdrawn among 240 masters, 605,225 instances | 0 withdrawn among 240 masters, 605,225 instances |
| outline | 2:1 at 50% utilization; die 31,400 to 32,700 um2 | die 250.56 x 126.36 um (31,661 um2), 50.71% | same die, 50.89% | same die, 49.17% | same die, 49.17% |
| pins | streams on the south edge in the stream engine's order, AHB and scan on the west | 904 south pins in the committed order | unchanged, LEF byte for byte the same | unchanged: LEF byte for byte 1.1's, pins and outline as 1.0's (sign-off frozen check) | unchanged: LEF and routed pin order byte for byte 1.2's |
| signal layers, supply layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, supply pins on M8 and M9 | same | same | same; the ECO routes on M2 to M4 only |
| static IR drop | at most 2% per rail (1.2 goal 1.8%) | 1.83% VDD, 1.89% VSS (est.) | 1.83% VDD, 1.89% VSS (est.) | 1.63% VDD, 1.68% VSS (est.) | 1.63% VDD, 1.68% VSS (est.) |
| power on the workload | (1.2 goal: at most 98.4 mW) | 98.2 mW at TT (est.) | 98.4 mW at TT (est.) | 98.2 mW at TT (est.) | 98.2 mW at TT (est.) |
| hold buffers | (1.2 goals: at most 5,000, at most 1,000 on scan hops) | 9,308, 4,628 on scan hops | 9,321, 4,641 | 2,908, 252 | 2,908, 252 (no cell changed) |
| spare cells | (1.2 goal: every cell within 30 um of a complete group) | none | none | 88 groups, 792 cells (1.2%), worst 27.2 um | 21 used as function, 771 left, 83 groups complete |
| DRC and LVS | no class of error beyond a stock block's | 0 markers beyond the stock rules, LVS pass | same | same | same |
| cell count | about 50,000 (estimate) | 55,835 synthesized, 72,513 placed | 56,107 synthesized, 72,864 placed | 56,107 synthesized, 65,840 placed | 56,312 synthesized (patched RTL), 65,840 placed |
| ECO goals | set from the ECO plan before its first layout | (none) | 480 cells added (at most 600), 129 removed (200), 0 moved, 0 resized, 1,060 nets rerouted (2,000) | (none) | 0 added, 0 removed, 0 moved, 0 resized (each at most 0), 45 nets rerouted (at most 50) |
| equivalence of the final netlist with the synthesized RTL | proved (sign-off `equiv`) | proved | proved | proved | open: 8 of 230 outputs differ, only in states no transfer reaches (`signoff/pending`) |

## What is closed and what is open

Release 1.2 is signed off. Release 1.3 passes every check but one (below).

Closed: function (bench, coverage 99.8% of lines and 99.2% of branches, mutants 29 of 30 and 20 of
20, gate-level simulation, in both releases), equivalence (1.2) and the RTL check (both), structure, crossings, timing in both
modes at every corner, electrical limits, clocks, placement, routing, DRC and LVS as far as the kit
allows, power and IR drop, the frozen abstract, the goals, and the project's own checks (cell
audit, SLVT share, utilization, floorplan and scan on the placed and routed layout, cell cost with
the hold-buffer goals, spare coverage, drop per rail, scan shift, four-state reset, and the
hand-off view check). Two builds of one commit give one final database
(`runs/reproducible_build.rst`).

Open or weak:

- Release 1.3 is not signed off. Sign-off's equivalence check finds the bits of `hrdata[31:19]`
  where ID reads 0 differing from the patched RTL's synthesis when `access_valid` is set with
  `access_index` 13 to 15, which no transfer reaches; the RTL leaves those reads undefined and
  the kept 1.2 gates resolve them otherwise than any new synthesis. Three syntheses were tried
  (`runs/eco_1_3.rst`). A release whose RTL reads no array past its end, or is synthesized with
  its undefined values fixed, would let a later metal-only ECO pass this check.
- After 1.3 the five spare groups nearest the register slave have given up their NAND2, NOR2,
  INV and AO22: on the west edge the nearest unused NAND2 is 45 um away, and 1,008 cells lie
  beyond 30 um of one. Every other kind is still within 30 um of every cell.
- The 1.3 ECO adds up to 205 ps of setup on `hwrite` and up to 77 ps of clock to output on
  `hrdata` at SS, inside budgets that keep about 0.8 to 1 ns (`doc/integration.rst`). The `hclk`
  chain holds one more flop, so its patterns must be generated again.

- The design is 12% over the planned 50,000 cells at five banks, the smallest accepted bank count,
  and has ten SRAMs in place of the planned twelve.
- The port skew is 53.7 ps of the 55.6 ps window, set by the input skid registers' own clock
  branch, whose lead is chosen at the clock-tree stage on estimated wires and lands further
  ahead once routed. The clock skew figure rose from 42 to 82 ps for the same reason.
- Utilization is 49.17%, 0.17 points above the bottom of the 49% to 51% goal on the same die.
- Hold buffers at the registers behind the input skid buffers rose from 1,154 to 1,651, the
  price of the skid registers' earlier clock; 764 remain at the input registers themselves.
- Power, drop and every SRAM path rest on typical-only SRAM views and are estimates. Sign-off's
  power and drop load each SRAM with its Liberty power plus the specification's figure, which is
  pessimistic. The GDS holds the SRAMs as empty cells.
- The spare pool serves fixes of a few gates and state bits; a change the size of 1.1's needs
  new base layers. It was not tried on a fix.
- The timing model is pessimistic on outputs by the block's common-path credit, and `rst_core_n`
  cannot be timed against it (`doc/integration.rst`). The 1.2 model differs from 1.1's at the
  ports as that document lists, and the scan chains' contents changed, so patterns must be
  generated again.
- One mutant survives (a half-cycle early status snapshot); `tb/README.rst` explains why no port
  test can see it.
- Sign-off's RTL check leaves multiplier compare points to random simulation; `make equiv`
  proves the synthesized netlist equal to the RTL in full.
- Synthesis warns of array reads past the end in queues whose depth is no power of two
  (`sgu_fifo`, `sgu_psum_xbar`, `sgu_evict`). The index never reaches those values, but synthesis
  cannot see that, so the equivalence job takes the reference's x values as don't-care.
- No crosstalk analysis was run.

## Rebuilding

The test command is `make test`, which `.ci/run` calls after installing what it needs. It runs the
sign-off tool's lock, design, bench, coverage and mutant checks, the unit tests, the
reference model's self-test, the flow through global placement with equivalence, the early
sign-off and the floorplan check, and the same function checks on the 1.3 patched copy
(`make eco-bench`).

| command | what it does |
|---|---|
| `make bench` | the runs of the top-level testbench |
| `make unit` | the unit tests: the edge-path latency, the read-table rows of `sgu_pkg::folded_row`, and the partial-sum crossbar given bank numbers past its last bank at 5, 6 and 7 banks |
| `make model` | the two Murphi models (needs rumur; outside CI) |
| `make refmodel` | the reference model's self-test and rate runs |
| `make place`, `make gds` | the flow to placement and to GDS, final stage included |
| `make views` | every hand-off view into `build/flow/f5p5/views/` (`doc/integration.rst`) |
| `make signoff` | GDS, views, release 1.0's final DEF, the whole sign-off and every project check, from a clean checkout |
| `make check-layout check-floorplan-final check-cell-cost check-drop check-views check-scan check-reset-x` | the project's own checks on the layout |
| `make check-bad-inputs check-views-bad` | each own check run once on a bad input, which it must fail |
| `signoff run signoff/sgu.toml --release` | the release bars of the sign-off command |
| `make release-1.0-def`, `make release-1.1-views` | release 1.0's final DEF and release 1.1's views, each built from its commit (needs the git history) |
| `make port-diff` | this layout's abstract, pin order and timing models against release 1.1's |
| `make check-release-1.2-def` | this checkout's final DEF against the released 1.2 one |
| `make eco-bench` | the 1.3 bench on the patched RTL, with coverage and mutants (part of `make test`) |
| `make eco`, `make eco-views` | the 1.3 metal-only ECO on the 1.2 database, its GDS and views (`build/eco/`) |
| `make eco-signoff` | the above, the sign-off command on `signoff/sgu_eco.toml`, and every project check on the ECO layout |
| `make eco-port-diff`, `make eco-picture` | the 1.3 abstract and timing models against 1.2's; the used spares and their wiring |
| `make scan-hops`, `make power-groups`, `make worst-paths` | clock arrivals at the scan hops, power by group, the worst setup paths |
| `make west-pins`, `make south-pins` | the pin files, from the 1.0 final DEF and from `doc/interface.rst` |

To build release 1.0, 1.1 or 1.2 in full, check out its commit and run `make signoff` (1.0, 1.2)
or `make eco-signoff` (1.1) there; release 1.3 is `make signoff` then `make eco-signoff` on this
commit. The sign-off command `signoff` must be installed; only its SIGNOFF
PASS counts as signed off. The synthesis, layout, simulation and equivalence tools are named, with
their versions and the step each runs, in `tools/README.rst`. The flow needs the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` holds every generated file.

## Documents

- `doc/plan.rst`: the implementation plan, pipeline, sizes, floorplan, clocking and flow stages
- `doc/interface.rst`: ports, stream formats, registers and resets, the specification verified against
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/models.rst`, `doc/reference_model.rst`: the Murphi models and the reference model
- `doc/integration.rst`: the hand-off views and notes for chip integration
- `runs/`: the run table and a record of each run that decided something
