Release 1.2
===========

Release 1.2 of hernani-hsb is commit 27e5579, tagged ``v1.2``. Its design, constraints and flow are those of commit
626cac9; it adds the records of run r9 (``runs/r9_boundary_leaves.rst``) and the top's sign-off figures recorded in
that run, with which the record item of a later sign-off compares its own. Its layouts and sign-off are those of run
r9. The three levels were laid out with ``make -j3 THREADS=4 layout`` from a clean checkout of commit f8f9d69 with
an empty build folder, and the top again at commit 626cac9 in the same build folder; the partitions' final files
came out identical byte for byte. A continuous-integration dry run from a fresh clone of commit 626cac9 laid every
level out from its sources and gave final DEFs equal to these. The whole sign-offs ran with the steps of ``make
signoff`` and more threads than that target gives them: the partitions' side by side on the layout of commit
f8f9d69, and the top's on that of commit 626cac9. ``make signoff`` itself was not run from a clean checkout of
commit 626cac9. ``make handoff`` wrote the hand-off views from the same layouts (Integration, Hand-off views).

Against release 1.1 the RTL and constraints are unchanged. The layout flow's global route stage moves the early
clock leaves of the boundary registers that sit furthest from their hop's skew window, the lane's AXI port
registers and three groups of the top's (Floorplan, Clocking), so that flat timing across the hierarchy closes at
both corners, and the eco stage keeps 40 ps of setup on the top's port buffers that its routed repair gave hold
cells, where hold allows. The page manager's layout is identical to release 1.1's.

.. list-table:: Run r9
   :header-rows: 1

   * - item
     - result
   * - lane, whole sign-off
     - SIGNOFF PASS, setup +9.2 ps, hold +6.2 ps, drop 0.48%, mutants 28 of 30 and 20 of 20
   * - page manager, whole sign-off
     - SIGNOFF PASS, setup +8.6 ps, hold +8.3 ps, drop 0.14%, mutants 27 of 30 and 20 of 20
   * - top, whole sign-off
     - SIGNOFF PASS, setup +2.9 ps, hold +5.9 ps, drop 1.03% at the planned bumps, levels passing, mutants 28 of
       30 and 18 of 20
   * - flat timing
     - setup +9.2 ps, hold +10.1 ps; every one of the 12,087 boundary register pairs inside the 30 ps skew window at
       both corners
   * - idle power
     - 14.4% against 15%
   * - slack, scan shift, floorplan, SLVT, four-state simulation, read latency
     - pass at every level
   * - continuous integration, dry run from a fresh clone
     - 32 steps passed in 28.2 minutes, with latency_short_blocks as the listed miss

The release carries these open items, each in ``signoff/pending`` with its figures and cause:

- A short new-data block still waits for its descriptor, so the latency bound of 10 cycles is not met for 2-beat
  blocks and back-to-back short blocks (``make sim-short-blocks``).
- Nine mutants survive the testbench: 25 and 31 of the lane, 11, 15 and 17 of the page manager, and 4, 7, 105 and
  108 of the top.
- Two cases of the review of the repaired rules are neither tested nor proved: a PREPARE still on its way when a
  direct block of its descriptor is released (row V3), and a withdrawn beat's reservation with fewer than 4 combine
  slices (row V8).

The sign-off runs' lock items passed: the locked limits stood beside the checkout, and the limits files in
``signoff/`` are unchanged copies of them.
