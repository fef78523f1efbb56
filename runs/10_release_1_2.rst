Run 10: clean rebuild and release 1.2
=====================================

Release 1.2 is commit 6ae82b8, which adds the spare cells of the plan's Floorplan section (Spare cells) with no change of function.
We ran ``make release`` once in a fresh checkout of it, with an empty build folder and an empty home folder.
It rebuilt the block from the RTL to GDS and views, ran the sign-off command with SIGNOFF PASS, then our own checks.
The run took 100 minutes (the flow at 4 threads, the sign-off command at ``-j 6``, with ECO work on other cores beside it).
Its routed DEF has the same MD5 (bbb82187dcd768164f647ef36a1b01c1) as a build of the same flow in the working checkout.

One own check failed in that run: the bad-input case ``spares`` of ``make check-negatives`` could not make its input, because the fault script tried to untie a spare that carries the do-not-touch mark (``ODB-0370``).
The other 19 bad inputs failed as expected, and every other own check passed.
``make release`` stops after a failed check, so the view table was then written by ``make release-record`` on the same views.
The fault script now lifts the marks first (41211bf), and ``make check-negatives`` with it on the release run's build gave 20 cases, 0 did not fail as expected.
That fix changes a test input only, and no view.
An earlier release run of 8f454d7 stopped in placement, because the stage wrote the spare count into a reports folder that a clean build doesn't have yet (fixed in 6ae82b8).

Sign-off
--------

::

    PASS  structure    7 of 7 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 716 s
    PASS  electrical   13 of 13 items passed, 1728 s
    PASS  slack        36 of 36 items passed, 1734 s
    PASS  power        4 of 4 items passed, 2455 s
    PASS  ir           2 of 2 items passed, 2669 s
    PASS  drc          3 of 3 items passed, 3629 s
    PASS  mutants      2 of 2 items passed, 3897 s
    figures: bench_window_cycles=16655 synth_cells=1.0136e+05 die_area_um2=56498 core_area_um2=37102
      cell_area_um2=17858 wire_length_um=1.0466e+06 power_mw=120.17 period_ns=0.714
      setup_slack_ns=0.019416 hold_slack_ns=0.003731 timed_endpoints=94240
    SIGNOFF PASS cisticola_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No sign-off setting names the spares.
We read the logs of the checks that could object to them: ``structure`` found 0 unread inputs, 0 undriven nets and 0 unlisted constant outputs with the spares in (tied inputs and open outputs are no finding there), ``equiv`` matched every register with the spare flip-flops in the chains, ``electrical`` found 0 pins over their limits, and ``lvs`` found 0 opens of 121,963 nets.
So no ``[[allow]]`` entry and no pending row was needed.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1
     - release 1.2
   * - setup at SS, both modes
     - +21.4 ps
     - +19.4 ps
   * - hold at FF
     - +3.9 ps
     - +3.7 ps
   * - timed endpoints
     - 94,120
     - 94,240
   * - workload power at TT (goal at most 135 mW)
     - 119.85 mW
     - 120.17 mW
   * - static drop, VDD and VSS (at most 2%)
     - 1.19%, 1.14%
     - 1.25%, 1.35%
   * - port skew at SS, ``clk`` (at most 35.7 ps)
     - 15.1 ps
     - 17.1 ps
   * - standard-cell area (sign-off)
     - 17,776 um2
     - 17,858 um2
   * - die area (at most 56,500 um2)
     - 56,498 um2
     - 56,498 um2
   * - DRC markers of rules that stock blocks also break (not judged)
     - 
     - 52,299 in 14 rules, 120 of 600 windows

The sign-off command wrote its figures to ``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock tree (``make check-clock-tree``), all sinks, SRAM clock pins included
     - skew 46.0, 30.0 and 24.4 ps at SS, TT and FF in ``func`` and ``shift`` (at most 60), insertion at most 310.2 ps (at most 380)
   * - SLVT share (``make check-vt``)
     - 1.1% of 112,996 cells, the clock tree only
   * - spares (``make check-spares``, and the placement stage)
     - 1,092 cells intact; reach 31.9 um to any logic cell (at most 35) and 23.9 um to any control register (at most 30)
   * - scan flush (``make scan-flush``)
     - 16 chains, 15 of 1,449 to 1,450 flip-flops and one of 407, 0 wrong bits
   * - pins on the DEF and the abstract
     - 0 failed
   * - Liberty against full timing (``make check-liberty``)
     - every arc of 1,215 ports within 1.28 ps at SS and 0.78 ps at TT and FF (at most 5)
   * - four abutted instances (``make check-array``)
     - setup and hold between instances +202.8 and +158.4 ps at SS, +441.9 and +66.6 ps at FF
   * - gate checks and gate mutants
     - 12 runs pass, 57 of 57 mutants caught
   * - mutant proofs (``make formal``)
     - every proof PASS and every control FAIL, ``pipe_spacing`` in 434 s
   * - bad inputs (``make check-negatives``)
     - 19 of 20 in the run; 20 of 20 with the fixed fault script on the same build

The spares added 60 sinks to the ``clk`` and ``ctl_clk`` trees, and the skew at SS over both clocks rose from 35.8 to 46.0 ps, with the ``clk`` tree alone at 40.0 ps.
Hold cells went from 2,188 to 2,392.

Spare power
-----------

The own power report (``make power-report``) on the working build with the first spare mix (870 cells, the same 60 flip-flops) gave the spares 0.095 mW of 121.38 mW, all of it the clock pins of the 60 flip-flops, and 0.45 uW of leakage at TT.
The sign-off power rose by 0.32 mW against release 1.1, which also holds the spares' share of the clock tree.
The report was not run on the release layout.

Views
-----

.. include:: release_views_1_2.rst

Not checked
-----------

- The SRAM views are typical only, so the power, the IR drop, the array check and every slack into or out of a macro are estimates.
- Mutants: the same four survivors as release 1.1 (``normalize`` and the ``select`` step condition of pipe 1's normalizer, ``row_held`` inverted in pipe 1, ``read_next[1]`` of pipe 0), answered in the plan's verification section.
- CI was not run on 6ae82b8 itself.
