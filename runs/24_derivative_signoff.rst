24 Derivative: sign-off run of the corrected netlist
====================================================

The unit testbench of ``tests/v2`` found that an owner read could let L2
OR an unread way's counter into a hit (review row T1). Commit 1647eae shows
the way taken by an owner read with a tag that no leaf has. The twelve bench
runs and all nine unit cases then pass, and the walk interval of seed 1 stays
34.65. The layout was built again from the frozen outline with the same
settings as run 23 (4 minutes 40 s from synthesis to views), and the whole
sign-off run followed with ``--record`` (28 minutes 36 s), at commit a19f8f0:

::

    SIGNOFF PASS tree_verifier_v2: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

``make own-checks LEVEL=v2`` and ``make handoff LEVEL=v2`` on that run:

::

    CHECK slvt_share PASS 9.83% 25.0% (5337 SLVT of 54293 cells, 48956 LVT, 0 RVT)
    CHECK clock_skew PASS 45.7ps 80.0ps (11142 register pins from 287.8 to 333.4 ps,
      macro offset 39.8 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.06% 53.0%+-1.0 (core 227.61 x 174.96 um, ..., aspect 1.301)
    CHECK bench_figures PASS hit=4,walk=34.65 hit<=5,walk<=34.67
    CHECK scan_shift PASS 0 0 (16 chains, longest 740 flops, 1024 bits compared)
    CHECK four_state PASS 0 0
    HANDOFF PASS 17 items in build/tree_verifier_v2/handoff

=============================== ============ ============ ============
Figure                          1.1 (run 19) 2.0 (run 23) 2.0 (run 24)
=============================== ============ ============ ============
placed instances                79,008       54,718       54,293
synthesized cells               69,982       48,006       47,841
setup at SS (ps)                +31.0        +55.5        +38.5
hold at FF (ps)                 +9.0         +8.6         +4.3
power, power-virus window (mW)  86.5         78.8         78.4
IR drop, VDD / VSS              1.29 / 1.18% 1.25% VDD    1.22 / 1.14%
clock skew (ps, own check)      63.4         --           45.7
=============================== ============ ============ ============

The setup slack moved by 17 ps between two layouts of almost the same
netlist. Its worst path in the sign-off timing report at SS is an engine
stage (``g_engine[2]``, ``round_state[32]`` to ``half_state[187]``), whose
margin moves by tens of picoseconds between placements, as in 1.x (run 02).

Not checked
-----------

This run is on the working tree's build, not on a fresh clone. The release
run, ``make signoff`` of all three levels and ``--release`` on 2.0 from a
fresh clone, is a run of its own.
