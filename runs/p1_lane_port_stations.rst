Lane ports behind stations
==========================

The lane's placement (netlist of commit a92d329) missed 678 ps by 161 ps at the slow corner with ideal clocks.
The worst paths started at the ready inputs of the AXI ports and ran through ten or more gates into the
prefetcher's allocation counter and the write-back SRAM enables:

.. code-block:: text

   Startpoint: axi_ar_ready (input port clocked by clk)
   Endpoint: u_prefetcher.alloc_count_q[6]$_DFF_P_
   Startpoint: axi_w_ready (input port clocked by clk)
   Endpoint: g_writeback[0].u_writeback_ram.u_macro
   -160.62   slack (VIOLATED)

A port register that loads when ``!valid | ready`` passes the outside ready straight into the producer's
handshake. The AR and write ports now stand behind two-entry bus stations (commit 1bf8c49), so the ready inputs
load only the stations' state. The page-manager request port got the same station, and the R, B, response and
prepare captures moved to the free-running clock (commit 2e5a13f), because their root gate was enabled by the same
inputs and, once the tree is built, closes before such an input can arrive.

.. list-table:: Lane, slow corner
   :header-rows: 1

   * - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - failing ends
   * - a92d329
     - place
     - -160.6
     - -12,930
     - 337
   * - 1bf8c49
     - place
     - -27.5
     - -482
     - 22
   * - a92d329
     - global route
     - -274.8
     - -67,333
     - 1,321
   * - 7969ce4
     - global route
     - -99.5
     - -34,071
     -

The global-route figures of commit 7969ce4 come from a run of the continuous-integration steps in a fresh clone.
Its placement showed the next fault, ``slot_out_ready`` into the 143-bit enables of a slot station (-59 ps),
which is the subject of run p2.
