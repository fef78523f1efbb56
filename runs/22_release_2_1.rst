Run 22: release 2.1, the 1.6 GHz grade with SLVT spares
========================================================

``make GRADE=cisticola_attn_1g6 release`` ran in a clean checkout of 76dd29c beside the lock, with an empty build folder and an empty home, at 4 threads and sign-off at ``-j 4``, in 127 minutes with CI sharing the machine for its first 27, and ended with exit status 0.
It synthesized the RTL of freeze 1.3 (11012dd) at 625 ps, built the whole flow to GDS and views with the grade's new spare plan, ran the sign-off command with ``--record``, and then every own check, the flat array check and the gate-level error stop bench among them.

A first run, at 05592da, gave the same routed DEF (MD5 85843c750264eeb16920ca9461c056d5) and SIGNOFF PASS, but two own checks did not hold:

- The Makefile gave every grade release 1.3's ECO map by default, so the 1.6 GHz grade's spare check skipped the map's 55 spares, and the bad input of the gate-level stop bench could not be derived. From fba83c9 only the ECO grade has a map.
- The bad input of the spare check resized a ``NAND2xp5`` spare, which the new plan no longer holds. From 76dd29c it takes the other of the ``xp5`` and ``x1`` drives in the plan's threshold.

With both fixes the bad inputs passed on that build (38 cases, 0 that did not fail), and the run was then made again from an empty folder at 76dd29c.
The first run was also stopped during ``make formal`` by a command meant for another job.

Sign-off
--------

.. code-block:: text

   figures: bench_window_cycles=16655 synth_cells=1.0787e+05 die_area_um2=56498 core_area_um2=37102 cell_area_um2=18451
     wire_length_um=1.0528e+06 power_mw=136.59 period_ns=0.625 setup_slack_ns=0.015631 hold_slack_ns=0.00326
     timed_endpoints=94248 exceptions=10 excepted_endpoints=8 max_delays_ns=1.875
   SIGNOFF PASS cisticola_attn_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup +15.6 ps at SS and hold +3.3 ps at FF over 94,248 endpoints, in both modes (release 2.0: +16.2 and +3.1).
- Workload power 136.59 mW at TT against the goal of 154 mW (leakage 1.96 mW, macros 57.18 mW, clock 12.88 mW), an estimate on the typical-only SRAM view.
- Static IR drop 1.49% on ``VDD`` and 1.48% on ``VSS``, port skew 14.1 ps at SS.
- DRC: 0 judged markers, 53,322 markers in the 14 rules that stock blocks break too. LVS: 0 opens of 127,304 nets, 0 shorts, 0 of 1,221 ports without a label.
- Mutants: the same four survivors as releases 1.3 and 2.0, which ``make formal`` and the clock gate checks answer.
- ``record`` rewrote the grade's rows of ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   ok    utilization 64.0% against 64.0% at the start
   ok    utilization 67.8% (at most 80% once placed)
   clk       21763    124  24506    279.7    307.3     27.7    161.9-237.5  68.4   (func, SS)
   ctl_clk     409      0    482    303.7    308.7      4.9              -  52.1
   SL       2680     2.2%         1274
   SPARES 1092 cells intact
   check_liberty SS: every arc of 1215 ports within 5.0 ps
   PINS EQUAL: 1221 pins
   between instances                  127.34       170.55      (array check, SS)
   between instances                  366.85        76.58      (array check, FF)
   flat_array SS: 4 instances, setup and hold met on every path
   flat_array FF: 4 instances, setup and hold met on every path

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0 (run 16)
   * - clock insertion, latest sink (ps)
     - 308.7 SS, 229.2 TT, 188.2 FF
     - 290.7 SS, 218.2 TT, 180.8 FF
   * - skew over all sinks (ps)
     - 27.7 SS, 23.5 TT, 23.3 FF
     - 30.9 SS, 23.9 TT, 21.9 FF
   * - SLVT cells
     - 2,680 of 119,445 (2.2%), 1,274 in the clock tree, 762 spares
     - 1,737 of 118,682 (1.5%), 1,332 in the clock tree
   * - hold cells
     - 2,401 (169.1 um2)
     - 2,420 (172.0 um2)
   * - spare reach at placement
     - 32.1 um and 20.9 um
     - 32.0 um and 21.0 um
   * - power of the spare cells at TT (own power report)
     - 0.13 mW
     - 0.14 mW
   * - model array, between instances, SS setup and hold (ps)
     - +127.34 and +170.55
     - +103.1 and +176.4
   * - model array, between instances, FF setup and hold (ps)
     - +366.85 and +76.58
     - +361.5 and +75.8
   * - flat array, between instances, SS setup and FF hold (ps)
     - +128.13 and +76.58
     - +103.80 and +75.76 (run 19)
   * - flat array, inside an instance, SS setup and FF hold (ps)
     - +12.16 and +6.09
     - +10.22 and +5.98 (run 19)
   * - flat timing, time and peak memory at 4 threads
     - 282 s and 6.3 GB (SS), 328 s and 6.5 GB (FF)
     - 382 s and 5.9 GB, 371 s and 6.1 GB (run 19, shared machine)

The clock tree came out about 18 ps later at SS than release 2.0's, so the chip takes the arrivals of the release it holds (integration notes, The 1.6 GHz grade).
The release record (``runs/release_figures_2_1.rst``, written by ``make release-record`` with ``RELEASE_FIGURES`` on the first run's build, whose routed DEF is this run's) gives the worst paths of each stage, the cells, power by unit against release 2.0's layout (own power report, 137.00 against 137.11 mW) and the array's margins.

Views
-----

.. include:: release_views_2_1.rst

Not checked or open
-------------------

- The SRAM views are typical only, so power, IR drop, the arrays and every slack into or out of a macro are estimates.
- The metal-only trial ran on a base of RTL freeze 1.1, not on this release's database (run 21).
