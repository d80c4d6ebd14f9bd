=============================
2026-12-27 release 1.2 run
=============================

1 Runs
======

Release 1.2 is the ECO of ``bridgton_ess`` on the routed release 1.1
database that repairs a core reset alone against the register handshake,
with the RTL patch and ECO stage of releases 2.1 and 4.1 (specification,
section 18). It was built and signed off at commit 56fcafb, from a new clone
beside the lock folder with a new build and an empty HOME. One ``make
signoff SIGNOFF_FLAGS=--release JOBS=8`` rebuilt the eight earlier layouts,
ran the ECO stage on the 1.1 routed database, checked the 24 final files of
the eight earlier releases against the release 3.1, 4.0 and 4.1 records,
and then judged the nine layouts in five lanes, each with its own sign-off
scripts and the sign-off command with the release bars at three jobs. Each
hand-off started once its layout's sign-off had passed, two at a time.

.. image:: 2026-12-27-release-1.2/layout.png

The picture is the routed 1.2 layout, drawn from a final DEF equal byte for
byte to that of this run (sha256 59a42ed4...).

A first run at commit 7207a41 started the eight sign-off runs of 2.1's
Makefile and the ninth together. At 10:34 the machine had 47.5 GB of its
47 GB in use and the kernel killed a bench compile (cc1plus, 5.7 GB), and
the run was then stopped with the shell that had started it, before any
verdict. Commit 56fcafb puts the runs into five lanes of at most two, and
this run peaked at 38.0 GB.

The runs and their elapsed times are given in the following table.

=================================== ======== ============================================
Command                             Elapsed  Result
=================================== ======== ============================================
make signoff, --release, JOBS=8     8,826 s  SIGNOFF PASS on all nine configurations,
                                             every own script passed, exit 0
make handoff RELEASE=1.2, -j 2      1,442 s  every view of 1.2 written and checked,
                                             abstract equal to 1.1's in outline and pins
make handoff RELEASE=1.1            850 s    views of 1.1 written and checked
make handoff RELEASE=2.1            1,369 s  every view of 2.1 written and checked,
                                             abstract equal to 2.0's in outline and pins
make handoff, release 4.1           1,264 s  every view of 4.1 written and checked,
                                             abstract equal to 4.0's in outline and pins
make handoff RELEASE=4.0            1,335 s  views of 4.0 written and checked
make handoff RELEASE=3.0            916 s    views of 3.0 written and checked
make handoff RELEASE=2.0            927 s    views of 2.0 written and checked
make handoff RELEASE=3.1            1,084 s  views of 3.1 written and checked
make handoff RELEASE=1.0            833 s    views of 1.0 written and checked
make eco3-1x-models-compare         2 s      models of 1.1 and 1.2 compared at SS, TT, FF
=================================== ======== ============================================

The nine layouts were built one after the other in about 25 minutes, and
the sign-offs then ran in five lanes (4.0 and 1.0, 2.1 and 1.1, 4.1 and
3.0, 2.0 and 3.1, and 1.2 alone), the first lane ending last. CI from a new clone at
the same commit with an empty HOME passed in 1,173 s while this run shared
the machine, its eight lanes taking 647 to 1,161 s (the 2.1 and 4.1 lane
the longest, the 1.2 lane 755 s). From a new clone at d3a6b74, whose
changes after 56fcafb are this record and documents only, CI passed in
806 s on a quiet machine, its lanes taking 363 to 793 s.

The verdicts of the nine configurations were:

::

    PASS release sums: the 1.0, 1.1, 2.0, 3.0 and 3.1 final DEF, netlist and GDS equal the release 3.1 record
    PASS release sums: the 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 final DEF, netlist and GDS equal the release 4.0 record
    PASS release sums: the 1.0, 1.1, 2.0, 2.1, 3.0, 3.1, 4.0 and 4.1 final DEF, netlist and GDS equal the release 4.1 record
    == 1.0
    signoff-scripts: all passed
    PASS  faults       19 of 19 items passed, 739 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 1.1
    eco-checks: all passed
    PASS  faults       2 of 2 items passed, 600 s
    SIGNOFF PASS bridgton_ess-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    == 1.2
    eco3-1x-checks: all passed
    PASS  faults       6 of 6 items passed, 1077 s
    SIGNOFF PASS bridgton_ess-eco3: 31 passed; not applicable: antenna, rebuilt, levels
    == 2.0
    grade-checks: all passed
    PASS  faults       13 of 13 items passed, 903 s
    SIGNOFF PASS bridgton_ess_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 2.1
    eco3-140gbd-checks: all passed
    PASS  faults       5 of 5 items passed, 880 s
    SIGNOFF PASS bridgton_ess_140gbd-eco3: 31 passed; not applicable: antenna, rebuilt, levels
    == 3.0
    compact-checks: all passed
    PASS  faults       23 of 23 items passed, 337 s
    SIGNOFF PASS bridgton_ess_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.1
    eco2-checks: all passed
    PASS  faults       7 of 7 items passed, 744 s
    SIGNOFF PASS bridgton_ess_compact-eco2: 31 passed; not applicable: antenna, rebuilt, levels
    == 4.0
    lp-checks: all passed
    PASS  faults       7 of 7 items passed, 1346 s
    SIGNOFF PASS bridgton_ess_compact_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 4.1
    eco3-lp-checks: all passed
    PASS  faults       5 of 5 items passed, 410 s
    SIGNOFF PASS bridgton_ess_compact_lp-eco3: 31 passed; not applicable: antenna, rebuilt, levels

Every check of every configuration was run, and every figure was compared
with runs/signoff.csv (record 19 of 19 in each).

2 Figures of 1.2
================

The figures of the ECO layout are given in the following table beside those
of release 1.1, both from this run. The final files of 1.2 equal byte for
byte those of the working-build run of record 2026-12-27-eco3-1x.

========================== ============ ============
Figure                     1.1          1.2
========================== ============ ============
Setup at SS, func          +33.6 ps     +33.6 ps
Hold at FF                 +6.4 ps      +6.4 ps
Power, workload at SS      49.294 mW    49.294 mW
Static drop, worst rail    1.95%        1.95%
Placed cells               29,737       29,740
Cells added, removed       2, 0 (on     7, 4
                           1.0)
Nets rerouted              8            24
Faults caught              2 of 2       6 of 6
========================== ============ ============

The own checks of the ECO layout passed: scan shift through every chain,
the four-state reset check on the RTL and both netlists, the clock trees at
SS, TT and FF in both modes, the floorplan, the SLVT share, the layers, the
macro read check, the abstract against 1.1's, equivalence of the ECO
netlist with the patched RTL, and the crossing bench on the patched copy.
The crossing bench's five tests passed at every reg_clk period:

::

    PASS reset crossing: drained_after_core_reset, core_clk 984 ps, reg_clk 4000 ps, 31744 scenarios checked, rtl, 50 s
    PASS reset crossing: access_core_reset, core_clk 984 ps, reg_clk 4000 ps, 3588 scenarios checked, rtl, 5 s
    PASS reset crossing: table_write_after_core_reset, core_clk 984 ps, reg_clk 4000 ps, 5460 scenarios checked, rtl, 14 s
    PASS reset crossing: register_reset_in_access, core_clk 984 ps, reg_clk 4000 ps, 3348 scenarios checked, rtl, 21 s
    PASS reset crossing: both_resets_in_access, core_clk 984 ps, reg_clk 4000 ps, 2442 scenarios checked, rtl, 21 s

The faults of the 1.2 configuration all failed as planted: the whole 1.1
RTL, the 1.1 core access and the reset pause synchronizer in the patched
copy, and the drained check taken out of the threshold write failed the
crossing bench, a changed 1.1 netlist failed the release 4.1 record, and
the acknowledge's held term tied low failed equivalence.

3 Hand-off models
=================

The models of 1.2 are within 1.29 ps, 0.016% and 0.000 ps of the flat
block (scan_out[6] clock to output at SS, cfg_wdata[1] capacitance),
against limits of 5 ps, 1% and 1 ps, and the SDC read-back gave the
sign-off's worst and port slacks within 1 ps. Against the models of 1.1,
every figure is within 1.5 ps but the following (integration notes,
section 16.2):

::

    == func SS
    framer stream, clock to output               largest at core_clk         804.6      801.4     -3.2
    test, setup                                  largest at core_clk          70.8       68.8     -2.0
    == func TT
    framer stream, clock to output               largest at core_clk         561.6      559.4     -2.3
    test, setup                                  largest at core_clk          45.2       43.6     -1.6
    == func FF
    framer stream, clock to output               largest at core_clk         424.9      422.9     -2.0

The framer stream's arc is in_ready's, from the core reset's clock-aligned
register. Its path was not traced in this run. The loads that the stage
changed on the core reset's net (two reset gates removed, one perform gate
added) are the likely cause. The clock insertion of both clocks is
unchanged.

4 Not run
=========

The crossing bench runs on the RTL only, and no delay simulation of the register reset's
margin was made (README, open items).
