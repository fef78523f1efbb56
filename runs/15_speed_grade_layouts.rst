Run 15: the 1.6 GHz grade's first layouts
==========================================

The 1.6 GHz grade was built from the RTL of freeze 1.3 with the whole flow (``make GRADE=cisticola_attn_1g6``), synthesized at 625 ps, with the threshold swap stage at placement, global route and the routed ECO.
Three layouts were made at 4 threads.
A is the flow of c47866a, B is A without the swap at placement, and C adds the fixes that A's sign-off timing asked for (484785d).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - target
     - cells
     - registers
     - standard cell area (um2)
     - LVT and RVT logic
     - estimate
   * - 714 ps (release 1.3)
     - 101,968
     - 22,098
     - 14,856
     - 49% and 51%
     - +15 ps
   * - 625 ps
     - 107,887
     - 22,098
     - 15,343
     - 60% and 40%
     - +6 ps

The first synthesis of the grade ran at 714 ps, because the constraints could not read the grade's settings from the synthesis session and the failing line was only a warning.
Synthesis now reads them and stops if the clock differs from the grade's (ca85edc).
With the grade's folder left closed again in a copy of the synthesis script, it stopped as it must:

.. code-block:: text

   clk has a period of 714.0 ps, and the grade in grades/cisticola_attn_1g6.tcl gives 625 ps

The own power report reads the grade's periods from the same file, and stops on a settings file without them (``power_report: FAIL  no control period in ...``, seen on a file that gave the core period alone).

Placement and spares
--------------------

The first two placements stopped in the spare cell script.
A control group's centre, the mean of its cluster after global placement, stood over pipe 0's macros, where registers tied to the north ports stand before legalization, and no free site lay within the search.
With the search over every row, the control registers reached 32.5 um from a group, over the plan's 30 um, and with a first legalization ahead of the spares 34.5 um.
Each control group now goes to the point nearest to the farthest register of its cluster, and the farthest control register is 21.0 um from a group (logic cells 32.0 um, limit 35).

Stages
------

.. list-table::
   :header-rows: 1

   * - layout
     - placement WNS (ps)
     - tree
     - global route
     - routed ECO, final
     - hold at FF
     - hold cells
     - SLVT
     - area, share of the core
   * - A
     - -68.6
     - +1.8
     - +10.6
     - +11.1
     - +6.0
     - 2,072
     - 1.5%
     - 38,487 um2, 69%
   * - B (no swap at placement)
     - +10.5
     - -31.8
     - +3.3
     - +11.5
     - +6.2
     - 2,428
     - 3.5%
     - 38,440 um2, 69%
   * - C
     - -32.1
     - +9.4
     - +9.7
     - +10.2
     - +6.0
     - 2,420
     - 1.5%
     - 38,455 um2, 69%

Placement WNS is before the tree, with ideal clocks. The one end at -68.6 ps in A and -32.1 in C is a spine register fed through two delay cells on the 97 um wire from the west column to the middle column, which the tree stage's repair rebuilds.
Global route had no overflow in any layout (25 to 41 gcell edges over their adjusted capacity, each with free tracks), and detailed routing ended with no violation.

The swap at placement took 5,140 to 5,210 cells to SLVT, but setup repair at placement, which may not use SLVT, gave most of them back to LVT or RVT (36,809 threshold changes in A's repair), so the grade's SLVT cells are mostly the clock tree's.
Without the placement swap (B), the swap at global route took 2,863 cells and the layout ended at twice the SLVT share with the same setup slack, so the placement swap stays.

Sign-off timing of A
--------------------

``signoff run --only timing`` on A passed ``slack`` (36 items), ``parasitics`` and ``corners``, and failed ``electrical`` on two points:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst hold21698/Y 0.3221 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: s_axi_awaddr[2], s_axi_awaddr[6], s_axi_bready, s_axi_wvalid

- The hold cell ``hold21698`` (``HB1xp67``) drives 41 um of wire to an SRAM data input. The flow read 295.7 ps there, 9% under sign-off's extraction, and the routed ECO's electrical repair kept a margin of 10% only. It now keeps 20%.
- Setup repair at placement had removed four AXI input buffers as plain repeaters. The port buffers were protected only from the tree stage on, and now from their insertion.

The own checks on A passed (clock tree at SS, TT and FF in both modes, SLVT share, pins on the DEF and the abstract, scan flush, spares, Liberty within 5 ps at every corner, the array at SS and FF, and the pins against release 1.3's table, ``PINS EQUAL: 1221 pins``), except the floorplan check, which compared the start utilization of 64.0% with the 63% of the 1.4 GHz grade's outline sizing.
The grade now gives its own start utilization.

C: path table at 625 ps
-----------------------

.. code-block:: text

   group                           slack_ps   failing     tns_ps     ends
   P.V accumulate                      10.2         0        0.0    17054
   score unit                          15.0         0        0.0     6701
   normalizer                          17.9         0        0.0     3133
   bias gather and select              21.0         0        0.0     1478
   crossing ctl_clk to clk             35.7         0        0.0      685
   exp2 and probability                45.9         0        0.0      410
   crossing clk to ctl_clk             48.0         0        0.0      321
   pipe control                        49.8         0        0.0     4120
   running maximum                     50.3         0        0.0      220
   bus ports (input)                   51.9         0        0.0      537
   bus spine                           57.8         0        0.0     6999
   slave ports (output)                85.5         0        0.0       40
   bus ports (output)                 100.3         0        0.0      537
   SRAM reads                         105.9         0        0.0     2148
   SRAM writes                        131.3         0        0.0     2152
