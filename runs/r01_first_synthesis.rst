r01: first synthesis and the lane count
=======================================

Synthesis of the full RTL at 1.4 GHz at the slow corner (LVT first, RVT and SLVT), with registers
kept as written, at commit 446a01d. The requirements accept two to four lanes after trial synthesis,
and the lane count is the one that comes nearest the planned 80,000 cells.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2, with arrays)
   * - 4
     - 128,889
     - 42,202
     - 48,204
   * - 3
     - 106,745 (hierarchical build)
     -
     -
   * - 2
     - 84,250
     - 26,790
     - 40,178

A lane came to about 19,700 cells against the plan's 12,500. The update queue of twelve sectors
that the second review asked for adds about 4,000, and the 12:1 close select with the queues' read
selects about 3,000. The crossbar is 11,700 cells at four lanes and 5,500 at two.

Two lanes come nearest 80,000, so ``LANES`` is 2 and the specification's planned size is now about
84,000 cells. Four lanes would also pass the 110,000 synthesized cells that one sign-off level fits
on this machine. The threshold mix at two lanes is 37.3% LVT, 60.0% RVT and 2.7% SLVT.
