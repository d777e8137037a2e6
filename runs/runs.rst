Runs
====

Every run below is at SS (0.63 V, 100 C) with 5% OCV and 27 ps of setup
uncertainty, scan flops in place and ideal clocks, so setup and hold are
estimates before the clock tree. Hold is the worst at FF with the macro clock
pins 50 ps ahead of the registers. No run has been routed yet, so there is no
routing overflow or DRC count. Area is the core, with the standard cells
(taps included) and the 12,902 um2 of macros over it.

======================== ================= ======== ========= ========= ========== ===== ======================
Run                      Stage reached     WNS (ps) TNS (ps)  Hold (ps) Overflow   DRC   Area (um2)
======================== ================= ======== ========= ========= ========== ===== ======================
01 first synthesis       synthesis         --       --        --        --         --    10,971 cells
02a no repair            detailed place    -175.5   -92,646   --        not routed --    48,121 core, 54.5%
02b setup repair         detailed place    -132.3   -20,839   --        not routed --    48,121 core
02c ``scan_en`` held     detailed place    0        0         --        not routed --    48,121 core
02d later RTL            detailed place    -29.2    -111.2    +1.5      not routed --    48,121 core
02e two repair rounds    detailed place    0        0         +4.8      not routed --    48,121 core
03 three engines         detailed place    0        0         +3.8      not routed --    46,851 core
03 four engines          detailed place    0        0         +4.8      not routed --    48,522 core, 54.9%
03 five engines          detailed place    0        0         +4.8      not routed --    50,349 core
04 stage checks          global place      --       --        --        not routed --    48,121 core
======================== ================= ======== ========= ========= ========== ===== ======================

Records
-------

* ``01_first_synthesis.rst``: cell count by unit, and the outline it set.
* ``02_first_placement.rst``: the engine stage (review R1), ``scan_en`` in
  the functional mode, setup repair at placement, hold at FF (review R11).
* ``03_engine_count.rst``: ``NUM_ENGINES`` against the placed cell target.
* ``04_stage_checks.rst``: the checks of the CI path and what they caught.

Pictures
--------

``img/placed.png`` shows the detailed placement without the supply grid, and
``img/placement_density.png`` its cell area over free area in 5 um bins
(blue under macros, green empty, yellow half full, red full).
