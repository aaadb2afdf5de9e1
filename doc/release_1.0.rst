Release 1.0
===========

Release 1.0 of hernani-hsb is commit 1851f8b, tagged ``v1.0``. ``make signoff`` was run once from a clean checkout
of that commit, with an empty build folder and the thread counts pinned (``make -j3 THREADS=4 SIGNOFF_TOP_THREADS=8
signoff``), on 2026-12-23 (run rel2). It laid out the lane, the page manager and the top from their sources and
gave SIGNOFF PASS for all three levels. ``make handoff`` writes the hand-off views from the same layouts
(Integration, Hand-off views).

.. list-table:: Release run rel2
   :header-rows: 1

   * - item
     - result
   * - lane, whole sign-off
     - SIGNOFF PASS, setup +1.7 ps, hold +6.0 ps, drop 0.40%
   * - page manager, whole sign-off
     - SIGNOFF PASS, setup +11.9 ps, hold +6.5 ps, drop 0.14%
   * - top, whole sign-off
     - SIGNOFF PASS, setup +2.4 ps, hold +8.8 ps, drop 1.04% at the planned bumps, levels passing
   * - flat timing
     - setup +2.4 ps, hold +10.0 ps; one boundary pair 3.2 ps outside the skew window at the fast corner (open)
   * - idle power
     - 14.86% against 15%
   * - slack, scan shift, floorplan, SLVT, four-state simulation, read latency
     - pass at every level
   * - time
     - 245 minutes on a shared machine

The release carries these open items, each in ``signoff/pending`` with its figures and cause:

- Flat timing leaves one boundary register pair outside the 30 ps skew window at the fast corner, the reset
  synchronizer's leaf into the page manager's reset register (-13.2 ps against +20 ps, with 119.6 ps of hold).
- A short new-data block still waits for its descriptor, so the latency bound of 10 cycles is not met for 2-beat
  blocks and back-to-back short blocks (``make sim-short-blocks``).
- Seven mutants survive the testbench: 15, 18 and 92 of the page manager and 7, 19, 106 and 109 of the top
  (run records m2 and m3).

The sign-off runs' lock items read not applicable, since the clean checkout had no locked limits beside it to
compare. The limits files in ``signoff/`` are copies of the locked limits, unchanged.
