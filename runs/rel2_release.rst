Release run rel2
================

``make -j3 THREADS=4 SIGNOFF_TOP_THREADS=8 signoff`` was run once from a clean checkout of commit 1851f8b with an
empty build folder, on 2026-12-23 from 06:20 UTC, and took 245 minutes. It laid out every level in 39
minutes, every final DEF and netlist equal to those of release run rel1 (commit c08fc14). The two partitions'
whole sign-offs then ran side by side (four threads each), the page manager's for 33 minutes and the
lane's for 89, and the top's after them (eight threads) for 117 minutes. The project's own
checks ran beside the sign-off runs. Other work shared the machine during the run (a layout trial, a
continuous-integration run and simulations), so the times are longer than on an idle machine.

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
     - SIGNOFF PASS
     - +2.4, +8.8
     - 1.04%, 0.97% at the 210 planned bumps
     - 28 of 30, 18 of 20

.. list-table:: The project's own checks in the same run
   :header-rows: 1

   * - check
     - result
   * - four-state simulation (``check-xprop``)
     - pass
   * - read latency (``sim-read-latency``)
     - pass
   * - flat timing (``check-flat-timing``)
     - fails: setup +2.4 ps and hold +10.0 ps in func and shift, every boundary pair inside the skew
       window at the slow corner and one 3.2 ps outside it at the fast corner (listed as ``flat_timing``)
   * - idle power (``check-idle-power``)
     - pass, 14.86% (34.917 against 234.947 mW)
   * - slack one corner a session (``check-slack-LEVEL``)
     - pass: lane +0.6 and +1.6 ps, page manager +8.1 and +10.2 ps, top +2.3 and +10.0 ps
   * - floorplan, scan shift and SLVT (``check-floorplan-LEVEL``, ``check-scan-LEVEL``, ``check-slvt-LEVEL``)
     - pass at every level

The run's own status is non-zero because flat timing fails, which is listed. The short-block latency run (``make
sim-short-blocks``) is not part of ``make signoff`` and stays listed as ``latency_short_blocks``. The sign-off
runs' lock items read not applicable, since the clean checkout had no locked limits beside it to compare; the
limits files in ``signoff/`` are copies of the locked limits, unchanged. The top's record item passed against the
figures in ``runs/signoff.csv`` of that commit. The top's surviving mutants are 7, 19, 106, 109; their
arguments and formal results are in run record m3. Excerpts of the three runs are in ``runs/signoff_hsb_lane.txt``,
``runs/signoff_hsb_page_manager.txt`` and ``runs/signoff_hsb_top.txt``.
