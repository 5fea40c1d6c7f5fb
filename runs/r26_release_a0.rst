r26: release 1.3, A0 from a fresh clone, stopped by a full disk
================================================================

A fresh clone of the release commit bddffe4, placed with the locked limits beside it
(``../shared/lock``, as the project's CI sees them), with an empty ``build/`` and an empty HOME, ran
``make signoff SIGNOFF_ARGS=--release`` with the command on two jobs (``SIGNOFF_JOBS=2``), beside
r27. The call rebuilt A0 from synthesis to GDS, ran ``signoff run signoff/scrub_engine.toml -j 2
--release --out build/signoff/scrub_engine`` and then the project's own checks. The synthesized
netlist (md5 c8f29ab0...) and the final DEF (83d9aff2...) are those of releases 1.1 and 1.2.

The call took 10,312 s, of which the command took 9,562 s. It ended with::

   SIGNOFF FAIL scrub_engine (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

The ``faults`` check could not run six of its 17 planted faults. Five could not be copied, because
the machine's disk was full when the command copied the project for them, and the sixth
(``drop_saturation``) was not reached when the command's faults check itself then failed:

.. code-block:: text

   ERROR faults       11 of 17 items passed, 862 s
           error control_step_reset: the project could not be copied: [Errno 28] No space left on
           device: '.../build/flow/global_route.odb' -> '/var/tmp/signoff-.../main/build/flow/global_route.odb'
           (the same for bank_open_conflict, bank_retire_on_count, bank_nine_any_tag and
           bank_memory_always_on)
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))

The disk held, besides r26 and r27, the clones of the release 1.2 runs and of three CI runs on this
machine, about 46 GB, which were deleted at once; r27's faults check, still running, finished on
the freed disk. The eleven faults that ran were all caught. This is a failure of the run, not a
result about the design, and the release is not declared on it: r28 repeats the call from another
fresh clone.

Every other check passed. The lock check ran this time and passed (0 of 1 locked files missing or
changed). The mutant check passed, 28 of 30 and 20 of 20 (8,688 s on two jobs, beside r27), with
the survivors 21 and 26 of r25. From ``report.json``:

.. code-block:: text

   setup/func/SS   0.016846 ns  gen_lane[1].u_lane.input_tag[22] to gen_lane[1].u_lane.u_locate.row[4]
   hold/func/FF    0.006081 ns
   drop/VDD        1.1953 %     8.37 mV at clkbuf_leaf_44__029223_
   drop/VSS        2.0916 %     14.6 mV at clkbuf_leaf_1__029235_
   figures         bench_lane_gbps=89.64 lines_percent=100.0 branches_percent=99.70 synth_cells=84407
                   mutants_percent=93.33 control_mutants_percent=100.0 port_skew_ns=0.018778
                   power_mw=103.19 gatesim 24 of 24 in 6,708 s

The own checks that followed all passed (``signoff: 12 passed, 1 failed``, the failure being the
command's verdict): scan shift (16 chains of 3,640 bits), four-state of the final netlist and of
the RTL, core skew (at most 48.4 ps), clock-pin slew (worst 58.53 ps), spare cells (553.5 um2,
3.05%, 110 of 110 squares), SLVT share (6.91% of 106,862 cells), idle power (5.17% of full load),
utilization, floorplan, routed and equivalence. Every figure equals r23's.
