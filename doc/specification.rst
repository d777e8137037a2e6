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
them with three ChaCha-based engines and compare each result with the MAC that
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
hold its counter, and in the next cycle is compared with the tags and the slot
flops of that set. If the leaf is cached and verified, the counter is
selected and leaves through the east response register one cycle later.

Every other lookup that is in range and meets the verifier enabled becomes a
walk. The walk probes its path for the lowest node that is already verified
or already in flight, reserves a cache slot for each node below it, one a
cycle, and sends a fetch north for each of them.
Nodes come back on the fill port in any order. Each node is hashed as soon as
its parent counter is known. When every node on the path has a result, the
walk marks its nodes verified from the top down and re-enters the lookup
pipeline as a replay. A good replay hits and leaves through the same select
and response registers as any other hit. If a node failed, the replay carries
INTEGRITY instead.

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

The cell counts are from synthesis of the complete RTL at four engines, with
the plan's estimates beside them. The estimates were low, as explained under
"Cells and area".

===================== ============================================================ ======== ===========
Unit                  Job                                                          Planned  Synthesized
===================== ============================================================ ======== ===========
``lookup_pipeline``   L0 capture, L1 macro read, L2 tag compare, decision and      2,500    1,708
                      counter select, admission and replay entry
``node_cache``        8 data macros, 4 tag macros, slot state in flops for the     9,000    17,072
                      256 slots, per-macro arbitration, fill check, pin port
``walk_table``        32 walks with setup, reservation and fetch issue, the hash   5,000    22,418
                      candidate, resolution, replay and release
``hash_scheduler``    reads the candidate node and its parent counter into two     2,000    5,274
                      staging registers, loads a free engine slot, takes results
``hash_engine``       ``NUM_ENGINES`` copies (3), each a two-stage round datapath  30,000   21,530
                      with two interleaved slots, the MAC compare and a result     for four for four
                      queue
``response_output``   east response register and its queue, error event arbiter    500      1,210
``control_registers`` key, root counters, tree base, depth, channel, enable,       2,500    1,934
                      invalidate and the error log, in the core domain
``ahb_slave``,        AHB-Lite decode on ``clk_fabric`` and the four-phase         600      504
``register_bridge``   handshake into the core domain
top level             logic kept in ``tree_verifier``                                       2,997
wrappers              ``data_ram``, ``tag_ram``, ``walk_ram``, ``clock_gate``,              117
                      ``synchronizer``, ``reset_synchronizer``
total                                                                              52,000   74,784
===================== ============================================================ ======== ===========

Lookup pipeline
---------------

The pipeline has three stages in front of the east response register, and a
hit spends one cycle in each.

===== =====================================================================
Stage Work
===== =====================================================================
L0    The lookup register at the west edge captures the lookup from the
      pins.
L1    The four tag macros of the leaf's set are read, and so are the data
      macros of the half that holds its counter, the south half for counters
      0 to 3 and the north half for 5 to 7. Counter 4 straddles bit 256 and
      reads both halves. Replays from the walk table enter here.
L2    Tag compare against the slot flops of the set, decision and counter
      select, in one cycle after the registered macro outputs. The result is
      held in the L2 register.
L3    The response register at the east edge, which drives ``response_*``,
      with a 4-entry queue behind it.
===== =====================================================================

A hit therefore raises ``response_valid`` four cycles after acceptance, one
cycle inside the limit of five.

STATUS.idle is a register that takes the NOR of four busy terms: the
pipeline's, the cache's, the walk table's (walks in use, setup and fetch
queue) and the engines'. The pipeline counts a lookup in L0 only while the
block is enabled, and in L1 and L2 every item but a lookup decided while
disabled, which answers DISABLED and touches nothing. The cache counts its
fill and result stages and every draining slot, whose fetch is still out.
Both rules hold from releases 1.2 and 2.3. The RTL of 1.0 to 2.1 counts
every item of the pipeline and no draining slot.

At L2 a way hits when its tag-valid bit is set, its state is verified, its
tag matches and every data macro that the counter needs was read for this
lookup in L1. The state and tag-valid bits come from the slot flops in the L2
cycle, and the tags and counters from the macros read in L1. A lookup is then
decided in this order:

* while CONTROL.enable is 0 it answers DISABLED, even when it is out of
  range, and starts no walk,
* an out-of-range line answers RANGE and is logged,
* a hit answers OK with the selected counter,
* every other lookup takes a walk-table entry at the end of L2 and becomes a
  walk.

The pipeline never joins a walk and never retries a lookup on its own. A tag
miss, a leaf that is pending, landed or draining, and a hit on a data macro
that was not read all look alike at L2, and walk setup tells them apart when
it probes (see "Setup"). Because the only state that L2 acts on is verified,
a failure in the L2 cycle cannot leave a lookup without an answer. A hit is
correct even if its way is reserved for another node in the L2 cycle, because
its counter was read in L1 together with its tag while the slot was verified.
A reservation in the L1 cycle clears the tag-valid bit before L2 reads it.

Replays come from the walk table and enter L1 in cycles in which L0 is
empty. An OK replay reads the macros like a lookup. If it hits, it answers OK
and its walk is released. If it misses, which happens only when another
access took its data macro, the walk asks for another replay. An INTEGRITY
replay reads no macro and answers INTEGRITY, with a log entry only for the
walk that owns the failed node.

``lookup_ready`` is a register. It is high only when all of these hold:

* free walk-table entries outnumber the lookups in flight, which are those in
  L0, L1 and L2 and the one that a raised ``lookup_ready`` can still admit,
* the response queue and the log queue have room for every item in flight,
  replays included,
* no replay is requested, and none was granted in the last cycle,
* walk setup was not refused a tag macro in the last cycle (see "Macro
  sharing").

A replay is granted at most every third cycle and reaches L1 two cycles after
its grant, when L0 is known to be empty. A lookup that misses therefore always
finds a free entry, a replay never waits for one, and no answer is pushed
into a full response queue.

Macro sharing
~~~~~~~~~~~~~

Each data macro serves one access a cycle. The fill write goes first, then
the hash scheduler's node and parent reads, and then the lookup or replay in
L1. A lookup is granted each macro that it wants separately, and the grants
travel with it to L2, where a tag match in a way whose data macro was taken
does not count as a hit. For example, a lookup of a verified leaf in set 5
way 2, in the cycle that a fill writes set 9 way 2, sees a tag match in way
2, but the way 2 data macro has not read set 5. The lookup becomes a walk,
whose setup finds the leaf verified and pins it, and it answers with the
right counter through an OK replay a few cycles later.

The tag macros serve L1 first, then probes, then the tag writes of walk
setup. A stream of hits can keep L1 busy in every cycle, so the wait of setup
is bounded. After each cycle in which setup was refused a tag macro,
``lookup_ready`` drops for one cycle, which leaves a cycle with no lookup in
L1 shortly afterwards.

Cache slots
-----------

The cache has 64 sets of 4 ways, 256 slots of one node each. A slot's node
data sits in two data macros (way w, half h, where half 1 is bits 511:256)
and its tag in the tag macro of its way. Everything else about a slot is in
flops, where the control logic can read and write it in one cycle.

The set of a level-L node with index I is {L[1:0], I[3:0]} and its tag is
{L[2], I[23:4]} (21 of the tag macro's 28 bits, the rest written 0). Only
levels L and L+4 can share a set, so a walk needs at most two ways of any
set. All-or-nothing allocation can therefore always be met once other walks
have released their pins. A fetch carries the slot tag {set, way}.

==========  =================================================================
State       Meaning
==========  =================================================================
invalid     free, holds no node
pending     reserved by a walk, fetch issued, waiting for the fill
landed      filled, not yet verified
verified    MAC matched and every node above it verified
draining    the fetch is still out for a walk that has failed
==========  =================================================================

Besides its state, each slot holds:

* a tag-valid bit, cleared when the slot is reserved and set when its tag
  write has been done,
* a hash-busy flag, set when the node is sent to an engine and cleared when
  the engine's result is taken,
* a 6-bit pin count of the walks that refer to it,
* its owning walk and its level.

Slots keep no MAC result and no parent way. The owning walk keeps the MAC
result of each of its nodes in its own flops, and the parent of a node
follows from the walk's line index and the ways recorded for its levels.

Lookups and probes ignore a tag match while the slot's tag-valid bit is clear.
Until the tag write lands, the tag macro still holds the tag of the node that
the slot held before, and a lookup of that old node would otherwise hit or
stop at the wrong slot.

A slot can be allocated when its pin count is 0, its hash-busy flag is clear
and it is invalid or verified. Invalid slots of the set are taken before a
verified one is evicted. Pending, landed and draining slots are never taken.

A reservation sets the pin count to 1, for the owning walk. Every other change
goes through one pin port, which takes one update a cycle: an increment when
setup pins its stop, or a decrement when a walk releases a reference. The
port registers the request and the cache applies it in the next cycle, where
an increment is taken only if the slot is still live, that is, tag-valid and
pending, landed or verified.

Walks
-----

Every lookup that becomes a walk takes a walk-table entry at the end of L2.
Entries are allocated in turn after the last one allocated, so a search that
starts just after that entry meets the walks oldest first. The walk table
macro holds the static fields (walk tag and the 27-bit line index), written
at allocation and read for replays. Flops hold everything that changes: the
walk's phase, line bits [26:3], the way chosen for each of its own levels,
its stop slot with a copy of that slot's state (landed, verified, failed),
and four bits for each own level (landed, sent to an engine, result in, MAC
matched).

Setup
~~~~~

Setup handles one walk at a time, taken round robin from the queued walks
that are not waiting. Its probes go out one a cycle from level 0 upward,
each reading the tags of one set. A probe decides in the cycle after its tag
read, on the tags that it read and on the slot flops of the deciding cycle.
Probes are issued without waiting for the decision, and those beyond the stop
are dropped. For levels 4 to 7, the way already chosen for level L-4 in the
same set is left out of both the match and the choice of a free way. Each
probe finds one of these:

* a match (tag-valid, not invalid) on a draining slot, which sends the walk
  back to the queue to wait on that set,
* a match on a pending, landed or verified slot, which is the stop,
* no match and an allocatable way, which makes the level one of the walk's
  own levels with that way, and at level D-1 makes the root the stop,
* no match and no allocatable way, which sends the walk back to wait on that
  set.

The stop is pinned through the pin port one cycle after the decision, and the
cache checks the slot again in that cycle. If a failure has just made the
slot draining or invalid, the pin is not taken, and the walk goes back to the
queue without waiting and probes again from level 0. With the pin the walk
copies the stop's state, and from then on it follows the stop's fill and
resolution events. A stop that is pending or landed means that the walk has
joined the walk that owns it and takes that node's outcome as its own from
that level up.

Reservation starts only once every own level has a free way and the stop
holds its pin, so it cannot fail part way. The slots are reserved one a
cycle from level 0 upward. Each reservation makes its slot pending with a
pin count of 1, clears its tag-valid bit, records the owner and level, and
queues the fetch. The tag write goes in the same cycle when the tag macro is
free, or later otherwise, and setup ends when the last tag write is done. The
next walk's probes therefore see every tag of this one, and a second miss on
the same nodes stops at them instead of fetching again. Without contention
for the tag macros, setup of a full-depth walk takes 17 cycles (8 probes, one
decision and 8 reservations).

A walk that goes back to the queue holds no pin and no slot, so walks waiting
for slots cannot deadlock on ancestors that they pinned themselves. A waiting
walk wakes when a slot of its set may have been freed, by a pin release, a
discarded engine result or a fill that ends a draining slot, and its next
setup probes again from level 0.

Fetch, fill and hashing
~~~~~~~~~~~~~~~~~~~~~~~

Fetches go north in the order of their reservations, each with its slot tag,
through a 3-entry queue behind the fetch register. Reservation pauses while
the queue is full. Fills land in any order, and ``fill_ready`` is low only
during reset, because the fill write has the first claim on its data macros.
A fill is checked against its slot in the cycle after it is taken. A fill
whose tag names a pending slot writes both data macros of its way, moves the
slot to landed and tells the owning walk. A fill for a draining slot is
dropped and returns the slot to invalid. A fill for an invalid, landed or
verified slot is dropped and logged as STALE_FILL. A stale fill for a pending
or draining slot cannot be told apart from the real one, and only the memory
side's discard of its fetches at a core reset (see "Resets") keeps such fills
out.

A node is ready to hash once its walk has finished setup, the node has landed
and its parent counter is known, that is, when its parent is an own level that
has landed, a stop that has landed or is verified, or the root. Nodes below a
known failure are not sent. The walk table offers the hash scheduler one
candidate at a time through two registers, taken from the oldest walk with a
ready node, top level first. The slot's hash-busy flag is set from the second
register, and a walk cannot be resolved while one of its nodes is between the
two. The scheduler reads the node and its parent counter into two staging
registers and loads the front one into the first engine with a free slot, so
that a slot is loaded in the cycle that it frees.

Results are taken from the engines round robin into a 2-entry queue. The
cache takes one in a cycle without a fill, because fills and results share
one slot read. A result for a landed slot goes to its owning walk as that
level's MAC result. A result for a slot that is no longer landed belongs to a
failed walk, and it only clears the hash-busy flag. Because a busy slot cannot
be allocated, a late match can never mark a node that has since been placed in
the same slot. A node becomes verified only when its walk is resolved.

Resolution and replay
~~~~~~~~~~~~~~~~~~~~~

A walk can be resolved once its stop has a result (verified or failed, or
the stop is the root) and, from its top own level down, every level has
passed until the first one that failed. If all have passed, the walk is
good. If an own level failed, the levels above it are good and that level and
those below it fail, and this walk logs the failure. If the stop failed,
every own level fails and the walk logs nothing, because the walk that owns
the failed node logs it.

One sequencer handles resolution and release, for one walk at a time and one
slot a cycle, and takes a release before a resolution. Resolution sends the
walk's own slots to the cache from the top level down. Good slots become
verified, failed landed slots invalid and failed pending slots draining. A
failed pending slot whose fill lands in the same cycle becomes invalid,
because as draining it would wait for a fill that has already come, and as
landed it would have no walk. Each event is passed a cycle later to every
walk whose stop is that slot, so a joined walk sees its stop turn verified or
failed. A failure thus reaches indirect joiners too, because a walk whose stop
failed fails each of its own levels in turn when it is resolved.

A joined walk whose stop fails while the walk is still in setup finishes its
reservations and fetches before it is resolved. Its answer is still INTEGRITY,
and the fetches are wasted and drain.

After resolution the walk asks for a replay, OK or INTEGRITY (see "Lookup
pipeline"), lowest entry first. Once its answer has left L2, the sequencer
releases the stop's pin and then the pins of its own levels from the top,
one a cycle, and frees the entry. Every walk keeps its pins until it has
answered, so no failed slot can be allocated before every walk that refers to
it has answered INTEGRITY. A walk on another branch that only joined or pinned
an ancestor of the failed slot is not affected.

Cache and walks of release 2.0
------------------------------

Release 2.0 keeps everything that the ports, the lookup pipeline and the
hash engines see of the cache and the walks, and rebuilds how the node cache
and the walk table store their state. In the 1.1 netlist these two units
come to 17,560 and 22,603 cells (``runs/21_cells_1_1.txt``, made by ``make
cell-report`` from the synthesis of 1.1; the figures under "Units" are from
the earlier synthesis of 1.0), against targets of 11,000 and 7,500.

====================================================== ======= ==========
Where the 1.1 cells go                                 Cells   Unit
====================================================== ======= ==========
slot flops (state, tag-valid, busy, pins, owner,       4,864   node_cache
level) and their clock gates                           + 768
per-slot update of state, tag-valid and busy, with     5,550   node_cache
the decoders of the slot events
pin count read and increment (256 ways)                2,269   node_cache
owner and level read for fills and results             1,255   node_cache
walk flops (phase, index, ways, count, stop, four      3,392   walk_table
bits a level, wait set, fetch queue) and clock gates   + 243
per-walk outcome and its select into the resolution    4,450   walk_table
sequencer
per-walk ready nodes, top level and oldest walk        3,300   walk_table
wake compares (three 6-bit compares a walk)            886     walk_table
stop-slot mirror compares                              839     walk_table
queued-walk pick and leaf-set read                     1,284   walk_table
====================================================== ======= ==========

Storage
~~~~~~~

A field that is written at one event and read at later events that are
already serialized moves into a macro word or behind a shared read port.
Flops stay for state that several events update in one cycle.

========================= ============================== ==================================
Field                     1.1                            2.0
========================= ============================== ==================================
slot owner and level      flops, 8 bits a slot           owner in tag word bits [25:21],
                                                         written with the tag; the level
                                                         is {tag[20], set[5:4]}
slot tag-valid            flop                           none, the tag word is written in
                                                         the reservation cycle
slot pin count            6-bit count a slot             an ``owned`` flop a slot, and
                                                         each walk's stop register
slot hash-busy            flop                           none (see "Results and
                                                         resolution")
slot state                3 flops                        3 flops
walk line index           flops and walk macro           walk macro
walk ways, own levels     flops                          walk macro, written by setup
walk tag, line [2:0]      walk macro                     flops, read by the replay only
walk level progress       landed, sent, result and       landed (8 bits), levels left to
                          MAC-ok bits, 32 a walk         send, nodes in the engines, the
                          and the own-level count        highest failed level and a top
                                                         flag
owner and level of a      slot flops                     the engine's 8-bit tag, which now
node in an engine                                        holds {walk, level} instead of
                                                         the slot
========================= ============================== ==================================

The walk macro word is {spare 2, count 4, ways 16, index 24}. Allocation
writes it with the index and zero ways and count. Setup writes it whole
again, from its own copy of the index, once the plan is complete. The write
port gives allocation the first claim, and setup does not end until its word
is written. A walk with no own levels needs no second write.

Node cache
~~~~~~~~~~

A slot holds its state (invalid, pending, landed, verified, draining) and an
``owned`` flop. A reservation writes the tag word {owner, tag} in the same
cycle in which it makes the slot pending and owned and sends its fetch, so it
needs the tag macro of its way free in that cycle. The fetch can therefore
never leave before its owner is in the tag word (review row V1).

A fill is checked and written as in 1.1. A fill that lands also reads the
owner of its slot from the tag word of its way. In the fill's own cycle
this costs a lookup in L1 nothing, because the fill already holds both data
macros of that way and the lookup cannot hit there. When a probe holds the
tag macros in that cycle, the read waits in a queue of eight slot numbers.
A queued read goes ahead of L1 and takes that way's data macros away from
the lookup as well, so that L1 never compares a tag that it did not read.
Probes wait only while four or more reads are queued. The owner and level
reach the walk a cycle after the read. A failing resolution of a queued slot
cancels its read, because the walk entry may be freed and taken again before
the read comes round.

The tag macros serve, in order, owner reads, L1 (lookup or replay), probes
and reservations. In the cycle after an owner read, the tag of the way that
it took is shown to L2 with L[2] set, which no leaf tag has. Without that, a
tag read for another set could equal the lookup's leaf tag beside a real hit
in another way, and the counter select would OR in the unread way's counter
(review row T1). The walks whose stop is a slot learn of its landing from
the fill directly, one cycle after the fill is checked.

A slot can be allocated when it is invalid or verified, not owned, and no
walk holds it as its stop. The walk table compares its 32 stop registers
with the set being probed and qualifies each with the walk's stop-held bit.
A release clears the ``owned`` flop of each own slot, one a cycle, and a stop
release clears the walk's held bit. The slot flops are read in two places,
the four ways of the set whose tags were read in the last cycle (state and
``owned``) and the state of the fill's slot. There is no pin port.

Walk table
~~~~~~~~~~

Setup keeps 1.1's rules. It picks the next queued walk round robin, reads the
walk's index from the walk macro, probes one level a cycle from the next
cycle on, and reserves the own levels one a cycle. The index read costs two
cycles a walk against 1.1, which kept the next leaf set in flops. Reading it
ahead while the previous walk is still in setup would save them, but in the
steady phase of the workload it moved the walk interval up (seeds 1 to 8,
mean 34.69 against 34.67), so setup reads at the pick.

The stop is held from its decision cycle, by loading the walk's stop register
with the state that the slot flops show in that cycle. The walk drops it and
probes again when a resolution failed that slot in the same cycle, which is
the case that 1.1's pin port refused. Fills and resolutions of the stop
reach the walk one cycle after they change the slot flops, so the decision
cycle's copy and the events never miss one between them. A waiting walk
keeps the set it waits on in its stop register, whose held bit is clear
while it waits, and wakes when a slot of that set may have been freed (a
release, a stop release, or a fill that ends a draining slot), one cycle
after the slot flops change. When two sets are freed in one cycle, every
waiting walk wakes.

Fetches go out through the fetch register with one entry behind it, in place
of 1.1's three. Reservation waits while that entry is full, which happens
only while the memory side holds ``fetch_ready`` low.

Nodes are sent top level first, one level after the other. A walk's next
node is ready once it has landed and, for the top own level, once the stop
has landed or is verified or is the root. The level below has its parent by
then, because the parent was sent and so had landed. The oldest walk with a
ready node goes first, as in 1.1, and two candidate registers keep the next
node ready for the hash scheduler. Nodes below a known failure are not sent.

Results and resolution
~~~~~~~~~~~~~~~~~~~~~~

The hash engines carry an 8-bit tag with each node and return it with the
result. In 1.1 the tag was the slot. In 2.0 the walk table sets it to the
node's walk and level, and the hash scheduler takes it as a field of its own
beside the slot that it reads. The result therefore goes straight to its
walk, which counts its nodes in the engines and records the highest failed
level.

A walk is resolved only when none of its nodes is in the engines, and then
by 1.1's rule: if its stop failed every own level fails, and otherwise it
waits for the stop to be verified and for either every own level to pass or
one to fail, and the levels above the highest failure pass and the rest fail.
Because no resolved node is ever in an engine, no slot needs a hash-busy
flag and no slot is freed by a late result. A failed walk answers later than
in 1.1 by as much as a node that was sent just before the failure was known
takes to leave the engines, up to about 40 cycles at three engines (about 13
cycles waiting for an engine slot, 26 in it and the result path).

One sequencer resolves and releases, oldest walk first, one slot a cycle
from the top. It reads the walk's flops when it picks the walk and the walk
macro a cycle later, and moves the walk on in the cycle of its last slot, so
a walk's answer follows its last MAC by as many cycles as in 1.1. The walk
macro's read port serves, in order, the replay granted in that cycle, the
sequencer, the candidate stage and setup, so no answer waits for a candidate
(review row V3).

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Every response, fetch and error log entry is 1.1's, and the hit latency is
four cycles. Only timing under load differs: a failed walk may answer up to
about 40 cycles later, ``lookup_ready`` drops after a refused reservation as
well as after a refused probe, and fetches behind a stalled ``fetch_ready``
hold reservation after one entry instead of three.

Access budgets
~~~~~~~~~~~~~~

A probe needs all four tag macros, so an owner read or a reservation on any
one of them stops it for that cycle. A full-depth walk therefore keeps the
tag macros from probing for 26 cycles (1 lookup, 1 replay, 8 owner reads,
8 reservations and its own 8 probes), against 34.67 at three engines. At four
engines (26 cycles) that leaves nothing, and at five it is short, so release
2.0 is built at three engines and a larger count would need the owner out of
the tag macro. The data macros are used as in 1.1. The walk macro is read
about 12 times a walk (setup, 8 candidates, resolution, release, replay) and
written twice, against 34 of each.

Cells
~~~~~

The figures are from the synthesis of ``make LEVEL=v2 synth`` at three
engines, counted by unit.

=================== ======== ======== ======== ==========================
Unit                Plan     1.1      2.0      2.0 target
=================== ======== ======== ======== ==========================
walk_table          5,000    22,603   12,050   7,500, missed
node_cache          9,000    17,560   7,728    11,000
hash_engine (3)     22,500   16,175   15,262
hash_scheduler      2,000    5,344    5,056
other units         6,100    8,300    7,910
total                        69,982   48,006
=================== ======== ======== ======== ==========================

Three attempts on the walk table, each on the bench and on synthesis:

1. The restructure above as first built, with a 16-entry table of nodes in
   the engines keyed by slot: 13,140 cells.
2. The engines carry {walk, level}, so that table goes, the own-level count
   moves into the walk word and the fetch queue shrinks to one entry: 11,777
   cells, cycle for cycle the same behaviour. The owner-read queue and the
   second candidate register, added for throughput, bring it to 12,050.
3. The landed bits move out of the walk into the cache's slot flops, which
   the send stage reads before it loads a candidate: 11,661 cells in the walk
   table but 119 more in the block, and the walk interval of seed 1 rose to
   34.68. It was not kept.

What limits the unit is 32 walks of about 48 bits that several events change
in one cycle. The kit's scan flop has an inverted output and no enable, so
each such bit costs a flop, an inverter and a feedback gate (1,953 flops,
2,102 inverters and 1,653 AO32 gates in the unit). The 32 stop registers
need four compares each (probed set, fill, resolution, wait set), about
1,230 cells. Reaching 7,500 would take about 25 bits a walk, for example by
giving only some walks a fetching context, and that risks the walk interval,
whose bound has no margin.

Unit tests
~~~~~~~~~~

The 1.1 testbench is locked, so the derivative's own corner cases are unit
tests in ``tests/v2`` (``make unit-v2 LEVEL=v2``, part of ``make test``). The
testbench drives the block at its ports with a memory model whose fill
timing each case sets cycle by cycle, checks every answer against the tree it
built, and requires a monitor on internal signals to count each case's timing
as reached. Each of the eight deliberate breaks in ``tests/v2/breaks`` (for
example the queue's cancel dropped, or a stop's fill event a cycle late)
makes its case fail.

============================ ===============================================
Case                         What it reaches
============================ ===============================================
``quick_fill``               a fill in the cycle after its fetch leaves
``queued_owner_read``        an owner read queued behind a probe, and a
                             lookup in L1 while a queued read takes its way
``alias_beside_hit``         the tag of a way taken by an owner read equal to
                             the leaf tag beside a real hit (row T1)
``cancelled_read``           a queued read whose slot fails, and a fill and a
                             failing resolution of one slot in one cycle
``stop_fill_at_decision``    a stop whose fill is checked in the decision cycle
``stop_failed_at_decision``  a stop failed by a resolution in that cycle
``failure_in_engines``       a failure while nodes below it are in the engines
``wait_at_free``             a walk that starts to wait in the cycle a slot of
                             its set is freed
``mixed_traffic``            random traffic, seeds 1 to 9
============================ ===============================================

Walk interval
~~~~~~~~~~~~~

``make walk-rate`` runs the workload with seeds 1 to 8 and prints the port
figure beside the engines' own result rate. Sign-off judges seed 1. The
probes behind ``make walk-rate`` and ``make virus-activity`` read only names
that 2.0 keeps (the engines' result handshakes, the macros' enables and the
lookup pipeline's registers), so ``LEVEL=v2`` runs them unchanged.

==== ============ =========== =============================
Seed 1.1 ports    2.0 ports   2.0 engines, lowest to highest
==== ============ =========== =============================
1    34.56        34.65       34.667 to 34.667
2    34.62        34.71       34.667 to 34.667
3    34.60        34.69       34.667 to 34.720
4    34.66        34.65       34.667 to 34.667
5    34.58        34.69       34.667 to 34.720
6    34.69        34.62       34.667 to 34.667
7    34.64        34.67       34.667 to 34.667
8    34.47        34.65       34.667 to 34.720
==== ============ =========== =============================

The engines run at their peak in both. The port figure counts the nodes of
the walks answered in a window, so it moves with the nodes that were hashed
but not yet answered at the window's two ends. With seed 1, ten such nodes
stood at the window's start in 1.1, early in the run, and three at its end,
which put the figure below the engines' rate. In 2.0 walks are answered
sooner after their last MAC, the two numbers are four and three, and the
figure sits close to the engines' rate, 34.666 on average over the eight
seeds against the bound of 34.67. Any change to the walk table redraws it.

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
slot (stored MAC, parent counter, cache slot, pass count).

Results wait in a 3-entry queue in each engine. A slot is loaded only while
the queue has an entry free for its result, so the compare never waits and a
slot can be reloaded in the cycle that its previous result leaves.
``load_ready`` is a register. A node loaded in cycle t raises
``result_valid`` in cycle t + 26, and results leave in the order of their
loads.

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

The function, the minimum reset lengths and the recovery times hold for
``clk_fabric`` periods from 2.5 ns, the period that the layout is timed at,
to 4.8 ns. Above 4.8 ns a core reset of 16 cycles can end before the slave
has seen the core's flag (Minimum lengths). The wait-state counts in
doc/interface.rst are those of the nominal clocks.

The only crossing is the register bridge, described below. Its request,
acknowledge and recovery flags cross through two-flop synchronizers, and its
data registers are held steady while the other side reads them.

Clock gates sit behind the ``clock_gate`` wrapper, which holds an ASAP7
integrated clock gate with its test enable on ``scan_en``. They gate the engine
slots, the fill and lookup data registers and the hash scheduler's staging
registers. A register behind a clock gate
only sees a synchronous reset on an edge, so the enable of every gate that
feeds a register with a reset must be forced on while that reset is asserted.

The fakeram macros need 50 ps of hold at all corners, against 33 ps clock to
output of a register at FF. The hold figure comes from the typical-only fakeram
model and is an estimate. Fixing that with delay cells would cost buffers on
all 2,360 macro inputs. Instead the macro clock pins are taken from an earlier
point of the ``clk_core`` tree, about 50 ps ahead of the registers. That meets
hold at the macro inputs and gives the L2 select stage 50 ps more. The paths
into the macros lose the same 50 ps, and they have more than 300 ps to spare.
Each macro's tap must come from a tree point within 100 um that feeds no
other tap, because long tap wires on one upper net of the tree once slowed
half of the registers. With that rule the layout gives about 36 ps of lead
rather than 50, and hold repair covers the rest. The skew target is measured
over register clock pins only, and the macro offset is reported beside it
(design review item R11).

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
side reads through a synchronizer. Two cycles after its reset ends, once its
synchronizers have settled, the core looks at the request once. If the
request is low, the core lowers its flag. If a request is still up from
before its reset, the core refuses it and keeps its flag up until it sees
both that request and the fabric's flag low. The refused access is answered
with ERROR through the normal acknowledge and never reaches the control
registers. The fabric keeps its flag up after its reset until the core has
acknowledged it, then lowers it and waits for the acknowledge to fall before
it accepts an access. While the AHB slave sees the core's flag it answers
core register accesses with ERROR, and while the bridge recovers it holds an
access in wait states.

A write waits three fabric cycles in the bridge before its request rises
(doc/interface.rst, Registers). If the fabric sees the core's flag during
that hold, the bridge drops the write at that edge, where the slave answers
it with ERROR, so no request rises after the slave has answered its access.

We count recovery times with each crossing wire at its 909 ps bound and
each synchronizer taking its latest edge, so a change is acted on at most
three receiving cycles after it arrives. When the core leaves reset last, its
first active edge is at most three cycles after the pin rises, and it looks
at the request two cycles later, 4.5 ns in all. Acknowledging the fabric's
flag, the fabric lowering it, the core dropping the acknowledge and the
fabric seeing it fall take 0.9 + 7.5, 0.9 + 2.7 and 0.9 + 7.5 ns, so the
bridge is ready 25.0 ns after ``rst_core_n`` rises. A refused request takes
the same three crossings. When the fabric leaves reset last, it lowers its
flag five fabric cycles after the pin rises, once it has seen the
acknowledge, and the core's answer and the fabric's view of it follow in
0.9 + 2.7 and 0.9 + 7.5 ns, 24.6 ns in all. The bridge has therefore
re-armed at most 25 ns after the later of the two resets rises. At other
fabric periods F the bound is the larger of 10.0 ns + 6F and 4.5 ns + 8F.

Configuration lock
------------------

Release 1.1 adds a lock to the control registers, for boot firmware that
must keep other fabric masters from loading their own key and root counters.
Release 1.0 accepts a configuration write from any master whenever the
verifier is disabled and idle. With 1.1, firmware loads the configuration and
writes CONTROL = 0x7 (invalidate, enable, lock), and from then on only
CONTROL.enable can change until the next core reset.

The lock is one flop in the core domain, beside the enable flop. It enters
the write rule as a third condition, so a configuration write or invalidate
is accepted only while the verifier is disabled, idle and unlocked. Every
access is judged with the lock as it stood before it, and the bridge presents
one access at a time, so a write that follows a locking write in the AHB
order always sees the lock set. The lock is set only by an accepted CONTROL
write with bit 2 set, so a CONTROL write that is refused (invalidate while
enabled, busy or locked) leaves it clear. Only the synchronized core reset
clears it. The fabric half of the bridge holds no copy, so a fabric reset
cannot touch it.

A core reset clears the lock together with the key and root counters, so a
block that has just left a core reset can be loaded by whichever master
reaches it first. The SoC must assert ``rst_core_n`` only in a sequence in
which boot firmware loads the configuration and locks again before any other
master is granted the AHB port (doc/integration.rst, Resets). This rule is
design review E1.

The change was made as an ECO on the routed database of release 1.0
(``eco/``). The RTL of 1.0 stays in ``rtl/``, and the ECO's patch makes the
1.1 RTL from a copy of it.

Error-log overrun
-----------------

Release 2.1 adds ``overrun`` to ERROR_INFO (bit 30), so that firmware sees
an error that overwrote an unread log entry, or that arrived between its
read of ERROR_INFO and its clear of ``valid``. Releases 1.0, 1.1 and 2.0
read 0 in bit 30. The register map and firmware's order are in
doc/interface.rst (Overrun).

``overrun`` is one flop in the core domain beside the error log. Its next
value is

* 0 in reset (the synchronized core reset, which clears the whole log);
* otherwise 1 when an error is logged while ``valid`` is 1 and no accepted
  write of that cycle clears ``valid`` (write to ERROR_INFO with bit 31);
* otherwise 0 when an accepted write to ERROR_INFO has bit 30 set while
  ``valid`` is 0 before the write;
* otherwise its present value.

The set therefore wins over a clear in the same cycle, as it does for
``valid``. Bit 30 is cleared only while ``valid`` was already 0, so a single
write of 0xC000_0000, sent after an error was logged over the entry that
firmware read, clears ``valid`` and keeps ``overrun`` (design review X3). The
error log takes one error a cycle, since the response unit's arbiter already
logs same-cycle errors one after another, so no same-cycle term is needed.
A fabric reset alone keeps ``overrun``, as it keeps the rest of the log.

The change is ECO 2, made in metal only on the routed database of release
2.0, with the spare cells that 2.0 placed for it (``eco/``; the stage and
its figures are in runs/ and doc/releases.rst). The RTL of 2.0 stays in
``v2/rtl/``; ``eco/eco2_rtl.patch`` makes the 2.1 RTL from a copy of 2.0's
assembled sources.

Resets
------

Each reset pin reaches only the reset synchronizer of its domain, and the
synchronized reset acts synchronously, because no ASAP7 scan flop has an
asynchronous reset. A reset therefore needs its clock to run. With a
synchronizer of two flops, registers are cleared at the third or fourth
edge after the pin falls and run again from the third or fourth edge after it
rises. Every ready and valid output is a register cleared by the synchronized
reset, so outputs only switch on their clock edge, and no stream accepts a
transfer while the logic behind it is in reset. The AHB slave ignores an
address phase that it samples while its side is in reset, so the bus must
present none before the fourth fabric edge after ``rst_fabric_n`` rises
(doc/interface.rst, Resets).

A core reset alone clears the cache, the walks, the engines, the pipelines,
the configuration, the configuration lock (1.1) and the error log with its overrun flag (2.1). Lookups accepted before it get no answer.
The memory side is reset by the same pin and discards the fetches in flight,
so no fill of an old walk can land in a reused slot. The AHB side does not hang
on a core reset. An access whose data phase meets it is answered OKAY if the
core performed it before the reset acted, whose effect the reset then
clears, because the core's reply was already on its way. Otherwise it is
answered with ERROR, either by the AHB slave once it sees the core's flag or
by the core's refusal after it, and never performed.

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

The bridge's recovery handshake keeps the two sides consistent after a
fabric reset of any length that the synchronizer catches, because each flag
stays up until the other side has answered it. After a core reset it also
needs the reset to be long enough for the core's look for a stale request
to come after the last request: 9 cycles at the nominal fabric period of
2.5 ns and 14 cycles at 4.8 ns, as derived below. The minimum lengths are
chosen so that recovery is also prompt.

For a core reset of N cycles, counted from the core edge e3 at which the
core's flag rises, the synchronized reset is high for at least N - 1 cycles
and the flag for two more. The core looks for a stale request once, and its
synchronizer then shows the request as it stood at e3 + (N - 1) x 0.909 ns.
At a fabric period F the slave sees the flag at most 0.9 ns + 3F after e3,
and the bridge drops a write that it still holds then, so the last request
to rise does so one fabric cycle earlier, by e3 + 0.9 ns + 2F, and reaches
the core by e3 + 1.8 ns + 2F. Every access that the slave answers with ERROR
is therefore refused by the core, not performed, once
N > 1 + (1.8 ns + 2F) / 0.909 ns.

============ ================== ===================
``F``        Last request       Smallest ``N``
============ ================== ===================
2.5 ns       e3 + 6.8 ns        9
4.8 ns       e3 + 11.4 ns       14
============ ================== ===================

At 16 cycles the look comes at e3 + 13.6 ns, 6.8 ns after the last request
at 2.5 ns and 2.2 ns after it at 4.8 ns. The flag is up for 17 cycles
(15.5 ns), about twice the 8.4 ns that the slave needs to see it at 2.5 ns
and just over the 15.3 ns at 4.8 ns, so the slave answers during the reset
itself. Without the drop a held write could raise its request up to three
fabric cycles later, by e3 + 13.4 ns at 2.5 ns, and reach the core after its
look.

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

The plan estimated about 52,000 synthesized cells with four engines.
Synthesis of the complete RTL gives 74,784, of which 18,080 are registers,
and 11,118 um2 of standard cells. The estimates were low mainly for the walk
table and the node cache, which hold their state in flops and read it through
wide multiplexers. The slot flops come to 4,864 bits (256 slots of 19) and
the walk flops to 3,200 (32 walks of 100). The node cache reads any one of
its 256 slots at the shared fill and result port, at the pin port and for the
status of a set, and the walk table reads any one of its 32 walks for the
hash candidate, for the sequencer and for setup. The plan's 9,000 cells for
the node cache covered its slot flops but left little for the multiplexers
that read them, and its 5,000 for the walk table were hardly more than the
walk flops.

The target of about 48,000 counts placed standard cells. Placement adds 8 to
9% to the synthesized count (port buffers, the ``scan_en`` tree and repair
buffers), and ``NUM_ENGINES`` is set within 3 to 5 to come nearest the
target. Through detailed placement the block holds these counts:

=========== =========== ===========
Engines     Synthesized Placed
=========== =========== ===========
3           70,731      77,336
4           74,784      81,268
5           80,044      87,734
=========== =========== ===========

``NUM_ENGINES`` is therefore 3, which is still 61% over the target. The walk
rate moves with it, to 26 x 4 / 3 = 34.67 cycles a full-depth walk (see
"Throughput").

The outline follows the synthesized netlist at 53% utilization (cells and
macros over the core), with flops counted at scan size and a 1.3:1 aspect
ratio with the long side east to west. At four engines that gave a core of
249.97 x 192.51 um (48,121 um2), and at three engines 246.83 x 189.81 um
(46,851 um2), against the 225 x 173 um of the plan. The 13 macros take
12,902 um2.

============================ ======= ============== ==========
Macro                        Count   Size (um)      Area (um2)
============================ ======= ============== ==========
``fakeram7_64x256``          8       33.25 x 46.8   12,449
``fakeram7_64x28``           4       14.63 x 6.0    351
``fakeregfile_32x46``        1       6.08 x 16.8    102
============================ ======= ============== ==========

Engine stage
~~~~~~~~~~~~

The engine stage (input mux, 32-bit add, XOR, 32-bit add, XOR, with the
rotates as wiring) is the longest logic path. Its budget at SS is the period
less the setup uncertainty and a setup time of 25 ps, with the 5% late
derate on the logic and on a clock to output of 67 ps (SDFH at SS)::

    (909 - 27 - 25) / 1.05 - 67 = 749 ps

The estimate with LVT cells was about 750 ps before wires, and the carry
paths of the adders need SLVT to close. The two-stage round was kept because
the first placement met the period with it after two rounds of setup repair,
with 24.6 ps to spare on the worst engine path. Its margin moves by some
50 ps from one netlist to the next, so the engine regions keep the room sized
for the four-stage variant (one add and XOR a stage, four slots, about 1,300
more flops an engine), as design review item R1 requires.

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
cycles, so three engines give one walk every 8 x 13 / 3 = 34.67 cycles, where
the four engines of the plan gave 26. The other resources that a walk uses,
against the same 34.67 cycles, are these.

================== ======================================================= ==========================
Resource           Use by one full-depth walk                              Capacity in 34.67 cycles
================== ======================================================= ==========================
engine slots       8 nodes x 26 cycles                                     3 engines x 2 slots x 34.67
fetch, fill ports  8 each                                                  34 each
tag macros         1 lookup, up to 8 probes, 8 tag writes, 1 replay        34 each
data macros        8 fill writes and 8 engine loads (2 macros each), up    34 each, different ways
                   to 8 parent reads (1 macro), 1 replay                   in parallel
walk setup         17 cycles uncontended (2.x: 19), one walk at a time     34
================== ======================================================= ==========================

The engines have no slack at the target, which is why the scheduler keeps the
next node staged and loads a slot in the cycle that it frees. The other
resources have room, so fills, probes and replays can wait for a macro
without lowering the walk rate.

Setup is the next limit. Under the workload's contention it takes about 25
cycles a walk in 1.x and 28 in 2.x, whose setup also reads the walk's index
at its pick. At four engines (26 cycles of engine
time a walk) the 1.x walk interval still follows the engines, 26.18 cycles,
while 2.x stays at 28.59. At five (20.8 cycles) both are set by setup, 25.22
and 28.11 cycles (workload run, seed 1, with ``NUM_ENGINES`` set in a copy of
the 1.1 and 2.1 sources).

Walk table occupancy
~~~~~~~~~~~~~~~~~~~~

At 100 cycles of memory latency a full-depth walk lives about 170 cycles,
from its setup, 8 cycles of fetch issue, the memory's 100 cycles, 26 cycles
for a MAC and the resolution and replay after it. At one walk every 34.67
cycles that keeps about 5 walks in flight, well inside the 32 entries. The
rest covers longer memory latency, walks that join, and the entries that
lookups in L0 to L2 may still need.

First floorplan
---------------

The floorplan follows the data flow. The 512-bit fill bus enters on the west
edge and must reach eight data macros and the engines, and the counters leave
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
between them. A pair is 86.5 um wide, and with 8 um between the pairs a row
spans 181 um. At the three-engine outline the band between the rows is about
96 um high.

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

The engines take the east column beyond the rows and the east 30 um of the
band, and each engine has its own placement region, a slice of the column
from south to north. At the three-engine outline the column is about 64 um
wide, and the engines get about 14,900 um2. The plan sized this area for four
two-stage engines at about 4,400 um2 of cells, 41% of the 10,700 um2 that its
smaller outline left, and for the four-stage variant at about 6,300 um2, 59%,
without moving a macro (design review item R12). Three engines, each with
fewer cells than planned, leave more room than that.

Power grid and IR
-----------------

The grid has M1 and M2 follow-pins, M5 and M6 straps, and M7 straps that
share their layer with signal tracks. M8 and M9 carry only power, so they
form a mesh over the whole core of 1.5 um straps every 2.5 um, VDD and VSS
alternating (1 um is the spacing that straps over 1 um wide need). Signals
use M1 to M7 only. The bumps are one array at a 50 um pitch in x and y that
VDD and VSS share, alternating as a checkerboard. It holds as many columns and
rows as fit whole pads on the die, 5 x 4 on both dies, so each rail has 10
bumps. The array is centred on the die and moved to the nearest place where
every bump centre lies halfway between a VDD and a VSS strap, which puts the
first bump, a VDD one, at (23.75, 21.25) um on the 1.x die and at
(13.75, 13.75) um on the 2.x die. Each bump is a 16 um square pad, which
covers three M9 straps of each net, and the IR analysis takes as sources the
points of its own net's straps under each pad rather than one point a bump,
which would overstate the drop.

The tag macros and the walk table draw 3.1 and 6.1 mW from 88 and 102 um2,
20 and 34 times the core's average power density. Their supply pins are
M4 bars, and the core grid's M6 and M7 cross a 6 um tall tag macro only once
or twice a rail. They get a macro grid of their own with M5 straps every
2.16 um, M6 every 1.08 um and M7 every 2.16 um, which rises to the M8 mesh
above them. The data macros keep M5 straps every 2.16 um that join the core
grid's M6, because the fill bus crosses them on M6.

The power virus is a phase of the workload run, within its 20,000 cycles
and the run's watchdog. It keeps twelve misses in flight on random lines of
the upper half of the tree, whose walks fetch about six and a half levels
each on average,
because the digits of levels 5 and 6 are stepped so that those nodes come
back only every 128 and 32 walks. One walk setup therefore feeds six or seven
MACs. Fills return oldest first, four cycles after their fetches, as the
fill port takes them, and consecutive levels carry opposite alternating-bit
counters (0x55... and 0xAA...), so consecutive fills of a walk toggle every
counter bit. Whenever no new walk is due, one cycle in six offers a hit on
one of eight hot leaves. Such a lookup reads counter 4, which spans both
halves, and so enables every data and tag macro. The hits are paced because
a hit in L1 holds all four tag macros ahead of walk setup, which then pays
two cycles for each probe and reservation (design review Y1). The hot leaves
sit in way 3 of sets 8 to 15, which the virus walks never use at levels 0
and 4. They are placed after an invalidate, behind three other leaves of
each set, because the lowest free way is taken first, and way 3's data
macros are the ones that fills and MAC reads take least. A hit whose data
macro was taken becomes a walk and costs a setup and a replay.

The bench prints ``FIGURE virus_engine_pct``, which is
100 x 13 x (node MACs in the window) / (3 x window cycles), from the ports.
The window opens once every lookup before it has been answered and closes
when every lookup of the virus has been answered, and the run fails if a
lookup or fetch is outstanding at either end. A walk answers only after the
MACs of all its nodes, so each node filled in the window is hashed in it,
and the fill count is the engines' MAC count exactly. No node waits at an
engine at either end, and the drain in which the engines finish the last
walks is counted against the figure. ``make virus-activity`` counts the
engines' accepted results over the same window from inside the design and
fails if the two figures are more than one point apart.

=========================== ======= ======= ======= =======
Engine share                1.0     1.1     2.0     2.1
=========================== ======= ======= ======= =======
Old virus (to release 2.1)  97.1%   97.1%   86.7%   86.7%
Virus of release 2.2        98.53%  98.53%  98.48%  98.48%
Window, core cycles         6,113   6,113   6,134   6,134
=========================== ======= ======= ======= =======

The figures are from seed 1 (run 28).
The old virus of releases 1.0 to 2.1 kept sixteen two-node walks in flight
and offered a hit at every free lookup slot, so on 2.0 its hits held the tag
macros that walk setup needed. The data macros are read in 22 to 32% of the
new window's cycles and written in 2 to 11%, and the tag macros are read in
62 to 69%, against 24 to 39% and 60 to 70% for the old virus. The
requirements ask for every macro in every cycle, which the macro sharing
rules do not allow (design review R9). Run 28 gives each macro's shares.
The target is 3% static drop per rail at 1.25 times the power-virus power.
Static drop is linear in current, and that is 3 / 1.25 = 2.4% at the
power-virus power itself, which is the limit that the IR run checks.

The fakeram Liberty already gives each macro 3.09 mW at 1.1 GHz from its
clock alone (1.345 pJ for each clock edge, both edges counted, plus 0.13 mW
of leakage), and 6.05 mW for the two-clock register file. The requirement
takes each 64x256 macro at 4 mW and each smaller one at 1 mW. The IR run
therefore adds 0.91 mW to each 64x256 macro and nothing to the smaller ones,
which the model already puts above 1 mW. Macros come to about 50 mW and the
block to about 95 mW over the 0.047 mm2 core, or about 2.0 W/mm2. The
power-virus run measured 83.7 mW, and the drop came to 1.30% on VDD and
1.20% on VSS (run 11). These power figures rest on the typical-only fakeram
model and are estimates (design review item R2).

Protocol model
--------------

The slot and walk protocol is model-checked with two Murphi models in
``model/murphi/``, which the Rumur model checker translates into a C checker.
Both models pass at the sizes below.

The models were written from the rules as first planned, before the RTL. In
them a lookup can join a walk at L2, a lookup whose leaf is draining goes
round the pipeline again, and a failure dooms all its slots and walks in one
cycle. The RTL keeps the outcomes that the models decided but reaches some of
them by other means, as described under "Results". The models therefore
check the protocol, and the testbench checks the RTL.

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
models. The RTL avoids each of them as stated at the end of each item, and
the directed cases ``fill_with_failure``, ``probe_at_failure`` and
``join_at_failure`` of ``test=errors`` drive the three cases into the RTL.

1. Fill and failure in one cycle. Line 1 misses, and its walk reserves leaf A
   and the level-4 node. The level-4 node lands and fails its MAC, and in the
   cycle that the walk runs the failure the leaf's fill lands too. If the slot
   goes draining, it waits for a fill that has already come and every later
   lookup of leaf A waits for ever. If it goes landed, it has no owning walk.
   In the models and in the node cache the slot becomes invalid
   ("Resolution and replay").
2. Probe decision on a stale read. Lines 0 and 1 miss. Line 1's walk owns
   leaf A and level 4, and level 4 fails. Line 0's walk reads the tags for its
   level-0 probe in the cycle that the failure turns leaf A draining, and one
   cycle later it joins the draining slot on what it read. No result comes for
   it, and line 0 is never answered. The models decide probes on the state
   after the walk resolution of their cycle. The RTL decides on the slot flops
   of the deciding cycle and pins the stop one cycle later only if the slot
   is still live then. Otherwise the walk probes again from level 0
   ("Setup").
3. L2 join on a stale read. The same case through the pipeline. Line 0 reads
   leaf A pending in L1, and line 1's walk fails in the cycle that line 0 is
   in L2. The failure is decided from the flops at the start of that cycle and
   does not see the new join, and line 0 is never answered. The models give
   the L2 join the same bypass. The RTL never joins at L2, so line 0 becomes a
   walk and its setup meets the second case instead ("Lookup pipeline").

Rules that the models fixed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan left these rules open or stated them loosely, and the models had to
decide them. The sections above state them as the RTL implements them:

* the hash-busy flag of each slot, and what a late hash result does
  ("Cache slots", "Fetch, fill and hashing"),
* which walk logs a failure, which slots fail and which walks answer
  INTEGRITY ("Resolution and replay"),
* the allocation order, invalid slots before verified ones ("Cache slots"),
* a setup that ends without a reservation holds nothing, and the next
  probe starts from level 0 ("Setup"),
* a draining node makes the walk wait, and its fill returns the slot to
  invalid ("Setup", "Fetch, fill and hashing"),
* how pin count updates are applied ("Cache slots"),
* L0 arbitration, ``lookup_ready`` and the use of the tag macros ("Lookup
  pipeline", "Macro sharing"),
* OK answers only from replays that hit ("Lookup pipeline"),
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
  cycle model answers at L2 instead of L3.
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

Models of release 2.0
~~~~~~~~~~~~~~~~~~~~~

``lookup_pipeline_v2.m`` and ``slot_messages_v2.m`` are the two models
rebuilt for the storage of release 2.0, at the 1.1 sizes, and ``make model-v2``
checks them. They hold the owner in the tag word written in the reservation
cycle, the owned flag and the walks' stop registers in place of pin counts,
no hash-busy flag, and resolution only once none of a walk's nodes is in an
engine. In place of the pin count property, a slot that any walk refers to,
as owner or stop, is never allocated. The message model resolves each walk's
own slots in turn, instead of 1.1's failure of all of them at once.

=========================== ========= =========== =========
Model (two threads)         States    Rules fired Wall time
=========================== ========= =========== =========
``slot_messages_v2``        137,036   987,992     10.4 s
``lookup_pipeline_v2``      2,075,544 4,249,008   183.0 s
=========================== ========= =========== =========

Both pass with every cover reached. The cycle model was written from the
plan, in which every owner read went through a queue that lookups held off.
The RTL reads the owner in the fill's own cycle unless a probe holds the tag
macros, which the model's queue covers as its case of a read that waits. The
model found one fault in the plan: a stop whose fill is checked in the
decision cycle was copied as pending and its fill event missed. The RTL
avoids it, because fill events reach the stop registers one cycle after the
check, and the unit case ``stop_fill_at_decision`` drives that window. With
a switch that lets the tag write trail the reservation when its macro is
busy, as 1.1's did, and three lookups of other sets to keep L1 busy, the
cycle model fails in 1,095 states: a fill lands before its owner is written
and its walk never answers (review row V1). The 2.0 rule passes in the same
setting (797,318 states). Removing single rules, such as resolution with a
node in an engine or either half of the allocation rule, fails 9 of 12 and
4 of 5 such copies of the two models. The other four copies change only how
long a walk waits, which these properties do not judge.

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
                      walk_interval_cycles``, which the sign-off goal and the
                      bench-figures check hold to the target above), then
                      the power-virus phase bracketed by ``FIGURE virus_start_ns``
                      and ``FIGURE virus_end_ns``, with its engine share
                      (``FIGURE virus_engine_pct``)
``test=hits``         worst hit latency without contention (``FIGURE
                      hit_latency_cycles``), and the directed cases
                      ``hit_during_fill`` and ``queued_owner_read``
``test=walks``        joins, sequential lines counting fetches, out-of-order
                      fills at every depth, cold walks of line 0 and line
                      19,715,016 at depth 8, range errors at every depth, and
                      the directed cases ``reservation_retry``,
                      ``tag_valid_eviction`` and ``crossed_results``
``test=errors``       MAC failures at each level with late fills, repeat lookups
                      of a failed leaf, joiners of a failed walk, range errors
                      and stale fills with their log entries, and the directed
                      cases ``fill_with_failure``, ``probe_at_failure``,
                      ``join_at_failure``, ``late_hash_result``,
                      ``indirect_joiner``, ``stale_fills``,
                      ``draining_ways`` and ``drained_slots_reused``
``test=full``         more than 32 outstanding misses with fills held back, and
                      the directed cases ``oldest_first``,
                      ``replay_with_full_table``, ``last_free_way`` and
                      ``single_free_entry``
``test=reset_core``   core reset alone in mid-traffic, then an access in the
                      first cycle after it
``test=reset_fabric`` fabric reset alone, likewise
``test=reset_both``   both resets together, likewise
``test=bridge``       each reset in every cycle of a bridge transfer, a core
                      reset in every cycle of an ID read, and the directed
                      case ``waiting_walks``
``test=registers``    reset values, access rules, invalidate, key and channel,
                      and an ERROR from every unmapped word one address bit
                      away from a register; with ``+lock`` (release 1.1),
                      then both resets and the configuration lock: refused
                      writes and invalidates, enable under the lock, each
                      reset alone, a lock in mid-traffic, CONTROL = 0x7,
                      lookups beside every cycle of a CONTROL = 0x7 write,
                      and a core reset in each cycle of a locking write
``test=model``        a scenario generated by the reference model
``test=random``       random mixed traffic
===================== ==========================================================

Every reset run uses the minimum lengths above and starts from a random state.
Release 1.1 runs the same twelve, with ``+test=registers +lock`` in place of
``+test=registers``, because the sign-off bench takes twelve runs at most.

The sign-off command's mutant check draws with seed 0. Up to release 2.1
four mutants of the 1.x draw and four of the 2.0 draw survived. Release 2.2
gave the bench a case for each that a port can show:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Case
     - Run
   * - 1.x 21, the ready-node search starting at entry 0 while the last
       entry allocated is 25
     - ``case_oldest_first``: four young deep walks land before an old one,
       which must still answer first
     - ``test=full``
   * - 1.x 90 and 2.0 91, the bridge's held read data loaded in every cycle
     - A core reset at every cycle of an ID read. A reply still in flight
       must carry the ID.
     - ``test=bridge``
   * - 2.0 31, the owner-read queue's cancel stuck on
     - ``case_queued_owner_read``: a held top node released while a second
       walk probes its slot
     - ``test=hits``
   * - 2.0 96 and 104, the wake compare of a waiting walk stuck at 1 or
       inverted
     - ``case_waiting_walks``: a walk in entry 21 or 3 waits on a full set
       while another set frees
     - ``test=bridge``
   * - ECO 1's lock enabled in the cycle of the invalidate of CONTROL = 0x7
     - Two cached lines beside every cycle of a CONTROL = 0x7 write
     - ``test=registers +lock``

Two survivors of the 1.x draw change no port behaviour that we found, and
the equivalence checker decided neither (it gave up after 600 s on the whole
design for each, and after 900 s on the walk table alone for the second):

* Slot 103's tag-valid bit also set by tag writes to slot 101. Both slots
  are in set 25, which only levels 1 and 5 use, so the bit can be wrong only
  between slot 103's reservation and its own tag write, inside the setup of
  one walk that owns level 1 in way 1 and level 5 in way 3. Lookups read only
  sets 0 to 15, and the next walk's first probe comes after the last tag
  write, so nothing reads the bit in that window.
* Walk 23's log bit forced at level 1. The bit is read only by INTEGRITY
  replays, and for every failing outcome the forced value equals the real
  one: a failed stop never reaches level 1, a failure at level 2 or above
  sets the bit before level 1, and a failure at level 1 or 0 sets it anyway.

The earlier reasoning on two of the survivors was wrong. The bridge's held
read data matters when a core reset starts just after the core side has
answered a read: the reply is still crossing, and the AHB slave takes it
before it sees the core's flag, so the mutant answers OKAY with 0. And a
lookup taken in the cycle in which a CONTROL = 0x7 write is decided reaches
the tag compare during the invalidate, because STATUS.idle is a register and
lags by one cycle. The design answers it DISABLED, because enable rises one
cycle after the invalidate, while the mutant answers from the cache that is
being emptied. ECO 2's hand-made mutant that gives the overrun's clear
priority over its set stays proved equal to the RTL (design review W3).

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
                                           which a replay was requested.
``hit_during_fill``        ``test=hits``   Leaf X verified in slot 0x16 (set 5, way 2) is
                                           looked up 0 to 12 cycles after a fill for slot
                                           0x26 (set 9, way 2) is taken, with that leaf
                                           forged. Every offset occurs, every answer is
                                           X's counter, at least one lookup takes the walk
                                           path, and X is never fetched again.
``crossed_results``        ``test=walks``  32 rounds of three cold walks: A with its top
                                           node held, B joining A at level 3, and C with
                                           its top node forged. Each answer as predicted,
                                           one error logged a round, and B answers within
                                           26 cycles after A.
``draining_ways``          ``test=errors`` A walk fails at level 4 while its level-3 node
                                           in set 61 is still out, once with that node in
                                           each way. One INTEGRITY logged each time, and no
                                           STALE_FILL for the late fill.
``drained_slots_reused``   ``test=errors`` 16 rounds of four walks that fail at level 4
                                           while their nodes below are held, so that in
                                           each round the four ways of one set at each of
                                           levels 0 to 3 are draining when their fills
                                           come, which over the rounds drains every slot.
                                           The failed lines, looked up again before the
                                           fills are released, answer INTEGRITY after a
                                           second fetch of each leaf, with eight errors
                                           logged. Restored, the four lines then fetch
                                           their leaves into all four ways of the leaf
                                           set within 200 cycles, and answer OK.
``last_free_way``          ``test=full``   For every set, three walks hold three ways
                                           pending, and a fourth walk fetches into the
                                           last way within 100 cycles.
``single_free_entry``      ``test=full``   The walk table is kept full while one entry at
                                           a time frees and takes a new miss, so that every
                                           entry is the only free one in turn. Leaves are
                                           forged in pairs, and each answer is as
                                           predicted.
``idle_drain``             ``test=errors`` Releases 1.2 and 2.3 (``+idle_drain``). A cold
                                           line with a node of level 2 to 7 forged, and its
                                           leaf's fill held after the failure. STATUS.idle
                                           reads 0 and CONTROL = 0x3 answers ERROR while the
                                           fill is held. Once it is back, the reconfiguration
                                           is accepted, four good lines reserve the leaf's
                                           set and answer OK, and nothing more is logged.
``idle_disabled``          ``test=         Releases 1.2 and 2.3 (``+idle_disabled``). After
                           registers``     CONTROL = 0, a lookup offered in every cycle, then
                                           in every other cycle. STATUS.idle reads 1, CHANNEL
                                           writes and CONTROL = 0x3 are accepted, and every
                                           lookup is answered as predicted. A walk in flight
                                           still holds idle at 0 after the disable.
``reset_write``            ``test=bridge`` Releases 1.2 and 2.3 (``+reset_write``). 232
                                           CHANNEL writes, each met by a core reset of 9 to
                                           16 cycles whose pin falls from 2.3 ns before to
                                           16 cycles after the address phase. No write, OKAY
                                           or ERROR, leaves its value after the reset, and
                                           some are answered ERROR.
========================== =============== ================================================

``make repair-cases`` runs each of the last three cases alone on every
release. Each fails on the RTL of 1.0, 1.1, 2.0 and 2.1 with the error that
names its fault and passes on 1.2 and 2.3.
