Run 23: every macro signed off at one commit of main
====================================================

Each macro had been signed off at its own release commit: release 1.3 at 41211bf, release 2.1 at 76dd29c and release 3.0 at 2309709.
This run signs off all three from one commit of main, 2b08635, with ``make signoff`` as it now stands, the flat array check, the gate-level error stop bench and the bad inputs included.

How it ran
----------

One clean checkout of 2b08635 beside the lock, with its build folder linked to an empty folder, ran three ``make signoff`` side by side, each with an empty home of its own, ``THREADS=4`` and ``SIGNOFF_JOBS=4``:

- the 1.4 GHz grade, ``GRADE=cisticola_attn`` (the default): release 1.2 rebuilt from its commit, then the error stop ECO;
- ``GRADE=cisticola_attn_1g6``;
- ``GRADE=cisticola_attn_p1``.

All three started at 22:04 UTC on 25 December. While they ran, two OpenSTA sessions of the path study below (about 100 s and 2 GB each) shared the machine; nothing else did.

Before the run, a reading of the Makefile found that the simulations of every grade (the bench, the clock gate checks, the error stop testbench and the four-state check) worked in the shared folders ``build/sim`` and ``build/xcheck``, so two grades side by side in one checkout would have overwritten each other's runs. 2b08635 moves them under each grade's build folder, and changes nothing else.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cisticola_attn: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cisticola_attn_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cisticola_attn_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each ``make signoff`` ended with exit status 0, so every own check passed: the model tests, the four-state check, the clock gate checks and their mutants, the error stop mutants, the floorplan, clock tree, threshold, scan, spare and pin checks, the abstract, the Liberty models, the array from the models, ``check-flat-array``, ``path-table``, ``gate-stop-bench`` (4 of 4 runs on each routed netlist), ``check-negatives`` (38 cases, each failing as it must) and ``make formal``; for the 1.4 GHz grade also ``check-eco-map`` and ``mask-list`` (13 of 46 layers changed, as in release 1.3).
``--record`` wrote every figure of the three runs to ``runs/signoff.csv``, and the file came out unchanged.

.. list-table::
   :header-rows: 1

   * - configuration
     - wall time
     - to the views
     - to the sign-off verdict
     - peak of one process
     - peak of the process tree
   * - 1.4 GHz grade
     - 125 min (7,524 s)
     - 5 min
     - 78 min
     - 12.3 GiB
     - 23.1 GiB
   * - 1.6 GHz grade
     - 126 min (7,535 s)
     - 5 min
     - 79 min
     - 9.4 GiB
     - 19.3 GiB
   * - derivative
     - 91 min (5,477 s)
     - 2 min
     - 57 min
     - 6.0 GiB
     - 10.9 GiB

The peak of one process is the largest resident size of any process of the run (``/usr/bin/time -v``). The peak of the tree sums the resident size of every process of the run, sampled every 20 s, and counts shared pages more than once, so it is an upper figure. The machine's memory in use, read by hand during the runs, reached 35 of 47 GiB.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 GHz grade
     - 1.6 GHz grade
     - derivative
   * - setup at SS, hold at FF (ps)
     - +17.8, +3.7
     - +15.6, +3.3
     - +20.0, +4.0
   * - timed endpoints
     - 94,244
     - 94,248
     - 51,694
   * - workload power at TT (mW)
     - 120.18
     - 136.59
     - 63.34
   * - static IR drop, VDD and VSS
     - 1.25%, 1.35%
     - 1.49%, 1.48%
     - 1.28%, 1.14%
   * - die area (um2)
     - 56,498
     - 56,498
     - 29,070
   * - synthesized standard cells
     - 101,954
     - 107,873
     - 54,498
   * - cycles per head per window
     - 16,655
     - 16,655
     - 16,641
   * - LVS: nets, opens, shorts
     - 122,014, 0, 0
     - 127,304, 0, 0
     - 65,794, 0, 0
   * - DRC: judged markers, markers in rules that stock blocks break too
     - 0, 52,389
     - 0, 53,322
     - 0, 26,051
   * - clock insertion, latest sink at SS, TT, FF (ps)
     - 310.8, 227.4, 186.1
     - 308.7, 229.2, 188.2
     - 269.4, 200.3, 164.3
   * - skew over all sinks at SS, TT, FF (ps)
     - 46.4, 30.1, 24.3
     - 29.0, 23.5, 23.3
     - 27.1, 20.7, 18.1
   * - SLVT cells
     - 1,198, 1.1%
     - 2,680, 2.2%
     - 689, 1.1%
   * - spares intact; reach to logic and to control registers (um)
     - 1,092; 31.9, 23.9
     - 1,092; 32.1, 20.9
     - 816; 23.5, 14.1
   * - Liberty models against full timing
     - within 5 ps at SS, TT, FF
     - within 5 ps at SS, TT, FF
     - within 5 ps at SS, TT, FF
   * - pins against release 1.3's
     - 1,221 equal
     - 1,221 equal
     - own pins

The skew over all sinks of the 1.6 GHz grade at SS is 29.0 ps: ``clk`` spans 279.7 to 307.3 ps and ``ctl_clk`` reaches 308.7 ps. Run 22 and the documents built from it gave 27.7 ps, which is ``clk`` alone; the clock tree check's line ``both`` gives 29.0 ps for the same layout. The release note and the integration notes now give 29.0 ps.

The same layouts as the releases
--------------------------------

Each final routed DEF equals its release's, and so does every view but the GDS, whose header holds the date on which it was written.
The views are compared by SHA-256 with the release note's tables; release 1.3's DEF, whose checksum the release did not record, with the rebuild of run 19, whose views equal release 1.3's.

.. list-table::
   :header-rows: 1

   * - configuration
     - routed DEF, MD5
     - against
     - views: netlist, LEF, SPEF and Liberty at SS, TT and FF, SDC of both modes
   * - 1.4 GHz grade
     - de8e928328b1bf9a58fd483b6a842676
     - run 19's rebuild of release 1.3: equal
     - equal to release 1.3's
   * - 1.6 GHz grade
     - 85843c750264eeb16920ca9461c056d5
     - release 2.1 (run 22): equal
     - equal to release 2.1's
   * - derivative
     - 21d8f24eb647901f932c6680a5e1449e
     - release 3.0 (runs 17, 18 and 20): equal
     - equal to release 3.0's

No stage's output differs, so no stage had to be traced.

Flat array
----------

``make check-flat-array`` on each grade's views, slacks in ps (four instances of the two-pipe macro, eight of the derivative):

.. list-table::
   :header-rows: 1

   * - paths
     - check
     - 1.4 GHz grade
     - 1.6 GHz grade
     - derivative
   * - between instances, ``clk``
     - setup at SS
     - +203.41
     - +128.13
     - +207.49
   * -
     - hold at SS
     - +158.32
     - +170.43
     - +150.50
   * -
     - setup at FF
     - +442.07
     - +367.03
     - +441.42
   * -
     - hold at FF
     - +66.55
     - +76.58
     - +69.54
   * - inside instances, ``clk``
     - setup at SS
     - +7.65
     - +12.16
     - +14.64
   * -
     - hold at FF
     - +6.02
     - +6.09
     - +6.17
   * - inside instances, ``ctl_clk``
     - setup at SS
     - +24.09
     - +80.99
     - +117.17
   * -
     - hold at FF
     - +14.03
     - +12.79
     - +12.86
   * - session, SS and FF
     - wall time, peak
     - 260 s and 262 s, 5.7 GiB
     - 267 s and 275 s, 6.1 GiB
     - 296 s and 293 s, 5.7 GiB

No path between instances is captured by ``ctl_clk``, as the check requires. Each table equals run 19's for releases 1.3 and 3.0, and run 22's for release 2.1.

Release 1.3's worst path inside an instance
-------------------------------------------

Flat timing from the views gives +7.65 ps of setup at SS inside an instance of release 1.3, and sign-off +17.8 ps.
Run 19 traced the same kind of gap on releases 2.0 and 3.0 to the views' SPEF, and left release 1.3's open because its sign-off reports were not kept. This run kept them.

The sign-off command's worst ``clk`` path (``timing/func/SS/setup.rpt``) is the flat row's: ``u_bridge.error[3]`` through the error stop's spare gates ``spare_g4_7_2`` and ``spare_control3_8`` to ``g_pipe[0].u_pipe.query[3]``, with 913.9 ps of arrival, 931.7 ps required and +17.8 ps of slack.

``scripts/path_by_spef.tcl`` timed the block alone in OpenSTA, from the views' netlist under the functional constraints, once with the views' SPEF and once with the sign-off command's SPEF of the same layout (``parasitics/SS.spef``). Nothing else changed between the two sessions.

.. list-table::
   :header-rows: 1

   * - part of the path (ps)
     - views' SPEF
     - sign-off's SPEF
     - difference
   * - launch clock to ``u_bridge.error[3]``
     - 298.29
     - 299.77
     - -1.48
   * - data, from the clock pin to ``query[3]/D``
     - 624.73
     - 614.14
     - +10.59
   * - capture clock, less uncertainty, plus reconvergence credit
     - 953.96
     - 955.01
     - -1.05
   * - setup of the flip-flop
     - 23.28
     - 23.31
     - -0.03
   * - slack
     - +7.65
     - +17.79
     - -10.14

With the sign-off command's SPEF, OpenSTA gives +17.79 ps on the same path, the sign-off figure, and the same worst ``clk`` endpoint.
The views' SPEF therefore accounts for the whole 10.14 ps: 10.59 ps on the data path, less 0.46 ps that the two clock paths and the setup time give back (the sum rounds to 10.13).
Every one of the twelve cells on the data path is slower with the views' SPEF, by 0.18 to 2.97 ps; the most are the flip-flop's output (+1.80 ps, 11.01 against 10.75 fF) and the two inverters that drive thirteen loads each (+1.39 ps at 16.32 against 15.90 fF, +2.97 ps at 10.16 against 9.67 fF). The two spare gates add 0.95 ps together.
Over the whole layout the views' SPEF carries 7.9% more capacitance than the sign-off command's (183.21 against 169.75 pF over the same 121,474 nets, the median net 14% more; ``scripts/spef_capacitance.py``), as for releases 2.0 and 3.0 (8.1% and 8.4%, run 19).

.. code-block:: text

   views' SPEF      g_pipe[0].u_pipe.query[3]$_DFFE_PP_/D   930.67  923.02    7.65 (MET)
   sign-off's SPEF  g_pipe[0].u_pipe.query[3]$_DFFE_PP_/D   931.70  913.91   17.79 (MET)
   sign-off report  data arrival 0.9139, data required 0.9317, slack 0.0178 (MET)

Each session took about 95 s and 2 GB. Both ran while the three sign-offs were running, which does not change their figures.

Hold at the inputs without a driver
-----------------------------------

The integration notes gave release 1.0's hold at FF for inputs with no driving cell. After the run, one OpenSTA session a macro read the views' netlist and FF SPEF with the constraints that the FF timing model was written from (``logs/timing_view_FF.sdc`` of the views, no driving cell, 0 ps of input delay):

.. code-block:: text

   1.4 GHz grade  worst slack min -1.12   s_axi_awaddr[3] -> u_regs.write_address[3]  (-0.97 [1], -0.58 [5])
                                  -0.98   scan_in[2] -> first flip-flop of chain 2
   1.6 GHz grade  worst slack min +1.06
   derivative     worst slack min +2.72

The array check, with a ``BUFx4_ASAP7_75t_R`` on every input, gives +21.91 ps over all paths at FF for the 1.4 GHz grade, and the integration notes now ask the chip to drive the AXI4-Lite and scan inputs no faster than that buffer.

CI on an idle machine
---------------------

After the run, ``.ci/run`` ran in a fresh clone of 3701b65 (this run's commit and the two scripts of the path study) with an empty build folder and an empty home, with nothing else on the machine. It passed in 1,804 s (30 min 4 s):

.. code-block:: text

   CI function: 1132 s   gates: 84 s   flow: 280 s   early: 222 s   floorplan: 12 s   equivalence: 68 s
   CI grade cisticola_attn_1g6 PASS, 494 s
   CI derivative cisticola_attn_p1 PASS, 1543 s (function 1181 s)
   CI PASS

A second run, in a fresh clone of 059bfe3 (documents only after 3701b65), also alone on the machine, passed in 1,644 s (27 min 24 s): function 1,041 s, gates 69, flow 235, early 219, floorplan 14, equivalence 61; the 1.6 GHz grade 475 s and the derivative 1,377 s beside them. The same job thus varies by about 10% between two idle runs.

In the first run the 1.4 GHz grade's six steps run one after the other and take 1,798 s of the 1,804; its function step (the sign-off command's bench, mutant and coverage checks at 4 cores) takes 1,132 s, while the derivative's function step (1,181 s) and the 1.6 GHz grade's flow run beside it. That series is why the first run took just over 30 minutes. Starting the grade's flow beside its function step would shorten it; that was not done.

What failed
-----------

Nothing in the run failed.
Found by reading before it: the shared simulation folders, fixed in 2b08635. Found in its output: the 1.6 GHz grade's skew over all sinks, which earlier documents gave as ``clk`` alone (27.7 against 29.0 ps, within the 60 ps target either way).

Not run
-------

- The release tables (``make release-record``) and the layout pictures, since the layouts equal the releases'. The hold cell counts of the documents therefore stay those of the release runs (runs 12, 22 and 18).
- The flat array at TT and in the shift mode.
- The spare plan trial (``make GRADE=cisticola_attn_1g6_trial trial``), which is no part of ``make signoff``.
