07 First routed layout
======================

The placement of run 04 (four engines, 80,191 placed cells) went through the
clock tree of runs 05 and 06, global routing with repair, detailed routing,
the timing ECO, fill and the GDS merge, and was judged by the sign-off
command for slack, electrical rules and clocks. It was the first run to reach
a routed database.

Routing
-------

Signals use M2 to M7 and clocks M4 to M7, with a 25% capacity cut on every
layer. Global routing ended with 155 tracks of overflow on 152 gcell edges
against the reduced capacity, all of them with free tracks left::

   [INFO GRT-9010] 152 gcell edges exceed the adjusted capacity by 155 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (86.6, 103.7) (88.9, 106.0) um: 112% of what detailed routing can fill; 0.9% of the die is above 100%.

The hot spot lies just east of the walk table macro, where M4 and M6 carry
the band's east-west traffic. Detailed routing started from 11,019
violations and ended clean after seven iterations in 36 s. The antenna check
finds nothing, because the ASAP7 technology LEF states no antenna rules.

Timing
------

On our own extraction the routed layout missed setup by 18.6 ps (TNS
-53.7 ps) and hold by 0.4 ps. A first port reference taken before any wire
was estimated had shown +72.9 ps, so every stage from the tree on now
estimates the wires before it reads the SDC, and the finishing stages read
it again on extracted wires. The ECO took setup to -1.8 ps and hold to
+4.9 ps, but its repair resized 14,579 cells and sent 26,887 nets back to the
router.

Sign-off (slack, electrical, clocks) then gave:

================ ========= ====================================================================
Check            Worst     Path
================ ========= ====================================================================
setup, func, SS  -12.8 ps  ``u_scheduler.result_queue[1][6]`` to ``u_data_w2_h1.u_macro/we_in``
hold, func, SS   +11.7 ps  ``u_walks.walk_count[27]`` to ``u_walks.walk_ok[55]/SI``
hold, func, FF   +0.9 ps   ``fill_data[469]`` to ``u_cache.f1_data[469]/D``
setup, func, TT  +128.5 ps ``response_ready`` to ``u_response.space_reg[0]``
setup, func, FF  +185.4 ps ``response_ready`` to ``u_response.space_reg[0]``
hold, shift, FF  -0.55 ps  ``rst_core_n`` to ``u_core_reset.sync_stage1/D``
setup, shift, SS +6.53 ns  ``fetch_ready`` to ``u_walks.fetch_out_data[35]``
electrical       pass      13 of 13 items
================ ========= ====================================================================

Seven endpoints failed setup, by 35.2 ps in all, all of them write enables
of the data macros. These are the paths of run 02 that lose the 50 ps lead
of the macro clock, and our extraction saw them about 11 ps better than
sign-off. The shift mode times ``rst_core_n`` as an ordinary input, hold
included, while the functional SDC, which the flow repairs against, drops
that hold check. The clocks check was stopped unfinished after 37 minutes,
so its figures come from run 08.

Fix
---

The ECO keeps a 10 ps setup margin for the gap between the two extractions,
and repairs hold on both reset pins with their exception taken back for that
step. Run 08 follows.

Not checked
-----------

Every slack through a macro rests on its typical-only Liberty and is an
estimate. The fakeram and fakeregfile cells have no GDS in the kit and stay
empty in the merged GDS. DRC, LVS, IR drop and power were not run.
