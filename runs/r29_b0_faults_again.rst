r29: B0's planted faults again, in r27's clone on the freed disk
================================================================

In the clone of r27, after the full disk of r26 and r27 had been cleared, the command's faults
check of B0 ran alone: ``signoff run signoff/scrub_engine_b0.toml --only faults -j 4 --out
build/signoff/faults_rerun`` (HOME of the clone, nothing rebuilt). It gave::

   PASS  faults       20 of 20 items passed, 960 s
   SIGNOFF PARTIAL scrub_engine_b0 (not signed off): 1 passed; not run: (every other check)

The two faults that r27 could not compile were caught:

.. code-block:: text

   b0_threshold          caught by bench:run/test=queue: 1 expected reports did not arrive
   bank_merge_count      caught by bench:run/test=workload: RETIRED reads 0, expected 112
   bank_memory_always_on caught by bench:run/test=maintenance: idle engine: state macros enabled
                         at 16000 clock edges in 2000 cycles

This run checks only the faults. It does not turn r27 into a pass: a revision is signed off only
by a whole run of the command that ends in SIGNOFF PASS.

The own checks of r27's call had all passed (``signoff: 11 passed, 1 failed``, the failure being the
command's verdict): scan shift, four-state of the final netlist and of the RTL, skew, clock-pin
slew, spare cells (11 taken by the ECO), SLVT share, idle power, the patched copy against the
frozen RTL, the B0 equivalence proof and the 15 layers below M1, equal to A0's. ``make views-b0``
passed in the same clone.
