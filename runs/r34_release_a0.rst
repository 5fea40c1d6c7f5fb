r34: release 1.4, A0 from a fresh clone: SIGNOFF PASS
======================================================

A fresh clone of the release commit 0171e54, with the locked limits beside it (``../shared/lock``),
an empty ``build/`` and an empty HOME, ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=4``
beside r35, then ``make views THREADS=4``. The call rebuilt A0 from synthesis to GDS at the flow's
six threads (final DEF ebb5cc5b..., as in the working tree's build of r31), ran the whole sign-off
command under the release bars and then the project's own checks. An earlier start of both runs
was ended by the session, when the machine ran out of memory with a CI run beside them; that CI run
was not repeated.

The call took 7,603 s, of which the command took 6,785 s. It ended with::

   SIGNOFF PASS scrub_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed: lock, size, structure, design, placement, equiv, crossings, grid, lvs, rtl,
coverage (100% lines, 99.7% branches), bench (16), macros, power, electrical, parasitics, corners,
slack (45), ir, gatesim (24), drc, exceptions, clocks, constrained, sdc, routing, mutants, goals,
faults (20 of 20, 860 s) and record (21 of 21 against r33's figures). From ``report.json``:

.. code-block:: text

   setup/func/SS   0.009326 ns  rpt_ready to u_report.out_word[31]
   hold/func/FF    0.005304 ns  u_crossbar.head_data[498] to gen_bank[7].u_bank.input_p[83]
   drop/VDD        1.2284 %     8.6 mV at clkbuf_leaf_21__029226_
   drop/VSS        2.1597 %     15.1 mV at clkbuf_leaf_1__029238_
   mutants         27 of 30 and 19 of 20 caught (mutants_percent 90.0, control 95.0)

The mutant check's survivors are 4 (``WALK_INTERVAL`` loaded by every access: the bench reads the
register back while the write data still stand on the pins), 21 and 26 (bank 6, as in r25), and 98
(the first-cycle invalidate held on in lane 1's context 1, which the clear test does not drive).
Mutant 6 hung in the ``errors`` run and counts as caught. No test was added for 4 and 98.

The own checks that followed all passed (``signoff: 13 passed, 0 failed``): scan shift, four-state
of the final netlist and of the RTL, core skew (43.7 ps), clock-pin slew (57.27 ps), spare cells
(558.3 um2, 3.04%, 110 of 110 squares), SLVT share (5.56% of 107,785 cells), idle power (9.83% of
full load at SS, 5.09% at FF), utilization, floorplan, routed and equivalence. ``make views`` passed
its check (clock to output from ``clk_core``, SS 644.95 ps and FF 387.42 ps at ``scan_out[0]``).
