Specification
=============

hernani-hsb is the HARQ soft-buffer manager of a 5G modem. It sits between four LLR demappers and four LDPC
decoders, one of each for every lane. For a first transmission a lane passes the LLRs to its decoder unchanged. For
a retransmission it adds the LLRs stored from the earlier transmissions, with saturation, and passes the sums on.
In both cases it compresses the LLRs that it delivered and writes them to external memory over one AXI4 port, as a
chain of 2 KiB pages. A page manager owns the descriptors that name those chains, the links between their pages,
and the free list. The MAC reports the decoder's outcome with ACK and NACK messages and announces retransmissions
with PREPARE, so that a lane can read a stored chain ahead of the new LLRs.

The ports and registers are defined in the Interface document. The design is built in ASAP7 and closes at 678 ps
(1.475 GHz) at the slow corner.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - SRAMs
   * - lane
     - ``hsb_lane``
     - ``u_lane0`` to ``u_lane3``
     - 60,000
     - 7
   * - page manager
     - ``hsb_page_manager``
     - ``u_page_manager``
     - 35,000
     - 12
   * - top
     - ``hsb_top``
     - top
     - 25,000
     - none of its own

The lanes and the page manager are hardened partitions. The top holds the AXI hub, the AHB bridge, the registers,
the feedback port and the reset synchronizers, and wires the partitions together.

The first synthesis at full size (run s1) gave 33,656 cells for a lane, 6,146 for the page manager and 24,621 for
the top's own logic. The lane and the page manager come out well under their estimates, because the lane's
buffers and the page manager's tables are all in SRAMs and the page manager serves one request at a time through
one pipeline. Those figures, with the growth of scan, clock trees and repair, are the corrected planned sizes;
nothing was added or removed to reach the estimates.

``COMBINE_SLICES`` in ``hsb_pkg`` sets the number of combine slices in a lane. A slice adds 4 LLRs a cycle, so
with the planned value of 4 a lane combines a whole 16-LLR beat every cycle. With fewer slices a beat takes
``ceil(4 / COMBINE_SLICES)`` cycles. Two slices give 8 LLRs a cycle, in proportion, but three give 8 as well, 2.67 a
slice against the 4 a slice that the requirements ask (the workload run reads 7.997 LLRs a cycle with the package
set to 3 and fails its throughput check), so 3 is not a usable setting of this combiner. With fewer than 4 slices lane control can withdraw a beat between
its passes, when an ACK cancels the block's prepared entry. A withdrawn beat starts again at its first pass, so all
its LLRs come from one outcome, and the lane takes a beat only in its last pass. A slice is about 250 cells, so
fewer slices would take the lane further from its planned size, not nearer; ``COMBINE_SLICES`` stays at 4.

Data format
-----------

LLRs and beats
~~~~~~~~~~~~~~

An LLR is 8 bits, two's complement. A beat carries 16 LLRs, LLR i at bits ``8i+7:8i``. Beat k of a block holds
LLRs ``16k`` to ``16k+15``. A group is 32 LLRs, beats ``2g`` and ``2g+1``. A block of 25,344 LLRs is 1,584 beats and
792 groups.

Combine
~~~~~~~

Each delivered LLR is ``sat(new + stored)``, where ``sat`` clamps to -128 and 127. For a first transmission, for an
LLR past the end of the stored block, and for a beat outside a block, ``stored`` is 0.

Scale search
~~~~~~~~~~~~

For each group of 32 delivered LLRs the scale search chooses a field width ``w`` and an exponent ``e``:

1. ``b(x)`` is the smallest width of a two's-complement number that holds x (1 for 0 and -1, 7 for -64, 8 for -128
   to -65 and for 64 to 127).
2. ``B`` is the largest ``b(x)`` in the group.
3. ``w = min(max(B, 3), W)``, where W is ``CONTROL.width_max`` clamped to 3 to 6.
4. ``e = B - w`` when ``B > w``, else 0. ``e`` is 0 to 5.
5. The field of x is ``x >>> e`` (arithmetic shift), which fits in ``w`` bits, and is stored as its low ``w`` bits.

This is per-group block floating point, in the manner of the per-row exponents in "An FFT for Wireless
Protocols" (section 3, Background). Decompression gives ``sign_extend(field) << e``. With ``e = 0`` the LLR is exact. Otherwise the ``e`` low bits are
lost, rounding towards minus infinity.

Lines and headers
~~~~~~~~~~~~~~~~~

The fields of a block form one bit stream, group after group and LLR after LLR, with field i of a group at bit
offset ``i * w`` from the group's start. The stream is cut into 512-bit data lines, bit 0 of the stream at bit 0 of
the first line. A group may run across two lines. The last line is padded with zeros.

Each data line has a 34-bit header entry:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - number of groups that start in the line, 0 to 6
   * - 32:3
     - six slots of 5 bits, slot k at ``[3+5k +: 5]``, one for each group that starts in the line, in order:
       ``w - 3`` in the two low bits and ``e`` in the three high bits; unused slots are 0
   * - 33
     - 1 in the last data line of the block

A header line holds the entries of 15 data lines, entry j at bits ``34j+33:34j``, with bits 511:510 zero.
In the header line of a short last unit, the entries past the block's last data line are not defined.

Chains and pages
~~~~~~~~~~~~~~~~

A page is 32 lines (2 KiB). A stored block is a chain of pages, linked through the link table. The lines of a chain
come in units of 16: line ``16u`` is the header line of unit u, and lines ``16u+1`` to ``16u+15`` are data lines
``15u`` to ``15u+14``. The last unit may be short. A page holds exactly two units. A block of 1,584 beats at 6 bits
needs 297 data lines and 20 header lines, 317 lines in 10 pages, so 10 pages are enough for any block.

A descriptor is 32 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - head page
   * - 23:12
     - tail page
   * - 28:24
     - lines used in the tail page, minus one (0 to 31)
   * - 31:29
     - state: 0 EMPTY (no chain), 1 STORED, 2 NACKED; other codes are not used

A link is 16 bits: bits 11:0 are the next page. In the tail page of a stored chain, the link holds the number of
pages in the chain in bits 15:12 and 0 in bits 11:0; the page manager uses it to count pages when it frees the
chain. In the free list, bits 15:12 are 0.

Descriptors are stored two to a 64-bit word, descriptor D in word ``D[11:1]``, bits ``32*D[0] +: 32``. Links are
stored four to a word, the link of page P in word ``P[11:2]``, bits ``16*P[1:0] +: 16``.

Lane
----

Slots
~~~~~

A lane has four LLR slots in on its west edge and four out on its east edge. A slot is 143 bits
(``{tag[12:0], last, first, llr[127:0]}``) with a valid and a ready. Every slot passes through one slot station, a
register with a two-entry skid buffer, so that valid, data and ready are all registered. Slot 0 in is the lane's
own demapper input and slot 3 out its own decoder output. West slot s (1 to 3) leaves as east slot ``s - 1``. At
the west edge of the die the slots carry demapper lanes 0 to 3, and at the east edge decoder lanes 0 to 3. Each
demapper and decoder port passes through a station of the top at the die edge, so that the ports face the
top's registers and not a lane's. The station registers valid and data, and the ready passes straight
through, so it takes a beat only when the far side takes one. On the decoder side (``hsb_decoder_station``) the
data register loads whenever ``decoder_ready`` is high, one gate from the port, behind a clock gate that opens
while a beat comes in or the register holds one. A station with a registered ready needs a second entry for
every bit, and the 9 um between lane 3 and the die's east edge could not hold both.

A beat for lane L passes the west edge station, L slot stations on its way in, the lane's own input station, two
combine stages (the sum register and the lane's east slot 3 station), ``3 - L`` stations on its way out and the
east edge station: 8 cycles on every lane, against a bound of 10.

Block sequence
~~~~~~~~~~~~~~

The lane works on blocks in the order in which their first beats arrive on slot 0:

1. At the first beat, the lane makes the descriptor busy and reserves 10 pages in one request to the page manager.
   For a retransmission that was prepared, the descriptor is already busy, and only the reservation is asked for.
2. For a retransmission, the stored LLRs come from the prefetch buffer. The lane looks up its prepared queue at
   the first beat and again before every ACQUIRE attempt. When the block's descriptor heads the queue, the lane
   takes the prefetcher's acquisition and asks only for the reservation. When the descriptor is further back in
   the queue, the lane cancels the prepared blocks ahead of it, one at a time, and then takes its acquisition in
   the same way, and the blocks behind it stay prepared. When the descriptor is not in the queue, the lane cancels
   every prepared block that no block has taken, reads the descriptor and walks the chain, holding ready low until
   the first stored beat is there. A new-data block whose descriptor heads the queue cancels that prepared block
   as an ACK does and then sends its own ACQUIRE, so that the page manager serves an ACK of the descriptor taken
   before the block started ahead of it. A new-data block never takes the prefetcher's acquisition.
3. Each beat is combined and sent to slot 3 out. If the reservation was granted, the delivered LLRs are also
   compressed, packed into lines and written to new pages; a new page is allocated from the page manager when the
   first line of a page is written, and the link of the previous page is written then.
4. When the block's last line has its write response, the lane releases the descriptor: the page manager writes the
   new head, tail and line count with state STORED, frees the old chain, and returns the unused part of the
   reservation.

A PREPARE that reaches the lane while a block of the lane holds its descriptor, or while that block's direct
entry waits for its ACQUIRE, belongs to that block and is dropped at the lane's PREPARE register, so the descriptor
is free after the block's release. A block whose reservation is refused is delivered but not stored (Interface,
Where requests meet). A lane may
combine block n+1 while block n is still being written back; the write-back buffer holds 64 lines.

Prefetch
~~~~~~~~

The lane keeps a queue of 4 prepared descriptors, filled by PREPARE through the page manager. The prefetcher takes
them in order: it reads the descriptor (making it busy), then reads the chain in bursts of one unit (16 lines, fewer
for the last) and follows the links page by page. Header lines go through one of two staging registers into the
header buffer, one 34-bit entry for each data line. Data lines go into the prefetch buffer (256 lines) through a
2-line FIFO that is bypassed when empty.

A data line is written into the prefetch buffer in the cycle after it reaches the lane's entry register, unless
the unpacker reads the buffer in that cycle. The unpacker may read only while no waiting line has already waited
2 cycles, so that every data line is written at most 2 cycles late and the FIFO never holds more than 2 lines.
The unpacker reads first at the header buffer, since a header line waits in its staging register without a bound.

The buffer's one port cannot take a line every cycle and serve the unpacker as well, so the prefetcher bounds the
rate of its own R beats. It keeps at most one burst outstanding, issued only when it has a reserved header
staging register and room for the burst's data lines. A burst is at most 15 data lines and a header line, so the
unpacker gets every cycle between bursts and at least two within one. It needs a line every 5.33 cycles at 6-bit
fields, so the prefetcher keeps pace while the round trip from its AR request to the first R beat at the lane is
at most 64 cycles (15 lines in 16 + 64 cycles is one line in 5.33).

The unpacker reads data lines and header entries in order and extracts 16 fields a cycle with a funnel shifter over
a two-line window. It keeps up to two further lines read ahead of the window. A burst that arrives back to back
takes 16 cycles and at most 2 more to drain, in which the unpacker uses up to 3.4 lines at 6-bit fields and
gets at least 2 reads, so with its window and read-ahead full when the burst starts it runs at full rate. At the
start of a block, ``demap_ready`` stays low until the window and the read-ahead are full or hold the block's last
line, a read that the buffer has not granted yet counting as held. The unpacker expands the fields with the group's exponent and queues the stored beats for the combiner.

Cancelling a prepared block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each time an ACK for D enters the page manager's message queue, whether it is served at once or held, the page
manager sends a cancel for D to every lane (``lane_cancel_valid``, one cycle), and drops any PREPARE for D that it still
holds or that waits for room in a lane queue. A lane removes D from its prepared queue if D's block has not
started there, and ignores the cancel otherwise. A block has started once the lane has taken its first beat from
the slot 0 station, in or before the cycle in which the cancel stands in the lane's input register; in the same
cycle the block wins.
The order between an ACK at the message port and the first beat at the demapper port is free.

If the prefetcher has not asked for D, the entry is dropped. If it has (the ACQUIRE is outstanding or granted), the
prefetcher issues no further read or link read for D, and releases D with KEEP once the beats of D's outstanding
burst are in, or drops the entry if the ACQUIRE was refused. The beats still arriving are written like any
others. The prefetcher then closes the cut walk with a header entry marked last and one data line of its own,
whose content is not defined and which matches no R beat, so that the unpacker finds the end of D's lines, and the unpacker passes over every line of D without reading it,
which returns their room in the prefetch buffer. Header staging registers are freed as for any burst. The page manager then serves the held ACK, which frees the chain. The lane checks a cancel
against its queue and against a PREPARE that it takes in the same cycle, so a cancel never overtakes a PREPARE
forwarded before it.

Unless D is busy with a block that has started, the chain is on the free list (``stat_free_pages`` of the page
manager) at most 64 cycles after the later of the ACK at the message port and the last R beat of D's outstanding
burst, when no other request or message meets it. The path is the feedback port and message queue (4 cycles),
the cancel to the lane (2), the drain and the RELEASE request (4), and the page manager's pipeline for the
RELEASE, the held ACK and the free (up to 24). The lane then takes its next block as if D had never been prepared.

Compression and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scale search works on the delivered beats two at a time. The packer appends each group's fields to the current
line, emits a data line with its header entry when the line is full or the block ends, and the write-back collects
15 header entries into a header line. Every line is written as a one-beat AXI burst, sent to the top as two 256-bit
halves, low half first.

Page manager
------------

The page manager holds 4,096 descriptors (8 SRAMs of 256 x 64) and 4,096 links (4 SRAMs of 256 x 64). After reset
it writes every descriptor as EMPTY and links every page to the next, so that the free list holds pages 0 to 4,095
in order, with head 0 and tail 4,095. It serves the lanes' requests and the MAC's messages through one serialized
pipeline, one request at a time, with forwarding between successive read-modify-writes of a word. A lane has at most
one request outstanding.

.. list-table:: Lane requests
   :header-rows: 1

   * - op
     - name
     - request fields
     - response
   * - 1
     - ACQUIRE
     - D, reserve flag
     - granted, reservation granted, descriptor
   * - 2
     - RESERVE
     -
     - reservation granted
   * - 3
     - ALLOC
     -
     - page
   * - 4
     - LINK_READ
     - page
     - link
   * - 5
     - LINK_WRITE
     - page, next page
     - done
   * - 6
     - RELEASE
     - D, action, head, tail, tail lines, pages used
     - done

ACQUIRE is refused while D is busy or any message for D waits in the queue, whether held for D, behind an
older PREPARE for its lane or for room in a lane queue. The lane then tries again. A refused ACQUIRE
reserves nothing. RESERVE is granted when the free pages not yet reserved are 10 or more, and then reserves 10.
ALLOC pops the free-list head and uses up one reserved page. RELEASE returns ``10 - pages used`` reserved pages and,
by its action, stores the new chain and frees the old one (STORE), leaves the descriptor as it was (KEEP), or frees
the old chain and writes EMPTY (CLEAR). It then serves the messages held for D.

A RELEASE for a block that holds no reservation (its reservation was refused, or it is a prepared block that was
cancelled) carries 10 pages used, so it returns nothing. With STORE the page manager writes the chain's page count
into the link of the new tail.

Freeing a chain appends it at the free-list tail: the link of the old tail is set to the chain's head, the tail
becomes the chain's tail, and the free count rises by the chain's page count. When the free list is empty, the freed
chain's head becomes the list head and no link is written. An allocation and a free that meet at the head of a
list of one page are serialised by the pipeline, so the list never loses or doubles a page. Each table SRAM has one
port, so no word is read and written in the same cycle, and an allocation waits until the link read of the
allocation before it has given the new head.

Messages
~~~~~~~~

ACK frees the descriptor's chain and writes EMPTY, and cancels a prepared block of D that has not started
(Cancelling a prepared block). NACK changes STORED to NACKED. PREPARE forwards D to the named
lane's queue. An ACK or PREPARE for a busy descriptor is held, as the Interface document states. A NACK waits only
behind older messages for its descriptor, since its change shows at no port and a later RELEASE with STORE or CLEAR
writes the whole word anyway; a queue of NACKs for prepared descriptors would otherwise drain only through their
blocks. A PREPARE also waits behind every older PREPARE for its lane, so that each lane receives its PREPAREs in
arrival order. A message for a descriptor that
already has held messages is held too, even when the descriptor is no longer busy, so the messages for one
descriptor keep their order. A PREPARE whose lane queue is full waits, and later messages for its descriptor wait
behind it.

The page manager takes every message from the feedback port. The port holds 8 credits, one for each queue entry,
and takes a message only with a credit left. The page manager returns a credit with ``msg_credit``, one a cycle,
for every entry that leaves the queue (served, or a PREPARE dropped by an ACK) and for every message of unknown
type, so no message waits in the top outside the queue. An ACK taken at the port is in the queue, and seen by the
ACQUIRE check, two edges later, while an ACQUIRE from a block whose first beat comes a cycle after the ACK reaches
that check no earlier than six edges after it.

Top
---

The AXI hub has a side station for lanes 0 and 1 (west) and one for lanes 2 and 3 (east). Each merges its lanes'
AR requests and their writes, and passes a line's two halves to the port one after the other, holding one lane
from its low half to its high half, so that the hub band carries a half line (256 bits with its address) for
each side. The port keeps each side's low half in a 256-bit register and forms the 512-bit line when the high
half arrives. It issues AW and W together for a complete line and alternates between the sides when both hold
one, so W can carry a line every cycle while each side delivers one every second cycle. R is registered
at the port and broadcast to the side stations and lanes with a valid for each lane, selected by RID; B is routed
by BID. AXI R data at the north pins reaches the farthest lane's prefetch buffer in 4 cycles when the line meets no
unpacker read, and in at most 6 while the unpacker reads the same buffer (Prefetch), against a bound of 6. The
testbench reports this as the figure read_latency_cycles: the most clock cycles, over the workload run, counting both edges, from
the rising edge at which the R beat of a data line is taken at the top's pins (``axi_rvalid`` and ``axi_rready``
high) to the rising edge at which the addressed lane's prefetch buffer SRAMs take that line with their write
enable. The bench takes the write edges from its SRAM models and pairs each write with the oldest beat of that
lane that carried the same line, so header lines and beats that are discarded or dropped take no part.

Every top-level bus hop but the edge stations at the demapper and decoder pins (Lane, Slots) and the feedback
port, a register that sends against the page manager's credits, is a registered station with a skid buffer. The
hub's stations run on the free clock and
load their data registers only with a beat (``hsb_quiet_station``), so that synthesis gates those registers shut
while the bus is idle; the feedback port has a root gate of its own, which opens for a message or a returned credit. The AHB bridge runs
on ``hclk`` and passes each access to the core domain by a request and acknowledge handshake through two-stage
synchronizers.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - domain
   * - ``clk``
     - 678 ps
     - 10 ns
     - core, every partition
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - AHB bridge

Resets are synchronous inside the design, because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` and
``hresetn`` pass through a two-stage synchronizer of their own domain and are then distributed as a registered
reset. A partition's ``rst_n`` is that registered reset, registered again inside the partition.

The AHB bridge keeps its address-phase registers out of the synchronized reset and holds ready low in the data
phase until that reset has ended, so a transfer in the first cycle after ``hresetn`` rises is kept. While the
``hresetn`` pin itself is low, the bridge drops any waiting transfer and drives ready high.

Idle power
~~~~~~~~~~

Each lane has root clock gates: the datapath (enabled while a block is active or its pipeline holds data) and the
AXI and page-manager port registers (enabled by their valids). The slot stations run on the free clock, and
synthesis gates each entry by the station's own write pointer, so the empty entry that waits for the next beat is
clocked while the lane is idle. The page manager gates its tables and its response registers. The top's AXI hub has
no root gate, since its enable would gather valids from the lanes' pins and from across the hub band while its
clock pin sits a tree above the gated registers; its stations' data registers and its R and B port registers are
gated by their beats. The AW and W output register loads through 19 gates, one for every 32 registers, that
open in the cycle in which a line is taken, on ``axi_awready`` and ``axi_wready``, so the register has no
multiplexer. Each decoder station has a root gate, and its output register keeps a multiplexer behind
it, since ``decoder_ready`` selects the load. No clock gate has a constant enable. Synthesis adds finer gates.
With the clock running and no traffic, only the clock up to the root gates, the ungated port registers, the slot entries that wait and leakage
draw power; the limit is 15% of the standard-cell power at full load.

A gate's clock pin sits one or more tree levels above its registers, and the gate needs about 75 ps of setup at
the slow corner, so an enable must settle some 250 ps before the edge. A valid or ready that comes from a port
arrives too late for that, except at the write output register, whose gates sit at the leaves and so take the
AXI readies with a few ps to spare (run r8). The registers that such an enable loads therefore keep a multiplexer
on a free or coarsely gated clock: a lane's AXI read data (taken every cycle and used only with its valid), the AR and W
stations' output registers, the slot stations' control registers and the own input station, and the page
manager's request and message captures. A slot valid used to open a root gate for the slot stations, and that
enable was the lane's last setup miss (-40 ps at sign-off).

Scan
~~~~

Every register is a scan register. There are 25 chains, each on one clock: chains 0 to 15 in the lanes (4 each,
lane L has chains 4L to 4L+3), 16 to 19 in the page manager, 20 to 23 in the top on ``clk`` and 24 in the top on
``hclk``. In shift mode ``scan_en`` is 1, every clock gate is open, and both clocks run at 100 MHz. A chain never
ends on a synchronizer's first stage.

Partition ports
---------------

The partitions' ports are timed on ``clk``. Every partition output is driven by a register, and every partition
input goes to a register before any logic that reaches another port, so each boundary hop is flop to flop. The
one exception is the slot stations whose ``out_ready`` is a port: they keep two entries written and read in turn,
and their output is a two-way select of those registers under a register, so that ``out_ready`` never reaches the
143-bit enables.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - south
     - clock, registered synchronous reset (active low), scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - south
     - scan chains
   * - ``slot_in_valid``, ``slot_in_ready``
     - in, out
     - 4
     - west
     - slot handshake, slot s at bit s
   * - ``slot_in_data``
     - in
     - 572
     - west
     - slot s at ``[143*s +: 143]``: ``{tag[12:0], last, first, llr[127:0]}``
   * - ``slot_out_valid``, ``slot_out_ready``, ``slot_out_data``
     - out, in, out
     - 4, 4, 572
     - east
     - the same for the slots out
   * - ``axi_ar_valid``, ``axi_ar_ready``
     - out, in
     - 1
     - north
     - read request
   * - ``axi_ar_addr``, ``axi_ar_len``
     - out
     - 40, 4
     - north
     - burst address and length minus one
   * - ``axi_r_valid``
     - in
     - 1
     - north
     - an R beat for this lane; never stalled
   * - ``axi_r_data``, ``axi_r_last``, ``axi_r_error``
     - in
     - 512, 1, 1
     - north
     - R beat, shared by all lanes; ``axi_r_error`` is RRESP not OKAY
   * - ``axi_w_valid``, ``axi_w_ready``
     - out, in
     - 1
     - north
     - write half-line
   * - ``axi_w_addr``, ``axi_w_data``, ``axi_w_last``
     - out
     - 40, 256, 1
     - north
     - line address (held for both halves), low half first, ``last`` on the high half
   * - ``axi_b_valid``, ``axi_b_error``
     - in
     - 1
     - north
     - write response for this lane's oldest write; never stalled
   * - ``pm_req_valid``, ``pm_req_ready``
     - out, in
     - 1
     - south
     - request to the page manager
   * - ``pm_req_op``, ``pm_req_data``
     - out
     - 3, 48
     - south
     - request (below)
   * - ``pm_rsp_valid``, ``pm_rsp_data``
     - in
     - 1, 34
     - south
     - response (below); never stalled
   * - ``pm_prep_valid``, ``pm_prep_ready``, ``pm_prep_desc``
     - in, out, in
     - 1, 1, 12
     - south
     - prepared descriptor from PREPARE
   * - ``pm_cancel_valid``, ``pm_cancel_desc``
     - in
     - 1, 12
     - south
     - cancel for D from an ACK; taken in the cycle that it is valid
   * - ``cfg_enable``, ``cfg_width_max``, ``cfg_base``
     - in
     - 1, 3, 17
     - south
     - from ``CONTROL`` and ``BASE``
   * - ``stat_block_done``, ``stat_unstored``, ``stat_axi_error``
     - out
     - 1
     - south
     - one-cycle pulses for the registers
   * - ``stat_idle``
     - out
     - 1
     - south
     - no block in progress and nothing outstanding

Request fields in ``pm_req_data``: ``[11:0]`` D or page, ``[23:12]`` next page (LINK_WRITE) or new head
(RELEASE), ``[35:24]`` new tail, ``[40:36]`` tail lines minus one, ``[44:41]`` pages used, ``[46:45]`` action
(0 STORE, 1 KEEP, 2 CLEAR), ``[47]`` reserve (ACQUIRE). Unused fields are 0.

Response fields in ``pm_rsp_data``: ACQUIRE gives the descriptor in ``[31:0]``, granted in ``[32]`` and
reservation granted in ``[33]``. RESERVE gives reservation granted in ``[33]``. ALLOC gives the page in ``[11:0]``.
LINK_READ gives the link in ``[15:0]``. The rest are 0.

Page manager
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, in, out
     - 1, 1, 1, 4, 4
     - south
     - as for the lane
   * - ``lane_req_valid``, ``lane_req_ready``
     - in, out
     - 4
     - north
     - lane L at bit L
   * - ``lane_req_op``, ``lane_req_data``
     - in
     - 12, 192
     - north
     - lane L at ``[3*L +: 3]`` and ``[48*L +: 48]``
   * - ``lane_rsp_valid``, ``lane_rsp_data``
     - out
     - 4, 136
     - north
     - lane L at ``[34*L +: 34]``
   * - ``lane_prep_valid``, ``lane_prep_ready``, ``lane_prep_desc``
     - out, in, out
     - 4, 4, 48
     - north
     - lane L at ``[12*L +: 12]``
   * - ``lane_cancel_valid``, ``lane_cancel_desc``
     - out
     - 4, 48
     - north
     - the same cancel to every lane, lane L at ``[12*L +: 12]``
   * - ``msg_valid``, ``msg_credit``, ``msg_data``
     - in, out, in
     - 1, 1, 32
     - south
     - MAC messages from the feedback port, never stalled; ``msg_credit`` returns one queue entry
   * - ``stat_ready``
     - out
     - 1
     - south
     - tables initialised
   * - ``stat_free_pages``, ``stat_reserved_pages``
     - out
     - 13
     - south
     - free and reserved page counts
   * - ``stat_unknown_msg``, ``stat_dup_ack``
     - out
     - 1
     - south
     - one-cycle pulses for ``MSG_ERRORS``

Port budgets
------------

The partitions are timed alone, each port with an input or output delay counted from the mean clock arrival at
the partition's registers. Because every partition port is registered, each boundary hop runs from a register in
one partition to a register in another partition or in the top. The period less the setup uncertainty leaves
658 ps for such a hop.

A partition keeps 40% of the period (271 ps) for its side of a hop, from the clock to the port or from the port to
the register's setup, and its own 20 ps of uncertainty comes on top of that. The port delay is the rest of the
period, 678 - 20 - 271 = 387 ps. Between two partitions this leaves 387 + 387 + 20 - 678 = 116 ps for the top-level
wire and its repeaters. Where the other end is a register of the top, the top has 387 ps for its clock-to-output
time, the wire and its setup.

The slots also carry the die's own ports at both ends of the row of lanes, so their budgets follow from the locked
budgets of those ports. Lane 0 takes its west slots from the demapper pins (271 ps), and 40 ps are kept for the
wire from the die edge, which gives 311 ps on every west slot port. Lane 3 drives the decoder pins (339 ps) from
its east slots, which gives 339 + 40 = 379 ps on every east slot port. Between two lanes the channel then has
311 + 379 + 20 - 678 = 32 ps, against a few ps for 8 um of wire. The ready signals run the other way and take the
budget of their edge.

Hold on the slot hops is fixed inside the partitions and takes 40 ps, which covers the 30 ps port-skew window
between the port registers on both sides and the 8 ps hold uncertainty. Slot data is held at the receiving
station: ``slot_in_data`` may change 40 ps before the clock (a minimum input delay of -40 ps), so the delay cells
sit between the pin and the station's entry registers, where only a wire stands and setup has room. Valid and
ready are held at the sending register (a minimum output delay of -40 ps on ``slot_out_valid`` and
``slot_in_ready``), since at the receiver they run through the station's control logic, whose setup has no room
for delay cells. The other hops cross tens of um of top-level wire, and their hold is repaired at the top where
needed.

In shift mode the same 40% share of the 10 ns period gives 5,980 ps at every partition port, with the same
split of the 40 ps hold on the slot ports. The top's ports take 2,000 ps for the tester in shift mode.

.. list-table:: Partition port budgets, functional mode
   :header-rows: 1

   * - ports
     - edge
     - input delay (ps)
     - output delay (ps)
     - hold kept (ps)
   * - ``slot_in_*``
     - west
     - 311
     - 311
     - 40 at ``slot_in_data`` (input) and ``slot_in_ready`` (output)
   * - ``slot_out_*``
     - east
     - 379
     - 379
     - 40 at ``slot_out_valid`` (output)
   * - every other lane and page-manager port
     - north, south
     - 387
     - 387
     - 0

The top's functional budgets are those of the Interface document. Its scan ports and the partitions' scan ports carry no
data in that mode and get a token outside delay of 10 ps there; they are timed in shift mode. ``rst_n`` is asynchronous and is bounded to one ``clk`` period at its synchronizer, and to 353 ps from pin to pin
through its gate on the AXI valids. ``hresetn`` has the AHB budget at the bridge, one ``hclk`` period at its
synchronizer and 280 ps from pin to pin through its gate on ``ahb_hreadyout`` and ``ahb_hresp``.
