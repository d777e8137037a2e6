10 Dense grid over the band macros (failed)
==========================================

Run 09 put the worst IR drop of both rails on the tag macros. This run gave
the tag and walk table macros a macro grid of their own, with M6 and M7
straps at a fifth of the core pitch (1.08 and 2.16 um) joined to M8, and
kept the data macros' grid as it was. The whole flow was rebuilt from the
floorplan (``build/rel2``) and judged with ``signoff run --only
power,ir,grid,routing,slack,placement`` (``signoff_rel2``).

::

    PASS  grid         7 of 7 items passed, 200 s
    PASS  power        4 of 4 items passed, 738 s        power_mw=83.685
    FAIL  ir           0 of 2 items passed, 946 s
            fail drop/VDD: 10.962 % (at most 2.4), 76.7 mV at u_cache.u_tag_w0.u_macro (32.395, 80.976)
            fail drop/VSS: 14.451 % (at most 2.4), 101 mV at u_cache.u_tag_w1.u_macro (32.395, 90.624)
    FAIL  slack        32 of 36 items passed, 602 s
            fail hold/func/FF: -0.002835 ns, fill_data[470] to u_cache.f1_data[470]

========================== ============ ============
Figure                     run 09       run 10
========================== ============ ============
IR drop VDD / VSS          3.90 / 4.50% 10.96 / 14.45%
Power                      83.8 mW      83.7 mW
Hold, worst                +1.3 ps      -2.8 ps
========================== ============ ============

The drop at the tag macros nearly tripled, so the macro grid took the core
grid's M6 and M7 off the macros without joining its own straps to the supply
as well as they were. Where its straps meet M8 was not checked before the run,
and the change was taken back. The next attempt should read the via report of
the macro grid over one tag macro before a whole run, and keep the core
grid's straps over the macros with extra M5 to M6 connections beside them.
The hold miss at ``fill_data[470]`` comes from the placement moving, and the
ECO's 8 ps hold margin at the ports was not enough there.
