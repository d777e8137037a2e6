Releases
========

1.2 and 2.3
-----------

Releases 1.1 and 2.1 with three repairs of the RTL, made by patches on
copies of their sources (``repair/``) and laid out afresh by the flow of
each line: STATUS.idle counts the fetches of draining slots, leaves out
lookups that answer DISABLED, and a write that the AHB slave answers with
ERROR across a core reset is dropped in the bridge instead of performed
(design review F1 to F3). The IR runs of every release now take one 50 um
bump array that VDD and VSS share (F4). Run 30
(``runs/30_repairs_1_2_2_3.rst``) gives the cases, which fail on 1.0, 1.1,
2.0 and 2.1 and pass on 1.2 and 2.3, the layouts, the drops of every
released layout on the new array, and the whole sign-off runs of ``make
signoff``, which now covers 1.0, 1.2, 2.0 and 2.3::

    SIGNOFF PASS tree_verifier: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_repair1: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_v2: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_repair2: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Then ``signoff run --release`` passed on both new levels, on a clone of
commit f0921c6 that reads the same build folder, with ``release`` true,
nothing left out or open and the record check within its bounds::

    SIGNOFF PASS tree_verifier_repair1: 29 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tree_verifier_repair2: 29 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults

(1.2 in about 48 min, 2.3 in about 28 min). No release run from a fresh clone was made.

Releases 1.2 and 2.3 are commit f0921c6.

Still listed: a core reset below the minimum of 16 cycles and shorter than
the derived bound (9 cycles at a fabric period of 2.5 ns, 14 at 4.8 ns) can
still leave an ERROR-answered write performed; the gaps of the new
cases named in run 30; and the items of 2.2 and earlier.

2.2
---

Release 2.1's layout, and the layouts of 1.0, 1.1 and 2.0, signed off again
on the reopened testbench (``runs/28_power_virus_and_mutants.rst``). The
power virus holds the engines at 98.53% of their peak on 1.0 and 1.1 and
98.48% on 2.0 and 2.1 (before: 97.1% and 86.7%), and the bench catches every
survivor of the sign-off draws but two of the 1.x draw, and ECO 1's
surviving hand-made mutant. Run 29 (``runs/29_release_2_2.rst``) is the
release run from a fresh clone of commit 551faf3 with an empty build folder
and ``HOME``. Its ``make signoff``, with ``--record``, passed all four
levels, every own check and every hand-off set, and rebuilt the four GDS with
their release SHA-256::

    SIGNOFF PASS tree_verifier: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_eco1: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_v2: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_eco2: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record
    GDS SHA-256: 1.0 9191b664...a87a6d, 1.1 82f64552...9b9db9,
      2.0 bf27bdf2...29d7fc, 2.1 30c42d98...6fbb72c

After the recorded figures were committed, the clone was brought forward to
commit f7609b3 (records, documents and the hand-off script only), each
hand-off set was written again with the power report (18, 18, 19 and 21
items), and ``signoff run signoff/tree_verifier_eco2.toml --release`` passed
(1,309 s, release true, nothing left out)::

    SIGNOFF PASS tree_verifier_eco2: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

Release 2.2 is commit f7609b3. What changes for the SoC top is in
``doc/integration.rst`` (Release 2.2): only the sign-off workload and its
figures. Still listed: the two survivors of the 1.x draw (slot 103's
tag-valid bit and walk 23's log bit), the weaknesses of the new bench cases
named in run 28, the date and run-time lines that keep the SPEF and the
mask-layer list from repeating byte for byte (run 29), and the items of 2.1
and earlier.

2.1
---

Release 2.0 with ECO 2, the overrun bit of the error log (ERROR_INFO[30]),
made in metal only on 2.0's routed database with ten of its spare cells
(groups 13 and 19). Run 26 (``runs/26_eco2_overrun.rst``) is its whole
sign-off run with ``--record``::

    SIGNOFF PASS tree_verifier_eco2: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record
    frozen: cells added, removed, resized, moved 0, 0, 0, 0; nets rerouted 24;
      ports, pins, pin order, outline, base layers, clock tree and layers
      M6 to M9, V5 to V9 unchanged
    figures: setup_slack_ns=0.038517 hold_slack_ns=0.005269 power_mw=78.43
      die_area_um2=40696.86 ir_drop_pct=1.22 bench_walk_interval_cycles=34.65
      bench_hit_latency_cycles=4 placed_cells=54293
    mask layers against 2.0: M2, M3, M4, M5, V1, V2, V3, V4
    own checks: slvt_share 9.83%, clock_skew 45.7 ps (macro offset 39.8 ps),
      utilization 53.06% at 1.301 (2.0's floorplan), bench_figures hit=4
      walk=34.65, scan_shift (16 chains, longest 741) and four_state pass
    HANDOFF PASS 19 items (2.0's set, the scan chain list, the mask layers
      and the spare cells left)

Run 27 (``runs/27_release_2_1.rst``) is the release run from a fresh clone
of commit ce5ed9a with an empty build folder and ``HOME``. Its ``make
signoff`` passed all four levels (1.0: 29 passed, 1.1: 30, 2.0: 29, 2.1:
30), every own check and every hand-off set, rebuilt the 1.0, 1.1 and 2.0
GDS with their release SHA-256 and the 2.1 GDS byte for byte as run 26's
(30c42d98...6fbb72c). Its ``signoff run
signoff/tree_verifier_eco2.toml --release`` then passed (1,675 s, release
true, nothing left out)::

    SIGNOFF PASS tree_verifier_eco2: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

Release 2.1 is commit ce5ed9a.

What changes for the SoC top is in ``doc/integration.rst`` (Release 2.1).
Still listed: 2.0's items, the hand-made mutant that gives the overrun's
clear priority over its set (it cannot be seen at the ports, review W3),
and the spare reach around groups 13 and 19, which lost cells.

2.0
---

The area-recovered derivative ``tree_verifier_v2``: 1.1's function on a
die of 40,696.9 um2 (1.1: 47,701.1) with 54,293 placed instances (1.1:
79,008) and 45 groups of spare cells. Run 24 is its whole sign-off run with
``--record`` on the layout built from commit 1647eae's RTL::

    SIGNOFF PASS tree_verifier_v2: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    figures: setup_slack_ns=0.038517 hold_slack_ns=0.00425 power_mw=78.43
      die_area_um2=40696.86 ir_drop_pct=1.22 bench_walk_interval_cycles=34.65
      bench_hit_latency_cycles=4 placed_cells=54293
    own checks: slvt_share 9.83%, clock_skew 45.7 ps (macro offset 39.8 ps),
      utilization 53.06% at 1.301, bench_figures hit=4 walk=34.65,
      scan_shift (16 chains, longest 740) and four_state pass
    HANDOFF PASS 17 items

Run 25 (``runs/25_release_2_0.rst``) is the release run from a fresh clone
of commit 150f7b1 with an empty build folder and ``HOME``. Its ``make
signoff`` passed all three levels (1.0: 29 passed, 1.1: 30, 2.0: 29), every
own check and every hand-off set, rebuilt the 1.0 and 1.1 GDS with their
release SHA-256 and the 2.0 GDS byte for byte as run 24's (bf27bdf2...7fc).
Its ``signoff run signoff/tree_verifier_v2.toml --release`` then passed
(1,720 s, release true, nothing left out)::

    SIGNOFF PASS tree_verifier_v2: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Release 2.0 is commit 150f7b1. What changes for the SoC top is in
``doc/integration.rst`` (Release 2.0).

1.1
---

Commit 7159867: release 1.0 with ECO 1, the configuration lock
(CONTROL[2]), made on 1.0's routed database (``runs/19_eco1_configuration_lock.rst``).
Run 20 (``runs/20_release_1_1.rst``) is the release run: ``make signoff`` on
a fresh clone of that commit with an empty build folder and an empty
``HOME``, which built and signed off 1.0 and then 1.1, then ``signoff run
--release`` on each level. The 1.0 GDS that it rebuilt has the SHA-256 of
release 1.0 (9191b664...a6d), and the 1.1 netlist, DEF, SPEF and GDS equal
those of run 19 byte for byte.

Sign-off summary lines of the release run::

    make signoff, release 1.0:
    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    make signoff, release 1.1:
    SIGNOFF PASS tree_verifier_eco1: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    signoff run signoff/tree_verifier.toml --release (3,619 s):
    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tree_verifier_eco1.toml --release (3,365 s):
    SIGNOFF PASS tree_verifier_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    frozen figures of 1.1: cells_added=7 cells_removed=0 cells_resized=0
      cells_moved=0 nets_rerouted=25
    own checks of 1.1: slvt_share 12.36%, clock_skew 63.4 ps,
      utilization 53.00% (1.0's floorplan), bench_figures hit=4 walk=34.56,
      scan_shift and four_state pass
    HANDOFF PASS 16 items for each level

What changed for the SoC top is in ``doc/integration.rst`` (Release 1.1).

1.0
---

Commit 0548daa, the layout of run 17. Run 18 (``runs/18_release_1_0.rst``)
is the release run: ``make signoff`` on a fresh clone of that commit with an
empty build folder and an empty ``HOME``, then ``signoff run --release``.
The routed DEF, netlist, SPEF and GDS that it built equal those of run 17
byte for byte.

Sign-off summary lines of the release run::

    make signoff:
    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    signoff run signoff/tree_verifier.toml --release:
    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: setup_slack_ns=0.030982 hold_slack_ns=0.008721 power_mw=86.497
      die_area_um2=47701 bench_walk_interval_cycles=34.56
      bench_hit_latency_cycles=4
    own checks: slvt_share 12.36%, clock_skew 63.4 ps, utilization 53.00%,
      bench_figures hit=4 walk=34.56, scan_shift and four_state pass
    HANDOFF PASS 16 items

The hand-off set that ``make signoff`` wrote is listed with its sizes in
``doc/integration.rst`` (Hand-off set) and in the run record.
