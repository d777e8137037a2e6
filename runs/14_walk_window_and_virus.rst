14 Walk-interval window and the power virus's walks
===================================================

This run changes the workload run of the testbench only. The layout is
build ``p7`` again, which ``make gds`` leaves unchanged at this commit.

Walk-interval window
--------------------

Run 13 found the engines at their peak, 34.667 cycles per eight MACs, in
every window of 300 results, while the figure at the ports read 34.70 to
35.41 over seeds 1 to 8. The port figure is taken from the response times
of a window of walks, and the walks in flight at the window's two ends have
done different shares of their hashing. With up to 32 walks in flight that
share is worth some tens of cycles, about 2% of a window of 72 walks.

The steady phase now offers 384 walks instead of 128 and measures the 312
walks from the 33rd to the 344th answer. The window still closes while
lookups wait at the port, so the walk table stays full across it. The run
now takes 15,416 of its 20,000 cycles. ``make walk-rate`` at commit b5d4d22:

==== ============================ =========================== ==========
Seed Ports, window of 72 (run 13) Ports, window of 312        Engines
==== ============================ =========================== ==========
1    34.97                        34.56                       34.667
2    34.84                        34.62                       34.667
3    34.70                        34.60                       34.667
4    35.02                        34.66                       34.667
5    34.80                        34.58                       34.667
6    35.41                        34.69                       34.667
7    34.88                        34.64                       34.667
8    34.70                        34.47                       34.667
==== ============================ =========================== ==========

The port figure now scatters by about 0.6% around the engines' rate, and
seven of the eight seeds read at or under the target of 34.67. Seed 6 reads
34.69, so the figure of a single run still cannot tell the design's rate
from the target, which the engines meet exactly. The bench runs with seed
1. The power-virus change below leaves the steady phase as it was.

Power-virus walks
-----------------

``make virus-activity`` binds a probe into the workload run that counts,
over the virus phase, each macro's enables, the engines' results and the
conditions that hold ``lookup_ready`` low. With the virus as it was, ten
walks in flight, the engines retired 466 MACs in the 2,500 cycles, 80.8% of
their peak, so the virus did not keep every engine busy. We ran twelve to
twenty-four walks in scratch copies of the testbench (seed 1):

================ ============= =============== =================
Walks in flight  Engines       Data macros     ``lookup_ready``
                 (% of peak)   enabled (%)     low (cycles)
================ ============= =============== =================
10               80.8          37 to 59        1,861
12               88.1          35 to 57        1,911
14               95.2          31 to 56        1,956
16               97.1          28 to 52        2,015
20               97.2          29 to 48        2,000
24               97.2          24 to 43        2,093
================ ============= =============== =================

Sixteen is the smallest count at the plateau and is now the virus's.
Each extra walk takes a walk-table entry from the hot lookups, so their
share of the macros falls. The engines are the logic's main load, while
the macros' power in the IR run comes mostly from the Liberty's clock power
and the 0.91 mW added to each data macro. The probe's figures at commit
0626acc:

::

    VIRUS cycles 2500, lookup_ready low 2015
    VIRUS low for want of a walk entry 1504, response space 9, setup refused a tag macro 696, replay requested 683, replay granted 280
    VIRUS lookups at L2: 255 hits, 228 walks; replays that missed again 81
    VIRUS engine results 560, 97.1% of the engines' peak
    VIRUS walk table read 11.2%, written 9.1%

Of the 483 lookups that reached L2, 228 became walks. The virus sent 103
misses, so at least 125 were hot lookups whose data macro was taken by a
fill or a hash read in their L1 cycle. Each of those waits for a replay and
holds a walk entry meanwhile. The virus therefore still does not touch every
macro in every cycle (design review R9), and that stays open.

Results
-------

Whole sign-off run ``signoff_p7d`` on build ``p7`` at commit 0626acc,
recorded in ``runs/signoff.csv``: SIGNOFF OPEN, 27 checks pass and only
the goal of the walk interval is open, on its locked bound of 26 cycles.

======================= ======================== ========================
Figure                  run 13 (``signoff_p7c``) run 14 (``signoff_p7d``)
======================= ======================== ========================
Walk interval, seed 1   34.97                    34.56
Workload run, cycles    8,235                    15,416
Power, power virus      84.8 mW                  86.7 mW
IR drop, VDD / VSS      1.28% / 1.19%            1.28% / 1.18%
Mutants, all / control  27 of 30 / 19 of 20      27 of 30 / 19 of 20
Own bench-figures check fails (34.97)            passes (34.56)
======================= ======================== ========================

The worst drop stays at the tag macro of way 0 on VDD and the walk table on
VSS, where the macros' fixed power sets it. The own checks ran on the same
layout and report (``make own-checks BUILD=build/p7
SIGNOFF_OUT=build/signoff_p7d``), and all six pass.

::

    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_walk_interval_cycles: 34.56 (at most 26)
    SIGNOFF OPEN tree_verifier (not signed off): 27 passed; open: goals
    CHECK bench_figures PASS hit=4,walk=34.56 hit<=5,walk<=34.67 (3 engines, walk interval from the report)

Not checked
-----------

The virus counts come from the probe in RTL simulation, not from the
sign-off activity file. The scratch runs of the walk counts other than ten
and sixteen were not kept. One scratch run placed three other leaves in each hot
leaf's set ahead of it, to push the hot leaves away from way 0, whose
macros are the busiest. It changed nothing (484 lookups, 238 of them walks, engines
at 96.9%) and was not kept. We did not look further for a virus that raises
both the engines and the macro enables, which would need lookups that do
not lose their data macro to fills and hash reads.
