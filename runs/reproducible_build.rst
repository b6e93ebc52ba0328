Reproducible final database
===========================

Up to commit 9d90046 the ECO stage read sign-off's SPEF when it was newer than ``final.def`` and
``final.def`` still equalled ``route.def``, and otherwise the routing stage's extraction. A
working folder in which sign-off had run could therefore build another final database than a
clean checkout. Since d3600d2 the ECO reads only ``route.odb`` and ``route.spef`` of its own run
(``flow/eco.tcl``), and every stage reruns only when the content of its inputs changes.

We built commit ``d16fb1e`` twice, with ``THREADS=8``:

- in a fresh clone with an empty build folder, by ``make signoff`` (the release run ``release_1_0``);
- in the working folder, where the whole sign-off ``signoff_record`` had just run on the same
  settings, after ``make flow-clean`` removed the run folder, by ``make gds``.

.. list-table::
   :header-rows: 1

   * - build
     - ``final.def`` (SHA-256)
     - ``route.def`` (SHA-256)
   * - empty build folder
     - ``4d35ef83faad761154263b44b2e43357981c3b24dab8ab5c8e120b75e648f63f``
     - ``7999edcf091137ebaee2317c5f7f0ef1e5715b0dbb6767933208585a26badf30``
   * - folder where sign-off had run
     - ``4d35ef83faad761154263b44b2e43357981c3b24dab8ab5c8e120b75e648f63f``
     - ``7999edcf091137ebaee2317c5f7f0ef1e5715b0dbb6767933208585a26badf30``

The two final DEFs are byte-identical, and both equal the final DEF on which ``signoff_record``
ran. Here the ECO stage did work: the routed design had +19.3 ps of setup in the flow's own timing
against the 25 ps margin, so the stage resized four cells and routed eight nets again
(``logs/eco.log``) in both builds alike. Each build took about 1.5 minutes from synthesis to
GDS.

An earlier pair on commit d3600d2, before the repair margins changed, also matched: the
final DEF of a build in an empty folder equalled the one built in the previous working folder
(``6d14ed06...``).

Release 1.1
-----------

Release 1.1 leaves the 1.0 sources and flow as they were, so ``make signoff`` at the 1.1 commit
must still build the 1.0 final DEF. In a fresh clone of commit ``dfec6f7`` with an empty build
folder (run ``release_1_1``), ``make signoff`` gave ``final.def``
``4d35ef83faad761154263b44b2e43357981c3b24dab8ab5c8e120b75e648f63f``, the hash above, byte for
byte, and ``route.def`` ``7999edcf...`` as before.

Release 1.2
-----------

Release 1.2 is commit ``37442c0``. In a fresh clone with an empty build folder at ``THREADS=8``
(run ``release_1_2``), ``make signoff`` rebuilt release 1.0's final DEF from commit ``d16fb1e``
in a worktree (``4d35ef83...``, checked against the released hash) for the frozen check, and
built the 1.2 final DEF ``7a2bdf54a58939fc32490a3614121bf0123b0a9c57aefc5b00ed9e2a5c742cc6``, the
same bytes as the working build on which ``impl12_e`` ran and recorded its figures. The sign-off
gave SIGNOFF PASS with the record check passing, and every project check passed; the run took
34 minutes, a CI-style ``make test`` running beside it. ``signoff run signoff/sgu.toml
--release`` then passed as well (``SIGNOFF PASS sgu: 30 passed``, 23 minutes), with nothing
pending.

Release 1.3
-----------

Release 1.3 is commit ``150a621``. In a fresh clone with an empty build folder at ``THREADS=8``
(run ``release_1_3``, started 2026-12-21 08:21 UTC):

- ``make signoff`` rebuilt release 1.0's final DEF from ``d16fb1e`` for the 1.2 frozen check,
  built the 1.2 final DEF ``7a2bdf54a58939fc32490a3614121bf0123b0a9c57aefc5b00ed9e2a5c742cc6``,
  which ``check-release-1.2-def`` found to be the released one, and gave ``SIGNOFF PASS sgu: 30
  passed`` with every project check passing (30 minutes).
- ``signoff run signoff/sgu.toml --release`` passed (``SIGNOFF PASS sgu: 30 passed``,
  19 minutes).
- ``make eco-signoff`` built the 1.3 layout on that database, with the final DEF
  ``dfb2d4b45ec81fe98720f50a31f4cc9a873c6249ae3df06dab39980f81c1ca71``, the same bytes as the
  working build on which ``eco13_d`` and ``eco13_e`` ran. Its sign-off gave ``SIGNOFF OPEN
  sgu_eco: 29 passed; open: equiv``, the record check passing against ``eco13_e``'s figures, and
  every project check on the ECO layout passed: cell audit, SLVT share, utilization, cell cost,
  view check at SS and FF (func) and SS (shift), scan shift through 17 chains, four-state reset,
  spares and drop. The LEF and routed pin order were byte for byte 1.2's (26 minutes).
- ``signoff run signoff/sgu_eco.toml --release`` gave ``SIGNOFF FAIL sgu_eco: 29 passed; failed:
  equiv``, since the release bars take no pending row (22 minutes). Release 1.3 is therefore not
  signed off; ``runs/eco_1_3.rst`` gives the cause.

A CI-style ``make test`` (clean clone of ``a3c405d``, empty ``HOME``, ``THREADS=4``) passed in
11 minutes beside the release run, with the 1.3 bench's lock, design, bench, coverage and mutant
checks, and ``.ci/run`` itself passed on a clean clone of ``b4da217``.


Release 1.4
-----------

Release 1.4 is commit ``f9f614d``. In a fresh clone with an empty build folder at ``THREADS=8``
(run ``release_1_4``, started 2026-12-21 13:10 UTC):

- ``make signoff`` rebuilt release 1.3 from ``150a621`` in its worktree, whose final DEF
  ``dfb2d4b45ec81fe98720f50a31f4cc9a873c6249ae3df06dab39980f81c1ca71`` and own 1.2 DEF
  ``7a2bdf54a58939fc32490a3614121bf0123b0a9c57aefc5b00ed9e2a5c742cc6`` were the released ones,
  built the 1.4 layout with the final DEF
  ``eff968f94957e864ebe0250f169400b9a620449e3caa76ea30e3168fc9dbdfb0``, the same bytes as the
  working build of ``impl14_a``, and gave ``SIGNOFF PASS sgu: 30 passed``. Every project check
  passed: cell audit, SLVT share, utilization, floorplan on the placed and routed layout, spares
  with the slave and crossing count, cell cost, drop, view check at SS and FF (func) and SS
  (shift), scan shift through 17 chains, four-state reset, the synthesis check for reads past an
  end, ``equiv-1.3``, the 67 range proofs, ``port-diff`` (LEF and routed pin order the same as
  1.3's), the clock report, and every check on its bad input (32 minutes).
- ``signoff run signoff/sgu.toml --release`` gave ``SIGNOFF PASS sgu: 30 passed`` (19 minutes), with
  nothing in ``signoff/pending`` or ``tb/pending``.

Before the run, ``make release-1.2-def`` on a clean clone of ``db87fed`` rebuilt 1.2 from
``37442c0`` and found its final DEF to be the released one, and ``.ci/run`` passed on the same
clone with an empty ``HOME`` in 6 minutes (run ``citest14``).

After the release, ``.ci/run`` passed again on a clean clone of ``906a1a9`` with an empty ``HOME``
(run ``citest14b``, 7 minutes).

Release 1.5
-----------

Release 1.5 is commit ``1e4f841``: the 1.4 product unchanged and the six-bank derivative. In a
fresh clone with an empty build folder at ``THREADS=8`` (run ``release_1_5``, started
2026-12-21 16:34 UTC):

- ``make signoff`` (49 minutes) ran ``signoff-sgu`` and then ``signoff-f6p6``.
- ``signoff-sgu`` rebuilt the product's layout, whose final DEF
  ``eff968f94957e864ebe0250f169400b9a620449e3caa76ea30e3168fc9dbdfb0`` is release 1.4's
  (``make check-release-1.4-def``). It rebuilt release 1.3 from ``150a621`` in its worktree,
  whose final DEF ``dfb2d4b4...`` and own 1.2 DEF ``7a2bdf54...`` were the released ones, and
  gave ``SIGNOFF PASS sgu: 30 passed``. Every project check passed: configuration, cell audit,
  SLVT share, utilization, floorplan on the placed and routed layout, spares, cell cost, drop,
  view check, scan shift, four-state reset, reads past an end, ``equiv-1.3``, the 67 range
  proofs, ``port-diff`` (LEF and routed pin order the same as 1.3's), the clock report, and every
  check on its bad input.
- ``signoff-f6p6`` built the derivative's layout, whose final DEF
  ``188cda3ac2905383c3741c97f37af926099799c5ab230beb5c252cdd32bb53a1`` is the same bytes as the
  working build of ``impl15_b``, and gave ``SIGNOFF PASS sgu_f6p6: 29 passed``. Every project
  check passed on it: configuration, cell audit, SLVT share (2.89%), utilization (49.54%),
  floorplan, spares (17 complete groups near the slave and crossing), cell cost (3,261 hold
  buffers, 144 on scan hops), drop (1.680% VDD, 1.410% VSS), view check at SS and FF (func) and
  SS (shift), scan shift through 17 chains, four-state reset on the RTL and the netlist, reads
  past an end, the clock report, the SRAM hold trace and ``port-diff-f6p6`` (routed pin order the
  same as the product's).
- ``signoff run signoff/sgu.toml --release`` gave ``SIGNOFF PASS sgu: 30 passed`` (16 minutes),
  and ``signoff run signoff/sgu_f6p6.toml --release`` gave ``SIGNOFF PASS sgu_f6p6: 29 passed``
  (20 minutes), with nothing in ``signoff/pending`` or ``tb/pending``.

Before the run, ``make test`` passed on a clean clone of ``23ce5ee`` with an empty ``HOME`` at
``THREADS=4`` in 8 minutes (run ``citest15``). Releases 1.0 and 1.1 were not rebuilt for 1.5;
their make rules and commits are unchanged.

After the release, ``.ci/run`` passed on a clean clone of ``59b2a56`` with an empty ``HOME``
(run ``citest15b``, 7 minutes).

Release 2.0
-----------

Release 2.0 is commit ``bac4ec8``: the product's 1.0 GHz grade, signed off at 1.0 GHz and at
900 MHz on one layout, and the six-bank derivative laid out again from the same RTL. In a fresh
clone with an empty build folder at ``THREADS=12`` (run ``release_2_0``, started 2026-12-21 22:16
UTC), ``make signoff SIGNOFF_OPTIONS=--release`` ran ``signoff-sgu`` and then ``signoff-f6p6``,
so each configuration's sign-off inside it was the ``--release`` run (80 minutes, ending 23:37 UTC):

- ``signoff-sgu`` rebuilt the product's layout, whose final DEF
  ``000472283d0e24b2cda85dcd0b9dca3399f5ff94ddfac13a0a3cb2c176d7363b`` is the same bytes as the working build's (``impl20_d``). It rebuilt release 1.4
  from ``f9f614d`` in its worktree, whose final DEF ``eff968f9...`` is the released one, and gave
  ``SIGNOFF PASS sgu_1ghz: 30 passed`` and ``SIGNOFF PASS sgu: 30 passed``. Every project check passed: configuration at both grades, drop at
  1.0 GHz (within 1.9%) and at 900 MHz (within 1.8%), cell audit, SLVT share (1.62%), utilization
  (49.29%), floorplan on the placed and routed layout, spares, cell cost (1,790 hold buffers, 72 on
  scan hops), view check, scan shift through 17 chains, four-state reset on the RTL and the
  netlist, reads past an end, ``equiv-1.3``, ``equiv-arith``, the 67 range proofs, ``port-diff``
  (LEF outside the supply pins and routed pin order the same as 1.4's), the clock report, and every
  check on its bad input.
- ``signoff-f6p6`` built the derivative's layout, whose final DEF ``e1c930da8b275b2b3968d9b3a105396554b096593ee1a9f49eaf4de4d91a0332`` is the same bytes as
  the working build's (``impl20_f6d``), and gave ``SIGNOFF PASS sgu_f6p6: 29 passed``. Every project check passed on it: configuration, cell audit, SLVT share
  (1.26%), utilization (49.29%), floorplan, spares, cell cost (1,329 hold buffers, 61 on scan
  hops), drop, view check, scan shift, four-state reset, reads past an end, the clock report, the
  SRAM hold trace and ``port-diff-f6p6`` (routed pin order the same as the product's).
- ``make release-1.5-def`` in the same clone rebuilt release 1.5's derivative from ``1e4f841`` in
  its worktree; its final DEF is ``188cda3a...``, the released one (3.5 minutes at
  ``THREADS=3``).

Before the run, ``.ci/run`` passed on a clean clone of ``914b7b6`` with an empty ``HOME`` in
10 minutes (run ``citest20``). Releases 1.0 to 1.3 were not rebuilt for 2.0; their make rules and
commits are unchanged.

Nothing stood in ``signoff/pending`` or ``tb/pending``. ``--release`` ran inside ``make signoff``
rather than as three more runs after it, since each whole sign-off takes 17 to 20 minutes; each
run's record check found its figures within 2% of those recorded from the working build, whose
final DEFs are the same bytes.

After the release, ``.ci/run`` passed on a clean clone of ``a66e799`` with an empty ``HOME``
(run ``citest20b``, 11 minutes).

Release 2.1
-----------

Release 2.1 is commit ``dcb547a``: the 2.0 product with each SRAM macro clocked only when it reads
or writes, signed off at 1.0 GHz and at 900 MHz on one layout, and the six-bank derivative laid out
again from the same RTL. In a fresh clone with an empty build folder at ``THREADS=12`` (run
``release_2_1``, started 2026-12-22 03:41 UTC), ``make signoff SIGNOFF_OPTIONS=--release`` ran
``signoff-sgu`` and then ``signoff-f6p6``, so each configuration's sign-off inside it was the
``--release`` run (79 minutes):

- ``signoff-sgu`` rebuilt the product's layout, whose final DEF
  ``38061d0154d1302e31e7b57102a5df428d7f0207f8da330da6dc81277ec67a09`` is the same bytes as the
  working build's (``impl21_c``). It rebuilt release 2.0 from ``bac4ec8`` in its worktree, whose
  final DEF ``000472283d0e24b2...`` is the released one, and gave ``SIGNOFF PASS sgu_1ghz: 29
  passed`` and ``SIGNOFF PASS sgu: 29 passed``. The lock check has nothing to compare in a clone
  outside the project's own folder and reads not applicable there; ``signoff lock`` passed in the
  working checkout (run ``lock21``). Every project check passed: configuration at both grades,
  drop at 1.0 GHz (within 1.9%) and at 900 MHz (within 1.8%), cell audit, SLVT share (1.75%),
  utilization (49.23%), floorplan on the placed and routed layout, spares, cell cost (1,558 hold
  buffers, 60 on scan hops), view check, scan shift through 17 chains, four-state reset on the RTL
  and the netlist with every SRAM gate, reads past an end, ``equiv-1.3``, ``equiv-arith``,
  ``equiv-sram-wrappers``, ``check-rtl-2.0``, the 67 range proofs, ``port-diff`` (LEF, supply pins
  included, and routed pin order the same as 2.0's), the clock report, the SRAM clocks, the hold
  comparison, the idle power (48.616 mW against the goal of 49.5 mW), and every check on its bad
  input.
- ``signoff-f6p6`` built the derivative's layout, whose final DEF
  ``6e74fd3fe93a9b3e6b2ec5f3a7d368759f6f847c6df121d7a67d4a5e860d31fa`` is the same bytes as the
  working build's (``impl21_f6_c``), and gave ``SIGNOFF PASS sgu_f6p6: 28 passed``. Every project check passed on it:
  configuration, cell audit, SLVT share (1.11%), utilization (49.41%), floorplan, spares, cell
  cost (2,318 hold buffers, 41 on scan hops), drop, view check, scan shift, four-state reset with
  every SRAM gate, reads past an end, the clock report, the SRAM hold trace and
  ``port-diff-f6p6`` (routed pin order the same as the product's).
- ``make releases`` in the same clone (``THREADS=3``, 16 minutes, beside the sign-off) rebuilt
  releases 1.0, 1.1, 1.2, 1.3 (with its own 1.2), 1.4 and 1.5 in their worktrees, and each final
  DEF was the released one; 2.0's had been rebuilt by ``signoff-sgu``.

Nothing stood in ``signoff/pending`` or ``tb/pending``. Each run's record check found its figures
within 2% of those recorded from the working build. ``.ci/run`` passed on a clean clone of
``dcb547a`` with an empty ``HOME`` in 13 minutes, held to four cores beside the release run (run
``citest21``).

Release 2.2
-----------

Release 2.2 is commit ``558a0d7``: the 2.1 layouts of both dies with the bus reset clearing ENABLE
in the core, as a metal-only ECO on their spare cells, and the release code 0x04. In a fresh clone
with an empty build folder at ``THREADS=12`` (run ``release_2_2``, started 2026-12-22 15:11 UTC),
``make signoff SIGNOFF_OPTIONS=--release`` ran ``signoff-sgu`` and then ``signoff-f6p6``, so each
configuration's sign-off inside it was the ``--release`` run (137 minutes, ending 17:28 UTC):

- ``signoff-sgu`` rebuilt the product's 2.1 layout with its views, and the start check found its
  final DEF ``38061d0154d1302e31e7b57102a5df428d7f0207f8da330da6dc81277ec67a09``, the released 2.1
  bytes, before any ECO stage ran. The ECO stages bound the same 18 spares and routed 44 nets on
  M2 to M4 (434.57 um of wire); the ECO's final DEF is
  ``7e9ff23663083a64629a941fbf8bf75811747482e021c034f8475b0ab773a631``. Sign-off gave ``SIGNOFF
  PASS sgu_1ghz_eco: 30 passed`` and ``SIGNOFF PASS sgu_eco: 30 passed``, each with its record
  check against the figures recorded from the working build (runs ``record22_sgu_1ghz`` and
  ``record22_sgu``): setup at SS +47.2 ps at 1.0 GHz and +158.2 ps at 900 MHz, hold +3.4 ps,
  power 90.215 and 81.49 mW (estimates), the same figures as the working build's. Every project
  check passed: configuration at both grades, drop at each grade, cell audit, SLVT share (1.75%),
  utilization (49.23%), cell cost (1,558 hold buffers, 60 on scan hops), view check, scan shift
  through 17 chains, the four-state reset on the ECO netlist with the three spare flops known
  (8,688 samples), spares (1,096 left), ``eco-port-diff`` (LEF and routed pin order the same as
  2.1's), the mask comparison (M1, V1, M2, V2, M3, V3 and M4 differ; M5 to M9 and V4 to V9 are
  2.1's), the idle power in four cases (48.620 mW after a fill at 1.0 GHz, goal 49.5 mW), every
  patched bench run at 1.0 GHz and 900 MHz, and every check on its bad input.
- ``signoff-f6p6`` did the same for the derivative: its 2.1 final DEF
  ``6e74fd3fe93a9b3e6b2ec5f3a7d368759f6f847c6df121d7a67d4a5e860d31fa`` is the released 2.1 bytes,
  the ECO's final DEF is ``402fa886ca489f6cdba145bdda9427d2b41bb986cb0cfbba4b74656f379fa61b``, and
  sign-off gave ``SIGNOFF PASS sgu_f6p6_eco: 30 passed`` (setup +77.0 ps, hold +3.5 ps, power
  91.296 mW, estimate), with every project check passing on it, 1,231 spares left and the same
  seven masks changed.
- ``make releases`` in the same clone rebuilt releases 1.0, 1.1, 1.2, 1.3 (with its own 1.2), 1.4,
  1.5 and 2.0 in their worktrees beside the derivative's sign-off (``THREADS=3``, 29 minutes,
  started as those seven targets by name, then ``make releases`` after the sign-off found them
  built and held 2.1's two DEFs to the released bytes again in 4 s). Every final DEF was the
  released one: ``4d35ef83...`` (1.0), ``81e4b4be...`` (1.1), ``7a2bdf54...`` (1.2),
  ``dfb2d4b4...`` (1.3), ``eff968f9...`` (1.4), ``188cda3a...`` (1.5), ``00047228...`` (2.0).

Nothing stood in ``signoff/pending`` or ``tb/pending``. The lock check has nothing to compare in
a clone outside the project's own folder and reads not applicable there. The ECO DEFs of the
working build were not kept on this machine, so they were compared with the release run's by
their sign-off figures only, not byte for byte. ``.ci/run`` passed on a clean clone of
``558a0d7`` with an empty ``HOME`` in 38 minutes, held to four cores beside the release run (run
``citest22``). The CI run on the commit before it, ``fcb1e2b``, stopped at the south pin check,
which could not parse the ``hresetn`` row that the 2.2 specification had wrapped over two lines;
``558a0d7`` puts that row on one line and changes nothing else. The commits after ``558a0d7``
change only documents and run records; ``.ci/run`` passed again on a clean clone of ``bea72b7``,
the commit that records the release, in 27 minutes (run ``citest22b``).
