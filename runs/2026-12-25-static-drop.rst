====================================
2026-12-25 static drop, two analyses
====================================

1 Design
========

Two analyses give the static drop of ``bridgton_ess``. The flow's estimate
(``flow/ir_estimate.tcl``, ``make ir_estimate``) runs on a stage database at
the planned 51 mW, and the sign-off command's ir check runs on the routed DEF
at the workload's power. At placement the estimate read 3.20% of 0.63 V in
run 2026-12-25-trial-placement, while sign-off read 1.95% at SS on the routed
layout (build/signoff/ir_ss_rec, commit 64d369d). This run finds why they
differ and mends the estimate. All figures below were taken in
``build/ir_study``, on the databases of ``build/flow`` named in each table.

The set-ups of the two analyses, and of the estimate after this run, are
compared in the following table.

============ ======================= ======================= =======================
Item         Estimate before         Estimate after          Sign-off ir
============ ======================= ======================= =======================
Database     a stage's .odb          a stage's .odb          final.def (12_eco)
Cell power   input activity,         one activity on every   workload simulation,
             propagated, scaled once data net, solved to the extracted wires
             toward the budget       budget of 17.0 mW
Macro power  1.5 or 2.5 mW each,     the same                1.5 or 2.5 mW each,
             in place of the timer's                         added to Liberty's
Drawn at     each instance's supply  the same                the same
             pins
Supply       0.63 V                  0.63 V                  the corner's (0.63 V
                                                             at SS)
Feeds        15 a rail, 1 um squares 15 a rail, 0.544 um     15 a rail, 0.544 um
             on M7                   squares on M7           squares on M7
Grid         M1 to M7 shapes and     the same                the same
             vias of the database
Resistance   the kit's RC file       the same                the kit's values per
                                                             square and per cut
============ ======================= ======================= =======================

2 Cause
=======

The grid models agree. With every instance given the power that sign-off
measured (``power/instances.tsv`` of ir_ss_rec) and 0.544 um feeds, the
flow's grid on ``12_eco.odb`` reads 11.3 mV on VDD and 12.6 mV on VSS, against
sign-off's 11.9 and 12.3 mV. Setting the kit's values per square into the
database in place of the RC file changed nothing, so both read the same
resistances.

The difference lies in where the estimate puts the cells' power. Activity
propagated from the inputs grows through the allocator's subtraction and
compare logic, and a few nets reach 14 transitions a cycle.

::

    rebuffer2195/A input act=1.43725e+10 0.324 propagated net=_07851_
    rebuffer2193   BUFx6f_ASAP7_75t_SL  93.6 uW (estimate)   3.3 uW (workload)

In a box of 8 by 12 um at (24, 46) um, 499 cells draw 2.49 mW in the
estimate. The 426 of them that keep their names in the routed netlist draw
0.22 mW in the workload. The estimate thus puts 11% of its cell power in
0.5% of the die, which gives the only hot spot of the old drop map. Right of
x = 38 um, the old and sign-off maps agree within 2 mV on tiles of 19 by
21 um. The old estimate on the current placement reads

::

    power            56.3 mW (macros 34.0, cells 22.3 at input activity 0.073)
    worst drop VDD   27.7 mV (4.40% of 0.63 V, limit 3.0%)
    worst drop VSS   27.5 mV (4.36% of 0.63 V, limit 3.0%)

The single scaling step also misses the budget (22.3 mW of cells against
17.0 mW), because clock and leakage power do not scale with input activity.
The trial placement's 3.20% came from an earlier placement that is no
longer in ``build/flow``, and the same script reads 4.40% on the present one.
The estimate wrote its report and exited 0 above the limit.

3 Fix
=====

Every data net now takes one activity and clocks keep their own. Cell power
is linear in that activity, so it is solved from two points to meet the
budget, and the run stops if the result misses it by more than 1%. The
macros' own pin power is left out of the cells' share, because their planned
figure replaces it. Each feed is a square of the M7 strap's width. The feed
file is read line by line and any other line stops the run, as does a rail
without points or an unread line of the voltage file. A drop over the limit
stops the run and leaves no report, so make runs it again. ``IR_STAGE``
selects the database (``make ir_estimate IR_STAGE=12_eco``), and the rule now
also depends on the flow's common scripts and settings. The grid and the
feed array are unchanged.

The mended estimate on the routed database reads

::

    power            51.0 mW (macros 34.0, cells 17.0 at activity 0.272)
    worst drop VDD   11.5 mV (1.83% of 0.63 V, limit 3.0%) at clkbuf_leaf_1_core_clk (80.84, 74.79)
    worst drop VSS   12.5 mV (1.98% of 0.63 V, limit 3.0%) at clkbuf_leaf_8_core_clk (53.41, 77.22)

Sign-off's worst VSS point is the same clock buffer. Over the 213,843
supply pins the drops of the mended estimate correlate with sign-off's at
0.99, against 0.77 for the old estimate on the same database.

4 Results
=========

The figures before and after the fix are given in the following table.
``7_detail_place.odb`` is the placement beneath the signed-off layout, and
``12_eco.odb`` is that layout (commit b649dfd).

=============================== ================== ======= ======= ======= ======
Analysis                        Database           Power   VDD     VSS     Worst
                                                   (mW)    (mV)    (mV)
=============================== ================== ======= ======= ======= ======
Estimate before, trial run      trial (5d2eb32)    53.9    19.1    20.2    3.20%
Estimate before                 7_detail_place     56.3    27.7    27.5    4.40%
Estimate before                 12_eco             67.0    29.2    28.6    4.64%
Flow grid, sign-off's power     12_eco             49.2    11.3    12.6    2.00%
Estimate after                  7_detail_place     51.0    14.3    13.7    2.26%
Estimate after                  12_eco             51.0    11.5    12.5    1.98%
Sign-off, SS (ir_ss_rec)        final.def          49.2    11.9    12.3    1.95%
Sign-off, TT (2026-12-25-       final.def          52.4    11.8    12.1    1.73%
signoff), of 0.7 V
=============================== ================== ======= ======= ======= ======

The placement reads up to 2.8 mV more than the routed layout. Before the
clock trees are built, the clock gates of the allocator and of stages 0 and 1
sit together at about (54, 45) um, and each draws the clock power of its
whole branch (46 uW for the allocator's gate). The trees spread that power
over their buffers. The placement figure is therefore high, which is the
safe side for an early estimate.

The estimate was seen to fail twice on the routed database. With every
other column and row of the feed array left out (76.16 um, 6 points a rail)
it read 4.51% on VDD and 4.68% on VSS and stopped, and a feed point moved to
M6 stopped the read of the feed file.

5 Not checked
=============

* With the same instance power, the flow's mean drop is 12 to 15% below
  sign-off's (4.7 against 5.5 mV on VDD), while the worst points agree within
  5%. This has not been traced.
* One activity on every net matches this design's workload at the worst
  points. It is not the workload, and glitch power is in neither analysis.
* The estimate was not run at TT or FF, and current density was not judged.
* The clock gates' spot at placement stays in the placement figure.
* No drop map picture was made.
* ``build/flow/reports/7_detail_place.ir.txt`` is still the old report of the
  trial placement until the next ``make ir_estimate``.
