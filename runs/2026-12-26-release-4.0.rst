==========================
2026-12-26 release 4.0 run
==========================

1 Runs
======

Release 4.0 of ``bridgton_ess`` is the low-power layout of the compact
derivative, ``bridgton_ess_compact_lp``. It was built and signed off at
commit b5d06bd (b5d06bd494c579257e88b9973e9fb4798005bf1b), from a new clone
beside the lock folder with a new build and an empty HOME. One ``make
signoff SIGNOFF_FLAGS=--release JOBS=8`` rebuilt the 1.0 layout from
synthesis, the 1.1 ECO on it, the 140 GBd grade, the compact derivative,
the release 3.1 ECO stage and the 4.0 layout, checked the fifteen final
files of 1.0, 1.1, 2.0, 3.0 and 3.1 against the release 3.1 record, and
then judged the six layouts side by side, each with its own sign-off
scripts and the sign-off command with the release bars at three jobs. Each
hand-off started once its layout's sign-off had passed: ``make handoff -j 2``
wrote and checked the views of release 4.0 and compared its abstract with
the 3.1 abstract, and ``RELEASE=3.1``, ``3.0``, ``2.0``, ``1.1`` and ``1.0``
wrote those of the earlier layouts.

.. image:: 2026-12-26-release-4.0/layout.png

The picture is the routed 4.0 layout, drawn from a final DEF equal byte for
byte to that of this run (sha256 5bb84def...).

The runs and their elapsed times are given in the following table.

=================================== ======== ============================================
Command                             Elapsed  Result
=================================== ======== ============================================
make signoff, --release, JOBS=8     8,238 s  SIGNOFF PASS on all six configurations,
                                             every own script passed, exit 0
make handoff, -j 2 (release 4.0)    1,154 s  every view of 4.0 written and checked,
                                             abstract equal to 3.1's in outline and pins
make handoff RELEASE=3.1            2,062 s  views of 3.1 written and checked
make handoff RELEASE=3.0            1,738 s  views of 3.0 written and checked
make handoff RELEASE=2.0            1,722 s  views of 2.0 written and checked
make handoff RELEASE=1.1            1,960 s  views of 1.1 written and checked
make handoff RELEASE=1.0            2,027 s  views of 1.0 written and checked
make lp-models-compare              2 s      models of 3.1 and 4.0 compared at SS, TT, FF
=================================== ======== ============================================

The six layouts were built one after the other in 1,036 s (17 minutes), and
the six sign-offs then ran side by side with three jobs each. The 4.0 lane
ran its own checks first, the power table among them (its own power run),
and was the last to end.

A first release run at commit 1dbd2eb, from its own new clone, passed on
1.0, 1.1, 2.0, 3.0 and 3.1 and failed on 4.0 alone, in the faults check
(6 of 7). The fault lp_power_units_packer_dropped removes the packer's rows
from the power check's table and expects the sum by unit to refuse it. Its
needs named the table and report in build/signoff/lp-power, the 4.0 lane's
power run, and the sign-off command's copies of the project leave out its
own output folders, so the sum failed without the fault (``FAIL power
units: input could not be read: [Errno 2] No such file or directory:
'build/signoff/lp-power/power/instances.tsv'``). The record run before that
release did not plant this fault, since it is a release fault, and the
trial of the bench faults ran without the release flag. Commit df18965 has
the power table copy the run's table and report to build/lp/power_run,
where the sum reads them, and the fault names those files; a trial of that
fault alone caught it (faults 1 of 1). The run above was then started again
from a new clone. The first run gave the same eighteen final files and the
same figures; its hand-offs of 1.0 to 3.1 were written and checked at
1dbd2eb, and that of 4.0 was not started.

The verdicts of the six configurations were:

::

    PASS release sums: the 1.0, 1.1, 2.0, 3.0 and 3.1 final DEF, netlist and GDS equal the release 3.1 record
    == 1.0
    signoff-scripts: all passed
    PASS  faults       19 of 19 items passed, 832 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 1.1
    eco-checks: all passed
    PASS  faults       2 of 2 items passed, 568 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    == 2.0
    grade-checks: all passed
    PASS  faults       13 of 13 items passed, 1067 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.0
    compact-checks: all passed
    PASS  faults       23 of 23 items passed, 468 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.1
    eco2-checks: all passed
    PASS  faults       7 of 7 items passed, 870 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_compact-eco2: 31 passed; not applicable: antenna, rebuilt, levels
    == 4.0
    lp-checks: all passed
    PASS  faults       7 of 7 items passed, 1764 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_compact_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2 Final files
=============

The final files of the six layouts had the sha256 sums in the following
table. Those of 1.0 to 3.1 equal the release 3.1 record
(signoff/release_3_1.sha256), and those of 4.0 equal the build of the
routed trials' trial E, of the recorded sign-off run at 73f4c2c and of the
first release run at 1dbd2eb.

======== =========== ================================================================
Layout   File        sha256
======== =========== ================================================================
1.0      final.def   4d6e26b54396cd7c34131b73e15a2a197240542f915fb415235f5ad8bae25b87
1.0      final.v     f5410869f7d47a17c3e907d4b487abc7feb4d68d572650c8ff0b14a4ded4bf63
1.0      final.gds   bfec665735e4c1154d3336c3a5e9bf48dbaf72b002bd6f5c34f1e96420dc4f43
1.1      final.def   d0e2e840cc3dd463127f289a258acea18db5df428309471118c4ab4e521af07c
1.1      final.v     84299289d5b3eb3d7369f730e29df5cc043b1c0a196739acea23dcd891f047a5
1.1      final.gds   8a006d5a8602ed76440000ee5ad3f60ebed2e3c9a6fcda15e2a8b469064baddf
2.0      final.def   196b74eb2d81cf087068c8a37a85b63ea07c26afd4cb688d9961e1f22fd4894a
2.0      final.v     a1d91cb90563163470418128438221398b06752f86d9f92c6c6f833ec46bf4a8
2.0      final.gds   4c402263c41c2afdd722462d7a8575650fe1e127f4a23a38f2c6c505f2af59fe
3.0      final.def   1aa714d3ddbe20e4be42a861e43209a0f03afc9339324e6e35d74fe9445315f6
3.0      final.v     180bab0f7e5d89dbea71a4902da15c90fca9c979ead360e7b31753d326c8af24
3.0      final.gds   8b849bbbd551d2dd76b8644090eab0779c6e9a9847477653a68291668faa6b30
3.1      final.def   1dd54ac6032f6d3e73536f16ba99a6d710f07e56d81473d82e23ff06a56ac0cc
3.1      final.v     b46189515ddb0da00d6500b8d0008c42e5493a5843d1b9f7213bde16cd9ae619
3.1      final.gds   f89170efcec802c3973faeb7449f78c7bae90c9c6db8caddba2e38b4baf95e64
4.0      final.def   5bb84def4f77b88e0883651836f92ebfee6fb59eab5fbade1d3e1183ee2daa75
4.0      final.v     0191c3b0059b3df045c6ecaba140e6aca2fdeefe15abeb511f442baf596d2da5
4.0      final.gds   880cfa5310c879e763334af3674cf6c5db44be6dbd2dacd35722d5a69e9bfc83
======== =========== ================================================================

3 Results of release 4.0
========================

The main figures of 4.0 in this run are given in the following table beside
those of release 3.1 from the same run.

=================================== ============== ============== ==========================
Figure                              3.1, ECO       4.0, low power Limit
=================================== ============== ============== ==========================
Power, workload at SS               48.577 mW      46.576 mW      46.8 mW (4.0)
Macro term                          34.297 mW      34.171 mW      .
Clock term                          3.597 mW       2.469 mW       .
Sequential term                     6.286 mW       5.348 mW       .
Combinational term                  4.397 mW       4.589 mW       .
Leakage                             0.200 mW       0.205 mW       .
Setup slack, func SS                +38.4 ps       +12.4 ps       >= 0
Setup slack, shift SS               +117.5 ps      +186.3 ps      >= 0
Hold slack, func and shift FF       +7.9 ps        +6.1 ps        >= 0
Hold slack, func SS                 +26.0 ps       +26.3 ps       >= 0
Static drop, worst rail, SS         1.93%          1.85%          3%
Die area                            14,949 um2     14,949 um2     14,940 to 14,960 um2 (4.0)
Synthesized cells                   24,731         25,213         52,000
Placed cells                        28,940         29,389         report
Coverage, lines and branches        100%, 100%     100%, 100%     90%
Mutants, all and control            29/30, 20/20   29/30, 20/20   26/30, 14/20
Faults caught                       7 of 7         7 of 7         all
Checks passed                       31             30             all
=================================== ============== ============== ==========================

Throughput is 100% of the window rate and the latency 67 cycles in both.
The per-instance power of this run's 4.0 power check sums by unit to
12.576 mW of cells and 34.000 mW of macros (``PASS power units: 31 units``
in the 4.0 lane). The mutant survivor is the idle read of threshold word 0,
as in every configuration; the command names it as u_allocator.last stuck
at 0 in the allocator's table read.

4 Own sign-off scripts of release 4.0
=====================================

Every own script passed on the six layouts. The lines of release 4.0 were,
with the reset checks on the RTL and the synthesized netlist, the clock
checks in shift mode and the abstract's layer-by-layer lines left out:

::

    PASS slvt share: 6.2% of 29389 logic cells in final.def (limit 32%)
    PASS layers: 0 findings on M8 M9 V7 V8; DEF final.def, 621346 wires and pins, 318707 vias read; GDS final.gds, layers 75/* 80/* 85/* 90/* sought in 39 layers, 237 cells
    PASS floorplan: final.def, 38 passed, 0 failed
    PASS clock tree: final.def func SS: core_clk skew 23.2 ps insertion 238.7-261.8 ps; reg_clk skew 6.4 ps insertion 107.0-113.3 ps
    PASS clock tree: final.def func TT: core_clk skew 16.8 ps insertion 173.0-189.8 ps; reg_clk skew 5.3 ps insertion 77.9-83.2 ps
    PASS clock tree: final.def func FF: core_clk skew 15.1 ps insertion 134.4-149.5 ps; reg_clk skew 6.6 ps insertion 60.3-67.0 ps
    PASS scan shift: 8 chains, 4491 flip-flops, lengths 623 623 624 623 624 623 624 127, 1376 cycles at 10.0 ns
    PASS reset X: out_ready 0, no X or Z in 490 core and 119 reg samples, 5 reads, scan_out unjudged, routed
    PASS reset X: out_ready 1, no X or Z in 490 core and 119 reg samples, 5 reads, scan_out unjudged, routed
    PASS reset bypass: test_mode 1, 17 checks, no X or Z in 573 core and 139 reg samples, scan_out unjudged, routed
    PASS spares: 36 groups, 47.2 um2, worst site 12.21 um from a group, 3 on reg_clk
    PASS macro reads: 12 runs, every macro read only for a valid window
    PASS equiv: final.v equals the RTL, proved in 16 s
    PASS abstract: 0 findings, 181709 bytes
    PASS abstract compare: build/lp/abstract/bridgton_ess.lef has the outline and pins of build/lp/abstract_3_1/bridgton_ess.lef
    PASS power units: 31 units, instances 12.576 mW and macros 34.000 mW give power_mw 46.576 mW
    lp-checks: all passed

5 Hand-off
==========

``make handoff -j 2`` wrote the 15 views of release 4.0 into build/handoff
from the passed release run of bridgton_ess_compact_lp and read each back.
The manifest names release 4.0, the run build/signoff/bridgton_ess_compact_lp
with verdict PASS and the release flag, and commit b5d06bd with a clean
work tree; its DEF, netlist and GDS have the sha256 sums of section 2. The
SDC read-back gave the sign-off's worst and port slacks within 1 ps. The
timing models differ from the flat block by at most 2.96 ps (port timing and
clock arcs, scan_out at SS) and 3.03 ps (clock pins, core_clk's latest
insertion at FF), with pin capacitances within 0.018% and transition limits
within 0.001 ps, against limits of 5 ps, 1% and 1 ps (3.1 in the same run:
2.04 ps, 1.52 ps, 0.011% and 0.001 ps). ``make lp-abstract-compare``, which
the 4.0 hand-off runs, cut the 3.1 abstract from the 3.1 final DEF and found
the 4.0 abstract equal to it in outline and pins:

::

    PASS abstract outline: MACRO bridgton_ess, CLASS BLOCK, ORIGIN 0 0, SIZE 154.656 BY 96.66, SYMMETRY X Y, no SITE
    PASS abstract pin names: the same 168 pins
    PASS abstract pin shapes: DIRECTION, USE and port rectangles of every pin equal (277 rectangles)
    PASS abstract compare: build/lp/abstract/bridgton_ess.lef has the outline and pins of build/lp/abstract_3_1/bridgton_ess.lef

``make handoff RELEASE=3.1``, ``RELEASE=3.0``, ``RELEASE=2.0``,
``RELEASE=1.1`` and ``RELEASE=1.0`` wrote the views of the earlier layouts
into build/handoff-3.1, build/handoff-3.0, build/handoff-2.0,
build/handoff-1.1 and build/handoff-1.0 at the same commit, each with a
passing view check, a passing model check and a manifest that names its
release, its release run and commit b5d06bd with a clean work tree; 3.1's
abstract was again equal to 3.0's in outline and pins. The six hand-offs
ran side by side, each starting once its layout's sign-off had passed.

6 Timing models against release 3.1
===================================

``make lp-models-compare`` compared the functional models of the 3.1 and
4.0 hand-offs of this run at SS, TT and FF. The integration notes, section
15.3, give the whole table. At SS:

::

    == func SS
    figure                                       which                         3.1        4.0   change
    core_clk insertion                           maximum                     284.0      309.5    +25.5
    core_clk insertion                           minimum                     199.8      208.7     +8.9
    framer stream, clock to output               largest at core_clk         853.5      935.1    +81.6
    framer stream, hold                          largest at core_clk         153.0      178.3    +25.2
    framer stream, setup                         largest at core_clk         333.3      311.6    -21.7
    label stream, clock to output                largest at core_clk         872.2      937.9    +65.7
    label stream, hold                           largest at core_clk         146.1      162.8    +16.7
    label stream, setup                          largest at core_clk         242.9      291.7    +48.7
    reg_clk insertion                            maximum                     149.1      151.1     +2.0
    reg_clk insertion                            minimum                      89.2       88.0     -1.1
    register port, clock to output               largest at reg_clk          806.1      913.9   +107.7
    register port, hold                          largest at reg_clk           79.0       83.7     +4.7
    register port, setup                         largest at reg_clk          724.1      781.0    +56.9
    test, clock to output                        largest at core_clk         903.0      903.4     +0.4
    test, clock to output                        largest at reg_clk          580.7      640.8    +60.0
    test, hold                                   largest at core_clk         183.6      187.9     +4.3
    test, hold                                   largest at reg_clk           65.4       67.6     +2.2
    test, setup                                  largest at core_clk          52.2       40.0    -12.1
    test, setup                                  largest at reg_clk           86.3       90.0     +3.8

The clock-to-output and setup arcs that grow most start at the reset
synchronizers (in_ready, out_valid, cfg_ack) or end behind out_ready, on
paths with setup slack whose cells the RVT recovery moved to RVT. Every port
keeps the budget of the 4.0 hand-off SDCs in the flat timing view at SS, TT
and FF.

7 Continuous integration
========================

``bash .ci/run`` (``make ci``) passed from a new clone at b5d06bd beside a
copy of the lock folder, with an empty HOME and CI=true, in 587 s
(10 minutes), after the release run and its hand-offs had ended. Its six
lanes ran side by side and took the following times.

=========================================================== ===========
Lane                                                        Elapsed
=========================================================== ===========
1.0 flow through placement, proof, early sign-off, 1.0      454 s
route, 1.1 ECO stage and proof
140 GBd grade: function checks, placement, proof, early     439 s
sign-off
Compact derivative: function checks, placement with the     410 s
floorplan and spare checks, proof, early sign-off
4.0: lock, design and bench, placement with the floorplan   575 s
and spare checks, proof, early sign-off
1.0 function checks with coverage and mutants, macro read   507 s
check, model, views
1.1 and 3.1 function checks and model self-tests            520 s
=========================================================== ===========

The 4.0 lane binds. At 1dbd2eb, while the first release run built the
layouts on the same machine, CI passed in 782 s with the 4.0 lane at 763 s.

8 Not checked
=============

- The macros are black boxes with generated views, so macro timing, power
  and drop are estimates, as for the other layouts.
- DRC ran the flow's deck on the windows that the command samples. Stock-rule
  markers were not judged.
- The four-state reset check passes even with the counter gate's reset term
  removed, because an X on a gated clock acts as an edge; the bench catches
  that fault (signoff/lp/faults.toml). No drawn mutant touches the new gate
  enables.
