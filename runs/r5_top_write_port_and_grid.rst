Top layout with the write port's root gates and the new grid
=============================================================

Run r4 left the top at -16.7 ps on the write output register and at 5.82% static IR drop once the partitions'
power was in the analysis (run r4). Run r5 lays out the top again with four changes, each in its commit:

* the AXI hub's AW and W output register sits behind root gates opened by registers only, one gate for every 32
  data registers, so that at idle the register's clock stops (commits ef6c041 and 718b81d);
* the decoder edge has its own station, one register with the ready passed straight through, behind the same
  kind of root gates (commits 255e8ef and 718b81d);
* the top's grid has M8 at 10.8 um, a quarter of the bump pitch, and 15 M9 pairs centred on the core, with 210
  bumps (commit 811600f);
* the partitions' abstracts give their supply pins as pieces of the M6 strap pitch, so that the drop analysis
  spreads each partition's current along its pins (commit 7a6a92a).

The partitions' layouts are those of run r4; they were rebuilt in this run from a clean build folder and came out
equal to it in every stage figure.

First attempts
--------------

A full skid station at the decoder edge, with a registered ready, overflowed global routing by 6,230 tracks in the
9 um strip between lane 3 and the east edge, so the station keeps one register and passes the ready through. A
single root gate for the write register's 554 registers put 163 ps of tree behind it (the top's mean arrival rose
from 545 to 660 ps), so the gate was split into groups of 32. A write port at half rate was laid aside, because
the hub's unit bench needs 0.95 lines a cycle and the workload fell to 10.3 LLRs a cycle.

Synthesis before the partitions' views
---------------------------------------

A single ``make -j3 layout`` from an empty build folder synthesized the top before the partitions' slow views
existed, because the top's synthesis read them through a wildcard that make expanded when it started. Without
the partitions' timing, synthesis gave 28,638 cells and 862 clock gates in place of 25,692 and 1,404, and that
layout missed setup by 54.7 ps at global route and ended detailed routing with 2,324 violations, 2,158 of them in
the 25 um window at the west edge between y 75 and 100 um, where the demapper pins of lane 0 enter. The top's
synthesis now names the views as prerequisites (commit 30936ff), and continuous integration synthesizes the top in
its layout step (commit 114747c). The second build reproduced the figures below.

Figures
-------

.. list-table:: Top, commit 114747c, 4 threads
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - overflow
     - note
   * - synthesis
     -
     -
     -
     - 25,692 cells, 10,034 registers, 1,404 clock gates
   * - place
     - +28.7
     -
     - 0
     -
   * - clock tree
     - -9.0
     - +1.0
     -
     - mean register arrival 623.3 ps (545 at run r4, 660 with one write gate)
   * - global route
     - -17.0
     - +1.2
     - 0
     -
   * - eco
     - -4.2 (one end)
     - +3.0
     -
     - 0 router violations, cell area 7,080.4 um2, GDS merged

What was not run
----------------

The top's whole sign-off, flat timing and idle power were not run on this layout, so its IR drop, its setup at
sign-off and its idle power are not known. The partitions' whole sign-off ran again at commit 17c3afa on their
rebuilt layouts and passed at both (SIGNOFF PASS, setup +1.7 and +11.9 ps).
