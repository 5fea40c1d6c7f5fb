r13: whole sign-off of A0 from a clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 7b0cd4b, with an empty build
folder: the layout from synthesis to GDS (six threads), then the whole sign-off command, then the own
checks. Its final DEF has the same checksum as the working tree's build of that commit and as r14's
rebuild of A0, so the three runs judged one layout, which r12 describes (with the ECO's east strip
added since).

The verdict was ``SIGNOFF OPEN scrub_engine (not signed off): 28 passed; open: mutants``. The one
open check is the ``tool:`` row, tried again with the installed command (1.6d):

.. code-block:: text

   OPEN  mutants      0 of 1 items passed, 233 s
           error run: the bench does not build: %Error-BLKANDNBLK: build/signoff/scrub_engine/
           mutants/mutated.v:5725:15: Unsupported: Blocking and non-blocking assignments to
           potentially overlapping bits of same packed variable: 'scrub_engine_tb.dut._05678_'

Every other check passed, among them equiv (6 of 6: the spare flops on the free clock are decided
now, so the ``tool:`` row for it is gone), rtl, gatesim (24 of 24), slack (45 of 45), clocks (16 of
16), ir, drc, lvs, goals (the die area of 70,188 um2 against the goal of at most 70,189) and faults
(13 of 13).

.. code-block:: text

   setup/func/SS   0.000155 ns  rpt_ready to u_report.out_word[26]/D
   hold/func/FF    0.006415 ns  gen_bank[4].u_bank.write_q[2]/QN to gen_bank[4].u_bank.u_sig_q.u_ram/wd_in[2]
   hold/func/SS    0.010007 ns  scan_in[14] to gen_lane[0].u_lane.u_context.gen_context[1].signature[52]/SI
   ir              1.19% VDD, 2.36% VSS at the bump feed

The own checks, in the same run:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Figure
     - Result
   * - Scan shift
     - 16 chains, 3,640 bits each, 0 errors
     - pass
   * - Four-state, final netlist
     - three reset orders
     - pass
   * - Four-state, RTL
     - three reset orders
     - pass
   * - Core skew
     - 47.1 ps at SS, 27.5 ps at FF, both modes (limit 60 ps)
     - pass
   * - Clock-pin slew
     - worst 55.75 ps (limit 60 ps)
     - pass
   * - Spare cells
     - 3.04% of the cell area, 111 of 111 squares of logic with a set
     - pass
   * - SLVT share
     - 5.10% of 109,126 cells
     - pass
   * - Idle power
     - 5.60% of full load (limit 15%)
     - pass
   * - Utilization, floorplan, routed, equivalence
     - as specified; the routed check passes with ``routed-slack`` listed
     - pass

``make signoff`` ended with ``signoff: 12 passed, 1 failed``, the one failure being the command's
OPEN verdict, which it does not count as a pass. ``runs/signoff.csv`` holds the figures that the
command recorded.

Idle power rose from 3.31% (r09) to 5.60%. The spare flops now hang on the free clock, on leaves of
their own that toggle in every cycle, and the delay cells that left the scan paths had stood on
gated branches. The skew at SS is set by spare flops as the latest sinks. The setup margin at sign-off
is thin (+0.2 ps on the report input); the ECO could not widen it by sizing or buffering (r12).
