Run 18: release 3.0, the one-pipe derivative
============================================

``make GRADE=cisticola_attn_p1 release`` ran twice in a clean checkout beside the lock, with an empty build folder and an empty home, at 4 threads and sign-off at ``-j 4``: first at cfb7b5f, then at 2309709 after a fix to the error stop's own mutant script.
Each synthesized RTL freeze 3.0 with ``PIPES`` = 1, built the whole flow to GDS and views, ran the sign-off command with ``--record``, and then every own check.
Both gave the routed DEF of run 17 byte for byte (MD5 21d8f24eb647901f932c6680a5e1449e), so the flow figures of run 17 are the release's.
A first attempt at cfb7b5f stopped when the disk filled during its sign-off run, and was started again from an empty build folder.

Sign-off
--------

.. code-block:: text

   figures: bench_window_cycles=16641 synth_cells=54498 die_area_um2=29070 core_area_um2=16783 cell_area_um2=9562
     wire_length_um=5.3071e+05 power_mw=63.337 period_ns=0.714 setup_slack_ns=0.020035 hold_slack_ns=0.004011
     timed_endpoints=51694 exceptions=10 excepted_endpoints=8 max_delays_ns=2.142
   SIGNOFF PASS cisticola_attn_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup +20.0 ps at SS and hold +4.0 ps at FF over 51,694 endpoints, in both modes. The worst setup path runs in the score unit, and the worst hold path at FF ends at a Q macro's data input, so that hold slack is an estimate on the typical-only SRAM view.
- Workload power 63.34 mW at TT against the goal of 67.5 mW (leakage 0.97 mW, macros 27.38 mW, clock 5.84 mW), an estimate on the typical-only SRAM view. The plan expected 62 to 66 mW.
- Static IR drop 1.28% on ``VDD`` and 1.14% on ``VSS``.
- DRC: 0 judged markers, 26,051 markers in the 13 rules that stock blocks break too. LVS: 0 opens of 65,794 nets, 0 shorts, 0 of 1,221 ports without a label.
- Mutants: 30 of 30 and 20 of 20 caught, 29 of 30 and 19 of 20 by the main testbench alone. Coverage 99.72% of lines and 99.02% of branches.
- ``record`` had no figures of the derivative to compare with, and the run wrote them to ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   ok    utilization 63.2% against 63.0% at the start
   ok    utilization 67.5% (at most 80% once placed)
   clk       11697     65  13156    242.3    269.4     27.1    122.1-196.4  60.1   (func, SS)
   ctl_clk     391      0    452    258.2    261.5      3.3              -  50.6
   SL        689     1.1%          689
   check_liberty SS: every arc of 1215 ports within 5.0 ps
   8 abutted instances at SS, timed from cisticola_attn_p1_SS.lib
   between instances                  206.88       150.72
   all                                130.15        49.76
   8 abutted instances at FF, timed from cisticola_attn_p1_FF.lib
   between instances                  441.26        69.47
   all                                282.19        20.61

The run at cfb7b5f passed every own check but one: model tests, the four-state check, the gate checks and 57 gate mutants, floorplan, clock tree at SS, TT and FF in both modes, SLVT share, pins on the DEF and on the abstract, scan flush, spares, Liberty within 0.84 ps at every corner, the array of eight instances at SS and FF, the path table, the bad inputs and ``make formal``.
The error stop's 32 hand-made mutants caught 27:

.. code-block:: text

   stop mutants: FAIL (write.data_bit_0, stop.bit_of_pipe_0, stop.errors_of_pipe_0, stop.other_pipe, gate.stop_of_pipe_0)

With one pipe, each of these five leaves the design as it is: ``{PIPES{write_data[0]}}`` is ``write_data[0:0]``, and the pipe indices 0 and ``PIPES-1-p`` are ``p`` when ``p`` can only be 0.
The script now takes the pipe count from the design file and draws those five for two pipes only (2309709), which gave 27 of 27 on the derivative and 32 of 32 on the two-pipe macro, as before.
The run at 2309709 is the release.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative (run 18)
     - two-pipe, 1.4 GHz (release 1.3, run 12)
   * - synthesized cells
     - 54,505
     - 101,968
   * - die (um2)
     - 29,070
     - 56,498
   * - setup and hold slack (ps)
     - +20.0, +4.0
     - +17.8, +3.7
   * - workload power at TT (mW)
     - 63.34
     - 120.18
   * - static drop VDD, VSS
     - 1.28%, 1.14%
     - 1.25%, 1.35%
   * - insertion delay and skew at SS (ps)
     - 269.4, 27.1
     - 310.8, 46.4
   * - hold cells
     - 1,478
     - 2,392
   * - SLVT share
     - 1.1%, clock tree only
     - 1.1%, clock tree only
   * - window cycles
     - 16,641
     - 16,655

The release record (``runs/release_figures_3_0.rst``, written by ``make release-record`` with ``RELEASE_FIGURES`` on the release build) gives the worst paths of each stage, the SLVT share, the hold and spare cells with their reach, power by unit, and the array's margins.
Its power reference is the own power report (120.47 mW) of release 1.3's layout rebuilt by ``make gds`` from cfb7b5f in a checkout of its own, so both macros run the workload at 714 ps.

Not checked
-----------

- Flat timing of eight instances from their netlists and parasitics. The array was timed from the models alone.
- The derivative's timing models are written with ``scan_mode`` free and the reset bypass arc cut (views hook), because with ``scan_mode`` held the layout tool's timer gave the three AXI4-Lite ready outputs 7.4 ps less than OpenSTA at SS. The models then meet full timing within 0.84 ps, but carry arcs from ``scan_mode`` that the chip's own case analysis must remove in functional mode.
