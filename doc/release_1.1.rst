Release 1.1
===========

Release 1.1 of hernani-hsb is commit 99e0235, tagged ``v1.1``. ``make signoff`` was run once from a clean checkout
of that commit, with an empty build folder and the thread counts pinned (``make -j3 THREADS=4 SIGNOFF_TOP_THREADS=8
signoff``), on 2026-12-24 (run rel3). It laid out the lane, the page manager and the top from their sources, with
final DEFs equal byte for byte to those of run r8, and gave SIGNOFF PASS for all three levels. ``make handoff``
writes the hand-off views from the same layouts (Integration, Hand-off views).

Against release 1.0 the design changes in the feedback port, which takes messages against 8 credits of the page
manager's queue, in the message rules (a NACK is never held, PREPAREs reach each lane in arrival order, a late
PREPARE is dropped by its lane), in the prefetch rules (a retransmission cancels only the prepared blocks ahead of
its own, and a new-data block cancels its descriptor's prepared block and acquires the descriptor itself), in the
two-pass combine (a withdrawn beat starts again at its first pass), at the AXI port (the valids follow ``rst_n``,
and the readies load the write output register through its clock gates) and in the timing of ``hresetn`` as an
AHB input. The Interface and the Specification state the changed rules.

.. list-table:: Release run rel3
   :header-rows: 1

   * - item
     - result
   * - lane, whole sign-off
     - SIGNOFF PASS, setup +3.8 ps, hold +6.0 ps, drop 0.42%, mutants 28 of 30 and 20 of 20
   * - page manager, whole sign-off
     - SIGNOFF PASS, setup +8.6 ps, hold +8.3 ps, drop 0.14%, mutants 27 of 30 and 20 of 20
   * - top, whole sign-off
     - SIGNOFF PASS, setup +0.8 ps, hold +9.4 ps, drop 1.16% at the planned bumps, levels passing, mutants 28 of 30
       and 18 of 20
   * - flat timing
     - setup +1.8 ps, hold +10.0 ps; every boundary pair inside the skew window at the slow corner, 271 outside it
       at the fast corner (open)
   * - idle power
     - 13.9% against 15%
   * - slack, scan shift, floorplan, SLVT, four-state simulation, read latency
     - pass at every level
   * - time
     - 125 minutes; ``make signoff`` ends with an error, since the flat-timing check fails on the open item

The release carries these open items, each in ``signoff/pending`` with its figures and cause:

- Flat timing meets setup and hold, but 271 boundary register pairs lie outside the 30 ps skew window at the fast
  corner, up to 6.7 ps beyond, between lanes 0 and 1 and the AR and W stations of the hub's west station.
- A short new-data block still waits for its descriptor, so the latency bound of 10 cycles is not met for 2-beat
  blocks and back-to-back short blocks (``make sim-short-blocks``).
- Nine mutants survive the testbench: 25 and 31 of the lane, 11, 15 and 17 of the page manager, and 4, 7, 105 and
  108 of the top.
- Two cases of the review of the repaired rules are neither tested nor proved: a PREPARE still on its way when a
  direct block of its descriptor is released (row V3), and a withdrawn beat's reservation with fewer than 4 combine
  slices (row V8).

The sign-off runs' lock items read not applicable, since the clean checkout had no locked limits beside it to
compare. The limits files in ``signoff/`` are copies of the locked limits, unchanged.
