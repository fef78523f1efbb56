Releases
========

Release 2.1
-----------

Release 2.1 is the 1.6 GHz grade of ``cisticola_attn`` with a new spare plan: every logic spare is a SLVT cell of x1 drive or more (plan, section Speed grade, Spare cells of the grade).
It has release 2.0's function, RTL, outline, pins and pin order, so the chip takes it in place of release 2.0, and a change of the error stop's size then closes at 625 ps in metal only (run 21).
Its clock arrivals, array margins and crossing bounds are its own (integration notes, section The 1.6 GHz grade).
Releases 1.3, 2.0 and 3.0 stay as they are.

Source and sign-off of 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 76dd29c
   * - grade
     - 1.6 GHz, configuration ``signoff/cisticola_attn_1g6.toml``, settings ``grades/cisticola_attn_1g6.tcl`` with the spare plan
   * - RTL
     - frozen at 11012dd (RTL freeze 1.3), as releases 1.3 and 2.0
   * - layout
     - the whole flow from the RTL, synthesized at 625 ps, with the threshold swap stage and the new spares
   * - pins
     - equal to release 1.3's, 1,221 pins in shape, layer, place and order (``make check-pins-release``)
   * - sign-off run
     - ``make GRADE=cisticola_attn_1g6 release`` in a clean checkout of 76dd29c: SIGNOFF PASS, 28 checks passed, and every own check passed (run 22)
   * - timing
     - setup +15.6 ps at SS, hold +3.3 ps at FF
   * - workload power at TT
     - 136.59 mW, against the goal of at most 154 mW (estimate); leakage 1.96 mW
   * - SLVT share
     - 2.2% of 119,445 cells, 1,274 in the clock tree and 762 spares
   * - hold cells
     - 2,401, within the plan's budget of 3,000
   * - metal-only change of the error stop's size
     - met at 625 ps in the spare plan trial, +8.9 ps of setup and +4.0 ps of hold at sign-off (run 21)
   * - views
     - ``build/cisticola_attn_1g6/views`` of that run

Views of 2.1
~~~~~~~~~~~~

Each view is listed with its size and SHA-256.

.. include:: ../runs/release_views_2_1.rst

Known limits of 2.1
~~~~~~~~~~~~~~~~~~~

The limits of release 2.0 hold, the spares aside. In addition:

- The trial patched a base of RTL freeze 1.1, and a trial on release 2.1's own database was not run. A change on a path with less slack than the error stop's, or with spares farther from its logic, may still miss.
- Hold at FF is +3.3 ps in the block alone.

Release 3.0
-----------

Release 3.0 is the one-pipe derivative, the macro ``cisticola_attn_p1``: the design with ``PIPES`` = 1 at 1.40 GHz, for a chip that places eight instances west to east, one head each.
It has the ports, clocks, port budgets and three-cycle pass-through of ``cisticola_attn``, on its own outline of 139.212 x 208.818 um with its own pins (integration notes, section The one-pipe derivative).
Releases 1.3 and 2.0 of ``cisticola_attn`` stay as they are.

Source and sign-off of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 2309709
   * - configuration
     - ``signoff/cisticola_attn_p1.toml``, settings ``grades/cisticola_attn_p1.tcl``, design file ``designs/cisticola_attn_p1.json``
   * - RTL
     - frozen at 6e4c75c (RTL freeze 3.0): freeze 1.3 with the top ``rtl/cisticola_attn_p1.sv``
   * - layout
     - the whole flow from the RTL, with the floorplan of the plan's Derivative section
   * - sign-off run
     - ``make GRADE=cisticola_attn_p1 release`` in a clean checkout of 2309709: SIGNOFF PASS, 28 checks passed, and every own check passed (run 18)
   * - timing
     - setup +20.0 ps at SS, hold +4.0 ps at FF
   * - workload power at TT
     - 63.34 mW, against the goal of at most 67.5 mW (estimate); leakage 0.97 mW
   * - SLVT share
     - 1.1% of 61,415 cells, all 689 in the clock tree
   * - hold cells
     - 1,478, within the plan's budget of 2,000
   * - views
     - ``build/cisticola_attn_p1/views`` of that run

Views of 3.0
~~~~~~~~~~~~

Each view is listed with its size and SHA-256.

.. include:: ../runs/release_views_3_0.rst

Known limits of 3.0
~~~~~~~~~~~~~~~~~~~

The limits of release 1.3 that do not concern its ECO hold. In addition:

- The timing models are written with ``scan_mode`` free and the reset bypass arc cut, and carry arcs from ``scan_mode`` that the chip's case analysis must remove.
- Hold at FF is +4.0 ps in the block alone, at an SRAM data input, and rests on the typical-only SRAM view.
- The lock holds no die-area goal for the derivative yet. The plan records 29,070.0 um2 for it.

Release 2.0
-----------

Release 2.0 is the 1.6 GHz grade of the block: ``clk`` at 625 ps and ``ctl_clk`` at 1,250 ps at SS, 0.63 V, 100 C.
It is the macro ``cisticola_attn``, with release 1.3's function, outline, pins and pin order, so the chip takes it in place of the 1.4 GHz grade with no change to its floorplan or netlist.
Release 1.3 stays the 1.4 GHz grade.
The port budgets are those of release 1.3 in ps (250 ps for the buses, 785 ps for AXI4-Lite), against the faster clocks, and the integration notes give the grade's own clock arrivals and array margins (section The 1.6 GHz grade).

Source and sign-off of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - db86588
   * - grade
     - 1.6 GHz, configuration ``signoff/cisticola_attn_1g6.toml``, settings ``grades/cisticola_attn_1g6.tcl``
   * - RTL
     - frozen at 11012dd (RTL freeze 1.3), as release 1.3
   * - layout
     - the whole flow from the RTL, synthesized at 625 ps, with the threshold swap stage (plan, section Speed grade)
   * - pins
     - equal to release 1.3's, 1,221 pins in shape, layer, place and order (``make check-pins-release``)
   * - sign-off run
     - ``make GRADE=cisticola_attn_1g6 release`` in a clean checkout of db86588: SIGNOFF PASS, 28 checks passed, and every own check passed (run 16)
   * - timing
     - setup +16.2 ps at SS, hold +3.1 ps at FF
   * - workload power at TT
     - 136.73 mW, against the goal of at most 154 mW (estimate); leakage 1.95 mW, of which 1.80 mW in the SRAMs
   * - SLVT share
     - 1.5% of 118,682 cells, 1,332 of the 1,737 in the clock tree
   * - hold cells
     - 2,420, within the plan's budget of 3,000
   * - views
     - ``build/cisticola_attn_1g6/views`` of that run

Views of 2.0
~~~~~~~~~~~~

Each view is listed with its size and SHA-256.

.. include:: ../runs/release_views_2_0.rst

Known limits of 2.0
~~~~~~~~~~~~~~~~~~~

The limits of release 1.3 hold, except those of its ECO. In addition:

- The spare cells are release 1.2's (LVT, the same grid and reach). Release 1.3's error stop, built from them, missed 625 ps by up to 81 ps on the control paths, so a late change to this grade is not assured as metal-only.
- Hold at FF is +3.1 ps in the block alone.

Release 1.3
-----------

Release 1.3 adds the error stop (``ERROR_STOP`` at 0x080, interface note, section Error stop) to release 1.2 as a metal-only ECO.
The base layers are release 1.2's, so the chip changes only the 13 masks M1 to M7 and V1 to V6.
Its ports, pins, outline, timing budgets and integration notes are those of release 1.2, and the locked testbench passes on it as it stands.

Source and sign-off of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 41211bf
   * - RTL
     - frozen at 11012dd (RTL freeze 1.3)
   * - start layout
     - release 1.2 (6ae82b8), rebuilt from its commit in the release run
   * - ECO
     - 53 spare gates and 2 spare flip-flops rewired, no cell added, moved or resized (``flow/error_stop_map.tsv``, run 11)
   * - masks to change
     - M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 (``make mask-list``)
   * - sign-off run
     - ``make release`` in a clean checkout of 41211bf: SIGNOFF PASS, 29 checks passed with ``frozen`` on the base layers, and every own check passed (run 12)
   * - workload power at TT
     - 120.18 mW, against the goal of at most 135 mW (estimate)

Views of 1.3
~~~~~~~~~~~~

Each view is listed with its size and SHA-256.

.. include:: ../runs/release_views_1_3.rst

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

The limits of release 1.2 hold. In addition:

- CI's own equivalence step on the ECO netlist ended with no answer at 41211bf, while the sign-off ``equiv`` and ``rtl`` checks passed (run 12). From fc27c86 the step names the two spare flip-flops of ``ERROR_STOP`` as their RTL registers in its copy of the netlist and proves it equal (run 13); the released design is unchanged.
- The error stop testbench observes the ports only, and measures the start edges against hold releases of the same run; a reset during the clear handshake and both resets together during a stop are not run.

Release 1.2
-----------

Release 1.2 adds 1,092 spare cells to the base layers of release 1.1, for later changes in metal only (plan, section Floorplan, Spare cells).
Its RTL, ports, pins, outline, timing budgets and integration notes are those of release 1.1, and the locked testbench passes on it as it stands.

Source and sign-off of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 6ae82b8
   * - RTL
     - frozen at 153707a, as release 1.1
   * - spare cells
     - 54 groups, 1,092 cells with 60 flip-flops on clock leaves and in the scan chains, prefix ``spare_``
   * - sign-off run
     - ``make release`` in a clean checkout of 6ae82b8: SIGNOFF PASS, 28 checks passed; every own check passed but one bad-input case, whose fault script failed and was fixed in 41211bf (run 10)
   * - workload power at TT
     - 120.17 mW, against the goal of at most 135 mW (estimate)
   * - views
     - ``build/cisticola_attn/views`` of that run

Views of 1.2
~~~~~~~~~~~~

Each view is listed with its size and SHA-256.

.. include:: ../runs/release_views_1_2.rst

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

The limits of release 1.1 hold. In addition:

- The spares are spread for reach (31.9 um to any logic cell), and their gates are xp33 and xp5, so a change on a path with little slack may need several of them side by side, as the error stop of release 1.3 did.
- The bus spine columns hold no spares.

Release 1.1
-----------

Release 1.1 hands the same macro to chip integration, with every clock that serves no access gated (plan, section Clock gating and power).
Its ports, pins, outline, timing budgets and integration notes are those of release 1.0.
The one change seen at the ports is that an idle bus beat now carries the fields of the last beat that the register took (interface note, section Bus pass-through).

Source and sign-off of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 858943a
   * - RTL
     - frozen at 153707a (plan, section RTL freeze)
   * - sign-off run
     - ``make release`` in a clean checkout of 858943a: SIGNOFF PASS, 28 checks passed, and every own check passed (run 8)
   * - workload power at TT
     - 119.85 mW, against the goal of at most 135 mW (estimate)
   * - views
     - ``build/cisticola_attn/views`` of that run

The release run is made from a clean checkout of the release commit:

#. ``make signoff`` rebuilds the block to GDS and views, runs the sign-off command with ``--record`` and then our own checks, bad inputs included (``make check-negatives``).
#. ``make release-record RELEASE_TABLE=runs/release_views.rst`` writes the table of views below. ``make release`` runs both steps.

The table and ``runs/signoff.csv`` of that run are committed after it.

Views of 1.1
~~~~~~~~~~~~

Each view is listed with its size and SHA-256.

.. include:: ../runs/release_views_1_1.rst

Pending
~~~~~~~

``signoff/pending`` is empty.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

- The SRAM macros have a typical timing and power view only. Every slack of a path into or out of a macro, the Liberty models' SRAM paths, the array check, the power, the IR drop and the 24.6 mW saved in the macros rest on it and are estimates. The view charges its clock energy on every edge, so the saving assumes that a macro with its clock gated draws nothing for it.
- The kit's extraction rules hold one corner, so the SPEF files of SS, TT and FF carry the same parasitics.
- The four-instance array was timed from the timing models alone, not flat from the netlists and parasitics.
- The port budgets assume that the chip clocks the registers around the array at the block's mean clock arrival (integration notes, section Clocks).
- The LEF abstract carries no antenna data, and the kit has no antenna rules.
- The GDS holds the date on which it was written, so its checksum differs between rebuilds of one layout.
- Four mutants of the sign-off check survive. The plan's verification section answers each, by a proof of ``make formal`` or by the clock gate checks of ``make gate-checks``; the held-row mutant of the bias gather was not rebuilt in our own copies at the time (it was rebuilt after the release, run 9, and the gate checks catch it).

Release 1.0
-----------

Release 1.0 (commit bc4cd4b) handed the macro ``cisticola_attn``, with ``PIPES`` = 2, to chip integration.
The integration notes say how to place, clock, power and feed four abutted instances.
Its commit, views and checksums below stay as released.

Source and sign-off of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - bc4cd4b
   * - RTL
     - frozen at 2d9528f (plan, section RTL freeze)
   * - sign-off run
     - ``make release`` in a clean checkout of bc4cd4b: SIGNOFF PASS, 28 checks passed, and every own check passed (run 6)
   * - views
     - ``build/cisticola_attn/views`` of that run

The release run is made from a clean checkout of the release commit:

#. ``make signoff`` rebuilds the block to GDS and views, runs the sign-off command with ``--record`` and then our own checks, bad inputs included (``make check-negatives``).
#. ``make release-record RELEASE_TABLE=runs/release_views.rst`` writes the table of views below. ``make release`` runs both steps.

The table and ``runs/signoff.csv`` of that run are committed after it.

Views of 1.0
~~~~~~~~~~~~

Each view is listed with its size and SHA-256.

.. include:: ../runs/release_views_1_0.rst

Known limits of 1.0
~~~~~~~~~~~~~~~~~~~

- The SRAM macros have a typical timing view only. Every slack of a path into or out of a macro, the Liberty models' SRAM paths and the array check rest on it and are estimates (integration notes, section Estimates).
- The SRAM power is what their Liberty states, so the power and IR drop figures are estimates.
- The kit's extraction rules hold one corner, so the SPEF files of SS, TT and FF carry the same parasitics.
- The four-instance array was timed from the timing models alone, not flat from the netlists and parasitics.
- The port budgets assume that the chip clocks the registers around the array at the block's mean clock arrival (integration notes, section Clocks).
- The LEF abstract carries no antenna data, and the kit has no antenna rules.
- The GDS holds the date on which it was written, so its checksum differs between rebuilds of one layout. A second build of the same layout matched the ten other views byte for byte, and its GDS differed only in the date stamps of the library header and its 190 structures.
- Three mutants of the sign-off check survive. The proofs of ``make formal``, added after the release commit, show that none of them changes an output in functional mode (plan, section Verification).
