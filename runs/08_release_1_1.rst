Run 8: clean rebuild and release 1.1
====================================

Release 1.1 is commit 858943a.
We ran ``make release`` once in a fresh checkout of it, with an empty build folder and an empty home folder.
It rebuilt the block from the RTL to GDS and views, ran the sign-off command, then our own checks, then wrote the table of views.
The run took 106 minutes (the flow at 4 threads, the sign-off command at ``-j 6``) and ended with exit status 0.
Its routed DEF has the same MD5 (5a1123949aae0debc1cfac26aa48769b) as a build of the same flow in the working checkout.

Two earlier release runs failed in sign-off and were stopped:

- The run of a52167e failed ``crossings``: rst_n reached 249 reset flip-flops and eight clock gate enables around its synchronizer. Synthesis of the new netlist had mapped the synchronizer's scan bypass into one OA222 cell with a consensus term, which ``scan_mode`` at 0 does not hold constant. The bypass is now built from kit cells, so that its scan term is a NAND2 whose output is constant in ``func`` (153707a).
- The run of f335e70 failed ``electrical``: five clock gate ``SE`` pins on the ``scan_mode`` net had up to 327.5 ps of slew at SS against 320 ps. The flow holds ``scan_mode`` at 0 by case analysis, so its electrical repair saw the net as constant. The routing stage now repairs it once with the case analysis lifted, which took the worst ``SE`` slew to 226 ps (858943a).

Sign-off
--------

::

    PASS  crossings    3 of 3 items passed, 158 s
    PASS  electrical   13 of 13 items passed, 862 s
    PASS  slack        36 of 36 items passed, 867 s
    PASS  power        4 of 4 items passed, 2664 s
    PASS  clocks       16 of 16 items passed, 2792 s
    PASS  ir           2 of 2 items passed, 2997 s
    PASS  drc          3 of 3 items passed, 3777 s
    PASS  mutants      2 of 2 items passed, 4049 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_window_cycles=16655 synth_cells=1.0136e+05 die_area_um2=56498 core_area_um2=37102
      cell_area_um2=17776 wire_length_um=1.0409e+06 power_mw=119.85 period_ns=0.714
      setup_slack_ns=0.02138 hold_slack_ns=0.003854 timed_endpoints=94120
    SIGNOFF PASS cisticola_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Workload power 119.85 mW at TT against the goal of at most 135 mW (release 1.0: 150.52 mW).
- Setup +21.4 ps at SS, hold +3.9 ps at FF, over 94,120 endpoints.
- Static drop 1.19% on VDD and 1.14% on VSS at 119.9 mW, against 2%.
- Port skew at SS 15.1 ps on ``clk`` (at most 35.7) and 4.2 ps on ``ctl_clk``.
- The die-area goal is met: 56,498 um2 against at most 56,500.
- Mutants: 28 of 30 and 18 of 20 caught. The survivors are ``normalize`` and the ``select`` step condition of pipe 1's normalizer, ``row_held`` inverted in pipe 1's bias gather, and ``read_next[1]`` of pipe 0. In this draw the divisor mutant of run 7 was set aside by rule and the ``read_next`` mutant of release 1.0 came back. The plan's verification section answers each of them.
- The command wrote its figures to ``runs/signoff.csv``.
- Figures that rest on the SRAM timing and power views are estimates, since those views are typical only.

Power by class
--------------

From the per-instance table of the sign-off ``power`` check of each release run, split by cell and instance name.
All of it is an estimate, since the macro rows come from the typical-only SRAM view.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0 (mW)
     - release 1.1 (mW)
     - rests on
   * - SRAM macros, from their view
     - 56.58
     - 31.94
     - macro view
   * - SRAM macros, 1.5 mW each on top
     - 21.00
     - 21.00
     - the limits
   * - flip-flops
     - 33.96
     - 29.96
     - cell views
   * - clock tree buffers
     - 12.29
     - 10.32
     - cell views
   * - clock gates
     - 0.22
     - 0.26
     - cell views
   * - other logic
     - 23.51
     - 23.21
     - cell views
   * - repair and port buffers
     - 2.87
     - 3.07
     - cell views
   * - hold buffers
     - 0.09
     - 0.08
     - cell views
   * - total
     - 150.52
     - 119.85
     -

Of the 30.7 mW saved, 24.6 mW is on the macro view and 6.0 mW on the cell views.

Own power report
----------------

The project's own report (``make power-report``, 10db90b) simulates the workload on the routed netlist, reads the activity with the routed parasitics at TT, and splits the power by class and by unit.
It also charges the SRAM output nets, which the sign-off table leaves with their macro, as a class of their own.
We ran it after the release run on the same layout (the DEF of the release run and of the working checkout have the same MD5), and on release 1.0's routed layout.

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 1.0
     - release 1.1
   * - SRAM macros, from their view
     - 54.55
     - 29.86
   * - SRAM output nets
     - 2.12
     - 2.16
   * - SRAM macros, 1.5 mW each on top
     - 21.00
     - 21.00
   * - flip-flops
     - 33.95
     - 29.95
   * - clock tree buffers
     - 12.56
     - 10.54
   * - clock gates
     - 0.22
     - 0.26
   * - hold buffers
     - 0.09
     - 0.08
   * - repair and port buffers
     - 2.92
     - 3.11
   * - other logic
     - 23.49
     - 23.18
   * - total
     - 150.89
     - 120.14

The totals lie within 0.3% of the sign-off figures (150.52 and 119.85 mW).
By unit, the Q, K and V macros with their launch registers fell from 33.9 to 24.9 mW a pipe, the bias gather from 6.3 to 2.7 mW a pipe, the normalizer from 1.4 to 0.7 mW a pipe and the bus spine from 3.7 to 1.4 mW, while the score unit (8.8 mW a pipe) and the P·V accumulator (15.7 mW a pipe) stayed as they were, since they work on nearly every cycle of the workload.
The report took 20 minutes on release 1.1, 11 of them to build the gate-level simulation, at 4 threads.

At placement there is no clock tree yet, so each clock gate drives its registers directly and the ports' clock nets are charged to no cell.
On release 1.0 the placed layout read 134.32 mW against 150.89 mW routed, with no tree (12.56 mW routed), 5.7 mW less in the flip-flops and 1.9 mW more in the clock gates.
A placed figure is therefore comparable only with another placed figure.
At placement release 1.1 reads 105.58 mW against 134.32 mW for release 1.0, a saving of 28.7 mW, close to the 30.7 mW (own report) of the routed layouts.

The open question of run 5 is answered by the same report in its default-activity mode.
OpenSTA's stock default activity ignores the case analysis, so ``scan_en`` toggles and each flip-flop output takes half its activity from its scan input.
Run 5 reordered the chains by clock arrival, which moved every flip-flop's propagated activity: on 67,027 logic cells of the same type in both runs the power rose by a median of about 11%.
With the scan inputs held at 0 and the default activity on flip-flop outputs, run 5 reads 136.64 mW against 137.25 mW for run 4, and on the workload 150.89 mW against 151.57 mW.
Run 4 was rebuilt from 29bce17 for this (16,581 hold cells, 38,707 um2 and +14.2 ps, as recorded), and measured with today's constraints and testbench.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model tests (``make model-test``)
     - 21 tests, OK
   * - four-state check after reset (``make xcheck``)
     - XCHECK PASS
   * - clock gate checks and their mutants (``make gate-mutants``)
     - every run passes with the checks bound in, 56 of 56 mutants caught
   * - floorplan and scan targets (``make check-floorplan``)
     - 63.0% at the floorplan, 66.7% placed, ``clk`` chains of 1,446 to 1,447 flip-flops, 0 failed
   * - clock tree, SS, TT and FF in ``func`` and ``shift`` (``make check-clock-tree``)
     - skew 35.8 / 28.0 / 24.4 ps, insertion at most 296.4 ps, 0 failed
   * - SLVT share (``make check-vt``)
     - 1,154 of 111,971 cells (1.0%), all in the clock tree
   * - pins on the DEF and the LEF abstract (``make check-pins``, ``make check-abstract``)
     - 537 pairs level, 0 failed on both
   * - scan flush through 16 chains (``make scan-flush``)
     - chains of 1,446 to 1,447 flip-flops and one of 395, SCAN FLUSH PASS, 0 wrong bits
   * - Liberty against full timing (``make check-liberty``)
     - every arc of 1,215 ports within 5 ps at SS, TT and FF, the largest difference 1.06 ps (``s_axi_bvalid`` late fall)
   * - four abutted instances (``make check-array``)
     - pitch equals the die width (194.076 um), 1,611 east pins joined directly, setup and hold between instances +200.5 and +162.6 ps at SS, +449.8 and +66.5 ps at FF
   * - own checks on their bad inputs (``make check-negatives``)
     - 17 cases, 0 did not fail as expected
   * - mutant proofs (``make formal``)
     - every proof PASS and every control FAIL, ``pipe_spacing`` in 390 s

The array figures and every slack into or out of an SRAM are estimates, because the SRAM timing view is typical only.
The own power report and its bad input were added after this commit (10db90b), so they are not part of this run.

Views
-----

.. include:: release_views_1_1.rst

The GDS holds the date on which it was written, so its checksum differs between rebuilds of one layout.

CI (``.ci/run``) passed on 858943a in a fresh checkout with no home folder set, in 31 minutes at ``-j 4``.

Not checked
-----------

- The array was timed from the timing models alone, not flat from the netlists and parasitics.
- The kit's extraction rules hold one corner, so the three SPEF files carry the same parasitics.
- The DRC deck ran on 120 of the die's 600 windows, as the command samples them.
- The kit has no LVS deck: the command traced the GDS metal and vias to the cell pins and extracted no devices.
- Capture with ``scan_mode`` at 1 was not simulated, and the clock gate checks do not run in scan mode.
