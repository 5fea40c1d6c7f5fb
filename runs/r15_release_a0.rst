r15: release 1.0, A0 from a clean checkout
==========================================

Two runs in a fresh clone of the release commit e36d762, with an empty build folder and an empty
HOME: ``make signoff SIGNOFF_ARGS=--record`` with the command on two jobs (``SIGNOFF_JOBS=2``), started
beside r16, and ``signoff run signoff/scrub_engine.toml --release -j 2`` on the same checkout and
layout, with its own output folder, started before the first had ended (the two did not share an
output folder). The layout was built from synthesis to GDS at six threads; its
final DEF has the same checksum (6624233c...) as r13's layout, as r16's rebuild of A0 and as the
working tree's, so r13, r15 and r16 judged one A0 layout.

make signoff
------------

The command took 9,913 s and ended with::

   SIGNOFF OPEN scrub_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The one open check is the ``tool:`` row, tried again with the installed command (1.6d). It fails as
in r13:

.. code-block:: text

   OPEN  mutants      0 of 1 items passed, 969 s
           error run: the bench does not build: %Error-BLKANDNBLK: build/signoff/scrub_engine/
           mutants/mutated.v:5725:15: Unsupported: Blocking and non-blocking assignments to
           potentially overlapping bits of same packed variable: 'scrub_engine_tb.dut._05678_'

Every other check passed: lock, size, design (14), structure (7), crossings (7), placement (4),
lvs (7), rtl (6), equiv (6), grid (7), power (4), coverage (3), bench (16), parasitics (3),
electrical (13), slack (45), corners (11), ir (2), macros (15), routing (5), gatesim (24), drc (3),
exceptions (3), constrained (19), clocks (16), sdc (21), goals (2) and faults (13 of 13 planted
faults caught, 935 s). Frozen, antenna, rebuilt and levels had nothing to judge.

.. code-block:: text

   setup/func/SS       0.000155 ns  rpt_ready to u_report.out_word[26]/D
   hold/func/SS        0.010007 ns  scan_in[14] to gen_lane[0].u_lane.u_context.gen_context[1].signature[52]/SI
   hold/func/FF        0.006415 ns  gen_bank[4].u_bank.write_q[2]/QN to gen_bank[4].u_bank.u_sig_q.u_ram/wd_in[2]
   drop/VDD            1.1853 %     at clkbuf_leaf_57__029223_
   drop/VSS            2.356 %      at clkbuf_leaf_1__029235_
   port_skew/SS/clk_core  0.022981 ns (at most 0.0357)
   slew/func/TT        33.616 ps (at most 60)
   goals               bench_lane_gbps 89.64 (at least 89.5), die_area_um2 70188 (at most 70189)

The own checks that followed in the same make call all passed: scan shift (16 chains of 3,640 bits),
four-state of the final netlist and of the RTL (three reset orders each), core skew (at most
47.1 ps in every scene), clock-pin slew (worst 55.75 ps), spare cells (3.04% of the cell area,
4,908 cells in 114 sets, no map difference), SLVT share (5.10% of 109,126 cells), idle power (5.60%
of full load), utilization, floorplan, routed (with ``routed-slack`` listed) and equivalence. The make
call ended with ``signoff: 12 passed, 1 failed``, the one failure being the command's OPEN verdict,
which it does not count as a pass. Every figure that the command recorded in ``runs/signoff.csv``
came out the same as in r13.

Hand-off views
--------------

``make views`` in the same clone, after the make call: GDS, LEF, Liberty and SPEF at SS and FF (one
session a corner), netlist, the SDC of each mode and the spare map (4,908 cells in 114 sets, 0 used in B0).
Its check passed: 1,291 port bits, each in both models with its direction; clock to output from
``clk_core`` 634.62 ps at SS and 377.17 ps at FF; insertion delay of ``clk_core`` 409.2 ps at SS and
248.3 ps at FF over 26,845 sinks.

Compared with the README
------------------------

Each A0 figure of the README's targets table against this run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - README (r13)
     - r15
   * - Planned size
     - 84,433 cells synthesized (the flow's synthesis)
     - the same synthesis; the command's own count is 84,407 (``synth_cells``, as in r13)
   * - Die
     - 380.052 x 184.680 um, 70,188 um2
     - the same
   * - Lane throughput
     - 89.64 GB/s
     - 89.64 GB/s
   * - Coverage
     - 100% lines, 99.7% branches
     - 100%, 99.70%
   * - Mutants
     - not measured (``tool:`` row)
     - not measured, the same error
   * - Sign-off slack
     - 45 of 45; setup +0.2 ps, hold +6.4 ps at FF
     - 45 of 45; +0.155 ps, +6.415 ps
   * - Router DRC markers
     - 0
     - 0 (``router_violations``)
   * - Core skew, clock-pin slew
     - 47.1 ps at SS, 55.75 ps
     - the same
   * - SLVT share, idle power, spares
     - 5.10%, 5.60%, 3.04% in 111 of 111 squares
     - the same
   * - IR drop
     - 1.19% VDD, 2.36% VSS
     - 1.19%, 2.36%

Release run
-----------

``signoff run signoff/scrub_engine.toml --release -j 2 --out build/signoff/release_a0`` on the same
checkout, started while the make call was in its last checks (9,236 s). Its verdict, as the command gave it::

   SIGNOFF FAIL scrub_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels

Under the release bars an open item fails, so the mutant check, which stopped on the same
Verilator error (``ERROR mutants 0 of 1 items passed``, ``mutated.v:5725:15``), failed the release
even though ``signoff/pending`` lists it as a ``tool:`` row. Every other check passed again with the
same items, and the record check compared the 19 figures of ``runs/signoff.csv`` with this run
(21 of 21 items passed). Release 1.0 of A0 is therefore declared with the command's verdict FAIL on
the mutant check alone; it is not signed off.
