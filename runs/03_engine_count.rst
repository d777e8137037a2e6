03 Engine count against the placed cell target
==============================================

The plan sets ``NUM_ENGINES`` between 3 and 5 to come nearest 48,000 placed
cells (sign-off's ``placed_cells``: every placed instance but fill, decap and
taps). We ran the same flow through detailed placement at each count, with
two rounds of setup repair, on the RTL with the core control units complete.

Cause
-----

The rest of the block already holds about 60,000 placed cells, so no engine
count reaches the target. Each engine adds 3,900 to 6,500 placed cells, and
placement adds 8 to 9% to the synthesized count (port buffers, the
``scan_en`` tree, repair buffers).

=========== =========== =========== ==================== ========= ==========
Engines     Synthesized Placed      Core (um)            WNS (ps)  Worst (ps)
=========== =========== =========== ==================== ========= ==========
3           70,731      77,336      246.83 x 189.81      0         +33.3
4           74,784      81,268      250.99 x 193.32      0         +35.3
5           80,044      87,734      255.80 x 196.83      0         +9.3
=========== =========== =========== ==================== ========= ==========

Fix
---

Three engines come nearest, at 77,336, still 61% over the target, and they
cut the walk rate to one full-depth walk every 35 cycles. The count is left
at 4 until the walk table and the node cache are brought near their planned
5,000 and 9,000 cells (run 01), because at that size four engines would place
about 56,000 cells and the choice would be a different one.

Not checked
-----------

Timing is before the clock tree, with ideal clocks. The worst path is an
engine stage at three engines and the ``response_ready`` input at four and
five, with the engine stage 2 ps behind it at four. Its margin moves by some 50 ps
between netlists (run 02), so the slack column does not rank the counts.
