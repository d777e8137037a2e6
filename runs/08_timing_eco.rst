08 Timing ECO on the routed layout
==================================

The ECO stage reads the routed database, extracts it, reads the SDC again so
that the port reference follows the routed tree, repairs setup and hold,
legalizes only new and resized cells, takes the wires off every net whose
pins changed or moved, and routes again. Run 07 left seven data macro write
enables 12.8 ps short at SS and the core reset synchronizer 0.55 ps short of
hold in the shift mode at FF. This run settled what the ECO may change.

Cause
-----

The stock repair on a routed design sizes every cell together. In run 07 it
resized 14,579 cells and sent 26,887 nets back to the router, and with a
15 ps setup margin it also rebuilt cones of logic, after which the
``response_ready`` paths came back 5 ps worse than before (-6.8 ps). That
input passes 14 cells of free-space arithmetic before
``u_response.space_reg``, so it has no time to give::

   450.0  797.0 ^ input external delay
    21.0  818.1 ^ response_ready (in)
   ...
    12.8 1138.3 ^ remap9230/Y (OAI22x1_ASAP7_75t_SL)
         1138.3 ^ u_response.space_reg[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
           -6.8   slack (VIOLATED)

The reset synchronizers missed hold only in the shift mode. There the port
reference is the mean over the registers that the timer sees clocked with
the gates held open, 35 ps ahead of the synchronizer's own clock at FF::

   0.1651 ^ u_cache.slot_pins[25]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0096    0.1747 v rst_core_n (in)
   0.2005 ^ u_core_reset.sync_stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.0049   slack (VIOLATED)

The functional SDC, which the flow repairs against, has no hold check on
the reset pins at all.

Fix
---

The ECO only sizes up and buffers (no pin swaps, rebuilt cones, clones,
buffer removal or smaller sizes), with a 10 ps setup margin for the gap
between our extraction and sign-off's. Where a path from an input port still
misses, its capture register takes its clock one buffer later, if the paths
it starts have 40 ps to give. The hold exception of both reset pins is taken
back for the repair, and each synchronizer's first stage gets ``HB2xp67``
delay cells until it holds by 50 ps here, which its 750 ps of setup slack
pays for easily. Hold is repaired with an 8 ps margin, because sign-off's
own port reference put ``fill_data[510]`` 6 ps worse at FF.

========================================= ============= ========= ========================================================================
ECO                                       Cells resized Own setup Sign-off misses
========================================= ============= ========= ========================================================================
stock repair, no margin                   14,579        -1.8 ps   setup func SS -12.8 ps (7 ``we_in``), hold shift FF -0.55 ps (reset)
15 ps margin, cones rebuilt               16,237        -6.8 ps   not run
sizing up and buffers only                6,889         -8.8 ps   hold shift FF -4.9 ps (reset)
same, response clock later                5,198         +9.1 ps   hold func FF -2.2 ps (``fill_data[510]``), hold shift FF -2.6 ps (reset)
same, reset delay cells, 8 ps hold margin 11,690        +13.9 ps  none
========================================= ============= ========= ========================================================================

Sign-off saw the ``response_ready`` path 37 ps better than our extraction
(+28.7 ps at SS in the third row), so that path does not bind there. In the
last build no port path missed after repair, so no clock was delayed. That
build started from a newer placement of the four-engine netlist (81,268
placed cells) and ends at 88,628, of which 5,457 hold buffers came from the
tree stage and 1,138 from global routing. It entered the ECO at -14.6 ps
(TNS -65.8 ps), came out of it with 37 more buffers, 352 hold buffers and
three reset delay cells, and 18,553 nets were routed again, without a
violation. Sign-off then passed all 36 slack items and the electrical rules:

=================== =========== ========== =====================================================
Mode, corner        Setup       Hold       Worst hold path
=================== =========== ========== =====================================================
func, SS            +9.2 ps     +1.9 ps    ``u_walks.setup_depth[0]`` to ``plan_stop_slot[4]/SI``
func, TT            +146.6 ps   +0.5 ps    ``fill_data[482]`` to ``u_cache.f1_data[482]/D``
func, FF            +206.0 ps   +1.6 ps    ``fill_data[476]`` to ``u_cache.f1_data[476]/D``
shift, SS           +6.53 ns    +1.9 ps    as func
shift, TT           +6.65 ns    +0.5 ps    as func
shift, FF           +6.72 ns    +1.6 ps    as func
=================== =========== ========== =====================================================

The worst setup path at SS runs inside the walk table
(``u_walks.walk_count[87]`` to ``candidate_parent_reg[6]``). The hold
margins on the fill inputs are thin, because the flow and sign-off choose
their port reference register separately.

Not checked
-----------

Every slack through a macro rests on its typical-only Liberty and is an
estimate. The rows ran on different clock trees where the thread count of
the run changed, which moves the tree by a few picoseconds.
