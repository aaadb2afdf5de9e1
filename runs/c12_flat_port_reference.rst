Flat timing against the top's own port reference
================================================

The top's port budgets count from the mean clock arrival at the top's own registers (Integration manual, Port
budgets), which is how the top is signed off and how its timing views are written. Flat timing read the same
constraints on the whole netlist, where the reference register is taken over all 60,583 registers. The partitions'
50,635 registers are clocked some 30 ps after the top's by design (Floorplan, Clocking), so that mean lies 27.9 ps
later at the slow corner, and every path from an input pin of the top was judged 27.9 ps short. All 915 failing
ends of run r5 were of that kind.

``checks/flat_timing.tcl`` now reads a copy of each mode's constraints in which every ``at_mean_arrival`` reference
is taken over the top's own registers, with the register nearest their mean at the session's corner, and names
the reference and both means in its report. The copy must replace at least one reference, or the session stops
with an error.

.. code-block:: text

   flat: reference_clk u_axi_hub.gen_side[0].u_half_station.skid_data_q[62]$_DFFE_PP_/CLK, mean of the top's 9948 registers 546.1 ps, of all 60583 registers 574.0 ps
   hsb_top: flat timing func slow FAIL, setup WNS 2.2 ps TNS 0.0 ps, worst across a boundary 17.0 ps, skew -54.0 to 68.7 ps on 12086 register pairs, 187 more than 30 ps from the intended skew
   hsb_top: flat timing func fast pass, hold WNS 7.5 ps TNS 0.0 ps, worst across a boundary 7.5 ps, skew -31.3 to 38.5 ps on 12086 register pairs, 0 more than 30 ps from the intended skew

.. list-table:: Flat timing of the routed and extracted layouts of run r5 (commit 87c4464), func mode
   :header-rows: 1

   * - figure
     - reference over all registers
     - reference over the top's own registers
   * - setup WNS at the slow corner
     - -30.8 ps on 915 ends, every one from an input pin
     - +2.2 ps
   * - worst setup across a boundary
     - -3.3 ps (``decoder_ready[3]`` into lane 3)
     - +17.0 ps
   * - hold WNS at the fast corner
     - +10.1 ps
     - +7.5 ps (``decoder_ready[3]`` into lane 3)
   * - register pairs outside the skew window, slow corner
     - 187 of 12,086
     - 187 of 12,086

Hold loses 2.6 ps because the minimum input delays now count from the earlier reference as well. The skew window
is judged on register pairs and does not depend on the reference, so the 187 pairs remain and flat timing still
fails in both modes at the slow corner. They are the decoder edge stations and the register file against lanes
clocked 30 to 36 ps after the top's mean instead of 20, the R port register against lane 1, and the reset
synchronizer's leaf for lane 3, which is clocked 23 ps before its siblings.

The check was run once with a copy of the func constraints that names no ``at_mean_arrival`` reference, on the
synthesized netlists, and failed in both func sessions.
