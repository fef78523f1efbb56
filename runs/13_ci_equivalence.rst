Run 13: CI's equivalence step on the ECO netlist
=================================================

CI (``.ci/run``) on ac418d1 failed one step: the team's equivalence check of the ECO layout's netlist (scan chains in, ``scan_out`` removed, ``scan_en`` held at 0) against RTL freeze 1.3 ended with no answer after 717 s.
The sign-off ``equiv`` and ``rtl`` checks passed on the same layout in run 12.
This run looked for the cause on CI's own build folder of ac418d1 (the ECO netlist, the reference written from freeze 1.3 and the stages of its synthesis), with the checker at 4 threads, and made no layout.
The tool's own messages and options are in ``tools/README.rst``, Equivalence.

What the check reported
-----------------------

The checker pairs the registers of the two designs by name and by behaviour.
In CI's run, four RTL registers found no partner: the two bits of ``ERROR_STOP`` and one bit in each pipe that synthesis had already removed.
Every spare flip-flop of the layout (60, of which 2 now hold ``ERROR_STOP``) was without partner too.
In the ECO the two stop registers are spare flip-flops under spare names (``spare_control2_flop1`` and ``spare_control2_flop0``, from the ECO map), and in the checker's random runs nothing writes ``ERROR_STOP``, so they read 0 as every unused spare flip-flop does.
With no partner for the two registers that gate each pipe's window start, no relation between the pipes' registers could be shown, and the check ended at the result bus outputs with no answer.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - reference and hints
     - result
   * - A
     - CI's synthesized netlist of freeze 1.3 as the reference, no hints
     - no answer after 208 s; the stop registers without partner, and the search ran out of its share of time
   * - B
     - RTL, hints from release 1.2's synthesis (the ECO's base)
     - no answer after 717 s, as in CI
   * - C
     - RTL, hints from both syntheses
     - no answer after 540 s; the stop registers wrongly merged with two bias staging bits
   * - A2, B2, C2
     - A, B and C with the two resets named and held for 4 cycles
     - no answer after 553, 1,101 and 1,067 s; in A2 only the two stop registers stayed without partner
   * - A3
     - A2 with the two spares given the RTL register names in the checker's copy of the ECO netlist
     - EQUIVALENT in 39 s
   * - D
     - CI's job unchanged (RTL, hints from freeze 1.3's synthesis, no reset named), with the two names
     - EQUIVALENT in 44 s
   * - D2
     - D with the two resets named
     - EQUIVALENT in 43 s
   * - S
     - D with the two names swapped (bit 0's spare named as bit 1's register)
     - no answer after 656 s, the same failure as CI's: a wrong name does not pass

Attempt A2 pointed at the cause: every register paired but the two stop registers.
A name only guides the checker's search; the proof is made on the renamed copy, and renaming an instance changes no function.
CI's step therefore renames the two spares in its copy of the netlist before the check, from the ECO map and a table of the two RTL names in ``tools/`` (``EQ_ECO_MAP``, commit 3561a81 and fc27c86).
The script stops if the map's flip-flops differ from the table, a spare is not found exactly once, or a name is taken already; on the already renamed netlist it stopped as it must.

CI on fc27c86
-------------

``.ci/run`` ran once in a fresh clone of fc27c86, with an empty build folder and an empty home folder, and ended with ``CI PASS`` after 26 minutes:

::

    CI function: 938 s
    CI gates: 71 s
    CI flow: 267 s
    CI early: 226 s
    CI floorplan: 1 s
    CI equivalence: 50 s
    CI PASS

A second fresh clone, of 5035517 (this record and the README, no other change), passed as well in 25 minutes (function 913 s, gates 70, flow 248, early 223, floorplan 1, equivalence 54).

The equivalence step renamed ``spare_control2_flop1`` and ``spare_control2_flop0`` to bits 0 and 1 of ``u_regs.cfg_stop`` and proved the ECO netlist equal to freeze 1.3 in 35 s (registers free, ``scan_en`` held at 0, glitch checks off as for every run of this step).

Not checked or open
-------------------

- The release run of 41211bf (run 12) was not repeated: the commits after it change CI's equivalence step and the records, not the design, the flow or the sign-off configuration.
