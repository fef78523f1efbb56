Run 3: frozen RTL, slew repair after hold
=========================================

The pipe changes of 2d9528f launch the bias macro's chip enable from a flip-flop, give the normalizer a registered leading one, and shift the normalizer sum with one-hot selects.
Synthesis went from 105,308 to 102,037 cells, and the sustained workload from 16,762 to 16,650 cycles per window.
The flow of 8d0e9de repairs slew after the hold buffers and hold once more after that.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - synthesized cells
     - 105,308
     - 102,037
   * - final WNS, flow (ps)
     - +23.7
     - +15.9
   * - final hold WNS, flow (ps)
     - +7.6
     - +7.1
   * - sign-off slack items
     - 36 of 36
     - 36 of 36
   * - slew misses at SS
     - 108
     - 3
   * - hold buffers
     - 8,232
     - 15,434

The rebuild was repeated from the netlist in a second folder and gave a byte-identical final DEF, so the flow repeats exactly at 4 threads.

The three slew misses left (worst ``hold25346/Y``, 348 ps against 320 ps) are HB1 hold buffers added by the second hold pass on long wires.
The flow now runs the electrical repair once more after that pass, with a 20% margin because the extracted wires are slower than the global-route estimate (run 4).

The hold buffer count is three times the plan's budget of about 5,400.
Most of them sit on the 2,184 SRAM inputs, which need about 55 ps of hold at FF with the 10% derate of the typical-only macro view, and on the 537 west bus inputs with their 0 ps minimum delay.
They fit the 69% utilization and route clean, so they stand, but the budget in the plan was too small.

The Liberty models of this layout agree with full timing of the routed block within 0.7 ps at SS, TT and FF, and the four-instance array built from them has 254 ps of setup and 193 ps of hold slack between instances at SS, and 484 ps and 80 ps at FF.
