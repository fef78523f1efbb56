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
     - -15.59
     - ``u_regs.state[2]$_SDFFE_PP0P_`` to ``s_axi_bvalid``
   * - ``3_place``
     - hold
     - -8.88
     - ``g_pipe[1].u_pipe.launch_we[1]$_SDFF_PP0_`` to ``g_pipe[1].u_pipe.macro[1].u_memory.u_macro``
   * - ``4_cts``
     - setup
     - -25.29
     - ``g_pipe[1].u_pipe.u_score.dot[40]$_DFF_P_`` to ``g_pipe[1].u_pipe.u_score.product[0].held[35]$_DFF_P_``
   * - ``4_cts``
     - hold
     - +8.04
     - ``g_pipe[0].u_pipe.macro[3].data[39]$_DFF_P_`` to ``g_pipe[0].u_pipe.macro[3].u_memory.u_macro``
   * - ``5_1_global``
     - setup
     - +8.92
     - ``g_pipe[1].u_pipe.u_accum.copy[2].value[0]$_DFF_P_`` to ``g_pipe[1].u_pipe.u_accum.lane[17].product[12]$_DFF_P_``
   * - ``5_1_global``
     - hold
     - +7.96
     - ``g_pipe[1].u_pipe.u_accum.lane[8].alignment[0]$_DFF_P_`` to ``g_pipe[1].u_pipe.u_accum.lane[8].product_alignment[0]$_DFF_P_``
   * - ``5_2_eco``
     - setup
     - +12.09
     - ``g_pipe[0].u_pipe.u_accum.lane[11].fine[5]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_accum.lane[11].accumulator[31]$_DFF_P_``
   * - ``5_2_eco``
     - hold
     - +6.11
     - ``g_pipe[0].u_pipe.u_bias.s[6]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_softmax.score[6]$_DFF_P_``
   * - ``6_final``
     - setup
     - +12.15
     - ``g_pipe[0].u_pipe.u_accum.lane[11].fine[5]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_accum.lane[11].accumulator[31]$_DFF_P_``
   * - ``6_final``
     - hold
     - +6.11
     - ``g_pipe[0].u_pipe.u_bias.s[6]$_DFF_P_`` to ``g_pipe[0].u_pipe.u_softmax.score[6]$_DFF_P_``

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SLVT share
     - 2.2% of 119,445 cells: 2,680 SLVT cells, 1,274 of them in the clock tree of 1,407
   * - hold cells
     - 2,401, 169.1 um2
   * - spare cells
     - 1,092 in 54 groups
   * - spare reach at placement
     - logic cells 32.1 um (``load_slew8962``), control registers 20.9 um (``u_regs.irq_enable[3]$_SDFFE_PP0P_``)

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
     - 0.12
     - 0.06
     - 0.06
   * - u_score
     - 20.76
     - 20.63
     - 10.38
     - 10.31
   * - u_bias
     - 5.67
     - 5.67
     - 2.83
     - 2.83
   * - u_softmax
     - 1.32
     - 1.32
     - 0.66
     - 0.66
   * - u_accum
     - 36.94
     - 36.69
     - 18.47
     - 18.34
   * - u_normalizer
     - 1.73
     - 1.72
     - 0.86
     - 0.86
   * - macros
     - 54.21
     - 54.20
     - 27.10
     - 27.10
   * - sequencer
     - 1.07
     - 1.05
     - 0.54
     - 0.53
   * - u_spine
     - 1.66
     - 1.65
     -
     -
   * - u_egress
     - 0.12
     - 0.11
     -
     -
   * - u_regs, u_bridge
     - 0.43
     - 0.43
     -
     -
   * - reset synchronizers
     - 0.01
     - 0.01
     -
     -
   * - spare cells
     - 0.13
     - 0.14
     -
     -
   * - clock tree
     - 12.84
     - 13.36
     -
     -
   * - no unit
     - 0.00
     - 0.00
     -
     -
   * - total
     - 137.00
     - 137.11
     -
     -

The two power reports:

- this macro: power of 6_final in /work/rel21/build/cisticola_attn_1g6 at TT (0.70 V, 25 C), clk 625 ps, ctl_clk 1250 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.625), whole run, 46.162 us recorded, scope TOP/tb/dut
- reference (``/var/cache/cisticola/rel20/cisticola_attn_1g6/checks/power_6_final/units.tsv``): power of 6_final in /var/cache/cisticola/rel20/cisticola_attn_1g6 at TT (0.70 V, 25 C), clk 625 ps, ctl_clk 1250 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.625), whole run, 46.162 us recorded, scope TOP/tb/dut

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
     - 127.34
     - 170.55
   * - SS
     - all
     - 69.10
     - 55.88
   * - SS
     - verdict
     - 4 instances, abutment checked, setup and hold met
     -
   * - FF
     - between instances
     - 366.85
     - 76.58
   * - FF
     - all
     - 204.36
     - 21.38
   * - FF
     - verdict
     - 4 instances, abutment checked, setup and hold met
     -
