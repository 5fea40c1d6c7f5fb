r09: CI and make signoff from a clean checkout
==============================================

A fresh clone of commit 8be8c9c, with an empty HOME, ran ``.ci/run`` and then, after the one-line
change of 2bd4ebd that lets ``make signoff`` pass ``--record``,
``SIGNOFF_ARGS=--record make signoff``. The layout is the one that ``make ci`` built, the same flow
content as r08, and every own check gave r08's figures again.

CI: ``ci: 10 passed, 0 failed`` in 24 minutes (function 54 s, faults 535 s, flow 477 s, early
260 s, equivalence 70 s).

``make signoff``: ``signoff: 11 passed, 1 failed`` in 1 hour 49 minutes, the whole sign-off run
taking 6,060 s of it::

    SIGNOFF FAIL scrub_engine (not signed off): 26 passed; failed: ir; open: mutants, equiv;
    not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check or script
     - Verdict
     - Figures or cause
   * - slack, corners, electrical
     - PASS
     - Setup +15.8 ps and hold +3.8 ps at SS in ``func``; hold +4.8 ps at FF; 45 of 45 items
   * - clocks
     - PASS
     - Skew 30.9 ps, port skew 12.8 ps, clock slew 32.5 ps (typical corner), latency 400 ps
   * - crossings, structure, sdc, constrained, exceptions
     - PASS
     - 83 crossings, 15 exceptions over 322 endpoints, 113,086 timed endpoints
   * - bench, coverage, gatesim, rtl, lvs, drc, routing, grid, placement, macros, power, goals,
       faults
     - PASS
     - 100% lines, 99.7% branches; 0 router violations; 102.9 mW; 13 of 13 faults caught
   * - ir
     - FAIL
     - ``drop/VDD: 3.2309 %``, ``drop/VSS: 4.6964 %`` at the bump feed, as in r07; the wider M8 and
       M9 straps of 57df6ae answer it (r10)
   * - equiv, mutants
     - OPEN
     - The two ``tool:`` rows
   * - own scripts
     - PASS
     - Scan shift 16 chains; four-state; skew 30.0 ps; clock-pin slew 53.8 ps; spares 2.87% of the
       final cell area, 110 of 110 squares; utilization 63.0%; SLVT 4.1%; idle 3.31% of full
       load; floorplan, routed, equivalence

``runs/signoff.csv`` is this run's record, written by the sign-off command's ``--record``.
