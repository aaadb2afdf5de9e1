Top boundary registers moved later on the clock (not kept)
==========================================================

Flat timing of run r5 found 187 register pairs across a partition boundary outside the 30 ps skew window at the
slow corner, none at the fast one. Almost all of them pair a register of the top behind a root clock gate with a
partition register:

.. list-table:: Boundary groups of the top outside the window, flat timing of run r5, func, slow corner
   :header-rows: 1

   * - top registers
     - pairs outside the window
     - clock arrival (ps, midway between early and late)
   * - decoder edge stations (``gen_slot*.u_east_station``), against lane 3
     - about 200 pair counts over the four slots
     - 527 to 535
   * - register file (``u_registers``), against the lanes and the page manager
     - 50 of 226
     - 533 to 542
   * - hub's west read station (``u_axi_hub.u_west_station.r_data_q``), into lane 1
     - 42 of 2,058
     - 537 to 556

The lanes' registers sit at 580 to 590 ps in the same report, so these top registers are 40 to 60 ps ahead of
them, where the clocking intends 20 ps. The clock stage can already move a named group of registers towards the
top's mean with buffers on their leaf nets (used for the write output register), so run r6 named the decoder edge
stations and the register file as well and set the group's target to the top's mean. The hub's west read station
was left out, because its paths into lane 0 have only 17 ps of setup slack in flat timing.

The clock stage's own figures showed the premise to be wrong in its frame. At the slow corner with placement
parasitics and late arrivals, the named registers were already clocked at the top's mean (623.2 ps against 623.1
ps), so the skew seen in flat timing comes from the partitions being clocked later than the clock stage intends
(each lane's pin 5 to 14 ps past its target, which the 20 ps buffer step allows) and from the routed tree, not
from these registers being early. The stage still added 32 buffers on 135 leaf nets, each leaf's own mean lying a
little either side of the group's, and each buffer added 35 to 45 ps rather than the 30 ps that the write register
showed.

.. code-block:: text

   late registers: 1516 clock pins on 135 leaf nets, target 623.1 ps, mean arrival 623.2 ps before and 658.1 ps after, 32 buffers
   [INFO RSZ-0046] Found 2610 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

.. list-table:: Top, run r5 against run r6 (commit 87c4464 with the settings change, 4 threads)
   :header-rows: 1

   * - stage
     - r5 setup / hold WNS (ps)
     - r6 setup / hold WNS (ps)
   * - clock tree
     - -9.0 / +1.0
     - -12.7 / -103.6 (260 ends)
   * - global route
     - -17.0 / +1.2
     - -125.7 / +0.9

Run r6 was stopped in detailed routing, and the settings change was not kept. The boundary skew is a matter of
where the partitions' clock pins land against the top's tree across corners and extraction, which the clock
structure of the top has to settle as a whole (Floorplan, Clocking); a partition offset of 0 ps in place of 20 ps
would bring the pairs into the window but costs the same 20 ps on the input ports that pass straight into a
partition, where flat timing already misses by 3.3 ps. Neither was run.
