Models
======

Three models stand beside the RTL. A Python reference model gives the expected data of every block and the
state of the page manager at transaction level. Two Murphi models check the protocols in which requests meet: the
HARQ message protocol between the MAC, the lanes and the page manager, and the page manager's read-modify-write
pipeline cycle by cycle. The Murphi models are checked with Rumur by ``make model``, outside CI. Each verifier
explores every reachable state and exits non-zero on a failed assertion or invariant, a deadlock or a failed
liveness property.

Reference model
---------------

The package ``hsb_model`` in ``model/`` is plain Python. ``compression`` holds the scale search, the fields, the
packing of data lines and header entries, header lines, the unit and page layout of a chain, and the inverse.
``page_manager`` holds the descriptor and link tables as 64-bit words, the free list, reservations, the busy set,
held messages and the prepared queues, with ``check()`` for page ownership. ``lane`` runs blocks at transaction
level against the page manager and a line memory: first transmissions, retransmissions with the length rules,
unstored blocks, prefetch, cancel and stray beats. The tests in ``model/tests`` run with
``python3 -m pytest model/tests``. The reference model follows the decisions listed below for the Murphi models.

HARQ message protocol
---------------------

``model/murphi/harq_messages.m`` models the page manager, two lanes, the MAC and the demappers at transaction
level. Every lane request and every MAC message is one atomic step. A lane has a front end that takes a block,
acquires or takes its prepared descriptor and combines, a write-back stage that allocates pages and releases the
descriptor, and a prefetcher that acquires the descriptors of its queue in order and walks their chains page by
page. A lane can combine a block while its previous block is still in write-back. The free list is threaded
through the link table, and the page count sits in the tail link of a stored chain.

Data is modelled by a version number. Every page written by a block holds the descriptor and the version of the
block, a first transmission writes version 1 and a retransmission writes the version it read plus one. Freed pages
lose their data.

.. list-table:: Size
   :header-rows: 1

   * - item
     - model
     - design
   * - descriptors
     - 2
     - 4,096
   * - lanes
     - 2
     - 4
   * - pages
     - 4
     - 4,096
   * - pages reserved for a block
     - 2
     - 10
   * - prepared queue of a lane
     - 1
     - 4
   * - held messages
     - 2
     - 8
   * - data versions
     - 2 (counted modulo 2)
     - none
   * - traffic between idle points
     - 2 blocks and 3 messages
     - unbounded

The traffic bound keeps the state space finite. When the whole system is idle, the budget is restored, so the
model covers any history of stored chains, free-list order and reservations. A block that keeps the promise of a
PREPARE is not counted against the budget.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - kind
   * - every page is in exactly one stored chain, one lane's write-back or the free list, and reserved pages
       never exceed free pages
     - invariant
   * - a busy descriptor belongs to a block or an acquired prepared entry of its lane
     - invariant
   * - a chain walk reads pages that hold the chain last stored for the descriptor
     - assertion at every page
   * - a retransmission combines the data of the chain last stored, or zeros when the descriptor is EMPTY
     - assertion at the combine
   * - messages for one descriptor take effect in the order the MAC sent them
     - assertion, by sequence number
   * - a RELEASE comes from the lane that holds the descriptor, returns only reserved pages, and an ALLOC has a
       reserved page
     - assertion
   * - no state is stuck, with no rule enabled or only rules that leave the state unchanged
     - deadlock detection

The MAC and the demappers follow these rules, which the Interface document should state:

* the MAC sends PREPARE for a descriptor only after the decoder has received the previous block of that
  descriptor, with at most one PREPARE outstanding for it;
* the block of a prepared descriptor is a retransmission, comes on the lane named in PREPARE, and arrives after
  the page manager has taken the PREPARE from the feedback station.

The model leaves out the line-level timing of a block, AXI reads, writes and their responses, LINK_READ and
LINK_WRITE as separate requests (they are folded into the walk and the allocation), the tail line count, the
NACKED state (NACK is checked only for its place in the order of messages), duplicate ACK counting, stray beats,
resets and registers. An unprepared retransmission reads its chain in the same step as its ACQUIRE, because its
descriptor is busy from then on. The prefetcher walks page by page.

Free-list pipeline
------------------

``model/murphi/free_list_pipeline.m`` models the page manager's pipeline cycle by cycle, with one descriptor word
of two descriptors, two link words of two links each, the free-list registers (head, tail, count) and the
reserved count. Each table is one single-port SRAM with one cycle of read latency. Two lanes and the MAC post
requests at any time, and the arbiter takes one of the waiting requests in any order. Lane L works on
descriptor L: ACQUIRE, a LINK_READ of the old chain when it has two pages, RESERVE, one or two ALLOCs, LINK_WRITE
and RELEASE with action STORE. The MAC sends ACK for an idle descriptor with a chain.

A request is split into micro-operations, each a read or a read-modify-write of one table word, and one request
is served at a time. A micro-operation is issued in stage I, where the SRAM read starts, gets its data in stage R,
where the word is forwarded from stage W when stage W writes the same word and the new word is computed, and
writes the word in stage W. A micro-operation that needs data read by the one before it in the same request waits
until that data is registered.

.. list-table:: Micro-operations by request
   :header-rows: 1

   * - request
     - cycle
     - micro-operation
   * - ACQUIRE
     - 0
     - read the descriptor word
   * - RESERVE
     - 0
     - none, the registers decide
   * - ALLOC
     - 0
     - read the link word of the head page, with count and reserved decremented at issue and the head taken
       from the link in stage R
   * - LINK_READ, LINK_WRITE
     - 0
     - read or update the link word
   * - RELEASE
     - 0
     - update the descriptor word (new head, tail and STORED), keeping the old descriptor
   * -
     - 1
     - write the page count into the link of the new tail
   * -
     - 2
     - if the old descriptor had a chain, read the link of its tail for the page count
   * -
     - 4
     - append the old chain: update the link of the free-list tail, or set the head if the list is empty, then
       move the tail and add the count
   * - ACK
     - 0, 2, 4
     - as RELEASE, writing EMPTY and no tail count

.. list-table:: Checks
   :header-rows: 1

   * - check
     - kind
   * - every response equals the response of a reference page manager that serves the same request in one step
       when the pipeline takes it
     - assertion
   * - with the pipeline empty, the tables and registers equal the reference
     - invariant
   * - with the pipeline empty, every page is in exactly one chain, one lane or the free list
     - invariant
   * - no cycle reads and writes the same table
     - assertion
   * - each lane finishes its block from every reachable state
     - liveness

The model leaves out lanes 2 and 3, requests from two lanes on one descriptor (the message model covers the busy
rule), held messages and PREPARE, NACK, RELEASE with KEEP or CLEAR, the tail line count and the SRAM banking of
the full tables. It has one SRAM for each table, which is the strictest case for the port.

Runs
----

Both models were run with Rumur 2025.02.02 on two threads of a 2.0 GHz Xeon, with the commands of ``make model``
(``rumur --threads 2 --pack-state off``, then ``cc -O2 -mcx16``).

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - time
     - result
   * - ``harq_messages``
     - 207 bits
     - 4,912,008
     - 17,276,207
     - 98 to 104 s
     - no error
   * - ``free_list_pipeline``
     - 357 bits
     - 896,260
     - 1,916,831
     - 12 to 16 s
     - no error, liveness proved

An earlier version of the message model, with three blocks and three messages between idle points, three data
versions, the NACKED state and a page-by-page walk for unprepared blocks, passed 74 million states in 30 minutes
and was stopped. The bounds above are the cut that fits in five minutes. The committed model with three blocks
and two messages also passes (2,758,747 states, 55 s).

Each model has a constant ``FAULT`` that removes one rule. Every fault was run on one thread, and every one
fails.

Decisions
---------

The specification left these points open. The models follow them, and so does the reference model where it applies.

.. list-table::
   :header-rows: 1

   * - point
     - decision
   * - reservation returned by a RELEASE of a block that holds none (reservation refused, prepared block
       cancelled)
     - the lane sends pages used 10, so that nothing is returned
   * - free into an empty free list
     - the chain's head becomes the list head, and no link is written
   * - who writes the page count into the tail link of a new chain
     - the page manager, at RELEASE with STORE
   * - bits 15:12 of the free list's tail link
     - they keep the count of the chain last freed until the next append, which writes the whole link with
       bits 15:12 at 0
   * - a PREPARE that arrives for a lane whose queue is full
     - it stays in the feedback path, or in the held messages when held, and later messages for its descriptor
       wait behind it
   * - a message for a descriptor that is not busy but has held messages
     - it is held too, to keep the order
   * - when a lane looks up its prepared queue
     - at the first beat and again before every ACQUIRE attempt
   * - a retransmission whose descriptor is not at the head of the queue
     - it cancels the entries ahead of it at the first beat and while it waits
   * - a new-data block whose descriptor heads its own lane's queue
     - it takes the prefetcher's acquisition and combines with zeros
   * - pipeline structure
     - stages I, R and W as above, one request at a time, a dependent micro-operation waits for registered
       data, and the next request is taken in the cycle after the last micro-operation of the previous one
   * - port of the table SRAMs
     - a micro-operation is not issued while stage W writes its table
   * - ALLOC after ALLOC
     - an ALLOC is not issued while an ALLOC is in stage R

With this pipeline two updates of the descriptor word are never closer than three cycles, so the descriptor table
needs no forwarding. A run with forwarding on the link table only passes with the same 896,260 states.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - model and fault
     - failed check
     - states to the failure
     - rule it led to
   * - messages, ACK not held while busy
     - retransmission combines data other than the chain last stored
     - 27,645
     - ACK for a busy descriptor is held (already in the specification, confirmed)
   * - messages, cancel releases with pages used 0
     - release returns pages that were never reserved
     - 221
     - RELEASE without a reservation carries pages used 10
   * - messages, free into an empty list writes the old tail link
     - page ownership
     - 143,754
     - empty-list rule
   * - messages, queue looked up at the first beat only
     - deadlock
     - 223,967
     - lane looks up its queue before every ACQUIRE
   * - messages, retransmission of a prepared descriptor on another lane
     - deadlock
     - 481,546
     - MAC rule on the lane of a prepared block
   * - messages, block arrives while its PREPARE is in the feedback station
     - deadlock
     - 408,678
     - MAC rule on the lead time of PREPARE
   * - messages, PREPARE while the previous block is waiting at a lane
     - deadlock
     - 134,716
     - MAC rule on PREPARE after delivery
   * - messages, no cancel while waiting
     - deadlock
     - 338,623
     - a waiting retransmission cancels entries ahead of it
   * - pipeline, no forwarding
     - tables differ from the reference
     - 2,890
     - forwarding on the link table (already in the specification, confirmed)
   * - pipeline, no port stall
     - read and write on one table port in one cycle
     - 523
     - port stall
   * - pipeline, no ALLOC stall
     - allocation does not take the free-list head
     - 218
     - ALLOC stall
   * - pipeline, free into an empty list writes the old tail link
     - tables differ from the reference
     - 9,201
     - empty-list rule

**ACK not held.** An ACK for D1 waits in the feedback station while a retransmission of D1 arrives on each lane.
Lane 0 stores a new chain for D1. Lane 1 acquires D1 and reads that chain, the ACK then frees it, and lane 1
combines the data of a chain that no longer exists.

**Cancel.** Lane 1's prefetcher acquires D1 for a PREPARE, then a retransmission of D0 arrives on lane 1 and
cancels D1. The KEEP release returns 2 reserved pages while none are reserved.

**Empty list in the message model.** Lane 1 stores D1 in two pages, and lane 0 then allocates the last two free
pages for the next block of D1. Its RELEASE frees the old chain into the empty list through the link of the stale
tail page, which lane 0 now owns, and the free list loses its head.

**Queue looked up once.** Lane 1 writes back a block of D1 when PREPARE D1 for lane 1 arrives and is held. The
retransmission of D1 reaches lane 1 with the queue still empty, so lane 1 decides to acquire D1 itself. After the
release the PREPARE reaches the queue, the prefetcher acquires D1, and the front end waits for a descriptor that
its own lane holds.

**Prepared block on another lane.** PREPARE D1 names lane 1, and the retransmission of D1 comes on lane 0, which
acquires D1 first. The entry stays in lane 1's queue for a block that went elsewhere. The next PREPARE D1 for
lane 1 is held and cannot enter the full queue, and while it is held nobody can acquire D1, so both lanes wait.

**PREPARE in the feedback station.** The retransmission of D1 reaches lane 1 and acquires D1 before the page
manager takes PREPARE D1, which is then held and reaches the queue after the release. This stale entry fills the
queue, the next PREPARE D1 for lane 1 is held behind it, and while that PREPARE is held D1 cannot be acquired, so
the next retransmission of D1 waits for ever.

**PREPARE before delivery.** A new-data block of D0 waits at lane 1 while PREPARE D0 names lane 0, and a new-data
block of D1 waits at lane 0 while PREPARE D1 names lane 1. Each prefetcher holds the descriptor that the other
lane's block waits for.

**No cancel while waiting.** PREPARE D0 for lane 1 is held while lane 1 writes back D0, and PREPARE D1 for lane 1
then goes straight into the queue. The retransmission of D0 waits on lane 1 behind D1, the held PREPARE cannot
enter the full queue, and D1's block cannot reach the busy lane.

**No forwarding.** Lane 0 writes the link of page 0 (to page 2) and lane 1 the link of page 1 (to page 3) in
consecutive cycles. Both links share word 0, and the second write puts back the old link of page 0, so lane 0's
chain points into lane 1's pages.

**No port stall.** A RELEASE of a descriptor with no chain writes the tail count into the link table in its
stage W in the same cycle in which the next request, an ALLOC, reads the link table.

**No ALLOC stall.** Two ALLOCs from the two lanes in consecutive cycles both read the head register before the
first one has replaced it, and both lanes get page 0.

**Empty list in the pipeline.** Lane 1 takes the last free page (page 3). An ACK of D0 then appends its chain
through the link of page 3, which lane 1 holds, and leaves the head undefined.
