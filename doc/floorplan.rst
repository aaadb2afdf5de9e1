Floorplan
=========

hernani-hsb is laid out as a 2:1 die with the long side west to east. The four lanes stand as columns from west
to east under the AXI hub band on the north edge. The page manager lies across the south centre, and the AHB
bridge, the registers and the feedback port take the two south corners. The lanes and the page manager are
hardened partitions, placed at the top as blocks.

The layout scripts are in ``flow/``, one script a stage, with the parts that differ between levels in
``flow/LEVEL/``. Every size below comes from the outline derivation, which ran on the synthesized netlists. The
outline has been fixed since the RTL freeze: the layout reads ``flow/outline_frozen.tcl``, which the derivation
wrote from the netlists of commit 21aade0 (lane die 142.992 x 196.560 um, page manager 302.400 x 54.000 um, top
617.760 x 308.880 um), and later RTL is placed in it. The figures in the tables below are those of run P5 (lane
netlist of 33,868 cells, page manager netlist of 5,958 cells, top netlist of 25,035 cells).

Outline
-------

Each partition's core is sized for 62% utilization: the cell area of its netlist and the area of its SRAMs,
divided by 0.62. Every flip-flop is counted at the area of its scan twin (SDFHx1 for DFFHQNx1, 0.365 um2 for
0.292 um2), since the flip-flops are swapped for scan flops right after the floorplan. Each core has a margin of
1.08 um (four rows) to its die edge, which keeps the supply straps clear of the pins.

.. list-table:: Partition areas (run P5)
   :header-rows: 1

   * - partition
     - cells
     - cell area (um2)
     - SRAMs
     - SRAM area (um2)
     - core at 62% (um2)
   * - lane
     - 33,868
     - 7,385.1
     - 4 x 256x128, 2 x 64x256, 1 x 256x34
     - 9,105.2
     - 26,597
   * - page manager
     - 5,958
     - 1,025.2
     - 12 x 256x64
     - 8,426.9
     - 15,245

The page manager's SRAMs stand in one row along its south edge, 42 um tall and 46 um with their 2 um halos,
under a band of logic at 70% local density. Its width is therefore the core area less the logic band's area,
divided by the row height, (15,245 - 1,025.2 / 0.70) / 46 = 299.6 um.

The hub band carries about 950 horizontal wires at its busiest section (R 521, one side's merged W 295, AR and
AW 130) on M4 and M6 at 65% of their tracks, which gives 950 / (0.65 x (1 / 0.048 + 1 / 0.064)) = 40.1 um. The
merged W is a half line with its address, since each side station passes a line's two halves to the port, which
assembles it.

The die width W then follows from two conditions. Across the die, four lanes and five channels of 8 um fill W,
so a lane is (W - 40) / 4 wide. Up the die, the south channel, the page manager, a channel, the lanes and the hub
band fill W / 2, with each lane as tall as its core area over its width. The script solves for W by bisection and
then rounds every size up: widths to 0.432 um (eight sites, nine M5 tracks) and heights to 2.16 um (eight rows,
45 M4 tracks). A partition placed on these grids keeps its pins on the top's tracks. The rounding goes into the
channels and the hub band.

.. list-table:: Outline (run P5)
   :header-rows: 1

   * - region
     - origin (um)
     - size (um)
     - utilization at the start
   * - die
     - 0, 0
     - 613.440 x 306.720
     - 
   * - lanes 0 to 3
     - x 9.504, 160.704, 311.472, 462.672; y 71.280
     - 141.264 x 194.400
     - 61.7%
   * - page manager
     - 155.952, 8.640
     - 301.968 x 54.000
     - 60.8%
   * - hub band
     - 0, 265.680
     - 613.440 x 41.040
     -
   * - south corners
     - 0, 0 and 457.920, 0
     - 155.952 x 62.640
     -

Channels
--------

.. list-table:: Channels (run P5)
   :header-rows: 1

   * - channel
     - width (um)
     - content
   * - west edge to lane 0, lane 3 to east edge
     - 9.504
     - demapper and decoder slot buses, straight on M4
   * - between lanes
     - 9.936, 9.504, 9.936
     - 580 slot wires each, straight on M4 from pin to pin
   * - lanes to page manager
     - 8.640
     - the lanes' page-manager, configuration and status ports
   * - under the page manager
     - 8.640
     - the page manager's message and status ports, clock and reset to the corners

No channel is wider than 12 um, which the floorplan check enforces.

Lane
----

The seven SRAMs fill one row along the north edge, next to the AXI pins. The prefetch buffer stands as two
mirrored pairs: in each pair the west macro is mirrored (MY) so that its pin edge faces east, and the east macro
is unturned (R0), so both pin edges face one shared channel. The header buffer (MY) and the write-back buffer,
whose two macros are stacked on the east side (R0), form the third pair. The backs of neighbouring pairs stand
2.16 um apart, and the three pin channels share what is left of the core width, 8.57 um each. No macro is
flipped about the x axis, because the SRAM pins then leave the M4 tracks. Each macro stands on the 48 nm grid,
which puts every SRAM pin on an M4 track.

The pin channels carry soft placement blockages: global placement leaves them empty, but timing repair can still
put the hold buffers of the SRAM inputs there. Rows are cut 2 um around every macro, so no cell lands in a halo
and no sliver of rows is left without a tap.

The unpacker, combiner, slot stations and write-back logic lie below the SRAM row, with the datapath running west
to east between the slot pins.

Page manager
------------

The twelve SRAMs stand in one row along the south edge, as six mirrored pairs (MY, then R0) with their pins
facing a shared channel that opens north into the logic band. The channels are 14.73 um wide and carry soft
blockages like the lane's. The logic band lies under the lanes, next to the lane request pins.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1

   * - level
     - edge
     - ports
     - layer
     - placement
   * - lane
     - west
     - ``slot_in_*``
     - M4
     - bit b of slot s at row 4b + s, then valid and ready, over the logic part of the edge
   * - lane
     - east
     - ``slot_out_*``
     - M4
     - the same rows as the west edge
   * - lane
     - north
     - ``axi_*``
     - M5
     - AR, R, W and B in order, over the width of the edge
   * - lane
     - south
     - ``pm_*``, ``cfg_*``, ``stat_*``, ``clk``, ``rst_n``, ``scan_*``
     - M5
     - page-manager port in the middle at a 0.192 um pitch, register fields west of it, clock, reset and scan
       east of it
   * - page manager
     - north
     - ``lane_*``
     - M5
     - one group a lane, at the same pitch and order as the lane's page-manager port
   * - page manager
     - south
     - ``stat_*``, ``clk``, ``rst_n``, ``scan_*``, ``msg_*``
     - M5
     - status in the west third, clock, reset and scan in the middle, messages in the east third
   * - top
     - west
     - ``demap_*``
     - M4
     - at the height of the lane 0 slot pin that carries each port's bit through its edge station
   * - top
     - east
     - ``decoder_*``
     - M4
     - at the height of the lane 3 slot pin that carries each port's bit through its edge station
   * - top
     - north
     - ``axi_*``
     - M5
     - read and write data bit by bit in the middle 40% of the edge, addresses and write responses west of them,
       the other read and write signals east
   * - top
     - south
     - ``ahb_*``, ``hclk``, ``hresetn``
     - M5
     - the west corner
   * - top
     - south
     - ``clk``, ``rst_n``, ``scan_*``
     - M5
     - under the page manager
   * - top
     - south
     - ``feedback_*``
     - M5
     - the east corner

The slot rows are interleaved because a lane passes west slot s out as east slot s - 1. With bit b of every slot
in four neighbouring rows, that shift moves a wire by one row inside the lane, and the hop between lanes runs
straight across the channel on the same track. The page manager's pin group for a lane lies straight below the
lane's own page-manager pins where the page manager reaches under that lane (lanes 1 and 2). The groups of lanes
0 and 3 sit at the page manager's ends, and their wires run along the channel between.

Power grid
----------

.. list-table:: Supply grid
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
   * - M4
     - partitions
     - (SRAM pins)
     -
     - the SRAMs' own supply bars
   * - M5
     - all
     - 0.12
     - 2.16 in the partitions, 4.32 at the top
     - straps, and the SRAM grid (2.16 over SRAMs)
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

The top's M5 and M6 straps stop at the partitions, whose own grid covers M1 to M6. The vias from M6 to M7 are
made with a cut pitch of 0.078 um and those from M8 to M9 with 0.114 um, since the kit's rule deck wants more
room between these cuts than the technology file tells the grid generator. The bump array has one bump of each
supply on every M9 strap at a pitch of 43.2 um, 210 bumps in all. The power stage writes their positions to
``build/hsb_top/bumps.txt`` as feed points for the drop analysis.

The drop is shared as 1% inside each partition and 2% at the top. The top's analysis takes each partition as a
current at its supply pins, and places the current of each pin shape at the middle of the shape. A partition's
abstract therefore gives each M6 supply strap as abutting pieces 4.32 um long, so that its current enters the
top's grid along the strap, as the partition's own M5 straps feed it. With each strap as one shape, the page
manager's 75 mA entered along its centre column and read 5.8%. M8 runs at a quarter of the bump pitch, so that
it carries the current sideways to the M9 pairs, and the 15 pairs are centred on the core, so that neither edge
is more than 8 um from one.

Routing layers
--------------

The partitions route signals from M2 to M6 and the clock from M4 to M6. The top routes signals from M2 to M7. M8
and M9 carry power only.

Clocking
--------

The core clock enters at ``clk`` on the south edge under the page manager, and the AHB clock at ``hclk`` in the
south-west corner. Every level builds a tree of its own. In a partition the tree runs from its ``clk`` pin
through the root clock gates of the RTL, which close when the partition is idle (Specification, Idle power), the
tree's buffers and the clock gates that synthesis inferred, to the registers. At the top, one tree reaches the
top's own registers and the five partitions' clock pins.

A partition is timed alone with port budgets counted from its own registers' mean clock arrival (Specification,
Port budgets), so at the top its registers must be clocked where the budgets assume. They are meant to lie 20 ps
after the top's mean at the slow corner: a port that passes straight into a partition is captured on the early
derate of the partition's longer clock path, which costs about as much. The clock tree stage reads each
partition's internal mean from its slow timing view (``LEVEL_slow.latency``) and buffers the partition's pin until
pin and internal delay come within half a step (about 10 ps) of the top's mean plus ``partition_clock_offset``. The
last of these buffers then takes the master from ``partition_clock_trim`` (ten buffers of three thresholds) that
brings the pin nearest the target. The offset is 10 ps, and the later stages move the partitions' registers to
14.4 ps after the top's mean at the slow corner and 5.9 ps at the fast corner (flat timing of run r9). A later
offset costs the ports that reach a partition through no register, since the top must hold them for every ps that
the partition is clocked after it: ``decoder_ready`` into lane 3 took two hold buffers at 16 ps and missed setup
by 4.8 ps, and took none at 10 ps (run r8). Two groups of the top's registers are moved by buffers on their leaf nets
(``late_register_groups``): the write output register towards 15 ps before the mean, and the reset
synchronizer's leaves, which drive the partitions' reset registers, towards 15 ps after it. The leaves lose about
20 ps against the mean from the tree stage to the routed design, so they end near the mean, in the middle of the
window of their hop. The last buffer of each leaf net takes its master from the same trim list.

The global route stage moves the early leaves of the boundary registers that sit furthest from their hop's window
(``route_register_groups``: offset from the level's mean, floor and register patterns). Each leaf net of a group
that arrives more than the floor (6 ps) before the level's mean plus the offset, on the global route's parasitics,
takes buffers of 30 ps and a last one whose master from the trim list adds the delay nearest the shortfall. The
global route knows the wires to within a few ps of the routed design, where the tree stage's placement estimates
do not: leaves lifted at the tree stage came out 5.8 ps past their target. In the lane the group is the AXI port
registers, the AR and W stations and the R and B capture registers, moved to 14 ps after the lane's mean, since
those behind the stations' clock gates end 5 to 10 ps before the mean at the fast corner; at the top it is the lane
configuration stages and the west slot stations, moved to 8 ps before the top's mean, and the hub's east station,
moved to the mean. Run r9 moved 65 leaves in each lane and 50 at the top, one buffer each.

.. list-table:: Clock arrival at the registers, mean midway between early and late, layout of commit c08fc14
   :header-rows: 1

   * - tree
     - slow corner (ps)
     - fast corner (ps)
   * - lane, clock pin to registers
     - 318.5 (late)
     - 190.2 (late)
   * - page manager, clock pin to registers
     - 256.5 (late)
     - 150.1 (late)
   * - top, root to its own registers
     - 547.2 (546.1 at run r5)
     - 338.0 (337.5 at run r5)
   * - top, root to the partitions' registers
     - 566.2, 19.0 after the top's (33.4 at run r5)
     - 345.4, 7.4 after the top's (16.4 at run r5)
   * - top, root to the lanes' clock pins
     - 282.0 to 290.9 (late, eco stage; 297.0 to 302.3 at run r5)
     -
   * - top, root to the page manager's clock pin
     - 342.2 (late, eco stage; 352.5 at run r5)
     -

The partitions' rows come from their timing views, the top's own and the partitions' registers from the flat
timing sessions, and the pins from the eco stage's latency report (run c13). The partitions set the top's
insertion delay. A lane's registers sit 319 ps inside its pin, and the tree builder counts that from the lane's
timing view and delays the top's own registers to match: without the partitions they came out at 441 ps mean,
with them at 597 ps (run c9). Feeds of their own from the root to the partitions' pins did not help, because a
buffered feed takes about 40 ps for 75 um and lane 3's pin lies 244 um from the middle of the south edge.

The 5% derate makes the insertion delay a cost. A port path is launched from its reference register's late edge
and captured on another register's early edge, so it loses about a tenth of the mean arrival, some 55 ps at the
top. The port budgets count from a register near the mean, which sign-off chooses. The layout's repairs count them
from the latest such register in setup and the earliest in hold (run c8), and the slack check reads the eco
database one corner a session with the constraints' own register (run c11).

At a boundary the registers on the two sides of a hop are held to a window of 30 ps around the skew that the
offset intends: capture less launch of +20 ps for a hop from the top into a partition, -20 ps for a hop out of a
partition into the top and 0 ps between two partitions. The 30 ps is the port-skew window that the slot hops'
40 ps of hold inside the partitions was sized for (Specification, Port budgets), and the limit that sign-off
sets on the registers of port paths against their own level's mean. The flat timing check counts every register
pair of a boundary path outside this window as a failure, at both corners. The offset is set at the slow corner;
at the fast corner the cells of the partitions' trees shrink more than the top's wires, so the partitions end
nearer the top's mean there (14.4 and 5.9 ps after it in run r9, 23.3 and 2.9 ps in run r8). On the layout of run
r9 every one of the 12,087 pairs lies inside the window at both corners: the pairs' skew less the intended one runs
from -26.0 ps (lane 1's W station into the hub's west station) at the slow corner and reaches -25.0 ps at the fast
corner (the hub's west station into lane 1). Run r8 had 271 pairs outside the window at the fast corner, up to 6.7
ps beyond, between lanes 0 and 1 and the hub's west station, before the global route stage moved the early leaves.

Scan
----

After the floorplan, every flip-flop is replaced by the scan flop of the same drive and threshold, with its scan
enable on ``scan_en``. After a first global placement the flops of each clock are ordered along the rows of the
die, snaking from one row band to the next, and cut into chains of equal length. Chains follow the Specification,
section Scan: four on ``clk`` in each partition, and at the top four on ``clk`` (20 to 23) and one on ``hclk``
(24). When a chain would end on a synchronizer's first stage, that flop trades places with the nearest flop before
it that is not one. The cells that held the scan outputs low are removed. Synthesis leaves the test pins of the
clock gates it inferred on a tie, so the scan stage joins them to ``scan_en`` as well (2,239 gates in the lane,
248 in the page manager and 1,020 at the top), or they would stay closed in shift mode.

.. list-table:: Scan chains (run P5)
   :header-rows: 1

   * - level
     - chains
     - flops per chain
   * - lane
     - 0 to 3 on ``clk``
     - 3,418 to 3,419
   * - page manager
     - 0 to 3 on ``clk``
     - 381
   * - top
     - 20 to 23 on ``clk``, 24 on ``hclk``
     - 2,256 to 2,257, and 86

Flow
----

``flow/layout.mk`` runs the stages of each level. ``make place-hsb_lane``, ``make place-hsb_page_manager`` and
``make place-hsb_top`` start from ``build/LEVEL/synth.v`` and leave a database (``.odb`` and ``.def``) after every
stage under ``build/LEVEL/``, with the stage's figures in ``STAGE.figures`` and a picture of the placement in
``place.png``. A stage reruns when the content of one of its inputs has changed: its stamp file holds a hash of the
inputs and settings and is rewritten only when that hash changes. ``make cts-LEVEL``, ``global-route-LEVEL``,
``route-LEVEL`` and ``gds-LEVEL`` run the later stages, ``make views-LEVEL`` writes a partition's views, and
``make layout`` runs both partitions to GDS and then the top. The top's stages read the partitions' abstracts
and timing views. ``make check-floorplan-LEVEL`` holds the placed design to this document with
``scripts/check_floorplan.py``.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - work
   * - (outline)
     - sizes and origins of every level, from the lane and page manager netlists
   * - floorplan
     - die and core, tracks, macros or partitions, pins, channel blockages, taps and end caps
   * - scan_swap
     - flip-flops to scan flops
   * - power
     - supply grid
   * - global_place
     - first global placement, without timing
   * - scan_stitch
     - chains by location
   * - place
     - timing-driven global placement, electrical and setup repair, detailed placement, and a global route for
       the congestion estimate, which is not kept
   * - cts
     - a clock buffer beside each SRAM clock pin, the clock trees, the constraints read again with the tree,
       setup and hold repair at the slow and fast corners, detailed placement
   * - global_route
     - global route, electrical, setup and hold repair on the routed wires, the boundary registers' early clock
       leaves moved (``route_register_groups``, Clocking), incremental route
   * - route
     - detailed route and fill
   * - eco
     - repair on the extracted wires of the routed design: hold buffers that a near-critical path no longer needs
       removed (top), the routed repair, the top's port buffers on hold cells within 40 ps of setup moved to their
       faster twins of the same outline while hold keeps its margin (``eco_port_hold_cell_margin``), SLVT twins on
       paths that still miss, then the final database, netlist and SPEF (``final.*``)
   * - views
     - a partition's abstract (``LEVEL.lef``) and its timing views (``LEVEL_slow.lib``, ``_typical``, ``_fast``)
   * - gds
     - ``final.gds``, the routed DEF merged with the kit's cell layouts and the partitions' own

The place stage keeps SLVT cells out of repair, because at most 32% of the cells may be SLVT. The placement
density is 0.65 in the partitions and 0.60 at the top. A top placed at 0.45 spread the hub logic over the band
but missed timing on twice as many ends (1,181 against 610), and its global route did not overflow less.

The trees are built from LVT buffers with a skew limit of 30 ps, and their wires are estimated as M5 wires. The
SRAMs would otherwise be clocked about 150 ps before the registers on a branch of their own, so each one gets a
clock buffer 3 um off its pin edge before the tree is built, which the tree balances like a register. Hold is
repaired with a margin of 10 ps, and the kit's hold buffers (``HB*``) may be used. The global route cuts the
capacity of every layer by 0.10. The route stage refuses a global route that overflows or misses setup by more
than 68 ps, a tenth of the period.

Each timing view is written in a session with that corner's libraries alone, because with several corners
loaded every view gets the slow clock-to-output. The constraints are read without their ``set_driving_cell``
lines, which the model would add to every arc. The views come from the routed database and its SPEF. Until a
partition meets the route stage's bar, ``VIEW_SOURCE_LEVEL=global_route`` writes them from the global route, so
that the top can be tried, and the top's timing is then only an estimate. The GDS merge leaves the fakeram
macros as empty cells, since the kit has no layout for them (``GDS_ALLOW_EMPTY``), and fails on any other cell
without a layout.

Results
-------

Slack is taken at the slow corner with ideal clocks and wires estimated from the placement. The overflow and the
share of the die above full routing demand come from the global route that the place stage runs for the estimate,
as its log (``place_route.log``) gives them.

.. list-table:: Placement (run P5)
   :header-rows: 1

   * - level
     - cells
     - utilization
     - WNS (ps)
     - TNS (ps)
     - failing ends
     - SLVT
     - global route overflow (tracks)
     - die above full routing demand
   * - lane
     - 36,826
     - 62.7%
     - -181.6
     - -13,490
     - 317
     - 4.5%
     - 4
     - 6.6%
   * - page manager
     - 6,930
     - 61.5%
     - -14.7
     - -89
     - 13
     - 2.0%
     - 1
     - 4.4%
   * - top
     - 27,686
     - 70.6%
     - -182.7
     - -14,415
     - 610
     - 0.5%
     - 118
     - 5.3%

The top's utilization counts the partitions as macros. Its slack leaves out the paths into and out of the
partitions, which have no timing views yet. The worst paths start at input ports with ten or more gates behind
them: ``axi_w_ready`` and ``axi_ar_ready`` to the write-back SRAMs' enables and the prefetcher's counters in the
lane, and ``axi_bvalid`` and ``axi_bid`` to the hub's write counters at the top. In the page manager, the prepared
descriptor path of the feedback unit misses by 15 ps.
The top's tightest places lie in the hub band where the channels between lanes meet it.
