r12: hold repair at its causes
==============================

``make layout`` at commit 05cf47b (six threads for the stages and the router), then
``signoff run --only slack`` and ``make hold-classes`` on that layout. The changes against r11, in
one run:

* Scan chains grouped by clock net in windows of 64 flops along the band (``flow/scan_stitch.tcl``).
  Links between two clock nets fell from 13,088 to 3,347 of 26,879.
* Hold repair at the clock tree and at global route with ``-hold_missed_only``: ends that already
  meet the 5 ps margin get no padding.
* A hold ECO on the extracted wires after detailed routing (``flow/eco.tcl``, now always run) to
  10 ps, the margin that r11's correlation turns into 5 ps at sign-off.
* Spare flops on the free clock (for the equivalence check and review case S3, not for hold).
* The register port's request cleared by the core reset (``rtl/csr_port.v``, the four-state
  finding), which changes synthesis a little, so the layout is not r11's plus the fixes alone.

Hold need before repair
-----------------------

Written by the clock-tree stage before its hold repair (``hold_before.txt``), at FF in
``func``; ``shift`` gives the same figures for these classes. Shortfall is the sum over the
endpoints of the slack missing to the 5 ps margin.

.. code-block:: text

   class                   endpoints   worst (ps)   shortfall (ns)
   array address                   6        -15.6             0.10
   array data                    910        -18.7             9.33
   array enables                   1         -9.4             0.01
   between subtrees              446        -11.7             1.88
   inside one subtree              1         -1.1             0.01
   lane inputs                  1106        -45.4            45.03
   register-port inputs           27         -0.7             0.05
   scan path                    1891        -31.2            11.87

Delay cells by class
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - r11
     - r12
   * - Scan paths
     - 17,034
     - 3,043
   * - Lane inputs
     - 2,214
     - 2,790
   * - Array data
     - 2,176
     - 1,159
   * - Between first-level subtrees
     - (in 1,236 with the next)
     - 780
   * - Inside one subtree
     - 
     - 14
   * - Register-port, report and scan inputs, outputs, array address and enables
     - 115
     - 69
   * - All
     - 22,775
     - 7,855

The classes that stay large were judged as follows.

* Lane inputs: the port budget is the specification's (``-min`` input delay 0 at the mean clock
  arrival), and hold carries the 8 ps of uncertainty and 5% OCV on about 250 ps of capture
  latency. Removing these cells needs the input registers clocked some 40 ps ahead of the mean,
  which the tree builder cannot aim at (it ignores latencies on pins); ``-useful_skew 20`` changed
  nothing here. Not fixed.
* Array data: the arrays' 50 ps hold (10% derate) against a register's clock-to-output. Clocking
  the arrays one buffer earlier was tried: with their clock pins moved up to their leaf buffers'
  input nets, the arrays arrived 10 to 20 ps later, not earlier, because the pins load those nets,
  and array data then needed 952 endpoints' worth (11.9 ns) instead of 525 (3.7 ns). Reverted.
* Between subtrees: the first-level gates stand in one column beside the clock pin, so two units'
  clock paths part there and carry OCV over about 200 ps each. Placing the gates by their units
  would share more of the tree; not tried in this run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r11
     - r12
   * - Cells
     - 124,518
     - 108,973
   * - Delay cells (flow's count)
     - 22,479
     - 7,586
   * - Setup and hold, flow's extraction
     - +6.2 ps, +0.4 ps
     - 0.0 ps (lane), +10.0 ps
   * - Sign-off setup at SS and hold at FF
     - +12.5 ps, +0.7 ps
     - +0.2 ps, +6.4 ps
   * - Skew of ``clk_core``, flow's report, SS and FF
     - 30.4 ps, 24.5 ps
     - 47.1 ps, 27.5 ps

Sign-off's worst setup is now ``rpt_ready`` to ``u_report.out_word[26]`` (+0.155 ps), an input
with a 390 ps budget that fans out to the report register's 64 bits; r11's was a lane path. The
ECO's setup repair, with sizing alone and then with buffering and a 10 ps margin, gained less than
1 ps there. The latest clock sinks are now spare flops on their own leaves of the free clock, which
sets the skew at SS; the limit is 60 ps. Idle power and the other own checks were measured on the
whole run of this layout (r13).
