Scrub engine integration
========================

The scrub engine is delivered to the chip as one hard block, ``scrub_engine``, 380.052 x 184.680 um,
in two revisions. A0 is the routed block. B0 is a metal-only change of A0's routed database for the
controller's next stepping, and both are handed over. The chip sees the block through the views
below, its pins on the north and west edges and its M9 supply straps.

The figures in this document are those of releases 1.1 (commit f2e56d1), 1.2 (commit 086c56a) and
1.3 (commit bddffe4), which build the same layouts. They come from the A0 and B0 layouts of run r17
(commit b291b0b, whose layout flow is that of these releases), read from their views, which
``make views`` and ``make views-b0`` wrote and checked in ``build/flow`` and ``build/b0``. The views
built again from fresh clones of the 1.2 and 1.3 release commits (runs r23, r24, r28 and r30)
gave the same insertion delays and the same latest clock to output at SS and FF. Release 1.0 (commit e36d762) had another layout, with the
clock at its registers about 25 ps later. Its figures are in that commit's copy of this document.

Views
-----

``make views`` writes the views of the A0 layout in ``build/flow`` to ``build/flow/views``, and
``make views-b0`` writes those of the B0 layout in ``build/b0`` to ``build/b0/views``. Each timing
view is written in a session with only its own corner loaded. The Liberty models come from the
functional sign-off constraints with no driving cell on the clock ports
(``constraints/func_views.sdc``), so that the chip's own clock driver is not counted a second time
in the model's arcs. The target then checks that every file is there and not empty, that each model
and the abstract have every port of the netlist with its direction, that each clock's latest clock
to output is earlier in the FF model than in the SS model, and that the constraints of each mode
create both clocks.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``scrub_engine.gds``
     - Layout with the kit's cells merged in. The SRAM macros are empty cells, since the kit has
       abstracts only for them.
   * - ``scrub_engine.lef``
     - Abstract with the pins and the supply straps, every used layer blocked over the die
   * - ``scrub_engine_ss.lib``, ``scrub_engine_ff.lib``
     - Timing models in functional mode at SS (0.63 V, 100 C) and FF
   * - ``scrub_engine.v``
     - Final netlist without fill and tap cells
   * - ``scrub_engine_ss.spef``, ``scrub_engine_ff.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the two differ only in
       rounding.
   * - ``scrub_engine_func.sdc``, ``scrub_engine_shift.sdc``
     - Sign-off constraints of each mode, written out flat with the port budgets resolved to a
       reference register
   * - ``spare_map.csv``, ``spare_map.txt``
     - Spare-cell map and its summary (see `Spare cells`_)

Times in the models and constraints are in ps and capacitances in fF.

Pins
----

Every signal pin is on the die edge. Lane pins are on M5, and the others on M4.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Pins
     - Edge
     - Place (um)
   * - lane 0 (``lane_valid[0]``, ``lane_ready[0]``, ``lane_tag[39:0]``, ``lane_data[511:0]``)
     - north
     - x = 14.2 to 152.5
   * - lane 1
     - north
     - x = 212.1 to 375.8
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - west
     - y = 98.4 to 179.1
   * - ``clk_core``
     - west
     - y = 92.4, the middle of the edge
   * - ``rst_core_n``, ``rst_csr_n``, ``clk_csr``, ``scan_en``, ``scan_mode``
     - west
     - y = 88.4 to 96.3
   * - ``csr_*``, ``scan_in``, ``scan_out``
     - west
     - y = 3.2 to 86.3

The lanes face the DMA engines of their drive groups, and the report and the register port sit on
the west edge, as the requirements place them. The block has no pin on the east or south edge, and
no signal wire on M8 or M9.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 28 28

   * - Clock
     - Period
     - Sinks
     - Insertion delay, SS (ps)
     - Insertion delay, FF (ps)
   * - ``clk_core``
     - 714 ps
     - 26,844
     - 383.8 (364.3 to 412.7)
     - 229.4 (218.8 to 251.7)
   * - ``clk_csr``
     - 5.0 ns
     - 85
     - 50.8 (50.2 to 51.3)
     - 32.5 (31.9 to 33.3)

A sink's insertion delay is the middle of its early and late arrival from the clock pin, with
extracted wires and the 5% derates. The sinks are the registers and the SRAM macros. The two clocks
are asynchronous, and every path between them is bounded inside the block, so the chip needs no
relation between them. The models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path``, and the chip's tree should give the registers that talk to the block their
edge near the block's mean insertion delay. The port budgets below count from that mean.

Port budgets
------------

The block's functional constraints leave the chip these shares of the cycle, measured from the mean
arrival of the clock at the block's registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` in the
constraints, and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Ports
     - Clock
     - Chip's share
   * - ``lane_valid``, ``lane_data``, ``lane_tag``
     - clk_core
     - Arrive up to 290 ps after the edge
   * - ``lane_ready``
     - clk_core
     - 320 ps before the next edge
   * - ``rpt_ready``
     - clk_core
     - Arrives up to 390 ps after the edge
   * - ``rpt_valid``, ``rpt_data``
     - clk_core
     - 390 ps before the next edge, because the firmware queue is across the die
   * - ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``
     - clk_csr
     - Arrive up to 2.0 ns after the edge
   * - ``csr_ack``, ``csr_rdata``
     - clk_csr
     - 2.0 ns before the next edge
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out[14:0]``
     - clk_core
     - Half a core period (357 ps) in functional mode
   * - ``scan_out[15]``
     - clk_csr
     - Half a clk_csr period, since it ends the chain on clk_csr
   * - ``rst_core_n``, ``rst_csr_n``
     -
     - Asynchronous, see `Modes and resets`_

In scan shift every port has 4.0 ns of the 10 ns period outside the block. The models give these
figures at zero input slew and the smallest load of their tables, from the clock edge at the
block's clock pin. A negative setup means that data may arrive after that edge, because the block's
own tree delays the capture. For example, a lane input at SS may arrive up to 82.4 ps after the
edge at ``clk_core`` and must stay stable until 301.9 ps after it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup SS / FF
     - Hold SS / FF
     - Clock to output SS
     - Clock to output FF
   * - lane inputs
     - -82.4 / -62.4
     - 301.9 / 192.5
     -
     -
   * - ``rpt_ready``
     - -144.3 / -80.2
     - 311.0 / 185.9
     -
     -
   * - register port inputs
     - 83.3 / 37.3
     - -8.3 / 6.8
     -
     -
   * - ``lane_ready``
     -
     -
     - 574.9 to 628.9
     - 335.8 to 362.1
   * - ``rpt_valid``, ``rpt_data``
     -
     -
     - 506.4 to 580.5
     - 291.6 to 327.8
   * - ``csr_ack``, ``csr_rdata``
     -
     -
     - 152.0 to 209.4
     - 85.4 to 112.2

Worst path of each unit
-----------------------

The flow's extraction of the A0 layout of r17 (``eco_timing.rpt``) gives each unit's worst setup
path at SS as below. It reads setup a little lower than sign-off, which has the lane path at
+16.8 ps (r18). Hold at FF is 9.9 ps or more in every unit by the same extraction.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Unit
     - Setup (ps)
     - Worst setup path
   * - lane
     - +12.0
     - ``gen_lane[1].u_lane.input_tag[22]`` to ``gen_lane[1].u_lane.u_locate.row[4]``
   * - report
     - +24.6
     - ``rpt_ready`` to ``u_report.out_word[25]`` (a 390 ps input budget into the output stage at
       the pins)
   * - bank
     - +39.7
     - ``u_csr.walk_interval_value[0]`` to ``gen_bank[4].u_bank.walk_due``
   * - crossbar
     - +49.5
     - ``gen_bank[0].u_bank.gate_enable`` to ``u_crossbar.tail_data[566]``
   * - csr
     - +80.1
     - ``gen_bank[6].u_bank.retire_reg`` to ``u_csr.retire_count[1]``
   * - map
     - +93.2
     - ``u_map_lookup.slot_row[6]`` to ``u_map_lookup.access_addr[7]``

Modes and resets
----------------

In functional mode ``scan_en`` and ``scan_mode`` are held low. In scan
shift both are high and both clocks run in phase at 100 MHz. ``scan_en`` changes only while both
clocks are stopped or shifting, at least 10 ns before the next ``clk_core`` edge, which is what the
flow's two-cycle budget on its paths rests on (interface document, Test ports). ``scan_mode`` also
bypasses the reset synchronizers, so the tester drives the resets straight through.

Both resets are active low, asserted asynchronously and released through two flops of their own
clock, so the chip may drive them from any source without timing them. Both clocks must run while a
reset is low. ``rst_core_n`` must stay low for at least 4 ``clk_core`` cycles and ``rst_csr_n`` for
at least 2 ``clk_csr`` cycles. Either reset may come alone, and no port accepts a transfer while the
logic behind it is in reset. After ``rst_core_n`` the engine initializes its banks in 256 cycles with
``lane_ready`` low (interface document, Resets and Clear and initialization).

Scan chains
-----------

The block has 16 chains. Chains 0 to 14 are clocked by ``clk_core`` and hold 1,787 or 1,788 scan
flops each, and chain 15 is clocked by ``clk_csr`` and holds 80. The kit's scan flop has only an
inverting output, so a chain inverts its data once per flop and once per inverter on its path.
``make scan-shift`` traces each chain of the final netlist and gives its length and inversion, which
the chip's test patterns take over. The spare flops are on the ``clk_core`` chains.

Power
-----

The supply pins are the block's M9 straps, vertical over the whole core height (y = 2.15 to
182.53 um), alternately VDD and VSS (34 VDD and 35 VSS straps). Each rail has straps of 2.0 um
every 10.8 um, over horizontal M8 straps of the same width and pitch (specification, Power).

The chip feeds the block from its bump field. Each rail has bumps on a 50 um grid, VDD at
x = 25 + 50i um and VSS at x = 50 + 50i um, both at y = 25 + 50j um from the block's lower-left
corner, and each bump meets the block on the nearest M9 strap of its rail. The sign-off drop
analysis takes exactly these 32 VDD and 28 VSS points as its sources (``[power]`` sources in
``signoff/scrub_engine.toml``, written by ``scripts/power_sources.py`` from the final DEF). A chip
whose bumps lie elsewhere must have the block's drop analysed again with its own points.

The drops of the two levels add, so the static drop of the specification is shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Level
     - Share per rail
     - Measured
   * - Block, bump to cell
     - 3% of 0.63 V (18.9 mV)
     - 1.20% VDD, 2.09% VSS (r18, arrays at their estimated power)
   * - Chip, supply to bump
     - the chip's own budget, on top of the block's
     - not part of this block

Spare cells
-----------

A spare set holds a tie cell, a scan flop and groups of inverters, NAND2, NOR2, AOI21, OAI21, AOI22,
OAI22, XOR2 and AO22 gates, with their inputs tied low and their outputs open. The sets are placed
after global placement, one in each 25 um square of logic (110 sets) and one beside each of the
three registers that B0 changes (``lane_ready[0]``, ``lane_ready[1]`` and ``STATUS``), which carry
twice the gates. That makes 113 sets and 4,866 cells (553.5 um2). A set that falls in the report's
placement region beside the ``rpt_*`` pins joins the region's group, so it stays in its square.

Every spare flop is clocked by ``clk_core`` from a leaf of its tree with no clock gate above it, and
sits on a ``clk_core`` scan chain. A flop that an ECO takes therefore sees every edge, even where the
registers around it are gated (the B0 status bit is one example).

The core is 0.73 um wider than fifteen squares. No set fits in that strip at the east edge, so the
flow's last stage keeps it free of cells, and every square of logic holds a set.

``spare_map.csv`` has a row for each spare cell: its set, the lower-left corner of the set's square,
the instance, master and place, and for the flop its clock net, the buffer that drives that net and
its chain. The last column gives the cell's use in B0, filled from the ECO log (``ECO_LOG``) by lines
of the form ``eco: use <instance> for <purpose>``. In A0's map it is empty. ``spare_map.txt`` sums
the map up by master and lists the three sets beside the B0 registers and the cells that B0 takes.

B0
--

B0 is the revision for the controller's next stepping. It changes the lanes, because the B0 DMA
engine answers ``lane_ready`` one cycle later than the A0 engine, and adds one status bit that the
B0 firmware reads.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - A0
     - B0
   * - ``lane_ready``
     - Low once the lane's close queue held three entries
     - Low once it held two
   * - Lane transfer
     - At an edge with ``lane_valid`` and ``lane_ready`` high
     - At an edge with ``lane_valid`` high and ``lane_ready`` high one cycle before
   * - ``STATUS`` (0x008) bit 5
     - Reserved, reads 0
     - Sticky, set by a mismatch report with both ``p`` and ``q`` set, cleared by writing 1
   * - DMA engine
     - A0 engine
     - B0 engine, which answers ``lane_ready`` one cycle later

Each revision must be paired with its own DMA engine. With the other one the two sides disagree about
the transfer at every edge where ``lane_ready`` has just changed, so beats are lost or taken twice.

B0 firmware reads ``STATUS`` bit 5 to learn of a retired stripe-sector whose P and Q both failed,
and clears it by writing 1 to it. Bits [31:6] stay reserved. The ID register reads the same in both
revisions. The cycle-level rules of both changes are in the interface document (Lane protocol and
Registers).

Layout
~~~~~~

B0 is an ECO script on A0's routed database (``flow/eco_b0.tcl``). It only rewires existing and
spare cells, with no instance added, moved or resized and the clock tree untouched, so B0's pins,
outline, cells and places are A0's. The sign-off command's frozen check passed on the B0 layout
(7 of 7 items: ports, clock tree, placement, base layers, pins, pin order and outline), and its
equivalence check proved the B0 netlist equal to the B0 RTL (6 of 6 items). The project's own
comparison of the two GDS (``make compare-base-layers``) found the 15 layers below M1 equal, so the
two revisions share every mask below M1.

``make views-b0`` writes B0's views to ``build/b0/views``, and they replace A0's in a B0 chip. The
spare map there names the 11 spare cells that B0 takes.

.. list-table::
   :header-rows: 1
   :widths: 32 24 44

   * - Spare cell
     - Master
     - Use in B0 (map)
   * - ``spare_ready0_inv_4_0``
     - ``INVx1_ASAP7_75t_L``
     - lane 0 ready_prev
   * - ``spare_ready1_inv_6_0``
     - ``INVx1_ASAP7_75t_L``
     - lane 1 ready_prev
   * - ``spare_status_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - u_csr.status_pq
   * - ``spare_status_nor2_0_3``
     - ``NOR2x1_ASAP7_75t_L``
     - status_pq set, P and Q
   * - ``spare_status_nand2_0_2``
     - ``NAND2x1_ASAP7_75t_L``
     - status_pq set
   * - ``spare_status_nor2_1_3``
     - ``NOR2x1_ASAP7_75t_L``
     - status_pq clear
   * - ``spare_status_oai21_0_5``
     - ``OAI21x1_ASAP7_75t_L``
     - status_pq hold or set
   * - ``spare_status_mux_0_9``
     - ``AO22x1_ASAP7_75t_L``
     - status_pq reset
   * - ``spare_0_2_nor2_2_3``
     - ``NOR2x1_ASAP7_75t_L``
     - status_pq read, STATUS word
   * - ``spare_0_2_nor2_0_3``
     - ``NOR2x1_ASAP7_75t_L``
     - status_pq read, decode
   * - ``spare_0_2_mux_2_9``
     - ``AO22x1_ASAP7_75t_L``
     - status_pq read, OR into bit 5

The lower threshold takes no spare cell. It moves one input of one existing gate in each lane. A0
already keeps a registered copy of ``lane_ready`` in each lane (``ready_prev``), so the later
transfer takes one spare inverter on that register's inverted output, and the lane's beat
qualifier moves from the ready net to the inverter. ``STATUS`` bit 5 takes the spare flop and five
gates of the set beside ``STATUS``, and three gates of set 0_2 (column 0, row 2) that merge the bit
into the read data register ``u_csr.read_data[5]``. The threshold and the transfer touch one and
two gates in each lane, and bit 5 touches ten, within the limit of 30 gates per change.

B0's clock insertion delays are A0's to within 0.1 ps, and its other model figures to within
0.4 ps, except two. The lane inputs' worst setup is 1.5 ps smaller at SS (-80.9 ps) and 0.7 ps at FF,
because ``lane_valid`` now meets the beat qualifier beside the spare inverter. The clock to output
of ``lane_ready`` is earlier in B0, since the qualifier's gate no longer loads the ready net.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - ``lane_ready``, clock to output
     - SS (ps)
     - FF (ps)
   * - A0
     - 574.9 to 628.9
     - 335.8 to 362.1
   * - B0
     - 574.0 to 627.1
     - 334.7 to 361.3
