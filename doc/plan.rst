Cisticola-ATTN plan
===================

Cisticola-ATTN is the windowed attention slice of the camera NPU.
Each head pipe computes attention over 2x8x8 windows of 128 tokens with head dimension 32, with a learned bias indexed by the query-key offset, online softmax and a weighted sum of V.
The block is hardened flat as ``cisticola_attn`` in ASAP7 at 1.40 GHz (714 ps) at SS, 0.63 V, 100 C, with ``PIPES`` head pipes (planned 2, accepted 1 to 2) and seven SRAMs per pipe.
Four instances abut west to east, two heads each, for the network's eight heads.
The ports, registers and resets are in the interface note.

Formats and arithmetic
----------------------

Every step below is exact integer arithmetic, and the reference model does the same steps.
``>>>`` is an arithmetic shift right, which rounds toward minus infinity.

Inputs
~~~~~~

An E4M3 byte has sign s (bit 7), exponent e (bits 6:3) and mantissa f (bits 2:0).
Its value is (-1)^s x M x 2^(E-10) with M = f for e = 0 and M = 8 + f otherwise, and E = max(e, 1).
The codes 0x7F and 0xFF are NaN; they set the NaN error and are used as M = 0.
The largest value is 448.

Dot product
~~~~~~~~~~~

For query q and key k the 32 products are
(-1)^(sq+sk) x Mq x Mk x 2^(Eq+Ek-2), in units of 2^-18.
Each has a magnitude below 2^36, and their sum D fits in a signed 42-bit integer, so the dot product is exact.

Score, bias and running maximum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SCORE_SCALE`` is an unsigned 16-bit value C in units of 2^-14.
The scaled score is signed Q8.8 in log2 units:

    score = sat16((D x C + 2^23) >>> 24)

where sat16 limits to -32768 to 32767.
The bias of query (tq, hq, wq) against key (tk, hk, wk) is the signed Q8.8 entry of row (dt + 1) x 15 + (dh + 7), position dw + 7, with dt = tq - tk, dh = hq - hk, dw = wq - wk.
The biased score is s = sat16(score + bias).

The running maximum m is a signed integer, the ceiling of the largest biased score so far:
c = (s + 255) >>> 8, which lies in -128 to 128.
For the first key of a query m = c and the shift is 0.
For every later key m' = max(m, c) and the shift is h = m' - m.

Probability
~~~~~~~~~~~

With d = s - 256 m' (at most 0), take I = d >>> 8 and F = d - 256 I (0 to 255), k = F >> 2 and r = F mod 4.
The exp2 table holds T[k] = floor(32768 x 2^(k/64) + 0.5) for k = 0 to 63, and T[64] = 65536.
The interpolated value is

    X = T[k] + (((T[k+1] - T[k]) x r) >> 2)

which lies in 32768 to 65535.
The probability is the unsigned Q1.11 value p = X >> (4 - I), and p = 0 when 4 - I is 16 or more.
A key with s = 256 m' gives p = 2048 (1.0), and the key that sets the maximum gives at least 1024.

P·V accumulate
~~~~~~~~~~~~~~

Each of the 32 lanes is a signed 32-bit value in units of 2^-15.
For V element (-1)^sv x Mv x 2^(Ev-10), the term is x = (-1)^sv x p x Mv, shifted as

    t = x << (Ev - 6)   for Ev of 6 or more
    t = x >>> (6 - Ev)  otherwise

which is p x v truncated toward minus infinity to 2^-15.
The normalizer sum l is unsigned in units of 2^-11.
With g = min(h, 31):

    first key:   a = t,              l = p
    later keys:  a = (a >>> g) + t,  l = (l >> g) + p

The lanes never overflow, since their magnitude is at most 128 x 448 x 2^15 = 1,879,048,192, and l lies in 1024 to 262,144.

Output
~~~~~~

Each output is o = a / (16 l), rounded once to BF16 with round to nearest, ties to even.
A lane of 0 gives +0.0 (0x0000).
Every other value has a magnitude between 2^-22 and 2^17, so the result is always a normal BF16 number, and no infinity or NaN can occur.

Pipeline and throughput
-----------------------

A pipe computes one score per cycle, with the keys in the inner loop.
Query i takes 128 consecutive cycles against keys 0 to 127, and the next query of the window follows at once. Consecutive windows have one idle cycle between them.
Each cycle the pipe reads one K word and one V word (two 128-bit macros each).
The Q word is read once per query and held for its 128 keys.

The stages, in order:

- K address and bias row address
- K word and bias row out of the SRAMs, into registers beside the logic
- 32 exact products, then the carry-save tree and the 42-bit sum
- scaling by ``SCORE_SCALE`` with rounding and saturation
- 15-way bias select, then the saturating add
- running maximum, a one-cycle loop on 9-bit integers
- d, exp2 table and interpolation, probability
- P·V products and shifts, then the accumulate, a one-cycle loop per lane
- hold register at the end of each query, and the normalizer, which has the next query's 128 cycles for 32 divides

The V read is issued late, so that each V word meets its probability without a 256-bit delay line.
Everything ahead of the two loops is feed-forward and pipelined as timing needs.

The memories are single-port.
A write of the next window into a K or V macro takes that macro for one cycle, and the whole read pipeline of that pipe holds for that cycle.
A Q write holds it only when it meets a Q read.
The stage registers are clock-gated by stage group, so a hold costs no multiplexers.
Budget per head per window:

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - scores, 128 x 128
     - 16,384
   * - K and V writes of the next window
     - 256 at most
   * - Q writes that meet a Q read
     - 128 at most
   * - window change, fill and drain
     - under 40
   * - total
     - under 16,808, against 17,000

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per pipe
     - organization
   * - Q, K, V
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 6
     - address {buffer, token index}; dimensions 0-15 in the low macro, 16-31 in the high one
   * - bias
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1
     - address (dt + 1) x 15 + (dh + 7), 45 rows used; entry dw + 7 in bits 16(dw+7)+15 to 16(dw+7); bits 255:240 written 0

The macros sit behind the wrappers ``sram_256x128`` and ``sram_64x256``.
Their shipped simulation models are replaced by our own (the 64x256 has only a stub, and the 256x128 model ORs writes).
A read returns the word after the clock edge, and the output holds through a write, through an edge with the chip enable low and while the macro's clock is gated.
The hold scheme and the bias row reuse rely on that.
The Liberty of both macros is one typical view, so the 10% derate of typical-only views applies, and timing figures that rest on it are estimates.

Every SRAM input (address, data, write enable, chip enable) is launched from a flip-flop placed beside its macro, with no logic in between.
That gives the 50 ps hold of the macros a clean path to repair at FF, and keeps the read address path short.

Clocks, resets and modes
------------------------

``clk`` drives the pipes, the bus spine and every SRAM, each SRAM through a clock gate of its own.
``ctl_clk`` drives the register slave.
The two come from one source with aligned rising edges, so every crossing between them is a synchronous single-cycle path timed at the 714 ps edge pair.
Configuration flip-flops on ``ctl_clk`` feed the core directly, and the core's sticky errors, status and acknowledges feed the slave directly.
The four-phase handshakes for error clears and bias commits exist so that neither the 2:1 ratio nor a reset of one side loses or invents an event.
The core's acknowledge flip-flop is reset one ``clk`` cycle after the rest of the core, so that an acknowledge is always seen by a ``ctl_clk`` edge before the core reset clears it.

Both trees are built to the same insertion delay, at most 380 ps, with at most 60 ps of skew over every sink, SRAM clock pins included.
Each SRAM clock pin hangs on its clock gate, which is placed beside the macro's clock pin, and the gates are sinks of the tree like every other clock gate.
The tree builder balances the gated leaves with the flip-flops, so the skew over every sink still counts the SRAM clock pins.
The builder gets a skew bound of 35 ps, because without one it spends skew on data paths, and every picosecond of it at FF costs hold cells.
The routed block has 42.7 ps of skew over all sinks at SS, with the SRAM clock pins on leaves of their own near the macros.

Each reset passes through two flip-flops on its own clock for assertion and release, and the flip-flops after them reset synchronously, since ASAP7's scan flip-flops have no asynchronous reset.
The scan bypass after the two flip-flops is built from kit cells, so that with ``scan_mode`` at 0 the raw reset meets a gate whose output is constant and reaches nothing but the first flip-flop.
In ``shift`` both clock ports run at 100 MHz, ``scan_mode`` is 1, the reset synchronizers are bypassed and the clock gates are open. ``scan_en`` is left free there and timed like the other scan inputs, a fifth of the period on ``clk``, since the tester drops it before each capture pulse and raises it after.
In ``func`` both scan inputs are 0 by case analysis.

Scan uses 16 chains, each in one clock domain: 15 on ``clk`` with lengths within 10% of each other, and one shorter chain on ``ctl_clk``.
Flip-flops are swapped to scan flip-flops after the floorplan, and chains are stitched by placement after the first global placement.
Once the tree is built, each chain is put in order of falling clock arrival, leaf by leaf, keeping its members.
A shift path then never runs from an earlier to a later leaf, so it meets hold at FF without delay cells, for about 27 mm (2.6%) more wire.
No chain ends on a synchronizer's first stage.

Clock gating and power
----------------------

The workload power of release 1.0 was 150.5 mW at TT, and release 1.1 must draw at most 135 mW with every other target held.
The sign-off power check of release 1.0 split it as follows.

.. list-table::
   :header-rows: 1

   * - class
     - mW
   * - SRAM macros, from their power view
     - 56.6
   * - SRAM macros, 1.5 mW each on top (static IR drop rule)
     - 21.0
   * - flip-flops (22,078)
     - 34.0
   * - clock tree buffers
     - 12.3
   * - clock gates (96)
     - 0.2
   * - other logic, hold and repair buffers
     - 26.4

The macros' power view charges 1.345 pJ on every clock edge whatever the chip enable, 3.77 mW a macro at 1.40 GHz.
In the workload a Q macro is read once per query and written once per Q beat of its head, on about 1.5% of cycles, and a bias macro reads the same row for the eight keys of a key row.
In the same table a flip-flop that is clocked while it holds draws 1.76 uW (the ``advance`` registers), and one behind a closed gate 0.14 uW (the hold registers of the P·V accumulator).

Release 1.1 removes clock edges that serve no access:

- SRAM clocks. Each macro's clock passes a ``clock_gate`` whose enable is the macro's registered chip enable (``launch_ce`` in the pipe, ``enable`` in the bias gather). The macro then sees a rising edge only where it is read or written, and its output holds in between as it did through an edge with the chip enable low.
- Bias row reuse. The bias macro is read only when the row differs from the row that its output holds. A flag marks the held row valid after a read, and a table write or a core reset clears it, so the first read after either is always made. Table writes come only while the pipe is idle. The row register beside the logic loads only when a new row has come out of the macro since its last load, and the entry select still moves with every key. The address, chip enable, flag and load registers all hold with the rest of the read pipeline, so a hold repeats neither a read nor a load.
- Bus registers. The beat fields of the token and result registers load only with a valid beat: the west registers with ``tok_in_valid`` and ``res_in_valid``, the middle ones with the west valid (or a slot fill), and the east ones with the middle valid. They also load while the core reset is asserted, so every field is known after reset as before. The valid flags run every cycle. An idle beat leaves with the fields of the last beat that the register took, and the interface note says so.
- Normalizer. The registers that load at one step of a round (the lane, its magnitude and sign, its alignment, zero flag and top bit, the divisor and its top bit) get one gate per step in place of their load multiplexers, shared by the four engines. They load once in 14 cycles. The divide registers get a gate that is open from the align step to the last step of each round.

Every new gate is a ``clock_gate`` with ``scan_mode`` on its test enable, so it is open in ``shift`` and the chains see every edge.
Each enable is launched from a flip-flop, except the west bus gates, whose enables are the valid inputs.
A gate sits about one leaf ahead of its registers in the tree, so these two enables have the bus input budget of 443 ps less about 60 ps of earlier clock, which leaves over 300 ps for the port wire.
Results stay bit-exact and the window takes the same 16,655 cycles (16,384 scores, 256 writes and 15 cycles of change-over), since no gate moves a load or a read to another cycle.

The new gates add 28 to the 96 of release 1.0.
An SRAM gate is placed beside its macro's clock pin, and the tree balances the SRAM clock pin behind it, not the gate's own clock pin, with the flip-flops.
Skew over all sinks, SRAM clock pins included, stays within 60 ps, and the tree, the hold cells at the SRAM inputs and the SRAM read paths are judged again on the new layout.

Saving by change, from the release 1.0 figures above (gated share from the workload's access counts):

.. list-table::
   :header-rows: 1

   * - change
     - expected saving at TT (mW)
     - rests on
   * - Q macro clocks, 4 macros at 98.5% gated
     - 14.9
     - macro power view
   * - bias macro clocks, 2 macros at 87.5% gated
     - 6.6
     - macro power view
   * - K and V macro clocks, 8 macros, 15 idle cycles a window
     - 0.03
     - macro power view
   * - bus beat registers, 1,605 flip-flops at 1.62 uW, token 81.6% and result 87.7% gated
     - 2.2
     - cell views
   * - normalizer step and divide registers, about 1,000 flip-flops
     - 1.2
     - cell views
   * - bias row registers, 480 flip-flops at 87.5% gated
     - 0.7
     - cell views
   * - total
     - 25.6, of which 21.5 on the macro view
     -

That gives about 124.9 mW, 10 mW under the goal.
Every figure here is an estimate, because the macros' view is typical only and 56.6 mW of the 150.5 mW baseline comes from it.
The macro saving is an estimate twice over, since whether a real macro draws its clock power with the chip enable low is what the view assumes and not what it measures.
The cell savings alone would take the block to about 146.4 mW, so the goal is met only with the macro saving counted.
The 21.0 mW added at 1.5 mW an SRAM is fixed and does not change.

The project's own power report (``make power-report``) takes a layout stage, simulates the workload on its netlist, and gives the power by unit and by class.
The report was not ready when the change was made, so the change was judged with the sign-off power check on its first routed layout (run 7), and the report was run afterwards on releases 1.0 and 1.1, placed and routed (run 8).

The change is a new RTL freeze, not an ECO of release 1.0, and keeps the outline of the first freeze (194.076 x 291.114 um).
Release 1.0 stays buildable from its own commit.

Size
----

The first full synthesis at SS gave 105,308 cells. At the first RTL freeze synthesis gave 102,037 cells, of which 22,078 were flip-flops, 17,992 inverters and 96 clock gates, with 15,279 um2 of standard cells and 19,966 um2 of macros.
At the freeze of release 1.1 it gives 101,369 cells, of which 22,096 are flip-flops, 18,559 inverters and 124 clock gates, with 15,216 um2 of standard cells.
One pipe is about 47,000 cells, against the estimate of 36,000.
Most of the difference is inverters, because the scan-capable flip-flop of ASAP7 has only an inverted output, and the P·V lanes (28,000 cells a pipe).
``PIPES`` stays at 2, the planned value: 102,000 cells fit the sign-off run on this machine (about 110,000 in one level), and one pipe would leave four of the network's eight heads uncovered by the four-instance array.

Floorplan
---------

The outline is sized from the synthesized area at 63% utilization:
(15,279 + 19,966) um2 / 0.63 = 55,944 um2 of core.
With a 0.54 um core margin and a 3:2 aspect ratio this gives a die of 194.076 x 291.114 um (56,498 um2), west and east being the long edges, and a core of 192.996 x 290.034 um (55,975 um2).
Utilization in this plan, the runs and the README is the area of the standard cells (taps included, fill left out) and the macros over that core.
The sign-off figures count other areas: ``cell_area_um2`` is the standard cells alone and ``core_area_um2`` the placement rows (37,102 um2).

- Each pipe's seven macros stand in one row along its outer edge, pipe 0 north and pipe 1 south, as mirror images.
  The row is Q, K and V pairs, then the bias macro, 133.57 um of macros and four channels of 14.3 um.
- Every signal pin of both macros is on its west edge on M4. The low macro of each pair is mirrored, so the two pin edges of a pair face one channel, and the bias macro faces a channel of its own.
- The clock, enable and address pins sit at one end of the pin edge. The macros are turned so that this end is next to the logic. Facing the outer edge, the SRAM clock pin hung on 90 um of wire and its slew reached 231 ps.
- The middle band, about 120 um tall, holds the logic. The register columns of the bus spine are held by region guides at the west edge, the centre and the east edge.
- The 537 bus pins of each side stand between the macro rows at a pitch of 0.212 um, token bits on M4 and result bits on M6, interleaved. Every east pin is level with its west partner.
- AXI4-Lite, ``irq``, clocks, resets and scan are on the north edge on M5, routed over pipe 0's macros, which block M1 to M4 only.
- Channels between macros carry hard placement blockages, and the rows in them are cut so that no short row is left without a tap.

Spare cells
~~~~~~~~~~~

A late functional change is cheapest as a metal-only ECO, which needs spare cells in the base layers from the start.
We size the spares from the changes that this block is likely to need, counted cell by cell:

- A register bit with its address decode and read path takes a flip-flop, a hold multiplexer with its synchronous reset (an AO22 or AOI22, a NOR2 and an inverter on the select), an inverter on the flip-flop's QN (``SDFHx1`` has no Q), a decode of 12 address bits for the write and again for the read (about five NAND3, NAND2 and NOR2 gates each), and an OR into the read data and the response (two or three gates). The decodes and the response logic are shared between the bits of one register.
- A gate on a control path takes a NAND2, NOR2, AOI21 or OAI21, and often an inverter.
- An inversion takes an inverter.
- A hold or slew repair takes a delay cell or a buffer.

Each group holds one of each for one such change, and two of the gates used most:

.. list-table::
   :header-rows: 1

   * - cells per group
     - masters
   * - 1 flip-flop (2 in a control group)
     - ``SDFHx1`` LVT, the design's own scan flip-flop
   * - 8 gates
     - 2 ``NAND2xp5``, 2 ``NOR2xp33``, ``NAND3xp33``, ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5`` (LVT)
   * - 1 multiplexer (2 in a control group)
     - ``AO22x1`` LVT, which with a spare inverter on the select is a 2:1 multiplexer, since the kit has no multiplexer cell
   * - 4 inverters, 1 buffer, 1 delay cell
     - 4 ``INVx1``, ``BUFx2`` (LVT), ``HB1xp67`` (RVT)
   * - 4 tie cells
     - 3 ``TIELOx1``, which tie the group's 32 inputs about ten each (37, about 12 each, in a control group), and a free ``TIEHIx1``

Gates and buffers are LVT, so that a repair made of spares is as fast as the logic around it. The 1.6 GHz grade uses SLVT gates of x1 drive or more from release 2.1 (Speed grade, Spare cells of the grade).

- There are 48 ``clk`` groups at the points of a 24 x 21.6 um grid that lie off the macros and channel blockages, and 6 ``ctl_clk`` groups at the centres of the control registers' clusters after global placement and a first legalization. Each centre is the point nearest to the farthest register of its cluster, since the reach below bounds that distance. That is 1,092 cells with 60 flip-flops and 85 um2. It is 1.3% of the 82,371 synthesized logic cells (the cells without buffers, inverters, ties and macros) and 0.5% of the 17,776 um2 of standard cells.
- The farthest logic cell lies 31.9 um (Manhattan) from the centre of the nearest group, and the farthest control register 23.9 um from the nearest control group, in the placement of release 1.2. In the 1.6 GHz grade's placement they are 32.0 and 21.0 um. The placement script fails above 35 um and 30 um.
  The grade's first placements failed that bound at 32.5 and 34.5 um, with the centres taken as the mean of each cluster from global placement, where registers tied to the north ports stand over pipe 0's macros. A spare reached over that distance adds up to about twice the distance in wire to a path. The ECO of release 1.3 measures what that costs at SS.
- The bus spine columns hold no groups. A change there would be a bus change, which takes the abutted neighbours' budgets along.
- The groups are placed after global placement, cell by cell on the free sites nearest to their point, which the script finds by querying the rows for fixed cells, hard blockages and the spine regions. They are fixed, so the legalizer moves the logic around them.
- Every cell carries the prefix ``spare_``. Gate inputs and flip-flop data pins are tied to the group's ``TIELO`` cells, outputs are left open, and gates, ties and their nets are marked do-not-touch as placed, so no repair resizes, buffers or removes them. An ECO lifts the mark on the cells that it uses.
- The flip-flops hang on their clock net from the start (``clk``, or ``ctl_clk`` in the control groups), so the tree builder puts them on leaves, and they join the scan chains by place like every other flip-flop. They are marked do-not-touch once the tree and the chain order are built, since the tree builder refuses a sink that may not be touched.

A change that uses a spare flip-flop then touches neither the clock tree nor the chains. The tree and its balance stay as signed off, and the new bit is scanned at once.
The cost is 60 more sinks (0.3% of the flip-flops), their clock power, and one shift link each, which the chain order keeps short.
The power of the spares is given with the release figures.

Power grid
----------

- M1 and M2 rails on every row, and M5 straps of 0.12 um at a 10.8 um pitch.
- M8 straps of 0.544 um, VDD and VSS alternating every 2.7 um. The M5 run from a cell to a via stack is then at most 2.7 um, and the M6 and M7 landing pads of the stacks stay under the 0.64 um maximum width of M6.
- M9 straps of 1.6 um at a 10.8 um pitch, VDD and VSS 5.4 um apart, are the block's supply pins.
- The M8 straps are placed clear of every end of an M5 strap, at the core and macro edges, because a stack on a strap end breaks the V7 enclosure rule. The macro halo is 0.3 um above and below for the same reason.
- M6 and M7 carry no straps and stay free for signals.
- Over each SRAM, M5 straps at 5.4 um pick up the macro's M4 supply pins and climb to the mesh.
- Via arrays above M5 are spread to the spacing rules with explicit cut pitches.
- Our own solve with the sign-off resistances gave 1.1% on VDD and 1.0% on VSS at 150 mW. The first grid, 1.6 um M8 straps at 21.6 um, gave 4.55% and 3.06% at sign-off.
- The static drop limit is 2% per rail at 1.5 mW per SRAM. The block is one level, so the whole budget is its own. An array that adds a level above it must share the 2% between the levels.

Timing budgets
--------------

- The port budgets count from the mean clock arrival at the registers, so the block's insertion delay cancels against the neighbour's. A bus input has 714 - 250 - 21 = 443 ps less the derate from its pin to the west register, and a bus output the same from the east register.
- The minimum port delay is 0 ps, so every west input needs hold cells, and every SRAM input needs them at FF.
- Hold cells are budgeted at 3,000. Release 1.4 has 2,587 (run 24). Release 1.3 had 2,392, mostly at the SRAM inputs and the west inputs; they were release 1.2's (run 10), since the ECO of release 1.3 added no cell. Release 1.0 had 2,498. The first estimate of about 5,400 (4,400 at the SRAM inputs, 1,000 at the west inputs) assumed the SRAMs clocked with their launching flip-flops. The layouts before the tree and repair changes spent 15,000 to 16,600, because the repair padded ends that already met the margin and the scan chains ran between leaves far apart in arrival.
- Both trees are built to one insertion delay, at most 380 ps. The ``ctl_clk`` tree is far smaller than the ``clk`` tree, so buffers ahead of its root bring its mean arrival to that of ``clk``.
- The 5% derate on a 300 ps tree costs about 30 ps of every path, so the RTL stages are built for about 450 to 500 ps of logic.

The design is one flat level, so no hierarchy has to be timed flat.

Speed grade
~~~~~~~~~~~

The block has a second grade at 1.6 GHz: ``clk`` at 625 ps and ``ctl_clk`` at 1,250 ps, at SS, 0.63 V and 100 C.
It keeps the outline, the pins and their order, so the chip takes either grade in the same place with no change to its floorplan or netlist.
Every other requirement is that of the 1.4 GHz grade, the workload power goal aside, which is 154 mW at TT (the same energy per window as 135 mW at 1.4 GHz).
The grade's settings stand in one file, ``grades/cisticola_attn_1g6.tcl``, which the constraints read ahead of ``constraints/func.sdc`` and every stage of the flow reads.
The 1.4 GHz grade has no such file and keeps the periods of ``constraints/func.sdc``.

The budget of one cycle, from the paths of release 1.3's final layout at SS (clock-to-output of the LVT ``SDFHx1``, which drives 1 to 14 loads, and its setup):

.. list-table::
   :header-rows: 1

   * - item (ps)
     - register to register
     - bus input
     - bus output
     - AXI4-Lite input
     - AXI4-Lite output
   * - period
     - 625
     - 625
     - 625
     - 1,250
     - 1,250
   * - setup uncertainty
     - 21
     - 21
     - 21
     - 21
     - 21
   * - outside budget
     - 0
     - 250
     - 250
     - 785
     - 785
   * - tree derate, less the common path
     - about 20
     - about 15
     - about 15
     - about 15
     - about 15
   * - setup of the capturing register
     - 23
     - 23
     - 0
     - 23
     - 0
   * - clock-to-output of the launching register
     - 65 to 155, about 90
     - 0
     - 65 to 155, about 90
     - 0
     - 65 to 155, about 90
   * - left for logic and wire
     - about 470
     - about 315
     - about 250
     - about 405
     - about 340
   * - the same at 1.4 GHz
     - about 560
     - about 405
     - about 340
     - about 585
     - about 515

The port paths count from the mean clock arrival, so only the derate on the register's side of the tree counts, and the common path gives no credit.
Between two abutted instances the bus output of one meets the bus input of the next with no logic between.
Release 1.3's port paths at 625 ps (+113.9 ps out, +37.9 ps in) take about 240 and 316 ps of the 604 ps cycle, which leaves about 48 ps, against about 137 ps at 714 ps.
``make check-array`` and ``make check-liberty`` run on the grade's own views at its periods.
The RTL stages were built for 450 to 500 ps of logic in LVT and RVT, so at 625 ps they need faster cells rather than shorter stages.

We timed release 1.3's final layout (run 12) with this grade's constraints at SS in OpenSTA (``scripts/path_table.tcl``, which sorts the worst path into each end by where it starts and ends).
The worst slack is -81.3 ps, and 4,019 ends miss, all of them in the rows below. The flow's own session read -81.7 ps and 4,049 ends on the same layout.

.. list-table::
   :header-rows: 1

   * - stage or interface
     - worst slack (ps)
     - ends that miss
     - worst path
     - to shed (ps)
     - lever
   * - score unit
     - -73.2
     - 1,076
     - ``lane_shift`` to ``partial.held``, four RVT full adders of the carry-save tree
     - 73
     - VT
   * - bias gather and select
     - -56.0
     - 39
     - ``entry_select`` to ``s``, the select and the saturating add
     - 56
     - VT
   * - running maximum
     - -8.1
     - 6
     - ``ceiling`` to ``maximum``, the compare and load of the loop
     - 8
     - VT
   * - exp2 and probability
     - -57.1
     - 23
     - ``base`` to ``out_p``, the interpolation and shift
     - 57
     - VT
   * - P·V accumulate
     - -75.8
     - 2,155
     - ``fine`` to ``accumulator``, through a buffer with 30 loads and the carry of the add
     - 76
     - VT, sizing
   * - normalizer
     - -59.6
     - 326
     - ``divisor`` to ``engine.remainder``, the subtract of a divide step
     - 60
     - VT
   * - pipe control
     - -81.3
     - 68
     - ``u_bridge.error`` to the pipe's ``query`` load, through the error stop's spare cells
     - 81
     - placement (the stop logic is synthesized), VT
   * - bus spine
     - -10.7
     - 6
     - egress ``count`` to ``res_middle_beat``
     - 11
     - VT
   * - bus ports
     - +37.9 in, +113.9 out
     - 0
     - ``res_in_valid`` to the west gate's enable
     - 0
     - none
   * - SRAM reads
     - +18.4 (estimate, typical-only macro view)
     - 0
     - ``rd_out`` to a P·V lane's ``mantissa``
     - 0
     - none; the macro's access time does not change with VT, so the capturing registers must stay beside the macros, as placement keeps them
   * - SRAM writes
     - +153.4
     - 0
     - ``u_bias.write_data`` to ``wd_in``
     - 0
     - none
   * - slave, registers
     - +43.0
     - 0
     - ``u_core_reset`` to ``u_bridge.error``
     - 0
     - none
   * - slave, ports
     - -43.6 out, +138.2 in
     - 3
     - ``u_regs.state`` to ``s_axi_awready``, a register output with 10 loads at 216 ps of slew
     - 44
     - sizing by setup repair (the register's load split), VT on the gates behind it
   * - errors, ``clk`` to ``ctl_clk``
     - -69.9
     - 282
     - ``u_bridge.error`` to ``u_regs.bias_stage``, through the error stop's spare cells
     - 70
     - placement, VT
   * - errors, ``ctl_clk`` to ``clk``
     - -60.4
     - 35
     - the spare flip-flop holding ``ERROR_STOP`` to the pipe's ``key`` load
     - 60
     - placement, VT

The error stop paths are those of release 1.3's metal-only ECO, whose spare cells stand up to 35 um from the logic.
The 1.6 GHz grade is built from the RTL whole, so synthesis maps the stop logic and placement puts it beside its registers.

The same layout with the swap below, and nothing else changed, met every end at SS with 14,268 cells swapped, 15,466 SLVT cells of 112,996 (13.7%), in the flow's session (run 14).
The slave output path then had +25.2 ps.
That is why we plan no RTL change.
The grade is built from the RTL of freeze 1.3 in ``rtl/``, which holds the error stop.

Synthesis at 625 ps gives 107,887 cells (22,098 registers) and 15,343 um2 of standard cells, against 101,968 cells and 14,856 um2 at 714 ps, and meets 625 ps by its own estimate with 6 ps to spare.
With the macros that is 63.1% of the core, against 62.2%, so the outline holds.
The layout then holds about 6,000 more cells than release 1.3's 113,000. Release 1.3's sign-off run fitted this machine's memory at four jobs, and the grade's runs at four jobs too.

VT plan
^^^^^^^

- Combinational cells, buffers and inverters of LVT or RVT on data paths may become SLVT.
  An SLVT cell has the footprint and pins of its twins, so a swap moves no cell and no wire.
- Flip-flops stay LVT, like the spare flip-flops, because a faster clock-to-output shortens every hold path that starts at it, and the 22,000 registers would leak more than the few that limit a path.
- Clock gates, the clock tree (SLVT already), hold cells, tie cells, port buffers and spares are left out.
- Every SRAM input is launched from a flip-flop with no logic in between, so there is nothing to swap on the SRAM write side. The logic behind the SRAM outputs may swap like any data path.
- The swap is a scripted stage (``flow/vt_swap.tcl``). In rounds, it takes the cells on the worst path into every end under a margin, the worst ends first, and stops when no end misses or the SLVT share reaches a cap.
  It runs at placement ahead of setup repair, at global route ahead of hold repair, and on extracted parasitics in the routed ECO ahead of its hold repair.
  The margins and the cap (20% in the flow, against the limit of 28%) are in the grade's file, and ``make check-vt`` measures the share on the final layout.
  In the grade's first layouts (run 15), setup repair at placement, which may not use SLVT, returned most of the 5,200 cells of the placement swap to LVT or RVT, and met the period by sizing and LVT in their place. A layout without the placement swap ended at 3.5% SLVT against 1.5%, with the same setup slack, so the swap stays at all three stages.
- Leakage at TT: in the trial on release 1.3's layout, the standard cells' leakage went from 0.13 to 0.23 mW (OpenSTA, TT), against 1.8 mW for the macros.
  The SLVT cells also switch more charge. At OpenSTA's default activity, logic power rose by 8.8 mW (10%).
  The workload takes the same cycles per window at either clock, so its switching power scales with the clock and its leakage (about 2 mW) does not.
  Release 1.3's 120.2 mW then gives about 137 mW at 1.6 GHz, and we expect 140 to 146 mW with the swap, against 154. The figure rests on the typical-only macro view, so it is an estimate.
- Static IR drop scales with the current. Release 1.3 dropped 1.25% and 1.35% at 120 mW, so about 1.6% is expected at 146 mW, within 2%.
- Hold at FF: the trial lowered the worst hold slack in the flow's session from 6.0 to 4.8 ps and left no end failing.
  Hold repair runs after each swap, so the cost shows as hold cells, which stay within the budget of 3,000.

Spare cells of the grade
^^^^^^^^^^^^^^^^^^^^^^^^

A late change to this grade must close at 625 ps through spares, so we tried one of the size of the error stop before relying on it.
The trial builds the grade's flow on RTL freeze 1.1 (release 1.2's RTL) as the base, patches the error stop into its spares as release 1.3 did, routes it metal-only and judges it at 625 and 1,250 ps with the sign-off command's timing and frozen checks, the equivalence check against RTL freeze 1.3 and the error stop testbench on the routed netlist (run 21).
The patch keeps release 1.3's decode, register and responses. Its pipe stop is written for this base's gates and keeps each pipe's own terms: pipe p stops on its own four error bits and its own ``ERROR_STOP`` bit only.
A metal-only change runs no threshold swap, sizing or hold repair on the base's cells, so it cannot win time back the way the flow does. The frozen check holds every base cell as placed.

The change puts the core errors, launched on ``clk``, into the idle status that the control write decode reads on ``ctl_clk``, so they have one 625 ps period less uncertainty, setup and about 20 ps of clock skew between the two trees, about 560 ps.
Behind the idle status the decode takes about 360 ps at SS to the write error and state registers, and the error flip-flop's clock-to-output about 115 ps, which leaves about 85 ps for the patch's gates and the wire from the error flip-flops to the decode, 20 to 45 um.
Three gates are needed on that path (the OR of the error bits, the wake term and the new idle status), so the best patch missed by 60.6 ps with the spares of release 2.0, in OpenSTA on the flow's parasitics (the first patch, with release 1.3's pipe stop, by 154.8 ps), and by 43.2 ps at sign-off:

.. list-table::
   :header-rows: 1

   * - gate on the worst path, SS
     - release 2.0's spares
     - this grade's spares
   * - OR of two error bits, 25 to 45 um of wire
     - ``NAND2xp5`` LVT, 99.8 ps
     - ``NAND2x1`` SLVT, 37.3 ps
   * - wake term
     - ``OAI21xp5`` LVT, 86.7 ps
     - ``OAI21x1`` SLVT, 21.8 ps
   * - new idle status
     - ``AOI21xp5`` LVT, 44.9 ps
     - ``AOI21x1`` SLVT, 17.4 ps

Every logic spare of this grade is therefore a SLVT cell of x1 drive or more:

.. list-table::
   :header-rows: 1

   * - spare
     - release 2.0
     - this grade
   * - 2 NAND2, 2 NOR2, NAND3, AOI21, OAI21, AOI22
     - ``xp5`` or ``xp33``, LVT
     - ``x1``, SLVT
   * - AO22 (2 in a control group)
     - ``AO22x1`` LVT
     - ``AO22x2`` SLVT
   * - 4 inverters, 1 buffer
     - ``INVx1``, ``BUFx2``, LVT
     - ``INVx2``, ``BUFx4``, SLVT
   * - flip-flops, delay cell, ties
     - ``SDFHx1`` LVT, ``HB1xp67`` RVT, ``TIELOx1`` and ``TIEHIx1`` LVT
     - the same

- The groups keep their number, grid and places, 1,092 cells with 60 flip-flops. Their area grows from 84.9 to 109.4 um2 (a clk group from 1.52 to 1.97 um2 and a control group from 2.01 to 2.48 um2, by the masters' sizes).
- The 762 SLVT spares add about 0.6% to the SLVT share, against the limit of 28%. ``make check-vt`` counts them with every other cell.
- A tied-off SLVT gate leaks more than an LVT one. At the swap's rate of about 7 nW a cell at TT the spares add about 0.01 mW. The release figures of release 2.1 give all spare cells 0.13 mW at TT, against 0.14 mW in release 2.0, most of it the clock pins of their flip-flops (run 22).
- The ties keep about ten gate inputs each. The x1 inputs load them more, within the capacitance limits that sign-off's ``electrical`` check judges.
- The only hold element of a group is its ``HB1xp67``, since the buffer is now a fast SLVT ``BUFx4``. A hold repair that needs more than one delay cell takes them from two groups. The trial needed none, and its cells held at least 39.9 ps at FF.
- The plan is the grade's (``::grade_spare_gates`` and ``::grade_control_gates`` in its settings), and the 1.4 GHz grade and the derivative keep theirs.

With this plan the same patch met 625 ps metal-only: the sign-off command's timing checks gave +8.9 ps of setup at SS and +4.0 ps of hold at FF in both modes, against -43.2 ps of setup with release 2.0's spares, and the worst path through the patch had +2.4 ps in OpenSTA on the flow's own parasitics (run 21).
What this plan promises is that a change of the error stop's size, whose gates stand within about 45 um of their logic, closes at 625 ps on a path that leaves the patch about 85 ps.
A change on a path with less slack in the base, or with spares farther from its logic, may still miss. Each SLVT x1 gate costs 17 to 37 ps at SS with up to 45 um of wire, and the groups' reach bound of 35 um allows up to about 70 um of detour.
The plan takes effect with release 2.1. A chip that holds release 2.0 (db86588) keeps LVT spares, through which the same change misses by 43.2 ps at sign-off.
The trial patched a base of RTL freeze 1.1. A trial on release 2.1's own database was not run.

What stays and what changes
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - item
     - 1.6 GHz grade
     - reason
   * - RTL, outline, pins and pin order, macro places, channels, spine regions, power grid, spare groups, scan chains, clock tree recipe, hold margins
     - as in release 1.3
     - the trial met every end without them, and the pins and outline are the chip's. The spare groups stand as in release 1.2's plan, and from release 2.1 their logic cells are SLVT of x1 drive or more (Spare cells of the grade)
   * - periods
     - 625 and 1,250 ps, in the grade's file
     - the grade
   * - synthesis
     - targets 625 ps, with the same cells (LVT flip-flops, LVT and RVT logic)
     - synthesis sizes and structures the adders for the clock it is given
   * - flow
     - the whole flow from the RTL, with the threshold swap stage at placement, global route and the routed ECO
     - release 1.3 is a metal-only ECO of release 1.2, which at 625 ps leaves the error stop in spares far from its logic
   * - build folder, configuration, views
     - ``build/cisticola_attn_1g6``, ``signoff/cisticola_attn_1g6.toml``, views in the grade's own folder under the same macro name
     - the chip takes either grade as ``cisticola_attn``

Derivative
----------

The one-pipe derivative is the macro ``cisticola_attn_p1``, for a chip that arrays eight instances west to east with one head each.
It is RTL freeze 1.3 with ``PIPES`` = 1, chosen by the top ``cisticola_attn_p1`` (``rtl/cisticola_attn_p1.sv``), which holds ``cisticola_attn`` as ``u_attn`` and has the same ports.
Every requirement of the 1.4 GHz grade holds at 1.40 GHz, with seven SRAMs, the same port budgets and pass-through, and its own outline and pins.
The workload power goal is 67.5 mW at TT, so that eight one-pipe instances draw no more than four two-pipe ones at 135 mW.
Its settings stand in ``grades/cisticola_attn_p1.tcl`` beside the 1.6 GHz grade's, and the flow and the constraints are those of the two-pipe macro, which find the pipes and macros by query.

Size and outline
~~~~~~~~~~~~~~~~

Synthesis at 714 ps gives 54,505 cells: 54,498 standard cells, of which 12,033 are flip-flops, 10,975 inverters and 65 clock gates, and 7 macros.
That is 8,081.5 um2 of standard cells and 9,983.0 um2 of macros, counted as the floorplan counts them (cell outlines).
The two-pipe netlist of the same RTL has 101,968 cells, so one pipe is about 47,500 cells and the spine and control about 7,000, as the estimate of about 55,000 had it.

The outline is sized like the two-pipe one:
(8,081.5 + 9,983.0) um2 / 0.63 = 28,673.8 um2 of core.
With a 0.54 um core margin and a 3:2 aspect ratio, the die is 139.212 x 208.818 um (29,070.0 um2, 2,578 sites wide), and the core 138.132 x 207.738 um (28,695.2 um2), so the floorplan starts at 63.0%.
That die area is the figure to lock as the derivative's die-area goal.

Floorplan
~~~~~~~~~

The two-pipe macro's row of seven macros does not fit.
Six 16.72 um macros and the 33.25 um bias macro take 133.6 um of the 138.1 um core, which leaves no pin channels.
Two rows, one along each short edge as in the two-pipe macro, leave a band of 40 um between them, where the 537 bus pins of each side would stand at 0.07 um and the logic would have 5,500 um2.
We therefore keep one full row and move the bias macro, as the two-pipe plan foresaw for a narrower outline.

- The north row holds the Q, K and V pairs from west to east, in pipe 0's orientations: 100.32 um of macros, two back gaps of 1.08 um and three pair channels of 11.88 um (14.3 um in the two-pipe macro), 138.12 um of the 138.132 um core.
  The macros are placed from the core's west edge without snapping to sites (16.72 um is not a multiple of 0.054 um), so the last one ends 0.012 um inside the core.
  The K and V words are read every cycle, so the score unit and the P·V lanes stand below their pairs, and each pair's pins face its channel as before.
- The bias macro stands on the south edge in R0, its east edge one back gap west of the middle spine column, with its clock, enable and address at its north end.
  Its pins face a channel of 6.21 um with a hard blockage, as wide as the tap row cut beside a macro, since a wider blockage would cover the end caps of the cut rows.
  The 240-bit row is registered beside the macro and selected there, so only the 16-bit bias crosses the band to the add ahead of the running maximum.
  The staged row comes from the control registers, and it is written only between layers.
- The logic fills the band of 124 um below the row, 15,200 um2 after the bias macro and its channel.
- Pipe placement needs no guide, because there is one pipe.

Pins and bus spine
~~~~~~~~~~~~~~~~~~

- The west and east edges are 208.8 um long, against 291.1 um.
  No macro stands at the south ends of these edges, so the 537 bus slots of each side run from 4 um above the core's south edge to 4 um below the row, at a pitch of 0.215 um (0.212 um in the two-pipe macro), tokens on M4 and results on M6, interleaved. Every east pin is level with its west partner.
- AXI4-Lite, ``irq``, clocks, resets and scan stand on the north edge on M5, over 80% of it (110.5 um), and route over the row, as in the two-pipe macro.
- The three register columns of the spine (8 um wide) stand at the west edge, the centre and the east edge over the height of the pins. They are 65 um apart instead of 93 um, so each stage of the three-cycle pass-through has less wire.
  The middle column stands below the mouth of the K pair's channel, with 2 um to spare on each side, where the K macros' address, data and read wires leave the channel. The first layout's global route left 3 edges there one track over their derated capacity, all with free tracks, against 25 such edges in release 2.0, and detailed routing ended with no violation.
  The 200 or so bus slots level with the bias macro cross it above M4, so their token bits leave M4 for M5 and M6 on the way to the middle column.
  The budgets of the bus ports are the two-pipe macro's, and the array abuts eight instances at a pitch of 139.212 um.

Power grid
~~~~~~~~~~

The grid is the two-pipe macro's: M1 and M2 rails, M5 straps at 10.8 um, M8 straps every 2.7 um clear of the M5 strap ends of this floorplan, M9 straps at 10.8 um as the supply pins, and macro grids over the seven SRAMs.
The static drop limit stays 2% per rail at 1.5 mW per SRAM. The derivative draws about half the two-pipe current over about half the area, so we expect a drop close to the two-pipe macro's 1.25% and 1.35%.

Spare cells
~~~~~~~~~~~

- The clk groups stand on the same 24 x 21.6 um grid: 32 of its points lie off the macros and channel blockages.
  The grid's east column (x = 132.5 um) falls in the east spine column, which holds no groups, so those six groups take the nearest free sites west of it.
- There are eight ``ctl_clk`` groups instead of six. The control registers reach from the AXI4-Lite pins below the row to the bias staging registers beside the bias macro, and with six groups the farthest register stood 30.0 um from its group, at the bound.
- That gives 816 cells with 48 flip-flops. In the first layout (run 17) the farthest logic cell is 23.5 um from a group and the farthest control register 14.1 um, against the bounds of 35 and 30 um.
- The spare sites are searched by row level, because the bias macro's cut leaves several rows at one height.

Scan, clock and hold
~~~~~~~~~~~~~~~~~~~~

- 16 chains as in the two-pipe macro: 15 ``clk`` chains of 779 or 780 flip-flops and one ``ctl_clk`` chain of 391, stitched by strips from west to east.
- The clock tree recipe is the two-pipe macro's. The tree is about half as large, so insertion and skew are expected below the two-pipe figures (310.8 ps and 46.4 ps at SS).
- The hold cells are budgeted at 2,000. The ends that need them are the 1,099 SRAM inputs and the 537 west bus inputs. Release 1.3 spent 0.87 cells for each such end (2,392 for 2,735), which gives about 1,430 here, and the budget leaves a third on top. The first layout has 1,478.
- The flow repairs hold to 8 ps at FF on estimated wires and to 6 ps in the routed ECO on extracted ones, as in the two-pipe macro. We aim at a sign-off hold slack of at least +2 ps at FF. The 8 ps hold uncertainty is inside every check already, so the margin above zero only covers the step from the flow's extraction to sign-off's, which was 3 to 5 ps in releases 1.3 and 2.0. A larger margin would add hold cells at the SRAM inputs, whose hold figures rest on the typical-only view and are estimates in any case.

Timing and power
~~~~~~~~~~~~~~~~

- Every path class is the two-pipe macro's at the same period. The first layout meets 714 ps at SS with +14.3 ps in the flow's last session, with SLVT in the clock tree only (689 cells, 1.1%).
- The power table of run 7 (two pipes, 119.8 mW) scaled by the counts gives about 63 mW: the macros by 7 of 14 (26.5 mW with the 1.5 mW each), the flip-flops and clock tree by 12,033 of 22,096 flip-flops (16.3 and 5.6 mW), and the logic and buffers by half the pipes and the whole spine (about 14 mW).
  The bus registers switch with the bus traffic. The workload carries all eight heads' tokens and results, the traffic of the east end of the array, so the figure holds for every instance. We expect 62 to 66 mW against the goal of 67.5 mW. The figure rests on the typical-only macro view and is an estimate.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - derivative
     - reason
   * - RTL
     - freeze 1.3, with the new top ``cisticola_attn_p1`` only (RTL freeze 3.0)
     - ``PIPES`` = 1 is a parameter of the design, so no unit changes
   * - clocks, constraints, port budgets, clock tree recipe, hold margins, power grid pitches, spare group contents
     - as in the 1.4 GHz grade
     - the requirements are the same
   * - outline, macro places, pins, spine columns, spare groups
     - this section
     - the die is sized for one pipe
   * - build folder, configuration, views
     - ``build/cisticola_attn_p1``, ``signoff/cisticola_attn_p1.toml``, views named ``cisticola_attn_p1``
     - the chip may hold both macros in one library

Verification
------------

The reference model (``model/attn_model.py``) implements the arithmetic above step by step, and ``model/gen_cases.py`` writes the test cases in ``tests/cases``.
The self-checking testbench (``tb/``) was written from this specification and the interface note, not from the RTL.
It drives the buses and the AXI4-Lite slave, compares every result beat with the model, and checks that token and foreign result beats pass through in exactly three cycles.

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``test=directed``
     - format extremes, saturation, integer scores at the maximum, all scores 0.0, V at 448, V at the smallest subnormal, many rescales; also on the other pipe (``+swap``)
   * - ``test=random``
     - random windows with the kinds interleaved, in blocks and mixed, with scale and table changes under hold
   * - ``test=regs``
     - register map, SLVERR rules, WSTRB, read and write in one cycle, head, scale and commit rules, W1C and ``irq``
   * - ``test=bringup``
     - distinct heads per pipe, first window exact and labelled
   * - ``test=layer``
     - hold, table load and release, bit-exact across the change
   * - ``test=seqerr``
     - a lost K60 with kinds in blocks, an early Q index 0, beats before Q index 0, twenty lost beats
   * - ``test=overrun``
     - token and result overruns, NaN events in consecutive cycles and against their clear
   * - ``test=resets``
     - each reset alone mid-traffic at its minimum length, the first accepted edge after each, both together, commits and clears against both resets; also from random start states
   * - ``test=workload``
     - both pipes and six other heads, window n+2 sent when window n's last beat leaves; prints ``FIGURE window_cycles``

The error stop has a testbench of its own (``tb/error_stop_tb.sv``), written from the interface note and run by the sign-off command's coverage and mutant checks beside the main one.
It sees the design through its ports only, so each edge that the note states is measured against a hold release or a window fill of the same run.

.. list-table::
   :header-rows: 1

   * - run
     - contents
   * - ``stop:test=regs``
     - ``ERROR_STOP`` bits, unused bits, WSTRB, reset value, access while the core is in reset and in the first accepted cycle after each reset
   * - ``stop:test=edges``
     - stop writes and last-bit clears swept edge by edge against a window start in both pipes, and NaN events against a start and against their clear in pipe 0
   * - ``stop:test=stop``
     - each tap error kind and the other pipe's errors, the window already started finishing with correct results, both buffers filling and a token overrun while stopped, a result overrun in pipe 1, the idle rule with ``SCORE_SCALE`` and ``BIAS_COMMIT`` busy and not busy, hold and stop in four orders and hold, disable and stop in six
   * - ``stop:test=resets``
     - a core reset alone and a control reset alone during a stop

``make stop-mutants`` runs 32 hand-made mutants of the stop logic (decode, write enable and data, read path, reset, the stop term, each error bit, the pipe index, the idle term, the start gate, and a stop one edge late), and each must fail a run.

Four mutants of the sign-off mutant check survive every run on the RTL of release 1.1.
None of them changes an output in the runs of the testbench, and each is answered by a proof or by the gate checks below.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
     - answer
   * - ``normalize`` stuck at 1 in pipe 1 (``rtl/normalizer.sv``)
     - ``alignment``, ``lane_zero`` and ``lane_top`` are computed from ``magnitude`` alone, which changes only at step 1. The align step and the result beat that read them are reached from step 1 only through step 2, where both versions load them, and ``magnitude`` does not change in between.
     - ``make formal``: miter of the normalizer and its mutant, free inputs, k-induction
   * - ``step == 4'd0`` stuck at 1 in ``select`` of pipe 1 (``rtl/normalizer.sv``)
     - The extra loads of ``lane`` and ``divisor_top`` take the same round's lane and the same sum, because ``round_select`` changes only at the end of a round and the hold registers only with ``hold_valid``. A difference would need a new sum in the 14 cycles of round 0. Pulses of ``hold_valid`` come once per query, at least 128 cycles apart, and a core reset also stops the normalizer.
     - ``make formal``: miter under the hold rule (hold registers change only with ``hold_valid``, pulses at least 128 cycles apart), which is proved on ``pv_accum`` under a key-spacing rule, which in turn is proved on the head pipe
   * - ``first_round`` stuck at 1 as the condition of the ``divisor`` load in pipe 1 (``rtl/normalizer.sv``)
     - The mutant loads ``divisor`` at step 1 of every round, from ``hold_sum`` and ``divisor_top``. The hold registers change only with ``hold_valid``, which restarts round 0, and ``divisor_top`` loads only in round 0, so every extra load writes the value that is already there.
     - ``make formal``: miter under the stability part of the hold rule alone
   * - ``row_held`` inverted in pipe 1 (``rtl/bias_gather.sv``)
     - The flag is inverted at both of its readers, the read skip and its own load. A core reset or table write leaves it reading as held, it then changes on every edge without a read, and a read clears it. Within a key row the macro is read on every key and returns the same word, so only the power saving is lost. It also skips a read that the design makes when the first read after a reset or table write falls on such a held edge at the row that ``held_row`` still names, and the row register then keeps an older word. No run of the testbench in Verilator from the sign-off start states showed a changed result.
     - ``make gate-checks``: the bias macro is never read at the row that its output holds with no table write or core reset between. We rebuilt the drawn mutant in a copy of the RTL, in pipe 1 only. The testbench alone passes all 12 runs in Verilator from the sign-off start states, and with the checks bound in every run fails on "bias macro read at row 22, which its output already holds". ``make gate-mutants`` keeps the same inversion, in both pipes, as ``bias_gather.row_held_inverted``.

The proofs cover functional mode and the cycles after the first reset, and the normalizer proofs take its clock gates as enables.
Each has controls that must fail (a mutant that does change an output, or a rule taken away), and the chain of three rules for the ``select`` mutant is joined by hand.
The proof for the ``read_next`` mutant of release 1.0 (``tb/formal/read_schedule``) still runs, though that mutant is no longer drawn as a survivor.

A clock gate whose enable opens on extra cycles changes no output, so the testbench can't see it.
``tb/gate_checks.sv`` binds checks into the pipe, the bus spine and the egress slot that tie every gate's enable to the access it serves, at every edge after reset in every run of the testbench.
For an SRAM gate that is a read or write at the macro pins, for a bus gate a valid beat at its register's input, and for a normalizer gate the step of the round in the check's own model.
Where the enable is the access signal itself (the SRAM gates and the west bus gates), the check can only restate it, and the rules that go further sit on the chip enable.
``make gate-mutants`` sets each of the 27 gate enables to 1 and to 0 in a copy of the RTL, takes the row reuse away in two ways, and inverts the held-row flag at both of its readers as the sign-off survivor does.
Every one of these 57 mutants must fail on a message of the checks.
The checks do not run in scan mode, before the first reset, or on the netlist.

The one-pipe derivative runs the same benches with the define ``ONE_PIPE``, which its design file and sign-off configuration pass.
The bench then instantiates ``cisticola_attn_p1`` as the dut, and its runs check the one-pipe behaviour of the interface note: ``INFO`` reads 1 pipe, pipe 1's registers and a commit to pipe 1 answer SLVERR, ``ERROR`` [7:4] and ``ERROR_STOP`` [31:1] stay 0, the second head of each run passes the instance untaken, and pipe 1's windows and sweeps of the two-pipe runs move to pipe 0.
The two-pipe runs keep every case and check. The alternation check, pipe 1's busy probe and readbacks, and the stop bench's other-pipe test need a second pipe, and under ``ONE_PIPE`` the one-pipe checks above stand in their place.
Two checks were added for both macros: each idle result slot must carry a waiting beat of the instance, and the AXI4-Lite response outputs must hold the last response while their valid is low.
With the same draw, the sign-off mutant check caught 28 of 30 and 18 of 20 on the two-pipe macro before and after the change, and 30 of 30 and 20 of 20 on the derivative once the response check was in (before it, 29 of 30, with the read error's reset value inverted surviving).
The bench does not know which top it was built against, so ``make bench`` with the define left out would test the two-pipe macro from the derivative's file list. The sign-off command's dut check catches that.

Our own scripts cover what the sign-off command does not measure: the four-state check after reset (``make xcheck``), the scan flush through all 16 chains (``make scan-flush``), insertion delay, skew and clock slew per mode and corner (``make check-clock-tree``), the SLVT share (``make check-vt``), pin sides, layers and level partners on the DEF and the LEF abstract (``make check-pins``, ``make check-abstract``), the floorplan and scan targets (``make check-floorplan``), the Liberty models against full timing (``make check-liberty``) and the array of abutted instances, four or as many as the grade's settings give (``make check-array``).
``make check-negatives`` runs each of these on its bad inputs in ``tests/cases/checks`` and fails unless every one fails for its reason.

RTL freeze
----------

Release 1.0 was frozen at commit 2d9528f.
The outline that 63% starting utilization gives at that commit is a die of 194.076 x 291.114 um, and every later freeze keeps it.
Release 1.1 is frozen at commit 153707a: the clock gating change of the power section (4b360e7) and the reset synchronizers' bypass built from kit cells, at 62.9% of the same core.
From here on an RTL change needs a reason from a report, a review finding or a failing test, written in its commit and in the runs record.
RTL freeze 1.3 (11012dd) adds the error stop.
RTL freeze 3.0 (6e4c75c) adds the derivative's top ``rtl/cisticola_attn_p1.sv`` and changes no other file, so the two-pipe macro's RTL is still that of freeze 1.3. The 1.6 GHz grade rebuilt from the flow of the derivative's commits gives release 2.0's routed DEF exactly (run 17), and so does the flow up to the spare plan of release 2.1.
