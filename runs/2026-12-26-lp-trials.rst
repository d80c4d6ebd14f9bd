======================================
2026-12-26 release 4.0 power trials
======================================

1 Runs
======

Release 4.0 must bring the workload power at SS from 48.577 mW (release 3.1,
run record 2026-12-26-lp-baseline) to 46.8 mW or less. The changes were
taken in the order of the baseline's power table, judged first at placement
by an estimate and then on routed layouts with the sign-off command's power
check alone (``signoff run ... --only power``, each with its own --out).
Each trial is a full layout of the revision in a build folder of its own,
from the working tree during the job. Its configuration is given in the
table of section 3. The settings that the trials chose were committed at
a575050, whose layout is byte for byte that of trial E (the final DEF of
``make lp-final`` equals the trial's).

2 Estimates at placement
========================

The RTL changes were estimated from the baseline's per-instance power on the
workload: the power of each removed or gated flip-flop as the baseline
measured it in its own register group, and the tree's share of 0.596 uW per
sink (2.918 mW of leaf and upper tree buffers over 4,898 core_clk sinks). A
word position is written in 6.25% of cycles at full rate (6.5 words per
block of 8 windows, over 13 positions), so a gated ring flip-flop keeps that
share of its clock power. Each of the 14 clock gates costs its own clock
power (1.2 uW in the baseline) and a sink of the tree.

=================================== ========= ============ ============ ========
Change                              Flip-flop Tree share   Gates        Total
=================================== ========= ============ ============ ========
Packer, 13 word-position gates      0.366 mW  0.232 mW     -0.024 mW    0.574 mW
Error counters, one gate            0.313 mW  0.191 mW     -0.002 mW    0.502 mW
Counts register in its 1.x form     0.638 mW  0.315 mW     .            0.953 mW
=================================== ========= ============ ============ ========

The placement of the three RTL changes together had a worst setup slack of
+31.6 ps with ideal clocks (compact derivative: +47.5 ps), and 3,957 um2 of
cells against 4,116 um2, so the compare cycle stays positive and the
changes went on to the routed trials. The shift logic of the counts
register is not in the estimate, since it moves from the read cycle to the
compare cycle and switches with the same data.

3 Routed trials
===============

The trials are given in the following table, with the command's figures.
Each one adds to the one above it, except trial "gates", which has the two
clock-gating patches alone.

====== ========================================== ======== ======= ========== ======= ========
Trial  Configuration                              power_mw Clock   Sequential Comb.   Leakage
====== ========================================== ======== ======= ========== ======= ========
3.1    release 3.1 layout                         48.577   3.597   6.286      4.397   0.200
gates  patches 01 and 02, compact flow            47.812   3.292   5.723      4.492   0.235
A      all three patches, compact flow            47.155   3.002   5.354      4.632   0.232
B      A, leaves at 50 ps, BUFx2 chain trunks     46.810   2.549   5.344      4.762   0.281
D      B, allocator chain on BUFx12f, RVT swap    46.684   2.554   5.347      4.614   0.234
E      D, leaves at 60 ps                         46.576   2.469   5.348      4.589   0.205
====== ========================================== ======== ======= ========== ======= ========

The power of each unit, by ``make lp-power-units`` on each run, is given in
the following table, in mW.

================= ======= ======= ======= ======= ======= =======
Unit              3.1     gates   A       B       D       E
================= ======= ======= ======= ======= ======= =======
Packer            0.466   0.142   0.132   0.131   0.133   0.133
Allocator         1.836   1.906   1.937   2.023   1.971   1.911
Stages 0 to 15    6.269   6.274   5.962   5.951   5.913   5.907
Label delay       1.121   1.122   1.119   1.118   1.117   1.116
Formatter         0.193   0.191   0.193   0.193   0.193   0.192
Register side     0.067   0.150   0.069   0.143   0.111   0.068
Error counters    0.371   0.010   0.222   0.197   0.174   0.210
Clock tree        3.575   3.264   2.974   2.520   2.525   2.441
Clock gates       0.022   0.029   0.029   0.029   0.029   0.027
Hold buffers      0.231   0.293   0.227   0.223   0.222   0.277
Ports             0.090   0.089   0.085   0.088   0.087   0.084
Spares            0.033   0.033   0.034   0.033   0.033   0.033
Macros            0.297   0.306   0.167   0.154   0.169   0.171
================= ======= ======= ======= ======= ======= =======

The unnamed logic between the counters, the register block and the
threshold parity lies on the border of three units, so the register side
and error counter rows move by up to 0.14 mW between layouts of the same
RTL. Their sum, and every total, are exact.

4 Findings and decisions
========================

The two clock-gating patches saved 0.765 mW (estimate 1.076 mW). The packer
fell by 0.324 mW and the counters by 0.361 mW, but the tree lost only
0.311 mW of the 0.423 mW estimated, and the gated branches took 0.062 mW
more of hold buffers (1,975 against 1,413), mostly on scan paths at FF.

The counts register in its 1.x form saved 0.657 mW (estimate 0.953 mW):
0.312 mW in the stages, 0.290 mW in the tree and 0.139 mW in the macros'
read-data nets, which now load the register alone. The error counter row
rose by 0.212 mW because the stages' parity trees now lie after the counts
register and drive the counters' increments, so the sum by unit counts them
there. Synthesis took 5,608 LVT cells for the longer compare cycle, against
2,558 in the compact derivative.

In trial B the tree's leaves aimed at 50 ps, against the libraries' pace of
33 ps (274 leaves against 289), and the macro clock chains used BUFx2
trunks. The tree fell by 0.454 mW, 0.266 mW of it in the chains, but the
single BUFx2 ahead of the allocator's eight threshold macro clock pins
brought them about 60 ps after their target (313 to 320 ps against 253.5 ps
at SS in the tree stage), and
repair spent 0.22 mW of rebuffering and rebuilt logic on the residual path
(trial B's rebuffer and remap cells: 0.687 mW against 0.468 mW in A).
Chains of more than two pins therefore keep BUFx12f.

The router's own power recovery (repair_timing -recover_power) changed no
cell on the routed layout, in two runs of the last stage and in two trial
sessions with and without a slack floor, so the last stage moves cells to
RVT by a script of its own instead. Every
LVT and SLVT logic cell with more than 20 ps of setup slack at its outputs
is swapped, and cells on paths under the 10 ps floor and on the nets that
those paths load go back, a round at a time. The first version also swapped
flip-flops, and 37 ps of setup were lost through the clock: a flip-flop's
RVT clock pin loads its leaf more, so flip-flops and clock gates keep their
flavour. Trial D moved 2,491 cells and, with the allocator's chain on
BUFx12f, saved 0.126 mW against B. The trial of that chain without the swap
read its files while the next stage rewrote them, so its figure is not
used, and the two changes are not measured apart.

Trial E aims the leaves at 60 ps (257 leaves) and saves 0.108 mW more. The
layout moves 2,244 cells to RVT and reads +10.0 ps of setup at SS and
+6.3 ps of hold at FF on its own extraction.

The fewer-hold-buffer change was not made. Hold buffers rose from 1,413 to
1,741 (0.231 to 0.277 mW), 1,263 of them on scan paths into SI pins. They
need shift-mode hold at FF between chain neighbours, and the margins of the
compact derivative are kept. A chain order that keeps neighbours on one
leaf could lower them and was not tried.

5 Result
========

Trial E, the committed settings, gives 46.576 mW on the workload, 2.001 mW
or 4.1% under release 3.1 and 0.224 mW under the 46.8 mW limit. The macros'
share is 34.171 mW, and the cells take 12.576 mW against 14.577 mW.
