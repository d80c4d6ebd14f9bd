==================================
2026-12-27 release 2.1 and 4.1 run
==================================

1 Runs
======

Releases 2.1 and 4.1 are the ECOs of ``bridgton_ess_140gbd`` and
``bridgton_ess_compact_lp`` that repair a core reset alone against the
register handshake (specification, section 18). They were built and signed
off at commit 8fc7528, from a new clone beside the lock folder with a new
build and an empty HOME. One ``make signoff SIGNOFF_FLAGS=--release JOBS=8``
rebuilt the six earlier layouts, ran the two ECO stages on the 2.0 and 4.0
routed databases, checked the eighteen final files of 1.0 to 4.0 against
the release 3.1 and 4.0 records, and then judged the eight layouts side by
side, each with its own sign-off scripts and the sign-off command with the
release bars at three jobs. Each hand-off started once its layout's
sign-off had passed, two at a time.

.. image:: 2026-12-27-release-4.1/layout.png

The picture is the routed 4.1 layout, drawn from a final DEF equal byte for
byte to that of this run (sha256 b665ed44...).

The runs and their elapsed times are given in the following table.

=================================== ======== ============================================
Command                             Elapsed  Result
=================================== ======== ============================================
make signoff, --release, JOBS=8     7,124 s  SIGNOFF PASS on all eight configurations,
                                             every own script passed, exit 0
make handoff, -j 2 (release 4.1)    1,025 s  every view of 4.1 written and checked,
                                             abstract equal to 4.0's in outline and pins
make handoff RELEASE=2.1            1,061 s  every view of 2.1 written and checked,
                                             abstract equal to 2.0's in outline and pins
make handoff RELEASE=4.0            982 s    views of 4.0 written and checked
make handoff RELEASE=2.0            691 s    views of 2.0 written and checked
make handoff RELEASE=3.1            1,179 s  views of 3.1 written and checked
make handoff RELEASE=3.0            1,145 s  views of 3.0 written and checked
make handoff RELEASE=1.1            914 s    views of 1.1 written and checked
make handoff RELEASE=1.0            1,384 s  views of 1.0 written and checked
make eco3-lp-models-compare         2 s      models of 4.0 and 4.1 compared at SS, TT, FF
make eco3-140gbd-models-compare     2 s      models of 2.0 and 2.1 compared at SS, TT, FF
=================================== ======== ============================================

The eight layouts were built one after the other in about 17 minutes, and
the eight sign-offs then ran side by side with three jobs each; the 4.0
lane, which runs its own power table first, ended last. CI from a new clone
at the same commit with an empty HOME passed in 1,013 s while this run
shared the machine, its seven lanes taking 450 to 999 s (the 2.1 and 4.1
lane the longest).

The verdicts of the eight configurations were:

::

    PASS release sums: the 1.0, 1.1, 2.0, 3.0 and 3.1 final DEF, netlist and GDS equal the release 3.1 record
    PASS release sums: the 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 final DEF, netlist and GDS equal the release 4.0 record
    == 1.0
    PASS  faults       19 of 19 items passed, 746 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 1.1
    eco-checks: all passed
    PASS  faults       2 of 2 items passed, 628 s
    SIGNOFF PASS bridgton_ess-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    == 2.0
    grade-checks: all passed
    PASS  faults       13 of 13 items passed, 1086 s
    SIGNOFF PASS bridgton_ess_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 2.1
    eco3-140gbd-checks: all passed
    PASS  faults       5 of 5 items passed, 845 s
    SIGNOFF PASS bridgton_ess_140gbd-eco3: 31 passed; not applicable: antenna, rebuilt, levels
    == 3.0
    compact-checks: all passed
    PASS  faults       23 of 23 items passed, 444 s
    SIGNOFF PASS bridgton_ess_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.1
    eco2-checks: all passed
    PASS  faults       7 of 7 items passed, 738 s
    SIGNOFF PASS bridgton_ess_compact-eco2: 31 passed; not applicable: antenna, rebuilt, levels
    == 4.0
    lp-checks: all passed
    PASS  faults       7 of 7 items passed, 1237 s
    SIGNOFF PASS bridgton_ess_compact_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 4.1
    eco3-lp-checks: all passed
    PASS  faults       5 of 5 items passed, 461 s
    SIGNOFF PASS bridgton_ess_compact_lp-eco3: 31 passed; not applicable: antenna, rebuilt, levels

Every check of every configuration was run, and every figure was compared
with runs/signoff.csv (record 19 of 19 in each).

2 Figures of 2.1 and 4.1
========================

The ECO layouts' figures are given in the following table beside those of
the layouts that they repair, all from this run. The final files of 2.1 and
4.1 equal byte for byte those of the working-build runs of record
2026-12-27-eco3.

========================== ============ ============ ============ ============
Figure                     2.0          2.1          4.0          4.1
========================== ============ ============ ============ ============
Setup at SS, func          +27.4 ps     +27.4 ps     +12.4 ps     +12.4 ps
Hold at FF                 +6.7 ps      +6.7 ps      +6.1 ps      +6.1 ps
Power, workload at SS      53.065 mW    53.064 mW    46.576 mW    46.576 mW
Static drop, worst rail    1.98%        1.98%        1.85%        1.85%
Placed cells               29,756       29,757       29,389       29,392
Cells added, removed       .            7, 6         .            7, 4
Nets rerouted              .            27           .            25
Faults caught              13 of 13     5 of 5       7 of 7       5 of 5
========================== ============ ============ ============ ============

The own checks of each ECO layout passed: scan shift through every chain,
the four-state reset check on the RTL and both netlists, the clock trees at
SS, TT and FF in both modes, the floorplan, the SLVT share, the layers, the
spare check of 4.1 (all 36 groups tied), the abstract against the repaired
release's, equivalence of the ECO netlist with the patched RTL, and the
crossing bench on both patched copies. The crossing bench's five tests
passed at every reg_clk period:

::

    PASS reset crossing: drained_after_core_reset, core_clk 984 ps, reg_clk 4000 ps, 31744 scenarios checked, rtl
    PASS reset crossing: access_core_reset, core_clk 984 ps, reg_clk 4000 ps, 3588 scenarios checked, rtl
    PASS reset crossing: table_write_after_core_reset, core_clk 984 ps, reg_clk 4000 ps, 5460 scenarios checked, rtl
    PASS reset crossing: register_reset_in_access, core_clk 984 ps, reg_clk 4000 ps, 3348 scenarios checked, rtl
    PASS reset crossing: both_resets_in_access, core_clk 984 ps, reg_clk 4000 ps, 2442 scenarios checked, rtl

3 Hand-off models
=================

The models of each view set are within 1.53 ps, 0.014% and 0.001 ps of the
flat block for 2.1, and within 3.03 ps, 0.018% and 0.001 ps for 4.1, against
limits of 5 ps, 1% and 1 ps, and the SDC read-back gave the sign-off's worst
and port slacks within 1 ps. Against the models of the repaired releases,
every figure is within 1.5 ps but the following, at SS (TT and FF move less,
integration notes, section 16.2):

::

    == func SS (2.0 against 2.1)
    label stream, clock to output                largest at core_clk         754.1      768.0    +13.9
    test, setup                                  largest at core_clk         121.5      119.7     -1.8
    == func SS (4.0 against 4.1)
    framer stream, clock to output               largest at core_clk         935.1      945.0     +9.9
    label stream, clock to output                largest at core_clk         937.9      947.4     +9.5

These are the arcs of in_ready and out_valid from the core reset's
clock-aligned register, through the net that the ECO taps for perform's
reset term. The clock insertion of both clocks is unchanged to 0.1 ps.

4 Not run
=========

The crossing bench was not run on the netlists, and no simulation with
delays checked the register reset's margin on the held data. The hand-offs
of 1.0 to 4.0 were written again at this commit, and their views were not
compared with those of the earlier release runs.
