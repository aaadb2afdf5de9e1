Reset leaves trimmed to the top's mean
======================================

In the release runs rel1 and rel2 (commits c08fc14 and 1851f8b, one layout) flat timing left one boundary register
pair outside the 30 ps skew window at the fast corner, the reset synchronizer's leaf into the page manager's reset
register:

.. code-block:: text

   problem: 1 register pairs across a boundary outside the skew window, the worst -13.2 ps against +20 ps from top to
   u_page_manager (u_reset_sync.core_leaf_q[4]$_DFF_P_/QN -> u_page_manager/reset_n$_DFF_P_/D)

The leaves were a late-register group with a target 30 ps after the top's mean at the tree stage. Each of the seven
leaf nets took one whole buffer (BUFx4 LVT), which put them 31 ps late there and 0 to 17 ps late in the routed,
flat design. A launch that late against the partitions' reset registers, which sit 19 ps after the top's mean at
the slow corner and 7 ps at the fast one, gives a skew of -13 ps at the fast corner, past the window's edge at
-10 ps. The leaves lose about 20 ps against the mean from the tree stage to the routed design, so a leaf at the
top's mean after routing needs a target of about 15 ps at the tree.

The group's target is now 15 ps, and the last buffer of each leaf net takes the master, from the same trim list as
the partitions' clock pins, that brings the net's registers nearest the target. With a trim list the buffer count
is the number of whole steps that reach the target, and the trim takes the last one back. The write output
register's group keeps its offset of -15 ps and takes no buffer, as before.

.. code-block:: text

   run rel1: late registers u_reset_sync.core_leaf_q*: 8 clock pins on 7 leaf nets, target 653.0 ps, mean arrival 624.6 ps before and 654.7 ps after, 7 buffers
   run c14:  late registers u_reset_sync.core_leaf_q*: 8 clock pins on 7 leaf nets, target 638.0 ps, mean arrival 624.6 ps before and 643.3 ps after, 7 buffers

The trial took the top from its tree to the eco stage in a scratch folder with the partitions of run rel1, whose
final DEFs came out unchanged, with four threads. ``make check-flat-timing``, ``check-slack-hsb_top``,
``check-slvt-hsb_top`` and ``check-idle-power`` ran on the result, and ``signoff run signoff/hsb_top.toml --only
placement --record`` wrote its placement figures to ``runs/signoff.csv``. The top's whole sign-off has not been run
on this layout.

.. list-table:: The top against the release layout, same partitions
   :header-rows: 1

   * - figure
     - run rel1 (commit c08fc14)
     - run c14
   * - reset leaf to partition skew, slow corner (ps)
     - +0.3 to +20.7
     - +10.7 to +34.3
   * - reset leaf to partition skew, fast corner (ps)
     - -13.2 to +9.3
     - -7.3 to +16.2
   * - boundary pairs outside the window, slow and fast corner
     - 0 and 1
     - 0 and 0
   * - flat timing, setup at the slow corner and hold at the fast one (ps)
     - +2.4, +10.0
     - +2.6, +10.1
   * - worst setup across a boundary (ps)
     - +12.5
     - +5.2
   * - slack counted one corner a session, setup and hold (ps)
     - +2.3, +10.0
     - +1.8, +10.2
   * - eco stage, setup and hold, both corners loaded (ps)
     - +0.7, +10.0
     - +0.2, +10.1
   * - cells and cell area after the eco stage (um2)
     - 45,480, 7,331.7
     - 43,526, 7,151.9
   * - SLVT share after the eco stage
     - 23.8%
     - 18.4%
   * - idle power against full load
     - 14.86%
     - 14.93% (34.80 against 233.02 mW)

The seven trimmed buffers changed the repairs that follow them, and the eco stage ended with 1,954 fewer cells.
The PM leaf's pair is now 2.7 ps inside the window's lower edge at the fast corner, and lane 3's 15.7 ps inside the
upper edge at the slow one. Release 1.0 keeps the layout of run rel1.
