=============================
2026-12-25 release 2.0 run
=============================

1 Runs
======

Release 2.0 of ``bridgton_ess`` adds the 140 GBd speed grade,
``bridgton_ess_140gbd``. It was built and signed off at commit b9c6c85 (b9c6c856f6cf198dcc379686f6ef910bbb3b2d13),
from a new clone beside the lock folder with a new build. One
``make signoff SIGNOFF_FLAGS=--release JOBS=8`` rebuilt the 1.0 layout from
synthesis, the 1.1 ECO on it and the speed grade from its patched sources,
checked the 1.0 and 1.1 final files against the release 1.1 record, and then
judged the three layouts side by side, each with its own sign-off scripts
and the sign-off command with the release bars. ``make handoff`` then wrote
and checked the views of release 2.0.

.. image:: 2026-12-25-release-2.0/layout.png

The runs and their elapsed times are given in the following table.

================================== ======== ============================================
Command                            Elapsed  Result
================================== ======== ============================================
make signoff, --release, JOBS=8    4,841 s  SIGNOFF PASS on all three configurations,
                                            every own script passed, exit 0
make handoff, -j 3 (release 2.0)   658 s    every view of 2.0 written and checked,
                                            manifest of 15 views, work tree clean
make handoff RELEASE=1.0, -j 2     1,228 s  views of 1.0 written and checked
make handoff RELEASE=1.1, -j 2     950 s    views of 1.1 written and checked
================================== ======== ============================================

The three sign-offs ran side by side with four jobs each. The longest chain
was the speed grade's: its own scripts, the abstract compare with release
1.1 and then the sign-off command, whose faults took 1,051 s.

The verdicts of the three configurations were:

::

    PASS release sums: the 1.0 and 1.1 final DEF, netlist and GDS equal the release 1.1 record
    == 1.0
    signoff-scripts: all passed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       19 of 19 items passed, 617 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 1.1
    eco-checks: all passed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 134 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 606 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    == 2.0
    grade-checks: all passed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1051 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2 First attempt
===============

The first release run, at commit 1764c44, passed 1.0 and 1.1 but failed the
speed grade: its own abstract compare found 152 signal pins moved along
their edges against release 1.1, and the fault of the insertion bound
printed the skew finding. The causes and fixes are in run record
2026-12-25-140gbd-route, section 4. The speed grade was built again with the
1.x pins, its timing, layout and power figures were recorded again
(b9c6c85), and this run was made from a new clone.

3 Layout files
==============

The final files of the three layouts had the sha256 sums in the following
table. Those of 1.0 and 1.1 equal the release 1.1 record, as ``make
release-sums`` checked at the start of the run.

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
======== =========== ================================================================

4 Results
=========

The main figures of the three configurations in this run are given in the
following table.

=================================== ============== ============== ============== ===============
Figure                              1.0            1.1            2.0, 140 GBd   Limit
=================================== ============== ============== ============== ===============
Setup slack, func SS                +33.6 ps       +33.6 ps       +27.4 ps       >= 0
Setup slack, shift SS               +176.3 ps      +176.3 ps      +163.3 ps      >= 0
Hold slack, func and shift FF       +6.4 ps        +6.4 ps        +6.7 ps        >= 0
Hold slack, func SS                 +27.1 ps       +27.1 ps       +23.9 ps       >= 0
Period of core_clk                  0.984 ns       0.984 ns       0.914 ns       limits
Power, workload at SS               49.2 mW        49.3 mW        53.1 mW        estimate
Static drop, worst rail, SS         1.95%          1.95%          1.98%          3%
Die area                            18,291 um2     18,291 um2     18,291 um2     18,200-18,300
Synthesized cells                   25,705         26,023 (ref.)  25,572         52,000
Placed cells                        29,735         29,737         29,756         report
SLVT share                          10.6%          10.6%          7.9%           32%
Coverage, lines and branches        100%, 100%     100%, 100%     100%, 100%     90%
Mutants, all and control            29/30, 20/20   29/30, 20/20   29/30, 20/20   26/30, 14/20
Faults caught                       19 of 19       2 of 2         13 of 13       all
Checks passed                       30             31             30             all
=================================== ============== ============== ============== ===============

5 Own sign-off scripts of the speed grade
=========================================

Every own script passed on the three layouts. The lines of the speed grade
were:

::

    PASS slvt share: 7.9% of 29756 logic cells in final.def (limit 32%)
    PASS layers: 0 findings on M8 M9 V7 V8; DEF final.def, 646867 wires and pins, 334188 vias read
    PASS floorplan: final.def, 31 passed, 0 failed
    PASS clock tree: final.def func SS: core_clk skew 35.9 ps insertion 220.3-256.2 ps; reg_clk skew 8.0 ps insertion 128.7-136.7 ps
    PASS clock tree: final.def func FF: core_clk skew 24.4 ps insertion 122.5-146.9 ps; reg_clk skew 6.0 ps insertion 74.9-80.9 ps
    PASS scan shift: 8 chains, 4982 flip-flops, lengths 694 694 694 694 694 694 695 123, 1518 cycles at 10.0 ns
    PASS reset X: out_ready 0, no X or Z in 497 core and 112 reg samples, 5 reads, scan_out unjudged, routed
    PASS reset bypass: test_mode 1, 17 checks, no X or Z in 586 core and 132 reg samples, scan_out unjudged, routed
    PASS macro reads: 11 runs, every macro read only for a valid window
    PASS equiv: final.v equals the RTL, proved in 11 s
    PASS abstract compare: build/140gbd/abstract/bridgton_ess.lef has the outline and pins of build/eco1/abstract/bridgton_ess.lef

The reset checks passed on the RTL, the synthesized and the routed netlist,
with out_ready at 0 and 1, and the clock checks at SS, TT and FF in both
modes. The own scripts of 1.0 and 1.1 passed as in release 1.1, with the
reset check's new rule for both resets together.

6 Hand-off
==========

``make handoff`` wrote the 15 views of release 2.0 into build/handoff from
the speed grade's passed release run and read each back. The manifest names
release 2.0, the run build/signoff/bridgton_ess_140gbd with verdict PASS and
the release flag, and commit b9c6c85 with a clean work tree. The timing
models differ from the flat block by at most 1.53 ps (clock arcs), 1.46 ps
(port timing) and 1.48 ps (clock pins), with pin capacitances within 0.014%
and transition limits within 0.001 ps, against limits of 5 ps, 1% and 1 ps.
The self-contained SDCs give the sign-off's worst slack within 0.002 ps.
``make handoff RELEASE=1.0`` and ``RELEASE=1.1`` wrote the views of the
1.016 GHz layouts into build/handoff-1.0 and build/handoff-1.1 at the same
commit, each with a passing view check and a manifest.

7 Continuous integration
========================

``bash .ci/run`` (``make ci``) passed from a clean clone beside a copy of the
lock folder, with an empty HOME, at commit 8bbeb80, whose make files,
scripts and configurations are those of the release commit. It took
1,330 s (22 minutes) while this release run used the same machine. The
parts ended at the following times after the start, read from the build's
file times.

=========================================================== ===========
Part                                                        Ended at
=========================================================== ===========
Packages, 1.0 function checks (lock, design, bench,         213 s
coverage, mutants)
Macro read check                                            321 s
Model self-test, view checks, 1.0 synthesis, placement,     558 s
floorplan check, equivalence, early sign-off
Release 1.1: function checks, model, 1.0 route, ECO stage,  996 s
ECO equivalence
140 GBd grade: function checks (1,161 s), synthesis and     1,330 s
placement with the floorplan check (1,196 s), equivalence
of the placed netlist (1,230 s), early sign-off
=========================================================== ===========

An earlier clean-clone run at commit ee9746d, before the testbench build was
moved to -O0 and while another sign-off ran, took 32 minutes.

8 Not checked
=============

- The macros are black boxes with generated views, so the speed grade's
  macro timing, power and drop are estimates, as for 1.x.
- DRC ran the flow's deck on 40 of the die's 198 windows in each of the
  three runs, as the command samples them. Stock-rule markers were not
  judged.
- The old and new RTL of the speed grade were compared only by scratch
  four-state simulations of the two changed modules, kept outside the
  repository (run record 2026-12-25-140gbd-rtl).
- The own clock check's skew of the speed grade (35.9 ps at SS, bound
  45.7 ps) includes the useful skew on the allocator's state registers.
- ``make handoff-timing-faults`` is not part of ``make handoff`` and was not
  run on the 2.0 views.
- The rule that core_rst_n stays low until reg_clk has risen twice when both
  resets are asserted together applies to the 1.x layouts too. Their
  released integration notes did not state it.
