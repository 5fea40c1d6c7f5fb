r30: release 1.3, B0 from a fresh clone: SIGNOFF PASS
======================================================

The call of r27 again: a new fresh clone of the release commit bddffe4, placed with the locked
limits beside it, with an empty ``build/`` and an empty HOME, ran ``make signoff-b0
SIGNOFF_ARGS=--release`` with the command on four jobs (``SIGNOFF_JOBS=4``), beside r28 for its
first 75 minutes. The call built the A0 layout, the B0 ECO on its database and the B0 synthesis,
ran ``signoff run signoff/scrub_engine_b0.toml -j 4 --release`` and then the own checks of the B0
layout. The B0 netlist (md5 29af5d24...) and final DEF (81403b7d...) are those of 1.1 and 1.2, and
A0's final DEF in the clone is 83d9aff2....

The command took 5,956 s and ended with::

   SIGNOFF PASS scrub_engine_b0: 31 passed; not applicable: antenna, rebuilt, levels

The three checks with nothing to judge give the same reasons as in r28. Release 1.3 of B0 is signed
off on this run.

Every check passed: lock (0 of 1 locked files changed), size, structure, placement, design,
coverage (100%, 99.7%), equiv, frozen (7 of 7: ports, clock tree, placement, base layers, pins,
pin order and outline unchanged from A0), bench (16), rtl, crossings, lvs, grid, electrical,
parasitics, slack (45 of 45; setup +16.8 ps at SS, hold +6.1 ps at FF), corners, power, macros,
IR drop (1.1953% and 2.0916%), gatesim (24 of 24, 3,166 s), exceptions, constrained, clocks, sdc,
drc, routing, mutants (28 of 30 and 20 of 20, 5,014 s, survivors 21 and 26 as in r25), goals,
faults (20 of 20, 934 s) and record (21 of 21). Port skew 18.728 ps, 89.64 GB/s. Every figure
equals r24's.

The own checks of the B0 layout that followed all passed (``signoff: 12 passed, 0 failed``, the
command's verdict among them; the call took 6,919 s): scan shift (16 chains of 3,640 bits),
four-state of the final netlist and of the B0 RTL, core skew (at most 48.4 ps), clock-pin slew
(worst 58.53 ps), spare cells (11 taken by the ECO, 552.2 um2 left, 3.04%, 110 of 110 squares),
SLVT share (6.91% of 106,862 cells), idle power (5.17% of full load), the patched copy against the
frozen RTL (21 files equal without ``SCRUB_B0``), the B0 equivalence proof, and the 15 layers below
M1, equal to A0's.

Hand-off views
--------------

``make views-b0 THREADS=4`` in the same clone after the call passed its check (49 s), with the same
insertion delays as r24 and the spare map of the 11 cells that the ECO takes:

.. code-block:: text

   views: SS clk_core insertion delay 364.3 to 412.7 ps, mean 383.9 ps over 26844 sinks
   views: FF clk_core insertion delay 218.8 to 251.7 ps, mean 229.4 ps over 26844 sinks
   spare_map: 4866 cells in 113 sets, 11 used in B0, written to build/b0/views/spare_map.csv
   check_views: clock to output from clk_core, SS 627.10 ps (lane_ready[0]), FF 361.33 ps (lane_ready[0])
   check_views: PASS

