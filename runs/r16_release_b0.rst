r16: release 1.0, B0 from a clean checkout
==========================================

Two runs in a second fresh clone of the release commit e36d762, with an empty build folder and an
empty HOME: ``make signoff-b0 SIGNOFF_ARGS=--record`` with the command on two jobs, started beside
r15, and then ``signoff run signoff/scrub_engine_b0.toml --release -j 2`` on the same checkout and
layouts, with its own output folder. The make call built the A0 layout again (final DEF checksum
6624233c..., as r13 and r15), the B0 copy of the RTL and its synthesis (84,448 cells), and the ECO
stage on A0's final database; the B0 final DEF has the checksum b56cacf5..., the same as the working
tree's build of this commit.

The ECO log gives each change with its cells, squares and gate count, as in r14:

.. code-block:: text

   eco: change 1, lane 0: ready threshold two              1 gates
   eco: change 2, lane 0: beats qualified by ready_prev     2 gates
   eco: change 1, lane 1: ready threshold two              1 gates
   eco: change 2, lane 1: beats qualified by ready_prev     2 gates
   eco: change 3: STATUS bit 5, P and Q mismatch            10 gates
   eco: 33 nets to route
   eco: 0 violations left by the router
   eco: 0 of 2500 clock nets rerouted
   eco: 0 antenna violations

make signoff-b0
---------------

The command took 10,618 s and ended with::

   SIGNOFF OPEN scrub_engine_b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

The one open check is the ``tool:`` row: the mutant build stops in Verilator as for A0
(``BLKANDNBLK`` at ``mutated.v:5737:15`` on ``scrub_engine_tb.dut._05690_``, 1,776 s). Every other
check passed: lock, size, structure (7), design (14), frozen (7 of 7: ports, clock tree, placement,
base layers, pins, pin order and outline, each with 0 changes from A0's final DEF), rtl (6), lvs (7),
grid (7), crossings (7), placement (4), equiv (6), coverage (3), bench (16), power (4), parasitics
(3), electrical (13), slack (45), corners (11), macros (15), ir (2), routing (5), gatesim (24), drc
(3), exceptions (3), constrained (19), clocks (16), sdc (21), goals (2) and faults (16 of 16 B0
planted faults caught, 1,184 s).

.. code-block:: text

   setup/func/SS       0.000299 ns  rpt_ready to u_report.out_word[26]/D
   hold/func/SS        0.010007 ns  scan_in[14] to gen_lane[0].u_lane.u_context.gen_context[1].signature[52]/SI
   hold/func/FF        0.006415 ns  gen_bank[4].u_bank.write_q[2]/QN to gen_bank[4].u_bank.u_sig_q.u_ram/wd_in[2]
   drop/VDD            1.1853 %
   drop/VSS            2.356 %
   port_skew/SS/clk_core  0.022981 ns (at most 0.0357)
   goals               bench_lane_gbps 89.64 (at least 89.5), die_area_um2 70188 (at most 70189)

The own checks of the B0 layout in the same make call all passed: scan shift (16 chains of 3,640
bits), four-state of the B0 final netlist and of the B0 RTL copy, core skew (at most 47.1 ps),
clock-pin slew (worst 55.75 ps), spare cells (3.04%, 111 of 111 squares with a passing set), SLVT
share (5.10% of 109,126 cells), idle power with the B0 bench (5.60%), the B0 copy of the RTL against
the frozen RTL, the equivalence tool's proof of the B0 final netlist against the B0 RTL (both steps
EQUIVALENT), and the comparison of the two GDS files below M1 (``compare_base_layers: PASS, 15
layers below M1 are the same``). The make call ended with ``signoff: 11 passed, 1 failed``, the one
failure being the command's OPEN verdict.

Hand-off views
--------------

``make views-b0`` in the same clone, after the make call: GDS, LEF, Liberty and SPEF at SS and FF (one
session a corner), netlist, the SDC of each mode and the spare map (4,908 cells in 114 sets, 11 used in B0).
Its check passed: 1,291 port bits, each in both models with its direction; clock to output from
``clk_core`` 634.62 ps at SS and 377.17 ps at FF; insertion delay of ``clk_core`` 409.2 ps at SS and
248.3 ps at FF over 26,845 sinks.

Compared with the README
------------------------

Each B0 figure of the README's targets table against this run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - README (r14 and the working tree)
     - r16
   * - Planned size
     - 84,448 synthesized
     - 84,448; the command's own count is 84,422 (``synth_cells``)
   * - Die
     - A0's outline, frozen
     - frozen outline, 0 changes
   * - Lane throughput
     - 89.64 GB/s with the late-ready source
     - 89.64 GB/s
   * - Coverage
     - 100% lines, 99.7% branches
     - 100%, 99.70%
   * - Mutants
     - not measured (``tool:`` row); 16 of 16 planted faults
     - the same error; 16 of 16 planted faults
   * - Sign-off slack
     - 45 of 45; setup +0.3 ps, hold +6.4 ps at FF
     - 45 of 45; +0.299 ps, +6.415 ps
   * - Router DRC markers
     - 0 after the ECO
     - 0
   * - Core skew, clock-pin slew
     - not reached in r14
     - 47.1 ps, 55.75 ps
   * - SLVT share, idle power, spares
     - A0's cells; 5.60%; 11 spare cells taken
     - 5.10%; 5.60%; 3.04% left, 111 of 111 squares
   * - IR drop
     - 1.19% VDD, 2.36% VSS
     - 1.19%, 2.36%
   * - Layers below M1
     - 15 of 15 equal (working tree)
     - 15 of 15 equal

Release run
-----------

``signoff run signoff/scrub_engine_b0.toml --release -j 2 --out build/signoff/release_b0`` on the
same checkout, started once the make call had ended (10,158 s). Its verdict, as the command gave
it::

   SIGNOFF FAIL scrub_engine_b0 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, levels

The mutant build stopped on the same Verilator error (``ERROR mutants 0 of 1 items passed``), and
under the release bars the open item fails. Every other check passed again, frozen (7 of 7) and
faults (16 of 16) among them, and the record check compared the 19 B0 figures that the make call
had written to ``runs/signoff.csv`` with this run (21 of 21 items passed). Release 1.0 of B0 is
therefore declared with the command's verdict FAIL on the mutant check alone; it is not signed off.
