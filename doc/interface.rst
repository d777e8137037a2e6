Interface of tree_verifier
==========================

The verifier is one flat block, ``tree_verifier``, with a core domain on
``clk_core`` (909 ps) and a register slave on ``clk_fabric`` (2.5 ns), which
are asynchronous to each other. Every port below is sampled or driven by a
register on its own clock, and no combinational path runs from an input port
to an output port.

Parameters
----------

=============== ======= ==========================================================
Parameter       Default Meaning
=============== ======= ==========================================================
``NUM_ENGINES`` 3       Number of hash engines, 3 to 5
=============== ======= ==========================================================

The full-depth walk interval at the ports, from the workload run of the
testbench (seed 1), is this. Above three engines walk setup, one walk at a
time, sets it rather than the engines (doc/specification.rst, Throughput).

============= ================ ================
Engines       1.x (cycles)     2.x (cycles)
============= ================ ================
3             34.56            34.65
4             26.18            28.59
5             25.22            28.11
============= ================ ================

Ports
-----

=================== ==== ===== ====== =========================================================
Port                Dir  Bits  Edge   Contents
=================== ==== ===== ====== =========================================================
clk_core            in   1     south  core clock, 909 ps
rst_core_n          in   1     south  core reset, active low, asynchronous to clk_core
clk_fabric          in   1     south  register clock, 2.5 ns
rst_fabric_n        in   1     south  register reset, active low, asynchronous to clk_fabric
lookup_valid        in   1     west   lookup handshake
lookup_ready        out  1     west
lookup_data         in   48    west   walk tag [47:40], line index [39:0]
fill_valid          in   1     west   fill handshake
fill_ready          out  1     west
fill_data           in   512   west   node: counter k at [56k+55:56k], k = 0..7, stored MAC at [511:448]
fill_tag            in   8     west   slot tag of the fetch that this fill answers
fetch_valid         out  1     north  fetch handshake
fetch_ready         in   1     north
fetch_data          out  48    north  slot tag [47:40], node line address [39:0]
response_valid      out  1     east   response handshake
response_ready      in   1     east
response_data       out  72    east   walk tag [71:64], status [63:56], counter [55:0]
ahb_sel             in   1     south  AHB-Lite HSEL
ahb_addr            in   12    south  HADDR[11:0]
ahb_trans           in   2     south  HTRANS
ahb_write           in   1     south  HWRITE
ahb_size            in   3     south  HSIZE
ahb_wdata           in   32    south  HWDATA
ahb_ready           in   1     south  HREADY (bus ready in)
ahb_rdata           out  32    south  HRDATA
ahb_readyout        out  1     south  HREADYOUT
ahb_resp            out  1     south  HRESP, 0 OKAY, 1 ERROR
scan_en             in   1     south  scan shift enable, 0 in functional mode
scan_in             in   16    south  scan chain inputs
scan_out            out  16    south  scan chain outputs
=================== ==== ===== ====== =========================================================

All ports except the AHB and ``clk_fabric`` group belong to the core domain.
The scan ports carry no function. In the RTL ``scan_out`` is driven low and
``scan_en`` reaches only the test enable of the clock gates. The chains are
stitched in the layout.

Handshakes
----------

The four streams use valid and ready. A transfer takes place at a rising edge
of ``clk_core`` at which both are high. A sender must hold valid and data
steady until the transfer, and a receiver may raise or drop ready at any
edge. The verifier's own ``*_valid`` and ``*_ready`` outputs come straight
from registers. Because the reset pin passes a two-flop synchronizer, they
are low from the third ``clk_core`` edge after ``rst_core_n`` falls until at
least the third edge after it rises. No transfer is accepted in that time.

Lookup and response
-------------------

A lookup names a line (a 64-byte unit of protected memory) and carries an
8-bit walk tag, which is returned unchanged with the answer. Tags need not be
unique, and answers can leave in any order.

====== ============ =======================================================================
Status Name         Meaning
====== ============ =======================================================================
0x00   OK           The line's leaf counter is in ``response_data[55:0]`` and is authenticated.
0x01   INTEGRITY    A node on the line's path failed its MAC check. Counter field 0.
0x02   RANGE        Line index at or above 8^(D+1), with D the tree depth. Counter field 0.
0x03   DISABLED     The verifier was disabled when the lookup reached the tag compare. Counter field 0.
====== ============ =======================================================================

A lookup that is both out of range and met while disabled is answered
DISABLED.

Every accepted lookup gets exactly one response, unless ``rst_core_n`` is
asserted before the response is taken. The reset acts at the third
``clk_core`` edge after the pin falls (Resets). In the two cycles before, the
block may still present a response, which is taken as usual, and may accept
lookups, which it never answers. No lookup accepted before the reset acts is
answered after it. A lookup that hits a verified leaf,
with no other traffic, raises ``response_valid`` in the fourth cycle after the
cycle in which it was accepted (hit latency 4, the limit is 5). Back-to-back
hits with ``response_ready`` high are accepted at about four in five cycles
(300 in 374), because ``lookup_ready`` drops while the response queue lacks
room for every lookup that may still need it.

Fetch and fill
--------------

On a miss the verifier issues one fetch for every node of the line's path
that is neither cached nor already in flight, up to the level below the
on-chip root. A fetch carries a slot tag ``{set[5:0], way[1:0]}`` that the
memory side must return with the node as ``fill_tag``. Fills may return in
any order and with any latency. ``fill_ready`` is low only during reset.

A fill whose tag names a slot that is not waiting for a node (never fetched,
already filled, or fetched before the last core reset) is dropped, and its
tag is logged with status STALE_FILL (0x04). A fill for a slot that is
draining (its walk failed while the fetch was out) is dropped without a log
entry and frees the slot.

The memory side is reset with ``rst_core_n``. When that reset asserts, it
must discard every fetch still in flight, and it must send no fill for them
afterwards. A fill that breaks this rule is dropped as stale only when its slot is not
waiting for a node. One that reaches a pending or draining slot cannot be told
apart from the real fill and is taken, so the rule is binding on the memory
side.

Tree and node addresses
-----------------------

The tree is 8-ary with depth D (register DEPTH, 1 to 8). A level-L node,
L = 0 for leaves, covering line X has index I = X >> 3(L+1), and its memory
line address is ``TREE_BASE + (L << 24) + I`` (40 bits, wrapping). The line's
counter is counter ``X mod 8`` of its leaf. The parent counter of a level-L
node is counter ``I mod 8`` of node (L+1, I >> 3), or root counter I for the
top level L = D - 1.

Node MAC
--------

The state is sixteen 32-bit words. K is the 512-bit key (KEY words 0 to 15)
and C the 8-bit CHANNEL register.

1. Words 0 to 13 are node bits [447:0] (word j = bits [32j+31:32j]), word 14
   is ``{5'b0, L[2:0], I[23:0]}`` and word 15 is ``{24'b0, C}``. The state is
   this block XOR K.
2. Six ChaCha rounds: column, diagonal, column, diagonal, column, diagonal,
   with the quarter round of RFC 8439 section 2.1.
3. With P the 56-bit parent counter: word 14 ^= P[31:0], word 15 ^=
   ``{8'b0, P[55:32]}``.
4. Six more rounds in the same order.
5. MAC[31:0] = word 0 XOR K word 0, MAC[63:32] = word 1 XOR K word 1.

A node passes when MAC equals its bits [511:448].

Registers
---------

AHB-Lite slave on ``clk_fabric``, 32-bit word accesses only (HSIZE = 2,
address bits [1:0] = 0). Other sizes, unmapped addresses, and any access
while the core is in reset get a two-cycle ERROR response. A core register
access crosses the register bridge and is answered after a number of wait
states. Configuration registers (marked C) accept writes only while
CONTROL.enable is 0, STATUS.idle is 1 and CONTROL.lock is 0. A write at any
other time gets ERROR and leaves the register unchanged.

======= ============= ==== ===== =========================================================================
Offset  Name          Acc  Reset Fields
======= ============= ==== ===== =========================================================================
0x000   ID            R    fixed 0x4B495456
0x004   CONTROL       RW   0     [0] enable, [1] invalidate (write 1, reads 0), [2] lock (write 1 sets it)
0x008   STATUS        R    --    [0] idle, [1] enable, [13:8] walks in use
0x00C   DEPTH         RW C 8     [3:0] tree depth 1 to 8; 0 and above 8 get ERROR
0x010   TREE_BASE_LO  RW C 0     line address [31:0] of the tree
0x014   TREE_BASE_HI  RW C 0     [7:0] line address [39:32]
0x018   CHANNEL       RW C 0     [7:0] channel number, enters MAC word 15
0x020   ERROR_COUNT   R    0     errors logged since reset, saturates at 0xFFFFFFFF
0x024   ERROR_LINE    R    0     [31:0] line index of the last error, or slot tag for STALE_FILL
0x028   ERROR_INFO    RW   0     [7:0] line [39:32], [15:8] status, [30] overrun (2.1), [31] valid; write 1 clears
0x100   KEY0..KEY15   W C  0     key word j at 0x100 + 4j; reads return 0
0x140   ROOT          RW C 0     root counter k: [31:0] at 0x140 + 8k, [55:32] in [23:0] at 0x144 + 8k
======= ============= ==== ===== =========================================================================

A write to ERROR_INFO changes only ``valid`` (and ``overrun`` from release
2.1). The status and line fields keep their values.

Invalidate (CONTROL[1]) follows the same rule as a configuration write: it
is refused with ERROR unless the verifier is disabled, idle and unlocked. It returns
every slot to invalid. Disabling while walks are in flight lets them finish,
and STATUS.idle rises when the last one has answered. STATUS.idle is 1 when no
lookup is in the pipeline, no walk is in use, no node is being hashed and no
fetch is outstanding, the fetches of draining slots included. A lookup that
meets the block disabled answers DISABLED and touches no walk, slot or
configuration, so it does not count, and neither do answers waiting in the
response queue. The channel may therefore keep sending lookups while
firmware reconfigures. Releases 1.0 to 2.2 leave out the draining slots and
count the lookups that answer DISABLED (doc/integration.rst, Releases 1.2
and 2.3).

Configuration lock
~~~~~~~~~~~~~~~~~~

CONTROL[2] is the configuration lock, present from release 1.1 (release 1.0
has no lock, and the bit reads 0 there). Boot firmware loads the key, root
counters, depth, tree base and channel, then sets the lock, so that no other
fabric master can reload them.

* A CONTROL write with bit 2 set sets the lock, whether the verifier is
  enabled or not. Writing 0 to bit 2 leaves it as it is.
* Only ``rst_core_n`` clears the lock, together with the key, root counters
  and the rest of the configuration. ``rst_fabric_n`` alone leaves it set.
* CONTROL reads return the lock in bit 2.
* While the lock is 1, every configuration write (KEY0 to KEY15, ROOT,
  DEPTH, TREE_BASE_LO, TREE_BASE_HI, CHANNEL) and every invalidate is
  refused with ERROR and changes nothing, even while the verifier is disabled
  and idle. CONTROL.enable can still be set and cleared.
* A write is judged against the lock as it was before the write. From
  disabled, idle and unlocked, CONTROL = 0x7 invalidates, enables one cycle
  later and locks. Once locked, a CONTROL write with bit 1 set is refused
  whole, so neither enable nor the lock changes with it.

The key is write-only, so a locked block keeps verifying under the key that
was loaded before the lock. A CONTROL write that is refused for another
reason (bit 1 set while enabled or busy) does not set the lock either.

Reserved bits read 0 and are ignored on write. Writes to the read-only registers (ID, STATUS, ERROR_COUNT, ERROR_LINE) are
ignored and answered OKAY. The DEPTH range check looks at bits [3:0] only.
Writing CONTROL with both enable and invalidate set invalidates first and
enables one cycle later, so the cache is never enabled during the invalidate.
STATUS.idle is a register, so a lookup taken in the cycle in which an
invalidate or a configuration write is decided does not make it refused. The
verifier is disabled then, and that lookup answers DISABLED.
Size and alignment errors are answered by the slave at once, and unmapped
addresses after the bridge's wait states.

A core register read takes 7 ``clk_fabric`` cycles in the data phase and a
write 10 at the nominal clocks. Writes wait three fabric cycles before they
cross, so that a master reset in that time cannot hand over corrupted data.
After a reset, core register accesses get ERROR while the slave sees the
core's recovery flag, and wait while the fabric half of the bridge recovers.
The core keeps its flag up while it refuses a request left from before its
reset, until it sees both that request and the fabric's flag low. The bridge
has re-armed at most 25 ns after the later of ``rst_core_n`` and
``rst_fabric_n`` rises at the nominal clocks (doc/specification.rst, Register
bridge). An access whose data phase meets a core reset is answered OKAY if
the core performed it before the reset acted, whose effect the reset then
clears, and ERROR otherwise. An access answered with ERROR is never
performed, on releases 1.2 and 2.3 for a core reset of at least its minimum
length. On 1.0 to 2.2 a write that meets a core reset during its three-cycle
hold can be answered with ERROR and still performed.

Error log
---------

=========== ============================== ================== =====================================
Status      Event                          Logged             ERROR_LINE
=========== ============================== ================== =====================================
INTEGRITY   a node fails its MAC check     once per failure,  line index of a lookup that answers
                                           however many       INTEGRITY for that failure
                                           lookups answer
                                           INTEGRITY for it
RANGE       a lookup is out of range       once per lookup    the lookup's line index
DISABLED    a lookup while disabled        never
STALE_FILL  a fill is dropped as stale     once per fill      slot tag in [7:0], other bits 0
=========== ============================== ================== =====================================

Each logged error adds one to ERROR_COUNT and overwrites ERROR_LINE and
ERROR_INFO, setting ERROR_INFO.valid. Errors that occur in the same cycle are
logged one after another, in a free order. If an error is logged in the cycle
that a write clears ERROR_INFO.valid, the error wins and valid stays 1.

Overrun
~~~~~~~

ERROR_INFO[30] is ``overrun``, present from release 2.1 (releases 1.0, 1.1
and 2.0 read 0 there and ignore a write to it). It shows that a logged error
was overwritten before firmware had read it and cleared ``valid``.

* ``overrun`` is set in a cycle in which an error is logged while ``valid``
  is 1 and no accepted write of that cycle clears ``valid``. An error logged
  in the cycle of such a clear does not set it, since the entry that it
  replaces has been read.
* An accepted write to ERROR_INFO with bit 30 set clears ``overrun`` only if
  ``valid`` was already 0 before that write. A write of 1 to bit 31 alone
  leaves ``overrun`` as it is, and a write of 0xC000_0000 while ``valid`` is
  1 clears ``valid`` and leaves ``overrun``.
* When an error sets ``overrun`` in the cycle of a write that would clear
  it, the set wins and ``overrun`` stays 1, as ``valid`` does.
* ``rst_core_n`` clears it with the rest of the error log; ``rst_fabric_n``
  alone leaves it.
* ERROR_INFO reads return it in bit 30, beside ``valid``, status and line.

Firmware reads the log in this order: read ERROR_INFO (and ERROR_LINE),
write 1 to bit 31 to clear ``valid``, read ERROR_INFO again, and then, if
``overrun`` is 1 and ``valid`` is 0, write 1 to bit 30 to clear ``overrun``.
An error logged between the first read and the clear of ``valid`` sets
``valid`` again, or ``overrun`` where it overwrote an unread entry, and the
second read shows it. While errors keep arriving ``overrun`` stays set, which
errs on the safe side; ERROR_COUNT still counts every error.

Collisions and order
--------------------

Where two requests meet on one line, slot or register, the outcome is as
follows.

* Two lookups of the same line, or of lines on the same leaf, are both
  answered, and the later one never causes a second fetch of a node that is
  already in flight. Their responses may leave in either order.
* A lookup whose leaf is being fetched or hashed waits for the outcome of
  that walk and answers with it.
* A second fill with the same slot tag is dropped and logged as STALE_FILL.
* A lookup that reaches the tag compare after CONTROL.enable has been
  cleared answers DISABLED. Walks already in flight finish and answer
  normally.
* A configuration write or invalidate while the verifier is enabled, busy
  or locked is refused with ERROR and changes nothing.
* A CONTROL write that sets the lock and a configuration write that follows
  it are performed in the order that the bridge presents them, one at a
  time, so the later write is judged against the set lock.
* A register read that meets an error being logged returns the value from
  before or after it, which one is free.

Resets
------

=============== ============================== ====================================================
Reset           Minimum length                 Effect
=============== ============================== ====================================================
rst_core_n      16 cycles of clk_core          every core register: cache slots invalid, walks dropped,
                                               configuration to reset values, lock cleared,
                                               error log cleared (overrun too)
rst_fabric_n    8 cycles of clk_fabric         AHB slave and the fabric half of the bridge
=============== ============================== ====================================================

Each reset is synchronized into its own domain and then acts synchronously,
so both clocks must run while a reset is asserted. ``ahb_readyout`` is 0
while the fabric side is in reset, unlike the AHB-Lite rule that a slave
drives HREADYOUT high in reset, so a bus whose HREADY is the block's own
``ahb_readyout`` waits by itself. The slave takes its first address phase at
the third or fourth ``clk_fabric`` edge after ``rst_fabric_n`` rises, and the
bus must present none to it before the fourth edge, for example by releasing
the master's reset three fabric cycles later. A core reset alone drops every
walk, and lookups accepted before it acts get no answer. A fabric reset alone drops the transfer that its side of the
bridge holds. A write that the core side had already taken completes, and
otherwise it is not performed. The core never performs a partial or
corrupted write. A fabric reset alone leaves the configuration, the lock and the error log (overrun too)
as they are. A core reset in any cycle of a locking CONTROL write leaves the
block unlocked with its configuration at reset values: the write is either
performed and then cleared by the reset, or answered with ERROR.
