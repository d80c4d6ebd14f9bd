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

4 Pins
======

The first release run of 2.0 (commit 1764c44) failed the own abstract
compare on the speed grade, and with it the compare's fault, whose clean run
must pass:

::

    FAIL abstract pin shapes: 152 differences, first cfg_ack M5
      cfg_ack M5: new 115.632 0 115.656 0.084, released 107.088 0 107.112 0.084
    FAIL abstract compare: build/140gbd/abstract/bridgton_ess.lef differs from build/eco1/abstract/bridgton_ess.lef in 152 places

The floorplan script keeps each interface on its edge and region, but the
pin placer then orders the pins by the netlist's connections, and the speed
grade's netlist is not the 1.x netlist. The outline, keep-out, macros and
grid were equal; 152 of the 166 signal pins had moved along their edge.
The speed grade's floorplan stage (flow/140gbd/1_floorplan.tcl) now runs the
1.x floorplan script and then gives every signal pin the layer, shape and
place of the 1.0 floorplan DEF, so the PINS sections of the two floorplans
are equal. The same run's fault grade_clocks_branches_in_series printed the
skew finding instead of the insertion finding, because the first fork of the
speed grade's tree also feeds the macro clock chains. The fault now applies
its edit twice, which takes the insertion delay to 1,039 ps against the
457 ps bound.

The layout was then built again with the 1.x pins, which changed the
figures in section 5.

5 Results
=========

The main sign-off figures of the speed grade are given in the following
table, first with the pins that the pin placer chose (whole sign-off with
``--record`` at 969ca70), then with the 1.x pins (timing, layout and power
checks with ``--record`` at ca9bf1d, the layout of the release).

=================================== =============== =============== ===============
Figure                              Own pins        1.x pins        Limit
=================================== =============== =============== ===============
Setup slack, func SS                +18.7 ps        +27.4 ps        >= 0
Setup slack, shift SS               +188.7 ps       +163.3 ps       >= 0
Hold slack, func and shift FF       +4.35 ps        +6.71 ps        >= 0
Clock skew, core_clk, sign-off      34.7 ps         35.5 ps         report
Port registers from the mean        25.7 ps         28.9 ps         clocks check
Power, workload at SS               53.0 mW         53.1 mW         estimate
Macro power                         37.1 mW         37.1 mW         estimate
Static drop, worst rail             1.99%           1.98%           3%
Wire length                         197,614 um      211,706 um      report
Synthesized cells                   25,572          25,572          52,000
Placed cells                        29,211          29,756          report
SLVT share                          9.7%            7.9%            32%
=================================== =============== =============== ===============

Coverage (100% of lines and branches) and mutants (29 of 30, 20 of 20) rest
on the RTL and are the same for both. With the 1.x pins the nets to the pins
are 7% longer, and the worst setup path is the residual update from
threshold macro 0 (+27.4 ps). The out_ready path into the drained counter,
the worst with the placer's pins, is no longer the worst.

6 Not checked
=============

The skew stage judges by placement estimates after the clock tree, not by
routed wires. No further attempt was made to raise the setup slack beyond
+18.7 ps.
