First synthesis at full size
============================

Every level was synthesized from the RTL as it stood, with ``COMBINE_SLICES`` at its planned value of 4, at the
slow corner with the RVT, LVT and SLVT libraries and the functional-mode constraints (``make synth-hsb_lane``,
``make synth-hsb_page_manager``, ``make synth-hsb_top``, 4 threads). The top read the partitions' slow views
that the first placement had written. Each netlist was then proved equal to its RTL (``make equiv-LEVEL``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - plan
     - registers
     - clock gates
     - SLVT
     - cell area (um2)
     - estimated setup slack (ps)
     - equivalence
   * - lane
     - 33,656
     - 60,000
     - 13,683
     - 2,240
     - 4.8%
     - 6,374
     - +2
     - proved, 35 s
   * - page manager
     - 6,146
     - 35,000
     - 1,754
     - 261
     - 5.2%
     - 981
     - +1
     - proved, 8 s
   * - top
     - 24,621
     - 25,000
     - 9,792
     - 1,339
     - 0.3%
     - 4,288
     - -26
     - proved, 20 s

Cells exclude the SRAMs and the partitions. All flops are ``DFFHQN``, which has a scan twin. The whole design
comes to 4 x 33,656 + 6,146 + 24,621 = 159,391 synthesized cells, before scan, the clock trees and repair. The
page manager is a sixth of its planned size: its tables are in SRAMs, and its pipeline handles one request at a
time.

The top misses its clock by 26 ps in the estimate, on the path from ``demap_valid[0]`` to ``u_lane0``
(``slot_in_valid``) and on ``decoder_ready[0]`` to ``u_lane3`` (``slot_out_ready``, -4 ps). Both end at a lane
pin whose setup in the lane's slow view is later than the lane's own port budget allows, because the view comes
from a placement without timing repair. The top's own worst path (-2 ps) runs from
``u_axi_hub.line_skid_valid_q`` through two inverters with 282 and 213 loads.

Equivalence of the lane first ended with no answer (exit 2) after 13 minutes. The reference has an unknown value
where ``hsb_prefetcher`` reads ``stage_data_q`` past its end, and the job asked the netlist to agree with every
value of it. With the clock gates compared as enables, as the synthesis hints ask, and unknown values of the
reference left free, the proof took 35 s.

The constraints of every level passed the sign-off's early run on these netlists (``sdc``, ``constrained``,
``exceptions``). The lock and design checks pass at every level. The bench check builds and runs, and fails on
the workload run (``demap_ready`` high while the core is in reset). Layout, gate-level simulation and timing with
parasitics were not run here.
