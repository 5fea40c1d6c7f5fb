Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and a second review of the plan followed. Each fault they showed is listed here once, with the
failing case, its severity, the fix in the specification and the test or run that covers it. Two
later groups hold faults found while the specification was written and one found at sign-off,
after the RTL freeze, and a last group holds three faults of the RTL found after release 1.3.

Severity is serious (a wrong result, a lost sector or a missed target), moderate (a target or
check at risk) or minor.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Twelve drives round-robin close back to back. A ready that counts closes still in the fold
       pipeline drops four cycles in eight (79.6 to 84.3 GB/s per lane). Counting held entries only,
       a four-entry queue overflows.
     - serious
     - Close queue of eight, ``lane_ready`` from held entries only (fewer than three, two in B0),
       with the cycle-level proof in the interface document.
     - Bench ``workload`` (aligned closes at full rate, ``lane_gbps``) and ``queue`` (the queue at
       its threshold, no overflow counted).
   * - 2
     - First-level gate enables without reset, clear, ready and map replies: after reset the lane
       gate stays shut and ``lane_ready`` never rises, the bank clear gets no clock, synchronous
       resets never reach gated registers.
     - serious
     - Registered enables that include reset, clear, flush, walk, queue and lookup state, pending
       reports and the ready compare; an ungated branch for synchronizers, reset tree,
       ``lane_ready``, valid and enable registers; a leaf gate at the pins for the input data.
     - Four-state simulation after each reset; bench ``resets`` (start after each reset) and
       ``maintenance`` (clear and flush mid-pass, first beat after idle).
   * - 3
     - An entry that can no longer reach ten (a collided member, a sector cut by a reset, a
       duplicate member) holds its place for good, and every later stripe-sector there collides.
     - serious
     - Count 0 means free, a touched bit, the ageing walk on idle port cycles, a flush command,
       report kind incomplete.
     - Bench ``errors`` (collision then completion, duplicate member), ``maintenance``
       (stranded entry freed by the walk, flush at pass end) and ``resets`` (reset mid-pass then a
       new pass).
   * - 4
     - A 32-row map period holds 153.6 stripes, so a stripe spans the period boundary and never
       reaches ten.
     - moderate
     - A 40-row period, member code 15 for a spare chunk.
     - Model and bench ``layout`` (several periods, a row crossing 40, a spare chunk).
   * - 5
     - A sector closes before its map reply (24 lookups on one memory in six cycles), or with no or
       a stale entry after a reset mid-sector, a missing beat 0 or a foreign drive.
     - serious
     - Contexts keep their entry and ask again only on a new row, a close waits at the queue head
       for its entry, a context opens only on beat 0, bad beats are dropped and counted.
     - Bench ``layout`` (lookup burst on one memory) and ``errors`` (missing beat 0, foreign
       drive, beats out of order); ``resets`` (reset mid-sector).
   * - 6
     - Seventeen macros and nine channels do not fit the row of a 370 um die.
     - serious
     - Map memories at the west ends of the lane bands, sixteen macros and eight channels in the
       row, width from the row and height from 63% utilization.
     - First floorplan run record, CI floorplan check.
   * - 7
     - The stage budget left out the flops: a 560 ps stage needs 778 ps, and the bank's read to
       write path was about 30 ps short.
     - moderate
     - About 500 ps of logic per stage; the bank registers its read data and writes a cycle later.
     - Placed timing at SS with worst paths by unit in the run record.
   * - 8
     - A gate held enabled, or ``scan_en`` under case analysis in the flow, hides the shared logic
       from the flow's timing.
     - moderate
     - A real activity gate for the shared logic; ``scan_en`` stays free in the flow's constraints.
     - Flow timing report shows the shared logic's endpoints; sign-off ``constrained`` in both
       modes.
   * - 9
     - A DMA engine hands over a beat on the edge that resets the lane.
     - moderate
     - ``lane_ready`` is reset two tree stages ahead of the rest of the lane; a core reset
       withdraws a report on offer.
     - Bench ``resets`` (``rst_core_n`` asserted in each cycle around a beat).
   * - 10
     - Early macro clocks used up the 60 ps skew cap.
     - moderate
     - Macros clocked with their bank's registers and counted in the skew; delay cells for the
       macros' hold.
     - Own skew script over every ``clk_core`` sink at each corner.
   * - 11
     - Sixteen chains within 5% are impossible with a ``clk_csr`` domain of fewer than 40 flops.
     - minor
     - Fifteen balanced chains in ``clk_core``, one short chain in ``clk_csr``.
     - CI chain check; scan shift simulation.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The lane takes every beat with ``lane_valid`` high, so a normal valid/ready source that holds
       its beat while ready is low delivers it twice and the sector is dropped.
     - serious
     - A beat transfers only with ``lane_valid`` and ``lane_ready`` both high. The lane keeps
       ``lane_ready`` of the previous cycle in a register, so B0 can move the qualifier to it.
     - Bench ``queue`` (a source that holds valid while ready is low).
   * - S2
     - Twelve streams per lane with the lanes in step close in the same twelve cycles, and the ten
       members of a stripe-sector reach one bank together. The close queue fills and ready falls,
       one lost cycle in 96 (88.7 GB/s).
     - serious
     - An update queue of twelve per lane between the close queue and the multiply stage; the
       threshold stays on the close queue.
     - Bench ``workload`` (aligned closes, ``lane_gbps`` at least 89.5).
   * - S3
     - The spare flop near the status register may sit on a lane or report leaf whose clock stops,
       so the B0 bit would never clear.
     - serious
     - Every spare flop hangs on the free clock, which no gate stops, so the flop beside the
       status register sees every edge (first fixed with the shared logic's first-level gate,
       whose flops the equivalence check could not decide).
     - Spare-cell map check of the clock net; the B0 bench (sticky bit set and cleared with the
       lanes quiet).
   * - S4
     - Updates in flight survive a clear and cause false mismatches in the next pass.
     - serious
     - A clear discards contexts, queues, multiply stage, crossbar and bank input before the banks
       free their state words; a flush drains the same stages first.
     - Bench ``maintenance`` (clear with updates in flight, then a full pass).
   * - S5
     - Contexts keep old map entries after firmware loads a new map.
     - serious
     - Every map write invalidates the entries kept in all contexts; the map is loaded only while
       the lanes are quiet.
     - Bench ``layout`` (reload the map, clear, scrub the same chunk again).

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A context whose lookup is still outstanding gets beat 0 of a chunk in another row. A second
       lookup would let a reply fill closes of the wrong row.
     - serious
     - One lookup outstanding per context; such a beat 0 is dropped and counted as ``busy``.
     - Bench ``errors`` (chunk hopping on one drive faster than the map replies).
   * - P2
     - A one-cycle pulse into a gated unit (map invalidate, clear start) is lost while the unit's
       gate is shut, because its enable register opens the gate a cycle later.
     - serious
     - Controls into gated units are levels or two-cycle pulses that the unit's enable includes;
       a gated unit offers ready only while its enable register is set.
     - Bench ``layout`` (map write with the lanes idle) and ``maintenance`` (clear with the engine
       idle).
   * - P3
     - At fewer than four lanes the plan's rule (lane l serves drives 12l to 12l+11) leaves drives
       unserved.
     - moderate
     - Drive d goes to lane ``(d / 12) mod LANES``, context ``d mod 12``.
     - Model and bench at the built ``LANES``.

Found at sign-off
-----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The functions of ``lane_fold`` were static, so each function's argument was one variable per
       instance shared by both always blocks. The sign-off command's reader kept them as 32
       latches and merged them with the lane's input data register, and the command's mutant
       check could not build in any release up to 1.2. The records had blamed a wide register.
     - moderate
     - Every function of the RTL declared ``automatic`` (commit ccc47a0); the synthesized netlists
       are unchanged, so the layouts are too.
     - Run r25 (the reader's design without latches, a check for multiple drivers, the netlists'
       checksums); the mutant check of both revisions in CI and in ``make signoff`` and
       ``make signoff-b0``.

Found after release 1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``WALK_INTERVAL`` of 1 to 9 and a flush. Every bank steps its walk every N cycles and was
       not idle for two cycles after each step, so the flush never saw the eight quiet cycles it
       waits for, and ``lane_ready`` stayed low for good.
     - serious
     - A bank's idle term leaves out walk steps. A step that reports shows in the report slot,
       and a flush step counts as busy.
     - Bench ``maintenance`` (a flush at every interval from 1 to 10 must end within 1,000
       cycles, with open entries at 10), planted fault ``bank_idle_walk_steps``.
   * - R2
     - A map lookup outstanding when a clear begins. The kept entries were invalidated in every
       cycle of the clear, so the reply that arrived during it was lost, the next beat 0 of that
       row looked up again, and a beat 0 of another row in the next cycle was dropped as busy.
     - moderate
     - Kept entries are invalidated once, in the first cycle of a clear (and again when a clear is
       started anew), and a reply later in the clear fills its context.
     - Bench ``maintenance`` (a beat 0 from 1 to 14 cycles before ``lane_ready`` falls: 3 to 9
       fill the context, 10 and more are invalidated, and 1 and 2, in B0 also 0, are discarded
       with their beat), planted fault ``context_discard_every_cycle``.
   * - R3
     - A core reset during the three-write map sequence. ``MAP_ADDR`` and the write data were
       reset, and the ``MAP_WDATA_HI`` write, performed again after the reset, wrote
       ``{hi, 0}`` to map word 0:0.
     - serious
     - ``MAP_ADDR``, ``MAP_WDATA_LO`` and ``MAP_WDATA_HI`` are not reset, so the write lands in its
       own word. The interface document states when an access is performed again and why a
       repeat leaves what one performance would.
     - Bench ``csr_resets`` (64 rounds, the reset during the ``MAP_WDATA_HI`` access or between
       the writes, every map word read back), planted fault ``map_staging_core_reset``.
