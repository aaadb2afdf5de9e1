Top: the hub band and the read path to the lanes
================================================

After the partitions routed (run r1) the top missed setup by 385.4 ps at global route, with 31 tracks over a 10%
reserve (commit c713fbd, lanes and page manager from their eco stage). The worst ends are the lanes' read data
pins, driven from the side stations' shared read registers.

.. code-block:: text

   Startpoint: u_axi_hub.u_west_station.r_data_q[340]$_DFFE_PP_
   Endpoint: u_lane0 (rising edge-triggered flip-flop clocked by clk)
    691.67 ^ u_axi_hub.u_west_station.r_data_q[340]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
    804.95 v u_axi_hub.u_west_station.r_data_q[340]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
    ...      five inverters on 20 to 30 fF each, 94 to 127 ps a stage
   1433.02 ^ u_lane0/axi_r_data[340] (hsb_lane)
   -421.59   slack (VIOLATED)

The west station's read registers are placed at x = 306 to 465 um, over lane 2, next to the hub's own read
register and the AXI pins, while lane 0's pins lie at x = 9 to 152 um. They are also clocked at 692 ps, behind two
gates, against 234 ps at lane 0's clock pin plus its 326 ps of insertion delay. The repair at global route reached
-232 ps and was taken back, because it cost hold at the lanes' pins, whose views ask for 190 to 250 ps of hold at
the slow corner.

Three changes were tried, each judged at placement or global route:

.. list-table::
   :header-rows: 1

   * - change
     - stage
     - WNS (ps)
     - TNS (ps)
     - overflow
   * - none (commit c713fbd)
     - global route
     - -385.4
     - -212,800
     - 31 over a 10% reserve
   * - inclusive regions for each lane's AR and W stations and the shared read registers (commit d551e93)
     - placement
     - -1,245.6
     - -126,963
     -
   * - regions for the read registers alone (scratch run)
     - placement
     - -925.7
     - -152,901
     - 233,645 by the estimate
   * - placement density 0.45 in place of 0.60 (commit 3f57dd0)
     - global route
     - -226.3
     - -55,619
     - 0 with no reserve

With regions, legalisation moved cells up to 232 um and the stations' control crossed the die; both region runs
were dropped. Spread at 0.45, the hub's cells move along the band and the repair is no longer taken back.

Detailed routing of the top did not converge in the time of this run. At 0.60 it stood at 6,100 violations after
eight iterations and 62 minutes, mostly shorts and spacing in the band's middle (x = 150 to 450 um, y = 250 to
300 um), where the hub sits under the AXI pins; at 0.45 it began at 131,816 and stood at 46,961 after four
iterations and 22 minutes, when it was stopped to leave the machine to the partitions' sign-off. The top therefore stops at global
route in continuous integration, and has no GDS and no whole sign-off yet.

Not tried yet: a register stage of its own for each lane's read data, placed by the floorplan over the lane, which
shortens the hop to the lane's pins at the cost of a cycle of read latency (4 cycles to a free prefetch buffer
today, against 6 allowed); and the top's clock tree balanced to the lanes' internal latency instead of their pins,
which the review table lists as finding DR7.
