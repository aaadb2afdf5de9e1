Survivors of the top's mutants
==============================

The top's whole sign-off, whose mutants are judged by the testbench alone, left six survivors: 7, 9 and 19 of
the draw over all modules and 91, 106 and 109 of the draw in control logic. Two new checks in the testbench catch
91 and 9, the latter since the case runs four rounds through every entry of lane 1's queue (the last
paragraph). The other four were not killed. 106 changes no port, and 19 and 109 changed no port in any run that
was tried. 7 and 19 move an event by a cycle, to an outcome that the RTL also gives under timing that the
specification leaves open, so a testbench written from the specification cannot tell them apart from the RTL.

Each mutant was applied by hand to a copy of the RTL outside the repository. A mutant in one lane went into a
renamed copy of the lane and of the changed module, instantiated for that lane alone. Before the new checks, all
eleven runs of ``design.json`` passed on every copy with the bench's seed 1. The runs that carry the new checks
were then run on their mutants with the bench's seed (``+seed=N``) set to 1, 2 and 3, and all eleven runs pass
on the RTL with each of these seeds. To find where the survivors differ, every handshake at the top's ports was
logged in all eleven runs, with the mutant and without, and the two logs were compared. For 19, 106 and 109
the values of the demapper, decoder, AXI and feedback output ports and of the interrupt in every cycle, the
write data folded to 256 bits, were also compared in the runs ``core_reset``, ``prepare_cancel``,
``rules`` and ``ahb_reset``, with no difference.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
     - test, or reason
   * - 9 (all)
     - ``!entry_issued[i]`` stuck at 1 in lane 1's ``entry_drained``, so a cancelled entry counts as drained
       once its walk stops, with a burst still out
     - killed
     - ``tb/hsb_tb.sv``, run ``test=prepare_cancel``, task ``cancel_cases``: the ACK while the first burst of a
       prefetch on lane 1 is out, in four rounds so that entry 2 of the queue is used
   * - 91 (control)
     - ``!pb_rd_en`` inverted in lane 2's ``line_fetch``, so a refused read counts as a second fetch and the
       block starts before the window and the read-ahead are full
     - killed
     - ``tb/hsb_tb.sv``, run ``test=rules``, task ``expect_full_rate``: five walked retransmissions on lane 2
       at full rate (commit 241313a)
   * - 7 (all)
     - ``u_page_manager.prep_check[1]`` stuck at 1
     - not killed
     - the next PREPARE for lane 1 may be offered a cycle earlier; no PREPARE is lost
   * - 19 (all)
     - ``free_slot[7]`` stuck at 0 in ``held_next[7]`` of the feedback queue
     - not killed
     - the outcome is the RTL's for a message that comes one cycle later
   * - 106 (control)
     - ``!request_sent_q`` stuck at 1 in lane 0's write-back ``pm_valid``
     - not killed
     - changes no port
   * - 109 (control)
     - ``!rst_n`` inverted in lane 3's ``enable_datapath``
     - not killed
     - no port difference found; the argument below does not cover every register

Evidence
--------

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - with the mutant (seeds 1, 2, 3)
     - on the RTL (seeds 1, 2, 3)
   * - 9
     - ``test=prepare_cancel``
     - fails in both rounds, first with ``round 0: STATUS.free_pages 4079 in the read at cycle 21016, expected
       4076: the chain of descriptor 234 was freed while the burst of its prefetch was still out`` (cycles
       20986 and 20915 with seeds 2 and 3)
     - passes
   * - 91
     - ``test=rules``
     - fails on all five walks, first with ``short retransmission of a long chain on lane 2: block #18 (lane 2,
       descriptor 61, retransmission, 300 beats) delivered 300 beats in 301 cycles from cycle 5278 at the
       decoder port`` (cycles 5267 and 5280 with seeds 2 and 3)
     - passes

The sign-off's testbench items on commit fd72334 (``signoff run signoff/hsb_top.toml --only
lock,design,bench --out build/signoff/top.bench -j 2``) give the result in the table at the end. The mutants
item was not run again, so the new figures of the top's draw are not measured. If the draw is the same, 28 of 30
and 18 of 20 would be caught.

Killed
------

Mutant 9. The specification lets the prefetcher release a cancelled descriptor with KEEP only once the beats of
its outstanding burst are in, and the page manager frees the chain only after that release. In the new case the
memory holds the first burst of a prefetch on lane 1 back for 240 cycles, and the ACK follows right behind the
AR request. STATUS.free_pages is read once the cancel bound of 64 cycles from the ACK and the register lag have
passed, while no R beat of the burst has yet come. The count must be the one read before the PREPARE, and then
``expect_freed`` must find the chain free within the bound after the burst's last beat. With the mutant the
chain's three pages are already free at that read. The case runs twice, once with the chain stored by lane 0 and
once by lane 2.

Mutant 91. At the start of a block the specification holds ``demap_ready`` low until the window and the
read-ahead are full, or hold the block's last line. It states that the lane then runs at full rate. In ``rules``,
the short retransmission of a chain longer than the prefetch buffer, and four more walks on lane 2 of 1,584-beat
chains stored by lanes 0 and 1, must each deliver their 300 beats on 300 consecutive cycles, with the demapper
offering every beat and every decoder ready. The mutant counts a read that the buffer refused as one more
line asked for, so the block starts with one line too few and leaves a gap of one cycle.

Not killed
----------

Mutant 106 changes no port. In ``hsb_lane_control`` the write-back's request goes out only as ``pm_valid =
!in_flight_q & (eligible != 0)``, and ``wb_pm_ready`` is ``pm_ready & !in_flight_q`` for the granted
requester. ``request_sent_q`` of the write-back and ``in_flight_q`` with ``owner_q == 1`` of the control are set
by the same handshake and cleared by the same response. Both are on ``clk_datapath`` with the same ``reset_n``,
and no other requester is granted while ``in_flight_q`` is 1. So ``request_sent_q`` is 1 only while
``in_flight_q`` is 1, and in those cycles the extra ``wb_pm_valid`` reaches no register. It goes nowhere else in
the lane: the request station loads only with the control's ``pm_valid``, and ``owner_q`` and
``owner_acquire_q`` load only with a handshake.

Mutant 7 lets lane 1's ``prep_pending`` fall in the cycle in which ``lane_prep_valid`` is offered, if
``prep_ready`` is 1. In the RTL it falls a cycle later, once the ready sampled with that valid is checked.
``prep_ready`` is ``pm_prep_ready`` of the cycle before, since ``prep_load`` or ``prep_pending`` keeps the
response clock running in that cycle. Outside reset the lane's ``pm_prep_ready`` equals ``!prep_valid_q``, and
``prep_valid_next`` rises from 0 only when the lane takes a PREPARE, which needs ``lane_prep_valid``. The page
manager raises that valid for single cycles, so it is 0 in the cycle before an offer. A ready of 1 in that cycle
is therefore still 1 in the offer's cycle, and the lane takes the PREPARE that the mutant counts as done. The
lane and the page manager enter and leave reset in the same cycle, and a reset clears ``prep_pending``. What remains is that the next
PREPARE for lane 1 may be offered a cycle earlier, and the page manager's other requests and messages shift with
it. That is the port difference seen in two runs: in ``ahb_reset`` a first beat on lane 0 comes two cycles
later, and in ``prepare_cancel`` four AR requests of lane 1 come 1 to 26 cycles later. The specification bounds
none of these timings.

Mutant 19 drops a message that enters slot 7 of the message queue, in the cycle in which the sequencer looks up
the command's descriptor, from ``desc_held``. This needs slots 0 to 6 full. An ACQUIRE that the RTL would
refuse for that message is then granted. The message finds the descriptor busy and is held until the release,
which is exactly what the RTL does with the same message a cycle later. The Interface document leaves the order
of a message and a lane's first beat free (the testbench's race and tie windows), so no port check written from
it can tell the two apart. The port logs of the eleven runs are the same with the mutant.

Mutant 109 makes ``enable_datapath`` of lane 3 ``reset_n | wake_datapath | !idle``. Out of reset the gate is
then always open, where the RTL shuts it while the lane is idle and nothing wakes it. In reset the gate opens
only while the lane is busy or woken, so an idle lane's datapath registers keep their values through a core
reset. A trial case that ran blocks on lane 3, drained them and then reset the core showed this: the
prefetcher's queue pointers, beat counters, entry flags and staging counts stayed at values such as
``tail_ptr`` 3 and ``alloc_count_q`` 0x3c. Every counter kept its pair equal, for example the issued and received
beats, or the tail, retire, take, walk and command pointers. The traffic that followed gave the same port log
as the RTL. In the eleven runs the logs are also the same. Run ``prepare_cancel`` also passes from two random two-state
start states of the lanes (a simulator option, which the testbench cannot set). No case was found that reaches a port, but the argument has not been carried through every register on
``clk_datapath``, so the mutant stays as a survivor.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - lock
     - PASS, 2 of 2
   * - design
     - PASS, 14 of 14
   * - bench
     - PASS, 15 of 15 (169 s): 15.987 LLRs a cycle, latency 8 cycles, read latency 6 cycles

Check in the mutants item
-------------------------

The mutants item of a continuous-integration dry run of commit f51f16c, which holds both new checks, gave 27 of 30
over all modules and 18 of 20 in control logic for the top. It catches 91, and still lists 9 as a survivor with no
run that catches it, while the copy of the RTL with the change made by hand fails ``prepare_cancel``. The draw's
change therefore differs from the hand-made one in a way that was not found, and 9 stays a survivor. The same run
reads lane 30 of 30 and 20 of 20 and page manager 28 of 30 and 19 of 20, as in run m2.

The netlist of the draw, in the mutants folder of the whole run, shows the difference. The loop of
``entry_drained`` is unrolled there, and only the term of entry 2 in lane 1 is stuck, so ``!entry_issued[2]`` is 1
while entries 0, 1 and 3 keep the RTL's logic. A cancelled entry 2 then counts as drained as soon as its walk
halts, and its chain is released with the burst still out. Each round of the case pushes one entry into lane 1's
queue, and the two rounds took descriptor 234 into entries 3 and 0. The hand-made copy had the change in all four
entries, so it failed in both rounds. The case now runs four rounds, which take the PREPARE through entries 3, 0,
1 and 2, with the chain stored by lanes 0 and 2 and the ACK delay of 0 or 20 cycles alternating as before. A copy
with the change in entry 2 of lane 1 alone passes all eleven runs with the old bench (seed 1), and
``prepare_cancel`` also with seeds 2 and 3. With the new bench ``prepare_cancel`` fails on that copy in round 3
with seeds 1, 2 and 3, first with ``round 3: STATUS.free_pages 4079 in the read at cycle 24570, expected 4076``
(cycles 24638 and 24482 with seeds 2 and 3), and it passes on the RTL with the same seeds. ``make sim THREADS=2``
passes the eleven runs and every unit bench in 49 s. ``make mutants-hsb_top THREADS=2`` with the new bench took
1478 s and gives bench 15 of 15 and mutants 28 of 30 and 18 of 20 for the top. It catches 9 in
``test=prepare_cancel`` with the message above and 91 in ``test=rules``, and 7, 19, 106 and 109 survive.

Formal comparison
-----------------

Mutants 106 and 109 were compared with the RTL by the miters of ``tests/formal``, as run record m2 describes, with
the SRAM macros replaced by the model described there. Mutants 7 and 19 change timing only and were not taken up.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit (inputs, outputs)
     - command
     - result
     - run time
   * - 106
     - ``lane_requests``, the lane's control and write-back (44, 32)
     - ``make -C tests/formal bmc-106 DEPTH=12``
     - a port differs at step 7 (abc bmc3): ``pm_op`` and ``pm_data`` while ``pm_valid`` is low
     - 16 s
   * - 106
     - the same, ``pm_op`` and ``pm_data`` compared while ``pm_valid`` is high
     - ``make -C tests/formal induction-106-valid DEPTH=4``
     - equivalent, unbounded (k-induction, depth 4)
     - 56 s
   * - 109
     - ``hsb_lane`` (25, 19)
     - ``make -C tests/formal trace-109 DEPTH=3``
     - a port differs at step 2 (Yices), the first compared cycle: ``axi_w_last`` while ``axi_w_valid`` is low
     - 54 s
   * - 109
     - the same, data outputs compared while their valid is high
     - ``make -C tests/formal trace-109-valid DEPTH=8``
     - no output differs to step 3, where the mutant writes a macro that the RTL does not, which the model cannot
       follow
     - 53 s

Mutant 106. ``tests/formal/lane_requests.sv`` connects ``hsb_lane_control`` and ``hsb_writeback`` as ``hsb_lane``
does. The 16 signals between them go nowhere else in the lane, so they are inner signals of the unit, and the rest
of the lane is left out as free inputs. The page manager is assumed to answer each request once, after it has been
taken (``lane_requests_environment.svh``). With the mutant the control still sees the write-back's request while
the request is in flight, so it grants it and drives its ``pm_op`` and ``pm_data`` where the RTL drives another
requester's or none. ``pm_valid`` is low in those cycles, as the reading above says. The request station's data
registers load whenever its output register is free, however, not only with ``pm_valid``, so these values reach
``pm_req_op`` and ``pm_req_data`` at the lane's port while ``pm_req_valid`` is low. The page manager loads a
request only with its handshake. With ``pm_op`` and ``pm_data`` compared only while ``pm_valid`` is high, the
mutant is proved equivalent, with the lemmas that the assumed open request matches ``in_flight_q`` and that
``request_sent_q`` is set only while the control holds the write-back's request in flight. Every register is
proved equal in the two copies.

Mutant 109. The first compared cycle already differs. In the start state of the trace the lane is idle, so the
mutant's datapath clock stays off through the reset and the write-back keeps its start values where the RTL resets
them. The write-back's ``half_q`` keeps its start value 1 where the RTL clears it, so ``axi_w_last`` differs at
step 2 while ``axi_w_valid`` is low. A real power-up state can be idle in the same way, so from reset the mutant
is not equivalent at the lane's ports in the strict sense. With data outputs compared only while their valid is
high, the bound stops at step 3. The reset has then ended, the mutant's gate opens with ``reset_n``, and row 1 of
the header buffer is written with the chip enable and write enable kept from the start state, which the RTL had
cleared. The macro model cannot follow a write that only one copy makes, so whether a difference then reaches a
port under its valid is left open. A longer bound would need the macros' contents, which was not run. An earlier
run with ``scan_en`` free stopped at the same step for another reason, the gate cell's test pin opening the
mutant's datapath clock in the reset, which is why the miters now hold ``scan_en`` at 0.
