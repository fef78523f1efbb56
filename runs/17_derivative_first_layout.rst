Run 17: the one-pipe derivative's first layout
==============================================

The derivative ``cisticola_attn_p1`` was built from RTL freeze 1.3 with the new top (``make GRADE=cisticola_attn_p1``) through the whole flow to GDS and views, at 8 threads, and the sign-off command ran on it with the two-pipe testbench, before the testbench knew the pipe count.
The same flow at 4 threads gave the same routed DEF (MD5 21d8f24eb647901f932c6680a5e1449e), so every figure below is also that of a 4-thread run.

Synthesis
---------

Synthesis at 714 ps gave 54,505 cells (12,033 registers, 10,975 inverters, 65 clock gates, 7 macros) and 8,081.5 um2 of standard cells by their outlines, with an estimate of -103 ps before any repair.
The first floorplan, on a trial width of 138.402 um from the synthesis report's area, started at 63.7%, because that area counts the cells smaller than their outlines.
The width was then set from the outlines, 139.212 um, and the floorplan started at 63.0%.

Placement
---------

The first placement stopped in the legality check:

.. code-block:: text

   174 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_1_1_Right_0

The bias macro's channel blockage was as wide as a pair channel (11.61 um), but the taps cut the rows only channel/2 + 0.27 um beside a macro, so the end caps of the cut rows west of the bias macro stood under the blockage.
In the two-pipe layout every channel has a macro on both sides, whose two cuts cover it.
The blockage is now as wide as the cut (6.21 um), and the bias macro moved east, its east edge one back gap west of the middle spine column.

The second placement stopped on the spares' reach, 38.7 um from a logic cell and 54.0 um from a control register to the nearest group.
The spare groups stood up to 24 um from their grid points.
The site search indexed the rows by height, as one row a height, and the cut rows beside the bias macro put two or three rows at each height below it, so the search started 24 um low.
The search now goes by row level, with every row of a level.
The two-pipe layout has one row a height, so its search is unchanged, and the 1.6 GHz grade rebuilt from this flow gives release 2.0's routed DEF exactly (MD5 705f8031ff7190ec12779d66ed7a692c, 4 threads).
With the search fixed, the farthest control register stood 30.0 um from a group, at the bound, because the control registers reach from the AXI4-Lite pins below the row to the bias staging registers beside the bias macro on the south edge.
The derivative has eight control groups, and the reach fell to 14.1 um (logic cells 23.5 um).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - design area (um2), share
   * - placement
     - +23.4
     - -9.9 (before the tree)
     - 19,360, 68%
   * - clock tree
     - +12.9
     - +8.0
     - 19,597, 68%
   * - global route
     - +10.8
     - +7.6
     - 19,607, 68%
   * - routed ECO
     - +14.3
     - +6.2
     - 19,607, 68%

Global route left 3 gcell edges one track over their derated capacity, all with free tracks, at the mouth of the K pair's channel beside the middle spine column (release 2.0 had 25 such edges).
Detailed routing ended with no violation.
The layout holds 1,478 hold cells, 816 spare cells, and 689 SLVT cells, all in the clock tree (1.1%).

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   FAIL  bench        12 of 16 items passed
           fail dut: cisticola_attn_p1 must stand once, as dut; found: none
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: it is not in the bench

Setup was +20.0 ps at SS and hold +4.0 ps at FF in ``func``.
The testbench still instantiated ``cisticola_attn``, so its runs tested the two-pipe macro from the same files and passed, and the command found no ``cisticola_attn_p1`` as the dut.
Power and static IR drop could not run for the same reason, and the mutant, coverage and gate-level figures of this run are not the derivative's.
The testbench has since learned the pipe count from the define ``ONE_PIPE`` of the derivative's design file, and the derivative's release run gives its function, power and drop figures.
