Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases
through it. A second review of the plan added the cases R1 to R5, a review of the changed prefetch and cancel rules, made before their RTL, added C1 to C7, and a review of the repaired message, prefetch, combine and reset rules, made after their RTL, added V1 to V12. Each row gives the failing case, its severity,
the fix now in the specification (or the reason for none), and the test or run that covers it. A cover that has not
run yet is marked "planned".

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Multi-line write bursts over 256-bit paths move one 512-bit beat every second cycle at the port, against
       about 400 bits a cycle needed by four lanes at 6 bits; the write-back buffers fill and throughput falls to
       about 10 LLRs a cycle.
     - serious
     - One-line write bursts, each line assembled in a 512-bit register for its side at the port (the side station
       passes its two halves over the hub band), AW and W issued for a complete line, alternating between the
       sides (1 line a cycle against 0.8 needed).
     - bench run ``workload`` (four lanes at 6 bits, throughput goal)
   * - DR2
     - An ACK during a chain walk, or after combining but before the descriptor update, frees pages that are still
       in use; another lane reuses them, or the old chain is freed twice and the new one lost.
     - serious
     - A descriptor is busy from its first read (or a first transmission's first beat) until the lane's release
       after the last write response; ACK and PREPARE for a busy descriptor are held.
     - message model (ownership); bench run ``ack_race`` with the page-ownership check
   * - DR3
     - A 32-beat R run to one lane blocks the single-port prefetch buffer for 32 cycles, longer than the
       unpacker's two-line window lasts.
     - serious
     - 8-line FIFO in front of the prefetch buffer, header staging, unpacker reads first, at most 40 read beats
       outstanding, and the issue rule of R3.
     - bench run ``one_lane_retx``; FIFO overflow assertion in the lane
   * - DR4
     - After ``rst_n`` alone the memory network still owes R beats, B responses and the rest of a write burst;
       stale beats land in the next block.
     - serious
     - ``rst_n`` is the AXI interface reset, so the memory side resets with it; R and B beats with nothing
       outstanding are dropped.
     - bench run ``core_reset``
   * - DR5
     - An AHB transfer in the first cycle after ``hresetn`` rises is sampled while the bridge is still in reset and
       completes with OKAY but no effect.
     - serious
     - Address-phase registers outside the synchronized reset; ready low in the data phase until that reset ends.
     - bench run ``ahb_reset``
   * - DR6
     - Port and station registers behind a clock gate with a constant enable are left untimed, and hold on the
       boundary hops is never repaired.
     - serious
     - No clock gate has a constant enable; station and port gates are enabled by their valids.
     - the flow in CI (fails on an unconstrained endpoint); early sign-off at each level
   * - DR7
     - A top clock tree that balances partition pins clocks every partition register late by its own insertion
       delay (55 to 200 ps), so hold on the R hops needs thousands of delay cells and the decoder port loses setup.
     - serious
     - Partition timing views carry their insertion delay, each partition's slow view gives its registers' mean
       latency, the top buffers each partition's clock pin to a set offset after the top's mean, and the global
       route stage moves the early leaves of the boundary registers furthest from their window.
     - ``make check-flat-timing`` with every level routed (run r9): setup +9.2 ps and hold +10.1 ps, and every one
       of the 12,087 boundary register pairs inside the 30 ps window at both corners, the partitions' registers
       14.4 ps after the top's mean at the slow corner and 5.9 ps at the fast one; run r3 had 4,806 of 12,034
       pairs beyond the window at the slow corner and 104 at the fast one
   * - DR8
     - Head, tail, line count and state take 35 bits in a 32-bit descriptor, and two descriptors share a word with
       no write mask.
     - moderate
     - Lines used in the tail page (5 bits) and 3 state bits; one serialized read-modify-write path.
     - pipeline model; page-manager bench case with both descriptors of a word updated back to back
   * - DR9
     - A slot is 143 payload bits plus valid and ready, so a lane boundary carries 580 wires, not 572.
     - moderate
     - Pin budget updated.
     - floorplan check in CI (pins per edge)
   * - DR10
     - AR and AW arbitrated over all four lanes put two lanes' address channels on the busiest section of the hub
       band, 1,090 wires, 75% of M4 and M6.
     - moderate
     - AR and AW merged per side like W, back to about 950 wires.
     - hub band at global route and detailed route (run r3: no overflow, no router violation, with half lines
       over the band)
   * - R1
     - With every page held by blocks that wait for a retransmission, no retransmission can reserve 10 pages and all
       lanes hold ready low for good.
     - serious
     - A block whose reservation is refused is still combined and delivered, but not stored; a retransmission keeps
       its old chain, and ``UNSTORED`` counts the block.
     - bench run ``pages_short``
   * - R2
     - A new-data block on a descriptor that holds a chain overwrote the head and leaked the chain; an ACK held for
       the descriptor was then served after the new block and freed the new data.
     - serious
     - The release of a new block frees the old chain (action STORE); ACQUIRE is refused while messages are held for
       the descriptor, so they are served first.
     - bench run ``new_data_reuse``; message model
   * - R3
     - With one lane receiving an R beat every cycle, the prefetch and header buffers need 18 cycles for 16 beats;
       the header staging register and the line FIFO overflow.
     - serious
     - No burst is issued while the line FIFO holds a line; two header staging registers, one reserved for each
       burst before it is issued; at most 40 beats outstanding.
     - bench run ``one_lane_retx``; FIFO overflow assertion; the read-latency bench shows the FIFO wait (up to 9
       cycles, open item ``read_latency``)
   * - R4
     - A prepared block that never arrives keeps its descriptor busy, blocks its ACK, and fills the prefetch
       buffer, so the lane's next block waits for ever.
     - serious
     - A retransmission that does not match the next prepared block cancels the prepared blocks ahead of it:
       their reads are drained, their lines discarded and their descriptors released unchanged. Cancelling on an
       ACK alone is not built (open item ``cancel_on_ack``); the held ACK is served at that cancel.
     - bench run ``prepare_cancel``
   * - R5
     - A write waiting for the core handshake when ``hresetn`` falls survives the reset and is executed afterwards
       with whatever is on the write-data bus; AHB also wants ready high during reset.
     - moderate
     - While the ``hresetn`` pin is low the bridge drops the waiting transfer and drives ready high; the first
       transfer after reset is still captured.
     - bench run ``ahb_reset``
   * - C1
     - With the unpacker allowed a read only while no line has waited 2 cycles, bursts of one lane that arrive back
       to back fill the port with writes: a line is written in 15 of every 16 cycles and the unpacker gets 1 read
       where it needs 3 at 6 bits. An unprepared 6-bit block then takes 1,771 cycles for 1,584 beats.
     - serious
     - At most one burst outstanding in a lane, so the unpacker gets every cycle between bursts; two lines read
       ahead of the window; ``demap_ready`` held at block start until the window and read-ahead are full. The
       prefetcher keeps pace up to a 64-cycle round trip.
     - bench runs ``workload`` (15.987 LLRs a cycle, read_latency_cycles 6) and ``one_lane_retx`` (6); the
       read-latency bench's round of one lane alone at full unpacker rate
   * - C2
     - An ACK taken while a PREPARE for the descriptor is still held in the page manager sends its cancel before
       the PREPARE reaches any lane; the PREPARE is then forwarded, the prefetcher acquires the empty descriptor,
       and a new-data block for it on another lane waits until that lane's next block.
     - serious
     - An ACK drops any PREPARE for its descriptor that the page manager holds or that waits for a lane queue.
     - message model (FAULT 10 and 12); bench run ``prepare_cancel``, the case of an ACK that drops a PREPARE held
       until the previous block's release
   * - C3
     - The 64-cycle bound for freeing a cancelled chain did not hold while the PREPARE waited for a full lane
       queue, named no observation point and was not derived.
     - moderate
     - With C2 the case is served at once; the bound is derived stage by stage and observed at
       ``stat_free_pages``.
     - page-manager bench; bench run ``prepare_cancel`` (chain free 14 to 21 cycles after the later of the ACK and
       the last R beat)
   * - C4
     - Pairing prefetch-buffer writes with R beats in order breaks at the first discarded beat, and every later line
       of that lane reads tens of cycles late.
     - moderate
     - Each write is paired with the oldest beat of its lane that carried the same line.
     - bench run ``workload``
   * - C5
     - The nominal read latency of 4 cycles did not match the stages listed for it.
     - minor
     - The latency is given as measured, 4 cycles without a read in the way and at most 6.
     - bench run ``workload``
   * - C6
     - An ACK and the first beat of the descriptor's retransmission that meet within a few cycles gave no defined
       outcome.
     - minor
     - A block has started once the lane has taken its first beat, the block winning a tie; the order at the ports
       is free.
     - bench run ``ack_race`` (a sweep of the ACK around the first beat on lanes 0 and 3, whose outcome flips
       once); lane bench cancel cases
   * - C7
     - A discarded burst did not return its header staging register or its buffer room, so two cancels with bursts
       in flight could stop the prefetcher.
     - minor
     - The burst in flight completes as usual, so its staging register is freed; the cut walk is closed by a line
       marked last, and the unpacker passes over the cancelled lines without reading them, which returns their
       room.
     - lane bench, cancel cases with a burst in flight
   * - V1
     - An ACK for a descriptor D prepared on a lane, then a new-data block of D on that lane one cycle after the
       ACK is taken: the block reaches the lane before the cancel, takes the prefetcher's acquisition as a
       new-data block whose descriptor heads the queue, and starts, so the cancel is ignored and the held ACK frees
       the new chain at the block's release.
     - serious
     - Mended. A new-data block never takes a prepared acquisition: it cancels the prepared block at the head of
       its queue as an ACK does and acquires D itself, so that the ACQUIRE check orders it behind the ACK
       (Specification, Block sequence).
     - top-level bench run ``repairs``, case 8 (every lane, first beat 1 and 2 cycles after the ACK), which
       failed before the mend; the lane testbench's lookup section; the message model's rule for it
   * - V2
     - PREPAREs for two lanes, each within the limit of 12 a lane that the Interface gave, or a NACK behind a
       waiting PREPARE, fill the 8 counted messages, so no ACK is taken and no block can start.
     - serious
     - The Interface now asks the MAC for at most 5 outstanding PREPAREs a lane (4 prepared and 1 on its way), so
       that none waits for room, and counts the messages behind waiting PREPAREs.
     - bench runs ``repairs`` (case 2) and ``prepare_rounds`` keep within the limit; the limit itself is not
       tested
   * - V3
     - A PREPARE that waits in lane order, not for its busy descriptor, read as not held, so a direct ACQUIRE of
       its descriptor is granted and the PREPARE acquires the descriptor again after the block.
     - serious in the text
     - The RTL refuses an ACQUIRE while any message for D waits in the queue, which the Specification now states;
       a PREPARE still on its way to a lane when a direct block of its descriptor is released is not covered
       (listed as ``late_prepare``).
     - bench run ``repairs`` (case 3), lane bench ``prepare_after_block``
   * - V4
     - ``rst_n`` low for the 2 periods that the Interface gave: the gate releases the valids when the pin rises,
       while the port registers clear up to 6 periods after the fall, so stale AR, AW and W reach the pins.
     - serious in the text
     - ``rst_n`` must now stay low for 8 periods, longer than the 7 that clear every register.
     - none at the minimum width; bench run ``repairs`` (case 7) holds the reset for 16 cycles
   * - V5
     - "Messages for other descriptors are not held up" contradicted PREPAREs kept in lane order.
     - minor
     - The row names the exception.
     - bench run ``repairs`` (case 4)
   * - V6
     - ``hresetn`` during a write's core handshake read as leaving the write done while the master sees it dropped.
     - none
     - No change: the core writes only at the falling request with commit set, and commit is set only at the end
       of the data phase (Specification, Top), so a dropped transfer has no effect.
     - bridge bench, bench run ``ahb_reset``
   * - V7
     - Up to three credits can fall due in one cycle on the one-bit ``msg_credit``.
     - minor
     - The page manager counts the credits owed and returns one a cycle, which the Interface now states.
     - page-manager bench (credit count checked whenever the page manager is quiet)
   * - V8
     - With fewer than 4 combine slices, a withdrawn first beat may already have sent its RESERVE, so the block's
       direct ACQUIRE reserves again and 10 pages stay reserved.
     - moderate, not in the planned setting of 4 slices
     - Open; not checked in the RTL (listed as ``withdrawn_beat_reserve``).
     - none yet
   * - V9
     - A cancel by ACK for an entry that a retransmission is already cancelling.
     - minor
     - The lane ignores a cancel for an entry already cancelled (the ACK match excludes cancelled entries).
     - none specific
   * - V10
     - The budgets of the reset gates left out the 20 ps of clock uncertainty, and the clearing delay counted the
       first synchronizer stage twice.
     - minor
     - 353 ps and 280 ps pin to pin, and the derivation of 7 periods, corrected in the Interface and the
       constraints' comments.
     - sign-off slack items (the bounds are constraints)
   * - V11
     - The feedback port's root gate takes ``feedback_valid`` from a pin into its enable.
     - minor
     - No change: the enable is timed as any gate enable by sign-off.
     - sign-off slack items of the top
   * - V12
     - The AHB budget at every bridge register that takes ``hresetn`` overlapped the synchronizer's own bound.
     - minor
     - The synchronizer's bound is named on its register and overrides the budget there.
     - sign-off crossings and slack items of the top
