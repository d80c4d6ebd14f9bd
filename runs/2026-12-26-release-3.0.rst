=============================
2026-12-26 release 3.0 run
=============================

1 Runs
======

Release 3.0 of ``bridgton_ess`` adds the compact derivative,
``bridgton_ess_compact``. It was built and signed off at commit fd24f72
(fd24f72a13f3344322d03959b3424ca4d849112c), from a new clone beside the lock
folder with a new build and an empty HOME. One
``make signoff SIGNOFF_FLAGS=--release JOBS=8`` rebuilt the 1.0 layout from
synthesis, the 1.1 ECO on it, the 140 GBd grade and the compact derivative
from their patched sources, checked the 1.0, 1.1 and 2.0 final files against
the release 2.0 record, and then judged the four layouts side by side, each
with its own sign-off scripts and the sign-off command with the release
bars. ``make handoff`` then wrote and checked the views of release 3.0, and
``RELEASE=2.0``, ``1.1`` and ``1.0`` those of the earlier layouts.

.. image:: 2026-12-26-release-3.0/layout.png

The runs and their elapsed times are given in the following table.

================================== ======== ============================================
Command                            Elapsed  Result
================================== ======== ============================================
make signoff, --release, JOBS=8    4,942 s  SIGNOFF PASS on all four configurations,
                                            every own script passed, exit 0
make handoff, -j 3 (release 3.0)   640 s    every view of 3.0 written and checked,
                                            manifest of 15 views, work tree clean
make handoff RELEASE=1.1, -j 2     1,010 s  views of 1.1 written and checked
make handoff RELEASE=1.0, -j 2     977 s    views of 1.0 written and checked
make handoff RELEASE=2.0, -j 2     931 s    views of 2.0 written and checked
================================== ======== ============================================

The layouts were built one after the other in about twelve minutes, and the
four sign-offs then ran side by side with four jobs each. The longest chain
was the 140 GBd grade's, whose faults took 1,048 s. The handoff of 3.0 ran
while the 140 GBd grade's sign-off was still running, and the three others
after it.

The verdicts of the four configurations were:

::

    PASS release sums: the 1.0, 1.1 and 2.0 final DEF, netlist and GDS equal the release 2.0 record
    == 1.0
    signoff-scripts: all passed
    PASS  faults       19 of 19 items passed, 663 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 1.1
    eco-checks: all passed
    PASS  faults       2 of 2 items passed, 559 s
    SIGNOFF PASS bridgton_ess-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    == 2.0
    grade-checks: all passed
    PASS  faults       13 of 13 items passed, 1048 s
    SIGNOFF PASS bridgton_ess_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.0
    compact-checks: all passed
    PASS  faults       21 of 21 items passed, 512 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check of every configuration passed with 19 of 19 figures
within 2% of runs/signoff.csv.

2 Layout files
==============

The final files of the four layouts had the sha256 sums in the following
table. Those of 1.0, 1.1 and 2.0 equal the release 2.0 record, as ``make
release-sums`` checked at the start of the run, and those of the compact
derivative equal the files of the recorded sign-off run at 18fc89f.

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
======== =========== ================================================================

3 Results
=========

The main figures of the four configurations in this run are given in the
following table.

=================================== ============== ============== ============== ============== ===============
Figure                              1.0            1.1            2.0, 140 GBd   3.0, compact   Limit
=================================== ============== ============== ============== ============== ===============
Setup slack, func SS                +33.6 ps       +33.6 ps       +27.4 ps       +38.4 ps       >= 0
Setup slack, shift SS               +176.3 ps      +176.3 ps      +163.3 ps      +118.4 ps      >= 0
Hold slack, func and shift FF       +6.4 ps        +6.4 ps        +6.7 ps        +8.0 ps        >= 0
Hold slack, func SS                 +27.1 ps       +27.1 ps       +23.9 ps       +26.0 ps       >= 0
Period of core_clk                  0.984 ns       0.984 ns       0.914 ns       0.984 ns       limits
Power, workload at SS               49.2 mW        49.3 mW        53.1 mW        48.6 mW        estimate
Static drop, worst rail, SS         1.95%          1.95%          1.98%          1.93%          3%
Die area                            18,291 um2     18,291 um2     18,291 um2     14,949 um2     see note
Synthesized cells                   25,705         26,023 (ref.)  25,572         24,829         52,000
Placed cells                        29,735         29,737         29,756         28,940         report
SLVT share                          10.6%          10.6%          7.9%           6.8%           32%
Coverage, lines and branches        100%, 100%     100%, 100%     100%, 100%     100%, 100%     90%
Mutants, all and control            29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20   26/30, 14/20
Faults caught                       19 of 19       2 of 2         13 of 13       21 of 21       all
Checks passed                       30             31             30             30             all
=================================== ============== ============== ============== ============== ===============

The die area's goal is 18,200 to 18,300 um2 for the 1.x and 2.0 layouts and
14,300 to 15,300 um2 for the compact derivative, each in its locked limits.
The compact derivative's worst setup path is the crossing from the register
block's counter select to the core's access response under the 984 ps
bound, and its mutant survivor is the idle read of threshold word 0, as in
the other layouts, which ``make compact-signoff-reads`` catches.

4 Own sign-off scripts of the compact derivative
================================================

Every own script passed on the four layouts. The lines of the compact
derivative were:

::

    PASS slvt share: 6.8% of 28940 logic cells in final.def (limit 32%)
    PASS layers: 0 findings on M8 M9 V7 V8; DEF final.def, 612687 wires and pins, 314430 vias read; GDS final.gds, layers 75/* 80/* 85/* 90/* sought in 39 layers, 233 cells
    PASS floorplan: final.def, 38 passed, 0 failed
    PASS clock tree: final.def func SS: core_clk skew 15.9 ps insertion 225.6-241.5 ps; reg_clk skew 4.3 ps insertion 107.4-111.7 ps
    PASS clock tree: final.def func FF: core_clk skew 13.6 ps insertion 127.1-140.7 ps; reg_clk skew 3.6 ps insertion 62.3-65.9 ps
    PASS scan shift: 8 chains, 5018 flip-flops, lengths 698 699 699 699 699 699 699 126, 1526 cycles at 10.0 ns
    PASS reset X: out_ready 0, no X or Z in 490 core and 119 reg samples, 5 reads, scan_out unjudged, routed
    PASS reset bypass: test_mode 1, 17 checks, no X or Z in 573 core and 139 reg samples, scan_out unjudged, routed
    PASS spares: 36 groups, 47.2 um2, worst site 12.21 um from a group, 3 on reg_clk
    PASS macro reads: 11 runs, every macro read only for a valid window
    PASS equiv: final.v equals the RTL, proved in 14 s

The reset checks passed on the RTL, the synthesized and the routed netlist,
with out_ready at 0 and 1, and the clock checks at SS, TT and FF in both
modes.

5 Hand-off
==========

``make handoff`` wrote the 15 views of release 3.0 into build/handoff from
the compact derivative's passed release run and read each back. The
manifest names release 3.0, the run build/signoff/bridgton_ess_compact with
verdict PASS and the release flag, and commit fd24f72 with a clean work
tree. The timing models differ from the flat block by at most 1.89 ps (clock
arcs), 1.87 ps (port timing) and 1.52 ps (clock pins), with pin
capacitances within 0.011% and transition limits within 0.001 ps, against
limits of 5 ps, 1% and 1 ps. The abstract has 166 signal and 2 supply pins
on the derivative's own outline.
``make handoff RELEASE=2.0``, ``RELEASE=1.1`` and ``RELEASE=1.0`` wrote the
views of the earlier layouts into build/handoff-2.0, build/handoff-1.1 and
build/handoff-1.0 at the same commit, each with a passing view check, a
passing model check and a manifest that names its release, its release run
and commit fd24f72 with a clean work tree.

6 Records for a metal-only change
=================================

The placed spare groups are listed in 2026-12-26-release-3.0/spares.txt, a
copy of the list that the floorplan wrote in this run. The layer inventory
of the final GDS, with a digest of every layer and one over the base layers
and the cells' places, is 2026-12-26-release-3.0/gds_layers.txt, which
scripts/handoff/gds_layers.py wrote from this run's GDS (``make
compact-gds-layers`` writes it for a build). The script of this run hashed
each layer per cell definition and folded every top instance, vias
included, into the base digest (e4836f99...), so a new via was missed on its
own layer and moved the base digest. For release 3.1 the script was mended
to hash the wiring layers as placed in the top cell and to keep only cell
and macro instances in the base digest, and the inventory in this folder
was written again with it from the byte-equal 3.0 GDS (sha256 8b849bbb...).
Its last line is:

::

    base layers digest: ab8a6294d9e00857cde588701868edc032654c2d40300900b922859705ee259b

A metal-only change must leave that digest as it is. The base layers are
every layer other than M1 to M7 and V1 to V6, V0 included.

7 Continuous integration
========================

``bash .ci/run`` (``make ci``) passed from a clean clone beside a copy of the
lock folder, with an empty HOME and CI=true, at commit b0f0585, whose make
files, scripts and configurations are those of the release commit with the
GDS layer inventory and picture targets added. It took 1,624 s (27 minutes)
while this release run used the same machine. The parts ended at the
following times after the start, read from the build's file times.

=========================================================== ===========
Part                                                        Ended at
=========================================================== ===========
Packages, 1.0 function checks                               202 s
Macro read check, model, view checks                        405 s
1.0 synthesis, placement, floorplan check, equivalence,     549 s
early sign-off
Release 1.1: function checks, model, 1.0 route, ECO stage,  935 s
ECO equivalence
140 GBd grade: function checks, placement, equivalence,     1,256 s
early sign-off
Compact derivative: function checks (1,451 s), synthesis    1,624 s
and placement with the floorplan check (1,486 s), spare
check (1,510 s), equivalence of the placed netlist
(1,523 s), early sign-off
=========================================================== ===========

A second clean-clone run at commit 478b1d7, the head after the release
records, passed in 1,719 s (29 minutes) with the machine otherwise idle.
Its compact part ran from 1,342 s (the 140 GBd grade's early sign-off
done) to 1,719 s, so the four layouts' function checks and flows through
placement take most of the time, one after the other. Both runs are over
the 20 minutes that CI aims at and under 30.

8 Not checked
=============

- The macros are black boxes with generated views, so the compact
  derivative's macro timing, power and drop are estimates, as for the other
  layouts.
- DRC ran the flow's deck on 36 of the compact die's 160 windows, as the
  command samples them. Stock-rule markers were not judged.
- Two rules of the compact floorplan check had no fault in this run: a
  channel closed at both ends, and the utilization ceiling at the floorplan
  stage. Both got one with release 3.1.
