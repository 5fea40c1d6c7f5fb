r27: release 1.3, B0 from a fresh clone, two planted faults stopped by a full disk
==================================================================================

A fresh clone of the release commit bddffe4, placed with the locked limits beside it, with an empty
``build/`` and an empty HOME, ran ``make signoff-b0 SIGNOFF_ARGS=--release`` with the command on two
jobs, beside r26. The call built the A0 layout, the B0 ECO on its database and the B0 synthesis,
ran ``signoff run signoff/scrub_engine_b0.toml -j 2 --release`` and then the own checks of the B0
layout. The B0 netlist (md5 29af5d24...) and final DEF (81403b7d...) are those of 1.1 and 1.2, and
A0's final DEF in the clone is 83d9aff2....

The command took 10,540 s and ended with::

   SIGNOFF FAIL scrub_engine_b0 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The ``faults`` check caught 18 of its 20 planted faults. For the other two, ``bank_merge_count`` and
``b0_threshold``, the simulator's C++ compile of the faulty copy failed at 09:37 and 09:38, while
the machine's disk was full (r26 lost five faults to it in the same minutes), so no run of the bench
was made on them:

.. code-block:: text

   FAIL  faults       18 of 20 items passed, 1656 s
           bank_merge_count: no item of bench went from pass to fail (error run: make exited with 2:
           make[1]: *** [.../verilated.mk:283: Vbench_vm_classes_0.o] Error 1)
           b0_threshold: no item of bench went from pass to fail (error run: make exited with 2:
           make[1]: *** [.../verilated.mk:297: Vbench__pch.h.slow.gch] Error 1)

The compile logs hold no other message, so the full disk is the likely cause but is not shown by
them. Both faults were caught in r24 and in the CI run on bddffe4 (20 of 20), and r29 runs the
faults check again in this clone on the freed disk.

Every other check passed: lock (0 of 1 locked files changed), frozen (7 of 7), mutants (28 of 30
and 20 of 20, 8,876 s, the survivors 21 and 26 of r25), gatesim (24 of 24, 7,277 s), bench,
coverage (100%, 99.7%), slack (45 of 45; setup +16.8 ps at SS, hold +6.1 ps at FF), IR drop
(1.1953% and 2.0916%), port skew 18.728 ps, 89.64 GB/s and record. Every figure equals r24's.
