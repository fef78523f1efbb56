Run 5: clock tree and hold repair
=================================

Run 4 passed the sign-off command, but our clock tree check read 61.6 ps of skew at SS against 60 ps, and the layout carried 16,581 hold cells against a plan of about 5,400.
Both had one cause in common: skew and clock variation between neighbouring sinks, which the hold repair then paid for.
This run changed the tree build, the scan order and the hold repair, each at its cause, and rebuilt the block from placement.
The RTL is unchanged (frozen at 2d9528f).

Skew
----

In run 4 the SRAM clock pins were taken off the net before the tree was built and hung afterwards on a BUFx12f of their own, fed from the net ahead of the launching flops' leaf.
That buffer was not sized or balanced by the tree builder, and pipe 0's bias macro came out as the latest sink::

    clk       21697     96  24660    242.3    303.9     61.6    125.8-211.6 105.9 no limit, at sram_clock_buffer_6/A
    FAIL  clk skew 61.6 ps from g_pipe[0].u_pipe.u_accum.copy[3].value[0]$_DFF_P_/CLK to g_pipe[0].u_pipe.u_bias.bias_table.u_macro/clk, over 60 ps

Without the SRAMs the flip-flops alone spread over 51.7 ps at SS (242.3 to 294.0 ps), because the tree builder had no skew bound and spent skew on data paths.

- The SRAM clock pins now stay on the clock net. The tree builder of this flow treats them as sinks like the flip-flops, and gave each its own BUFx12f leaf, sized and balanced with the rest of the tree.
- The tree builder gets a skew bound of 35 ps. A bound of 25 ps narrowed the flip-flops to 16 ps at the placement estimate but added 17 ps of insertion and about 1,400 hold cells, so 35 ps was kept.

In the final build the SRAM clock pins arrive at 253.0 to 267.9 ps at SS, at the early end of the flip-flops' 263.0 to 295.7 ps, which eases their 50 ps hold.

Hold cells
----------

We read the FF hold paths of run 4's layout and counted the hold cells by the pin that each one feeds.
A one-off walk of the routed database (not a committed script) gave 9,683 cells before SI pins, 3,778 before SRAM inputs, 1,116 after the west input ports, 1,481 before other D pins and 523 in other logic.
Three causes stood out:

- The scan chains were stitched by location before the tree existed, so a chain hops between leaves of different arrival. The 5% derate applies to the clock paths that the two flops do not share, so a shift path into a later leaf misses hold at FF by more than its nominal skew. The worst one at the tree stage of a trial with the new tree, at FF::

      167.6  clock network delay, launch g_pipe[1].u_pipe.u_accum.lane[11].term[16]
       31.4  clock to QN, SDFHx1
      210.6  clock network delay, capture g_pipe[1].u_pipe.u_normalizer.engine[1].magnitude[6]
        8.0  clock uncertainty
       -9.5  clock reconvergence pessimism
        7.0  library hold time
      -17.1  slack (VIOLATED)

- The hold repair padded ends that already met the margin. In the routing stage of a trial with the new tree it found 50 ends below the margin and inserted 3,266 cells, then found 1 and inserted 1,275.
- The slew passes after the hold passes resized hold cells on long wires, and each following hold pass added cells again.

The cell choice and the margin were not the cause. With HB1xp67 and HB2xp67 barred the count at the tree stage fell only from 11,275 to 11,139, because most ends miss by less than one HB1xp67 (11.6 ps at FF). A hold margin of 4 ps in place of 8 ps saved 8% at the tree stage, and the margin is what covers the step from estimated to extracted wires, so it stayed.

The fixes:

- After the tree, each chain is put in order of falling clock arrival, leaf by leaf, with the same members and length. In the final build 12,306 of 22,078 shift links moved, and the routed wire grew by 2.9% over run 4.
  Ordering only by 10 ps steps of arrival moved 3,918 links and left 6,002 ends to repair, so the order goes by leaf.
- Hold repair pads only the ends that miss the margin.
- A routed ECO stage repairs on extracted parasitics, pads only the ends under 6 ps of hold, keeps a 10% slew margin, and checks DRC. In the final build it added 4 hold cells.

The first build with the new chain order (build A) was not equivalent to the RTL.
The reorder had moved the input of a buffer on the path to a chain's scan output, and that buffer also drove logic: on chain 2 it drove 20 other loads.
The equivalence checker found the difference at ``g_pipe[0].u_pipe.macro[4].u_memory.u_macro.wd_in[118]`` and at ``res_out_data``.
The output link is now found by walking back from the ``scan_out`` port through buffers that serve it alone (build B), and the routed netlist of build B is equivalent.

The same build lost the buffer of ``s_axi_bready``, which setup repair took out as a plain repeater, and the sign-off ``electrical`` check failed on it (``port_buffers``).
Build B also had ``s_axi_wready`` driven by an inverter that setup repair had made of its buffer, and a hold cell on a long wire at 325 ps of slew against the 320 ps limit at SS.
Port buffers are now kept as they are from the tree stage on, the output ones as BUFx4, because the smallest buffer can't drive the port load within the slew limit, and one more slew pass follows the last hold pass (build C).
The sign-off ``slack`` and ``electrical`` checks then passed.

Results
-------

Run 4 is the build of 29bce17, run 5 build C, the final build of this work.
Builds A, B and C were made from working copies whose commits are not in the history; the flow of build C landed in 17728f8, with the layout tool's own options in its hook (19be367).
A rebuild from the committed flow of 6429549 gave the routed DEF of build C again, byte for byte (``6_final.def``, MD5 be2143bb050b49dfa78e3cec6911aca7), with the same 2,498 hold cells of 183.9 um2.
Flow figures are the final stage's report at SS (setup) and FF (hold) after extraction.
Power is OpenSTA's default activity at TT, only to compare the two builds, and the sign-off figures are in the release record.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - skew over all sinks, SS / TT / FF (ps)
     - 61.6 / 50.7 / 45.5
     - 42.7 / 28.2 / 21.6
   * - insertion delay at SS, latest sink (ps)
     - 303.9
     - 295.7
   * - earliest sink at SS
     - ``g_pipe[0].u_pipe.u_accum.copy[3].value[0]``, 242.3 ps
     - ``g_pipe[1].u_pipe.macro[5].u_memory.u_macro/clk``, 253.0 ps
   * - latest sink at SS
     - ``g_pipe[0].u_pipe.u_bias.bias_table.u_macro/clk``, 303.9 ps
     - ``u_egress.g_queue[0].g_entry[1].stored[160]``, 295.7 ps
   * - hold cells
     - 16,581 (13,381 HB1xp67, 1,700 HB2xp67, 623 HB3xp67, 827 HB4xp67, 50 BUFx2)
     - 2,498 (1,103 HB1xp67, 494 HB2xp67, 509 HB3xp67, 359 HB4xp67, 33 BUFx2)
   * - hold cell area (um2)
     - 1,046.9
     - 183.9
   * - hold cells by the pin they feed: SRAM, west ports, SI, other D, logic
     - 3,778 / 1,116 / 9,683 / 1,481 / 523
     - 1,280 / 736 / 141 / 271 / 70
   * - cell area (um2), utilization
     - 38,707, 69%
     - 37,876, 68%
   * - routed wire (um)
     - 1,015,294
     - 1,045,145
   * - setup / hold slack, flow (ps)
     - +14.2 / +6.7
     - +8.7 / +6.7
   * - setup / hold slack, sign-off ``slack`` (ps)
     - +18.8 / +6.8
     - +16.6 / +5.2
   * - leakage at TT (mW), standard cells and macros
     - 1.94
     - 1.93
   * - power at TT, default activity (mW)
     - 211
     - 225

The skew at FF is what the shift paths and the SRAM inputs see, and it fell from 45.5 to 21.6 ps.
Hold cells fell to 15% of run 4, within the corrected plan budget of 3,000.
Build B had 28.6 ps of skew at SS, and the port buffer change moved it to 42.7 ps; both are under the 55 ps that we aim at.
We did not try to win it back, since every corner and mode passes with 12 ps to spare.

Power at the default activity rose by 7%, although the cells fell by 14,000 and leakage stayed.
The own power report later traced it (run 8).
OpenSTA's default activity ignores the case analysis, so ``scan_en`` toggles and every flip-flop output takes half its activity from its scan input.
The reorder by clock arrival changed every flip-flop's scan input and with it the propagated activity, which rose by about 11% on the same cells (other logic +8.2 mW, flip-flops +4.9 mW, repair buffers +3.0 mW, hold buffers -2.1 mW).
With the scan inputs held at 0 and the default activity on flip-flop outputs, run 5 reads 136.64 mW against 137.25 mW for run 4, and on the workload 150.89 mW against 151.57 mW, so the rise was an artefact of the default activity.
The workload power of the sign-off command is the figure that counts: 150.5 mW in the release run (run 6), against 151.2 mW in run 4.

The own scripts on the final build: the clock tree check passed at SS, TT and FF in both modes, scan flush passed on all 16 chains with 0 wrong bits, the SLVT share and pin checks passed, the CI gate found 0 failures, and the routed netlist is equivalent to the RTL.

Surviving mutants
-----------------

Three mutants of the sign-off check survive: ``normalize`` stuck at 1 and ``step == 4'd0`` stuck at 1 in pipe 1's normalizer, and ``read_next[1]`` stuck at 1 in pipe 0.
We found no input sequence that makes any of them change an output in any cycle while ``scan_mode`` is 0, so no run was added, and the plan's test plan gives each reason.

- Each mutant applied to a copy of the RTL: all twelve runs end in ``BENCH PASS``, as in the check.
- Each mutant beside the unmodified design in one simulation over all twelve runs, every output compared twice a cycle: no output differed, while the mutated registers did differ inside (3,971 to 11,398 cycles per run for ``normalize``, 162 to 24,045 for ``read_next[1]``). As a control, ``normalize`` stuck at 0 gave 3,072 differing output samples.
- A first k-induction proof of the normalizer alone passed for both normalizer mutants, ``step == 4'd0`` only under an assumed spacing of ``hold_valid``. Its harness and the side-by-side bench read signals inside the design and were not committed.

``make formal`` now holds committed proofs of all three (``tb/formal``), and the assumption is gone.
Its run on bc4cd4b's RTL, at one thread a task:

.. list-table::
   :header-rows: 1

   * - task
     - content
     - expected
     - result
     - time (s)
   * - ``read_schedule`` proof
     - one head pipe with free SRAM data and a model of the ``read_next[1]`` reads: same row and no write between the two last reads at every Q capture
     - PASS
     - PASS
     - 2
   * - ``read_schedule`` reach
     - claims that no Q word is ever taken after a read
     - FAIL
     - FAIL
     - 15
   * - ``read_schedule`` control
     - the same stuck read on the high K macro, which is seen
     - FAIL
     - FAIL
     - 16
   * - ``normalize_one``
     - miter, ``normalize`` stuck at 1, free inputs
     - PASS
     - PASS
     - 21
   * - ``select_active_rule``
     - miter, ``select`` mutant under the hold rule
     - PASS
     - PASS
     - 14
   * - ``accum_rule``
     - hold rule at the ``pv_accum`` outputs under the key-spacing rule
     - PASS
     - PASS
     - 2
   * - ``pipe_spacing``
     - key-spacing rule at the accumulator inputs of the head pipe, token tap free
     - PASS
     - PASS
     - 567
   * - six controls
     - ``normalize`` stuck at 0 with and without the rule, the ``select`` mutant free and without the spacing part, ``pv_accum`` free, the key counter cut
     - FAIL
     - FAIL
     - 2 to 58

A second run of ``make formal`` in a fresh checkout of 274209d passed in 14.2 minutes (one task at a time), with ``pipe_spacing`` at 598 s against its 1,200 s time-out.

The ``select`` mutant needs the spacing part of the hold rule, not only that the hold registers change with ``hold_valid``: a pulse in step 13 of round 0 reloads ``divisor_top`` one cycle before the round 0 beat is packed, and ``res_data`` then differs while ``res_valid`` is low.
The K macro control failed at step 389, where a V write holds the pipe for one cycle and the mutant reads the next key's row early.

Not covered: scan mode, where the clock gates open and these proofs do not hold (the check sets aside mutants that show only there), and the cycles before the first core reset.
The three rules of the ``select`` proof are joined by hand, and the ``read_next[1]`` proof rests on the SRAM model's rule that a write leaves the read port as it was.
