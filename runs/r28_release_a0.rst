r28: release 1.3, A0 from a fresh clone: SIGNOFF PASS
======================================================

The call of r26 again, after its full disk had been cleared: a new fresh clone of the release commit
bddffe4, placed with the locked limits beside it (``../shared/lock``), with an empty ``build/`` and
an empty HOME, ran ``make signoff SIGNOFF_ARGS=--release``, now with the command on four jobs
(``SIGNOFF_JOBS=4``), beside r30 for most of its time. The call rebuilt A0 from synthesis to GDS,
ran ``signoff run signoff/scrub_engine.toml -j 4 --release --out build/signoff/scrub_engine`` and
then the project's own checks. The synthesized netlist (md5 c8f29ab0...) and the final DEF
(83d9aff2...) are those of releases 1.1 and 1.2.

The call took 6,537 s, of which the command took 5,775 s. It ended with::

   SIGNOFF PASS scrub_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks that had nothing to judge give their reasons: "the configuration freezes nothing"
(A0 is the base layout), "no [[rebuilt]] view is listed", "the kit has no antenna rules" and "no
macro is a hardened block with a gds and no netlist". Release 1.3 of A0 is signed off on this run.

Every check passed: lock (2; 0 of 1 locked files missing or changed), size (2), structure (7),
design (14), placement (4), crossings (7), equiv (6), rtl (6), bench (16), coverage (3), lvs (7),
grid (7), electrical (13), parasitics (3), slack (45), corners (11), power (4), macros (15), ir (2),
gatesim (24, 2,976 s), drc (3), mutants (28 of 30 and 20 of 20, 4,415 s), exceptions (3),
clocks (16), constrained (19), sdc (21), routing (5), goals (2), faults (17 of 17, 726 s) and
record (21 of 21). The mutant check's survivors are 21 and 26, as in r25. From ``report.json``:

.. code-block:: text

   setup/func/SS   0.016846 ns  gen_lane[1].u_lane.input_tag[22] to gen_lane[1].u_lane.u_locate.row[4]
   hold/func/FF    0.006081 ns
   drop/VDD        1.1953 %     8.37 mV at clkbuf_leaf_44__029223_
   drop/VSS        2.0916 %     14.6 mV at clkbuf_leaf_1__029235_
   figures         bench_lane_gbps=89.64 lines_percent=100.0 branches_percent=99.70 synth_cells=84407
                   mutants_percent=93.33 control_mutants_percent=100.0 port_skew_ns=0.018778
                   power_mw=103.19 bench_max_cycles=216912 (contention)

The own checks that followed all passed (``signoff: 13 passed, 0 failed``): scan shift (16 chains of
3,640 bits), four-state of the final netlist and of the RTL, core skew (at most 48.4 ps in every
scene), clock-pin slew (worst 58.53 ps), spare cells (553.5 um2, 3.05%, 110 of 110 squares), SLVT
share (6.91% of 106,862 cells), idle power (5.17% of full load), utilization (62.97%), floorplan,
routed and equivalence. Every figure equals r23's.

Hand-off views
--------------

``make views THREADS=4`` in the same clone after the call passed its check (51 s):

.. code-block:: text

   views: SS clk_core insertion delay 364.3 to 412.7 ps, mean 383.8 ps over 26844 sinks
   views: FF clk_core insertion delay 218.8 to 251.7 ps, mean 229.4 ps over 26844 sinks
   check_views: clock to output from clk_core, SS 628.86 ps (lane_ready[0]), FF 362.08 ps (lane_ready[0])
   check_views: PASS
