r05: first whole sign-off run
=============================

``signoff run signoff/scrub_engine.toml -D flow=build/snap -j 4`` on a snapshot of the first routed
design (commit 67d6b96's stages: clock tree, routing, finish), started with the configuration of
commit c95afd3, which listed no crossings and no allowances yet. The session ended before the run
did, so the checks below are those that had reported; routing, drc, clocks, sdc, constrained,
exceptions, goals, faults and record had not, and stand as not run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Lines or cause
   * - size, design, bench, coverage
     - PASS
     - 
   * - rtl
     - PASS
     - 30 of 83,318 compare points (spare flops) rest on 20,000 random cycles, not a full proof
   * - lvs, placement, grid, macros, parasitics, electrical, corners, power
     - PASS
     - The macros are black boxes (no GDS in the kit), so power and IR drop are estimates
   * - slack
     - PASS
     - 45 of 45 items: setup, hold and the rest in ``func`` and ``shift`` at SS and FF with
       extracted parasitics and the derates
   * - ir
     - PASS
     - Fed over the block's pins on their top layer; the supply feed that the specification must
       state is not configured yet (``power.sources``)
   * - structure
     - FAIL
     - ``constant_output``: the 22 reserved bits of ``rpt_data``; ``unread_input``:
       ``csr_addr[1:0]``. Both are as the interface document says, and are now listed under
       ``[[allow]]`` with their reasons.
   * - crossings
     - FAIL
     - ``unlisted/func: 84 crossings with no [[crossing]] entry``: the handshake's
       synchronizers, the reset synchronizers and the held request and read data. Now listed.
   * - equiv
     - ERROR
     - ``30 of 26920 registers' next states are undecided: spare_0_7_flop, ...``: the spare flops
       (D tied, on the scan chains) have no counterpart in the synthesized netlist
   * - gatesim
     - FAIL
     - ``synth/test=queue`` and ``final/test=queue`` from every start: ``a report transferred while
       rpt_ready was low`` at cycle 3651, on both netlists, while the same run passes on the RTL
   * - mutants
     - OPEN
     - The ``tool:`` row (Verilator BLKANDNBLK on the mutated netlist)

The flow's own reports of the same layout read +1.9 ps of setup at SS and +4.6 ps of hold at FF,
skew 42 ps at SS and 28 ps at FF over 26,853 sinks, 120,277 cells with 20,820 delay cells for hold,
and 17 router spacing markers on M4 where abutted macros meet.

What follows: the gatesim miss needs its cause found (the queue test's report check against the
netlist, which has no delays, or a real difference); the spare flops need an entry or a reset-free
equivalent; the router markers at the macro abutments; then a whole run again.
