Slot stations and the header staging mux
========================================

After run p1 the lane's placement was led by ``slot_out_ready`` into the 143-bit data enables of a pass-through
slot station (-59.2 ps, commit 7969ce4). A station whose output register loads when ``!valid | out_ready`` carries
the outside ready into every data enable.

The pass-through stations and the lane's own output station became two-entry FIFOs written and read in turn, whose
data registers load on their own state (commit a4a27fb). Their output is then a two-way select of registers.
That select cost the lane's own input station, whose output feeds the stored-source select and the combiner's
adders: the placement of commit 1955356 was led by that path (-53.8 ps). The own input station takes its
``out_ready`` from inside the lane, so it went back to a registered output, and the header staging registers now
shift each written entry out instead of selecting one of fifteen (commit 71a57b8).

.. list-table:: Lane placement, slow corner, ideal clocks
   :header-rows: 1

   * - commit
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - 7969ce4
     - -59.2
     - -2,264
     - ``slot_out_ready[0]`` to a pass-through station's data enables
   * - 1955356
     - -53.8
     - -773
     - own input station's ``first`` bit through the stored-source select into the combiner's adders
   * - 71a57b8
     - -54.4
     - -1,011
     - the AR station's ``out_valid`` to ``axi_ar_valid`` (325 ps against 271), then the same combiner path

The combiner path runs through six full-adder cells of a ripple adder after the stored-source select; the AR
station's register is placed with its logic, far from the north pins. Neither is mended yet: the lane is still
about 8% short of 678 ps after placement, against the aim of about 5%.
