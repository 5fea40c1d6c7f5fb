r11: hold at sign-off against the flow, and hold repair by endpoint class
=========================================================================

``make layout`` at commit 6f533d6 (the layout of r10 rebuilt, eight threads), then
``signoff run --only slack`` on it, and ``scripts/hold_classes.tcl`` on the routed database with
the flow's extracted wires. The rebuild gave r10's figures again: 124,518 cells, 22,479 delay
cells, flow's extraction +6.2 ps setup and +0.4 ps hold, sign-off +12.5 ps setup at SS and
+0.7 ps hold at FF (``scan_in[3]`` to ``u_csr.read_data[27]/SI``, the same endpoint as the flow's
worst).

Correlation
-----------

``scripts/hold_correlation.py`` pairs the flow's hold slack of every endpoint under 20 ps at FF
with sign-off's (``timing/MODE/FF/sta.tsv`` of the slack check):

.. code-block:: text

   mode   endpoints  mean (ps)  sd (ps)  flow high by, max (ps)  endpoint
   func       10591       0.36     0.57                    5.01  gen_lane[0].u_lane.u_context.gen_context[2].signature[125]$_DFF_P_/SI
          worst by the flow 1.14 ps, by sign-off 0.70 ps
   shift      10593       0.36     0.57                    5.01  gen_lane[0].u_lane.u_context.gen_context[2].signature[125]$_DFF_P_/SI
          worst by the flow 1.14 ps, by sign-off 0.70 ps

Sign-off reads hold 0.4 ps lower than the flow on average and at most 5.0 ps lower. The thin margin
is therefore not a correlation problem: the flow repairs hold to 5 ps at global route, and
detailed routing takes most of that away at a handful of endpoints (4 under 5 ps, 132 under 10 ps
by the flow's extraction). The fix is a hold ECO on the extracted wires after detailed routing,
with a margin of 10 ps, which the correlation turns into at least 5 ps at sign-off.

Delay cells by class
--------------------

Each delay cell is put in the class of the worst hold path through it, at FF in either mode:

.. code-block:: text

   class                  delay cells
   array address                  18
   array data                   2176
   array enables                   9
   lane inputs                  2214
   other inputs                 1236
   output port                    22
   register-port inputs           65
   scan inputs                     1
   scan path                   17034
   total                       22775

(``other inputs`` here are register-to-register paths that the first version of the script put
there by reading the clock port as the start; later tables split them into paths inside one
first-level subtree and paths between subtrees.)

Three quarters of the delay cells sit on scan paths. The chains were stitched in location order
only, and 13,088 of their 26,879 links joined two flops on different clock nets, whose leaves
differ in arrival by up to the tree's skew. That is the first thing r12 fixes.
