===========================================
2026-12-25 140 GBd: clock tree, route, sign-off
===========================================

1 Runs
======

The speed grade with both RTL patches and the repair on placement was taken
to GDS (``make grade-final``, 3 m 47 s to 4 m 11 s a run on eight threads),
judged by the sign-off command's timing and electrical checks, then by the
whole sign-off with ``--record`` and the own sign-off scripts. The runs were
made at commits 43b2855 to ea3917b for the flow, with the RTL of d8e2d53.

================================== ===================================================
Run                                Result
================================== ===================================================
Route, useful skew BUFx2 per leaf  flow +31.6 ps setup, core_clk skew 53.8 ps at SS,
(fefc0fd)                          over the own clock check's 45.7 ps
Route, useful skew by trial        flow +18.7 ps setup, +4.4 ps hold at FF, skew 34.1 ps
(ea3917b)
Sign-off timing and electrical     8 checks pass, setup +18.7 ps, hold +4.35 ps
Whole sign-off, --record (969ca70  SIGNOFF PASS, 29 checks, 3 faults caught, figures
for the record)                    written to runs/signoff.csv
Own sign-off scripts               all pass after the reset check fix (section 3)
================================== ===================================================

2 Useful skew
=============

After the clock tree, the residual and slack registers of the allocator end
paths at +35.2 ps and start paths to the macros and window registers at
+65.9 ps (func SS, placement estimates). The first version of the stage put
one BUFx2 on each of their 16 leaf nets, which delayed them by about 44 ps:
the ending side rose to +59.7 ps and the starting side fell to +21.7 ps. The
routed layout had +31.6 ps of setup, but the core_clk skew at SS reached
53.8 ps, over the 5% of the period (45.7 ps) that the own clock check
allows. The stage now tries each buffer cell for a step and keeps the one
that leaves the worse side best, or none:

::

    start: state ends 35.2 ps, state starts 65.9 ps
    step 1, BUFx6f_ASAP7_75t_L: state ends 47.6 ps, state starts 47.4 ps
    step 1, BUFx4f_ASAP7_75t_L: state ends 53.8 ps, state starts 42.5 ps
    step 1, BUFx2_ASAP7_75t_L: state ends 59.7 ps, state starts 21.7 ps
    step 1 kept BUFx6f_ASAP7_75t_L: state ends 47.6 ps, state starts 47.4 ps

On the routed layout the skew is then 34.0 ps at SS (own clock check,
insertion 221.4 to 255.4 ps), 24.6 ps at TT and 20.8 ps at FF.

3 Reset check at 0.914 ns
=========================

The four-state reset check failed on the synthesized and routed netlists of
the speed grade, with ERROR_COUNT0 reading X after both resets:

::

    FAIL reset X: cfg_rdata is 0000000000000000000000000000000x at 93.333 ns, after reset

The RTL passed, and the netlist of release 1.1 failed the same way at
0.914 ns but passed at 0.984 ns, so the cause is the clock ratio, not the
RTL patches. Both resets are asserted together for their minimum lengths.
The core domain's first active edge after its 4 core_clk cycles and the
synchronizer comes at about 6.9 ns, while the register domain's access
request is reset only on the second reg_clk edge, at 7.3 ns. In between, the core's
request synchronizer takes the unknown request, and the counter clear that
it qualifies is unknown. At 0.984 ns the core's first active edge came
0.05 ns after that reg_clk edge, so the check passed by phase alone. The
interface description now requires core_rst_n to stay low until reg_clk has
risen twice when both resets are asserted together, and the check holds it
so (review finding R20). The RTL was not changed.

4 Results
=========

The main sign-off figures of the speed grade are given in the following
table, from the whole sign-off with ``--record``.

=================================== =============== ===============
Figure                              140 GBd grade   Limit
=================================== =============== ===============
Setup slack, func SS                +18.7 ps        >= 0
Setup slack, shift SS               +188.7 ps       >= 0
Hold slack, func and shift FF       +4.35 ps        >= 0
Clock skew, core_clk, sign-off      34.7 ps         report
Port registers from the mean        25.7 ps         clocks check
Power, workload at SS               53.0 mW         estimate
Macro power                         37.1 mW         estimate
Static drop, worst rail             1.99%           3%
Synthesized cells                   25,572          52,000
Placed cells                        29,211          report
SLVT share                          9.7%            32%
Coverage, lines and branches        100%, 100%      90%
Mutants, all and control            29/30, 20/20    26/30, 14/20
=================================== =============== ===============

The worst setup path is the label stream's out_ready input into the drained
counter (+21.6 ps on the flow's own extraction), outside the path classes
that the RTL changes touched. The sign-off report is in
build/signoff/bridgton_ess_140gbd, and the route picture of the release is
in runs/2026-12-25-release-2.0.

5 Not checked
=============

The skew stage judges by placement estimates after the clock tree, not by
routed wires. No further attempt was made to raise the setup slack beyond
+18.7 ps.
