run,date,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,note
r01,2026-12-24,446a01d,synthesis,,,,,,40178,"cells 84,250 at LANES 2 (128,889 at 4); LANES set to 2"
r02,2026-12-24,af77b6d,detailed placement,28.6,0,,,,70189,"SS, ideal clocks, scan flops and clock gates in; die area; utilization 64.7%"
r04,2026-12-24,5f03724,sign-off function checks,,,,,,,"bench 15/15, lane_gbps 89.64, coverage 100/99.7, mutants tool fault"
r03,2026-12-24,67d6b96,detailed route and GDS,1.9,0,4.6,0,17,70189,"flow's extracted timing SS setup / FF hold; skew 42 ps SS, 28 ps FF; 120,277 cells"
r05,2026-12-24,67d6b96,whole sign-off (partial),,,,,,,"slack 45/45 pass; fails: structure, crossings (configured since), equiv (spare flops), gatesim queue; run cut by the session end"
