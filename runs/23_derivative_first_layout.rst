23 Derivative: first layout and whole sign-off run
=================================================

The derivative's layout flow (``v2/README.rst``) ran on the frozen netlist
and outline of run 22, from the floorplan to GDS and views, and the whole
sign-off run of ``signoff/tree_verifier_v2.toml`` followed, without
``--record`` (``signoff_v2_run1``, flow at commit 98d9815).

Cause
-----

The first pass through the router left 8 cut-spacing faults on V6, all on
VSS, at two crossings of the core grid's M6 and M7 straps just below the top
tag macro. The smaller band puts the tag column 7.3 um lower than in 1.x, and
with 1.x's spacing of 4 um the top tag macro's band grid began 0.4 um above a
core M6 strap. The V6 cuts of the two grids then came too close, which the
detailed router cannot mend because both are supply wires.

::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (24.8940, 99.3760) - (24.9260, 99.3840) on Layer V6
    [WARNING DRT-9910] 8 violations are left after 5 rounds; this layout does not close.

Fix
---

``v2/settings.tcl`` spaces the tag macros 4.54 um apart, which keeps every
one of them 1.8 um or more of the 5.4 um strap pitch above the strap below
it, as in 1.x. The release 1.x settings are untouched. The next pass routed
with no fault, and the whole layout took 3.5 minutes from the floorplan to
the views.

The whole sign-off run ended in 35 minutes:

::

    SIGNOFF FAIL tree_verifier_v2 (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The record check fails because ``runs/signoff.csv`` has no row for the level
yet, which only a run with ``--record`` writes (run 24). The spare cells
needed no entry in any check: structure, equivalence, the RTL check, the
clocks (every spare flop on a ``clk_core`` leaf) and the constrained check
pass with them in place.

=============================== ============ ============
Figure                          1.1 (run 19) 2.0 (run 23)
=============================== ============ ============
placed instances                79,008       54,718
die (um2)                       47,701.1     40,696.9
setup at SS, func (ps)          +31.0        +55.5
hold at FF (ps)                 +9.0         +8.6
power, power-virus window (mW)  86.5         78.8
IR drop, worst rail             1.29%        1.25%
walk interval (cycles)          34.56        34.65
clock skew (ps)                 63.4         42.5
=============================== ============ ============

Not checked
-----------

The unit testbench of ``tests/v2`` found a fault in this netlist after the
run (review row T1, an OK answer with a wrong counter), so its layout is not
the one that release 2.0 is built from. Run 24 repeats the run on the
corrected netlist. The own checks and the hand-off set were not run on this
layout.
