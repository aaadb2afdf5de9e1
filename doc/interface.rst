Interface
=========

This is what hernani-hsb shows at its ports and registers. Port names are those of ``hsb_top``. Every
transfer on a valid/ready pair happens in a cycle in which both are 1 at the rising edge of its clock. Numbers
that verification needs are given here once and not repeated in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - core clock, 678 ps; every port except ``ahb_*`` is timed on it
   * - ``hclk``
     - in
     - AHB-Lite clock, 2.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion; it is also the reset of the AXI interface (ARESETn)
   * - ``hresetn``
     - in
     - AHB reset, active low, asynchronous assertion, released on a rising edge of ``hclk``
   * - ``scan_en``
     - in
     - 1 in scan shift, 0 in functional operation
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - in, out
     - 25 scan chains (chain numbers in the specification, section Scan)

Each reset acts on its own domain alone. ``rst_n`` clears every register of the core domain, the descriptor table,
the link table and the free list, so every stored chain is lost. ``hresetn`` clears the AHB bridge only. The
core registers keep their values through ``hresetn``.

The core domain leaves reset a few ``clk`` cycles after ``rst_n`` rises (two synchronizer stages and the
registered reset stages) and then initialises its tables, which takes at most 300 cycles in all. Until ``STATUS.ready`` is 1, every core
port holds its ready (``demap_ready``, ``feedback_ready``) low and no AXI request is issued, and the decoder and
AXI outputs hold valid low. ``demap_ready`` also stays low while ``CONTROL.enable`` is 0; clearing ``enable`` stops
new beats at every slot station, and beats already inside are held until it is set again. ``axi_rready`` and ``axi_bready`` are 0 while the core is in reset and 1 otherwise.

The core's registers are cleared at most 7 ``clk`` periods after ``rst_n`` falls: up to two periods to the first
clean sample at the synchronizer's first stage, then its second stage, the root and leaf reset registers, the
reset register inside the partition and the register itself (6 periods for the top's own registers). ``rst_n``
must therefore stay low for at least 8 ``clk`` periods (5.4 ns), so that every register, the AXI and ready outputs
among them, is cleared before the pin rises and no stale valid or ready reaches a port after it. ``hresetn`` must
stay low for at least two ``hclk`` periods (4 ns), so that the bridge samples it at one rising edge whatever the
phase of the assertion; the bridge holds ready low until its synchronized reset has ended. ``ahb_irq`` comes from a two-stage synchronizer on
``hclk`` that has no reset, so it is defined at most 3 ``hclk`` periods after the core's interrupt register, 7
``clk`` and 3 ``hclk`` periods (10.8 ns) after ``rst_n`` falls. When both resets are asserted at power-up,
``hresetn`` must rise no earlier than that.

Port timing
~~~~~~~~~~~

Outside delays count from the mean clock arrival at the top's registers, as the constraints set them, and the
rest of the period is the top's.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input and output delay (ps)
   * - ``axi_*``
     - north
     - ``clk``
     - 305
   * - ``demap_*``
     - west
     - ``clk``
     - 271
   * - ``decoder_*``
     - east
     - ``clk``
     - 339
   * - ``feedback_*``
     - south
     - ``clk``
     - 271
   * - ``ahb_*``, ``hresetn``
     - south
     - ``hclk``
     - 1,000

``hresetn`` has the AHB budget, with a hold check, at every register of the bridge that takes it. Its path into its
synchronizer is bounded to one ``hclk`` period, and its gate to ``ahb_hreadyout`` and ``ahb_hresp`` to 280 ps from
pin to pin. ``rst_n`` is bounded to one ``clk`` period into its synchronizer, and its gate to ``axi_arvalid``,
``axi_awvalid`` and ``axi_wvalid`` to 353 ps from pin to pin, so that with the memory's 305 ps and the 20 ps of clock uncertainty it fits one period.
The scan ports carry no data in functional operation and are timed in shift mode.

Demapper ports (west)
---------------------

One valid/ready channel for each lane L (0 to 3). Bit fields of lane L sit at ``[L]``, ``[128*L +: 128]`` and
``[13*L +: 13]``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``demap_valid``
     - 4
     - beat valid
   * - ``demap_ready``
     - 4
     - beat accepted
   * - ``demap_llr``
     - 512
     - 16 LLRs of 8 bits, two's complement; LLR i of the beat at ``[8*i +: 8]``
   * - ``demap_first``
     - 4
     - first beat of a block
   * - ``demap_last``
     - 4
     - last beat of a block
   * - ``demap_tag``
     - 52
     - ``tag[11:0]`` descriptor index D, ``tag[12]`` new data (1 for a first transmission)

A block is an even number of beats, from 2 to 1,584 (25,344 LLRs), from a beat with ``first`` to a beat with
``last``. Every beat of a block carries the same tag. A retransmission of D must have the length of the block stored
for D. If it is shorter, the stored LLRs past its end are read and discarded, and the
descriptor stays busy until the whole stored chain has been read; if it is longer, zeros are added past the end
of the stored LLRs. A beat outside a block (``first`` not seen) is combined with zeros and is not stored.

Decoder ports (east)
--------------------

The same fields as the demapper ports, with the prefix ``decoder_``: ``decoder_valid``, ``decoder_ready``,
``decoder_llr``, ``decoder_first``, ``decoder_last``, ``decoder_tag``. Beat k of a block on lane L is the
saturating sum of beat k on ``demap_*`` of lane L and the stored LLRs for beat k of descriptor D. Sums saturate
to -128 and 127. ``first``, ``last`` and ``tag`` are passed unchanged. Beats leave in the order in which they
arrived on the same lane. The latency from a demapper transfer to the decoder output, with the decoder ready and
the stored line resident, is 8 cycles on every lane with ``COMBINE_SLICES`` = 4, and 9 with 2 or 3 slices while
beats come no faster than the lane takes them, against a bound of 10.

AXI4 master (north)
-------------------

.. list-table::
   :header-rows: 1

   * - channel
     - ports
     - values driven by hernani-hsb
   * - AR
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[3:0]``, ``axi_araddr[39:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - ARID = lane (0 to 3), ARLEN 0 to 15, ARSIZE 6 (64 bytes), ARBURST INCR
   * - R
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[3:0]``, ``axi_rdata[511:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - RREADY is 1 whenever the core is out of reset
   * - AW
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[39:0]``, ``axi_awlen[7:0]``,
       ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
     - AWID = lane, AWLEN 0, AWSIZE 6, AWBURST INCR
   * - W
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[511:0]``, ``axi_wstrb[63:0]``, ``axi_wlast``
     - WSTRB all ones, WLAST 1
   * - B
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``
     - BREADY is 1 whenever the core is out of reset

Every write is a single 64-byte line. AW and W of a line are offered in the same cycle and may be accepted in
any order. A read burst never crosses a 1 KiB boundary. Each lane uses one ID, so its reads and its writes
complete in order. A lane has at most one read burst of 16 beats outstanding. The memory may return reads of different lanes
in any order and interleave their beats. An R or B beat whose ID has no transaction outstanding is dropped, and
so is every beat that arrives while the core is in reset. An error response (RRESP or BRESP not OKAY) sets
``IRQ_STATUS.axi_error``; the data is used as it came.

Because ``rst_n`` is ARESETn, the memory side resets its port with it and abandons outstanding transactions.
``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are gated by the ``rst_n`` pin, so they are low from 353 ps after
``rst_n`` falls until the core has left reset.

Addresses: a line of page P at line n (0 to 31) of the page is at ``{BASE[39:23], P[11:0], n[4:0], 6'b0}``.

Feedback messages (south)
-------------------------

``feedback_valid``, ``feedback_ready`` and ``feedback_msg[31:0]``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - type: 1 ACK, 2 NACK, 3 PREPARE; any other value is counted in ``MSG_ERRORS`` and ignored
   * - 25:24
     - lane, for PREPARE
   * - 11:0
     - descriptor index D

Bits 27:26 and 23:12 are ignored.

The MAC sends PREPARE for D only after the previous block of D has left on the decoder port, with at most one
PREPARE outstanding for each descriptor, and the block of a prepared D is a retransmission on the lane named in the
PREPARE. Without these rules a descriptor can stay busy until that lane's next block. After an ACK for D, the MAC
starts a new-data block of D only once ``feedback_ready`` has taken that ACK, and it sends no retransmission of
the acknowledged block. Otherwise the new block can take D before the ACK, which is then held behind it and frees
the new chain. With these rules, a PREPARE that reaches its lane after its block has started is dropped there.

``feedback_ready`` takes a message only while fewer than 8 that it has taken are still counted. A message counts
until it leaves the page manager's queue, when it is served or dropped by an ACK, and a message of unknown type
counts for 3 cycles. The page manager returns one credit a cycle, so credits that fall due in the same cycle come
back in the cycles after it, and ``feedback_ready`` can take the next message 2 cycles after the credit of one
comes back. An ACK that
``feedback_ready`` has taken is served before any block of its descriptor that starts later.

AHB-Lite slave (south)
----------------------

``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (in), ``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata[31:0]`` and the level interrupt ``ahb_irq``, all on ``hclk``.

Only 32-bit accesses to word addresses are supported; ``haddr[11:0]`` selects the register, and the rest of the
address is ignored. A narrower access is treated as a 32-bit one. A register access takes at least four wait
states, for the handshake into the core domain. An access to an address with no register reads 0, ignores a write,
and responds OKAY. While the core domain is in reset (including table initialisation), every access gets a two-cycle
ERROR response and has no effect. While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY from 280 ps after it falls, and a
transfer that was waiting when ``hresetn`` fell is dropped without effect. A transfer in the first cycle after
``hresetn`` rises is served.

Registers
---------

All registers are 32 bits, in the core domain. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48534201
     - design identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x060
     - bit 0 ``enable``: lanes accept blocks; bits 6:4 ``width_max``: largest field width, 3 to 6 (0 to 2 act as
       3, 7 acts as 6)
   * - 0x008
     - ``BASE``
     - RW
     - 0x0
     - bits 16:0: address bits 39:23 of the 8 MiB page region
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - bit 0 ``ready`` (tables initialised); bit 1 ``idle`` (no block and no prepared descriptor in any lane,
       nothing outstanding on AXI);
       bits 28:16 ``free_pages`` (0 to 4,096)
   * - 0x014
     - ``RESERVED_PAGES``
     - RO
     -
     - bits 12:0: pages reserved for blocks in progress and not yet allocated
   * - 0x018
     - ``UNSTORED``
     - RO
     - 0
     - count of blocks delivered without being stored (16 bits, saturating)
   * - 0x01C
     - ``MSG_ERRORS``
     - RO
     - 0
     - bits 15:0 messages of unknown type; bits 31:16 ACKs for a descriptor with no chain (both saturating)
   * - 0x020
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``unstored``; bit 1 ``msg_error``, set by every message that ``MSG_ERRORS`` counts; bit 2
       ``axi_error``
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the same bits; ``ahb_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - 0x030 + 4 L
     - ``LANE_BLOCKS``
     - RO
     - 0
     - blocks completed by lane L, stored or not, counted when the lane releases the block's descriptor (16 bits,
       wrapping); beats outside a block are not counted

``CONTROL.enable`` resets to 0, so the lanes accept no block until software sets ``enable``. A block uses the ``width_max`` in force
when its first beat is combined, so a write that lands while a retransmission's first beat waits for a busy
descriptor applies to that block. Every chain is read at the current ``BASE``, so ``BASE`` is changed only while
``STATUS.idle`` is 1 and no chain is stored.

Where requests meet
-------------------

The outcome of every case where two requests meet on one address or resource:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ACK that frees a chain in the same cycle as an allocation at the free-list head
     - The page manager serialises them. The allocation takes the head page, the freed chain is appended at the
       tail, and no page is lost or given twice. The order between them is free.
   * - two lanes' requests on one link word or one descriptor word (four links or two descriptors share a word)
     - Served one at a time through one read-modify-write path; each update keeps the other fields of the word.
       The order between lanes is free.
   * - ACK or PREPARE for a busy descriptor
     - Held, in arrival order for that descriptor, and served right after the descriptor is released, before any
       lane can make it busy again. Messages for other descriptors are not held up, except later PREPAREs for the
       same lane and the messages behind them, until 8 messages are counted (Feedback messages); then
       ``feedback_ready`` is low.
   * - NACK for a busy descriptor
     - Served at once, after any older messages for the descriptor. A later RELEASE with STORE or CLEAR writes over
       its change, which no port shows.
   * - ACK for a descriptor with no chain (duplicate ACK, or a descriptor never written)
     - No effect apart from ``MSG_ERRORS[31:16]``.
   * - NACK for a descriptor with no chain
     - No effect.
   * - PREPARE for lane L
     - Forwarded to lane L in arrival order among the PREPAREs for L, and lane L reads the descriptor and walks its
       chain ahead of the block. A PREPARE waits while lane L holds 4 prepared descriptors and one more is on its
       way to it. Such waiting PREPAREs, with every later message for their descriptors, count among the 8
       messages and leave as blocks start on lane L, as ACKs drop them or as cancels make room, so a MAC that may
       acknowledge a prepared descriptor instead of sending its block keeps at most 5 PREPAREs outstanding for
       each lane, from the PREPARE taken at the port until its block's first beat or its ACK is taken.
   * - PREPARE for D that reaches lane L while a block of D on L holds D or waits for its ACQUIRE
     - Dropped by the lane. The block keeps its one acquisition and releases D at its end.
   * - ACK for a descriptor that is prepared on a lane and whose block has not started there
     - The prepared block is cancelled: its reads stop, the beats still outstanding are discarded as they arrive,
       its lines are discarded and the descriptor is released unchanged. The ACK is then served. The chain is on
       the free list at most 64 cycles after the later of the ACK at the message port and the last R beat of the
       block's outstanding burst, when no other request or message meets it. A PREPARE for the descriptor that
       the page manager still holds, or that waits for room in a lane queue, is dropped. Whether an ACK or the
       block's first beat comes first is free; once the lane has taken the first beat, the ACK waits for the
       block's release. With fewer than 4 combine slices the lane takes the first beat in its last pass, and an
       ACK that reaches the lane before then cancels the block, whose beat is then combined with zeros.
   * - retransmission whose descriptor is not the next one prepared on its lane
     - If the descriptor is prepared further back on that lane, the prepared blocks ahead of it are cancelled
       (their prefetched lines discarded, their descriptors released unchanged) and the block uses its own prepared
       entry, while the blocks prepared behind it stay prepared. If the descriptor is not prepared on that lane,
       every prepared block of the lane that has not started is cancelled, and the lane reads and walks the block's
       own chain while ``demap_ready`` is low.
   * - a new-data block whose descriptor is busy (on any lane)
     - The block's beats are combined and delivered, but its last beat waits (``demap_ready`` low) until the
       descriptor is released, its held messages are served and the lane has made it busy. A retransmission
       waits at its first beat. A short new-data block therefore takes longer than 8 cycles.
   * - new-data block on a descriptor that holds a chain
     - The old chain is freed when the new block is stored, after messages held for it are served.
   * - fewer than 10 free pages that are not reserved, at the first beat of a block
     - The block is combined and delivered but not stored. A retransmission keeps its old chain, a new-data block
       frees it. ``UNSTORED`` counts the block and ``IRQ_STATUS.unstored`` is set.
   * - AHB access while the core domain is in reset
     - ERROR response, no effect.
   * - AHB write to a register in the cycle that the core updates it (``IRQ_STATUS``, counters)
     - A W1C clear and a new event in the same cycle leave the bit set.
