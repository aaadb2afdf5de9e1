Release run rel1
================

``make -j3 THREADS=4 SIGNOFF_TOP_THREADS=8 signoff`` was run once from a clean checkout of commit c08fc14 with an
empty build folder, on 2026-12-23 from 01:38 UTC, and took 229 minutes. It laid out every level in 28 minutes,
with every final DEF equal to that of the trial of run c13 and the partitions' to those of run r5. The two
partitions' whole sign-offs then ran side by side (four threads each), the page manager's for 25 minutes and the
lane's for 80, and the top's after them (eight threads) for 121 minutes. The project's own checks ran beside
the sign-off runs. ``make handoff`` wrote the 27 hand-off views from the same layouts in 110 seconds.

The top's whole sign-off failed on its record item alone, and 28 items passed. The record compares the run's main
figures with ``runs/signoff.csv``, where the top's were recorded at run r5. The top's clock change of commit c08fc14
added 1,888 cells, and its cell area rose by 3.5%, over the 2% that the item allows:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail cell_area_um2: 7331.7, recorded as 7080.4 (within 142)
   SIGNOFF FAIL hsb_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The figures should have been recorded again before the run, with ``signoff run signoff/hsb_top.toml --record``
after the layout changed. So commit c08fc14 is not signed off at the top, and release 1.0 was not named on it. Every
other item of the top passed on this layout, among them slack, IR drop, levels, DRC, LVS and the mutants.

.. list-table:: Whole sign-off of each level
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - static drop, VDD and VSS
     - mutants caught, all and control
   * - lane
     - SIGNOFF PASS
     - +1.7, +6.0
     - 0.40%, 0.29%
     - 30 of 30, 20 of 20
   * - page manager
     - SIGNOFF PASS
     - +11.9, +6.5
     - 0.14%, 0.14%
     - 28 of 30, 19 of 20
   * - top
     - SIGNOFF FAIL
     - +2.4, +8.8
     - 1.04%, 0.97% at the 210 planned bumps
     - 28 and 18 of 30 and 20

.. list-table:: The project's own checks in the same run
   :header-rows: 1

   * - check
     - result
   * - four-state simulation (``check-xprop``)
     - pass, no unknown control output
   * - read latency (``sim-read-latency``)
     - pass
   * - flat timing (``check-flat-timing``)
     - fails: setup +2.4 ps and hold +10.0 ps in func and shift, every boundary pair inside the skew window at the
       slow corner and one 3.2 ps outside it at the fast corner (listed as ``flat_timing``)
   * - idle power (``check-idle-power``)
     - pass, 14.86% (34.917 against 234.947 mW)
   * - slack one corner a session (``check-slack-LEVEL``)
     - pass: lane +0.6 and +1.6 ps, page manager +8.1 and +10.2 ps, top +2.3 and +10.0 ps
   * - floorplan, scan shift and SLVT (``check-floorplan-LEVEL``, ``check-scan-LEVEL``, ``check-slvt-LEVEL``)
     - pass at every level; 0 floorplan faults, every chain shifted without a mismatch

The run's own status is non-zero because flat timing fails. The short-block latency run (``make sim-short-blocks``)
is not part of ``make signoff`` and stays listed as ``latency_short_blocks``. The sign-off runs' lock items read not
applicable, since the clean checkout had no locked limits beside it to compare. The top's surviving mutants are
7, 19, 106, 109; their arguments and formal results are in run record m3. Excerpts of the three runs are in
``runs/signoff_hsb_lane.txt``, ``runs/signoff_hsb_page_manager.txt`` and ``runs/signoff_hsb_top.txt``.
