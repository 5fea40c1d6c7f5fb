r21: release 1.1, B0 from a clean checkout
==========================================

``make signoff-b0 SIGNOFF_ARGS=--release`` in the clone of r19, moved to the release commit f2e56d1
with an empty HOME, the command on two jobs, started beside r20. The call runs
``signoff run signoff/scrub_engine_b0.toml -j 2 --release --out build/signoff/scrub_engine_b0`` and
then the own checks of the B0 layout, so it is both the release run of the command and the whole
``make signoff-b0`` of the release commit. As for r20, no input of the layouts changed after
9414162: no stage was rebuilt, and the final DEFs are r19's (A0 83d9aff2..., B0 81403b7d...), with
the ECO log of r19 (1, 2, 1, 2 and 10 gates, 0 router violations, 0 clock nets rerouted).

The call took 9,424 s; the command ended with::

   SIGNOFF FAIL scrub_engine_b0 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, levels

The mutant build stopped on the same Verilator error as in r16 and r19, which fails the release:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1742 s
           error run: the bench does not build: %Error-BLKANDNBLK: build/signoff/scrub_engine_b0/
           mutants/mutated.v:5737:15: Unsupported: Blocking and non-blocking assignments to
           potentially overlapping bits of same packed variable: 'scrub_engine_tb.dut._05690_'

Every other check passed: lock (2), size (2), structure (7), design (14), crossings (7), frozen
(7 of 7: ports, clock tree, placement, base layers, pins, pin order and outline unchanged from A0),
placement (4), grid (7), lvs (7), equiv (6), rtl (6), power (4), bench (16), electrical (13),
parasitics (3), slack (45), corners (11), coverage (3), macros (15), ir (2), routing (5), gatesim
(24), drc (3), exceptions (3), constrained (19), clocks (16), sdc (21), goals (2), faults (16 of 16
B0 planted faults caught, 1,220 s) and record (21 of 21). From ``report.json`` and the figures line:

.. code-block:: text

   setup/func/SS   0.016846 ns  gen_lane[1].u_lane.input_tag[22] to gen_lane[1].u_lane.u_locate.row[4]
   hold/func/FF    0.006081 ns  gen_bank[4].u_bank.write_p[90] to gen_bank[4].u_bank.u_sig_p.u_ram/wd_in[90]
   drop/VDD        1.1953 %     8.37 mV
   drop/VSS        2.0916 %     14.6 mV
   port_skew/func/SS/clk_core  0.018728 ns (at most 0.0357), 0 of 1223 port registers over
   figures         bench_lane_gbps=89.64 bench_cycles=16737 synth_cells=84422 cell_area_um2=18175
                   wire_length_um=1.169e+06 power_mw=103.19

The own checks of the B0 layout in the same call all passed (``signoff: 11 passed, 1 failed``, the
failure being the command's verdict): scan shift, four-state of the B0 final netlist and of the
patched RTL, core skew (at most 48.4 ps), clock-pin slew (58.53 ps), spare cells (552.2 um2 left,
3.04%, 110 of 110 squares), SLVT share (6.91% of 106,862 cells), idle power with the B0 bench
(5.17%), the patched copy against the frozen RTL, equivalence of the B0 final netlist with the B0
RTL (4,854 unused spare cells taken off, the 11 used ones kept) and the GDS below M1 against A0's
(``compare_base_layers: PASS, 15 layers below M1 are the same``).

Hand-off views
--------------

``make views-b0 THREADS=4`` in the same clone after the call. Its check passed:

.. code-block:: text

   views: SS clk_core insertion delay 364.3 to 412.7 ps, mean 383.9 ps over 26844 sinks
   views: FF clk_core insertion delay 218.8 to 251.7 ps, mean 229.4 ps over 26844 sinks
   spare_map: 4866 cells in 113 sets, 11 used in B0, written to build/b0/views/spare_map.csv
   check_views: clock to output from clk_core, SS 627.10 ps (lane_ready[0]), FF 361.33 ps (lane_ready[0])
   check_views: PASS

Release 1.1 of B0 is declared on this run and r19, with the command's verdict FAIL on the mutant
check alone; it is not signed off.
