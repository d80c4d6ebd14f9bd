=============================
2026-12-26 release 3.1 run
=============================

1 Runs
======

Release 3.1 of ``bridgton_ess`` is the metal-only ECO of the compact
derivative, ``bridgton_ess_compact-eco2``. It was built and signed off at
commit a07e113 (a07e11316e2a4e07cf3e72da4a27f24255a2e881), from a new clone beside the lock folder with
a new build and an empty HOME. One ``make signoff SIGNOFF_FLAGS=--release
JOBS=8`` rebuilt the 1.0 layout from synthesis, the 1.1 ECO on it, the
140 GBd grade, the compact derivative and the release 3.1 ECO stage on the
compact routed database, checked the 1.0, 1.1, 2.0 and 3.0 final files
against the release 3.0 record, and then judged the five layouts side by
side, each with its own sign-off scripts and the sign-off command with the
release bars at three jobs. ``make handoff`` then wrote and checked the
views of release 3.1 and compared its abstract with the 3.0 abstract, and
``RELEASE=3.0``, ``2.0``, ``1.1`` and ``1.0`` wrote those of the earlier
layouts, all five side by side.

.. image:: 2026-12-26-release-3.1/layout.png

The runs and their elapsed times are given in the following table.

=================================== ======== ============================================
Command                             Elapsed  Result
=================================== ======== ============================================
make signoff, --release, JOBS=8     6,262 s  SIGNOFF PASS on all five configurations,
                                             every own script passed, exit 0
make handoff, -j 2 (release 3.1)    1,604 s  every view of 3.1 written and checked,
                                             abstract equal to 3.0's in outline and pins
make handoff RELEASE=3.0            2,102 s  views of 3.0 written and checked
make handoff RELEASE=2.0            1,999 s  views of 2.0 written and checked
make handoff RELEASE=1.1            2,320 s  views of 1.1 written and checked
make handoff RELEASE=1.0            2,488 s  views of 1.0 written and checked
=================================== ======== ============================================

The five layouts were built one after the other in about 20 minutes, the
release 3.1 ECO stage in under a minute of it, and the five sign-offs then
ran side by side with three jobs each.

A first release run at commit 8cc43db, from its own new clone, passed on
1.0, 1.1, 2.0 and 3.1 and failed on 3.0 alone, in the faults check (23 of
24): the new fault compact_spares_used_output_open wrote a list of used
spares in its build step, so the check without the fault read no list and
failed (``FAIL spares: input could not be read: no list of used spares``).
The fault needs a layout that has such a list, so it moved to the release
3.1 configuration as eco2_spares_used_output_open (commit a07e113), and the
run above was started again from a new clone. The first run gave the same
final files and the same figures for the four layouts that passed.

The verdicts of the five configurations were:

::

    PASS release sums: the 1.0, 1.1, 2.0 and 3.0 final DEF, netlist and GDS equal the release 3.0 record
    == 1.0
    signoff-scripts: all passed
    PASS  faults       19 of 19 items passed, 894 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 1.1
    eco-checks: all passed
    PASS  faults       2 of 2 items passed, 796 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    == 2.0
    grade-checks: all passed
    PASS  faults       13 of 13 items passed, 1279 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.0
    compact-checks: all passed
    PASS  faults       23 of 23 items passed, 598 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.1
    eco2-checks: all passed
    PASS  faults       7 of 7 items passed, 1026 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess_compact-eco2: 31 passed; not applicable: antenna, rebuilt, levels

2 Layout files
==============

The final files of the five layouts had the sha256 sums in the following
table. Those of 1.0, 1.1, 2.0 and 3.0 equal the release 3.0 record
(signoff/release_3_0.sha256), and those of 3.1 equal the ones of the ECO
stage's development runs (runs/2026-12-26-eco2).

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
======== =========== ================================================================

3 Results
=========

The main figures of the five configurations in this run are given in the
following table.

=================================== ============== ============== ============== ============== ============== ===============
Figure                              1.0            1.1            2.0, 140 GBd   3.0, compact   3.1, ECO       Limit
=================================== ============== ============== ============== ============== ============== ===============
Setup slack, func SS                +33.6 ps       +33.6 ps       +27.4 ps       +38.4 ps       +38.4 ps       >= 0
Setup slack, shift SS               +176.3 ps      +176.3 ps      +163.3 ps      +118.4 ps      +117.5 ps      >= 0
Hold slack, func and shift FF       +6.4 ps        +6.4 ps        +6.7 ps        +8.0 ps        +7.9 ps        >= 0
Hold slack, func SS                 +27.1 ps       +27.1 ps       +23.9 ps       +26.0 ps       +26.0 ps       >= 0
Period of core_clk                  0.984 ns       0.984 ns       0.914 ns       0.984 ns       0.984 ns       limits
Power, workload at SS               49.2 mW        49.3 mW        53.1 mW        48.6 mW        48.6 mW        estimate
Static drop, worst rail, SS         1.95%          1.95%          1.98%          1.93%          1.93%          3%
Die area                            18,291 um2     18,291 um2     18,291 um2     14,949 um2     14,949 um2     see note
Synthesized cells                   25,705         26,023         25,572         24,829         24,731         52,000
Placed cells                        29,735         29,737         29,756         28,940         28,940         report
Coverage, lines and branches        100%, 100%     100%, 100%     100%, 100%     100%, 100%     100%, 100%     90%
Mutants, all and control            29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20   29/30, 20/20   26/30, 14/20
Faults caught                       19 of 19       2 of 2         13 of 13       23 of 23       7 of 7         all
Checks passed                       30             31             30             30             31             all
=================================== ============== ============== ============== ============== ============== ===============

The die area's goal is 18,200 to 18,300 um2 for the 1.x and 2.0 layouts and
14,300 to 15,300 um2 for the compact layouts, each in its locked limits.
Release 3.1's synthesized cells are those of the patched RTL, the reference
of its equiv check; its layout keeps the 3.0 cells. Its frozen check gave
cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 26, against goals of 0, 0, 0, 0 and 26, and kept ports, pins,
pin order, outline, clock tree, placement, base layers, M7 and V6. The
mutant survivor of every configuration is the idle read of threshold word
0, which the own macro read check catches.

4 Own sign-off scripts of release 3.1
=====================================

Every own script passed on the five layouts. The lines of release 3.1 were:

::

    PASS slvt share: 6.8% of 28940 logic cells in final.def (limit 32%)
    PASS layers: 0 findings on M8 M9 V7 V8; DEF final.def, 613082 wires and pins, 314623 vias read; GDS final.gds, layers 75/* 80/* 85/* 90/* sought in 39 layers, 233 cells
    PASS floorplan: final.def, 38 passed, 0 failed
    PASS clock tree: final.def func SS: core_clk skew 15.9 ps insertion 225.6-241.5 ps; reg_clk skew 4.2 ps insertion 107.5-111.7 ps
    PASS clock tree: final.def func FF: core_clk skew 13.6 ps insertion 127.1-140.7 ps; reg_clk skew 3.6 ps insertion 62.3-65.9 ps
    PASS scan shift: 8 chains, 5018 flip-flops, lengths 698 699 699 699 699 699 699 126, 1526 cycles at 10.0 ns
    PASS reset X: out_ready 0, no X or Z in 490 core and 119 reg samples, 5 reads, scan_out unjudged, routed
    PASS reset X: out_ready 1, no X or Z in 490 core and 119 reg samples, 5 reads, scan_out unjudged, routed
    PASS reset bypass: test_mode 1, 17 checks, no X or Z in 573 core and 139 reg samples, scan_out unjudged, routed
    PASS spares: 36 groups, 47.2 um2, worst site 12.21 um from a group, 3 on reg_clk, 14 of 360 spares used
    PASS macro reads: 12 runs, every macro read only for a valid window
    PASS equiv: final.v equals the RTL, proved in 10 s
    model-check: 7 passed, 0 failed
    PASS GDS layers: base layers digest equal, wiring layers changed: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing
    eco2-checks: all passed

The reset checks passed on the RTL, the synthesized netlist of the patched
RTL and the ECO netlist, with out_ready at 0 and 1, and the clock checks at
SS, TT and FF in both modes. Scan chain 7 shifts through the used spare
flip-flop with its 3.0 length.

5 GDS layers against release 3.0
================================

``make eco2-gds-compare`` compared the layer inventory of this run's 3.1 GDS
with the release 3.0 inventory (2026-12-26-release-3.0/gds_layers.txt),
which the same script wrote from the byte-equal 3.0 GDS:

::

    PASS GDS layers: base layers digest equal, wiring layers changed: M1 drawing, M2 drawing,
    V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing,
    V5 drawing, M6 drawing

The base layers digest is ab8a6294... in both, over every layer other than
M1 to M7 and V1 to V6 (V0 included) and the places of the 103,466 cell and
macro instances. M7, V6 and the pin and label layers are unchanged. The
inventory of 3.1 is 2026-12-26-release-3.1/gds_layers.txt.

6 Hand-off
==========

``make handoff`` wrote the 15 views of release 3.1 into build/handoff from
the passed release run of bridgton_ess_compact-eco2 and read each back. The
manifest names release 3.1, the run build/signoff/bridgton_ess_compact-eco2
with verdict PASS and the release flag, and commit a07e113 with a clean work
tree. The timing models differ from the flat block by at most 2.04 ps (port
timing and clock arcs) and 1.52 ps (clock pins), with pin capacitances
within 0.011% and transition limits within 0.001 ps, against limits of
5 ps, 1% and 1 ps. ``make eco2-abstract-compare``, which the 3.1 hand-off
runs, found the 3.1 abstract equal to the 3.0 abstract in outline and pins:

::

    PASS abstract outline: MACRO bridgton_ess, CLASS BLOCK, ORIGIN 0 0, SIZE 154.656 BY 96.66, SYMMETRY X Y, no SITE
    PASS abstract pin names: the same 168 pins
    PASS abstract pin shapes: DIRECTION, USE and port rectangles of every pin equal (277 rectangles)
    PASS abstract compare: build/eco2/abstract/bridgton_ess.lef has the outline and pins of build/compact/abstract/bridgton_ess.lef

``make handoff RELEASE=3.0``, ``RELEASE=2.0``, ``RELEASE=1.1`` and
``RELEASE=1.0`` wrote the views of the earlier layouts into
build/handoff-3.0, build/handoff-2.0, build/handoff-1.1 and
build/handoff-1.0 at the same commit, each with a passing view check, a
passing model check and a manifest that names its release, its release run
and commit a07e113 with a clean work tree. The five hand-offs ran side by
side, each starting once its layout's sign-off had passed.

7 Continuous integration
========================

``bash .ci/run`` (``make ci``) passed from a clean clone beside a copy of
the lock folder, with an empty HOME and CI=true, at commit 8cc43db, whose
make files and scripts are those of the release commit but for the moved
fault. It took 711 s (12 minutes) while the first release run rebuilt the
layouts on the same machine. The five lanes ran side by side after 17 s of
shared inputs and took the following times.

=========================================================== ===========
Lane                                                        Elapsed
=========================================================== ===========
1.0 flow through placement, proof, early sign-off, 1.0      588 s
route, 1.1 ECO stage and proof
140 GBd grade: function checks, placement, proof, early      541 s
sign-off
Compact derivative: function checks, placement with the      543 s
floorplan and spare checks, proof, early sign-off
1.0 function checks with coverage and mutants, macro read    642 s
check, model, views
1.1 and 3.1 function checks and model self-tests             694 s
=========================================================== ===========

An earlier clean-clone run at commit af8616e, with four lanes in which one
lane held all the function checks, passed in 1,467 s while other sign-off
runs used the machine, its function lane taking 1,441 s. Splitting that lane
brought CI under the 20 minutes that it aims at.

8 Not checked
=============

- The macros are black boxes with generated views, so macro timing, power
  and drop are estimates, as for the other layouts.
- DRC ran the flow's deck on the windows that the command samples. Stock-rule
  markers were not judged.
- The release 3.1 proof of the ECO netlist needs the spare flip-flop paired
  with the RTL register by name (runs/2026-12-26-eco2, section 4).
- The goals of the ECO configuration were written from the mapping of a
  dry run of the stage before the first ECO run, and committed 7 s after that
  run had started. They were not changed afterwards.
