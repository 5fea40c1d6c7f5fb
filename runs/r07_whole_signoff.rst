r07: whole sign-off of the arrays-apart layout
==============================================

``signoff run signoff/scrub_engine.toml -D flow=build/snapA -j 4 --record`` on a copy of r06's
synthesized netlist, DEF and GDS, with the configuration of commit 0d5926f (bump feed, no
gate-level or routing rows). The run was stopped after 95 minutes, once it had reported 22 checks,
to free the machine for the run from a clean checkout (r09); routing, clocks, sdc, constrained,
exceptions, goals, faults and record had not reported and stand as not run here.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Lines or cause
   * - lock, size, design, structure, bench, coverage, lvs, grid, placement, macros, parasitics,
       electrical, corners, power, gatesim, drc
     - PASS
     - gatesim 22 of 22 on both netlists from every start; drc on 149 of 741 windows, 15 rules
       that stock blocks break are not judged
   * - slack
     - PASS
     - 45 of 45 items, setup and hold in ``func`` and ``shift`` at SS and FF
   * - rtl
     - PASS
     - 35 of 83,317 compare points (spare flops) rest on 20,000 random cycles
   * - crossings
     - FAIL
     - ``qualified/u_csr.u_port.write_pin: scan_out[15] takes u_csr.u_port.word_pin``: the last flop
       of the register port's chain drove an output timed in ``clk_core``. Fixed in 7253114, which
       times ``scan_out[15]`` in ``clk_csr``; crossings then passed 7 of 7 on that layout.
   * - equiv
     - OPEN
     - ``35 of 26919 registers' next states are undecided``: the spare flops (``tool:`` row)
   * - mutants
     - OPEN
     - The mutant build fails in Verilator (``tool:`` row)
   * - ir
     - FAIL
     - ``drop/VDD: 3.1459 %, 22 mV at clkbuf_leaf_0__029235_ (5.67, 180.09)``;
       ``drop/VSS: 4.7069 %, 32.9 mV at clkbuf_leaf_143__029233_ (12.771, 173.34)``

The drop is 10 to 15 mV over most of the core and 25 to 33 mV in the west 50 um, where the clock
root and the first-level gates sit and the nearest VSS bump is 40 to 50 um away. Cells within 3 um
of a VSS feed point already see 7 to 20 mV, so the stack below M9 takes about half of the drop. The
M8 and M9 straps (1.6 um every 21.6 um for each rail) carry the current sideways from the bumps.
