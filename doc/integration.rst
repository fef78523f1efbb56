Integration notes
=================

Cisticola-ATTN is delivered as one hard macro, ``cisticola_attn``, with ``PIPES`` = 2.
The chip places four instances in a row, west to east, abutted with nothing between them.
Each instance takes the token beats of its two heads, so the four together cover heads 0 to 7 once software has given every pipe its own head number.

Views
-----

Every view comes from one clean rebuild (``make signoff``) of the committed sources.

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
     - ``cisticola_attn.sdc``
   * - parasitics
     - ``cisticola_attn_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - timing models
     - ``cisticola_attn_SS.lib``, ``_TT.lib``, ``_FF.lib``

Each timing model is written in a session with only its own corner loaded, and without the input driving cells, so the clock port's driver is not counted into every arc.
Its port setup, hold and clock-to-output agree with full timing of the routed block within 5 ps (``make check-liberty``).

Timing the array
----------------

- The models' delay arcs carry no derate, while their setup and hold arcs include the block's own. A top that uses them applies the 5% cell derates itself.
- Clocks at the top must be propagated. With ideal clocks OpenSTA takes each model's insertion delay off its arcs, which read 66 ps optimistic between instances at SS.
- The bus budgets (250 ps in and out) count from the mean clock arrival at the block's registers. The mean arrivals in run 3 were 230 ps (``clk``) and 243 ps (``ctl_clk``) at SS, and 149 ps and 152 ps at FF. They are written beside each model (``.arrival``).
- ``make check-array`` builds a top of four abutted instances from the models and times it at SS and FF. Between instances run 3 had 254 ps of setup and 193 ps of hold slack at SS, and 484 ps and 80 ps at FF.

Pins and power
--------------

- The 537 bus pins of each side stand in the middle of the west and east edges, token bits on M4 and result bits on M6. Every east pin is level with its west partner, so abutted instances join without a jog.
- AXI4-Lite, ``irq``, both clocks, both resets and scan are on the north edge on M5.
- Supply pins are the M9 straps of the block's mesh (VDD and VSS, 1.6 um wide at a 10.8 um pitch each). The top feeds them from its bumps. The static drop budget is 2% per rail for the whole path, so the top's own drop must be added to the block's.
- Signals use M1 to M7 only, and M8 and M9 above the block belong to the supply.

Clocks and resets
-----------------

- ``ctl_clk`` is ``clk`` divided by 2 outside the block, with rising edges aligned. Both trees are balanced to the same insertion delay.
- Both resets are asynchronous at the pins and must last at least 16 ``clk`` cycles (``rst_n``) and 8 ``ctl_clk`` cycles (``ctl_rst_n``), with both clocks running.
- An instance held in core reset sends idle beats east. Its downstream neighbours then see sequence errors and lose the windows in flight, and nothing else.

Feeding the array
-----------------

- The feeder sends each head's windows as 128 Q, 128 K and 128 V beats, each kind in index order, Q index 0 first. Kinds may interleave.
- A head's window n+2 must not start before its last result beat of window n has left the east edge, or the tap reports a token overrun and drops the window.
- A window takes at most 17,000 cycles per head (16,655 measured in the sustained workload).
- At a layer change, software sets the hold bit of every pipe, waits until each reports idle, loads the bias tables and scales, and clears hold. A table is 45 rows of 8 staging writes and one commit, about 3,300 core cycles a pipe at four ``ctl_clk`` cycles a write. The feeder may send the first window of the new layer while the tables load, but no second one until the first has started.
