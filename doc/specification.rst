Specification of tree_verifier
==============================

The block
---------

The server processor keeps its DRAM encrypted and authenticates it one DDR5
channel at a time. Each of the twelve channels has its own copy of
``tree_verifier``, placed between the channel data path on the west and the
encryption pad generator on the east. For each line that the channel reads,
the verifier returns the line's 56-bit leaf counter to the pad generator, but
only once the counter's path up to the on-chip root has been authenticated.

The counters form an integrity tree that lives in DRAM. We fetch its nodes
north, receive them on the west edge, keep them in a 16 KB node cache, hash
them with four ChaCha-based engines and compare each result with the MAC that
the node carries. A node that has passed stays in the cache as verified, so
most lookups hit.

The block is one flat level in ASAP7 with 13 SRAM macros and no hardened
partition. The ports, handshakes, status codes and registers are specified in
``interface.rst``, and this document does not repeat them. The integration
notes are in ``integration.rst``.

How a lookup is served
----------------------

A lookup carries a line index and an 8-bit walk tag. It is captured on the
west edge, reads the tag macros of the leaf's set and the data macros that
hold its counter, and in the next cycle compares the tags and selects the
counter. If the leaf is cached and verified, the counter goes east two cycles
later.

On a miss the lookup becomes a walk. The walk looks for the lowest ancestor
that is already verified, reserves a cache slot for each node below it, and
sends one fetch north for each of them, all at once. Nodes come back on the
fill port in any order. Each node is hashed as soon as its parent counter is
known, and nodes are marked verified from the top down. When all nodes on the
path have passed, the walk re-enters the lookup pipeline as a replay, which
now hits and leaves through the same select and response registers as any
other hit. If a node fails, the walk answers INTEGRITY instead.

Tree and nodes
--------------

The tree is 8-ary with a depth D from 1 to 8 (register DEPTH). Level 0 holds
the leaves. A node of level L on the path of line X has index
I = X >> 3(L+1), and its memory line address is
``TREE_BASE + (L << 24) + I``. Each node holds eight 56-bit counters and a
64-bit MAC in 512 bits. The line's counter is counter X mod 8 of its leaf.
The parent counter of a node is counter I mod 8 of node (L+1, I >> 3), or
root counter I for the top level L = D-1. The eight root counters are
registers (ROOT). A line at or above 8^(D+1) is out of range, which at D = 8
is 2^27 lines or 8 GiB.

As an example, take line 19,715,016 at D = 8 and a tree base of 0x40000000.
The cache set and tag are defined under "Cache slots" below.

===== ========= ============== ===== ======== ======================
Level Index I   Node address   Set   Tag      Parent counter
===== ========= ============== ===== ======== ======================
0     2,464,377 0x0040259A79   9     0x259A7  counter 1 of (1, 308,047)
1     308,047   0x004104B34F   31    0x04B34  counter 7 of (2, 38,505)
2     38,505    0x0042009669   41    0x00966  counter 1 of (3, 4,813)
3     4,813     0x00430012CD   61    0x0012C  counter 5 of (4, 601)
4     601       0x0044000259   9     0x100025 counter 1 of (5, 75)
5     75        0x004500004B   27    0x100004 counter 3 of (6, 9)
6     9         0x0046000009   41    0x100000 counter 1 of (7, 1)
7     1         0x0047000001   49    0x100000 root counter 1
===== ========= ============== ===== ======== ======================

The line's counter is counter 0 of its leaf. Note that levels 0 and 4 share
set 9 and levels 2 and 6 share set 41, which is the most that any walk asks of
one set.

Node MAC
--------

The node MAC is our own construction, not a standard MAC. It borrows the
ChaCha quarter round and its column and diagonal order from RFC 8439,
sections 2.1 and 2.3, but it is neither the ChaCha20 block function nor any
published authenticator. Its exact definition (initial block, rounds, tweak
and output words) is in ``interface.rst`` under "Node MAC".

A node's identity, its counters and its parent counter come to 531 bits,
which is more than one 512-bit block. We therefore put the counters and the
identity into the initial block and XOR the parent counter into words 14 and
15 after round 6, as a tweak that shares no input bits with anything else.
Word 15 of the initial block carries the channel number (register CHANNEL).
The twelve channels of one processor may share a tree key, and without the
channel number a node copied from one channel's tree to the same position in
another channel's tree would verify there. The level and index in word 14 stop
the same trick between positions of one tree, and the parent counter stops
the replay of an old copy of a node.

Each node on a path is checked against the MAC stored with it. A forged
counter at any level therefore makes the walk answer INTEGRITY.

Worked example
~~~~~~~~~~~~~~

The reference model prints this example with ``python3 model/tree_model.py
--example``. The key is the bytes 0x00 to 0x3F taken as little-endian words,
so key word 0 is 0x03020100. The node holds counters 0x11, 0x22 and so on up
to 0x88 in counters 0 to 7. It is the node of level 1 and index 5, its parent
counter is 0x0000010000002A and the channel number is 3. Word 14 of the
initial block is therefore 0x01000005 and word 15 is 0x00000003, before the
key is XORed in. States are shown as words 0 to 15, four to a row.

After the whitening::

    03020111 25060504 0b0a0908 0f3d0d0c
    13121110 17165114 1b1a1918 1f1e1d49
    45222120 27262524 2b5d2928 2f2e2d2c
    3332b930 37363534 3a3a393d 3f3e3d3f

After round 6::

    94bc4001 b9afc9da 31e74998 49c2effb
    4f759424 3f054af0 95262681 4040eea5
    e3418924 999631a4 93842c60 08a87812
    c909e68a c0ee35dc 4575dbea 5bec294a

After the tweak, where only words 14 and 15 change::

    94bc4001 b9afc9da 31e74998 49c2effb
    4f759424 3f054af0 95262681 4040eea5
    e3418924 999631a4 93842c60 08a87812
    c909e68a c0ee35dc 4575dbc0 5bec294b

After round 12::

    2edef75c af9b0452 089e9973 11a2eab8
    6d723b79 6c4421e7 e50891fe 2930ed5b
    8c60c5dc 92805c30 6439439b e4ec538c
    e52ebd00 a47bb08e b0204ca4 78ad06b8

MAC[63:32] is word 1 XOR key word 1 and MAC[31:0] is word 0 XOR key word 0,
which gives 0xA89D01562DDCF65C. A node with these counters passes only if
its bits [511:448] hold that value.

Units
-----

The cell counts are rough estimates for synthesis, used in the sizing below.

===================== =================================================================== ========
Unit                  Job                                                                 Cells
===================== =================================================================== ========
``lookup_pipeline``   L0 capture, L1 macro and slot state read, L2 tag compare and          2,500
                      counter select, L3 transit, L4 response register
``node_cache``        8 data macros, 4 tag macros, slot state in flops for the 256          9,000
                      slots, per-macro arbitration, set mapping
``walk_table``        32 walks with probes, joins, all-or-nothing allocation, fetch         5,000
                      issue, resolution and replay
``hash_scheduler``    picks a landed node whose parent counter is known, reads the          2,000
                      node and the parent counter, loads a free engine slot
``hash_engine``       ``NUM_ENGINES`` copies (planned 4), each a two-stage round            7,500
                      datapath with two interleaved slots and the MAC compare               each
``response_output``   merges hits, replays and errors into the east register slice         500
``control_registers`` key, root counters, tree base, depth, channel, enable,                2,500
                      invalidate and the error log, in the core domain
``ahb_slave``,        AHB-Lite decode on ``clk_fabric`` and the four-phase handshake          600
``register_bridge``   into the core domain
wrappers              ``data_ram``, ``tag_ram``, ``walk_ram``, ``clock_gate``,
                      ``synchronizer``, ``reset_synchronizer``
===================== =================================================================== ========

Lookup pipeline
---------------

The pipeline has five stages, and a hit spends one cycle in each.

===== =====================================================================
Stage Work
===== =====================================================================
L0    The lookup is captured from the west pins and takes a walk-table entry.
L1    The four tag macros of the leaf's set are read, and so are the data
      macros of the row that holds its counter, the south row for counters
      0 to 3 and the north row for 5 to 7. Counter 4 straddles bit 256 and
      reads both rows. The slot flops of the set are read too.
L2    Tag compare, slot state decision and counter select, in exactly one
      cycle after the registered macro outputs.
L3    Transit towards the east edge. This stage exists for the floorplan.
L4    The response register at the east edge, which drives ``response_*``.
===== =====================================================================

A hit therefore raises ``response_valid`` four cycles after acceptance, one
cycle inside the limit of five. Replays and retries enter at L0 and pass L1
to L4 in the same way.

At L2 a lookup is decided as follows:

* a verified leaf is a hit, and the lookup releases its walk-table entry,
* a pending or landed leaf makes the lookup join the walk that owns it,
* a draining leaf makes the lookup keep its entry and enter L0 again as a
  retry,
* a replay of a resolved walk hits,
* a miss (no matching tag, or a match on a slot whose tag-valid bit is clear)
  turns the entry into a walk that waits for setup,
* an out-of-range line answers RANGE, and while CONTROL.enable is 0 a
  new lookup answers DISABLED and starts no walk.

The join is decided on the slot state after this cycle's walk resolution,
not on the state read in L1. A way that a failure turns draining in the L2
cycle makes the lookup a retry, and one that it turns invalid makes it a
miss. Without this bypass a lookup can join a slot in the cycle that the
slot's walk fails. The failure is decided from the flops at the start of
that cycle and does not see the new join, so the lookup is never answered.
The failure's doomed-slot vector (see "Resolution and replay") therefore
reaches the L2 join logic in the same cycle. It does not touch the counter
select, so the L2 path does not get longer. A hit needs no bypass, because
its counter was read in L1 together with its tag while the slot was
verified, and it is correct even if the way is evicted in the L2 cycle.

An accepted lookup holds its walk-table entry from L0. A lookup accepted on
``lookup_ready`` always takes L0, and a replay or retry takes L0 in a cycle
with no accepted lookup. ``lookup_ready`` is a register. It is low while a
replay or retry waits for L0, so that the waiting walk gets the next cycle,
and otherwise high only while free walk-table entries outnumber the new
lookups in L0 to L2. Replays and retries are not counted, because they
already hold their entries. A miss therefore always finds an entry, and a
replay does not wait for one.

Macro sharing
~~~~~~~~~~~~~

Because the data macros are also used by fills, engine loads and parent
counter reads, a lookup does not always get all the ways that it wants. A
lookup may share a cycle with such an access and skip the macro that the
access uses.
If its tag compare then hits in a way whose data macro did not read the
lookup's set in that cycle, the lookup must not take that macro's output.
It is retried instead, through the replay path, and still answers with the
right counter. For example, a lookup of a verified leaf in set 5 way 2, in the
cycle that a fill writes set 9 way 2, sees a tag hit in way 2, but the way 2
data macro holds whatever it last read. The lookup goes round again.

The tag macros serve the lookup in L1 first. Probe reads and the tag writes
of walk setup use the cycles without a lookup in L1. A stream of hits can
keep L1 busy in every cycle, so the wait of setup must be bounded, for
example by holding ``lookup_ready`` low for one cycle once setup has waited
a set number of cycles for the tag macros.

Cache slots
-----------

The cache has 64 sets of 4 ways, 256 slots of one node each. A slot's node
data sits in two data macros (way w, half h, where half 1 is bits 511:256)
and its tag in the tag macro of its way. Everything else about a slot is in
flops, where the control logic can read and write it in one cycle.

The set of a level-L node with index I is {L[1:0], I[3:0]} and its tag is
{L[2], I[23:4]} (21 of the tag macro's 28 bits, the rest written 0). Only
levels L and L+4 can share a set, so a walk needs at most two ways of
any set. All-or-nothing allocation can therefore always be met once other
walks have released their pins. A fetch carries the slot tag {set, way}.

==========  =================================================================
State       Meaning
==========  =================================================================
invalid     free, holds no node
pending     reserved by a walk, fetch issued, waiting for the fill
landed      filled, not yet verified
verified    MAC matched and the parent is verified
draining    the fetch is still out for a walk that has failed
==========  =================================================================

Besides its state, each slot holds:

* a tag-valid bit, cleared when the slot is reserved and set when its tag
  write has been done,
* a MAC-ok and a MAC-failed flag, one of which the engine result sets,
* a pin count of the walks that refer to it,
* its owning walk, its level and the way of its parent,
* a hash-busy flag, set when an engine loads the slot's node and cleared
  when the engine's result comes back.

Lookups and probes ignore a tag match while the slot's tag-valid bit is clear.
Until the tag write lands, the tag macro still holds the tag of the node that
the slot held before, and a lookup of that old node would otherwise join the
new walk. A probe reads the tag and the tag-valid bit of each way in the same
cycle.

A slot can be allocated when its pin count is 0, its hash-busy flag is clear
and it is invalid or verified. Invalid slots of the set are taken before a
verified one is evicted. Pending, landed and draining slots are never taken.
The hash scheduler takes a node's identity from the owning walk's line index
and the slot's level, which also gives it the parent's set and counter index.

In one cycle a slot's pin count can take an L2 join, a probe's pin or join,
a reservation and the releases of walks that answer. The count adds all of
them.

Walks
-----

A walk belongs to one walk-table entry. The walk table macro holds the static
fields (walk tag and the 27-bit line index) and flops hold everything that
changes.

Setup
~~~~~

Setup handles one walk at a time. The walk probes its path from level 0
upward, one tag read a cycle, and stops at the first of these:

* a verified node, which it pins, because its counter is the parent counter
  of the level below,
* a pending or landed node, which it joins, taking that node's outcome as its
  own from that level up,
* the root, once level D-1 has been probed without a stop, because the top
  node's parent counter is a root register.

A probe decides in the cycle after its tag read, on the slot state after
that cycle's walk resolution, as a lookup does at L2. A match on a way that
has turned invalid counts as no match, and one on a way that has turned
draining as a draining node. A probe that went by the state it read could
join a slot that a failure had just turned draining, and no result would
ever come for it.

The walk then reserves a slot for each node below the stop, in the slot
flops and in a single cycle, or reserves none. If any set has no allocatable
slot, or a probe has found a draining node, the walk releases the pin or
join that it took and goes back to the setup queue holding nothing. Its next
setup probes again from level 0. No walk holds slots while it waits for
more, and walks waiting for slots cannot deadlock on ancestors that they
pinned themselves.

After a successful reservation the tag writes drain, one a tag macro each
cycle, and setup ends when they are all done. The next walk's probes therefore
see them. A second miss on the same nodes, even one that passed L2 before the
first walk was set up, joins instead of fetching again. Setup takes at most
18 cycles for a full-depth walk, which is less than the 26 cycles a walk that
the engines allow.

Fetch, fill and hashing
~~~~~~~~~~~~~~~~~~~~~~~

The fetches of a walk go north on consecutive cycles, each with its slot tag.
Fills land in any order. A fill whose tag names a pending slot writes both
data macros of its way and moves the slot to landed. A fill for a draining
slot is dropped and returns the slot to invalid. A fill for an invalid,
landed or verified slot is dropped and logged as STALE_FILL. A stale fill
for a pending or draining slot cannot be told apart from the real one, and
only the memory side's discard of its fetches at a core reset (see "Resets")
keeps such fills out.

A landed node is ready to hash once its parent counter is available, that is
when the parent is landed or verified, or is the root. The hash scheduler
reads the node and the parent counter and loads an engine slot in the same
cycle that the slot frees, because the engines have no slack at the target
rate. A matching result sets MAC-ok. A node becomes verified when it has
MAC-ok and its parent is verified. Verification therefore runs from the top
down.

A slot whose node is in an engine keeps its hash-busy flag, and so cannot be
allocated, even after a failure has made it invalid. A result that finds its
slot invalid is discarded. A late match therefore cannot mark a node that has
since been placed in the same slot. A result for a pending, verified or
draining slot cannot occur.

Resolution and replay
~~~~~~~~~~~~~~~~~~~~~

A walk refers to the slots that it owns, joined or pinned. It resolves when
each of them has a result, that is, when the slot is verified, has failed its
MAC, or lies below a failed slot through the parent ways. The chain of a
joined walk is reached through those parent ways, so a joiner sees the
outcome of the nodes above its join.

If all nodes passed, the walk re-enters the lookup pipeline as a replay. Its
leaf is verified and pinned, and the replay hits and sends the counter east
through L2 to L4. The walk then releases its pins and its entry. Every OK
answer comes from such a replay, while INTEGRITY answers go from the walk
table to the response output directly.

If a MAC check failed, the nodes above the highest failure are verified. The
walk that owns the slot of the highest failure runs the failure. A walk that
joined at or below that slot waits for the owner, so exactly one walk starts
each failure. The failure dooms the failed slot and every pending or landed
slot whose parent ways lead to it, and these form its doomed-slot vector of
one bit a slot. Doomed slots that are landed become invalid, and pending ones
become draining. A doomed slot whose fill lands in the same cycle becomes
invalid, because as draining it would wait for a fill that has already come,
and as landed it would have no owning walk.

Every walk that refers to a doomed slot answers INTEGRITY. That is the owner,
walks that joined directly or through another walk, and a walk still in setup
with a join on a doomed slot, which leaves setup. All of them are marked in
the cycle of the failure, and each keeps its pins until it has answered, so
no doomed slot can be allocated before the last of them has answered.
Otherwise a joiner that answered first could free a slot and leave the owner
without an answer. A walk on another branch that only joined or pinned an
ancestor of the failed slot is not affected. The failure is logged once, not
once for each walk that answers INTEGRITY.

Slots stay pinned while any walk refers to them.

Hash engine
-----------

Each engine has one round datapath in two pipeline stages and two node slots
that alternate through it, following the dual-state interleaving of
"Dual-state ChaCha20 hardware", section III. Stage A computes the first half
of all four quarter rounds (add, XOR, rotate by 16, add, XOR, rotate by 12)
and stage B the second half (rotates by 8 and 7). While one slot is in stage
A the other is in stage B, and both stages work in each cycle.

A node takes 13 passes of two cycles: the load with the key whitening, then
12 rounds. The parent counter tweak is applied between rounds 6 and 7, and the
whitening, the tweak and the MAC compare are kept out of the add chain. Each
slot thus finishes a node every 26 cycles and each engine retires one MAC per
13 cycles. An engine holds 2 x 512 state bits and about 140 bits of context a
slot (stored MAC, parent counter, cache slot, pass count). A result that is
not taken holds its slot.

Clocks
------

Everything runs on ``clk_core`` except the AHB slave and the fabric half of the
register bridge, which run on ``clk_fabric``.

============== ========== ===================================================
Clock          Period     Notes
============== ========== ===================================================
``clk_core``   909 ps     1.1 GHz, skew at most 80 ps over register clock pins
``clk_fabric`` 2.5 ns     400 MHz, asynchronous to ``clk_core``
scan shift     10 ns      both clocks in mode ``shift``, every port 3.0 ns
                          each way
============== ========== ===================================================

The timing targets use 27 ps of setup and 8 ps of hold uncertainty, the SS
corner at 0.63 V and 100 C with 5% OCV, and hold also at FF.

The only crossing is the register bridge, described below. Its request,
acknowledge and recovery flags cross through two-flop synchronizers, and its
data registers are held steady while the other side reads them.

Clock gates sit behind the ``clock_gate`` wrapper, which holds an ASAP7
integrated clock gate with its test enable on ``scan_en``. They gate the engine
slots and the fill and lookup data registers. A register behind a clock gate
only sees a synchronous reset on an edge, so the enable of every gate that
feeds a register with a reset must be forced on while that reset is asserted.

The fakeram macros need 50 ps of hold at all corners, against 33 ps clock to
output of a register at FF. The hold figure comes from the typical-only fakeram
model and is an estimate. Fixing that with delay cells would cost buffers on
all 2,360 macro inputs. Instead the macro clock pins are taken from an earlier
point of the ``clk_core`` tree, about 50 ps ahead of the registers. That meets
hold at the macro inputs and gives the L2 select stage 50 ps more. The paths
into the macros lose the same 50 ps, and they have more than 300 ps to spare.
The skew target is measured over register clock pins only, and the macro offset
is reported beside it (design review item R11).

Scan
~~~~

The modes are ``func`` and ``shift``, with full scan in 16 chains. Chains 0 to
14 are on ``clk_core`` and chain 15 on ``clk_fabric``. No chain mixes clocks,
and none ends on the first stage of a synchronizer. The chains are stitched in
the layout.

Register bridge
---------------

An AHB access to a core register crosses the bridge as one four-phase
handshake. The fabric side holds the address, write flag and write data and
raises its request. The core side sees the request through its synchronizer,
passes the access to the control registers, which answer in the next cycle,
holds the read data and error flag, and raises its acknowledge. The fabric
side sees the acknowledge through its own synchronizer, takes the reply and
drops the request, and the core drops the acknowledge once it sees the
request low. The fabric side starts no new access until it has seen the
acknowledge fall.

Each side also has a recovery flag, which its reset sets and which the other
side reads through a synchronizer. The core lowers its flag once its
synchronizers have settled, two cycles after its reset ends. If it then finds
a request still up from before its reset, it refuses it. The refused access
is answered with ERROR through the normal acknowledge and never reaches the
control registers. The fabric keeps its flag up after its reset until the
core has acknowledged it, then lowers it and waits for the acknowledge to
fall before it accepts an access. While the AHB slave sees the core's flag it
answers core register accesses with ERROR, and while the bridge recovers it
holds an access in wait states.

Resets
------

Each reset pin reaches only the reset synchronizer of its domain, and the
synchronized reset acts synchronously, because no ASAP7 scan flop has an
asynchronous reset. A reset therefore needs its clock to run. With a
synchronizer of two flops, registers are cleared at the third or fourth
edge after the pin falls and run again from the third or fourth edge after it
rises. Every ready and valid output is a register cleared by the synchronized
reset, so outputs only switch on their clock edge, and no port accepts a
transfer while the logic behind it is in reset.

A core reset alone clears the cache, the walks, the engines, the pipelines,
the configuration and the error log. Lookups accepted before it get no answer.
The memory side is reset by the same pin and discards the fetches in flight,
so no fill of an old walk can land in a reused slot. The AHB side does not hang
on a core reset. An access that the bridge was carrying is answered with
ERROR, either by the AHB slave once it sees the core's flag or by the core's
refusal after it.

A fabric reset alone clears the AHB slave and the fabric half of the bridge,
and ``ahb_readyout`` stays low until it ends. The transfer that the fabric
side held is dropped. A write that the core side had already taken completes,
and otherwise it is not performed. The core cannot perform a partial or
corrupted write, because the bridge's data registers have no reset and the
core only takes them while the request is up.

Minimum lengths
~~~~~~~~~~~~~~~

=================== =========================
Reset               Minimum length
=================== =========================
``rst_core_n``      16 ``clk_core`` cycles
``rst_fabric_n``    8 ``clk_fabric`` cycles
=================== =========================

Because the pin is asynchronous, a pin held low for N cycles keeps the
synchronized reset high for at least N - 1 cycles, whatever its phase. One edge
of synchronized reset clears all registers that have a reset, provided that
clock gates in front of such registers are open during reset. Wide data
registers without a reset need none, because the valid bits beside them are
cleared. The macros keep their contents, but no slot is valid after reset, so
nothing reads them as data. A node half way through an engine and the contents
of the pipelines are dropped at that same edge through their valid bits and
pass counters.

The bridge's recovery handshake keeps the two sides consistent after a reset
of any length that the synchronizer catches, because each flag stays up until
the other side has answered it. The minimum lengths are chosen so that
recovery is also prompt.

For a core reset of 16 cycles the synchronized reset is high for at least 15
cycles, and the core's flag for two more, 17 cycles or 15.5 ns. The fabric's
synchronizer needs the flag steady across at most three fabric edges (7.5 ns)
to show it. The AHB slave therefore sees the core in reset during the reset
itself and answers at once. The flag is up for about twice as long as the
synchronizer needs.

For a fabric reset of 8 cycles the synchronized reset is high for at least 7
cycles, or 17.5 ns, and the fabric's flag is up from its first edge. The core
sees the flag after at most three core edges, finishes an access it had
already taken in one more, and raises its acknowledge at the next, about
4.5 ns in all. The acknowledge is therefore up before the fabric leaves reset,
and the fabric needs only the return half of the handshake before it accepts
an access.

When both resets are asserted together, each must meet its own length, and no
order between their edges is needed. If the fabric side recovers first, it
sees the core's flag and answers core register accesses with ERROR until the
core has recovered and acknowledged the fabric's flag. If the core recovers
first, it acknowledges the fabric's flag as soon as it sees it.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The unit estimates add up to about 52,000 synthesized cells with four
engines. Placement adds repair, clock tree and hold cells, and the
target of about 48,000 counts placed standard cells. After the first synthesis
and placement ``NUM_ENGINES`` is set, within 3 to 5, to come nearest that
target. The walk rate moves with it (26 x 4 / N cycles a walk, so 34.7 with
three engines and 20.8 with five).

Standard cells come to about 7,700 um2, from about 11,000 scan flops at
0.365 um2 and 37,000 other cells at about 0.10 um2. The 13 macros take
12,902 um2.

============================ ======= ============== ==========
Macro                        Count   Size (um)      Area (um2)
============================ ======= ============== ==========
``fakeram7_64x256``          8       33.25 x 46.8   12,449
``fakeram7_64x28``           4       14.63 x 6.0    351
``fakeregfile_32x46``        1       6.08 x 16.8    102
============================ ======= ============== ==========

At 53% starting utilization (cells and macros over the core) the core is
about 38,900 um2, and at 1.3:1 with the long side east to west that is
225 x 173 um. The outline is fixed at RTL freeze from the first synthesis.

Engine stage
~~~~~~~~~~~~

The engine stage (input mux, 32-bit add, XOR, 32-bit add, XOR, with the
rotates as wiring) is the longest logic path. Its budget at SS is the period
less the setup uncertainty and a setup time of 25 ps, with the 5% late
derate on the logic and on a clock to output of 67 ps (SDFH at SS)::

    (909 - 27 - 25) / 1.05 - 67 = 749 ps

The estimate with LVT cells is about 750 ps before wires, and the carry paths
of the adders need SLVT to close. The stage count is decided in the trial
netlist from placed SS timing of the whole block with scan flops, before RTL
freeze. If the two-stage round stays more than 5% of the period short, the
engine moves to four stages of one add and XOR each with four slots, still one
MAC per 13 cycles, at about 1,300 more flops an engine. The engine regions are
sized for that case from the start (design review item R1).

Lookup select
~~~~~~~~~~~~~

The L2 path runs from the macro clock through the macro's registered output
(218 ps in the typical-only Liberty, 240 ps with the 10% derate for typical
views), about 60 ps of wire, and about 300 ps of tag compare, way select and
counter select. That is about 600 ps, or about 650 ps with derates and setup,
against the 882 ps left after the setup uncertainty, plus the 50 ps that the
early macro clock adds.
Each slack through a macro rests on the typical-only fakeram model and is an
estimate.

Port budgets
~~~~~~~~~~~~

Every input goes straight into a register and every output comes straight from
one. The time left inside the block is the period less the external delay and
the setup uncertainty.

=========== ================ ============== ========================================
Edge        External delay   Left inside    Consequence
=========== ================ ============== ========================================
west        400 ps           482 ps         lookup and fill registers at the west
                                            edge, fill registers at the channel
                                            mouths of the data macro rows
east        450 ps           432 ps         response register at the east edge
north       360 ps           522 ps         fetch register near the north gap
AHB (south) 1.0 ns           1.47 ns        against ``clk_fabric``, no constraint
                                            on placement
=========== ================ ============== ========================================

Throughput
~~~~~~~~~~

A full-depth walk hashes eight nodes. Each engine retires one MAC every 13
cycles, so four engines give eight MACs, one walk, every 26 cycles. The other
resources a walk uses, against the same 26 cycles, are these.

================== ======================================================= ==========================
Resource           Use by one full-depth walk                              Capacity in 26 cycles
================== ======================================================= ==========================
engine slots       8 nodes x 26 cycles                                     4 engines x 2 slots x 26
fetch, fill ports  8 each                                                  26 each
tag macros         1 lookup, up to 8 probes, 8 tag writes, 1 replay        26 each
data macros        8 fill writes and 8 engine loads (2 macros each), up    26 each, different ways
                   to 8 parent reads (1 macro), 1 replay                   in parallel
walk setup         at most 18 cycles                                       26
================== ======================================================= ==========================

The engines have no slack at the target, which is why the scheduler must load
a slot in the cycle that it frees. The other resources have room, so fills,
probes and replays can wait for a macro without lowering the walk rate.

Walk table occupancy
~~~~~~~~~~~~~~~~~~~~

At 100 cycles of memory latency a full-depth walk lives about 170 cycles,
from up to 18 cycles of setup, 8 cycles of fetch issue, the memory's 100
cycles, 26 cycles for a MAC and the verification and replay after it. At one
walk every 26 cycles that keeps about 7 walks in flight, well inside the 32
entries. The rest covers longer memory latency, walks that join, and the
entries held by lookups in L0 to L2.

First floorplan
---------------

The floorplan follows the data flow. The 512-bit fill bus enters on the west
edge and must reach eight data macros and four engines, and the counters leave
on the east edge. The macros therefore take the west and the engines the east.
The sketch is not to scale.

::

                       fetch pins
   +--------------------------+--+--------------------------+-----------+
   |  MY    | ch |  R0        |  |  MY    | ch |  R0        |           |
   |  north row, bits 511:256 of ways 0 to 3                |           |
   +--------------------------+--+--------------------------+  engines  |
 W | lookup | tag and walk | lookup pipeline, | way  | hash |           | E
   | regs   | macros       | slot state       | mux  | sched|           |
   +--------------------------+--+--------------------------+           |
   |  MY    | ch |  R0        |  |  MY    | ch |  R0        |           |
   |  south row, bits 255:0 of ways 0 to 3                  |           |
   +--------------------------+--+--------------------------+-----------+
                      clk_core, rst_core_n          AHB, clk_fabric, scan

The data macros lie in two rows flush with the north, south and west core
edges. The north row holds the upper halves of ways 0 to 3 and the south row
the lower halves. Because all pins of a fakeram are on one M4 edge, each row
has two facing pairs, one macro in MY and one in R0 with a 20 um channel
between them. A pair is 86.5 um wide and a row spans about 177 um. Between the
rows there is a band of about 79 um.

Fill bits 511:256 enter on the north half of the west edge and bits 255:0 on
the south half. Pins beside a macro row use M6, which passes over the macros,
and the fill registers sit at the channel mouths, within the west budget.
Lookup pins take the middle of the west edge. Fetch pins go in the gap between
the north pairs, ``clk_core`` and ``rst_core_n`` in the gap between the south
pairs, and AHB, ``clk_fabric`` and scan on the south edge east of the south
row. Response pins are on the east edge, with the response register beside
them.

The band holds, from west to east, the lookup registers, the tag and walk table
macros, the lookup pipeline and slot state, the per-row way multiplexers at
the channel mouths, and the hash scheduler.

The engines take the east column beyond the rows (about 48 um wide) and the
east 30 um of the band, about 10,700 um2. Each engine has its own placement
region. Four two-stage engines come to about 4,400 um2 of cells, 41% of that
area, under the 45% allowed at synthesis. The four-stage variant would come to
about 6,300 um2, 59%, and still fit without moving a macro (design review item
R12).

Power grid and IR
-----------------

The grid has M1 and M2 follow-pins, M5 and M6 straps, M7 straps that share
their layer with signal tracks, and wide M8 and M9 straps under the bumps.
Signals use M1 to M7 only. Each rail's bumps are on a 50 um pitch, with VDD
and VSS offset by 25 um in x and in y. Each bump is a 16 um square pad, and the
IR analysis takes as sources the points of the M9 straps under each pad
rather than one point a bump, which would overstate the drop.

The power virus is a phase of the workload run that keeps all engines busy,
sends fills back to back with alternating-bit counters while fetches are
outstanding, and touches every macro in each cycle, all within 20,000 cycles.
The target is 3% static drop per rail at 1.25 times the power-virus power.
Static drop is linear in current, and that is 3 / 1.25 = 2.4% at the
power-virus power itself, which is the limit that the IR run checks.

The fakeram Liberty already gives each macro 3.09 mW at 1.1 GHz from its
clock alone (1.345 pJ for each clock edge, both edges counted, plus 0.13 mW
of leakage), and 6.05 mW for the two-clock register file. The requirement
takes each 64x256 macro at 4 mW and each smaller one at 1 mW. The IR run
therefore adds 0.91 mW to each 64x256 macro and nothing to the smaller ones,
which the model already puts above 1 mW. Macros come to about 50 mW and the
block to about 95 mW over 0.039 mm2, or 2.4 W/mm2. With pad-wide sources we
expect about 2% against the 2.4% limit. The M8 and M9 straps are sized
first, and the engine regions get denser M5 to M7 straps, set from the first
IR map. These power figures rest on the typical-only fakeram model and are
estimates (design review item R2).

Protocol model
--------------

The slot and walk rules in "Cache slots" and "Walks" are model-checked with
two Murphi models in ``model/murphi/``, which the Rumur model checker
translates into a C checker. Both models pass at the sizes below.

``slot_messages.m`` is the message model. Every fill, hash result, walk step
and response is one atomic step that can come in any order and after any
delay, and a message that a slot's state does not expect stops the check with
an error. ``lookup_pipeline.m`` is the cycle model. One rule is one clock
cycle of L0 capture, the L1 read of tags, slot flops and counters, the L2
decision, and walk setup (probe read, probe decision, reservation and tag
write drain). The tag macros, data macros, slot flops and walk table are
separate state, so the model sees every decision that is taken on a value
read a cycle earlier.

Sizes
~~~~~

Both models keep every node in one set. Their leaves A, B and C stand for
leaves 0, 16 and 32, and their upper level for level 4, whose node 0 shares
set 0 with those leaves. Levels 1 to 3 lie in other sets and are left out, so
a walk's chain is leaf, level 4 and root.

=================== ===== ===== ===================== ==============================
Model               Ways  Walks Lines on leaves       Faults in a run
=================== ===== ===== ===================== ==============================
``slot_messages``   3     3     two on A, one on B    2 tampered fills, 1 stale fill
``lookup_pipeline`` 3     2     two on A, one each on 2 failed MACs
                                B and C
=================== ===== ===== ===================== ==============================

The message model needs three walks, because an indirect joiner takes three
(walk C joins leaf A, which walk B owns after joining walk A's level-4 node).
The cycle model needs a fourth node, because with three nodes in three ways
no verified way is ever evicted. It keeps two walks, because three walks with
four lines had not finished after five minutes, at 8.9 million states and
still growing. With two walks lookups outnumber walk entries, so the
``lookup_ready`` rule is exercised.

Properties
~~~~~~~~~~

================================= ===============================================
Property                          How it is checked
================================= ===============================================
Each lookup answered exactly once An outstanding flag per line, set at acceptance
                                  and cleared by the one response, which asserts
                                  that it was set. An invariant counts exactly
                                  one walk or pipeline stage for each
                                  outstanding line.
No lookup lost or stuck           A liveness property per line, so that from
                                  every reachable state a state without that
                                  lookup outstanding can be reached. Stuck
                                  states are reported as well.
OK carries its line's counter     At every hit and replay the counter read must
                                  come from the line's own leaf and from
                                  authentic data.
No match on a clear tag-valid bit The compare qualifies every way with the
                                  tag-valid bit read in L1, and the counter check
                                  above fails when it does not.
No node in two slots              Invariant over all pairs of valid slots.
No second fetch of a node         Invariant over the fetches out, and an
                                  assertion that a reservation never fetches a
                                  node that any slot holds.
One owner a slot                  The owner must be a live walk that holds the
                                  slot as its own, and no other walk claims it.
Pin counts                        Every slot's pin count equals the number of
                                  walk references to it.
At most two ways a set per walk   Assertion at every reservation.
Draining slots never allocated    Assertion at every reservation, and an
                                  invariant that a draining slot has its fetch
                                  out, so its fill will come.
MAC-ok only on its own contents   A hash result carries the contents that it was
                                  computed on, and only a landed slot that still
                                  holds them may take it.
Nothing tampered is verified      Invariant on every verified slot, and every
                                  failure must start from a slot with tampered
                                  data.
================================= ===============================================

Cover statements name the cases that each model must reach. Among them are a
stale fill dropped, a late hash result discarded, a draining slot freed by its
fill, a failed reservation, a verified slot evicted, a probe that joins and
one that pins at level 4, a lookup that joins at the leaf, an indirect joiner
that answers INTEGRITY, every walk answering INTEGRITY from one failure, a
walk in setup caught by a failure, a stale tag hidden by its tag-valid bit, a
lookup that skips the way being filled, and ``lookup_ready`` low for want of a
walk entry. Rumur counts a cover that is never reached as an error, so a run
that passes has reached all of them.

Results
~~~~~~~

The figures below were measured with two checker threads, Rumur 2025.02.02
and gcc 12.4 at ``-O2 -mcx16``. With one thread the state and rule counts
are the same, and the wall times are 27.9 s and 71.9 s.

=================== ========= =========== =========
Model               States    Rules fired Wall time
=================== ========= =========== =========
``slot_messages``   227,278   1,763,231   15.4 s
``lookup_pipeline`` 901,201   2,223,906   53.6 s
=================== ========= =========== =========

The message model passed once its own bookkeeping was right. The cycle model
found three faults in the rules as first planned. All three are fixed in the
model and in the sections above.

1. Fill and failure in one cycle. Line 1 misses, and its walk reserves leaf A
   and the level-4 node. The level-4 node lands and fails its MAC, and in the
   cycle that the walk runs the failure the leaf's fill lands too. If the slot
   goes draining, it waits for a fill that has already come and every later
   lookup of leaf A waits for ever. If it goes landed, it has no owning walk.
   The slot now becomes invalid ("Resolution and replay").
2. Probe decision on a stale read. Lines 0 and 1 miss. Line 1's walk owns
   leaf A and level 4, and level 4 fails. Line 0's walk reads the tags for its
   level-0 probe in the cycle that the failure turns leaf A draining, and one
   cycle later it joins the draining slot on what it read. No result comes for
   it, and line 0 is never answered. Probes now decide on the state after the
   walk resolution of their cycle ("Setup").
3. L2 join on a stale read. The same case through the pipeline. Line 0 reads
   leaf A pending in L1, and line 1's walk fails in the cycle that line 0 is
   in L2. The failure is decided from the flops at the start of that cycle and
   does not see the new join, and line 0 is never answered. The L2 join now
   uses the same bypass ("Lookup pipeline").

Rules that the models fixed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan left these rules open or stated them loosely, and the models had to
decide them. They are now stated in the sections above:

* the hash-busy flag of each slot, and what a late hash result does
  ("Cache slots", "Fetch, fill and hashing"),
* which walk runs a failure, which slots it dooms and which walks answer
  INTEGRITY ("Resolution and replay"),
* the allocation order, invalid slots before verified ones ("Cache slots"),
* the release of all references after a failed reservation or a draining
  probe, and the next probe from level 0 ("Setup"),
* the retry of a lookup whose leaf is draining, and the return of a draining
  slot to invalid ("Lookup pipeline", "Fetch, fill and hashing"),
* pin counts that add every update of one cycle ("Cache slots"),
* L0 arbitration, ``lookup_ready`` and the use of the tag macros ("Lookup
  pipeline", "Macro sharing"),
* INTEGRITY answers straight from the walk table, and OK answers only from
  replays ("Resolution and replay"),
* stale fills ("Fetch, fill and hashing").

To see that the checks can fail, twelve rules were taken out one at a time
from copies of the models, with the covers removed so that only the
properties judged them. They were the hash-busy flag (for all slots and for
invalid slots only), the ban on allocating draining slots, the marking of
every walk that refers to a doomed slot, the drop of fills to slots that are
not pending, the tag-valid qualification, the count of lookups in L0 to L2
for ``lookup_ready``, the two bypasses, the invalid slot after a fill and
failure in one cycle, probes from level 0, and the tag-drain rule. Each
removal was caught by an assertion, an invariant, a liveness property or an
unexpected message, except the tag-drain rule (see below).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Levels 1 to 3 and all other sets. The two-ways-a-set assertion cannot fail
  in a two-level chain, so the models do not show the set function (design
  review item R3). The bench covers it with the cold walks of line 0 and line
  19,715,016 at depth 8.
* Core and fabric resets, invalidate, disable, range errors and the register
  side.
* The response port's back-pressure. Responses are taken at once, and the
  cycle model answers at L2 instead of L4.
* In the message model, fetches go out in the reservation step and the
  engines have no limit on their number. The parent counter appears only as a
  condition for a hash load.
* In the cycle model, hashing and the MAC compare are one result event, at
  most one a cycle, and there is at most one fill a cycle. The reads of the
  data macros by the hash scheduler and the engines are left out, and so is
  every data macro conflict other than a fill and an L1 read of one way.
* Fairness. Liveness is checked as "from every state an answer can be
  reached", so a stream of hits that keeps L1 busy and starves probes and tag
  writes is not reported. The bound on that wait is in "Macro sharing".
* The rule that setup ends only when its tag writes have drained (design
  review item R4) is needed but not shown at these sizes. With two walks,
  ``lookup_ready`` keeps too few lookups in L0 to L2 to hold L1 busy for the
  two cycles that would delay a tag write past the next probe read, and with
  three walks the state space is too large. The sequential-lines run of
  ``test=walks`` covers it.

Running the models
~~~~~~~~~~~~~~~~~~

``make model`` runs both models through ``model/murphi/run.sh``, which
translates each model, compiles the checker with gcc at ``-O2 -mcx16`` and runs
it with a limit of 300 s. It uses two checker threads unless
``MODEL_THREADS`` says otherwise. A run fails when Rumur is missing and cannot
be installed, when translation or compilation fails, on any error, violated
property or unreached cover, and on the time limit. The models are not part
of CI.

Verification
------------

The Python reference model in ``model/`` computes node MACs and the outcome
of each lookup for a given memory image. The self-checking testbench drives
every port, with a memory model that returns fills in random order and with
random latency, and checks each response against its prediction.

===================== ==========================================================
Run                   Checks
===================== ==========================================================
``test=workload``     walk rate on hash-bound misses (``FIGURE
                      walk_interval_cycles``, against the target above), then
                      the power-virus phase bracketed by ``FIGURE virus_start_ns``
                      and ``FIGURE virus_end_ns``
``test=hits``         worst hit latency without contention (``FIGURE
                      hit_latency_cycles``)
``test=walks``        joins, sequential lines counting fetches, out-of-order
                      fills at every depth, cold walks of line 0 and line
                      19,715,016 at depth 8, and the directed cases
                      ``reservation_retry`` and ``tag_valid_eviction``
``test=errors``       MAC failures at each level with late fills, repeat lookups
                      of a failed leaf, joiners of a failed walk, range errors
                      and stale fills with their log entries, and the directed
                      cases ``fill_with_failure``, ``probe_at_failure``,
                      ``join_at_failure``, ``late_hash_result``,
                      ``indirect_joiner`` and ``stale_fills``
``test=full``         more than 32 outstanding misses with fills held back, and
                      the directed case ``replay_with_full_table``
``test=reset_core``   core reset alone in mid-traffic, then an access in the
                      first cycle after it
``test=reset_fabric`` fabric reset alone, likewise
``test=reset_both``   both resets together, likewise
``test=bridge``       each reset in every cycle of a bridge transfer
``test=registers``    reset values, access rules, invalidate, key and channel
``test=model``        a scenario generated by the reference model
``test=random``       random mixed traffic
===================== ==========================================================

Every reset run uses the minimum lengths above and starts from a random state.

Directed cases
~~~~~~~~~~~~~~

The directed cases below cover the faults that the protocol model found and
the rules whose removal the models caught. The memory model holds the named fills
and sweeps their delay, so that one run of a case covers the cycle in
question. The cases run at depth 8. Lines 0 and 1 lie on leaf 0, and lines
128, 256 and 384 on leaves 16, 32 and 48. These leaves share set 0 with the
level-4 node 0 above them.

========================== =============== ================================================
Case                       Run             Stimulus and expected result
========================== =============== ================================================
``fill_with_failure``      ``test=errors`` Line 1 from a cold cache with the level-4 node
                                           tampered, and the leaf's fill swept over the
                                           cycles around the level-4 result. One INTEGRITY
                                           for line 1, no STALE_FILL entry, and a repeat
                                           lookup of line 1 that fetches leaf 0 again and
                                           answers INTEGRITY again.
``probe_at_failure``       ``test=errors`` Lines 1 and 0 with the level-4 node tampered,
                                           line 0 sent 0 to 30 cycles after line 1. One
                                           INTEGRITY for each, and no second fetch of leaf
                                           0 while its draining fetch is out.
``join_at_failure``        ``test=errors`` As ``probe_at_failure``, with line 0 timed to
                                           reach L2 in the cycle that line 1's walk fails.
                                           One INTEGRITY for each.
``late_hash_result``       ``test=errors`` Line 0 with the level-4 node tampered, and leaf
                                           0 in an engine when the level-4 node fails.
                                           The memory model then restores the
                                           level-4 node, and misses on lines 128, 256 and
                                           384 need the ways of set 0. Every answer is as
                                           predicted, and no fetch names leaf 0's old slot
                                           before its late result has come back.
``indirect_joiner``        ``test=errors`` Line 128, then line 0, which joins line 128's
                                           walk at level 2 and owns leaf 0, then line 1,
                                           which joins leaf 0, with the level-4 node
                                           tampered. Three INTEGRITY responses, one for
                                           each line.
``stale_fills``            ``test=errors`` Fills with the slot tag of an invalid, a landed
                                           and a verified slot. Each is dropped and logged
                                           as STALE_FILL, and no response changes.
``reservation_retry``      ``test=walks``  Lines 128, 256 and 384 with their fills held
                                           back, so that all four ways of set 0 are
                                           pending, then misses on lines 0 and 1, then the
                                           fills released. One fetch of leaf 0, and every
                                           line answered.
``tag_valid_eviction``     ``test=walks``  A verified leaf evicted by a new walk in its set
                                           while lookups of its old lines are sent in every
                                           cycle. No OK for an old line carries the new
                                           node's counter.
``replay_with_full_table`` ``test=full``   More than 32 misses with fills held back, then
                                           the fills released while new lookups are offered
                                           in every cycle. Every lookup answered once, and
                                           ``lookup_ready`` low in every cycle after one in
                                           which a replay or retry waited for L0.
========================== =============== ================================================
