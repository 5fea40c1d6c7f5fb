r10: wider M8 and M9 straps
===========================

``make layout`` in a worktree of commit 8be8c9c with the grid of 57df6ae (M8 and M9 straps of
2.0 um every 10.8 um for each rail, in place of 1.6 um every 21.6 um), the router on six threads
rather than the Makefile's eight. Then ``signoff run --only power,ir`` and
``--only slack,electrical,routing,grid,drc,clocks`` on that layout, with the feed points written
from its DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r09 (1.6 um every 21.6 um)
     - r10 (2.0 um every 10.8 um)
   * - IR drop, VDD
     - 3.23%
     - 1.19%
   * - IR drop, VSS
     - 4.70%
     - 2.47%
   * - Power
     - 102.9 mW
     - 103.1 mW
   * - Setup and hold, flow's extraction
     - +9.9 ps, +5.2 ps
     - +6.2 ps, +0.4 ps
   * - Router violations
     - 0
     - 0

Sign-off's grid, slack (45 of 45), electrical (13 of 13), routing (5 of 5), drc and clocks
(16 of 16) passed on r10's layout: setup +12.5 ps at SS and hold +0.7 ps at FF in ``func``, skew
33.3 ps, port skew 14.5 ps, clock slew 32.2 ps. The hold margin is thin; r09's layout had +3.8 ps. M8 and M9 carry no signals, so the routing changes only where the denser M7 to M8 vias
stand. CI on the landing commit, from a clean clone with the router on eight threads, gave the same
routed figures (+6.2 ps, +0.4 ps, 0 violations).
