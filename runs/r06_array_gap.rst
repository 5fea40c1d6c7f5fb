r06: arrays apart, routed clean
===============================

``make layout`` at commit 8cb9353, from synthesis to GDS, with four threads and eight for the
router.

The first routed layout (r03) left 17 spacing markers on M4 where the P and Q arrays of neighbouring
banks, and the state and map arrays, abutted. The arrays' M4 obstructions run to their edges, so two
abutted arrays break the wide-metal spacing of 0.072 um between their obstructions. The floorplan now
keeps 0.096 um between neighbouring arrays; each channel gives up two sites for it, and the die is
unchanged.

The same commit limits clock transitions to 60 ps in the constraints, and starts each spare set at
least 1.5 um inside its 25 um square.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r03
     - r06
   * - Router violations
     - 17
     - 0
   * - Setup WNS at SS (flow's extraction)
     - +1.9 ps
     - +7.7 ps
   * - Hold WNS, all modes at FF
     - +4.6 ps
     - +2.1 ps (shift)
   * - Skew at SS / FF
     - 42 / 28 ps
     - 34.2 / 26.1 ps
   * - Cells (delay cells)
     - 120,277 (20,820)
     - 124,437 (22,453)

Not judged in this run: the spare squares (the own check, written later, found four squares
without a set on it, fixed in r08).
