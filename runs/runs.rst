Runs
====

Every run below is at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, scan flops in place and ideal clocks, so setup and hold are
estimates before the clock tree. Hold is the worst at FF with the macro clock
pins 50 ps ahead of the registers. Runs 05 on are described under the table. Area is the core, with the standard cells
(taps included) and the 12,902 um2 of macros over it.

======================== ================= ======== ========= ========= ========== ===== ======================
Run                      Stage reached     WNS (ps) TNS (ps)  Hold (ps) Overflow   DRC   Area (um2)
======================== ================= ======== ========= ========= ========== ===== ======================
01 first synthesis       synthesis         --       --        --        --         --    10,971 cells
02a no repair            detailed place    -175.5   -92,646   --        not routed --    48,121 core, 54.5%
02b setup repair         detailed place    -132.3   -20,839   --        not routed --    48,121 core
02c ``scan_en`` held     detailed place    0        0         --        not routed --    48,121 core
02d later RTL            detailed place    -29.2    -111.2    +1.5      not routed --    48,121 core
02e two repair rounds    detailed place    0        0         +4.8      not routed --    48,121 core
03 three engines         detailed place    0        0         +3.8      not routed --    46,851 core
03 four engines          detailed place    0        0         +4.8      not routed --    48,522 core, 54.9%
03 five engines          detailed place    0        0         +4.8      not routed --    50,349 core
04 stage checks          global place      --       --        --        not routed --    48,121 core
05 regions dropped       clock tree        -5.4     -15.0     +5.0      not routed --    48,355 core, 55.8%
06 macro taps, hold      global route      +20.7    0         -0.3      155        --    48,355 core, 56.0%
07 first route           ECO, GDS          -12.8    -35.2     -0.6      155        0     48,355 core, 56.0%
08 timing ECO            ECO, GDS          +9.2     0         +1.6      195        0     48,355 core, 56.4%
09 three engines         sign-off          +23.7    0         +1.3      --         0     46,754 core, 56.0%
10 band macro grid       sign-off, part    +16.4    0         -2.8      --         --    46,754 core
11 top mesh              sign-off          +27.0    0         -1.0      232        0     46,754 core, 56.1%
12 ECO, taps, clean run  sign-off          +34.6    0         +7.8      223        0     46,754 core, 56.5%
13 bench races           sign-off          +34.6    0         +7.8      223        0     46,754 core, 56.5%
14 virus walks, window    sign-off          +34.6    0         +7.8      223        0     46,754 core, 56.5%
15 release, clean clone   sign-off          +34.6    0         +7.8      223        0     46,754 core, 56.5%
16 sign-off pass          sign-off          +34.6    0         +7.8      223        0     46,754 core, 56.5%
17 scan order, hold       sign-off          +31.0    0         +8.7      217        0     46,754 core, 55.6%
18 release 1.0            sign-off          +31.0    0         +8.7      217        0     46,754 core, 55.6%
19 ECO 1, lock (1.1)      sign-off          +31.0    0         +9.0      --         0     46,754 core, 55.6%
20 release 1.1            sign-off          +31.0    0         +9.0      --         0     46,754 core, 55.6%
21 cells of 1.1          synthesis         --       --        --        --         --    69,982 cells
22 2.0 freeze            detailed place    0        0         +4.8      not routed --    39,823 core
23 2.0 first layout      sign-off          +55.5    0         +8.6      --         0     39,823 core, 55.3%
24 2.0 sign-off          sign-off          +38.5    0         +4.3      --         0     39,823 core, 55.2%
25 release 2.0 run       sign-off          +38.5    0         +4.3      --         0     39,823 core, 55.2%
26 ECO 2, overrun (2.1)  sign-off          +38.5    0         +5.3      --         0     39,823 core, 55.2%
27 release 2.1 run       sign-off          +38.5    0         +5.3      --         0     39,823 core, 55.2%
28 2.2 virus, mutants    bench, power, IR  --       --        --        --         --    2.1's layout
29 release 2.2 run       sign-off          +38.5    0         +5.3      --         0     39,823 core, 55.2%
30 1.2, repaired         sign-off          +34.4    0         +8.9      --         0     46,754 core, 55.4%
30 2.3, repaired         sign-off          +33.6    0         +7.6      --         0     39,823 core, 55.2%
======================== ================= ======== ========= ========= ========== ===== ======================

From run 05 on the clocks are propagated through the built tree. Runs 05 and
06 are the flow's own estimates on placement and global-route wires, and
runs 07 and 08 give the sign-off command's slack on extracted wires, where
hold is the worst over both modes at FF. Overflow counts the tracks over the
global router's reduced capacity, all of which still had free tracks, and
DRC is the detailed router's count. Runs 05 to 08 are on the four-engine
netlist. Runs 09, 11 and 12 are whole sign-off runs on the three-engine
netlist (``signoff_rel``, ``signoff_p2full`` and ``signoff_p6full``), with
hold the worst over both modes and all corners. Run 13 (``signoff_p7c``) is
the whole sign-off run again on run 12's layout, after changes to the
testbench only, and run 14 (``signoff_p7d``) after two more. Run 15 is
``make signoff`` from a clean clone, which rebuilt the same layout. Run 16
(``signoff_p7f``) is the whole run on that layout again, under the locked
limits that state the walk interval at three engines and with ``scan_en``
timed in the shift mode, and ends in SIGNOFF PASS. Run 17 (``signoff_p8``)
orders the scan chains by the built clock tree, which takes the hold
buffers from 7,785 to 1,248, and also ends in SIGNOFF PASS. Run 18 is the
release run: ``make signoff`` and ``signoff run --release`` on a fresh clone
of commit 0548daa, which rebuilt run 17's layout byte for byte. Run 19
(``signoff/tree_verifier_eco1.toml``) is the whole sign-off run of release
1.1, ECO 1 on run 18's database, which routed only the changed nets, so it
has no global-route overflow of its own. Run 20 is the release run of 1.1:
``make signoff`` on a fresh clone of commit 7159867, which rebuilt 1.0 and
run 19's layout byte for byte, then ``signoff run --release`` on both
levels; its row gives the 1.1 level. Utilization in runs 11 and 12 is from
the flow's final report. Run 21 counts the cells of the 1.1 netlist by
register group and field. Run 22 is the first synthesis and placement of the
derivative, release 2.0 (``tree_verifier_v2``), on the outline that its
netlist gives, with ideal clocks as in runs 01 to 04. Run 23 is the whole
sign-off run of its first layout (``signoff_v2_run1``), whose netlist the unit
tests then found a fault in, and run 24 the whole run with ``--record`` on
the corrected netlist, which ends in SIGNOFF PASS. Run 25 is the release
run of 2.0, ``make signoff`` of all three levels on a fresh clone of commit
150f7b1, which rebuilt run 24's layout byte for byte; its row gives the 2.0
level. Run 26 is ECO 2, the overrun bit of release 2.1, made in metal only
with 2.0's spare cells on 2.0's routed database, and its whole sign-off run
with ``--record`` (``tree_verifier_eco2``), with the failed routing trials
that led to its taps. Run 27 is the release run of 2.1, ``make signoff``
of all four levels on a fresh clone of commit ce5ed9a, which rebuilt the
released GDS of 1.0, 1.1 and 2.0 and run 26's 2.1 GDS byte for byte; its
row gives the 2.1 level. Run 28 is the testbench of release 2.2 (the full
power virus and the cases for the surviving mutants), with the sign-off's
bench, gate-level, coverage, mutant, power and IR checks on the unchanged
layouts of all four levels and the trials that set the virus. Run 29 is the
release run of 2.2, ``make signoff`` of all four levels with ``--record`` on
a fresh clone of commit 551faf3, which rebuilt the four GDS with their
release SHA-256, and then ``--release`` on 2.1's level at commit f7609b3;
its row gives the 2.1 level.
Run 30 is releases 1.2 and 2.3, the repaired sources of 1.1 and 2.1 laid out
afresh by the flows of their lines, with ``make signoff`` of 1.0, 1.2, 2.0
and 2.3 on the main build and the IR of every released layout on the shared
bump array; its rows give the two new levels.

Records
-------

* ``01_first_synthesis.rst``: cell count by unit, and the outline it set.
* ``02_first_placement.rst``: the engine stage (review R1), ``scan_en`` in
  the functional mode, setup repair at placement, hold at FF (review R11).
* ``03_engine_count.rst``: ``NUM_ENGINES`` against the placed cell target.
* ``04_stage_checks.rst``: the checks of the CI path and what they caught.
* ``05_clock_tree.rst``: engine regions against the clock tree, and clock
  slew.
* ``06_macro_clocks_and_hold.rst``: the macro clock taps (review R11) and
  hold repair with delay cells.
* ``07_first_route.rst``: the first routed layout and its sign-off slack.
* ``08_timing_eco.rst``: what the ECO may change, and the sign-off slack of
  the final database.
* ``09_three_engines.rst``: the whole sign-off run at three engines, and the
  first IR run on the power virus.
* ``10_band_macro_grid.rst``: a denser grid over the band macros, which made
  the drop worse and was taken back.
* ``11_top_mesh.rst``: the M8 and M9 mesh and a grid of their own for the
  band macros, which took the IR drop from 3.90% to 1.30%.
* ``12_eco_on_extracted_wires.rst``: the ECO timed on extracted wires, and a
  port register moved to a nearer leaf clock net.
* ``13_walk_interval_and_bench_races.rst``: the testbench races behind the
  two simulators' different figures, the walk interval at the ports against
  the engines' own rate, and the mutant check's baseline.
* ``14_walk_window_and_virus.rst``: a longer window for the walk interval,
  and the power virus's walks in flight against the engines' load.
* ``15_release_from_clean_clone.rst``: ``make signoff`` from a clean clone,
  and the GDS that differed only in its timestamps.
* ``16_signoff_pass.rst``: SIGNOFF PASS on the frozen layout, and the
  ``scan_en`` tree timed in the shift mode (review C1).
* ``17_scan_order_and_hold_buffers.rst``: hold buffers by stage and
  endpoint, the scan chains in clock-tree order (review C2), and the five
  worst setup and hold paths.
* ``18_release_1_0.rst``: the release run of 1.0, its figures against runs
  16 and 17, and the hand-off set with its sizes.
* ``19_eco1_configuration_lock.rst``: ECO 1, the configuration lock of
  release 1.1: the patch's cells and nets, the window, repair and routing,
  the frozen check's figures, and 1.1 against 1.0.
* ``20_release_1_1.rst``: the release run of 1.1, both levels' sign-off
  lines, the rebuilt 1.0 GDS's SHA-256 and the 1.1 hand-off set.
* ``21_where_the_cells_go.rst``: the cells of the walk table and the node
  cache of 1.1 by register group and field (report ``21_cells_1_1.txt``).
* ``22_derivative_first_synthesis.rst``: the derivative's cells by unit
  against 1.1 and the plan, the engine count, the walk interval over seeds 1
  to 8, coverage and mutants, and the RTL freeze with its outline.
* ``23_derivative_first_layout.rst``: V6 cut faults under the top tag macro
  and the tag spacing that mends them, the first whole sign-off run of 2.0
  and how its checks saw the spare cells.
* ``24_derivative_signoff.rst``: the corrected netlist's layout, its whole
  sign-off run with ``--record``, own checks and hand-off set.
* ``25_release_2_0.rst``: the release run of 2.0, the three levels' sign-off
  lines and the SHA-256 of the rebuilt GDS files.
* ``26_eco2_overrun.rst``: ECO 2, its spare cells, taps and chain link,
  equivalence, hold before routing, the routing trials, the frozen figures,
  the mask layers, 2.1 against 2.0, 2.0's worst hold paths, and the tests.
* ``27_release_2_1.rst``: the release run of 2.1, the four levels' sign-off
  lines and the SHA-256 of the rebuilt GDS files.
* ``28_power_virus_and_mutants.rst``: the virus of release 2.2 against the
  old one on every level (engine share, macro reads and writes, power, IR),
  the trials that set it, the case for each surviving mutant, and the
  bench's coverage, mutant and run-time figures; ``26_handoff_manifest.txt``
  is the MANIFEST of 2.1's hand-off that 2.2's is compared with.
* ``29_release_2_2.rst``: the release run of 2.2, the four levels' sign-off
  lines, the SHA-256 of the rebuilt GDS files and the hand-off of 2.2
  against 2.1's.

Pictures
--------

``img/placed.png`` (and the smaller ``img/layout_small.png``) shows the
placement of release 1.1 (run 19's final DEF, without fill, wires or the
supply grid), and ``img/placement_density.png`` its cell area over free
area in 5 um bins (blue under macros, green empty, yellow half full, red
full). ``img/units.png`` shows run 19's placement with the main units in
colour beside the macros and the pins of each edge. Lookups and fills enter
on the west edge. The lookup pipeline reads the four tag macros near the
west edge and the eight data macros in the rows along the north and south
edges. The node cache fills the upper half of the band between the macro
rows and the walk table the lower half, with its own macro east of the tag
macros. Walks send their fetches out through the north edge between data
macros w1 and w2, and the three hash engines take the east third of the
die. The hash scheduler, control registers, response output, bridge and AHB
slave form a column in the centre, and answers leave by the east edge, so
the response wires cross the engines. Clocks, resets, AHB and scan pins are
on the south edge. ``img/routed.png`` shows run 19's routed layout with the
grid below M7. ``img/ir_map.png`` is run 19's static IR drop on the power
virus, VDD on the left and VSS on the right, in 2 um bins (green no drop,
yellow half of the 2.4% limit, red at the limit, blue where there is no
cell pin).

``img/spare_reach_v2_1.png`` (``make pictures-eco2 LEVEL=eco2``) shows
release 2.0's spare groups over the distance from each 5 um bin to the
nearest complete group, with a legend from 0 to the 20 um reach and a 50 um
scale bar. Groups 13 and 19, whose cells ECO 2 used (run 26), are marked
with the number of cells taken.

``img/ir_map_2_2_base.png``, ``img/ir_map_2_2_eco1.png``,
``img/ir_map_2_2_v2.png`` and ``img/ir_map_2_2_eco2.png`` are the static IR
drop of releases 1.0, 1.1, 2.0 and 2.1 on the power virus of release 2.2
(run 28), in the same colours.

``img/ir_map_30_base.png``, ``img/ir_map_30_eco1.png``,
``img/ir_map_30_v2.png``, ``img/ir_map_30_eco2.png``,
``img/ir_map_30_repair1.png`` and ``img/ir_map_30_repair2.png`` are the
static IR drop of releases 1.0, 1.1, 2.0, 2.1, 1.2 and 2.3 on the power
virus, fed by the shared 50 um bump array (run 30), in the same colours.
``img/units_1_2.png`` and ``img/units_2_3.png`` show the placements of 1.2
and 2.3 with their units in colour.
