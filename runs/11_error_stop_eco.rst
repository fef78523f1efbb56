Run 11: the error stop as an ECO of release 1.2
===============================================

RTL freeze 1.3 adds ``ERROR_STOP`` (the interface note, Error stop).
We wrote its logic difference against freeze 1.1 by hand as a gate patch on the nets of release 1.2's routed layout (``flow/error_stop_patch.txt``): two register bits with their write and read decodes, the OKAY responses for 0x080, and the stop term of each pipe.
``scripts/eco_map.py`` maps each gate onto the nearest free spare of its function, and writes the map (``flow/error_stop_map.tsv``) with the spare, its place and the nets that it joins.
The ECO stage (``flow/error_stop_eco.tcl``) loads 1.2's routed database, takes the used spares off their ties, cuts and joins the nets of the map, removes the wires of every touched net, routes them again with the incremental global route and the detailed router, and checks the spares that are left.
Every patch below was one run of that stage on the same start layout (the DEF of the working build has the MD5 of release 1.2's), at 4 threads, in about four minutes.
Each routed with no router violation and no antenna violation, and held hold at +6.0 ps.

The sign-off ``equiv`` check proved the patched netlist of attempt 6 equal to the synthesized RTL of freeze 1.3 (6 of 6 items, 93 s), with ``structure`` and ``crossings`` passing on it too, so the patch's logic was right, and the attempts differ in the cells and places that carry it.

Attempts
--------

The figures are the flow's own report at SS on the extracted layout (release 1.2's own figure: +13.0 ps, with +129.7 ps in the ``ctl_clk`` group).
Attempts 1 to 11 and 13 used spares alone, attempt 12 added new cells.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - spares
     - nets rerouted
     - worst setup, ps
     - ``ctl_clk`` group
     - ``clk`` group
   * - 1
     - each gate on the nearest spare; an inverter and a NOR2 on each late old D net
     - 50
     - 146
     - -164.6
     - -164.6
     - -40.4
   * - 2
     - an AO22 with its B inputs on the tie as a one-stage AND on each late old D net; the stop taken from the stop register's QN in one AO22
     - 44
     - 139
     - -32.9
     - -32.9
     - +12.9
   * - 3
     - the stop into the existing AND of enable and hold: enable and hold together on its A input, an OAI21 of the errors on its B input
     - 46
     - 143
     - -16.9
     - -16.9
     - +12.9
   * - 4
     - 3, with spare buffers taking over the far scan links of three error flip-flops
     - 49
     - 148
     - -14.5
     - -14.5
     - +12.8
   * - 5
     - the two halves of each error OR merged in that AND through an AOI21 and a NAND2, bits paired by place
     - 51
     - 153
     - -27.0
     - -27.0
     - -23.8
   * - 6
     - 4, with the idle NOR2 and the AND before it replaced by one AOI21 that takes over the NOR2's loads
     - 51
     - 152
     - -11.9
     - -11.9
     - +12.9
   * - 7
     - 6, with the OAI21 and AOI21 duplicated, spares by the greedy map
     - 55
     - 156
     - -84.4
     - -84.4
     - -24.9
   * - 8
     - 6, with only the AOI21 duplicated, in both pipes
     - 53
     - 156
     - -46.5
     - -46.5
     - +12.7
   * - 9
     - 8 in pipe 0 only
     - 52
     - 153
     - -16.7
     - -16.7
     - +12.7
   * - 10
     - 6, with pipe 0's error bits paired by place
     - 51
     - 153
     - -94.1
     - -94.1
     - -30.5
   * - 11
     - 6 on its own spares, with a second OAI21 for pipe 0's AND
     - 52
     - 153
     - -16.6
     - -16.6
     - +12.8
   * - 12
     - 6, with the four stop gates of each pipe as new x1 cells and placement frozen (not taken)
     - 43 and 8 new
     - 151
     - +12.9
     - +38.2
     - +12.9
   * - 13
     - spares named in the patch: each pipe's AO331 load with its own OAI21 and AOI21, copies for the other idle loads
     - 55
     - 156
     - -42.6
     - -42.6
     - +12.7
   * - 14
     - 13, with the AO32 loads joined to the AO331's AOI21, an AOI22 standing in for the OAI21 of each AND, and copies for the read status alone
     - 55
     - 156
     - +7.3
     - +18.8
     - +7.3

Every failing path started at an error flip-flop of the core and ended at a ``ctl_clk`` register of the slave (``state``, ``bias_stage``, ``write_error``).
The stop enters the idle status, which decides whether a ``SCORE_SCALE`` write or a bias commit is legal, and that decision reaches the slave's state and register enables through about 400 ps of the existing logic.
The core launches on ``clk``, so the path has one period of 714 ps, where the hold register, which took the same way before, had two.
The error flip-flops stand up to 35 um from the AND and the idle NOR2, and the spare groups 24 x 21.6 um apart, so only two groups (``control3`` and ``g4_7``) lie within 10 um of that logic.

Attempt 6 came within 11.9 ps, and the paths through each of the idle loads showed where the time went:

::

    THROUGH _179769_/B3 slack -11.86 to u_regs.state[2]$_SDFFE_PP0P_/D
    THROUGH _179797_/A2 slack 6.64 to u_regs.bias_stage[42]$_SDFFE_PP0P_/D
    THROUGH _189015_/B1 slack 178.49 to u_regs.read_data[0]$_SDFFE_PP0P_/D
    THROUGH _179769_/A3 slack -10.75 to u_regs.bias_stage[42]$_SDFFE_PP0P_/D
    THROUGH _188896_/B1 slack 200.06 to u_regs.read_data[0]$_SDFFE_PP0P_/D

The AO331 and AO32 loads are on the write decision, and the others only feed the ``PIPE_STATUS`` read data.
The xp5 AOI21 drove all of them with a slew of 77 ps, the OAI21 ahead of it also drove the AND, and pipe 1's AOI21 stood 22 um away.
The greedy map of attempts 7 to 10 gave the two groups' cells to whichever gate came first, so we named the spares in the patch from then on.
Attempt 13 gave the AO331 alone its own gates and left the AO32 on a copy, which then failed by 42.6 ps.
Attempt 14 puts both pipes' write-decision loads on an OAI21 and an AOI21 of their own in ``control3`` and ``g4_7``, drives each AND from an AOI22 whose two pairs share the stop (an OAI21 by another name, since those groups have no third one), and serves the read status from copies farther away.

Attempt 12, which made the eight critical gates new cells with placement frozen, met timing first, and a release run of it was started and stopped once attempt 14 closed in metal alone.
That run had rebuilt release 1.2 from its commit, applied the ECO with the same figures as above, and passed ``frozen`` with placement kept and 8 cells added.
The new-cell path of the ECO stage and the map (``new=`` in the patch) stays for a change that the spares can't carry.

Result
------

Release 1.3 takes attempt 14: 53 spare gates and both control-group flip-flops, no new cell, 156 nets rerouted, setup +7.3 ps and hold +6.0 ps in the flow's report.

::

    ECO nets left without a load and removed: _066286_ _086432_
    ECO 55 spares used, 156 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    worst slack max 7.30
    worst slack min 6.04

The sign-off checks ``equiv`` (against the synthesized RTL of freeze 1.3), ``structure``, ``crossings`` and ``frozen`` passed on this layout in the working build:

::

    PASS  equiv        6 of 6 items passed, 160 s
        pass registers: 22155 of 22155 registers' next states proved equal to the synthesised netlist
    PASS  frozen       9 of 9 items passed, 194 s
        pass base_layers: 0 changes
        pass clock_tree: 0 changes
    figures: crossings=2 cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=179

``scripts/mask_diff.py`` found 13 of the 46 GDS layers changed against release 1.2, M1 to M7 and V1 to V6, and no base layer.
M1 changes only by the pads of new V1 vias.
The whole sign-off and the own checks are in the release run of 1.3.
