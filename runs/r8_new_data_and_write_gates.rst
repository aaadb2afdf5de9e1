Run r8: new data behind an ACK, and the write output register's gates
=====================================================================

Run r8 takes two changes through one new layout of every level and the whole sign-off of each. In the lane, a
new-data block whose descriptor heads its prepared queue no longer takes the prefetcher's acquisition: it cancels
that prepared block as an ACK does and acquires the descriptor itself, so that the page manager orders an ACK taken
before the block ahead of it (commit de9284f). At the top, ``axi_awready`` and ``axi_wready`` now open the 19 clock
gates of the write output register instead of selecting a multiplexer at each of its 554 registers (commit
bee8acc). The layouts were made with ``make -j3 THREADS=4 layout``, the partitions' whole sign-offs side by side
(6 and 4 threads) in a second build folder holding copies of their layouts, and the top's after them (10 threads).

The data loss
-------------

On the RTL of run r7 a new-data block of D whose first beat reached lane 0 one cycle after ``feedback_ready`` took
an ACK of D, with D at the head of lane 0's prepared queue, took the prepared acquisition before the ACK's cancel
reached the lane. The ACK stayed held for D until the block's release and then freed the block's new chain. The
top-level bench run ``repairs`` has a case for it (case 8, on every lane, first beat 1 and 2 cycles after the ACK):

.. code-block:: text

   run r7 RTL:  lane 0 offset 1 free_pages 4096 retransmission_mismatches 20   (the other seven: 4095, 0)
   run r8 RTL:  every lane, offsets 1 and 2: free_pages 4095 retransmission_mismatches 0

The message model follows the new rule and passes with 3,393,367 states. It cannot show the old fault, since it
cancels a descriptor's prepared entries in the same step that takes the ACK (Models, Counterexamples).

Closing the top
---------------

The hub change moved the readies' worst path at the top from -2.2 ps one corner a session (run r7) to +7.0 ps at
the gate enables, whose setup at the gate's clock pin costs about 40 ps more than a register's but whose fanout is
19 instead of 554. The first layout of the new RTL (r8a) then missed setup by 4.8 ps on ``decoder_ready[1]`` into
lane 3's ``slot_out_ready[1]``, a pin that ``decoder_ready`` reaches through no register. With the partitions
clocked 16 ps after the top's mean, the tree stage put four hold buffers on that port, the eco stage could take out
only two while hold kept its margin, and the new lane's pin left 17 ps less setup than run r7's lane had.

Three ideas were tried from the same placement, each to the eco stage and through flat timing:

.. list-table:: Top layouts of run r8 from one placement (flow's count at the eco stage, flat timing at both corners)
   :header-rows: 1

   * - layout
     - change against r8a
     - setup, eco stage (ps)
     - flat timing, pairs outside the skew window, slow and fast
   * - r8a
     - none
     - -6.4 (``decoder_ready[1]``)
     - 6 and 75
   * - e1
     - early leaves lifted to the mean at global route (floor 12 ps)
     - -9.7
     - 0 and 137
   * - e2
     - early leaves (floor 6 ps), from the tree stage
     - -22.6
     - 0 and 93
   * - e3
     - early leaves (floor 6 ps), partitions 22 ps after the top's mean
     - -26.2
     - not run
   * - e4
     - hold buffers taken off paths within 10 ps of setup, eco stage only
     - -6.4 (92 buffers out in place of 9)
     - not run
   * - r8
     - partitions 10 ps after the top's mean, and e4's removal
     - +0.5 (clk +6.0)
     - 0 and 271

Lifting the leaves that arrive early on the routed wires brought every boundary pair inside the window at the slow
corner, but it moved the top's mean later, and with it every port budget, so the pass-through got worse; it is not
in the flow, and its change to the global route stage and the top's settings is kept as
``runs/r8_early_leaves.patch``, which applies to commit 20796f1 (e2 and e3 set its floor to 6 ps, e3 also
``partition_clock_offset`` to 22). A later partition clock needs more hold at the pass-through, and an earlier one
less. With the partitions 10 ps after the mean the tree stage put no hold buffer on ``decoder_ready[1]``, which then
met setup by 25 ps, and the eco stage ended at +0.5 ps (clk group +6.0 ps, hclk group the 280 ps gate from ``hresetn`` to
``ahb_hresp``). The flow is deterministic: the layout of commit 504f1e9, run again from its sources, gave the same
figures at every stage as this trial from the same placement.

The fast corner pays for the earlier partitions. A lane's tree is cells, whose delay shrinks more from slow to fast
than the top's wires, so the partitions, 23.3 ps after the top's mean at the slow corner, end 2.9 ps after it at
the fast corner (flat timing, mean of every register). The 271 pairs outside the window there all join lanes 0 and
1 to the AR and W stations of the hub's west station, whose registers on those hops lie about 7 ps after the top's
mean at the fast corner while the lanes' lie about 8 ps before their own.

Sign-off
--------

.. list-table:: Whole sign-off, run r8
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - static drop
     - mutants, all and control
     - time
   * - lane
     - SIGNOFF PASS
     - +3.8, +6.0
     - 0.30% VDD, 0.42% VSS
     - 28 of 30, 20 of 20 (survivors 25, 31)
     - 40 minutes
   * - page manager
     - SIGNOFF PASS
     - +8.6, +8.3
     - 0.13%, 0.14%
     - 27 of 30, 20 of 20 (survivors 11, 15, 17)
     - 18 minutes
   * - top
     - SIGNOFF PASS
     - +0.8, +9.4
     - 1.16%, 0.96% at the 210 planned bumps
     - 28 of 30, 18 of 20 (survivors 4, 7, 105, 108)
     - 67 minutes

The partitions ran in a second build folder on copies of their layouts from r8a; the run of commit 504f1e9 laid
them out again with the new eco stage and gave final DEF, GDS, netlist, SPEF and timing views identical to the
copies, byte for byte, so the partitions' runs stand for this layout and the top's levels item read them. The top's
tightest ends are the ``hresetn`` gate to ``ahb_hresp`` (+0.8 ps against its 280 ps pin to pin) and ``axi_wready``
into a gate of the write output register (+3.9 ps). The top's first whole sign-off of this layout failed its slack
item on the pending row of run r7's setup miss alone (``nothing fails under the pending row hsb_top:slack: remove
the row``) and was stopped at that item; the run above is the second, after the row was removed. Mutant 4 is new:
with its descriptor compare stuck, a new-data block cancels whatever acquired entry heads its lane's queue, which
the bench sees only as a direct read of that entry's block, so it is listed with the other survivors.

Own checks
----------

.. list-table:: The project's own checks on the layouts of run r8
   :header-rows: 1

   * - check
     - result
   * - four-state simulation, read latency
     - pass
   * - slack one corner a session
     - pass at every level: lane +7.3 and +6.3 ps, page manager +11.4 and +10.4 ps, top +1.8 and +7.0 ps (the top's
       worst the ``hresetn`` gate to ``ahb_hresp``, clk +7.9 ps)
   * - floorplan, scan shift, SLVT
     - pass at every level (top SLVT 5.4% of its standard cells at placement)
   * - flat timing
     - fails on the skew window alone: setup +1.8 ps at the slow corner and hold +10.0 ps at the fast corner in both
       modes; every one of the 12,087 boundary register pairs inside the window at the slow corner, and 271 outside
       it at the fast corner, up to 6.7 ps beyond, all between lanes 0 and 1 and the AR and W stations of the hub's
       west station
   * - idle power
     - pass, 13.9% (32.081 mW idle against 230.821 mW at full load)

The skew window at the fast corner is worse than the one pair of the release runs rel1 and rel2, and it stays open
as ``flat_timing``. ``make handoff`` wrote the 27 hand-off views from these layouts. A continuous-integration dry run
of commit 99e0235 from a fresh clone passed 32 steps in 19.8 minutes with latency_short_blocks as the listed miss
(row ci4 of ``runs/runs.csv``).

A release run from a clean checkout of commit 99e0235 with an empty build folder (``make -j3 THREADS=4
SIGNOFF_TOP_THREADS=8 signoff``, run rel3) laid every level out with final DEFs equal to these, gave SIGNOFF PASS for
the three levels with the same figures and the same own checks, and took 125 minutes; ``make signoff`` ends with an
error there because the flat-timing check fails on its open item. That commit is release 1.1.
