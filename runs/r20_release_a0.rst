r20: release 1.1, A0 from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--release`` in the clone of r18, moved to the release commit f2e56d1 with
an empty HOME, the command on two jobs (``SIGNOFF_JOBS=2``), started beside r21. The make call runs
``signoff run signoff/scrub_engine.toml -j 2 --release --out build/signoff/scrub_engine`` and then
the project's own checks, so this one call is the release run of the command and the whole
``make signoff`` of the release commit.

Between r18's commit 9414162 and f2e56d1 only the README, the integration notes, the run records,
``runs/signoff.csv`` (renewed from r18 and r19) and the reasons of the two ``tool:`` rows in
``signoff/pending`` changed; no input of the layout did. The build's stage checksums of content
therefore matched, no stage was rebuilt (``make finish`` did nothing), and the final DEF is r18's
(83d9aff2...). A first release run at 9414162 itself was started and stopped after eight minutes,
with the lock, size, design and structure checks done: that commit's ``runs/signoff.csv`` still holds 1.0's figures, which the release
run's ``record`` check compares with the run.

The call took 8,848 s; the command ended with::

   SIGNOFF FAIL scrub_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

Under the release bars an open item fails, so the mutant check, which stopped on the same Verilator
error as in r13, r15 and r18, failed the release although ``signoff/pending`` lists it as a
``tool:`` row:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1577 s
           error run: the bench does not build: %Error-BLKANDNBLK: build/signoff/scrub_engine/
           mutants/mutated.v:5725:15: Unsupported: Blocking and non-blocking assignments to
           potentially overlapping bits of same packed variable: 'scrub_engine_tb.dut._05678_'

Every other check passed: lock (3), size (2), design (14), structure (7), placement (4), equiv (6),
crossings (7), lvs (7), grid (7), rtl (6), power (4), bench (16), macros (15), parasitics (3),
electrical (13), slack (45), corners (11), ir (2), coverage (3), routing (5), gatesim (24), drc (3),
clocks (16), exceptions (3), constrained (19), sdc (21), goals (2), faults (13 of 13 planted faults
caught, 914 s) and record (21 of 21: the run's figures against ``runs/signoff.csv``). From the
command's ``report.json`` and its figures line:

.. code-block:: text

   setup/func/SS   0.016846 ns  gen_lane[1].u_lane.input_tag[22] to gen_lane[1].u_lane.u_locate.row[4]
   hold/func/FF    0.006081 ns  gen_bank[4].u_bank.write_p[90] to gen_bank[4].u_bank.u_sig_p.u_ram/wd_in[90]
   drop/VDD        1.1953 %     8.37 mV at clkbuf_leaf_44__029223_
   drop/VSS        2.0916 %     14.6 mV at clkbuf_leaf_1__029235_
   port_skew/func/SS/clk_core  0.018778 ns (at most 0.0357), 0 of 1223 port registers over
   figures         bench_lane_gbps=89.64 synth_cells=84407 die_area_um2=70188 cell_area_um2=18175
                   wire_length_um=1.1684e+06 power_mw=103.19

The own checks that followed in the same call all passed (``signoff: 12 passed, 1 failed``, the
failure being the command's FAIL verdict): scan shift (16 chains of 3,640 bits, 26,895 of 26,895
scan flops), four-state of the final netlist and of the RTL, core skew (at most 48.4 ps in every
scene), clock-pin slew (worst 58.53 ps), spare cells (553.5 um2, 3.05% of 18,174.7 um2, 110 of 110
squares with a passing set), SLVT share (6.91% of 106,862 cells), idle power (5.17% of full load),
utilization (62.97%), floorplan, routed and equivalence. Every figure equals r18's.

Hand-off views
--------------

``make views THREADS=4`` in the same clone after the call: GDS, LEF, Liberty and SPEF at SS and FF
(one session a corner), netlist, the SDC of each mode and the spare map. Its check passed:

.. code-block:: text

   views: SS clk_core insertion delay 364.3 to 412.7 ps, mean 383.8 ps over 26844 sinks
   views: FF clk_core insertion delay 218.8 to 251.7 ps, mean 229.4 ps over 26844 sinks
   spare_map: 4866 cells in 113 sets, 0 used in B0, written to build/flow/views/spare_map.csv
   check_views: clock to output from clk_core, SS 628.86 ps (lane_ready[0]), FF 362.08 ps (lane_ready[0])
   check_views: PASS

Release 1.1 of A0 is declared on this run and r18, with the command's verdict FAIL on the mutant
check alone; it is not signed off.
