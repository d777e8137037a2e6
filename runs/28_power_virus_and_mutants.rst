28 The testbench reopened: the full power virus and the surviving mutants
=========================================================================

Release 2.2 keeps every layout of releases 1.0 to 2.1 and changes only the
testbench and its ECO patches. The power virus of the workload run now holds
the engines at 98.5% of their peak on every level, against 97.1% on 1.x and
86.7% on 2.x before, and each surviving mutant of the sign-off draws has a
case that catches it, except two of the 1.x draw that no port shows. The
figures below are from the bench at commit b06508a, on the layouts and
netlists of the four releases, seed 1. The power and IR runs are
``signoff run --only lock,design,bench,gatesim,power,ir`` on each level's
build (folders ``v22_pre_*``), made with the virus of commit 444c1af, which
later commits leave unchanged. The coverage, mutant and gate-level runs are
``--only lock,design,bench,coverage,mutants,gatesim`` on the final bench
(folders ``v22_fin_*``).

The virus
---------

The old virus kept sixteen two-node walks in flight and offered a hit at
every free lookup slot. On 2.0 a hit in L1 holds all four tag macros ahead
of walk setup, and a two-node walk needs about as many tag-macro cycles as
its two MACs last, so the engines idled (design review Y1). The new virus
keeps twelve misses in flight on random lines with bit 26 set, whose level-5
and level-6 digits are stepped so that those nodes come back only every 128
and 32 walks. A walk then fetches 6.4 to 6.5 nodes on average, and one
setup feeds that many MACs. Fills return oldest first four cycles after
their fetches, and consecutive levels carry opposite alternating-bit
counters. A hit on one of eight hot leaves (counter 4, which reads every
data and tag macro) is offered in one cycle of six when no new walk is due.
The hot leaves sit in way 3 of sets 8 to 15, placed behind three other
leaves after an invalidate, because way 3's data macros are the least used
by fills and MAC reads, and a hit whose data macro is taken turns into a walk
and a replay.

The window opens and closes with no lookup and no fetch outstanding, which
the run checks, so the fills inside it are exactly the node MACs inside it.
The port figure and the engines' own result count agree to 0.00 points on
all four levels. ``make virus-activity`` fails when they differ by more than
one point: on a bench copy that adds 20 fills to the count it printed
``VIRUS engine share at the ports 99.95%, in the engines 98.53%, 1.42 points
apart`` and failed. A bench copy that opens the window while the hot lines
are still outstanding failed its run with ``8 lookups and 0 fetches
outstanding as the virus starts``.

Trials on the RTL of 1.0 and 2.0 (simulator runs of the workload with the
probe bound in) decided the settings:

=============================================== ============ ============
Trial                                           1.0 engines  2.0 engines
=============================================== ============ ============
old virus (16 two-node walks, hits every slot)  97.1%        86.7%
digit-reversed lines, 4 walks, hit 1 in 4       55.6%        50.5%
random lines, 8 walks, no hits                  98.7%        98.5%
random lines, 8 walks, hit 1 in 4               96.7%        70.3%
stepped upper digits, 16 walks, hit 1 in 8      98.7%        92.4%
hot leaves in way 3, 8 walks, hit 1 in 8        98.7%        97.3%
hot leaves in way 3, 12 walks, hit 1 in 6       98.53%       98.48%
=============================================== ============ ============

Digit-reversed lines put the level-1 to level-3 nodes of every walk in the
same sets, where four ways held the walks to one at a time. With random
lines the walks alone reach the peak, and the hits decide the rest: on 2.0
more than half of them turned into walks while the hot leaves sat in way 0,
whose data macros the fills write most. A first version that held three
waiting leaves in ways 0 to 2 deadlocked when a hot walk joined a node of a
waiting leaf, and it was replaced by the invalidate. A controller that
offered hits only while the fill count stayed above 98.5% of the peak gave
97.4 to 98.7% on 1.0 and 95.9 to 97.7% on 2.0, too close to the bar, and was
dropped. Seeds 2 and 3 of the final settings give 98.38% and 98.67% on 1.0,
98.27% and 98.34% on 2.0.

Virus against virus
-------------------

Shares are of the window's cycles, from ``make virus-activity`` (new) and the
same probe bound to the bench of commit 9225805 (old). The ECO levels give
the same shares as their base levels to the last digit.

================================ ============== ============== ============== ==============
Figure                           1.0 and 1.1    1.0 and 1.1    2.0 and 2.1    2.0 and 2.1
                                 old            new            old            new
================================ ============== ============== ============== ==============
Window, core cycles              2,500          6,113          2,500          6,134
Engine share, ports / engines    -- / 97.1%     98.53 / 98.53% -- / 86.7%     98.48 / 98.48%
Lookups at L2, hits / walks      255 / 228      806 / 280      207 / 204      795 / 287
Replays granted                  280            353            270            385
Data way 0, read / written       39.2 / 12.4%   31.7 / 10.5%   35.6 / 11.7%   30.4 / 10.7%
Data way 1, read / written       33.4 / 6.8%    27.5 / 6.1%    29.2 / 5.5%    26.7 / 6.1%
Data way 2, read / written       30.0 / 3.1%    25.0 / 3.8%    25.6 / 2.3%    24.4 / 3.8%
Data way 3, read / written       28.2 / 1.3%    23.8 / 2.4%    24.6 / 0.8%    23.1 / 2.2%
Tag way 0, read / written        69.5 / 12.4%   69.4 / 10.5%   66.4 / 11.7%   66.4 / 10.7%
Tag way 3, read / written        69.5 / 1.3%    69.4 / 2.4%    60.0 / 0.8%    62.2 / 2.2%
Walk table, read / written       11.2 / 9.1%    5.8 / 4.6%     52.4 / 11.4%   44.7 / 8.2%
Power (TT)                       86.50 mW       87.59 mW       78.43 mW       82.45 mW
IR drop VDD / VSS                1.29 / 1.18%   1.50 / 1.18%   1.22 / 1.14%   1.27 / 1.15%
================================ ============== ============== ============== ==============

Data rows give half 0 of each way; half 1 is read 1 to 2 points less and
written the same. Tag ways 1 and 2 lie between ways 0 and 3. The old virus
had no port figure. Old power and IR are run 19's (1.x) and run 24's (2.x).

Three shares fall. Data-macro reads fall by 2 to 7 points because the old
virus offered a lookup in every cycle that ``lookup_ready`` allowed, and the
hits that lost a data macro turned into walks whose replays read the data
macros again: the old window had 0.11 replays a cycle against 0.06 now. The
data writes of way 0 fall and those of ways 2 and 3 rise, because the
invalidate before the window leaves more free ways. Walk-table reads fall
with the replays. Power still rises on every level, by 1.1 mW on 1.x and
4.0 mW on 2.x, because the engines, the walk table's flops and the cache's
slot logic do more work: on 2.0 the sequential power rises from 11.04 to
12.52 mW and the combinational from 10.12 to 12.42 mW, while the macros stay
at 51.8 mW (the fakeram model gives each macro its power from the clock and
the requirement's 4 mW). IR drop rises to 1.50% on 1.x, whose worst VDD pin
is now a cell of ``u_cache`` at (36.6, 3.0) um beside the south data macros,
and stays within 2.4% on every level. ``img/ir_map_2_2_base.png``,
``img/ir_map_2_2_eco1.png``, ``img/ir_map_2_2_v2.png`` and
``img/ir_map_2_2_eco2.png`` show the drop of each level, VDD on the left.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Mutant
     - Case (run)
     - With the mutant
   * - 1.x 21, ready-node search from entry 0 while the last is 25
     - ``oldest_first`` (full)
     - the youngest walk answers before the old one
   * - 1.x 90 and 2.0 91, the bridge's read data loaded in every cycle
     - ID read across a core reset (bridge)
     - OKAY with 00000000 at offsets 5 to 9
   * - 2.0 31, the owner-read queue's cancel stuck on
     - ``queued_owner_read`` (hits)
     - two lookups unanswered
   * - 2.0 104, the wake compare inverted
     - ``waiting_walks`` (bridge)
     - walk 21 never answers
   * - 2.0 96, the wake compare stuck at 1
     - ``waiting_walks`` (bridge)
     - 20 ``lookup_ready`` drops against 9
   * - ECO 1's ``enable_with_invalidate``
     - lookups beside CONTROL = 0x7 (registers +lock)
     - a line answered without a fetch of its leaf
   * - 1.x 19, slot 103's tag-valid bit set by slot 101's tag writes
     - none found
     - no proof in 600 s
   * - 1.x 28, walk 23's log bit forced at level 1
     - none found
     - no proof in 600 and 900 s

The cases steer the design into the entries and slots that the mutants
touch from the ports: entries are allocated in turn from 0 after a core
reset, so a case counts its allocations, and slots follow from the set
rules of ``doc/specification.rst``. Each was seen to fail with its mutant
on, in the sign-off's own mutant harness rebuilt with the new bench, and to
pass with no mutant. The earlier reasoning for the bridge and the lock
mutants was wrong (design review Z1 and Z2). For 19 and 28 the equivalence
checker ran on the whole design in its reset mode with free registers and
gave no answer in 600 s, and on the walk table alone, with the log bit
masked by ``replay_error`` as the lookup pipeline reads it, in 600 and
900 s. Both stay listed, with the reasoning in ``doc/specification.rst``.
``make eco1-mutants LEVEL=eco1`` (new, the 13 hand-made lock mutants of run
19 rebuilt from its record) kills 13 of 13, and ``make eco2-mutants
LEVEL=eco2`` kills 16 of 17, the survivor proved equal as before.

Two weaknesses of the new cases are listed. ``waiting_walks`` compares the
``lookup_ready`` drops of two equal bursts of hits, which holds because
setup drops ``lookup_ready`` only after a refused tag macro, but any other
cause of a drop would fail it on a correct design. The steering counts
allocations, so a hit that turned into a walk before the case would move the
entries without failing it.

Bench
-----

============== ========== ========== ========== ==========
Figure         1.0        1.1        2.0        2.1
============== ========== ========== ========== ==========
Lines          98.50%     98.51%     98.46%     98.47%  
Branches       98.56%     98.56%     98.40%     98.41%  
Mutants, all   28 of 30   28 of 30   30 of 30   30 of 30
Control        20 of 20   20 of 20   20 of 20   20 of 20
Gate level     24 of 24   24 of 24   24 of 24   24 of 24
============== ========== ========== ========== ==========

Before this work the figures were 98.5% and 98.4% (lines and branches) with
27 of 30 and 19 of 20 on 1.x, and 98.46% and 98.40% with 29 of 30 and 17 of
20 on 2.x. The bench keeps its twelve runs. The workload run now ends at
cycle 19,085 (1.x) and 19,017 (2.x) of its 20,000-cycle watchdog. All twelve
runs take 3.1 s of simulator CPU together on 1.0, 4.1 s on 1.1, 2.4 s on 2.0
and 2.4 s on 2.1 (each run repeated alone from the sign-off's bench build,
2.7 to 8.7 s of wall time on a loaded machine), against the 40 s that the
sign-off allows. The survivors of the draws are 19 and 28 on 1.0 and 1.1 and
none on 2.0 and 2.1; the sign-off replaced two mutants of each draw as set
aside or proved, as before.
