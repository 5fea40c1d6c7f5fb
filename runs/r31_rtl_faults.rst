r31: three RTL faults mended, A0 laid out again and B0 cut again
=================================================================

Three faults of the frozen RTL were reported against release 1.3, each in both revisions. They are
mended in one change of the RTL (commits db2901e and 6b931c8), the testbench has a test for each
(commits 4f270c9 and 7a19fd6), and the A0 layout was built again from synthesis with the flow of
1.3, then B0 cut again from it as a metal-only ECO. The own slew check then failed, and the hold ECO
stage gained a step for it (below). The builds ran in the working tree at the
flow's six threads.

Causes and fixes
----------------

* A flush never ended while ``WALK_INTERVAL`` was 1 to 9. The flush leaves its settle step after
  eight cycles in a row with every unit idle, and a bank's idle term counted its walk steps, so with
  all eight banks stepping every N cycles there were never eight quiet cycles. The idle term now
  leaves walk steps out. A step that reports still shows in the report slot, and a flush step counts
  as busy.
* A map lookup outstanding at a clear did not fill its context. The kept entries were invalidated in
  every cycle of the clear's discard, about 260 cycles, so a reply that arrived during it was
  cleared again. They are now invalidated once, in the first cycle of a clear, marked by a pulse
  from the control (also when a clear is started again) or, for a lane whose gate was shut, by the
  rise of its discard.
* A map write caught by a core reset wrote word 0:0. The core reset cleared ``MAP_ADDR`` and the
  write data, and the register port performs an access that had not been acknowledged again after
  the reset. The three staging registers are no longer reset. A write of ``MAP_ADDR`` then returned
  the register's unknown old value on ``csr_rdata``, which failed the four-state runs of the
  workload (``csr_rdata changed while csr_ack was high``, on the RTL in the simulator with a random
  start), so a write other than of ``MAP_WDATA_HI`` now loads 0 into the held read data.

Tests
-----

The new checks, in the bench's existing runs, each failed on the RTL of 16bb7f4 and pass now, in A0
and B0 (both benches run at ``LANES`` = 2):

.. code-block:: text

   16bb7f4, A0 and B0 benches: 11 of 16 items passed, failed registers, maintenance, resets,
   csr_resets and random_start
   maintenance: a flush with the walk every 1 cycles did not end within 1000 cycles
   maintenance: a lookup started 9 cycles before lane_ready fell for a clear did not fill its context
   csr_resets (new test alone): map word 0:0 reads 3ec5908b00000000 after rst_core_n met a write
   of word 1:49, expected f4f65cb009c0131e

   current RTL: A0 bench 16 of 16 (88 s), B0 bench 16 of 16 (102 s)

A flush ended 375 to 378 cycles after the ``COMMAND`` write at every interval from 1 to 10. A lookup
whose beat 0 came 3 to 9 cycles before ``lane_ready`` fell filled its context, and one 10 or more
cycles before was invalidated by the clear. A beat 0 one or two cycles before the fall (in B0 also
in the cycle of the fall) is discarded with the clear's first edges and starts no lookup. The same
boundaries were measured at ``LANES`` of 3 and 4 from scratch copies of the RTL.

Three planted faults undo one fix each (``bank_idle_walk_steps``, ``context_discard_every_cycle``,
``map_staging_core_reset``). The faults check caught 20 of 20 in A0 (920 s) and 23 of 23 in B0
(1,018 s). The flush spacing check compared its pair of reports in a fixed order and failed on
maintenance seeds 2 and 3, which the bench does not run; it now takes the distance either way.

Layout
------

Synthesis gave 84,585 cells for A0 (84,433 for 1.3's netlist). The flow's figures on the working
tree:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flow report, flow's extraction
     - 1.3 (r17, x10)
     - First build
   * - Setup after the ECO
     - +11.97 ps
     - +8.93 ps
   * - Hold at FF after the ECO
     - +9.88 ps
     - +6.92 ps
   * - Delay cells
     - 4,140
     - 3,784
   * - Core skew at SS
     - 48.4 ps
     - 33.8 ps

The clock tree has 2,521 buffers. The hold ECO stage is still needed (hold +1.4 ps after routing;
it took out 101 delay cells and put 43 at input ports), and its router left 0 violations.

B0's ECO script matched the STATUS write decode as an OR4, and synthesis of the new RTL gave an OR2
and then, after the read-data change, a NAND2 of the word compare and the write strobe. The script
now finds the word compare by its support, takes its polarity from the decode gate's kind, checks
that the term depends on exactly the word, access, map pending and write, and qualifies the bit 5
read term by no write as the B0 RTL now has it (commit afaf54f). That B0 missed setup at SS by
1.4 ps by the flow's extraction (the flow's report stage run on B0's final database):

.. code-block:: text

   u_csr.map_pending -> u_map_lookup.access_addr[8]   slack -1.40 ps (VIOLATED)
   u_csr.map_pending/QN  fanout 4, 11.0 fF, slew 143.6 ps

The read decode took ``map_pending``'s output across 48 um to the read set, and that flop starts
the map lookup's slowest path. The decode's two gates now come from the set beside the ``access``
and ``map_pending`` flops (commit 4614b8c), and B0 reads setup +10.38 ps (map +64.2 ps) and hold
+6.92 ps. The ECO takes 15 spare cells (11 before): 0 router violations, 0 antenna violations,
none of 2,624 clock nets rerouted. ``make equiv-b0`` proved the B0 RTL equal to the B0 synthesis and
that to the B0 layout netlist (4,892 spare cells taken off, 15 used ones kept). The Liberty models
of A0 and B0 agree within 1.2 ps but for ``lane_ready`` and three small differences that the
integration notes list.

Clock-pin slew
--------------

The project's own slew check failed on this layout: two pins at 62.67 ps against the 60 ps
clock-path limit at SS (``clkbuf_2_2_0__029298_/A`` and ``clkbuf_2_3_0__029298_/A``). Lane 0's
context 7 signature gate has registers both north and south of the array row, and its root buffer
stood beside the gate, 53 um from its southern loads and 104 um from its northern ones. Two trials
failed: the tree built with ``-distance_between_buffers 60`` missed setup by 5.6 ps after the ECO
(2,770 clock buffers), and twice the width and spacing on the nets over 57 ps made them worse
(80.85 ps), since the wide wires took longer routes. The hold ECO stage now moves a tree buffer whose
load is over the limit 0.65 of the way to the middle of its loads (commit 4c71eaa), and routes its two
nets again:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Buffer moved
     - Worst slew
     - Gate output
     - Core skew at SS
   * - none
     - 62.67 ps
     -
     - 33.8 ps
   * - all the way
     - 64.74 ps
     - 64.25 ps
     - 58.1 ps
   * - half way
     - 59.79 ps
     -
     - 36.8 ps
   * - 0.65 of the way
     - 57.27 ps (another net)
     -
     - 43.7 ps

The flow's figures of the final A0: setup +9.12 ps, hold +6.87 ps, 3,784 delay cells, skew 43.7 ps
at SS. B0 cut again from it: setup +9.13 ps, hold +6.87 ps. The own checks of both layouts pass
(slew 57.27 ps, skew 43.7 ps, spares, and for A0 utilization 62.99% and SLVT 5.56%), and both
equivalence proofs pass.

Unchecked here: the whole sign-off command (the release runs), and maintenance with other seeds
than the bench's.
