r25: the mutant check runs, and its survivors get tests
=======================================================

Every run of the sign-off command's mutant check from r13 to r24 stopped in its simulator build
with the same error (BLKANDNBLK on the mutated design). The records and ``signoff/pending`` gave
as the cause a drawn mutant on a register wider than 64 bits, and said that the check could not
serve this design. That cause was wrong. This run finds the real one, mends it in the RTL without
changing either layout, and answers the check's survivors with tests.

The cause
---------

The check's reader elaborates the RTL before any mutant is drawn, into ``mutants/rtl.json``.
Read again at commit 9877ffd with the command's own read script (``mutants/read_slang.ys`` of an A0
run, on a worktree of 9877ffd), that design holds 32 ``$dlatch`` cells beside 990 ``$dff`` and six
``$aldff``, all from ``rtl/lane_fold.v`` line 63, sixteen a lane. The functions of ``lane_fold``
were declared without ``automatic``, so by the language standard each function's argument is one
variable per module instance, shared by every call. Both always blocks of ``lane_fold`` call
``times_alpha`` and ``times_alpha2``, and the second calls them only under its ``group_beat``
conditions, so the reader kept the shared argument variables as latches. The first block's last
loop turn leaves ``times_alpha2.value`` equal to ``data[511:504]``, so the reader merged those
latches with the lane's 512-bit input data register. The mutated design then held a blocking
latch assignment to that register beside its non-blocking load, which the simulator refuses, with
every mutant drawn. Synthesis was not affected: it gave the same netlist before and after (below).

The fix
-------

Commit ccc47a0 declares the eleven functions of ``lane_fold``, ``lane_multiply`` and
``lane_locate`` ``automatic``. The RTL has no task. This is a change of the frozen RTL, made for the
sign-off report above.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Read or built
     - 9877ffd
     - ccc47a0
   * - Reader's design, A0: ``$dlatch``, ``$dff``, ``$aldff``
     - 32, 990, 6
     - 0, 990, 6
   * - Reader's design, B0 (``make rtl-b0``)
     - not read
     - 0, 991, 6
   * - Yosys ``check`` of the reader's design, A0 and B0
     - not run
     - 0 problems each (no multiple driver, no undriven net)
   * - A0 netlist of ``make synth``, md5
     - c8f29ab060a1e8d348ddb31c676afd1e
     - c8f29ab060a1e8d348ddb31c676afd1e
   * - B0 netlist of ``make synth-b0``, md5
     - 29af5d245ce2fa2d596ac86ea3394724
     - 29af5d245ce2fa2d596ac86ea3394724

The netlists are byte for byte equal, so the layouts of release 1.1 stand. The final DEFs of the
1.3 release runs are compared with 83d9aff2... (A0) and 81403b7d... (B0) in r26 and r27.

The check with the bench of release 1.2
---------------------------------------

``signoff run signoff/scrub_engine.toml --only mutants -j 4`` (and the B0 configuration after
``make rtl-b0``), RTL of ccc47a0 with the testbench of 9877ffd, signoff 1.6d:

* A0: PASS, 26 of 30 (bar 26) and 15 of 20 (bar 14), 498 s.
* B0: PASS, 26 of 30 and 16 of 20, 437 s.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 8 8 44 40

   * - #
     - Draw
     - Mutant
     - Why the bench missed it
   * - 18
     - all
     - bank 0's state memory enabled at every edge (``ce_in`` stuck at 1)
     - no check of the memories' enables; the memory models garble the output when not enabled,
       and no output reads it then
   * - 21
     - all
     - bank 6: ``~clear`` stuck at 1 in ``write_error``
     - see below: no port shows it
   * - 22
     - all
     - bank 2: ``~flushing`` inverted in ``walk_take``, so the walk steps on every free cycle
     - the walk's step spacing was measured in one bank only
   * - 26
     - all
     - bank 6: ``read_valid`` stuck at 1 in ``flush_in_flight``
     - see below: no port shows it
   * - 93
     - control
     - bank 2: ``walk_due`` stuck at 0, so the bank never walks
     - the walk tests stranded entries in one or two banks
   * - 100
     - control
     - lane 1, close queue place 2: ``waiting_state`` inverted where it holds
     - no close waited for its lookup in that place of the ring
   * - 101
     - control
     - lane 0, close queue place 4: ``waiting_state`` stuck at 0 where it holds
     - as 100
   * - 104
     - control
     - bank 7: ``read_addr == step_addr`` stuck at 1, so a step never follows a read
     - the flush's rate was not checked
   * - 108
     - control (A0 only)
     - ``core_ack`` stuck at 0 in ``start``: the core performs an access again while the request
       is still high
     - all repeated accesses end before ``csr_ack``, and no check placed an access in time

New tests
---------

All are in the main testbench (no ``[[extra_bench]]``), in existing runs:

* ``maintenance``, walk spacing: a pair of stranded entries 64 words apart in each of the eight
  banks, with the walk every 2 cycles; every bank reports its pair 128 or 129 cycles apart, or
  384 (modulo a whole walk). Catches 22 (steps every cycle) and 93 (no report).
* ``maintenance``, flush spacing: the same pairs, then a flush. The specification (Bank) now
  states the rate that its port schedule gives: two state words every three cycles, and one more
  cycle to free an open entry, so 97 cycles for 64 words. Measured 97 and 98 in every bank; the
  window is 93 to 101. Catches 104 (a step every other cycle, 128 cycles).
* ``maintenance``, idle arrays: the memory models count the clock edges at which their chip enable
  is high (package ``memory_preload``). With the engine idle and the walk off, 2,000 cycles must
  see no enabled edge; with the walk every 16 cycles, 1,024 cycles must see 512 enabled edges of
  the state memories, plus or minus 8, and none of the others. Measured 0 and 512. Catches 18.
* ``layout``, waiting closes: eight rounds in which each lane opens sectors in seven contexts on
  new rows, one beat 0 a cycle, then sends the highest context's beats 1 to 7 at once, so that
  sector closes while its lookup waits behind six others. Seven closes a round put the waiting
  close in each of the ring's eight places. Catches 100 and 101.
* ``registers``, one performance: lane 0's drop counters are cleared while foreign beats transfer
  one a cycle. The interface document (Register port) now states that the core performs each
  access at least two ``clk_csr`` cycles before ``csr_ack`` rises, the time that the acknowledge
  takes to cross back; so every beat from 14 cycles before the cycle in which ``csr_ack`` was seen
  must be counted (145 of the 200 beats), and none that transferred more than 16 cycles before
  ``csr_req`` (187). Read: 160, the beats from ``csr_req`` + 11. Catches 108, which counts only
  140 beats (from ``csr_req`` + 31). The first form of this check asked only for the beats after
  ``csr_ack`` (131); it passed on mutant 108 written as a patch, and was tightened to the stated
  two cycles.

Each new check was seen to fail on a bad input: the walk, flush, close-queue and register checks on
the mutants above (each now caught), and the idle check on a planted fault, ``bank_memory_always_on``
(a bank's gate held open and its state memory enabled at every edge), on which the ``maintenance``
run failed with 16,000 enabled edges in 2,000 idle cycles. That fault is now under ``[[fault]]`` in
both configurations (A0 17 faults, B0 20).

Result
------

``signoff run ... --only design,bench,coverage,mutants -j 4`` on the working tree at 8efc38f:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - A0
     - B0
   * - Mutants, all modules (bar 26 of 30)
     - 28 of 30, 93.3%
     - 28 of 30, 93.3%
   * - Mutants, control (bar 14 of 20)
     - 20 of 20
     - 20 of 20
   * - Mutant check time
     - 353 s
     - 376 s
   * - Bench
     - 12 of 12 runs, 3.7 s of runs
     - 12 of 12 runs, 4.3 s of runs
   * - Coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - Lane throughput
     - 89.64 GB/s
     - 89.64 GB/s

The two survivors left
----------------------

Both are in bank 6 in both revisions, and by the reasoning below no input at the engine's ports
shows them. The command's proof did not decide them within its time, so they stay survivors, and
the bars allow for them. No test was written for them, and neither the design nor the draw was
changed.

* 21, ``~clear`` stuck at 1 in ``write_error``: an update whose read stage coincides with the first
  cycle of a clear would set ``write_error`` in the clear's second cycle. The report that it could
  push is gated by ``~clear`` in that cycle, and in the next cycle ``write_error`` takes the read
  stage again, which the clear has emptied. ``control`` always sends the banks a two-cycle clear: a
  new clear command during its first cycle would cut it to one, but register accesses come at least
  an access (about 40 cycles) apart, and a core reset resets the bank at the same edge.
* 26, ``read_valid`` stuck at 1 in ``flush_in_flight``: ``read_kind`` is loaded at every edge of the
  bank's clock with ``FLUSH`` only while ``flushing`` is set, so apart from a read in flight it reads
  ``FLUSH`` only during a flush, when ``flushing`` holds the bank busy anyway. After the last flush
  step the bank's gate stays open while ``busy`` is set, and the next edge loads ``WALK``.
