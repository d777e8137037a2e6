30 Repairs: releases 1.2 and 2.3, and IR on a shared bump array
================================================================

Runs at the ports of releases 1.1 and 2.1 showed three faults of the RTL,
and the IR runs of every release had been fed by more bumps than a 50 um
array holds (design review F1 to F4). The repairs are patches on copies of
the released sources (``repair/``), so ``rtl/`` and ``v2/rtl`` stay as
released, and the repaired sources of each line were laid out afresh by the
whole flow of that line: release 1.2 (``LEVEL=repair1``) from 1.1's sources
and release 2.3 (``LEVEL=repair2``) from 2.1's. We chose new runs over ECOs
on the routed databases because the draining-slot term is a reduction over
the 256 slots' state flops on both lines and the bridge change sits inside
its state machine, which would have taken hand patches far larger than ECO
1's or ECO 2's, while the flows closed on the repaired netlists with their
settings unchanged and two fixes to their scripts (Layouts, below).

Faults and mends
----------------

STATUS.idle left out draining slots. A walk that fails frees its entry while
its pending slots become draining with their fetches out, and no busy term
covered them, so firmware could invalidate and reconfigure while a fill was
still coming, and that fill later landed in a reused slot. The node cache of
both lines now counts every draining slot as busy (``node_cache_1.patch``,
``node_cache_2.patch``).

STATUS.idle also counted lookups that answer DISABLED, so a channel that
kept offering lookups locked firmware out of every configuration write. The
lookup pipeline now counts an L0 lookup only while enabled and leaves out
every lookup that L1 decides while disabled (``shared_rtl.patch``, one
register for L2). A lookup that is in L0 at an invalidate is decided in L1
with the enable of the next cycle, which rises one cycle after the
invalidate, so it meets the emptied cache.

The bridge's three-cycle write hold raised its request even after the AHB
slave had answered the write with ERROR, and the core, which looks for a
stale request once when it re-arms, then took and performed it. A write
still held when the fabric sees the core's flag is now dropped at that edge
(``shared_rtl.patch``). The minimum lengths were derived again with the hold
(``doc/specification.rst``, Minimum lengths): at a fabric period of 2.5 ns
an ERROR answer is never performed from 9 cycles of core reset on, and the
16-cycle minimum leaves 6.8 ns. The same derivation at a fabric period of
4.8 ns gives 14 cycles, with 2.2 ns left at 16.

Cases
-----

The testbench has a case for each fault, run after the sign-off runs of 1.2
and 2.3 that their plusargs name (``errors +idle_drain``, ``registers +lock
+idle_disabled``, ``bridge +reset_write``), because the bench may hold at
most 12 runs. ``make repair-cases`` runs each alone on every release::

    repair-cases: 1.1 idle_drain FAIL as expected: idle_drain, level 2: STATUS 00000001
      with the fetch of draining slot 00 still out
    repair-cases: 1.1 idle_disabled FAIL as expected: idle_disabled, a lookup in every
      cycle: STATUS.idle read 1 0 of 20 times, 0 of 20 CHANNEL writes OKAY
    repair-cases: 1.1 reset_write FAIL as expected: reset_write: write of 01 to CHANNEL
      answered ERROR, and CHANNEL reads 00000001 after a core reset of 9 cycles, its
      pin falling at -2.30 ns from the address edge
    repair-cases: 1.2 idle_drain PASS as expected

============= ====== ====== ====== ====== ====== ======
Case          1.0    1.1    2.0    2.1    1.2    2.3
============= ====== ====== ====== ====== ====== ======
idle_drain    FAIL   FAIL   FAIL   FAIL   pass   pass
idle_disabled FAIL   FAIL   FAIL   FAIL   pass   pass
reset_write   FAIL   FAIL   FAIL   FAIL   pass   pass
============= ====== ====== ====== ====== ====== ======

The released levels fail each case with the same error. ``reset_write``
sweeps 232 writes over core resets of 9 to 16 cycles whose pin falls from
2.3 ns before to 16 cycles after the address phase. In the simulator 222
writes are answered ERROR and 10 OKAY on every level, and 13 of the 222
leave their value on each released level, none on 1.2 and 2.3. With the pin falling
after the sampling edge, the released RTL showed the fault only at 6 to 8
cycles, so the sweep also starts the reset while the master still drives
the address. A copy of ``repair/cases.sh`` that expected 1.2 to fail reported
its three passes and exited 1.

Layouts
-------

The first run of 1.2 stopped at the clock tree: timing repair had put a
CKINVDCx20 between chain 2's last functional net and the buffer in front of
``scan_out[2]``, and the scan reorder knew only BUF, INV and HB cells on a
chain's tail. The reorder and the own check's chain trace now take CKINV
cells as inverters. The first whole sign-off run of 1.2 then failed
``electrical`` on nine pins of the scan-enable tree at SS in both modes
(``rebuffer362/A`` 376 ps against 320 ps, a BUFx2 driving eight BUFx12f over
40 um): the functional constraints hold ``scan_en`` at 0, so no repair of
the flow had seen that tree's slew. The ECO stage now lifts the case for one
``repair_design`` when it finds slew violations with ``scan_en`` active: 9
on 1.2, none on 1.0, 2.0 or 2.3. Rebuilt with both changes, the 1.0, 1.1,
2.0 and 2.1 GDS keep their release SHA-256.

========================= ============ ============ ============ ============
Flow's final report       1.0          1.2          2.0          2.3
========================= ============ ============ ============ ============
Setup, SS                 +22.0 ps     +28.0 ps     +29.0 ps     +26.9 ps
Hold, FF                  +9.4 ps      +9.1 ps      +7.9 ps      +7.7 ps
Placed cells              79,014       78,120       54,306       54,730
Buffers and delay cells   5,427        5,506        4,490        4,439
========================= ============ ============ ============ ============

The abstract LEF of 1.2 is 1.0's byte for byte and that of 2.3 is 2.0's:
the outline, pins and obstructions do not change.

Bumps and IR
------------

``flow/bump_sources.py`` now takes one array at 50 um in x and y that VDD
and VSS share as a checkerboard, 5 x 4 on both dies, centred and moved to
the nearest place where each bump centre lies halfway between a VDD and a
VSS strap: first bump (VDD) at (23.75, 21.25) um on the 1.x die and
(13.75, 13.75) um on the 2.x die, 10 bumps and 150 feed points a rail.
Before, each rail had its own 50 um lattice (1.x: 12 VDD and 20 VSS bumps).
The layouts are unchanged, since the mesh already had straps of both nets
every 2.5 um. Every released layout was run again (``--only power,ir``):

======= ============ ============ ============ =========== ===========
Level   Power        VDD drop     VSS drop     VDD before  VSS before
======= ============ ============ ============ =========== ===========
1.0     87.59 mW     1.73%        1.56%        1.50%       1.18%
1.1     87.59 mW     1.73%        1.56%        1.50%       1.18%
2.0     82.45 mW     1.57%        1.44%        1.27%       1.15%
2.1     82.45 mW     1.57%        1.44%        1.27%       1.15%
======= ============ ============ ============ =========== ===========

Every drop stays under the 2.4% limit. The maps are
``img/ir_map_30_eco1.png`` and ``img/ir_map_30_eco2.png``, and those of the
whole runs below.

Whole sign-off runs
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on the main build, after the layouts
above, signed off the four levels one after another (about 3 h 20 min)::

    SIGNOFF PASS tree_verifier: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_repair1: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_v2: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_repair2: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

================================= ============ ============ ============ ============
Figure                            1.0          1.2          2.0          2.3
================================= ============ ============ ============ ============
Setup, SS                         +31.0 ps     +34.4 ps     +38.5 ps     +33.6 ps
Hold, FF                          +8.7 ps      +8.9 ps      +4.2 ps      +7.6 ps
Placed instances                  79,001       78,107       54,293       54,717
Synthesized cells                 69,761       69,387       47,841       47,949
Power, power virus                87.59 mW     87.28 mW     82.45 mW     82.52 mW
IR drop, VDD                      1.73%        1.66%        1.57%        1.59%
IR drop, VSS                      1.56%        1.52%        1.44%        1.59%
Walk interval, seed 1             34.56        34.56        34.65        34.65
Virus engine share                98.53%       98.53%       98.48%       98.48%
Coverage, lines                   98.50%       98.52%       98.46%       98.47%
Coverage, branches                98.56%       98.57%       98.40%       98.41%
Mutants, all                      28/30        28/30        30/30        30/30
Mutants, control                  20/20        20/20        20/20        20/20
Clock skew (own check)            63.4 ps      50.4 ps      45.7 ps      57.3 ps
SLVT share (own check)            12.36%       14.21%       9.83%        11.43%
Hand-off items                    18           18           19           19
================================= ============ ============ ============ ============

The IR maps of these runs are ``img/ir_map_30_base.png``,
``img/ir_map_30_repair1.png``, ``img/ir_map_30_v2.png`` and
``img/ir_map_30_repair2.png``, and ``img/units_1_2.png`` and
``img/units_2_3.png`` show the placements of 1.2 and 2.3 by unit. 1.2 keeps
the two survivors of the 1.x draw (mutants 19 and 28, as on 1.0). CI on a
clean clone of commit c846b82 passed in 1,693 s beside the run of 1.2, and
on f0921c6 in 1,610 s beside the release run of 2.3.

Measurements for the documents
------------------------------

With ``NUM_ENGINES`` set to 4 and 5 in copies of the 1.1 and 2.1 sources,
the workload run (seed 1) gives a full-depth walk interval of 26.18 and
25.22 cycles on 1.1 and 28.59 and 28.11 on 2.1, against 26.0 and 20.8 cycles
of engine time. Setup, one walk at a time, sets the interval above three
engines. With no other traffic and ``response_ready`` high, 300 back-to-back
hits on 1.1's RTL were accepted in 374 cycles. Neither run is part of the
project's tests.

Not covered
-----------

A core reset of 3 to 5 cycles, below the 9 cycles of the derivation at a
fabric period of 2.5 ns and the 16 of the minimum, can still leave an ERROR-answered write performed on the
repaired RTL (seen in a trial sweep of ``reset_write``). The cases leave
out several draining slots at once, levels 1 and 0, locked blocks,
configuration writes other than CHANNEL and CONTROL, reads and other
registers across a reset, and a fabric reset at the same time.

Then ``signoff run --release`` passed on both new levels, on a clone of
commit f0921c6 that reads the same build folder, with ``release`` true,
nothing left out or open and the record check within its bounds::

    SIGNOFF PASS tree_verifier_repair1: 29 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tree_verifier_repair2: 29 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults

(1.2 in about 48 min, 2.3 in about 28 min). No release run from a fresh clone was made.

Not run: a release run from a fresh clone, whole sign-off runs of 1.1 and 2.1 (only power and IR, above,
since their layouts, GDS and benches are unchanged), their mutant draws, and
their hand-off sets, whose IR items still carry the old bumps. The ECO
comment in ``flow/eco.tcl`` was shortened while ``make signoff`` ran (commit
40f7f62): 2.0's hand-off and 2.3's sign-off were made on layouts rebuilt from
the ECO stage with it, and 1.0, 1.2, 2.0 and 2.3 kept their GDS SHA-256
(9191b664..., b8aeb332..., bf27bdf2..., 6db10229...).
