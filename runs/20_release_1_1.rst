20 Release 1.1
==============

The release run of commit 7159867. A fresh clone of that commit, with an
empty build folder and an empty ``HOME``, ran ``make signoff``, which built
release 1.0 from its RTL to GDS and signed it off, then built release 1.1
(the patched sources, their synthesis, the ECO's logic stage, its
equivalence proof, the layout stage, GDS and views) and signed it off,
each level with its own checks and hand-off set. That took 7,283 s of
wall time at eight threads. Then ``signoff run --release`` ran on each
level of the same build.

The 1.0 GDS that it rebuilt has the SHA-256 that release 1.0 has::

    9191b66413b96d9e601dfba14408551895f887ea1f2d952e489eadd049a87a6d  build/tree_verifier/final.gds

The 1.1 synthesized netlist, routed DEF, final netlist, SPEF and GDS equal
those of run 19 byte for byte, so the figures of run 19 are this run's.

``make signoff``, release 1.0::

    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: ... power_mw=86.497 setup_slack_ns=0.030982
      hold_slack_ns=0.008721 ...
    CHECK slvt_share PASS 12.36% 25.0% (9764 SLVT of 79001 cells, ...)
    CHECK clock_skew PASS 63.4ps 80.0ps (16619 register pins from 300.7 to
      364.2 ps, macro offset 36.0 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.00% 53.0%+-1.0 (core 246.67 x 189.54 um, ...)
    CHECK bench_figures PASS hit=4,walk=34.56 hit<=5,walk<=34.67
    CHECK scan_shift PASS 0 0 (16 chains, longest 1108 flops, 1024 bits compared)
    CHECK four_state PASS 0 0 (354 samples of six control outputs, ...)
    HANDOFF PASS 16 items in build/tree_verifier/handoff

``make signoff``, release 1.1::

    PASS  frozen       7 of 7 items passed
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=69982 ... power_mw=86.5
      setup_slack_ns=0.030982 hold_slack_ns=0.008991 ...
    SIGNOFF PASS tree_verifier_eco1: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    CHECK slvt_share PASS 12.36% 25.0% (9764 SLVT of 79008 cells, ...)
    CHECK clock_skew PASS 63.4ps 80.0ps (16620 register pins from 300.8 to
      364.2 ps, macro offset 36.0 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.00% 53.0%+-1.0 (core 246.67 x 189.54 um, ...)
    CHECK bench_figures PASS hit=4,walk=34.56 hit<=5,walk<=34.67
    CHECK scan_shift PASS 0 0 (16 chains, longest 1108 flops, 1024 bits compared)
    CHECK four_state PASS 0 0 (354 samples of six control outputs, ...)
    HANDOFF PASS 16 items in build/tree_verifier_eco1/handoff

The frozen check's figures were those of run 19: 7 cells added, 0
removed, resized or moved, 25 nets rerouted, and no change to ports, pins,
pin order, outline, placement or clock tree. The 1.1 GDS has the SHA-256
82f645526dae721cd0cefd830b21714613a77e09f230d2349ebbb63d389b9db9.

``signoff run --release``:

``signoff run signoff/tree_verifier.toml --release`` (3,619 s)::

    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tree_verifier_eco1.toml --release`` (3,365 s)::

    SIGNOFF PASS tree_verifier_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports record ``release: true`` with no check left out.

The first ``--release`` run of 1.0 was started beside the 1.1 level of
``make signoff``, and the two whole runs together ran out of memory: the
kernel killed the 1.0 run after 657 s. It was started again, on the same
build, in the last four minutes of the 1.1 ``--release`` run, with its OOM
score raised so that a shortage would take it and not the 1.1 run, and it
ran to the end. That second run is the one above. Two whole sign-off runs at
once need more than this machine's 47 GB.

Hand-off set of 1.1
-------------------

``make signoff`` wrote the 1.1 set into ``build/tree_verifier_eco1/handoff/``
with the same file names as 1.0's. The abstract LEF equals 1.0's byte for
byte.

====================================== ============= =============
Item                                   1.0 bytes     1.1 bytes
====================================== ============= =============
``tree_verifier.gds``                  179,813,126   179,834,076
``tree_verifier.lef``                  131,463       131,463
``tree_verifier_slow.lib``             2,220,547     2,220,150
``tree_verifier_fast.lib``             2,182,527     2,182,575
``tree_verifier.v``                    14,290,519    14,291,707
``tree_verifier_SS.spef`` (TT, FF)     191,593,183   191,634,444
``tree_verifier_func.sdc``             306,033       306,033
``tree_verifier_shift.sdc``            307,046       307,046
``tree_verifier.odb``                  328,445,433   328,469,005
``tree_verifier.def``                  165,584,344   165,598,665
``tree_verifier_ir_map.png``           27,182        27,172
``tree_verifier_ir_VDD.csv``           33,999,749    33,998,535
``tree_verifier_ir_VSS.csv``           33,999,275    33,998,061
``tree_verifier_virus_activity.tcl``   22,115,798    22,117,181
====================================== ============= =============
