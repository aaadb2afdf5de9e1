Partition clock pins landed on their target
===========================================

The top's clock tree is meant to clock the partitions' registers 20 ps after the mean of the top's own registers
at the slow corner (Floorplan, Clocking). At run r5 they ended 33.4 ps after it, and 187 register pairs across a
boundary lay outside the 30 ps skew window at the slow corner (run record c12). Two causes showed in the tree
stage's log and the eco stage's latency report. The buffers on each partition's clock pin come in whole steps of
about 20 ps, and the loop stops once the pin is within half a step of its target, so the pins were left 4.8 to
13.6 ps past it. The later stages then moved the partitions' registers 2 to 6 ps later against the top's.

.. code-block:: text

   run r5:  partition clock: u_lane2 pin 338.3 ps, target 324.7 ps (top mean 623.2, inside 318.5), 2 buffers
   run c13: partition clock: u_lane2 pin 320.7 ps, target 320.7 ps (top mean 623.2, inside 318.5), 1 buffers, the last BUFx4_ASAP7_75t_R

The last buffer on each pin now takes the master, from a list of ten buffers of three thresholds, that brings the
pin nearest its target, and the target is 16 ps after the top's mean for the registers to end near 20 ps. Lane 3's
reset leaf then stood alone outside the window (53.0 ps against +20 ps, the first trial), because it ended 23 ps
before its siblings. The late registers of the settings became groups with an offset each, and the reset
synchronizer's leaves form a second group, 30 ps after the mean, which takes one buffer on each of their seven
leaf nets. The write output register keeps its offset of -15 ps and took no buffer at either run.

Both trials took the top from its tree to the eco stage in a scratch folder with the partitions of run r5, and the
second is commit c08fc14, whose release run built the same layout from an empty folder (the final DEF of every
level compares equal). Flat timing counts the top's budgets from its own registers (run record c12).

.. list-table:: The top against run r5, same partitions
   :header-rows: 1

   * - figure
     - run r5
     - first trial
     - run c13 (commit c08fc14)
   * - partitions' pins against their target after the tree (ps)
     - +4.8 to +13.6
     - -1.7 to +4.3
     - -1.7 to +4.3
   * - lanes' and page manager's registers after the top's mean, eco stage, slow corner (ps)
     - +30.3 to +35.6, +23.8
     - +14.9 to +24.5, +13.0
     - +14.2 to +23.1, +12.4
   * - partitions' register mean after the top's in flat timing, slow and fast corner (ps)
     - +33.4, +16.4
     -
     - +19.0, +7.4
   * - eco stage, setup and hold, both corners loaded (ps)
     - -4.2, +3.0
     - +2.7, +10.0
     - +0.7, +10.0
   * - slack counted one corner a session, setup and hold (ps)
     - -2.8, +4.3
     - +4.2, +10.0
     - +2.3, +10.0
   * - flat timing, setup (slow) and hold (fast) (ps)
     - +2.2, +7.5
     - +4.3, +10.0
     - +2.4, +10.0
   * - boundary pairs outside the skew window, slow and fast corner
     - 187, 0
     - 1, 0
     - 0, 1
   * - cells, SLVT share
     - 43,592, 17.2%
     - 44,547, 15.5%
     - 45,480, 23.8%

At the fast corner the page manager's reset leaf now lies 3.2 ps outside the window, its hop from the top into the
page manager at -13.2 ps against +20 ps, with 119.6 ps of hold. Against run r5 the leaf moved 25.0 ps later at the
slow corner and 13.9 ps at the fast one, and the page manager's reset register 11.8 and 6.3 ps earlier. The
partitions sit 19.0 ps after the top's mean at the slow corner but only 7.4 ps at the fast one, and the page
manager's reset hop had started from +7.2 ps at the fast corner, so the group's offset, set at the slow corner,
takes that hop past the window's low edge there. Flat timing therefore still fails on this one pair in both modes at the fast corner. The setup
repair at the route and eco stages took SLVT cells for the extra work (23.8% of the top's cells, against a limit of
32%).
