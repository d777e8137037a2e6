21 Where the cells of the walk table and the node cache go
==========================================================

Release 1.1 places 79,008 instances against the 48,000 of the requirements,
and two units carry the excess. Before planning their restructure we counted
their cells by register group and by the fields that their logic reads, on
the synthesized netlist of 1.1 (``make LEVEL=eco1 cell-report``, generator
``flow/unit_cells.py``, report ``runs/21_cells_1_1.txt``).

The generator groups registers by name and puts every other cell of a unit in
one class by its cones: a select over an array when the input cone holds more
than one entry of that array (read multiplexers, priority encoders,
reductions), per-entry logic when it holds one entry of each array it reads
(a per-walk or per-slot compare), next-state logic of a group when no array
entry comes in and the cone ends only on that group, and control otherwise.
It fails when a cell has no Liberty or a pin no direction.

======================================= ======= ============================
Largest classes                         Cells   Unit
======================================= ======= ============================
slot flops and their clock gates        5,632   node_cache (pins 1,536,
                                                owner 1,280, level 768,
                                                state 768)
per-slot logic over the slot state      2,416   node_cache
select over the pin counts              2,269   node_cache
walk flops and their clock gates        3,635   walk_table
outcome selects and per-walk outcome    3,102   walk_table (into the
                                                resolution sequencer)
queued-walk pick                        1,284   walk_table
wake compares (wait set)                886     walk_table
stop-slot mirror compares               839     walk_table
======================================= ======= ============================

The report decided the plan of release 2.0: the owner and level of a slot
move into its tag word and its set, the pin counts give way to an owned flop
and the walks' stop registers, and the walk index and ways move into the walk
macro (``doc/specification.rst``, "Cache and walks of release 2.0").

Not checked
-----------

The classes follow cones, not intent. A cell in the cone of two arrays counts
once, under the first rule that takes it, so the classes of one unit add up
to its cells but a field's full cost can spread over several classes.
