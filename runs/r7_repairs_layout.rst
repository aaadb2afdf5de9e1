Run r7: the repaired design laid out and signed off
==================================================

Run r7 takes the repairs of the feedback port, the prepare queue, the two-pass combine and the AXI reset, and the
hresetn budget, through one new layout of every level and the whole sign-off of each. The RTL, constraint and
flow changes are in the commits from af93ae8 to ef07dcc, the testbench's from 6b06a29 to 58a38da. The layouts
were made with ``make -j3 THREADS=4 layout`` (17 minutes from an empty build folder for the first pass), the
whole sign-offs with ``signoff run signoff/LEVEL.toml --record``, the partitions side by side (6 and 4 threads)
and the top after them (10 threads), and the project's own checks beside them.

Repairs
-------

* The feedback port holds 8 credits for the page manager's queue, so no message waits in the top's station and an
  ACK taken at the port is in the queue two edges later, ahead of any ACQUIRE of its descriptor.
* A NACK is never held for a busy descriptor, so NACKs for prepared descriptors cannot fill the queue.
* A PREPARE waits behind every older PREPARE for its lane, so each lane receives them in arrival order.
* A PREPARE for a descriptor that a block of the lane holds, or is about to hold, is dropped at the lane.
* A retransmission prepared behind the head cancels only the entries ahead of its own.
* A beat withdrawn between combine passes starts again at its first pass.
* ARVALID, AWVALID and WVALID are gated by the rst_n pin, and hresetn is an AHB input with a hold check.

The bench run ``repairs`` has a case for each, and each case failed on commit c187a01 as the faults were reported.

Closing the layout
------------------

The first pass left the lane 5.4 ps short at sign-off's count on an input-port end whose path held five hold
buffers with 17 ps of hold to spare, and the top 41 ps short at the east stations, where the tree stage's hold
repair had put seven buffers on the decoder_ready fanout that later stages left with 52 ps of hold. The eco stage
now swaps hold buffers, then the other cells, of a path that misses setup for their SLVT twins (same outline and
pins), each swap kept only while hold holds, and at the top it first removes hold buffers whose ends keep the hold
margin without them, before the routed repair routes their nets again (commits 9b6d5c9, 3411edd and ef07dcc).

.. list-table:: Eco stage, run r7
   :header-rows: 1

   * - level
     - before the eco stage (ps)
     - hold buffers removed
     - masters swapped
     - setup, hold at the stage's count (ps)
     - setup, hold one corner a session (ps)
   * - lane
     - -39.2
     - 0
     - 7 hold buffers, 3 cells
     - -0.9, +0.6
     - +2.8, +2.0
   * - page manager
     - +6.9
     - 0
     - 0
     - +10.3, +9.1
     - +11.4, +10.4
   * - top
     - -71.0
     - 197
     - 27 hold buffers, 74 cells
     - -3.6, +3.3
     - -2.2, +3.3

The top's last ends are the write output register's (``u_axi_hub.gen_w_data[11].w_data_q[16]`` at -2.2 ps), whose
data path from ``axi_wready`` is SLVT throughout, with ``axi_wdata`` 7.0 ps from its own budget at the same
registers. Slowing the leaf buffers of the two worst register groups moved the miss to ``axi_wdata[378]`` at
-0.02 ps, so the window is spent on both sides, and a later target for the group's clock (-10.5 ps in place of
-15 ps) gave the same tree, since the tree builds the group's offset in whole steps. This layout is the one signed
off below.

A second build folder of commit ef07dcc, started from a copy of the first, ran the partitions' eco stage again
and gave final DEFs equal to the first folder's, and the top's final DEF of that folder is the one signed off.

Sign-off
--------

.. list-table:: Whole sign-off, run r7
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - static drop
     - mutants, all and control
     - time
   * - lane
     - SIGNOFF PASS
     - +2.5, +0.6
     - 0.38% VDD, 0.51% VSS
     - 28 of 30, 20 of 20 (survivors 25, 31)
     - 32 minutes
   * - page manager
     - SIGNOFF PASS
     - +8.6, +8.3
     - 0.13%, 0.14%
     - 27 of 30, 20 of 20 (survivors 11, 15, 17)
     - 16 minutes
   * - top
     - SIGNOFF FAIL, on slack alone
     - -5.8, +3.4
     - 1.06%, 1.01% at the 210 planned bumps
     - 29 of 30, 18 of 20 (survivors 7, 105, 108)
     - 64 minutes

The first sign-off of the partitions failed their bench, coverage, mutant and gate-level items on the bench run
``prepare_rounds`` in the other simulator, whose random stream dropped two prepared entries of lane 2 before any
read and let their blocks walk their chains directly; the bench counted those reads as the cut walks' and expected
two closing lines where the lane wrote one. The bench now counts a cut only by the reads made before the block
started (commit 58a38da), and the runs above are the second.

Own checks
----------

.. list-table:: The project's own checks on the layouts of run r7
   :header-rows: 1

   * - check
     - result
   * - four-state simulation
     - pass, after the memory model's new holds were tied off in its bench (commit e6baf9c)
   * - read latency
     - pass
   * - slack one corner a session
     - lane and page manager pass; top fails, -2.2 ps at the write output register
   * - floorplan, scan shift, SLVT
     - pass at every level (top SLVT 6.0% of its standard cells at placement)
   * - flat timing
     - fails: setup -1.8 ps at the slow corner, hold +3.3 ps at the fast corner; 254 boundary register pairs
       outside the 30 ps skew window at the slow corner (-62.2 to +62.7 ps, the worst from the west station of
       slot 0 into lane 0's input station) and none at the fast corner
   * - idle power
     - pass, 13.4% (31.754 mW idle against 237.508 mW at full load)

A continuous-integration dry run of commit 54d1d41 from a fresh clone laid the top out again with the same
slack (-2.2 ps one corner a session) and passed 30 of its 33 steps, with the two listed misses; its coverage step
failed on an exclusion at a line that the repairs had moved, which commit 5498fc0 mends (the check then passes on
the same data, 100% of lines and branches at every level). Not run: ``make handoff`` and a release run from a
clean checkout.

The top's slack item reads setup -5.8 ps at the slow corner, ``axi_awready`` to
``u_axi_hub.gen_w_data[11].w_data_q[16]``, 23 of 26,392 ends short by 63.6 ps in all, against -2.2 ps in the flow's
count one corner a session, whose worst path started at ``axi_wready``. Every other item of the top passed,
levels on the partitions' runs above. The top is therefore not signed off, and the miss is listed.
