====================================================
2026-12-27 ECO 3, core reset against the crossings
====================================================

1 Defects and repair
====================

Two defects of every released layout come from one cause: after a core reset
alone, the core domain took up a state that the register domain had not
given it. The core-side pause synchronizer reset to 1, so STATUS.drained read
1 for one reg_clk cycle about two reg_clk cycles after core_rst_n rose, with
CONTROL.pause at 0. The core reset also cleared the core's request
synchronizer and acknowledge, so an access that the core had performed just
before the reset was performed again after it, and its response register
was written again while the register domain could be loading cfg_rdata from
it (a read of ERROR_COUNT0 returned 0x00A5 or 0x0000 by the reg_clk phase,
with the second write 28 ps before to 116 ps after the load).

The repair is the RTL patch of eco/eco3 (specification, section 18.1): the
core-side pause and request synchronizers are no longer reset, the
acknowledge falls only with the request, and perform is held off while the
clock-aligned core reset is asserted. It is made as ECO stages on the
routed databases of release 2.0 (giving 2.1) and release 4.0 (giving 4.1),
by ``flow/eco3_reset_crossing.tcl``, at commits 48550d0 to 952c786 on the
working build.

2 Trials of the stage
=====================

The stage's own timing at the end of each trial on 4.1 is given in the
following table, against 4.0's last stage (+10.0 ps at SS with the flow's
extraction, +12.4 ps at sign-off).

===== ================================================ ============ ==================================
Trial Reset term of perform                             func SS      Worst path
===== ================================================ ============ ==================================
1     old next state of the acknowledge, on every load -241.2 ps    core reset through two rebuffers
                                                                    into the counter gate's enable
2     the same, on the response and threshold loads    -91.1 ps     core reset into threshold macro
      only                                                          1's write enable (wce)
3     the not-rst input of the old next state, taken   +10.0 ps     stage compare, as in 4.0
      ahead of its buffers
4     as 3, with the rerouted nets kept below M7       -44.2 ps     allocator residual update
===== ================================================ ============ ==================================

In trial 1 the gated perform reached the counter gate through the reset's
buffer tree (u_core_reset.aligned at 351.7 ps, the test_mode select at
466.5 ps, two rebuffers to 655.9 ps, the old next state at 717.2 ps) and
then through the counters' clear decode, 1,282.5 ps against 1,041.3 ps
required. The counters need no reset term, since the core reset clears
them on every edge at which it is asserted, so trial 2 left their loads on
the plain perform. The response and threshold loads then missed on the
same buffered reset. Trial 3 takes the reset term at the select's output
(_05781_ in 4.1, net2117 in 2.1), which meets the stage's timing of 4.0 to
0.1 ps. Trial 4 tried to keep M7 frozen: with the signal layers capped at
M6 the router rerouted far more than the touched nets, the allocator lost
44.2 ps (TNS -1,573 ps), and the 2.1 stage stopped with 79 extraction faults.
It was dropped, and no layer is frozen.

3 Frozen figures
================

The sign-off command's frozen check compared each ECO's final DEF with the
final DEF of its release. The targets were taken from the stage's cell list
after trial 3.

================= ========== ============ ========== ============
Figure            2.1 target 2.1 measured 4.1 target 4.1 measured
================= ========== ============ ========== ============
cells_added       7          7            7          7
cells_removed     6          6            4          4
cells_resized     0          0            0          0
cells_moved       0          0            0          0
nets_rerouted     30         27           30         25
================= ========== ============ ========== ============

The removed cells of 2.1 are the four reset gates and two buffers that fed
only them (_48063_, remap3830, _48064_, _48028_, remap3829, rebuffer2583),
and those of 4.1 the four reset gates (_47966_, _47923_, _47967_, _47929_).
Ports, pins, pin order, outline, clock trees and placement gave no other
change. Each stage took about two minutes on eight threads.

4 Sign-off on the working build
===============================

Both configurations were run in full on the working build at commit
48550d0 with the crossing bench not yet committed. Every check passed but
faults and record: the first version of the pause fault gave the
synchronizer a reset to 0, which is not the release's behaviour, so the
bench rightly passed it (the fault now restores the release's synchronizer),
and runs/signoff.csv had no figures of the new configurations yet. The
figures against those of the repaired releases are given below.

========================== ============ ============ ============ ============
Figure                     2.0          2.1          4.0          4.1
========================== ============ ============ ============ ============
Setup at SS, func          +27.42 ps    +27.42 ps    +12.45 ps    +12.43 ps
Hold at FF                 +6.71 ps     +6.71 ps     +6.10 ps     +6.10 ps
Power, workload at SS      53.065 mW    53.064 mW    46.576 mW    46.576 mW
Static drop, worst rail    1.98%        1.98%        1.85%        1.85%
Wire length                211,706 um   211,636 um   178,408 um   178,403 um
Mutants (all, control)     29/30, 20/20 29/30, 20/20 29/30, 20/20 29/30, 20/20
========================== ============ ============ ============ ============

The one surviving mutant in each is the known idle read of threshold word 0
(u_allocator.last stuck at 0). The own proofs (``make eco3-lp-equiv`` and
``make eco3-140gbd-equiv``) gave each ECO netlist equal to its patched RTL,
in 11 s and 12 s.

5 Not run here
==============

The own checks of the ECO layouts (``make eco3-lp-checks`` and ``make
eco3-140gbd-checks``) and the faults planted only at a release ran in the
release run, whose record gives them.
