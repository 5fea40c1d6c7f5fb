run,date,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,note
r01,2026-12-24,446a01d,synthesis,,,,,,40178,"cells 84,250 at LANES 2 (128,889 at 4); LANES set to 2"
r02,2026-12-24,af77b6d,detailed placement,28.6,0,,,,70189,"SS, ideal clocks, scan flops and clock gates in; die area; utilization 64.7%"
r04,2026-12-24,5f03724,sign-off function checks,,,,,,,"bench 15/15, lane_gbps 89.64, coverage 100/99.7, mutants tool fault"
r03,2026-12-24,67d6b96,detailed route and GDS,1.9,0,4.6,0,17,70189,"flow's extracted timing SS setup / FF hold; skew 42 ps SS, 28 ps FF; 120,277 cells"
r05,2026-12-24,67d6b96,whole sign-off (partial),,,,,,,"slack 45/45 pass; fails: structure, crossings (configured since), equiv (spare flops), gatesim queue; run cut by the session end"
r06,2026-12-24,8cb9353,detailed route and GDS,7.7,0,2.1,0,0,70188,"flow's extraction, SS setup and hold over all modes; skew 34.2 ps SS, 26.1 ps FF; 124,437 cells"
r07,2026-12-24,0d5926f,whole sign-off (stopped),,,,,,,"on r06's layout; 22 checks reported; slack 45/45, gatesim 22/22, drc pass; crossings fail (scan_out[15]), ir 3.15% VDD, 4.71% VSS"
r08,2026-12-24,27e33d7,detailed route and GDS,9.9,0,5.2,0,0,70188,"placed +22.2 ps; own checks pass: skew 30.0 ps, clock slew 53.8 ps, spares 110 of 110 squares, scan shift 16 chains, idle 3.3%"
r09,2026-12-24,8be8c9c,whole sign-off from a clean checkout,15.8,0,3.8,0,0,70188,"slack from sign-off at SS; CI 10 passed; make signoff 11 of 12 (ir 3.23% VDD, 4.70% VSS failed; mutants and equiv tool rows); 124,201 cells"
r10,2026-12-24,57df6ae,detailed route and sign-off subset,6.2,0,0.4,0,0,70188,"flow's extraction; wider M8 and M9 straps; ir 1.19% VDD, 2.47% VSS; slack (+12.5 ps setup, +0.7 ps hold at sign-off), electrical, routing, grid, drc, clocks pass; router on six threads, eight in CI gave the same"
r11,2026-12-24,6f533d6,detailed route and sign-off slack,6.2,0,0.4,0,0,70188,"r10's layout rebuilt; sign-off +12.5 ps setup, +0.7 ps hold; flow's hold 0.36 ps above sign-off's on average (sd 0.57, at most 5.0); 22,479 delay cells, three quarters on scan paths"
r12,2026-12-24,05cf47b,ECO after detailed route and sign-off slack,0.0,0,10.0,0,0,70188,"chains grouped by clock net, repair of missed ends only, hold ECO to 10 ps; 108,973 cells, 7,586 delay cells; sign-off +0.2 ps setup, +6.4 ps hold; skew 47.1 ps SS"
r13,2026-12-25,7b0cd4b,whole sign-off of A0 from a clean checkout,0.2,0,6.4,0,0,70188,"sign-off figures; SIGNOFF OPEN, 28 passed, open mutants (tool row); own checks all pass (skew 47.1 ps, slew 55.75 ps, spares 3.04% in 111 of 111 squares, SLVT 5.10%, idle 5.60%); 108,973 cells"
r14,2026-12-25,7b0cd4b,whole sign-off of B0 from a clean checkout (not finished),0.3,0,6.4,0,0,70188,"ECO of 3 changes (1, 2 and 10 gates); 23 checks passed before the session ended, frozen 7 of 7, equiv 6 of 6, slack 45 of 45, gatesim 24 of 24; drc, clocks, faults and own checks not reached in this run"
r15,2026-12-25,e36d762,release 1.0: whole sign-off of A0 from a clean checkout and the release run,0.2,0,6.4,0,0,70188,"make signoff: SIGNOFF OPEN, 28 passed, open mutants (tool row, same Verilator error); own checks 12 of 12 pass; same final DEF and recorded figures as r13; make views passed; release run: SIGNOFF FAIL, 29 passed, failed mutants only (open items fail at a release)"
r16,2026-12-25,e36d762,release 1.0: whole sign-off of B0 from a clean checkout and the release run,0.3,0,6.4,0,0,70188,"make signoff-b0: SIGNOFF OPEN, 29 passed, open mutants (tool row); frozen 7 of 7, faults 16 of 16; own checks 11 of 11 pass (equivalence, base layers 15 of 15 equal, skew 47.1 ps, slew 55.75 ps); make views-b0 passed; release run: SIGNOFF FAIL, 30 passed, failed mutants only (open items fail at a release)"
r17,2026-12-25,b291b0b,"ECO after detailed route; experiments x1 to x10 on I/O margin, hold repair and scan order, x10 kept",12.0,0,9.9,0,0,70188,"flow extraction of x10; sign-off slack +16.8 ps setup, +6.1 ps hold; scan grouped by clock net per band, first-level gates by units, report output stage at its pins, port buffers kept, delay-cell takeback; 4,140 delay cells (7,586 in 1.0); skew 48.4 ps SS; clock at the registers 375 to 423 ps at SS; B0 cut again with clock wires held: 1, 2, 1, 2 and 10 gates, base layers 15 of 15 equal"
r18,2026-12-25,9414162,whole sign-off of A0 from a clean checkout (release 1.1 candidate),16.8,0,6.1,0,0,70188,"make signoff: SIGNOFF OPEN, 28 passed, open mutants (tool row, same Verilator error); own checks 12 of 12 pass (skew 48.4 ps, slew 58.53 ps, spares 3.05% in 110 of 110 squares, SLVT 6.91%, idle 5.17%); IR 1.20% VDD, 2.09% VSS; 106,862 cells; --release run not made"
r19,2026-12-25,9414162,whole sign-off of B0 from a clean checkout (release 1.1 candidate),16.8,0,6.1,0,0,70188,"make signoff-b0: SIGNOFF OPEN, 29 passed, open mutants (tool row); frozen 7 of 7, faults 16 of 16; ECO of 1, 2, 1, 2 and 10 gates with the clock wires held; own checks pass (see record); --release run not made"
r20,2026-12-25,f2e56d1,release 1.1: make signoff of A0 under the release bars from a clean checkout,16.8,0,6.1,0,0,70188,"signoff run --release inside make signoff: SIGNOFF FAIL, 29 passed, failed mutants only (tool row, same Verilator error); record 21 of 21; own checks 12 of 12 pass; same final DEF and figures as r18; make views passed (insertion 383.8/229.4 ps)"
r21,2026-12-25,f2e56d1,release 1.1: make signoff-b0 under the release bars from a clean checkout,16.8,0,6.1,0,0,70188,"signoff run --release inside make signoff-b0: SIGNOFF FAIL, 30 passed, failed mutants only; frozen 7 of 7, faults 16 of 16, record 21 of 21; own checks 11 of 11 pass; base layers 15 of 15 equal; make views-b0 passed"
r22,2026-12-26,8602fcc,model and bench: race trials of two lanes at one entry; three planted faults,,,,,,,"bench 12 of 12 runs on A0 and B0 (4.75 s, 3.87 s); coverage 100%/99.7% both; 89.64 GB/s; 4 x 129 race trials, every offset hit, outcome o from -64 to +1 and r from +2 to +64; faults 16 of 16 (A0), 19 of 19 (B0), against 13 of 16 and 16 of 19 with the bench of 1.1; no RTL fault found"
r23,2026-12-26,086c56a,release 1.2: make signoff of A0 under the release bars from a fresh clone,16.8,0,6.1,0,0,70188,"SIGNOFF FAIL, 28 passed, failed mutants only (tool row, same Verilator error), lock not applicable in the clone (signoff lock passed there afterwards); faults 16 of 16, record 21 of 21; own checks 12 of 12; final DEF 83d9aff2 as in 1.1; make views passed"
r24,2026-12-26,086c56a,release 1.2: make signoff-b0 under the release bars from a fresh clone,16.8,0,6.1,0,0,70188,"SIGNOFF FAIL, 29 passed, failed mutants only; frozen 7 of 7, faults 19 of 19, record 21 of 21; own checks 11 of 11; base layers 15 of 15 equal; final DEFs 83d9aff2 and 81403b7d as in 1.1; make views-b0 passed"
r25,2026-12-26,8efc38f,mutant check: RTL functions automatic and tests for its survivors,,,,,,,"the command's reader made 32 latches of lane_fold's static functions at 9877ffd (the cause of the BLKANDNBLK stop since r13), none with automatic functions; synthesized netlists unchanged (A0 c8f29ab0, B0 29af5d24); mutants with the 1.2 bench A0 26/30 15/20, B0 26/30 16/20; with the new tests A0 and B0 28/30 20/20; bench 12 of 12, coverage 100%/99.7%, 89.64 GB/s"
r26,2026-12-26,bddffe4,release 1.3: make signoff of A0 under the release bars from a fresh clone with the locked limits beside it,16.8,0,6.1,0,0,70188,"SIGNOFF FAIL, 29 passed, failed faults only: the machine's disk was full, five planted faults could not be copied and the check itself then failed (11 of 17 caught, none missed); lock passed; mutants 28/30 20/20; own checks 12 of 12; final DEF 83d9aff2; make views passed"
r27,2026-12-26,bddffe4,release 1.3: make signoff-b0 under the release bars from a fresh clone with the locked limits beside it,16.8,0,6.1,0,0,70188,"SIGNOFF FAIL, 30 passed, failed faults only: 18 of 20 caught, the other two did not compile while the disk was full; lock, frozen 7 of 7, mutants 28/30 20/20; own checks 11 of 11; final DEFs 83d9aff2 and 81403b7d; make views-b0 passed"
r28,2026-12-26,bddffe4,release 1.3: make signoff of A0 under the release bars from a new fresh clone (r26 again),16.8,0,6.1,0,0,70188,"SIGNOFF PASS, 30 passed (N/A: frozen, antenna, rebuilt, levels); lock passed, mutants 28/30 20/20, faults 17 of 17, record 21 of 21; own checks 12 of 12; final DEF 83d9aff2; make views passed; 6,537 s on four jobs"
r29,2026-12-26,bddffe4,B0 faults check alone in r27's clone on the freed disk,,,,,,,"PASS, 20 of 20 planted faults caught (960 s); not a whole run"
r30,2026-12-26,bddffe4,release 1.3: make signoff-b0 under the release bars from a new fresh clone (r27 again),16.8,0,6.1,0,0,70188,"SIGNOFF PASS, 31 passed (N/A: antenna, rebuilt, levels); lock passed, frozen 7 of 7, mutants 28/30 20/20, faults 20 of 20, record 21 of 21; own checks 11 of 11; base layers 15 of 15 equal; final DEFs 83d9aff2 and 81403b7d; make views-b0 passed"
r31,2026-12-26,4c71eaa,"three RTL faults mended, A0 laid out again, B0 cut again (working tree)",9.12,0,6.87,0,0,70188,"flow's extraction after the hold ECO; bench 16 of 16 A0 and B0, new tests failed on 16bb7f4; faults 20 of 20 and 23 of 23; B0 ECO 15 spare cells, proved equal to the B0 RTL; own slew check failed at 62.67 ps until the ECO stage moved one clock buffer (57.27 ps, skew 43.7 ps); 3,784 delay cells"
r32,2026-12-26,7f9e973,idle power at SS and FF,,,,,,,"first A0 layout of r31: SS 9.83%, FF 5.09% of full load (limit 15%); both corners failed with the idle window replaced by the full one"
r33,2026-12-27,4c71eaa,"sign-off record of the new layouts (--record, selected checks)",9.326,0,5.304,0,0,70188,"A0 and B0 side by side (B0 in a clone of 4614b8c with a copy of the build); 8 checks passed in each; B0 setup 11.827 ps"
r34,2026-12-27,0171e54,release 1.4: make signoff of A0 under the release bars from a fresh clone with the locked limits beside it,9.326,0,5.304,0,0,70188,"SIGNOFF PASS, 30 passed (N/A: frozen, antenna, rebuilt, levels); mutants 27/30 19/20, faults 20 of 20, record 21 of 21; own checks 12 of 12; final DEF ebb5cc5b; make views passed; 7,603 s on four jobs"
r35,2026-12-27,0171e54,release 1.4: make signoff-b0 under the release bars from a fresh clone with the locked limits beside it,11.827,0,5.304,0,0,70188,"SIGNOFF PASS, 31 passed (N/A: antenna, rebuilt, levels); frozen 7 of 7, mutants 27/30 19/20, faults 23 of 23, record 21 of 21; final DEFs ebb5cc5b and ec44f69a"
