Run 6: clean rebuild and release 1.0
====================================

We ran ``make release`` once in a fresh checkout of commit bc4cd4b, with an empty build folder and an empty home folder.
It rebuilt the block from the RTL to GDS and views, ran the sign-off command, then our own checks, then wrote the table of views.
The run took 76 minutes (the flow at 4 threads, the sign-off command at ``-j 6``) and ended with exit status 0.
Its routed DEF has the same MD5 (be2143bb050b49dfa78e3cec6911aca7) as the build of run 5, so run 5's layout figures hold for it.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 1495 s
    PASS  electrical   13 of 13 items passed, 1492 s
    PASS  clocks       16 of 16 items passed, 3256 s
    PASS  ir           2 of 2 items passed, 3111 s
    PASS  drc          3 of 3 items passed, 3662 s
    PASS  lvs          7 of 7 items passed, 523 s
    PASS  mutants      2 of 2 items passed, 3928 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_window_cycles=16655 synth_cells=1.0202e+05 die_area_um2=56498 core_area_um2=37102
      cell_area_um2=17820 wire_length_um=1.0439e+06 power_mw=150.52 period_ns=0.714
      setup_slack_ns=0.016562 hold_slack_ns=0.005198 timed_endpoints=93992
    SIGNOFF PASS cisticola_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup +16.6 ps at SS (``g_pipe[1].u_pipe.u_accum.lane[3].fine[0]`` to ``accumulator[31]``), hold +5.2 ps, over 93,992 endpoints.
- Static drop 1.30% on VDD and 1.27% on VSS at 150.5 mW (workload at TT), against 2%.
- Port skew at SS 16.1 ps on ``clk`` (at most 35.7) and 4.0 ps on ``ctl_clk``.
- The die-area goal is met: 56,498 um2 against at most 56,500.
- Mutants: 28 of 30 and 19 of 20 caught, with the three survivors of run 5, which we argue change no output.
- The command wrote its figures to ``runs/signoff.csv``, which is the one tracked file that the run changed.
- Figures that rest on the SRAM timing and power views are estimates, since those views are typical only (the command's notes on ``slack``, ``power`` and ``ir``).

Own checks
----------

Every own check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model tests (``make model-test``)
     - 21 tests, OK
   * - four-state check after reset (``make xcheck``)
     - XCHECK PASS
   * - floorplan and scan targets (``make check-floorplan``)
     - 63.1% at the floorplan, 66.9% placed, chains of 1,445 to 1,446 flip-flops, 0 failed
   * - clock tree, SS, TT and FF in ``func`` and ``shift`` (``make check-clock-tree``)
     - skew 42.7 / 28.2 / 21.6 ps, insertion at most 295.7 ps, 0 failed
   * - SLVT share (``make check-vt``)
     - 1,166 of 112,367 cells (1.0%), all in the clock tree
   * - pins on the DEF and the LEF abstract (``make check-pins``, ``make check-abstract``)
     - 537 pairs level, 0 failed on both
   * - scan flush through 16 chains (``make scan-flush``)
     - SCAN FLUSH PASS, 0 wrong bits
   * - Liberty against full timing (``make check-liberty``)
     - every arc of 1,215 ports within 5 ps at SS, TT and FF, the largest difference 1.52 ps (``s_axi_arready`` late rise at SS)
   * - four abutted instances (``make check-array``)
     - pitch equals the die width (194.076 um), 1,611 east pins joined directly, setup and hold between instances +248.6 and +165.9 ps at SS, +487.0 and +67.3 ps at FF
   * - own checks on their bad inputs (``make check-negatives``)
     - 17 cases, 0 did not fail as expected

The array figures and every slack into or out of an SRAM are estimates, because the SRAM timing view is typical only.

Views
-----

.. include:: release_views_1_0.rst

An earlier release build of the same layout, from a working copy whose commit is not in the history, gave the same checksums for the ten views other than the GDS.
The GDS of this run and that of a second build of bc4cd4b in the working checkout have the same 18,267,236 records, and differ only in the date stamps of the library header and its 190 structures.

CI (``.ci/run``) passed on bc4cd4b in a fresh checkout with no home folder set, in 26.7 minutes at ``-j 4``.

Not checked
-----------

- The array was timed from the timing models alone, not flat from the netlists and parasitics.
- The kit's extraction rules hold one corner, so the three SPEF files carry the same parasitics.
- The DRC deck ran on 120 of the die's 600 windows, as the command samples them.
- The kit has no LVS deck: the command traced the GDS metal and vias to the cell pins and extracted no devices.
- Capture with ``scan_mode`` at 1 was not simulated.
