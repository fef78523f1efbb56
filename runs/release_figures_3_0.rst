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
     - +23.38
     - ``u_attn.g_pipe[0].u_pipe.u_accum.lane[20].fine[6]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_accum.lane[20].accumulator[26]$_DFF_P_``
   * - ``3_place``
     - hold
     - -9.85
     - ``u_attn.g_pipe[0].u_pipe.u_bias.write_data[16]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_bias.bias_table.u_macro``
   * - ``4_cts``
     - setup
     - +12.93
     - ``u_attn.g_pipe[0].u_pipe.u_accum.lane[26].fine[0]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_accum.lane[26].accumulator[27]$_DFF_P_``
   * - ``4_cts``
     - hold
     - +8.02
     - ``u_attn.g_pipe[0].u_pipe.macro[2].data[21]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.macro[2].u_memory.u_macro``
   * - ``5_1_global``
     - setup
     - +10.75
     - ``u_attn.g_pipe[0].u_pipe.u_accum.lane[21].fine[4]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_accum.lane[21].accumulator[29]$_DFF_P_``
   * - ``5_1_global``
     - hold
     - +7.57
     - ``u_attn.g_pipe[0].u_pipe.macro[2].data[23]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.macro[2].u_memory.u_macro``
   * - ``5_2_eco``
     - setup
     - +14.34
     - ``u_attn.g_pipe[0].u_pipe.u_score.lane_shift[5][2]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_score.partial[0].held[3]$_DFF_P_``
   * - ``5_2_eco``
     - hold
     - +6.21
     - ``u_attn.g_pipe[0].u_pipe.u_bias.write_data[147]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_bias.bias_table.u_macro``
   * - ``6_final``
     - setup
     - +14.34
     - ``u_attn.g_pipe[0].u_pipe.u_score.lane_shift[5][2]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_score.partial[0].held[3]$_DFF_P_``
   * - ``6_final``
     - hold
     - +6.21
     - ``u_attn.g_pipe[0].u_pipe.u_bias.write_data[147]$_DFF_P_`` to ``u_attn.g_pipe[0].u_pipe.u_bias.bias_table.u_macro``

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - SLVT share
     - 1.1% of 61,415 cells: 689 SLVT cells, 689 of them in the clock tree of 759
   * - hold cells
     - 1,478, 112.8 um2
   * - spare cells
     - 816 in 40 groups
   * - spare reach at placement
     - logic cells 23.5 um (``u_attn.u_spine.tok_middle_beat[120]$_DFF_P_``), control registers 14.1 um (``u_attn.u_regs.bias_stage[227]$_SDFFE_PP0P_``)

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
     - 0.11
     - 0.05
     - 0.06
   * - u_score
     - 9.25
     - 17.55
     - 9.25
     - 8.77
   * - u_bias
     - 2.57
     - 5.34
     - 2.57
     - 2.67
   * - u_softmax
     - 0.60
     - 1.12
     - 0.60
     - 0.56
   * - u_accum
     - 16.32
     - 31.24
     - 16.32
     - 15.62
   * - u_normalizer
     - 0.75
     - 1.51
     - 0.75
     - 0.76
   * - macros
     - 25.84
     - 49.84
     - 25.84
     - 24.92
   * - sequencer
     - 0.47
     - 0.93
     - 0.47
     - 0.46
   * - u_spine
     - 1.30
     - 1.44
     -
     -
   * - u_egress
     - 0.04
     - 0.08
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
     - 0.11
     -
     -
   * - clock tree
     - 5.83
     - 10.84
     -
     -
   * - no unit
     - 0.00
     - 0.00
     -
     -
   * - total
     - 63.46
     - 120.47
     -
     -

The two power reports:

- this macro: power of 6_final in /work/rel31/build/cisticola_attn_p1 at TT (0.70 V, 25 C), clk 714 ps, ctl_clk 1428 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.714), whole run, 50.263 us recorded, scope TOP/tb/dut
- reference (``/var/cache/cisticola/ref13/cisticola_attn/checks/power_6_final/units.tsv``): power of 6_final in /work/ref13/build/cisticola_attn at TT (0.70 V, 25 C), clk 714 ps, ctl_clk 1428 ps, in mW, activity: workload simulation of 6_final.v (+test=workload +period_ns=0.714), whole run, 52.652 us recorded, scope TOP/tb/dut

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
     - 206.88
     - 150.72
   * - SS
     - all
     - 130.15
     - 49.76
   * - SS
     - verdict
     - 8 instances, abutment checked, setup and hold met
     -
   * - FF
     - between instances
     - 441.26
     - 69.47
   * - FF
     - all
     - 282.19
     - 20.61
   * - FF
     - verdict
     - 8 instances, abutment checked, setup and hold met
     -
