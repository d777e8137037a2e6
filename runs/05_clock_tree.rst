05 Clock tree: engine regions and clock slew
============================================

The first clock trees were built on the detailed placement of the four-engine
netlist (80,191 placed cells), with the macro clock pins taken off the tree
(run 06), 16 to 24 sinks a leaf cluster and the skew bounded at 50 to 60 ps.
Every try left the engine registers with far too slow a clock edge and the
tree with 97 ps of skew.

Cause
-----

The worst clock pins were all in the engines, behind the round and half
state gates. Their leaf buffers stood far from the registers they drive, and
the leaf wire alone took over 60 ps at SS::

   24  33.6   24.2   42.4  327.2 ^ clkbuf_leaf_21_g_engine_0__u_engine__01321_/Y (BUFx12_ASAP7_75t_L)
             194.6   63.4  390.7 ^ g_engine[0].u_engine.round_state[165]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)

One such leaf buffer sat at (151.5, 144.7) um and its twelve registers at
about (235, 176) um, 85 um away. The engine regions of the floorplan are
inclusive, so the legalizer keeps every cell that is not an engine member out
of them, and the tree's buffers belong to no region. Smaller clusters (12
sinks within 12 um) only moved the problem: the buffers still could not stand
beside their sinks.

Fix
---

The regions only serve global placement, which has drawn each engine into
its slice by then. The clock tree stage removes them before the tree is
built, so clock, tap and repair buffers can be placed among the engine
registers. Detailed placement keeps the engines where global placement put
them. Leaf clusters are 16 sinks within 20 um, and the clock wire estimate
uses M5.

=============================== ============ ============
SS, ``clk_core``                Regions kept Regions gone
=============================== ============ ============
tree skew (tree builder, ps)    97.2         42.3
register spread with OCV (ps)   143.5        84.9
latency (ps)                    294 to 392   282 to 325
worst register clock slew (ps)  203.5        59.7
clock pins over 60 ps of slew   5,077        0
clock buffers                   1,152        1,054
=============================== ============ ============

The spread with OCV counts the 5% early and late derates on the whole tree,
which the common path pessimism removal takes back on register pairs. The
80 ps target applies to the register skew itself.

Not checked
-----------

The slew figures are placement estimates at SS. The sign-off slew limit on
clock pins is judged at the typical corner on the routed layout (run 07).
