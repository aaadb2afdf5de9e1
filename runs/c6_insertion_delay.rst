Clock insertion delay of the partitions and the top
===================================================

The figures come from the last runs of c2 to c4 (page manager netlist of 08:27, lane of 08:41, top of 08:42,
partition views from their global routes, crosstalk buffers off, capacity cut 0.10). Each stage writes them to
``build/LEVEL/STAGE_latency.rpt``: the arrival at every register clock pin, at the clock pins of the RTL's clock
gates (``hsb_clock_gate``) and, at the top, at the partitions' clock pins. Late is the slow corner with the late
derate, early the fast corner with the early derate.

Each partition's tree starts with two buffers to the root gates, and every root gate reaches its registers through
three or four buffer levels and a clock gate that synthesis inferred.

.. list-table:: Partition registers and root gates after global route (ps)
   :header-rows: 1

   * - level
     - registers, late
     - registers, early
     - root gates, late
   * - lane
     - 321 to 369, mean 333
     - 157 to 198
     - 71 (datapath), 102 (slots), 104 (AXI), 190 (page manager port)
   * - page manager
     - 304 to 343, mean 319
     - 152 to 181
     - 73 (tables), 112 (responses), 132 (requests), 202 (messages)

The partitions' slow views give the top a clock tree path of 274 to 374 ps for the lane and 254 to 343 ps for the
page manager, from the minimum with the early derate to the maximum with the late one. The top's tree takes these
into account: the partitions' clock pins are clocked first, and the top's own registers later.

.. list-table:: Top, late arrival at the slow corner (ps)
   :header-rows: 1

   * - clock pin
     - after the tree
     - after global route
   * - ``u_lane0/clk`` to ``u_lane3/clk``
     - 242 to 260
     - 240 to 257
   * - ``u_page_manager/clk``
     - 290
     - 287
   * - ``u_axi_hub.u_west_station.u_gate`` (west side station)
     - 365
     - 386
   * - ``u_axi_hub.u_east_station.u_gate`` (east side station)
     - 394
     - 405
   * - ``u_axi_hub.u_port_gate`` (port stations)
     - 375
     - 392
   * - ``u_axi_hub.u_r_gate``, ``u_b_gate``
     - 483, 519
     - 511, 549
   * - ``u_axi_hub.u_line_out_gate``, ``u_line_skid_gate``
     - 488, 488
     - 516, 515
   * - ``u_feedback_port.u_gate``
     - 476
     - 483
   * - top registers on ``clk``
     - mean 616, up to 629
     - mean 663, up to 745
   * - top registers on ``hclk``
     - 159 to 162
     - 157 to 162

A lane's registers are thus clocked at about 590 ps (pin 257 and mean 333 inside) while the top's are at 616 to 663
ps, so the boundary registers on the two sides stand 25 to 75 ps apart, against the 30 ps port-skew window. The top
balances to the views' maximum clock tree path, not to the mean, and its tree's own skew of 20 ps grew at global
route, where the west station's read registers are clocked last (745 ps). The bus station gates are clocked 100 to
250 ps ahead of the top's registers, which is why their enables fail first (run c4). Flat timing across the levels
was not run, and none of the figures is from extracted parasitics.
