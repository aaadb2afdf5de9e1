Page manager to global route
============================

The page manager (netlist of 08:27) was taken through the new stages up to global route and judged there. It was not
routed in detail: setup misses by 142 ps, beyond the floor of 68 ps (a tenth of the period).

The placement's ideal clocks hid most of the miss. Once the tree is built, the root clock gates are clocked well
before the registers that the port budgets count from (``u_request_gate`` 132 ps, ``u_response_gate`` 112 ps,
``u_message_gate`` 202 ps, against a register mean of 319 ps). The request gate's enable is the OR of the
``lane_req_valid`` inputs, and the message gate's takes ``msg_valid``. Such an input arrives 387 ps after the
registers' mean clock, so at a gate clocked some 190 ps earlier nothing is left for the logic once the gate's 54 ps
of setup and the 20 ps of uncertainty are taken. No tree setting closes this: a copy of the gate beside each branch
(tried on the placement) gained 7 ps. The enable must come from a register, or the input budget of these ports must
shrink. The second group is the feedback unit's prepared-descriptor path, 22 cells from ``prep_pending`` to
``u_feedback.offer_desc`` (-85 ps), which the synthesis estimate had at -11 ps.

.. code-block:: text

   u_request_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  699.40  841.36 -141.96 (VIOLATED)
   u_feedback.offer_desc[2]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)  920.71 1003.83  -83.12 (VIOLATED)
   clockgate$_251/ENA (ICGx1_ASAP7_75t_R)  816.95  864.63  -47.68 (VIOLATED)

The global route first overflowed by 3 tracks with the routing capacity cut by 0.15 on every layer, all on edges
that still had free tracks. With 0.10 the route has no overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
   * - place (ideal clocks)
     - 6,966
     - -11.1
     - -48
     -
     - 0
   * - clock tree, before repair
     -
     - -123.0
     -
     - -75.7
     -
   * - clock tree
     - 7,879
     - -115.7
     - -1,404
     - 10.1
     -
   * - global route, adjustment 0.15
     - 8,480
     - -147.3
     - -1,620
     - 10.1
     - 3
   * - global route, adjustment 0.10
     - 8,358
     - -142.0
     - -2,342
     - 10.1
     - 0

Register latency at the slow corner is 304 to 343 ps (mean 319) after global route, 152 to 181 ps at the fast
corner. The page manager's timing views for the top were written from this global route (``make
views-hsb_page_manager VIEW_SOURCE_hsb_page_manager=global_route``), so that the top could be taken to global route.
Detailed route, fill, extraction, the routed views and the GDS were not run.
