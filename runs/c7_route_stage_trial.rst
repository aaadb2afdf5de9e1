Trial of the route, views and GDS stages
========================================

No level reached the route stage's bar (runs c2 to c4), so the stages after global route had not run. To try them,
the page manager (netlist of 08:27) was taken through the whole flow in a scratch build folder outside the
repository, with a copy of its functional constraints whose clock period was 1,000 ps instead of 678 ps: ``make
LAYOUT_DIR=... SDC_hsb_page_manager=... gds-hsb_page_manager views-hsb_page_manager``. Its figures say nothing about
the design at its real clock.

The first try stopped at the fill: the filler placement fills each gap in the threshold flavour of its neighbours
and found no LVT filler. The stage now names the RVT, LVT and SLVT fillers. The netlist written for flat timing
first held 129,509 fillers and 2,204 taps, which have no timing view; these are now left out by master name.

.. code-block:: text

   router_violations 0
   antenna_violations 0
   wns_ps 127.3
   hold_wns_ps 6.1
   empty cell fakeram_256x64: allowed
   wrote .../final.gds: 168 cells under hsb_page_manager, 1 left empty

.. list-table:: Page manager at 1,000 ps
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
   * - global route
     - 105.6
     - 10.2
     - 0
     -
   * - route, extracted
     - 127.3
     - 6.1
     -
     - 0

From floorplan to GDS and the views took about a minute on 4 threads; detailed route took 8 s. The merge left only
the fakeram macro empty, as allowed. Without the allowance, and without the LVT and SLVT cell layouts, the merge
stopped and listed 116 cells without layout. Setup gained 22 ps from the global route's estimate to the extracted
wires, and hold lost 4 ps, ending at 6.1 ps against the 10 ps margin of the repair. The views read the extracted
SPEF and have minimum and maximum clock tree paths.

The top's merge was tried on the unrouted DEFs of the global routes, with this page manager's GDS and one streamed
the same way from the lane's global route: each partition cell took its own layout (107,308 instances in the lane,
274,680 in the page manager), with one top cell and no renamed copies, in 11 s.

Not checked: sign-off's routing and DRC checks on this GDS, and the route stage on the lane and the top, whose
detailed routes will be far longer.
