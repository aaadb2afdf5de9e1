Side station fences at the top
==============================

After run c4 the top's worst ends are the lanes' read data pins, because the placer puts the west side station's
read registers east of the middle (x = 304 to 461 um), far from lanes 0 and 1. Two fences were tried in the first
global placement, one for each side station (2,496 cells and 910 um2 each), and both were dropped.

A region over each half of the hub band acts as a fence for the placer: every other cell is kept out, so the rest of
the hub logic was pushed into 28,944 um2 of corners and channels, which the placer reported as the free area left to
the cells outside the fences.

.. code-block:: text

   wns_ps -1369.7
   congested_gcells 20000
   route_overflow 769975

A fence at half density across the band over the channel between each pair of lanes (x = 133.0 to 178.5 um and 434.9
to 480.5 um) kept the hub logic in the band, but the band then congested around the fences and the placement lost
106 ps.

.. list-table:: Top, placement stage (ideal clocks, congestion from the estimate route)
   :header-rows: 1

   * - side stations
     - WNS (ps)
     - TNS (ps)
     - overflow of the estimate
   * - free
     - -107.8
     - -1,909
     - 0
   * - fenced, each half of the band
     - -1,369.7
     - -364,095
     - 769,975
   * - fenced at half density over the lane channel
     - -214.3
     - -5,082
     - 76,880

The stations stay free. The read data path from the side stations to the lanes remains the top's worst after global
route (-616 ps at lane 0, run c4) and is an open problem of the top's floorplan: a station of its own for each lane
pair placed by the floorplan, or a register stage in the RTL, are the options. Neither fenced run was taken past
placement.
