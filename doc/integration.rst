Integration
===========

hernani-hsb is integrated as one hardened block, ``hsb_top``, which holds four lane partitions (``hsb_lane``,
instances ``u_lane0`` to ``u_lane3``) and the page manager (``hsb_page_manager``, ``u_page_manager``). The top's
own logic is the AXI hub, the edge stations of the demapper and decoder ports, the feedback station, the AHB bridge,
the registers and the reset synchronizers. Every port of the block is defined in the Interface document, and the
partitions' ports in the Specification (Partition ports).

The figures below come from the layout of commit fec0992, the top as routed in run r3 with the partitions of
their own sign-off runs, kept as a snapshot of finished layouts. Each figure names its run. A table or paragraph
whose figures come from that snapshot says so in its caption or first sentence, so that it can be refreshed from
the final run.

Hand-off views
--------------

``make handoff`` writes the views of every level from its final layout into ``build/handoff/LEVEL/``, and fails
if any view is missing or empty. It depends on the layout targets of the flow, so that after ``make signoff`` it
only writes views. ``build/handoff/manifest.txt`` holds the checksum of every view.

.. list-table:: Views of each level (LEVEL is hsb_top, hsb_lane or hsb_page_manager)
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``LEVEL.gds``
     - layout; the top's holds the partitions' own layouts, and the fakeram macros stay empty cells
     - the flow's GDS merge
   * - ``LEVEL.lef``
     - abstract, with every layer in use blocked over the die
     - the router, from the final database
   * - ``LEVEL.v``
     - netlist with the stitched scan chains, without fill and tap cells
     - the eco stage
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - timing model at the slow and fast corners, with the functional port budgets
     - the router, one session for each corner
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed wires
     - the router's extraction with the kit's rules, in the same session as the corner's timing model
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the shift mode
     - copied from ``constraints/``

Each timing model is written in a session with that corner's libraries alone and from the functional constraints
without their ``set_driving_cell`` lines, as the partitions' own views are (Floorplan, Flow). The top's models read
the partitions' views that the top was closed with. The kit's extraction rules hold a single model, so the slow
and fast SPEF carry the same values and the two corners differ in their Liberty alone. The timing model leaves out
exceptions with ``-through`` or ``-to``, so the top's Liberty has no bound on the ``hclk`` to ``clk`` crossings and
may be tighter than the constraints there.

The constraints read the port budgets from the mean clock arrival at the registers through ``at_mean_arrival``,
a procedure that they source from the sign-off command's installation. A flow that receives them must provide that
procedure or replace each reference by a fixed clock latency.

On the snapshot, ``make handoff`` wrote all 27 views in 1 min 32 s on four threads. Its partition abstracts and
timing models were equal byte for byte to the views that the flow had written from the eco stage.

.. list-table:: Views written from the snapshot layout (commit fec0992), in bytes
   :header-rows: 1

   * - view
     - hsb_top
     - hsb_lane
     - hsb_page_manager
   * - GDS
     - 316,593,384
     - 95,712,316
     - 27,532,380
   * - LEF
     - 414,945
     - 354,986
     - 79,652
   * - netlist
     - 5,281,415
     - 6,427,020
     - 1,123,470
   * - Liberty, slow
     - 6,573,852
     - 5,588,206
     - 1,302,263
   * - Liberty, fast
     - 6,468,016
     - 5,641,936
     - 1,299,012
   * - SPEF, slow
     - 114,222,382
     - 92,151,041
     - 19,014,112
   * - SPEF, fast
     - 114,222,529
     - 92,151,170
     - 19,014,161
   * - SDC, func and shift
     - 4,938 and 3,607
     - 3,639 and 2,547
     - 2,197 and 1,830

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - domain
     - uncertainty, setup and hold
   * - ``clk``
     - 678 ps
     - 10 ns
     - the core, every partition and the AXI, demapper, decoder and feedback ports
     - 20 ps and 8 ps
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - the AHB bridge and the AHB port
     - 20 ps and 8 ps

The two clocks are asynchronous. Every path between them runs through the bridge's request and acknowledge
handshake and its two-stage synchronizers (Specification, Top), and the constraints bound each crossing to one
``clk`` period of 678 ps without clock latency and check no hold on it. In shift mode both clocks run at 10 ns
from separate tester channels, and the crossings keep the bound of one period.

Cell and net delays carry a derate of 5% either way, and the SRAMs, whose views are typical only, 10%. The top's
clock tree reaches the partitions' clock pins first. Each partition's slow view gives the mean clock latency of its
registers (lane 291.7 ps, page manager 260.1 ps in the snapshot views), and the clock tree stage buffers each
partition's clock pin until its registers sit 20 ps after the mean of the top's own registers. In the hand-off's
slow session of the snapshot, clock latency at the slow corner ran from 254.1 ps (``u_lane2/clk``) to 572.5 ps
(a register of the AR port station), and the ``hclk`` registers from 104.2 ps to 132.0 ps.

Resets
------

``rst_n`` resets the core and is the AXI interface's ARESETn. ``hresetn`` resets the AHB bridge. Both assert
asynchronously and are released through a two-stage synchronizer of their own clock. The core's synchronized reset
passes a root register and then a leaf register for each destination (the four lanes, the page manager, the AXI
hub, the registers and the feedback port), so that all leave reset in the same cycle, and each partition registers
its ``rst_n`` again. Every reset inside the design is synchronous, since no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` is bounded to 678 ps from its pin to the synchronizer and ``hresetn`` to 2,000 ps, neither with a
hold check.

Each reset acts on its own domain alone (Interface, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what stays
     - what the outside sees
   * - ``rst_n`` alone
     - every core register, the descriptor table, the link table and the free list; every stored chain is lost,
       and the tables are initialised again in at most 300 cycles
     - the AHB bridge
     - every core ready and valid low until ``STATUS.ready``; ``axi_rready`` and ``axi_bready`` low; R and B beats
       dropped; AHB accesses answered with a two-cycle ERROR and no effect; the memory abandons its outstanding
       transactions, since ``rst_n`` is ARESETn
   * - ``hresetn`` alone
     - the AHB bridge
     - every core register and table
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY while ``hresetn`` is low; a waiting transfer is dropped; a
       transfer in the first cycle after the release is served

Port budgets
------------

The top's port delays are counted from the mean clock arrival at the top's own registers (``at_mean_arrival``, the
register nearest that mean at every corner loaded). The outside is assumed to launch and capture on a clock that
arrives at that time, to drive each input through a ``BUFx4_ASAP7_75t_R`` and to load each output with 10 fF. A
minimum delay of 0 ps assumes that the outside neither changes an input before that edge nor needs an output held
after it. What the period leaves after the outside's share and the setup uncertainty is the top's own share, from
the pin to its first register or from its last register to the pin.

.. list-table:: Port budgets of the top, functional mode
   :header-rows: 1

   * - edge
     - ports
     - clock
     - delay outside, maximum and minimum (ps)
     - the top's share (ps)
   * - north
     - ``axi_*``, inputs and outputs
     - ``clk``
     - 305 and 0
     - 353
   * - west
     - ``demap_*`` inputs, ``demap_ready``
     - ``clk``
     - 271 and 0
     - 387
   * - east
     - ``decoder_ready``, ``decoder_*`` outputs
     - ``clk``
     - 339 and 0
     - 319
   * - south
     - ``feedback_valid``, ``feedback_msg``, ``feedback_ready``
     - ``clk``
     - 271 and 0
     - 387
   * - south
     - ``ahb_*``, inputs and outputs
     - ``hclk``
     - 1,000 and 0
     - 980
   * - south
     - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 23), ``hclk`` (chain 24)
     - 10 and 0, a token budget, since the chains carry no data in this mode
     -
   * - south
     - ``rst_n``, ``hresetn``
     - none
     - a maximum delay of 678 ps and 2,000 ps from the pin, without clock latency
     -

In shift mode every port other than the resets takes 2,000 ps outside of the 10 ns period. The decoder ready and
the demapper ready pass straight through the edge stations, so the top's 319 ps at ``decoder_ready`` cover the
wire to lane 3 and lane 3's own path to its slot stations, and the 387 ps at ``demap_ready`` cover lane 0's path
from its station registers and the wire to the pin.

Inside the top, each partition port is timed in the partition's own constraints (Specification, Port budgets).
Every partition port is registered, so a boundary hop runs from register to register, and 116 ps remain for the
top's wire between two partitions at 387 ps on both sides.

.. list-table:: Partition port budgets, functional mode
   :header-rows: 1

   * - ports
     - delay outside, maximum (ps)
     - hold kept inside the partition (ps)
   * - lane ``slot_in_*`` (west)
     - 311
     - 40 at ``slot_in_data`` and ``slot_in_ready``
   * - lane ``slot_out_*`` (east)
     - 379
     - 40 at ``slot_out_valid``
   * - every other lane and page-manager port
     - 387
     - 0
   * - scan ports
     - 10, and 5,980 in shift mode
     - 0

The top's whole sign-off at commit fec0992 counted the port budgets from a later register than the layout's
two-corner sessions do, and missed setup by 22.6 ps on 792 paths from input ports (``axi_awready`` and
``axi_wready`` to the write output register, ``axi_rdata`` to the R register, ``decoder_ready`` to the east edge
stations), where the layout read -5.1 ps (run r3). Until that item is closed, these ports meet sign-off only if
the outside takes 22.6 ps less than its budget.

Pins
----

The die measures 617.760 um by 308.880 um in the snapshot layout's outline. The lanes stand as columns from west to
east under the AXI hub band on the north edge, and the page manager lies across the south centre (Floorplan,
Outline).

.. list-table:: Pin edges of the top
   :header-rows: 1

   * - edge
     - ports
     - layer
     - placement
   * - west
     - ``demap_*``
     - M4
     - at the height of the lane 0 slot pin that carries each port's bit through its edge station
   * - east
     - ``decoder_*``
     - M4
     - at the height of the lane 3 slot pin that carries each port's bit through its edge station
   * - north
     - ``axi_*``
     - M5
     - read and write data bit by bit in the middle 40% of the edge, addresses and write responses west of them,
       the other read and write signals east
   * - south
     - ``ahb_*``, ``hclk``, ``hresetn``
     - M5
     - the west corner
   * - south
     - ``clk``, ``rst_n``, ``scan_*``
     - M5
     - under the page manager
   * - south
     - ``feedback_*``
     - M5
     - the east corner
   * - top face
     - ``VDD``, ``VSS``
     - M9
     - the M9 straps (Power grid)

The top routes signals on M2 to M7 and its clock on M4 to M7, and the partitions route on M2 to M6. M8 and M9 carry
power alone.

Buses
-----

Every top-level bus hop is a registered station, and every partition port is registered, so each hop in the tables
below runs from register to register and adds one cycle. A last hop to output pins adds none, since its register
drives the pins. The registers are counted in the snapshot's netlists (commit fec0992). Layers are those of the pins
(Floorplan, Pins) and the routing layers that the hop may use. The layers of the routed wires were not measured
for each hop.

The slack columns come from ``scripts/bus_table.py`` on the flat-timing run of 2026-12-22 on the snapshot layout:
``make check-flat-timing`` with the bus reports of ``checks/flat_timing.tcl`` at commit 7ff92ff, every level's final
netlist and SPEF, propagated clocks, functional mode. A hop's slack is the worst of the paths between its stations,
in ps. Setup is judged at the slow corner and hold at the fast one, and the other two columns are for information.
``python3 scripts/bus_table.py build/checks/flat_timing/final`` gives them again from a new run. It fails on a
missing report, a session that stopped early or a line that it cannot read.

Every path that misses setup at the slow corner starts at an input pin of the top, by up to 50.2 ps:
``axi_awready`` into the write output register, ``axi_rdata``, ``axi_bid`` and ``axi_arready`` into the port
registers, the demapper data into the west edge stations, and ``decoder_ready`` into the east edge stations and
lane 3's clock gates. These are the paths of the sign-off item on the port budgets (Port budgets). Every hop from
register to register meets setup, the tightest being lane 3's read requests into the east side station (+23.1 ps)
and lane 0's write valid into the west side station's clock gate (+31.0 ps). Hold at the fast corner is met on every
hop, by 18.2 ps at least (the west side station's half-line register). The feedback pins meet setup by 3.1 ps.

AXI read data
~~~~~~~~~~~~~

R is registered at the port, passed to both side stations and broadcast from each to its two lanes with a valid for
each lane, selected by RID (Specification, Top). The lane's entry register writes the prefetch buffer in the next
cycle, 4 cycles from the pins in all, as the read-latency bench measured with the buffer free (commit 7586af0).

.. list-table:: AXI read data (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - R pins to port register
     - the hub's R register, 520 registers (512 data, ID, response, last, valid), and the register of ``axi_rready``
     - pins on M5, north
     - none
     - 1
     - -42.9
     - +92.9
     - +158.9
     - +29.2
   * - port register to side stations
     - each side station's R register, 516 registers (512 data, last, error, two valids), the valids selected by the 55
       registers that count each lane's reads
     - M2 to M7, along the hub band
     - none
     - 1
     - +130.3
     - +66.8
     - +362.9
     - +31.0
   * - side station to lane 0
     - the lane's entry register, 515 registers
     - lane pins on M5, north
     - none
     - 1
     - +66.8
     - +123.9
     - +252.7
     - +77.6
   * - side station to lane 1
     - the lane's entry register, 515 registers
     - lane pins on M5, north
     - none
     - 1
     - +133.3
     - +32.9
     - +349.4
     - +30.7
   * - side station to lane 2
     - the lane's entry register, 515 registers
     - lane pins on M5, north
     - none
     - 1
     - +159.4
     - +40.4
     - +351.5
     - +33.9
   * - side station to lane 3
     - the lane's entry register, 515 registers
     - lane pins on M5, north
     - none
     - 1
     - +59.1
     - +120.0
     - +248.2
     - +92.6
   * - worst
     -
     -
     -
     - 3, and 4 to the prefetch buffer
     - -42.9
     - +32.9
     - +158.9
     - +29.2

AXI write lines, AW and W
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane sends a line as two 256-bit halves with its address, low half first. The side station of lanes 0 and 1
(west) or lanes 2 and 3 (east) holds one lane from its low half to its high half, the port keeps each side's low
half and forms the 512-bit line when the high half arrives, and AW and W are offered together from one output
register, alternating between the sides (Specification, Top). The four lanes' write paths thus merge in two steps,
at the side stations and at the port, and a high half takes four register stages from a lane's pins to the AW and W
pins.

.. list-table:: AXI write lines, AW and W (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - lane 0 to side station
     - the side station's entry station for the lane, 596 registers (output and skid entries of a half line with its
       address and last, and their flags)
     - lane pins on M5, north
     - none
     - 1
     - +31.0
     - +103.8
     - +261.4
     - +69.7
   * - lane 1 to side station
     - the side station's entry station for the lane, 596 registers (output and skid entries of a half line with its
       address and last, and their flags)
     - lane pins on M5, north
     - none
     - 1
     - +99.4
     - +70.3
     - +321.2
     - +37.4
   * - lane 2 to side station
     - the side station's entry station for the lane, 596 registers (output and skid entries of a half line with its
       address and last, and their flags)
     - lane pins on M5, north
     - none
     - 1
     - +69.9
     - +93.2
     - +307.7
     - +49.6
   * - lane 3 to side station
     - the side station's entry station for the lane, 596 registers (output and skid entries of a half line with its
       address and last, and their flags)
     - lane pins on M5, north
     - none
     - 1
     - +49.1
     - +111.9
     - +292.2
     - +73.2
   * - side station half lines
     - the side station's half-line register, 301 registers (256 data, 40 address, lane, half, valid and the turn)
     - M2 to M7
     - none
     - 1
     - +78.3
     - +53.2
     - +334.1
     - +18.2
   * - side stations to port half stations
     - the port's entry station for the side, 600 registers
     - M2 to M7, across the hub band
     - none
     - 1
     - +158.2
     - +63.6
     - +414.0
     - +23.3
   * - line assembly and output register
     - the low-half registers (594 for both sides), the line skid entry (556) and the output register (556: 512 data, 40
       address, ID, AW and W pending)
     - M2 to M7
     - none
     - 1
     - +76.4
     - +42.4
     - +351.1
     - +19.6
   * - output register and AW and W pins
     - the AW and W pins, which the output register drives; ``axi_awready`` and ``axi_wready`` load its pending flags
       and its enables
     - pins on M5, north
     - none
     - 0
     - -50.2
     - +75.7
     - +107.8
     - +42.9
   * - worst
     -
     -
     -
     - 4
     - -50.2
     - +42.4
     - +107.8
     - +18.2

AXI read requests, AR
~~~~~~~~~~~~~~~~~~~~~

Each lane's read requests pass its own AR station, the side station's entry station, the side's merge register, the
port's entry station for the side and the AR output station, which drives the pins. The sides alternate at the
port.

.. list-table:: AXI read requests, AR (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - lane 0 to side station
     - the side station's entry station for the lane, 92 registers
     - lane pins on M5, north
     - none
     - 1
     - +102.3
     - +174.2
     - +319.4
     - +95.6
   * - lane 1 to side station
     - the side station's entry station for the lane, 92 registers
     - lane pins on M5, north
     - none
     - 1
     - +118.2
     - +110.6
     - +350.1
     - +51.3
   * - lane 2 to side station
     - the side station's entry station for the lane, 92 registers
     - lane pins on M5, north
     - none
     - 1
     - +148.8
     - +101.5
     - +384.4
     - +56.8
   * - lane 3 to side station
     - the side station's entry station for the lane, 92 registers
     - lane pins on M5, north
     - none
     - 1
     - +23.1
     - +176.8
     - +263.4
     - +113.2
   * - side station merge
     - the side's merge register, 47 registers (address, length, lane, valid, turn)
     - M2 to M7
     - none
     - 1
     - +133.7
     - +62.6
     - +372.1
     - +22.3
   * - side stations to port stations
     - the port's entry station for the side, 94 registers
     - M2 to M7, across the hub band
     - none
     - 1
     - +70.5
     - +74.6
     - +350.6
     - +31.5
   * - port stations to AR register
     - the AR output station and the side turn, 97 registers
     - M2 to M7
     - none
     - 1
     - +84.0
     - +68.1
     - +365.0
     - +25.0
   * - AR register and pins
     - the AR pins, which the output station drives; ``axi_arready`` loads the station and the issue record
     - pins on M5, north
     - none
     - 0
     - -30.8
     - +97.1
     - +158.7
     - +43.3
   * - worst
     -
     -
     -
     - 4
     - -30.8
     - +62.6
     - +158.7
     - +22.3

AXI write responses, B
~~~~~~~~~~~~~~~~~~~~~~

B is registered at the port and routed by BID to the side station of the lane, which passes it to the lane.

.. list-table:: AXI write responses, B (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - B pins to port register
     - the hub's B register, 8 registers (valid, ID, response and ``axi_bready``)
     - pins on M5, north
     - none
     - 1
     - -33.5
     - +109.4
     - +169.5
     - +35.7
   * - port register to side stations
     - each side station's B register, 3 registers (two valids, error), the valids selected by the 87 registers that
       count each lane's writes
     - M2 to M7
     - none
     - 1
     - +159.9
     - +104.7
     - +406.0
     - +38.5
   * - side station to lane 0
     - the lane's B register, 2 registers
     - lane pins on M5, north
     - none
     - 1
     - +163.7
     - +212.8
     - +368.1
     - +107.4
   * - side station to lane 1
     - the lane's B register, 2 registers
     - lane pins on M5, north
     - none
     - 1
     - +152.6
     - +265.1
     - +358.7
     - +140.7
   * - side station to lane 2
     - the lane's B register, 2 registers
     - lane pins on M5, north
     - none
     - 1
     - +131.4
     - +204.8
     - +355.3
     - +152.2
   * - side station to lane 3
     - the lane's B register, 2 registers
     - lane pins on M5, north
     - none
     - 1
     - +149.7
     - +217.4
     - +300.1
     - +156.4
   * - worst
     -
     -
     -
     - 3
     - -33.5
     - +104.7
     - +169.5
     - +35.7

Demapper slot 0
~~~~~~~~~~~~~~~

Demapper lane 0 enters lane 0 on west slot 0 and reaches lane 0's own input station on its slot 0 in 2 cycles; it
passes no other lane.

.. list-table:: Demapper slot 0 (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - pins to west edge station
     - the top's west edge station for the slot, 144 registers (data and valid); ``demap_ready`` passes through from
       lane 0
     - pins on M4, west
     - none
     - 1
     - -38.6
     - +100.1
     - +178.0
     - +42.6
   * - west edge station to lane 0
     - lane 0's own input station, 290 registers
     - lane pins on M4, across the west channel
     - none
     - 1
     - +80.4
     - +143.4
     - +258.2
     - +61.6
   * - worst
     -
     -
     -
     - 2
     - -38.6
     - +100.1
     - +178.0
     - +42.6

Demapper slot 1
~~~~~~~~~~~~~~~

Demapper lane 1 enters lane 0 on west slot 1 and reaches lane 1's own input station on its slot 0 in 3 cycles; it
passes lane 0 as feedthrough.

.. list-table:: Demapper slot 1 (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - pins to west edge station
     - the top's west edge station for the slot, 144 registers (data and valid); ``demap_ready`` passes through from
       lane 0
     - pins on M4, west
     - none
     - 1
     - -39.5
     - +105.0
     - +179.6
     - +43.2
   * - west edge station to lane 0
     - lane 0's pass station, 300 registers (two entries and their control)
     - lane pins on M4, across the west channel
     - lane 0
     - 1
     - +111.5
     - +135.4
     - +253.9
     - +57.4
   * - lane 0 to lane 1
     - lane 1's own input station, 290 registers
     - M4, straight across the channel
     - none
     - 1
     - +109.2
     - +202.2
     - +362.0
     - +90.1
   * - worst
     -
     -
     -
     - 3
     - -39.5
     - +105.0
     - +179.6
     - +43.2

Demapper slot 2
~~~~~~~~~~~~~~~

Demapper lane 2 enters lane 0 on west slot 2 and reaches lane 2's own input station on its slot 0 in 4 cycles; it
passes lanes 0 and 1 as feedthrough.

.. list-table:: Demapper slot 2 (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - pins to west edge station
     - the top's west edge station for the slot, 144 registers (data and valid); ``demap_ready`` passes through from
       lane 0
     - pins on M4, west
     - none
     - 1
     - -36.7
     - +103.5
     - +173.5
     - +42.7
   * - west edge station to lane 0
     - lane 0's pass station, 300 registers (two entries and their control)
     - lane pins on M4, across the west channel
     - lane 0
     - 1
     - +115.7
     - +111.5
     - +252.2
     - +57.1
   * - lane 0 to lane 1
     - lane 1's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 1
     - 1
     - +121.5
     - +183.7
     - +375.9
     - +96.3
   * - lane 1 to lane 2
     - lane 2's own input station, 290 registers
     - M4, straight across the channel
     - none
     - 1
     - +102.5
     - +196.1
     - +361.2
     - +87.5
   * - worst
     -
     -
     -
     - 4
     - -36.7
     - +103.5
     - +173.5
     - +42.7

Demapper slot 3
~~~~~~~~~~~~~~~

Demapper lane 3 enters lane 0 on west slot 3 and reaches lane 3's own input station on its slot 0 in 5 cycles; it
passes lanes 0 to 2 as feedthrough.

.. list-table:: Demapper slot 3 (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - pins to west edge station
     - the top's west edge station for the slot, 144 registers (data and valid); ``demap_ready`` passes through from
       lane 0
     - pins on M4, west
     - none
     - 1
     - -35.2
     - +102.4
     - +175.6
     - +43.4
   * - west edge station to lane 0
     - lane 0's pass station, 300 registers (two entries and their control)
     - lane pins on M4, across the west channel
     - lane 0
     - 1
     - +94.7
     - +131.2
     - +253.8
     - +56.6
   * - lane 0 to lane 1
     - lane 1's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 1
     - 1
     - +128.4
     - +197.5
     - +366.6
     - +100.6
   * - lane 1 to lane 2
     - lane 2's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 2
     - 1
     - +114.8
     - +183.0
     - +375.0
     - +93.7
   * - lane 2 to lane 3
     - lane 3's own input station, 290 registers
     - M4, straight across the channel
     - none
     - 1
     - +112.3
     - +198.7
     - +370.7
     - +81.4
   * - worst
     -
     -
     -
     - 5
     - -35.2
     - +102.4
     - +175.6
     - +43.4

Decoder slot 0
~~~~~~~~~~~~~~

Decoder lane 0 leaves lane 0's own output station on east slot 3 and takes 4 more register stages to the decoder
pins, 5 cycles with the own output station. With the 2 cycles of the demapper side and one for the sum register, a beat
takes 8 cycles on every lane (Specification, Lane). It passes lanes 1 to 3 as feedthrough.

.. list-table:: Decoder slot 0 (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - lane 0 to lane 1
     - lane 1's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 1
     - 1
     - +104.4
     - +203.4
     - +376.3
     - +101.6
   * - lane 1 to lane 2
     - lane 2's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 2
     - 1
     - +121.6
     - +196.9
     - +365.9
     - +98.0
   * - lane 2 to lane 3
     - lane 3's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 3
     - 1
     - +124.5
     - +179.9
     - +384.6
     - +87.5
   * - lane 3 to east edge station
     - the top's east edge station for the slot, 144 registers (data and valid)
     - lane pins on M4, across the east channel
     - none
     - 1
     - -36.7
     - +62.6
     - +119.1
     - +27.2
   * - east edge station to pins
     - the decoder pins, which the edge station drives; ``decoder_ready`` passes through to lane 3
     - pins on M4, east
     - none
     - 0
     - -36.7
     - +52.6
     - +112.8
     - +27.2
   * - worst
     -
     -
     -
     - 4
     - -36.7
     - +52.6
     - +112.8
     - +27.2

Decoder slot 1
~~~~~~~~~~~~~~

Decoder lane 1 leaves lane 1's own output station on east slot 3 and takes 3 more register stages to the decoder
pins, 4 cycles with the own output station. With the 3 cycles of the demapper side and one for the sum register, a beat
takes 8 cycles on every lane (Specification, Lane). It passes lanes 2 and 3 as feedthrough.

.. list-table:: Decoder slot 1 (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - lane 1 to lane 2
     - lane 2's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 2
     - 1
     - +97.0
     - +203.3
     - +375.3
     - +99.2
   * - lane 2 to lane 3
     - lane 3's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 3
     - 1
     - +131.2
     - +193.6
     - +375.4
     - +91.8
   * - lane 3 to east edge station
     - the top's east edge station for the slot, 144 registers (data and valid)
     - lane pins on M4, across the east channel
     - none
     - 1
     - -39.1
     - +53.4
     - +118.6
     - +24.9
   * - east edge station to pins
     - the decoder pins, which the edge station drives; ``decoder_ready`` passes through to lane 3
     - pins on M4, east
     - none
     - 0
     - -41.7
     - +53.4
     - +113.0
     - +24.9
   * - worst
     -
     -
     -
     - 3
     - -41.7
     - +53.4
     - +113.0
     - +24.9

Decoder slot 2
~~~~~~~~~~~~~~

Decoder lane 2 leaves lane 2's own output station on east slot 3 and takes 2 more register stages to the decoder
pins, 3 cycles with the own output station. With the 4 cycles of the demapper side and one for the sum register, a beat
takes 8 cycles on every lane (Specification, Lane). It passes lane 3 as feedthrough.

.. list-table:: Decoder slot 2 (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - lane 2 to lane 3
     - lane 3's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 3
     - 1
     - +107.5
     - +199.7
     - +385.1
     - +92.7
   * - lane 3 to east edge station
     - the top's east edge station for the slot, 144 registers (data and valid)
     - lane pins on M4, across the east channel
     - none
     - 1
     - -26.4
     - +66.2
     - +124.9
     - +32.0
   * - east edge station to pins
     - the decoder pins, which the edge station drives; ``decoder_ready`` passes through to lane 3
     - pins on M4, east
     - none
     - 0
     - -38.2
     - +66.2
     - +111.1
     - +32.0
   * - worst
     -
     -
     -
     - 2
     - -38.2
     - +66.2
     - +111.1
     - +32.0

Decoder slot 3
~~~~~~~~~~~~~~

Decoder lane 3 leaves lane 3's own output station on east slot 3 and takes 1 more register stage to the decoder
pins, 2 cycles with the own output station. With the 5 cycles of the demapper side and one for the sum register, a beat
takes 8 cycles on every lane (Specification, Lane). It passes no other lane.

.. list-table:: Decoder slot 3 (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - lane 3 to east edge station
     - the top's east edge station for the slot, 144 registers (data and valid)
     - lane pins on M4, across the east channel
     - none
     - 1
     - -30.0
     - +68.3
     - +121.2
     - +34.2
   * - east edge station to pins
     - the decoder pins, which the edge station drives; ``decoder_ready`` passes through to lane 3
     - pins on M4, east
     - none
     - 0
     - -31.9
     - +68.3
     - +107.5
     - +31.4
   * - worst
     -
     -
     -
     - 1
     - -31.9
     - +68.3
     - +107.5
     - +31.4

Page-manager ports
~~~~~~~~~~~~~~~~~~

Each lane's page-manager port faces the page manager's group for that lane across the 8.64 um channel, with no
register of the top between them. The groups of lanes 1 and 2 lie straight below their lanes, and those of lanes 0
and 3 at the page manager's ends, so their wires run along the channel (Floorplan, Pins). Each row covers all four
lanes.

.. list-table:: Page-manager ports (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - requests
     - the page manager's request capture, 51 registers for each lane and a pending flag, loaded from the lane's request
       station (106 registers)
     - pins on M5, lane south and page manager north; M2 to M7
     - none
     - 1
     - +100.6
     - +136.3
     - +368.2
     - +59.0
   * - responses
     - the lane's response capture, 35 registers, loaded from the page manager's 35 response registers for the lane
     - the same
     - none
     - 1
     - +116.6
     - +154.6
     - +394.3
     - +65.3
   * - prepared descriptors
     - the lane's prepared-descriptor capture, 13 registers, and the page manager's ready register for the lane
     - the same
     - none
     - 1
     - +119.1
     - +146.1
     - +398.2
     - +58.3
   * - worst
     -
     -
     -
     - 1 on each port
     - +100.6
     - +136.3
     - +368.2
     - +58.3

ACK, NACK and PREPARE messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A message passes the feedback station, which has a root clock gate of its own, and is captured by the page manager.

.. list-table:: ACK, NACK and PREPARE messages (slack in ps, layout of commit fec0992)
   :header-rows: 1

   * - hop
     - receiving station and its registers
     - layers
     - feedthrough
     - cycles
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - pins to feedback station
     - the feedback station, 68 registers (a 32-bit output register, a skid entry and their flags)
     - pins on M5, south east corner
     - none
     - 1
     - +3.1
     - +42.5
     - +157.4
     - +29.4
   * - feedback station to page manager
     - the page manager's message capture, 19 registers
     - page manager pins on M5, south, east third
     - none
     - 1
     - +219.9
     - +116.4
     - +418.3
     - +35.5
   * - worst
     -
     -
     -
     - 2
     - +3.1
     - +42.5
     - +157.4
     - +29.4

Idle power
----------

Idle is the clock running with no traffic. The testbench's ``workload`` run powers on with both resets low for 24
cycles, waits for ``STATUS.ready`` once the tables are initialised, and writes ``BASE`` and ``CONTROL`` with
``enable`` set. The power bench then holds ``demap_valid`` and ``feedback_valid`` low, and the idle window starts
200 cycles after all four lanes' ``demap_ready`` are high. It lasts 2,000 cycles of ``clk`` at 678 ps, with
``hclk`` running at 2.0 ns, and no transfer took place at any port in it (cycles 950 to 2,950). The full-load
window is 8,000 cycles of the same run after every lane has taken its first beat and 200 more cycles, in which
every lane took and delivered at least 8,000 beats.

All 15 clock gates of the RTL stayed closed through the idle window: each lane's datapath, AXI and page-manager
port gates, the page manager's table and response gates, and the feedback port's gate. The 9,997 gates that
synthesis added follow their own enable logic over the simulated registers and inputs. What still draws power is
the clock up to the root gates, the ungated port registers, the slot entries that wait and leakage (Specification,
Idle power).

Power is that of ``make check-idle-power`` on the routed netlists of every level with their extracted parasitics
and propagated clocks, at the typical corner. The activity of every register, input and SRAM output comes from
the simulation (68,525 registers, 1,250 inputs and 5,000 SRAM outputs, all annotated). The limit is on
standard-cell power, which leaves out the SRAM macros.

.. list-table:: Power at the typical corner, layout of commit fec0992 (run r3 idle_power)
   :header-rows: 1

   * - group
     - idle (mW)
     - full load (mW)
   * - sequential
     - 14.654
     - 72.288
   * - combinational
     - 0.787
     - 88.332
   * - clock tree
     - 18.630
     - 67.970
   * - standard cells
     - 34.069
     - 228.559
   * - SRAM macros, not counted
     - 5.156
     - 139.276

Idle standard-cell power is 14.9% of full load, against the specification's limit of 15%. The clock tree draws
54.7% of the idle standard-cell power and 29.7% at full load, so the idle figure rests mostly on the tree up to the
root gates. The run noted that a file of the RTL was newer than the netlists it read, which it judges by the files'
dates; it was not repeated on the hand-off commit.

Power grid
----------

.. list-table:: Supply grid, as the power stage builds it
   :header-rows: 1

   * - layer
     - level
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - all
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - all
     - 0.12
     - 4.32, and 2.16 in the partitions
     - straps, and the SRAM grid
   * - M6
     - all
     - 0.288
     - 4.32
     - straps, and the partitions' supply pins
   * - M7
     - top
     - 0.544
     - 8.64
     - straps over the whole die, joined to the partitions' M6 pins
   * - M8
     - top
     - 1.6
     - 21.6
     - straps
   * - M9
     - top
     - 1.6
     - 43.2
     - straps, and the top's supply pins

The top's M5 and M6 straps stop at the partitions, whose own grid covers M1 to M6 with their supply pins on M6.
The top's M7 straps cross the partitions and join those pins. The partitions' M5 straps are at 2.16 um over the
whole core, where the Floorplan document (Power grid) still gives 2.16 um over the SRAMs alone. The vias from M6
to M7 have a cut pitch of 0.078 um and those from M8 to M9 of 0.114 um, since the kit's rule deck wants more room
between these cuts than the technology file tells the grid generator.

The M9 straps run north to south at a pitch of 43.2 um, starting 10.8 um into the core, and are the top's supply
pins (14 shapes of ``VDD`` and 15 of ``VSS`` in the sign-off of commit fec0992). The chip's grid meets them through
a bump array planned with one bump of each supply on every M9 strap, at 43.2 um along the strap, which the power
stage writes to ``build/hsb_top/bumps.txt`` (196 bumps on the die of the Floorplan document).

The rail budget of 3% is shared between the top and the partitions. The top takes 2% from its M9 pins, and each
partition 1% from its M6 pins. The whole sign-off of commit fec0992 read a static drop of 1.75% (12.2 mV) on
``VDD`` and 1.04% (7.28 mV) on ``VSS`` at the top, and the partitions' own sign-offs read 0.41% for the lane and
0.15% for the page manager. The top's figure was fed with ideal supplies over the whole length of its M9 pin
shapes, not at the planned bumps. It therefore holds only if the chip keeps every M9 strap at its supply along its
length, and the drop along the straps between bumps, as well as the chip's own drop up to the M9 pins, is not in
it.

Scan
----

Every register is a scan register, and there are 25 chains, each on one clock (Specification, Scan).

.. list-table:: Scan chains (layouts of commit fec0992)
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops per chain
   * - 0 to 15
     - lanes, four each (lane L has 4L to 4L+3)
     - ``clk``
     - 3,544
   * - 16 to 19
     - page manager
     - ``clk``
     - 447 to 448
   * - 20 to 23
     - top
     - ``clk``
     - 2,486
   * - 24
     - top, the AHB bridge
     - ``hclk``
     - 86

In shift mode ``scan_en`` is 1, every clock gate is open, both clocks run at 10 ns, and ``rst_n`` and ``hresetn``
keep their bounds of one period. Scan data enters at ``scan_in`` and leaves at ``scan_out`` with 2,000 ps of each
10 ns period for the tester at the top's pins, and 5,980 ps outside each partition's scan ports. The partitions'
slot ports keep their 40 ps hold in shift mode too. No chain ends on a synchronizer's first stage. Synthesis leaves
the test pins of its clock gates on a tie, and the scan stage joins them to ``scan_en`` (Floorplan, Scan). The
project's scan check shifts every chain of a placed level in simulation (``make check-scan-LEVEL``), and flat timing
of run r3 passed shift mode at both corners (setup +7,442.2 ps, hold +10.0 ps).

Open items
----------

These stand in the sign-off's pending list (``signoff/pending``) or were found while writing the hand-off.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - setup of the top's input ports at sign-off
     - -22.6 ps at the slow corner on 792 paths, commit fec0992; the port budgets are counted from a later register
       at sign-off than in the layout
   * - flat timing
     - setup -50.2 ps in func at the slow corner (``axi_awready`` into the write output register) in run r3 and
       again in the run of the bus tables; every miss starts at an input pin of the top (Buses)
   * - whole sign-off of the top
     - SIGNOFF FAIL at commit fec0992 on slack, structure, crossings and levels; commit 89d9900 mends structure and
       crossings, and the lane's own run predates changes to the top's RTL
   * - read latency
     - 4 cycles from the AXI pins to a free prefetch buffer, up to 9 against the bound of 6 while the unpacker reads
       the buffer (read-latency bench, commit 7586af0)
   * - short blocks
     - a new-data block holds its last beat until its descriptor is busy, so a 2-beat block takes 16 cycles
   * - cancel on ACK
     - an ACK alone does not cancel a prepared block; the Specification's cancel port (``pm_cancel_valid``,
       ``lane_cancel_valid``) is not in the RTL or the layout of commit fec0992
   * - drop with the chip's bumps as feed points
     - not measured; the top's 1.75% was fed over the whole M9 pin shapes
   * - budgets in the Interface document
     - the Specification defers the top's functional budgets to the Interface document, which has none; this
       manual gives them from the constraints
   * - the snapshot's partition GDS
     - each dated three hours before its level's final DEF; their cell instances (lane 315,871, page manager
       137,957) equal the DEF's components, but the shapes were not compared
