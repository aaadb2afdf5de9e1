Models
======

Four models stand beside the RTL. A Python reference model gives the expected data of every block and the
state of the page manager at transaction level. Three Murphi models check the protocols in which requests meet:
the HARQ message protocol between the MAC, the lanes and the page manager, the page manager's read-modify-write
pipeline cycle by cycle, and a claim protocol for short new-data blocks that is proposed but not yet part of the
design. The Murphi models are checked with Rumur by ``make model``, outside CI. Each verifier explores every
reachable state and exits non-zero on a failed assertion or invariant, a deadlock or a failed liveness property.
A verifier that runs longer than 300 s is stopped, which also fails.

Reference model
---------------

The package ``hsb_model`` in ``model/`` is plain Python. ``compression`` holds the scale search, the fields, the
packing of data lines and header entries, header lines, the unit and page layout of a chain, and the inverse.
``page_manager`` holds the descriptor and link tables as 64-bit words, the free list, reservations, the busy set,
held messages and the prepared queues, with ``check()`` for page ownership. ``lane`` runs blocks at transaction
level against the page manager and a line memory: first transmissions, retransmissions with the length rules,
unstored blocks, prefetch, cancel and stray beats. The tests in ``model/tests`` run with
``python3 -m pytest model/tests``. The reference model follows the decisions listed below for the Murphi models,
except those on an ACK's cancel, on a PREPARE for a full queue and on the forward path to the lanes. It has no
cancel from an ACK, it leaves a PREPARE for a full queue in the feedback path instead of holding it, and it puts a
forwarded PREPARE into the lane's queue at once, so a PREPARE is never late. Like the RTL, it serves a NACK at once
unless older messages for its descriptor are held, holds a PREPARE behind every older held PREPARE for its lane, and takes no message while 8 are held.

HARQ message protocol
---------------------

``model/murphi/harq_messages.m`` models the page manager, two lanes, the MAC and the demappers at transaction
level. Every lane request and every MAC message is one atomic step, with two exceptions. The prefetcher's ACQUIRE
is a request and a later answer, so an ACK can arrive while it is outstanding. A PREPARE that the page manager
passes on is placed on a forward path to its lane and enters the lane's queue in a later step, so a block can
acquire its descriptor in between. A lane has a front end that takes a block, acquires or takes its prepared
descriptor and combines, a write-back stage that allocates pages and releases the descriptor, and a prefetcher
that acquires the descriptors of its queue in order and walks their chains page by page. A lane can combine a
block while its previous block is still in write-back. The free list is threaded through the link table, and the
page count sits in the tail link of a stored chain.

The feedback port takes a message only while fewer messages are held than the queue has entries. A message enters
the queue in the step in which the port takes it, so the model treats the feedback port as part of the queue,
and the credit count becomes the bound on held messages. The page manager serves a message at once or holds it.
An ACK or a PREPARE is held when its descriptor is busy or already has held messages. A PREPARE is also held when
its lane's queue has no room, counting the PREPARE on the forward path, or when an older PREPARE for the same lane
is held, so PREPAREs reach each lane in the order the MAC sent them. A NACK is never held. It is served on
arrival, and takes no part in the order of its descriptor's messages. The RTL keeps a NACK behind older held
messages for its descriptor, which the model leaves out, since the NACK's effect shows at no port.

When the page manager takes an ACK for D, whether it serves or holds it, it cancels D in the same step on every
lane where D's block has not started, drops a PREPARE for D on the forward path to such a lane, and drops any
PREPARE for D that it still holds. The dropped PREPARE keeps its place in D's order as an entry with no effect. A
lane whose block of D has started ignores the cancel. On the other lanes the cancel depends on how far the
prefetcher has got with D:

.. list-table:: Cancel of a prepared entry
   :header-rows: 1

   * - prefetch of D
     - result of the cancel
   * - not asked for
     - the entry is dropped
   * - ACQUIRE outstanding
     - the entry waits for the answer, and is dropped if refused or released with KEEP if granted
   * - D acquired, walk running or done
     - the walk stops and the prefetcher releases D with KEEP

A held ACK is served after that release. An ACK also withdraws the MAC's promise of a retransmission of D, so a
prepared block that is acknowledged never arrives.

A PREPARE can be late. Its block may arrive while the PREPARE is still held or on the forward path. The block
finds D in no queue, cancels every entry of the lane and asks for D, which is granted once the PREPARE has left
the page manager, before the PREPARE reaches the lane. A PREPARE that reaches a lane whose block holds D, in the
front end after its ACQUIRE or in write-back, is dropped, and the block releases D at its end. A retransmission
whose descriptor is in the queue behind other entries cancels those entries and no others. While a cancelled
entry ahead of it still waits for the answer to its ACQUIRE, the block waits too, and it then takes its own
entry.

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
     - 2
     - 4
   * - PREPAREs on the forward path to a lane
     - 1
     - not bounded by the model
   * - held messages, which is the credit count of the feedback port
     - 2
     - 8
   * - data versions
     - 2 (counted modulo 2)
     - none
   * - traffic between idle points
     - 2 blocks and 2 ACKs or PREPAREs, NACKs unbounded
     - unbounded

The traffic bound keeps the state space finite. When the whole system is idle, the budget is restored, so the
model covers any history of stored chains, free-list order and reservations. A block that keeps the promise of a
PREPARE is not counted against the budget. NACKs are not counted either, so that held NACKs can fill the queue
when the rule that serves them on arrival is left out. Because the MAC can then send NACKs for ever, a stuck state
need not be a deadlock, and the liveness property below is the check that the system never hangs.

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
   * - ACKs and PREPAREs for one descriptor take effect in the order the MAC sent them
     - assertion, by sequence number
   * - a PREPARE leaves the page manager only when no older PREPARE for its lane is held
     - assertion
   * - a RELEASE comes from the lane that holds the descriptor, returns only reserved pages, and an ALLOC has a
       reserved page
     - assertion
   * - once every block, message, prefetch and promised retransmission is done and no held message can be
       served, no message is held and no entry is queued, so by the second invariant no descriptor is busy
     - invariant
   * - no state is stuck, with no rule enabled or only rules that leave the state unchanged
     - deadlock detection
   * - from every reachable state the system can return to idle, with nothing busy, held, queued, forwarded or
       promised and the feedback port empty
     - liveness
   * - an ACK is taken after the first beat of a prepared block, while another lane holds a block of its
       descriptor, while the prefetcher's ACQUIRE is outstanding, after the prefetcher has acquired the
       descriptor, and as a duplicate, and a cancelled ACQUIRE is both refused and granted
     - cover for each case
   * - a NACK is taken for a busy descriptor, a PREPARE is held only behind an older PREPARE for its lane, a
       retransmission cancels an entry ahead of its own, a block waits for the answer to a cancelled entry ahead
       of its own, and a late PREPARE is dropped at the front end and at the write-back
     - cover for each case

The MAC and the demappers follow these rules of the Interface document (Feedback messages):

* The MAC sends PREPARE for a descriptor only after the decoder has received the previous block of that
  descriptor, with at most one PREPARE outstanding for it.
* The block of a prepared descriptor is a retransmission, comes on the lane named in PREPARE, and arrives after
  the page manager has taken the PREPARE from the feedback port.
* After an ACK for a descriptor, the MAC sends no retransmission of the acknowledged block.
* After an ACK for a descriptor, the MAC starts a new-data block of that descriptor only once the ACK has been
  taken at the feedback port.

The demappers of the model do not keep the last rule, and no check of the model fails without it. A new chain
that an early ACK frees leaves the descriptor EMPTY, which the data checks accept. The rule was found with a copy
of the model that checks the order (Counterexamples).

The model leaves out the line-level timing of a block, AXI reads, writes and their responses, LINK_READ and
LINK_WRITE as separate requests (they are folded into the walk and the allocation), the tail line count, the
NACKED state (a NACK has no effect in the model), duplicate ACK counting, stray beats, resets and registers. An
unprepared retransmission reads its chain in the same step as its ACQUIRE, because its descriptor is busy from
then on. The prefetcher walks page by page, and a cancelled walk drains in one step. The cancel reaches every lane
and its forward path in the same step in which the page manager takes the ACK, so the model does not check the
order in which a cancel and a PREPARE reach a lane, and in particular not that a later PREPARE never overtakes a
cancel. The bound of 64 cycles from an ACK to the free is not checked either.

The drop of a late PREPARE relies on timing that the model takes as given. A block that acquires D while the
PREPARE for D is on the forward path does not release D before that PREPARE reaches the lane, because the path
takes a few cycles and a block, even one of two beats that is not stored, takes longer from its ACQUIRE to its
RELEASE. Fault 18 shows what happens without it. With 2 ACKs or PREPAREs between idle points, a PREPARE is never
held for a full queue while a later ACK for its descriptor waits behind it, so that case (fault 12) is out of reach
of the present bounds.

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

``make model`` builds each verifier with Rumur 2025.02.02 (``rumur --threads 4 --pack-state off``, then
``cc -O2 -mcx16``) and runs it. ``make model THREADS=2`` runs the verifiers on two threads. The figures below are
from two runs of ``make model THREADS=2`` on an AMD EPYC machine at a load average of about 4 to 5, which passed
all three models in 5 min 3 s and 5 min 19 s. Rumur proves the liveness property after the search, on one thread,
and in the message model this takes about 110 s of the total. The message model's row is from one later run of
``make -C model/murphi harq_messages`` on four threads, once a new-data block no longer took a prepared acquisition.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - time
     - result
   * - ``harq_messages``
     - 245 bits
     - 3,393,367
     - 145 s
     - no error, liveness proved, every cover hit
   * - ``free_list_pipeline``
     - 357 bits
     - 896,260
     - 9 s
     - no error, liveness proved
   * - ``short_blocks``
     - 222 bits
     - 4,262,997
     - 85 and 89 s
     - no error, every cover hit

Before the feedback port took credits, the message model held NACKs, forwarded PREPAREs straight into one-entry
queues and counted 3 messages of any kind between idle points. It had 8,362,520 states (216 bits), which took 102
to 112 s on four threads and 204 to 278 s on two of a shared machine at a load average of 11 to 15. With the
present rules, one-entry queues and 3 ACKs or PREPAREs between idle points, the search passed 28 million states in
300 s and was stopped. With 2 ACKs or PREPAREs it finished with 3,118,466 states in 59 s before the liveness
proof. Two-entry queues were then added for the rule on the entries behind a retransmission's own, and at this
budget they cost little.

Before the cancel was added, the message model had 4,912,008 states, which took 98 to 104 s on two threads of a
2.0 GHz Xeon and 121 s on the shared machine. With three blocks and two messages between idle points that version
also passed (2,758,747 states, 55 s). A still earlier version, with three blocks and three messages between idle
points, three data versions, the NACKED state and a page-by-page walk for unprepared blocks, passed 74 million
states in 30 minutes and was stopped. The bounds above are the cut that fits in five minutes.

Each model has a constant ``FAULT`` that removes one rule when it is not 0. Every fault fails, apart from those
noted under Counterexamples. The faults of the message and pipeline models are listed there, and those of the
short-block model in its own section.

Decisions
---------

The specification left these points open, or stated them differently, when the models were written. The Murphi
models follow them, and so does the reference model where it applies, apart from the rows on a PREPARE for a full
queue, on the cancel from an ACK and on a late PREPARE.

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
   * - the credit count of the feedback port
     - a message counts from its take at the port until it is served, and the model takes a message into the
       queue in the step in which the port takes it, so the count is the number of held messages
   * - a NACK for a busy descriptor
     - it is served on arrival, so it marks the old chain NACKED and the block's RELEASE then writes STORED, and
       it can take effect ahead of a held ACK for its descriptor
   * - a PREPARE that arrives for a lane whose queue is full
     - it is held in the page manager like a message for a busy descriptor, and later messages for its
       descriptor wait behind it, with the PREPARE on the forward path counted as an entry
   * - the order of PREPAREs for one lane
     - a PREPARE is held while an older PREPARE for its lane is held, whatever its descriptor, and a PREPARE
       that an ACK has dropped no longer counts
   * - when an ACK cancels the prepared blocks of its descriptor
     - when the page manager takes the ACK into its message queue, whether it serves or holds it, and not again
       when a held ACK is served
   * - a PREPARE that the page manager still holds when an ACK for its descriptor arrives
     - it is dropped and never forwarded
   * - a cancelled entry whose ACQUIRE is outstanding
     - it waits for the answer, and is dropped if refused or released with KEEP if granted
   * - an ACK or PREPARE for a descriptor that is not busy but has held messages
     - it is held too, to keep the order
   * - when a lane looks up its prepared queue
     - at the first beat and again before every ACQUIRE attempt
   * - a retransmission whose descriptor is in the queue behind other entries
     - it cancels the entries ahead of it and no others, at the first beat and while it waits, waits while a
       cancelled entry ahead of it has its ACQUIRE outstanding, and then takes its own entry
   * - a retransmission whose descriptor is not in its lane's queue
     - it cancels every entry of the lane
   * - a PREPARE that reaches a lane whose block holds its descriptor
     - it is dropped, both when the block is in the front end after its ACQUIRE and when it is in write-back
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
   * - messages 1, ACK not held while busy
     - retransmission combines data other than the chain last stored
     - 27,645
     - ACK for a busy descriptor is held (already in the specification, confirmed)
   * - messages 2, cancel releases with pages used 0
     - release returns pages that were never reserved
     - 221
     - RELEASE without a reservation carries pages used 10
   * - messages 3, free into an empty list writes the old tail link
     - page ownership
     - 143,754
     - empty-list rule
   * - messages 4, queue looked up at the first beat only
     - deadlock
     - 223,967
     - lane looks up its queue before every ACQUIRE
   * - messages 5, retransmission of a prepared descriptor on another lane
     - nothing held or queued once traffic is done
     - 6,526
     - MAC rule on the lane of a prepared block
   * - messages 6, block arrives while its PREPARE is in the feedback port
     - nothing held or queued once traffic is done
     - 6,963
     - MAC rule on the lead time of PREPARE
   * - messages 7, PREPARE while the previous block is waiting at a lane
     - deadlock
     - 134,716
     - MAC rule on PREPARE after delivery
   * - messages 8, no cancel while waiting
     - deadlock
     - 338,623
     - a waiting retransmission cancels entries ahead of it
   * - messages 9, no cancel from an ACK
     - nothing held or queued once traffic is done
     - 176
     - an ACK cancels a prepared block that has not started
   * - messages 10, held PREPARE forwarded after the ACK's cancel
     - nothing held or queued once traffic is done
     - 31,508
     - an ACK drops a PREPARE for its descriptor that is still held
   * - messages 11, cancelled entry dropped while its ACQUIRE is outstanding
     - busy descriptor with no owner
     - 1,764
     - a cancelled entry waits for the answer to its ACQUIRE
   * - messages 12, as 10 with a second cancel when the held ACK is served
     - deadlock
     - 107,760
     - the cancel leaves when the ACK enters the message queue
   * - messages 13, NACK held like any message
     - deadlock
     - 1,487,589
     - a NACK is never held
   * - messages 14, a message that needs no holding passes a full queue
     - none, the search passes with the same 3,392,996 states
     -
     - the credit count is needed at the port, where the model has no step (see below)
   * - messages 15, PREPAREs for one lane leave out of order
     - a PREPARE passes an older one for its lane
     - 9,706
     - PREPAREs for one lane keep their order
   * - messages 16, late PREPARE kept
     - nothing held or queued once traffic is done
     - 18,761
     - a late PREPARE is dropped
   * - messages 17, late PREPARE dropped only for the front end's block
     - nothing held or queued once traffic is done
     - 13,460
     - the block in write-back counts as the lane's block
   * - messages 18, block released while its PREPARE is on the forward path
     - nothing held or queued once traffic is done
     - 13,414
     - the forward path is shorter than any block
   * - messages 19, retransmission acquires its descriptor while its own entry waits behind a cancelled one
     - nothing held or queued once traffic is done
     - 517,091
     - the block waits for the cancelled entry and takes its own
   * - pipeline 1, no forwarding
     - tables differ from the reference
     - 2,890
     - forwarding on the link table (already in the specification, confirmed)
   * - pipeline 2, no port stall
     - read and write on one table port in one cycle
     - 523
     - port stall
   * - pipeline 3, no ALLOC stall
     - allocation does not take the free-list head
     - 218
     - ALLOC stall
   * - pipeline 4, free into an empty list writes the old tail link
     - tables differ from the reference
     - 9,201
     - empty-list rule

The counts in the table are from the run that found each rule. Faults 1 to 4, 7 and 8 were found on the model
before the cancel was added, and faults 5 and 6 ran into a deadlock on it (481,546 and 408,678 states). The
traces of message faults 1 to 8 below are those of that model. The counts for faults 13 to 19 are from the
present model on two threads, where the count at the failure differs a little from run to run.

The faults found earlier were run again on the present model, with ``FAULT`` set and two threads:

.. list-table::
   :header-rows: 1

   * - fault
     - result
     - states
   * - 1
     - retransmission combines data other than the chain last stored
     - 3,540
   * - 2
     - release returns pages that were never reserved
     - 3,922
   * - 3
     - page ownership
     - 95,736
   * - 4, 5, 6
     - nothing held or queued once traffic is done
     - 19,434, 21,084 and 19,871
   * - 7
     - not decided, stopped at 300 s in the liveness proof
     - 9.3 million searched
   * - 8
     - liveness
     - 3,392,996, the whole search
   * - 9, 10
     - nothing held or queued once traffic is done
     - 924 and 72,860
   * - 11
     - busy descriptor with no owner
     - 5,638
   * - 12
     - passes
     - 3,405,242

Faults 7 and 8 ended in a deadlock before NACKs left the budget. The MAC can now send NACKs in the stuck state,
so only the liveness property fails, and it is proved after the whole search. For fault 8 that takes 183 s. The
search of fault 7 is larger, and its liveness proof had not finished at 300 s. With deadlock detection off
(``rumur --deadlock-detection off``), the search of fault 13 passed 25 million states in 4 minutes and was
stopped, so the liveness property has not been seen to fail on that fault. Fault 12 needs three ACKs or
PREPAREs between idle points and cannot fail within the present bounds.

**ACK not held.** An ACK for D1 waits in the feedback port while a retransmission of D1 arrives on each lane.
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

**PREPARE in the feedback port.** The retransmission of D1 reaches lane 1 and acquires D1 before the page
manager takes PREPARE D1, which is then held and reaches the queue after the release. This stale entry fills the
queue, the next PREPARE D1 for lane 1 is held behind it, and while that PREPARE is held D1 cannot be acquired, so
the next retransmission of D1 waits for ever.

**PREPARE before delivery.** A new-data block of D0 waits at lane 1 while PREPARE D0 names lane 0, and a new-data
block of D1 waits at lane 0 while PREPARE D1 names lane 1. Each prefetcher holds the descriptor that the other
lane's block waits for.

**No cancel while waiting.** PREPARE D0 for lane 1 is held while lane 1 writes back D0, and PREPARE D1 for lane 1
then goes straight into the queue. The retransmission of D0 waits on lane 1 behind D1, the held PREPARE cannot
enter the full queue, and D1's block cannot reach the busy lane.

**No cancel from an ACK.** PREPARE D1 is forwarded to a lane, and the ACK for D1 then withdraws the promised
retransmission. The prefetcher acquires D1, and the entry waits for a block that never comes. A copy of the model
that checks only for a held ACK fails in 1,819 states, with the ACK held behind the prefetcher's acquisition.

**Held PREPARE forwarded after the cancel.** The specification first read this way. A retransmission of D1
is in write-back on lane 1, PREPARE D1 for lane 1 is held, and the ACK for D1 is held behind it. The ACK's cancel
finds nothing to cancel. At the release the page manager forwards the PREPARE and serves the ACK, and the new
entry waits for a retransmission that never comes.

**Second cancel when the held ACK is served.** Lane 1's queue holds D1. PREPARE D0 for lane 1 is held for room in
that queue and the ACK for D0 is held behind it, so the second cancel never leaves. A new-data block of D0 then
waits on lane 1 for D0, which cannot be acquired while messages for it are held, and the retransmission of D1
that would empty the queue can never reach lane 1.

**NACK held.** This is the hang that credits and NACKs on arrival were brought in to mend. PREPARE D1 for lane 1 is
forwarded and lane 1's prefetcher acquires D1. Two NACKs for D1 are held behind that acquisition and fill the
queue. The MAC then sends ACK for D1 in place of the retransmission, and the port cannot take it. The prepared
entry waits for a block that never comes, and only that block could release D1 and drain the queue. The last
steps are the prefetcher's grant (D1 busy on lane 1, entry READY), the two NACKs taken into the queue (held count
2), the ACK placed in the feedback port with the promise withdrawn, and a retransmission of D1 on lane 0 that
waits at its ACQUIRE, after which no rule is enabled.

**Credits.** Without them the port still takes a message that needs no holding while the queue is full, and the
model reaches the same states. The credit count keeps the feedback port from stalling with a message that the
port has already taken, which is what let a new-data block acquire D ahead of an ACK for D that the MAC had seen
taken. The model has no such station step, because it takes a message into the queue in the step in which the
port takes it, so it cannot show the fault that the credits mend.

**New data on a prepared descriptor.** A new-data block whose descriptor heads its lane's queue cancels that entry
and acquires the descriptor itself, and fault 20 lets it take the entry instead. The search passes with fault 20
as well (3,392,996 states, the count before the rule), because the model takes an ACK into the queue and cancels
its descriptor's entries in one step, so a block that the MAC starts after the ACK never finds the entry. The race
that the rule closes, a block whose first beat reaches the lane between the port's take and the cancel, is
outside the model, and the top-level bench run ``repairs`` (case 8) drives it.

**PREPAREs out of order.** Lane 1 writes back a block of D1, so PREPARE D1 for lane 1 is held. PREPARE D0 for
lane 1 follows, and D0 is neither busy nor held, so it would leave first.

**Late PREPARE kept.** PREPARE D1 for lane 1 is taken and placed on the forward path, and the retransmission of D1
reaches lane 1 first. D1 is in no queue, so the lane acquires D1 and stores the block. The PREPARE then enters the
queue, and after the release the prefetcher acquires D1 for a block that has already been delivered.

**Late PREPARE checked at the front end only.** As above with D0, but the block has passed to write-back and the
front end is idle when the PREPARE arrives, so the check finds no block of D0.

**Release before the PREPARE arrives.** As above, but the block releases D0 before the PREPARE reaches the lane,
and no check at the lane can tell that PREPARE from one for a later block. The rule on late PREPAREs therefore
holds only while the forward path is shorter than the shortest time from a block's ACQUIRE to its RELEASE.

**Own entry behind a cancelled one.** Lane 1's queue holds D1 with its ACQUIRE outstanding, and PREPARE D0 for
lane 1 is on the forward path. The retransmission of D0 arrives, finds D0 in no queue, and cancels D1, which
waits for its answer. PREPARE D0 then enters the queue behind D1. Because D0 does not head the queue, the lane
acquires D0 itself and stores the block. Once D1 is answered and dropped, the D0 entry heads the queue and the
prefetcher acquires D0 for a block that has already been delivered. The same happens when both PREPAREs are in
the queue before the block arrives. A lane that reads its own chain after cancelling the entries ahead of it, as
the Specification (Lane, Block sequence) words step 2, leaves its own entry behind in this way.

**Order of an ACK and the next new-data block.** A copy of the model that checks the order of messages and blocks
for a descriptor fails in 409 states. The ACK for D1 waits in the feedback port while a new-data block of D1
acquires D1. The ACK is then held behind the block and frees the new chain once the block is stored. This led to
the MAC rule that a new-data block of a descriptor starts only after the ACK for it has been taken at the feedback
port.

**No forwarding.** Lane 0 writes the link of page 0 (to page 2) and lane 1 the link of page 1 (to page 3) in
consecutive cycles. Both links share word 0, and the second write puts back the old link of page 0, so lane 0's
chain points into lane 1's pages.

**No port stall.** A RELEASE of a descriptor with no chain writes the tail count into the link table in its
stage W in the same cycle in which the next request, an ALLOC, reads the link table.

**No ALLOC stall.** Two ALLOCs from the two lanes in consecutive cycles both read the head register before the
first one has replaced it, and both lanes get page 0.

**Empty list in the pipeline.** Lane 1 takes the last free page (page 3). An ACK of D0 then appends its chain
through the link of page 3, which lane 1 holds, and leaves the head undefined.

Short new-data blocks
---------------------

``model/murphi/short_blocks.m`` checks a claim protocol that lets a short new-data block leave the lane before its
descriptor is acquired. The protocol is a proposal, and neither the specification nor the RTL contains it. In the
present design the last beat of a new-data block whose descriptor is busy waits until the lane has acquired the
descriptor (Interface, Where requests meet).

At the first beat of a new-data block for D, the lane sends a claim for D on a port of its own, with no ready, and
no beat of the block waits for D. The page manager enters the claim in D's order as if a message for D had
arrived, after any message taken in the same cycle. When the claim is the oldest entry for D and D is not busy,
the page manager serves it as an ACQUIRE with reservation and answers on the lane's response port. Messages for D
that arrive after the claim are held, and every other ACQUIRE for D is refused, until the lane releases D. The
lines of the block wait in the write-back buffer until the answer. A retransmission still waits at its first beat.

The claim must be in D's order before any message that the MAC sends in reply to the block, because the MAC can
reply once the last beat has left on the decoder port. The model takes this as given. The proposal writes the
claim of lane L into the message queue L + 4 cycles after the first beat is taken at the demapper port, and the
earliest reply to a block of b beats b + 10 cycles after it, which leaves at least 4 cycles for a single beat on
lane 3. This count is an argument and has not been checked. It also needs the MAC rule that a new-data block of D
starts only after the ACK for D has been taken at the feedback port.

A block in the model is a record that starts at its first beat, leaves at its last beat, owns its descriptor, and
is released oldest first, stored or unstored. Data is the generation of the last new-data block of a descriptor,
counted modulo 2. The prefetcher acquires a prepared descriptor and reads its chain in one step, and a
retransmission cancels the prepared blocks ahead of its own. The MAC sends messages for D only while no block of D
is between its first and last beat, sends none for a prepared descriptor before its retransmission, and starts a
block of D only after the messages for D sent ahead of it have left the feedback port.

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
   * - block records of a lane
     - 2
     - 4
   * - prepared queue of a lane
     - 1
     - 4
   * - held messages and claims
     - 6, room for every message and claim in flight
     - 8 messages and 16 claims in the proposal
   * - traffic between idle points
     - 4 blocks and 2 messages
     - unbounded

.. list-table:: Checks
   :header-rows: 1

   * - check
     - kind
   * - a block takes D only after every earlier block of D has released it and every message for D sent ahead
       of it has taken effect
     - assertion
   * - an ACK or NACK takes effect only after every block of D sent ahead of it has released D
     - assertion
   * - a prefetch reads D only after every block of D sent ahead of its PREPARE has released D
     - assertion
   * - a retransmission combines the chain of the last new-data block of D, or zeros
     - assertion
   * - messages for one descriptor take effect in the order the MAC sent them
     - assertion, by sequence number
   * - a RELEASE comes from the lane that holds the descriptor
     - assertion
   * - a busy descriptor belongs to a block that owns it or an acquired prepared entry of its lane
     - invariant
   * - no state is stuck
     - deadlock detection
   * - a new-data block leaves before its descriptor is acquired, two such blocks wait on one lane, two
       new-data blocks of one descriptor leave before the first is stored, a claim is held behind a message,
       and a PREPARE is held behind a claim
     - cover for each case

The model passes with every cover hit (Runs). A run with three block records a lane, which was not committed, also
passed with 8,866,505 states in 153 s. Each fault fails in under a second:

.. list-table::
   :header-rows: 1

   * - fault
     - failed check
     - states to the failure
   * - 1, no claim, so the block acquires D after its last beat has left
     - an ACK for the new block takes effect on the old chain
     - 198
   * - 2, claim kept as a busy flag outside D's order
     - the new block takes D ahead of the ACK for the block before it
     - 6,846
   * - 3, claim may be taken after the last beat has left
     - as fault 1
     - 210

With fault 1 the ACK for the new block frees the old chain, and the new chain is stored afterwards and never
acknowledged. Copies of the model with fault 1 and part of the MAC or of the checks turned off, none of them
committed, show the failures that lie behind the first one:

.. list-table::
   :header-rows: 1

   * - change in the copy
     - failed check
     - states to the failure
   * - MAC without ACK and NACK
     - an unprepared retransmission takes D ahead of the new block
     - 125
   * - as above, and at most one open block of a descriptor
     - a prefetch reads the old chain
     - 103
   * - MAC without ACK and NACK, order assertions and deadlock detection off
     - a retransmission combines a stale chain
     - 3,771
   * - MAC as for the prefetch row, order assertions off
     - deadlock
     - 965

In the prefetch trace PREPARE D1 for lane 0 reaches the page manager after a new-data block of D1 has left lane 1
but before lane 1 has acquired D1, and lane 0's prefetcher takes D1 and reads the old chain. In the deadlock, lane
1 has delivered a new-data block of D0 and waits to acquire D0, while PREPARE D0 waits for room in lane 1's full
queue and so keeps every ACQUIRE for D0 refused. The entry in that queue belongs to a retransmission of D1 that is
already on lane 1, but the lane takes its blocks in order and cannot reach it. A claim served at the first beat
avoids both.

The model leaves out the timing of the claim, which it assumes to arrive before the last beat leaves (fault 3
shows the alternative). It has no pages, free list or reservations, which the message model covers, and no cancel
from an ACK, because its MAC sends no ACK or NACK for a prepared descriptor before the retransmission. It sets no
limit on claims outstanding or on claim entries, and has no write-back buffer or line timing. Claims from
different lanes reach the page manager in any order, which is looser than the hardware. The time to answer a claim
and the write-response latency, which decide how long a burst of short blocks passes at the normal latency, have
not been measured, and the protocol has not been simulated.
