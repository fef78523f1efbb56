Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported faults with a failing case.
A second round of cases on the plan came later.
Every case below was checked against the plan, and the plan was changed as stated.
The test or run named in the last column covers it.
Testbench runs are named by their plusargs (``test=...``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Every instance resets to the same head numbers, and the head was sampled only at window start, after the window's beats had been captured. Instance 2 then takes heads 0 and 1 and labels head 0's results as head 4.
     - The tap matches on the live ``PIPE_HEAD``, which can be written only while the pipe is disabled. Each window buffer records the head that it was filled for, and its results carry it.
     - ``test=bringup`` (distinct heads, first window checked); ``test=regs`` (write while enabled gives SLVERR and no change)
   * - R2
     - high
     - Completing a window by counting beats lets one dropped beat shift every later window silently.
     - Each kind arrives in index order and the tap checks every index. A mismatch sets the sequence error, discards the partial window and waits for the next window.
     - ``test=seqerr``; ``test=resets`` (core reset of the feeding side mid-window)
   * - R3
     - medium
     - Core events sent to the control side as pulses are lost at the 2:1 ratio, and a control reset after an odd number of commit toggles invents a commit.
     - Sticky errors are held in the core domain and read as levels. Clears and commits cross by four-phase request and acknowledge, and the response follows the acknowledgement.
     - ``test=overrun`` (NaN events in consecutive cycles); ``test=resets`` (control reset after an odd number of commits, core reset during a commit)
   * - R4
     - medium
     - An exact P·V lane needs 38 bits, so "exact" in 32 bits gave the model and the RTL no shared rule.
     - Lanes are signed 32-bit with 15 fraction bits, each product is truncated toward minus infinity, and the rescale is an arithmetic shift saturating at 31.
     - ``test=directed`` (V at 448 with equal scores, V at the smallest subnormal)
   * - R5
     - medium
     - With p in Q0.12 a key at the integer maximum gives 4096, which wraps to 0, and l can become 0.
     - Probabilities are unsigned Q1.11, and the key that sets the maximum gives at least 1024.
     - ``test=directed`` (all scores 0.0, integer scores at the maximum)
   * - R6
     - medium
     - A bias table load takes over 1,350 core cycles, far more than the gap between windows, so commits change the last window of one layer or the first of the next.
     - A hold bit per pipe finishes the window and starts no other. Bias commits and ``SCORE_SCALE`` writes are accepted only while the pipe is idle.
     - ``test=layer`` (hold, load, release, bit-exact across the change); ``test=regs`` (commit while busy gives SLVERR)
   * - R7
     - medium
     - Clocking the SRAMs early to save hold cells fails hold at FF and spends the skew budget.
     - The skew limit covers every sink, SRAM clock pins included. SRAM inputs are launched from flip-flops beside each macro and get hold cells at FF.
     - sign-off hold at FF; the insertion and skew script over all sinks
   * - R8
     - medium
     - About 400 ``ctl_clk`` flip-flops against over 9,000 on ``clk`` cannot make 16 single-domain chains within 10% of each other.
     - Fifteen ``clk`` chains within 10% of each other and one shorter ``ctl_clk`` chain.
     - the floorplan and scan check; the scan shift simulation
   * - R9
     - medium
     - A feeder paced at 17,000 cycles makes any passing design print 17,000.
     - The workload's feeder sends window n+2 of a head when that head's last result beat of window n appears, and the interval is measured between first result beats.
     - ``test=workload`` (``FIGURE window_cycles``)
   * - R10
     - none
     - The output budget computed from the ideal clock edge left 44 ps after 380 ps of insertion.
     - Port delays count from the mean clock arrival at the registers, so insertion cancels. What remains is hold at the west inputs with a 0 ps minimum delay, budgeted at about 1,000 hold cells.
     - sign-off port budgets; the array check at SS and FF from the Liberty models

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The feeder sends Q0-127, K0-127 and V0-127 of a window. K60 is lost, the tap waits for index 0 of each kind, takes V0-127 of the same window and completes the buffer with Q and K of the next one. Every later window pairs V of one window with Q and K of the next.
     - Q index 0 is the first beat of every window and a head's windows do not overlap. After an error, an overrun, a reset or an enable the tap ignores every kind until Q index 0. An early Q index 0 reports a sequence error and restarts the window.
     - ``test=seqerr`` (K60 lost with the kinds sent in blocks, and an early Q index 0)
   * - S2
     - medium
     - A control reset alone in mid-window returns ``SCORE_SCALE``, ``PIPE_HEAD`` and the enable to 0 while the core runs, so the rest of the window is computed with another scale or cut short.
     - The engine copies ``SCORE_SCALE`` at window start and each buffer records its head. A control reset acts as a disable: the window being computed finishes with its copy, buffered tokens are discarded and no other window starts.
     - ``test=resets`` (control reset alone mid-window)
   * - S3
     - medium
     - Reset asserted asynchronously reaches synchronously reset flip-flops inside their setup window, so part of a result beat can clear while the rest is forwarded, and a running neighbour takes a corrupted beat.
     - Assertion and release both pass through the synchronizer's two flip-flops, so every functional flip-flop sees the reset change after a clock edge on a timed path. The minimum reset lengths include these cycles.
     - ``test=resets`` (core reset mid-traffic, beats at the east edge whole or idle); sign-off timing of the reset paths

Power recovery
--------------

The clock gating and power change of release 1.1 was reviewed in the same way, from the requirements and the plan's sections on memories, clocks and clock gating.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The plan made each SRAM gate a balanced sink of the tree. The macro clock pin then arrives one gate delay after the flip-flops, and more than 17.3 ps of that at SS breaks the 60 ps skew limit on top of release 1.0's 42.7 ps. Balancing the pins with their launching flip-flops instead costs hold cells at about 4,200 SRAM inputs.
     - The SRAM clock pin behind its gate is the balanced sink, not the gate's clock pin, and the tree, hold cells and read paths are judged again on the new layout. The first routed layout had 33.4 ps of skew at SS over all sinks, the SRAM clock pins among the earliest, and 2,299 hold cells.
     - ``make check-clock-tree`` at SS, TT and FF in both modes; hold cell count and sign-off ``slack`` in the release run
   * - P2
     - medium
     - Stuck-open gate enables and a bias row compare stuck at "differs" change no output in any cycle, so the testbench cannot see them, as with the three surviving mutants of release 1.0.
     - Assertions bound into the testbench tie each gate's enable to the access it serves at every edge of every run, including that the bias macro is never read at the row that its output holds and that the row register loads only after a new read. A mutant runner sets each enable to 1 and requires an assertion to fail.
     - ``make gate-checks`` and ``make gate-mutants``; sign-off ``mutants``
   * - P3
     - low
     - The bus saving of 2.9 mW took every beat register as gated on every cycle with no residual power. With 3,072 token beats and at most 2,048 result beats in 16,655 cycles it is about 2.2 mW. The bias row saving was 0.6 for 0.7 mW, and the K and V saving 0.1 for 0.03 mW.
     - The table was corrected to 25.6 mW in all, of which 21.5 mW on the macro view, and cites the per-flip-flop figures.
     - the plan's saving table; the power report by class in the release record
   * - P4
     - low
     - Only the macro saving was marked as an estimate, but 56.6 mW of the 150.5 mW baseline, and so every total derived from it, rests on the typical-only macro view.
     - Every power figure of the plan and the release record is marked as an estimate.
     - the plan's power section and the release record
   * - P5
     - medium
     - After a core reset with no valid beat for 100 cycles, the gated bus fields never load, so the head, kind and index at the east edge stay unknown in the four-state run, where release 1.0 had them known three cycles after reset.
     - The bus gates are also open while the core reset is asserted, so every field loads during reset as before. The interface note says that an idle beat carries the fields of the last beat that the register took.
     - ``make xcheck``
   * - P6
     - low
     - The plan did not say whether the change is an ECO of the frozen RTL or a new freeze, and a new synthesis sizes a new outline from its area.
     - The change is a new RTL freeze that keeps the first freeze's outline of 194.076 x 291.114 um. The floorplan takes the outline as frozen and only reports the utilization.
     - ``make check-floorplan``; sign-off ``goals`` (die area)

Spare cells
-----------

The spare-cell plan of release 1.2 (the plan's Floorplan section, Spare cells) was reviewed in the same way, from the requirements and the plan, together with the error stop of release 1.3 (the interface note, Error stop).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The mix was short for a register bit. ``SDFHx1`` has only QN and no reset, so a bit needs a hold multiplexer, an inverter on the select, one on QN and the decode, and one bit took both inverters of a group. A two-bit field in one control group needed two multiplexers and three or four inverters against one AO22 and two inverters.
     - The change kinds are counted cell by cell in the plan. Every group has four inverters, and a control group has two flip-flops and two AO22.
     - ``make check-spares`` and the placement script (masters and ties); the release 1.3 ECO, which builds a two-bit register from the spares
   * - C2
     - medium
     - The spread was given as a distance alone and not tied to the 714 ps cycle. A spare 32 um away adds up to about 64 um of wire behind a weak gate at SS.
     - The plan states that a spare adds up to twice the reach in wire, and the release 1.3 ECO measures the cost at SS on its own paths.
     - sign-off ``slack`` of release 1.3
   * - C3
     - medium
     - One ``TIELOx1`` drove the 30 inputs of its group on a do-not-touch net, which the flow can't repair and the plan never checked against the fanout limit.
     - Three ``TIELOx1`` per group take about ten inputs each. The plan says that an ECO lifts the do-not-touch mark on the cells that it uses.
     - sign-off ``electrical`` limits of release 1.2
   * - C4
     - low
     - The 75 um2 was given as 0.2% of the standard cells, but that was the share of the placement rows, and "logic cells" was not defined.
     - The plan gives 85 um2 as 0.5% of the 17,776 um2 of standard cells, and defines the 82,371 logic cells as the synthesized cells without buffers, inverters, ties and macros.
     - the plan's Spare cells section
   * - C5
     - low
     - The cost named hold cells on shift links, which ordered chains don't need, and gave no figure for clock power.
     - The plan names one shift link per flip-flop, and the release record gives the power of the spares from the power report.
     - ``make power-report`` (unit ``spare cells``) in the release 1.2 record

Error stop
----------

The error stop of release 1.3 was reviewed with the spare cells, from the requirements, the plan and the interface note.
The ``ERROR_STOP`` testbench runs are named by their plusargs with the prefix ``stop:``.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - medium
     - With the stop set and no error, the last beat of a window carries a NaN. The note never said when the NaN bit is set against the buffer becoming full, so the window might or might not start.
     - The note gives both edges: a beat taken at edge t sets its error at t+2, and its window starts at t+2 if it can start then and otherwise at the first edge at which it can, so a NaN in the last beat does not stop a window that starts at t+2 and a NaN in an earlier beat does.
     - ``stop:test=edges`` (NaN swept over 19 edges against a start)
   * - S2
     - medium
     - A result overrun of a window's last query comes after the next window has started, so the stop holds back only the window after that, while the note promised that the data is not followed by more windows.
     - The note says so. Holding the next start until the last beat has left was not taken, since it costs about 130 cycles a window whenever the stop is set.
     - ``stop:test=stop`` (result overrun, pipe 1)
   * - S3
     - medium
     - The outcomes were stated against internal edges, with no latency from the ports, so a testbench could not aim an event at the cycle of a start.
     - The note gives the beat-to-error and last-beat-to-start latencies. The testbench measures the start against a hold release of the same run and the clear's edge between the write and its response.
     - ``stop:test=edges``
   * - S4
     - low
     - "Order free" for hold, disable and stop contradicted the rule that decides every other case, and a disable discards a waiting buffer where a hold or a stop keeps it.
     - The row now decides from the values before each edge, and states the discard.
     - ``stop:test=stop`` (four and six orders of hold, disable and stop)
   * - S5
     - low
     - A control reset after the core has taken a clear of the last error bit finds the bits already cleared, while the row said that ``ERROR`` keeps its bits.
     - The row excepts a clear that the core took, and a clear in flight is taken in full or not at all.
     - ``stop:test=resets``; a reset during the clear handshake is not run
   * - S6
     - low
     - The start rule in Computation and results left out the stop, and the edge rule for enable and hold was not stated.
     - The start rule names the stop, and one edge rule covers enable, hold and stop.
     - ``stop:test=edges``

Speed grade
-----------

The Speed grade section of the Timing budgets was reviewed from the requirements and the plan alone, before the grade's first layout.
No RTL change was made for the grade, so there was no RTL to review.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - The trial that met every end ran on release 1.3's netlist, synthesized at 714 ps, while the grade synthesizes at 625 ps. Its size was not given, and the block stands near the cell count that the sign-off run fits in memory, in an outline that cannot grow.
     - The section gives the synthesis at 625 ps (107,887 cells, 15,343 um2 of standard cells, 63.1% of the core with the macros). The SLVT share, hold cells, paths and power of the grade are taken from its own layout.
     - run 15 (synthesis report, placement at 68%); release run of the grade (``make check-vt``, ``make check-floorplan``, path table, sign-off ``power``)
   * - G2
     - medium
     - The text gave -81.7 ps and 4,049 failing ends, but the rows sum to 4,019 and the worst row is -81.3 ps, so 30 ends seemed to be in no row.
     - The two figures came from two timers on the same layout, the flow's own session and OpenSTA. The section now gives the table's own totals, and the path table prints the timer's worst and total negative slack beside the sum of its rows.
     - ``scripts/path_table.tcl`` (row "all rows"), run 14 and the grade's release run
   * - G3
     - medium
     - The spares stay LVT and where release 1.2 placed them, and release 1.3's error stop through them misses 625 ps by up to 81 ps, so a metal-only change to the 1.6 GHz grade is not assured.
     - Stated as a limit of the grade in the section and in the README. The spare plan is unchanged. How much of the miss SLVT spares or a denser grid would recover was not measured.
     - not covered: no metal-only change was made to the grade
   * - G4
     - low
     - The slave output path (``u_regs.state`` to ``s_axi_awready``) named sizing and VT, but registers and port buffers do not swap.
     - The lever is setup repair, which splits the register's load, with the swap on the gates behind it. In the trial that path reached +25.2 ps.
     - path table, row "slave ports (output)", on the grade's final layout
   * - G5
     - low
     - The four-instance array was not carried to 625 ps, and the port budgets alone do not show that abutted paths meet.
     - The margin is derived in the section (about 48 ps, against 137 ps at 714 ps), and the array check reads the grade's periods from its settings file.
     - ``make check-array`` at SS and FF on the grade's views in its release run
   * - G6
     - low
     - "RTL as in release 1.3" could be read as release 1.2's RTL without the error stop, since release 1.3 reached the layout as a metal-only patch.
     - The section states that the grade is built from the RTL of freeze 1.3 in ``rtl/``, which holds the error stop.
     - sign-off ``bench`` with the ``stop:`` runs, ``make stop-mutants`` and the equivalence check, on the grade
   * - G7
     - low
     - The SRAM read row (+18.4 ps) rests on the typical-only macro view and on short wires from the macros, which no VT swap changes.
     - The row is marked as an estimate, and its lever is the placement of the capturing registers beside the macros.
     - path table, row "SRAM reads", on the grade's final layout
   * - G8
     - low
     - Scaling 120.2 mW by the clock also scaled the leakage, and the SLVT figure came from default activity.
     - Only the switching power is scaled (about 137 mW), and the figure is marked as an estimate on the typical-only macro view.
     - sign-off ``power`` in the grade's release run

Derivative
----------

The Derivative section of the plan was reviewed from the requirements, the plan, the interface note and the derivative's targets alone, after the first layout had been built but before its figures were read.
The only RTL change is the new top, so there was no RTL to review.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - medium
     - The section names the die area as the figure to lock, but the derivative's targets hold no die-area goal, and its figure was wrong (139.212 x 208.818 um is 29,070.0 um2, not 29,070.3).
     - The figure is corrected. Until a die-area goal is locked, the floorplan check holds the outline to 3:2 and the start to 63% of the derivative's own netlist.
     - ``make check-floorplan`` on the derivative; sign-off ``lock``
   * - D2
     - medium
     - The testbench's runs assume two pipes (swapped pipes, distinct heads per pipe, pipe 1's errors and registers). With one pipe, ``ERROR`` [7:4], ``ERROR_STOP`` [1] and pipe 1's registers do not exist, and a bench that expects them fails.
     - The bench learns the pipe count from the define that the derivative's design file passes (``ONE_PIPE``), and checks the one-pipe register map and behaviour. The diff of ``tb/``: the dut instance and a ``PIPES`` constant under the define in the main, error stop and four-state benches, the expected ``INFO`` built from ``PIPES``, the result queue checks bound to one queue, pipe 1's windows and sweeps moved to pipe 0 under the define, and two new checks for both macros (idle result slots filled, response outputs held while their valid is low). The two-pipe runs keep every case and check, and the sign-off mutant check caught 28 of 30 and 18 of 20 on them before and after the change. The interface note states the one-pipe differences.
     - sign-off ``bench``, ``coverage`` and ``mutants`` on both macros
   * - D3
     - medium
     - The array check is defined for four instances, and the derivative's chip abuts eight at another pitch.
     - The array check takes the instance count from the settings (eight for the derivative) and the cell and pitch from the derivative's views.
     - ``make check-array`` at SS and FF on the derivative's views
   * - D4
     - low
     - The interface note named only ``cisticola_attn`` and four instances.
     - The note now states the derivative, its eight instances and its register map.
     - ``test=regs`` on the derivative
   * - D5
     - low
     - The grid's east column of spare points falls inside the east spine column, which holds no groups, so six groups were not placed where the section said.
     - The section states that those groups take the nearest free sites west of the column. The reach is measured on the placed groups.
     - the placement script's reach check (35 and 30 um)
   * - D6
     - low
     - "One to two hold cells an end" gives 1,636 to 3,272 cells, over the budget of 2,000.
     - The budget is derived from release 1.3's rate of 0.87 cells an end (about 1,430), with a third on top.
     - hold cell count on the final layout (release record)
   * - D7
     - low
     - The middle spine column stands below the mouth of the K pair's channel, where the K macros' wires leave it, with 2 um on each side.
     - Kept, and stated. The first layout's global route left 3 edges one track over their derated capacity there, all with free tracks, and detailed routing ended with no violation.
     - router overflow and DRC of each layout; sign-off ``slack`` on the SRAM paths
   * - D8
     - low
     - About 200 bus slots are level with the bias macro, whose M1 to M4 are blocked, so their token bits must leave M4 to reach the middle column.
     - Stated. The router takes them over the macro on M5 to M7.
     - router DRC; sign-off ``slack`` on the bus ports
   * - D9
     - low
     - The north row takes 138.12 um of the 138.132 um core, and 16.72 um is not a multiple of the site, so snapping the macros to sites would push the last one out of the core.
     - The macros are placed without snapping, and the section states the 0.012 um left.
     - sign-off ``placement`` and CI's illegal-macro check
   * - D10
     - low
     - The section said the two rows of the rejected floorplan stand on the long edges, but they stand on the short ones.
     - Corrected.
     - none needed
   * - D11
     - not a fault as stated
     - Result traffic grows from west to east along the array, so the bus traffic is not the same in every instance. The power figure still holds, since the workload carries all eight heads, the traffic of the east end.
     - Reworded.
     - sign-off ``power`` on the derivative's workload

Spare plan of the 1.6 GHz grade
-------------------------------

The plan's Spare cells of the grade section (Timing budgets, Speed grade) was reviewed from the requirements, the plan, the interface note and the grade's targets alone, after the spare plan trial had met.
Run 21 is the trial, and run 22 the release of the grade with the new plan.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The section promised that a change closes through spares without saying how far or how deep. A change between two registers whose nearest group lies near the reach bound of 35 um takes about 70 um of detour wire, which the +3.1 ps of the trial does not cover.
     - The section gives the cost of each SLVT x1 gate on the trial's worst path (17 to 37 ps at SS with up to 45 um of wire) and states what the plan promises: a change of the error stop's size, with its gates within about 45 um of their logic, on a path that leaves the patch about 85 ps. Other changes may miss. The reach bound stays 35 um.
     - run 21, ``make eco-paths`` (each spare's cell, drive, threshold, reach and slack)
   * - S2
     - high
     - The section did not say which timer gave +3.1 ps, and the flow's own figures differ from sign-off's by a few ps.
     - The trial is judged by the sign-off command's timing and frozen checks in both modes, and the section gives their figures.
     - run 21, sign-off ``slack`` with the trial's configuration
   * - S3
     - medium
     - A patch that shares gates between the pipes could stop pipe 0 on pipe 1's errors, and no functional check of the trial's netlist was stated.
     - The patch keeps each pipe's own terms, and the trial's netlist is proved equal to RTL freeze 1.3 and runs the error stop testbench.
     - run 21, ``make equiv`` with the ECO map and ``make gate-stop-bench``
   * - S4
     - medium
     - The budget of 130 ps for the patch left out the capturing register's setup and the skew between the two trees.
     - Recomputed from the trial's worst path: about 560 ps between the error flip-flop's clock pin and the capture, 115 ps of clock-to-output and 360 ps of decode leave about 85 ps.
     - run 21, ``make eco-paths``
   * - S5
     - medium
     - With a fast SLVT ``BUFx4`` in place of the LVT ``BUFx2``, a group holds one hold element, its ``HB1xp67``, and a short path through fast spares may need more.
     - Stated: a hold repair of more than one delay cell takes them from two groups. The trial's patch cells held at least 39.9 ps at FF with none.
     - run 21, sign-off ``slack`` at FF
   * - S6
     - medium
     - The grade closes 625 ps with the threshold swap, which a metal-only change cannot run, so a path of little slack cannot be won back.
     - Stated: a metal-only change runs no swap, sizing or hold repair, and the frozen check holds every base cell.
     - sign-off ``frozen`` with the trial's configuration
   * - S7
     - medium
     - The new spares come only with a new release of the grade. A chip that holds release 2.0 keeps the LVT spares, the section said nothing of release 2.0's rebuild, and the trial patched a base of freeze 1.1, not the new release's database.
     - Stated: the plan takes effect with release 2.1, release 2.0 builds from db86588 and keeps the LVT spares, and a trial on release 2.1's own database was not run.
     - run 22
   * - S8
     - not adopted
     - The interface note does not say at which edge the write decode sees a stop that an error has just made, and a spare flip-flop that retimed the path would move the answer by one cycle.
     - A metal-only change must equal the RTL cycle for cycle, which the equivalence check proves, so no patch may retime the path. The RTL defines the edge, and the note is unchanged.
     - run 21, ``make equiv``
   * - S9
     - low
     - The Spare cells section still said the gates are LVT for every grade, the control groups' tie loads were wrong, and the area and leakage of the new spares were not derived.
     - The Spare cells section names the grade's exception, the tie loads of a control group are corrected (37 inputs, about 12 a tie), and the area (84.9 to 109.4 um2, from the masters' sizes) and leakage (about 0.01 mW) are derived.
     - sign-off ``electrical`` and ``power`` in run 22, ``make check-vt``
