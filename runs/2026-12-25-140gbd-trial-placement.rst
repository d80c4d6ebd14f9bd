==============================================
2026-12-25 140 GBd: trial placement at 0.914 ns
==============================================

1 Runs
======

The speed grade was taken through detailed placement on the 1.x floorplan at
0.914 ns, with scan flip-flops, clock gates, 5% OCV and 30 ps of setup
uncertainty in, four times: the release 1.1 RTL as it is, the same with a
setup repair on placement, the RTL with the speed grade's two patches, and
the patched RTL with the repair. Each layout was timed by path class at SS on
placement estimates with ideal clocks (``make grade-classes``). The commands
were ``make grade-place``, with the build folder named by GRADE_FLOW and the
repair left out for the two plain runs.

================== ======= =========================================================
Run                Commit  Content
================== ======= =========================================================
1.1 RTL            cd3adc0 release 1.1 sources, flow as for 1.x
1.1 RTL, repair    43b2855 the same, with setup repair on placement to 30 ps
RTL patches        d8e2d53 speed_grade/01_stage_shift and 02_class_select, plain flow
RTL patches, repair d8e2d53 both patches and the repair, the speed grade's flow
================== ======= =========================================================

2 Results
=========

The worst setup slack of each path class is given in the following table, in
ps, with the utilization of the fixed outline (cells and macros over the core
less the keep-out) and the SLVT share of the placed cells.

======================== ======= =============== =========== ====================
Class                    1.1 RTL 1.1 RTL, repair RTL patches RTL patches, repair
======================== ======= =============== =========== ====================
Stage compare            +30.6   +48.5           +29.2       +61.4
Stage read               +441.8  +441.8          +124.2      +138.0
Stage result to macro    +587.5  +587.9          +582.9      +582.9
Residual update          +23.6   +45.3           +39.4       +67.2
Carry loop               +15.0   +43.1           +53.9       +72.3
Allocator state onward   +71.1   +85.0           +57.4       +81.1
Stall                    +272.6  +298.2          +444.0      +416.2
Crossing to core_clk     +123.9  +158.2          +152.3      +201.8
Worst                    +15.0   +43.1           +29.2       +61.4
Utilization              56.0%   56.1%           56.7%       56.7%
SLVT share of cells      17.8%   21.7%           12.1%       15.4%
======================== ======= =============== =========== ====================

The worst paths of the last run were:

::

    stage_compare  SS  61.4  gen_stage[7].u_stage.read_index[0] -> gen_stage[7].u_stage.out_index[11]
    residual       SS  67.2  gen_threshold[0].u_table.u_sram/rdata[33] -> u_allocator.residual[117]
    carry_loop     SS  72.3  gen_threshold[3].u_table.u_sram/rdata[12] -> gen_threshold[1].u_table.u_sram/raddr[3]
    stage_read     SS 138.0  gen_stage[10].u_table.u_sram/rdata[58] -> gen_stage[10].u_stage.counts[71]

3 Reading
=========

With the release 1.1 RTL the carry loop was the worst path at +15.0 ps, and
it ended at the slack register through its reset multiplexer in RVT and LVT
cells. The count of reached thresholds and its decode sat in the middle of
the loop. Picking the class from adjacent borrows took that out, and the
carry loop gained 38.9 ps and the residual update 15.8 ps without any other
change.

Moving the mantissa shift into the read cycle took the shift out of the
compare cycle. The stage compare's worst path now starts at the residual
sub-index register, not at the counts register, and the class gained nothing
on its own in the plain run (+30.6 ps to +29.2 ps), because the subtract and
select from read_index were already that close. The read cycle keeps
+124.2 ps (+138.0 ps with the repair), less than the 300 ps that the plan
estimated, because the macro's clock to output at SS with derate is about
335 ps and the shift with the exponent's fan-out takes about 250 ps here. The
pipeline depth and the latency are unchanged (67 cycles in the locked bench's
workload run, design range 59 to 74).

The setup repair on placement gave every class 13 to 28 ps more. With both
patches and the repair the worst placed path is +61.4 ps, which leaves room
for the 20 to 26 ps that the 1.016 GHz layout lost between placement and
sign-off. The speed grade therefore went on to the clock tree and routing
with that flow (flow/140gbd/6_repair.tcl).

The patched netlist adds 528 flip-flops to the counts registers. As
synthesized it fills 53.2% of the free core of the fixed outline, inside the
floorplan's stop at 54%, and placed, with scan flip-flops, port buffers and
repair, 56.7% against 56.0% for the release 1.1 RTL at 0.914 ns. The SLVT
share stays at 15.4%.

4 Not checked
=============

Placement timing uses ideal clocks, so the clock tree's skew is not in these
figures. Hold was not timed.
