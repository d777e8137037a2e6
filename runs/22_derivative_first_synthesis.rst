22 Derivative: first synthesis, engine count and RTL freeze
===========================================================

Release 2.0 rebuilds the storage of the node cache and the walk table
(``doc/specification.rst``, "Cache and walks of release 2.0"). This run
counts its synthesis by unit against 1.1 and the plan, sets the engine count
by the sizing rule, and freezes the RTL and the outline. Synthesis is ``make
LEVEL=v2 synth``, with the script and settings of 1.x, at commit b533966
(first build) and b044a6d (freeze).
The first placement is ``make LEVEL=v2 place`` with the outline derived from
that netlist.

Cells by unit
-------------

=================== ======== ======== =================== ================
Unit                Plan     1.1      2.0, first build    2.0, at freeze
=================== ======== ======== =================== ================
walk_table          5,000    22,603   13,140              12,050
node_cache          9,000    17,560   8,254               7,728
hash_engine (3)     22,500   16,175   15,340              15,262
hash_scheduler      2,000    5,344    5,044               5,056
other units         6,100    8,300    7,173               7,910
total synthesized            69,982   48,951              48,006
=================== ======== ======== =================== ================

The 1.1 column is from its synthesis at eco1 (``runs/21_cells_1_1.txt``).
The node cache meets its 11,000. The walk table misses its 7,500 after three
attempts, listed with their figures and what limits the unit in the
specification (Cells). In short, 32 walks keep about 48 bits each that several
events change in one cycle, and in this library each such bit costs a flop,
an inverter and a feedback gate.

The first build passed all twelve runs of the 1.1 bench. The changes after
it came from the review (rows D1 to D12 of ``doc/design_review.rst``) and
from probes of the workload run:

* the fill reads its owner on its own way's tag macro, queued only behind a
  probe (the power virus had run its engines at 79.7% of their peak while
  fills refused probes, 86.7% after),
* the engines carry {walk, level}, so the table of nodes in flight goes,
* the own-level count moves into the walk word, and the fetch queue shrinks
  to one entry,
* a second candidate register in front of the scheduler.

Engine count
------------

At three engines the first placement gives 52,420 placed instances (sign-off's
``placed_cells``), of which 5,382 are layout cells (port buffers, the
``scan_en`` tree, repair) and 585 are spares. The clock tree and hold repair
add about 1,500 more, going by 1.1, for about 54,000 at sign-off. A fourth
engine adds about 5,100 synthesized cells, about 5,800 placed, for about
59,800. Three engines come nearest 48,000, the walk bound stays at 34.67
cycles, and the planned size is corrected to about 54,000 placed instances.

=========== ============ ============= ==============
Engines     Synthesized  Placed, est.  From 48,000
=========== ============ ============= ==============
3           48,006       about 54,000  +12%
4           about 53,100 about 59,800  +25%
=========== ============ ============= ==============

Walk interval and engines
-------------------------

``make walk-rate LEVEL=v2`` at b044a6d, seeds 1 to 8: 34.65, 34.71, 34.69,
34.65, 34.69, 34.62, 34.67 and 34.65 at the ports (mean 34.666), with the
engines at 34.667 in every window of seeds 1, 2, 4, 6 and 7 and up to 34.720
in seeds 3, 5 and 8. Release 1.1 reads 34.47 to 34.69 (mean 34.60) on the
same runs, with its engines at 34.667 throughout. Sign-off judges seed 1,
which reads 34.65 against the bound of 34.67.

Coverage and mutants
--------------------

``signoff run signoff/tree_verifier_v2.toml --only
lock,design,bench,coverage,mutants`` at b044a6d:

::

    PASS  coverage     3 of 3 items passed, 87 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  mutants      2 of 2 items passed, 301 s

Lines 98.46% (957 of 972), branches 98.40% (552 of 561), mutants 29 of 30
(96.7%) and 17 of 20 in control (85%). The survivors and the tests that they
need, which the bench takes when it reopens after release 2.0:

* 31, the owner-read queue's cancel with ``resolve_valid`` stuck at 1. It
  needs a queued owner read whose slot number equals the sequencer's idle
  slot output, which the bench does not make. ``tests/v2`` case 3 drives the
  queue's cancel directly.
* 96 and 104, the wake compare of a waiting walk stuck at 1 or inverted. The
  first only wakes walks too often, which no port shows. The second waits
  for another set to free. The bench needs a run in which a walk waits on a
  set and only that set frees.
* 91, the register bridge's read-data load stuck on, as in 1.x.

First placement
---------------

The outline from the netlist at 53% and 1.3:1 is a core of 227.61 x 174.96
um in a die of 229.77 x 177.12 um (40,696.9 um2, against 1.1's 47,701). The
engine regions are 28% full, with 5,040 to 5,169 cells each, and the 45 spare
groups are 1.2% of the instances. Setup at SS before the clock tree has no
failing endpoint, with 50.2 ps to spare at the worst (ideal clocks), and
hold at FF with the macro clock lead has 4.8 ps.

RTL freeze
----------

RTL freeze is declared on this netlist: ``NUM_ENGINES = 3`` and a core of
227.61 x 174.96 um, which ``v2/settings.tcl`` now holds and the sign-off
configuration of 2.0 takes as its own goal on the die area, until the
locked limits take it.

Not checked
-----------

The placed count at sign-off and the four-engine figures are estimates from
1.1's ratios. The die is narrower than 235.5 um and lower than 185.5 um, so it
holds one column and one row of VSS bumps fewer than 1.x, and its IR drop is
first known from the sign-off run.
