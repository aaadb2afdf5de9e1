Lane to global route
====================

The lane (netlist of 08:41) was taken through the clock tree and global route and judged there. It was not routed in
detail: setup misses by 281 ps, and the global route overflows by 11 tracks.

As in the page manager, the clock gates set the worst slack once the tree is built. The root gates are clocked 70 to
190 ps after the clock pin and the registers at 321 to 369 ps, so a gate's enable has that much less time than a
register's data. ``u_gate_axi`` takes its enable from ``axi_r_valid`` (input budget 387 ps) and misses by 281 ps,
``u_gate_datapath`` by 203 ps. The 2,240 clock gates that synthesis inferred sit one gate and one buffer above their
registers and lose about 70 ps each; 389 of them miss, by up to 211 ps. Behind them come the output ports (242 ends,
-85 ps) and the known input paths from ``axi_w_ready`` and ``axi_ar_ready`` into the prefetcher and the write-back
(-176 and -171 ps).

.. code-block:: text

   u_gate_axi.u_icg/ENA (ICGx1_ASAP7_75t_R)  681.57  963.02 -281.44 (VIOLATED)
   clockgate$_2076/ENA (ICGx1_ASAP7_75t_R)  749.20  960.39 -211.19 (VIOLATED)
   u_gate_datapath.u_icg/ENA (ICGx1_ASAP7_75t_R)  669.00  872.18 -203.18 (VIOLATED)
   route_usage_pct 32.25
   route_overflow 11

.. list-table:: Failing setup ends after global route, by kind
   :header-rows: 1

   * - ends
     - count
     - worst (ps)
   * - clock gate enables
     - 389
     - -288
   * - output ports
     - 242
     - -85
   * - prefetcher, write-back and their SRAMs
     - 180
     - -176
   * - slot stations and pass-through slots
     - 272
     - -97
   * - combiner, unpacker, packer, control
     - 210
     - -96
   * - other registers
     - 25
     - -99

The first global route, on the netlist of 08:27 with the capacity cut by 0.15 on every layer, overflowed by 265
tracks. On the netlist of 08:41 with the router's crosstalk buffers left out (run c4) it was 14, and 11 with the cut
at 0.10. The congestion lies along the lower edge of the SRAM row, where the pin channels open into the logic (x =
21 and 106 um, y = 115 to 120 um), and 7.5% of the die is above what detailed routing can fill. A placement density
of 0.55 in place of 0.65 (scratch run) left it as it was: 12 tracks of overflow and 7.1% of the die above full. The
channel mouths need room in the floorplan rather than a sparser placement.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
   * - place (ideal clocks)
     - 36,695
     - -187.6
     - -11,178
     -
     - 0
   * - clock tree
     - 42,973
     - -280.4
     - -48,366
     - 0.8
     -
   * - global route, adjustment 0.15, crosstalk buffers (netlist of 08:27)
     - 45,829
     - -283.6
     - -43,091
     - 0.8
     - 265
   * - global route, adjustment 0.10
     - 45,510
     - -281.4
     - -58,861
     - 0.8
     - 11

Marking the inferred gates as leaves of the tree, so that each drives its registers without a buffer, was tried on
the same placement and dropped: the gates' slow edges (604 ps at a register) took setup before repair from -333 ps
to -443 ps.

Hold repair reached 0.8 ps rather than the 10 ps margin at the fast corner, with no end failing. The lane's timing
views were written from this global route so that the top could be tried. Detailed route, extraction and the GDS
were not run.
