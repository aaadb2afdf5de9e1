Partitions routed at 678 ps
===========================

At the start of this run the lane missed setup by 111.9 ps at global route and the page manager by 170.7 ps, both
rebuilt from commit 61971b6. Almost every failing end was a clock-gate enable or a port path. A gate's clock pin
sits one or more tree levels above its registers (lane gates at 69 to 187 ps, registers at 330 to 368 ps) and
the gate needs 73 to 80 ps of setup, so an enable that comes from a port cannot settle in time.

.. code-block:: text

   Startpoint: lane_req_valid[3] (input port clocked by clk)
   Endpoint: u_request_gate.u_icg (rising clock gating-check end-point clocked by clk)
    387.00  720.63 ^ input external delay
    ...
    -79.50  695.71   library setup time
           -170.66   slack (VIOLATED)

Fixes, in order:

- Registers whose enable comes from a port keep their multiplexers (commit d55f5c4), the page manager's request
  and message captures leave their root gates, a lane takes AXI read data every cycle, and a two-entry slot
  station drives its output select from eight copies of the read pointer (commit 5419cf5).
- Hold on the slot hops is repaired at the receiving registers: a hold buffer at a slot output had cost the
  driving station 152 ps of setup (commit b23ed49).
- The kit's weak hold buffers are freed for hold repair alone (commit c0ed0b1); setup repair had used them as
  repeaters.
- Global routing keeps no reserve for the detailed router: a lane route 14 tracks over a 10% reserve, at the
  SRAM corners, routed in detail without a violation (commit c0ed0b1).
- Repair may use slvt cells, every port gets a buffer, and an eco stage repairs the extracted routed design
  (commit e2f0db8). Repair is priced for speed and the router's own repair of routed designs runs the eco
  (commits cc481ee, c713fbd).

The same run found a fault in the lane: an idle station's slot ready did not follow ``CONTROL.enable``, because
nothing opened the slot gate when enable changed. The slot gate now opens for one cycle after a change
(commit 5419cf5), and the lane bench checks it.

.. list-table:: Setup at the slow corner (WNS and TNS in ps), hold at the fast corner
   :header-rows: 1

   * - level
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
   * - lane
     - 61971b6
     - global route
     - -111.9
     - -40,707
     - 1.0
     - 12
   * - lane
     - 5419cf5 with the slot hold move
     - global route
     - -63.6
     - -13,788
     - 0.9
     - 9
   * - lane
     - c0ed0b1
     - route
     - -45.7
     - -9,463
     - -2.2
     - 0
   * - lane
     - e2f0db8
     - eco
     - -30.9
     - -2,044
     - 0.9
     - 0
   * - lane
     - c713fbd
     - eco
     - -38.5
     - -75.0
     - 1.6
     - 0
   * - lane
     - 3f57dd0
     - eco
     - 0.6
     - 0
     - 6.6
     - 0
   * - page manager
     - 61971b6
     - global route
     - -170.7
     - -1,013
     - 10.6
     - 0
   * - page manager
     - c0ed0b1
     - global route
     - 3.6
     - 0
     - 10.7
     - 0
   * - page manager
     - c713fbd
     - eco
     - 4.6
     - 0
     - 10.4
     - 0
   * - page manager
     - 3f57dd0
     - eco
     - 5.1
     - 0
     - 11.2
     - 0

Both partitions route with no DRC violation from the router. At commit c713fbd the lane has 4 failing ends, all
from a slot input to the slot stations and their root gate, which ``slot_in_valid`` enables. The page manager's
whole sign-off (commit e2f0db8 with the unread message bits listed) passed 26 checks and failed only gatesim,
where the side station's assertion fired on the random start state before the reset had reached it; that was
mended in commits c764161 and 08c690e.

The lane's last misses were the slot gate's enable from ``slot_in_valid`` (-40 ps at sign-off) and the hold
buffers that the receiving stations' control registers got once all slot hold sat at the receiver. The slot
stations now run on the free clock (commit 715bf73), slot data keeps its hold at the receiver while valid and
ready keep theirs at the sender (commit 9db2016), and the partitions' m5 straps are twice as dense, which the
lane's IR drop asked for (commit e1194af). The lane then met setup after its eco stage, +0.6 ps, with hold at
+6.6 ps (commit 3f57dd0).

Not settled: the top, which is the subject of run r2.
