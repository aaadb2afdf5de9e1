Crosstalk buffers and routing capacity at the top
=================================================

The first top run to global route (top netlist of 08:30, partition netlists of 08:27, the partitions' views from
their global routes) ended with 70,813 cells and an overflow of 152,519 tracks. Repair at global route had inserted
23,014 buffers in 20,894 nets, most of them on nets into or over the partitions, which the router buffers against
the slew that switching neighbours could cause. No sign-off limit asks for that cure. The buffers crowded the hub
band, the routes around them lengthened, and setup fell from -229 ps after the tree to -1,513 ps.

.. code-block:: text

   cells 70813
   wns_ps -1512.6
   latency_clk_ps 320.9 867.7 1146.6
   route_usage_pct 23.50
   route_overflow 152519

The cure is turned off for every level by a hook that the layout scripts source after loading each stage
(``tools/router_hooks.tcl``, named by ``ROUTER_HOOKS`` in ``tools/tools.mk``), since the setting is the router's own
and not OpenROAD's. It changes the placement stage too. The next run (top netlist of 08:42, lane netlist of 08:41,
so not the same netlists) overflowed by 10,433 tracks, on the horizontal layers of the hub band. That came from the
routing capacity, which was cut by 0.25 on every layer as in the kit's own script: on the same tree, a cut of 0.10
left 6 tracks of overflow and no cut 4. The cut is now 0.10 at every level (the partitions had 0.15).

.. list-table:: Top, global route
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - time to global route
   * - crosstalk buffers, cut 0.25
     - 70,813
     - -1,512.6
     - -1,340
     - -175.6
     - 152,519
     - 19 min 49 s
   * - without them, cut 0.25
     - 46,531
     - -514.9
     - -343
     - -0.9
     - 10,433
     - 4 min 15 s
   * - without them, cut 0.10
     - 45,019
     - -593.4
     - -358
     - 1.0
     - 7
     - 3 min 18 s

The lane's global route went from 265 tracks of overflow to 14 with the buffers left out (run c3). The page manager
did not change.

What is left at the top after global route is the AXI read data: 1,649 of the 2,307 failing ends are the lanes'
``axi_r_data`` pins, down to -616 ps at lane 0. The west side station's 512 read registers were placed between x =
304 and 461 um, east of the middle, so the path to lane 0's pins at x = 86 um runs through seven small inverters of
75 to 115 ps each. Run c5 tried fencing each side station over its own lanes. The rest are the hub's clock gate
enables (294 ends, -237 ps) and the lanes' own input paths seen through their views.

Not checked: whether the router's crosstalk cure would have mattered to sign-off's slack, which has no crosstalk
term, and a detailed route of any of these runs.
