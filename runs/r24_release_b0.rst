r24: release 1.2, B0 from a clean checkout
==========================================

A fresh clone of the release commit 086c56a, with an empty ``build/`` and an empty HOME, ran
``make signoff-b0 SIGNOFF_ARGS=--release`` with the command on two jobs, beside r23. The call built
A0 to GDS, the B0 ECO on A0's final database, the B0 RTL copy and its synthesis, ran
``signoff run signoff/scrub_engine_b0.toml -j 2 --release`` and then the own checks of the B0
layout. The final DEFs have 1.1's checksums (A0 83d9aff2..., B0 81403b7d...), and the ECO log names
the same five changes (1, 2, 1, 2 and 10 gates). The B0 synthesis gave 84,448 cells.

The call took 10,931 s, of which the command took 9,893 s. It ended with::

   SIGNOFF FAIL scrub_engine_b0 (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1204 s
           error run: the bench does not build: %Error-BLKANDNBLK: build/signoff/scrub_engine_b0/
           mutants/mutated.v:5737:15: Unsupported: Blocking and non-blocking assignments to
           potentially overlapping bits of same packed variable: 'scrub_engine_tb.dut._05690_'

As in r23 the lock check was not applicable in the clone, and ``signoff lock`` run afterwards with
the locked files beside it gave ``LOCK PASS``. Every other check passed, among them frozen (7 of 7),
bench (16), coverage (3, 100% of lines and 99.7% of branches), gatesim (24, 6,921 s), slack (45),
faults (19 of 19 planted faults caught, 1,517 s) and record (21 of 21). Sign-off setup at SS is
+16.8 ps and hold at FF +6.081 ps on the same paths as A0, IR drop 1.1953% on VDD and 2.0916% on
VSS, port skew 18.728 ps, 89.64 GB/s a lane.

The own checks all passed (``signoff: 11 passed, 1 failed``, the failure being the command's
verdict): scan shift, four-state of the final netlist and of the RTL, core skew (48.4 ps), clock-pin
slew (58.53 ps), spare cells (552.2 um2 left, 3.04%, 11 cells taken by the ECO), SLVT share
(6.91%), idle power (5.17%), the RTL copy against the frozen RTL (21 files equal without
``SCRUB_B0``), the B0 equivalence proof, and the comparison of the GDS layers below M1 with A0's
(``compare_base_layers: PASS, 15 layers below M1 are the same``). Every figure equals r19's and
r21's.

Hand-off views
--------------

``make views-b0 THREADS=4`` in the same clone after the call passed its check:

.. code-block:: text

   views: SS clk_core insertion delay 364.3 to 412.7 ps, mean 383.9 ps over 26844 sinks
   views: FF clk_core insertion delay 218.8 to 251.7 ps, mean 229.4 ps over 26844 sinks
   spare_map: 4866 cells in 113 sets, 11 used in B0, written to build/b0/views/spare_map.csv
   check_views: clock to output from clk_core, SS 627.10 ps (lane_ready[0]), FF 361.33 ps (lane_ready[0])
   check_views: PASS

Release 1.2 of B0 is declared on this run, with the command's verdict FAIL on the mutant check
alone; it is not signed off. ``make signoff-b0`` without the release bars was not run at this
commit, for lack of time in the session.
