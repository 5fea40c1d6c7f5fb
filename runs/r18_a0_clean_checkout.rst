r18: A0 of commit 9414162 from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 9414162, with an empty build folder
and an empty HOME, the command on two jobs (``SIGNOFF_JOBS=2``), started beside r19. The layout was
built from synthesis to GDS at six threads and is r17's decided layout (x10): its final DEF has the
same checksum (83d9aff2...) as the working tree's build of the same commit, and its flow report gives
the same setup (+11.97 ps), hold (+9.88 ps) and 4,140 delay cells.

The call took 10,895 s and the command ended with::

   SIGNOFF OPEN scrub_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The open check is the ``tool:`` row, tried again with the installed command (1.6d). It fails as in
r13 and r15:

.. code-block:: text

   OPEN  mutants      0 of 1 items passed, 1830 s
           error run: the bench does not build: %Error-BLKANDNBLK: build/signoff/scrub_engine/
           mutants/mutated.v:5725:15: Unsupported: Blocking and non-blocking assignments to
           potentially overlapping bits of same packed variable

Every other check passed: lock (3), size (2), design (14), structure (7), equiv (6), placement (4),
crossings (7), lvs (7), rtl (6), grid (7), bench (16), parasitics (3), electrical (13), slack (45),
corners (11), macros (15), coverage (3), power (4), ir (2), routing (5), gatesim (24), drc (3),
exceptions (3), constrained (19), clocks (16), sdc (21), goals (2) and faults (13 of 13 planted faults
caught, 964 s). The electrical check, which failed on x3 for the two ``lane_valid`` port buffers,
passed with all 13 items.

.. code-block:: text

   setup/func/SS   +16.8 ps   gen_lane[1].u_lane.input_tag[22] to gen_lane[1].u_lane.u_locate.row[4]
   hold/func/FF    +6.1 ps    gen_bank[4].u_bank.write_p[90] to gen_bank[4].u_bank.u_sig_p.u_ram
   setup/func/FF   +134.3 ps  rpt_ready to u_report.out_word[25]
   drop/VDD        1.20 %     (8.37 mV)
   drop/VSS        2.09 %     (14.6 mV)
   port skew       18.8 ps    (at most 35.7)
   goals           bench_lane_gbps 89.64, die_area_um2 70188

The own checks in the same call all passed: scan shift (16 chains, 26,895 of 26,895 scan flops,
3,640 bits each), four-state of the final netlist and of the RTL, core skew (at most 48.4 ps in every
scene), clock-pin slew (worst 58.53 ps), spare cells (553.5 um2, 3.05% of the cell area, 110 of 110
squares), SLVT share (6.91% of 106,862 cells), idle power (5.17% of full load: 1.957 against
37.849 mW), utilization (62.97%), floorplan, routed and equivalence (both proofs EQUIVALENT). The
make call ended with ``signoff: 12 passed, 1 failed``, the failure being the command's OPEN verdict,
which the project does not count as a pass.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit or target of 1.1
     - 1.0 (r15)
     - r18
   * - Sign-off setup at SS
     - at least +10 ps
     - +0.155 ps
     - +16.8 ps
   * - Sign-off hold at FF
     - at least +5 ps
     - +6.4 ps
     - +6.1 ps
   * - Flow's extraction, setup and hold
     - not negative
     - -0.005 ps, +10.0 ps
     - +12.0 ps, +9.9 ps
   * - Delay cells
     - at most 3,800
     - 7,586
     - 4,140 (missed)
   * - Core skew at SS
     - 60 ps
     - 47.1 ps
     - 48.4 ps
   * - Clock-pin slew
     - 60 ps
     - 55.75 ps
     - 58.53 ps
   * - Port skew
     - 35.7 ps
     - 23.0 ps
     - 18.8 ps
   * - Idle power
     - 15%
     - 5.60%
     - 5.17%
   * - SLVT share
     - 35%
     - 5.10%
     - 6.91%
   * - Static IR drop, VDD and VSS
     - 3% each
     - 1.19%, 2.36%
     - 1.20%, 2.09%
   * - Spares
     - 2%, a set in every square
     - 3.04%, 111 of 111
     - 3.05%, 110 of 110
   * - Router violations
     - 0
     - 0
     - 0
   * - Insertion delay of ``clk_core``, SS and FF (views)
     - reported
     - 409.2 ps, 248.3 ps
     - 383.8 ps, 229.4 ps

Hold at FF is 0.3 ps below 1.0's, and above the target of 5 ps. The skew, clock-pin slew and SLVT
share are a little above 1.0's and within their limits, for the reasons r17 gives. The wire length
grew from 1.033 to 1.168 m with the chains grouped by clock net. Not run here: the command's
``--release`` run of this checkout.

The release run was made later in the same clone at the release commit f2e56d1, whose layout inputs
equal 9414162's: see r20.
