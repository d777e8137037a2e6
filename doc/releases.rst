Releases
========

1.0
---

Commit 0548daa, the layout of run 17. Run 18 (``runs/18_release_1_0.rst``)
is the release run: ``make signoff`` on a fresh clone of that commit with an
empty build folder and an empty ``HOME``, then ``signoff run --release``.
The routed DEF, netlist, SPEF and GDS that it built equal those of run 17
byte for byte.

Sign-off summary lines of the release run::

    make signoff:
    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    signoff run signoff/tree_verifier.toml --release:
    SIGNOFF PASS tree_verifier: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    figures: setup_slack_ns=0.030982 hold_slack_ns=0.008721 power_mw=86.497
      die_area_um2=47701 bench_walk_interval_cycles=34.56
      bench_hit_latency_cycles=4
    own checks: slvt_share 12.36%, clock_skew 63.4 ps, utilization 53.00%,
      bench_figures hit=4 walk=34.56, scan_shift and four_state pass
    HANDOFF PASS 16 items

The hand-off set that ``make signoff`` wrote is listed with its sizes in
``doc/integration.rst`` (Hand-off set) and in the run record.
