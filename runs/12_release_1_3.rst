Run 12: clean rebuild and release 1.3
=====================================

Release 1.3 is commit 41211bf, with RTL freeze 1.3 (11012dd, ``ERROR_STOP``) patched as a metal-only ECO into release 1.2's layout (run 11, patch 14).
We ran ``make release`` once in a fresh checkout of it, with an empty build folder and an empty home folder.
It rebuilt release 1.2 from commit 6ae82b8 in ``build/cisticola_attn/base``, synthesized freeze 1.3 for the equivalence check, ran the ECO stage on 1.2's routed database, wrote the views, ran the sign-off command and our own checks, and wrote the table of views.
The run took 80 minutes (the flow at 4 threads, the sign-off command at ``-j 8``) and ended with exit status 0.
Two earlier runs of the ECO were stopped on purpose: one of c1de6e6 with eight new cells, once the spares alone closed, and one of 604ca21, which held the bad-input fault of run 10.

Sign-off
--------

::

    PASS  frozen       9 of 9 items passed, 269 s
    PASS  slack        36 of 36 items passed, 821 s
    PASS  equiv        6 of 6 items passed, 1126 s
    PASS  power        4 of 4 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 2465 s
    PASS  mutants      2 of 2 items passed, 2603 s
    figures: bench_window_cycles=16655 synth_cells=1.0195e+05 die_area_um2=56498 core_area_um2=37102
      cell_area_um2=17858 wire_length_um=1.0487e+06 power_mw=120.18 period_ns=0.714
      setup_slack_ns=0.017791 hold_slack_ns=0.003733 timed_endpoints=94244
    SIGNOFF PASS cisticola_attn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- ``frozen`` against release 1.2's DEF: base layers (the same cells in the same places, fill too), pins, pin order, outline and clock tree unchanged, M8, M9, V7 and V8 unchanged; 0 cells added, removed, resized or moved, 179 nets rerouted.
- ``equiv`` proves the final netlist equal to freeze 1.3 synthesized.
- Setup +17.8 ps at SS and hold +3.7 ps at FF over 94,244 endpoints, power 120.18 mW, IR 1.25% and 1.35%, port skew 17.0 ps.
- Mutants of freeze 1.3: 28 of 30 and 18 of 20 caught; the survivors are the normalizer's ``normalize``, ``select`` step and ``first_round`` divisor load and the held row of pipe 1, answered in the plan. None lies in the stop logic.
- DRC 0 judged markers (52,389 in rules that stock blocks break), LVS 0 opens of 122,014 nets.

Own checks
----------

All passed: the model tests, the four-state check, 12 gate-check runs and 57 of 57 gate mutants, 32 of 32 stop mutants, floorplan, clock tree (skew over all sinks 46.4, 30.1 and 24.3 ps at SS, TT and FF, insertion at most 310.8 ps), SLVT, pins, scan flush (16 chains, 0 wrong bits), ``check-spares`` (the 55 used spares aside), the abstract, Liberty within 5 ps at every corner, the array (+202.8 and +158.4 ps at SS, +441.9 and +66.6 ps at FF), 20 of 20 bad inputs, ``make formal``, the committed ECO map against a new one, and the mask list:

::

    CHANGED    M1         19/0    instance of VIA_VIA12 at r0 *1 132.435,184.455 and 596 more
    CHANGED    M2         20/0    wiring, 107.600 um2 differ and 1843 more
    CHANGED    M7         70/0    wiring, 204.402 um2 differ and 162 more
    mask_diff: 13 of 46 layers changed

The 13 layers are M1 to M7 and V1 to V6. No base layer and nothing above M7 changed.

Views
-----

.. include:: release_views_1_3.rst

Not checked or open
-------------------

- CI (``.ci/run``) on ac418d1 failed its equivalence step: the team's check of the ECO layout's netlist against the RTL ended with no answer after 717 s, while the sign-off ``equiv`` and ``rtl`` checks pass on the same layout. Run 13 found the cause (the two spare flip-flops of ``ERROR_STOP`` found no partner) and CI passes from fc27c86.
- The SRAM views are typical only, so power, IR drop, the array and every slack into or out of a macro are estimates.
