Run 16: release 2.0, the 1.6 GHz grade
=======================================

``make GRADE=cisticola_attn_1g6 release`` ran in a clean checkout of db86588 beside the lock, with an empty build folder and an empty home, at 4 threads and sign-off at ``-j 4``, in 98 minutes.
It synthesized the RTL of freeze 1.3 (11012dd) at 625 ps, built the whole flow to GDS and views, ran the sign-off command with ``--record``, and then every own check.
The routed DEF equals that of run 15 C byte for byte (MD5 705f8031ff7190ec12779d66ed7a692c).

Sign-off
--------

.. code-block:: text

   figures: bench_window_cycles=16655 synth_cells=1.0787e+05 die_area_um2=56498 core_area_um2=37102 cell_area_um2=18398
     wire_length_um=1.0519e+06 power_mw=136.73 period_ns=0.625 setup_slack_ns=0.016237 hold_slack_ns=0.00314
     timed_endpoints=94248 exceptions=10 excepted_endpoints=8 max_delays_ns=1.875
   SIGNOFF PASS cisticola_attn_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Setup +16.2 ps at SS and hold +3.1 ps at FF over 94,248 endpoints, in both modes.
- Workload power 136.73 mW at TT against the goal of 154 mW (leakage 1.95 mW, macros 57.17 mW, clock 13.41 mW), an estimate on the typical-only SRAM view.
- Static IR drop 1.55% on ``VDD`` and 1.32% on ``VSS``, port skew 14.8 ps at SS against 31.3 ps.
- DRC: 0 judged markers, 54,491 markers in the 13 rules that stock blocks break too. LVS: 0 opens of 126,542 nets, 0 shorts, 0 of 1,221 ports without a label.
- The mutant check passed with the same four survivors as release 1.3 (``normalize``, the ``select`` step test, the divisor's ``first_round`` and ``row_held``), which ``make formal`` and the clock gate checks answer.
- ``record`` had no figures of the grade to compare with, and this run wrote them to ``runs/signoff.csv``.

Own checks
----------

Every own check passed: model tests, four-state check, the gate checks and 57 gate mutants, the error stop bench and its 32 mutants, floorplan (64.0% at the start, 67.8% placed), clock tree at SS, TT and FF in both modes, SLVT share, pins on the DEF and on the abstract, scan flush, spares, Liberty within 5 ps at every corner, the array at SS and FF, the pins against release 1.3's, the path table, 30 bad inputs and ``make formal``.

.. code-block:: text

   python3 scripts/compare_pins.py compare tests/cases/pins/release_1_3_pins.tsv build/cisticola_attn_1g6/views/cisticola_attn.lef
   PINS EQUAL: 1221 pins

The bad inputs of the pin comparison are abstracts derived from this run's own: one pin moved by one track (0.212 um), one on another layer, two swapped, one removed, a wider die, an unknown statement, no pins, and three cut or missing files. Each failed with its own message.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.3 (1.4 GHz)
   * - clock insertion, latest sink (ps)
     - 290.7 SS, 218.2 TT, 180.8 FF
     - 310.8 SS, 227.4 TT, 186.1 FF
   * - skew over all sinks (ps)
     - 30.9 SS, 23.9 TT, 21.9 FF
     - 46.4 SS, 30.1 TT, 24.3 FF
   * - SLVT cells
     - 1,737 of 118,682 (1.5%), 1,332 of them in the clock tree
     - 1.1% of 112,996, the clock tree only
   * - hold cells
     - 2,420 (172.0 um2)
     - 2,392
   * - standard cell leakage at TT
     - 0.15 mW (own power report on run 15 C, the same layout)
     - 0.13 mW (run 14, OpenSTA at default activity)
   * - between instances, SS setup and hold (ps)
     - +103.1 and +176.4
     - +202.8 and +158.4
   * - between instances, FF setup and hold (ps)
     - +361.5 and +75.8
     - +441.9 and +66.6

Worst path of each stage at 625 ps
----------------------------------

Before is release 1.3's final layout timed at 625 ps (run 14), after is this run's final layout (``make path-table``), both at SS in OpenSTA.

.. list-table::
   :header-rows: 1

   * - stage or interface
     - before (ps)
     - after (ps)
     - worst path after
   * - score unit
     - -73.2
     - +15.0
     - ``window_scale`` to a ``product`` register
   * - bias gather and select
     - -56.0
     - +21.0
     - ``entry_select`` to ``s``
   * - running maximum
     - -8.1
     - +50.3
     - ``ceiling`` to ``maximum``
   * - exp2 and probability
     - -57.1
     - +45.9
     - ``base`` to ``out_p``
   * - P·V accumulate
     - -75.8
     - +10.2
     - ``mantissa`` to ``product``
   * - normalizer
     - -59.6
     - +17.9
     - ``divisor`` to ``engine.remainder``
   * - pipe control
     - -81.3
     - +49.8
     - ``tok_west_beat`` to the pipe's ``query``
   * - bus spine
     - -10.7
     - +57.8
     - egress ``count`` to ``res_middle_beat``
   * - bus ports, in and out
     - +37.9, +113.9
     - +51.9, +100.3
     - ``res_in_data`` to ``res_west_beat``
   * - SRAM reads (estimate)
     - +18.4
     - +105.9
     - ``rd_out`` to a P·V lane
   * - SRAM writes (estimate)
     - +153.4
     - +131.3
     - ``data`` to ``wd_in``
   * - slave, registers
     - +43.0
     - +155.4
     - ``u_core_reset`` to ``u_bridge.error``
   * - slave ports, out and in
     - -43.6, +138.2
     - +85.5, +182.3
     - ``u_ctl_reset`` to ``s_axi_wready``
   * - errors, ``clk`` to ``ctl_clk``
     - -69.9
     - +48.0
     - ``u_bridge.error`` to ``u_regs.state``
   * - errors, ``ctl_clk`` to ``clk``
     - -60.4
     - +35.7
     - ``u_regs.cfg_head`` to ``u_bias.row_held``

The levers were synthesis at 625 ps (107,887 cells against 101,968), setup repair with its LVT and RVT choices, and the threshold swap, whose cells are mostly given back by the repair after it (run 15).
The error stop rows gained most, because the grade maps the stop logic from the RTL beside its registers instead of in spares.
No RTL change was needed.

Not checked in this run: the own power report (``make power-report`` ran on run 15 C, whose layout is the same: 137.11 mW), and a rebuild of the 1.4 GHz grade, which CI builds (below).

CI
--

``.ci/run`` in a fresh clone of db86588 with an empty home passed in 30 minutes: function 899 s, gates 57, flow 225, early 200, floorplan 1, equivalence 45, and the 1.6 GHz grade's flow, early check, floorplan check and equivalence 392 s.
Its 1.4 GHz flow step rebuilds release 1.2 from its commit and applies release 1.3's ECO, so the 1.4 GHz grade still builds from main.
