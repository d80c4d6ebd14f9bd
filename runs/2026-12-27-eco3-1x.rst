==========================================================
2026-12-27 ECO 3 on release 1.1, the 1.x slot's repair
==========================================================

1 Defect and repair
===================

Release 1.1, the layout of the requirements' own outline and clock, carried
both core reset defects that releases 2.1 and 4.1 had repaired on 2.0 and
4.0. After a core reset alone, STATUS.drained read 1 with CONTROL.pause at
0 for reads raised about 1.75 to 2.4 reg_clk cycles after core_rst_n rose,
and an ERROR_COUNT read met by a core reset was performed twice, its
response written again around the reg_clk edge that loads cfg_rdata. The
cause is the one of specification section 18.1, and the RTL patch of
eco/eco3 applies unchanged to the release 1.1 sources. Release 1.2 is that
patch and the stage ``flow/eco3_reset_crossing.tcl`` on the routed release
1.1 database (build/eco1/flow/eco1.odb), at commit 2d21cf2 on the working
build.

2 Stage on the 1.1 database
===========================

The stage ran unchanged in about two minutes on eight threads. It found one
gate forming perform from the low acknowledge, whose loads are a buffer
(rebuffer3032) and a gate that leads only to the 320 error counter flops.
The buffer leads to the 17 response flops, the dropped flag and the four
threshold macros' write enables, so it takes the gated perform, and the
counters keep the plain one. The reset term is net _07996_, driven by
_29904_ (INVx4), the second inverter of the pair that follows the test_mode
select _27778_, because the stage walks back through buffers only. The
core reset's path through it to threshold macro 1's write enable has
+134.3 ps at SS at sign-off, where release 1.1's worst write enable path
(from the acknowledge) had +285.2 ps. The net also fed two of the removed
reset gates, so one net fewer is routed again than in 2.1 and 4.1.

==================== ============================================== =====================
Figure               Stage report                                   Release 1.1
==================== ============================================== =====================
Cells added          7 (four INVx1, NOR2x1, OR2x2, AND2x2)          not applicable
Cells removed        4 (_48905_, _48867_, _48906_, _48873_)         not applicable
Fillers removed      18                                             not applicable
Nets routed again    20 that gain or lose a pin                     not applicable
func SS setup, flow  +26.6 ps                                       +26.6 ps
func FF hold, flow   +6.5 ps                                        +6.5 ps
Router violations    0                                              0
==================== ============================================== =====================

The new gates sit 0.01 to 5.17 um from the cells that they join, between
x 104.0 and 121.3 um on the south edge beside the register block.

3 Crossing bench
================

The crossing bench (``make eco3-1x-signoff-crossing-rtl``) ran on the
patched copy at core_clk 0.984 ns, and the same bench on the release 1.1
sources through the 1.1 design file. The scenario counts at reg_clk 3.96,
4.0 and 4.04 ns are given in the following table.

============================= ============================= ==========================
Test                          Release 1.1 sources, missed   Release 1.2, checked
============================= ============================= ==========================
drained_after_core_reset      4,547, 4,424, 4,306 of 31,744 31,744 each, all passed
access_core_reset             756, 780, 801 of 3,552 to     3,552, 3,588, 3,624, all
                              3,624                         passed
table_write_after_core_reset  320, 327, 330 of 5,460        5,460 each, all passed
register_reset_in_access      none of 3,348 (passed)        3,348 each, all passed
both_resets_in_access         120 each of 2,376 to 2,508    2,376, 2,442, 2,508, all
                                                            passed
============================= ============================= ==========================

Lines from the 1.1 runs at reg_clk 4.0 ns::

    FAIL reset crossing: rule 1, drained, reset 4 core_clk cycles, reg_clk phase 0 ps, read at +8000 ps, STATUS read 0 gives 0x00000001, drained 1 with CONTROL.pause 0, at 2051.500 ns
    FAIL reset crossing: rule 2, ERROR_COUNT0 read, reg_clk phase 0 ps, core reset at cycle 3, 2 performs for 1 requests to the core domain, at 328.900 ns
    FAIL reset crossing: rule 6, threshold table 19 word 3, reg_clk phase 0 ps, core reset 4 cycles from core_clk fall 2, write raised for reg_clk edge 0, a threshold macro is written at a core_clk edge with the core reset asserted, at 1040.580 ns

The register reset test passes on 1.1 too, since the defect is in the core
reset's handling alone.

4 Request path
==============

The register reset's margin on the held threshold data (specification,
section 5) rests on the request's routed path into core_clk, from
u_register_block.request to u_request_sync.capture. The sign-off's slack on
that path at SS under its bound (func mode, sta.tsv of each run) is given in
the following table, with the path's delay as the bound less the slack and
the flop's setup of about 22 ps.

======= ============ ============ ============
Release Bound        Slack        Path delay
======= ============ ============ ============
1.1     984 ps       +776.6 ps    0.19 ns
1.2     984 ps       +802.4 ps    0.16 ns
2.1     914 ps       +728.6 ps    0.16 ns
4.1     984 ps       +822.2 ps    0.14 ns
======= ============ ============ ============

The 1.1, 2.1 and 4.1 figures come from run 2026-12-27-release-4.1 and the
1.2 figure from the run of section 5. Every delay is far below the room of
about 0.95 ns (1.15 ns at 0.914 ns). A first reading of the same path in an
openroad session without the 5% derate gave 0.13 to 0.14 ns for 1.2, 2.1 and
4.1. It was put into the specification for 2.1 at commit 4f8688b in place of
the sign-off's 0.16 ns and was taken back.

5 Sign-off on the working build
===============================

The whole sign-off of the new configuration (``signoff run
signoff/eco3/bridgton_ess.toml --record -j 8``) gave SIGNOFF PASS with 30
checks in 23 minutes, and wrote its figures to runs/signoff.csv. The two
faults planted only at a release did not run. The figures beside release
1.1's recorded row are given below.

========================== ============ ============
Figure                     1.1          1.2
========================== ============ ============
Setup at SS, func          +33.56 ps    +33.57 ps
Hold at FF                 +6.37 ps     +6.38 ps
Power, workload at SS      49.294 mW    49.294 mW
Static drop, worst rail    1.95%        1.95% (VSS)
Cell area                  4,173.2 um2  4,173.3 um2
Wire length                199,687 um   199,732 um
Mutants (all, control)     29/30, 20/20 29/30, 20/20
Faults                     2 of 2       4 of 4 (not
                           (release)    the release
                                        ones)
cells added, removed       2, 0         7, 4
nets rerouted              8            24 (goal 30)
========================== ============ ============

The surviving mutant is the known idle read of threshold word 0
(u_allocator.last stuck at 0). The own proof (``make eco3-1x-equiv``) gave
the ECO netlist equal to the patched RTL in 12 s. The machine held at most
10.4 GB in use during the run.

6 Not run here
==============

The own checks of the ECO layout (``make eco3-1x-checks``), the two faults
planted only at a release, the hand-off and the comparison of the 1.2 and
1.1 timing models were not run here. They belong to the release run.
