r02: first floorplan and placement
==================================

The flow at commit af77b6d: floorplan from the measured area, macros and pins placed by query, the
power grid, taps, scan swap, global placement, spare cells, scan stitching by location and detailed
placement with repair at the slow corner. Wires are estimated and clocks ideal.

Floorplan
---------

The first floorplan sized the core for 63% from the netlist's area before the scan swap, and the
scan flops then added 3,243 um2, so the floorplan check read 67.1% against 61 to 65. Its die ratio
was 1.98, because the core was held at 2.00 and the margins pulled the die below 2. The floorplan now
counts every flop at its scan flop's area and sets the die ratio, which gives a core of
375.7 x 180.4 um, a die of 380.1 x 184.7 um (ratio 2.06) and 63.0% utilization.

scan_en
-------

With the scan ports' 50% budget (357 ps of input delay) and one core period, the paths from
``scan_en`` to about 16,000 scan-enable and clock-gate pins missed by up to -160 ps, and the repair
gave up early, leaving unrelated paths red::

    lane row calculation      -151 ps
    bank walk_due              -67 ps
    report grant               -28 ps

``scan_en`` changes only while the clocks are stopped or shift at 100 MHz (interface document, Test
ports), so the flow's own constraints give its paths two core periods; sign-off holds it constant in
each mode and does not read that file. With it, every unit closed.

Result
------

.. list-table::
   :header-rows: 1

   * - Unit
     - lane
     - bank
     - crossbar
     - map
     - report
     - csr
   * - WNS at SS (ps)
     - +28.6
     - +51.5
     - +96.9
     - +113.2
     - +43.6
     - +104.9

The worst endpoint of each unit, from ``build/flow/placed_timing.rpt`` (required, arrival, slack
in ps)::

    gen_lane[0].u_lane.u_locate.row[4]/D            664.42  635.79   28.64
    gen_bank[7].u_bank.write_collide/D              663.45  611.98   51.47
    u_crossbar.select[5]/D                          657.61  555.36  102.25
    u_report.out_word[10]/D                         664.50  620.86   43.64
    u_csr.read_data[19]/D                           657.63  552.77  104.86

The lane's worst path ends at the chunk's row from the division by 40, and the bank's at its
collision flag.

TNS is 0, utilization after placement 64.7%, and 4.7% of the 97,770 placed cells are SLVT. The
chains are 15 of 1,788 or 1,789 flops in ``clk_core`` and one of 80 in ``clk_csr``. Spare cells take
2.9% of cell area after repair. Two of 124 logic squares of 25 um (``6_3`` and ``6_4``, a strip under
0.5 um wide at a channel edge) hold no spare flop, which the floorplan check does not yet test.
