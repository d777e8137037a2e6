11 M8 and M9 mesh and a grid of their own for the band macros
===============================================================

Runs 09 and 10 left the IR drop at 3.90% on VDD and 4.50% on VSS against
2.4%. Before changing the grid again we read the drop and the current of
every segment in run 09's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``
in 10 um bins. Two things stood out:

* The cells of the west strip (x below 45 um) and of the die's corners sat
  at 12 to 19 mV, while the middle of the die stayed under 5 mV. The largest
  currents in the grid, 3 to 4 mA, ran west along single M8 straps from the
  VDD bumps at x = 50 um. M8 and M9 had only three straps per bump, so
  everything between bump columns was fed over M6 and M7.
* The four tag macros (3.1 mW each on 88 um2) and the walk table (6.1 mW on
  102 um2) sat 8 to 19 mV below the cells beside them. A 6 um tall tag macro
  is crossed by the core grid's M6 once a rail, and the walk table by three
  M6 straps and at most one M7 strap a rail.

Run 10 had put M6 and M7 straps over the band macros but left M8 only under
the bumps, so most of those straps joined nothing above them and the drop
tripled. This run fixes both causes together (commit 0be7ed5):

* M8 and M9 become a mesh over the whole core, 1.5 um straps every 2.5 um
  with VDD and VSS alternating. A strap of 1 um or wider needs 1 um of
  spacing, which sets the 2.5 um pitch. The VDD straps run through the VDD
  bump centres and the VSS straps through the VSS bump centres, so the VSS
  bumps moved by 2.5 um to (27.5, 27.5) um plus multiples of 50 um. Every
  pad still covers three straps of its net.
* The tag macros and the walk table get a macro grid with M5 every 2.16 um,
  M6 every 1.08 um and M7 every 2.16 um, joined to the M8 mesh above. Over
  one tag macro that gives 56 V4, 36 V5, 35 V6 and 7 V7 connections a rail,
  counted in the database before the run.
* The bump list moved into the layout settings, and ``flow/bump_sources.py``
  reads it there and puts feed points on every M9 strap of the bump's net
  that lies wholly under the 16 um pad.

The flow was rebuilt from the floorplan (``build/p2``) in 3.6 minutes, and
``signoff run --only power,ir`` judged it (``signoff_p2``). The whole run
``signoff_p2full`` followed.

::

    PASS  power        4 of 4 items passed             power_mw=83.673
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.2973 %, 9.08 mV
            drop/VSS: 1.2016 %, 8.37 mV
    PASS  grid, lvs, routing, drc
    FAIL  slack        hold/func/FF: -0.000972 ns, fill_data[478] to u_cache.f1_data[478]
    FAIL  clocks       port_skew/func/SS/clk_core: 0.048851 ns (at most 0.04545),
                       u_cache.f1_valid at 0.3745, mean 0.3257

========================== ============== ==============
Figure                     run 09         run 11
========================== ============== ==============
IR drop VDD / VSS          3.90 / 4.50%   1.30 / 1.20%
Worst drop at              tag macros     tag macro clock tap, walk table
Power                      83.8 mW        83.7 mW
Setup, func, SS            +23.7 ps       +27.0 ps
Hold, worst                +1.3 ps        -1.0 ps
Global route overflow      246 tracks     232 tracks
Router violations, DRC     0, pass        0, pass
========================== ============== ==============

The IR map is ``img/ir_map.png`` (from run 12, whose grid is the same). The
mesh took no signal tracks, because signals stop at M7, and the DRC run
found nothing on V7 or V8. The global placement is routability driven and
sees the grid, so with the new straps it placed the cells differently from
run 09, and the clock tree changed with it. That left the two misses in the
last rows of the table, which run 12 takes up.
