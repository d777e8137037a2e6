18 Release 1.0
==============

The release run of commit 0548daa. A fresh clone of that commit, with an
empty build folder and an empty ``HOME``, ran ``make signoff``: synthesis to
GDS, the hand-off views, the whole sign-off run, the own checks and the
hand-off set, in 3,043 s of wall time at eight threads. Then
``signoff run signoff/tree_verifier.toml --release --out
build/signoff/release`` ran on the same build, in 3,137 s. Its report records ``release: true`` and no check left out.

The synthesized netlist, the routed DEF, the final netlist, the SPEF and the
GDS equal those of run 17 (build ``p8``) byte for byte, so this is run 17's
layout, and the ``record`` check found all 20 recorded figures of
``runs/signoff.csv`` (run 17's) again.

``make signoff``::

    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: bench_walk_interval_cycles=34.56 ... die_area_um2=47701 ...
      power_mw=86.497 period_ns=0.909 setup_slack_ns=0.030982
      hold_slack_ns=0.008721 timed_endpoints=92464 exceptions=13
      excepted_endpoints=36368 max_delays_ns=13.409
    CHECK slvt_share PASS 12.36% 25.0% (9764 SLVT of 79001 cells, 69237 LVT, 0 RVT)
    CHECK clock_skew PASS 63.4ps 80.0ps (16619 register pins from 300.7 to 364.2 ps,
      macro offset 36.0 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.00% 53.0%+-1.0 (core 246.67 x 189.54 um, ...)
    CHECK bench_figures PASS hit=4,walk=34.56 hit<=5,walk<=34.67 (3 engines, ...)
    CHECK scan_shift PASS 0 0 (16 chains, longest 1108 flops, 1024 bits compared)
    CHECK four_state PASS 0 0 (354 samples of six control outputs, ...)
    HANDOFF PASS 16 items in build/tree_verifier/handoff

``signoff run --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_walk_interval_cycles=34.56 ... die_area_um2=47701 ...
      power_mw=86.497 period_ns=0.909 setup_slack_ns=0.030982
      hold_slack_ns=0.008721 timed_endpoints=92464 exceptions=13
      excepted_endpoints=36368 max_delays_ns=13.409
    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults

Against the previous pass
-------------------------

============================== ================= ================= =================
Figure                         run 16 (p7f)      run 17 (p8)       run 18 (release)
============================== ================= ================= =================
Setup, func, SS                +34.6 ps          +31.0 ps          +31.0 ps
Hold, both modes, FF           +7.8 ps           +8.7 ps           +8.7 ps
Setup, shift, SS (scan_en)     +5.605 ns         +5.602 ns         +5.602 ns
Power, power virus             86.7 mW           86.5 mW           86.5 mW
IR drop VDD / VSS              1.28% / 1.18%     1.29% / 1.18%     1.29% / 1.18%
Placed instances               85,817            79,001            79,001
Hold buffers                   7,785             1,248             1,248
SLVT share                     15.0%             12.4%             12.4%
Mutants, all / control         27/30, 19/20      27/30, 19/20      27/30, 19/20
Coverage, lines / branches     98.5% / 98.4%     98.5% / 98.4%     98.5% / 98.4%
============================== ================= ================= =================

The five worst setup paths at SS and hold paths at FF are run 17's, with the
same slacks to the femtosecond; their limits and next steps are in
``runs/17_scan_order_and_hold_buffers.rst``.

Hand-off set
------------

``make signoff`` ended with ``make handoff``, which wrote these into
``build/tree_verifier/handoff/`` with their SHA-256 in ``MANIFEST``. On the
same build, ``make handoff-selftest`` failed the target on a copy of the
build folder without the GDS, as it must.

====================================== =============
Item                                   Bytes
====================================== =============
``tree_verifier.gds``                  179,813,126
``tree_verifier.lef``                  131,463
``tree_verifier_slow.lib``             2,220,547
``tree_verifier_fast.lib``             2,182,527
``tree_verifier.v``                    14,290,519
``tree_verifier_SS.spef``              191,593,183
``tree_verifier_TT.spef``              191,593,183
``tree_verifier_FF.spef``              191,593,183
``tree_verifier_func.sdc``             306,033
``tree_verifier_shift.sdc``            307,046
``tree_verifier.odb``                  328,445,433
``tree_verifier.def``                  165,584,344
``tree_verifier_ir_map.png``           27,182
``tree_verifier_ir_VDD.csv``           33,999,749
``tree_verifier_ir_VSS.csv``           33,999,275
``tree_verifier_virus_activity.tcl``   22,115,798
====================================== =============

The slow model gives 251 to 628 ps from a clock pin to an output, the fast
model 149 to 347 ps, with the clock tree's insertion delay inside.
