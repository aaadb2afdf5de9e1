Run r9: boundary clock leaves moved at global route
===================================================

Run r9 lays the lane and the top out again with a flow change that brings every boundary register pair of the
hierarchy inside the 30 ps skew window at both corners, and with a change to the top's eco stage that its first
sign-off called for, and signs every level off whole. The RTL and
constraints are those of run r8; the page manager's layout comes out identical to run r8's, byte for byte. The
flow change is commit 942b0d9. The run was made from a clean checkout of commit f8f9d69 with an empty build
folder, on 2026-12-24 from 14:03 UTC: ``make -j3 THREADS=4 layout`` (15 minutes), then the steps of ``make signoff``
with more threads (``scripts/signoff_all.sh 6 12`` and the project's own checks): the two partitions' whole
sign-offs side by side with six threads each, the top's after them with twelve, and the own checks beside them.

The miss of run r8
------------------

Flat timing of run r8 met setup and hold, and every boundary pair lay inside the window at the slow corner, but at
the fast corner 271 pairs lay outside it, up to 6.7 ps beyond. All of them joined lanes 0 and 1 to the AR and W
stations of the hub's west station. Reading the pairs' clock arrivals on the routed designs gave the cause:

* The lane's AXI port registers (the AR and W stations and the R and B capture registers) spread from 9 ps before
  to 14 ps after the lane's mean arrival at the slow corner on the routed wires.
* Those behind the stations' clock gates end a further 5 to 10 ps before the lane's mean at the fast corner, since
  the gate's cell delay shrinks more from slow to fast than the wires around it.
* The hub's west-station registers on the same hops lie about 7 ps after the top's mean at the fast corner.

Trials that did not serve:

* Threshold swaps of the leaves' clock buffers: a swap to SLVT moves a leaf about three times as far at the slow
  corner as at the fast one, and RVT and LVT buffers shrink alike from slow to fast (fast delay about 0.55 of
  slow), so no swap narrows the spread at the fast corner without moving the slow corner's pairs further.
* Lifting the early leaves at the clock tree stage: that stage times on placement estimates, and the leaves came
  out 5.8 ps past their target on the routed wires; the trial was stopped.

The change
----------

The global route stage now moves the early leaves of named register groups (``route_register_groups`` in a level's
settings: offset from the level's mean, floor, register patterns). Each leaf net of a group whose registers arrive
more than the floor before the level's mean plus the offset, on the global route's parasitics, gets whole buffers
of ``route_register_step`` (30 ps) and a last buffer whose master from ``route_register_trim`` adds the delay
nearest the shortfall. The global route knows the wires to within a few ps of the routed design, where the tree
stage's placement estimates do not. The groups are:

.. list-table:: Route register groups of run r9 (global route stage)
   :header-rows: 1

   * - level
     - registers
     - target against the level's mean
     - leaves moved
   * - lane
     - AR and W stations, R and B capture registers (1,207 clock pins on 114 leaf nets)
     - +14 ps
     - 65
   * - top
     - lane configuration stages (84 pins, 10 leaves)
     - -8 ps
     - 7
   * - top
     - hub's east station (2,244 pins, 386 leaves)
     - 0 ps
     - 34
   * - top
     - west slot stations (576 pins, 98 leaves)
     - -8 ps
     - 9

Each moved leaf took one buffer; against the shortfall the buffers added -0.9 to +14.9 ps in the lane and 0.0 to
+16.8 ps at the top (global route logs). The top's three groups are those whose registers sat nearest the window at
the slow corner in run r8, which leaves the slow corner room for the lane's port registers moved later.

Layout
------

.. list-table:: Eco stage, run r9 (the flow's own count)
   :header-rows: 1

   * - level
     - setup, hold (ps)
     - cells
     - SLVT
     - cell area (um2)
     - router violations
   * - lane
     - +2.3, +5.4
     - 48,893
     - 10.8%
     - 8,140.6
     - 0
   * - page manager
     - +10.3, +9.1
     - 10,349
     - 17.1%
     - 1,478.5
     - 0
   * - top
     - +5.1, +5.9
     - 39,935
     - 18.3%
     - 6,856.1
     - 0

The top's eco stage removed 229 hold buffers. Global route ended without overflow at every level.

Flat timing
-----------

``make check-flat-timing`` on the final netlists and SPEF of every level, with propagated clocks, passes in all four
sessions, on the layout of commit f8f9d69 and again on that of commit 626cac9, whose figures the table gives:

.. list-table:: Flat timing, run r9
   :header-rows: 1

   * - session
     - judged
     - pairs outside the 30 ps window
     - worst skew against the intended one
   * - functional, slow
     - setup +9.2 ps (``axi_wready`` into a clock gate of the write output register); across a boundary +13.7 ps
       (``decoder_ready[1]`` into a clock gate of lane 3)
     - 0 of 12,087
     - -26.0 ps (lane 1's W station into the hub's west station)
   * - functional, fast
     - hold +10.1 ps; across a boundary +14.5 ps (``decoder_ready[0]`` into lane 3)
     - 0 of 12,087
     - -25.0 ps (the hub's west station into lane 1's W station)
   * - shift, slow
     - setup +7,458.6 ps
     - 0 of 12,087
     - as functional
   * - shift, fast
     - hold +10.1 ps
     - 0 of 12,087
     - as functional

The top's own 9,919 registers are clocked at 512.6 ps mean at the slow corner and 317.8 ps at the fast corner, and
all 60,578 at 524.6 and 322.7 ps, so the partitions' registers end 14.4 ps after the top's mean at the slow corner
and 5.9 ps at the fast corner (23.3 and 2.9 ps in run r8). The hclk gate from ``hresetn`` to ``ahb_hresp`` meets its
280 ps by 16.2 ps. Against run r8 setup moved from +1.8 to +9.2 ps and hold from +10.0 to +10.1 ps, and the pairs
outside the window at the fast corner from 271 to none. On the layout of commit f8f9d69 setup was +6.8 ps, on the R
pins into the R port register, whose input buffers the eco stage of commit 626cac9 made faster (+12.0 ps there);
hold, the skews and the pair counts were the same.

Sign-off
--------

The partitions' whole sign-offs ran on the layout of commit f8f9d69; the layout of commit 626cac9 gave their final
DEF, GDS, netlist, SPEF, abstracts and timing views identical byte for byte, so their runs stand for it, and the
top's levels item read them.

.. list-table:: Whole sign-off, run r9
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - static drop
     - mutants, all and control
     - time
   * - lane (commit f8f9d69)
     - SIGNOFF PASS
     - +9.2, +6.2
     - 0.30% VDD, 0.48% VSS
     - 28 of 30, 20 of 20 (survivors 25, 31)
     - 38 minutes
   * - page manager (commit f8f9d69)
     - SIGNOFF PASS
     - +8.6, +8.3
     - 0.13%, 0.14%
     - 27 of 30, 20 of 20 (survivors 11, 15, 17)
     - 13 minutes
   * - top (commit f8f9d69)
     - SIGNOFF FAIL on slack and record
     - -11.1 (``feedback_msg[27]``), +5.9
     - 1.03% at the 210 planned bumps
     - 28 of 30, 18 of 20 (survivors 4, 7, 105, 108)
     - 67 minutes
   * - top (commit 626cac9)
     - SIGNOFF PASS
     - +2.9, +5.9
     - 1.03% VDD, 0.89% VSS at the 210 planned bumps
     - 28 of 30, 18 of 20 (survivors 4, 7, 105, 108)
     - 77 minutes, beside a continuous-integration dry run

The top's first run missed setup by 11.1 ps on one end, ``feedback_msg[27]`` into the feedback port's message
register; the next end met it by 2.9 ps (``axi_wready`` into a clock gate of the write output register). The eco
stage's routed repair had met that port's hold margin by giving its input buffer the weak hold cell HB1xp67 (R),
which drives 11 fF of wire to the register. The flow's count met setup there by 26.3 ps; sign-off read the wire
20% heavier (13.3 fF, 154 ps through the cell against 133 ps) and counted the port budget from a register 11 ps
later in the clock tree. The eco stage now takes each port buffer on a hold cell whose setup slack lies within 40 ps
(``eco_port_hold_cell_margin``, set at the top alone) to its faster twins of the same outline and pins, L and then
SL, until the slack reaches the margin, and keeps a twin only while every path through the cell keeps the 10 ps
hold margin. Of the top's 419 port buffers on hold cells the step made 584 swaps and left 114 short of 40 ps at SL;
``feedback_msg[27]``'s buffer took HB1xp67 (L), with +63.1 ps of setup and +43.7 ps of hold by the flow's count
one corner a session. The eco stage then read +7.7 and +5.9 ps (+5.1 and +5.9 before), SLVT 18.8% of the cells
(18.3% before), and the slack check one corner a session +9.5 and +7.3 ps (+7.0 and +7.3 before).

The first run's record item also failed: the top's cell area, 6,856.1 um2, lay 2.5% under the 7,032.2 um2 recorded
in run r8, outside the 2% that the item allows, since the eco stage removed 229 hold buffers. The second run was
made with ``--record`` and wrote its figures to ``runs/signoff.csv``. It gave SIGNOFF PASS: its tightest end is
``axi_wready`` into clock gates of the write output register (+2.9 ps), then the ``hresetn`` gate to ``ahb_hresp``,
and ``feedback_msg[27]`` no longer lies among the five worst ends of its group.

Own checks
----------

.. list-table:: The project's own checks, run r9
   :header-rows: 1

   * - check
     - result
   * - four-state simulation, read latency
     - pass
   * - slack one corner a session
     - pass at every level: lane +4.4 and +6.6 ps, page manager +11.4 and +10.4 ps, top +9.5 and +7.3 ps (commit
       626cac9; +7.0 and +7.3 ps on the layout of commit f8f9d69)
   * - floorplan, scan shift, SLVT at placement
     - pass at every level (top SLVT 5.7% of its standard cells at placement)
   * - flat timing
     - pass in all four sessions (Flat timing)
   * - idle power
     - pass, 14.4% (33.351 mW idle against 231.072 mW at full load; 14.4% on the layout of commit f8f9d69 too)

The lane's and page manager's checks ran beside the partitions' sign-offs on the layout of commit f8f9d69 and hold
for commit 626cac9, whose partition files are identical; the top's slack, floorplan, scan, SLVT, flat-timing and
idle-power checks ran again on the layout of commit 626cac9. ``make handoff`` wrote the 27 hand-off views from the
final layouts. A continuous-integration dry run of commit 626cac9 from a fresh clone with an empty HOME passed 32
steps in 28.2 minutes, with latency_short_blocks as the listed miss, while the top's second sign-off shared the
machine; its final DEFs of the three levels are equal to this run's (row ci5 of ``runs/runs.csv``).
