run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
r01,2026-12-22,3a774ee,synthesis,,,,,,67823,9814.8,first synthesis of the whole RTL; 15873 flops; 279 clock gates; SLVT 0%
r02,2026-12-22,uncommitted,global placement,,,,,,73769,11143.8,stopped by the scan limit: 15 clk chains of 1041 flops; chains raised to 20
r03,2026-12-22,3a774ee,detailed placement,-20.1,-45.3,8.7,,,75271,11355.0,slow setup -20.1; hold 17.9 slow and 8.7 fast; utilization 53.0%
r04,2026-12-22,325339f,bench workload,,,,,,,,write-combining depth 4/8/12 lines: 1359/1904/1904 updates per kcycle
