r14: whole sign-off of B0 from a clean checkout (not finished)
==============================================================

``make signoff-b0`` in a second fresh clone of commit 7b0cd4b, started beside r13 with the command on
two jobs: the A0 layout again (the same as r13's), the B0 copy of the RTL and its synthesis
(84,448 cells), the ECO stage on A0's final database, then the B0 configuration. The run was still
in its DRC, clock and fault checks when this record was written, so it has no verdict; the session
had to end first.

The ECO log gives each change with its cells, squares and gate count:

.. code-block:: text

   eco: change 1, lane 0: ready threshold two            1 gates
   eco: change 2, lane 0: beats qualified by ready_prev   2 gates
   eco: change 1, lane 1: ready threshold two            1 gates
   eco: change 2, lane 1: beats qualified by ready_prev   2 gates
   eco: change 3: STATUS bit 5, P and Q mismatch          10 gates
   eco: 0 violations left by the router
   eco: 0 of 2500 clock nets rerouted
   eco: 0 antenna violations

Checks of the B0 configuration that had passed: lock, size, structure, design, placement, equiv (6
of 6), frozen (7 of 7: ports, clock tree, placement, base layers, pins, pin order, outline against
A0's final DEF), grid, lvs, rtl (6 of 6), crossings, power, electrical, parasitics, slack (45 of 45:
setup +0.3 ps at SS, hold +6.4 ps at FF), corners, bench (16 of 16), coverage, macros, ir (1.19% VDD,
2.36% VSS), routing and gatesim (24 of 24, on the B0 synthesis and final netlists). Mutants was OPEN on the same Verilator error as A0 (``tool:`` row).

Not reached in this run: drc, clocks, sdc, exceptions, constrained, goals, faults and the
own checks of the B0 layout. Earlier, on the same layout built in the working tree: the B0
faults check caught 16 of 16 planted faults (1,082 s), the equivalence tool proved the B0 final
netlist equal to the B0 RTL through its synthesis, the base-layer comparison (``make compare-base-layers``) found
the 15 layers below M1 of the two GDS files equal, on GDS files streamed from DEFs with the same
checksums as r13's A0 and r14's B0, scan shift passed on 16 chains, and idle power was 5.60% of full load with the B0 bench.

Release 1.0 (r16) repeated this run to its end at commit e36d762 (``runs/r16_release_b0.rst``).
