09 Three engines, whole sign-off and first IR
=============================================

The RTL went to three engines, the count nearest the placed-cell target
(run 03), and the walk table's way write was rewritten so that the RTL as
Yosys writes it simulates alike in Verilator. ``make gds BUILD=build/rel``
then took synthesis to GDS in about ten minutes, and ``signoff run`` judged
the result as ``signoff_rel``. A second run, ``pw2``, judged power and IR on
the same layout once the power run took the workload with ``+activity``.

What passed: lock, design, size, structure, placement, crossings, equiv,
rtl, lvs, coverage, grid, electrical, parasitics, slack, corners, macros,
routing, drc, exceptions, constrained, clocks and sdc (22 checks).

::

    PASS  slack        36 of 36 items passed, 1254 s
    PASS  clocks       16 of 16 items passed, 3368 s
    PASS  drc          3 of 3 items passed, 3147 s
    FAIL  mutants      1 of 2 items passed, 3740 s
            fail all: 73.333 % (at least 85), 22 of 30 caught
    FAIL  ir           0 of 2 items passed, 858 s   (run pw2)
            fail drop/VDD: 3.901 % (at most 2.4), 27.3 mV at u_cache.u_tag_w1.u_macro (32.395, 91.008)
            fail drop/VSS: 4.4976 % (at most 2.4), 31.5 mV at u_cache.u_tag_w2.u_macro (32.395, 100.608)

========================== =============== ===============
Figure                     run 08 (4 eng.) run 09 (3 eng.)
========================== =============== ===============
Placed cells               88,628          82,188
Setup, func, SS            +9.2 ps         +23.7 ps
Hold, worst over corners   +0.5 ps         +1.3 ps
clk_core skew              74.3 ps         50.4 ps
Router violations, DRC     0, 0            0, 0
Power (power virus)        not run         83.8 mW
IR drop VDD / VSS          not run         3.90% / 4.50%
========================== =============== ===============

IR. The drop elsewhere on the die stays at about 14 mV (2.0%), but the 25 um
bin round the four tag macros reads 27 mV on VDD. Those macros are 6 um tall,
so the core grid's M6 straps at a 5.4 um pitch cross each of them once a
rail, and their clock power goes down a single strap. Run 10 tried a denser
grid of their own over the tag and walk table macros.

The walk interval (34.81 cycles against 34.67) fails the workload run on the
RTL and on both netlists. The mutants check scored 22 of 30, and its
survivors need better tests. Nothing was recorded to runs/signoff.csv.
