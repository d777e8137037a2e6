27 Release 2.1: make signoff of four levels from a fresh clone
==============================================================

The release run of 2.1 starts from a fresh clone of commit ce5ed9a with an
empty build folder and an empty ``HOME``: ``make signoff``, which builds and
signs off release 1.0, then 1.1, then 2.0, then 2.1, each with its own checks
and hand-off set, and then ``signoff run signoff/tree_verifier_eco2.toml
--release``. CI passed on clean clones of 6ee27f4 (1,281 s) and b947a9d
(1,349 s), both while this run was using the machine; the commits after
ce5ed9a change only documents, run records and a script's header.

``make signoff`` ended with exit 0 after 10,341 s:

::

    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    HANDOFF PASS 16 items in build/tree_verifier/handoff
    SIGNOFF PASS tree_verifier_eco1: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    HANDOFF PASS 16 items in build/tree_verifier_eco1/handoff
    SIGNOFF PASS tree_verifier_v2: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    HANDOFF PASS 17 items in build/tree_verifier_v2/handoff
    SIGNOFF PASS tree_verifier_eco2: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    CHECK slvt_share PASS 9.83% 25.0% (5337 SLVT of 54293 cells, 48956 LVT, 0 RVT)
    CHECK clock_skew PASS 45.7ps 80.0ps (11142 register pins from 287.8 to
      333.4 ps, macro offset 39.8 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.06% 53.0%+-1.0 (core 227.61 x 174.96 um, ...)
    CHECK bench_figures PASS hit=4,walk=34.65 hit<=5,walk<=34.67
    CHECK scan_shift PASS 0 0 (16 chains, longest 741 flops, 1024 bits compared)
    CHECK four_state PASS 0 0
    HANDOFF PASS 19 items in build/tree_verifier_eco2/handoff

Every own check of 1.0, 1.1 and 2.0 passed with the figures of runs 18, 20
and 25. In the 2.1 level the ECO stage again found every shape above M5 as
in 2.0 (128,704 net shapes) and rerouted the 24 nets of its list and no
neighbour. The frozen check gave 0 cells added, removed, resized and moved,
24 nets rerouted, and 0 changes to ports, pins, pin order, outline, base
layers, clock tree and layers M6 to M9 and V5 to V9. The rebuilt GDS files:

=========== ==================================================================
Level       SHA-256 of ``final.gds``
=========== ==================================================================
1.0         9191b66413b96d9e601dfba14408551895f887ea1f2d952e489eadd049a87a6d
1.1         82f645526dae721cd0cefd830b21714613a77e09f230d2349ebbb63d389b9db9
2.0         bf27bdf2f104bb64967712ae4e58dbd58073a147b28c333fb1dcfea03629d7fc
2.1         30c42d98419dc5103e088ec53a0beda910724623c7021fcf0627f07db6fbb72c
=========== ==================================================================

The 1.0, 1.1 and 2.0 GDS keep the SHA-256 of their releases, and the 2.1 GDS
equals run 26's byte for byte.

``signoff run signoff/tree_verifier_eco2.toml --release`` then ran on the
same build in 1,675 s (report ``release: true``, nothing left out or open,
the record check 20 of 20 figures equal to ``runs/signoff.csv``):

::

    SIGNOFF PASS tree_verifier_eco2: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

Not checked
-----------

The ``--release`` runs of 1.0, 1.1 and 2.0 were not repeated; their levels
passed ``make signoff`` and rebuilt their released GDS.
