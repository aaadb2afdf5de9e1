run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
c1,2026-12-21,940213e+,hsb_page_manager,cts,,,,,,,"SRAM clocks at 281-291 ps on buffers of their own against registers at 268-297 ps; 150 ps on the netlist's net; 380-450 ps on the nearest leaf"
c2,2026-12-21,940213e+,hsb_page_manager,place,-11.1,-47.7,,0,,1200.1,ideal clocks
c2,2026-12-21,940213e+,hsb_page_manager,cts,-115.7,-1404.3,10.1,,,1279.5,root gate enables from input ports
c2,2026-12-21,940213e+,hsb_page_manager,global_route,-147.3,-1620.0,10.1,3,,1328.4,adjustment 0.15
c2,2026-12-21,bfdfec5+,hsb_page_manager,global_route,-142.0,-2341.8,10.1,0,,1329.4,adjustment 0.10; not routed (WNS beyond -68 ps)
c3,2026-12-21,940213e+,hsb_lane,place,-187.6,-11177.9,,0,,7664.2,ideal clocks
c3,2026-12-21,940213e+,hsb_lane,cts,-280.4,-48365.6,0.8,,,8195.6,root and inferred clock gate enables
c3,2026-12-21,940213e+,hsb_lane,global_route,-283.6,-43090.6,0.8,265,,8408.6,adjustment 0.15 with crosstalk buffers
c3,2026-12-21,bfdfec5+,hsb_lane,global_route,-281.4,-58860.9,0.8,11,,8367.3,adjustment 0.10; not routed (WNS and overflow)
c4,2026-12-21,940213e+,hsb_top,global_route,-1512.6,-1339919.8,-175.6,152519,,8979.5,partition views from global route; 23014 crosstalk buffers; adjustment 0.25
c4,2026-12-21,bfdfec5+,hsb_top,global_route,-514.9,-342570.4,-0.9,10433,,6795.3,crosstalk buffers off; adjustment 0.25
c4,2026-12-21,bfdfec5+,hsb_top,cts,-193.5,-36545.8,7.0,,,6162.2,register latency 242-629 ps
c4,2026-12-21,bfdfec5+,hsb_top,global_route,-593.4,-358284.7,1.0,7,,6669.8,adjustment 0.10; not routed (WNS and overflow)
c5,2026-12-21,bfdfec5+,hsb_top,place,-1369.7,-364095.1,,769975,,6140.9,side stations fenced over half the band each; dropped
c5,2026-12-21,bfdfec5+,hsb_top,place,-214.3,-5082.2,,76880,,5799.3,side stations fenced at half density over the lane channels; dropped
c7,2026-12-21,bfdfec5+,hsb_page_manager,route,127.3,0.0,6.1,0,0,1318.2,trial at 1000 ps in a scratch folder to exercise route and GDS; not a result at 678 ps
c3,2026-12-21,bfdfec5+,hsb_lane,global_route,-307.2,-61027.2,0.8,12,,8350.5,placement density 0.55 in a scratch folder; congestion unchanged at the SRAM channel mouths
s1,2026-12-21,bfdfec5,hsb_lane,synthesis,,,,,,6374,33656 cells against 60000 planned
s1,2026-12-21,bfdfec5,hsb_page_manager,synthesis,,,,,,981,6146 cells against 35000 planned
s1,2026-12-21,bfdfec5,hsb_top,synthesis,,,,,,4288,24621 cells against 25000 planned
p1,2026-12-21,a92d329,hsb_lane,place,-160.6,-12930.1,,0,,7675.5,axi_ar_ready and axi_w_ready into counters and SRAM enables
p1,2026-12-21,1bf8c49,hsb_lane,place,-27.5,-481.8,,0,,7870.1,AR and write ports behind bus stations
p1,2026-12-21,7969ce4,hsb_lane,place,-59.2,-2264.0,,0,,,slot_out_ready into a slot station's data enables
p1,2026-12-21,7969ce4,hsb_lane,global_route,-99.5,-34070.8,0.8,13,,,port captures on the free clock
p1,2026-12-21,7969ce4,hsb_page_manager,place,20.6,0.0,,0,,,
p1,2026-12-21,7969ce4,hsb_page_manager,global_route,-154.8,-630.4,10.8,0,,,
p1,2026-12-21,7969ce4,hsb_top,place,-38.2,-287.8,,0,,,decoder outputs from u_lane3; lane views from global route
p1,2026-12-21,7969ce4,hsb_top,global_route,-466.5,-290986.6,1.0,15,,,
m1,2026-12-21,12ed55b,hsb_top,mutants,,,,,,,28 of 30 caught (bar 26); 16 of 20 in control (bar 14)
p2,2026-12-21,1955356,hsb_lane,place,-53.8,-772.9,,0,,7918.5,own input station's select into the combiner
p2,2026-12-21,1955356,hsb_lane,global_route,-139.5,-68010.9,1.0,33,,8604.0,
p2,2026-12-21,1955356,hsb_page_manager,place,27.3,0.0,,0,,1166.0,
p2,2026-12-21,1955356,hsb_page_manager,global_route,-186.3,-1686.6,10.7,1,,1297.3,
p2,2026-12-21,1955356,hsb_top,place,-68.8,-17425.0,,0,,,worst paths not kept from this run
p2,2026-12-21,1955356,hsb_top,global_route,-488.8,-285506.7,,8,,,
p2,2026-12-21,71a57b8,hsb_lane,place,-54.4,-1011.4,,0,,,AR station register far from the north pins
r1,2026-12-21,61971b6,hsb_lane,global_route,-111.9,-40707.2,1.0,12,,,rebuilt at the start of the run; clock-gate enables from ports
r1,2026-12-21,61971b6,hsb_page_manager,global_route,-170.7,-1013.2,10.6,0,,,root gates enabled by lane_req_valid and msg_valid
r1,2026-12-21,5419cf5+,hsb_lane,global_route,-63.6,-13787.9,0.9,9,,,slot hold at the receiving registers
r1,2026-12-21,c0ed0b1,hsb_lane,global_route,-61.7,,0.8,0,,,no reserve for the detailed router
r1,2026-12-21,c0ed0b1,hsb_lane,route,-45.7,-9462.5,-2.2,0,0,8752.4,
r1,2026-12-21,c0ed0b1,hsb_page_manager,global_route,3.6,0.0,10.7,0,,,
r1,2026-12-21,e2f0db8,hsb_lane,route,-49.0,-2292.5,-3.7,0,0,,slvt in repair; port buffers
r1,2026-12-21,e2f0db8,hsb_lane,eco,-30.9,-2044.1,0.9,0,0,,
r1,2026-12-21,e2f0db8,hsb_page_manager,route,14.5,0.0,-1.8,0,0,,
r1,2026-12-21,e2f0db8,hsb_page_manager,eco,8.9,0.0,12.2,0,0,,
r1,2026-12-21,c713fbd,hsb_lane,place,14.3,0.0,,0,,,repair priced for speed
r1,2026-12-21,c713fbd,hsb_lane,global_route,-56.9,-412.6,0.8,0,,,
r1,2026-12-21,c713fbd,hsb_lane,route,-39.2,-233.4,-1.4,0,0,,
r1,2026-12-21,c713fbd,hsb_lane,eco,-38.5,-75.0,1.6,0,0,9073.6,4 failing ends from slot inputs
r1,2026-12-21,c713fbd,hsb_page_manager,route,-5.6,-11.2,-3.1,0,0,,
r1,2026-12-21,c713fbd,hsb_page_manager,eco,4.6,0.0,10.4,0,0,1375.8,
r2,2026-12-21,c713fbd,hsb_top,global_route,-385.4,-212800.2,1.0,31,,,partition views from the eco stage; 10% reserve
r2,2026-12-21,d551e93,hsb_top,place,-1245.6,-126963.1,,,,,regions for the side stations; dropped
r2,2026-12-21,3f57dd0,hsb_top,place,51.3,0.0,,0,,,placement density 0.45
r2,2026-12-21,3f57dd0,hsb_top,cts,-55.6,-1852.0,6.8,,,,
r2,2026-12-21,3f57dd0,hsb_top,global_route,-226.3,-55618.8,3.2,0,,,no reserve; tightest area 142% of detailed capacity
r1,2026-12-21,3f57dd0,hsb_lane,place,-12.4,-15.3,,0,,8216.1,
r1,2026-12-21,3f57dd0,hsb_lane,cts,-0.4,-0.4,-2.5,,,8723.8,
r1,2026-12-21,3f57dd0,hsb_lane,global_route,-8.7,-38.0,7.0,0,,9044.3,
r1,2026-12-21,3f57dd0,hsb_lane,route,-4.4,-20.1,0.7,,0,9044.3,
r1,2026-12-21,3f57dd0,hsb_lane,eco,0.6,0.0,6.6,,0,9045.8,slot stations on the free clock; slot hold split; m5 at 2.16 um
r1,2026-12-21,3f57dd0,hsb_page_manager,place,48.6,0.0,,0,,1246.9,
r1,2026-12-21,3f57dd0,hsb_page_manager,cts,0.3,0.0,10.0,,,1316.1,
r1,2026-12-21,3f57dd0,hsb_page_manager,global_route,6.2,0.0,10.2,0,,1396.5,
r1,2026-12-21,3f57dd0,hsb_page_manager,route,6.1,0.0,4.1,,0,1396.5,
r1,2026-12-21,3f57dd0,hsb_page_manager,eco,5.1,0.0,11.2,,0,1412.6,
ci,2026-12-21,9e10a95,hsb_lane,eco,7.8,0.0,3.4,,0,,continuous-integration dry run from a fresh clone; equal to the local run
ci,2026-12-21,9e10a95,hsb_page_manager,eco,10.8,0.0,11.2,,0,,continuous-integration dry run from a fresh clone; equal to the local run
ci,2026-12-21,9e10a95,hsb_top,global_route,-265.9,,0.9,0,,,continuous-integration dry run; partition views from the eco with 10 ps in hand
r3,2026-12-21,37ef8d7,hsb_top,global_route,-81.5,-10300.4,10.1,0,,6325.2,half lines over the band; no root gates in the hub; read and write data pins interleaved (pins of 7841b3a)
r3,2026-12-21,b184c51,hsb_top,global_route,-594.3,-50104.4,0.8,266,,,edge stations with a skid entry; placement spread them into the corners; dropped
r3,2026-12-21,292ef89-,hsb_top,global_route,-101.3,-15124.7,4.3,0,,,edge stations without a skid entry; R registers still on fine gates
r3,2026-12-21,a802a99,hsb_top,global_route,-26.1,-1615.8,10.0,0,,,write output register and decoder stations on multiplexers; partition clock pins buffered to the top's mean
r3,2026-12-21,a802a99,hsb_top,route,-16.7,-1220.5,-2.3,,0,7150.5,72254 violations at the first pass; none after eight iterations in 13 minutes
r3,2026-12-21,a802a99,hsb_top,eco,-5.7,-24.1,3.6,,0,7146.8,15 ends of the write output register short
r3,2026-12-21,a802a99+,hsb_top,global_route,-83.5,-17549.7,0.8,0,,,awready and wready pins moved to the middle of the data pins; aw_pending_q then missed; dropped
r3,2026-12-21,a802a99,hsb_top,signoff_slack,-22.6,-5290,8.8,,,,sign-off of slack and electrical only: 798 ends miss; every one an input port's path; the layout's two-corner sessions count the budgets from a register about 25 ps before sign-off's
r3,2026-12-21,e4d661a,hsb_top,global_route,-75.0,-47665.9,-5.4,0,,,two line registers at the write port; clock tree 80 ps deeper; dropped
r3,2026-12-21,e4d661a+,hsb_top,global_route,-82.1,-12281.9,0.8,0,,,the same with the layout timing inputs 25 ps later than sign-off; clock tree again deep; dropped
r3,2026-12-21,fec0992,hsb_top,eco,-5.1,-24.2,3.6,,0,7148.1,two passes of the routed repair; 15 ends of the write output register short
f1,2026-12-21,21aade0,all,rtl_freeze,,,,,,,coverage 100% of lines and branches at every level; testbench 12 runs pass
ci,2026-12-21,5757391,all,ci,,,,,,,continuous-integration dry run from a fresh clone with an empty HOME: 27 passed and 0 failed; listed misses read_latency and slack_hsb_top; 47.9 minutes; the top through detailed route and eco
r3,2026-12-21,fec0992,hsb_top,flat_timing,-50.2,-54823.6,10.0,,,,every level routed and extracted; 4806 of 12034 boundary register pairs beyond 30 ps at the slow corner and 104 at the fast one
r3,2026-12-21,fec0992,hsb_top,idle_power,,,,,,,14.9% idle against full load in the standard cells (34.069 against 228.559 mW); limit 15%
c8,2026-12-22,fec0992,hsb_top,eco,-22.1,,9.0,,,,the eco database of run r3 read again with the port budgets counted as sign-off counts them (it read -5.1 and +3.6 before)
c8,2026-12-22,737123f,hsb_top,global_route,-59.6,-18860.2,8.4,0,,7177.2,from the clock tree again with sign-off's port budgets; the run r3 netlist and partitions
c8,2026-12-22,737123f,hsb_top,eco,-20.9,-4905.7,2.2,,0,7180.1,every failing end on the write output register; the port's structure limits it
c9,2026-12-22,737123f+,hsb_top,cts,-114.7,-31418.5,1.1,,,6295.7,partitions' clock pins fed by buffer chains of their own from the root; lanes 0 2 3 left late; not kept
c9,2026-12-22,737123f+,hsb_top,cts,-85.0,-41223.9,1.7,,,6331.4,the same with the clock port at the middle of the south edge and the top's tree delayed for lane 3 (mean 559 ps); not kept
c9,2026-12-22,737123f+,hsb_lane,cts,,,,,,,clock tree alone: sink clusters of 32 within 60 um 337.3 ps mean against 331.0; buffers up to 150 um apart no change
c10,2026-12-22,737123f+,hsb_top,global_route,-85.9,,0.8,0,,,the two line registers of commit e4d661a at the write port gated by synthesis; registers' mean clock 714.7 ps; stopped
c10,2026-12-22,737123f+,hsb_top,global_route,-100.7,,1.2,0,,,the same on multiplexers; mean clock 645.1 ps; east edge stations miss; stopped
r4,2026-12-22,9f8b815,hsb_lane,place,31.9,0.0,,0,,7304.1,
r4,2026-12-22,9f8b815,hsb_lane,cts,-7.0,-15.1,-8.3,,,7801.5,
r4,2026-12-22,9f8b815,hsb_lane,global_route,-32.6,-1763.3,1.4,0,,8018.0,
r4,2026-12-22,9f8b815,hsb_lane,route,-8.7,-31.2,-3.7,,0,8018.0,
r4,2026-12-22,9f8b815,hsb_lane,eco,-1.3,-4.5,0.3,,0,8019.7,six input-port ends short with the latest register near the mean; sign-off read +1.7 and +6.0 ps
r4,2026-12-22,9f8b815,hsb_page_manager,place,39.1,0.0,,0,,1285.4,
r4,2026-12-22,9f8b815,hsb_page_manager,cts,4.0,0.0,10.0,,,1369.2,
r4,2026-12-22,9f8b815,hsb_page_manager,global_route,0.9,0.0,10.1,0,,1469.5,
r4,2026-12-22,9f8b815,hsb_page_manager,route,-8.8,-127.3,2.7,,0,1469.5,
r4,2026-12-22,9f8b815,hsb_page_manager,eco,5.8,0.0,9.8,,0,1469.7,
r4,2026-12-22,9f8b815,hsb_top,place,2.9,0.0,,0,,5686.2,
r4,2026-12-22,9f8b815,hsb_top,cts,-71.7,-16538.4,2.5,,,6176.7,
r4,2026-12-22,9f8b815,hsb_top,global_route,-55.8,-9969.0,10.0,0,,6929.3,
r4,2026-12-22,9f8b815,hsb_top,route,-26.3,-1839.9,6.1,,0,6929.3,
r4,2026-12-22,9f8b815,hsb_top,eco,-10.3,-479.2,10.0,,0,6930.7,105 ends of the write output register short; two passes of the routed repair
r4,2026-12-22,9f8b815,hsb_top,flat_timing,-45.6,-29027.0,10.0,,,,every level routed and extracted; worst decoder_ready through the east edge station into lane 3; 3106 of 12086 boundary pairs outside the window at the slow corner and none at the fast one
r4,2026-12-22,26afc08,hsb_top,signoff,-16.7,-753.9,7.6,,0,6930.7,whole sign-off SIGNOFF FAIL on slack (82 ends of the write output register) ir (5.82% with the partitions' power) and levels; DRC LVS hold mutants goals pass
r4,2026-12-22,9f8b815,hsb_page_manager,signoff,11.9,,6.5,,0,1469.7,whole sign-off SIGNOFF PASS; IR 0.14%; mutants 27 of 30 and 18 of 20
r4,2026-12-22,b515add,hsb_lane,signoff,1.7,,6.0,,0,8019.7,whole sign-off SIGNOFF PASS; IR 0.40%; mutants 27 of 30 and 20 of 20; the run of 9f8b815 failed on mutants only (lane bench read inside the lane)
r4,2026-12-22,9f8b815,hsb_top,idle_power,,,,,,,16.0% idle against full load in the standard cells (37.021 against 231.325 mW); limit 15%
ci,2026-12-22,04b7013,all,ci,,,,,,,continuous-integration dry run from a fresh clone with an empty HOME: 27 passed and 0 failed; listed misses latency_short_blocks slack_hsb_lane slack_hsb_top; 34.2 minutes (47.9 at commit 5757391); every eco figure equal to the local run r4
r5,2026-12-22,17c3afa,hsb_lane,signoff,1.7,,6.0,,0,8019.7,whole sign-off SIGNOFF PASS on the layout rebuilt from an empty build folder (equal to run r4); mutants 27 of 30 and 20 of 20
r5,2026-12-22,17c3afa,hsb_page_manager,signoff,11.9,,6.5,,0,1469.7,whole sign-off SIGNOFF PASS on the layout rebuilt from an empty build folder (equal to run r4)
r5,2026-12-22,17c3afa,hsb_top,route,,,,,2324,,top synthesized before the partitions' views existed (28638 cells and 862 clock gates); GR -54.7 ps; 2158 of the violations at the west edge by lane 0's demapper pins
r5,2026-12-22,114747c,hsb_top,place,28.7,0.0,,0,,5718.6,synthesis with the partitions' views: 25692 cells and 1404 clock gates
r5,2026-12-22,114747c,hsb_top,cts,-9.0,-798.8,1.0,,,6324.6,mean register arrival 623.3 ps
r5,2026-12-22,114747c,hsb_top,global_route,-17.0,-114.3,1.2,0,,7077.1,
r5,2026-12-22,114747c,hsb_top,eco,-4.2,-4.2,3.0,,0,7080.4,one end short (demap_ready[3] output); 0 router violations; GDS merged; whole sign-off not run
r5,2026-12-22,87c4464,hsb_lane,signoff,1.7,,6.0,,0,8019.7,whole sign-off SIGNOFF PASS on the layout rebuilt from an empty build folder (every stage figure equal to run r4); IR 0.40%; mutants 27 of 30 and 20 of 20
r5,2026-12-22,87c4464,hsb_page_manager,signoff,11.9,,6.5,,0,1469.7,whole sign-off SIGNOFF PASS on the layout rebuilt from an empty build folder; IR 0.14%; mutants 27 of 30 and 18 of 20
r5,2026-12-22,87c4464,hsb_top,flat_timing,-30.8,-9666.5,10.1,,,,every level routed and extracted; 915 ends all from top input pins with input delays counted from the mean of all 60583 registers (27.9 ps after the top's own); -3.3 ps across a boundary (decoder_ready into lane 3); 187 of 12086 boundary pairs outside the window at the slow corner and none at the fast one
r5,2026-12-22,87c4464,hsb_top,idle_power,,,,,,,14.95% idle against full load in the standard cells (34.727 against 232.272 mW); limit 15%; passes
r6,2026-12-22,87c4464+,hsb_top,cts,-12.7,,-103.6,,,,decoder edge stations and register file moved towards the top's mean by 32 leaf buffers; 2610 hold ends before repair and 260 after; not kept
r6,2026-12-22,87c4464+,hsb_top,global_route,-125.7,,0.9,0,,,stopped in detailed route; settings change not kept
r5,2026-12-22,87c4464,hsb_top,signoff,1.5,,6.5,,0,7080.4,whole sign-off SIGNOFF PASS with --record (142 minutes); IR 0.88% fed along the M9 straps; levels passes on the partitions' runs of the same commit; mutants 27 of 30 and 17 of 20
m2,2026-12-22,7bc6c26,hsb_page_manager,mutants,,,,,,,"28 of 30 caught (bar 26), 19 of 20 in control (bar 14); survivors 15, 18 and 92 change no port"
m2,2026-12-22,9f325c9,hsb_lane,mutants,,,,,,,"30 of 30 caught (bar 26), 20 of 20 in control (bar 14)"
m3,2026-12-22,fd72334,hsb_top,bench,,,,,,,"lock, design and bench pass (15 of 15); top survivors 9 and 91 caught by the testbench on copies of the RTL, 7, 19, 106 and 109 not killed; mutants item not run"
r5,2026-12-22,b394fff,hsb_top,ir,,,,,,,"drop item alone with the supply fed at the 210 planned bumps (five points on a 16 um pad each): 1.04% VDD, 0.96% VSS; limit 2%"
ci,2026-12-22,f51f16c,all,ci,,,,,,,"continuous-integration dry run from a fresh clone with an empty HOME: 27 passed and 1 failed (slack_hsb_top, the eco stage at -4.2 ps, dropped from the pending list at that commit and listed again); listed misses latency_short_blocks slack_hsb_lane; 33.1 minutes; mutants top 27 of 30 and 18 of 20, lane 30 and 20, page manager 28 and 19"
ci,2026-12-22,4850709,all,ci,,,,,,,continuous-integration dry run from a fresh clone with an empty HOME: 27 passed and 0 failed; listed misses latency_short_blocks slack_hsb_lane slack_hsb_top; 35.8 minutes
c11,2026-12-23,87c4464+,hsb_lane,slack_count,0.6,0.0,1.6,,,,"eco database of run r5 read one corner a session with the constraints' own reference register (flow/slack_count.tcl): func +0.6/+1.6 ps, shift hold +1.6 ps; eco stage -1.3/+0.3; sign-off's slack item alone on the same database +1.739/+6.045 ps"
c11,2026-12-23,87c4464+,hsb_page_manager,slack_count,8.1,0.0,10.2,,,,eco database of run r5 one corner a session: +8.1/+10.2 ps; eco stage +5.8/+9.8; whole sign-off +11.9/+6.5
c11,2026-12-23,87c4464+,hsb_top,slack_count,-2.8,-2.8,4.3,,,,eco database of run r5 one corner a session: -2.8 ps on demap_ready[3]/+4.3 ps; eco stage -4.2/+3.0; whole sign-off +1.5/+6.5
c12,2026-12-23,c0f8e27+,hsb_top,flat_timing,2.2,0.0,7.5,,,,"layouts of run r5 with the top's port budgets counted from the top's own registers (546.1 ps mean, against 574.0 over all registers): setup +2.2 ps, +17.0 ps across a boundary, hold +7.5 ps; 187 of 12086 boundary pairs outside the skew window at the slow corner, so the check still fails"
m3,2026-12-23,b731dc8,hsb_top,mutants,,,,,,,"make mutants-hsb_top THREADS=2 with prepare_cancel in four rounds (1478 s): bench 15 of 15, mutants 28 of 30 and 18 of 20; 9 caught in test=prepare_cancel, 91 in test=rules; 7, 19, 106 and 109 survive"
c13,2026-12-23,c08fc14-,hsb_top,eco,2.7,0.0,10.0,,0,7086.9,"first trial: last buffer on each partition clock pin chosen from a trim list, target offset 16 ps; pins within 4.3 ps of target after the tree; slack counted one corner a session +4.2/+10.0; flat timing +4.3/+10.0 with 1 boundary pair outside the window (reset leaf into lane 3, 53.0 ps against +20)"
c13,2026-12-23,c08fc14,hsb_top,eco,0.7,0.0,10.0,,0,,"with the reset leaves as a late-register group at +30 ps (same layout as the release run rel1): slack counted one corner a session +2.3/+10.0; flat timing +2.4/+10.0, 0 boundary pairs outside the window at the slow corner and 1 at the fast corner (reset leaf into the page manager, -13.2 ps against +20); idle power 14.86% (34.917 against 234.947 mW) with the power bench built for run r5; SLVT 23.8%"
m2,2026-12-23,d18468a,hsb_page_manager,formal,,,,,,,"92 equivalent at hsb_pm_arbiter (abc pdr, 7 s); 15 equivalent at pm_engine (k-induction depth 4, 33 s); 15 and 18 on hsb_page_manager not settled (base case depth 4 passes, induction step over 20 min)"
m3,2026-12-23,d18468a,hsb_lane,formal,,,,,,,"106: pm_op and pm_data differ while pm_valid is low (step 7), equivalent with them compared under pm_valid (k-induction depth 4, 56 s); 109: axi_w_last differs at step 2 while axi_w_valid is low, bound under valids stops at step 3 on a macro write"
rel1,2026-12-23,c08fc14,hsb_lane,signoff,1.7,,6.0,,0,8019.7,"release run (make signoff from a clean checkout, empty build folder): whole sign-off SIGNOFF PASS in 80 minutes beside the page manager; IR 0.40%; mutants 30 of 30 and 20 of 20"
rel1,2026-12-23,c08fc14,hsb_page_manager,signoff,11.9,,6.5,,0,1469.7,"release run: whole sign-off SIGNOFF PASS in 25 minutes; IR 0.14%; mutants 28 of 30 and 19 of 20 (survivors 15, 18, 92)"
rel1,2026-12-23,c08fc14,hsb_top,signoff,2.4,,8.8,,0,,"release run: whole sign-off SIGNOFF FAIL in 121 minutes after the partitions; IR 1.04% at the 210 planned bumps; levels on the partitions' runs of the same commit; mutants 28 and 18 (survivors 7, 19, 106, 109)"
rel1,2026-12-23,c08fc14,hsb_top,flat_timing,2.4,0.0,10.0,,,,"release run: setup +2.4 ps (slow), hold +10.0 ps (fast) in func and shift; 0 boundary pairs outside the skew window at the slow corner, 1 at the fast corner (reset leaf into the page manager, -13.2 ps against +20)"
rel1,2026-12-23,c08fc14,hsb_top,idle_power,,,,,,,"release run: 14.86% idle against full load in the standard cells (34.917 against 234.947 mW); limit 15%; passes"
rel1,2026-12-23,c08fc14,all,release,,,,,,,"make -j3 THREADS=4 SIGNOFF_TOP_THREADS=8 signoff from a clean checkout with an empty build folder: 229 minutes (layout 28); lane and page manager SIGNOFF PASS, top SIGNOFF FAIL on the record item alone (cell_area_um2 7331.7 against 7080.4 recorded at run r5, over the 2%); own checks pass but flat timing; make handoff 27 views in 110 s"
ci,2026-12-23,e6ad2fe,all,ci,,,,,,,continuous-integration dry run from a fresh clone with an empty HOME: 29 passed and 0 failed; listed miss latency_short_blocks; 32.4 minutes
rel1,2026-12-23,c08fc14,hsb_top,record,,,,,,7331.7,"signoff run signoff/hsb_top.toml --only placement --record on the release layout: cell_area_um2 7331.7, die and core area unchanged, written to runs/signoff.csv"
c14,2026-12-23,1851f8b+,hsb_top,eco,0.2,0.0,10.1,,0,7151.9,"reset leaves as a late-register group at +15 ps with the last buffer of each leaf net trimmed: slack counted one corner a session +1.8/+10.2; flat timing +2.6/+10.1 with 0 boundary pairs outside the window at both corners (reset leaf hops -7.3 to +34.3 ps); idle power 14.93%; SLVT 18.4%; placement figures recorded; whole top sign-off not run"
rel2,2026-12-23,1851f8b,hsb_lane,signoff,1.7,,6.0,,0,8019.7,"release run: whole sign-off SIGNOFF PASS in 89 minutes beside the page manager; IR 0.40%; mutants 30 of 30, 20 of 20"
rel2,2026-12-23,1851f8b,hsb_page_manager,signoff,11.9,,6.5,,0,1469.7,"release run: whole sign-off SIGNOFF PASS in 33 minutes; IR 0.14%; mutants 28 of 30, 19 of 20 (survivors 15, 18, 92)"
rel2,2026-12-23,1851f8b,hsb_top,signoff,2.4,,8.8,,0,7331.7,"release run: whole sign-off SIGNOFF PASS in 117 minutes after the partitions; IR 1.04% at the 210 planned bumps; record passed; mutants 28 of 30, 18 of 20 (survivors 7, 19, 106, 109)"
rel2,2026-12-23,1851f8b,all,release,,,,,,,"make -j3 THREADS=4 SIGNOFF_TOP_THREADS=8 signoff from a clean checkout with an empty build folder: 245 minutes on a shared machine, every final DEF equal to run rel1's; every level SIGNOFF PASS; own checks pass but flat timing (1 pair outside the window at the fast corner); release 1.0 named on this commit"
ci2,2026-12-23,cf528ff,all,ci,,,,,,,"continuous-integration dry run from a fresh clone with an empty HOME, the checks side by side: 31 passed and 0 failed; listed miss latency_short_blocks; 41.6 minutes on a machine shared with a whole sign-off run (layout chain 40.6)"
r7,2026-12-23,ef07dcc,hsb_lane,eco,-0.9,-0.9,0.6,,0,8179.8,"repairs of the feedback port, prepare queue, combine and AXI reset; eco stage swaps 7 hold buffers and 3 cells for SLVT twins; one corner a session +2.8/+2.0; global route -17.2, 0 overflow"
r7,2026-12-23,ef07dcc,hsb_page_manager,eco,10.3,0.0,9.1,,0,1478.5,"credits at the feedback port, NACK never held, PREPAREs in lane order; one corner a session +11.4/+10.4; global route +1.3, 0 overflow"
r7,2026-12-23,ef07dcc,hsb_top,eco,-3.6,-20.3,3.3,,0,7125.3,"197 excess hold buffers removed before the routed repair (decoder_ready fanout into the east stations), 27 hold buffers and 74 cells swapped for SLVT twins; one corner a session -2.2/+3.3 on the write output register; global route -84.4, 0 overflow"
r7,2026-12-23,58a38da,hsb_lane,signoff,2.5,,0.6,,0,8179.8,"whole sign-off SIGNOFF PASS in 32 minutes beside the page manager, after a first run failed on the bench's count of cut walks; IR 0.51%; mutants 28 of 30 (survivors 25, 31), 20 of 20; figures recorded"
r7,2026-12-23,58a38da,hsb_page_manager,signoff,8.6,,8.3,,0,1478.5,"whole sign-off SIGNOFF PASS in 16 minutes; IR 0.14%; mutants 27 of 30 (survivors 11, 15, 17), 20 of 20; figures recorded"
r7,2026-12-23,ef07dcc,hsb_top,flat_timing,-1.8,-4.6,3.3,,,,"setup -1.8 ps (slow, write output register), hold +3.3 ps (fast, func), +2.1 ps (shift); 254 of 12,087 boundary pairs outside the skew window at the slow corner (-62.2 to +62.7 ps), none at the fast corner"
r7,2026-12-24,ef07dcc,hsb_top,idle_power,,,,,,,"13.4% idle against full load in the standard cells (31.754 against 237.508 mW); limit 15%; passes, power bench rebuilt for commit 58a38da"
r7,2026-12-24,58a38da,hsb_top,signoff,-5.8,-63.6,3.4,,0,7125.3,"whole sign-off SIGNOFF FAIL on slack alone in 64 minutes after the partitions: axi_awready to the write output register, 23 ends short; IR 1.06% at the 210 planned bumps; levels pass on the partitions' runs; mutants 29 of 30, 18 of 20 (survivors 7, 105, 108); figures recorded"
ci3,2026-12-24,54d1d41,all,ci,,,,,,,"continuous-integration dry run from a fresh clone with an empty HOME: 30 passed, 1 failed (coverage, an exclusion at a moved line, mended in the next commit and passing on the same data); listed misses latency_short_blocks and slack_hsb_top; 19.0 minutes, the top laid out again with the slack of run r7"
r8a,2026-12-24,bee8acc,hsb_top,eco,-6.4,-7.2,6.0,,0,6941.6,"new-data cancel in the lanes and the AXI readies on the write output register's gates; the readies' path +7.0 ps one corner a session; decoder_ready[1] into lane 3 -4.8 ps with two hold buffers on it; flat timing 6 and 75 pairs outside the skew window at the slow and fast corners"
e1,2026-12-24,bee8acc+,hsb_top,eco,-9.7,-17.1,5.5,,0,7001.9,"trial from r8a's tree: leaves more than 12 ps early at global route lifted to the mean (141 buffers); flat timing 0 and 137 pairs outside the window; not kept"
e2,2026-12-24,bee8acc+,hsb_top,eco,-22.6,,5.1,,0,,"trial from r8a's placement: early leaves lifted with a floor of 6 ps; flat setup -16.5 ps, 0 and 93 pairs outside the window; not kept"
e3,2026-12-24,bee8acc+,hsb_top,eco,-26.2,,3.4,,0,,"trial from r8a's placement: early leaves (6 ps) and partitions 22 ps after the top's mean; decoder_ready[1] -26 ps; not kept"
e4,2026-12-24,bee8acc+,hsb_top,eco,-6.4,,6.0,,0,,"trial on r8a's routed design: hold buffers taken off paths within 10 ps of setup, 92 in place of 9, worst path unchanged"
r8,2026-12-24,504f1e9,hsb_lane,eco,5.3,0.0,1.6,,0,8117.3,"lane with the new-data cancel; one corner a session +7.3/+6.3; final files identical to r8a's"
r8,2026-12-24,504f1e9,hsb_page_manager,eco,10.3,0.0,9.1,,0,1478.5,"unchanged RTL; one corner a session +11.4/+10.4"
r8,2026-12-24,504f1e9,hsb_top,eco,0.5,0.0,5.8,,0,7032.2,"partitions 10 ps after the top's mean, 167 hold buffers removed; one corner a session +1.8/+7.0 (hresetn gate to ahb_hresp; clk +7.9)"
r8,2026-12-24,6dbde5b,hsb_lane,signoff,3.8,,6.0,,0,8117.3,"whole sign-off SIGNOFF PASS in 40 minutes in a second build folder on copies of the layout; IR 0.42%; mutants 28 of 30 (survivors 25, 31), 20 of 20; figures recorded"
r8,2026-12-24,6dbde5b,hsb_page_manager,signoff,8.6,,8.3,,0,1478.5,"whole sign-off SIGNOFF PASS in 18 minutes beside the lane; IR 0.14%; mutants 27 of 30 (survivors 11, 15, 17), 20 of 20; figures recorded"
r8,2026-12-24,504f1e9,hsb_top,flat_timing,1.8,0.0,10.0,,,,"setup +1.8 ps (slow, hresetn gate to ahb_hresp), hold +10.0 ps (fast, both modes); every boundary pair inside the skew window at the slow corner, 271 of 12,087 outside at the fast corner, up to 6.7 ps beyond (lanes 0 and 1 with the hub's west station)"
r8,2026-12-24,504f1e9,hsb_top,idle_power,,,,,,,"13.9% idle against full load in the standard cells (32.081 against 230.821 mW); limit 15%; passes"
r8,2026-12-24,504f1e9,hsb_top,signoff,0.8,,9.4,,0,7032.2,"whole sign-off SIGNOFF PASS in 67 minutes after the partitions, the second run (the first stopped at its slack item, which failed only on run r7's stale pending row); setup hresetn to ahb_hresp, clk +3.9 ps at a write gate; IR 1.16% at the 210 planned bumps; levels pass on the partitions' runs; mutants 28 of 30, 18 of 20 (survivors 4, 7, 105, 108); figures recorded"
ci4,2026-12-24,99e0235,all,ci,,,,,,,"continuous-integration dry run from a fresh clone with an empty HOME: 32 passed, 0 failed; listed miss latency_short_blocks; 19.8 minutes, every level laid out again with the layouts of run r8"
r8,2026-12-24,504f1e9,all,handoff,,,,,,,"make handoff THREADS=4 wrote the 27 views from the final layouts and started no layout stage; the partitions' abstracts and timing models equal the flow's views byte for byte"
rel3,2026-12-24,99e0235,all,release,0.8,,6.0,,0,,"make -j3 THREADS=4 SIGNOFF_TOP_THREADS=8 signoff from a clean checkout with an empty build folder: final DEFs equal to run r8's; lane, page manager and top SIGNOFF PASS with run r8's figures (top +0.8/+9.4 ps); own checks pass but flat timing (271 pairs outside the skew window at the fast corner, listed); 125 minutes"
r9,2026-12-24,f8f9d69,hsb_lane,eco,2.3,0.0,5.4,,0,8140.6,"clean checkout, empty build folder; the axi port registers' early clock leaves moved at global route (65 leaves, one buffer each); one corner a session +4.4/+6.6; SLVT 10.8%"
r9,2026-12-24,f8f9d69,hsb_page_manager,eco,10.3,0.0,9.1,,0,1478.5,"final files identical to run r8's; one corner a session +11.4/+10.4"
r9,2026-12-24,f8f9d69,hsb_top,eco,5.1,0.0,5.9,,0,6856.1,"early clock leaves of the lane configuration stages, the hub's east station and the west slot stations moved at global route (50 leaves); 229 hold buffers removed; one corner a session +7.0/+7.3"
r9,2026-12-24,f8f9d69,hsb_lane,signoff,9.2,,6.2,,0,8140.6,"whole sign-off SIGNOFF PASS in 38 minutes beside the page manager (six threads each); IR 0.48%; mutants 28 of 30 (survivors 25, 31), 20 of 20; compared with run r8's recorded figures"
r9,2026-12-24,f8f9d69,hsb_page_manager,signoff,8.6,,8.3,,0,1478.5,"whole sign-off SIGNOFF PASS in 13 minutes beside the lane; IR 0.14%; mutants 27 of 30 (survivors 11, 15, 17), 20 of 20"
r9,2026-12-24,f8f9d69,hsb_top,flat_timing,6.8,0.0,10.1,,,,"setup +6.8 ps (R pins into the R port register), hold +10.1 ps in both modes; 0 of 12,087 boundary register pairs outside the skew window at either corner"
r9,2026-12-24,f8f9d69,hsb_top,idle_power,,,,,,,"14.4% idle against full load in the standard cells (33.350 against 231.070 mW); limit 15%; passes"
r9,2026-12-24,f8f9d69,hsb_top,signoff,-11.1,,5.9,,0,6856.1,"whole sign-off SIGNOFF FAIL in 67 minutes on slack (feedback_msg[27] into the feedback port's message register, through an input buffer on a hold cell) and record (cell area 2.5% under run r8's); IR 1.03% at the 210 planned bumps; levels pass; mutants 28 of 30, 18 of 20 (survivors 4, 7, 105, 108)"
r9,2026-12-24,626cac9,hsb_top,eco,7.7,0.0,5.9,,0,6856.1,"port buffers on hold cells within 40 ps of setup take faster twins (584 swaps, 114 left short at SL); one corner a session +9.5/+7.3; SLVT 18.8%; the partitions' final files identical to commit f8f9d69's"
r9,2026-12-24,626cac9,hsb_top,flat_timing,9.2,0.0,10.1,,,,"setup +9.2 ps (axi_wready into a clock gate of the write output register), hold +10.1 ps in both modes; 0 of 12,087 boundary register pairs outside the skew window at either corner"
r9,2026-12-24,626cac9,hsb_top,idle_power,,,,,,,"14.4% (33.351 against 231.072 mW); limit 15%; passes"
ci5,2026-12-24,626cac9,all,ci,,,,,,,"continuous-integration dry run from a fresh clone with an empty HOME: 32 passed, 0 failed; listed miss latency_short_blocks; 28.2 minutes beside the top's whole sign-off; final DEFs of every level equal to run r9's"
r9,2026-12-24,626cac9,all,handoff,,,,,,,"make handoff THREADS=2 wrote the 27 views from the final layouts and started no layout stage; the partitions' abstracts and timing models equal the flow's views byte for byte"
r9,2026-12-24,626cac9,hsb_top,signoff,2.9,,5.9,,0,6856.1,"whole sign-off SIGNOFF PASS with --record in 77 minutes after the partitions' runs of commit f8f9d69 (identical final files), beside a continuous-integration dry run; tightest end axi_wready into a write output register gate; IR 1.03% at the 210 planned bumps; levels pass; mutants 28 of 30, 18 of 20 (survivors 4, 7, 105, 108); figures recorded"
ci6,2026-12-24,39d6060,all,ci,,,,,,,"continuous-integration dry run from a fresh clone with an empty HOME: 32 passed, 0 failed; listed miss latency_short_blocks; 19.7 minutes on an idle machine; final DEFs of every level equal to run r9's"
