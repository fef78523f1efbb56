Figures of ``cisticola_attn`` from ``build/cisticola_attn``.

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
     - -15.78
     - ``s_axi_wvalid`` to ``u_regs.state[0]$_SDFFE_PP0P_``
   * - ``3_place``
     - hold
     - -9.28
     - ``g_pipe[1].u_pipe.launch_we[1]$_SDFF_PP0_`` to ``g_pipe[1].u_pipe.macro[1].u_memory.u_macro``
   * - ``4_cts``
     - setup
     - +13.43
     - ``g_pipe[0].u_pipe.u_accum.lane[17].fine[2]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_accum.lane[17].accumulator[23]$_DFF_P_``
   * - ``4_cts``
     - hold
     - +8.01
     - ``u_regs.bias_stage[5]$_SDFFE_PP0P_`` to ``g_pipe[0].u_pipe.u_bias.write_data[5]$_DFF_P_``
   * - ``5_1_global``
     - setup
     - +17.21
     - ``g_pipe[0].u_pipe.u_score.partial[6].held[24]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_score.total[0].held[24]$_DFF_P_``
   * - ``5_1_global``
     - hold
     - +8.17
     - ``g_pipe[0].u_pipe.u_accum.lane[21].product[8]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_accum.shift[1][3]$_DFFE_PP_``
   * - ``5_2_eco``
     - setup
     - +21.12
     - ``g_pipe[0].u_pipe.u_accum.lane[16].mantissa[2]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_accum.lane[16].product[12]$_DFF_P_``
   * - ``5_2_eco``
     - hold
     - +6.16
     - ``g_pipe[0].u_pipe.macro[1].data[27]$_DFF_P_`` to ``g_pipe[0].u_pipe.macro[1].u_memory.u_macro``
   * - ``6_final``
     - setup
     - +21.21
     - ``g_pipe[0].u_pipe.u_accum.lane[16].mantissa[2]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_accum.lane[16].product[12]$_DFF_P_``
   * - ``6_final``
     - hold
     - +6.16
     - ``g_pipe[0].u_pipe.macro[1].data[27]$_DFF_P_`` to ``g_pipe[0].u_pipe.macro[1].u_memory.u_macro``

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SLVT share
     - 1.1% of 113,259 cells: 1,265 SLVT cells, 1,265 of them in the clock tree of 1,396
   * - hold cells
     - 2,587, 186.0 um2
   * - spare cells
     - 1,092 in 54 groups
   * - spare reach at placement
     - logic cells 32.0 um (``_128990_``), control registers 22.5 um (``u_regs.read_address[7]$_DFFE_PP_``)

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
     - 0.10
     - 0.12
     - 0.05
     - 0.06
   * - u_score
     - 17.65
     - 20.90
     - 8.82
     - 10.45
   * - u_bias
     - 5.38
     - 5.67
     - 2.69
     - 2.83
   * - u_softmax
     - 1.10
     - 1.28
     - 0.55
     - 0.64
   * - u_accum
     - 31.21
     - 37.21
     - 15.61
     - 18.60
   * - u_normalizer
     - 1.49
     - 1.76
     - 0.74
     - 0.88
   * - macros
     - 49.94
     - 54.15
     - 24.97
     - 27.08
   * - sequencer
     - 0.93
     - 1.06
     - 0.46
     - 0.53
   * - u_spine
     - 1.42
     - 1.66
     -
     -
   * - u_egress
     - 0.11
     - 0.13
     -
     -
   * - u_regs, u_bridge
     - 0.37
     - 0.43
     -
     -
   * - reset synchronizers
     - 0.01
     - 0.01
     -
     -
   * - spare cells
     - 0.10
     - 0.12
     -
     -
   * - clock tree
     - 11.22
     - 13.27
     -
     -
   * - no unit
     - 0.00
     - 0.00
     -
     -
   * - total
     - 121.04
     - 137.76
     -
     -

The two power reports:

- this macro: power of 6_final in /work/so32/build/cisticola_attn at TT (0.70 V, 25 C), clk 714 ps, ctl_clk 1428 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.714), whole run, 52.652 us recorded, scope TOP/tb/dut
- reference (``build/cisticola_attn_1g6/checks/power_6_final/units.tsv``): power of 6_final in /work/so32/build/cisticola_attn_1g6 at TT (0.70 V, 25 C), clk 625 ps, ctl_clk 1250 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.625), whole run, 46.162 us recorded, scope TOP/tb/dut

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
     - 176.65
     - 161.63
   * - SS
     - all
     - 104.99
     - 54.09
   * - SS
     - verdict
     - 4 instances, abutment checked, setup and hold met
     -
   * - FF
     - between instances
     - 427.96
     - 68.94
   * - FF
     - all
     - 269.95
     - 22.49
   * - FF
     - verdict
     - 4 instances, abutment checked, setup and hold met
     -
