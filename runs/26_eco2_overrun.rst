26 ECO 2: the overrun bit in metal only (release 2.1)
=====================================================

Release 2.1 adds ERROR_INFO[30], ``overrun`` (``doc/interface.rst``,
Overrun), as a metal-only change on the routed database of release 2.0. The
patched RTL (``eco/eco2_rtl.patch`` on 2.0's assembled sources) was
synthesized by the 2.0 script into the reference netlist, 48,285 cells
against 2.0's 47,841, because synthesis maps the new register and its logic
afresh. The layout keeps 2.0's 54,293 placed cells: the change is made of
spare cells that 2.0 placed for it.

The patch
---------

``eco/eco2_patch.tcl`` finds each net that it taps by name on 2.0's final
database and checks it by the cells around it (the AO32 of
``error_info_valid``'s next state, the OR3 of its clear, the registers and
inversions behind write data, reset and ``error_valid``, and bit 31's read
term, which names ERROR_INFO's read select). Groups are taken nearest first
from the centre of those cells: group 13 at 9 um and group 19 at 28 um.

========================== ============ ===== =======================================
Spare cell                 Master       Group Function
========================== ============ ===== =======================================
``spare_13_nor2_0``        NOR2x1       13    accepted ERROR_INFO write
``spare_13_nor2_1``        NOR2x1       13    wdata[30] while valid is 0
``spare_13_nand2_0``       NAND2x1      13    no clear of overrun
``spare_13_nand2_1``       NAND2x1      13    hold outside reset, inverted
``spare_19_nor2_0``        NOR2x1       19    overrun kept
``spare_19_nand2_0``       NAND2x1      19    valid kept, inverted
``spare_13_inv_0``         INVx1        13    valid kept
``spare_13_ao21``          AO21x1       13    overrun next (D of the flop)
``spare_13_flop``          SDFHx1       13    the overrun register
``spare_13_oa21``          OA21x2       13    read data bit 30
========================== ============ ===== =======================================

The flop keeps its spare name, takes the register's next value on D, and
the patch list pairs it with ``u_registers.error_info_overrun$_SDFFE_PP0P_``
(review X1). Bit 30 of the read data reuses the existing inverter in front of
``bridge_rdata[30]``: its input moves from the AND5 of the other read terms
to the OA21, which adds ``overrun`` on a read of ERROR_INFO. The patch adds 10
nets, moves 34 pins, and taps nine 2.0 nets:

======================= =================================== ==============
Tapped net              Signal                              Layers in 2.0
======================= =================================== ==============
``u_registers._0485_``  accepted write, inverted            M1 to M3
``u_registers._0229_``  ERROR_INFO selected, inverted       M1 to M5
``net1509``             wdata[30] outside reset, inverted   M1 to M3
``u_registers._0487_``  ``valid``                           M1 to M3
``u_registers._0486_``  clear of ``valid``, inverted        M1 to M3
``net2345``             core reset, inverted                M1 to M5
``net1444``             error outside reset                 M1 to M4
``u_registers._0534_``  ERROR_INFO read, inverted           M1 to M5
``net10264``            ``scan_en`` branch                  M1 to M4
======================= =================================== ==============

Five nets lose a pin and are routed again: ``_01774_`` (the chain link),
``u_registers._0814_`` and the three tie nets of the spares used. All their
2.0 wires lie at or below M5, which the stage reads before it destroys them.

The flop joins chain 3 between ``u_lookup.l2_log`` and
``u_response.log_head[0]``, two consecutive flops on its own leaf
``clknet_leaf_164_clk_core`` (review X2), with 18.6 um of detour. Chain 3
grows from 740 to 741 flops and 742 inversions. Its SE joins the nearest
``scan_en`` branch whose wires lie at or below M5.

Equivalence and hold before routing
-----------------------------------

The logic stage's netlist, with the spare flop compared as the synthesized
register, is equivalent to the synthesized 2.1 netlist (83 s). Given 2.0's
unpatched final netlist in its place, the same job ends NOT-EQUIVALENT
(exit 1, 154 s), so the step fails there.

At the fast corner on estimated wires, before detailed routing, the worst
hold of the patch's inputs and of every path through a tapped or rerouted
net is +36.1 ps, at the flop's SI (the link from ``l2_log``). The other link,
into ``log_head[0]``, holds by +42.9 ps, and the new functional paths by
+60.0 ps and more. No spare buffer was needed against the 10 ps margin.

Routing and the upper layers
----------------------------

============================================== ======================================
Trial                                          Result
============================================== ======================================
1. new nets guided on M2 to M5, router at M7   new V5 and M6 wire on 8 nets
2. as 1, without timing, patch's nets first    new V5 and M6 wire on 10 nets
3. per-net layers M2 to M5 on every patch net  M6 wires of ``net1510`` and ``net325``
                                               routed anew below M6
4. router's top layer at M5                    8,860 nets with wire above M5 routed
                                               anew; stopped after 15 minutes
5. taps moved off nets with wire above M5,     no shape above M5 differs, 0 DRC,
   per-net layers on the patch's nets          0 wiring faults
============================================== ======================================

Trials 1 to 3 tapped the D net of ``tree_base[30]`` (``net1510``) and a
``scan_en`` branch (``net325``), which run on M6 (review row W1). The kept
stage takes ``net1509``, one inverter before ``net1510``, with one inverter
less in the patch, and the nearest ``scan_en`` branch at or below M5. Trial 4
is row W2. The router rerouted only the 24 nets of the patch's list (14 of
2.0 and 10 new), no neighbour (``reports/eco2/rerouted.txt``), and
``eco/upper_layers.py`` found the 128,704 net shapes on M6 to M9 and V5 to
V9, the special nets and the fill as in 2.0. The same script fails on 1.0
against 1.1, whose ECO changed M6 and M7 on 12 nets. The stage takes 1 minute
40 s, equivalence included.

Sign-off
--------

``make signoff-level LEVEL=eco2 SIGNOFF_FLAGS=--record``, 34 minutes 40 s,
on the working tree's build, whose layout came from the stage scripts of
commit 2680fb6 (built again at 363d247 with the same GDS, below):

::

    SIGNOFF PASS tree_verifier_eco2: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record
    CHECK slvt_share PASS 9.83% 25.0% (5337 SLVT of 54293 cells, 48956 LVT, 0 RVT)
    CHECK clock_skew PASS 45.7ps 80.0ps (11142 register pins from 287.8 to 333.4 ps,
      macro offset 39.8 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.06% 53.0%+-1.0 (core 227.61 x 174.96 um, ..., aspect 1.301)
    CHECK bench_figures PASS hit=4,walk=34.65 hit<=5,walk<=34.67
    CHECK scan_shift PASS 0 0 (16 chains, longest 741 flops, 1024 bits compared)
    CHECK four_state PASS 0 0
    HANDOFF PASS 19 items in build/tree_verifier_eco2/handoff

The frozen check started from 2.0's final DEF:

============================================= =========
Frozen item or figure                         Run 26
============================================= =========
ports, pins, pin order, outline               0 changes
base layers (cells, places, fill)             0 changes
clock tree                                    0 changes
layers M6, M7, M8, M9, V5, V6, V7, V8, V9     0 changes
cells added, removed, resized, moved          0, 0, 0, 0
nets rerouted                                 24
============================================= =========

The goal on nets rerouted is 24: the 14 nets of 2.0 whose pins the patch
changes and the 10 that it adds. The trial that set it rerouted no
neighbour. The 14 are ``_01774_``, ``net10264``, ``net1444``, ``net1509``,
``net2345``, ``spare_13_tie_flop_net``, ``spare_13_tie_gates_net``,
``spare_19_tie_gates_net`` and ``u_registers._0229_``, ``_0485_``,
``_0486_``, ``_0487_``, ``_0534_`` and ``_0814_``; the 10 are
``u_registers.error_info_overrun_n`` and ``u_registers.eco2_clear_data``,
``_hold_n``, ``_info_write``, ``_keep``, ``_no_clear``, ``_overrun_next``,
``_read30_n``, ``_valid_kept`` and ``_valid_kept_n``. The layout stage built again after the routing hook moved into
``tools/`` gave the same GDS byte for byte (SHA-256 30c42d98...6fbb72c).

Mask layers (``flow/mask_layers.py``, 2.0 against 2.1, 60 s):

========== ============= =========
Layer      XOR area um2  Polygons
========== ============= =========
M2         1.067         93
V1         0.021         64
V2         0.045         138
M3         2.630         114
V3         0.043         99
M4         3.893         94
V4         0.045         78
M5         3.012         44
========== ============= =========

Every other layer, M1 and V0 included, and every text is identical. On a
copy of the 2.1 GDS with one flop moved by 2.16 um the script fails with 15
base layers named (gate, active, fin, wells and others), as it must.

2.1 against 2.0
---------------

=============================== ============= =============
Figure                          2.0 (run 24)  2.1 (run 26)
=============================== ============= =============
Placed instances                54,293        54,293
Setup, func and shift, SS       +38.5 ps      +38.5 ps
Hold, FF                        +4.3 ps       +5.3 ps
Shift setup, SS                 --            +5.749 ns
Power, power virus              78.4 mW       78.4 mW
Static IR drop, VDD / VSS       1.22% / 1.14% 1.22% / 1.14%
Clock skew (own check)          45.7 ps       45.7 ps
Walk interval, seed 1           34.65         34.65
Coverage, lines / branches      98.5% / 98.4% 98.5% / 98.4%
Mutants, all / control          29/30, 17/20  29/30, 17/20
Spare logic cells free          495           485
=============================== ============= =============

The worst hold path is 2.0's, ``fill_data[94]`` into ``u_cache.f1_data[94]``.
It moved by 1.0 ps because the input delays are referenced to the register
whose clock arrives nearest the registers' mean, and the overrun flop, a new
timed register, moved that choice from ``u_walks.walk_tag[135]`` to
``u_registers.g_key[10].value[23]``. The timing models of 2.1 against 2.0
have the same area and arcs, and every value moves by 0.12 ps or less at the
slow corner and 0.06 ps or less at the fast one (``ahb_addr[4]`` the most).
The abstract LEF is 2.0's byte for byte.

2.0's worst hold paths at FF
----------------------------

The new paths are short, and 2.0 holds by +4.3 ps, so 2.0's hold was read
path by path at FF in both modes, which give the same endpoints:

== ========= =============================================== =========================================
#  Slack ps  Path                                            What sets it
== ========= =============================================== =========================================
1  +4.25     port ``fill_data[94]`` to ``u_cache.f1_data``   input delay at the reference register's
                                                             early arrival against a capture behind the
                                                             fill clock gate, no common path credit
                                                             (31.5 ps of skew, 23 of it derates)
2  +9.26     ``u_walks.walk_phase[18]`` to ``[4]``/SI        scan link between two clock gates under
                                                             one leaf buffer, 4.9 ps of skew
3  +9.31     ``u_bridge.acknowledge`` to the flag            short path inside one leaf, SLVT
             synchronizer                                    launcher (clock to QN 22.3 ps)
4  +9.69     ``u_bridge.held_rdata[18]`` to ``[14]``/SI      same-leaf scan link, SLVT launcher
5  +9.76     ``u_bridge.core_flag`` to the flag synchronizer same as 3
6  +10.42    ``g_engine[2]`` ``half_state[224]`` to ``[225]`` same-leaf scan link, SLVT launcher
== ========= =============================================== =========================================

Same-leaf scan links hold by +13.3 ps at least with SDFHx1 LVT launchers
(median +20.7) and by +9.3 ps with SLVT ones, so the "about +15 ps" of the
plan is typical, not a floor. The links on the spare flops' own leaves held
by +16.0 ps and more. A bare wire from ``error_info_valid`` or
``bridge_wdata[31]`` into a spare flop would have held by only +0.3 to
+12.7 ps, because the spare flops' clock paths split high in the tree, so
the patch keeps two gates or more between every register and the overrun
flop.

Tests
-----

The reference model holds no registers, so it needs no patch. CI runs the
lock, design and bench checks of 2.1 and its early sign-off on the
synthesized netlist; to keep CI near 20 minutes the early sign-off of 1.1
moved out of CI to ``make signoff``, whose whole run of 1.1 covers it.

The twelve 2.0 bench runs pass unchanged on the patched RTL, because the
bench's ERROR_INFO checks compare bits 31, 15:8 and 7:0 only. Runs that read
ERROR_INFO after an overwrite, where bit 30 now reads 1: ``+test=walks``,
``+test=errors``, ``+test=registers +lock`` and ``+test=random +seed=1``.
``+test=reset_core`` and ``+test=reset_both`` compare all 32 bits to 0
after a core reset that comes while ``overrun`` is 1.

The overrun cases (``eco/eco2_tb.patch``, written from the interface
document) run in ``+test=registers +lock +overrun`` after the lock's tests,
0.52 s of the run's time. Every check compares all of ERROR_INFO,
ERROR_LINE and ERROR_COUNT, and the first read drives HWDATA to all ones.

==== ============================================================== ======
Case What it checks                                                  Checks
==== ============================================================== ======
a    an error over an unread entry sets it                            31
b    an error in the cycle of a ``valid`` clear does not (offsets 2   154
     to 18 of the error against the write)
c    a write of bit 31 alone leaves it                                20
d    0xC000_0000 with ``valid`` set clears ``valid`` only             15
e    bit 30 with ``valid`` clear clears only it                       40
f    an error in the cycle of a bit-30 write (nearest case to a set   98
     and a clear in one cycle, review W3)
g    core reset clears it, fabric reset keeps it, access right after  29
h    reads back beside ``valid``, status and line                     15
==== ============================================================== ======

Each case was seen to fail on a mutant or a deliberate break of the RTL.
``make eco2-mutants LEVEL=eco2`` runs 17 hand-made mutants of the set,
clear and read terms; 16 are caught. The survivor, the clear given priority
over the set, is proved equal to the RTL, because a set needs ``valid`` at 1
and a clear needs it at 0. In the sign-off run coverage is 98.47% of lines
and 98.41% of branches, and the random draw catches 29 of 30 and 17 of 20;
the survivors are 2.0's (31, 91, 96, 104) and none lies in the overrun logic.
The unit tests of 2.0 pass on the 2.1 sources (``make unit-eco2
LEVEL=eco2``, 9 cases, 8 breaks caught).

Not checked
-----------

This run is on the working tree's build; the release run is run 27. The
reach picture (``img/spare_reach_v2_1.png``) shows 2.0's reach with groups
13 and 19 marked; the reach of 2.1 without their used cells is not drawn.
The gate-level bench of the sign-off run covers the overrun cases, but the
hand-made mutants ran on the RTL only.
