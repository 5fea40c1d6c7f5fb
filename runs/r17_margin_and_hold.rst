r17: I/O margin, hold repair and scan order at their causes
===========================================================

A0 layouts built with ``make layout`` at six threads, each in a build folder of its own, from
the same synthesis as release 1.0 (84,433 cells). The decided layout is x7, rebuilt in
``build/flow`` from the commit that follows this record.

What the 1.0 layout showed
--------------------------

Read on the 1.0 routed database with the flow's extraction (``eco_timing.spef``):

* Only 375 endpoints had less than 12 ps of setup at SS: 322 lane input registers, 42 bits of
  ``u_report.out_word``, ten ``input_tag`` bits and one lane gate enable. Shift had none.
* ``rpt_ready`` reached ``u_report.out_word`` through ten cells and 150 um of wire, since the
  report's output and skid registers sat at y = 18 to 48 um while the ``rpt_*`` pins are at
  y = 98 to 179 um on the west edge.
* ``lane_data[854]`` carried three delay cells (HB3, HB4, HB3: 96 ps at FF) for 66 ps of hold, while
  its setup was -0.005 ps. The clock-tree stage had asked for about 41 ps a lane input, and the
  route and ECO stages added more on their own estimates; nothing took cells back.
* The first-level gates stood in a column at the clock pin, so every unit's subtree carried its own
  trunk east. Paths between two subtrees parted at the pin and carried the 5% derate on almost the
  whole insertion delay; 446 such endpoints needed hold repair at the tree.
* Chains were grouped by clock net only within windows of 64 flops, so they crossed between clock
  nets in 3,540 links (1,734 scan endpoints missed hold at the tree, needing 1,821 delay cells).
  Of those misses 1,311 crossed between two gates inside one first-level subtree (the lanes'
  context and queue gates).

Experiments
-----------

Each row is one layout; the figures are the flow's own (clock-tree stage, or the extracted routed
database after the ECO).

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Result
   * - t1
     - The ECO's delay-cell takeback alone, on the 1.0 routed database
     - 745 cells out; lane setup -0.005 to +14.1 ps; 6,880 delay cells; report still +0.1 ps
   * - x1
     - First-level gates at the centre of their loads
     - at the tree: between-subtree misses 446 to 64 endpoints, lane setup -21.1 to +7.5 ps;
       insertion unchanged (444 to 468 ps by the tree builder)
   * - x2
     - x1 and chains grouped by clock net over the whole band
     - scan misses 1,734 to 245 endpoints, scan delay cells 1,821 to 261 at the tree
   * - x3
     - x2, the report's output stage in the west strip, and the takeback
     - global route -33.9 ps (stopped by the 3% rule; routed on to see), then +16.6 ps routed,
       +10.66 ps after the ECO, hold +9.92 ps; 4,243 delay cells; skew 28.3 ps at SS
   * - x4
     - lane input registers asked 20 ps early (``set_clock_latency`` with ``-latency_as_skew``)
     - the tree met it by delaying every other branch: latency 496 to 526 ps against 448 to 468;
       stopped at the tree
   * - x5
     - x3 with chains grouped in windows of 1,024 flops, each net run from its nearer end
     - 887 scan delay cells at the tree; routed +16.07 ps, but 4,959 delay cells
   * - x6
     - x3 with the single-fanout buffer ahead of each lane input gate taken out
     - lane registers 24 ps early at SS and 14 ps at FF, skew 40.2 ps at SS; lane delay cells
       2,166 to 2,100 at the tree (two cells still needed each); a chain end at the east edge
       missed its scan output by 40 ps; stopped at the tree

   * - x7
     - x3 with every port buffer kept (``set_dont_touch`` after ``buffer_ports``)
     - global route +7.8 ps; routed +26.5 ps; after the ECO setup +25.69 ps, hold +9.84 ps;
       4,012 delay cells; skew 39.9 ps at SS and 29.2 ps at FF; 2,032 clock buffers

   * - x8
     - x7 with the hold margin of the clock-tree and global-route repairs raised from 5 to 10 ps,
       the ECO's own margin, so that each end gets one cell sized for it
     - routed setup +21.81 ps, hold +9.42 ps, but 4,461 delay cells: the estimates ask for more
       than the extracted wires need, and the takeback cannot undo a cell that is still needed
       in part

x3 was kept over x5 and x6: its chains ended near their ports, its skew fell, and it had the fewest
delay cells. Sign-off's timing, electrical, clocks and routing checks on x3 (``signoff run --only``)
gave setup +22.3 ps at SS (a lane fold register) and hold +6.7 ps at FF (array data), but failed the
electrical check: ``port_buffers: 2 ports meet logic with no buffer or pad between: lane_valid[0],
lane_valid[1]``. The setup repair of the placement stage had taken off the buffer that
``buffer_ports`` put on each ``lane_valid`` input. x7 keeps every port buffer, which moved the repairs
and the tree enough that its figures are its own; x7 is the layout decided here.
The route stage's rule now lets detailed routing start from a miss of up to 6% of the period at
global route, since x3 read -33.9 ps there and +16.6 ps once routed. x4 and x6 were dropped: a
lane input still needs two delay cells even 14 ps ahead of the mean at FF, since the derates on
both clock paths, 8 ps of uncertainty and the register's hold time come to about 50 ps with the
10 ps margin, more than the largest delay cell (HB4, 37 ps at FF).

Result
------

Flow's extraction of x7's final database (``eco_timing.rpt``):

.. code-block:: text

   unit         WNS (ps)     TNS (ps)  failing
   lane             25.7          0.0        0
   bank             39.0          0.0        0
   crossbar         82.4          0.0        0
   map             105.0          0.0        0
   report           29.4          0.0        0
   csr              83.3          0.0        0
   All modes and corners: setup WNS 25.69 ps, TNS 0.0 ps
   All modes and corners: hold WNS 9.84 ps, TNS 0.0 ps
   corner     least (ps)    most (ps)  skew (ps)
   slow            374.4        414.3       39.9
   fast            219.3        248.5       29.2

Neither setup nor hold is negative by the flow's extraction, so ``routed-slack`` leaves
``signoff/pending``. The clock reaches its registers 374 to 414 ps after the pin at SS, against 410
to 457 ps in 1.0.

Delay cells by the class of their worst hold path (``make hold-classes``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - r12 (1.0)
     - r17
   * - Scan paths
     - 3,043
     - 663
   * - Lane inputs
     - 2,790
     - 2,175
   * - Array data
     - 1,159
     - 956
   * - Between first-level subtrees
     - 780
     - 241
   * - Inside one subtree
     - 14
     - 4
   * - Register-port, report and scan inputs, outputs, array address and enables
     - 69
     - 91
   * - All, by class (delay cells and hold buffers)
     - 7,855
     - 4,130
   * - Delay cells (HB1 to HB4)
     - 7,586
     - 4,012

The target of 3,800 delay cells is missed by 212. The lane inputs keep two cells each (2,175 for
1,106 inputs), for the reason given under the experiments, after three attempts at them: the
takeback, x4 and x6; x8 tried the margins instead and came out worse. Not checked in this run: the whole sign-off of x7, which the clean-checkout
runs that follow make.
