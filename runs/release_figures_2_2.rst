Figures of ``cisticola_attn`` from ``build/cisticola_attn_1g6``.

Timing by stage
~~~~~~~~~~~~~~~

Setup at SS and hold at FF, as the flow reports them after each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - check
     - worst slack (ps)
     - worst path
   * - ``3_place``
     - setup
     - -85.36
     - ``s_axi_wvalid`` to ``u_regs.state[1]$_SDFFE_PP0P_``
   * - ``3_place``
     - hold
     - -8.62
     - ``g_pipe[0].u_pipe.launch_we[0]$_SDFF_PP0_`` to ``g_pipe[0].u_pipe.macro[0].u_memory.u_macro``
   * - ``4_cts``
     - setup
     - -5.21
     - ``s_axi_wvalid`` to ``u_regs.state[2]$_SDFFE_PP0P_``
   * - ``4_cts``
     - hold
     - +6.48
     - ``g_pipe[1].u_pipe.u_accum.lane[4].term[22]$_DFF_P_`` to ``g_pipe[1].u_pipe.u_accum.lane[4].accumulator[22]$_DFF_P_``
   * - ``5_1_global``
     - setup
     - +5.45
     - ``g_pipe[0].u_pipe.u_accum.lane[15].coarse[1]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_accum.lane[15].accumulator[20]$_DFF_P_``
   * - ``5_1_global``
     - hold
     - +5.03
     - ``g_pipe[1].u_pipe.macro[1].data[7]$_DFF_P_`` to ``g_pipe[1].u_pipe.macro[1].u_memory.u_macro``
   * - ``5_2_eco``
     - setup
     - +14.14
     - ``g_pipe[1].u_pipe.u_accum.lane[31].fine[5]$_DFF_P_`` to ``g_pipe[1].u_pipe.u_accum.lane[31].accumulator[23]$_DFF_P_``
   * - ``5_2_eco``
     - hold
     - +6.20
     - ``g_pipe[1].u_pipe.macro[5].data[87]$_DFF_P_`` to ``g_pipe[1].u_pipe.macro[5].u_memory.u_macro``
   * - ``6_final``
     - setup
     - +14.16
     - ``g_pipe[1].u_pipe.u_accum.lane[31].fine[5]$_DFF_P_`` to ``g_pipe[1].u_pipe.u_accum.lane[31].accumulator[23]$_DFF_P_``
   * - ``6_final``
     - hold
     - +6.20
     - ``g_pipe[1].u_pipe.macro[5].data[87]$_DFF_P_`` to ``g_pipe[1].u_pipe.macro[5].u_memory.u_macro``

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SLVT share
     - 2.3% of 119,102 cells: 2,749 SLVT cells, 1,340 of them in the clock tree of 1,473
   * - hold cells
     - 2,477, 172.3 um2
   * - spare cells
     - 1,092 in 54 groups
   * - spare reach at placement
     - logic cells 32.0 um (``g_pipe[0].u_pipe.u_score.q_element[13][8]$_DFF_P_``), control registers 26.1 um (``u_regs.write_data[9]$_DFFE_PP_``)

Power by unit
~~~~~~~~~~~~~

Pipes: 2 in this macro, 2 in the reference. Each pipe unit is summed over the pipes, and divided by their number in the last two columns.

.. list-table::
   :header-rows: 1

   * - unit
     - this macro (mW)
     - reference (mW)
     - this macro, a pipe (mW)
     - reference, a pipe (mW)
   * - u_tap
     - 0.12
     - 0.10
     - 0.06
     - 0.05
   * - u_score
     - 20.90
     - 17.65
     - 10.45
     - 8.82
   * - u_bias
     - 5.67
     - 5.38
     - 2.83
     - 2.69
   * - u_softmax
     - 1.28
     - 1.10
     - 0.64
     - 0.55
   * - u_accum
     - 37.21
     - 31.21
     - 18.60
     - 15.61
   * - u_normalizer
     - 1.76
     - 1.49
     - 0.88
     - 0.74
   * - macros
     - 54.15
     - 49.94
     - 27.08
     - 24.97
   * - sequencer
     - 1.06
     - 0.93
     - 0.53
     - 0.46
   * - u_spine
     - 1.66
     - 1.42
     -
     -
   * - u_egress
     - 0.13
     - 0.11
     -
     -
   * - u_regs, u_bridge
     - 0.43
     - 0.37
     -
     -
   * - reset synchronizers
     - 0.01
     - 0.01
     -
     -
   * - spare cells
     - 0.12
     - 0.10
     -
     -
   * - clock tree
     - 13.27
     - 11.22
     -
     -
   * - no unit
     - 0.00
     - 0.00
     -
     -
   * - total
     - 137.76
     - 121.04
     -
     -

The two power reports:

- this macro: power of 6_final in /work/so32/build/cisticola_attn_1g6 at TT (0.70 V, 25 C), clk 625 ps, ctl_clk 1250 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.625), whole run, 46.162 us recorded, scope TOP/tb/dut
- reference (``build/cisticola_attn/checks/power_6_final/units.tsv``): power of 6_final in /work/so32/build/cisticola_attn at TT (0.70 V, 25 C), clk 714 ps, ctl_clk 1428 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.714), whole run, 52.652 us recorded, scope TOP/tb/dut

Array margins
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - paths
     - setup (ps)
     - hold (ps)
   * - SS
     - between instances
     - 166.31
     - 157.52
   * - SS
     - all
     - 75.69
     - 58.49
   * - SS
     - verdict
     - 4 instances, abutment checked, setup and hold met
     -
   * - FF
     - between instances
     - 371.42
     - 67.90
   * - FF
     - all
     - 201.96
     - 19.37
   * - FF
     - verdict
     - 4 instances, abutment checked, setup and hold met
     -
