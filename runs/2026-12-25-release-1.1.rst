=============================
2026-12-25 release 1.1 run
=============================

1 Runs
======

Release 1.1 of ``bridgton_ess`` was built and signed off at commit f02b78a
(f02b78ad2442b1f708d3029dd28fddcb622a8747), from a new clone beside the
lock folder with a new build. One
``make signoff SIGNOFF_FLAGS=--release JOBS=8`` rebuilt the 1.0 layout from
synthesis, applied the patches of eco/eco1 to a copy, synthesized it as the
equivalence reference, ran the ECO stage on the routed 1.0 database, and
judged both layouts with the own sign-off scripts and the sign-off command.
``make handoff`` then wrote and checked the views of release 1.1.

.. image:: 2026-12-25-release-1.1/layout.png

The runs and their elapsed times are given in the following table.

================================ ======== ==============================================
Command                          Elapsed  Result
================================ ======== ==============================================
make signoff, --release, JOBS=8  7,913 s  SIGNOFF PASS on both configurations, every own
                                          script passed
make handoff, -j 3               877 s    every view of 1.1 written and checked, manifest
                                          of 15 views, work tree clean
================================ ======== ==============================================

The longest own check was the macro read check of release 1.1, 35 minutes,
most of it one single-threaded compile of the testbench with the macro read
monitor (10 minutes for that of release 1.0).

The verdicts of the two configurations were:

::

    signoff-scripts: all passed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       19 of 19 items passed, 958 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    eco-checks: all passed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 759 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    make signoff exit 0 after 7913 s

2 Kit and layout files
======================

The machine's kit SLVT cell layout is the installed release (2,058,240
bytes, sha256 f4f46782dae2c037b242fac2cfc2a226b991993933af0ccf182891c0f87aa27a),
as ``make kit-gds`` reported at the start of the run. Release 1.0's GDS
merge, DRC and LVS had used a rebuilt copy of that file. This run rebuilt
and signed off the 1.0 layout with the installed file, so that condition of
release 1.0 is settled.

The final files of both layouts had the sha256 sums in the following table.
The 1.0 files are byte for byte those of the main checkout's build of the
same day, and the 1.0 GDS is the one that the 1.0 release manifest lists
(bfec665735e4c1154d3336c3a5e9bf48...); the 1.0 release record gives no sum
for the DEF and netlist, but states that its builds were byte for byte the
layout of commit b649dfd.

======== =========== ================================================================
Layout   File        sha256
======== =========== ================================================================
1.0      final.def   4d6e26b54396cd7c34131b73e15a2a197240542f915fb415235f5ad8bae25b87
1.0      final.v     f5410869f7d47a17c3e907d4b487abc7feb4d68d572650c8ff0b14a4ded4bf63
1.0      final.gds   bfec665735e4c1154d3336c3a5e9bf48dbaf72b002bd6f5c34f1e96420dc4f43
1.1      final.def   d0e2e840cc3dd463127f289a258acea18db5df428309471118c4ab4e521af07c
1.1      final.v     84299289d5b3eb3d7369f730e29df5cc043b1c0a196739acea23dcd891f047a5
1.1      final.gds   8a006d5a8602ed76440000ee5ad3f60ebed2e3c9a6fcda15e2a8b469064baddf
======== =========== ================================================================

3 Results
=========

The main figures of both configurations in this run are given in the
following table, with those of the 1.0 release run.

=================================== ============== ============== ============== ===============
Figure                              1.0, 4de42a2   1.0, this run  1.1, this run  Limit
=================================== ============== ============== ============== ===============
Setup slack, func SS                +33.6 ps       +33.6 ps       +33.6 ps       >= 0
Setup slack, shift SS               +176.3 ps      +176.3 ps      +176.3 ps      >= 0
Hold slack, func and shift FF       +6.4 ps        +6.4 ps        +6.4 ps        >= 0
Hold slack, func SS                 +27.1 ps       +27.1 ps       +27.1 ps       >= 0
Power, workload at SS               49.2 mW        49.2 mW        49.3 mW        estimate
Static drop, worst rail, SS         1.95%          1.95%          1.95%          3%
Die area                            18,291 um2     18,291 um2     18,291 um2     18,200-18,300
Synthesized cells                   25,705         25,705         26,023 (ref.)  52,000
Placed cells                        29,735         29,735         29,737         report
SLVT share                          10.6%          10.6%          10.6%          32%
Coverage, lines and branches        100%, 100%     100%, 100%     100%, 100%     90%
Mutants, all and control            29/30, 20/20   29/30, 20/20   29/30, 20/20   26/30, 14/20
Faults caught                       18 of 18       19 of 19       2 of 2         all
Checks passed                       30             30             31             all
=================================== ============== ============== ============== ===============

The ECO's frozen figures and its timing before and after, with the worst
paths that it touches, are in the ECO run record (2026-12-25-eco1).

4 Own sign-off scripts
======================

Every own script passed on both layouts. The lines for the ECO layout were:

::

    PASS slvt share: 10.6% of 29737 logic cells in final.def (limit 32%)
    PASS layers: 0 findings on M8 M9 V7 V8; DEF final.def, 629768 wires and pins, 326508 vias read
    PASS floorplan: final.def, 31 passed, 0 failed
    PASS clock tree: final.def func SS: core_clk skew 15.3 ps insertion 216.4-231.7 ps; reg_clk skew 9.6 ps
    PASS scan shift: 8 chains, 4454 flip-flops, lengths 618 619 619 618 619 619 619 123, 1366 cycles at 10.0 ns
    PASS reset bypass: test_mode 1, 17 checks, no X or Z in 577 core and 139 reg samples, scan_out unjudged, routed
    PASS macro reads: 11 runs, every macro read only for a valid window
    PASS equiv: final.v equals the RTL, proved in 16 s
    model-check: 7 passed, 0 failed
    eco-checks: all passed

The clock tree figures of the ECO layout equal those of the 1.0 layout at
every corner and mode. The four-state reset check and the reset bypass test
now run on the routed netlist as well as the RTL and the synthesized netlist,
on both layouts. The equivalence proof is the equivalence tool's, of the ECO
netlist against the patched RTL, and the model check runs the patched
model's table write items after the silent-drop fault has failed them.

5 More draws of DRC and mutants
===============================

The sign-off command checks DRC on 40 of the die's 198 windows and draws 30
mutants over all modules and 20 more in control logic. Each was run again on
the 1.1 layout with five other seeds, each with its own output folder, in
the main checkout's build, whose ECO files are byte for byte those of this
run. DRC was run on seeds 2 and 3 together with a first mutant draw, and on
seeds 4 to 6 alone. The mutant draws were all repeated with the final 1.1
testbench (commit 260ac46). Seed 0 is the default draw of the release run.
The results are given in the following table.

====== ============================ ============= ============== ================
Seed   DRC                          Not judged    Mutants, all   Mutants, control
====== ============================ ============= ============== ================
0      pass, 0 violations, 1,083 s  66,851, 15    29 of 30       20 of 20
2      pass, 0 violations, 908 s    69,604, 14    29 of 30       20 of 20
3      pass, 0 violations, 804 s    67,025, 13    28 of 30       20 of 20
4      pass, 0 violations, 832 s    68,010, 13    29 of 30       20 of 20
5      pass, 0 violations, 764 s    68,025, 15    28 of 30       17 of 20
6      pass, 0 violations, 700 s    69,308, 13    29 of 30       19 of 20
====== ============================ ============= ============== ================

The "not judged" column gives the markers and rules that stock blocks break
too, which the command does not judge. Each draw checked 40 windows. The
reports do not name the windows, so the number of distinct windows checked
over all six draws is not known.

The survivors of the other draws are listed below with the reason that no
test catches them. The first draws of seeds 2 to 6, against the first 1.1
testbench, left nine more survivors (a stage 8 count mantissa bit, the
acknowledge synchronizer's reset value, parity fields of stage 0 and 2 and
of threshold macro 2, counter 14's saturation compare, the answered flag's
hold, a stage 13 mantissa bit and the read data's source in a held cycle),
which the stronger parity, workload, register reset and register port tests
of commit 260ac46 catch.

============================================= =====================================================
Survivor (seed)                               Reason
============================================= =====================================================
stall_control '!rst' stuck, stage 0 run (2,   Changes only one stage 0 read in the first reset
5)                                            cycle, whose result the reset discards
sync_bit reset lost, pause synchronizer (3)   Shortens a drained pulse in core_clk after a core
                                              reset, seen in reg_clk only by clock phase
stage 8 index[16], stage 9 out_index[23]      The index after stage 8 is below 2^14 for tables
stuck at 0 (3, 5)                             built as the specification requires
reset_sync '!rst_n' stuck, acknowledge        The acknowledge is already low when the 4-cycle
synchronizer (4)                              minimum reset ends
threshold macro 3 write clock inverted (5)    Write enable, address and data are held for the
                                              whole cycle, so the same word is stored
formatter window[2] inverted (6)              The window count still returns to 0 every eighth
                                              window, and only window 0 (out_sob) is used
core_access perform and acknowledge terms     Move the core-side action within the same request;
(5, 6, three mutants)                         not shown to be invisible, and not caught
============================================= =====================================================

The last row is a weakness of the testbench: a test that measures the
cycle of each error counter clear against the counts during traffic would
need a cycle-accurate model of the pipeline, which the testbench does not
have.

6 Hand-off views
================

``make handoff`` wrote the views of release 1.1 into build/handoff from the
1.1 configuration's run, after checking that every input that its report
lists is unchanged. The manifest reads:

::

    Release        1.1
    Sign-off run   build/signoff/bridgton_ess-eco1, verdict PASS, release true
    Commit         f02b78ad2442b1f708d3029dd28fddcb622a8747, work tree clean
    View check     PASS handoff
    asap7sc7p5t_28_SL_220121a.gds equals the kit's file as shipped

The six timing models were compared with the flat netlist and SPEF in full
for the first time: every port's worst path, every clock arc by edge, the
clock pins' insertion delay, pulse widths and least period, and every
input's pin capacitance and transition limit. The worst figures over the
three corners and both modes are given in the following table.

================ =================== ================================ ======
Comparison       Figures a view      Worst                            Limit
================ =================== ================================ ======
Port timing      320 func, 330 shift +1.292 ps, scan_out[6], SS       5 ps
Clock arcs       640 func, 648 shift +1.292 ps, scan_out[6] fall, SS  5 ps
Clock pins       14                  -1.179 ps, core_clk pulse high   5 ps
Pin capacitance  180                 +0.016%, cfg_wdata[1], FF        1%
Transition limit 90                  -0.001 ps, cfg_addr[5], TT       1 ps
================ =================== ================================ ======

Each comparison fails on a damaged copy of a model (make
handoff-timing-faults). The hand-off SDCs read back gave the sign-off's
worst setup and hold slack within 0.001 ps in both modes at all three
corners. The abstract differs from that of release 1.0 only in a few merged
obstruction rectangles beside the new cells; its outline and pins are the
same.

7 Not checked
=============

The macros are black boxes with generated views, so their timing, power and
drop are estimates. DRC samples windows, and the union of the windows that
the draws checked is not known. The timing models are compared at the
constraints' one drive and load.
