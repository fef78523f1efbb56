Run 1: first layout
===================

The first netlist (107,000 cells, 21,800 flip-flops, 14 SRAMs) went from the floorplan to a merged GDS in under four minutes at 4 threads.
It routed with no router violation and met hold, but missed setup at SS by 30.5 ps after extraction, with 1,664 failing endpoints.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - utilization
   * - placed, ideal clocks
     - -12.2
     - -115
     - -3.5
     - 67%
   * - clock tree
     - -48.4
     - -40,895
     - +8.0
     - 68%
   * - global route
     - -33.7
     - -31,315
     - +11.4
     - 68%
   * - final, extracted
     - -30.5
     - -15,781
     - +10.7
     - 68.4%

The failing endpoints, by RTL register:

- ``pv_accum`` ``lane[].term``, 786 endpoints: the p x Mv product and the exponent shift sat in one cycle.
- ``pv_accum`` ``lane[].accumulator``, 462 endpoints: the shift-and-add loop, about 20 logic levels.
- ``normalizer`` ``engine[].remainder``, 181 endpoints, worst -30.5 ps, about 720 ps of logic from the rounding register.
- ``score_unit`` ``product_sum``, ``lane_product`` and ``product_carry``, 174 endpoints.
- ``bias_gather`` ``s``, 29 endpoints.

On a 300 ps tree the 5% derate costs 25 to 30 ps on every path, so the fix belongs in the RTL and not in the tree.
The score unit was given an eighth stage, and its stages were rebalanced before run 2.

Two flow faults were found here and fixed before run 2:

- Extracted hold first read -37 ps, because the reference register for the port budgets had been chosen before any wire parasitics existed. The flow now reads the constraints again after each parasitics estimate and after extraction.
- A hold margin of 25 ps took about 12,900 hold buffers and cost 14 ps of setup. The margin is now 8 ps, the hold uncertainty.

Not checked in this run: static IR drop, sign-off timing on the extracted parasitics.
