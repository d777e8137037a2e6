29 Release run of 2.2
=====================

The release run started from a fresh clone of commit 551faf3 with an empty
build folder (a link to an empty folder under ``/var/cache``) and an empty
``HOME``, and ran ``make signoff SIGNOFF_FLAGS=--record``, so that each
level's whole sign-off run renewed its rows of ``runs/signoff.csv``. It
rebuilt every layout from the committed sources and ended with exit 0 after
8,653 s::

    SIGNOFF PASS tree_verifier: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_eco1: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_v2: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS tree_verifier_eco2: 29 passed; not applicable: antenna,
      rebuilt, levels, faults, record

The record check does not apply to a run that writes the record. All 24 own
checks passed, and every hand-off set was written (16, 16, 17 and 19
items). The own checks of 2.1::

    CHECK slvt_share PASS 9.83% 25.0% (5337 SLVT of 54293 cells, 48956 LVT, 0 RVT)
    CHECK clock_skew PASS 45.7ps 80.0ps (11142 register pins from 287.8 to 333.4 ps,
      macro offset 39.8 ps over 13 macro pins)
    CHECK utilization PASS 53.06% 53.0%+-1.0 (core 227.61 x 174.96 um)
    CHECK bench_figures PASS hit=4,walk=34.65 hit<=5,walk<=34.67
    CHECK scan_shift PASS 0 0 (16 chains, longest 741 flops, 1024 bits compared)
    CHECK four_state PASS 0 0 (354 samples of six control outputs)

=========== ==================================================================
Level       SHA-256 of ``final.gds``
=========== ==================================================================
1.0         9191b66413b96d9e601dfba14408551895f887ea1f2d952e489eadd049a87a6d
1.1         82f645526dae721cd0cefd830b21714613a77e09f230d2349ebbb63d389b9db9
2.0         bf27bdf2f104bb64967712ae4e58dbd58073a147b28c333fb1dcfea03629d7fc
2.1         30c42d98419dc5103e088ec53a0beda910724623c7021fcf0627f07db6fbb72c
=========== ==================================================================

All four equal those of their releases. The sign-off figures of every level
equal run 28's: 98.53% and 98.48% virus engine share, 87.59 and 82.45 mW,
1.50% and 1.27% worst IR drop, coverage and mutants as given there, and
every timing and layout figure as in runs 17, 19, 24 and 26. In
``runs/signoff.csv`` only the bench figures and the power changed.

The renewed ``runs/signoff.csv`` was committed to main as commit f7609b3.
The clone was then brought forward to that commit, whose changes since
551faf3 are documents, run records, the tools' notes, the Makefile's
hand-off options of 2.1's level and the hand-off script (``flow/handoff.py``,
which now adds the power report and compares 2.1's set with its earlier
MANIFEST). None of them is an input of a layout or sign-off stage. ``make
handoff`` then wrote each level's set again (18, 18, 19 and 21 items), and
``signoff run signoff/tree_verifier_eco2.toml --release`` ran on the same
build.

It passed in 1,309 s, with the report's ``release`` true, nothing left out
and nothing open, and the record check found every figure of 2.1's level
within its bound of ``runs/signoff.csv`` (``bench_cycles`` 19,017, recorded
as 19,017)::

    SIGNOFF PASS tree_verifier_eco2: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

The clone's tree was clean at commit f7609b3 throughout, so release 2.2 is
commit f7609b3.

Hand-off of 2.2
---------------

The set of 2.1's level (``build/tree_verifier_eco2/handoff``) against the
MANIFEST of 2.1's set (``runs/26_handoff_manifest.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Against 2.1
     - Why
   * - GDS, LEF, both Liberty models, netlist, both SDC, ODB, DEF, scan
       chain list, spare inventory
     - same
     -
   * - ``tree_verifier_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - changed
     - the ``*DATE`` line that the sign-off's extraction writes; every other
       byte is 2.1's
   * - ``tree_verifier_mask_layers.txt``
     - changed
     - its run-time comment line; the layer list is 2.1's
   * - IR map, ``tree_verifier_ir_VDD.csv``, ``tree_verifier_ir_VSS.csv``,
       virus activity
     - changed
     - the new virus
   * - ``tree_verifier_power.txt``, ``tree_verifier_power_instances.tsv``
     - new
     - the power report

The SPEF and mask-layer comparisons were made against the files of 2.1's set
in run 26's build, with the date and run-time lines left out. The two
therefore cannot repeat byte for byte from one run to the next, although
their content does.
