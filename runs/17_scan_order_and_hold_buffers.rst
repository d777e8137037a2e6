17 Scan chains in clock-tree order, and the hold buffers
========================================================

Build ``p8``, whole sign-off run ``signoff_p8`` with ``--record``, and the
own checks on the same build. The only change to the flow from run 16 is
``flow/scan_order.tcl``, which the clock tree stage calls once the tree and
the macro taps are built; the netlist, floorplan, placement and every other
setting are run 16's.

Hold buffers of run 16's layout
-------------------------------

``flow/hold_buffers.py`` counts the hold buffers of a routed layout by the
stage that added them and by the endpoint that they serve. Hold repair names
its buffers ``hold<N>``, and the ECO names the delay cells in front of the
two reset synchronizers ``<pin>_hold_<N>``. A buffer is put in the first of
these classes that its chain of hold buffers reaches: an input of a data
macro, an input of a tag or walk-table macro, the SI pin of a scan flop, a
path from an input port (through its port buffer), or other. Run 16's layout
(``p7``, run 12's, the frozen one) gave::

    stage            data macro  tag/walk macro  scan input  input port  other  total
    7_cts                     1               0        4188         762    128   5079
    8_global_route            0               0           0          55      0     55
    10_eco                    5               0        2451         124     71   2651
    all                       6               0        6639         941    199   7785
    input-port buffers by edge: other edges 3, west 938
    placed instances (no fill or taps): 85830; hold buffers 7785 (9.1%)

The placed count here takes in the 13 macros, which sign-off's 85,817 leaves
out. Scan inputs took 6,639 of the 7,785 hold buffers (85%). Run 08's figures
(5,457 from the tree stage, 1,138 from global routing) were on the
four-engine layout and are not comparable.

The cause
---------

The chains were stitched by location after global placement, before any
clock tree, each up and down a vertical strip of the core. The tree builder
then clusters the flops into leaf nets of up to 16 sinks by its own measure,
so neighbours on a chain often hung on different leaves. A link from a flop
whose clock arrives earlier to one whose clock arrives later has a hold
check of clock-to-output against the skew between them, plus the 5% derate
on every clock buffer that the two paths do not share. Before repair at the
tree stage, the worst of 2,587 hold violations was a scan input at -45.8 ps.

The fix
-------

``restitch_scan_chains`` (``flow/scan_order.tcl``) orders the scan flops of
each clock by a depth-first walk of its built tree, so that neighbours share
a leaf net where they can and otherwise the deepest branch point, which also
removes most of the derate from their checks. At each branch point the walk
takes the subtree with the later mean arrival first, so a link that leaves a
leaf runs from a later clock to an earlier one. The 16,619 ``clk_core``
flops are then cut into 15 chains of 1,108 (the last 1,107) in that order,
``clk_fabric``'s 137 flops form chain 15 as before, each chain keeps its
scan ports, and no chain ends on a synchronizer's first stage.

The first version of the step moved the input of the buffer in front of a
``scan_out`` port even where that buffer also drove functional logic. Sign-off's
``equiv`` check failed that layout (17 registers and 15 data macro inputs
differ from the synthesized netlist). The walk back from ``scan_out`` now
stops at the first net with other loads, and the step compares the driver
of every input pin other than a scan input before and after restitching,
and stops the stage on any change. Run with the first version's walk, that
comparison stops the stage on 8 functional pins; with the fixed walk it
passes, and sign-off's ``equiv`` passes.

Result
------

::

    stage            data macro  tag/walk macro  scan input  input port  other  total
    7_cts                     4               0          13         768    130    915
    8_global_route            0               0           0          61      0     61
    10_eco                    4               0          21         134    113    272
    all                       8               0          34         963    243   1248
    input-port buffers by edge: other edges 5, west 958
    placed instances (no fill or taps): 79014; hold buffers 1248 (1.6%)

At the tree stage 553 endpoints missed hold before repair, against 2,587,
and the worst of them is now a west input (``u_cache.f1_data[184]``, -41.3 ps).

============================== ================= =================
Figure                         run 16 (p7)       run 17 (p8)
============================== ================= =================
Hold buffers                   7,785             1,248
Hold buffers on scan inputs    6,639             34
Placed instances (sign-off)    85,817            79,001
Worst hold, FF (both modes)    +7.8 ps           +8.7 ps
Worst setup, func, SS          +34.6 ps          +31.0 ps
Static IR drop VDD / VSS       1.28% / 1.18%     1.29% / 1.18%
Power, power virus             86.7 mW           86.5 mW
SLVT share (own check)         15.0%             12.4%
Register skew (own check)      63.6 ps           63.4 ps
Wire length                    1.120 m           1.142 m
Global-route overflow          223 tracks        217 tracks
============================== ================= =================

The chains now follow the tree rather than the strips. Wire length grew by
22 mm (2%), and the worst setup path at SS, an engine path that no chain
link is part of, is 3.6 ps lower; repair and legalization ran on a different
set of cells from the tree stage on. The whole sign-off run passes::

    SIGNOFF PASS tree_verifier: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.030982 hold_slack_ns=0.008721
      timed_endpoints=92464 exceptions=13 excepted_endpoints=36368 ...
    CHECK slvt_share PASS 12.36% 25.0% (9764 SLVT of 79001 cells, 69237 LVT, 0 RVT)
    CHECK clock_skew PASS 63.4ps 80.0ps (16619 register pins from 300.7 to 364.2 ps,
      macro offset 36.0 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.00% 53.0%+-1.0 (core 246.67 x 189.54 um, ...)
    CHECK bench_figures PASS hit=4,walk=34.56 hit<=5,walk<=34.67 (3 engines, ...)
    CHECK scan_shift PASS 0 0 (16 chains, longest 1108 flops, 1024 bits compared)
    CHECK four_state PASS 0 0 (354 samples of six control outputs, ...)

The scan shift check traces the new chains from the final netlist and
shifts through all 16, so it covers the new order.

What is left
------------

West input ports now hold 958 of the 1,248 hold buffers (77%). Their
inputs have a minimum external delay of 0 from the mean clock arrival, and
the registers that take them lie up to 31 ps after that mean (the port skew
figure). The next step would clock those registers from the earliest leaf
nets near the west edge, within the 45 ps that sign-off allows a port
register from the mean, as run 12 did for one register on the south edge.
That was not tried here.

Five worst setup paths, func, SS
--------------------------------

================================================ =============================================== ========
Start                                            End                                             Slack
================================================ =============================================== ========
``g_engine[0].u_engine.half_state[139]``          ``g_engine[0].u_engine.round_state[150]``       +31.0 ps
``u_walks.walk_phase[11]``                        ``u_walks.pick_level_reg[0]``                   +33.2 ps
``u_walks.walk_phase[11]``                        ``u_walks.pick_level_reg[1]``                   +34.9 ps
``g_engine[1].u_engine.round_state[199]``         ``g_engine[1].u_engine.half_state[202]``        +35.3 ps
``g_engine[1].u_engine.round_state[199]``         ``g_engine[1].u_engine.half_state[218]``        +36.3 ps
================================================ =============================================== ========

* The engine paths are the two halves of the ChaCha round: two 32-bit
  additions in series through a carry chain of MAJ and full-adder cells, an
  XOR and a rotation, about 30 cells deep, mostly SLVT already. Next: a
  carry-select form of the second addition, or more SLVT on the chain, where
  the share is 12.4% against its bar of 25%.
* The walk paths pick the next walk with a ready node out of 32 entries and
  mux its level, about 25 cells of AND and OR. Next: register each entry's
  ready flag one cycle earlier, so that the pick starts from a flop.

Five worst hold paths, FF (both modes give the same five)
---------------------------------------------------------

================================================ =============================================== ========
Start                                            End                                             Slack
================================================ =============================================== ========
``fill_data[416]`` (port)                        ``u_cache.f1_data[416]`` D                      +8.7 ps
``fill_data[93]`` (port)                         ``u_cache.f1_data[93]`` D                       +8.9 ps
``u_cache.f1_tag[0]`` QN                         ``u_cache.f1_tag[3]`` SI                        +9.0 ps
``g_engine[2].u_engine.half_state[68]`` QN       ``g_engine[2].u_engine.half_state[69]`` SI      +9.2 ps
``fill_data[417]`` (port)                        ``u_cache.f1_data[417]`` D                      +9.5 ps
================================================ =============================================== ========

* The port paths have 0 ps of external delay and end at registers clocked up
  to 31 ps after the mean, and hold repair added buffers until each held by
  its margin. Next: the earlier leaf nets above.
* The two scan links cross between leaf nets whose clocks differ by less
  than the derate on their unshared branches. Next: order the leaves under
  each branch point by their own arrival rather than by the subtree's mean.

Neither worst class limits the design: every hold check was repaired to its
margin of a few picoseconds, and the figures are 1,248 buffers rather than
slack.
