r35: release 1.4, B0 from a fresh clone: SIGNOFF PASS
======================================================

A second fresh clone of 0171e54, with the locked limits beside it, an empty ``build/`` and an
empty HOME, ran ``make signoff-b0 SIGNOFF_ARGS=--release SIGNOFF_JOBS=4`` beside r34, then
``make views-b0 THREADS=4``. The call built A0 to GDS, cut B0 from A0's final database with the B0
ECO stage, synthesized the B0 RTL, ran the whole sign-off command on the B0 configuration under
the release bars and then the own checks. The final DEFs are those of the working tree's build
(A0 ebb5cc5b..., B0 ec44f69a...). The ECO took 15 spare cells, with 0 router violations, 0 antenna
violations and none of 2,624 clock nets rerouted.

The command took 7,303 s and ended with::

   SIGNOFF PASS scrub_engine_b0: 31 passed; not applicable: antenna, rebuilt, levels

Every check passed, frozen 7 of 7 (ports, clock tree, placement, base layers, pins, pin order,
outline), equiv 6 of 6, coverage (100% lines, 99.7% branches), bench (16), gatesim (24), slack
(45), faults (23 of 23), record (21 of 21 against r33's figures) and mutants (27 of 30 and 19 of 20,
the survivors 21, 26, 28 and 98 being B0's numbers for r34's 21, 26, 4 and 98). From
``report.json``:

.. code-block:: text

   setup/func/SS   0.011827 ns  rpt_ready to u_report.out_word[31]
   hold/func/FF    0.005304 ns  u_crossbar.head_data[498] to gen_bank[7].u_bank.input_p[83]
   drop/VDD        1.2284 %     8.6 mV
   drop/VSS        2.1599 %     15.1 mV

The own checks that followed: scan shift, four-state of the final netlist and of the B0 RTL, core
skew (43.7 ps), clock-pin slew (57.27 ps), spare cells (556.7 um2 left, 3.03%, 110 of 110
squares), SLVT share, idle power (9.83% at SS, 5.09% at FF), the patched copy against the frozen
RTL, the B0 equivalence proof and the comparison of the 15 GDS layers below M1 with A0's, all
passing (``signoff: 12 passed, 0 failed``, 8,347 s). ``make views-b0`` passed its check.
