25 Release 2.0: make signoff from a fresh clone
================================================

The release run of 2.0 starts from a fresh clone of commit 150f7b1 with an
empty build folder and an empty ``HOME``: ``make signoff``, which builds and
signs off release 1.0, then 1.1, then 2.0, each with its own checks and
hand-off set, and then ``signoff run signoff/tree_verifier_v2.toml
--release``. CI passed on clean clones of 150f7b1 (1,156 s) and of 633023b
(1,148 s), whose later commits change only documents and a make target that
builds nothing.

``make signoff`` ended with exit 0 after 9,661 s:

::

    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    HANDOFF PASS 16 items in build/tree_verifier/handoff
    SIGNOFF PASS tree_verifier_eco1: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    HANDOFF PASS 16 items in build/tree_verifier_eco1/handoff
    SIGNOFF PASS tree_verifier_v2: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    CHECK slvt_share PASS 9.83% 25.0% (5337 SLVT of 54293 cells, ...)
    CHECK clock_skew PASS 45.7ps 80.0ps (11142 register pins from 287.8 to
      333.4 ps, macro offset 39.8 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.06% 53.0%+-1.0 (core 227.61 x 174.96 um, ...)
    CHECK bench_figures PASS hit=4,walk=34.65 hit<=5,walk<=34.67
    CHECK scan_shift PASS 0 0 (16 chains, longest 740 flops, 1024 bits compared)
    CHECK four_state PASS 0 0
    HANDOFF PASS 17 items in build/tree_verifier_v2/handoff

Every own check of 1.0 and 1.1 passed with the figures of runs 18 and 20.
The rebuilt GDS files:

=========== ==================================================================
Level       SHA-256 of ``final.gds``
=========== ==================================================================
1.0         9191b66413b96d9e601dfba14408551895f887ea1f2d952e489eadd049a87a6d
1.1         82f645526dae721cd0cefd830b21714613a77e09f230d2349ebbb63d389b9db9
2.0         bf27bdf2f104bb64967712ae4e58dbd58073a147b28c333fb1dcfea03629d7fc
=========== ==================================================================

The 1.0 and 1.1 GDS keep the SHA-256 of their releases, and the 2.0 GDS
equals run 24's byte for byte.

``signoff run signoff/tree_verifier_v2.toml --release`` then ran on the same
build in 1,720 s (report ``release: true``, nothing left out or open):

::

    SIGNOFF PASS tree_verifier_v2: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Not checked
-----------

The ``--release`` runs of 1.0 and 1.1 were not repeated; their levels
passed ``make signoff`` and rebuilt their released GDS.
