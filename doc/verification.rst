Verification
============

The engine is checked at its ports by a self-checking testbench and a transaction-level reference
model, both written from the interface document. The model is given what crossed the ports: the
beats that transferred on each lane, in order, and the register accesses that were acknowledged.
From these it predicts every report, as a multiset because the order across banks is free, and the
value of every register. The testbench drives the ports, hands the model what transferred, and
checks each report as it leaves and the registers at the end of each test step.

Reference model
---------------

``model/scrub_model.sv`` is a SystemVerilog package. It folds each sector to its signature in
GF(2^8), applies the member's P and Q coefficients, hashes the stripe-sector identity to its bank,
address and tag, and keeps the lane contexts with the drop table and counters. Each bank entry is
opened, accumulated, retired silently or with a mismatch, counted as an error above ten, reported
as a collision, or reported as incomplete by the ageing walk or a flush.

A few outcomes depend on timing that the ports do not show. The model keeps each possible outcome
side by side, with its own lane contexts, drop counters and bank entries, and drops those that a
report or a read of ``RETIRED``, ``LANE_DROPS`` or ``STATUS`` rules out:

* Updates of different lanes for one entry reach the bank in an order that the crossbar chooses.
  The model takes every such order for updates whose sectors closed less than 64 cycles apart
  (``ORDER_WINDOW``), keeps the updates of each lane in their close order, and holds the close
  order beyond the window. Where the tags differ, this decides which update opens a free entry and
  which collides, and whether an update near the tenth member collides with the entry or opens a
  new one.
* Two members of one entry that close close together may be merged at the bank, so an eleventh
  member gives either a count error or a retirement followed by a new entry.
* A colliding update may join the collision of its tag just before it at the same entry, unless an
  update of its own lane came between them. Each run of colliding updates can therefore be reported
  in any grouping whose counts add up to the run.
* A beat 0 of another drive or row that meets its context's lookup reply in flight is dropped as
  busy or opens a sector. The model keeps both from nine cycles after the lookup's beat 0 until the
  reply is certain, by the interface document's rule, which it follows with the lane's lookups that
  it has seen.
* The walk reports an untouched entry between 256 N and 512 N cycles after its last update (384 to
  1,024 cycles at N = 1). The
  model accepts the report anywhere in that window (with 64 cycles of slack below and 96 above) and
  requires it after the window.
* Sectors that closed shortly before a clear may or may not reach their banks. Their reports are
  optional, and the counters are written to zero before they are checked again.
* A core reset withdraws reports that have not left yet, so the model stops requiring them.

For the order of arrival, the model keeps with each entry of each outcome the updates of the last
64 cycles in the order in which the bank took them, each with the entry as it found it, its change
to ``RETIRED`` and the reports it made. A new update is applied behind them, and in a copy also
ahead of each trailing run of other lanes' updates, never ahead of one of its own lane. For a copy
the model takes back what the overtaken updates did, applies the new update and replays them, with
the merges at every step. A copy whose replayed updates no longer make a report of theirs that has
already left the port is dropped, and so is any outcome that a later report or a read of
``RETIRED``, ``LANE_DROPS`` or ``STATUS`` rules out. Two updates that both open the entry, a
collision that changes the entry, a merge of different tags and a retirement that loses the update
behind it are given by no order, so such reports fail the run. Outcomes that end in the same state
are kept once, and more than 64 outcomes at a time fail the run.

The model approximates in three places:

* A read or write of ``RETIRED``, a flush, a clear, a core reset and the walk freeing an entry fix
  the order of every update before them. Where the runs send updates of other tags from two lanes,
  ``RETIRED`` is read only after the lanes and the report port have been quiet for 200 cycles, so
  this takes no order away there.
* When two orders end in the same state, only the first is kept, so a third tag that arrives within
  the window is placed only against that order. Moving an update ahead of a run of its own tag that
  neither opened nor freed the entry is not tried, since the sums and counts are the same.
* The touch and close times that the walk and the merges use are the latest close among the updates
  applied, in every order.

Where the interface leaves a choice open, the model takes one reading and the testbench avoids the
other case:

* The entry kept by a context belongs to one drive and one row. At fewer than four lanes two drives
  share a context, and a drive change asks the map again like a row change.
* Two whole stripe-sectors of different tags never share an entry within one batch of the random
  runs. Their twenty updates could meet the bank in more orders, and their collisions merge in more
  groupings, than the model keeps apart. A second tag comes to an entry as a single update instead.
  Updates of other tags more than 64 cycles apart are taken in close order, and no run has shown
  another order there.

Testbench
---------

``tb/scrub_engine_tb.sv`` instantiates ``scrub_engine`` as ``dut`` with its default parameter. It
reads the lane count from the ``ID`` register, so it runs at any built ``LANES``. The core clock
runs at the period given by ``+period_ns`` and the register clock at 5.0 ns with a phase drawn from
``+seed``. Stimulus comes from ``tb/scrub_stimulus.sv``, which builds map layouts, sector data with
correct or damaged P and Q, and the beat streams of each lane.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - How it is driven
   * - lanes
     - A valid/ready source per lane that holds valid and its beat until the transfer. Beats of the
       twelve contexts are interleaved one by one, so the lanes close their sectors in step. Some
       sources raise valid only while ``lane_ready`` is high, others also while it is low.
   * - report
     - ``rpt_ready`` always high, random, held low or in bursts, per test.
   * - registers
     - A four-phase master on ``clk_csr``. One process performs every access.

The memory models in ``tb/models/`` have the kit's module names and ports. A write replaces the
word, a read shows the word after the edge, and the output is garbled after a write or an edge
with ``ce_in`` low. Contents start random, or unknown with ``+ram_x``. The testbench can place map
rows directly into the two map memories through the package ``memory_preload``, which each map
memory reads at its next clock edge. It then reads a word back through the register port and falls
back to the port if the preload did not arrive. The test of the map's own load and read-back uses
the register port only. Each memory model also counts, in the same package, the clock edges at
which its chip enable is high, by kind of memory (map, signature, state), which the idle-array
check reads.

Besides the reports and registers, these rules are checked in every run:

* ``lane_ready`` is low from the third ``clk_core`` edge after ``rst_core_n`` asserts, stays low
  for at least 256 cycles after the release, and no beat transfers at a later edge of the reset.
* ``rpt_valid`` is low from the fifth edge after ``rst_core_n`` asserts until initialization ends,
  and a report on offer keeps ``rpt_valid`` and ``rpt_data`` until it transfers.
* ``csr_ack`` rises only for a request, never at a ``clk_csr`` edge where ``rst_core_n`` is low,
  stays high until ``csr_req`` falls, keeps ``csr_rdata`` stable while high, and is low once
  ``rst_csr_n`` has seen two edges. A write acknowledged after a core reset asserted must have
  taken effect after that reset.
* A watchdog ends a run that has not finished after 600,000 core cycles.

A run prints ``BENCH PASS`` as its last line only if every check passed, and otherwise
``BENCH FAIL`` with the first reason.

Test plan
---------

Each run is ``+test=NAME``, with ``+seed=N`` where given. Review findings are those of the design
review document, by number.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Run
     - What it shows
     - Covers
   * - ``workload``
     - Every lane streams twelve drives beat by beat, in step, for 56 sectors of a layout whose
       stripes spread over all lanes, with correct P and Q. All stripes retire silently and
       ``lane_gbps`` (64 bytes per beat over the steady window, the lowest lane) must reach 89.5.
       An idle window of 4,000 cycles follows, then damaged sectors after the idle time.
     - Throughput; findings 1 and S2 (aligned closes at full rate); power activity
       (``full_from_ns`` to ``full_to_ns``, ``idle_from_ns`` to ``idle_to_ns``)
   * - ``registers``
     - Reset values (the map registers kept through a core reset), unlisted addresses, widths, byte address bits, read-only registers, map words
       written and read back through the port (staged data alone does not reach a memory), sticky
       bits and counters, one pass with the port-loaded map, a drop counter cleared while foreign
       beats transfer one a cycle (every beat from two ``clk_csr`` cycles before ``csr_ack`` must
       be counted, so the access is performed once), and an access in the first cycle after each
       reset ends.
     - Register port and map load; accesses after each reset (finding 2)
   * - ``errors``
     - Foreign drive, beats out of order, missing beat 0, beat 0 while open, a beat twice, beat 0
       of another row while the lookup is outstanding (``busy``), the same row in the next period;
       silent retirement and damage in data, P and Q; collision then completion; a duplicate
       member far apart; eleven members where the bank may merge into a count error.
     - Findings 3 and 5, P1; drop table; count above ten
   * - ``layout``
     - 24 lookups on one memory in six cycles then beats 1 to 7 of the last-opened drive; eight
       rounds of seven closes a lane whose last close waits for its lookup, in each place of the
       close queue; spare and reserved member codes; stripes across a period boundary in drive order over rows 38,
       39, 0 and 1; a pass that ends with open entries and a flush; a map reloaded with the lanes
       idle, a clear, and the same chunk again with the new map.
     - Findings 4 and 5, S5, P2
   * - ``maintenance``
     - Flush in mid-pass, clear in mid-pass then a second pass over the same stripe-sectors,
       ``COMMAND`` read during each sequence, a clear that cuts a flush short, a flush during a
       clear that is ignored, the first beats after a long idle time, and the walk freeing a
       stranded entry while sparing one that keeps being updated. Then a stranded pair 64 words
       apart in each bank, reported by the walk every 2 cycles 128 cycles apart (modulo a walk) and
       by a flush 93 to 101 cycles apart; and the memories' enables with the engine idle (none in
       2,000 cycles) and with the walk every 16 cycles (the state memories once a visit). A flush
       with the walk every 1 to 10 cycles must end within 1,000 cycles (with open entries at 10).
       A beat 0 whose lookup is outstanding at a clear, 1 to 14 cycles before ``lane_ready``
       falls: from 3 to 9 cycles its context keeps the reply, so that row needs no new lookup after
       the clear, and from 10 cycles the clear invalidates it, while at 1 and 2 (and 0 in B0) the
       beat is discarded.
     - Findings 2 and 3, S4, P2, R1 and R2; arrays idle between passes
   * - ``queue``
     - Reports held back until the banks and then the lanes stop, with sources that hold valid
       while ready is low; the close queue driven to exactly eight entries (update path filled to
       its measured room behind a stopped bank, then ten back-to-back closes) with no overflow
       counted; aligned closes under bursts of back-pressure.
     - Findings 1 and S1; report back-pressure; overflow
   * - ``resets``
     - ``rst_core_n`` at its minimum length in each cycle from two before to seventeen after the
       first beat of a sector; a report on offer withdrawn; a reset in mid-pass then a new pass;
       a beat and an access in the first cycle after the reset ends.
     - Findings 2, 3, 5 and 9; core reset in mid-traffic
   * - ``csr_resets``
     - ``rst_csr_n`` at its minimum length in each core cycle of a register write while the lanes
       stream, then ``rst_core_n`` alone and both resets together in each core cycle of a write.
       Then 64 rounds of the map's three-write sequence with a core reset during the
       ``MAP_WDATA_HI`` access or between the writes: the aimed word reads ``{hi, lo}``, word 0:0
       and the map registers keep their values, and every map word is read back at the end.
     - Resets at minimum length, alone and together, in each cycle of a transfer between clocks;
       R3
   * - ``random_start +seed=3``
     - Both resets at minimum length from the power-up state, then ten rounds of traffic with a
       reset of either or both at a random time. Run with ``+verilator+rand+reset+2`` for a random
       start state.
     - Resets from a random start state
   * - ``random +seed=1``, ``random +seed=2``
     - Random layouts, complete and partial stripe-sectors with random damage, random gaps,
       both source kinds and random ``rpt_ready``, with flushes and register checks. In four of the
       24 stripe-sectors of each round, one of the sent members is sent again in the next period,
       which meets the entry with another tag. It shares its context with that member and closes
       after it, so it meets the entry near the member's own update, at times within 64 cycles of
       members of other lanes.
     - General; updates of another tag from another lane in random layouts
   * - ``contention``
     - Beats of drives 48 to 63 between the beats of served sectors on both lanes, about a quarter
       of all beats. Colliding updates of one tag back to back at an open entry, once behind an
       update of the entry's own tag whose write is pending (seen as one collision of count 3) and
       once alone (counts 2 and 2), then the entry's tenth member with two updates of another tag
       right behind it, which open the freed entry. Beat 0 of another row 1 to 64 cycles after the
       lookup's beat 0 on a quiet map (busy up to 8 cycles, opened from 9), and 7 to 48 cycles after
       it with eleven lookups of lower contexts around it (busy up to 25 and 23 cycles on the two
       lanes). ``LANE_DROPS`` is read after each offset. The run failed on copies of the RTL that
       served drives 48 to 63 on lane 1, reported every collision with a count of one, or did not
       count as busy a beat 0 decided in the cycle in which the reply arrived. Then the race
       trials (below).
     - Requests that meet on one resource: foreign drives beside served ones, merged collisions,
       beat 0 against a lookup reply in flight, updates of other tags from two lanes at one entry

Race trials
~~~~~~~~~~~

The ``contention`` run ends with four batches of 129 trials. In each trial a reference update on
one lane and an update of another tag on the other lane meet at one entry. The other update is
member 4 or 9 of the same stripe and sector in the next period, so it hashes to the same entry
with another tag. Its last beat transfers at an offset from 64 cycles before to 64 cycles after
the reference's last beat, one trial per offset and each trial on its own entry. The testbench
measures the offset from the two transfer cycles and fails a trial that missed it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Trial
   * - Opening
     - The entry is free and the reference is its first update. One of the two opens the entry and
       the other collides, which the collision report's period shows.
   * - Tenth member
     - Nine members of the reference's stripe-sector have opened the entry, and the reference is
       the tenth. If the other update comes first it collides, and otherwise the tenth member
       retires the entry and the other update opens a new one. ``RETIRED`` counts one either way.

Each case runs with the reference on lane 0 and then on lane 1. Before a batch every context that
the trials use has looked its row up, so no update waits for the map. Reports and ``RETIRED`` are
checked against the model after every trial, and a flush ends each batch. One ``race:`` line per
batch gives the outcome at each offset, ``r`` where the reference met the entry first and ``o``
where the other update did.

On A0 and on B0 every batch hit all 129 offsets and gave the same outcomes. The later of two
updates whose last beats transfer in the same cycle, or one cycle apart, met the entry first.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Case
     - Reference lane
     - Other update first
     - Reference first
   * - Opening
     - 0
     - -64 to +1
     - +2 to +64
   * - Opening
     - 1
     - -64 to +1
     - +2 to +64
   * - Tenth member
     - 0
     - -64 to +1
     - +2 to +64
   * - Tenth member
     - 1
     - -64 to +1
     - +2 to +64

In the random runs each seed sends 24 single updates of another tag, four per round. Of these
updates and the members they meet, 10 in seed 1 and 6 in seed 2 closed within 64 cycles after an
update of another tag on another lane at the same entry, so the model tried both orders.

Some races are still not sent. Apart from the ``queue`` run's colliding updates, whose outcome is
the same in every order, no run sends three or more tags to one entry within 64 cycles. No race
for a free or nearly full entry is sent while ``rpt_ready`` is held low and the banks have stopped,
or within 64 cycles of a flush, a clear, a core reset or a walk visit. The trials use lanes 0 and
1, and lanes 2 and 3 meet the case only in the random runs.

Planted faults of the race trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three planted faults in the bank show only with this traffic. Each is a patch under
``tests/faults`` and, for B0, under ``tests/faults_b0``, and both sign-off configurations list it
under ``[[fault]]``. With the testbench of release 1.1 the command's ``faults`` check found none of
the three (A0 13 of 16 and B0 16 of 19 caught, each of the three with every run passing), and with
the race trials it catches all of them (run r22).

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Fault
     - What it does
     - Caught by
   * - ``bank_open_conflict``
     - An update of another tag does not wait for the read of its entry when that read finds the
       entry free. It reads the entry before the update ahead of it has opened it, opens it too
       and overwrites the tag, so no collision is reported.
     - ``contention``, opening trials at offsets -2 to +2, where the two updates meet the bank
       close together (the collision report never came)
   * - ``bank_retire_on_count``
     - The bank retires an entry when the counts of the entry and of an update add up to ten,
       without the tag match. A colliding update then frees an entry that holds nine members.
     - ``contention``, tenth-member trials where the other update came first, and
       ``random +seed=1``
   * - ``bank_nine_any_tag``
     - An entry that holds nine members is taken as open by an update of any tag, which completes
       it and retires it under its own tag.
     - ``contention``, tenth-member trials where the other update came first, and
       ``random +seed=1``

Two other faults were tried first and left out, because the ``queue`` run of release 1.1 already
caught them. It collides updates of both lanes, in many periods, with an entry that holds one
member. One fault took an entry holding one member as open for any tag, and the other offered a
bank the tag of the last lane whose head was for the same bank and address. We found no crossbar
fault that only the race trials show, since the crossbar never sees an entry's state, and the
``queue`` run already brings both lanes' heads with one address and different tags to one bank.


Mutant check
------------

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic from
the RTL as its reader elaborates it, and runs the test plan on each. Until release 1.2 its
simulator build stopped on every run, and the records gave a wide register as the cause. The cause
was the RTL: the static functions of ``lane_fold`` made the reader keep 32 latches, which it merged
with the lane's input data register (run r25). With the functions automatic (commit ccc47a0, same
netlists) the check runs on both revisions. Its survivors with the bench of release 1.2 (A0 26 of 30
and 15 of 20, B0 26 of 30 and 16 of 20) were answered by the checks listed in the test plan above
(waiting closes, walk and flush spacing in every bank, idle arrays, one performance of an access).
Each was seen to fail on a mutant or, for the idle check, on the planted fault
``bank_memory_always_on``.

With them, A0 and B0 each caught 28 of 30 and 20 of 20 on the RTL of 1.3 (r25, r28, r30). On the
RTL of 1.4 each catches 27 of 30 and 19 of 20 (r34, r35). Two survivors, both in bank 6, change no
port by the reasoning in r25 (a ``write_error`` that a two-cycle clear always discards, and a
flush-in-flight term whose kind reads ``FLUSH`` only while the flush holds the bank busy), so no
test was written for them. Two came with the RTL of 1.4 and are misses of the bench, not yet
answered by a test in those runs: ``WALK_INTERVAL`` loaded by every access survived because the
bench read the register back only after writes of its own (the ``registers`` run now reads it right
after a write of ``MAP_ADDR``, which failed on that mutant applied by hand), and the first-cycle
invalidate held on in lane 1's context 1 survives because the clear test drives one context of
lane 0. The bars allow for all four. The check runs in CI for both revisions and in every ``make signoff`` and
``make signoff-b0``.

Coverage
--------

The sign-off command's coverage check runs the test plan on the RTL. We measured it with
``signoff run signoff/scrub_engine.toml --only coverage`` on the bench and model of the race trials
above: 100% of lines (870 of 870) and 99.7% of branches (330 of 331). The branch not taken is the
test-mode side of the reset synchronizer's output select in ``rtl/reset_sync.v``, since every run
keeps ``scan_mode`` low.

Four-state simulation
---------------------

``tests/four_state/four_state_tb.sv`` starts the engine with every register and memory word
unknown and applies the resets in three orders (core first, register port first, both together).
From the fifth core edge after ``rst_core_n`` asserts, ``lane_ready`` must be known at every edge,
``rpt_valid`` from the sixth, and from the third ``clk_csr`` edge after ``rst_csr_n`` asserts so
must ``csr_ack``. ``rpt_data`` and ``csr_rdata`` must be known while their valid is high, and
``scan_out`` always on the RTL. After both resets it reads ``ID``, writes one map word, sends one
sector and flushes, and expects one report. ``make four-state`` runs the three orders on the RTL
with the four-state simulator (see ``tools/``), and ``make four-state-final`` runs them on the
final netlist with the kit's cell models. Either exits with 1 on any failure. On a netlist
``scan_out`` is not checked, because each chain ends on a register that no reset clears.

``rpt_valid`` is checked one edge later than ``lane_ready`` because the report register sits
behind the shared clock gate. The reset reaches the gate's enable register at the fourth edge, the
gate opens, and the reset acts on the report register at the fifth (interface document, Resets).
The RTL run had passed a check at the fifth edge only because the simulator takes the gate's change
from 0 to unknown as an edge.

The netlist run first failed in the core order on a design fault. The register port's request
flop, cleared only by ``rst_csr_n``, kept its power-up value while the core left reset first, and
the core performed an access that no master had made (``u_csr.access``, then ``clear_pulse``, then
``lane_ready`` unknown). The core reset now also drops that request. On a copy of the RTL whose
``lane_ready`` register had lost its reset, every order failed with ``lane_ready`` unknown after
the reset, and on a netlist with one reset synchronizer's reset pin tied low every order failed.

Scan shift simulation
---------------------

``tests/scan_shift/trace_chains.tcl`` traces every chain of the final netlist back from its
``scan_out`` through scan flops, buffers and inverters, and fails if a chain does not start at its
own ``scan_in``, meets any other cell, differs in length from the flow's chain map, or if a scan
flop is on two chains or none. It gives each chain's length and inversion (every ``SDFH`` flop
inverts, as do the inverters on the path). ``tests/scan_shift/scan_shift_tb.sv`` then raises
``scan_mode`` and ``scan_en`` with both clocks stopped, runs both clocks in phase at 100 MHz, shifts
twice the longest chain plus 64 random bits into all 16 chains, and checks each ``scan_out`` after
exactly its chain's length, an unknown bit counting as a miss. ``make scan-shift`` runs both on
``build/flow/final.v`` with the kit's cell models. On damaged copies of a routed netlist (two scan
inputs swapped between chains, one flop bypassed, a scan input tied low) the trace and the
simulation both failed.

Sign-off of the routed layout also relies on ``scripts/check_routed.tcl``, which CI and
``make signoff`` run. Besides unrouted nets, supplies, macros and the router's count, it shows that
no spare gate output is connected and that spare flop outputs reach only scan inputs and scan
outputs, which is what lets the equivalence proofs take the spares off. On a copy with one spare
inverter's output connected and one spare flop driving a report register, it failed with both.

Checks of the routed layout
---------------------------

``make signoff`` runs these on ``build/flow/final.odb`` after the sign-off command. Each prints its
figures and ends with PASS or FAIL, and a check that cannot read its input fails.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What is measured
   * - ``check-skew``
     - Skew of ``clk_core`` over every register and array clock pin in both sign-off modes at SS
       and FF, with extracted wires. A sink's arrival is the middle of its early and late arrival,
       so the derates' spread stays out. Limit 60 ps.
   * - ``check-clock-slew``
     - The late transition at every pin of each clock's tree (ports, buffers, gates and clock pins)
       in both modes at SS and FF, against the ``set_max_transition -clock_path`` limit that the
       loaded constraints give.
   * - ``check-spares``
     - Spare area at least 2% of the cell area, a passing set in every 25 um square (laid from the
       core's lower-left corner) that holds the centre of a logic cell, each set's scan flop on
       ``clk_core`` with no clock gate above it and on a chain from ``scan_in`` to ``scan_out``,
       its scan enable from ``scan_en``, and the spare map row for row. A cell that an ECO took (a
       gate whose output drives a net, a flop whose D left its set's tie net) counts as logic, so
       that on B0 the figures are those of the spares left; a set whose flop was taken covers no
       square. The B0 status flop must stay on the free clock, taken or not.
   * - ``idle-power``
     - The workload run on the final netlist (it must pass the testbench), with the switching
       activity of its full-load and idle windows. Standard-cell power (the arrays left out) with
       extracted wires, from each window's activity, which must reach every pin, priced at SS and
       at FF in a session each. At each corner idle must be at most 15% of that corner's full
       load.
   * - ``check-routed``
     - Unrouted nets, supply pins, macros, spare outputs, router violations and slack (above).

Each was seen to fail on a bad input: skew and slew with a tightened limit, the spare check with a
set removed (the squares, the broken chain and the map all failed) and with a spare flop's clock moved
behind a clock gate, and the power check with the idle window replaced by the full one (at SS and
at FF), with the activity read at the wrong scope (0 of 469,783 pins annotated) and with a damaged
netlist.

B0 revision
-----------

The B0 testbench is this testbench and model built with the define ``SCRUB_B0``, run on the B0 RTL.
``make rtl-b0`` applies ``eco/b0_rtl.patch`` to a copy of ``rtl/`` in ``build/b0/rtl``,
``design_b0.json`` (written by ``scripts/design_json.py --revision b0``) names that copy and the
define, and ``signoff/scrub_engine_b0.toml`` runs it. The runs keep their A0 names, because the
sign-off command takes twelve at most. Without the define the model and the testbench behave as for
A0.

With ``SCRUB_B0`` every lane source acts as the B0 DMA engine and sees ``lane_ready`` one edge late.
A beat transfers at an edge where ``lane_valid`` is high and ``lane_ready`` was high in the cycle
before, and a source that waits for ready waits for that delayed copy. The model holds this rule
(``ready_seen``) and the threshold of two (``READY_THRESHOLD``). At the third edge of a core reset
the source may still count a beat as sent, which the lane loses with the reset, so beats are refused
from the fourth edge. A beat that is lost or taken twice shows as a sequence drop in ``LANE_DROPS``
and as a missing or extra report, which every run compares with the model. Every read of
``LANE_DROPS`` must also show a zero ``overflow`` field, even where the model has lost track of the
other counters. The model sets ``STATUS`` bit 5 when a mismatch report with both flags leaves the
port, and clears it on a write of 1 and on a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - B0 check
   * - ``workload``
     - ``lane_gbps`` with the late ready, at least 89.5. Review case S3: bit 5 is cleared, a pass
       with damage in a data member sets it, and after 2,000 idle cycles a write of 1 to bit 5
       alone clears it while bit 0 stays set.
   * - ``registers``
     - A write of 1 to bits 0 and 5 in each cycle around the report that sets both (below).
   * - ``errors``
     - Damage in P alone and in Q alone leaves bit 5 clear, damage in a data member sets it. Then
       the tenth member and a repeated data member close back to back on one lane, twice. The bank
       merges them into a count error with both flags, or retires the ten and opens a new entry
       that a flush reports as incomplete. Bit 5 must stay clear either way.
   * - ``queue``
     - The update path's room is the closes taken less two, so the burst drives the close queue to
       exactly eight entries (two held entries and the six closes that follow them, as the
       interface document derives in Why eight entries are enough) with no overflow counted.
       ``lane_ready`` must fall on the second held entry, a spare sector.
   * - ``resets``
     - ``rst_core_n`` alone with bit 5 set clears it. Then ``rst_core_n`` at its minimum length in
       each of 17 cycles around a tenth member's report (from 14 cycles before to 2 after the cycle
       in which it is offered without a reset). Bit 5 must read 0 after every reset, and the trials
       must include reports that left before the reset and reports lost with it.
   * - ``csr_resets``
     - ``rst_csr_n`` alone with bit 5 set leaves it set. A write of 1 then clears it.

The cycle in which a report sets bit 5 cannot be placed from the ports, since the write crosses a
synchronizer and the report enters the queue an unseen number of cycles after its last beat. The
``registers`` run therefore uses bit 0 as the reference, which the same report sets under the same
rule. Nine members of a damaged stripe-sector open an entry, and the testbench waits for a
``clk_csr`` edge at least 0.14 ns from every rising edge of ``clk_core``. It starts the write of
0x21 to ``STATUS`` ten ``clk_csr`` cycles later and the tenth member 44 to 75 core cycles after that
edge, one trial each. Counted from the edge, the write always lands in the same core cycle and the
set moves by one cycle per trial. Bit 5 must read as bit 0 in every trial, and from the first trial
in which bit 0 survives the write, every later trial must survive too. That first trial is the one
in which set and write meet. If bit 0 itself broke the rule, the two would still agree, so the run
shows only that bit 5 follows bit 0.

These are the figures of ``signoff run signoff/scrub_engine_b0.toml --only design,bench`` and
``--only coverage`` on the B0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Runs
     - 12 of 12 pass
   * - ``lane_gbps``
     - 89.64 (4,992 beats in 4,992 cycles on each lane)
   * - Coverage
     - 100% of lines (875 of 875), 99.7% of branches (332 of 333, the same branch as in A0),
       measured with the race trials
   * - Race trials
     - all 129 offsets hit in each of the four batches, with the same outcomes as on A0
   * - Write and set in one cycle
     - bit 0 and bit 5 first survive with the tenth member 61 cycles after the edge
   * - Core reset over the report
     - report offered 27 cycles after the tenth member's first beat, and left before the reset
       in 7 of 17 trials
   * - Tenth and repeated member
     - merged into a count error in both tries, so the silent retirement was not seen

On the A0 RTL every run of the B0 testbench failed, mostly on ``STATUS`` reading 0x01 where 0x21 was
expected and on sequence drops from beats lost or taken twice. It was also run on copies of the A0
RTL with a B0 lane and bit 5 written apart from the patch, each with one fault. Threshold three with the late qualifier
failed ``queue`` (one overflow on each lane, ``lane_ready`` still high with two entries held). A
write that wins over a set in the same cycle, and a set one cycle after bit 0's, failed
``registers``. A bit 5 without the core reset failed ``resets``, and one set by P or Q alone, or
by a count error with both flags, failed ``errors``. A set that overrides the reset in its first
cycle passed, because the reset lasts several cycles and clears the bit in the next one.

Limits
------

Built without ``SCRUB_B0`` the testbench drives the A0 DMA engine, and with it the B0 engine, which
decides on the ready of the cycle before (see `B0 revision`_). A register write in the same cycle as a counter counts,
and a write to ``COMMAND`` in the first cycles of initialization, are not driven, because their
cycle cannot be placed from the ports. The ``overflow`` counter cannot count with an A0 source, so
the testbench checks that it stays at zero.
