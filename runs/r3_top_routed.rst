Top routed at 678 ps
====================

After run r2 the top missed setup by 226 ps at global route, and its detailed route stopped with 47,000
violations in the hub band. Three causes stood out in the layout and the paths. The north pins ran address,
write, read and response groups in turn, so the read data entered east of centre and the write data west of it,
each side's traffic crossed the band's middle, and the west station's read registers were placed over lane 2.
The side stations sent 512-bit lines over the band (553 wires a side). And every root gate of the hub and
the side stations took its enable from across the band while its clock pin sat a tree above its registers.

Changes, each judged at global route:

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - WNS (ps)
     - TNS (ps)
     - overflow
   * - none (run r2)
     - 3f57dd0
     - -226.3
     - -55,619
     - 0
   * - half lines over the band, line assembly at the port, no root gates in the hub; read and write data pins
       interleaved at the centre of the north edge
     - 37ef8d7, pins of 7841b3a
     - -81.5
     - -10,300
     - 0
   * - edge stations with a skid entry for the demapper and decoder ports (1,152 registers a side)
     - b184c51
     - -594.3
     - -50,104
     - 266
   * - edge stations without a skid entry, ready passed through (576 registers a side)
     - 292ef89, without its R change
     - -101.3
     - -15,125
     - 0
   * - R and B port registers taken every cycle, the write output register and the decoder edge stations on
       multiplexers, partition clock pins buffered to the top's mean
     - a802a99
     - -26.1
     - -1,616
     - 0

The edge stations answer a budget problem. A demapper port went straight into lane 0 and lane 3's slot outputs
straight to the decoder ports, with nothing of the top's own between them. A lane's registers sat 10 to 25 ps
before the top's mean at the slow corner and 88 ps before it at the fast corner, since the top's tree is mostly
wire and the lane's mostly cells, so the hold buffers at the decoder ports cost the setup that the two budgets
left. With the skid entry the stations did not fit the 9 um channels beside the lanes' slot pins; placement
spread them into the corners. Passing the ready straight through halves them and keeps the ports' rules (a
demapper's ready stays low while the lane's is), and the testbench passes with 8 cycles from demapper to
decoder against a bound of 10.

The tree builder left the partitions' clock pins 25 to 60 ps early, counting less than their own insertion
delay, so ``decoder_ready`` into lane 3 missed by 47 ps. Each partition's slow view now writes its registers'
mean latency (lane 291.7 ps, page manager 260.1 ps), and the clock tree stage buffers each partition pin until
its registers sit 20 ps after the top's mean (two buffers on every partition).

At commit a802a99 the detailed route began with 72,254 violations and reached none after eight iterations and
13 minutes on four threads. The hub band's middle, where runs r1 and r2 failed, was no longer the place: the
last violations stood in the band just above the lanes, under the side stations. After detailed route setup
was -16.7 ps (206 ends) and hold -2.3 ps (one end); the eco stage left setup at -5.7 ps on 15 ends, every one
of them a bit of the write output register, whose multiplexers take ``axi_awready`` and ``axi_wready`` from the
east part of the north edge across the 370 um of the data pins. Hold was +3.6 ps, with no router violation.

.. code-block:: text

   u_axi_hub.w_data_q[507]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1137.20 1142.91   -5.70 (VIOLATED)
   u_axi_hub.w_data_q[394]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1135.00 1139.56   -4.56 (VIOLATED)
   u_axi_hub.w_addr_q[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1124.31 1124.48   -0.17 (VIOLATED)

Moving the ``axi_awready`` and ``axi_wready`` pins to the middle of the data pins, to shorten their way to the
register, made global route worse (-83.5 ps, with ``aw_pending_q`` and the register's far bits missing), and was
dropped. A second pass of the routed repair at the eco stage was tried next.

The second pass took the top from -5.7 to -5.1 ps (commit fec0992), the same 15 ends short. A sign-off run of
its slack and electrical items on the layout of commit a802a99 found worse: setup -22.6 ps at the slow corner in
the functional mode, on 798 ends, every one of them a path from an input port (``axi_awready`` and ``axi_wready``
to the write output register, ``axi_rdata`` through hold buffers to the R register, ``decoder_ready`` to the east
edge stations). The layout's sessions hold both corners, and the register that the port budgets then count from
is one that sits near the mean at both corners, about 25 ps before the one that sign-off takes at the slow corner
alone. Hold at the fast corner passed (+8.8 ps).

Two fixes were tried and dropped. Two line registers taken in turn at the write port, with eight copies of a head
pointer selecting the register that the pins show (commit e4d661a), took the readies off the wide enables, but the
clock tree of both layouts of that RTL came out 80 to 110 ps deeper (mean register latency 668 to 678 ps against
574 to 597), the inputs' hold repair then cost their setup, and global route missed by 75.0 ps. Timing the core's
inputs 25 ps later in the layout than in sign-off did not help on that RTL (-82.1 ps at global route). The port of
commit a802a99 was restored (commit 21aade0), and the top's whole sign-off ran on it; the open item is the inputs'
budget against the registers' mean, which the layout's two-corner sessions do not see as sign-off does.

The top's whole sign-off ran on commit fec0992 in 150 minutes and gave SIGNOFF FAIL with 25 items passing. DRC
found no violation on the 385 windows that it drew, LVS, IR drop (1.75% against 2%), hold (+8.8 ps), clocks,
electrical, power and the mutants (28 of 30, 17 of 20) passed. It failed on slack (setup -22.6 ps on 792 ends
from input ports, as above), on structure and crossings (the AXI port's fixed fields and the AHB inputs that are
not read were not listed, and a shift-mode entry for the resets matched nothing; commit 89d9900 mends all three
and those two items alone then pass) and on levels, since the partitions' own runs predate changes to the top's
RTL that their testbench files take in. ``runs/signoff_hsb_top.txt`` holds the check lines.
