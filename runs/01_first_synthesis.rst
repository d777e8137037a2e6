01 First synthesis of the full RTL
==================================

This was the first synthesis of the complete hierarchy at ``NUM_ENGINES = 4``,
at SS with LVT and SLVT cells, registers kept as written and clock gates
inferred. It decided the outline and showed that the block is far larger
than the plan.

Cause
-----

The plan expected about 52,000 synthesized cells. Synthesis gave 73,848, of
which 17,189 are registers, and 10,971 um2 of standard cells besides the
12,902 um2 of macros. Two units carry most of the excess. The walk table came
to 18,925 cells against 5,000 planned and the node cache to 18,466 against
9,000. The engines come in under plan, at about 5,650 each against 7,500.

============================= ======= =========== ======
Unit (module)                 Planned First run   Latest
============================= ======= =========== ======
``walk_table``                5,000   18,925      22,418
``node_cache``                9,000   18,466      17,072
``hash_engine`` (4)           30,000  22,597      21,530
``hash_scheduler``            2,000   3,291       5,274
``lookup_pipeline``           2,500   1,670       1,708
``control_registers``         2,500   1,882       1,934
``response_output``           500     1,209       1,210
``ahb_slave``, bridge         600     503         504
logic kept at the top         --      5,174       2,997
wrappers                      --      104         117
total                         52,000  73,848      74,784
============================= ======= =========== ======

The last column is the RTL with the core control units complete, which
synthesizes to 18,080 registers and 11,118 um2 of standard cells.

By its own estimate of the layout, synthesis met the 909 ps clock with 6 ps
to spare.

Fix
---

The flow cannot mend the count, which is the RTL's. The outline follows the netlist
at 53% with flops at scan size, so the core came to 249.97 x 192.51 um
(48,121 um2) instead of the planned 225 x 173 um. The walk table and the node
cache need a review of their flop and multiplexer use before RTL freeze (the
node cache's slot state alone is about 4,900 flops).

Not checked
-----------

The RTL was still being completed when this ran, so the figures will move.
