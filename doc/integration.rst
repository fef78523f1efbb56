Integration notes
=================

Cisticola-ATTN is delivered as one hard macro, ``cisticola_attn``, with ``PIPES`` = 2.
The chip places four instances in a row, west to east, abutted with nothing between them.
The token bus enters the west instance and the result bus leaves the east instance, and each instance takes the token beats of its own two heads.
Once software has given every pipe its own head number, the four instances cover heads 0 to 7.
The one-pipe derivative ``cisticola_attn_p1`` is placed eight in a row instead, one head each (section The one-pipe derivative).

The figures in these notes are those of releases 1.4, 2.2 and 3.1, which run 24 built and signed off at b6a30b2, from its sign-off runs, view logs and own checks, unless a paragraph names another run.
The routed DEF of release 1.4 has the MD5 checksum 385cd7cdf56dca701f453c8446a11e1d. The outline, pins and supply straps are those of every release since 1.0.
A figure that rests on the typical-only SRAM timing view is marked as an estimate.

Placing the array
-----------------

The die is 194.076 x 291.114 um, and the pitch of the array equals the die width.
The abstract's ``SIZE`` and the routed database's die area agree, which ``make check-array`` confirms before it times the array.
Every instance is placed in orientation R0 (N), at y = 0, with instance 0 at the west end.

.. list-table::
   :header-rows: 1

   * - instance
     - origin x (um)
     - orientation
   * - 0
     - 0
     - R0
   * - 1
     - 194.076
     - R0
   * - 2
     - 388.152
     - R0
   * - 3
     - 582.228
     - R0

The array is 776.304 x 291.114 um.
A mirrored or rotated instance would put its bus pins on the wrong edge or at other heights, so no instance may be flipped.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count per edge
     - span (um)
   * - ``tok_in_*``, ``tok_out_*``
     - west, east
     - M4
     - 269
     - y 88.572 to 202.284
   * - ``res_in_*``, ``res_out_*``
     - west, east
     - M6
     - 268
     - y 88.784 to 202.064
   * - AXI4-Lite, ``irq``, clocks, resets, scan
     - north
     - M5
     - 145
     - x 19.836 to 173.148

Token and result pins alternate up the bus column at about 0.21 um, so each bus has its own pins at about 0.42 um.
Each bus pin is 0.24 um deep from the edge, 0.024 um tall on M4 and 0.032 um tall on M6.
Every east pin stands level with its west partner on the same layer, so the east pins of one instance touch the west pins of the next and the buses join without any wire.
``make check-abstract`` checks the pairs on the abstract, and ``make check-array`` checks that in the test top each east pin meets its partner's shape at the pitch and shares a net with it alone.

Signals use M1 to M7 only.
M8 and M9 over the block carry its supply, and the chip must route no signal there.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide, running from y = 0.531 um to y = 290.529 um.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - west edge of strap k (um)
   * - ``VDD``
     - 17
     - 9.74 + 10.8 k, k = 0 to 16
   * - ``VSS``
     - 18
     - 4.34 + 10.8 k, k = 0 to 17

The chip grid lands on the straps from above, through V9 from Pad-layer straps or from bumps over the array.
The straps stop short of the north and south edges, and the pitch of the array is not a multiple of 10.8 um, so the straps of neighbouring instances do not line up and nothing joins them at the edges.
Every strap must be fed from above.

The static drop limit is 2% per rail for the whole path from the bump to the cell.
Sign-off measured 1.15% on ``VDD`` and 1.05% on ``VSS`` inside the block, with every M9 strap held ideal over its full length (run 24).
The chip's own drop, from the bumps to any point of any strap, must therefore stay within 0.85% on ``VDD`` and 0.95% on ``VSS``.
Note that this share includes the drop along the straps between the chip's feed points, which the block's figure leaves out.
Both figures take the specification's 1.5 mW per SRAM and the 120.7 mW of the sustained workload at TT. Release 1.3, at 120.2 mW, measured 1.25% and 1.35%.

Clocks
------

``ctl_clk`` is ``clk`` divided by 2 outside the block, with rising edges aligned.
Inside the block both trees are balanced to one insertion delay, and the port budgets count from the mean clock arrival at the block's registers.
The mean arrivals are written beside each timing model (``.arrival``).

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival ``clk`` (ps)
     - mean arrival ``ctl_clk`` (ps)
     - latest sink (ps)
     - skew over all sinks (ps)
   * - SS
     - 250.6
     - 250.8
     - 301.2
     - 36.1
   * - TT
     - 193.9
     - 188.6
     - 224.7
     - 26.4
   * - FF
     - 163.7
     - 153.4
     - 185.3
     - 23.2

The skew at SS is 36.1 ps, within the 60 ps target, and the clock tree check passes at every corner in both modes (run 24). Release 1.3's figures were 251.4 and 272.8 ps of mean arrival and 46.4 ps of skew at SS, so a chip takes the arrivals of the release it holds.

The array check assumed the following:

- Both clocks reach the clock pins of all four instances at the same time, with the rising edges of ``clk`` and ``ctl_clk`` aligned. The top clocks are propagated and have no tree.
- Registers outside the array are clocked at the block's mean arrival, so the port budgets hold as the block was signed off (250 ps for the buses, 785 ps for AXI4-Lite).
- The models' delay arcs carry the 5% sign-off derate, with 21 ps of setup and 8 ps of hold uncertainty.
- Top inputs are driven by ``BUFx4_ASAP7_75t_R``, and top outputs carry 4 fF (bus) and 10 fF (the rest).

Flat timing of release 1.4's four instances, from the routed netlist with each instance's own SPEF and the same assumptions (``make check-flat-array``, run 24), met setup and hold at SS and FF: between instances +177.42 ps of setup at SS and +68.99 ps of hold at FF, within 0.8 ps of the model check, and inside an instance +21.21 ps of setup at SS and +6.14 ps of hold at FF. Setup inside an instance reads 4.0 ps less than the block's sign-off (+25.2 ps). The views' SPEF carries about 8% more capacitance than the sign-off command's own extraction, which on release 1.3's worst path accounted for the whole of such a gap (run 23). A chip that times the array from the views sees the smaller margins.

A chip that times the models must do the same in two respects.
The models' delay arcs carry no derate, while their setup and hold arcs already hold the block's own, so the top derates the delay arcs by 5%.
Its clocks must be propagated, because with ideal clocks OpenSTA takes each model's insertion delay off its arcs and the margins between instances read optimistic.

The chip tree must therefore deliver:

- ``clk`` to each instance at most 68.9 ps later and at most 176.6 ps earlier than to its west neighbour. These are the hold slack at FF and the setup slack at SS between instances of release 1.4, after uncertainty, the smaller of the model check and flat timing (run 24).
- ``ctl_clk`` to each instance at most 61.3 ps later and at most 9.3 ps earlier than ``clk`` to the same instance. This is the figure that the chip's clock tree must meet between the two clocks at each instance, not a typical margin: it is the whole slack of release 1.4's worst crossings (table below), and the block holds nothing beyond it. A ``ctl_clk`` later than 61.3 ps fails hold from ``clk`` to ``ctl_clk`` at FF, and one earlier than 9.3 ps fails hold from ``ctl_clk`` to ``clk`` at FF.
- The feeder's launching registers, the result sink's capturing registers and the AXI4-Lite fabric's registers clocked at the block's mean arrival, that is later than the block's clock pins by the mean arrival above.

.. list-table::
   :header-rows: 1

   * - crossing in release 1.4, worst slack (ps)
     - SS
     - TT
     - FF
   * - ``clk`` to ``ctl_clk``, setup
     - 108.74
     - 278.96
     - 372.28
   * - ``clk`` to ``ctl_clk``, hold
     - 111.73
     - 78.47
     - 61.35
   * - ``ctl_clk`` to ``clk``, setup
     - 69.74
     - 273.39
     - 385.82
   * - ``ctl_clk`` to ``clk``, hold
     - 51.23
     - 27.83
     - 9.39

The bounds of release 1.3 were 66.5 and 202.8 ps for ``clk`` and 14.0 and 16.6 ps for ``ctl_clk``, so a chip built to them must check them again: release 1.4 allows ``ctl_clk`` less lead (9.3 ps against 16.6) and more lag. Release 1.3's worst crossings ran through the error stop's spare cells; in release 1.4 the error stop is laid out with the rest of the logic.
The timing models hold no internal crossing, so the view build reports these slacks in its log (``logs/timing_view_CORNER.log`` of the views folder).

Bus pass-through
----------------

Both buses are registered three times in every instance.
A beat presented at ``tok_in_*`` before rising edge n of ``clk`` leaves ``tok_out_*`` after edge n+2, and the result bus behaves the same (interface note, section Bus pass-through).
Across the four instances a beat takes 12 cycles.
There is no backpressure anywhere.

The feeder must guarantee the following:

- Each head's window is sent as 128 Q, 128 K and 128 V beats, each kind in index order, with Q index 0 first. Kinds may interleave, and a head's windows do not overlap.
- Q index 0 of a head's window n+2 arrives after the last result beat of window n has left the instance that computes the head. Waiting until that beat leaves the east end of the array is enough.
- A window takes at most 17,000 cycles per head. The sustained workload measured 16,655.
- The result bus enters instance 0 with idle slots (``res_in_valid`` = 0), and the sink after instance 3 takes every beat with ``res_out_valid`` = 1 in the cycle it arrives.
- Every head number from 0 to 7 is given to exactly one pipe of the array.

A broken rule costs the window it hits and sets a sticky error, as the interface note (section Token stream) describes.

Reset and enable
----------------

Both resets are asynchronous at the pins and pass through two flip-flops on their own clock.
Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - first transfer taken
   * - ``rst_n``
     - 16 ``clk`` cycles
     - at the third rising edge of ``clk`` at or after the release
   * - ``ctl_rst_n``
     - 8 ``ctl_clk`` cycles
     - at the third rising edge of ``ctl_clk`` at or after the release

The instances need not leave reset in the same cycle.
An instance still in core reset sends idle beats east, and its neighbours then see sequence errors and lose only the windows in flight.

We bring an instance up in this order:

#. Start both clocks and assert both resets for at least their minimum lengths.
#. Release both resets, in either order.
#. Read ``STATUS`` until core ready is 1.
#. For each pipe, write ``PIPE_HEAD`` while the pipe is disabled, then ``SCORE_SCALE``, then the 45 bias rows, and ``IRQ_ENABLE`` as needed.
#. Set the enable bit of ``PIPE_CTRL``. The tap then waits for Q index 0 of the next window.

Register load between layers
----------------------------

At a layer change software sets the hold bit of every pipe, waits until each reports idle in ``PIPE_STATUS``, loads the bias tables and score scales, and clears hold.
Each pipe needs 405 writes for its table (45 rows of eight ``BIAS_STAGE`` writes and one ``BIAS_COMMIT``) and one write of ``SCORE_SCALE``.
The slave takes one write at a time, in at least three ``ctl_clk`` cycles, and each commit also waits for the core's acknowledge.
A pipe's load thus takes at least 1,215 ``ctl_clk`` cycles (2,430 ``clk`` cycles), and the fabric's own rate sets the rest.
The feeder may send the first window of the new layer while the tables load, but no second one until the first has started.

Scan
----

Each instance has 16 chains from ``scan_in[i]`` to ``scan_out[i]`` on the north edge.
Chains 0 to 14 hold the ``clk`` flip-flops, 1,449 or 1,450 each, and chain 15 holds the 409 ``ctl_clk`` flip-flops, spare flip-flops included.
The scan flip-flop has only an inverted output, and repair put inverters on some chains, so in release 1.4 chains 0 and 15 invert from input to output and the others do not (traced from the routed netlist by ``scripts/scan_flush.py``, run 24).
The chip may join the chains of the four instances as it likes.

In shift mode both clocks run at 100 MHz from one source, ``scan_mode`` is 1 and both resets are held at 1.
The reset synchronizers are then bypassed and the clock gates are open.
``scan_en`` is 1 while the chains shift; the tester drops it before each capture pulse and raises it after.
Scan ports are timed at a fifth of the period of their chain's clock in every mode, and in shift every port is, ``scan_en`` included, on ``clk``.
Its tree to the SE pins of every scan flip-flop has +5.90 ns of setup at SS in sign-off's shift mode and +90.5 ps of hold at FF (run 24).
In functional mode ``scan_en`` and ``scan_mode`` are 0.

Views
-----

Every view comes from ``build/cisticola_attn/6_final.odb`` of one clean rebuild (``make signoff``), and the release record lists each file with its SHA-256.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/cisticola_attn/views``
   * - layout
     - ``cisticola_attn.gds``
   * - abstract
     - ``cisticola_attn.lef``
   * - netlist
     - ``cisticola_attn.v``
   * - constraints
     - ``cisticola_attn_func.sdc``, ``cisticola_attn_shift.sdc``
   * - parasitics
     - ``cisticola_attn_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - timing models
     - ``cisticola_attn_SS.lib``, ``_TT.lib``, ``_FF.lib``

Each timing model is written in a session with only its own corner loaded, from constraints without input driving cells, since a top adds its own driver to every arc.
The session stops if the constraints bring in a driving cell or if a library of another corner is loaded.
The constraints are written at SS, where the port budgets pick their reference registers.

Checks and results
------------------

.. list-table::
   :header-rows: 1

   * - check
     - result on release 1.4 (run 24)
   * - sign-off command, every check
     - SIGNOFF PASS, 28 checks passed
   * - bus pin pairs on the LEF abstract (``make check-abstract``)
     - 537 pairs level and on one layer, every pin on its edge
   * - models against full timing at SS, TT and FF (``make check-liberty``)
     - every arc of 1,215 ports within 1.29 ps, against 5 ps
   * - four instances, pitch and pin contact (``make check-array``)
     - pitch equal to the abstract's width, 1,611 east pins joined directly and touching
   * - four instances at SS, setup and hold (``make check-array``)
     - between instances +176.65 and +161.63 ps, all paths +104.99 and +54.09 ps
   * - four instances at FF, setup and hold (``make check-array``)
     - between instances +427.96 and +68.94 ps, all paths +269.95 and +22.49 ps
   * - four instances flat at SS and FF (``make check-flat-array``)
     - between instances +177.42 ps setup at SS and +68.99 ps hold at FF, inside an instance +21.21 and +6.14 ps
   * - scan flush through all 16 chains (``make scan-flush``)
     - 0 wrong bits
   * - own checks on their bad inputs (``make check-negatives``)
     - 38 of 38 cases fail for their reason

Not checked
~~~~~~~~~~~

- The chip's clock tree and grid. The skew bounds and the drop share above are what they must meet.
- Capture with ``scan_mode`` = 1. Only the functional and shift modes are signed off.
- The three SPEF files carry the same resistances and capacitances, because the kit's extraction rules hold one corner. They differ only in the order of the coupling capacitances.
- The abstract carries no antenna data, so the chip router can't judge antennas on its wires to the north pins.
- With no driving cell and 0 ps of input delay, hold at FF misses by 1.93 ps on ``s_axi_awaddr[6]`` into the write address register and by 1.04 ps on ``scan_in[4]`` at a flip-flop of chain 4 (OpenSTA on the views' netlist and FF SPEF under the timing model's constraints, run 24). The array check, with a ``BUFx4_ASAP7_75t_R`` driver on every input, found +22.49 ps over all paths at FF, so the chip must drive the AXI4-Lite and scan inputs no faster than that buffer at zero delay. The same session gave -2.26 ps for the 1.6 GHz grade (``s_axi_wdata[16]``) and +2.23 ps for the derivative; release 1.3 missed by 1.12 ps.
- The time of a table load was not measured.

Estimates
~~~~~~~~~

Both SRAM macros have one typical timing view, which sign-off derates by 10% at every corner.
Every path into or out of a macro therefore has an estimated slack.
The worst of them, from the view logs:

.. list-table::
   :header-rows: 1

   * - SRAM paths, worst slack (ps)
     - SS
     - TT
     - FF
   * - into a macro, setup
     - 220.28
     - 367.86
     - 437.85
   * - into a macro, hold
     - 62.38
     - 28.87
     - 6.16
   * - out of a macro, setup
     - 141.66
     - 231.11
     - 281.12
   * - out of a macro, hold
     - 140.49
     - 156.35
     - 160.88

The block's worst setup path at SS does not pass through a macro.
Its worst hold path at FF in sign-off ends at an SRAM data input (+2.0 ps; +6.16 ps in the view log's timing of the views' SPEF), so the block's hold slack is an estimate.
None of the interface figures above rests on the SRAM view.

The 1.6 GHz grade
-----------------

Release 2.2 is the same macro at 1.6 GHz: ``clk`` at 625 ps and ``ctl_clk`` at 1,250 ps.
Its outline, pins, pin order and supply straps are release 1.3's, so the array is placed as above, and its views stand in ``build/cisticola_attn_1g6/views`` under the same names.
Its spare cells are release 2.1's, whose logic gates are SLVT of x1 drive or more, and its layout is new (run 24), so a chip must take the figures of the release it holds.
An array holds four instances of one grade, since the array check ran on one grade's views.
The figures below come from run 24.

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival ``clk`` (ps)
     - mean arrival ``ctl_clk`` (ps)
     - latest sink (ps)
     - skew over all sinks (ps)
   * - SS
     - 250.9
     - 270.4
     - 307.6
     - 42.3
   * - TT
     - 192.5
     - 202.2
     - 224.8
     - 26.0
   * - FF
     - 161.1
     - 163.0
     - 185.5
     - 22.1

- The port budgets are 250 ps for the buses and 785 ps for AXI4-Lite, against the 625 ps and 1,250 ps clocks.
- Between instances the array check found +166.31 ps of setup and +157.52 ps of hold at SS, and +371.42 ps of setup and +67.90 ps of hold at FF, with the assumptions above. Flat timing of four instances from the routed netlist and each instance's SPEF (``make check-flat-array``) found +167.10 ps of setup at SS and +67.90 ps of hold at FF between instances, within 0.8 ps of the models.
- The chip tree must therefore deliver ``clk`` to each instance at most 67.9 ps later and at most 166.3 ps earlier than to its west neighbour.
- The worst crossings between the clocks inside the block have +39.41 ps (``ctl_clk`` to ``clk``) and +92.33 ps (``clk`` to ``ctl_clk``) of setup at SS, and +21.72 ps (``ctl_clk`` to ``clk``) and +53.49 ps (``clk`` to ``ctl_clk``) of hold at FF. The chip tree must therefore deliver ``ctl_clk`` to each instance at most 39.4 ps later and at most 21.7 ps earlier than ``clk`` to the same instance.
- Sign-off measured a static drop of 1.46% on ``VDD`` and 1.43% on ``VSS`` inside the block at 137.4 mW, so the chip's own drop must stay within 0.54% on ``VDD`` and 0.57% on ``VSS``.
- Hold inside the block is +3.2 ps at FF, timed alone, at an SRAM data input (an estimate). Timed flat, the worst hold inside an instance is +6.13 ps at FF, and the worst setup inside an instance +15.12 ps at SS, 4.9 ps under the block's sign-off because the views' SPEF carries more capacitance than the sign-off command's extraction.
- Chains 0 to 14 hold 1,449 or 1,450 ``clk`` flip-flops and chain 15 the 409 ``ctl_clk`` flip-flops, spare flip-flops included; chains 0 and 15 invert from input to output.
- ``scan_en`` in shift mode has +6.36 ns of setup at SS and +66.8 ps of hold at FF.
- For release 2.1 (run 22) the bounds were 76.5 and 127.3 ps for ``clk`` and 29.4 and 16.7 ps for ``ctl_clk``.

The one-pipe derivative
-----------------------

Release 3.1 is the macro ``cisticola_attn_p1``, the same design with ``PIPES`` = 1, for a chip that places eight instances in a row, west to east, abutted with nothing between them, one head each.
It has the ports, the clocks, the port budgets and the pass-through of ``cisticola_attn`` at 1.4 GHz, and its own outline, pins and supply straps.
Its views stand in ``build/cisticola_attn_p1/views`` under the name ``cisticola_attn_p1``, so a library may hold both macros, but an array holds eight instances of one macro.
The figures below come from run 24, which built release 3.1 with its new layout.

Placing the array
~~~~~~~~~~~~~~~~~

The die is 139.212 x 208.818 um, and the pitch of the array equals the die width.
Every instance is placed in orientation R0 at y = 0, instance k at x = 139.212 k um (k = 0 to 7), so the array is 1,113.696 x 208.818 um.
No instance may be flipped.

Pins and power
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count per edge
     - span of pin centres (um)
   * - ``tok_in_*``, ``tok_out_*``
     - west, east
     - M4
     - 269
     - y 4.524 to 119.916
   * - ``res_in_*``, ``res_out_*``
     - west, east
     - M6
     - 268
     - y 4.752 to 119.696
   * - AXI4-Lite, ``irq``, clocks, resets, scan
     - north
     - M5
     - 145
     - x 14.364 to 124.092

Token and result pins alternate up the bus column at 0.215 um, and every east pin stands level with its west partner on the same layer, so the buses of neighbouring instances join without wire.
The supply pins are M9 straps of 1.6 um from y = 0.531 to 208.179 um: ``VDD`` at x = 9.74 + 10.8 k (k = 0 to 11) and ``VSS`` at x = 4.34 + 10.8 k (k = 0 to 12).
The pitch is not a multiple of 10.8 um, so every strap must be fed from above.

Clocks, timing and power
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - mean arrival ``clk`` (ps)
     - mean arrival ``ctl_clk`` (ps)
     - latest sink (ps)
     - skew over all sinks (ps)
   * - SS
     - 234.7
     - 231.5
     - 281.9
     - 30.0
   * - TT
     - 180.1
     - 177.1
     - 209.8
     - 22.0
   * - FF
     - 151.0
     - 146.3
     - 172.7
     - 18.5

- The array check timed eight instances from the models at SS and FF with the assumptions of the two-pipe array above. Between instances it found +212.24 ps of setup and +167.55 ps of hold at SS, and +442.56 ps of setup and +72.78 ps of hold at FF; over all paths +138.80 and +61.50 ps at SS and +286.48 and +24.95 ps at FF.
- The chip tree must therefore deliver ``clk`` to each instance at most 72.7 ps later and at most 212.2 ps earlier than to its west neighbour, and ``ctl_clk`` to each instance at most 41.5 ps later and at most 12.3 ps earlier than ``clk`` to the same instance (the worst crossing hold slacks, both at FF). Release 3.0's bounds were 69.4 and 206.8 ps for ``clk`` and 43.9 and 14.6 ps for ``ctl_clk``.
- Sign-off measured a static drop of 1.18% on ``VDD`` and 1.02% on ``VSS`` inside the block at 63.6 mW, so the chip's own drop must stay within 0.82% on ``VDD`` and 0.98% on ``VSS``.
- Hold inside the block is +4.4 ps at FF, timed alone, at an SRAM data input (an estimate).
- ``scan_en`` in shift mode has +6.22 ns of setup at SS and +86.4 ps of hold at FF.
- The models are written with ``scan_mode`` free and the reset bypass arc of both reset synchronizers cut, so they carry arcs from ``scan_mode``. The chip's functional constraints hold ``scan_mode`` at 0, which removes them.

Feeder, heads and scan
~~~~~~~~~~~~~~~~~~~~~~

- A beat takes 24 cycles across the eight instances, three in each.
- Each instance has one pipe, and software gives instance k the head that the chip assigns it, one of 0 to 7, each exactly once. ``INFO`` [3:0] reads 1, and pipe 1's registers answer SLVERR.
- The feeder rules of the two-pipe array hold, with the result bus entering instance 0 idle and the sink after instance 7.
- A pipe's table load takes the same 1,215 ``ctl_clk`` cycles at least, and with one pipe an instance loads one table.
- Chains 0 to 14 hold 779 or 780 ``clk`` flip-flops and chain 15 the 391 ``ctl_clk`` flip-flops, spare flip-flops included. Chains 5, 8, 11 and 14 do not invert from input to output, and the other twelve do.

Views and checks
~~~~~~~~~~~~~~~~

The views are those of the two-pipe macro under the name ``cisticola_attn_p1``, and the release note lists them with their checksums.
In run 24 the models met full timing within 0.74 ps at every corner (``make check-liberty``), the pitch equalled the abstract's width and 3,759 east pins joined their partners directly (``make check-array``), and the 537 pin pairs were level on the abstract (``make check-abstract``).
Flat timing of eight instances from the routed netlist and each instance's SPEF (``make check-flat-array``) met setup and hold at SS and FF: between instances +213.05 ps of setup at SS and +72.79 ps of hold at FF, within 0.81 ps of the array check, and inside an instance +12.01 ps of setup at SS and +6.08 ps of hold at FF.
