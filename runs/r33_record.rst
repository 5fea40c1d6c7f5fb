r33: the sign-off record of the new layouts
===========================================

The sign-off command's ``record`` check compares a run's main figures with ``runs/signoff.csv``.
That file held the figures of the 1.1 layouts, so the checks that give those figures were run with
``--record`` on the final A0 and B0 layouts of r31, before the release runs:

.. code-block:: text

   signoff run signoff/scrub_engine.toml --only bench,size,structure,placement,routing,parasitics,slack,power --record -j 4
   signoff run signoff/scrub_engine_b0.toml (the same checks, in a clone of commit 4614b8c holding a copy of the working tree's build)

Both ran side by side, since each rewrites the file, and the B0 rows were taken over from the
clone's file line for line. Every check passed (size 2, structure 7, placement 4, bench 16,
parasitics 3, slack 45, power 4, routing 5; about 1,340 s each), and the record check gave N/A,
"15 figures were written to runs/signoff.csv, not compared".

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1.1 to 1.3, A0 and B0
     - A0
     - B0
   * - Setup slack
     - 16.846 ps
     - 9.326 ps
     - 11.827 ps
   * - Hold slack
     - 6.081 ps
     - 5.304 ps
     - 5.304 ps
   * - Power
     - 103.19 mW
     - 104.57 mW
     - 104.57 mW
   * - Cell area
     - 18,174.7 um2
     - 18,367.8 um2
     - 18,367.8 um2
   * - Wire length
     - 1.168 m
     - 1.186 m
     - 1.186 m
   * - Synthesized cells
     - 84,407 and 84,422
     - 84,559
     - 84,288

The exception figures (15 exceptions, 322 excepted endpoints, 18.214 ns of max delays) come from a
check that was not run here and keep their 1.1 values; the release runs compare them.
