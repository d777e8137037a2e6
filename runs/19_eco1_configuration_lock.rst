19 ECO 1, the configuration lock
================================

Release 1.1 adds the configuration lock, CONTROL[2] (``doc/interface.rst``,
Configuration lock), as a functional ECO on the routed database of release
1.0. The 1.0 RTL, flow and constraints stay as released, so ``make`` still
builds 1.0's layout, and ``make LEVEL=eco1`` builds 1.1 from it:

1. ``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch`` are applied to copies
   of ``rtl/`` and ``tb/`` in ``build/tree_verifier_eco1/src``. The
   reference model has no registers, so it needs no patch.
2. The 1.0 synthesis script turns the patched RTL into the ECO level's
   reference netlist (69,982 cells against 1.0's 69,761: synthesis of the
   whole design moves by a few hundred cells for any RTL change).
3. The logic stage (``eco/eco1_logic.tcl``) applies ``eco/eco1_patch.tcl``
   to 1.0's final database and writes its netlist. The equivalence checker
   proved that netlist equal to the reference netlist (EQUIVALENT, 46 s),
   before any layout work. On 1.0's unpatched netlist the same job ended
   INCONCLUSIVE with the lock register unpartnered, so it fails there.
4. The layout stage (``eco/eco1_layout.tcl``) applies the same patch in a
   session of its own and places, repairs, routes and fills it (38 s at
   eight threads), then GDS and views are written as for 1.0.

The patch
---------

The lock is one flop and four gates, hung on nets of 1.0 that the patch
finds by the names of the frozen netlist: an AO21 of not enable, idle and
not write; the AND3 of an accepted CONTROL write; the NOR2 of write data
bit 2 outside reset; and the NOR2 that feeds ``bridge_rdata[2]``, with the
synchronized core reset behind it through buffers and inverter pairs. The
patch checks each cell's master and, where they identify the cell, the
registers behind its inputs, and the equivalence proof covers the rest.

============================================ ====================== ===============================================
Cell                                         Master                 Function
============================================ ====================== ===============================================
``u_registers.lock$_SDFFE_PP0P_``            SDFHx1_ASAP7_75t_L     the lock, on ``clknet_leaf_277_clk_core`` with
                                                                    the enable register, in scan chain 14
``u_registers.lock_held_gate``               NOR2x1_ASAP7_75t_L     lock and not reset
``u_registers.lock_next_gate``               AO21x1_ASAP7_75t_L     held, or accepted CONTROL write with bit 2
``u_registers.idle_unlocked_gate``           AND2x2_ASAP7_75t_L     idle and not lock, into the write rule
``u_registers.read_data_lock_gate``          AO31x2_ASAP7_75t_L     bit 2 of a CONTROL read
``hold22056``, ``hold22057`` (repair)        HB2xp67, HB1xp67       hold on the lock flop's scan input
============================================ ====================== ===============================================

Three pins of 1.0 cells moved to new nets: ``u_registers._1066_/A2`` (idle
into the write rule), ``bridge_rdata[2]/D``, and the scan input of
``u_registers.g_key[4].value[4]``, which now follows the lock flop. The lock
flop went into chain 14 between the two neighbours nearest the control
registers, a detour of 27.2 um, rather than at the chain's end, which lies
at the die's south-east corner: there its scan input and output would have
run about 260 um and slowed the lock's functional output to a slew of
217 ps. No cell was left without a load, so the patch removes none. Fifteen
nets change pins: the five new ones, the ten nets of 1.0 that gain or lose
a pin (the leaf clock net, a ``scan_en`` leaf net, the chain link, the reset
leaf net, ``not write``, ``select_control``, the accepted CONTROL write,
write data bit 2, idle, and the old ``bridge_rdata[2]`` data net).

Window, repair and routing
--------------------------

The stage looks for a window of 5.4 x 2.16 um (eight rows) centred on the
patch's anchor cells whose fill leaves gaps for the new cells and a reserve,
and found one at once at (124.64, 71.55) um. It took out the 119 fill cells
that lay wholly inside it. With every other instance locked, the legalizer
put the five cells into the window. Repair on estimated wires changed
nothing on the patch's nets. The resizer's own legalizing had moved 1,320
cells of 1.0 (fill and logic) in an earlier version of the stage, so every
cell of 1.0 now goes back to its place after each repair, and the stage
fails if one has moved or changed at the end.

After routing the 15 nets and extracting, the lock flop's scan input held
by only 4.4 ps at FF. The stage repairs again on the extracted wires when a
patch pin holds by less than 10 ps, which covers the gap between this
extraction and sign-off's. Two hold buffers went onto the scan input, and
their three nets were routed in a second round, after which the patch's
worst hold was +23.8 ps. Filler then refilled the window with 85 cells, and
the stage checked that none landed outside it.

The detailed router routed the 17 nets of the ECO's list and ripped up and
routed again 8 neighbours beside them (``eco/rerouted_nets.py``, which
compares the two DEFs):

========================== =========================================================
Kind                       Nets
========================== =========================================================
patch, pins changed        ``_05212_``, ``clknet_leaf_277_clk_core``, ``net563``,
                           ``net5766``, ``net815``, ``u_registers._0279_``,
                           ``_0367_``, ``_0373_``, ``_0749_``, ``_0870_``
patch, new                 ``u_registers.lock_n``, ``lock_held``, ``lock_next``,
                           ``idle_unlocked``, ``read_data_lock``
repair, new                ``net16916``, ``net16917``
neighbours                 ``_01761_``, ``_04772_``, ``_06534_``, ``_07431_``,
                           ``clknet_leaf_140_clk_core``, ``net4079``, ``net548``,
                           ``u_registers._0811_``
========================== =========================================================

The frozen check
----------------

``signoff/tree_verifier_eco1.toml`` starts from 1.0's final DEF and keeps
ports, pins, pin order, outline, placement and the clock tree, with the lock
flop excepted as a new sink of the tree. Its goals bound the figures by the
lists above: 5 to 7 cells added (the patch and its repair), none removed,
resized or moved, and at most 25 nets rerouted. The frozen check leaves
fill out of every figure and fails an except name that matches no change,
so the window's fill could not be listed by name as planned, and the
stage's own fill check stands for it.

============================== ========
Frozen figure                  Run 19
============================== ========
cells_added                    7
cells_removed                  0
cells_resized                  0
cells_moved                    0
nets_rerouted                  25
ports, pins, pin_order         0 changes
outline, placement, clock_tree 0 changes
============================== ========

Release 1.1 against 1.0
-----------------------

All 1.1 figures are from run 19, ``make signoff-level LEVEL=eco1
SIGNOFF_FLAGS=--record`` at commit e53babc, whose
sign-off run wrote the ``tree_verifier_eco1`` rows of ``runs/signoff.csv``.

============================== ================= =================
Figure                         1.0 (run 18)      1.1 (run 19)
============================== ================= =================
Setup, func, SS                +31.0 ps          +31.0 ps
Hold, both modes, FF           +8.7 ps           +9.0 ps
Setup, shift, SS (scan_en)     +5.602 ns         +5.602 ns
Port registers from the mean   28.9 ps           28.9 ps
Power, power virus             86.50 mW          86.50 mW
IR drop VDD / VSS              1.29% / 1.18%     1.29% / 1.18%
Placed instances               79,001            79,008
Synthesized cells              69,761            69,982
Cell area                      12,957.1 um2      12,958.1 um2
Wire length                    1,142,330 um      1,142,470 um
SLVT share                     12.36%            12.36%
clk_core skew, macro lead      63.4 ps, 36.0 ps  63.4 ps, 36.0 ps
Scan chains 0 to 14            1,108 (14: 1,107) 1,108 each
Registers                      16,756            16,757
Mutants, all / control         27/30, 19/20      27/30, 19/20
Coverage, lines / branches     98.5% / 98.4%     98.5% / 98.4%
============================== ================= =================

The lock's own paths hold by +23.8 ps or more at FF and meet setup by over
100 ps at SS, so the worst paths of 1.1 are 1.0's. Hold at FF moved from
+8.7 to +9.0 ps on the same path, because the lock flop added load to a
leaf of the clock tree.

Sign-off
--------

Run 19, ``make signoff-level LEVEL=eco1 SIGNOFF_FLAGS=--record`` (the
whole sign-off run took 39 minutes)::

    PASS  frozen       7 of 7 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... setup_slack_ns=0.030982 hold_slack_ns=0.008991
      power_mw=86.5 cells_added=7 cells_removed=0 cells_resized=0
      cells_moved=0 nets_rerouted=25
    SIGNOFF PASS tree_verifier_eco1: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record
    CHECK slvt_share PASS 12.36% 25.0% (9764 SLVT of 79008 cells, ...)
    CHECK clock_skew PASS 63.4ps 80.0ps (16620 register pins from 300.8 to
      364.2 ps, macro offset 36.0 ps over 13 macro pins, ...)
    CHECK bench_figures PASS hit=4,walk=34.56 hit<=5,walk<=34.67
    CHECK scan_shift PASS 0 0 (16 chains, longest 1108 flops, 1024 bits compared)
    CHECK four_state PASS 0 0 (354 samples of six control outputs, ...)
    HANDOFF PASS 16 items in build/tree_verifier_eco1/handoff

``record`` was not applicable there, because ``--record`` wrote the rows
that later runs compare with. The utilization check failed in that run,
because it reads the floorplan stage, which the ECO build does not have.
The ECO level keeps release 1.0's floorplan (``outline``: 0 changes), so
the check now reads 1.0's floorplan stage for it, and passed on the same
build::

    CHECK utilization PASS 53.00% 53.0%+-1.0 (core 246.67 x 189.54 um, ...)

A first whole run of the same layout with the unchanged 1.0 bench on the
1.1 RTL (``eco1_try1``) passed every check but ``record``, with the same
figures.

Verification
------------

The 1.1 bench is the 1.0 bench with the lock's tests
(``eco/eco1_tb.patch``). Sign-off allows twelve runs and 1.0 uses all
twelve, so the lock's tests run inside the register run, after
``test_registers`` and both resets (``+test=registers +lock``). The other
eleven runs are 1.0's unchanged. A separate sign-off run with the unchanged
1.0 bench on the 1.1 RTL passed all twelve 1.0 runs, and no 1.0 run writes
CONTROL bit 2, reserved in 1.0 (review E4): the bench writes CONTROL only
with 0 or 1 (``set_enable``), 0x2 and 0x3. The lock's part of the run
takes 28,663 cycles and checks, from the specification, every item of
``doc/interface.rst`` (Configuration lock) and the core reset in each of 32
core cycles of a locking CONTROL write (19 performed and cleared, 13
refused, review E1). Coverage is 98.5% of lines and 98.4% of branches, and
the mutant draw catches 27 of 30 and 19 of 20 in control logic: the four
survivors are 1.0's, and no mutant of the draw falls in the lock logic. Of
13 mutants of the lock made by hand, the lock test caught 12. The one that
survives enables in the same cycle as the invalidate of CONTROL = 0x7. We
found no port behaviour that it changes, because an invalidate is accepted
only while no lookup is in the pipeline (``doc/specification.rst``,
Verification).
