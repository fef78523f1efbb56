Run 7: power recovery
=====================

Release 1.0 drew 150.5 mW on the workload at TT, and release 1.1 must draw at most 135 mW.
The sign-off power check's table of release 1.0 put 56.6 mW in the 14 SRAM macros, and the macros' view charges 1.345 pJ on every clock edge whatever the chip enable, so almost all of it was clock.
The Q macros, read once per query, drew 3.90 mW each, the same as the K and V macros that are read every cycle.
The same table showed 1.76 uW in a flip-flop that is clocked while it holds and 0.14 uW in one behind a closed gate, and the bus beat registers (1,605 flip-flops, 3.1 mW) were clocked on every idle beat.

Changes
-------

The RTL change (4b360e7, the new freeze) follows the plan's section on clock gating and power:

- every SRAM clock passes its own clock gate, enabled by the macro's registered chip enable,
- the bias macro is read only when the row changes, and its row register loads only after a read,
- the bus beat fields load only with a valid beat or in reset,
- the normalizer's step registers and divide registers sit behind one gate per step.

That adds 28 clock gates to the 96 of release 1.0.
The flow needed two changes for the new netlist (6dccb49).
The floorplan had sized a die of 194.400 x 291.600 um from the new cell area, over the die-area goal, so it now keeps the first freeze's outline and only reports the utilization (63.2% of the core).
Repair at placement had put an inverter pair on a scan link and the scan reorder stopped at it ("scan chain 0 broken after net _000800_"), so the reorder now passes inverters, and it relinks a kept port buffer that starts a chain's path to its output.

Results
-------

Flow figures are the final stage's report (SS setup, FF hold, after extraction).
Power is the sign-off power check alone (``--only power``) on each routed layout, split by class from its per-instance table.
Every power figure rests partly on the typical-only SRAM view and is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 6)
     - run 7
   * - workload power at TT (mW)
     - 150.5
     - 119.8
   * - SRAM macros, from their view (mW)
     - 56.58
     - 31.96
   * - SRAM macros, 1.5 mW each on top (mW)
     - 21.0
     - 21.0
   * - flip-flops (mW)
     - 33.96
     - 29.89
   * - clock tree buffers (mW)
     - 12.29
     - 10.30
   * - clock gates (mW)
     - 0.22
     - 0.26
   * - other logic (mW)
     - 23.51
     - 23.45
   * - repair and port buffers (mW)
     - 2.87
     - 2.86
   * - hold buffers (mW)
     - 0.09
     - 0.09
   * - synthesized cells
     - 102,023
     - 103,761
   * - placed cells, fill and taps aside
     - 112,381
     - 113,883
   * - standard cells and macros (um2), share of the 55,975 um2 core
     - 37,876, 67.7%
     - 37,964, 67.8%
   * - setup WNS, flow (ps)
     - +8.7
     - +20.7
   * - hold WNS, flow (ps)
     - +6.7
     - +6.1
   * - hold cells
     - 2,498
     - 2,299
   * - skew over all sinks, SS / TT / FF (ps)
     - 42.7 / 28.2 / 21.6
     - 33.4 / 23.4 / 20.2
   * - largest insertion delay at SS (ps)
     - 295.7
     - 285.4
   * - gcell edges over the router's adjusted capacity, all with free tracks
     - 45
     - 34

The saving is 30.7 mW, against 25.6 mW expected in the plan.
The macros gave 24.6 mW of it, all resting on their power view: a Q macro fell from 3.90 to 0.18 mW, a bias macro from 3.95 to 0.60 mW, and the K and V macros from 3.90 to 4.20 mW to 3.71 to 3.83 mW.
The K and V macros lose only their idle and change-over edges (under 1% of cycles), and the rest of their fall was not traced.
The cells gave 6.1 mW, from the cell views alone: 4.1 mW in the flip-flops and 2.0 mW in the clock tree, whose gated leaves now switch only with their loads.
Without the macro saving the block would draw about 144.4 mW, over the goal.

The tree builder balanced each SRAM clock pin behind its gate with the flip-flops, and the SRAM pins are now among the earliest sinks (``g_pipe[1].u_pipe.macro[2].u_memory.u_macro/clk`` at TT and FF), so skew fell and hold cells fell by 199.

Power repair tried and not taken
--------------------------------

Cells sized or buffered beyond need were the last item to look at.
A build with ``repair_timing -recover_power 100`` after the first setup repair of the tree stage, and setup repair again after it, swapped 29,357 cells to another threshold, then upsized 3,139 cells to win setup back.
It ended at +13.9 ps of setup, 38,032 um2 and 120.26 mW, against +20.7 ps, 37,964 um2 and 119.8 mW without it, with logic and repair buffers 0.4 mW higher.
We did not take it.
Repair and port buffers draw 2.9 mW and hold buffers 0.1 mW, so little is left to win there.

Scan links load the functional flip-flop outputs, since the scan input of the next flip-flop hangs on each ``QN`` net.
The reorder by arrival added about 27 mm of such wire, which run 5 bounded at about 2 mW by its capacitance, and it saves hold cells at FF, so we left it as it is and did not measure its share.

Checks on this layout
---------------------

- The testbench passes all 12 runs on the new RTL (sign-off ``bench``, 16 of 16 items) with ``bench_window_cycles`` 16,655, as before.
- The four-state check passes. It judges only the valid flags and the slave outputs, so it passes with and without the bus gates' reset term as well.
- Sign-off ``coverage`` and ``mutants`` pass. Four mutants survive and are answered in the plan's verification section: two as in release 1.0, the divisor load of the normalizer in every round, which ``make formal`` proves equivalent, and the inverted held-row flag of the bias gather.
- ``make gate-mutants``: every run passes with the clock gate checks bound in, and all 56 gate mutants fail on a check, 13 of which pass the testbench alone.
- ``make formal`` passes with the new normalizer proof.
- ``make check-clock-tree`` passes at SS, TT and FF in both modes.

Not checked here: the full sign-off run, the views and their checks, which come with the release run.
