Scrub engine interface
======================

The scrub engine checks the P and Q parity of a declustered 48-drive array while the drives are read.
Drive reads arrive on the lanes, each sector is folded to a 128-bit signature, and the signatures of
the ten members of a stripe-sector are accumulated in an open entry. When the tenth member arrives
both accumulators must be zero, and a stripe-sector that is not zero is reported on the report port.
Firmware loads the stripe map and reads status through the register port.

This document gives what can be seen at the ports and registers, at cycle level where it matters.
The parameter ``LANES`` sets the number of lanes (2 to 4). The block is built with the value given
in the README. The B0 revision differs from A0 in the lane's transfer and ready rules and in
``STATUS`` bit 5. Everything else is common to both.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.4 GHz (714 ps)
   * - ``clk_csr``
     - in
     - 1
     -
     - Register port clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_csr_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``lane_valid``
     - in
     - LANES
     - clk_core
     - Lane l offers a beat
   * - ``lane_data``
     - in
     - 512 LANES
     - clk_core
     - Beat of lane l in bits [512l+511:512l], byte j in bits [8j+7:8j] of the slice
   * - ``lane_tag``
     - in
     - 40 LANES
     - clk_core
     - Tag of lane l in bits [40l+39:40l], ``{drive[5:0], chunk[23:0], beat[9:0]}``
   * - ``lane_ready``
     - out
     - LANES
     - clk_core
     - Lane l takes a beat, driven from a register
   * - ``rpt_valid``
     - out
     - 1
     - clk_core
     - A report is offered, driven from a register
   * - ``rpt_data``
     - out
     - 64
     - clk_core
     - The report, driven from a register
   * - ``rpt_ready``
     - in
     - 1
     - clk_core
     - The firmware queue takes the report
   * - ``csr_req``
     - in
     - 1
     - clk_csr
     - Register request
   * - ``csr_we``
     - in
     - 1
     - clk_csr
     - Write (1) or read (0)
   * - ``csr_addr``
     - in
     - 12
     - clk_csr
     - Byte address; bits [1:0] are ignored
   * - ``csr_wdata``
     - in
     - 32
     - clk_csr
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - clk_csr
     - Request done, driven from a register
   * - ``csr_rdata``
     - out
     - 32
     - clk_csr
     - Read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs (15 chains on ``clk_core``, chain 15 on ``clk_csr``)
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched

Test ports
----------

``scan_en`` and ``scan_mode`` are 0 in functional operation. In functional mode both clocks run, and
they stop only together. ``scan_en`` and ``scan_mode`` change only while both clocks are stopped or
run at the scan shift rate of 100 MHz, so a change of ``scan_en`` is followed by at least
10 ns before the next ``clk_core`` edge. The flow's constraints rest on this rule: they give the
paths from ``scan_en`` two core periods (1.43 ns), which the 10 ns covers.

Lane protocol
-------------

A lane is a valid/ready port. In A0 a beat transfers at a rising edge of ``clk_core`` at which
``lane_valid[l]`` and ``lane_ready[l]`` are both high. The source may raise ``lane_valid``
whenever it likes, and must hold it and its beat until the transfer. ``lane_ready`` is the output
of a register, so the source can sample it at the same edge as the lane does.

``lane_ready`` is loaded at every edge with "the lane's close queue held fewer than three entries
(two in B0) in the cycle before, and the engine is not in reset, clear, initialization or flush".
The close queue is described below. Closes still in the fold pipeline are not counted, so a queue
that drains as fast as it fills never stops the lane.

The B0 DMA engine decides on the ``lane_ready`` that it saw one cycle earlier, and the B0 lane
follows it. In B0 a beat transfers at a rising edge at which ``lane_valid[l]`` is high and
``lane_ready[l]`` was high in the cycle before the one that the edge ends. For example, with
``lane_ready`` high up to cycle 9 and low from cycle 10, beats offered in cycles 9 and 10 transfer
at the edges that end those cycles, and a beat offered in cycle 11 does not. The source still holds
``lane_valid`` and its beat until the transfer. The lower threshold keeps the close queue within its
eight entries with this later stop (see `Why eight entries are enough`_).

This B0 rule also holds when ``lane_ready`` falls for a clear or a flush, so one beat can transfer
in the cycle after the fall. It is handled like any beat that transfers as a clear or a flush
begins. A core reset is the exception. The reset clears the lane's delayed copy of ``lane_ready`` at
the same edge as ``lane_ready`` itself, so in B0 no beat transfers in the first cycle with
``lane_ready`` low, although ``lane_ready`` was high in the cycle before. The beat is lost with the
rest of the lane's work. When ``lane_ready`` rises after the initialization, the first beat can
transfer at the end of the cycle that follows.

Tags and contexts
~~~~~~~~~~~~~~~~~

The tag is ``{drive[5:0], chunk[23:0], beat[9:0]}``. A chunk is 64 KiB on one drive,
``beat[9:3]`` is the sector in the chunk and ``beat[2:0]`` the beat in the sector (eight beats of
64 bytes make a 512-byte sector). Drives are numbered 0 to 47. Drive d belongs to group
``d / 12`` and is served by lane ``(d / 12) mod LANES``, in context ``d mod 12`` of that lane.
Drive numbers 48 to 63 belong to no lane. Every lane drops their beats as foreign in any cycle, and
they leave the lane's contexts as they were, so they may come between the beats of the lane's own
sectors and in the same cycles as beats on other lanes. At four lanes, lane l serves drives 12l to
12l+11. At fewer lanes a lane serves two groups, and the
source must not interleave two drives that share a context.

Each accepted beat is handled in arrival order as follows. Drops are counted in the lane's
counters (register ``LANE_DROPS``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Outcome
   * - drive not served by this lane
     - Dropped. ``foreign`` counts it. No context changes.
   * - ``beat[2:0]`` = 0, context open
     - The open sector is abandoned and ``sequence`` counts it once. Then as below.
   * - ``beat[2:0]`` = 0, lookup busy
     - The context has a map lookup outstanding for another drive or row (see `Map`_). The beat is dropped,
       ``busy`` counts it and the context stays closed.
   * - ``beat[2:0]`` = 0, otherwise
     - The context opens a sector with this chunk and sector number and expects beat 1 next.
   * - ``beat[2:0]`` = b > 0, context open and expecting b
     - Accepted. At b = 7 the sector closes and its signature goes to the close queue.
   * - ``beat[2:0]`` = b > 0, otherwise
     - Dropped. ``sequence`` counts it, and an open context closes (its sector is abandoned).

A beat with a bad ``beat[9:3]`` or ``chunk`` cannot be seen: beats 1 to 7 take their sector and
chunk from beat 0.

Sector signature
~~~~~~~~~~~~~~~~

Arithmetic is in GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and
alpha = 0x02. A sector holds bytes S[0] to S[511], and beat b carries S[64b] to S[64b+63] as bytes
0 to 63 of ``lane_data``. Byte k of the 128-bit signature (bits [8k+7:8k], k = 0 to 15) is

   sig[k] = sum over i = 0..31 of alpha^i * S[16i + k]

so beat b contributes alpha^(4b) times ``g0 + alpha g1 + alpha^2 g2 + alpha^3 g3``, where gj is
the j-th group of 16 bytes of the beat. The map is linear, so P and Q relations that hold on the
data hold on the signatures.

Close queue
~~~~~~~~~~~

A closed sector enters the lane's close queue of eight entries. It waits at the head until its
map entry is known (see `Map`_), then moves on to the update queue of twelve entries. A sector whose
member code is 10 to 15 is dropped there without a count (15 marks a spare chunk, 10 to 14 are
reserved). A sector that closes while the close queue is full is dropped, and ``overflow`` counts
it.

The update queue feeds the multiply stage and the crossbar. It holds a whole burst of twelve closes,
so the close queue keeps draining at one entry a cycle while the banks are busy with a
stripe-sector whose ten members arrive together.

Why eight entries are enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat on the pins in cycle s reaches the close queue count in cycle s+5 (input register, fold 1,
fold 2, context, queue write). The count grows by at most one a cycle. Let q(t) be the count in
cycle t, TH the threshold (3 in A0, 2 in B0), and let c be a cycle with q(c-1) < TH and q(t) >= TH
for every t from c to some later cycle T. Then q(c) = TH, and ``lane_ready`` is low in cycles c+1
to T+1.

* A0 engine and lane: a beat transfers only in a cycle with ``lane_ready`` high, so no beat after
  cycle c transfers before T+1. The closes that enter the queue in cycles c+1 to T come from beats
  of cycles c-4 to c, at most five. So q(T) <= TH + 5 = 8.
* B0 engine and lane: a beat transfers in cycle s when ``lane_ready`` was high in cycle s-1, so the
  beat of cycle c+1 also transfers. At most six closes follow, and q(T) <= TH + 6 = 8.

Every q above TH lies in such a run, so the queue never holds more than eight entries and
``overflow`` stays at zero with either pair. A lane with threshold 3 and the B0 engine could reach
nine, which is why B0 lowers the threshold.

Report port
-----------

The report port is valid/ready. ``rpt_valid`` and ``rpt_data`` come from registers and are held
until the transfer at an edge with ``rpt_valid`` and ``rpt_ready`` both high. ``rpt_ready`` goes
into a register (a skid buffer), so it may come late in the cycle. While ``rpt_ready`` is low,
reports wait in the engine, and once the engine's report queue is full the banks stop, the lanes'
queues fill and ``lane_ready`` falls. No report is dropped.

.. list-table:: Report word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - kind
     - 0 mismatch, 1 collision, 2 count error, 3 incomplete
   * - [61]
     - p
     - P accumulator not zero (mismatch and count error; 0 otherwise)
   * - [60]
     - q
     - Q accumulator not zero (mismatch and count error; 0 otherwise)
   * - [59:56]
     - count
     - Member count: 10 for a mismatch, the count reached for a count error (15 if it is higher),
       the dropped update's count for a collision, the entry's count for an incomplete entry
   * - [55:34]
     - reserved
     - 0
   * - [33:15]
     - period
     - ``chunk / 40``
   * - [14:7]
     - stripe
     - Stripe number in the period, from the map
   * - [6:0]
     - sector
     - ``beat[9:3]``

The order of reports from different banks is free. Reports of one bank leave in the order in which
the bank made them.

Stripe-sector accumulation
--------------------------

The identity of a stripe-sector is ``{period[18:0], stripe[7:0], sector[6:0]}``, where
``period = chunk / 40`` and ``row = chunk mod 40``. The member's coefficients are:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Member
     - P coefficient
     - Q coefficient
   * - m = 0 to 7 (data)
     - 1
     - g^m, g = 0x02
   * - 8 (P)
     - 1
     - 0
   * - 9 (Q)
     - 0
     - 1

An update carries the sector's P product and Q product (its signature multiplied byte by byte by
the coefficients) and a member count of one. Each identity has one open entry at most. Its bank
and address come from a fixed hash, and the rest of the identity is kept as the entry's tag:

* bank = ``stripe[2:0] ^ sector[2:0]``
* address = ``{stripe[7:3] ^ {1'b0, sector[6:3]}, sector[2:0]}``
* tag = ``{period[18:0], sector[6:3]}``

The hash is one to one, so a report can give the identity back from bank, address and tag.

.. list-table:: What an update does to its entry
   :header-rows: 1
   :widths: 30 70

   * - Entry
     - Outcome
   * - free (count 0)
     - Opens with the update's P, Q and count. A merged update of ten or more acts as on an open
       entry of its tag.
   * - open, same tag
     - P and Q are XORed, counts are added. At exactly ten the entry retires: it is freed,
       ``RETIRED`` counts it, and if P or Q is not zero a mismatch is reported with both flags.
       Above ten it is freed and a count error is reported with both flags.
   * - open, other tag
     - Collision. The update is dropped and reported, and the entry stays as it was.

A stripe-sector with correct data retires silently.

A bank reads an entry in one cycle and writes the result in the next. An update for an entry whose
read or write is under way waits until the write is done, so it always sees the result of the
update before it. Until an update has read its entry, the update right behind it at the bank joins
it if it has the same address and tag: the products are XORed and the counts added, up to 15. The
merged update then meets the entry as one, with the same outcome as its updates one after the
other, except in two ways:

* A merge can step the count past ten in one go. Where the updates one at a time would retire the
  entry and open a new one, the merge gives a count error.
* Colliding updates that merge give one collision report, whose count is the number of updates
  merged.

Whether two updates merge depends on the bank's port, which the engine's ports do not show, so the
grouping is free. A run of k updates of one tag that collide with an open entry and reach its bank
one after the other gives collision reports whose counts add up to k, each for consecutive updates
of the run, and the entry stays as it was. For example, four such updates can be reported as one
collision of count 4, as counts 2 and 2, as 1 and 3, or as four collisions of count 1.

Updates of one lane reach their banks in the order in which their sectors closed, so a retirement
and an update of another tag right behind it on the same lane give a new entry. Updates of different
lanes for one entry reach it in an order that the crossbar chooses, and the order between them is
free. Where their tags differ, it decides which update opens the entry and which collides, and
whether an update near the tenth member of the entry collides with it or opens a new entry.

An entry that can no longer reach ten is reclaimed by the ageing walk or by a flush. Both report it
as incomplete with the entry's count and free it.

* Ageing walk: with ``WALK_INTERVAL`` = N > 0 each bank visits one state word every N cycles, in
  address order, on a cycle in which its port is free. At N = 1 it visits two words every three
  cycles, and one every two cycles while it visits open entries. Every update that opens or adds to
  an entry sets its touched bit. A visit to an open entry clears a set touched bit, and reports and
  frees an entry whose bit is clear. An entry untouched for between one and two whole walks is
  reported (256 N to 512 N cycles, 384 to 1,024 at N = 1).
* Flush (``COMMAND`` bit 1): the lanes stop taking beats, every closed sector that was accepted is
  carried to its bank, and then every open entry of every bank is reported as incomplete and freed.
  Sectors still open in the contexts stay open. ``lane_ready`` returns when the flush has ended.

A scrub pass ends with a flush. Firmware then writes ``WALK_INTERVAL`` = 0, so that the arrays are
idle until the next pass.

Map
---

The map holds one 16-bit entry ``{stripe[11:0], member[3:0]}`` for each chunk row and drive, in two
256 x 64 memories. Stripe bits [11:8] are ignored. The layout repeats every 40 chunk rows
(48 x 40 = 1,920 chunks, 192 stripes), so the entry of a chunk is the entry of its row
``chunk mod 40``:

* memory ``drive[0]``,
* word ``row * 6 + drive[5:3]`` (0 to 239),
* field ``drive[2:1]``, bits [16f+15:16f] of the 64-bit word.

Each context keeps the entry of the drive and row of its current chunk. On beat 0 of a sector whose
drive or row differs from the kept ones, or when no valid entry is kept, the context asks the map
again. The drive matters at fewer than four lanes, where two drives share a context. Until the reply
arrives, a close of that context waits at the head of the close queue, and the context opens no
sector of another drive or row (such a beat 0 is dropped and counted as ``busy``). A context has one
lookup outstanding at most.

Firmware loads the map only while the lanes are quiet and no lookup is outstanding, for example
after a flush. Every map write also invalidates the entries kept in all contexts, so the next
beat 0 of each context makes a new lookup. A sector open at a map write closes with the entry that
it opened with. A lookup that meets a map write returns the old or the new word; the order is free.

Lookup timing
~~~~~~~~~~~~~

Cycles are counted by the edges at which beats transfer. A lookup starts with the beat 0 that needs
it, in cycle s. The lane sends its lookups to the map one at a time, lowest context first, and at
least a spacing apart, which is two cycles (``LANES`` cycles at three or four lanes). A lookup is
sent in cycle s+5 at the earliest, and its reply is seen by a beat 0 that transfers four cycles
after the lookup was sent, so from cycle s+9 at the earliest.

The latest cycle in which the lookup is sent is s+5, or one spacing after the latest send cycle of
the lane's previous lookup if that is later. Each lookup of a lower context that the lane starts no
later than five cycles before that cycle may go first and moves it one spacing later. The reply is
certain four cycles after the latest send cycle, plus ``LANES`` - 1 cycles that the other lanes can
take at the memory and one cycle for each started 32 cycles from cycle s, which register accesses to
the map can take.

A beat 0 of another drive or row in a context whose lookup is under way meets one of these
outcomes:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Beat 0 transfers
     - Outcome
   * - before s+9
     - Dropped and counted as ``busy``, and its beats 1 to 7 are dropped as out of sequence.
   * - from s+9 until the reply is certain
     - Free: dropped as above, or it opens a sector and starts the next lookup.
   * - once the reply is certain
     - Opens a sector and starts the next lookup.

For example, at two lanes with the map otherwise quiet, the lookup is sent by s+5 and the reply is
certain from s+11 (s+5+4, one cycle for the other lane and one for the register port), so a beat 0
of another row in cycle s+9 or s+10 meets either outcome. A beat 0 of the same drive and row as the
lookup opens a sector at any time, and its close waits for the reply.

Register port
-------------

The register port is a four-phase handshake on ``clk_csr``. The master raises ``csr_req`` with
``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until ``csr_ack`` rises. The
engine raises ``csr_ack`` when the access is done, with the read data of a read on ``csr_rdata``,
valid while ``csr_ack`` is high. A write returns no data. The master then drops ``csr_req``, and the engine drops ``csr_ack``. A new
request may start once ``csr_ack`` is low.

The registers live in the core domain. The request crosses with a two-flop synchronizer, the held
address and data are sampled after it, and the acknowledge crosses back the same way. An access,
a map access included, takes five or six ``clk_csr`` cycles from ``csr_req`` to ``csr_ack``. The
core performs each access once, except across a core reset (see `Resets`_). A write takes effect,
and a read takes its value, at least two ``clk_csr`` cycles before ``csr_ack`` rises, the time that
the acknowledge takes to cross back.

Registers
~~~~~~~~~

Addresses are byte addresses. Unlisted addresses, and bits outside a register's listed fields, read
0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - ``0x5C0B0000 + LANES``
   * - 0x004
     - ``COMMAND``
     - RW
     - Write: bit 0 starts a clear, bit 1 starts a flush. Read: bit 0 clear or initialization
       running, bit 1 flush running.
   * - 0x008
     - ``STATUS``
     - W1C
     - Sticky bits, set by hardware, cleared by writing 1: bit 0 mismatch reported, bit 1
       collision reported, bit 2 count error reported, bit 3 incomplete reported, bit 4 a lane
       counted a drop in ``LANE_DROPS``. In A0 bits [31:5] are reserved and read 0.

       B0 adds bit 5, P and Q mismatch reported, and bits [31:6] are reserved. Bit 5 is set when
       a mismatch report with both ``p`` and ``q`` set enters the report queue, the event that
       also loads ``LAST_REPORT``. No other report sets it, neither a mismatch with one flag nor
       a count error with both. It resets to 0 and is cleared by writing 1 like bits 0 to 4,
       and a set in the same cycle as that write leaves it set. A core reset clears it, also
       when such a report enters the report queue as the reset acts.
   * - 0x00C
     - ``LAST_REPORT``
     - RO
     - ``{kind[1:0], p, q}`` in bits [3:0] of the last report that entered the report queue
   * - 0x010
     - ``WALK_INTERVAL``
     - RW
     - Bits [15:0]: cycles between walk steps of each bank, 0 stops the walk
   * - 0x014
     - ``RETIRED``
     - RW
     - Entries that reached exactly ten, good or not (32 bits, wraps). Any write clears it.
   * - 0x020 + 4l
     - ``LANE_DROPS`` l
     - RW
     - Lane l's drop counters, 8 bits each, saturating: ``{overflow, busy, foreign, sequence}``
       from bit 31 down. Any write clears all four. Lanes at and above ``LANES`` read 0.
   * - 0x040
     - ``MAP_ADDR``
     - RW
     - Bits [8:0]: ``{memory, word[7:0]}`` of the next map access
   * - 0x044
     - ``MAP_WDATA_LO``
     - RW
     - Bits [31:0] of the word to write
   * - 0x048
     - ``MAP_WDATA_HI``
     - RW
     - Bits [63:32] of the word to write. A write here also writes ``{HI, LO}`` to the map at
       ``MAP_ADDR`` and invalidates the entries kept in all contexts.
   * - 0x04C
     - ``MAP_RDATA_LO``
     - RO
     - Bits [31:0] of the map word at ``MAP_ADDR``, read from the memory by this access
   * - 0x050
     - ``MAP_RDATA_HI``
     - RO
     - Bits [63:32] of the map word at ``MAP_ADDR``, read from the memory by this access

A core reset returns every register to 0 except ``ID`` and the map staging registers ``MAP_ADDR``,
``MAP_WDATA_LO`` and ``MAP_WDATA_HI``. These keep their value through either reset, and after
power-up they hold no defined value until they are written. The map memories are not reset.

A register write and a hardware update of the same register in the same cycle resolve as follows. In
``STATUS`` a bit that hardware sets stays set, whatever the write. A counter written in the same
cycle as it counts reads 1 afterwards (the write clears it, the event is counted). A clear command
during a flush stops the flush: the entries not yet flushed are freed without reports. A clear
command during a clear starts it again. A flush command during a clear or a flush is ignored, and a
write with both bits set starts a clear alone.

Clear and initialization
------------------------

After ``rst_core_n`` ends, and when firmware writes ``COMMAND`` bit 0, the engine initializes:

1. ``lane_ready`` falls.
2. Every context is closed, and every sector in the close queues, update queues, multiply stages,
   crossbar and bank input stages is discarded. The map entries kept in the contexts are invalidated
   as the clear begins, also when a clear command starts it again.
3. Each bank writes all 256 state words free, which takes 256 cycles. P and Q words need no
   clearing, because the first member of an entry writes its product instead of XORing it.
4. ``lane_ready`` rises again, and ``COMMAND`` bit 0 reads 0.

A clear holds ``lane_ready`` low for about 262 ``clk_core`` cycles. After a core reset
``lane_ready`` rises about 267 ``clk_core`` cycles after ``rst_core_n`` rises.

A beat that transfers at the edge at which ``lane_ready`` falls for a clear, or at the edge before
it (in B0 also at the edge after it), is discarded without a count. Earlier beats are handled as
usual before the contexts close. Reports already made stay in the report queue and leave as usual.
A map lookup outstanding at a clear still returns and fills its context.

Resets
------

Each reset is synchronized in its own domain: assertion is asynchronous, release takes two edges of
that domain's clock, and a pipelined tree then drives synchronous resets. Both clocks must run
during a reset.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - What it resets
     - What the other side sees
   * - ``rst_core_n``
     - Lanes, map lookup, crossbar, banks' logic, report unit, registers, and the core side of the
       register handshake. Initialization follows the release.
     - ``lane_ready`` low from the second ``clk_core`` edge after assertion until the
       initialization has ended. ``rpt_valid`` low from the fifth ``clk_core`` edge after
       assertion, so a report that was on offer is withdrawn and lost. A register request waits
       until the core is out of reset (see below).
   * - ``rst_csr_n``
     - The ``clk_csr`` side of the register handshake
     - ``csr_ack`` low from the first ``clk_csr`` edge of the reset. An access in flight is
       abandoned, and a write that had reached the core domain has taken effect. The core domain
       notices the request fall and finishes its side. A request still high when the reset ends
       is taken as a new access.

``lane_ready`` is reset two stages earlier in the reset tree than the rest of the lane, so no beat
transfers to lane logic that is in reset. No port accepts a transfer while the logic behind it is in
reset: ``lane_ready`` is low and ``csr_ack`` stays low until both domains are out of reset.

Minimum lengths:

* ``rst_core_n`` low for at least 4 ``clk_core`` cycles. The synchronizer holds the reset two edges
  past the release and the tree adds three stages. Gated registers see the reset once their
  first-level gate opens, one edge after the reset reaches the gate's enable register, which the
  held reset covers. Four cycles leave margin over the one edge that the synchronizer needs.
* ``rst_csr_n`` low for at least 2 ``clk_csr`` cycles. The ``clk_csr`` side then drops the request
  towards the core, and the core's acknowledge has fallen (within ten ``clk_core`` cycles, 7.1 ns,
  when a map access was in flight) before the ``clk_csr`` side leaves reset two edges after the
  release, so no stale acknowledge is seen.

The core reset is also synchronized onto ``clk_csr``. From the moment ``rst_core_n`` falls until one
``clk_csr`` edge after its synchronized release, the ``clk_csr`` side takes no acknowledge from the
core. An access that had not been acknowledged when the core reset began is therefore performed
again after it, also when the core had already performed it. The repeat leaves what one performance
would, because the reset returns the registers that a write changes to their reset values, except
the map staging registers, which keep the address and data. A repeated map write writes the same
word with the same data again.

The two resets may be asserted and released in any order and at any time relative to each other and
to a transfer.
