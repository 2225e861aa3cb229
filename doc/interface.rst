CARPO-MD interface
==================

This is what the encoder core sees at the ports and registers of ``carpo_md``,
and what the top sees at each ``md_engine`` instance. Behaviour behind the ports
is in the CARPO-MD specification. Every functional output comes straight from a
flop of its own clock. Every functional input goes straight to a flop, except
``dec_ready``, ``axi_bready`` and ``axi_rready``, which drive the load enable of
their output register.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - west
     - 900 MHz root clock
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk_core`` domain, active low
   * - ``rst_half_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk_half`` domain, active low
   * - ``rst_qtr_n``
     - in
     - 1
     - async
     - west
     - reset of the ``clk_qtr`` domain, active low
   * - ``sync_pulse``
     - in
     - 1
     - ``clk_core``
     - west
     - chip-wide divider phase, one core cycle wide
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan modes: clock muxes select ``scan_clk``, clock gates open
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - west
     - 1 to shift the chains
   * - ``scan_in[19:0]``
     - in
     - 20
     - ``scan_clk``
     - west
     - chain inputs: 0 to 3 top, ``4 + 4e + k`` engine ``e`` chain ``k``
   * - ``scan_out[19:0]``
     - out
     - 20
     - ``scan_clk``
     - west
     - chain outputs, numbered as ``scan_in``
   * - ``cand_valid``
     - in
     - 1
     - ``clk_half``
     - west
     - a beat of two candidates is offered
   * - ``cand_data[255:0]``
     - in
     - 256
     - ``clk_half``
     - west
     - slot 0 in bits 127:0, slot 1 in bits 255:128
   * - ``cand_ready``
     - out
     - 1
     - ``clk_half``
     - west
     - the block takes the beat at this edge if ``cand_valid`` is high
   * - ``axi_*``
     - 
     - 
     - ``clk_half``
     - west
     - AXI4-Lite slave, 8-bit address, 32-bit data (table below)
   * - ``dec_valid``
     - out
     - 1
     - ``clk_qtr``
     - east
     - a decision record is offered
   * - ``dec_data[127:0]``
     - out
     - 128
     - ``clk_qtr``
     - east
     - decision record
   * - ``dec_ready``
     - in
     - 1
     - ``clk_qtr``
     - east
     - the receiver takes the record at this edge if ``dec_valid`` is high
   * - ``clk_qtr_out``
     - out
     - 1
     - 
     - east
     - ``clk_qtr`` forwarded to the receiver of the decision port

.. list-table:: AXI4-Lite ports
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_rready``
     - in
     - 1
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 8
   * - ``axi_wdata``
     - in
     - 32
   * - ``axi_wstrb``
     - in
     - 4
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
     - out
     - 1
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2
   * - ``axi_rdata``
     - out
     - 32

The candidate and AXI ports use ``clk_half`` and the decision port
``clk_qtr``. The peers on the candidate and AXI ports divide the same root
clock, aligned by the same ``sync_pulse``, so they share the block's phase.
The decision receiver may instead use ``clk_qtr_out``.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget (from the mean clock arrival at the port registers)
   * - ``cand_valid``, ``cand_data``
     - 890 ps input delay
   * - ``cand_ready``
     - 1,000 ps output delay
   * - ``axi_*``
     - 1,200 ps input and output delay
   * - ``sync_pulse``
     - 500 ps input delay
   * - ``dec_valid``, ``dec_data``
     - 2,000 ps output delay
   * - ``dec_ready``
     - 2,000 ps input delay

Candidate port
--------------

A beat is taken at a ``clk_half`` edge with ``cand_valid`` and ``cand_ready``
both high. ``cand_ready`` is registered and falls while the block's receive
queue has room for only the beat that may still arrive. The candidate layout and the stream
order rules are in the specification (Candidates). Note these cases:

* Two candidates of one beat for one engine: slot 0 is written to that
  engine's FIFO first.
* A full engine FIFO holds the distributor, and so the stream to every engine.
  ``cand_ready`` falls when the receive queue is full.
* While no picture is active, beats are taken and discarded.
* ``cand_valid`` may fall before its beat is taken.
* While ``clk_core`` or ``clk_half`` is in reset, ``cand_ready`` is low.

AXI4-Lite slave
---------------

The slave has one transaction of each direction in flight. ``axi_awready`` and
``axi_wready`` rise together, for one cycle, at the second ``clk_half`` edge at
which both ``axi_awvalid`` and ``axi_wvalid`` are high and no write response
is waiting, and ``axi_bvalid`` rises at the edge that takes the write.
``axi_arready`` rises for one cycle at the second edge at which
``axi_arvalid`` is high and no read data is waiting, and ``axi_rvalid`` rises
with the data at the edge that takes the read. ``axi_bvalid`` and
``axi_rvalid`` stay high until taken. Every
response is OKAY (0). ``axi_wstrb`` selects the bytes written. Ready outputs
are low while ``clk_half`` or ``clk_core`` is in reset; a transfer accepted
before that is answered.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x00
     - CTRL
     - W
     - 0
     - bit 0 START: write 1 to start a picture. Reads 0.
   * - 0x04
     - STATUS
     - R
     - 0
     - bit 0 BUSY (picture active), bit 1 DONE (last picture ended),
       bit 2 ERR (a candidate was dropped), bit 3 CFG_ERR (the last START was
       refused). START clears bits 1 to 3. A refused START clears DONE and
       ERR, sets CFG_ERR and leaves the counters as they are.
   * - 0x08
     - LAMBDA
     - RW
     - 0x0100
     - bits 15:0, lambda in 1/16
   * - 0x0C
     - QP
     - RW
     - 32
     - bits 5:0; values above 51 are used as 51
   * - 0x10
     - WIDTH
     - RW
     - 3840
     - bits 11:3 stored, picture width in pixels
   * - 0x14
     - HEIGHT
     - RW
     - 2160
     - bits 12:3 stored, picture height in pixels
   * - 0x18
     - CAND_COUNT
     - R
     - 0
     - candidates passed to the engines (present and within range) in this picture, including those an engine then drops
   * - 0x1C
     - REC_COUNT
     - R
     - 0
     - records that left the decision port in this picture. A record of a
       picture abandoned by a reset of ``clk_core`` that leaves the output
       register afterwards is counted too, in the new picture's count if START
       comes first.
   * - 0x20
     - ERR_COUNT
     - R
     - 0
     - candidates dropped in this picture
   * - 0x24
     - ID
     - R
     - 0x434D4401
     - block identifier

Other offsets, and every address that is not a multiple of 4, read 0 and
ignore writes. The counters restart at START and stop at 0xFFFFFFFF. They are
kept in ``clk_core`` and keep their value through a reset of ``clk_half``; a
reset of ``clk_core`` clears them. A reset of ``clk_core`` also clears STATUS,
and a reset of ``clk_half`` clears only its BUSY bit.

Where requests meet:

* A read and a write of one register taken at the same edge: the read returns
  the value before the write.
* LAMBDA, QP, WIDTH or HEIGHT written during a picture: the register takes the
  value at once, and the engines use it from the next START, since they copy
  the values at START and hold them for the picture.
* START while BUSY is ignored. START with WIDTH above 3,840, HEIGHT above
  4,096, or WIDTH or HEIGHT 0, is refused and sets CFG_ERR.
* START is seen by the core domain two core cycles after the write is taken.
  Candidates may follow once the write response has been received. A STATUS
  or counter read issued after the START write response sees the new picture
  (BUSY set, DONE, ERR and CFG_ERR clear, counters 0).

Decision port
-------------

A record is taken at a ``clk_qtr`` edge with ``dec_valid`` and ``dec_ready``
both high. ``dec_ready`` loads the output register directly, so each record is
taken exactly once. Records of one engine leave in CU order, and the order
between engines is free (round robin among engines with records waiting).
On a reset of ``clk_qtr`` alone, the record in the output register is lost
unless it is taken at the ``clk_qtr`` edge that clears the register, and it
then counts in REC_COUNT. No other record is lost. The reset clears the
register at the second ``clk_qtr`` edge after the assertion, so ``dec_valid``
is low from the third.

Engine ports
------------

``md_engine`` is hardened once and placed four times. Its control, candidate,
clock, status and scan pins are on the west edge, and the decision and
shared-memory pins on the east edge. All are on ``clk_core``. In ``shift`` the
engine's ``clk_core`` pin carries ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - free-running core clock (FIFO write side and ports)
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, from the top's timed core reset,
       registered once more inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - the engine's four chains
   * - ``engine_id[1:0]``
     - in
     - 2
     - the instance number, tied at the top
   * - ``clk_en``
     - in
     - 1
     - clock-gate enable from the scheduler
   * - ``gate_ok``
     - out
     - 1
     - no CU open, pipeline and record output empty, both mode-map write
       entries empty, walk, write-back, snapshot and staging load idle
   * - ``wait_go``
     - out
     - 1
     - the engine is waiting for ``go`` to start its next CTU
   * - ``pic_start``
     - in
     - 1
     - one-cycle pulse: a picture starts with the configuration below
   * - ``pic_abort``
     - in
     - 1
     - one-cycle pulse: the picture is abandoned, return to idle
   * - ``cfg_w8[8:0]``, ``cfg_h8[9:0]``
     - in
     - 9, 10
     - picture size in 8x8 units, held for the picture
   * - ``cfg_lambda[15:0]``, ``cfg_qp[5:0]``
     - in
     - 16, 6
     - held for the picture (QP already clipped to 51)
   * - ``cand_valid``, ``cand_data[127:0]``
     - in
     - 1, 128
     - a candidate for this engine's FIFO
   * - ``cand_pop``
     - out
     - 1
     - a FIFO entry was freed (one credit back)
   * - ``drop``
     - out
     - 1
     - a candidate was dropped (wrong CU or no row)
   * - ``row_idx[5:0]``
     - out
     - 6
     - row the engine is on, or will start next
   * - ``row_valid``
     - out
     - 1
     - ``row_idx`` is a row of the picture
   * - ``ctu_next[5:0]``
     - out
     - 6
     - next CTU of the row to start
   * - ``ctu_done[5:0]``
     - out
     - 6
     - CTUs of the row settled and written back to the line buffer
   * - ``snap_done``
     - out
     - 1
     - one-cycle pulse: the snapshot of ``row_idx`` is written
   * - ``go``
     - in
     - 1
     - the dependency for CTU ``ctu_next`` of ``row_idx`` is met
   * - ``snap_avail``
     - in
     - 1
     - the snapshot of row ``row_idx - 1`` is in the snapshot SRAM
   * - ``mem_req``, ``mem_we``, ``mem_snap``, ``mem_last``
     - out
     - 1
     - shared-memory request: write, snapshot (else line buffer), last beat of a burst
   * - ``mem_addr[8:0]``
     - out
     - 9
     - line-buffer column 0 to 479, or snapshot ``32 * slot + word``
   * - ``mem_wdata[63:0]``
     - out
     - 64
     - write beat
   * - ``mem_gnt``
     - in
     - 1
     - the beat on the request pins is taken at this edge
   * - ``mem_rvalid``, ``mem_rdata[63:0]``
     - in
     - 1, 64
     - read data, in request order
   * - ``rec_valid``, ``rec_data[127:0]``
     - out
     - 1, 128
     - decision record
   * - ``rec_ready``
     - in
     - 1
     - the collector takes the record at this edge

``go`` and ``snap_avail`` are registered in the scheduler from the engines'
registered status, so they answer the status of two cycles before. The engine
uses them only once its ``row_idx`` and ``ctu_next`` have been stable for two
cycles.

The scheduler drives ``clk_en`` low only while ``gate_ok`` is high and the
engine has nothing to do: its FIFO is empty (all four credits back), or it is
waiting for ``go`` and ``go`` is low. It drives ``clk_en`` high again as soon
as that no longer holds. ``gate_ok`` comes from flops on the gated clock, so it
keeps its value while the engine is gated. A gated engine can be frozen one
cycle into new work; that is harmless, because everything it holds is on the
gated clock and the scheduler opens the gate again at once.

The arbiter serves the requesting engines round robin, and keeps the grant for
the rest of a burst. A line-buffer write is a burst of two beats (even column,
then odd), which the arbiter packs into one entry. A snapshot write is a burst
of four beats (words ``4k`` to ``4k + 3``), packed into one snapshot word. A
read is one beat, answered with ``mem_rvalid`` a fixed number of cycles later.
An engine can send its line-buffer bursts between the bursts of its own
snapshot write. The order between engines is free.
