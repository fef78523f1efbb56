Cisticola-ATTN interface
========================

Cisticola-ATTN (top module ``cisticola_attn``) computes 3D windowed attention for ``PIPES`` heads (planned 2, accepted 1 to 2).
Four instances abut west to east on the chip.
The one-pipe derivative (top module ``cisticola_attn_p1``) is the same design with ``PIPES`` = 1 and the same ports, and eight of its instances abut west to east.
In it ``INFO`` [3:0] reads 1, pipe 1's registers (0x050 to 0x05C) are not listed, ``ERROR`` [7:4] and ``ERROR_STOP`` [31:1] read 0, a ``BIAS_COMMIT`` to pipe 1 answers SLVERR, and the result slots serve the one pipe's queue.
Two 256-bit buses, the token bus and the result bus, pass through every instance in exactly three ``clk`` cycles.
Each enabled head pipe takes the token beats of its own head from the token bus, computes one window of 128 queries against 128 keys, and places two result beats per query into idle slots of the result bus.
Software loads the bias tables and the score scale over an AXI4-Lite slave on ``ctl_clk``.

This note states what is seen at the ports and registers.
The arithmetic that turns tokens into results is defined bit by bit in the plan (section Formats and arithmetic) and by the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge and layer
     - function
   * - ``clk``
     - in
     - 1
     -
     - north, M5
     - core clock, 714 ps (625 ps in the 1.6 GHz grade)
   * - ``ctl_clk``
     - in
     - 1
     -
     - north, M5
     - control clock, 1428 ps (1250 ps in the 1.6 GHz grade), ``clk`` divided by 2 outside, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - clk
     - north, M5
     - core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - ctl_clk
     - north, M5
     - control reset, active low
   * - ``tok_in_valid``
     - in
     - 1
     - clk
     - west, M4 and M6
     - token beat valid
   * - ``tok_in_head``
     - in
     - 3
     - clk
     - west
     - head number 0 to 7
   * - ``tok_in_kind``
     - in
     - 2
     - clk
     - west
     - 0 Q, 1 K, 2 V, 3 reserved
   * - ``tok_in_index``
     - in
     - 7
     - clk
     - west
     - token index within the window
   * - ``tok_in_data``
     - in
     - 256
     - clk
     - west
     - 32 FP8 E4M3 values, dimension d in bits 8d+7 to 8d
   * - ``tok_out_*``
     - out
     - 269
     - clk
     - east, M4 and M6
     - the same fields, three cycles later, each pin level with its ``tok_in_*`` partner
   * - ``res_in_valid``
     - in
     - 1
     - clk
     - west, M4 and M6
     - result beat valid
   * - ``res_in_head``
     - in
     - 3
     - clk
     - west
     - head number
   * - ``res_in_index``
     - in
     - 7
     - clk
     - west
     - query token index
   * - ``res_in_half``
     - in
     - 1
     - clk
     - west
     - 0 for dimensions 0 to 15, 1 for 16 to 31
   * - ``res_in_data``
     - in
     - 256
     - clk
     - west
     - 16 BF16 values, dimension 16h+j in bits 16j+15 to 16j
   * - ``res_out_*``
     - out
     - 268
     - clk
     - east, M4 and M6
     - the same fields, three cycles later, with idle slots filled by this instance
   * - ``s_axi_*``
     - in, out
     - 
     - ctl_clk
     - north, M5
     - AXI4-Lite slave, 12-bit address, 32-bit data (table below)
   * - ``irq``
     - out
     - 1
     - ctl_clk
     - north, M5
     - level interrupt, any enabled sticky error
   * - ``scan_en``
     - in
     - 1
     - clk
     - north, M5
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - north, M5
     - test mode, bypasses the reset synchronizers and opens the clock gates; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - clk, ctl_clk
     - north, M5
     - chain inputs, chain 15 on ``ctl_clk``
   * - ``scan_out``
     - out
     - 16
     - clk, ctl_clk
     - north, M5
     - chain outputs

The AXI4-Lite channels are the standard ones without ``AxPROT``:
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``.

Bus pass-through
----------------

Both buses are registered three times in every instance: at the west inputs, in the middle of the block and at the east outputs.
A beat presented at ``tok_in_*`` before rising edge n of ``clk`` appears at ``tok_out_*`` after edge n+2, unchanged.
A result beat is passed on in the same way.
A result beat that is idle (``res_in_valid`` = 0) when it reaches the middle register can be replaced by a beat of this instance, which then leaves at ``res_out_*`` after edge n+2.
The other fields of an idle beat carry no meaning.
The bus registers load their fields only with a valid beat and on every edge of a core reset, so an idle beat leaves with the fields of the last beat that the same register took.

There is no backpressure.
While ``rst_n`` is asserted the bus registers hold idle beats, so both buses carry ``valid`` = 0 out of the east edge, and beats arriving at the west edge are lost.

Token stream
------------

The token index n of a window is n = 64t + 8h + w for the window position (t, h, w) with t in 0 to 1 and h, w in 0 to 7.
For each head the feeder sends a window as 128 Q, 128 K and 128 V beats.
The three kinds may interleave in any way, but each kind arrives in index order 0 to 127, and Q index 0 is the first beat of every window.
A head's windows do not overlap: every beat of window n comes before Q index 0 of window n+1.

Each pipe matches beats against its live ``PIPE_HEAD`` while it is enabled.
For a matching beat the tap keeps an expected index for each kind.

.. list-table::
   :header-rows: 1

   * - tap state
     - beat of this pipe's head
     - outcome
   * - waiting
     - Q index 0, a buffer free
     - filling starts in the free buffer, the buffer records ``PIPE_HEAD``, expected indices Q 1, K 0, V 0
   * - waiting
     - Q index 0, no buffer free
     - beat dropped, token overrun error, stays waiting
   * - waiting
     - any other beat
     - ignored, no error
   * - filling
     - kind 0 to 2, index equal to that kind's expected index
     - written, that expected index advances
   * - filling
     - Q index 0 when not every expected index is 0
     - sequence error, the partial window is discarded and filling restarts with this beat in the same buffer
   * - filling
     - any other index
     - sequence error, the partial window is discarded, waiting
   * - filling
     - the last of 384 beats written
     - the buffer is full and waits for the compute engine, waiting
   * - any
     - kind 3
     - ignored

A lost beat therefore costs exactly the window that it belonged to, and the next window whose Q index 0 arrives is taken in full.
A core reset, a disable or an overrun leave the tap waiting, with the same effect.
Each beat that the tap writes is checked for the E4M3 NaN codes 0x7F and 0xFF.
A NaN sets the NaN error of that pipe, and the value is used as zero in every product.

Each pipe has two window buffers.
One is computed while the other is filled.
A buffer is free once the compute engine has read its last V word.
Consecutive windows of a pipe are computed with one idle cycle between them.
The feeder paces the windows so that Q index 0 of a head's window n+2 arrives after the last result beat of window n has left.

Computation and results
-----------------------

The compute engine starts a full buffer when the pipe is enabled, not held and not stopped (see Error stop).
It copies ``SCORE_SCALE`` at that moment and uses the copy for the whole window.
Full buffers are computed in the order in which they were filled.
The engine computes query 0 to 127, each against key 0 to 127, one score per cycle.

For every query the pipe produces two result beats, half 0 and then half 1, with the head that the buffer recorded and the query's token index.
Beats wait in a queue of four per pipe.
When a result slot reaches the middle register idle and a queue holds a beat, the oldest beat of one queue fills it.
With beats waiting in both queues the pipes alternate, starting with the one that was not served last.
Within a pipe, beats leave in the order in which they were produced.
A beat produced while its queue holds four beats is dropped and sets the result overrun error of that pipe, even if a beat leaves the queue in the same cycle.
After a core reset, pipe 1 counts as served last.

A write of the next window into the Q, K or V memory holds the read pipeline of that pipe for one cycle.
K and V writes always hold it.
A Q write holds it only in a cycle in which the engine also reads Q.
The results do not depend on these holds, and the other pipe is never held.

Register map
------------

Addresses are byte addresses.
Every register is 32 bits wide and is accessed as a whole word.
A write whose ``WSTRB`` is not 1111, or to an address that is not listed, answers SLVERR and changes nothing.
A read of an address that is not listed answers SLVERR with data 0.
An address that is not a multiple of 4 is not listed.
A write with ``WSTRB`` 1111 to a read-only register answers OKAY and changes nothing, except where the Write rules give SLVERR.
Registers of pipe p exist for p < ``PIPES``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - function
   * - 0x000
     - ``INFO``
     - RO
     - [31:16] 0x4341, [3:0] ``PIPES``
     - identification
   * - 0x004
     - ``ERROR``
     - RO, W1C
     - [4p+0] token overrun, [4p+1] sequence error, [4p+2] NaN input, [4p+3] result overrun
     - sticky errors of pipe p, held in the core domain
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - [7:0]
     - ``irq`` = OR of (``ERROR`` AND ``IRQ_ENABLE``), registered, so it follows one ``ctl_clk`` cycle later; all 8 bits are writable for any ``PIPES``
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] core ready
     - 1 once the core domain is out of reset
   * - 0x010 + 4k, k = 0 to 7
     - ``BIAS_STAGE``\ k
     - RW
     - [15:0] entry 2k, [31:16] entry 2k+1
     - staged bias row; entry 15 does not exist, so ``BIAS_STAGE7`` [31:16] reads 0
   * - 0x030
     - ``BIAS_COMMIT``
     - WO
     - [5:0] row, [8] pipe
     - writes the staged row into bias row ``row`` of pipe ``pipe``; reads 0
   * - 0x040 + 16p
     - ``PIPE_CTRL``
     - RW
     - [0] enable, [1] hold
     - pipe p control
   * - 0x044 + 16p
     - ``PIPE_HEAD``
     - RW
     - [2:0]
     - head number of pipe p
   * - 0x048 + 16p
     - ``SCORE_SCALE``
     - RW
     - [15:0]
     - score scale of pipe p, unsigned with 14 fraction bits
   * - 0x04C + 16p
     - ``PIPE_STATUS``
     - RO
     - [0] idle, [1] busy, [2] full buffer waiting, [3] filling
     - pipe p state
   * - 0x080
     - ``ERROR_STOP``
     - RW
     - [p] for p < ``PIPES``
     - stop pipe p after an error, see Error stop

Reset values are 0, except ``INFO``.
Unused bits read 0 and writes to them are ignored.

A pipe is busy from the cycle its engine starts a window until the last P·V accumulate of that window.
A pipe is idle when it is not busy and it is held, disabled or stopped (see Error stop), so that no window can start.

Write rules:

- ``PIPE_HEAD`` can be written only while the pipe is disabled. A write while enabled answers SLVERR and the head is unchanged.
- ``SCORE_SCALE`` and ``BIAS_COMMIT`` are accepted only while the pipe is idle. Otherwise they answer SLVERR and change nothing.
- ``BIAS_COMMIT`` with ``row`` above 44, or with ``pipe`` not below ``PIPES``, answers SLVERR and writes nothing.
- Writing 1 to a bit of ``ERROR`` clears it. An error event in the cycle of the clear sets the bit again, so no event is lost. A write of 0 still crosses to the core and is answered after the acknowledgement.
- While the core domain is in reset, reads of ``ERROR``, ``PIPE_STATUS``, ``SCORE_SCALE`` and ``BIAS_COMMIT`` answer SLVERR with data 0, and writes of them answer SLVERR and change nothing.

``ERROR`` clears and bias row commits cross into the core domain by a four-phase request and acknowledge.
Their write response is returned after the acknowledgement.
If the core domain is in reset, or enters reset before it has acknowledged, the response is SLVERR and nothing is written or cleared.
An acknowledged request is answered OKAY even if the core enters reset afterwards.
A control reset during a handshake drops the transaction, and the bias row is then either written in full or left as it was.

The slave handles one transaction at a time.
While ``s_axi_rvalid`` is 0, ``s_axi_rresp`` and ``s_axi_rdata`` hold the last read response, and while ``s_axi_bvalid`` is 0, ``s_axi_bresp`` holds the last write response. After a control reset they read OKAY and 0 until the first response.
The write address and the write data are accepted separately.
A read and a write presented in the same cycle are both served, the write first, so a read of the register being written returns the new value.
A read waits for every write whose address or data was presented before it or in the same cycle.
Clearing the enable stops the tap. A beat taken by the west registers at edge t is matched against the enable and ``PIPE_HEAD`` as they stand after edge t.
The partial window and a full buffer that has not started are discarded, and the window being computed finishes and delivers its results.
After the pipe is enabled again, the tap waits for Q index 0.
Setting hold lets the window being computed finish and starts no other, while the tap goes on filling.

Error stop
----------

Software can make a pipe stop after an error, so that the data that caused it is not followed by more windows before software has looked.
Pipe p is stopped while ``ERROR_STOP`` [p] is 1 and any of its four ``ERROR`` bits [4p+3:4p] is 1.
A stopped pipe starts no window.
A window that has already started finishes, and its result beats leave as usual.
The tap goes on taking beats, so both buffers can fill, and a further window then overruns under the usual rules.
The stop ends when software clears the last error bit of the pipe or clears ``ERROR_STOP`` [p], and a full buffer then starts as it would after a hold is cleared.

``ERROR_STOP`` is an ordinary RW register of the control domain.
Bits [31:``PIPES``] read 0 and ignore writes, a write with ``WSTRB`` other than 1111 answers SLVERR and changes nothing, and the reset value is 0.
Only the control reset clears it.
It is read and written normally while the core domain is in reset.

A window start is decided at each rising edge of ``clk`` from the values that enable, hold, ``ERROR`` and ``ERROR_STOP`` hold before that edge.
A register write takes effect at the rising edge of ``ctl_clk`` at which ``s_axi_bvalid`` rises, an error event sets its bit at the ``clk`` edge that ends the cycle of the event, and a clear takes effect at the ``clk`` edge at which the core takes the request.
A beat taken by the west registers at edge t sets its token overrun, sequence or NaN error at edge t+2, and a window whose last beat is taken at edge t starts at edge t+2 if it can start then, and otherwise at the first edge at which it can.
A NaN in the last beat therefore does not stop a window that starts at t+2, and a NaN in any earlier beat does.
A result overrun comes from a window that has already started, and the last query's beats are produced after the next window has started, so such an overrun stops the window after the next one.
Where two requests meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - error event in the cycle that ends with a window start (``ERROR_STOP`` [p] = 1, no other error)
     - the window starts, since its start sees the bit still 0; the pipe is stopped from the next edge
   * - error event in the cycle before that
     - the bit is set at the edge before the start, so the window does not start and its buffer waits
   * - W1C of the last error bit taking effect at edge s, a full buffer waiting
     - no start at s; the window starts at edge s+1
   * - W1C of the last error bit taking effect at edge s-1
     - the window starts at edge s
   * - W1C in the cycle of a new error event of the same pipe
     - the event sets its bit again, so the pipe stays stopped
   * - ``ERROR_STOP`` [p] written 1 at edge s, errors present, a start due at s
     - the window starts at s; the pipe is stopped from s+1
   * - ``ERROR_STOP`` [p] written 1 at edge s-1, errors present, a start due at s
     - no start; the buffer waits
   * - ``ERROR_STOP`` [p] written 0 at edge s, the pipe stopped, a full buffer waiting
     - no start at s; the window starts at edge s+1
   * - ``ERROR_STOP`` [p] written 0 at edge s-1
     - the window starts at edge s
   * - core reset alone during a stop
     - ``ERROR`` is cleared, so the stop ends; the buffers are emptied and every tap waits for Q index 0, so no window starts before a new one has arrived in full; ``ERROR_STOP`` keeps its value and stops the pipe again at its next error
   * - control reset alone during a stop
     - ``ERROR_STOP`` and ``PIPE_CTRL`` are cleared, so the stop ends and the pipe is disabled, as for any control reset; ``ERROR`` keeps its bits, except those of a clear that the core took before the control reset, and a clear in flight is either taken in full or not at all
   * - hold, disable and stop together
     - each alone prevents a start, decided from the values before each edge as above; a disable also discards a full buffer that has not started, while a hold or a stop keeps it

A stopped pipe that is not busy reads idle in ``PIPE_STATUS`` and accepts ``SCORE_SCALE`` and ``BIAS_COMMIT``.
Software usually changes the scale or a bias row after an error and before it lets the pipe go on, and a stopped pipe cannot start a window while that happens.
Only a software request or a reset can end the stop.
The slave serializes the requests, so none can end the stop while a ``SCORE_SCALE`` write or a bias commit is being decided, and after a reset of either side no window can start until a full window has arrived.

Resets
------

Both resets are asserted and released through a synchronizer of two flip-flops on their own clock, so the logic sees a reset change only after a clock edge.
Every flip-flop after them resets synchronously.
Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - seen at the ports
   * - ``rst_n``
     - 16 ``clk`` cycles
     - pipes, window buffers' state, queues, bus registers, sticky errors, the core side of both handshakes
     - buses idle at the east edge, west beats lost, results in flight lost; AXI answers SLVERR for core registers; ``STATUS`` core ready reads 0
   * - ``ctl_rst_n``
     - 8 ``ctl_clk`` cycles
     - every AXI register and the slave's state; ``PIPE_CTRL`` becomes 0, so every pipe is disabled
     - no AXI handshake; ``irq`` 0

A control reset alone behaves as a disable of every pipe: the window being computed finishes with its copy of ``SCORE_SCALE`` and leaves with its recorded head, and no other window starts.
A core reset alone leaves the AXI registers as they are, and every tap waits for Q index 0 after it.
The bias tables are in memory and are not changed by either reset.

The first clock edge after a reset at which the logic takes a transfer is the third rising edge at or after the release of the reset.
For ``rst_n`` rising between edges e-1 and e, the west registers take the beat presented at edge e+2.
``STATUS`` core ready reads 1 from edge e+2 on.
For ``ctl_rst_n`` the slave takes a request presented at the third rising edge of ``ctl_clk`` at or after the release.
Before that, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0.

Scan
----

In scan shift both clocks run at 100 MHz, ``scan_mode`` and ``scan_en`` are 1, the reset synchronizers pass ``rst_n`` and ``ctl_rst_n`` straight through, and the clock gates are open.
There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold ``clk`` flip-flops and have lengths within 10% of each other, and chain 15 holds the ``ctl_clk`` flip-flops.
In functional mode ``scan_en`` and ``scan_mode`` are 0.
