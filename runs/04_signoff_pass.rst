Run 4: sign-off pass
====================

The new power grid (2d6bbea) and the last electrical and hold passes in the router stage (29bce17) closed the two layout misses of run 2.
The whole sign-off command ran on this build in 60 minutes at ``-j 6`` and ended in SIGNOFF PASS, 28 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 4
   * - static drop VDD / VSS
     - 4.55% / 3.06%
     - 1.26% / 1.10%
   * - DRC markers beyond a stock block's
     - 135 (M6.W.2, V7.M7.EN.1)
     - 0
   * - slew misses at SS
     - 108
     - 0
   * - setup / hold slack at sign-off (ps)
     - +28.1 / +7.0
     - +18.8 / +6.8
   * - power (mW)
     - 149.6
     - 151.2

The grid change put M8 straps of 0.544 um every 2.7 um, clear of the ends of the M5 straps, and moved the M9 pins to a 10.8 um pitch.
The M5 run from a cell to a via stack fell from 21.6 um to 2.7 um, and the M6 and M7 landing pads fell under the 0.64 um width limit.

The project's own scripts passed on this build, all but one: scan flush (16 chains, 0 wrong bits), four-state check, floorplan and scan targets, SLVT share (1.1%), pins on the DEF and the LEF abstract, Liberty against full timing (within 0.7 ps) and the array at SS and FF.
The clock tree check failed at SS::

    clk       21697     96  24660    242.3    303.9     61.6    125.8-211.6 105.9 no limit, at sram_clock_buffer_6/A
    FAIL  clk skew 61.6 ps from g_pipe[0].u_pipe.u_accum.copy[3].value[0]$_DFF_P_/CLK to g_pipe[0].u_pipe.u_bias.bias_table.u_macro/clk, over 60 ps

The latest sink is pipe 0's bias macro, whose clock pin hangs on a buffer of its own after the tree.
The miss stands in ``signoff/pending``, and the next step is an ECO on the routed database that hangs that pin on an earlier leaf.

Three mutants survived, against both bars met: ``normalize`` and ``step == 0`` stuck at 1 in the normalizer, and ``read_next[1]`` stuck at 1 in pipe 0's read schedule.
No test was written for them yet.
