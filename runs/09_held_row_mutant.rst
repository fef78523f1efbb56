Run 9: the held-row mutant rebuilt
==================================

In the mutant check of release 1.1, ``row_held`` inverted in pipe 1's bias gather survived every run of the testbench.
The plan answered it by the gate checks, but that answer was an argument only, because we had not rebuilt the drawn mutant.
This run rebuilds it on the RTL of release 1.1 and runs the checks on it.
The run changes no RTL and builds no layout.

The draw
--------

We ran the mutant check alone from the working checkout::

    signoff run signoff/cisticola_attn.toml -j 6 --only lock,design,mutants --out build/signoff/mutants

It passed in 588 s with the same draw and survivors as the release run:

::

    PASS  mutants      2 of 2 items passed, 588 s
            note: survivor 99 (control): rtl/bias_gather.sv:132: g_pipe[1].u_pipe.u_bias.row_held inverted

- 28 of 30 mutants were caught in the first draw and 18 of 20 in the control draw.
- The other survivors are ``normalize`` and the ``select`` step condition of pipe 1's normalizer, and ``read_next[1]`` of pipe 0.
- In the check's mutated netlist the flag's register output passes an XOR with the mutant's select bit, and that XOR feeds both readers of the flag. These are the skip term of ``read_next`` and the flag's own next value, which becomes ``(rst | bias_we) ? 0 : (!row_held | read_next)``.
- Its run log repeats ``+test=directed +swap`` with ``+signoff_mutant=99``, which ends in ``BENCH PASS``.

So the mutant is neither of the two that the plan had guessed.
It reads the macro again within a key row, and it skips the first read after a reset or table write when that read falls on an edge where the inverted flag reads as held and ``held_row`` names the same row.

The copy
--------

We copied the RTL into the build folder and gave the copy's bias gather a parameter that inverts the flag at both readers, as the netlist does.
The copy's head pipe sets it for pipe 1 alone.
The copy was run on the 12 entries of the design's bench plusargs, both with and without the gate checks bound in.
The runs used our simulator with the settings of ``make gate-checks``, and Verilator with the sign-off's build options and start plusargs (``+verilator+seed+1 +verilator+rand+reset+1``).

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 record
     - this run
   * - sign-off mutant 99
     - survived, not rebuilt
     - survived, same draw
   * - testbench alone on the copy, Verilator
     - not run
     - 12 of 12 pass
   * - testbench with the gate checks on the copy, Verilator
     - not run
     - 12 of 12 stop on a check
   * - testbench with the gate checks on the copy, our simulator
     - not run
     - 12 of 12 fail on a check, all in pipe 1
   * - testbench with the gate checks on the clean RTL, both simulators
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``make gate-mutants``
     - 56 of 56 caught
     - 57 of 57 caught, 71 s

Every run on the copy fails first on the same check, which is that the bias macro is never read at the row that its output holds::

    %Error: gate_checks.sv:75: Assertion failed in tb.dut.g_pipe[1].u_pipe.u_gate_checks.fail: gate check: bias macro read at row 22, which its output already holds
    gate check: 85960 failures in tb.dut.g_pipe[1].u_pipe.u_gate_checks, the first 20 reported

Verilator stops at the first failed check.
Our simulator goes on and counts from 14,336 (``test=bringup``) to 85,960 (``test=directed``) failures in pipe 1 and none in pipe 0.
The same inversion, in both pipes, is now the gate mutant ``bias_gather.row_held_inverted`` (bb8d7d1), and it is caught in the first run (``test=directed``).

Four-state runs
---------------

The testbench alone fails 6 of its 12 runs on the copy in our simulator, which starts every register unknown.
In each of them, two result beats of the first query that pipe 1 works on after a reset come out unknown (``got xxxx, expected 3d05`` in ``test=directed``).
The clean design does not fail there, because its flag reads as clear after reset.
``held_row`` has no reset, and the mutant compares it while the inverted flag reads as held.
With the bias gather started in two states from random values (three seeds each of ``test=directed`` and ``test=workload``) these runs pass.
We take the failures as the unknown start state reaching the skip, not as a result that the testbench finds wrong.

Not checked
-----------

- No run was seen to reach a wrong skip after a table write or core reset, so whether the mutant can change a result there was not seen.
- The gate checks test only that no read is repeated. They do not test that a skipped read was allowed, so a mutant that skips too often is left to the testbench's data checks.
- The copy was judged equal to the check's mutant from the netlist's structure and from the testbench's verdicts. No equivalence proof was run between them.
