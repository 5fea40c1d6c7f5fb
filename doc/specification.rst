Scrub engine specification
==========================

The scrub engine checks a declustered 48-drive RAID array while it is read. A permutation map
scatters ten-member stripes (eight data members, P and Q) over the drives, and the drives' reads come
back on the lanes in drive order. The engine folds every 512-byte sector to a 128-bit signature, scales it by
its member's P and Q coefficients, and accumulates the products per stripe-sector in 2,048 open
entries spread over eight banks. When an entry has all ten members, both sums must be zero. The
ports, registers and their cycle-level behaviour are in the interface document; this document
describes how the block is built.

The block is one flat level, ``scrub_engine``, in ASAP7 at 1.4 GHz, with the SRAM macros of the kit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Unit
     - Copies
     - Content
   * - ``lane``
     - LANES
     - Input registers at the pins, fold, 12 contexts, close queue (8), update queue (12), map
       lookup requests, multiply and hash, ready register
   * - ``map_lookup``
     - 1
     - Two 256x64 map memories, one arbiter per memory for the lanes and the register port
   * - ``crossbar``
     - 1
     - Lane-side buffers, one round-robin arbiter per bank
   * - ``bank``
     - 8
     - 256x128 P, 256x128 Q and 256x32 state memories, read, merge and write pipeline, retire
       and zero test, initialization, flush and ageing walk, report slot
   * - ``report``
     - 1
     - Round-robin over the banks' report slots, report queue, output skid buffer
   * - ``csr``
     - 1
     - Register handshake on both clocks, register file, counters and sticky status
   * - ``control``
     - 1
     - Sequencing of initialization, clear and flush
   * - ``reset_sync``, ``reset_tree``
     - 2, 1
     - Reset synchronizers of both domains, pipelined core reset tree
   * - ``clock_gate``, ``sync_bit``, ``sram_*``
     -
     - Wrappers for the kit's clock gate, the two-flop synchronizer and the macros

Lane
~~~~

A lane runs one beat a cycle through these stages.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Work
   * - input
     - ``lane_valid`` qualified by ``lane_ready``, the beat and its tag, registered at the pins.
       The data registers sit behind a leaf clock gate enabled by the qualified valid.
   * - fold 1
     - ``g0 + alpha g1 + alpha^2 g2 + alpha^3 g3`` over the four 16-byte groups; tag decode, lane
       and context check, ``chunk / 40`` and ``chunk mod 40`` (first half)
   * - fold 2
     - Multiply by alpha^(4b) for beat b; the context decision (open, accept, drop, close, lookup)
       against the context's control state, decoded to a one-hot write enable
   * - context
     - Context c loads the term at beat 0 and XORs it at beats 1 to 7, under its own enable
   * - close
     - At beat 7 the 12:1 select takes the finished signature into the close queue
   * - queue head
     - Waits for the context's map entry, then moves to the update queue
   * - coefficient
     - Reads the update queue, selects the P and Q coefficients and computes the hash
   * - multiply
     - Byte-wise GF(2^8) products, registered towards the crossbar

The context update is the only one-cycle loop. Each context XORs its own copy of the term under a
one-hot enable that was decoded a stage earlier, so the 12:1 select stays out of the loop and feeds
only the queue.

Each context keeps ``open``, the expected beat, the sector, the chunk's period, the kept row, the
kept map entry with its valid bit, and a lookup-outstanding bit. A lookup request
``{drive, row, context}`` waits in a per-context pending bit until the lane's request register can
send it to ``map_lookup``. The reply ``{context, entry}`` writes the context's entry and every close
queue entry of that context that is still waiting. A context has one lookup outstanding at most, and
the close queue keeps sectors in order, so a reply always belongs to the waiting closes of its
context.

The period and row come from a constant division by 40, pipelined over fold 1 and fold 2. The
plan's incremental divider was dropped, because the pipelined divider is small and has no busy
case.

``lane_ready`` is a register loaded with ``count < 3`` of the close queue and not ``hold``. The
compare sits right before it. The register ``ready_prev`` holds the previous cycle's
``lane_ready``, so that B0 can move the qualifier of the input stage from ``lane_ready`` to
``ready_prev``.

Map lookup
~~~~~~~~~~

Each memory has its own arbiter over the lanes' requests for it (``drive[0]``) and the register
port. A request takes the word address ``row * 6 + drive[5:3]``, the memory reads it, and the field
``drive[2:1]`` returns to the lane two registers later. Requests and replies are pipelined both
ways, so no path crosses the die in one cycle. A register write goes through two staging registers,
because the memories have no write mask, and raises ``map_invalidate`` to all lanes for two cycles.

Crossbar
~~~~~~~~

Each lane has a small buffer on the lane side. Each bank has a round-robin arbiter over the lanes
whose head update is for it, and a credit count of the bank's input buffer, so a grant never waits
for an answer from the bank in the same cycle. An update is 290 bits: bank, address, tag and the P
and Q products.

Bank
~~~~

A bank owns one address range of the hash, with a P, a Q and a state memory. The memories are
single-port. The bank reads an entry, registers the read data, and writes the result in a later
cycle. An update to the entry that is being written is merged into the write (products XORed,
counts added), so members of one stripe-sector that arrive together cost one cycle each, while a
different entry waits for the port.

The state word is ``{touched, count[3:0], tag[22:0]}``, count 0 meaning free. The bank reports
through a slot that the report unit empties. An operation that may report (an update, a walk step,
a flush step) starts only when the report slot will have room for it, so a retiring bank never
finds it full. With no report waiting, that rule lets a step follow a step while the write stage is
empty, so a flush reads two state words every three cycles, and freeing an open entry holds the port
for one more cycle.

A memory is enabled only at an edge at which it is read or written: the state memory for an update's
read, a walk or flush step, the write of an outcome and each word of a clear, the P and Q memories
for an update's read and the write of an entry that stays open, and the map memories for a lookup
or a register access to the map. With the lanes and the register port quiet and the walk off, no
memory is enabled; with the walk on, a visit to a free entry enables its bank's state memory once.

Initialization, clear and flush are levels from ``control``: ``clear`` writes all 256 state words
free and discards the bank's input, ``flush`` reads every state word and reports each open entry as
incomplete. The ageing walk uses cycles in which the port is free.

Report and registers
~~~~~~~~~~~~~~~~~~~~

The report unit takes the banks' slots round-robin into a queue of eight and offers the head
through a skid buffer, so ``rpt_ready`` only enters a register. Each report that enters the queue
passes its ``{kind, p, q}`` to the register ``LAST_REPORT`` beside ``STATUS``, and ``STATUS`` is set
from that register. B0 adds its sticky bit there.

B0 is built from the frozen A0 RTL and one patch, ``eco/b0_rtl.patch``, whose changes all sit under
```ifdef SCRUB_B0``. ``make rtl-b0`` applies it to a copy of ``rtl/`` in ``build/b0/rtl``, and B0 is
that copy built with ``SCRUB_B0`` defined. Without the define the copy is the A0 RTL, which
``make check-rtl-b0`` confirms by comparing both after preprocessing. The patch lowers the lane's
compare to ``count < 2``, qualifies the input stage with ``ready_prev``, and adds the register
``u_csr.status_pq`` beside ``status`` with the same synchronous reset, ORed into bit 5 of the read
data. Each change fits the spare cells of a metal-only ECO. Mapped onto the spare gate types, the
lane change needs at most six gates a lane and the status bit one spare flop and at most twenty
gates.

The register handshake is synchronized with two flops each way. The ``clk_csr`` side registers the
request, address and data at the pins, the core side samples the held address and data after the
synchronized request, and the read data crosses back held stable while ``csr_ack`` is high.

Clocks
------

``clk_core`` enters at the middle of the west edge and runs east along the macro row. The first
level of the tree has one clock gate per lane, one per bank and one for the shared logic (map lookup,
crossbar, report, registers and control). Each first-level gate is placed at the centre of the
registers it clocks, so the ungated branch carries the clock out to the units and two units' clock
paths part close to them, where the on-chip variation they carry apart is small. A small ungated branch holds the synchronizers, the reset
tree, ``lane_ready`` and ``ready_prev``, the lane input valid registers, the input data leaf gates
and every first-level enable register. Finer gates sit on the contexts, the queues and the pipeline
registers.

No gate is held enabled. Every first-level enable is a register loaded with the core reset and the
unit's own work for the next cycle:

* lane: the qualified ``lane_valid`` at the pins, any beat in the pipeline, a non-empty close or
  update queue, an update on offer, a lookup outstanding or pending, ``hold`` or ``discard``, a
  change of the ready compare, and ``map_invalidate``;
* bank: an update on offer from the crossbar, any operation in its pipeline, a full report slot,
  a walk step due, and ``clear`` or ``flush``;
* shared logic: any lane or bank not idle, a register request, a running sequence in ``control``,
  and a non-empty report path.

The rules that keep gated units from missing anything follow from this. A unit behind a gate
offers ``ready`` only while its enable register is set, and its enable includes every ``valid``
offered to it, so an update waits for one cycle at most after the unit has been idle. Controls
into a gated unit are levels, or pulses of two cycles that the unit's enable includes. The shared
gate is open whenever a lane or bank is busy, so their events always find it open.

Each bank's walk timer (a 16-bit counter and its "step due" bit) also sits on the ungated branch,
beside the enable register. Behind the bank gate it would hold all eight gates open whenever
``WALK_INTERVAL`` is not zero.

``clk_csr`` has one domain of a few hundred flops with no gate.

The macros are clocked with their bank's registers and count in the 60 ps skew. Their 50 ps hold at
the fast corner is met with delay cells on the inputs that need them.

Resets and test
---------------

Each reset has a synchronizer in its own domain (asynchronous assertion, release after two flops).
In test mode (``scan_mode`` = 1) the synchronizer output follows the reset pin, so the tester
controls reset. The core reset then runs through a pipelined tree of three stages. ``lane_ready``
and ``ready_prev`` take their reset from the first stage, the rest of the engine from the third.
Datapath registers have no reset, and neither have the map address and write data registers, so a
map write that a core reset catches lands in its own word when the port performs it again.

Scan is full scan with the kit's scan flop ``SDFHx*`` (output QN only). There are 15 chains in
``clk_core``, balanced within 5%, and one chain in ``clk_csr``. The synchronizer flops stay off
the chains, because the kit's scan flop has no asynchronous reset. No chain crosses a domain or ends
on a synchronizer's first stage. Clock gates take ``scan_en`` on their test pin. Within a chain the
flops of one clock net follow each other, because a link between two gated subtrees needs delay
cells for their skew in shift.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 48

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - P and Q signatures, one each per bank
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.0
     - Entry state, one per bank
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - Stripe map

Macro area is 26,685 um2. The kit gives one typical view, with the read data 218 ps after the clock
and 50 ps setup and hold, which are timed with a 10% derate. Figures that rest on it are estimates.
The kit's simulation model ORs a write into the old word, so the testbench uses its own model with
the same ports.

Size
----

The plan put the engine at about 80,000 cells with four lanes. The first synthesis at 1.4 GHz
(slow corner, LVT, RVT and SLVT, registers kept as written) gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``LANES``
     - Cells
     - Registers
     - Lane
     - Crossbar
   * - 4
     - 128,889
     - 42,202
     - 19,660 each
     - 11,718
   * - 3
     - 106,745
     - 
     - 19,530 each
     - 7,146
   * - 2
     - 84,250
     - 26,790
     - 19,802 each
     - 5,507

The lane is larger than planned, because the update queue of twelve sectors (about 4,000 cells) was
added after the second review and the two queues' read selects cost about 3,000 more. The eight
banks take about 35,500 cells together. Two lanes come nearest the planned 80,000, so the engine is
built with ``LANES`` = 2, and the planned size is about 84,000 cells. The lanes' share of the
count for four lanes would also exceed the 110,000 cells that one sign-off level fits on this
machine. Throughput stays one beat per lane per cycle, 179 GB/s for the two lanes. The counts for
three lanes and the per-unit split come from a synthesis with the hierarchy kept.

Floorplan
---------

The width comes from the macro row and the height from 63% utilization. With flops counted at the
size of their scan flops, the cells take 15,988 um2 and the macros 26,685 um2, so the core needs
67,730 um2. The row holds 16 macros of 16.72 um and eight channels of 12.0 um, plus a west strip of
12.0 um, which gives a core width of 375.7 um. The core is therefore 375.7 x 180.4 um (ratio 2.08,
die 380.1 x 184.7 um with its margins, ratio 2.06).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - macro row, 49.7 to 133.7 um
     - P and Q memories of the eight banks, P mirrored to face east and Q facing west, the bank's
       logic in the 12 um channel between them, neighbouring banks back to back
   * - north band, 48.8 um
     - Pins of lanes 0 and 1 on the north edge; state memories of the even banks against the row;
       map memory 0 at the west end
   * - south band, 47.5 um
     - State memories of the odd banks against the row; map memory 1 at the west end
   * - west edge
     - Report, register port, test, clocks and resets

Both lanes have their pins on the north edge, as the requirements place lanes 0 and 1 there. No
fences are set, so the placer spreads the logic by its connections. In the first placed run the
flops of lane 0 had their centre at (86, 97) um and those of lane 1 at (288, 147) um, so each lane
fills its half of the die across both bands and the channels, and the crossbar sits in the middle of
the row (its flops' centre at (200, 72) um). The channels are 12.0 um wide, under 14 um, so their
tap cells are placed by script.

.. figure:: placement.png
   :width: 600
   :alt: Placement by unit: lanes, banks, crossbar, map lookup, report and register port in colour,
         the memories, and each first-level clock gate marked and named

   Placement of the r17 layout from the clock tree stage's DEF (``make doc/placement.png``). Each
   unit has its own colour, and each first-level clock gate is marked and named.

Timing budget
-------------

At the slow corner a stage has 714 ps less 20 ps of uncertainty, up to 60 ps of skew, about 85 ps
of clock to output and 25 ps of setup of an LVT scan flop, and the 5% derate, which leaves about
500 ps of logic and wire. The bank's read path has 714 - 20 - 240 (derated read) - 55 (macro setup
with derate) = about 400 ps, so the bank registers its read data and writes a cycle later.

Lane inputs arrive 290 ps after the clock and go straight into registers at the pins. ``lane_ready``
and the report outputs are driven straight from registers near the pins, and ``rpt_ready`` goes into
the skid buffer's register. The report's output and skid registers are held in the west strip beside
the ``rpt_*`` pins by a placement region, so only the report queue's one-cycle path to them crosses
the die.

Throughput is one beat per lane per cycle, 89.6 GB/s per lane and 358 GB/s at four lanes. On average
a lane closes a sector every eight cycles, so the banks see 0.5 updates a cycle against a capacity of
eight. The ten members of a stripe-sector all go to one bank, and with the lanes in step a burst of
closes can reach one bank together. The update queue of twelve holds such a burst, so the close
queue keeps draining and ``lane_ready`` stays high.

Power
-----

The grid has M1 and M2 rails under the rows, M5 and M6 straps, and M7, M8 and M9 straps over the
whole core. The block's supply pins are its M9 straps, vertical, 2.0 um wide on a 10.8 um pitch
for each rail, over M8 straps of the same size. The arrays' M4 supply bars are reached from the M5
straps above them.

M8 and M9 carry the current sideways from the bumps, and their width sets most of the drop away
from a bump. With straps of 1.6 um every 21.6 um, the first whole sign-off run (r07) measured 3.15%
on VDD and 4.71% on VSS, highest in the west 50 um, where the clock root and the first-level gates
sit and the nearest VSS bump is 40 to 50 um away. Straps of the widest size allowed (2.0 um), twice
as many, gave 1.19% and 2.47% (r10).

The chip feeds the block from its bump field. Each rail has bumps on a 50 um grid, VDD at
x = 25 + 50i um and VSS at x = 50 + 50i um, both at y = 25 + 50j um from the block's lower-left
corner, and a bump meets the block on the nearest M9 strap of its rail. The sign-off drop analysis
takes exactly these points as the only sources (32 for VDD and 28 for VSS), rather than the whole
length of every strap, and holds each rail to 3% of the supply with the arrays at their estimated
power (256x128 at 2.5 mW, 256x64 at 1.5 mW, 256x32 at 1.0 mW). The drop in the chip's own bump and
package network comes on top of this and is budgeted by the chip.
