12 ECO on extracted wires, a late port register and the macro taps
==================================================================

Run 11 missed hold at FF by 1.0 ps on ``fill_data[478]`` and the port
register window at SS by 3.4 ps on ``u_cache.f1_valid``. Fixing those
brought up a third miss, the register skew, in the own check.

Hold. The ECO had given the fill inputs an 8 ps hold margin, yet sign-off
read the path at -1.0 ps where the ECO had read +19 ps. Timing the same
path in a session of our own showed why: after ``extract_parasitics`` the
router's timing keeps the estimated wires until a SPEF is read back (its own
log says so), and the estimate put 9.2 fF on the net behind the input buffer
where the extraction has 4.9 fF. The ECO and the final report now write the
extraction to a SPEF and read it back for each corner
(``read_extracted_parasitics`` in ``flow/corners.tcl``). On run 11's final
database that session then read ``fill_data[478]`` at +1.9 ps and
``lookup_data[35]`` at +18.0 ps, against sign-off's -1.0 and +16.6 ps, so
the hold margin came down to 4 ps. With the true wires the hold repair
reported 11 endpoints below zero and inserted 2,619 hold buffers to bring
the endpoints up to the margin (run 11, on the estimate: 307 and 430), which
needed ``-max_buffer_percent 3``. Build ``p4``, commit 370e085, judged by
``signoff_p4full``: slack passed in every mode and corner.

Port register. Sign-off holds each register on a port path within 5% of
the period (45.45 ps) of the mean clock arrival. The new placement put
``f1_valid`` on a branch that reached it 48 ps after the mean at SS. The ECO
now measures every clk_core port register on the extracted wires, before
the incremental router takes them over, and moves one that is more than
40 ps from the mean to the nearest leaf clock net under the same clock port
or gate whose registers lie within 10 ps of the mean. Two first versions of
this step were wrong and were not kept: measured after the incremental
router had started, the arrivals read about 130 ps late, and one that did
not skip clock gates moved the fill clock gate itself. The kept version
moved only ``f1_valid``, from 48.1 ps after the mean to 1.6 ps before it
(build ``p5``, commit b147b7f).

Macro taps. The own skew check on p5 then read 88.6 ps against 80 ps, with
2,784 registers more than 44 ps after the earliest. Their clock passed
``clkbuf_leaf_1_clk_core``, an upper net of the tree that fed seven of the
thirteen macro clock taps across the whole die. The tap wires put 91.5 fF on
it, its slew reached 115 ps, and the two buffers below it took 73 and 82 ps.
The tap search had timed only each macro's own arrival. Now each tree point
feeds one tap at most and lies within 100 um of it (``flow/cts.tcl``). On
build ``p6`` (commit 4c86610) the skew is 64.9 ps and the macros lead the
registers by 37.7 ps on the check's own extraction (63.6 and 35.9 ps on
sign-off's), and no port register is out of the ECO's window.

::

    signoff_p4full (build p4)
    PASS  slack        36 of 36 items passed     setup +39.4 ps, hold +5.7 ps
    FAIL  clocks       port_skew/func/SS/clk_core: 0.047958 ns (at most 0.04545),
                       u_cache.f1_valid at 0.3735, mean 0.3256
    PASS  mutants      28 of 30 and 19 of 20 caught

    own check on p5:   CHECK clock_skew FAIL 88.6ps 80.0ps
    own check on p6:   CHECK clock_skew PASS 64.9ps 80.0ps

========================== ============ ============ ============ ============
Figure                     run 11 (p2)  p4           p5           run 12 (p6)
========================== ============ ============ ============ ============
Hold, worst (sign-off)     -1.0 ps      +5.7 ps      --           +7.8 ps
f1_valid from the mean     +48.9 ps     +48.0 ps     -1.6 ps      +28.6 ps
Register skew (own check)  --           --           88.6 ps      63.6 ps
Macro lead (own check)     --           --           55.5 ps      35.9 ps
Hold buffers in the ECO    430          2,619        2,619        2,648
Placed cells (flow)        82,663       84,830       84,830       85,830
========================== ============ ============ ============ ============

The whole sign-off run on p6, ``signoff_p6full``, was recorded in
``runs/signoff.csv``. A clean ``make gds`` from the committed files gave the
same final DEF as p6. The p5 sign-off run was stopped once the skew miss
was found, and p5 was not judged in full.

::

    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.034589 ns, hold/func/FF: 0.007846 ns
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/clk_core: 0.028625 ns (at most 0.04545)
    PASS  ir           drop/VDD: 1.2759 %, drop/VSS: 1.1896 % (at most 2.4)
    PASS  drc, lvs, routing, mutants (28 of 30, 19 of 20), coverage
    OPEN  bench, gatesim, goals: the walk interval, 34.81 against 34.67
    SIGNOFF OPEN tree_verifier (not signed off): 25 passed; open: bench, gatesim, goals

    own checks on p6: slvt_share 15.02%, clock_skew 63.6 ps (macro lead
    35.9 ps), utilization 53.00%, scan_shift and four_state pass,
    bench_figures FAIL on the walk interval
