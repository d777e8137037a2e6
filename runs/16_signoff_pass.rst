16 Sign-off pass on the frozen layout, with scan_en timed in shift
==================================================================

The whole sign-off configuration ran with ``--record`` on build ``p7``, the
layout of run 12 that RTL freeze fixed, after two changes to the
configuration and one to the shift constraints. Nothing in the RTL, the
flow or the layout changed: the routed DEF, netlist and GDS are run 15's.

Limits
------

The locked limits now state the walk-interval goal at three engines,
26 x 4 / 3 = 34.67 cycles, as the requirements scale the walk rate with
``NUM_ENGINES``, and add a goal that holds ``die_area_um2`` between 47,700
and 47,702 um2, the 248.832 x 191.7 um die of RTL freeze. The copy in
``signoff/`` equals the locked file (``signoff lock`` passes), and the
pending list, whose only row was the walk-interval goal, is gone. The own
bench-figures check keeps its bound of 34.67 cycles.

scan_en in the shift mode
-------------------------

Until this run ``scan_en`` was a case constant in both modes, 0 in ``func``
and 1 in ``shift``, so its buffer tree to every scan flop's SE and every
clock gate's test enable had no setup or hold check against the shift clock.
``constraints/shift.sdc`` now leaves it free and gives it the shift port
budget, 3.0 ns of maximum and 0 of minimum external delay from the mean
clock arrival, against ``clk_core`` and, with ``-add_delay``, against
``clk_fabric``, since the tree reaches the scan flops and clock gates of both
clocks. Its tree is thus judged like any other input, and the functional
paths are timed at the 10 ns shift period too. Timed endpoints rose from
74,442 to 92,464. The paths from ``scan_en`` as a ``clk_fabric`` input to
``clk_core`` registers, and the other way round, fall under the bridge's
crossing bound of one shift period (``set_max_delay 10000`` with no hold
check), which is why excepted endpoints rose from 324 to 36,368; the same
pins are timed against their own clock, hold included, through the other
input delay. The functional mode keeps ``scan_en`` at 0 by case analysis.
The stage check of the CI path (``flow/check_stage.tcl``) now looks for
unconstrained endpoints in the shift mode as well. With ``scan_en`` held at 1
the timer took the gated clocks for stopped, and the check had to skip that
mode.

Worst ``scan_en`` path at SS in the shift mode (``timing/shift/SS/setup.rpt``),
from the ``clk_fabric`` launch::

    Startpoint: scan_en (input port clocked by clk_fabric)
    Endpoint: u_cache.f1_tag[0]$_DFF_P_ (clocked by clk_core)
    Fanout  Cap     Slew    Delay   Time
         1  26.15   0.0909  0.0528  3.2095 ^ scan_en (in)
         3   4.55   0.0147  0.0331  3.2426 ^ rebuffer1/Y (BUFx12f)
        ... 12 more buffers of the tree ...
        40  46.34   0.2885  0.1515  4.1683 ^ rebuffer266/Y (BUFx2)
        22  32.81   0.0942  0.1039  4.2721 ^ load_slew24177/Y (BUFx5)
         3  13.22   0.0883  0.0729  4.3450 ^ load_slew24178/Y (BUFx2)
                    0.0902  0.0076  4.3526 ^ u_cache.f1_tag[0]$_DFF_P_/SE
    10.0000 max_delay, -0.0427 library setup time
    5.6048 slack (MET)

================ ============ ============ ============
``scan_en``      SS           TT           FF
================ ============ ============ ============
Worst setup      +5.605 ns    +6.007 ns    +6.208 ns
Worst hold       +41.1 ps     +30.9 ps     +24.4 ps
================ ============ ============ ============

The worst hold ends on the ``clk_fabric`` reset synchronizer's scan enable.
The tree's worst slew is 289 ps (``u_walks.walk_issued[28]`` SE) against the
Liberty limit of 320 ps, the worst slew of the shift mode
(``timing/shift/SS/max_slew.rpt``). That slew was already judged when
``scan_en`` was a constant: run 14's shift report lists the same pin and
figure.

Verdict
-------

Whole run ``signoff_p7f`` with ``--record``, and the own checks on the same
build and run::

    SIGNOFF PASS tree_verifier: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    figures: bench_walk_interval_cycles=34.56 ... die_area_um2=47701 ...
      power_mw=86.715 period_ns=0.909 setup_slack_ns=0.034589
      hold_slack_ns=0.007846 timed_endpoints=92464 exceptions=13
      excepted_endpoints=36368 max_delays_ns=13.409
    CHECK slvt_share PASS 15.02% 25.0% (12886 SLVT of 85817 cells, 72931 LVT, 0 RVT)
    CHECK clock_skew PASS 63.6ps 80.0ps (16619 register pins from 299.8 to 363.4 ps,
      macro offset 35.9 ps over 13 macro pins, ...)
    CHECK utilization PASS 53.00% 53.0%+-1.0 (core 246.67 x 189.54 um, ...)
    CHECK bench_figures PASS hit=4,walk=34.56 hit<=5,walk<=34.67 (3 engines, ...)
    CHECK scan_shift PASS 0 0 (16 chains, longest 1108 flops, 1024 bits compared)
    CHECK four_state PASS 0 0 (354 samples of six control outputs, ...)

Every figure of run 14 that the changes could not reach came out the same:
setup +34.6 ps at SS, hold +7.8 ps at FF, 86.7 mW, 1.28% and 1.18% of IR
drop, DRC 0, 27 of 30 mutants and 19 of 20 in control. The goal on the walk
interval now passes at 34.56 against 34.67, and the die area goal at
47,701.1 um2. The shift mode's worst setup is now the ``scan_en`` path above
(+5.605 ns, against +6.567 ns on a scan path before), and the port skew
figure, the furthest register on a port path from the mean over both modes,
rose from 28.6 to 31.9 ps: in the shift mode every ``clk_core`` scan flop
(16,619) is now on a port path, through ``scan_en``, against a bar of 500 ps
there. In the functional mode it stays at 28.6 ps over 732 port registers,
against 45.45 ps. The ``record`` check did not apply, because this run wrote
``runs/signoff.csv``.
