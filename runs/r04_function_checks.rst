r04: function checks of the sign-off command
============================================

``signoff run signoff/scrub_engine.toml --only lock,design,bench,coverage,mutants`` at commit
5f03724, in 86 s::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    OPEN  mutants      0 of 1 items passed
            error run: the bench does not build: %Error-BLKANDNBLK: .../mutants/mutated.v:5724:15:
            Unsupported: Blocking and non-blocking assignments to potentially overlapping bits of
            same packed variable: 'scrub_engine_tb.dut._05677_'
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    figures: bench_lane_gbps=89.64 ...

Coverage is 100% of lines and 99.7% of branches. The workload's steady window runs every lane at
one beat a cycle with the lanes in step, so the figure is the full rate of 89.6 GB/s.

The mutant build fails inside the sign-off command. The drawn mutant is a bit of the lanes' 512-bit
input data register, which the command's mutated netlist writes as a blocking assignment in an
``always @*`` beside the register's non-blocking load, and Verilator refuses that for a variable wider
than 64 bits. The design is not changed for it: the check stays open as a ``tool:`` row, and planted
faults under the command's ``faults`` check are to stand in.
