r19: B0 of commit 9414162 from a clean checkout
===============================================

``make signoff-b0 SIGNOFF_ARGS=--record`` in a second fresh clone of commit 9414162, with an empty
build folder and an empty HOME, the command on two jobs, started beside r18. The call built A0 to GDS
as r18 did, then the B0 ECO on A0's final database (``flow/eco_b0.tcl``), the B0 synthesis for the
equivalence proof, the whole sign-off of the B0 configuration and the own checks of the B0 layout.

Its B0 final DEF has the same checksum (81403b7d...) as the working tree's B0 build of the same
commit. The ECO made the same changes as in r16, on the new A0:

.. code-block:: text

   eco: change 1, lane 0: ready threshold two            1 gates
   eco: change 2, lane 0: beats qualified by ready_prev  2 gates
   eco: change 1, lane 1: ready threshold two            1 gates
   eco: change 2, lane 1: beats qualified by ready_prev  2 gates
   eco: change 3: STATUS bit 5, P and Q mismatch         10 gates
   eco: 0 violations left by the router
   eco: 0 of 2074 clock nets rerouted
   eco: 0 antenna violations

Before the reroute the script now holds every clock net's wires fixed, because on this A0 the router
moved two clock leaf nets beside the changed nets to make way (r17), which the script's own check
refuses. The spare set that merges bit 5 into the read data is now set 0_2 (column 0, row 2).

The call took 11,302 s and ended with ``signoff: 11 passed, 1 failed``, the failure being the
command's verdict::

   SIGNOFF OPEN scrub_engine_b0 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, record

The mutant check stopped on the same Verilator error as A0's (``mutated.v:5737:15``, 1,773 s), so
its ``tool:`` row stays. Every other check passed, frozen (7 of 7) and faults (16 of 16 planted
faults caught, 1,263 s) among them, with the same slack as A0: setup +16.8 ps at SS, hold +6.1 ps at
FF; IR drop 1.20% VDD and 2.09% VSS.

The own checks of the B0 layout all passed: scan shift, four-state of the final netlist and of the
patched RTL, core skew (48.4 ps), clock-pin slew (58.53 ps), spare cells (11 taken by the ECO,
1.3 um2; 552.2 um2 left, 3.04%, 110 of 110 squares), SLVT share (6.91%), idle power (5.17% with the
B0 bench), the patched copy against the frozen RTL, equivalence of the B0 final netlist with the B0
RTL (both proofs EQUIVALENT) and the comparison of A0's and B0's GDS below M1 (15 of 15 layers equal).

``make views-b0`` on the working tree's build of the same commit (r17) wrote and checked the B0 views
and the spare map, which names the 11 cells that B0 takes. Not run here: the command's ``--release``
run of this checkout.

The release run was made later in the same clone at the release commit f2e56d1, whose layout inputs
equal 9414162's: see r21.
