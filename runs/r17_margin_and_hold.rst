r17: I/O margin, hold repair and scan order at their causes
===========================================================

A0 layouts built with ``make layout`` at six threads, each in a build folder of its own, from
the same synthesis as release 1.0 (84,433 cells). The decided layout is x10, rebuilt in
``build/flow`` at the commit that adds this paragraph's last step, and checked there with the sign-off
command's slack and electrical checks (``signoff run --only``).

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

   * - x9
     - x7 with the spare sets of the report strip in the strip's placement group
     - routed setup +11.97 ps, hold +9.88 ps after the ECO; 4,106 delay cells; skew 48.4 ps at SS
       and 32.9 ps at FF; 1,971 clock buffers; spares in 110 of 110 squares

   * - x10
     - x9 with one delay cell on each input-port end under 15 ps of hold in the ECO
     - 34 cells (CSR inputs, ``lane_tag[7]``, ``rpt_ready``); sign-off setup +16.8 ps, hold +6.1 ps;
       4,140 delay cells

x3 was kept over x5 and x6: its chains ended near their ports, its skew fell, and it had the fewest
delay cells. Sign-off's timing, electrical, clocks and routing checks on x3 (``signoff run --only``)
gave setup +22.3 ps at SS (a lane fold register) and hold +6.7 ps at FF (array data), but failed the
electrical check: ``port_buffers: 2 ports meet logic with no buffer or pad between: lane_valid[0],
lane_valid[1]``. The setup repair of the placement stage had taken off the buffer that
``buffer_ports`` put on each ``lane_valid`` input. x7 keeps every port buffer, which moved the repairs
and the tree enough that its figures are its own. Its spare check then failed: the report strip's
placement region kept the three spare sets of squares 0_4 to 0_6 out (107 of 110 squares held a
set), since only a region's group may stand in it. x9 puts those sets into the group; it is the
layout decided here. The B0 ECO on x9 then moved two clock leaf nets while routing the changed nets
beside them, which its own check refuses; the B0 reroute now holds the clock wires fixed, and routes
clean with no clock net moved (1, 2, 1, 2 and 10 gates for the five changes, 15 of 15 base layers
equal to A0's).

Sign-off's slack check on x9 gave setup +16.8 ps at SS and hold +3.8 ps at FF, on ``lane_tag[7]`` to
``gen_lane[0].u_lane.input_tag[7]``, where the flow's extraction read 13.9 ps. Sign-off times each
corner in a session of its own, so its port reference is the register nearest that corner's mean
(``gen_bank[6].u_bank.read_count[3]``), while the flow's, chosen over both corners, is another
(``gen_lane[1]``'s close queue); and the input's long wire from the pin extracts with less delay at
sign-off. The ECO therefore gives the ends of input-port paths 5 ps more margin (x10). Sign-off then
read hold +6.1 ps (array data of bank 4) and setup +16.8 ps (``input_tag[22]`` to
``u_locate.row[4]``).
The route stage's rule now lets detailed routing start from a miss of up to 6% of the period at
global route, since x3 read -33.9 ps there and +16.6 ps once routed. x4 and x6 were dropped: a
lane input still needs two delay cells even 14 ps ahead of the mean at FF, since the derates on
both clock paths, 8 ps of uncertainty and the register's hold time come to about 50 ps with the
10 ps margin, more than the largest delay cell (HB4, 37 ps at FF).

Result
------

Flow's extraction of x10's final database (``build/flow/eco_timing.rpt``):

.. code-block:: text

   unit         WNS (ps)     TNS (ps)  failing
   lane             12.0          0.0        0
   bank             39.7          0.0        0
   crossbar         49.5          0.0        0
   map              93.2          0.0        0
   report           24.6          0.0        0
   csr              80.1          0.0        0
   All modes and corners: setup WNS 11.97 ps, TNS 0.0 ps
   All modes and corners: hold WNS 9.88 ps, TNS 0.0 ps
   corner     least (ps)    most (ps)  skew (ps)
   slow            374.5        422.9       48.4
   fast            223.5        256.4       32.9

Sign-off's slack and electrical checks on it (``build/signoff/r17_slack3``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=0.714 setup_slack_ns=0.016846 hold_slack_ns=0.006081

Neither setup nor hold is negative by the flow's extraction, so ``routed-slack`` leaves
``signoff/pending``. The clock reaches its registers 375 to 423 ps after the pin at SS, against 410
to 457 ps in 1.0. The skew at SS is 1.3 ps above 1.0's 47.1 ps (limit 60), and the worst clock-pin
slew 58.53 ps against 55.75 ps (limit 60): the tree builder now balances gated branches that start at
the units rather than at the pin, and x7's tree, from nearly the same placement, had 39.9 ps of skew.
The SLVT share rose from 5.10% to 6.91%, where repair closed the longer paths of the new placement.
The equivalence proofs of x9's final netlist passed (``make equiv``), as did the floorplan, routed,
spare, SLVT and utilization checks; on x10 the spare, routed, SLVT, skew and clock-slew checks
passed again.

Delay cells by the class of their worst hold path (``make hold-classes``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - r12 (1.0)
     - r17
   * - Scan paths
     - 3,043
     - 644
   * - Lane inputs
     - 2,790
     - 2,179
   * - Array data
     - 1,159
     - 918
   * - Between first-level subtrees
     - 780
     - 384
   * - Inside one subtree
     - 14
     - 51
   * - Register-port, report and scan inputs, outputs, array address and enables
     - 69
     - 93
   * - All, by class (delay cells and hold buffers)
     - 7,855
     - 4,269
   * - Delay cells (HB1 to HB4)
     - 7,586
     - 4,106 (x10: 4,140)

Of the 4,106 delay cells, those on scan paths part as follows (shift at FF, the worst path through
each cell): 336 join two gates inside one first-level subtree, 277 two leaves of one gate, 12 two
first-level subtrees, 13 start at a port and 1 stays inside one leaf.

The class table is x9's; x10 adds 34 cells at input ports. The target of 3,800 delay cells is
missed by 340 (x7 came within 212). The lane inputs keep two
cells each (2,179 for 1,106 inputs), for the reason given under the experiments, after three attempts at them: the
takeback, x4 and x6; x8 tried the margins instead and came out worse. The scan class could fall further if each gate's flops were ordered by
clock leaf after the tree is built; that was not tried. Not checked in this run: the whole sign-off
of x10, which the clean-checkout runs that follow make.
