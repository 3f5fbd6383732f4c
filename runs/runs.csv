run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
r01,2026-12-22,3a774ee,synthesis,,,,,,67823,9814.8,first synthesis of the whole RTL; 15873 flops; 279 clock gates; SLVT 0%
r02,2026-12-22,uncommitted,global placement,,,,,,73769,11143.8,stopped by the scan limit: 15 clk chains of 1041 flops; chains raised to 20
r03,2026-12-22,3a774ee,detailed placement,-20.1,-45.3,8.7,,,75271,11355.0,slow setup -20.1; hold 17.9 slow and 8.7 fast; utilization 53.0%
r04,2026-12-22,325339f,bench workload,,,,,,,,write-combining depth 4/8/12 lines: 1359/1904/1904 updates per kcycle
r05,2026-12-23,0b4e3b7,clock trees,-48.1,-672.9,8.3,,,82617,12309.7,clock gates cloned to 16 registers and root nets only; mean insertion clk 295 ps; 5206 hold buffers after the scan reorder
r06,2026-12-23,443859a,global route,-0.9,-1.5,9.9,0,,82652,12318.8,clean clone with make signoff THREADS=8; clock stage -1.6 ps with SLVT repair; no overflow
r06,2026-12-23,443859a,detailed route,,,,,0,,,0 router violations after 6 iterations (1 h 43 min); stage stopped in fill placement (DPL-0050) before writing; fixed in cfe7b27
r07,2026-12-23,a7d6a18,global route,-0.9,-1.5,9.9,0,,82652,12318.8,clean clone with make signoff THREADS=8; repeats r06 exactly
r07,2026-12-23,a7d6a18,detailed route,,,,,0,82652,12318.8,0 router violations after 6 iterations (1 h 30 min; 31.2 GB); fill of every flavour; 641250 um of wire
r07,2026-12-23,32c9291,ECO,72.9,0.0,-53.2,,,,,own extraction; 344 hold cells then GRT-0116 in the incremental route; stage open
r07,2026-12-23,a7d6a18,sign-off,-20.6,-294.3,-1.5,,0,76702,12145.3,signoff run -D stage=8_drt: FAIL on slack electrical clocks ir (listed) and record; drc lvs routing gatesim power pass; 84.9 mW; IR 3.16%
r07,2026-12-23,536359d,sign-off record,-20.6,-294.3,-1.5,,0,76702,12145.3,same run with the pending list and --record: SIGNOFF OPEN; runs/signoff.csv written
r08,2026-12-23,7dcd15f,detailed placement,-20.1,-45.3,8.7,,,75271,11355.0,new power grid (M8 over M6 and an M5 grid over each SRAM) on r07's floorplan with THREADS=2; placement and timing as in r07
r08,2026-12-23,7dcd15f,sign-off power ir,,,,,,,,signoff run -D stage=r08_grid --only power ir on r07's routed database with its supply wires rebuilt: 84.9 mW; IR 0.64% VDD and 0.67% VSS
r09,2026-12-23,d37f6aa,global route,16.5,0.0,14.6,0,,84404,12430.0,per-bank threshold registers; port buffers; setup margin 20 ps; graded layer adjustments and resistance-aware global route; M7 demand 6.2%
r09,2026-12-23,d37f6aa,detailed route,,,,,0,84404,12430.0,markers 20003 1823 1060 23 1 1 0; 1 h 28 at 8 threads; 32.5 GB; M7 108368 um of 648525 um
r09,2026-12-23,d37f6aa,sign-off,-3.3,-9.1,-11.3,,0,84404,12430.0,signoff run -D stage=8_drt: FAIL on slack clocks electrical goals record; ir open; port buffers pass; die 38956 um2 over the frozen outline
r10,2026-12-24,e50108e,global route,19.6,0.0,9.8,0,,85946,12880.5,clean clone at 8 threads; new clock trees (2164 gate clones) and power grid; frozen outline; hold cells 2554 scan and 3914 functional
r10,2026-12-24,e50108e,detailed route,,,,,0,85946,12880.5,markers 13648 1892 1408 22 2 2 0; 1 h 22 at 8 threads; 32.5 GB; M7 12102 um of 634417 um
r10,2026-12-24,f5ab6ee,eco round 1,10.7,0.0,7.7,0,0,,,own extraction; 292 hold and 36 slew cells; 644 nets rerouted clean after one DRT-1231 retry; round 2 stopped by hand after DRT-1231 restarted its route; no final.odb
r10,2026-12-24,f5ab6ee,sign-off,10.7,0.0,7.7,,0,80324,12732.5,signoff run -D stage=eco_r1: FAIL on electrical (130 SE slew pins at SS) goals (bench) record and stale pending rows; slack clocks ir drc lvs routing pass; IR 0.67%; clock slew 49.2 ps
r10,2026-12-24,66cda7d,sign-off,10.7,0.0,7.7,,0,80324,12732.5,second run on eco_r1 with the updated pending list and --record: SIGNOFF OPEN (electrical slew on cloned clock gates SE pins; goals bench); runs/signoff.csv written
r11,2026-12-24,57a32b0,clock trees,21.4,0.0,8.3,,,86640,12914.6,fresh clone at 8 threads; scan enable tree at 24 loads a net (1166 buffers in 416 nets); reg_clk mean aimed 18 ps ahead of clk on the estimate (16.5 reached); 5932 hold buffers
r11,2026-12-24,57a32b0,global route,20.2,0.0,9.2,0,,86912,12941.4,384 trunk nets on clock-stage guides
r11,2026-12-24,57a32b0,detailed route,,,,,0,86912,12941.4,markers 12095 1666 973 24 2 2 0; 1 h 28 at 8 threads; 33.9 GB; M7 101285 um of 645143 um; extracted wns -15.6 hold FF -1.2; 48 slew misses all on data pins
r11,2026-12-24,57a32b0,eco round 1,,,,0,299,,,135 scan and 45 functional hold cells; 436 changed nets; DRT-1231 at an SE pin; the retry in the same session ended at 299 violations; no final.odb; make signoff stopped
r11,2026-12-24,381ef5b,eco round 1,7.3,0.0,-2.6,0,0,87136,12957.8,every net routed again from its guides; 103 min; 34.6 GB; 1 hold endpoint and 2 slew pins left
r11,2026-12-24,381ef5b,sign-off,7.3,0.0,-2.6,,0,,12784,signoff run on final: FAIL on slack (1 SI hold endpoint) and electrical (2 slew pins); with them pending SIGNOFF OPEN; record passes; rule check 822 trunk shapes
r12,2026-12-24,33d4042,placement,-2.6,-2.6,9.0,,,76932,11645.5,fresh clone at 12 threads; 30 constant-output buffers moved to their pins with own tie cells
r12,2026-12-24,33d4042,clock trees,21.4,0.0,8.3,,,86668,12915.9,scan enable tree at 24 loads a net; reg_clk gap 16.5 ps (aim 18); 5932 hold buffers
r12,2026-12-24,33d4042,global route,20.3,0.0,8.5,0,,86913,12941.2,384 trunk nets on clock-stage guides
r12,2026-12-24,33d4042,detailed route,,,,,0,86913,12941.2,markers 20439 1949 1196 23 1 1 0; 1 h 02 at 12 threads; 35.6 GB; M7 101067 um of 640561 um; extracted wns -4.5 hold FF -2.1; 49 slew misses
r12,2026-12-24,33d4042,eco round 1,8.6,0.0,8.0,0,0,87191,12964.6,changed nets estimated from placement; 146 scan and 85 functional hold cells; 603 nets changed; every net routed again in 71 min; 36.3 GB; slew 0
r13,2026-12-24,7968d6d,trunk trial,,,,,0,,,r11 databases; trunks routed first with M2-M4 fenced between pins; 30 x 30 um window 96 to 32 trunk shapes below M5; whole block not finished
r12,2026-12-24,33d4042,sign-off,8.6,0.0,8.0,,0,63302,,signoff run on final: SIGNOFF OPEN (28 passed; open goals bench 1904 of 1990); slack electrical clocks ir drc lvs routing equiv gatesim power record pass; IR 0.64/0.67%; clock slew 44.6 ps; rule check 818 trunk shapes
r14,2026-12-25,a629257,clock trees,19.8,0.0,8.8,,,86668,12915.9,r12's placed database; trunk loads spread apart: 562 of 3324 trunk pins too close before and 0 after; 278 loads moved; clock-stage stamp brought up to date by hand after procs were appended to flow/lib/trunk.tcl
r14,2026-12-25,a629257,global route,20.5,0.0,10.0,0,,86906,12941.2,384 trunk nets on clock-stage guides
r14,2026-12-25,4d18db6,trunk route,,,,,0,,,384 trunk nets alone behind a fence on M2-M4; 34.7 min; 18.7 GB at 12 threads; 2 markers against the fence alone; rule check on the routed trunks 2 shapes below M5 (818 in r12)
r14,2026-12-25,29e1b8a,detailed route,-0.6,-0.6,-4.1,,0,86906,12941.2,signals around the fixed trunks; trunk wires unchanged; 61.7 min; 33.7 GB; markers 22767 2006 1129 23 to 0; M7 22866 um; rule check 2 trunk shapes below M5; no ECO run
r15,2026-12-25,b404dee,trunk route,,,,,0,,,r14's 7_grt.odb; pass 1 as r14 (2 shapes outside the pin-access windows); pass 2 rerouted 2 nets in a session of its own: 0 violations 0 fence markers 0 shapes outside the windows; 57.9 min; 19.8 GB (20.2 GB in pass 2) at 12 threads; rule check passes on 7_trunk.odb
r15,2026-12-25,b404dee,detailed route,-0.6,-0.6,-4.1,,0,86906,12941.2,signals around the fixed trunks; trunk wires unchanged; 81.6 min; 33.9 GB; markers 22766 2002 1132 27 to 0; M7 22866 um; rule check passes (0 trunk shapes below M5); no ECO run
r16,2026-12-25,79a5d34,placement,-2.6,-2.6,9.0,,,76932,11645.5,release 1.1 build: fresh clone at 12 threads beside the locked limits; synthesis netlist byte for byte and placement reports as r12's
r16,2026-12-25,79a5d34,clock trees,19.8,0.0,8.8,,,86668,12915.9,every report as r14's; 562 of 3324 trunk pins too close as placed and 0 after the spread (278 loads moved)
r16,2026-12-25,79a5d34,global route,20.5,0.0,10.0,0,,86906,12941.2,every report as r14's
r16,2026-12-25,79a5d34,trunk route,,,,,0,,,wires of both passes as r15's byte for byte; pass 1 2 shapes outside the pin-access windows and pass 2 0; 42.2 min; 18.7 GB in the stage's session and 34 GB on the machine during pass 2
r16,2026-12-25,79a5d34,detailed route,,,,,0,86906,12941.2,log as r15's line for line; markers 22766 2002 1132 27 to 0; 61.1 min; 33.7 GB; M7 22866 um of 638966 um; estimate wns -0.6 hold FF -4.1; extracted wns 15.6 hold FF -3.1; 31 slew nets
r16,2026-12-25,79a5d34,eco round 1,17.3,0.0,9.7,0,0,87775,13006.6,634 scan and 198 functional hold cells and 37 slew buffers; 1717 nets changed and 0 trunk nets; every net but the fixed trunks routed again in 73.6 min; 35.2 GB; trunk wires unchanged; slew 0
r16,2026-12-25,79a5d34,sign-off,17.3,0.0,9.7,,,63302,,signoff run on final: SIGNOFF FAIL (26 passed; failed routing and lvs on 1 short clk to the pin of s_axil_awaddr[4] made by the trunk stage and 1 M4 corner spacing; open goals bench 1904 of 1990); slack electrical clocks ir drc equiv gatesim power record pass; hold SS 9.2; IR 0.64/0.67%; clock slew 41.8 ps; rule check passes (0 trunk shapes below M5 outside pin access)
r17,2026-12-25,abd309e,trunk route,,,,,0,,,r16's 7_grt.odb; port pins of removed nets kept as obstructions; 0 trunk shapes at other nets' port pins; 2 of 384 trunk wires changed (clk and clknet_5_24_0_clk); 37.1 min; 18.2 GB at 12 threads; no detailed route or sign-off
r18,2026-12-25,ea6a4db,placement,-2.6,-2.6,9.0,,,76932,11645.5,second release 1.1 build: fresh clone at 12 threads beside the locked limits; synthesis netlist byte for byte and every report through global route as r16's
r18,2026-12-25,ea6a4db,clock trees,19.8,0.0,8.8,,,86668,12915.9,every report as r16's; 562 of 3322 trunk pins too close as placed and 0 after the spread (278 loads moved)
r18,2026-12-25,ea6a4db,global route,20.5,0.0,10.0,0,,86906,12941.2,every report as r16's
r18,2026-12-25,ea6a4db,trunk route,,,,,0,,,port pins of removed nets kept as obstructions; wires of both passes as r17's byte for byte; 0 trunk shapes at other nets' port pins; 55.9 min; 19.1 GB at 12 threads
r18,2026-12-25,ea6a4db,detailed route,,,,,0,86906,12941.2,markers 22778 2030 1115 16 4 4 0; 64 min and 11 h 23 CPU; 33.9 GB; M7 22867 um of 638977 um; estimate wns -0.6 hold FF -4.1; trunk wires unchanged
r19,2026-12-25,ea6a4db,detailed route,,,,,,,,router session over r16's final.odb with the wire of _038228_ removed at 8 threads: pin access 7.9 min; first pass over the whole die 17.0 min with 8 markers; 31.9 GB; stopped by hand in its second pass for r18's memory
r20,2026-12-25,uncommitted,final views,17.3,0.0,9.2,,,87775,13006.6,views step of the route check stage on r16's final.odb at 4 threads: 8.3 min; final.v and final.def byte for byte as r16's; hold at SS 9.2 ps as sign-off's (the ECO session had reported 13.2)
r21,2026-12-25,ea6a4db,eco repair probe,15.6,0.0,12.0,,,,,r16's ECO repair repeated on its 8_drt.odb without routing: 832 new hold cells at 15/12 ps margins (r16's count) and 228 at 10/10 ps (r12 added 231)
r18,2026-12-25,ea6a4db,eco round 1,11.8,0.0,10.1,0,0,87772,13006.3,633 scan and 198 functional hold cells and 35 slew buffers; 1712 nets changed and 0 trunk nets; every net but the fixed trunks routed again: markers 22954 2152 1171 46 1 1 0 in 62 min; 34.9 GB; trunk wires unchanged; final.odb at 4 h 12
r18,2026-12-25,ea6a4db,sign-off,11.8,0.0,10.1,,,63302,,signoff run on final inside make signoff: SIGNOFF FAIL (26 passed; routing and lvs failed only on 5 pending rows of r16's short and corner spacing with nothing under them: 0 routing violations 0 shorts 0 opens; open goals bench 1904 of 1990); hold SS 20.7 FF 10.1; IR 0.64/0.67%; clock slew 41.3 ps; port skew 26.2 ps; rule check passes
r22,2026-12-26,uncommitted,route check,,,,,,,,route step of the route check stage on r18's final.odb at 8 threads and lowest priority beside r18's sign-off: first pass at 20% with 0 markers when the kernel stopped it at 28.3 GB (raised OOM score)
r18,2026-12-26,8ef06c0,sign-off,11.8,0.0,10.1,,,63302,,signoff run from a fresh clone of 8ef06c0 (five stale pending rows removed) over r18's final database and views: SIGNOFF OPEN (28 passed; open goals bench 1904 of 1990); routing 0 violations 0 shorts 0 opens; lvs 0 shorts 0 opens; make -n final found every stage stamp unchanged
r23,2026-12-26,333a5ec,eco round 1,11.8,0.0,10.1,0,0,87772,13006.3,ECO stage repeated from r18's 8_drt.odb at 12 threads: final.odb final.def final.v eco.wires and every report identical to r18; SPEF equal after its date line; same router markers 22954 2152 1171 46 1 1 0; route 86.2 min against 61.7 on a busier machine
r24,2026-12-26,45d8f62,placement,-19.6,-57.4,30.4,,,74081,11471.6,first RTL of the throughput change (chained issue; release of the taken line; table 12; hold 2x32; 40 outstanding; one-hot reads) at 4 threads: synthesis 65396 cells 9703.8 um2 15813 flops; starting utilization 51.65%; worst paths in the walker (-19.6) and from a hold FIFO read pointer to the pending table (-15.3)
r25,2026-12-26,14cdbd2,placement,-9.1,-9.1,30.3,,,73734,11433.8,make final of a fresh clone at 12 threads; synthesis 65236 cells 9700.1 um2 15821 flops 252 clock gates; starting utilization 51.64%; worst path in the walker; pending table +29.3 ps after the hold FIFO head register; bank loop +20.0 ps; list writer allocation +49.1 ps; AXI4 ready +190.7 ps
r25,2026-12-26,14cdbd2,clock trees,20.2,0.0,8.4,,,83029,12544.7,trunk pins 289 of 2652 close before and 0 after; reg_clk padded to 7.3 ps of clk's mean; largest estimated insertion 364.6 ps (bank 1 SRAM)
r25,2026-12-26,14cdbd2,global route,1.6,0.0,8.9,0,,83421,12583.8,no overflow; worst path from the frame shadow through two 26-bit adds to u_bank1.following_chunk (fixed in ec0b569); next paths m_axi_wready to the output clock gate clones +2.7 ps
r25,2026-12-26,14cdbd2,trunk route,,,,,0,,,319 trunk nets; passes 1 2 3 left 7 1 0 shapes outside the pin-access windows; 0 violations; 0 trunk shapes at other nets' port pins; 35.6 min; 17.7 GB
r26,2026-12-26,ec0b569,global route,19.8,0.0,10.0,0,,,,ec0b569 at 4 threads through the global route: placement -25.7 ps (walker lane add); clock stage +7.0 ps; the frame-shadow path to following_chunk no longer among the worst
r27,2026-12-26,ec0b569,placement,-25.7,-32.6,30.3,,,,,ec0b569 at 12 threads: the same placement report as r26 at 4 threads; worst path the 33-bit ripple of the walker's lane add (30 carry stages)
r28,2026-12-26,47cce72,placement,19.7,0.0,30.7,,,73836,11443.3,47cce72 at 12 threads with the lane add split at bit 17 (carry select; proved equal by yosys equiv_induct); synthesis 65390 cells 9721.7 um2; starting utilization 51.70%; bank loop +22.1 ps; list writer eviction +22.7 ps
r25,2026-12-26,14cdbd2,detailed route,-0.6,-1.1,-7.3,,0,83421,12583.8,signal route around the 319 fixed trunk nets: markers 21901 2010 1067 18 4 4 0 in 57.8 min at 12 threads; 33.3 GB; trunk wires unchanged; hold -7.3 ps at FF before the ECO (r18: -4.1)
r25,2026-12-26,14cdbd2,eco round 1,-9.8,-23.2,10.5,0,0,84200,12649.2,extraction before repair -38.3 ps (ERROR_ADDR store written at the take) with 137 slew misses; 570 scan and 97 functional hold cells and 103 wire cells; route markers 22240 2043 1111 36 0 in 62 min 34.3 GB; misses left after 1 round: bank 2 loop SRAM to result_tail -9.8 ps with the SRAM clock 48 ps after the result register's; 2 slew misses
r29,2026-12-26,683c465,clock trees,12.2,0.0,14.5,,,82050,12470.9,first start of the release 1.2 build: SRAM buffers hung straight on higher tree nets one level at a time; after four steps three SRAMs still 13 to 36 ps after the register mean; stopped by hand in its global route
r29,2026-12-26,58bc296,placement,18.9,0.0,30.9,,,74285,11494.1,release 1.2 build: make signoff of a fresh clone at 12 threads beside the locked limits; synthesis 65809 cells 9747.9 um2 15821 flops 252 clock gates
r29,2026-12-26,58bc296,clock trees,9.3,0.0,9.3,,,80446,12355.2,SRAM clock taps on tree nets at 273.7 to 288.0 ps against a register mean of 292.6 ps (leaf level 306 to 336); 3187 hold buffers; scan enable setup +801.8 ps in the shift budget; worst path core_status into DROPPED_TOKENS
r29,2026-12-26,58bc296,global route,20.6,0.0,9.8,0,,80656,12375.6,no overflow; worst path edge setup into the walker lanes; no bank loop path among the twenty worst
r29,2026-12-26,58bc296,trunk route,,,,,0,,,315 trunk nets in 2 passes (10.8 and 22.1 min); 4 shapes outside the pin-access windows after pass 1 and 0 after pass 2; 0 trunk shapes at other nets' port pins; 18.3 GB
r29,2026-12-26,58bc296,detailed route,-31.2,-1055.5,-31.7,,0,80656,12375.6,markers 21912 2166 1215 27 5 5 0 in 39.6 min at 12 threads; 32.9 GB; trunk wires unchanged
r29,2026-12-27,58bc296,eco round 1,11.4,0.0,6.1,0,0,81546,12444.9,extraction before repair +17.5 ps at SS and hold -4.7 ps at FF with 126 slew misses; 502 scan and 305 functional hold cells 22 slew buffers 61 wire cells; route markers 22128 2016 1159 26 8 8 0 in 47.6 min 34.0 GB; 2 slew misses left (list writer scan flop outputs 322.6 and 322.4 ps)
r29,2026-12-27,2eb5895,swap stage,11.4,0.0,6.1,,,81546,12444.9,two SDFHx1 drivers to their SLVT flavour with no wire change; 0 slew misses; run by make signoff of 2eb5895 over r29's folder after the ECO outputs were renamed by hand to 9_eco
r30,2026-12-27,4641033,placement,18.9,0.0,30.9,,,74285,11494.1,release 1.2 build from a clean checkout: one make signoff of a fresh clone at 12 threads beside the locked limits with empty build and HOME; synthesis through the clock stage byte for byte as r29
r30,2026-12-27,4641033,clock trees,9.3,0.0,9.3,,,80446,12355.2,6_cts.odb byte for byte as r29's
r30,2026-12-27,4641033,global route,20.6,0.0,9.8,0,,80656,12375.6,every report as r29's; 7_grt.odb differs from r29's in 679 bytes
r30,2026-12-27,4641033,trunk route,,,,,0,,,2 passes; 0 shapes outside the pin-access windows; trunk wires as r29's; 17.5 GB
r30,2026-12-27,4641033,detailed route,-31.2,-1055.5,-31.7,,0,80656,12375.6,markers 21912 2166 1215 27 5 5 0 in 52.3 min at 12 threads (slower machine); 32.9 GB; wires as r29's
r30,2026-12-27,4641033,eco round 1,11.4,0.0,6.1,0,0,81546,12444.9,as r29: 502 scan and 305 functional hold cells 22 slew buffers 61 wire cells; route 58.1 min 33.9 GB; 2 slew misses; 9_eco.def and 9_eco.v byte for byte as r29's
r30,2026-12-27,4641033,swap stage,11.4,0.0,6.1,,,81546,12444.9,2 drivers to SLVT; 0 slew misses; final.def and final.v byte for byte as r29's
r30,2026-12-27,4641033,sign-off,11.4,0.0,6.1,,,60915,,signoff run inside make signoff: SIGNOFF PASS (29 passed; record compared); every item as r29's sign-off; every own check passed
r31,2026-12-27,720fe8a,power grid,,,,,,,,M7-to-M8 arrays at an 80 nm cut pitch: 20 cuts each; 54120 V7 cuts and 0 via enclosure faults on the grid's GDS (164 V7.M7.EN.1 faults on the grid of 19ae220)
r31,2026-12-27,720fe8a,placement,18.9,0.0,9.2,,,74285,11494.1,make signoff from a clean clone; DEF as that of the earlier grid apart from the V7 via definition
r31,2026-12-27,720fe8a,clock stage,9.3,0.0,9.3,,,80446,12355.2,as r30
r31,2026-12-27,720fe8a,global route,20.6,0.0,9.8,0,,80656,12375.6,as r30
r31,2026-12-27,720fe8a,detailed route,-31.2,-1055.5,-31.7,,0,80656,12375.6,markers 21923 2156 1222 30 6 6 0 in 27.7 min at 12 threads; peak 32.7 GB; trunk wires unchanged
r31,2026-12-27,720fe8a,eco round 1,15.7,0.0,5.8,0,0,81549,12445.2,506 scan and 304 functional hold cells 21 slew buffers 62 wire cells 4 resized; route 29.6 min 34.1 GB; 1 slew miss
r31,2026-12-27,720fe8a,swap stage,15.7,0.0,5.8,,,81549,12445.2,1 driver to SLVT; 0 slew misses
r31,2026-12-27,720fe8a,sign-off,15.7,0.0,5.8,,1,60915,,SIGNOFF FAIL on routing only: 1 M4 corner spacing between entry_clock_clone4 of address 11 and the trunk net clknet_leaf_132_clk; 28 groups passed; every own check passed
r32,2026-12-27,abb6725,swap stage,15.7,0.0,5.8,,0,81549,12445.2,over r31's folder: entry_clock_clone4 of address 11 routed again in 6.2 min (1 marker of its own before and 0 after; 0 violations; trunk wires unchanged); 1 driver to SLVT
r32,2026-12-27,abb6725,sign-off,15.7,0.0,5.8,,0,60915,,SIGNOFF PASS (29 passed; record compared); every own check passed; via enclosure 0 faults on 1001609 cuts of the final GDS
r33,2026-12-27,abb6725,detailed route,,,,,,,,make signoff from a clean clone at the lowest CPU priority with its OOM score raised; stopped by the kernel (out of memory) halfway through the first pass while CI and a sign-off run ran beside it; no result
r32,2026-12-27,2765286,sign-off,15.7,0.0,5.8,,0,60915,,signoff run from a fresh clone of the release commit over r32's folder: SIGNOFF PASS (29 passed; record of r32 compared)
r34,2026-12-28,bb0fd47,placement,18.9,0.0,9.2,,,74285,11494.1,make signoff from a clean clone with an empty build folder and HOME at 12 threads (22:57 to 03:06); 1_synth.v to 4_gpl.odb as r31 byte for byte
r34,2026-12-28,bb0fd47,clock stage,9.3,0.0,9.3,,,80446,12355.2,6_cts.odb as r31 byte for byte
r34,2026-12-28,bb0fd47,global route,20.6,0.0,9.8,0,,80656,12375.6,as r31; trunk wires as r31 byte for byte
r34,2026-12-28,bb0fd47,detailed route,-31.2,-1055.5,-31.7,,0,80656,12375.6,markers 21923 2156 1222 30 6 6 0 in 43.3 min at 12 threads; peak 32.9 GB; wires as r31 byte for byte
r34,2026-12-28,bb0fd47,eco round 1,15.7,0.0,5.8,0,0,81549,12445.2,as r31: 9_eco.def and 9_eco.v byte for byte; route 40.2 min 33.8 GB
r34,2026-12-28,bb0fd47,swap stage,15.7,0.0,5.8,,0,81549,12445.2,entry_clock_clone4 of address 11 routed again (1 marker of its own before and 0 after; 0 violations); 1 driver to SLVT; final.def and final.v as r32 byte for byte
r34,2026-12-28,bb0fd47,sign-off,15.7,0.0,5.8,,0,60915,,SIGNOFF PASS (29 passed; record of r32 compared); every own check passed; every report item as r32's
