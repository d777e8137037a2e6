Integration notes
=================

The SoC top holds twelve copies of ``tree_verifier``, one for each DDR5
channel. Each copy sits between its channel's data path on the west and the
encryption pad generator on the east, with its fetch port towards the memory
controller on the north and its register port on the south. The copies are
identical, and each one is told its channel number through a register.

The ports, handshakes, status codes and registers are specified in
``interface.rst``, and the design itself in ``specification.rst``. These notes
cover what the top must provide and what it gets.

Releases 1.2 and 2.3
--------------------

Release 1.2 repairs release 1.1 and release 2.3 repairs release 2.1, with
the same three changes to the RTL (``specification.rst``, Lookup pipeline
and Register bridge). STATUS.idle stays 0 while the fetch of a failed walk's
slot is still out, so the documented reconfiguration can no longer empty a
slot whose fill is coming. Lookups that answer DISABLED no longer hold
STATUS.idle at 0, so the channel may keep reading while firmware
reconfigures. A register write that the slave answers with ERROR across a
core reset is no longer performed afterwards. On releases 1.0 to 2.2, firmware
that has seen an INTEGRITY error must wait until the memory side has
returned every fill before it invalidates, and the channel must stop its
lookups while firmware reconfigures.

Each was laid out afresh from its repaired sources by the flow of its line,
so the GDS, netlist, parasitics, timing models and scan chains are new. The
outline, pins and abstract LEF are 1.0's and 2.0's byte for byte, and the
ports, registers and their timing at the ports keep their budgets.

=============================== ========================= =========================
Figure                          1.2                       2.3
=============================== ========================= =========================
Setup, SS / hold, FF            +34.4 ps / +8.9 ps        +33.6 ps / +7.6 ps
clk_core insertion, SS/TT/FF    291.4 / 211.0 / 166.1 ps  286.6 / 208.6 / 165.1 ps
clk_fabric insertion, SS/TT/FF  145.0 / 105.5 / 83.4 ps   133.7 / 96.6 / 76.3 ps
clk_core register skew          50.4 ps                   57.3 ps
Placed instances                78,107                    54,717
Power, power virus              87.3 mW                   82.5 mW
IR drop, VDD / VSS              1.66% / 1.52%             1.59% / 1.59%
Longest scan chain              1109 flops                740 flops
Hand-off items                  18                        19
=============================== ========================= =========================

The IR figures of every release are now taken on one 50 um bump array that
VDD and VSS share (Power, below). On it the power virus drops 1.73% on VDD
and 1.56% on VSS on 1.0 and 1.1, and 1.57% and 1.44% on 2.0 and 2.1
(``runs/30_repairs_1_2_2_3.rst``), against 2.4%. At 1.25 times the virus
power that is 2.07% on VDD and 1.90% on VSS for 1.2 and 1.99% and 1.99% for 2.3 (1.0 and 1.1: 2.16% and 1.95%, 2.0 and 2.1: 1.96% and 1.80%), which the top must leave the block of each rail's
3% budget.

Release 2.2
-----------

Release 2.2 is release 2.1's layout signed off again on a stronger
testbench. For the SoC top only the sign-off workload and the figures that
come from it change. The GDS, abstract, netlist, timing models,
constraints, database, scan chains and spare inventory of the hand-off are
2.1's byte for byte. The parasitics differ only in the date line that the
extraction writes, and the mask-layer list only in its run-time comment.
The ``MANIFEST`` marks each item as the same as in the 2.1 hand-off, changed
(those, the virus activity, the IR map and the per-rail drops) or new (the
power report, which 2.1 did not hand off). The layouts of 1.0, 1.1 and 2.0
are unchanged too.

The power virus now holds the three engines at 98.5% of their peak, where
the old one reached 86.7% on 2.0 and 2.1 and 97.1% on 1.0 and 1.1
(``specification.rst``, Power). The new figures, from run 28, are:

========== ============ ============ ============== ==============
Release    Virus power  Engines      IR drop VDD    IR drop VSS
========== ============ ============ ============== ==============
1.0, 1.1   87.6 mW      98.53%       1.50% (1.29%)  1.18% (1.18%)
2.0, 2.1   82.4 mW      98.48%       1.27% (1.22%)  1.15% (1.14%)
========== ============ ============ ============== ==============

The old virus's drops are in parentheses. At 1.25 times the virus power the
block of release 2.1 drops 1.58% on VDD and 1.43% on VSS, so the top must
leave it that much of each rail's 3% budget (1.87% and 1.48% for 1.x).

Release 2.1
-----------

Release 2.1 (``make LEVEL=eco2``, sign-off level ``tree_verifier_eco2``) is
release 2.0 with one metal-only ECO, the overrun bit of the error log. For
the SoC top these things change:

* The register map has ERROR_INFO[30], ``overrun`` (``interface.rst``,
  Overrun). Releases 1.0, 1.1 and 2.0 read 0 there and ignore a write.
* Firmware reads the log in a new order: read ERROR_INFO, write 1 to bit 31
  to clear ``valid``, read ERROR_INFO again, and then write 1 to bit 30 to
  clear ``overrun`` once ``valid`` reads 0. A write of 0xC000_0000 while
  ``valid`` is 1 clears only ``valid``.
* ``rst_core_n`` clears ``overrun`` with the rest of the log, and
  ``rst_fabric_n`` alone keeps it.

The pins, their order and shapes, the outline, the power grid and the bumps
are 2.0's, and the abstract LEF of 2.1 equals 2.0's byte for byte. The GDS
differs from 2.0's only on M2 to M5 and V1 to V4 (``tree_verifier_mask_layers.txt``
of the hand-off, the ECO's mask set). In the timing models the area and the
arcs are 2.0's, and every value moves by 0.12 ps or less at the slow corner
and 0.06 ps or less at the fast one, because the overrun flop joins the
registers whose mean clock arrival sets the ports' reference. Power, IR drop
and the virus activity are 2.0's to the figures given (78.4 mW, 1.22% VDD,
1.14% VSS). The scan chains are 2.0's with the overrun flop
(``spare_13_flop``) in chain 3, which now holds 741 flops with one more
inversion (``tree_verifier_scan_chains.txt``). The hand-off adds
``tree_verifier_spares.txt``, the spare cells left: 485 in 45 groups, groups
13 and 19 used (``runs/img/spare_reach_v2_1.png``). The figures are from run
26 (``runs/26_eco2_overrun.rst``).

Release 2.0
-----------

Release 2.0 (``tree_verifier_v2``, built with ``make LEVEL=v2``) is an
area-recovered derivative of release 1.1. Its function, ports, registers,
boot sequence, clocks, modes and port budgets are 1.1's, and the reset rule
of the lock holds unchanged. The node cache and the walk table were rebuilt
to store less state in flops (``specification.rst``, Cache and walks of
release 2.0), and the block was laid out afresh on a smaller outline with
spare cells. The top module keeps the name ``tree_verifier``, so the hand-off
files keep their names too. The figures below are from run 24, the whole
sign-off run of the 2.0 layout (``runs/runs.rst``).

Outline, pins and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 229.77 x 177.12 um (40,696.9 um2, against 248.832 x 191.7 um in
1.x), with the core 1.08 um inside it as before. Every pin keeps its edge,
layer and order. The macro rows still end 181 um from the west edge, so the
north and south pins that sit between the macro pairs keep their positions,
and the others follow the smaller die:

============================================== ===== ======== ==================
Pins                                           Edge  Layer    Span, 2.0 (um)
============================================== ===== ======== ==================
``fill_data[0]`` to ``[255]``                  west  M6, M4   y 1.23 to 76.43
``lookup_*``, ``fill_valid``, ``fill_ready``,  west  M4       y 76.76 to 100.38
``fill_tag[*]``
``fill_data[256]`` to ``[511]``                west  M4, M6   y 100.72 to 175.89
``response_*``                                 east  M4       y 58.28 to 118.81
``fetch_*``                                    north M5       x 87.66 to 95.48
``clk_core``, ``rst_core_n``                   south M5       x 89.58, 93.56
``clk_fabric`` to ``scan_out[15]``             south M5       x 184.24 to 226.52
============================================== ===== ======== ==================

The abstract LEF and the timing models are new and must replace 1.1's.

Timing models and clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is the mean clock arrival at the registers' clock pins:

============== ========= ========= =========
Clock          SS        TT        FF
============== ========= ========= =========
``clk_core``   285.7 ps  206.7 ps  162.9 ps
``clk_fabric`` 167.8 ps  123.3 ps  97.7 ps
============== ========= ========= =========

The ``clk_core`` registers spread over 45.7 ps at SS (287.8 to 333.4 ps), and
the 13 macros take their clock 39.8 ps before the registers' mean (``make
own-checks LEVEL=v2``). The block's own setup slack at SS is +38.5 ps and
its hold slack at FF +4.3 ps, in both modes.

Power, IR and bumps
~~~~~~~~~~~~~~~~~~~

The power-virus power is 78.4 mW (1.1: 86.5 mW), of which 51.9 mW is the
macros' and 1.8 mW leakage at TT, with the virus of releases 1.0 to 2.1. The
smaller die holds the same 5 x 4 bump array as 1.x (Power, below), listed in
``v2/bumps.toml``, and the drop on it is given under Release 1.2 and 2.3.
The top's bump array must match.

Scan chains
~~~~~~~~~~~

The chains are 16 again, chains 0 to 14 of 737 to 740 flops on ``clk_core``
and chain 15 of 137 on ``clk_fabric``. The hand-off set adds
``tree_verifier_scan_chains.txt``, each chain's flops in shift order from
``scan_in`` with the number of inversions to ``scan_out``, which the scan
shift check reads. The spare flops are on no chain.

Spare cells
~~~~~~~~~~~

The block holds 45 spare groups, each of two INVx1, two NAND2x1, two NOR2x1,
one AO21x1, one OA21x2, one XOR2x1, one BUFx2 and one SDFHx1, placed fixed so
that every register lies within about 20 um of a group (``v2/README.rst``,
``runs/img/spare_reach_v2.png``). Their instances are named
``spare_<group>_<cell>``. Every data input is tied low through the group's
tie cells and every output is open. Each spare flop's clock pin is on a
``clk_core`` leaf of the tree, and its D, SI and SE are tied.

A metal-only change takes the cells it needs from the nearest groups, on
the routed database of the release. The gates and their tie nets are
``dont_touch``, which the change clears on the cells it uses. It then takes
their inputs off the tie net and joins inputs and outputs to the nets of the
change. A net that loses a pin has its wires destroyed and is routed again,
and only if its wires lie at or below M5. A net that only gains a pin keeps
its wires, and the router joins the pin to them. Taps are chosen on nets
with no wire above M5, and the new wires are held to M2 to M5, so the masks
of M6 and above and V5 and above are reused. No cell is added, moved or
resized, so only those metal and via layers of the GDS change, which a
layer-by-layer XOR of the two GDS files confirms.

A spare flop that becomes a register keeps full scan. Its SE joins the
nearest branch of the ``scan_en`` tree, and it goes between two consecutive
flops of a ``clk_core`` chain that hang on its own clock leaf net, so that
both new scan links stay inside one leaf and hold without buffers. That chain
grows by one flop and one inversion, and the chain list of the hand-off
follows. The flop keeps its spare name. The patch list names it as used and
pairs it with the synthesized register, so the equivalence check compares
the two and the scan check accepts it in a chain, while any other spare
flop in a chain still fails the check. The change is then checked against
the patched RTL by equivalence, and its sign-off configuration keeps the
base layers frozen, freezes M6 to M9 and V5 to V9, and bounds the nets
rerouted. Release 2.1 is the first such change (below).

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, a configuration lock in
CONTROL[2]. For the SoC top three things change:

* The register map has CONTROL[2], the lock (``interface.rst``,
  Configuration lock). Release 1.0 reads 0 there and ignores a write.
* Boot firmware loads the configuration and then writes CONTROL = 0x7, which
  invalidates, enables one cycle later and locks (Programming, below).
* ``rst_core_n`` clears the lock, so the SoC must assert it only in a
  sequence in which boot firmware reloads and locks before any other master
  is granted the AHB port (Clocks and resets, below).

The pins, their order and shapes, the outline and the power grid are those
of release 1.0, and the abstract LEF of 1.1 equals 1.0's byte for byte. The
lock added a flop, four gates and two hold buffers beside the control
registers, inside a window of fill, so no pin and no obstruction of the
abstract moved. In the timing models the area grows by 1 um2, almost every
value moves by 0.01 ps or less, and the arcs of ``response_data[6]`` and
``[9]`` move by up to 1.1 ps. Those registers' clock gate hangs on
``clknet_leaf_140_clk_core``, one of the nets that the router routed again
beside the change. The scan chains are those of 1.0 with the lock flop in
chain 14, so chains 0 to 14 now hold 1,108 flops each.

Ports and edges
---------------

Every input goes straight into a register and every output comes straight
from one, so the top sees no path through the block.

============================================ ====== ===================================
Ports                                        Edge   Connects to
============================================ ====== ===================================
``lookup_*``, ``fill_*``                     west   channel data path
``response_*``                               east   encryption pad generator
``fetch_*``                                  north  memory controller of the channel
``ahb_*``                                    south  AHB-Lite fabric, on ``clk_fabric``
``clk_fabric``, ``rst_fabric_n``, ``scan_*`` south  east of the south macro row
``clk_core``, ``rst_core_n``                 south  between the south macro pairs
============================================ ====== ===================================

The fill pins are split across the west edge, bits 511:256 on its north half
and bits 255:0 on its south half, with the lookup pins in the middle. The
fill bus should be routed to the top's channel data path in that order, so
that it does not cross itself at the boundary.

Pin order
~~~~~~~~~

The die is 248.832 x 191.7 um. Each group below runs in the order given, from
south to north on the west and east edges and from west to east on the north
and south edges. Coordinates are the pin centres in um from the die's
south-west corner; the abstract LEF has each pin's exact shape.

============================================================ ===== ========== ===============
Pins, in order                                               Edge  Layer      Span (um)
============================================================ ===== ========== ===============
``fill_data[0]`` to ``fill_data[255]``                       west  M6, M4     y 1.23 to 83.68
``lookup_data[0]`` to ``[47]``, ``lookup_ready``,            west  M4         y 84.06 to
``lookup_valid``, ``fill_valid``, ``fill_ready``,                             107.63
``fill_tag[0]`` to ``[7]``
``fill_data[256]`` to ``fill_data[511]``                     west  M4, M6     y 108.01 to
                                                                              190.48
``response_data[0]`` to ``[71]``, ``response_ready``,        east  M4         y 58.38 to
``response_valid``                                                            133.31
``fetch_data[0]`` to ``[47]``, ``fetch_ready``,              north M5         x 87.66 to 95.48
``fetch_valid``
``clk_core``, ``rst_core_n``                                 south M5         x 89.58, 93.56
``clk_fabric``, ``rst_fabric_n``, ``ahb_addr[*]``,           south M5         x 184.33 to
``ahb_rdata[*]``, ``ahb_ready``, ``ahb_readyout``,                            245.48
``ahb_resp``, ``ahb_sel``, ``ahb_size[*]``,
``ahb_trans[*]``, ``ahb_wdata[*]``, ``ahb_write``,
``scan_en``, ``scan_in[0]`` to ``[15]``,
``scan_out[0]`` to ``[15]``
============================================================ ===== ========== ===============

Bits of a bus run from bit 0 upwards, and the groups in the order of the
table's rows and cells. West and east pins across the band between the
macro rows are on M4, and those beside a macro row on M6, which passes over
the macros. ``VDD`` and ``VSS`` are M9
pins; the supply comes from bumps (Power, below).

Port budgets
~~~~~~~~~~~~

The block's timing assumes that each input is driven by a ``BUFx4_ASAP7_75t_L``
and each output loaded with 5 fF. The top owns the rest of each path and must
meet the external delays that the block's constraints give.

======= ============== ================== ================================
Edge    External delay Clock              Ports
======= ============== ================== ================================
west    400 ps         ``clk_core``       ``lookup_*``, ``fill_*``
east    450 ps         ``clk_core``       ``response_*``
north   360 ps         ``clk_core``       ``fetch_*``
south   1.0 ns         ``clk_fabric``     ``ahb_*``
======= ============== ================== ================================

Each figure applies to inputs and outputs alike, the handshake's return
signal included, and minimum delays are 0. The delays count from the mean
clock arrival at the block's registers, so the clock tree's insertion delay
below is inside the block's share. In scan shift every port, ``scan_en``
included, has 3.0 ns against its own 10 ns clock. The block met these
budgets with the margins of the last whole sign-off run (README), and the
timing models carry the same paths as arcs: an input's setup arc in the
slow model is the part of the period that the block uses after the pin, so
a top that gives each input its external delay and no more meets it.

Clocks and resets
-----------------

``clk_core`` runs at 909 ps and ``clk_fabric`` at 2.5 ns, and the block treats
them as asynchronous. In scan shift both run at 10 ns. Both clocks must run
while either reset is asserted, because each reset acts synchronously after
the block's own reset synchronizer.

Insertion delay is the mean clock arrival at the registers' clock pins,
from the sign-off runs of the final layouts (run 17 for release 1.0 and run
19 for 1.1 in ``runs/runs.rst``, equal to 0.1 ps):

============== ========= ========= =========
Clock          SS        TT        FF
============== ========= ========= =========
``clk_core``   312.1 ps  226.7 ps  178.7 ps
``clk_fabric`` 149.8 ps  109.0 ps  86.2 ps
============== ========= ========= =========

The ``clk_core`` registers spread over 63.4 ps at SS (300.7 to 364.2 ps), and
the 13 macros take their clock 36 ps before the registers' mean. The top
balances its clock tree to these figures, which the timing models also hold.

The reset pins are asynchronous, active low, and may be driven from any
source. A shorter pulse than the minimum below may be missed by the reset
synchronizer.

================ ========================== ==================================================
Reset            Minimum length             Clears
================ ========================== ==================================================
``rst_core_n``   16 cycles of ``clk_core``  every core register: cache slots invalid, walks
                                            dropped, configuration to reset values, error log
                                            cleared; the memory side's fetches in flight are
                                            void
``rst_fabric_n`` 8 cycles of ``clk_fabric`` the AHB slave and the fabric half of the register
                                            bridge
================ ========================== ==================================================

The table is the reset table of ``interface.rst``, which also says what
happens to an access that a reset meets. The two resets
are independent, and either can be asserted alone or both together in any
order.

``rst_fabric_n`` is the HRESETn of the AHB-Lite bus, and the bus master must
be reset with it. A master that is not reset and waits in a data phase sees
OKAY for a write that the block dropped. ``ahb_readyout`` is 0 while the
fabric side is in reset, and the slave takes its first address phase at the
third or fourth ``clk_fabric`` edge after ``rst_fabric_n`` rises, so a bus
whose HREADY is multiplexed must present no address phase to the block
before the fourth edge, for example by releasing the master's reset three
fabric cycles after the block's.

In release 1.1 ``rst_core_n`` also clears the configuration lock, together
with the key and root counters, while ``rst_fabric_n`` leaves both as they
are. A block that has just left a core reset can be loaded and locked by
whichever master reaches its register port first. The SoC must therefore
assert ``rst_core_n`` only in a sequence in which boot firmware loads the
configuration and locks again before any other master is granted the AHB
port, for example by holding the other masters off the fabric until boot
firmware has written CONTROL = 0x7 (design review E1).

The core reset also resets the memory side of the fetch and fill links, as
the next section describes, so ``rst_core_n`` of each copy and the reset of
its channel's fetch logic must come from the same source.

The memory side
---------------

The fetch and fill links belong to the core domain. The memory side has
these obligations:

* Every fill must carry, as ``fill_tag``, the slot tag of the fetch that it
  answers (``fetch_data[47:40]``), unchanged.
* Each fetch gets exactly one fill. Fills may return in any order and with
  any latency.
* When ``rst_core_n`` asserts, every fetch still in flight must be discarded,
  and no fill may be sent for it afterwards.

A fill that breaks these rules is dropped and logged as STALE_FILL. A fetch
that never gets its fill leaves its walk, and every lookup waiting on it,
without an answer, and keeps STATUS.idle at 0. ``fill_ready`` is low only
during reset.

Programming
-----------

The register map, with every field and its reset value, is in
``interface.rst`` (Registers); the AHB-Lite slave on ``clk_fabric`` serves it.

After reset the verifier is disabled and unlocked, and every cache slot is
invalid. The configuration registers accept writes only while the verifier
is disabled, idle and unlocked, so the sequence below starts from that
state.

==== ========================================= ===================================
Step Register                                  Notes
==== ========================================= ===================================
1    KEY0 to KEY15                             the per-boot tree key, write-only
2    CHANNEL                                   the copy's channel number
3    ROOT, counters 0 to 7                     two words a counter
4    DEPTH                                     1 to 8
5    TREE_BASE_LO, TREE_BASE_HI                line address of the tree
6    CONTROL = 0x7                             invalidate, enable one cycle
                                               later, and lock (release 1.1)
==== ========================================= ===================================

On release 1.0, which has no lock, step 6 is CONTROL = 0x3, or an
invalidate and then an enable as separate writes. Once locked, only
CONTROL.enable can change until the next core reset, and every configuration
write and invalidate answers ERROR. To change the configuration of an
unlocked block later, for example new root counters, clear CONTROL.enable,
wait until STATUS.idle reads 1 (walks in flight finish first), and repeat the
sequence from the step that changes. STATUS.idle stays 0 until every fetch
is back, those of failed walks too. A locked block needs a core reset and
the whole sequence. Lookups that reach the block while it is
disabled answer DISABLED and do not hold STATUS.idle at 0, so the channel
may keep reading while firmware reconfigures. Every channel must get its own channel number even
when the copies share one key, because the channel number is what keeps a
node of one channel from verifying in another.

Errors are counted in ERROR_COUNT, and the last one is described by
ERROR_LINE and ERROR_INFO. Software clears ERROR_INFO.valid by writing 1 to
bit 31.

Hand-off set
------------

``make handoff`` writes every hand-off item of the final database into
``build/tree_verifier/handoff/`` for release 1.0, and ``make handoff
LEVEL=eco1`` into ``build/tree_verifier_eco1/handoff/`` for release 1.1,
with the same file names, after ``make signoff`` (it takes the
parasitics, the IR files and the activity from that whole sign-off run, in
``SIGNOFF_OUT``). ``make signoff`` ends with it. The target fails when any item
is missing or empty, and lists the items with their sizes and SHA-256 in
``MANIFEST``; ``make handoff-selftest`` shows it failing on a build folder
without the GDS. Each timing model and each SDC is written in a layout session
of its own (``make views``), because with both corners loaded the fast model
took the slow corner's clock-to-output, which would hide hold misses at the
top. ``flow/check_views.py`` checks that the abstract and both models have the
same pins and that every output is faster in the fast model than in the slow
one.

====================================== ===============================================
File                                   Use at the top
====================================== ===============================================
``tree_verifier.gds``                  the layout, merged into the chip's GDS; the
                                       fakeram cells stay LEF abstracts
``tree_verifier.lef``                  abstract for floorplanning and routing the top,
                                       with every used layer blocked over the die
``tree_verifier_slow.lib``             timing model at SS, 0.63 V, 100 C (setup)
``tree_verifier_fast.lib``             timing model at FF (hold)
``tree_verifier.v``                    the routed netlist, for gate-level simulation
                                       and equivalence
``tree_verifier_SS.spef``,             parasitics of sign-off's extraction for each
``tree_verifier_TT.spef``,             corner, for flat timing of the top (ASAP7 has
``tree_verifier_FF.spef``              one set of RC rules, so the three are equal)
``tree_verifier_func.sdc``             the block's functional constraints, with the
                                       port budgets above
``tree_verifier_shift.sdc``            the scan shift constraints
``tree_verifier.odb``,                 the routed database, for ECOs and for a flat
``tree_verifier.def``                  view of the top
``tree_verifier_ir_map.png``           the power-virus IR drop, VDD left and VSS
                                       right, in 2 um bins
``tree_verifier_ir_VDD.csv``,          drop in mV at every cell supply pin of each
``tree_verifier_ir_VSS.csv``           rail (instance, pin, layer, x, y)
``tree_verifier_virus_activity.tcl``   switching activity of every net in the
                                       power-virus window, from which the power and
                                       IR figures were computed
``tree_verifier_power.txt``            the sign-off run's power in that window, in
                                       total and by group, with the window's ends
``tree_verifier_power_instances.tsv``  internal, switching and leakage power of every
                                       instance in that window, at TT
``MANIFEST``                           size and SHA-256 of each item, and for
                                       release 2.1 on whether each item equals the
                                       2.1 hand-off's
====================================== ===============================================

The timing models are written from ``constraints/views.sdc``, which has the
clocks, ``scan_en`` at 0 and the on-chip variation derates, but no drivers,
loads, port budgets or uncertainty. A driving cell in that file would add
its delay to every arc of the model. The top applies its own uncertainty and
its own drivers and loads. The models give setup and hold arcs at each input
and clock-to-output arcs at each output, with the clock tree's insertion
delay inside them, so a top that times the block from the models sees the
same budgets as the block's own constraints: what the block leaves of each
period at its pins is what the port budgets above give the top. On the
release layout (run 18) the slow model gives 251 to 628 ps from a clock pin
to an output and the fast model 149 to 347 ps, with the insertion delay
inside.

Estimates that rest on the fakeram models
-----------------------------------------

The fakeram and fakeregfile macros have a typical Liberty view only. These
figures therefore rest on it and are estimates: every timing path into or out
of a macro (both timing models included), the macros' power and so the
block's power-virus power, and the IR drop that follows from it. The
constraints give the macros 10% of on-chip variation, twice the standard
cells' 5%, for that reason.

Power
-----

Signals use M1 to M7. M8 and M9 carry power from bumps straight above the
block. The IR analysis of every release takes one bump array at a 50 um
pitch in x and y that VDD and VSS share, VDD and VSS alternating as a
checkerboard, 5 columns by 4 rows, with the first bump centre, a VDD one, at
(23.75, 21.25) um from the 1.x die's south-west corner and at (13.75, 13.75)
um on the 2.x die. Each rail has 10 bumps. M8 and M9 are a mesh of 1.5 um
straps every 2.5 um, VDD and VSS alternating, and each bump centre lies
halfway between a VDD and a VSS strap, so each 16 um square pad covers three
M9 straps of each net and connects to those of its own. The block's IR
analysis is fed at those straps (``signoff/bumps.toml``,
``v2/bumps.toml``). The top must place its bumps on that array and must not
route signals on M8 or M9 over the block.

The block's IR limit of 3% per rail at 1.25 times the power-virus power
counts from its bumps down. Drops above the bumps, in the package and in the
top's grid, add to it, and the chip's budget must leave room for both. On
the final layout the block drops 1.29% on VDD and 1.18% on VSS at the
power-virus power of 86.5 mW (run 17, and run 19 for release 1.1 to the
same figures), so 1.61% and 1.48% at 1.25 times that
power: the top must leave the block at least that much of each rail's
budget, and 3% keeps the block's margin. On the power virus of release 2.2
the same layout drops 1.50% on VDD and 1.18% on VSS at 87.6 mW (run 28),
1.87% and 1.48% at 1.25 times that power. The drop map and the drop at every
supply pin are in the hand-off set.

Leakage
-------

The chip has twelve copies of the block, so its leakage budget is shared
between them. That is why SLVT cells are limited to at most 25% of the block's
instances, while LVT is unrestricted. SLVT is used on the engine adders' carry
paths, where the stage budget needs it. On the final layout (run 17) the
share is 12.4% of instances (9,764 of 79,001, ``make own-checks``, and
9,764 of 79,008 in release 1.1), and leakage is 1.90 mW at TT, sign-off's power corner. Leakage at SS is about
seven times that at TT.

Test
----

The block has full scan in 16 chains on ``scan_in`` and ``scan_out``, shifted
with ``scan_en`` high. Chains 0 to 14 are clocked by ``clk_core`` and hold
1,108 flops each (in release 1.0 chain 14 holds 1,107, and release 1.1 adds
the lock flop to it); chain 15 is clocked by ``clk_fabric`` and holds 137. The top's test controller must pulse both clocks during shift, at
the 10 ns period that the shift mode was closed at. Every scan flop has an
inverting output, so a chain of n flops delivers its data inverted n times.
The chains follow the clock tree, so that neighbours share a leaf clock net
(``runs/17_scan_order_and_hold_buffers.rst``); no chain mixes clocks or ends on
a synchronizer's first stage.

``scan_en`` must be low in functional mode. It reaches every scan flop and
every clock gate's test enable (18,022 pins) through a tree of 408 buffers,
which the shift mode times from the port, against both clocks, with 3.0 ns
of external delay. On the final layout the tree takes about 1.1 ns at SS,
and its worst slew, 296 ps against the 320 ps limit, is the worst of the
shift mode. The top must change ``scan_en`` within that budget of a shift
clock edge.

Known weaknesses
----------------

Of releases 1.2 and 2.3, beside those of 1.1 and 2.1 below, which they keep:

* A core reset below its minimum of 16 cycles can still leave a register
  write that was answered ERROR performed: a trial sweep at the nominal
  clocks showed it at 3 to 5 cycles. The derivation in
  ``specification.rst`` (Minimum lengths) rules it out from 9 cycles on at
  the nominal fabric period of 2.5 ns and from 14 cycles on at 4.8 ns.
* The repair cases leave out several draining slots at once, draining
  slots at levels 1 and 0, locked blocks, configuration writes other than
  CHANNEL and CONTROL, and reads, other registers and a fabric reset across
  a core reset (``runs/30_repairs_1_2_2_3.rst``).
* Their hand-off sets are new, and the IR items of the 1.1 and 2.1 sets
  still come from the old bumps.
* The slot 103 and walk 23 survivors of the 1.x draw (release 2.2, below)
  come up again on 1.2.

Of release 2.2, beside those below that it keeps:

* Two mutants of the 1.x sign-off draw survive: slot 103's tag-valid bit
  also set by tag writes to slot 101, and walk 23's log bit forced at level
  1. We found no port behaviour that either changes, and the equivalence
  checker decided neither in 600 to 900 s (``specification.rst``,
  Verification, and ``runs/28``).
* The bench case of the 2.0 wake compare counts ``lookup_ready`` drops in
  two equal bursts of hits, which any other cause of a drop would upset on a
  correct design, and the cases that steer walks into given entries count
  allocations from a core reset without checking that they landed there.
* The hand-off's SPEF files carry the date of the sign-off's extraction, and
  the mask-layer list the run time of its XOR, so neither repeats byte for
  byte from one run to the next although their content does (``runs/29``).
* The virus reads the data macros in 22 to 32% of its cycles and writes them
  in 2 to 11%, and reads the tag macros in 62 to 69%, not every macro in
  every cycle (design review R9). The macros' power in the IR run is their
  Liberty clock power and the requirement's 4 mW, so the drop moves little
  with their enables.

Of release 2.1, beside 2.0's below, which it keeps:

* The rule that a set of ``overrun`` wins over a clear in the same cycle
  cannot be seen at the ports, because a set needs ``valid`` at 1 and a
  clear needs it at 0. The hand-made mutant that reverses the priority
  survives and is proved equal to the RTL (design review W3).
* Hold at FF is +5.3 ps, 2.0's worst path moved by 1.0 ps through the ports'
  reference register, not by the change.
* Groups 13 and 19 lost cells to ECO 2, so the 20 um reach of a complete
  group no longer holds around them; the picture shows 2.0's reach with the
  used groups marked.

Of release 2.0:

* The walk table synthesizes to about 12,200 cells against its target of
  7,500, after three attempts (``specification.rst``, Cells). Its 32 walks
  keep about 48 bits each that several events change in one cycle.
* The walk interval sits at the engines' peak rate, 34.65 cycles with the
  bench's seed 1 and 34.62 to 34.71 over seeds 1 to 8, against a bound of
  34.67 that has no margin. Any change to the walk table redraws the figure.
* Until release 2.2 the power virus held the engines at 86.7% of their
  peak on 2.0 and 2.1, and four mutants of the 2.0 draw survived. Release
  2.2's bench holds the engines at 98.48% and catches all 30 and 20 of the
  2.0 draw (``runs/28``).
* Hold closes at FF with 4.3 ps to spare.

Of releases 1.0 and 1.1:

* Until release 2.2 three of the 30 mutants in the sign-off draw and one of
  the 20 in control logic survived, and one of 13 hand-made lock mutants.
  Release 2.2's bench catches the ready-node search, the bridge and the lock
  mutants, and two of the draw stay (above).
* A core reset clears the lock, so the lock protects the configuration only
  if the SoC keeps its reset rule (Clocks and resets, design review E1).
* The block places 79,001 instances against the plan's estimate of 48,000,
  at the smallest engine count that the requirements allow: the node cache
  and the walk table came out three to five times their estimates, mostly in
  256-way and 32-way read multiplexers.
* The macros take their clock 36 ps before the registers rather than the
  planned 50 ps; hold repair covers the difference.
* Most of the remaining 1,248 hold buffers (958) sit behind the west inputs,
  whose minimum external delay is 0.
