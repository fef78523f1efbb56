Run 2: first full sign-off
==========================

The RTL with the eight-stage score unit (f519400) went through the flow of 089f33c with no setup miss, and the whole sign-off command ran on it, both modes and all three corners, in 73 minutes at ``-j 4``.
It ended in SIGNOFF FAIL with 20 checks passed.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
   * - placed
     - +25.1
     - 0
     - -8.8
     - 67%
   * - clock tree
     - +3.9
     - 0
     - +7.8
     - 68%
   * - global route
     - +17.6
     - 0
     - +8.4
     - 69%
   * - final, extracted
     - +23.7
     - 0
     - +7.6
     - 69%

Sign-off timing agreed with the flow: setup slack 28.1 ps and hold slack 7.0 ps over 92,796 endpoints, 36 of 36 slack items passed.
Bench, coverage, mutants, gate-level simulation, power (149.6 mW), placement, grid, routing, LVS, macros, clocks and the constraint checks passed.

Failures, their causes and what followed:

- ``structure``: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant, because the slave answers only OKAY and SLVERR. Listed as allowed, with that reason.
- ``crossings``: the two reset inputs had no entry. Entries were added for ``func`` (reset synchronizers) and ``shift`` (bypassed).
- ``equiv`` and ``rtl``: the scan chains were not declared as inserted, so every register's next state differed. ``[[inserted]]`` now holds ``scan_en`` and ``scan_mode`` at 0 and names the scan ports.
- ``sdc``: the scan ports in ``func`` and every port in ``shift`` had no budget in the configuration. Entries at 20% of the period were added.
- ``electrical``: 108 pins over the 320 ps slew limit at SS, all on hold buffers on long wires. The flow now repairs slew after hold, then hold once more (run 3).
- ``ir``: 4.55% on VDD and 3.06% on VSS, against 2%. The M5 straps (0.12 um at 10.8 um) and single-cut via stacks to the M8 mesh carry too much current.
- ``drc``: 118 markers of M6.W.2 (M6 wider than 640 nm in the vertical direction) and 17 of V7.M7.EN.1. The M5-to-M8 via stacks leave M6 and M7 landing pads as tall as the 1.6 um M8 straps.
- ``record``: no ``runs/signoff.csv`` yet.

Some lines of the report::

    PASS  slack        36 of 36 items passed, 1480 s
    FAIL  ir           0 of 2 items passed, 2653 s
            fail drop/VDD: 4.5477 % (at most 2), 31.8 mV at g_pipe[0].u_pipe.u_accum.lane[22].accumulator[22]$_DFF_P_ (193.185, 241.65)
    FAIL  drc          3 of 5 items passed, 4304 s
            fail rule/M6.W.2: 118 of 'Max. vertical width of M6 : 640nm' at (132.84, 157.14) ...
    figures: power_mw=149.55 setup_slack_ns=0.028088 hold_slack_ns=0.007041 cell_area_um2=18683 die_area_um2=56750
