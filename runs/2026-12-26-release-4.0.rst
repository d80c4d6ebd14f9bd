======================================
2026-12-26 release 4.0 run, failed
======================================

1 Runs
======

Release 4.0 of ``bridgton_ess`` is the low-power layout of the compact
derivative, ``bridgton_ess_compact_lp``. It was built and signed off at
commit 1dbd2eb (1dbd2ebd0d3951815b14a165ef8ddb4ae8d234d2), from a new clone beside the lock folder with a
new build and an empty HOME. One ``make signoff SIGNOFF_FLAGS=--release
JOBS=8`` rebuilt the 1.0 layout from synthesis, the 1.1 ECO on it, the
140 GBd grade, the compact derivative, the release 3.1 ECO stage and the
4.0 layout, checked the fifteen final files of 1.0, 1.1, 2.0, 3.0 and 3.1
against the release 3.1 record, and then judged the six layouts side by
side, each with its own sign-off scripts and the sign-off command with the
release bars at three jobs. Each hand-off was to start once its layout's
sign-off had passed. The run failed on release 4.0 alone, in one fault of
its own configuration, so release 4.0 is not released, and its hand-off did
not start.

.. image:: 2026-12-26-release-4.0/layout.png

The picture is the routed 4.0 layout, drawn from a final DEF equal byte for
byte to that of this run (sha256 5bb84def...).

The runs and their elapsed times are given in the following table.

=================================== ======== ============================================
Command                             Elapsed  Result
=================================== ======== ============================================
make signoff, --release, JOBS=8     9,812 s  SIGNOFF PASS on 1.0, 1.1, 2.0, 3.0 and 3.1,
                                             SIGNOFF FAIL on 4.0 (faults), exit 2
make handoff RELEASE=3.1            2,317 s  views of 3.1 written and checked
make handoff RELEASE=3.0            2,348 s  views of 3.0 written and checked
make handoff RELEASE=2.0            2,045 s  views of 2.0 written and checked
make handoff RELEASE=1.1            2,472 s  views of 1.1 written and checked
make handoff RELEASE=1.0            2,838 s  views of 1.0 written and checked
make handoff (release 4.0)          not run  no passed sign-off of 4.0
.ci/run from a new clone            782 s    six lanes passed
=================================== ======== ============================================

The six layouts were built one after the other in about 30 minutes, and
the six sign-offs then ran side by side with three jobs each. The 4.0 lane
ran its own checks first, the power table among them (its own power run),
and was the last to end.

The verdicts of the six configurations were:

::

    PASS release sums: the 1.0, 1.1, 2.0, 3.0 and 3.1 final DEF, netlist and GDS equal the release 3.1 record
    == 1.0
    signoff-scripts: all passed
    PASS  faults       19 of 19 items passed, 1009 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 1.1
    eco-checks: all passed
    PASS  faults       2 of 2 items passed, 840 s
    SIGNOFF PASS bridgton_ess-eco1: 31 passed; not applicable: antenna, rebuilt, levels
    == 2.0
    grade-checks: all passed
    PASS  faults       13 of 13 items passed, 1391 s
    SIGNOFF PASS bridgton_ess_140gbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.0
    compact-checks: all passed
    PASS  faults       23 of 23 items passed, 641 s
    SIGNOFF PASS bridgton_ess_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    == 3.1
    eco2-checks: all passed
    PASS  faults       7 of 7 items passed, 1133 s
    SIGNOFF PASS bridgton_ess_compact-eco2: 31 passed; not applicable: antenna, rebuilt, levels
    == 4.0
    lp-checks: all passed
    ERROR faults       6 of 7 items passed, 1902 s
            error lp_power_units_packer_dropped: the command fails without the fault:
            make[1]: *** [mk/release_4_0.mk:146: lp-power-units] Error 1
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bridgton_ess_compact_lp (not signed off): 29 passed; failed: faults

2 The failure
=============

The fault lp_power_units_packer_dropped removes the packer's rows from the
power check's table and expects the sum by unit to refuse it. Its needs
named the table and report in build/signoff/lp-power, the power run of the
4.0 lane. The sign-off command's copies of the project leave out its own
output folders, so the clean copy had no table, and the sum failed without
the fault (``FAIL power units: input could not be read: [Errno 2] No such
file or directory: 'build/signoff/lp-power/power/instances.tsv'``). The
record run before the release did not plant this fault, since it is a
release fault, and the trial of the bench faults ran without the release
flag.

Commit df18965 has the power table copy the run's table and report to
build/lp/power_run, where the sum reads them, and the fault names those
files. A trial of that fault alone (``signoff run ... --only faults``)
caught it in 12 s (faults 1 of 1). A whole sign-off of the 4.0
configuration with the release bars, ``signoff run
signoff/bridgton_ess_compact_lp.toml --release``, then ran at df18965 on the
working build, whose 4.0 final files equal this run's, and gave SIGNOFF PASS
with 30 checks, faults 7 of 7, record 19 of 19 and the same figures. It is
not a release, because it did not come from a new clone with every layout
rebuilt. The six other faults of 4.0 passed in this run: the four bench faults of the counter gate and the packer's word
gates, the 3.1 release sums and the 4.0 abstract compare. Every other check
of 4.0 passed, its goals among them, so the layout and its figures below
stand; the release must be run again from a new clone at the mended commit.

3 Final files
=============

The final files of the six layouts had the sha256 sums in the following
table. Those of 1.0 to 3.1 equal the release 3.1 record
(signoff/release_3_1.sha256), and those of 4.0 equal the build of the
routed trials' trial E and of the recorded sign-off run at 73f4c2c.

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

4 Results of release 4.0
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
Faults caught                       7 of 7         6 of 7         all
Checks passed                       31             29 of 30       all
=================================== ============== ============== ==========================

Throughput is 100% of the window rate and the latency 67 cycles in both.
The per-instance power of this run's 4.0 power check sums by unit to
12.576 mW of cells and 34.0 mW of macros (``make lp-power-units`` on the
run's folder). The mutant survivor is the idle read of threshold word 0, as
in every configuration.

5 Continuous integration
========================

.ci/run passed from a new clone at 1dbd2eb with an empty HOME in 782 s
(13 minutes), while the release run built the layouts on the same machine.
Its six lanes took 573 to 763 s: layout-1x 659 s, grade 573 s, compact
577 s, lp 763 s, function-1x 687 s and function-eco 694 s. The 4.0 lane
binds, with its function checks and its flow through placement, the
spare-cell check, the proof of the placed netlist and the early sign-off.

6 Not done
==========

The hand-off of release 4.0 was not written, because its sign-off did not
pass, so the comparison of its timing models with 3.1's (review row L4) is
not made. The integration notes give 4.0's clock insertion from the own
clock check instead. The release run of 4.0 must be repeated from a new
clone at commit df18965 or later.
