Design review
=============

Before any design work the plan was reviewed against the requirements by
working concrete cases through it and recomputing its budgets. Every finding
was accepted, and its fix is part of the specification. Rows R1 to R12 come
from that review. A second review of the cache and walk rules added rows S1
to S6, a review of the closed layout rows C1 and C2, and the review of
ECO 1 (the configuration lock of release 1.1) rows E1 to E4. The review of
the plan for release 2.0 gave rows V1 to V4, and a second review of the
restructure, worked by hand from the plan and the 1.1 RTL, rows D1 to D12.
Row T1 is a fault that the derivative's unit testbench found. The review of
ECO 2 (the overrun bit of release 2.1) gave rows X1 to X5, and rows W1 to W3
are what the ECO's own runs found. The review of the reopened testbench and
the full power virus of release 2.2 gave rows Y1 to Y4, and rows Z1 and Z2
are what its bench work found. Rows F1 to F4 are what runs at the ports of
releases 1.1 and 2.1 showed, repaired in releases 1.2 and 2.3.
Where the RTL meets a finding by other means than the plan, the fix column
describes the RTL.

Bench runs are
named by their plusargs, and the Murphi models are in ``model/murphi/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The engine stage (mux, add, XOR, add, XOR) was estimated at 750 ps
       against a budget of 749 ps with LVT, and a hand netlist with 1.5 fF a
       net timed 790 ps. The choice of a four-stage round was left until after
       the outline was fixed.
     - high
     - The stage count is decided in the trial netlist from placed SS timing
       with scan flops, before RTL freeze. The adder carries use SLVT, and the
       engine regions are sized for the four-stage case.
     - First placement run record (run 02), where the two-stage round met the
       period after two rounds of setup repair, with the engine's worst path
   * - R2
     - The IR plan added 4 mW to every macro on top of the 3.09 mW that the
       fakeram Liberty already gives, about 123 mW or 3.2 W/mm2 in all. With
       one source point a bump the drop read about 5.3% against a limit of
       2.4%.
     - high
     - Only the 64x256 macros get 0.91 mW added. Bumps are 16 um pads fed at
       the points of the M9 straps under each. M8 and M9 form a mesh over the
       whole core, and the tag and walk table macros get a dense grid of their
       own.
     - First IR run on the power-virus activity (run 09): 3.90% on VDD and
       4.50% on VSS against 2.4%, worst at the tag macros. With the M8 and
       M9 mesh over the whole core and a dense grid over the tag and walk
       table macros (run 11): 1.30% and 1.20%, IR map in
       ``runs/img/ir_map.png``.
   * - R3
     - With the set taken from I[5:0], a cold walk of line 0 at depth 8 needs
       all eight levels in set 0 of a 4-way cache and never allocates.
       19,720 lines need five or more ways of one set.
     - high
     - Set {L[1:0], I[3:0]} and tag {L[2], I[23:4]}, so only levels L and L+4
       share a set and a walk needs at most two ways of any set.
     - ``test=walks`` (line 0 and line 19,715,016 at depth 8 from a cold
       cache). ``slot_messages.m`` and ``lookup_pipeline.m`` keep every node
       in one set, so they do not show this item at their size.
   * - R4
     - Lines X and X+1 of one leaf, accepted on consecutive cycles, both miss
       at L2 before X's walk allocates. X+1 probes from level 1, never looks
       at level 0 again and fetches the leaf a second time. The node where a
       walk stops can also be evicted before allocation.
     - high
     - Every lookup that does not hit becomes a walk. Walk setup is
       serialized, probes start at level 0, setup ends when its tag writes
       have drained, and the stop node is pinned, in the cycle after the probe
       decides and only if it is still live then.
     - ``test=walks`` (eight lines a leaf back to back, counting fetches, and
       ``reservation_retry``). ``lookup_pipeline.m`` catches probes that do
       not start at level 0, but does not show the tag-drain rule at its
       size, so the bench covers that rule.
   * - R5
     - After a core reset with fetches out, slot 0 is reused for line 0x7000,
       the old fill for slot 0 lands in it, its MAC fails and a false
       integrity error goes east.
     - high
     - The memory side is reset with ``rst_core_n`` and discards fetches in
       flight. A fill to a slot that is not pending is dropped and logged, and
       invalidate is accepted only while disabled and idle.
     - ``test=reset_core`` (memory model follows the rule), ``test=errors``
       (a stale fill is dropped and logged)
   * - R6
     - Walk A's level-3 node fails and its pending levels 0 to 2 are
       invalidated while their fetches are out. A new lookup of the same leaf
       joins a walk that no longer exists and never answers, and 32 of them
       block the lookup port.
     - high
     - A fifth slot state, draining. A probe that meets it sends its walk to
       wait on that set, allocation skips it, and its fill returns it to
       invalid. Lookups never join at L2, so they meet it only in setup.
     - ``test=errors`` (MAC failure with late fills and a repeat lookup of the
       failed leaf, ``fill_with_failure``, ``probe_at_failure``,
       ``join_at_failure``), ``slot_messages.m``, ``lookup_pipeline.m``
   * - R7
     - With the walk table full, a miss at L2 either blocks L0 and L1, so that
       no replay can enter and no entry is ever freed, or is dropped after it
       was accepted.
     - medium
     - ``lookup_ready`` is high only while free entries outnumber the lookups
       in L0 to L2 and the one that a raised ``lookup_ready`` can still
       admit, so every lookup that does not hit finds an entry at the end of
       L2. A replay already holds its entry, and lookups wait while one is
       requested.
     - ``test=full`` (``replay_with_full_table``), ``lookup_pipeline.m``
       (``lookup_ready``)
   * - R8
     - ``rst_fabric_n`` falls 2.3 ns after the bridge loads a write. The core
       samples the request after the fabric's address and data registers
       were cleared and writes 0 to address 0. Outputs cleared by an
       asynchronous reset switch at arbitrary times.
     - medium
     - The bridge's address, data, write flag and read data registers have no
       reset. Resets act synchronously after their synchronizer, and every
       output is a register.
     - ``test=bridge``, ``test=reset_fabric``, ``test=reset_both``
   * - R9
     - A fill writes both halves of its way and every lookup reads one half of
       all four ways, so no lookup runs in a fill cycle and the power virus
       cannot touch every macro. Back-to-back fills also last only about 335
       cycles before the engines' drain rate limits them.
     - medium
     - A lookup shares a cycle with a fill and skips the way being written.
       The virus is a phase of the workload run, bracketed by FIGURE times
       that give the power window.
     - ``test=workload``. Open: ``make virus-activity`` (run 14) shows the
       engines at 97.1% of their peak in the virus phase, but
       ``lookup_ready`` low in 2,015 of its 2,500 cycles, for want of a walk
       entry in 1,504, after setup was refused a tag macro in 696 and while
       a replay was requested in 683 (the causes overlap). Of the 483
       lookups that reach L2, 228 become walks, at least 125 of them hot
       lookups whose data macro was taken by a fill or a hash read. The data macros
       are enabled in 28 to 52% of cycles, the tag macros in 71 to 82%, and
       the walk table reads in 11% and writes in 9%. With ten walks in
       flight instead of sixteen the data macros reach 37 to 59%, but the
       engines drop to 81%. Most of the macro power is the Liberty's clock
       power and the added 0.91 mW, and the enables add at most 0.4 mW to
       a data macro.
   * - R10
     - The hash scheduler picks slot (12, 1), but nothing in flops gives that
       node's level, index, parent set or counter index.
     - medium
     - Each slot holds its owning walk and its level in flops, and the
       identity comes from that walk's line index.
     - ``test=walks`` (out-of-order fills at every depth)
   * - R11
     - The engine count was to follow synthesized cells, but the target counts
       placed instances. The fakeram's 50 ps hold against 33 ps clock to
       output at FF would add 4,700 to 11,800 delay cells on 2,360 macro
       inputs, and ``node_cache`` was underestimated.
     - medium
     - The target counts placed cells. The engine count was chosen from the
       placed counts at three, four and five engines (77,336, 81,268 and
       87,734), so ``NUM_ENGINES`` is 3. The macro clock pins are about 50 ps
       early. Synthesis gave ``node_cache`` 17,072 cells and ``walk_table``
       22,418, against 9,000 and 5,000 planned.
     - Run records of the first synthesis (run 01), the first placement
       (run 02), the engine count (run 03), and the macro clock taps and hold
       repair (run 06)
   * - R12
     - Macro rows starting at x = 12 um ended at 189 um and left a 36 um
       column for four engines, 60% dense at synthesis and 86% for the
       four-stage variant, against 18% elsewhere.
     - medium
     - The rows are flush with the west edge. The engines take the east 48 um
       column and the east 30 um of the band, about 10,700 um2, at no more
       than 45% at synthesis.
     - Density map and layout picture of the first placement (run 02)
   * - S1
     - A lookup of verified leaf X in set 5 way 2, in the cycle that a fill
       writes set 9 way 2, hits in way 2 and selects a data macro output that
       was never read for X.
     - high
     - Data macro grants travel with the lookup. A tag hit in a way whose data
       macro did not read the lookup's set is not a hit, so the lookup becomes
       a walk, whose setup pins the verified leaf, and it answers with the
       right counter through a replay.
     - ``test=hits``, case ``hit_during_fill``: X is looked up 0 to 12 cycles
       after a fill for set 9 way 2 is taken, and every answer is checked.
   * - S2
     - A walk fails while a lower node of it is in an engine. The slot is
       invalidated and reused, and the late match sets MAC-ok on the new
       node, which authenticates a forged node.
     - high
     - A slot invalidated while an engine holds its node stays unavailable
       until the result returns and is discarded.
     - ``test=errors``, ``slot_messages.m`` (late hash result)
   * - S3
     - Before the new tag write of a reused slot, its tag macro still holds
       the tag of evicted node X, so a lookup of X matches and joins the wrong
       walk.
     - high
     - Each slot has a tag-valid bit, cleared at reservation and set by the
       tag write. Lookups and probes ignore a match while it is clear.
     - ``test=random``, ``lookup_pipeline.m``
   * - S4
     - A joiner resolves first after a MAC failure and releases the failed
       slot, so the owner of the failed node never answers.
     - high
     - Every walk keeps its pins until it has answered. The failure reaches
       each walk whose chain contains the failed slot, owner and direct or
       indirect joiners, through resolution events sent one slot a cycle, and
       only the owner logs it.
     - ``test=errors`` (owner whose node fails while a joiner resolves
       first), ``slot_messages.m``
   * - S5
     - Walks that pinned verified ancestors while probing wait for slots in a
       full set that only their own pins keep full, and deadlock.
     - high
     - Pins and joins are taken only after every level has a free way, and a
       setup that stops short holds nothing. Its walk waits on the set that
       stopped it and probes again from level 0.
     - ``test=full``, ``slot_messages.m`` (deadlock)
   * - S6
     - Two channels share a tree key, and a node copied from one channel's
       tree to the same position in the other's verifies.
     - high
     - The channel number (register CHANNEL) enters word 15 of the initial
       block of the node MAC.
     - ``test=registers`` (a node MAC made with another channel number
       fails)
   * - C1
     - ``scan_en`` was a case constant in both modes, so its buffer tree to
       every scan flop and clock gate test enable had no setup or hold check
       against the shift clock.
     - medium
     - The shift mode leaves ``scan_en`` free and gives it the shift port
       budget against both clocks, so the tree is timed from the port like
       any other input, and the functional paths are timed at 10 ns too.
     - Whole sign-off run 16: worst ``scan_en`` setup +5.60 ns at SS and hold
       +24.4 ps at FF, worst slew of the shift mode 289 ps on the tree
       against 320 ps (``runs/16_signoff_pass.rst``)
   * - C2
     - Hold repair may hold about a tenth of the placed instances.
     - medium
     - Counted by stage and endpoint, 6,639 of 7,785 hold buffers served scan
       inputs, because the chains were stitched by location before the clock
       tree. The chains are now ordered by the built tree, and 1,248 hold
       buffers remain, 34 of them on scan inputs.
     - ``runs/17_scan_order_and_hold_buffers.rst``, ``make hold-buffers``
   * - E1
     - A core reset alone clears the lock with the key and root counters, and
       a master that polls the AHB port can then load its own configuration
       and lock before boot firmware does.
     - medium
     - No lock survives the core reset, because it would keep a stale key in
       force. The integration notes require the SoC to assert ``rst_core_n``
       only in a sequence in which boot firmware loads and locks again before
       any other master is granted the AHB port. The bench resets the core
       in each cycle of a locking CONTROL write and finds the block unlocked
       with its configuration at reset values every time.
     - ``doc/integration.rst`` (Clocks and resets); ``test=lock``
   * - E2
     - Removing and restoring all fill would delete and recreate about
       626,000 fill instances of release 1.0 under the placement keep.
     - medium
     - Fill is removed only in a window of 5.4 x 2.16 um beside the control
       registers, found by the ECO stage where the fill leaves room for the
       new cells, and refilled after routing. The stage fails if new fill
       lands outside the window or a cell of release 1.0 moves.
     - Run 19: 119 fill cells out and 85 back in the window, frozen
       placement 0 changes, ``cells_moved`` 0
   * - E3
     - Repair after the reroute leaves the nets that it adds unrouted.
     - low
     - Repair runs first on estimated wires, then the changed nets are
       routed. A second repair on the extracted wires, if needed, is routed
       in one more round, and the stage fails on any net of two or more pins
       without wires.
     - Run 19: the second round put two hold buffers on the lock flop's scan
       input and routed their nets; sign-off ``routing`` passes
   * - E4
     - A release 1.0 run that wrote CONTROL bit 2 would lock release 1.1 and
       then fail on a refused configuration write.
     - low
     - No 1.0 run writes CONTROL bit 2, which is reserved there, and every
       1.0 run passes unchanged on the 1.1 RTL.
     - Sign-off bench of ``tree_verifier_eco1``: the twelve 1.0 runs and
       ``test=lock``
   * - V1
     - An owner kept in the tag word can be read before it is written. If
       the tag write trails the reservation, a level's fetch can leave first
       and its fill can land on the entry that the word still names, so the
       walk never answers.
     - high
     - The reservation writes the tag word {owner, tag} in its own cycle and
       waits for its way's tag macro, and the fetch is queued in that cycle.
     - ``model/murphi/lookup_pipeline_v2.m`` (a trailing tag write fails in
       1,095 states with three lookups of other sets, the 2.0 rule passes);
       ``tests/v2`` case ``quick_fill`` (116 fills back in the cycle after
       their fetch)
   * - V2
     - Spare flops with their clock pins tied low are unclocked register
       pins, which the timer's setup check does not accept.
     - medium
     - Each spare flop's clock pin is on ``clk_core`` and the tree builder
       gives it a leaf. Only D, SI and SE are tied.
     - ``v2/spares.tcl``; the first placed run of 2.0
   * - V3
     - The walk interval bound sits at the engines' peak and the port figure
       scatters with the lag from a walk's last MAC to its answer.
     - medium
     - The granted replay and the resolution sequencer go ahead of the
       candidate stage on the walk macro's read port, resolution and replay
       are oldest first, and the sequencer moves a walk on in the cycle of its
       last slot. The figure is reported over seeds 1 to 8.
     - ``make walk-rate LEVEL=v2``, table in "Cache and walks of release 2.0"
   * - V4
     - Pin positions scaled from 1.x land over macros.
     - low
     - Pins are placed by the 1.x rules against the new macro positions.
     - Floorplan check of 2.0
   * - D1
     - A land queue that holds lookups while two reads wait never drains
       under back-to-back fills, so a stream of hits and every replay wait
       for the whole burst.
     - high
     - A landing fill reads its owner in its own cycle on its way's tag macro,
       which costs L1 nothing because the fill holds that way's data macros.
       Only a probe defers the read, into a queue that goes ahead of L1 and
       takes that way's data grant from L1. Probes wait at four queued reads.
       Nothing holds lookups for the queue.
     - All twelve bench runs; ``make virus-activity LEVEL=v2`` (engines at
       86.7% of their peak, against 79.7% while fills refused probes);
       ``tests/v2`` case ``queued_owner_read``
   * - D2
     - A stop whose fill is checked in the probe's decision cycle is copied
       as pending and its fill event is missed, so the joiner waits for the
       owner's verification.
     - medium
     - The decision copies the slot flops of its cycle, and fills reach the
       stop registers from a register one cycle after the check.
     - ``tests/v2`` case ``stop_fill_at_decision`` (the joiner answers within
       6 cycles of the owner, and a break that delays the event fails it)
   * - D3
     - The in-flight table of 16 is smaller than the 3N + 8 nodes that can be
       between the walk table and the engines.
     - medium
     - The table is gone. The engines carry the node's walk and level as
       their 8-bit tag.
     - All twelve bench runs
   * - D4
     - A probe needs all four tag macros, so owner reads and reservations on
       any one of them stop it. A full-depth walk keeps the tag macros busy
       for 26 cycles, which fails at four or five engines.
     - medium
     - Release 2.0 is built at three engines (34.67 cycles), and the
       specification states the limit.
     - "Access budgets"; ``runs/22_derivative_first_synthesis.rst``
   * - D5
     - The planned 8,000 cells of the walk table leave out the phase logic
       and the new counters, and 7,500 is not credible.
     - medium
     - Confirmed by synthesis: 13,140 as first built. Three attempts reached
       11,777, and 12,050 with the throughput changes that were kept. The
       target stays listed as missed, with what limits it.
     - ``runs/22_derivative_first_synthesis.rst``
   * - D6
     - The plan named no model rebuild and no unit tests of its own.
     - medium
     - The cycle and message models are rebuilt for 2.0, and the
       derivative's corner cases are unit tests outside the locked bench.
     - ``model/murphi/*_v2.m``; ``tests/v2``
   * - D7
     - A failed walk can answer up to about 40 cycles later than in 1.1, not
       26.
     - low
     - The specification gives the figure and lists the port timings that
       change.
     - "What changes at the ports"; ``tests/v2`` case ``failure_in_engines``
   * - D8
     - The planned walk word of 50 bits does not fit the 46-bit macro.
     - low
     - The word is {spare 2, count 4, ways 16, index 24}.
     - All twelve bench runs
   * - D9
     - Nothing arbitrated the walk macro's one write port between allocation
       and setup.
     - low
     - Allocation goes first and writes zero ways and count. Setup does not
       end until its word is written.
     - All twelve bench runs
   * - D10
     - An unqualified stop compare or a registered one can make a waiting
       walk wait on itself or miss its wake.
     - low
     - Each stop register has a held bit, cleared while the walk waits. The
       compare, the ``owned`` flops and the state flops are all taken in the
       decision cycle, and freed sets arrive one cycle after the flops
       change.
     - ``tests/v2`` case ``wait_at_free``
   * - D11
     - The walk macro's read latency adds a cycle to each resolution and to
       setup, against the claim of an unchanged lag.
     - low
     - The sequencer moves the walk on in the cycle of its last slot, which
       keeps the lag. Setup takes two cycles more, since reading the index
       ahead raised the walk interval (mean 34.69 over seeds 1 to 8).
     - ``make walk-rate LEVEL=v2``
   * - D12
     - A land entry pushed in the cycle in which a resolution fails its slot
       escapes the cancel.
     - low
     - An entry pushed in that cycle is pushed cancelled, and walks take land
       events only in setup or active phase.
     - ``tests/v2`` case ``cancelled_read``
   * - T1
     - An owner read takes one way's tag macro from L1, and the tag read for
       another set can equal the lookup's leaf tag. With the lookup's own
       slot in that way verified, L2 sees two matching ways, and the counter
       select ORs the unread way's counter into the real hit: an OK answer
       with a wrong counter. Found by the unit testbench, not by the review.
     - high
     - For the cycle after an owner read, the node cache shows that way's tag
       with L[2] set, which no leaf tag has, so L2 cannot match it.
     - ``tests/v2`` cases ``alias_beside_hit`` and ``mixed_traffic`` (wrong
       counters in every seed from 1 to 9 before the fix, none after)
   * - X1
     - Any name for the overrun flop fails a check: the ECO stage's
       equivalence pairs registers by name, the scan check raises on a spare
       flop in a chain, and a renamed instance reads as a cell removed and
       one added in the frozen check.
     - high
     - The flop keeps the name ``spare_13_flop``, its D takes the register's
       next value in the RTL's polarity, and the patch list pairs it with
       ``u_registers.error_info_overrun$_SDFFE_PP0P_``; the equivalence step
       compares a copy of the netlist with that name (``eco/pair_registers.py``).
       The scan check takes the patch list and accepts only the spare flops
       that it uses.
     - Equivalence of the logic stage (equivalent); scan check on 2.1
       (16 chains, chain 3 741 flops) and its self-test with another spare
       named (fails); frozen check, cells added, removed and resized 0
       (run 26)
   * - X2
     - A chain link chosen by distance needs hold that spare buffers cannot
       give on a block with +4.3 ps of hold.
     - high
     - The flop goes between two consecutive flops of chain 3 on its own leaf
       (``clknet_leaf_164_clk_core``, ``u_lookup.l2_log`` then
       ``u_response.log_head[0]``). Every input of the patch and every path
       through a tapped or rerouted net is timed at the fast corner before
       routing, and the stage fails under 10 ps.
     - ``reports/eco2/hold_before_route.txt`` of the ECO stage: worst 36.1 ps
       (the flop's SI), both links 36.1 and 42.9 ps (run 26)
   * - X3
     - One write of 0xC000_0000 could clear an unread entry and its overrun
       together.
     - medium
     - Bit 30 clears ``overrun`` only while ``valid`` was already 0, and
       doc/interface.rst gives firmware's order.
     - ``+test=registers +lock +overrun``, case d; mutant
       ``clear_ignores_valid`` killed
   * - X4
     - Rerouting whole nets changes the frozen M6 to M9.
     - medium
     - Tapped nets keep their wires, nets that lose a pin are routed again
       only if their 2.0 wires lie at or below M5, new routes are held to M2
       to M5, and the stage fails on any shape above M5 that differs from
       2.0's (``eco/upper_layers.py``). The bound on rerouted nets comes from
       the patch list and the trial run.
     - Stage check and frozen layers M6 to M9 and V5 to V9 (run 26), mask
       layer list of the GDS
   * - X5
     - A new bench run would be a thirteenth.
     - medium
     - The overrun cases run inside the register run under ``+overrun``.
     - ``+test=registers +lock +overrun`` (run 26)
   * - W1
     - Two taps in the first trial ran on M6: the D net of ``tree_base[30]``
       (``net1510``) and a scan_en branch (``net325``). The router joined
       the new pins with new M6 wire, and with those nets held to M2 to M5 it
       routed their M6 wires anew below M6. Either way the frozen layers
       change.
     - medium
     - The patch takes ``net1509``, the inverted net one inverter before
       ``net1510``, and the nearest scan_en branch whose wires lie at or below
       M5. Every net of the patch is held to M2 to M5.
     - Stage check on the upper layers (run 26)
   * - W2
     - A top routing layer of M5 for the router's last step routes anew every
       net with wire above it: 8,860 nets in a trial, which did not finish in
       15 minutes.
     - medium
     - The router keeps 2.0's layers (M2 to M7), and the guides and the
       per-net layers of the patch keep the new wires on M2 to M5.
     - Trial log in run 26
   * - W3
     - A set and a clear of ``overrun`` in one cycle cannot happen: a set
       needs ``valid`` at 1 and a clear needs it at 0 before the write. The
       rule that the set wins cannot be seen at the ports.
     - low
     - None needed. The bench tests the nearest cases (an error in the cycle
       of a bit-30 write with ``valid`` at 1 and at 0).
     - ``+test=registers +lock +overrun`` case f; mutant ``clear_over_set``
       proved equal to the RTL
   * - Y1
     - Hits at every free lookup slot compete with the walks for the tag
       macros. In 2.0 a hit in L1 holds all four tag macros ahead of setup,
       so each probe and reservation costs two cycles, and a full-depth walk
       needs about 42 tag cycles against the 34.67 that its eight MACs last
       at three engines. The engines run near 83% of their peak, and the old
       virus's 86.7% has the same cause.
     - high
     - The virus walks six or seven levels each, so one setup feeds many
       MACs, and offers a hit in one cycle of six. The hot leaves sit in way
       3 of their sets, whose data macros the fills and MAC reads use least,
       so fewer hits turn into walks.
     - ``FIGURE virus_engine_pct`` of ``+test=workload``: 98.48% on 2.0 and
       2.1, 98.53% on 1.0 and 1.1; ``make virus-activity`` agrees within
       0.00 points on every level (run 28)
   * - Y2
     - A bench edit breaks a hunk of ``eco/eco1_tb.patch`` or
       ``eco/eco2_tb.patch``, and the benches of 1.1, 2.0 and 2.1 no longer
       build.
     - high
     - Each bench commit brings both patches onto the new bench, made anew
       from the patched copies, and the make rules that assemble the
       benches read the level's own copy.
     - ``make test`` runs the bench of all four levels in CI; every commit
       of run 28 passed the bench check of all four levels
   * - Y3
     - Unlocking ``tb/`` would also unlock the SRAM models in ``tb/macros/``,
       which every level's gate-level, mutant and scan runs read.
     - medium
     - ``tb/macros/`` stays locked. Only the bench's sources and probes
       changed.
     - The sign-off's lock check in every run (26 locked files)
   * - Y4
     - The plan asked for a better test of ECO 2's clear-over-set mutant,
       which is already proved equal to the RTL.
     - low
     - It stands as proved (W3). ``make eco2-mutants`` runs again on the new
       bench: 16 of 17 killed, the survivor proved equal.
     - ``make eco2-mutants LEVEL=eco2`` (run 28)
   * - Z1
     - The specification held that loading the bridge's held read data in
       every cycle changes nothing at the ports. A core reset that starts
       just after the core side has answered a read leaves the reply
       crossing, and the AHB slave takes it before it sees the core's flag,
       so such a load would answer OKAY with the cleared read data.
     - low
     - None needed in the RTL, which loads the held data only as the core
       side finishes. The specification is corrected and the bench has the
       case.
     - ``test=bridge`` (a core reset in every cycle of an ID read), which
       catches mutant 90 of the 1.x draw and 91 of the 2.0 draw (run 28)
   * - Z2
     - The specification held that an invalidate is accepted only while no
       lookup is in the pipeline. STATUS.idle is a register, so a lookup
       taken in the cycle in which CONTROL = 0x7 is decided reaches the tag
       compare during the invalidate.
     - low
     - None needed in the RTL: the verifier is still disabled then and
       answers DISABLED, because enable rises one cycle after the
       invalidate. ``doc/interface.rst`` says so.
     - ``test=registers +lock`` (lookups beside every cycle of a CONTROL =
       0x7 write), which catches ECO 1's hand-made mutant
       ``enable_with_invalidate`` (run 28)
   * - F1
     - A walk that fails frees its entry while its pending slots become
       draining with their fetches out, and no busy term covered a draining
       slot. STATUS.idle read 1, the documented CONTROL = 0x3 was accepted,
       the slot was reserved again, and its old fill was taken as the new
       walk's node: a good line answered INTEGRITY.
     - high
     - The node cache counts any draining slot as busy, on both lines
       (``repair/node_cache_1.patch``, ``repair/node_cache_2.patch``).
     - ``test=errors +idle_drain``, which fails on 1.0 to 2.1
       (``make repair-cases``, run 30)
   * - F2
     - The pipeline's busy term counted lookups that answer DISABLED, so a
       channel that kept offering lookups kept STATUS.idle at 0 and every
       configuration write and invalidate was refused.
     - medium
     - The pipeline counts an L0 lookup only while enabled, and no lookup
       that L1 decides while disabled (``repair/shared_rtl.patch``). Enable
       rises one cycle after the invalidate, so a lookup in L0 at the
       invalidate is decided enabled, on the emptied cache.
     - ``test=registers +idle_disabled``, which fails on 1.0 to 2.1 (run 30)
   * - F3
     - The bridge's write hold raised the request after the AHB slave had
       answered the write with ERROR, and the core, which looks for a stale
       request once when it re-arms, took and performed it after a core
       reset of 8 to 11 cycles. With CONTROL = 0x7 the block stayed locked
       under the reset key.
     - high
     - A write still held when the fabric sees the core's flag is dropped at
       that edge (``repair/shared_rtl.patch``). The minimum lengths are
       derived again with the hold: an ERROR answer is never performed from
       9 cycles of core reset on at a fabric period of 2.5 ns, or 14 at
       4.8 ns, and the minimum stays 16.
     - ``test=bridge +reset_write``, which fails on 1.0 to 2.1 (run 30)
   * - F4
     - The IR runs fed each rail from its own 50 um lattice, offset by
       22.5 um from the other's, so the dies had more supply bumps (32 on
       1.x) than a 50 um array holds.
     - medium
     - One 50 um array that VDD and VSS share as a checkerboard, 10 bumps a
       rail on both dies (``flow/bump_sources.py``). Every released layout's
       drop was taken again on it.
     - ``ir`` of every level on the power virus (run 30)
