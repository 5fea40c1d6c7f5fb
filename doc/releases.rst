Releases
========

A release of the scrub engine is one commit from which both revisions build, A0 and the metal-only
B0, each from a clean checkout to GDS, sign-off and the hand-off views. No release up to 1.2 is
signed off, since the sign-off command's mutant check stopped in its simulator build in every
release run. The notes of 1.0 to 1.2 blame a mutant on a wide register; that cause was wrong, and
release 1.3 found and mended the real one, latches that the command's reader made of static
functions (r25). Release 1.3 is the first release whose A0 and B0 are signed off. Release 1.4 mends
three faults of the RTL, so A0 is laid out again and B0 cut again from it. Every figure below names
its run, and ``runs/runs.csv`` gives each run's commit and stage.

Release 1.4
-----------

Release 1.4 is commit 0171e54, for A0 and B0. It mends three faults of the RTL, each in both
revisions (design review, Found after release 1.3): a flush never ended while ``WALK_INTERVAL`` was
1 to 9, a map lookup outstanding at a clear lost its reply, and a map write caught by a core reset
wrote map word 0:0 (r31). The bank's idle term leaves out walk steps, the lanes invalidate their
kept map entries in the first cycle of a clear only, and ``MAP_ADDR``, ``MAP_WDATA_LO`` and
``MAP_WDATA_HI`` are no longer reset, so a write now returns no data and a write other than of
``MAP_WDATA_HI`` loads 0 into the held read data. The testbench has a test for each fault, each
seen to fail on the RTL of 1.3, and a planted fault undoes each fix. The interface document states
the rules that these paths follow and closes fourteen open or wrong points, and firmware writes
``WALK_INTERVAL`` = 0 between passes, so that the arrays are idle then. Idle power is now held to
its target at SS and at FF (r32).

A0 was synthesized and laid out again with 1.3's flow. Its hold ECO stage gained one step: a clock
tree buffer whose load is over the 60 ps clock-path limit moves towards its loads, which took the
worst clock-pin slew from 62.67 to 57.27 ps (r31). B0 is cut again from the new A0 database. Its ECO
script now finds the ``STATUS`` decode in whichever shape synthesis gives it, qualifies the bit 5
read term by no write, and forms the read decode beside the flops it starts from, so that the map
lookup's slowest path keeps its margin. It takes 15 spare cells (11 in 1.3). The pins, the clock
insertion delays and the port figures of the views change with the new layout (integration notes),
so a chip must take the 1.4 views of both revisions. ``runs/signoff.csv`` holds the figures of the
new layouts (r33).

These runs were made from fresh clones of 0171e54, each with the locked limits beside it, an empty
``build/`` and an empty HOME, side by side on four jobs each:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Call
     - Result
   * - r34
     - ``make signoff SIGNOFF_ARGS=--release`` (A0), then ``make views``
     - SIGNOFF PASS, 30 passed. Faults 20 of 20, mutants 27 of 30 and 19 of 20, record 21 of 21.
       Own checks 12 of 12, views passed.
   * - r35
     - ``make signoff-b0 SIGNOFF_ARGS=--release`` (B0), then ``make views-b0``
     - SIGNOFF PASS, 31 passed. Frozen 7 of 7, faults 23 of 23, mutants 27 of 30 and 19 of 20,
       record 21 of 21. Own checks 11 of 11, the layers below M1 equal to A0's, views passed.

The lock check ran in every clone and passed. The checks that had nothing to judge were antenna
(the kit has no antenna rules), rebuilt (no view is listed), levels (no hardened block) and, for
A0, frozen. Both runs built the final DEFs of the working tree's r31 build. A first start of both
runs was ended when the machine ran out of memory beside a CI run. ``make signoff`` and
``make signoff-b0`` without the release bars were not run at this commit. A CI run on a clean clone
of 198f896, which adds only documents and run records to 0171e54, passed 14 of 14 steps in
1,368 s.

To build release 1.4, check out 0171e54 and run ``make signoff`` or ``make signoff-b0`` and the
views.

Release 1.3
-----------

Release 1.3 is commit bddffe4, for A0 and B0. The sign-off command's mutant check now runs: the
RTL's functions are declared ``automatic`` (commit ccc47a0), since the static functions of
``lane_fold`` made the command's reader keep 32 latches, which it merged with the lane's input data
register, and that, not a wide register, had stopped the check's simulator build in every run up
to 1.2 (r25). The change leaves both synthesized netlists byte for byte the same, so A0 and B0 keep
the layouts of 1.1. New tests in the main testbench answer the check's survivors (the walk's and
the flush's steps in every bank, the memories' enables while idle, closes that wait for their
lookup in every place of the close queue, one performance of a register access), with one more
planted fault, and both revisions catch 28 of 30 and 20 of 20 mutants. ``signoff/pending`` is
empty. Both revisions are signed off: A0 on r28 and B0 on r30, each SIGNOFF PASS under the release
bars with every own check passing.

These runs were made from fresh clones of bddffe4, each with the locked limits beside it, an empty
``build/`` and an empty HOME:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Call
     - Result
   * - r26
     - ``make signoff SIGNOFF_ARGS=--release`` (A0), two jobs, beside r27
     - SIGNOFF FAIL, 29 passed, failed: faults. The machine's disk filled while the check copied
       the project, so five planted faults did not run and the check itself then failed; the
       eleven that ran were caught. Lock passed, mutants 28 of 30 and 20 of 20. Own checks 12 of
       12, views passed.
   * - r27
     - ``make signoff-b0 SIGNOFF_ARGS=--release`` (B0), two jobs, beside r26
     - SIGNOFF FAIL, 30 passed, failed: faults (18 of 20; the other two did not compile while the
       disk was full). Own checks 11 of 11, views passed. r29 ran the faults check alone in this
       clone afterwards: 20 of 20.
   * - r28
     - r26 again from a new fresh clone, four jobs
     - SIGNOFF PASS, 30 passed. Faults 17 of 17, mutants 28 of 30 and 20 of 20, record 21 of 21.
       Own checks 12 of 12, views passed. Final DEF 83d9aff2..., as in 1.1.
   * - r30
     - r27 again from a new fresh clone, four jobs
     - SIGNOFF PASS, 31 passed. Frozen 7 of 7, faults 20 of 20, mutants 28 of 30 and 20 of 20,
       record 21 of 21. Own checks 11 of 11, the layers below M1 equal to A0's, views passed.
       Final DEF 81403b7d..., as in 1.1.

The disk had filled with clones of earlier release and CI runs on the same machine, which were
deleted during r26 and r27. The lock check ran in every clone and passed. The checks that had
nothing to judge were antenna (the kit has no antenna rules), rebuilt (no view is listed), levels
(no hardened block) and, for A0, frozen (A0 freezes nothing). Every figure equals 1.2's (README,
Targets and results). ``make signoff`` and ``make signoff-b0`` without the release bars were not
run at this commit. A CI run on a clean clone of bddffe4 passed 14 of 14 steps in 981 s.

To build release 1.3, check out bddffe4 and run ``make signoff`` or ``make signoff-b0`` and the
views.

Release 1.2
-----------

Release 1.2 is commit 086c56a, for A0 and B0. It keeps the RTL, constraints and layout flow of 1.1
and changes the testbench and the reference model. Updates of different lanes that meet at one
entry are now sent at every offset within 64 cycles around the entry's opening and its tenth
member, and the model accepts each outcome that an order of arrival at the bank gives (r22).
Three planted faults in the bank that the bench of 1.1 missed are caught in both revisions, and CI
runs the layout, the A0 checks and the B0 checks side by side. The bench found no fault of the
RTL, so A0 and B0 ship with 1.1's layouts.

These runs were made from fresh clones of 086c56a, with an empty ``build/`` and HOME:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Call
     - Result
   * - r23
     - ``make signoff SIGNOFF_ARGS=--release`` (A0), then ``make views``
     - SIGNOFF FAIL, 28 passed, failed: mutants. Faults 16 of 16, record 21 of 21. Own checks
       12 of 12 passed, views passed. Final DEF 83d9aff2..., as in 1.1.
   * - r24
     - ``make signoff-b0 SIGNOFF_ARGS=--release`` (B0), then ``make views-b0``
     - SIGNOFF FAIL, 29 passed, failed: mutants. Frozen 7 of 7, faults 19 of 19, record 21 of 21.
       Own checks 11 of 11 passed, the layers below M1 equal to A0's, views passed. Final DEF
       81403b7d..., as in 1.1.

The lock check was not applicable in the clones, which hold no locked files beside them, and
``signoff lock`` passed in them afterwards. Every figure equals 1.1's (README, Targets and
results). ``make signoff`` and ``make signoff-b0`` without the release bars were not run at this
commit. A CI run on a clean clone of 086c56a passed 14 of 14 steps in 809 s. To build release 1.2,
check out 086c56a and run ``make signoff`` or ``make signoff-b0`` and the views.

Release 1.1
-----------

Release 1.1 is commit f2e56d1, for A0 and B0. Neither revision is signed off. It keeps 1.0's RTL,
testbench and function and changes the layout flow where 1.0's layout lost margin (r17). The chains
group each band's flops by clock net, the first-level clock gates stand at the centre of the
registers they clock, the report's output stage sits beside its pins, and the port buffers survive
repair. The routed ECO takes out delay cells that the extracted wires do not need and gives
input-port paths 5 ps more hold margin. B0 is cut again on the new A0 by the same ECO script, whose
reroute now holds the clock wires fixed.

The layout flow of f2e56d1 is that of 9414162. The commits between change only the README, the
integration notes, the run records, ``runs/signoff.csv`` and the reasons of the pending rows, and
both commits build the same final DEFs (A0 83d9aff2..., B0 81403b7d...). These runs were made from
clean checkouts:

.. list-table::
   :header-rows: 1
   :widths: 8 12 44 36

   * - Run
     - Commit
     - Call
     - Result
   * - r18
     - 9414162
     - ``make signoff`` (A0)
     - SIGNOFF OPEN, 28 checks passed, the mutant check open. Own checks 12 of 12 passed.
   * - r19
     - 9414162
     - ``make signoff-b0`` (B0)
     - SIGNOFF OPEN, 29 checks passed (frozen 7 of 7, faults 16 of 16), the mutant check open.
       Own checks 11 of 11 passed, the B0 equivalence proof and the comparison of the layers
       below M1 with A0's GDS among them.
   * - r20
     - f2e56d1
     - ``make signoff SIGNOFF_ARGS=--release``, which runs
       ``signoff run signoff/scrub_engine.toml --release`` and then the own checks
     - SIGNOFF FAIL, 29 passed, failed: mutants. Own checks 12 of 12 passed.
   * - r21
     - f2e56d1
     - ``make signoff-b0 SIGNOFF_ARGS=--release``, with
       ``signoff run signoff/scrub_engine_b0.toml --release``
     - SIGNOFF FAIL, 30 passed, failed: mutants. Own checks 11 of 11 passed.

``make views`` and ``make views-b0`` in the checkouts of r20 and r21 built the hand-off views of
both revisions and passed their check.

The mutant check fails inside the command, because its mutant build stops in Verilator on this
design (the ``tool:`` rows in ``signoff/pending``). Under the release bars an open item fails, so
the check gives FAIL there and OPEN in the plain make calls. Planted faults stand in, 13 of 13 for
A0 and 16 of 16 for B0. The release runs' ``record`` check compared their figures with
``runs/signoff.csv`` (21 of 21 passed for each revision), and every figure of r20 and r21 equals
r18's and r19's.

To build release 1.1, check out f2e56d1 in a clean clone and run ``make signoff``,
``make signoff-b0``, ``make views`` and ``make views-b0``, with ``SIGNOFF_ARGS=--release`` for the
release runs.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

The figures come from the clean-checkout runs. The flow's extraction and the delay cells are r17's,
whose final DEFs of A0 and B0 have the same checksums as those of r18 to r21, and the insertion
delays are those of the views of r20 and r21.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Target
     - Limit or 1.1 target
     - 1.0 A0 (r15)
     - 1.1 A0 (r18, r20)
     - 1.1 B0 (r19, r21)
   * - Sign-off setup at SS
     - at least +10 ps
     - +0.155 ps
     - +16.8 ps
     - +16.8 ps
   * - Sign-off hold at FF
     - at least +5 ps
     - +6.4 ps
     - +6.1 ps
     - +6.1 ps
   * - Flow's extraction, setup and hold
     - not negative
     - -0.005, +10.0 ps
     - +12.0, +9.9 ps
     - A0's, rerouted nets only
   * - Delay cells
     - at most 3,800
     - 7,586
     - 4,140 (missed)
     - A0's
   * - Core skew at SS
     - 60 ps
     - 47.1 ps
     - 48.4 ps
     - 48.4 ps
   * - Clock-pin slew
     - 60 ps
     - 55.75 ps
     - 58.53 ps
     - 58.53 ps
   * - Idle power
     - 15%
     - 5.60%
     - 5.17%
     - 5.17% with the B0 bench
   * - SLVT share
     - 35%
     - 5.10%
     - 6.91%
     - 6.91%
   * - Static IR drop, VDD and VSS
     - 3% each
     - 1.19%, 2.36%
     - 1.20%, 2.09%
     - 1.20%, 2.09%
   * - Spares
     - 2%, a set in every square
     - 3.04%, 111 of 111
     - 3.05%, 110 of 110
     - 11 taken, 3.04% left, 110 of 110
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Insertion delay of ``clk_core``, SS and FF
     - reported
     - 409.2, 248.3 ps
     - 383.8, 229.4 ps
     - 383.9, 229.4 ps

The delay-cell target is missed after three attempts at the lane inputs, which keep two cells each
(2,179 of them). The derates on both clock paths, the uncertainty and the register's hold time come
to about 50 ps with the margin, more than the largest delay cell gives (r17). Scan paths keep 644
delay cells, of which 277 join two leaves of one gate. Ordering each gate's flops by clock leaf
after the tree is built was not tried.

Sign-off hold at FF is 0.3 ps below 1.0's. Both worst ends are array data of bank 4
(``write_p[90]`` to ``u_sig_p``'s ``wd_in[90]`` in 1.1), where the flow's extraction, which repairs
every end to 9.9 ps or more at FF, reads at least 3.8 ps more than sign-off. The 5 ps target holds.
Input-port paths read up to 10 ps lower at sign-off, since the flow picks one port reference over
both corners where sign-off picks one for each. The ECO therefore gives them 5 ps more margin (r17).

Skew, clock-pin slew and the SLVT share are a little above 1.0's, within their limits. The tree now
balances gated branches that start at the units, and repair closed the longer paths of the new
placement with more SLVT cells.

Release 1.0
-----------

Release 1.0 is commit e36d762, for A0 and B0. Neither revision is signed off. These runs were made
from a clean checkout of that commit:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Run
     - Call
     - Result
   * - r15
     - ``make signoff`` (A0)
     - SIGNOFF OPEN, 28 checks passed, the mutant check open. Own checks 12 of 12 passed.
   * - r16
     - ``make signoff-b0`` (B0)
     - SIGNOFF OPEN, 29 checks passed (the frozen check among them), the mutant check open. Own
       checks 11 of 11 passed, the comparison of the layers below M1 with A0's GDS among them.
   * - r15
     - ``signoff run signoff/scrub_engine.toml --release``
     - SIGNOFF FAIL, 29 passed, failed: mutants
   * - r16
     - ``signoff run signoff/scrub_engine_b0.toml --release``
     - SIGNOFF FAIL, 30 passed, failed: mutants

``make views`` and ``make views-b0`` built the hand-off views of both revisions and passed their
check.

The mutant check fails inside the command for the same reason as in 1.1, so it gives FAIL under the
release bars and OPEN in the make calls. Planted faults stand in (13 of 13 for A0, 16 of 16 for
B0). 1.0's README figures were compared with these runs, line by line, in the records r15 and r16.

Release 1.0 builds from its own commit. Check out e36d762 in a clean clone and run the same make
targets as for 1.1. Its README and run records describe its layout.

RTL freeze
----------

The RTL was frozen at commit 446a01d with the die outline of 380.052 x 184.680 um (70,188 um2), the
core 2.16 um inside it, and a starting utilization of 63.0% (cells and arrays over the core, at the
floorplan). It changed three times after that. At 30cca2e the register port's request is also
dropped by the core reset, because the four-state run of the final netlist found a power-up request
reaching the core (r12, and the verification plan, Four-state simulation). At ccc47a0 its functions
became ``automatic`` (r25), with the same netlists. For release 1.4, commits db2901e and 6b931c8
mend three faults (r31), and the layouts were built again. B0 is a patch of that RTL under
the define ``SCRUB_B0`` (``eco/b0_rtl.patch``), which ``make rtl-b0`` applies to a copy.
