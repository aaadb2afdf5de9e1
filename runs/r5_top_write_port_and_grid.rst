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

Sign-off
--------

Every level was built again from an empty build folder at commit 87c4464 with ``make -j3 THREADS=4 layout`` (32
minutes), and every stage figure of every level equalled the ones above and those of run r4. The whole sign-off of
each partition ran on these layouts, the two side by side with 4 and 6 threads, and then the top's with 4 threads
and ``--record``. A first lane run was stopped by a shell restart 40 minutes in and was run again from the start.

.. list-table:: Whole sign-off, commit 87c4464
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - IR drop
     - time (min)
   * - hsb_lane
     - SIGNOFF PASS
     - +1.7
     - +6.0
     - 0.40%
     - 56
   * - hsb_page_manager
     - SIGNOFF PASS
     - +11.9
     - +6.5
     - 0.14%
     - 25
   * - hsb_top
     - SIGNOFF PASS
     - +1.5
     - +6.5
     - 0.88% (M9 fed along its length)
     - 142

The excerpts are in ``runs/signoff_hsb_lane.txt``, ``runs/signoff_hsb_page_manager.txt`` and
``runs/signoff_hsb_top.txt``. The top's setup, which missed by 16.7 ps at run r4, passes; sign-off counts the
port budgets from the register nearest the mean of the top's own registers, where the eco stage counts setup from
the latest register near the mean and read -4.2 ps on ``demap_ready[3]``.

The top's static drop, 5.82% at run r4, is 0.88% on ``VDD`` and 0.83% on ``VSS`` with the new grid, fed as at run
r4 along the whole length of the M9 straps, with each partition drawing the power of its own run (79.0 mW a lane,
52.5 mW the page manager). Levels passes on the partitions' runs of the same commit, and the mutants over all
modules read 27 of 30 and 17 of 20 in control, with survivors 7, 9 and 19 and 91, 106 and 109 (run record m3).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3536 s
   PASS  ir           2 of 2 items passed, 5623 s
           note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS hsb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The same commit's drop item was run again alone with the supply fed at the 210 planned bumps, each a 16 um pad of
five feed points on its strap (``signoff run signoff/hsb_top.toml --only ir``, 31 minutes), and reads 1.04% on
``VDD`` and 0.96% on ``VSS``; the configuration names these feed points from then on.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1858 s
           note: static, with ideal supplies: VDD at the 525 points of power.sources; VSS at the 525 points of power.sources

Flat timing and idle power
--------------------------

``make check-flat-timing`` on the same layouts misses setup by 30.8 ps in func at the slow corner on 915 ends, every
one on a path from an input pin of the top, and by 3.3 ps across a boundary (``decoder_ready`` through the east edge
station into lane 3's slot stations); hold is met by 10.1 ps in both modes, and 187 of 12,086 boundary register
pairs lie outside the 30 ps skew window at the slow corner, none at the fast one. The input-pin figures are counted
from the register nearest the mean of all 60,583 registers of the hierarchy (574.0 ps at the slow corner), while
the budgets are defined against the mean of the top's own 9,948 registers (546.1 ps), so they are 27.9 ps more
pessimistic than the budgets. At run r4 flat timing missed by 45.6 ps with 3,106 pairs outside the window.

.. code-block:: text

   hsb_top: flat timing func slow FAIL, setup WNS -30.8 ps TNS -9666.5 ps, worst across a boundary -3.3 ps, skew -54.0 to 68.7 ps on 12086 register pairs, 187 more than 30 ps from the intended skew
   hsb_top: flat timing func fast pass, hold WNS 10.1 ps TNS 0.0 ps, worst across a boundary 17.7 ps, skew -31.3 to 38.5 ps on 12086 register pairs, 0 more than 30 ps from the intended skew

``make check-idle-power`` on the routed and extracted netlists reads 14.95% and passes:

.. code-block:: text

   hsb_top: idle power pass, 34.727 mW idle against 232.272 mW full load in the standard cells, 15.0% (limit 15%)

The root gates of the write output register and of the decoder edge stations took the idle sequential power from
14.675 to 12.527 mW against run r4. Run r6 tried to bring the boundary pairs into the window and was not kept.

What was not run
----------------

The short-block protocol (listed as latency_short_blocks) is not in this layout. Continuous integration of commit
87c4464 passed in 33 minutes; no dry run from a fresh clone was made of it.
