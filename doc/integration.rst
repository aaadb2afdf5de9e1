Integration
===========

hernani-hsb is integrated as one hardened block, ``hsb_top``, which holds four lane partitions (``hsb_lane``,
instances ``u_lane0`` to ``u_lane3``) and the page manager (``hsb_page_manager``, ``u_page_manager``). The top's
own logic is the AXI hub, the edge stations of the demapper and decoder ports, the feedback port, the AHB bridge,
the registers and the reset synchronizers. Every port of the block is defined in the Interface document, and the
partitions' ports in the Specification (Partition ports).

The figures below come from the release run rel1, ``make signoff`` from a clean checkout of commit c08fc14 with an
empty build folder, or from run c13, a trial that built the same top layout. The release run rel2 of release 1.0
(commit 1851f8b) built the same layouts, every final DEF equal, and gave the same figures. Each table or paragraph
names the run that its figures come from, and the figures that were not taken again name their older run.

Hand-off views
--------------

``make handoff`` writes the views of every level from its final layout into ``build/handoff/LEVEL/``, and fails if
any view is missing or empty. It depends on the layout targets of the flow, so that after ``make signoff`` it only
writes views. ``build/handoff/manifest.txt`` holds the checksum of every view.

.. list-table:: Views of each level (LEVEL is hsb_top, hsb_lane or hsb_page_manager)
   :header-rows: 1

   * - file
     - content
     - made by
   * - ``LEVEL.gds``
     - layout, the top's with the partitions' own layouts inside and the fakeram macros as empty cells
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
the partitions' views that the top was closed with. The kit's extraction rules hold a single model, so the slow and
fast SPEF come from the same rules and the two corners differ mainly in their Liberty. The SPEF of the two sessions
of run r4 still differed in a few coupling capacitances (280 lines of the top's, 549 of the lane's and 25 of the page
manager's), so each corner's timing model should be read with its own SPEF. The timing model leaves out exceptions
with ``-through`` or ``-to``, so the top's Liberty has no bound on the ``hclk`` to ``clk`` crossings and may be
tighter than the constraints there.

The constraints read the port budgets from the mean clock arrival at the registers through ``at_mean_arrival``,
a procedure that they source from the sign-off command's installation. A flow that receives them must provide that
procedure or replace each reference by a fixed clock latency.

In run r9, ``make handoff THREADS=2`` wrote all 27 views from the final layouts of commit 626cac9 and started no
layout stage. The partitions' abstracts are copies of the ones the top was built with, whose supply pins come in
pieces of the strap pitch (Power grid), and their timing models are equal byte for byte to the views that the flow
wrote from their eco stage. ``build/handoff/manifest.txt`` holds the checksum of every view.

.. list-table:: Views written from the layout of commit 626cac9 (run r9), in bytes
   :header-rows: 1

   * - view
     - hsb_top
     - hsb_lane
     - hsb_page_manager
   * - GDS
     - 317,830,516
     - 91,993,966
     - 28,722,504
   * - LEF
     - 414,985
     - 482,845
     - 160,006
   * - netlist
     - 4,900,501
     - 6,015,583
     - 1,210,449
   * - Liberty, slow
     - 6,663,636
     - 5,792,484
     - 1,451,076
   * - Liberty, fast
     - 6,556,220
     - 5,894,575
     - 1,464,006
   * - SPEF, slow
     - 117,305,080
     - 84,710,304
     - 20,413,759
   * - SPEF, fast
     - 117,305,037
     - 84,710,308
     - 20,413,757
   * - SDC, func and shift
     - 5,851 and 3,607
     - 3,670 and 2,578
     - 2,242 and 1,866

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

Cell and net delays carry a derate of 5% either way, and the SRAMs, whose views are typical only, 10%.

``clk`` enters on the south edge under the page manager and ``hclk`` in the south-west corner. Every level builds a
clock tree of its own (Floorplan, Clocking). The top's tree reaches its own registers and the five partitions' clock
pins, and a partition's tree runs from its pin through the root clock gates of the RTL, the tree's buffers and the
gates that synthesis inferred, to its registers. A partition is timed alone, with port budgets counted from its own
registers' mean clock arrival, so its registers are meant to sit 20 ps after the mean of the top's registers at the
slow corner. The clock tree stage reads each partition's internal mean from its slow timing view and buffers the
partition's clock pin to that point, the last buffer's master chosen for the nearest arrival. The registers on the
two sides of a boundary hop are held to a window of 30 ps around the skew that this offset intends.

.. list-table:: Clock arrival, layout of commit c08fc14 (run c13)
   :header-rows: 1

   * - tree
     - slow corner (ps)
     - fast corner (ps)
   * - lane, clock pin to registers, mean of the late arrivals (timing view)
     - 318.5
     - 190.2
   * - page manager, clock pin to registers, mean of the late arrivals (timing view)
     - 256.5
     - 150.1
   * - top, root to its own registers, mean midway between early and late (flat timing)
     - 547.2
     - 338.0
   * - top, root to the partitions' registers, mean midway between early and late (flat timing)
     - 566.2
     - 345.4
   * - top, root to the lanes' clock pins (eco stage, late)
     - 282.0 to 290.9
     - not recorded
   * - top, root to the page manager's clock pin (eco stage, late)
     - 342.2
     - not recorded

The partitions' registers sit 19.0 ps after the top's at the slow corner and 7.4 ps at the fast one, where run r5
had 33.4 and 16.4 ps. Flat timing of this layout finds every one of the 12,086 register pairs across a boundary
inside the window at the slow corner, and one outside it at the fast corner: the reset synchronizer's leaf into
the page manager's reset register, at -13.2 ps against +20 ps, with 119.6 ps of hold. Run r5 found 187 outside at
the slow corner. On the layout of run r9 (commit 626cac9) the partitions' registers sit 14.4 ps after the
top's at the slow corner and 5.9 ps at the fast one, and flat timing finds every one of the 12,087 pairs inside the
window at both corners, since the global route stage moves the early leaves of the boundary registers furthest
from their window (Floorplan, Clocking).

In the hand-off's slow session of run r4, clock latency ran from 212.3 ps (``u_lane3/clk``, early derate) to
548.2 ps (the valid register of the west edge station of slot 3, late derate), and that of the ``hclk`` registers
from 155.5 ps to 188.8 ps.

Resets
------

``rst_n`` resets the core and is the AXI interface's ARESETn. ``hresetn`` resets the AHB bridge. Both assert
asynchronously and are released through a two-stage synchronizer of their own clock. The core's synchronized reset
passes a root register and then a leaf register for each destination (the four lanes, the page manager, the AXI
hub, the registers and the feedback port), so that all leave reset in the same cycle, and each partition registers
its ``rst_n`` again. Every reset inside the design is synchronous, since no ASAP7 scan flop has an asynchronous
reset. ``rst_n`` is bounded to 678 ps from its pin to the synchronizer, with no hold check, and also gates ``axi_arvalid``,
``axi_awvalid`` and ``axi_wvalid`` at the pins, a path bounded to 353 ps from pin to pin so that the valids are low
at every edge one period after ``rst_n`` falls, the memory's 305 ps included. ``hresetn`` is timed as an AHB input:
the SoC must give it the 1,000 ps outside budget of the other ``ahb_*`` inputs, with a hold check, at the bridge's
registers that it clears, so it must be driven from an ``hclk`` register. Only its path into the synchronizer is
bounded to 2,000 ps with no hold check, and its gate to ``ahb_hreadyout`` and ``ahb_hresp`` to 280 ps from pin to
pin. ``rst_n`` must be low for at least 8 ``clk`` periods and ``hresetn`` for at least two ``hclk`` periods, and at power-up ``hresetn`` must rise no earlier than
7 ``clk`` and 3 ``hclk`` periods after ``rst_n`` falls, when ``ahb_irq`` is defined (Interface, Clocks and
resets).

Each reset acts on its own domain alone (Interface, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what stays
     - what the outside sees
   * - ``rst_n`` alone
     - every core register, the descriptor table, the link table and the free list. Every stored chain is lost,
       and the tables are initialised again in at most 300 cycles.
     - the AHB bridge
     - Every core ready and valid stays low until ``STATUS.ready``, and ``axi_rready`` and ``axi_bready`` are low.
       R and B beats are dropped, and AHB accesses are answered with a two-cycle ERROR and have no effect. The
       memory abandons its outstanding transactions, since ``rst_n`` is ARESETn.
   * - ``hresetn`` alone
     - the AHB bridge
     - every core register and table
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY while ``hresetn`` is low, from 280 ps after it falls. A waiting transfer is dropped,
       and a transfer in the first cycle after the release is served.

Port budgets
------------

The top's port delays are counted from the mean clock arrival at the top's own registers (``at_mean_arrival``, which
takes a register near that mean), and the Interface document (Port timing) gives the same delays. The layout stages
count a setup budget from the latest register within 1 ps of the mean at the slow corner and a hold budget from the
earliest at the fast corner (for an output the other way round), so that their slack is no better than sign-off's
(Floorplan, Clocking). The outside is assumed to launch and capture on a clock that arrives at that time, to drive
each input through a ``BUFx4_ASAP7_75t_R`` and to load each output with 10 fF. A minimum delay of 0 ps assumes that
the outside neither changes an input before that edge nor needs an output held after it. What the period leaves
after the outside's share and the setup uncertainty is the top's own share, from the pin to its first register or
from its last register to the pin.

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

In shift mode every port other than the resets takes 2,000 ps outside of the 10 ns period. The decoder ready and the
demapper ready pass straight through the edge stations. The top's 319 ps at ``decoder_ready`` therefore cover the
enables of the east edge stations' data registers, which load on that ready alone, and the wire to lane 3 with lane
3's own path to its slot stations. The 387 ps at ``demap_ready`` cover lane 0's path from its station registers and
the wire to the pin.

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
   * - every other lane and page-manager port, the cancel ports included
     - 387
     - 0
   * - scan ports
     - 10, and 5,980 in shift mode
     - 0

The top's whole sign-off in run r9 (commit 626cac9) meets setup by 2.9 ps and hold by 5.9 ps with these budgets.
The slack check, which reads the eco database one corner a session with the constraints' own reference register,
reads +9.5 ps and +7.3 ps, and the eco stage's repairs, which count from the stricter register, +7.7 ps and +5.9
ps. Flat timing counts the top's budgets from the same register as the top's sign-off (Buses). The lane's slack
check reads +4.4 ps and +6.6 ps, and its repairs' count +2.3 ps and +5.4 ps, where its sign-off reads +9.2 ps
and +6.2 ps (run r9). Sign-off's own extraction can read a wire heavier than the eco stage does: on the top's
layout of commit f8f9d69 an input path met setup by 26.3 ps in the eco stage's count and missed it by 11.1 ps at
sign-off (run record r9).

Pins
----

The die measures 617.760 um by 308.880 um, in the outline fixed at the RTL freeze and kept in run r4. The lanes
stand as columns from west to east under the AXI hub band on the north edge, and the page manager lies across the
south centre (Floorplan, Outline).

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

Every top-level bus hop is a registered station, except the feedback port, whose register sends against the page
manager's credits, and every partition port is registered, so each hop in the tables
below runs from register to register and adds one cycle. A last hop to output pins adds none, since its register
drives the pins. The registers are counted in the final netlists of run r4 (commit 9f8b815), whose RTL the later runs keep. Layers
are those of the pins (Floorplan, Pins) and the routing layers that the hop may use. The layers of the routed wires
were not measured for each hop.

The slack columns come from ``python3 scripts/bus_table.py build/checks/flat_timing/final --format rst`` on the
flat timing of run r9 (``make check-flat-timing`` on the layout of commit 626cac9, functional sessions written on
2026-12-24 at 16:55 UTC), with every level's final netlist and SPEF and propagated clocks. A hop's slack is the
worst of the paths between its stations, in ps. Setup is judged at the slow corner and hold at the fast one, and the
other two columns are for information. The script fails on a missing report, a session that stopped early or a line
that it cannot read. The bus reports do not cover the page manager's cancel ports to the lanes; their row is taken
from the same run's boundary report instead (Page-manager ports).

Flat timing counts the top's port budgets from the register nearest the mean of the top's own 9,919 registers (512.6
ps at the slow corner), as the top's sign-off and the Interface document do, and every hop meets setup and hold. The
tightest in setup are the write output register, whose clock gates the AXI readies open, with the AW and W pins
(+9.2 ps), the R pins into the R port register (+12.0 ps), the east edge stations' registers to the decoder pins
(+12.2 ps at slot 0) and lane 3 into the east edge station of decoder slot 1 (+13.7 ps). Hold at the fast corner is
met on every hop, by 13.2 ps at least (the R pins into the R port register). The hclk gate from ``hresetn`` to
``ahb_hresp``, which no bus table holds, meets its 280 ps by 16.2 ps. At run r5 the same hops were judged from the
mean of all 60,583 registers, 27.9 ps later than the top's own, and the input pins read up to 30.8 ps short (run
record c12).

The west edge stations load their data registers only with a beat, so that synthesis keeps them gated shut while
the port is idle. The east edge stations load theirs on ``decoder_ready`` alone, one gate from the pin, and take
data that nothing reads while no beat is valid.

AXI read data
~~~~~~~~~~~~~

R is registered at the port, passed to both side stations and broadcast from each to its two lanes with a valid for
each lane, selected by RID (Specification, Top). A lane keeps at most one read burst of 16 beats outstanding. The
lane's entry register writes a data line into the prefetch buffer in the next cycle, 4 cycles from the pins in all,
unless the unpacker reads the buffer in that cycle. The line then waits in the lane's two-line FIFO and is written
at most 2 cycles late, so R data reaches the buffer in at most 6 cycles (Specification, Prefetch). The testbench's
figure ``read_latency_cycles`` was 6 in the page manager's sign-off of commit 9f8b815.

.. list-table:: AXI read data (slack in ps, run r9, commit 626cac9)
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
     - +12.0
     - +47.7
     - +186.6
     - +13.2
   * - port register to side stations
     - each side station's R register, 516 registers (512 data, last, error, two valids), the valids selected by the 55
       registers that count each lane's reads
     - M2 to M7, along the hub band
     - none
     - 1
     - +111.8
     - +76.0
     - +356.5
     - +34.3
   * - side station to lane 0
     - the lane's entry register, 515 registers
     - lane pins on M5, north
     - none
     - 1
     - +36.3
     - +149.6
     - +210.3
     - +97.2
   * - side station to lane 1
     - the lane's entry register, 515 registers
     - lane pins on M5, north
     - none
     - 1
     - +163.7
     - +63.8
     - +309.8
     - +44.7
   * - side station to lane 2
     - the lane's entry register, 515 registers
     - lane pins on M5, north
     - none
     - 1
     - +162.0
     - +68.8
     - +328.9
     - +38.8
   * - side station to lane 3
     - the lane's entry register, 515 registers
     - lane pins on M5, north
     - none
     - 1
     - +20.6
     - +165.0
     - +202.0
     - +105.9
   * - worst
     -
     -
     -
     - 3, and 4 to 6 to the prefetch buffer
     - +12.0
     - +47.7
     - +186.6
     - +13.2

AXI write lines, AW and W
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane sends a line as two 256-bit halves with its address, low half first. The side station of lanes 0 and 1
(west) or lanes 2 and 3 (east) holds one lane from its low half to its high half, the port keeps each side's low
half and forms the 512-bit line when the high half arrives, and AW and W are offered together from one output
register, alternating between the sides (Specification, Top). The four lanes' write paths thus merge in two steps,
at the side stations and at the port, and a high half takes four register stages from a lane's pins to the AW and W
pins.

The output register takes its next line from registers alone, through 19 clock gates that ``axi_awready`` and
``axi_wready`` open in the cycle in which the pins take a line, so the readies reach those gate enables and no
multiplexer. The line comes from the line skid entry if that holds one, and otherwise from the low-half register
and the port's half station of the side that the port picks. While no line waits, the register loads data that no
valid offers.

.. list-table:: AXI write lines, AW and W (slack in ps, run r9, commit 626cac9)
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
     - +50.8
     - +127.6
     - +291.2
     - +75.3
   * - lane 1 to side station
     - the side station's entry station for the lane, 596 registers (output and skid entries of a half line with its
       address and last, and their flags)
     - lane pins on M5, north
     - none
     - 1
     - +58.5
     - +82.5
     - +318.5
     - +44.8
   * - lane 2 to side station
     - the side station's entry station for the lane, 596 registers (output and skid entries of a half line with its
       address and last, and their flags)
     - lane pins on M5, north
     - none
     - 1
     - +39.8
     - +67.3
     - +309.8
     - +34.7
   * - lane 3 to side station
     - the side station's entry station for the lane, 596 registers (output and skid entries of a half line with its
       address and last, and their flags)
     - lane pins on M5, north
     - none
     - 1
     - +63.7
     - +118.1
     - +286.1
     - +74.1
   * - side station half lines
     - the side station's half-line register, 301 registers (256 data, 40 address, lane, half, valid and the turn)
     - M2 to M7
     - none
     - 1
     - +80.0
     - +39.6
     - +336.1
     - +14.6
   * - side stations to port half stations
     - the port's entry station for the side, 600 registers
     - M2 to M7, across the hub band
     - none
     - 1
     - +138.3
     - +58.1
     - +412.9
     - +23.3
   * - line assembly and output register
     - the low-half registers (594 for both sides), the line skid entry (556) and the output register (556: 512 data, 40
       address, ID, AW and W pending)
     - M2 to M7
     - none
     - 1
     - +131.5
     - +54.0
     - +362.4
     - +21.4
   * - output register and AW and W pins
     - the AW and W pins, which the output register drives, with ``axi_awready`` and ``axi_wready`` loading its
       pending flags and its enables
     - pins on M5, north
     - none
     - 0
     - +9.2
     - +78.9
     - +147.5
     - +38.7
   * - worst
     -
     -
     -
     - 4
     - +9.2
     - +39.6
     - +147.5
     - +14.6

AXI read requests, AR
~~~~~~~~~~~~~~~~~~~~~

Each lane's read requests pass its own AR station, the side station's entry station, the side's merge register, the
port's entry station for the side and the AR output station, which drives the pins. The sides alternate at the port.
A lane keeps at most one read burst of 16 beats outstanding, so the path carries at most one request of each lane at
a time.

.. list-table:: AXI read requests, AR (slack in ps, run r9, commit 626cac9)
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
     - +78.4
     - +145.5
     - +341.5
     - +91.7
   * - lane 1 to side station
     - the side station's entry station for the lane, 92 registers
     - lane pins on M5, north
     - none
     - 1
     - +127.7
     - +110.2
     - +368.4
     - +55.0
   * - lane 2 to side station
     - the side station's entry station for the lane, 92 registers
     - lane pins on M5, north
     - none
     - 1
     - +209.0
     - +88.9
     - +404.3
     - +44.6
   * - lane 3 to side station
     - the side station's entry station for the lane, 92 registers
     - lane pins on M5, north
     - none
     - 1
     - +20.1
     - +176.7
     - +278.6
     - +119.6
   * - side station merge
     - the side's merge register, 47 registers (address, length, lane, valid, turn)
     - M2 to M7
     - none
     - 1
     - +152.8
     - +62.5
     - +395.2
     - +23.0
   * - side stations to port stations
     - the port's entry station for the side, 94 registers
     - M2 to M7, across the hub band
     - none
     - 1
     - +45.8
     - +69.4
     - +314.8
     - +29.9
   * - port stations to AR register
     - the AR output station and the side turn, 97 registers
     - M2 to M7
     - none
     - 1
     - +134.6
     - +69.0
     - +392.2
     - +28.7
   * - AR register and pins
     - the AR pins, which the output station drives, with ``axi_arready`` loading the station and the issue record
     - pins on M5, north
     - none
     - 0
     - +23.4
     - +65.8
     - +184.6
     - +18.8
   * - worst
     -
     -
     -
     - 4
     - +20.1
     - +62.5
     - +184.6
     - +18.8

AXI write responses, B
~~~~~~~~~~~~~~~~~~~~~~

B is registered at the port and routed by BID to the side station of the lane, which passes it to the lane.

.. list-table:: AXI write responses, B (slack in ps, run r9, commit 626cac9)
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
     - +26.8
     - +71.8
     - +197.7
     - +21.6
   * - port register to side stations
     - each side station's B register, 3 registers (two valids, error), the valids selected by the 87 registers that
       count each lane's writes
     - M2 to M7
     - none
     - 1
     - +205.0
     - +112.4
     - +412.7
     - +58.5
   * - side station to lane 0
     - the lane's B register, 2 registers
     - lane pins on M5, north
     - none
     - 1
     - +165.1
     - +132.0
     - +399.2
     - +79.1
   * - side station to lane 1
     - the lane's B register, 2 registers
     - lane pins on M5, north
     - none
     - 1
     - +250.1
     - +139.5
     - +403.3
     - +105.5
   * - side station to lane 2
     - the lane's B register, 2 registers
     - lane pins on M5, north
     - none
     - 1
     - +173.5
     - +227.1
     - +367.4
     - +149.8
   * - side station to lane 3
     - the lane's B register, 2 registers
     - lane pins on M5, north
     - none
     - 1
     - +129.4
     - +220.1
     - +324.6
     - +143.7
   * - worst
     -
     -
     -
     - 3
     - +26.8
     - +71.8
     - +197.7
     - +21.6

Demapper slot 0
~~~~~~~~~~~~~~~

Demapper lane 0 enters lane 0 on west slot 0 and reaches lane 0's own input station on its slot 0 in 2 cycles. It
passes no other lane.

.. list-table:: Demapper slot 0 (slack in ps, run r9, commit 626cac9)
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
     - the top's west edge station for the slot, 144 registers (data and valid), whose data registers load with a
       beat, and ``demap_ready`` passes through from lane 0
     - pins on M4, west
     - none
     - 1
     - +17.6
     - +69.5
     - +202.9
     - +17.0
   * - west edge station to lane 0
     - lane 0's own input station, 290 registers
     - lane pins on M4, across the west channel
     - none
     - 1
     - +103.5
     - +135.8
     - +224.3
     - +79.2
   * - worst
     -
     -
     -
     - 2
     - +17.6
     - +69.5
     - +202.9
     - +17.0

Demapper slot 1
~~~~~~~~~~~~~~~

Demapper lane 1 enters lane 0 on west slot 1 and reaches lane 1's own input station on its slot 0 in 3 cycles. It
passes lane 0 as feedthrough.

.. list-table:: Demapper slot 1 (slack in ps, run r9, commit 626cac9)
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
     - the top's west edge station for the slot, 144 registers (data and valid), whose data registers load with a
       beat, and ``demap_ready`` passes through from lane 0
     - pins on M4, west
     - none
     - 1
     - +27.1
     - +74.8
     - +188.9
     - +32.1
   * - west edge station to lane 0
     - lane 0's pass station, 300 registers (two entries and their control)
     - lane pins on M4, across the west channel
     - lane 0
     - 1
     - +87.3
     - +159.1
     - +238.5
     - +68.7
   * - lane 0 to lane 1
     - lane 1's own input station, 290 registers
     - M4, straight across the channel
     - none
     - 1
     - +125.2
     - +199.9
     - +354.4
     - +106.4
   * - worst
     -
     -
     -
     - 3
     - +27.1
     - +74.8
     - +188.9
     - +32.1

Demapper slot 2
~~~~~~~~~~~~~~~

Demapper lane 2 enters lane 0 on west slot 2 and reaches lane 2's own input station on its slot 0 in 4 cycles. It
passes lanes 0 and 1 as feedthrough.

.. list-table:: Demapper slot 2 (slack in ps, run r9, commit 626cac9)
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
     - the top's west edge station for the slot, 144 registers (data and valid), whose data registers load with a
       beat, and ``demap_ready`` passes through from lane 0
     - pins on M4, west
     - none
     - 1
     - +27.2
     - +72.7
     - +206.6
     - +22.7
   * - west edge station to lane 0
     - lane 0's pass station, 300 registers (two entries and their control)
     - lane pins on M4, across the west channel
     - lane 0
     - 1
     - +96.1
     - +140.1
     - +240.9
     - +67.3
   * - lane 0 to lane 1
     - lane 1's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 1
     - 1
     - +129.9
     - +212.7
     - +371.2
     - +111.3
   * - lane 1 to lane 2
     - lane 2's own input station, 290 registers
     - M4, straight across the channel
     - none
     - 1
     - +110.9
     - +205.1
     - +357.5
     - +99.3
   * - worst
     -
     -
     -
     - 4
     - +27.2
     - +72.7
     - +206.6
     - +22.7

Demapper slot 3
~~~~~~~~~~~~~~~

Demapper lane 3 enters lane 0 on west slot 3 and reaches lane 3's own input station on its slot 0 in 5 cycles. It
passes lanes 0 to 2 as feedthrough.

.. list-table:: Demapper slot 3 (slack in ps, run r9, commit 626cac9)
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
     - the top's west edge station for the slot, 144 registers (data and valid), whose data registers load with a
       beat, and ``demap_ready`` passes through from lane 0
     - pins on M4, west
     - none
     - 1
     - +16.0
     - +67.4
     - +202.7
     - +30.5
   * - west edge station to lane 0
     - lane 0's pass station, 300 registers (two entries and their control)
     - lane pins on M4, across the west channel
     - lane 0
     - 1
     - +82.3
     - +164.9
     - +238.7
     - +72.7
   * - lane 0 to lane 1
     - lane 1's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 1
     - 1
     - +125.4
     - +206.2
     - +371.3
     - +110.5
   * - lane 1 to lane 2
     - lane 2's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 2
     - 1
     - +115.6
     - +218.0
     - +374.2
     - +104.2
   * - lane 2 to lane 3
     - lane 3's own input station, 290 registers
     - M4, straight across the channel
     - none
     - 1
     - +122.1
     - +212.3
     - +369.5
     - +96.6
   * - worst
     -
     -
     -
     - 5
     - +16.0
     - +67.4
     - +202.7
     - +30.5

Decoder slot 0
~~~~~~~~~~~~~~

Decoder lane 0 leaves lane 0's own output station on east slot 3 and takes 4 more register stages to the decoder
pins, 5 cycles with the own output station. With the 2 cycles of the demapper side and one for the sum register, a beat
takes 8 cycles on every lane (Specification, Lane). It passes lanes 1 to 3 as feedthrough.

.. list-table:: Decoder slot 0 (slack in ps, run r9, commit 626cac9)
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
     - +120.1
     - +216.7
     - +373.7
     - +105.7
   * - lane 1 to lane 2
     - lane 2's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 2
     - 1
     - +110.9
     - +211.6
     - +374.3
     - +103.6
   * - lane 2 to lane 3
     - lane 3's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 3
     - 1
     - +126.6
     - +225.0
     - +386.3
     - +101.5
   * - lane 3 to east edge station
     - the top's east edge station for the slot, 144 registers (data and valid), whose data registers load on
       ``decoder_ready`` alone
     - lane pins on M4, across the east channel
     - none
     - 1
     - +32.4
     - +44.0
     - +159.4
     - +14.5
   * - east edge station to pins
     - the decoder pins, which the edge station drives, with ``decoder_ready`` loading its data registers and passing
       through to lane 3
     - pins on M4, east
     - none
     - 0
     - +12.2
     - +27.3
     - +136.2
     - +14.4
   * - worst
     -
     -
     -
     - 4
     - +12.2
     - +27.3
     - +136.2
     - +14.4

Decoder slot 1
~~~~~~~~~~~~~~

Decoder lane 1 leaves lane 1's own output station on east slot 3 and takes 3 more register stages to the decoder
pins, 4 cycles with the own output station. With the 3 cycles of the demapper side and one for the sum register, a beat
takes 8 cycles on every lane (Specification, Lane). It passes lanes 2 and 3 as feedthrough.

.. list-table:: Decoder slot 1 (slack in ps, run r9, commit 626cac9)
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
     - +105.6
     - +222.0
     - +376.8
     - +98.7
   * - lane 2 to lane 3
     - lane 3's pass station, 300 registers (two entries and their control)
     - M4, straight across the channel
     - lane 3
     - 1
     - +122.2
     - +218.3
     - +386.4
     - +100.6
   * - lane 3 to east edge station
     - the top's east edge station for the slot, 144 registers (data and valid), whose data registers load on
       ``decoder_ready`` alone
     - lane pins on M4, across the east channel
     - none
     - 1
     - +13.7
     - +51.9
     - +147.4
     - +20.9
   * - east edge station to pins
     - the decoder pins, which the edge station drives, with ``decoder_ready`` loading its data registers and passing
       through to lane 3
     - pins on M4, east
     - none
     - 0
     - +13.7
     - +27.9
     - +139.4
     - +16.9
   * - worst
     -
     -
     -
     - 3
     - +13.7
     - +27.9
     - +139.4
     - +16.9

Decoder slot 2
~~~~~~~~~~~~~~

Decoder lane 2 leaves lane 2's own output station on east slot 3 and takes 2 more register stages to the decoder
pins, 3 cycles with the own output station. With the 4 cycles of the demapper side and one for the sum register, a beat
takes 8 cycles on every lane (Specification, Lane). It passes lane 3 as feedthrough.

.. list-table:: Decoder slot 2 (slack in ps, run r9, commit 626cac9)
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
     - +117.3
     - +228.9
     - +388.9
     - +96.0
   * - lane 3 to east edge station
     - the top's east edge station for the slot, 144 registers (data and valid), whose data registers load on
       ``decoder_ready`` alone
     - lane pins on M4, across the east channel
     - none
     - 1
     - +23.7
     - +52.9
     - +155.3
     - +19.1
   * - east edge station to pins
     - the decoder pins, which the edge station drives, with ``decoder_ready`` loading its data registers and passing
       through to lane 3
     - pins on M4, east
     - none
     - 0
     - +15.0
     - +38.4
     - +136.8
     - +14.9
   * - worst
     -
     -
     -
     - 2
     - +15.0
     - +38.4
     - +136.8
     - +14.9

Decoder slot 3
~~~~~~~~~~~~~~

Decoder lane 3 leaves lane 3's own output station on east slot 3 and takes 1 more register stage to the decoder
pins, 2 cycles with the own output station. With the 5 cycles of the demapper side and one for the sum register, a beat
takes 8 cycles on every lane (Specification, Lane). It passes no other lane.

.. list-table:: Decoder slot 3 (slack in ps, run r9, commit 626cac9)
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
     - the top's east edge station for the slot, 144 registers (data and valid), whose data registers load on
       ``decoder_ready`` alone
     - lane pins on M4, across the east channel
     - none
     - 1
     - +16.8
     - +50.1
     - +150.4
     - +19.6
   * - east edge station to pins
     - the decoder pins, which the edge station drives, with ``decoder_ready`` loading its data registers and passing
       through to lane 3
     - pins on M4, east
     - none
     - 0
     - +12.4
     - +34.2
     - +136.1
     - +19.6
   * - worst
     -
     -
     -
     - 1
     - +12.4
     - +34.2
     - +136.1
     - +19.6

Page-manager ports
~~~~~~~~~~~~~~~~~~

Each lane's page-manager port faces the page manager's group for that lane across the 8.64 um channel, with no
register of the top between them. The groups of lanes 1 and 2 lie straight below their lanes, and those of lanes 0
and 3 at the page manager's ends, so their wires run along the channel (Floorplan, Pins). Each row covers all four
lanes.

The cancel ports are wired directly as well. Each lane's ``pm_cancel_valid`` and ``pm_cancel_desc`` come from its
slice of the page manager's ``lane_cancel_valid`` and ``lane_cancel_desc``. The page manager drives the same cancel
to every lane for one cycle when an ACK enters its message queue, and the lane captures it on the free clock. The
bus reports of the flat-timing run hold no hop for the cancel, so its row gives the worst of the 52 endpoints
whose names hold ``cancel`` at each corner in the same run's boundary report (``crossing.tsv`` of each session).

.. list-table:: Page-manager ports (slack in ps, run r9, commit 626cac9)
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
     - pins on M5, lane south and page manager north, routed on M2 to M7
     - none
     - 1
     - +116.1
     - +136.1
     - +361.1
     - +61.6
   * - responses
     - the lane's response capture, 35 registers, loaded from the page manager's 35 response registers for the lane
     - the same
     - none
     - 1
     - +106.8
     - +151.6
     - +383.9
     - +70.0
   * - prepared descriptors
     - the lane's prepared-descriptor capture, 13 registers, and the page manager's ready register for the lane
     - the same
     - none
     - 1
     - +127.7
     - +159.1
     - +396.4
     - +75.3
   * - cancels
     - the lane's cancel capture, 13 registers (descriptor and valid), loaded from the page manager's 13 cancel
       registers for the lane
     - the same
     - none
     - 1
     - +138.4
     - +143.6
     - +402.4
     - +68.4
   * - worst
     -
     -
     -
     - 1 on each port
     - +106.8
     - +136.1
     - +361.1
     - +61.6

ACK, NACK and PREPARE messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A message passes the feedback port, which has a root clock gate of its own, and is captured by the page manager,
which takes every message. The port takes a message only against one of its 8 credits, which the page manager
returns with ``msg_credit`` as entries leave its queue. Each ACK that enters the queue also sends a cancel to the
lanes (Page-manager ports).

.. list-table:: ACK, NACK and PREPARE messages (slack in ps, run r9, commit 626cac9)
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
   * - pins to feedback port
     - the feedback port, 41 registers (a 32-bit message register, a credit count and their flags)
     - pins on M5, south east corner
     - none
     - 1
     - +43.1
     - +28.3
     - +180.8
     - +19.1
   * - feedback port to page manager
     - the page manager's message capture, 19 registers
     - page manager pins on M5, south, east third
     - none
     - 1
     - +142.2
     - +149.7
     - +369.1
     - +66.8
   * - worst
     -
     -
     -
     - 2
     - +43.1
     - +28.3
     - +180.8
     - +19.1

Idle power
----------

Idle is the clock running with no traffic. The testbench's ``workload`` run powers on with both resets low for 24
cycles, waits for ``STATUS.ready`` once the tables are initialised, and writes ``BASE`` and ``CONTROL`` with
``enable`` set. The power bench then holds ``demap_valid`` and ``feedback_valid`` low, and the idle window starts
200 cycles after all four lanes' ``demap_ready`` are high. It lasts 2,000 cycles of ``clk`` at 678 ps, with
``hclk`` running at 2.0 ns. The full-load window is 8,000 cycles of the same run after every lane has taken its
first beat and 200 more cycles. In run r9, as in run r8, no transfer took place at any port in the
idle window (cycles 950 to 2,950), and in the full-load window (cycles 1,089 to 9,089) every lane took and delivered
8,000 beats, with 22,820 AXI transfers and 28 messages.

Every clock gate of the RTL stays closed through the idle window: each lane's datapath, AXI and page-manager port
gates, the page manager's table and response gates, the feedback port's gate, and at the top the root gates of the
write output register and of the decoder edge stations. The 8,647 gates that synthesis added follow their own
enable logic over the simulated registers and inputs. What still draws power is the clock up to the root gates,
the ungated port registers, the slot entries that wait and leakage (Specification, Idle power).

Power is that of ``make check-idle-power`` on the routed netlists of every level with their extracted parasitics
and propagated clocks, at the typical corner. The activity of every register, input and SRAM output comes from
the simulation (60,624 registers, 1,250 inputs and 5,000 SRAM outputs, all annotated, and 56 enables of the RTL's
clock gates). The limit is on standard-cell power, which leaves out the SRAM macros.

.. list-table:: Power at the typical corner, run r9 (commit 626cac9), against run r8 (commit 504f1e9)
   :header-rows: 1

   * - group
     - idle, r9 (mW)
     - full load, r9 (mW)
     - idle, r8 (mW)
     - full load, r8 (mW)
   * - sequential
     - 12.553
     - 73.979
     - 12.598
     - 74.238
   * - combinational
     - 0.615
     - 87.644
     - 0.633
     - 88.923
   * - clock tree
     - 20.185
     - 69.496
     - 18.852
     - 67.705
   * - standard cells
     - 33.351
     - 231.072
     - 32.081
     - 230.821
   * - SRAM macros, not counted
     - 5.156
     - 138.605
     - 5.156
     - 138.605

In run r9 idle standard-cell power is 14.4% of full load, within the specification's limit of 15%, and the check
passes. Against run r8 the idle clock tree draws 1.333 mW more, with the buffers that the global route stage puts
on boundary clock leaves (65 in each lane and 50 at the top); the clock tree draws 60.5% of the idle standard-cell
power. How that share divides between the top's tree and the partitions' trees was not measured.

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
     - 10.8
     - straps
   * - M9
     - top
     - 1.6
     - 43.2
     - strap pairs under the bump array, centred on the core, and the top's supply pins

The top's M5 and M6 straps stop at the partitions, whose own grid covers M1 to M6 with their supply pins on M6. The
top's M7 straps cross the partitions and join those pins. The partitions' M5 straps are at 2.16 um over the whole
core. The vias from M6 to M7 have a cut pitch of 0.078 um and those from M8 to M9 of 0.114 um, since the kit's rule
deck wants more room between these cuts than the technology file tells the grid generator.

The M9 straps run north to south in 15 pairs of ``VDD`` and ``VSS`` at a pitch of 43.2 um, centred on the core,
and are the top's supply pins. M8 runs at 10.8 um, a quarter of the bump pitch, so that it carries current sideways
to the pairs. The chip's grid meets the pairs through a bump array planned with one bump on every M9 strap at each
43.2 um along it, 210 bumps in all, which the power stage writes to ``build/hsb_top/bumps.txt``. A partition's
abstract gives each of its M6 supply straps as abutting pieces 4.32 um long, so that the top's drop analysis takes
its current in along the strap (Floorplan, Power grid).

The rail budget of 3% is shared between the top and the partitions. The top takes 2% from its M9 pins, and each
partition 1% from its M6 pins. The top's configuration feeds each supply at the planned bumps, each bump taken as a
16 um pad on its strap with five feed points 4 um apart (``signoff/hsb_top.sources.toml``, written by
``scripts/bump_sources.py`` from the bump list), with each partition drawing the power of its own run (79.0 mW a
lane, 52.5 mW for the page manager). The top's whole sign-off in the release run reads a static drop of
1.04% on ``VDD`` and 0.97% on ``VSS``, within the 2%, and the partitions' own sign-offs read 0.40% (lane)
and 0.14% (page manager). Run r5, with the same grid fed along the whole length of the M9 straps, read 0.88%, and
run r4, with M8 at 21.6 um and every partition's strap as one pin shape, 5.82%. The pad size is an assumption of
this project, since the chip's bump pad is not given; a single feed point a bump would read more. The chip's own
drop up to the bumps is not in these figures.

Scan
----

Every register is a scan register, and there are 25 chains, each on one clock (Specification, Scan).

.. list-table:: Scan chains, run r4 (commit 9f8b815)
   :header-rows: 1

   * - chains
     - level
     - clock
     - flops per chain
   * - 0 to 15
     - lanes, four each (lane L has 4L to 4L+3)
     - ``clk``
     - 3,046 to 3,047
   * - 16 to 19
     - page manager
     - ``clk``
     - 462 to 463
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
project's scan check shifts every chain of a placed level in simulation (``make check-scan-LEVEL``). Flat timing of
run r9 meets shift-mode setup at the slow corner by 7,458.6 ps and hold at the fast corner by 10.1 ps, with every
boundary register pair inside the skew window (Clocks).

Open items
----------

The table holds the items of the sign-off's pending list (``signoff/pending``) as it stands at this commit, under
their names there.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - ``latency_short_blocks``
     - The testbench's short_blocks run (make sim-short-blocks, commit 12849e4) fails on the 10-cycle bound with its
       data checks passing: a lone 2-beat new-data block takes 19 cycles from demapper to decoder, since its last beat
       waits until its descriptor is busy; on each lane alone, with every write answered one cycle after its line, 12
       back-to-back 2-beat new-data blocks on 12 descriptors take up to 58, 88, 118 and 148 cycles on lanes 0 to 3, and
       on one descriptor up to 134, 197, 260 and 323, since each waits for the previous descriptor wait and the slot
       stations in front of lanes 1 to 3 hold more beats; back-to-back 2-beat prepared retransmissions with their lines
       resident take 8, 12, 16 and 20 cycles, since a block's first beat waits for the answer to the previous
       page-manager request; a claim protocol that removes the wait is model-checked (model/murphi/short_blocks.m) and
       is not in the specification or RTL.
   * - ``mutant_survivors``
     - The whole sign-off runs of run r9: the lane catches 28 of 30 and 20 of 20, leaving 25 (bit 3 of record_desc
       stuck at 1 in the lane's record_holds) and 31 (ack_hit[0] stuck at 1 in the prefetcher's found), and the page
       manager 27 of 30 and 20 of 20, leaving 11 (a constant bit inverted in the feedback queue's PREPARE match for
       drop), 15 (busy_insert inverted in a busy entry's enable) and 17 (stat_ready inverted in table_enable); the top
       catches 28 of 30 and 18 of 20, leaving 4 ('pf_head_desc == record_desc[decide_index]' stuck at 1 in lane 2's
       lookup_match, so a new-data block would cancel whatever acquired entry heads its lane's queue, which the bench
       sees only as a direct read of that entry's block), 7 (prep_check[1] stuck at 1 in the page manager), 105
       ('!request_sent_q' stuck at 1 in lane 0's write-back pm_valid) and 108 (a slot station's reset inverted in lane
       3's enable_datapath); none has a test or a proof yet; 15 was proved equivalent at the ports of the sequencer and
       feedback queue before the repairs (run record m2); at a release each design's own bench alone reads 86.7% over
       all modules.
   * - ``late_prepare``
     - Review row V3 and the lane's own analysis, not tested: a PREPARE still waiting in the page manager's slot for
       its lane when a direct block of its descriptor on that lane is released would acquire the descriptor again; it
       needs the lane's PREPARE register held full for the whole block, which the cancel of every prepared entry by
       such a block should prevent, but no proof or test shows it.
   * - ``withdrawn_beat_reserve``
     - Review row V8, not checked: with fewer than 4 combine slices a first beat withdrawn between its passes may
       already have sent its RESERVE, so a later direct ACQUIRE reserves 10 pages again; the product setting of 4
       slices has one pass and is not affected.
