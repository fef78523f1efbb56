Figures of ``cisticola_attn_p1`` from ``build/cisticola_attn_p1``.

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
     - +23.07
     - ``u_attn.g_pipe[0].u_pipe.u_score.lane_shift[23][0]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_score.partial[4].held[25]$_DFF_P_``
   * - ``3_place``
     - hold
     - -10.00
     - ``u_attn.g_pipe[0].u_pipe.u_bias.write_data[16]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_bias.bias_table.u_macro``
   * - ``4_cts``
     - setup
     - +14.25
     - ``u_attn.g_pipe[0].u_pipe.u_accum.lane[8].fine[5]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_accum.lane[8].accumulator[31]$_DFF_P_``
   * - ``4_cts``
     - hold
     - +8.05
     - ``u_attn.u_spine.tok_east_beat[144]$_DFF_P_`` to ``u_attn.u_spine.res_east_beat[107]$_DFF_P_``
   * - ``5_1_global``
     - setup
     - +8.29
     - ``u_attn.g_pipe[0].u_pipe.u_accum.lane[16].fine[1]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_accum.lane[16].accumulator[31]$_DFF_P_``
   * - ``5_1_global``
     - hold
     - +7.98
     - ``u_attn.g_pipe[0].u_pipe.macro[0].data[80]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.macro[0].u_memory.u_macro``
   * - ``5_2_eco``
     - setup
     - +11.75
     - ``u_attn.g_pipe[0].u_pipe.u_accum.lane[16].fine[1]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_accum.lane[16].accumulator[22]$_DFF_P_``
   * - ``5_2_eco``
     - hold
     - +6.09
     - ``u_attn.g_pipe[0].u_pipe.macro[1].data[114]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.macro[1].u_memory.u_macro``
   * - ``6_final``
     - setup
     - +11.83
     - ``u_attn.g_pipe[0].u_pipe.u_accum.lane[16].fine[1]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_accum.lane[16].accumulator[22]$_DFF_P_``
   * - ``6_final``
     - hold
     - +6.09
     - ``u_attn.g_pipe[0].u_pipe.macro[1].data[114]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.macro[1].u_memory.u_macro``

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SLVT share
     - 1.1% of 61,265 cells: 701 SLVT cells, 701 of them in the clock tree of 772
   * - hold cells
     - 1,615, 126.6 um2
   * - spare cells
     - 816 in 40 groups
   * - spare reach at placement
     - logic cells 23.7 um (``u_attn.u_spine.tok_middle_beat[123]$_DFF_P_``), control registers 16.3 um (``u_attn.u_regs.bias_stage[236]$_SDFFE_PP0P_``)

Power by unit
~~~~~~~~~~~~~

Pipes: 1 in this macro, 2 in the reference. Each pipe unit is summed over the pipes, and divided by their number in the last two columns.

.. list-table::
   :header-rows: 1

   * - unit
     - this macro (mW)
     - reference (mW)
     - this macro, a pipe (mW)
     - reference, a pipe (mW)
   * - u_tap
     - 0.05
     - 0.10
     - 0.05
     - 0.05
   * - u_score
     - 9.25
     - 17.65
     - 9.25
     - 8.82
   * - u_bias
     - 2.58
     - 5.38
     - 2.58
     - 2.69
   * - u_softmax
     - 0.60
     - 1.10
     - 0.60
     - 0.55
   * - u_accum
     - 16.33
     - 31.21
     - 16.33
     - 15.61
   * - u_normalizer
     - 0.76
     - 1.49
     - 0.76
     - 0.74
   * - macros
     - 25.81
     - 49.94
     - 25.81
     - 24.97
   * - sequencer
     - 0.47
     - 0.93
     - 0.47
     - 0.46
   * - u_spine
     - 1.29
     - 1.42
     -
     -
   * - u_egress
     - 0.05
     - 0.11
     -
     -
   * - u_regs, u_bridge
     - 0.34
     - 0.37
     -
     -
   * - reset synchronizers
     - 0.01
     - 0.01
     -
     -
   * - spare cells
     - 0.08
     - 0.10
     -
     -
   * - clock tree
     - 6.04
     - 11.22
     -
     -
   * - no unit
     - 0.00
     - 0.00
     -
     -
   * - total
     - 63.66
     - 121.04
     -
     -

The two power reports:

- this macro: power of 6_final in /work/so32/build/cisticola_attn_p1 at TT (0.70 V, 25 C), clk 714 ps, ctl_clk 1428 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.714), whole run, 50.263 us recorded, scope TOP/tb/dut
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
     - 212.24
     - 167.55
   * - SS
     - all
     - 138.80
     - 61.50
   * - SS
     - verdict
     - 8 instances, abutment checked, setup and hold met
     -
   * - FF
     - between instances
     - 442.56
     - 72.78
   * - FF
     - all
     - 286.48
     - 24.95
   * - FF
     - verdict
     - 8 instances, abutment checked, setup and hold met
     -
