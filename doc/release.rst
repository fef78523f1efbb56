Releases
========

Each release stays at its own commit. Releases 1.4, 2.2 and 3.1 are the current macros, all three signed off at one commit of main, b6a30b2 (run 24).

Releases 1.4, 2.2 and 3.1
-------------------------

Releases 1.4, 2.2 and 3.1 carry two repairs into every macro: the 1.4 GHz and 1.6 GHz grades of ``cisticola_attn`` and the one-pipe derivative ``cisticola_attn_p1``.

- The AXI4-Lite slave no longer takes a read while one half of a write is held, so a read waits for every write whose address or data was presented before it or in the same cycle (interface note, Register map). Before, a read presented behind a second write's address was served ahead of that write and returned the old value.
- Shift mode times ``scan_en`` like the other scan inputs, a fifth of the 10 ns period on ``clk``, where it was held at 1 by case analysis and bounded in no mode. Its tree meets the bound with nanoseconds to spare.

Each layout is new, from the whole flow on the RTL; release 1.4 is no longer an ECO of release 1.2, so all its masks change.
Outlines, pins, pin order and supply straps are those of releases 1.3, 2.1 and 3.0, and the two-pipe grades' pins equal release 1.3's.
Clock arrivals, array margins and crossing bounds are each release's own (integration notes); release 1.4 allows ``ctl_clk`` at most 9.3 ps of lead on ``clk`` at an instance, against 16.6 ps for release 1.3.
Releases 1.3, 2.1 and 3.0 stay as they are at their commits, with the read-ordering fault.

Source and sign-off of 1.4, 2.2 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.4
     - 2.2
     - 3.1
   * - macro and grade
     - ``cisticola_attn``, 1.4 GHz, ``signoff/cisticola_attn.toml``
     - ``cisticola_attn``, 1.6 GHz, ``signoff/cisticola_attn_1g6.toml`` with ``grades/cisticola_attn_1g6.tcl``
     - ``cisticola_attn_p1``, 1.4 GHz, ``signoff/cisticola_attn_p1.toml`` with ``grades/cisticola_attn_p1.tcl``
   * - commit
     - b6a30b2
     - b6a30b2
     - b6a30b2
   * - RTL
     - freeze 1.3 with the read-ordering repair (cc32466)
     - the same
     - the same, with the top ``rtl/cisticola_attn_p1.sv``
   * - layout
     - the whole flow from the RTL, no threshold swap
     - the whole flow from the RTL at 625 ps, with the threshold swap stage and the SLVT x1 spares
     - the whole flow from the RTL, with the floorplan of the plan's Derivative section
   * - sign-off run
     - ``make signoff`` in a clean checkout of b6a30b2, three side by side: SIGNOFF PASS, 28 checks passed each, and every own check passed (run 24)
     - as 1.4
     - as 1.4
   * - routed DEF, MD5
     - 385cd7cdf56dca701f453c8446a11e1d
     - 3e08783ff1dc0cfde18f20305cf78c88
     - da41d413d368d65c73e5444bf88087c4
   * - views
     - ``build/cisticola_attn/views`` of that run
     - ``build/cisticola_attn_1g6/views``
     - ``build/cisticola_attn_p1/views``

.. image:: layout_p1.png
   :alt: routed layout of the one-pipe derivative, Q, K and V macros along the north edge and the bias macro on the south edge

The picture is the derivative of release 3.1 (139.2 x 208.8 um, ``make GRADE=cisticola_attn_p1 pictures doc/layout_p1.png``) at the scale of the two-pipe picture in the README, drawn from the final layout of run 24: the six Q, K and V macros along the north edge, the bias macro on the south edge, and the logic below the row.

The view tables were written by ``make release-record`` on that run's build after it ended; ``--record`` had rewritten ``runs/signoff.csv`` with the run's figures, the one changed file that the tables name.

Targets and results of 1.4, 2.2 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from run 24 (commit b6a30b2) and its own checks. Requirements in brackets are the 1.6 GHz grade's or the derivative's where they differ.

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - 1.4
     - 2.2
     - 3.1
     - status
   * - clock at SS, 0.63 V, 100 C
     - 714 ps [625 ps], setup uncertainty 21 ps, 5% OCV
     - setup +25.2 ps over 116,406 endpoints, both modes
     - +20.0 ps over 116,406
     - +16.8 ps over 63,775
     - met
   * - hold at FF
     - hold uncertainty 8 ps
     - +2.0 ps, at an SRAM data input (estimate)
     - +3.2 ps, the same
     - +4.4 ps, the same
     - met
   * - bus and AXI4-Lite port budgets
     - 250 ps and 785 ps in and out
     - sign-off ``sdc`` and ``slack`` pass; port skew 13.8 ps at SS against 35.7
     - pass; 13.2 ps against 31.2
     - pass; 12.3 ps against 35.7
     - met
   * - ``scan_en`` in shift mode
     - a fifth of 10 ns on ``clk``, minimum 0, at SS and FF
     - setup +5.90 ns at SS (sign-off), hold +90.5 ps at FF (``scripts/scan_enable_paths.tcl``)
     - +6.36 ns, +66.8 ps
     - +6.22 ns, +86.4 ps
     - met
   * - clock insertion delay, latest sink at SS, TT, FF
     - at most 380 ps
     - 301.2, 224.7, 185.3 ps (``make check-clock-tree``)
     - 307.6, 224.8, 185.5 ps
     - 281.9, 209.8, 172.7 ps
     - met
   * - clock skew over all sinks at SS, TT, FF, both modes
     - at most 60 ps
     - 36.1, 26.4, 23.2 ps
     - 42.3, 26.0, 22.1 ps
     - 30.0, 22.0, 18.5 ps
     - met
   * - SLVT share
     - at most 28% of cells
     - 1.1%, 1,265 cells, all in the clock tree (``make check-vt``)
     - 2.3%, 2,749, 1,340 of them in the clock tree
     - 1.1%, 701, all in the clock tree
     - met
   * - outline
     - 194.076 x 291.114 um, at most 56,500 um2 [derivative 139.212 x 208.818 um, at most 29,100 um2]
     - 56,498 um2, 63.1% at the floorplan, 67.0% placed (``make check-floorplan``)
     - 56,498 um2, 64.1%, 67.9%
     - 29,070 um2, 63.0%, 67.4%
     - met
   * - pins
     - two-pipe grades identical to release 1.3's; every east bus pin level with its west partner
     - ``PINS EQUAL: 1221 pins`` (``make check-pins-release``), 537 pairs level
     - the same
     - 537 pairs level (``make check-abstract``)
     - met
   * - layers
     - signals M1 to M7, power on M8 and M9
     - sign-off ``routing``: 0 nets above M7, supply pins on M9
     - the same
     - the same
     - met
   * - workload power at TT
     - at most 135 mW [1.6 GHz 154, derivative 67.5]
     - 120.72 mW (estimate, the SRAM view is typical only)
     - 137.36 mW
     - 63.57 mW
     - met
   * - static IR drop
     - within 2% per rail at 1.5 mW per SRAM
     - VDD 1.15%, VSS 1.05% (estimate)
     - 1.46%, 1.43%
     - 1.18%, 1.02%
     - met
   * - throughput
     - at most 17,000 cycles per head per window
     - 16,655 (``bench_window_cycles``)
     - 16,655
     - 16,641
     - met
   * - size
     - about 80,000 cells and 14 SRAMs [derivative at most 110,000 cells, 7 SRAMs]
     - 101,612 synthesized cells, 14 SRAMs
     - 108,148, 14 SRAMs
     - 54,052, 7 SRAMs
     - two-pipe over the estimate
   * - Liberty models at SS, TT and FF
     - port setup, hold and clock-to-output within 5 ps of full timing
     - within 1.29 ps (``make check-liberty``)
     - within 1.29 ps
     - within 0.74 ps
     - met
   * - abutted instances from the models
     - setup and hold met at SS and FF; four [derivative eight]
     - between instances +176.65 and +161.63 ps at SS, +427.96 and +68.94 ps at FF (``make check-array``, estimate)
     - +166.31 and +157.52, +371.42 and +67.90 ps
     - +212.24 and +167.55, +442.56 and +72.78 ps
     - met
   * - abutted instances, flat
     - setup at SS and hold at FF met, from the routed netlist and each instance's SPEF
     - between instances +177.42 and +68.99 ps, inside an instance +21.21 and +6.14 ps (``make check-flat-array``, estimate)
     - +167.10 and +67.90, inside +15.12 and +6.13 ps
     - +213.05 and +72.79, inside +12.01 and +6.08 ps
     - met
   * - DRC
     - sign-off ``drc`` on a fifth of the die's 10 um windows
     - 0 judged markers, 53,851 markers in rules that stock blocks break too, and the GDS holds every wire, via, pin and cell of the database
     - 0, 53,901
     - 0, 26,679
     - met
   * - LVS
     - sign-off ``lvs``
     - 0 opens of 122,099 nets, 0 shorts, 0 of 1,221 ports without a label, 0 n-wells without a tap
     - 0 of 126,955, 0, 0, 0
     - 0 of 65,726, 0, 0, 0
     - met
   * - scan
     - 16 chains at 100 MHz, 15 on ``clk`` within 10%, one on ``ctl_clk``, and the flush
     - 15 chains of 1,449 or 1,450 and one of 409, 0 wrong bits (``make scan-flush``)
     - the same
     - 15 of 779 or 780 and one of 391, 0 wrong bits
     - met
   * - spare cells
     - the plan's cells, at most 35 um from logic and 30 um from control registers
     - 1,092 intact; 32.0 and 22.5 um
     - 1,092, SLVT x1 logic spares; 32.0 and 26.1 um
     - 816; 23.7 and 16.3 um
     - met
   * - hold cells
     - at most 3,000 [derivative 2,000]
     - 2,587
     - 2,477
     - 1,615
     - met
   * - metal-only change of the error stop's size at 625 ps
     - 1.6 GHz grade only
     - 
     - the spare plan met it on the grade's layout of RTL freeze 1.1 (run 21); not tried on release 2.2
     - 
     - met (run 21)

Views of 1.4, 2.2 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Each view is listed with its size and SHA-256.

Release 1.4:

.. include:: ../runs/release_views_1_4.rst

Release 2.2:

.. include:: ../runs/release_views_2_2.rst

Release 3.1:

.. include:: ../runs/release_views_3_1.rst

Known limits of 1.4, 2.2 and 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF is +2.0, +3.2 and +4.4 ps in the block alone, at SRAM data inputs, and rests on the typical-only SRAM view.
- With no driving cell and 0 ps of input delay, hold at FF misses by up to 1.93 ps (1.4) and 2.26 ps (2.2) at AXI4-Lite inputs; the chip drives them no faster than ``BUFx4_ASAP7_75t_R`` (integration notes, Not checked).
- No metal-only change was tried on these layouts. The spares of releases 1.4 and 3.1 are the weak ones of release 1.2's plan, and those of release 2.2 the SLVT x1 plan of release 2.1.
- The derivative's timing models carry arcs from ``scan_mode`` that the chip's case analysis must remove.
- The four surviving mutants of the sign-off check in the two-pipe grades, the typical-only SRAM views and the views' SPEF, about 8% above sign-off's extraction, stand as in the earlier releases.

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

A first release run at 05592da built the same layout (the same routed DEF), and two of its own checks failed for faults in the checks themselves: the Makefile gave every grade release 1.3's ECO map, and the bad input of the spare check assumed xp5 spares. fba83c9 and 76dd29c fix them, and the release was run again clean at 76dd29c (run 22).

Targets and results of 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this table come from the release run of 76dd29c (release 2.1, run 22) and its own checks, unless a row says otherwise; release 2.0's are in run 16.

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - measured
     - status
   * - clock at SS, 0.63 V, 100 C
     - 625 ps (``ctl_clk`` 1,250 ps), setup uncertainty 21 ps, 5% OCV
     - setup slack +15.6 ps over 94,248 endpoints, both modes
     - met
   * - hold at FF
     - hold uncertainty 8 ps
     - hold slack +3.3 ps
     - met
   * - bus port budgets
     - 250 ps in and out, abutted neighbour
     - sign-off ``sdc`` and ``slack`` pass, port skew 14.1 ps at SS
     - met
   * - AXI4-Lite budgets
     - 785 ps in and out
     - sign-off ``sdc`` and ``slack`` pass
     - met
   * - clock insertion delay
     - at most 380 ps
     - 308.7 ps at SS, 229.2 ps at TT, 188.2 ps at FF (``make check-clock-tree``)
     - met
   * - clock skew, all sinks
     - at most 60 ps
     - 29.0 ps at SS, 23.5 ps at TT, 23.3 ps at FF, in ``func`` and ``shift``, SRAM clock pins and spare flip-flops included (``make check-clock-tree``; run 22's record gave 27.7 ps at SS, ``clk`` alone, and run 23 corrected it)
     - met
   * - SLVT share
     - at most 28% of cells
     - 2.2% (2,680 cells), 1,274 of them in the clock tree and 762 spares (``make check-vt``)
     - met
   * - outline
     - release 1.3's, die area at most 56,500 um2
     - 194.076 x 291.114 um (56,498 um2), 64.0% at the floorplan, 67.8% placed (``make check-floorplan``)
     - met
   * - pins
     - identical to release 1.3's: shapes, layers, places and order
     - ``PINS EQUAL: 1221 pins`` against the table of release 1.3's abstract (``make check-pins-release``); 537 bus pairs level (``make check-pins``, ``make check-abstract``)
     - met
   * - layers
     - signals M1 to M7, power on M8 and M9
     - signals routed on M2 to M7, supply pins on M9 (sign-off ``routing``)
     - met
   * - workload power at TT
     - at most 154 mW
     - 136.59 mW, sign-off ``power`` and goal (estimate, the SRAM view is typical only); leakage 1.96 mW
     - met
   * - static IR drop
     - within 2% per rail at 1.5 mW per SRAM
     - VDD 1.49%, VSS 1.48% at 136.6 mW (estimate)
     - met
   * - throughput
     - at most 17,000 cycles per head per window
     - 16,655 (``bench_window_cycles``, sustained workload)
     - met
   * - size
     - about 80,000 cells and 14 SRAMs, ``PIPES`` 1 to 2
     - 107,873 synthesized cells at 625 ps, 14 SRAMs, ``PIPES`` = 2
     - over the estimate
   * - Liberty models at SS, TT and FF
     - port setup, hold and clock-to-output within 5 ps of full timing
     - within 5 ps at every corner (``make check-liberty``)
     - met
   * - four abutted instances
     - setup and hold met at SS and FF from the models
     - between instances +127.34 and +170.55 ps at SS, +366.85 and +76.58 ps at FF (``make check-array``, estimate)
     - met
   * - four abutted instances, flat
     - setup and hold met at SS and FF, timed from the routed netlist and each instance's SPEF
     - between instances +128.13 ps setup at SS and +76.58 ps hold at FF, inside an instance +12.16 and +6.09 ps (``make check-flat-array``, estimate); release 2.0's views gave +103.80 and +75.76, and +10.22 and +5.98 (run 19)
     - met
   * - DRC
     - as for the 1.4 GHz grade
     - sign-off ``drc`` passes: 0 judged markers, 53,322 markers in 14 rules that stock blocks break too, and the GDS holds every wire, via, pin and cell of the database
     - met
   * - LVS
     - as for the 1.4 GHz grade
     - sign-off ``lvs`` passes: 0 opens of 127,304 nets, 0 shorts, 0 of 1,221 ports without a label, 0 n-wells without a tap
     - met
   * - scan
     - 16 chains at 100 MHz, 15 on ``clk`` within 10%, one on ``ctl_clk``, and the flush
     - 15 chains of 1,449 to 1,450 flip-flops and one of 409, spare flip-flops included, all flushed with 0 wrong bits (``make scan-flush``)
     - met
   * - spare cells
     - the plan's 1,092, reach at most 35 um from logic and 30 um from control registers
     - 1,092 intact, logic spares SLVT of x1 drive or more; 32.1 um and 20.9 um (placement script, ``make check-spares``)
     - met
   * - metal-only change of the error stop's size
     - closes at 625 ps through the spares (plan, Spare cells of the grade)
     - trial on the grade's layout of RTL freeze 1.1: +8.9 ps setup and +4.0 ps hold at sign-off, 0 cells added, moved or resized, equal to RTL freeze 1.3, error stop testbench 4 of 4 (run 21); -43.2 ps with release 2.0's spares
     - met
   * - hold cells
     - plan budget of 3,000
     - 2,401 cells
     - met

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

No RTL file of the two-pipe macro changed for the derivative, and the 1.6 GHz grade built from the derivative's flow gives release 2.0's routed DEF byte for byte (run 17).

Targets and results of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this table come from the release run of 2309709 (release 3.0, run 18) and its own checks, unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - measured
     - status
   * - clock at SS, 0.63 V, 100 C
     - 714 ps, setup uncertainty 21 ps, 5% OCV
     - setup slack +20.0 ps over 51,694 endpoints, both modes
     - met
   * - hold at FF
     - hold uncertainty 8 ps
     - hold slack +4.0 ps, at an SRAM data input (estimate)
     - met
   * - bus and AXI4-Lite port budgets
     - 250 ps and 785 ps in and out
     - sign-off ``sdc`` and ``slack`` pass
     - met
   * - bus pass-through
     - exactly three cycles, as in the two-pipe macro
     - checked on every beat by the testbench, sign-off ``bench``
     - met
   * - clock insertion delay
     - at most 380 ps
     - 269.4 ps at SS, 200.3 ps at TT, 164.3 ps at FF (``make check-clock-tree``)
     - met
   * - clock skew, all sinks
     - at most 60 ps
     - 27.1 ps at SS, 20.7 ps at TT, 18.1 ps at FF, in ``func`` and ``shift`` (``make check-clock-tree``)
     - met
   * - SLVT share
     - at most 28% of cells
     - 1.1% of 61,415 cells, all 689 in the clock tree (``make check-vt``)
     - met
   * - outline
     - 3:2, west and east long, 63% starting utilization of the derivative's own netlist
     - 139.212 x 208.818 um, 63.2% at the floorplan, 67.5% placed (``make check-floorplan``)
     - met
   * - die area
     - at most 29,100 um2
     - 29,070 um2, sign-off ``goals`` (run 20, the same layout as release 3.0)
     - met
   * - memories
     - seven SRAMs: Q, K and V in two 256x128 each, the bias table in one 64x256
     - seven, in the plan's Derivative floorplan (``make check-floorplan``)
     - met
   * - layers and static IR drop
     - signals M1 to M7, power on M8 and M9, at most 2% per rail at 1.5 mW per SRAM
     - sign-off ``routing``; VDD 1.28%, VSS 1.14% at 63.3 mW (estimate)
     - met
   * - bus pins
     - M4 and M6, each east pin level with its west partner, control on the north edge
     - 537 pairs level on the LEF abstract (``make check-abstract``)
     - met
   * - scan
     - 16 chains at 100 MHz with the flush
     - 15 ``clk`` chains of 779 or 780 flip-flops and one ``ctl_clk`` chain of 391, flushed (``make scan-flush``)
     - met
   * - spare cells
     - the plan's density, at most 35 um from logic and 30 um from control registers
     - 816 cells in 40 groups, 23.5 um and 14.1 um
     - met
   * - hold cells
     - within the plan's budget of 2,000
     - 1,478
     - met
   * - workload power at TT
     - at most 67.5 mW
     - 63.34 mW, sign-off ``power`` and goal (estimate, the SRAM view is typical only)
     - met
   * - throughput
     - one score per cycle, at most 17,000 cycles per head per window
     - 16,641 (``bench_window_cycles``, sustained workload)
     - met
   * - size
     - cell ceiling 110,000 (estimate about 55,000)
     - 54,505 synthesized cells, 7 SRAMs
     - met
   * - Liberty models at SS, TT and FF
     - within 5 ps of full timing
     - within 0.84 ps at every corner (``make check-liberty``)
     - met
   * - eight abutted instances
     - setup and hold met at SS and FF from the models
     - between instances +206.88 and +150.72 ps at SS, +441.26 and +69.47 ps at FF (``make check-array``, estimate)
     - met
   * - eight abutted instances, flat
     - setup and hold met at SS and FF, timed from the routed netlist and each instance's SPEF
     - between instances +207.49 ps setup at SS and +69.54 ps hold at FF, inside an instance +14.64 and +6.17 ps (``make check-flat-array``, run 19, estimate)
     - met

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

It needed no RTL change: synthesis at 625 ps, setup repair and the threshold swap stage closed it with 1.5% SLVT cells (plan, section Timing budgets, Speed grade).
Commits after db86588 add the derivative and, from release 2.1, the new spare plan, and change no two-pipe RTL, so release 2.0 still builds from its own commit.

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

No base layer and nothing above M7 changes.
Up to def1304 main built release 1.3 as the ECO of release 1.2 (``make gds``), and CI did so on every run; run 23 signed it off that way at 2b08635.

Targets and results of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures in this table come from the release run of 41211bf (release 1.3, run 12) and its own checks, unless a row says otherwise; release 1.2's are in run 10.

.. list-table::
   :header-rows: 1

   * - target
     - requirement
     - measured
     - status
   * - clock at SS, 0.63 V, 100 C
     - 714 ps, setup uncertainty 21 ps, 5% OCV
     - setup slack +17.8 ps over 94,244 endpoints, both modes
     - met
   * - hold at FF
     - hold uncertainty 8 ps
     - hold slack +3.7 ps
     - met
   * - bus port budgets
     - 250 ps in and out, abutted neighbour
     - sign-off ``sdc`` and ``slack`` pass, port skew 17.0 ps at SS against 35.7 ps
     - met
   * - AXI4-Lite budgets
     - 785 ps in and out
     - sign-off ``sdc`` and ``slack`` pass
     - met
   * - clock insertion delay
     - at most 380 ps
     - 310.8 ps at SS, 227.4 ps at TT, 186.1 ps at FF (``make check-clock-tree``)
     - met
   * - clock skew, all sinks
     - at most 60 ps
     - 46.4 ps at SS, 30.1 ps at TT, 24.3 ps at FF, in ``func`` and ``shift``, SRAM clock pins behind their gates and spare flip-flops included (``make check-clock-tree``)
     - met
   * - SLVT share
     - at most 28% of cells
     - 1.1% of 112,996 cells in the final layout, clock tree only (``make check-vt``)
     - met
   * - outline
     - 3:2, west and east long, 63% starting utilization, die area at most 56,500 um2
     - 194.076 x 291.114 um (56,498 um2), 63.0% at the floorplan, 67.7% routed (standard cells and macros over the 55,975 um2 core)
     - met
   * - layers
     - signals M1 to M7, power on M8 and M9
     - signals routed on M2 to M7, supply pins on M9 (sign-off ``routing``, ``make check-pins``)
     - met
   * - workload power at TT
     - at most 135 mW (release 1.0: 150.5 mW)
     - 120.18 mW, sign-off ``power`` and goal (estimate, the SRAM view is typical only); the spares take about 0.1 mW, the clock pins of their flip-flops
     - met
   * - static IR drop
     - within 2% per rail at 1.5 mW per SRAM
     - VDD 1.25%, VSS 1.35% at 120.2 mW (estimate)
     - met
   * - bus pins
     - M4 and M6, each east pin level with its west partner, control on the north edge
     - 537 pairs level, 0 failures on the DEF and the LEF abstract (``make check-pins``, ``make check-abstract``)
     - met
   * - throughput
     - at most 17,000 cycles per head per window
     - 16,655 (``bench_window_cycles``, sustained workload)
     - met
   * - size
     - about 80,000 cells and 14 SRAMs, ``PIPES`` 1 to 2
     - 101,355 synthesized cells in the layout (release 1.2, RTL freeze 1.1), 14 SRAMs, ``PIPES`` = 2
     - over the estimate
   * - Liberty models at SS, TT and FF
     - port setup, hold and clock-to-output within 5 ps of full timing
     - within 5 ps at every corner (``make check-liberty``); within 1.28 ps in release 1.2
     - met
   * - four abutted instances
     - setup and hold met at SS and FF from the models
     - between instances +202.8 and +158.4 ps at SS, +441.9 and +66.6 ps at FF (``make check-array``, estimate)
     - met
   * - four abutted instances, flat
     - setup and hold met at SS and FF, timed from the routed netlist and each instance's SPEF
     - between instances +203.41 ps setup at SS and +66.55 ps hold at FF, inside an instance +7.65 and +6.02 ps (``make check-flat-array`` on release 1.3's views rebuilt from main, equal by checksum, run 19, estimate)
     - met
   * - DRC
     - the flow's KLayout deck, run by sign-off on a fifth of the die's 10 um windows (120 of 600), finds no marker of a rule that stock blocks keep; markers of the rules that stock blocks also break are counted and not judged
     - sign-off ``drc`` passes: 0 judged markers, 52,389 markers in rules that stock blocks break too, and the GDS holds every wire, via, pin and cell of the database
     - met
   * - LVS
     - every cell's layout is its library's, and the GDS's metal and vias connect every pin and port to the net that the database gives it, supplies included, with no short, no unlabelled port and every n-well on a tap (no devices are extracted)
     - sign-off ``lvs`` passes: 0 opens of 122,014 nets, 0 shorts, 0 of 1,221 ports without a label, 0 n-wells without a tap
     - met
   * - scan
     - 16 chains, 15 on ``clk`` within 10%, one on ``ctl_clk``
     - 15 chains of 1,449 to 1,450 flip-flops and one of 407, spare flip-flops included, all flushed with 0 wrong bits (``make scan-flush``)
     - met
   * - hold cells
     - plan budget of 3,000
     - 2,392 cells
     - met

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

With the fault script fixed (41211bf), all 20 bad inputs fail as they must on that run's build (run 10).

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

Rebuilding 1.0
~~~~~~~~~~~~~~

A clean checkout of bc4cd4b with an empty build folder rebuilds it with ``make release``, with the RTL of its own freeze (2d9528f) and its own flow.
Its copy of the limits has no power goal.
The sign-off command's ``lock`` check compares the checkout with a lock folder beside it, if there is one. The locked limits now hold the power goal of release 1.1, so such a comparison sees a different limits file; with no lock folder beside the checkout, ``lock`` has nothing to judge. Release 1.0 has not been rebuilt since release 1.1 was made.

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

Continuous integration
----------------------

``.ci/run`` runs ``make ci``, the test command of the README, in a fresh clone with an empty home folder.
Its record by commit:

- fc27c86: passed in 26 minutes, and 5035517 in 25 (run 13).
- 41211bf, release 1.3's commit: CI was not run on it. Its equivalence step fails there: the commits from 41211bf to ac418d1 change documents only, and on ac418d1 that step ended with no answer after 717 s, because the checker could not pair the two spare flip-flops that hold ``ERROR_STOP``. From fc27c86 the step gives them their RTL names in its copy of the netlist and proves it equal to the RTL in 35 s (run 13).
- db86588, release 2.0: passed in 30 minutes with both grades (run 16).
- eed1424: passed in 43 minutes, before the grades ran side by side, beside a release run (run 18).
- 76dd29c, release 2.1: CI builds both grades and the derivative, and runs the 1.6 GHz grade's and the derivative's steps beside the 1.4 GHz grade's, each at 4 threads. It passed in 27 minutes (function checks 1,060 s, the 1.6 GHz grade 501 s and the derivative 1,381 s beside them), while release 2.1's run shared the machine.
- 3701b65 (after run 23's commit 2b08635): passed in 30 min 4 s (1,804 s) on an otherwise idle machine, the first measure with nothing beside it, and 059bfe3 in 27 min 24 s (1,644 s), also alone (run 23).
- f45ac01 (run 24's commit b6a30b2 and one more script): passed in 31 min 17 s (1,877 s), with the last own checks of run 24 and two power reports beside it. The 1.4 GHz grade's flow step now builds from the RTL (248 s). 6fe8d9a (documents only after f45ac01): passed in 28 min 31 s (1,711 s) alone on the machine (run 24).
