Clock insertion at the top and in the lane
==========================================

At the top of commit fec0992 the registers' mean clock arrival is 597 ps at the clock tree stage and 565 ps after
routing, at the slow corner, on a 678 ps period, and the lanes' registers sit 292 ps inside their clock pins. The
5% derate of the constraints then costs an input-port path about 5% of the arrival at its reference register
and 5% of that at its capturing register, some 55 ps in all. These trials looked for a lower insertion delay. Each
ran the clock tree stage alone on the placed databases of that commit, in scratch folders.

The top's tree without the partitions
-------------------------------------

With the five partitions' clock pins taken off the net before the tree was built, the top's own 9,944 registers
came out at 430 to 451 ps, 441 ps mean. On the tree, the builder counts each partition's internal insertion delay
from its timing view and delays the whole top to match it, which costs 156 ps.

Feeds of their own
------------------

The partitions' pins were then fed from the root buffer's net by chains of BUFx24 buffers at most 80 um apart,
laid along the channel under the lanes, and the top's tree was delayed after the root until it met the latest
feed plus the partition's internal delay less the 20 ps offset. A stage of 70 to 80 um took about 40 ps.

.. list-table:: Feeds, clock port under the west end of the page manager and at the middle of the south edge
   :header-rows: 1

   * - clock port
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - page manager
     - top registers' mean (ps)
     - setup WNS after repair (ps)
   * - x = 163 um
     - 220.7
     - 142.6
     - 229.6
     - 316.4
     - 118.8
     - 455.2, partitions left late
     - -114.7
   * - x = 307 um
     - 255.6
     - 174.1
     - 207.0
     - 295.3
     - 215.0
     - 559.4, delayed for lane 3
     - -85.0

Arrivals are at the partitions' pins before their delay buffers. With the port at the middle, lane 3's feed
still needed 295 ps, since its clock pin lies in the east part of its south edge, 244 um from the root, so the
top's mean fell only from 597 to 559 ps, and setup after the stage's repair was worse than with the partitions on
the tree (-57.4 ps). The feeds were not kept.

The lane's tree
---------------

The lane's registers are clocked through its root gate, three or four buffer levels, an inferred clock gate and
a buffer after it. Sink clusters of 32 within 60 um gave a mean of 337.3 ps against 331.0 ps, and buffers up to
150 um apart changed nothing. The depth comes from the two gates in series: the inferred gate and the buffer it
needs cost about 65 ps, and cutting them is the lever left for the lane.

.. list-table:: Lane clock tree stage
   :header-rows: 1

   * - tree
     - registers' arrival, slow corner (ps)
     - setup WNS before repair (ps)
   * - as built
     - 322.6 to 345.5, 331.0 mean
     - -42.4
   * - sink clusters of 32 within 60 um
     - 325.9 to 351.7, 337.3 mean
     - -51.2
   * - buffers up to 150 um apart
     - 322.6 to 345.5, 331.0 mean
     - -42.4
