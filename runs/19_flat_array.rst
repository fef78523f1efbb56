Run 19: flat timing of the abutted row
======================================

The array check of every release so far timed the row of instances from the Liberty models alone.
This run times the same row flat, from the release views themselves: the routed netlist, with each instance reading its own copy of the corner's SPEF.
We ran ``make check-flat-array`` at 9f86433 on the views of three releases, one after the other, at ``THREADS=4``:

- release 1.3, the ECO layout of the 1.4 GHz grade: four instances of ``cisticola_attn``, ``GRADE_FILE`` empty
- release 2.0, the 1.6 GHz grade: four instances of ``cisticola_attn``, ``GRADE=cisticola_attn_1g6``
- release 3.0, the one-pipe derivative: eight instances of ``cisticola_attn_p1``, ``GRADE=cisticola_attn_p1``

Each views folder was read as it stands, with ``VIEWS`` pointing at it and ``FLAT_DIR`` at a folder of our own.
The netlist and both SPEF files of every layout have the SHA-256 that the release notes list.
For release 1.3 they come from a rebuild of the release, whose netlist, SPEF and models equal release 1.3's by checksum.

How the row is timed
--------------------

The test top is the model check's: instance 0 at the west end, each ``tok_out_*`` and ``res_out_*`` bit wired to the same bit of the east neighbour's input with nothing between, clocks, resets and test controls shared, and every other port brought out per instance.
The number of instances comes from the grade's settings, as in the model check.
Each instance reads the corner's SPEF with ``read_spef -path sliceK``.

OpenSTA keeps the part of a net inside one instance apart from the part inside the next, so each half of a link saw only its own wire, and the loads of the other half had no parasitics.
A first trial on two instances of the derivative, joined by one bus bit, showed three partly annotated drivers: the west driver of that bit and the two clock ports.
The check therefore writes a SPEF of the top in which a 1 mOhm resistor joins the pins of every top net, and reads it before the instances.
With it, every driver that has a load is annotated in all three layouts, and the check fails if one is not.

The constraints are those of the model check, with the SRAM cells derated by 10% as in the block's own constraints:

- both clocks defined at the top's ports, with no driving cell, and propagated through each instance's own tree
- 5% OCV, 21 ps of setup and 8 ps of hold uncertainty, ``scan_en`` and ``scan_mode`` held at 0
- the bus budgets at the west and east ends, and the AXI4-Lite and scan budgets on every instance, all counted from virtual clocks at the block's mean arrival (``.arrival``)

Setup and hold are reported for each capture clock, between instances (paths through the bus pins of instances 1 to N-1), inside instances (paths that start and end in one instance) and over all paths.
No bus pin reaches a ``ctl_clk`` register, so the check requires that no path between instances is captured by ``ctl_clk``.
Every other row must have paths, and any negative slack fails.

Results
-------

Every session passed.
The table of release 3.0 at FF:

.. code-block:: text

   paths                clock    check    slack_ps  worst path
   between instances    clk      setup      441.42  slice0 to slice1
   between instances    clk      hold        69.54  slice0 to slice1
   between instances    ctl_clk  setup        none
   between instances    ctl_clk  hold         none
   inside instances     clk      setup      271.02  slice0 to slice0
   inside instances     clk      hold         6.17  slice0 to slice0
   inside instances     ctl_clk  setup      404.12  slice0 to slice0
   inside instances     ctl_clk  hold        12.86  slice0 to slice0
   flat_array FF: 8 instances, setup and hold met on every path

All slacks are in ps.
The model check's figures are those of the views' own logs (``logs/array_check_*.log``) for releases 2.0 and 3.0, and those of run 12 for release 1.3, whose rebuilt views folder holds no array log.
The block's sign-off figures are the rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - layout
     - check
     - flat
     - model check
     - flat less model
     - block sign-off
   * - release 1.3
     - between, setup at SS
     - +203.41
     - +202.8
     - +0.6
     -
   * -
     - between, hold at FF
     - +66.55
     - +66.6
     - -0.05
     -
   * -
     - between, hold at SS
     - +158.32
     - +158.4
     - -0.1
     -
   * -
     - between, setup at FF
     - +442.07
     - +441.9
     - +0.2
     -
   * -
     - inside, setup at SS
     - +7.65
     -
     -
     - +17.8
   * -
     - inside, hold at FF
     - +6.02
     -
     -
     - +3.7
   * - release 2.0
     - between, setup at SS
     - +103.80
     - +103.09
     - +0.71
     -
   * -
     - between, hold at FF
     - +75.76
     - +75.78
     - -0.02
     -
   * -
     - between, hold at SS
     - +176.33
     - +176.41
     - -0.08
     -
   * -
     - between, setup at FF
     - +361.78
     - +361.46
     - +0.32
     -
   * -
     - inside, setup at SS
     - +10.22
     -
     -
     - +16.2
   * -
     - inside, hold at FF
     - +5.98
     -
     -
     - +3.1
   * - release 3.0
     - between, setup at SS
     - +207.49
     - +206.88
     - +0.61
     -
   * -
     - between, hold at FF
     - +69.54
     - +69.47
     - +0.07
     -
   * -
     - between, hold at SS
     - +150.50
     - +150.72
     - -0.22
     -
   * -
     - between, setup at FF
     - +441.42
     - +441.26
     - +0.16
     -
   * -
     - inside, setup at SS
     - +14.64
     -
     -
     - +20.0
   * -
     - inside, hold at FF
     - +6.17
     -
     -
     - +4.0

``ctl_clk`` has the following slacks inside instances: setup at SS +24.09, +51.41 and +117.17 ps, hold at FF +14.03, +13.14 and +12.86 ps (releases 1.3, 2.0 and 3.0).
The unclocked rows are the reset bounds, from +435.77 to +595.43 ps.

Between instances
-----------------

Flat timing and the model check agree within 0.71 ps on every layout, so no difference reaches 5 ps.
We expected more, since flat timing derates each instance's whole clock tree while the array top knows only the mean arrival.
The paths show why it does not differ: the models hold the trees too.
A model's clock-to-output arc runs from the ``clk`` pin through the launching instance's tree, and the top derates it by 5%, as flat timing derates the tree and the data path.
Its setup and hold arcs hold the capturing instance's tree with the block's own derates.
Between instances neither method has a common clock path beyond the top port, so neither gets any reconvergence credit (0.00 ps on each of the ten paths between instances in every flat report).

The small rest is the load of the east pin.
On the worst setup path of release 2.0 (``res_east_beat[234]`` to ``res_west_beat[234]``):

.. code-block:: text

   flat   471.92  slice0/output8462/Y    launch to the east pin, into the neighbour's input net
   model  473.07  slice0/res_out_data[234]  clock-to-output arc, into the 4 fF of the view constraints
   flat    28.28  pin setup of slice1: data 228.41 + setup 25.78 - capture clock 225.91
   model   27.84  setup arc of slice1/res_in_data[234]

The model's output arc is timed into the 4 fF load of the view constraints, while in the row the output buffer drives the neighbour's input net of 0.89 fF, which is 1.15 ps faster.
The setup side is 0.44 ps worse flat, so flat timing is 0.71 ps ahead.
Release 3.0 shows the same on ``tok_east_valid`` to the west clock gate of the neighbour (417.83 against 418.83 ps out, 67.67 against 67.29 ps of pin setup).

Inside instances
----------------

Hold inside an instance passes at FF on all three layouts, and in each the worst hold path ends at an SRAM data input (``wd_in``), so it is an estimate on the typical-only SRAM view.

Setup inside an instance is 5.4 to 10.2 ps below the block's sign-off figure, and hold 2.2 to 2.8 ps above it.
The array adds nothing to this.
One instance timed alone in OpenSTA, from the same netlist and SPEF under the block's functional constraints, gives the same worst ``clk`` path and slack as the flat row at both corners (+7.65, +10.22 and +14.64 ps of setup at SS, +6.02, +5.98 and +6.17 ps of hold at FF).
The layout tool's own figure for the block alone, in the views' timing logs, is within 0.35 ps (+7.30, +10.16 and +14.34 ps at SS).
The one difference alone is ``ctl_clk`` setup, 1.1 to 5.0 ps worse there, because the block's constraints put a ``BUFx4_ASAP7_75t_R`` driver on both clock ports, and the two drivers' delays are not common to the clocks of a crossing.

The sign-off command extracts its own parasitics and times the same paths faster.
On releases 2.0 and 3.0, whose sign-off reports are kept, its worst setup path is the flat row's worst path inside an instance, with each cell 0.2 to 2.3% faster.
The views' SPEF carries 8.1% (release 2.0) and 8.4% (release 3.0) more total capacitance than the sign-off's own SPEF of the same layout (183.4 against 169.7 pF, and 89.7 against 82.8 pF, the median net 14% more), which accounts for the slower cells.
On release 1.3 the worst path inside an instance runs from ``u_bridge.error[3]`` through two spare cells of the error stop ECO to ``g_pipe[0].u_pipe.query[3]``, and the sign-off reports of that release are not kept, so its 10.2 ps were not followed path by path.
A chip that times the array from the hand-off SPEF will see these smaller margins.

Clock bounds of the integration notes
-------------------------------------

The chip tree may deliver ``clk`` to an instance later than to its west neighbour by the hold slack between instances at FF, and earlier by the setup slack between instances at SS (integration notes, section Clocks).

.. list-table::
   :header-rows: 1

   * - layout
     - bound in the integration notes (ps)
     - flat (ps)
     - too loose by (ps)
   * - 1.4 GHz, later
     - 67.2
     - 66.55 (release 1.3)
     - 0.65
   * - 1.4 GHz, earlier
     - 248.5
     - 203.41 (release 1.3)
     - 45.1
   * - 1.6 GHz, later
     - 75.8
     - 75.76
     - 0.04
   * - 1.6 GHz, earlier
     - 103.1
     - 103.80
     - none
   * - derivative, later
     - 69.4
     - 69.54
     - none
   * - derivative, earlier
     - 206.8
     - 207.49
     - none

Both bounds of the 1.4 GHz grade are release 1.0's, which the notes take all their figures from, and the model check of release 1.3 had found the same smaller margins (+202.8 and +66.6 ps).
The 1.6 GHz later bound rounds 75.78 ps up.
The ``ctl_clk`` bounds were not timed flat.
The views' logs of release 1.3 give crossings of +14.04 ps (``ctl_clk`` to ``clk``, setup at SS) and +42.53 ps (``clk`` to ``ctl_clk``, hold at FF), and a ``ctl_clk`` that arrives late shortens both, so the notes' 51.4 ps for a late ``ctl_clk`` does not hold for that layout either.

Time and memory
---------------

Each corner runs in a session of its own, and ``/usr/bin/time`` gives its wall time and peak resident memory.
A sign-off run and a trial layout shared the machine during the runs of releases 1.3 and 2.0, so their wall times are upper figures.
Release 3.0 ran twice, first at the check's first two commits and then at 9f86433, with the same tables, and its times here are those of the second run.

.. list-table::
   :header-rows: 1

   * - layout
     - instances
     - SS wall (s)
     - SS peak (GiB)
     - FF wall (s)
     - FF peak (GiB)
   * - release 1.3
     - 4
     - 354
     - 5.52
     - 351
     - 5.59
   * - release 2.0
     - 4
     - 382
     - 5.93
     - 371
     - 6.05
   * - release 3.0
     - 8
     - 279
     - 5.60
     - 283
     - 5.63

About two thirds of a session is timing (133 to 171 s for setup, 46 to 78 s for hold), and the rest reads the libraries, the netlist twice and one SPEF per instance.

Bad inputs
----------

Two cases were added to ``make check-negatives``.
We ran them at 9f86433 on the views of releases 3.0 and 2.0, with the script's other cases left out:

.. code-block:: text

   ok    flat_spef              FAIL  input .../flat/absent_SS.spef is missing
   ok    flat_bus_bit           FAIL  3752 east bus pins joined directly to the west pin of the next instance, 7 bus pins not (first: slice1/tok_in_data[255], ...

The second reads a copy of the netlist in which ``tok_out_data[255]`` has left the ports, so that each east neighbour's ``tok_in_data[255]`` is open (three of them on release 2.0, seven on release 3.0).
Both stop before the parasitics are read, in 10 to 20 s.

Not checked
-----------

- TT, and the shift mode. Only functional mode at SS and FF was timed.
- The chip's clock tree. Both clocks reach every instance's pins at once, as in the model check.
- ``make signoff`` with the new target in its list, which needs a clean rebuild.
- The full ``make check-negatives``, of which only the two new cases ran.
- Every slack into or out of an SRAM, including the worst hold inside an instance, is an estimate on the typical-only SRAM view.
