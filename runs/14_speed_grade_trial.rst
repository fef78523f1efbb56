Run 14: release 1.3's layout at 1.6 GHz
========================================

Before the 1.6 GHz grade had a layout of its own, we timed release 1.3's final layout (run 12) with the grade's constraints (``clk`` 625 ps, ``ctl_clk`` 1,250 ps) and tried the threshold swap on it.
The run changed no committed layout, and its figures fill the Speed grade section of the plan.

Path table
----------

``scripts/path_table.tcl`` timed the routed netlist with its extracted parasitics at SS in OpenSTA and sorted the worst path into each end by where it starts and ends.
Worst slack -81.3 ps, 4,019 ends failing.

.. code-block:: text

   group                           slack_ps   failing     tns_ps     ends
   pipe control                       -81.3        68    -1577.2     4175
   P.V accumulate                     -75.8      2155   -83068.7    17056
   score unit                         -73.2      1076   -35480.8     6704
   crossing clk to ctl_clk            -69.9       282    -9846.9      319
   crossing ctl_clk to clk            -60.4        35     -996.6      630
   normalizer                         -59.6       326    -7281.0     3138
   exp2 and probability               -57.1        23     -592.7      409
   bias gather and select             -56.0        39    -1156.2     1481
   slave ports (output)               -43.6         3      -87.6       40
   bus spine                          -10.7         6      -24.9     6996
   running maximum                     -8.1         6      -37.8      220
   SRAM reads                          18.4         0        0.0     2144

The three worst rows of the control paths run through release 1.3's error stop, which the metal-only ECO built from spare cells up to 35 um from the logic.
The score, P·V and normalizer rows are the carry-save and carry paths of the adders, in RVT and LVT cells.
The slave output row is ``u_regs.state[1]``, whose ``QN`` drives 10 loads at 216 ps of slew, with 154 ps of clock-to-output.

Threshold swap trial
--------------------

``flow/vt_swap.tcl`` ran on the same database in the flow's session, with the grade's constraints and the extracted parasitics at both corners, at a margin of 0 ps and a cap of 28%.

.. list-table::
   :header-rows: 1

   * - round
     - ends under 0 ps
     - cells swapped
     - SLVT share
     - worst slack (ps)
   * - before
     - 4,049
     - 
     - 1.1% (the clock tree)
     - -81.7
   * - 1
     - 4,049
     - 12,164
     - 11.8%
     - -34.4
   * - 2
     - 623
     - 1,746
     - 13.4%
     - -15.8
   * - 3 to 6
     - 76 to 3
     - 358
     - 13.7%
     - 0.0
   * - 7
     - 0
     - 0
     - 13.7%
     - 0.0

Hold at FF in the same session went from +6.0 to +4.8 ps, with no end failing.
Power at TT in OpenSTA at its default activity (not the workload):

.. list-table::
   :header-rows: 1

   * - mW
     - release 1.3
     - after the swap
   * - logic, internal and switching
     - 86.56
     - 95.34
   * - standard cell leakage
     - 0.13
     - 0.23
   * - macro leakage
     - 1.80
     - 1.80

Not checked: hold after a new hold repair, the clock tree and port checks, and sign-off of the swapped layout, which was not written back.
