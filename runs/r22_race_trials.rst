r22: updates of different lanes at one entry, in every order
=============================================================

The bank's main hazard is the entry that is read in one cycle and written in the next, while
updates of both lanes arrive for it. The interface document (Stripe-sector accumulation) lets the
crossbar choose the order of two lanes' updates for one entry. Release 1.1's model applied updates
in the order in which their sectors closed, so the testbench never sent an update of another tag
from another lane within 64 cycles after an entry opened or retired, and the model failed any
stimulus that did. This run opens that case in the model and the bench, without changing the RTL,
the constraints or the layout.

What changed
------------

* The model keeps, for each entry of each possible outcome, the updates of the last 64 cycles in
  the order in which the bank took them. A new update is also tried ahead of each trailing run of
  other lanes' updates (never ahead of its own lane's), the overtaken updates are replayed with
  their merges, and an outcome whose replay loses a report that already left the port is dropped.
  The two race flags are gone. The verification plan (Reference model) lists the three places
  where the model approximates.
* The ``contention`` run ends with four batches of 129 race trials: opening and tenth member, each
  lane as the reference, the other update's last beat from 64 cycles before to 64 cycles after the
  reference's. Reports, collision counts and ``RETIRED`` are checked after every trial, and the
  measured offset must equal the intended one.
* The random runs send 24 single updates of another tag per seed.
* Three planted faults in the bank, for A0 and B0 (verification plan, Planted faults of the race
  trials).

Results
-------

``signoff run ... --only design,bench`` and ``--only coverage`` on the working tree, both
configurations; the ``faults`` checks on a copy of the same files with four jobs each:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - A0
     - B0
   * - Bench
     - 16 of 16 items, 12 of 12 runs
     - 16 of 16 items, 12 of 12 runs
   * - All runs together
     - 4.75 s (1.1: 2.4 s)
     - 3.87 s
   * - ``bench_lane_gbps``
     - 89.64
     - 89.64
   * - Coverage, lines and branches
     - 100% (870 of 870), 99.7% (330 of 331)
     - 100% (875 of 875), 99.7% (332 of 333)
   * - Planted faults, bench of 1.1
     - 13 of 16, the three new ones missed
     - 16 of 19, the three new ones missed
   * - Planted faults, this bench
     - 16 of 16 (509 s)
     - 19 of 19 (647 s)

The race trials hit every offset in all four batches, on both revisions, with the same outcomes
(``r`` where the reference update met the entry first, ``o`` where the other did):

.. code-block:: text

   race:      opening, reference on lane 0, other tag on lane 1, offsets -64 to 64 (129 hit): o x66, r x63
   race:      opening, reference on lane 1, other tag on lane 0, offsets -64 to 64 (129 hit): o x66, r x63
   race: tenth member, reference on lane 0, other tag on lane 1, offsets -64 to 64 (129 hit): o x66, r x63
   race: tenth member, reference on lane 1, other tag on lane 0, offsets -64 to 64 (129 hit): o x66, r x63

The printed strings are ``o`` from -64 to +1 and ``r`` from +2 to +64. Two updates whose last beats
transfer in the same cycle or one cycle apart meet the entry in the reverse order, which the
interface document allows. No trial and no random run gave an outcome that no order explains, so
no fault of the RTL was found, and the RTL and the layouts of A0 and B0 stay as released in 1.1.

With the bench of 1.1, each new fault left every run passing. With the race trials:

.. code-block:: text

   bank_open_conflict    contention: race trial at offset -2 gave no outcome that an order explains
                         (and at -1, 0, +1 and +2; the collision report never came)
   bank_retire_on_count  contention: unexpected report collision p=1 q=1 count=1 ... stripe=96 sector=0
                         random +seed=1: unexpected report collision p=1 q=1 count=1 ... stripe=29 sector=53
   bank_nine_any_tag     contention: unexpected report mismatch p=1 q=1 count=10 ... stripe=96 sector=0
                         random +seed=1: unexpected report mismatch p=1 q=1 count=10 ... stripe=29 sector=53

The new checks were each seen to fail. With one extra cycle of gap at offset -20 every batch failed
with "race trial meant for offset -20 transferred at offset -19". A copy of the model that allowed
another order only for closes in the same cycle failed ``contention`` at offset +1 (an unexpected
collision report). A copy of the RTL whose ``issue_conflict`` was tied low failed ``contention``.

Still not sent
--------------

No run sends three or more tags to one entry within 64 cycles (the ``queue`` run's colliding
updates aside, whose outcome is the same in every order), a race while the banks are stopped by
``rpt_ready``, a race within 64 cycles of a flush, clear, core reset or walk visit, or directed
races on lanes 2 and 3. In the random runs two whole stripe-sectors of different tags still never
share an entry within one batch, because their orders and collision groupings would outgrow the 64
outcomes that the model keeps. A second tag comes as a single update instead.

Two further faults, an entry of one member taken as open by any tag and a crossbar that offers the
tag of another lane's head with the same address, were caught by the ``queue`` run of 1.1 and
are not planted. No crossbar fault that only the race trials show was found.
