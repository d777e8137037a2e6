15 Release run from a clean clone
=================================

``make signoff`` ran on a fresh clone of commit 39b3c30 with an empty build
folder and an empty ``HOME``. It took synthesis to GDS, wrote the hand-off
views, ran the whole sign-off configuration and then the own checks, in
39.5 minutes of wall time at eight threads.

The layout is the same as run 12's, so the figures of run 14 stand for this
commit. Synthesis, the routed DEF, the final netlist and the SPEF came out
byte for byte equal to those of build ``p7``. The GDS differed only in the
date fields of its library and structure headers, which KLayout filled with
the time of writing. Every other record of the two files hashes the same.
The GDS merge now writes no timestamps (commit 7236d8b), and two merges of
``p7`` gave the same bytes.

::

    SIGNOFF OPEN tree_verifier (not signed off): 28 passed; open: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults
    fail bench_walk_interval_cycles: 34.56 (at most 26) [open: ...]
    PASS  ir           2 of 2 items passed, 1045 s
    CHECK slvt_share PASS 15.02% 25.0% (12886 SLVT of 85817 cells, ...)
    CHECK clock_skew PASS 63.6ps 80.0ps (16619 register pins ..., macro offset 35.9 ps ...)
    CHECK utilization PASS 53.00% 53.0%+-1.0 (core 246.67 x 189.54 um, ...)
    CHECK bench_figures PASS hit=4,walk=34.56 hit<=5,walk<=34.67 (3 engines, ...)
    CHECK scan_shift PASS 0 0 (16 chains, longest 1108 flops, 1024 bits compared)
    CHECK four_state PASS 0 0 (354 samples of six control outputs, ...)

============================== ================= =================
Figure                         run 14 (p7d)      run 15 (clean)
============================== ================= =================
Setup, func, SS                +34.6 ps          +34.6 ps
Hold, worst over modes, FF     +7.8 ps           +7.8 ps
Power, power virus             86.7 mW           86.7 mW
IR drop VDD / VSS              1.28% / 1.18%     1.28% / 1.18%
Mutants, all / control         27 of 30, 19/20   27 of 30, 19/20
Coverage, lines / branches     98.5% / 98.4%     98.5% / 98.4%
Placed cells                   85,817            85,817
============================== ================= =================

The sign-off run passes 28 checks here against 27 in run 14. The extra one
is ``record``, which compares this run's figures with ``runs/signoff.csv``
and found all 20 in agreement. In run 14 it did not apply, because that run
wrote the file with ``--record``. The goal on the walk interval stays open as
before (``signoff/pending``).
