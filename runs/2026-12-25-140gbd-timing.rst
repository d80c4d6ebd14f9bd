==========================================
2026-12-25 140 GBd: release 1.1 at 0.914 ns
==========================================

1 Run
=====

Before any change for the speed grade, the routed layout of release 1.1
(build/eco1/flow/final.def, the layout of commit f02b78a) was timed with the
speed grade's functional and shift constraints at 0.914 ns. The session
extracts the wires itself and propagates the built clock tree, at SS with 5%
OCV and 30 ps of setup uncertainty, and reports the worst setup path of each
path class of the speed grade's timing budget in the Bridgton-ESS
specification.
No layout was changed. The command was

::

    make grade-classes CLASS_DEF=build/eco1/flow/final.def CLASS_MODE=func
    make grade-classes CLASS_DEF=build/eco1/flow/final.def CLASS_MODE=shift

at commit 0036026 for the script, with the constraints of commit 2f4e2a6.

2 Results
=========

The worst setup slack of each class at 0.914 ns is given in the following
table, beside the figure of the 1.016 GHz runs and the planned figure.

===================================== ================ ================== ==============
Path class                            At 0.984 ns      Planned at 0.914  Measured
===================================== ================ ================== ==============
Stage compare                         +33.6 ps routed  about -36 ps       -32.9 ps
Threshold read data to residual       +55 ps placed    about -40 ps       -21.3 ps
Carry loop, read data to read address +66 ps placed    -10 to -30 ps      -7.6 ps
Stall to gate and read enables        not critical     unknown            +273.3 ps
Stage read, macro to counts register  about 400 ps     not planned        +393.7 ps
Stage result to next stage's macro    distance         not planned        +534.4 ps
Crossings, func, to core_clk          not given        not given          +112.9 ps
Crossings, shift, to core_clk         +176.3 ps        about +106 ps      +112.9 ps
===================================== ================ ================== ==============

The worst paths were:

::

    stage_compare  SS  -32.9  gen_stage[13].u_stage.counts[37] -> gen_stage[13].u_stage.out_index[16]
    residual       SS  -21.3  gen_threshold[0].u_table.u_sram/rdata[4] -> u_allocator.residual[55]
    carry_loop     SS   -7.6  gen_threshold[1].u_table.u_sram/rdata[56] -> gen_threshold[0].u_table.u_sram/raddr[3]
    crossing       SS  112.9  u_register_block.data_high[15] -> gen_threshold[0].u_table.u_sram/wdata[47]

3 Reading
=========

Three classes fail at 0.914 ns, as the plan expected, and none by more than
33 ps. The stage compare is the worst. Its path runs from the counts register
through the mantissa shift (the exponent bit fans out to 18 loads) into the
32-bit subtract and the select, and it also loses 36.6 ps to the clock, since
the stage's result register is clocked earlier than its counts register
(206.2 ps against 242.8 ps, 26.7 ps of it taken back by reconvergence).

The residual update is better than planned (-21.3 ps against about -40 ps).
The residual register is clocked 26 ps before the threshold macros that
launch the path, and the register's own outgoing paths start after a
flip-flop's clock to output, not a macro's, so a later clock on it is the
plan's remedy. The carry loop starts and ends at the threshold macros, so no
skew can help it, and only logic and cells can.

The crossing bound falls with the period, and the worst crossing keeps
+112.9 ps, against the plan's estimate of about +106 ps.

Excerpts of the reports are in 2026-12-25-140gbd-timing/.

4 Not checked
=============

Only SS setup was read, since hold does not depend on the period. The
session's extraction is the flow's rule set, the same that sign-off uses, but
the figures are not the sign-off command's.
