Run 21: a metal-only change at 625 ps
=====================================

The question was whether the 1.6 GHz grade's spare plan can carry a change of the error stop's size metal-only at its own period.
We answered it with a trial, not a release, in the three steps that ``make GRADE=cisticola_attn_1g6_trial trial`` runs:

1. Base: the grade's flow and settings, spare plan included, on RTL freeze 1.1 (the RTL of release 1.2), at 625 ps through routing and the routed ECO stage. The base is built from the commit's own tree with release 1.2's ``rtl/``.
2. Change: the error stop as a gate patch on the base's nets (``flow/error_stop_patch_1g6.txt``), mapped onto the nearest free spares by ``scripts/eco_map.py`` (``flow/error_stop_map_1g6.tsv``, generated from the patch and the base), rewired, cut and routed metal-only by release 1.3's ECO stage, and extracted.
3. Judgement: the sign-off command's timing and frozen checks with the trial's configuration (``signoff/cisticola_attn_1g6_trial.toml``, the grade's locked limits and a ``[frozen]`` table against the base) and its own output folder, the map generated again against the committed one, the ECO netlist against RTL freeze 1.3 (``make equiv`` with the map's spare flip-flops given their register names), the error stop testbench on the routed netlist (``make gate-stop-bench``), and the paths through the ECO cells beside the base's (``make eco-paths``).

The patch
---------

Release 1.3's patch names release 1.2's nets, and many of them (the inverters on register outputs, the gates that join the hold to the enable, the idle status and its loads) have other names or another structure in a base synthesized at 625 ps.
The trial's patch keeps release 1.3's decode, ``ERROR_STOP`` register and responses gate for gate on this base's nets, and writes the pipe stop for this base's gates:

- The base forms the enable and hold term in one gate a pipe, whose output feeds the window start and, through an inverter and an AND3 with the busy term, the idle status. The stop clears the pipe's run term in the window start gate, which has 171 ps to spare, so the enable and hold path (67 to 83 ps) gains no gate.
- The idle status's loads in the write decode move to one AOI21 a pipe, which forms the new idle status from the enable and hold term, a wake term (an OAI21 of the pipe's two error NAND2s and its stop bit) and the busy term. The core errors then pass three gates to the decode.
- The write error takes the stop at the early reset term of its last AO32, off the late path through the decode.
- Spare buffers beside ``state[1]`` and the two write data bits take the patch's loads off nets that also drive the slave's ready outputs and the pipes' bias enable.
- The stop flip-flops are named spares in the control groups next to the pipe control.

The patch uses 56 gates and 2 flip-flops, all spares, with 14 cuts, and no cell is added, moved or resized.

How the patch came about
~~~~~~~~~~~~~~~~~~~~~~~~

Each step was timed by ``scripts/eco_paths.tcl`` in OpenSTA on the flow's own parasitics, worst setup slack at SS over all ends:

.. list-table::
   :header-rows: 1

   * - patch
     - spare plan
     - ``clk`` (ps)
     - ``ctl_clk`` (ps)
     - worst path
   * - release 1.3's pipe stop, at the enable and hold gate
     - release 2.0
     - -42.6
     - -154.8
     - core error through the idle status to the write error
   * - stop at the run term, idle copy of NAND2 and NOR2 gates
     - release 2.0
     - -61.3
     - -225.9
     - window bits through the idle copy, spares 25 um apart
   * - idle copy as one AOI21
     - release 2.0
     - -43.2
     - -116.4
     - core error, an ``OAI21xp5`` driving 41 um
   * - the same, idle gates named beside the decode
     - release 2.0
     - -13.3
     - -103.6
     - core error, a ``NAND2xp5`` driving 42 um (99.8 ps)
   * - the same
     - SLVT x1
     - -3.5
     - -29.1
     - core error to the write error, the AO22 on the old D last
   * - write error at its reset term
     - SLVT x1
     - -4.9
     - -16.2
     - ``state[1]`` to ``s_axi_awready``, with the patch's loads
   * - buffer beside ``state[1]``
     - SLVT x1
     - -17.7
     - -2.3
     - ``write_data[1]`` to pipe 1's bias enable, with the patch's loads
   * - buffers beside both write data bits
     - SLVT x1
     - +9.0
     - +3.1
     - core error through the patch to the bias stage
   * - the same
     - release 2.0
     - -16.6
     - -60.6
     - core error through the patch to ``state[0]``

The last two rows are the same patch on the two spare plans.

The cause
---------

The change puts the core errors, launched on ``clk``, into the idle status that the write decode reads on ``ctl_clk``.
On the worst path the error flip-flop's clock pin is at 919 ps and the capture at 1,481 ps (one 625 ps period less 21 ps of uncertainty, the setup, and 21 ps by which the ``ctl_clk`` tree arrives earlier).
The flip-flop's clock-to-output takes about 115 ps and the decode behind the idle status about 360 ps, so the patch's three gates and the wire from the error flip-flops to the decode, 20 to 45 um, have about 85 ps.
Release 2.0's spares spend 40 to 100 ps on each gate there (``NAND2xp5`` 99.8 ps on 7.9 fF, ``OAI21xp5`` 86.7 ps on 6.9 fF, ``AOI21xp5`` 44.9 ps), which no choice of spares within the groups' reach repaired.
The grade's spares became SLVT cells of x1 drive or more (plan, Spare cells of the grade, and review rows S1 to S9), and the same gates took 37.3, 21.8 and 17.4 ps.

Clean runs
----------

``make GRADE=cisticola_attn_1g6_trial trial`` ran in clean checkouts beside the lock, with an empty build folder and an empty home, at 4 threads and sign-off at ``-j 4``:

- A, at 3e17706, release 2.0's spare plan with the final patch: 48 minutes, peak 4.7 GB, exit status 2 (the ``slack`` check fails, as it must).
- B, at d194a79, the new spare plan: the timing and frozen checks passed, but the equivalence check found no proof after 637 s and the error stop bench failed all four runs, reading ``ERROR_STOP`` bit 1 inverted. The new plan's base took a different repair, which put an inverter between ``write_data[1]``'s QN and the inverter that the patch named, so the patch took the inverse. Run B does not count.
- B2, at 791c590, with that binding taken after the new inverter: 45 minutes, peak 4.7 GB, exit status 0.

A one-off script, not committed, traced every ``net`` and ``cut`` of the patch through buffers and inverters back to its source on both bases, and found that binding and no other that differed.

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 2.0's spares
     - B2, SLVT x1 spares
   * - sign-off ``frozen`` (base layers, pins, pin order, outline, clock tree, M8, M9, V7, V8)
     - 9 of 9 passed, 0 cells added, removed, resized or moved, 164 nets rerouted
     - 9 of 9 passed, 0 cells added, removed, resized or moved, 158 nets rerouted
   * - sign-off ``slack``, setup at SS, ``func`` (ps)
     - -43.2, failed
     - +8.9
   * - sign-off ``slack``, hold at FF (ps)
     - +1.5
     - +4.0
   * - sign-off ``shift`` at 10 ns, setup and hold (ps)
     - +7,558 and +1.5
     - +7,547 and +4.0
   * - other timing checks (``electrical``, ``parasitics``, ``corners``, ``exceptions``, ``constrained``, ``clocks``, ``sdc``)
     - passed
     - passed
   * - map generated again against the committed one
     - equal
     - equal
   * - ECO netlist against RTL freeze 1.3 (``make equiv``)
     - equivalent, 25 s
     - equivalent, 23 s
   * - error stop testbench on the routed netlist
     - 4 of 4 runs passed
     - 4 of 4 runs passed
   * - OpenSTA on the flow's parasitics, worst through the patch, SS (ps)
     - -60.6 (``u_bridge.error[2]`` to ``u_regs.state[0]``)
     - +2.4 (``u_bridge.error[2]`` to ``u_regs.bias_stage[188]``)
   * - the base alone, same measure, SS ``clk`` and ``ctl_clk`` (ps)
     - +9.5 and +40.7
     - +9.0 and +60.9

For run A the sign-off command's equivalence and RTL checks on the trial's configuration passed as well.
Sign-off's worst setup slack over all ends (+8.9 ps) stands 6.5 ps above OpenSTA's worst through the patch on the flow's own parasitics, whose extraction carries more capacitance than sign-off's (run 19).

ECO cells on the worst paths
----------------------------

From ``make eco-paths`` on run B2 (``checks/eco_paths/reach.tsv``): the cells whose worst path has less than 60 ps at SS, with their reach, the Manhattan distance to the farthest other cell on their nets.

.. code-block:: text

   name              spare                 cell   drive  threshold  reach_um  setup_ss_ps  hold_ff_ps
   stop_register0    spare_control2_flop0  SDFH   x1     LVT        39.6      54.12        39.86
   stop_register1    spare_control4_flop0  SDFH   x1     LVT        54.3      38.26        46.07
   read_data_next0   spare_control3_17     AO22   x2     SLVT       47.3      59.61        78.32
   error_any0_low    spare_control2_2      NAND2  x1     SLVT       42.8      21.61        99.16
   error_any0_high   spare_control2_1      NAND2  x1     SLVT       42.2      2.39         102.16
   stop_pipe0        spare_control2_12     INV    x2     SLVT       40.3      54.12        86.25
   stopped0          spare_control2_9      AO22   x2     SLVT       41.8      52.70        86.25
   start_run_n0      spare_control2_3      NOR2   x1     SLVT       17.2      52.70        86.25
   wake_n0           spare_g4_7_7          OAI21  x1     SLVT       42.8      2.39         116.34
   idle0             spare_g4_7_6          AOI21  x1     SLVT       35.5      2.39         86.93
   error_any1_low    spare_g3_7_1          NAND2  x1     SLVT       37.6      13.74        109.83
   error_any1_high   spare_g3_7_2          NAND2  x1     SLVT       25.7      5.31         111.06
   stop_pipe1        spare_g3_7_13         INV    x2     SLVT       44.3      38.26        107.38
   stopped1          spare_g3_7_9          AO22   x2     SLVT       22.1      38.26        107.38
   start_run_n1      spare_control2_4      NOR2   x1     SLVT       25.4      38.26        107.38
   wake_n1           spare_control4_7      OAI21  x1     SLVT       23.2      5.31         112.70
   idle1             spare_control4_6      AOI21  x1     SLVT       33.8      5.31         87.62

In run A the same cells, in LVT at ``xp5`` or ``xp33`` drive, had -60.64 ps (``error_any0_high``, ``wake_n0``, ``idle0``) and -28.21 ps (pipe 1's wake path) at SS, and the base's worst paths of each clock had +9.45 ps (``clk``, a P·V accumulator) and +40.74 ps (``ctl_clk``, ``s_axi_awvalid`` to ``state[0]``).

Outcome
-------

The trial missed on release 2.0's spare plan by 43.2 ps at sign-off, and met on the new plan with +8.9 ps of setup and +4.0 ps of hold, metal-only, equal to RTL freeze 1.3 and passing the error stop testbench.
The new plan is the grade's from release 2.1 (run 22), and release 2.0 (db86588) keeps the old one.

Not run or open
---------------

- The trial patched a base of RTL freeze 1.1. A trial on release 2.1's own database was not run.
- The gate-level bench has zero-delay cells, so it checks function, not timing.
- Run B's inverted bit was found by the equivalence check and the bench, not by the map or the ECO stage, which do not check a binding's polarity.
