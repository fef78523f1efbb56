Runs
====

Every run is a full-size design through the flow of its commit, at 4 threads: the two-pipe macro (14 SRAMs) up to run 16, and the one-pipe derivative from run 17.
Slack is the flow's own report at SS in ``func`` (5% derate, 21 ps setup and 8 ps hold uncertainty), after extraction for routed runs.
Area is the flow's design area, standard cells (taps included, fill excluded) and the 19,966 um2 of macros together, and its share is that area over the core, the die less its 0.54 um margin (55,975 um2 from run 2 on).
The sign-off figures name other areas: ``cell_area_um2`` is the standard cells alone, and ``core_area_um2`` (37,102 um2) is the area of the placement rows.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - global route overflow
     - router DRC
     - cells and macros (um2), share of the core
     - record
   * - 1
     - RTL before the score unit's eighth stage, first flow
     - GDS
     - -30.5
     - -15,781
     - +10.7
     - 0
     - 0
     - 37,938, 68.4%
     - :doc:`01_first_layout`
   * - 2
     - RTL f519400, flow 089f33c
     - GDS
     - +23.7
     - 0
     - +7.6
     - 0
     - 0
     - 38,739, 69%
     - :doc:`02_first_signoff`
   * - 3
     - RTL 2d9528f, flow 8d0e9de (slew repair after hold)
     - GDS
     - +15.9
     - 0
     - +7.1
     - 0
     - 0
     - 38,642, 69%
     - :doc:`03_slew_and_pipe`
   * - 4
     - RTL 2d9528f, flow and grid 29bce17
     - GDS, SIGNOFF PASS
     - +14.2 (sign-off +18.8)
     - 0
     - +6.7 (sign-off +6.8)
     - 0
     - 0
     - 38,707, 69%
     - :doc:`04_signoff_pass`
   * - 5
     - RTL 2d9528f, flow 17728f8 (tree with the SRAMs and a skew bound, scan order by arrival, hold repair of missing ends only, port buffers kept, routed ECO)
     - GDS
     - +8.7 (sign-off +16.6)
     - 0
     - +6.7 (sign-off +5.2)
     - 0
     - 0
     - 37,876, 68%
     - :doc:`05_tree_and_hold`
   * - 6
     - RTL 2d9528f, flow bc4cd4b, clean rebuild (``make release``)
     - GDS, SIGNOFF PASS, own checks pass
     - +8.7 (sign-off +16.6)
     - 0
     - +6.7 (sign-off +5.2)
     - 0
     - 0
     - 37,876, 68%
     - :doc:`06_release`
   * - 7
     - RTL 4b360e7 (clock gating), flow 6dccb49 (frozen outline, scan reorder through inverters)
     - GDS
     - +20.7
     - 0
     - +6.1
     - 0
     - 0
     - 37,964, 67.8%
     - :doc:`07_power_recovery`
   * - 7b
     - run 7 with ``repair_timing -recover_power 100`` in the tree stage, not taken
     - GDS
     - +13.9
     - 0
     - +6.1
     - 0
     - 0
     - 38,032, 67.9%
     - :doc:`07_power_recovery`
   * - 8
     - RTL 153707a (bypass from kit cells), flow 858943a (scan_mode net repaired), clean rebuild (``make release``)
     - GDS, SIGNOFF PASS, own checks pass
     - +12.5 (sign-off +21.4)
     - 0
     - +6.2 (sign-off +3.9)
     - 0
     - 0
     - 37,832, 67.6%
     - :doc:`08_release_1_1`
   * - 10
     - RTL 153707a, flow 6ae82b8 (1,092 spare cells), clean rebuild (``make release``)
     - GDS, SIGNOFF PASS, own checks pass but one bad input (fault script, fixed in 41211bf)
     - +13.0 (sign-off +19.4)
     - 0
     - +6.1 (sign-off +3.7)
     - 0
     - 0
     - 37,914, 68%
     - :doc:`10_release_1_2`
   * - 11
     - RTL 11012dd (``ERROR_STOP``), ECO of run 10's layout on spares, 14 patches
     - GDS (ECO)
     - +7.3 (patch 14; patches 1 to 11 and 13 -164.6 to -11.9)
     - 0
     - +6.0
     - 0
     - 0
     - 37,914, 68%
     - :doc:`11_error_stop_eco`
   * - 12
     - RTL 11012dd, ECO 41211bf on release 1.2 rebuilt from 6ae82b8, clean rebuild (``make release``)
     - GDS, SIGNOFF PASS, own checks pass
     - +7.3 (sign-off +17.8)
     - 0
     - +6.0 (sign-off +3.7)
     - 0
     - 0
     - 37,914, 68%
     - :doc:`12_release_1_3`
   * - 15 A
     - RTL 11012dd, 1.6 GHz grade, whole flow c47866a
     - GDS, sign-off timing
     - +11.1 (sign-off slack passes, electrical fails)
     - 0
     - +6.0
     - 0
     - 0
     - 38,487, 69%
     - :doc:`15_speed_grade_layouts`
   * - 15 B
     - as A, no threshold swap at placement
     - GDS
     - +11.5
     - 0
     - +6.2
     - 0
     - 0
     - 38,440, 69%
     - :doc:`15_speed_grade_layouts`
   * - 15 C
     - RTL 11012dd, 1.6 GHz grade, flow 484785d
     - GDS, SIGNOFF FAIL on ``record`` alone (no recorded figures yet)
     - +10.2 (sign-off +16.2)
     - 0
     - +6.0 (sign-off +3.1)
     - 0
     - 0
     - 38,455, 69%
     - :doc:`15_speed_grade_layouts`
   * - 16
     - RTL 11012dd, 1.6 GHz grade, db86588, clean rebuild (``make GRADE=cisticola_attn_1g6 release``)
     - GDS, SIGNOFF PASS, own checks pass
     - +10.2 (sign-off +16.2)
     - 0
     - +6.0 (sign-off +3.1)
     - 0
     - 0
     - 38,455, 69%
     - :doc:`16_release_2_0`
   * - 17
     - RTL 6e4c75c, one-pipe derivative ``cisticola_attn_p1``, flow 1ebed94
     - GDS, sign-off with the two-pipe testbench: ``bench`` FAIL (no ``cisticola_attn_p1`` dut), layout and timing checks pass
     - +14.3 (sign-off +20.0)
     - 0
     - +6.2 (sign-off +4.0)
     - 0
     - 0
     - 19,607, 68%
     - :doc:`17_derivative_first_layout`
   * - 18
     - RTL 6e4c75c, one-pipe derivative, 2309709, clean rebuild (``make GRADE=cisticola_attn_p1 release``)
     - GDS, SIGNOFF PASS, own checks pass
     - +14.3 (sign-off +20.0)
     - 0
     - +6.2 (sign-off +4.0)
     - 0
     - 0
     - 19,607, 68%
     - :doc:`18_release_3_0`
   * - 21
     - RTL 1.1 (6ae82b8) on the 1.6 GHz grade's flow, then the error stop patched in spares, 3e17706 (A) and 791c590 (B2)
     - GDS, sign-off timing and frozen checks: A fails ``slack``, B2 passes
     - A -70.2, B2 +1.6 (sign-off -43.2 and +8.9)
     - A -4,250, B2 0
     - A +3.8, B2 +6.3 (sign-off +1.5 and +4.0)
     - see below
     - 0
     - 38,554 and 38,556, 69%
     - :doc:`21_spare_plan_trial`
   * - 22
     - RTL 11012dd, 1.6 GHz grade with SLVT x1 spares, clean rebuild (``make GRADE=cisticola_attn_1g6 release``)
     - GDS, SIGNOFF PASS, own checks pass
     - +12.2 (sign-off +15.6)
     - 0
     - +6.1 (sign-off +3.3)
     - see below
     - 0
     - 38,508, 69%
     - :doc:`22_release_2_1`
   * - 24
     - RTL cc32466 (read-ordering repair), ``scan_en`` timed in shift mode; the three macros, each the whole flow from the RTL (``make signoff`` at b6a30b2)
     - GDS, SIGNOFF PASS, own checks pass, for all three
     - 1.4 GHz +21.2 (sign-off +25.2), 1.6 GHz +14.2 (+20.0), derivative +11.8 (+16.8)
     - 0
     - +6.2 (sign-off +2.0), +6.2 (+3.2), +6.1 (+4.4)
     - see below
     - 0
     - 37,971, 68%; 38,518, 69%; 19,596, 68%
     - :doc:`24_read_order_layouts`

Run 9 rebuilt the held-row survivor of the mutant check and made no layout, so it has no row in this table.
Its record is "Run 9: the held-row mutant rebuilt".
Run 13 made the CI equivalence step pass on the ECO netlist and made no new layout either; its record is "Run 13: CI's equivalence step on the ECO netlist".
Run 14 timed release 1.3's layout at 1.6 GHz and tried the threshold swap on it without writing a layout; its record is "Run 14: release 1.3's layout at 1.6 GHz".
Runs 15 and 16 are of the 1.6 GHz grade, whose slack is at 625 ps.
Run 17 and later runs of the derivative have seven SRAMs (9,983 um2 of macros) in a core of 28,695 um2.
Run 19 timed the views of releases 1.3, 2.0 and 3.0 flat and made no layout; its record is "Run 19: flat timing of the abutted row".
Run 20 signed off the derivative against its new die-area goal with the layout of release 3.0, byte for byte, so it has no row either.
Runs 21 and 22 are of the 1.6 GHz grade. The routed ECO stage's incremental global route reported 28 (run 21) and 32 (run 22) tracks of overflow left in the routes kept in memory, and detailed routing ended with no violation.
Run 23 signed off all three configurations at one commit of main (2b08635) and rebuilt the layouts of releases 1.3, 2.1 and 3.0 byte for byte, so it has no row either; its record is "Run 23: every macro signed off at one commit of main".
Run 24 laid out all three configurations again. The global route of the routing stage left 39, 39 and 2 gcell edges over their adjusted capacity, all with free tracks, and detailed routing ended with no violation in each.
