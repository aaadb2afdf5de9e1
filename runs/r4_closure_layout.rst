Every level laid out again after the closure changes
====================================================

The RTL changed after its freeze for three reasons, each given in its commit: the prefetch path, so that R data
reaches a lane's buffer in at most 6 cycles while the unpacker reads (commits 0efc7d6 and 7264bee); the cancel of a
prepared block on an ACK (commits 01b0e41 and 5e97fac, with the cancel ports and their budgets in 5a1d14b); and
the top's write port and edge stations, so that the input ports' readies select data at the last gate (commits
3380d34 and 9f8b815). The outline stayed that of the freeze (``flow/outline_frozen.tcl``), and every stage now
counts the port budgets as sign-off may count them (run c8).

Partitions
----------

The lane lost 2,057 registers with the shorter line FIFO, and synthesis gave 34,224 cells, 1,869 fewer than at the
freeze, so the lane started at 59.9% in its fixed outline. Both partitions routed with no violation.

.. list-table:: Partitions, commit 9f8b815 (lane RTL of commit 5e97fac)
   :header-rows: 1

   * - level
     - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - utilization
   * - lane
     - global route
     - -32.6
     - +1.4
     - 8,018.0
     - 62.5%
   * - lane
     - eco, two passes
     - -1.3 (six ends)
     - +0.3
     - 8,019.7
     - 62.6%
   * - page manager
     - global route
     - +0.9
     - +10.1
     - 1,469.5
     - 63.6%
   * - page manager
     - eco
     - +5.8
     - +9.8
     - 1,469.7
     - 63.6%

The lane's six short ends are input ports (``slot_in_data`` into the own-slot station, ``axi_w_data`` into the
W station), judged from the latest register near the mean. Sign-off, which takes the register nearest the mean,
read the same database at +1.7 ps setup and +6.0 ps hold (``signoff run --only slack``). A second pass of the
routed repair changed nothing, so the eco stage keeps its figure and the item is listed as ``slack_hsb_lane``.
