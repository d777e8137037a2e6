06 Macro clock taps and hold repair
===================================

The plan clocks the 13 macros about 50 ps ahead of the registers (review
R11), so that the fakeram's 50 ps hold is met at FF without delay cells on
its 2,360 inputs. The tree builder would put all macros on one tree of
their own, so the clock tree stage takes their clock pins off ``clk_core``
before the tree is built and feeds each macro from its own tap buffer
afterwards. This run set how the tap is chosen and how hold is repaired.

Cause
-----

The first taps were picked by the arrival of each tree buffer at SS plus a
fixed 30 ps for the tap. The tap with its 25 fF macro pin and wire took
50 to 60 ps, so the macros arrived up to 66 ps after the registers, and the
pick weighed distance so lightly that two macros landed 60 ps early. Hold
repair then needed 6,831 buffers, most of them on scan inputs and on the
west input ports, because the platform's dont-use list bars the hold delay
cells (``HB*xp67``) together with the weak ``xp`` cells, and each small
buffer buys only about 8 ps at FF. After global routing the router padded a
further 4,219 endpoints that met hold narrowly, with 2,755 buffers.

Fix
---

Each tap is now a ``BUFx6f`` beside its macro. The 16 tree points that come
closest on guessed arrival and distance are tried in turn, each timed with
the tap connected, and the one nearest the target is kept. The taps are then
set dont-touch. Hold repair may use the ``HB*xp67`` delay cells, with a 3 ps
margin after the tree and none (-0.5 ps) at global route, where the clock is
already routed.

========================================= =============== ===============
After the clock tree (placement wires)    Before          After
========================================= =============== ===============
macro lead at SS (ps)                     -66 to +60      +41 to +69
macro lead at FF (ps)                     -25 to +29      +4 to +35
hold buffers after the tree               6,831           5,087
hold buffers at global route              2,755           77
endpoints failing hold before repair      1,897           1,903
========================================= =============== ===============

The walk table's two clock pins share one tap and come out 41 ps ahead at SS.
The failing hold endpoints before repair were 1,404 scan inputs, 493 data
inputs (mostly fill and tag registers behind the west ports, whose input
delay counts from the mean arrival while their own clock comes later under
the 5% derate) and 6 data macro inputs.

Not checked
-----------

The leads are placement estimates, and the fakeram Liberty is typical only,
so every hold figure at a macro pin is an estimate. Sign-off on the routed
layout is in run 07.
