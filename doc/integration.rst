Scrub engine integration
========================

The scrub engine is delivered to the chip as one hard block, ``scrub_engine``, 380.052 x 184.680 um,
in two revisions. A0 is the routed block. B0 is a metal-only change of A0's routed database for the
controller's next stepping, and both are handed over. The chip sees the block through the views
below, its pins on the north and west edges and its M9 supply straps.

The figures in this document are those of release 1.4 (commit 0171e54). They come from the final A0
and B0 layouts of run r31, read from their views, which ``make views`` and ``make views-b0`` wrote
and checked in ``build/flow`` and ``build/b0``. The release runs r34 and r35 built the same final
DEFs from fresh clones and passed the same view checks. Releases 1.0 to 1.3 were built from older
layouts, and their figures are in those release commits' copies of this document.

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
     - x = 14.2 to 138.2
   * - lane 1
     - north
     - x = 198.5 to 370.8
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - west
     - y = 98.8 to 179.2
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
     - 26,848
     - 444.6 (428.5 to 472.2)
     - 268.3 (255.2 to 283.3)
   * - ``clk_csr``
     - 5.0 ns
     - 85
     - 69.1 (68.5 to 69.6)
     - 43.7 (42.6 to 44.2)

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
own tree delays the capture. For example, a lane input at SS may arrive up to 143.3 ps after the
edge at ``clk_core`` and must stay stable until 352.3 ps after it. Clock to output runs from the
earliest early arc of the ports to their latest late arc.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup SS / FF
     - Hold SS / FF
     - Clock to output SS
     - Clock to output FF
   * - lane inputs
     - -143.3 / -103.2
     - 352.3 / 225.5
     -
     -
   * - ``rpt_ready``
     - -192.4 / -120.9
     - 382.3 / 227.9
     -
     -
   * - register port inputs
     - 67.9 / 27.4
     - 9.0 / 17.2
     -
     -
   * - ``lane_ready``
     -
     -
     - 561.6 to 597.2
     - 332.4 to 348.9
   * - ``rpt_valid``, ``rpt_data``
     -
     -
     - 539.8 to 633.6
     - 313.0 to 361.9
   * - ``csr_ack``, ``csr_rdata``
     -
     -
     - 164.7 to 268.5
     - 93.6 to 138.8

Worst path of each unit
-----------------------

The flow's extraction of the A0 layout of r31 after its hold ECO (``eco_timing.rpt``) gives each
unit's worst setup path at SS as below. By the same extraction, hold at FF is +6.9 ps in the lane
(a scan path into ``gen_lane[1].u_lane.u_multiply.upd_q[126]``) and 10.0 ps or more in every other
unit.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Unit
     - Setup (ps)
     - Worst setup path
   * - report
     - +9.1
     - ``rpt_ready`` to ``u_report.out_word[31]`` (a 390 ps input budget into the output stage at
       the pins)
   * - lane
     - +29.8
     - ``gen_lane[1].u_lane.u_fold.group_sum[61]`` to ``gen_lane[1].u_lane.u_fold.term[63]``
   * - bank
     - +53.8
     - ``gen_bank[3].u_bank.write_q[25]`` to ``gen_bank[3].u_bank.tail_word[37]``
   * - csr
     - +64.4
     - ``u_csr.map_data_high[1]`` to ``u_csr.read_data[1]``
   * - map
     - +66.6
     - ``u_map_lookup.reg_taken`` to ``u_map_lookup.access_addr[8]``
   * - crossbar
     - +79.3
     - ``gen_bank[6].u_bank.ready_reg`` to ``u_crossbar.select[11]``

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
     - 1.23% VDD, 2.16% VSS (r34, arrays at their estimated power)
   * - Chip, supply to bump
     - the chip's own budget, on top of the block's
     - not part of this block

Spare cells
-----------

A spare set holds a tie cell, a scan flop and groups of inverters, NAND2, NOR2, AOI21, OAI21, AOI22,
OAI22, XOR2 and AO22 gates, with their inputs tied low and their outputs open. The sets are placed
after global placement, one in each 25 um square of logic (111 sets) and one beside each of the
three registers that B0 changes (``lane_ready[0]``, ``lane_ready[1]`` and ``STATUS``), which carry
twice the gates. That makes 114 sets and 4,908 cells (558.3 um2). A set that falls in the report's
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
outline, cells and places are A0's, and the two revisions share every mask below M1. In r31 the
script left no routing or antenna violation and rerouted none of the 2,624 clock nets, and the B0
netlist was proved equal to the B0 RTL through B0's own synthesis.

``make views-b0`` writes B0's views to ``build/b0/views``, and they replace A0's in a B0 chip. The
spare map there names the 15 spare cells that B0 takes.

.. list-table::
   :header-rows: 1
   :widths: 32 24 44

   * - Spare cell
     - Master
     - Use in B0 (map)
   * - ``spare_ready0_inv_6_0``
     - ``INVx1_ASAP7_75t_L``
     - lane 0 ready_prev
   * - ``spare_ready1_inv_6_0``
     - ``INVx1_ASAP7_75t_L``
     - lane 1 ready_prev
   * - ``spare_status_flop``
     - ``SDFHx1_ASAP7_75t_L``
     - u_csr.status_pq
   * - ``spare_status_nor2_1_3``
     - ``NOR2x1_ASAP7_75t_L``
     - status_pq set, P and Q
   * - ``spare_status_nand2_0_2``
     - ``NAND2x1_ASAP7_75t_L``
     - status_pq set
   * - ``spare_status_nor2_0_3``
     - ``NOR2x1_ASAP7_75t_L``
     - status_pq clear
   * - ``spare_status_oai21_0_5``
     - ``OAI21x1_ASAP7_75t_L``
     - status_pq hold or set
   * - ``spare_status_mux_0_9``
     - ``AO22x1_ASAP7_75t_L``
     - status_pq reset
   * - ``spare_0_3_inv_3_0``
     - ``INVx1_ASAP7_75t_L``
     - status_pq read, word compare inverted
   * - ``spare_0_3_nor2_3_3``
     - ``NOR2x1_ASAP7_75t_L``
     - status_pq read, STATUS word
   * - ``spare_1_2_inv_3_0``
     - ``INVx1_ASAP7_75t_L``
     - status_pq read, access
   * - ``spare_1_2_nand2_3_2``
     - ``NAND2x1_ASAP7_75t_L``
     - status_pq read, no decode
   * - ``spare_0_3_oai21_3_5``
     - ``OAI21x1_ASAP7_75t_L``
     - status_pq read, no read of the word
   * - ``spare_0_3_aoi21_3_4``
     - ``AOI21x1_ASAP7_75t_L``
     - status_pq read, term
   * - ``spare_0_3_mux_3_9``
     - ``AO22x1_ASAP7_75t_L``
     - status_pq read, OR into bit 5

The lower threshold takes no spare cell. It moves one input of one existing gate in each lane. A0
already keeps a registered copy of ``lane_ready`` in each lane (``ready_prev``), so the later
transfer takes one spare inverter on that register's inverted output, and the lane's beat
qualifier moves from the ready net to the inverter. ``STATUS`` bit 5 takes the spare flop and five
gates of the set beside ``STATUS``, two gates of set 1_2 (column 1, row 2) that decode a read beside
the ``access`` and ``map_pending`` flops, and five gates of set 0_3 (column 0, row 3) that form the
bit's read term, qualified by no write, and merge it into the read data register
``u_csr.read_data[5]``. The decode sits by those flops because ``map_pending`` starts the map
lookup's slowest path, which a longer wire on its output made miss setup at SS.
The threshold and the transfer touch one and two gates in each lane, and bit 5 touches 14, within
the limit of 30 gates per change.

B0's ``clk_core`` insertion delays are A0's to within 0.7 ps (the earliest sink at FF is at
255.9 ps against 255.2 ps), and its ``clk_csr`` ones are 0.7 ps later at SS and 0.3 ps at FF. Its
other model figures are within 1.4 ps of A0's, except at the lane ports. At SS the setup of
``lane_valid`` is up to 2.0 ps larger and its hold up to 1.9 ps smaller, since the beat qualifier
now meets the spare inverter. The lane inputs' worst setup stays at -143.3 ps at SS and is 0.8 ps
larger at FF (-102.4 ps). The clock to output of ``lane_ready`` is earlier in B0, since the beat
qualifier's gate no longer loads the ready net.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - ``lane_ready``, clock to output
     - SS (ps)
     - FF (ps)
   * - A0
     - 561.6 to 597.2
     - 332.4 to 348.9
   * - B0
     - 561.5 to 592.0
     - 331.0 to 347.8
