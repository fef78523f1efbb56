Run 20: the derivative against its die-area goal
================================================

The derivative's targets gained a die-area goal, ``die_area_um2`` at most 29,100, the outline of RTL freeze 3.0.
We copied the targets in (6bf8ffd) and ran ``make GRADE=cisticola_attn_p1 signoff`` once in a clean checkout of 6bf8ffd beside the lock, with an empty build folder and an empty home, at 4 threads and sign-off at ``-j 4``.
No input of the layout changed since release 3.0, and the routed DEF came out equal to release 3.0's (MD5 21d8f24eb647901f932c6680a5e1449e).

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_window_cycles=16641 synth_cells=54498 die_area_um2=29070 core_area_um2=16783 cell_area_um2=9562
     wire_length_um=5.3071e+05 power_mw=63.337 period_ns=0.714 setup_slack_ns=0.020035 hold_slack_ns=0.004011
     timed_endpoints=51694 exceptions=10 excepted_endpoints=8 max_delays_ns=2.142
   SIGNOFF PASS cisticola_attn_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- The goal reads ``die_area_um2``: 29070 (at most 29100), beside the window cycles (16,641 of 17,000) and the power (63.337 of 67.5 mW).
- Every figure equals release 3.0's, and ``--record`` left ``runs/signoff.csv`` unchanged.
- Every own check of ``make signoff`` at that commit passed: the model tests, the four-state check, the gate checks and their mutants, the stop bench and its mutants, floorplan, clock tree, SLVT, pins, scan flush, spares, Liberty at every corner, the array at SS and FF, the path table, 35 bad inputs and ``make formal``.
- The flat array check and the gate-level stop bench came later (run 19 and run 21), so this run does not include them. Run 19 timed release 3.0's views flat, and they are this run's views by checksum.
