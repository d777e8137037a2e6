04 Checks of the flow through global placement
==============================================

The CI path runs the flow through global placement and chain stitching and
then two checks on the stitched database. The stage check fails on a
constraint that matches nothing, an unconstrained endpoint, an illegal macro
or an unconnected supply. The floorplan check holds the layout to the
outline, macro, pin, keep-out, layer and scan targets. Their first run on the
full netlist failed with seven faults.

Cause
-----

The check of the timing setup listed both reset synchronizers::

   Warning: There are 2 unconstrained endpoints.
     u_core_reset.sync_stage1$_DFF_P_/D
     u_fabric_reset.sync_stage1$_DFF_P_/D

The reset pins had a ``set_max_delay`` but no input delay, so the timer had
no start for the bound and left the path untimed. Four data macros of the
north row stood 24 nm beyond the core's north edge, because macros snap to
the 48 nm grid of their M4 pins and the row was rounded up. The supply check
failed on both nets because it was run on cells that global placement had not
yet put on their rails.

Fix
---

Each reset pin gets an input delay of 0 against its own clock, which only
gives the bound its start. The north row is rounded down onto the 48 nm grid.
Before legalization the supply check judges the grid alone.

================================ ====== =====
Check                            Before After
================================ ====== =====
unconstrained endpoints          2      0
macros outside the core          4      0
broken supply nets               2      0
constraints matching nothing     0      0
floorplan and scan misses        --     0
================================ ====== =====

A copy of the SDC with one dead port name among live ones was then seen to
fail the stage check, on that name alone. The floorplan check ran after
that, and it passes: 16 chains (15 of 1,137
flops on ``clk_core`` and one of 137 on ``clk_fabric``), utilization 54.5%
with the port and scan buffers, aspect 1.298. Its self-test turns the first
north data macro from MY to R0 and must then fail, and it does, on the
orientation, the west edge, the channel and the keep-out.

Not checked
-----------

Wire layers are judged on the stitched database, which has no signal wires
yet, so only the pin layers and the router's layer setting are held to M7.
