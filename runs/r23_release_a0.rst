r23: release 1.2, A0 from a clean checkout
==========================================

A fresh clone of the release commit 086c56a, with an empty ``build/`` and an empty HOME, ran
``make signoff SIGNOFF_ARGS=--release`` with the command on two jobs (``SIGNOFF_JOBS=2``), beside
r24 and, for its first twenty minutes, beside a CI run. The call rebuilt A0 from synthesis to GDS,
ran ``signoff run signoff/scrub_engine.toml -j 2 --release --out build/signoff/scrub_engine`` and
then the project's own checks. Release 1.2 keeps 1.1's RTL, constraints and layout flow and changes
the testbench, the model and the planted faults (r22), so the layout is 1.1's: the final DEF has
1.1's checksum (83d9aff2...).

The call took 10,131 s, of which the command took 9,321 s. It ended with::

   SIGNOFF FAIL scrub_engine (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, levels

The mutant build stopped on the same Verilator error as in every run since r13, and under the
release bars the ``tool:`` row in ``signoff/pending`` does not keep it open:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1642 s
           error run: the bench does not build: %Error-BLKANDNBLK: build/signoff/scrub_engine/
           mutants/mutated.v:5725:15: Unsupported: Blocking and non-blocking assignments to
           potentially overlapping bits of same packed variable: 'scrub_engine_tb.dut._05678_'

The lock check was not applicable here, since the clone's parent folder holds no locked files
("there is no ../shared/lock, so nothing was compared"). In r20 it had passed. ``signoff lock`` run
afterwards in the clone, with the locked files beside it, gave ``LOCK PASS`` (0 of 1 locked files
missing or changed).

Every other check passed: size (2), design (14), structure (7), placement (4), crossings (7),
equiv (6), lvs (7), grid (7), power (4), bench (16), macros (15), rtl (6), ir (2),
electrical (13), parasitics (3), slack (45), corners (11), coverage (3), routing (5),
gatesim (24, 6,154 s against 5,264 s in r20, since the contention run now simulates about five
times longer), exceptions (3), clocks (16), constrained (19), sdc (21), drc (3), goals (2),
faults (16 of 16 planted faults caught, 1,057 s) and record (21 of 21). From ``report.json``:

.. code-block:: text

   setup/func/SS   0.016846 ns  gen_lane[1].u_lane.input_tag[22] to gen_lane[1].u_lane.u_locate.row[4]
   hold/func/FF    0.006081 ns  gen_bank[4].u_bank.write_p[90] to gen_bank[4].u_bank.u_sig_p.u_ram/wd_in[90]
   drop/VDD        1.1953 %     8.37 mV at clkbuf_leaf_44__029223_
   drop/VSS        2.0916 %     14.6 mV at clkbuf_leaf_1__029235_
   figures         bench_lane_gbps=89.64 lines_percent=100.0 branches_percent=99.70 synth_cells=84407
                   die_area_um2=70188 cell_area_um2=18175 port_skew_ns=0.018778 power_mw=103.19
                   bench_max_cycles=216912 (contention)

The own checks that followed all passed (``signoff: 12 passed, 1 failed``, the failure being the
command's verdict): scan shift (16 chains of 3,640 bits), four-state of the final netlist and of
the RTL, core skew (at most 48.4 ps in every scene), clock-pin slew (worst 58.53 ps), spare cells
(553.5 um2, 3.05%), SLVT share (6.91% of 106,862 cells), idle power (5.17% of full load),
utilization (62.97%), floorplan, routed and equivalence. Every figure equals r18's and r20's.

Hand-off views
--------------

``make views THREADS=4`` in the same clone after the call passed its check:

.. code-block:: text

   views: SS clk_core insertion delay 364.3 to 412.7 ps, mean 383.8 ps over 26844 sinks
   views: FF clk_core insertion delay 218.8 to 251.7 ps, mean 229.4 ps over 26844 sinks
   spare_map: 4866 cells in 113 sets, 0 used in B0, written to build/flow/views/spare_map.csv
   check_views: clock to output from clk_core, SS 628.86 ps (lane_ready[0]), FF 362.08 ps (lane_ready[0])
   check_views: PASS

Release 1.2 of A0 is declared on this run, with the command's verdict FAIL on the mutant check
alone; it is not signed off. ``make signoff`` without the release bars was not run at this commit,
for lack of time in the session. In release 1.1 the call without the bars (r18) gave SIGNOFF OPEN
with the mutant check open by its ``tool:`` row, where the call under them (r20) gave FAIL.
