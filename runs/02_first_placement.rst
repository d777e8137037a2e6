02 First placement: engine stage and scan enable
================================================

The netlist of run 01 went through floorplan, power grid, scan insertion,
global placement, chain stitching and detailed placement, and was timed at
SS with ideal clocks, scan flops, 5% OCV and 27 ps of setup uncertainty. This
run decided the two-stage round (review R1), the timing of ``scan_en`` in the
functional mode and the setup repair at placement.

Cause
-----

Without repair the worst paths came from ``scan_en``. In the functional SDC
it had a 400 ps input delay, and its buffer tree reaches 17,189 scan flops and
1,300 clock gates. The last level of that tree drove 64 loads with a slew of
669 ps, and the SE setup alone took 126 ps::

   64   96.6   18.1   11.8  667.3 v rebuffer7623/Y (INVx11_ASAP7_75t_SL)
              668.8  221.1  888.4 v g_engine[3].u_engine.half_state[246]$_DFF_P_/SE
                     -125.9  783.1   library setup time
                            -105.3   slack (VIOLATED)

The engine stage (round state through add, XOR, rotate, add, XOR into the
half state) missed by 86 ps before repair, which is 9.5% of the period. One
round of setup repair on the global placement brought it within 30 ps, but
legalizing that repair gave part of it back.

Fix
---

``scan_en`` is held at 0 by case analysis in the functional mode, where it
never moves, and the shift mode times it at 10 ns. The scan inputs and
outputs keep their 400 ps budgets. Detailed placement repairs setup twice,
once on the global placement and once more on the legal one. With both, the
engine stage meets the period, so the two-stage round stays, and the engine
regions keep the room that the plan sized for four stages.

=== ===================== ================ ========= ========= ============
Run ``scan_en`` in func   Repair           WNS (ps)  TNS (ps)  Engine (ps)
=== ===================== ================ ========= ========= ============
a   400 ps input delay    none             -175.5    -92,646   -86.4
b   400 ps input delay    one round        -132.3    -20,839   +11.3
c   held at 0             one round        0         0         +15.5
d   held at 0             one round        -29.2     -111.2    -29.2
e   held at 0             two rounds       0         0         +24.6
=== ===================== ================ ========= ========= ============

Runs d and e are on the RTL of 40 minutes later. In run d the worst path
was again an engine stage, 29 ps (3.2%) short, from a state flop whose output
drove five loads and 24 fF. The round is within 5% of the period in every
run, but its margin moves by some 50 ps from one netlist to the next, and
the clock tree will take some of it. Run e's worst path::

   Startpoint: g_engine[1].u_engine.round_state[64]$_DFF_P_
   Endpoint: g_engine[1].u_engine.half_state[201]$_DFF_P_
   30 cells, 24.6 ps of slack

Hold at FF
----------

With ideal clocks, seven macro data inputs miss hold at FF by up to 8.3 ps
(the fakeram asks for 50 ps, and the fastest path from a flop takes about
50 ps). With the macro clock pins taken 50 ps ahead of the registers, as the
plan builds the tree, the worst macro input holds by 41.7 ps and no endpoint
fails. The shift mode adds no failing endpoint of its own, because with ideal
clocks every scan input still holds.

The same offset costs setup on the paths into the macros, which do not have
the 300 ps to spare that the plan expected. In run e the worst misses by
4.4 ps and in run d by up to 29 ps:

=============================== ============================================ ===== ==========
Startpoint                      Endpoint                                     Cells Slack (ps)
=============================== ============================================ ===== ==========
``u_cache.f1_tag[7]``           ``u_cache.g_data[5].u_data.u_macro/we_in``   20    -4.4
``u_walks.setup_index[21]``     ``u_cache.g_tag[0].u_tag.u_macro/addr_in``   20    -15.5
=============================== ============================================ ===== ==========

Both need RTL work. The write enable of a data macro is decided from the
fill tag through the slot state in the same cycle, and the probe address of
the tag macros comes from the walk table through 20 cells. Each would want
its decision registered one cycle earlier, next to the macros.

Not checked
-----------

All figures rest on ideal clocks and placement parasitics, and every slack
through a macro rests on its typical-only Liberty, so they are estimates.
Routing, the clock tree and hold repair have not run.
