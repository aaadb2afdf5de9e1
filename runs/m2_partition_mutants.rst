Mutants of the partitions
=========================

The partitions' whole sign-off runs of commit 87c4464 left three survivors in the lane's draw (24, 25 and 30)
and five in the page manager's (12, 15 and 18 of all modules, 92 and 93 of control logic). New checks in the
benches catch five of them; the other three change no port and stay as survivors because the sign-off's proof
does not settle them within its time.

Each mutant was also applied to a copy of the RTL outside the repository and the bench run on the copy: the
check fails there and passes on the RTL with seeds 1 to 3. The mutants runs below then
read the same verdicts (``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants``, 3 threads).

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - check that catches it
   * - lane
     - 24
     - ``pb_rd_grant`` stuck at 1 in the enable of the unpacker's ``pb_rd_en``, so a refused read is dropped
       and asked again a cycle later
     - lane bench, block start after an R burst cut by a pause: each further beat before the pause may
       delay the first beat at the decoder port by one cycle at most; the mutant costs two
   * - lane
     - 25
     - ``retire_ptr[1]`` stuck at 0 in the prefetcher's ``entry_cmd_done[retire_index]``, so the head
       retires on the flag of the entry two places on
     - lane bench, a prepared block released while the two prepared behind it wait; testbench run
       ``test=prepare_cancel``, the ACK of that block frees its chain within the cancel bound
   * - lane
     - 30
     - the reset of the prefetcher's ``inject_header_q`` lost (the net carries the name of a pass station's
       reset)
     - lane bench, a reset of one cycle 0 to 6 cycles after the last R beat of a cancelled walk, then a
       stored and prepared chain read back
   * - page manager
     - 12
     - ``busy_remove`` high in the whole ``OLD_DESC`` state, so messages held for a released descriptor are
       offered before the release ends
     - page-manager bench, held ACK: the ACQUIRE that waits at the release is refused once
   * - page manager
     - 93
     - ``lane_cancel_desc`` loaded by every message
     - page-manager bench: the cancel descriptor moves only with a cancel

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - all modules (bar 26 of 30)
     - control (bar 14 of 20)
     - by the testbench alone
     - survivors
   * - page manager
     - 7bc6c26
     - 28 of 30, 1 proved equivalent
     - 19 of 20, 2 proved equivalent
     - 86.7% and 90.0%
     - 15, 18, 92
   * - lane
     - 9f325c9
     - 30 of 30, 2 proved equivalent
     - 20 of 20
     - 86.7% and 100.0%
     - none

The lane's run built its benches before the testbench's ``prepare_cancel`` rounds were added (commit 9592ba8),
so its testbench figure does not count them; on a copy of the RTL with mutant 25 that run fails as well.

At a release only the testbench counts. Mutant 93 cannot show there: every lane captures ``pm_cancel_desc`` only
with ``pm_cancel_valid``, so the descriptor between cancels reaches no port of the top. Mutant 12 only changes
when held messages are served against a lane request waiting at the same release, which the testbench does not
pin. Mutant 24 needs a pause placed inside an R burst, which the testbench's memory model does not
give, and mutant 30 a reset of a single cycle at the right edge; the top's reset synchronizer passes such a
pulse, so a testbench run could reach it.

Page-manager survivors
----------------------

None of the three can change a port. They survive because the sign-off's proof did not end within its time.

Mutant 15 (``hsb_feedback.sv:183``) inverts ``busy_insert`` in the write enable of busy entry 7 alone. The
entry is then written with ``cmd_desc`` in every cycle in which it is the lowest free entry and no insert
happens, and not in the insert. An insert comes only from the sequencer's ``ACQUIRE`` state, which a command
reaches through ``START``. Neither state changes ``cmd_desc`` or the busy set before the insert, and both clock
the tables, so entry 7 already holds the descriptor when the insert skips its write. While entry 7 is valid it
is not the lowest free entry and is not written.

Mutant 18 (``hsb_page_manager.sv:125``) inverts ``~stat_ready`` in the table gate's enable, so the table clock
runs in every cycle once the tables are ready. Before that both enables are high, since the initialisation
keeps both tables active. The RTL stops the clock only when no request is pending, no message is in the capture
or the queue, the sequencer is idle and neither table has an access in flight. In such a cycle every register on
the table clock either keeps its value, since its enable is low, or takes a value that is replaced before it is
read: the tables' stage data, ``mem_row`` and ``mem_wdata`` (read only with a chip enable), ``offer_select``
(read only with ``offer_valid``, which is set together with a new one), ``desc_busy``, ``desc_held`` and
``busy_full`` (read in ``ACQUIRE``, two clocked edges after the command is taken) and ``prior_valid``
(cleared at the first clocked edge of the next access, before its merge stage).

Mutant 92 (``hsb_pm_arbiter.sv:410``) takes ``state[TAIL_WAIT]`` as 0 in the select of ``append``, so in that
state ``append`` follows the ``APPEND`` branch, gated by ``state[APPEND]``. The state is one-hot from reset on,
since every value of ``state_next`` is ``state`` or a one-hot constant, so ``state[APPEND]`` is 0 there and
``append`` stays 0 as in the RTL.

Formal comparison
-----------------

The three survivors were then compared with the RTL formally (``tests/formal``). ``prepare.py`` copies the mutated
module, and every module above it up to the compared unit, under new names, and makes the change by an exact text
substitution at the line that the draw names (``tests/formal/mutants.ini``). It stops if that line does not hold
the expected text. A miter gives the unit and its mutated copy the same inputs and the same start state of every
register, holds their reset low in the first two cycles and asserts that every output is equal from the third
cycle on. A unit's ``scan_en`` is held at 0. The flow's equivalence checker compares a netlist with its RTL, which
is a different question from sequential equivalence of two RTL copies, so the open formal tools are used here:
Yosys with read_slang, SymbiYosys, abc (pdr and bmc3) and Yices (k-induction). Each target below rebuilds the copy
and the miter under ``build/formal`` and exits non-zero on any failed assertion.

The clock gate cell is modelled by its latch, and every register behind a gate becomes a register with an enable
on the free clock. The SRAM macros are replaced by a model whose read word is free. Both copies read the same word
when they access the same row in the same cycle, and their writes must be equal from the first cycle after the
reset. The model therefore takes the macros to hold the same words in both copies when the reset ends, which holds
here because both tables write every row after a reset before they take an operation. Where the induction needs
them, lemmas are added to the miter. They are assertions on inner signals, proved together with the outputs, and
every register not listed as one that may differ is proved equal in the two copies.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit (inputs, outputs)
     - command
     - result
     - run time
   * - 92
     - ``hsb_pm_arbiter`` (21, 29)
     - ``make -C tests/formal prove-92``
     - equivalent, unbounded (abc pdr, no lemma)
     - 7 s
   * - 15
     - ``pm_engine``, the sequencer and feedback queue (20, 40)
     - ``make -C tests/formal induction-15 DEPTH=4``
     - equivalent, unbounded (k-induction, depth 4)
     - 33 s
   * - 15
     - ``hsb_page_manager`` (10, 14)
     - ``make -C tests/formal induction-15-pm DEPTH=4``
     - not settled: base case to depth 4 passes, the induction step did not end in 20 minutes
     - stopped
   * - 18
     - ``hsb_page_manager`` (10, 14)
     - ``make -C tests/formal induction-18 DEPTH=4``
     - not settled: base case to depth 4 passes, the induction step did not end in 20 minutes
     - stopped

Mutant 92. The copy's line 410 sets ``append`` from the ``APPEND`` branch, which is what the select of the
``TAIL_WAIT`` branch gives when ``state[TAIL_WAIT]`` is taken as 0. abc pdr proves the copy equivalent at every
port of the arbiter without help. To check that the command does fail on a change that reaches a port, it was run
once with ``NEW='append = state[TAIL_WAIT] & link_ready; if (link_ready) begin'`` on the command line. pdr then
gives a trace in which ``append`` differs at step 6, and make exits with code 2 after 8 s.

Mutant 15. The draw does not say which busy entry carries the change, so the copy changes entry 7 alone, as read
above, with ``(j == 7 ? ~busy_insert : busy_insert)``. ``tests/formal/pm_engine.sv`` connects ``hsb_pm_arbiter``
and ``hsb_feedback`` as ``hsb_page_manager`` does and leaves the tables, the free list and the captures out, so
their signals are free inputs. Every output of both modules is compared, the signals between them included. The
lemmas are that the sequencer's state is one-hot, that entry 7 of the mutant holds ``cmd_desc`` in ``ACQUIRE``
while it is the lowest free entry, and that queue and busy entries are equal while they are valid. Every other
register is proved equal. abc pdr on a miter without lemmas had not ended after 32 minutes and was stopped. On
``hsb_page_manager`` itself the internal reset is registered, so the copies first run a cycle from their start
state, and the queue, busy set and tables may then hold different values in entries and stages that are not in
use. With lemmas for those as well (``page_manager_lemmas.svh``, as for mutant 18), the induction step did not end
in 20 minutes.

Mutant 18. The miter is the whole page manager. Its lemmas are that the two tables initialise in step, that
``stat_ready`` is low only in the reset, the initialisation or the cycle after it (when every chip enable of the
descriptor table is still high), and that the registers named in the reading above are equal whenever they are
read. These are the stage data while their stage is valid, ``mem_row`` with a chip enable, ``mem_wdata`` with a
write, the word read while the read stage is valid, ``prior_valid`` while an access is in the table,
``offer_select`` with ``offer_valid``, and ``desc_busy``, ``desc_held`` and ``busy_full`` outside ``IDLE``. The
feedback queue's count differs by the pending drops of ``drop_q``, which the mutant clears a cycle early. The
internal reset is registered, so in the first cycle the copies run from their start state before the reset, and
any register that loads there may differ after it. The base case holds to depth 4, but the induction step did not
end in 20 minutes, in two runs made before ``scan_en`` was held at 0, so mutant 18 is not proved. A bound is of
little help here, because the tables initialise for 256 cycles after the reset, and no request or message is taken
before ``stat_ready``. abc bmc3 reached step 35 without a failure in 2.6 minutes (``make -C tests/formal bmc-18
DEPTH=300``, then stopped), all of it within the initialisation.
