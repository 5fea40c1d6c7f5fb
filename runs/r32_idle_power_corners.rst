r32: idle power at SS and FF, and the walk between passes
==========================================================

The requirements hold the idle power target (at most 15% of full load) at SS and at FF, while the
check priced both windows with the typical libraries only, and the workload's idle window runs with
the walk off, its reset state.

The check now runs the power script once per corner, each in a session of its own with only that
corner's libraries loaded (``POWER_CORNER`` SS or FF), prices both windows' activity there, and
passes only if idle is at most 15% of that corner's own full load at both (commit 7f9e973). On the
first A0 layout of r31, before its clock buffer move (``make idle-power``, activity from the routed
netlist in the simulator, every pin annotated):

.. code-block:: text

   Database:    build/flow/final.odb, extracted wires, SS corner (0.63 V, 100 C), functional mode
   window   from (ns)    to (ns)  cycles   internal  switching    leakage      total  annotated
   full        1842.5     5406.8    4992     20.958     10.686      1.490     33.134     100.00
   idle        5687.4     8543.4    4000      0.934      0.612      1.710      3.256     100.00
   Idle is 9.83% of full load at SS (limit 15%): pass

   Database:    build/flow/final.odb, extracted wires, FF corner (0.77 V, 0 C), functional mode
   full        1842.5     5406.8    4992     33.475     17.610      0.110     51.195     100.00
   idle        5687.4     8543.4    4000      1.522      0.957      0.128      2.607     100.00
   Idle is 5.09% of full load at FF (limit 15%): pass

Leakage is half of the idle figure at SS, against 5% at FF, so SS decides the margin. With the idle
window replaced by the full one the script failed at both corners (``Idle is 100.00% of full load
at SS (limit 15%): FAIL``, and the same at FF), and it fails when no corner or another one is named.

The walk is left out of the measured window on purpose. Between passes the arrays must be idle,
and a walk step enables a bank's state memory and opens its gate, so the interface document now
says that a scrub pass ends with a flush and that firmware then writes ``WALK_INTERVAL`` = 0, and
the specification no longer says that firmware may leave the walk on. No window with the walk on
was measured.
