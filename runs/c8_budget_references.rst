Port budgets counted as sign-off counts them
============================================

The top's whole sign-off of commit fec0992 missed setup by 22.6 ps on 792 input-port ends, where the layout's eco
stage had read -5.1 ps on the same database. Both count a port's budget from a register near the mean clock arrival
at the registers, midway between early and late, but the two took different registers, and the late edge of a
register is what an input path launches from.

Three sessions on the eco database of that layout (commit fec0992) showed where the 17 ps went. With both corners
loaded, the constraints took ``u_axi_hub.u_east_station.r_data_q[157]``; with the slow corner alone,
``u_axi_hub.u_west_station.gen_lane[0].u_w_station.out_data_q[97]``. Their midway arrivals differ by 0.1 ps, but
their late arrivals are 550.7 and 562.0 ps, since the early and late edges of a register differ in how far they
spread. Sign-off, on its own extraction, took ``u_axi_hub.r_data_q[292]`` at 575.6 ps. A second cause lay in the
stages: the constraints were read before the parasitics, so the register was chosen on unloaded wires.

.. code-block:: text

   session                          reference register late (ps)   axi_awready to w_data_q[174] (ps)   WNS (ps)
   slow and fast corners (flow)     550.7                          -3.5                                 -5.1
   slow corner alone                562.0                          -14.8                                -16.4
   sign-off (own extraction)        575.6                          -22.6                                -22.6

Sign-off may take any register within a fraction of a picosecond of the mean, and at the top those span 484 to
568 ps in their early and late edges at the slow corner. The flow now reads the constraints again once the
parasitics are loaded, with the budget commands wrapped so that setup budgets count from the latest of the
registers within 1 ps of the mean at the slow corner and hold budgets from the earliest at the fast corner (for an
output the other way round). The stages that repair or report timing (cts, global route, route and eco) call it.

.. list-table:: Eco database of commit fec0992, read again
   :header-rows: 1

   * - reading
     - setup WNS (ps)
     - hold WNS (ps)
   * - flow before
     - -5.1
     - +3.6
   * - flow with the wrapped budgets
     - -22.1
     - +9.0
   * - sign-off
     - -22.6
     - +8.8

The page manager read +12.0 ps and +8.5 ps against sign-off's +9.0 and +9.4 ps, so a few ps of extraction
difference remain, which the eco stage's setup margin of 10 ps covers.

The top was then taken from its clock tree to the eco stage again with the new budgets (same netlist and
partitions, scratch folder): global route -59.6 ps against -26.1 before, and after the eco stage -20.9 ps setup
and +2.2 ps hold. Every failing end is the write output register ``u_axi_hub.w_data_q``, whose enable comes from
``axi_awready`` and ``axi_wready`` and fans out to 556 registers across the data pins, so repair alone cannot close
it and the port's structure must change.
