Run 24: the read-ordering repair and the scan enable in shift mode, laid out again
==================================================================================

Two faults changed every delivered macro.
The AXI4-Lite slave took a read while one half of a write was held and the other had not come, and served that read ahead of a second write presented before it, so a read of ``IRQ_ENABLE`` behind a second write to it returned the old value (cc32466).
And no sign-off mode timed the ``scan_en`` port: shift mode held it at 1 by case analysis and functional mode at 0, so nothing bounded its tree to the SE pins of the 22,158 scan flip-flops against the 100 MHz test clock (f6209fc).
The 1.4 GHz grade had been release 1.2's layout with the error stop patched into its spares; it now runs the whole flow from the RTL like the other two (b6a30b2).
This run lays out all three macros again from commit b6a30b2 and signs them off with ``make signoff``.

The faults
----------

The locked testbench's ``test=regs`` holds the case of the read (task ``read_behind_second_write``). Copied into the project's testbench and run on the RTL before the repair, it failed on both tops, the two-pipe top at cycle 2192 and the one-pipe top at 2328, with the same two messages:

.. code-block:: text

   BENCH FAIL cycle 2192 (write and read together): a read presented after a second write's address was answered after 1 of 2 writes
   BENCH FAIL cycle 2192 (write and read together): read behind a second write returned 00000096 (OKAY), expected the new value 00000069

``s_axi_arready`` now also needs both holding flags clear, so a read is taken only with no half of a write held, and ``test=regs`` passes on both tops.
The interface note (Register map) now says that a read waits for every write whose address or data was presented before it or in the same cycle.

Shift mode now leaves ``scan_en`` free and gives it a fifth of the 10 ns period as its input delay on ``clk``, minimum 0, like the other scan inputs. With it free, both the scan and the functional inputs of every scan flip-flop are timed in shift mode, which raised the sign-off command's timed endpoints from 94,244 to 116,406 in the two-pipe macro and from 51,694 to 63,775 in the derivative, and its count of exceptions from 10 to 9 (the case analysis was one).
The flow's cut of setup from ``scan_en`` at the functional period now has a true reason: shift mode times it at 10 ns.

How it ran
----------

One clean checkout of b6a30b2 beside the lock, its build folder linked to an empty folder, ran three ``make signoff`` side by side, each with an empty home of its own, ``THREADS=4`` and ``SIGNOFF_JOBS=4``, from 09:48 UTC on 26 December: the 1.4 GHz grade (the default), ``GRADE=cisticola_attn_1g6`` and ``GRADE=cisticola_attn_p1``.
From 11:48 the CI run below and, from 11:49, the own power reports shared the machine with the last own checks of the two two-pipe runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cisticola_attn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cisticola_attn_1g6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cisticola_attn_p1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1.4 GHz grade has no ``frozen`` check now, since its layout is no ECO of another.
Each ``make signoff`` ended with exit status 0, so every own check passed: the model tests, the four-state check, the clock gate checks and their 57 mutants, the error stop mutants, the floorplan, clock tree, threshold, scan, spare and pin checks, the abstract, the Liberty models, the array from the models, ``check-flat-array``, ``check-pins-release`` for the two-pipe grades, ``path-table``, ``gate-stop-bench`` (4 of 4 runs on each routed netlist), ``check-negatives`` (38 cases each, every one failing as it must) and ``make formal``.
The sign-off command's mutant check left the same four survivors in both two-pipe grades as before (``normalizer.sv`` lines 40, 42 and 140, ``bias_gather.sv`` line 132), and none in the derivative.
``--record`` wrote the figures of the three runs to ``runs/signoff.csv``, which this run's commit carries.

.. list-table::
   :header-rows: 1

   * - configuration
     - wall time
     - peak of one process
     - peak of the process tree
   * - 1.4 GHz grade
     - 148 min (8,878 s)
     - 9.0 GiB
     - 19.9 GiB
   * - 1.6 GHz grade
     - 156 min (9,356 s)
     - 9.7 GiB
     - 21.1 GiB
   * - derivative
     - 104 min (6,241 s)
     - 6.0 GiB
     - 12.6 GiB

The peak of one process is the largest resident size of any process of the run (``/usr/bin/time -v``); the peak of the tree sums the resident size of every process of the run, sampled every 20 s, and counts shared pages more than once. The two two-pipe runs took 23 and 30 minutes longer than in run 23, and their last own checks shared the machine with CI from 11:48.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 GHz grade
     - 1.6 GHz grade
     - derivative
   * - setup at SS, hold at FF (ps)
     - +25.2, +2.0
     - +20.0, +3.2
     - +16.8, +4.4
   * - worst hold path at FF
     - into an SRAM data input (estimate)
     - into an SRAM data input (estimate)
     - into an SRAM data input (estimate)
   * - timed endpoints
     - 116,406
     - 116,406
     - 63,775
   * - workload power at TT (mW)
     - 120.72
     - 137.36
     - 63.57
   * - static IR drop, VDD and VSS
     - 1.15%, 1.05%
     - 1.46%, 1.43%
     - 1.18%, 1.02%
   * - die area (um2)
     - 56,498
     - 56,498
     - 29,070
   * - synthesized standard cells
     - 101,612
     - 108,148
     - 54,052
   * - cycles per head per window
     - 16,655
     - 16,655
     - 16,641
   * - LVS: nets, opens, shorts
     - 122,099, 0, 0
     - 126,955, 0, 0
     - 65,726, 0, 0
   * - DRC: judged markers, markers in rules that stock blocks break too
     - 0, 53,851
     - 0, 53,901
     - 0, 26,679
   * - port skew at SS, ``clk`` (limit)
     - 13.8 ps (35.7)
     - 13.2 ps (31.2)
     - 12.3 ps (35.7)
   * - clock insertion, latest sink at SS, TT, FF (ps)
     - 301.2, 224.7, 185.3
     - 307.6, 224.8, 185.5
     - 281.9, 209.8, 172.7
   * - skew over all sinks at SS, TT, FF (ps)
     - 36.1, 26.4, 23.2
     - 42.3, 26.0, 22.1
     - 30.0, 22.0, 18.5
   * - SLVT cells
     - 1,265 of 113,259, 1.1%, all in the clock tree
     - 2,749 of 119,102, 2.3%, 1,340 in the clock tree
     - 701 of 61,265, 1.1%, all in the clock tree
   * - hold cells
     - 2,587 (186.0 um2)
     - 2,477 (172.3 um2)
     - 1,615 (126.6 um2)
   * - utilization at the floorplan, placed
     - 63.1%, 67.0%
     - 64.1%, 67.9%
     - 63.0%, 67.4%
   * - spares intact; reach to logic and to control registers (um)
     - 1,092; 32.0, 22.5
     - 1,092; 32.0, 26.1
     - 816; 23.7, 16.3
   * - scan chains, flushed
     - 15 of 1,449 or 1,450 and one of 409, 0 wrong bits
     - 15 of 1,449 or 1,450 and one of 409, 0 wrong bits
     - 15 of 779 or 780 and one of 391, 0 wrong bits
   * - Liberty models against full timing, every arc at SS, TT, FF
     - within 1.29 ps (``s_axi_arready``)
     - within 1.29 ps (``s_axi_awready``)
     - within 0.74 ps (``scan_out[15]``)
   * - pins against release 1.3's
     - 1,221 equal
     - 1,221 equal
     - own pins
   * - own path table, worst row at SS (ps)
     - +21.2
     - +15.1
     - +12.0

The figures are the sign-off command's (timing, power, IR, LVS, DRC, port skew, cells) and those of the own checks in the same ``make signoff`` (clock tree, threshold, floorplan, spares, scan flush, Liberty, pins, path table); the hold cells are counted in the final layout's hold cell report.
The 1.6 GHz grade's skew over all sinks at SS, 42.3 ps, is ``clk`` from 265.3 to 299.4 ps and ``ctl_clk`` from 302.2 to 307.6 ps; ``clk`` alone spans 34.0 ps.

The scan enable in shift mode
-----------------------------

An excerpt of the sign-off command's slack items (its ``report.json``), the worst setup at SS and hold at FF of each mode:

.. code-block:: text

   cisticola_attn
     setup/func/SS    0.025164 ns (at least 0), g_pipe[0].u_pipe.u_accum.lane[16].mantissa[2]$_DFF_P_/QN to g_pipe[0].u_pipe.u_accum.lane[16].product[12]$_DFF_P_/D
     hold/func/FF     0.002048 ns (at least 0), g_pipe[1].u_pipe.macro[4].data[62]$_DFF_P_/QN to g_pipe[1].u_pipe.macro[4].u_memory.u_macro/wd_in[62]
     setup/shift/SS   5.9006 ns (at least 0), scan_en to g_pipe[0].u_pipe.u_accum.lane[6].product[7]$_DFF_P_/SE
     hold/shift/FF    0.002048 ns (at least 0), g_pipe[1].u_pipe.macro[4].data[62]$_DFF_P_/QN to g_pipe[1].u_pipe.macro[4].u_memory.u_macro/wd_in[62]
   cisticola_attn_1g6
     setup/func/SS    0.020025 ns (at least 0), g_pipe[1].u_pipe.u_accum.lane[5].fine[1]$_DFF_P_/QN to g_pipe[1].u_pipe.u_accum.lane[5].accumulator[31]$_DFF_P_/D
     hold/func/FF     0.003234 ns (at least 0), g_pipe[0].u_pipe.macro[1].data[21]$_DFF_P_/QN to g_pipe[0].u_pipe.macro[1].u_memory.u_macro/wd_in[21]
     setup/shift/SS   6.3603 ns (at least 0), scan_en to g_pipe[0].u_pipe.u_score.lane_shift[17][1]$_DFF_P_/SE
     hold/shift/FF    0.003234 ns (at least 0), g_pipe[0].u_pipe.macro[1].data[21]$_DFF_P_/QN to g_pipe[0].u_pipe.macro[1].u_memory.u_macro/wd_in[21]
   cisticola_attn_p1
     setup/func/SS    0.016835 ns (at least 0), u_attn.g_pipe[0].u_pipe.u_accum.lane[16].fine[1]$_DFF_P_/QN to u_attn.g_pipe[0].u_pipe.u_accum.lane[16].accumulator[31]$_DFF_P_/D
     hold/func/FF     0.004362 ns (at least 0), u_attn.g_pipe[0].u_pipe.macro[1].data[114]$_DFF_P_/QN to u_attn.g_pipe[0].u_pipe.macro[1].u_memory.u_macro/wd_in[114]
     setup/shift/SS   6.2232 ns (at least 0), scan_en to u_attn.g_pipe[0].u_pipe.u_score.dot[39]$_DFF_P_/SE
     hold/shift/FF    0.004362 ns (at least 0), u_attn.g_pipe[0].u_pipe.macro[1].data[114]$_DFF_P_/QN to u_attn.g_pipe[0].u_pipe.macro[1].u_memory.u_macro/wd_in[114]

The sign-off command's worst setup path in shift mode starts at ``scan_en`` in all three macros: +5.90 ns at SS in the 1.4 GHz grade, +6.36 ns in the 1.6 GHz grade and +6.22 ns in the derivative.
``scripts/scan_enable_paths.tcl`` gives the paths from ``scan_en`` alone, from the views' netlist and SPEF under the shift constraints:

.. code-block:: text

   1.4 GHz grade  setup at SS +5868.30 ps (clk), +5976.22 (ctl_clk)   hold at FF +90.46 ps (clk), +171.09 (ctl_clk)
   1.6 GHz grade  setup at SS +6345.72 ps (clk), +6639.38 (ctl_clk)   hold at FF +66.89 ps (clk), +66.82 (ctl_clk)
   derivative     setup at SS +6436.96 ps (clk), +6409.78 (ctl_clk)   hold at FF +86.36 ps (clk), +130.58 (ctl_clk)

The tree is slow, about 2 ns at SS to the farthest SE pin of the 1.4 GHz grade, since the flow builds it for slew and hold alone, and it meets the 8 ns that the tester leaves. Nothing else was needed.

Views, crossings and SRAM paths
-------------------------------

From the view logs (``logs/timing_view_CORNER.log``) and the ``.arrival`` files, SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 GHz grade
     - 1.6 GHz grade
     - derivative
   * - mean arrival ``clk`` (ps)
     - 250.6 / 193.9 / 163.7
     - 250.9 / 192.5 / 161.1
     - 234.7 / 180.1 / 151.0
   * - mean arrival ``ctl_clk`` (ps)
     - 250.8 / 188.6 / 153.4
     - 270.4 / 202.2 / 163.0
     - 231.5 / 177.1 / 146.3
   * - ``clk`` to ``ctl_clk``, setup / hold (ps)
     - 108.74 / 278.96 / 372.28; 111.73 / 78.47 / 61.35
     - 92.33 / 239.86 / 319.71; 100.61 / 70.86 / 53.49
     - 145.59 / 308.14 / 395.31; 94.79 / 60.12 / 41.59
   * - ``ctl_clk`` to ``clk``, setup / hold (ps)
     - 69.74 / 273.39 / 385.82; 51.23 / 27.83 / 9.39
     - 39.41 / 209.25 / 304.85; 73.11 / 42.90 / 21.72
     - 86.08 / 278.79 / 385.87; 56.38 / 32.65 / 12.30
   * - into an SRAM, setup; hold (ps)
     - 220.28 / 367.86 / 437.85; 62.38 / 28.87 / 6.16
     - 145.93 / 278.22 / 342.30; 62.26 / 27.60 / 6.20
     - 320.43 / 430.09 / 489.61; 63.21 / 27.28 / 6.09
   * - out of an SRAM, setup; hold (ps)
     - 141.66 / 231.11 / 281.12; 140.49 / 156.35 / 160.88
     - 72.73 / 156.16 / 201.36; 137.34 / 154.69 / 161.82
     - 125.35 / 217.28 / 259.14; 138.75 / 149.78 / 155.53

The 1.4 GHz grade's worst crossing hold at FF, ``ctl_clk`` to ``clk``, is +9.39 ps, against +16.60 ps in release 1.3, so the chip may deliver ``ctl_clk`` at most 9.3 ps earlier than ``clk`` to an instance of the new layout (integration notes, Clocks).

The array
---------

.. list-table::
   :header-rows: 1

   * - check (ps)
     - 1.4 GHz grade
     - 1.6 GHz grade
     - derivative
   * - models, between instances: SS setup, SS hold, FF setup, FF hold
     - +176.65, +161.63, +427.96, +68.94
     - +166.31, +157.52, +371.42, +67.90
     - +212.24, +167.55, +442.56, +72.78
   * - models, all paths: SS setup, SS hold, FF setup, FF hold
     - +104.99, +54.09, +269.95, +22.49
     - +75.69, +58.49, +201.96, +19.37
     - +138.80, +61.50, +286.48, +24.95
   * - flat, between instances: SS setup, FF hold
     - +177.42, +68.99
     - +167.10, +67.90
     - +213.05, +72.79
   * - flat, inside an instance: SS setup, FF hold
     - +21.21, +6.14
     - +15.12, +6.13
     - +12.01, +6.08
   * - flat timing, wall time at SS and FF, 4 threads
     - 313 s, 313 s
     - 321 s, 310 s
     - 286 s, 298 s

Hold at the inputs without a driver
-----------------------------------

One OpenSTA session a macro read the views' netlist and FF SPEF with the constraints that the FF timing model was written from (``logs/timing_view_FF.sdc``, no driving cell, 0 ps of input delay):

.. code-block:: text

   1.4 GHz grade  worst slack min -1.93   s_axi_awaddr[6] -> u_regs.write_address[6]
                                  -1.04   scan_in[4] -> u_egress.g_queue[0].g_entry[1].stored[216] (SI)
   1.6 GHz grade  worst slack min -2.26   s_axi_wdata[16] -> u_regs.write_data[16]
   derivative     worst slack min +2.23

With a ``BUFx4_ASAP7_75t_R`` on every input the array checks give +22.49 and +19.37 ps over all paths at FF for the two grades, so the integration notes' rule stands: the chip drives the AXI4-Lite and scan inputs no faster than that buffer.

Power and the release figures
-----------------------------

After the run, ``make power-report`` on each build (a gate-level run of the workload on the routed netlist, OpenSTA at TT) gave 121.04, 137.76 and 63.66 mW, against the sign-off command's 120.72, 137.36 and 63.57 mW.
``make release-record`` with ``RELEASE_FIGURES`` then wrote ``runs/release_figures_1_4.rst``, ``_2_2`` and ``_3_1`` (timing by stage, cells, power by unit, the array's margins), each against another macro of this run as the power reference (the 1.4 GHz grade against the 1.6 GHz grade, the other two against the 1.4 GHz grade), and without ``RELEASE_FIGURES`` the view tables ``runs/release_views_1_4.rst``, ``_2_2`` and ``_3_1``.
The power reports ran beside CI and took 13 to 25 minutes each.

CI
--

``.ci/run`` in a fresh clone of f45ac01 (the code of b6a30b2 and ``scripts/scan_enable_paths.tcl``), with an empty build folder and ``HOME`` empty, passed in 31 min 17 s (1,877 s). The machine was not idle: the last own checks of the two two-pipe sign-offs and two own power reports ran beside it.
The 1.4 GHz grade's steps ran in series: function checks 1,292 s, gate checks 67 s, flow 248 s (now from the RTL, where it rebuilt release 1.2 and patched it before), early check 207 s, floorplan 14 s, equivalence 44 s. The 1.6 GHz grade's steps (636 s) and the derivative's (1,705 s) ran beside them.

A second run, on 6fe8d9a (this record's commit, documents only after f45ac01), alone on the machine with an empty build folder and ``HOME``, passed in 28 min 31 s (1,711 s): the 1.4 GHz grade's function checks 1,193 s, gates 65 s, flow 192 s, early 202 s, floorplan 15 s and equivalence 40 s in series, the 1.6 GHz grade's steps 578 s and the derivative's 1,532 s beside them.

Not run
-------

- The release-record tables of the views' checksums and the layout pictures were made after the run from its build (release note, Releases 1.4, 2.2 and 3.1).
- The flat array at TT and in shift mode, and a metal-only change on the new layouts.
- The metal-only ECO of release 1.3 and the spare plan trial, which no grade builds now; they ran at 2b08635 (run 23) and 791c590 (run 21).
