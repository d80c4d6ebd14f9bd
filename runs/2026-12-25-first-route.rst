=============================
2026-12-25 first route to GDS
=============================

1 Design
========

The back end takes ``bridgton_ess`` from the detailed placement
(``7_detail_place``) to the final DEF, netlist and GDS. Each stage reads the
database of the stage before, saves its own database, DEF and netlist in
``build/flow``, and writes its timing summary to
``build/flow/reports/STAGE.summary.txt``. From the clock tree on, one session
times the func and shift modes at SS and FF, so every repair sees both
corners and the shift paths.

The figures below are from the run of ``make final`` on the synthesized
netlist of the placement run (30,020 placed cells at the end, 20 macros).
All times are in ps unless a unit is given.

2 Stages
========

The stages, their make targets and their run times on eight threads are
listed in the following table. ``make final`` runs every stage and writes
``final.def``, ``final.v``, ``final.gds`` and ``final.png``, and
``make signoff_backend`` runs the layout's share of sign-off on them.

================== ===================== ========= ===========================================
Stage              Target                Run time  Content
================== ===================== ========= ===========================================
8_clock_tree       ``clock_tree``        33 s      trees, macro clock chains, repair, legalizing
9_global_route     ``9_global_route``    17 s      global routes, repair on them, antenna check
10_detail_route    ``route``             20 s      detailed routes on M1 to M7
11_fill            ``11_fill``           13 s      filler cells, supply connections
12_eco             ``12_eco``            12 s      repair round on extracted wires, if needed
final files        ``final``             13 s      DEF, netlist, GDS merge, picture
================== ===================== ========= ===========================================

The cell count and utilization after each stage are given in the next table.
Cells count taps, fillers excepted. Utilization is cells and macros over the
core less the keep-out (15,429 um2).

================== ====== ============ ===========
Stage              Cells  Cell area    Utilization
================== ====== ============ ===========
7_detail_place     30,457 4,025 um2    0.556
8_clock_tree       31,752 4,186 um2    0.567
9_global_route     32,384 4,240 um2    0.570
10_detail_route    32,384 4,240 um2    0.570
11_fill            32,384 4,240 um2    0.570
12_eco             32,384 4,240 um2    0.570
================== ====== ============ ===========

The fill stage adds 181,677 filler cells. The 2,344 taps stay.

3 Clock trees
=============

3.1 Structure
-------------

The trees are built on LVT buffers alone with a skew bound of 20 ps, and
clock wires are estimated with M5's values. Before the trees are built, the
clock pins of the macros on core_clk are taken off the net. Each macro belongs
to the clock gate of most of the registers that take its read data, found by
tracing its outputs to register ends. After the tree, its clock pins hang on
the net that feeds that gate, through a trunk of BUFx12f cells from the gate
and one BUFx4f at each clock pin. The trunk grows until the macro clock comes
closest to the mean arrival of those registers. Each stage macro thus sits on
its stage's branch behind the same tree net as its clock gate, and the four
threshold macros share one trunk from the allocator's gate, which keeps them
within 5 ps of each other on the carry loop. The 17 chains hold 92 buffers.
The reg_clk tree drives the register block, its synchronizers and the stage
macros' write clocks directly.

3.2 Runs
--------

The first chain design measured the target after the macros were already on
the gate's net, and drove all eight threshold pins from one buffer. The
macros' load slowed the allocator's gate, so the target read 362 ps against
280 ps, and the threshold clock pins had a slew of 452 ps, which pushed the
macros' clock to output to 390 ps.

::

    gen_threshold[2].u_table.u_sram/wclk  320.00  452.05 -132.05 (VIOLATED)
        0 |  ... |  -127.046 |   -27519.3 |    295 | u_allocator.residual\[54\]$_DFF_P_/D

The target is now taken before the pins move, and every pin has a driver of
its own. The runs of the clock tree stage that decided the settings are
compared in the following table (setup at func SS, placement estimates).

====================================== ========= ========= ====== ============ ============
Run                                    Insertion Skew      Setup  Hold         Threshold
                                       (SS)      (SS)             buffers      slew
====================================== ========= ========= ====== ============ ============
Macros as sinks, default buffers, 30   271       13.6      +29.0  938          met
First chains (see above)               280       12.6      -58.0  1,060        452 ps
Chains, default buffers, 30            282       14.0      +28.1  939          met
Chains, LVT, 30                        219       28.7      +30.5  673          met
Chains, LVT, 20 (kept)                 235       10.9      +29.4  792          met
====================================== ========= ========= ====== ============ ============

A tree builder that gives the macros a branch of their own can clock them far
earlier than their registers. This one already balances the macros against
the flip-flops within about 10 ps, so the chains gained no hold buffers here.
They are kept because they put each macro on its stage's branch. Without a buffer list the
builder once mixed SLVT and LVT buffers, so the list is now given. The bound of
20 ps halves the skew of the LVT tree for 119 more hold buffers.

3.3 Skew and insertion
----------------------

Insertion delay and skew at the register clock pins after routing, from the
extracted wires of ``12_eco``, are given in the following table. Macros are
listed apart.

======== ====== =============== ===== ================
Clock    Corner Insertion       Skew  Macros
                (min/mean/max)
======== ====== =============== ===== ================
core_clk SS     225 / 230 / 237 11.6  221 to 238
core_clk FF     125 / 133 / 137 11.3  125 to 139
reg_clk  SS     150 / 151 / 152 2.5   none
reg_clk  FF     90 / 91 / 92    2.4   none
======== ====== =============== ===== ================

Sign-off reads a mean core_clk arrival of 229, 167 and 133 ps at SS, TT and
FF, a skew of 12.6 ps, a largest clock slew of 23.6 ps at TT (limit 60), and
port registers within 8.0 ps of the mean (limit 49.2 ps).

4 Timing
========

The worst slack and total negative slack of each scene after each stage are
given in the following table. Setup and hold are repaired with margins of
10 and 5 ps after the tree, and hold again at global route.

================ ============ ============ ============ ============
Stage            func SS      func FF      shift SS     shift FF
                 setup/hold   setup/hold   setup/hold   setup/hold
================ ============ ============ ============ ============
8_clock_tree     +29.4/+30.2  +292.5/+5.2  +138.9/+30.2 +554.7/+5.2
9_global_route   +21.1/+29.1  +291.0/+6.7  +119.8/+29.1 +561.3/+6.7
10_detail_route  +25.9/+29.6  +293.8/+7.0  +128.3/+29.6 +567.2/+7.0
12_eco           +25.9/+29.6  +293.8/+7.0  +128.3/+29.6 +567.2/+7.0
sign-off         +32.0/+28.9  +294.7/+7.5  +147.6/+28.9 +575.9/+7.5
================ ============ ============ ============ ============

The total negative slack is 0 in every scene after every stage. Before repair
at global route, hold missed by 1.2 ps at 25 ends, and the repair to the 5 ps
margin added 632 buffers. No slew, capacitance or fan-out limit is broken at
any stage.

5 Routing
=========

Global routing on M2 to M7 ended with no overflow after five extra rounds,
at 14.5% of the tracks, without layer adjustments. The tightest gcell reads
117% of what detailed routing can fill, and 0.6% of the die is above 100%.
check_antennas finds no violation, as ASAP7 has no antenna rules.

Detailed routing closed in six rounds (2,222, 548, 341, 131 and 52
violations, then 0) in 5 s. The router counts one more marker among cells
(Lef58EolKeepOut on M2), which it does not report as a violation. The signal
wire is 199,102 um with 299,540 vias, none above M7.

6 Fill, GDS and ECO
===================

Fill uses the plain filler cells of all three threshold voltages, because
decap cells draw M1 that can break spacing to the routed wires. Every supply
pin is on its net after ``global_connect`` (``reports/11_fill.supply.txt``).

The GDS is merged by KLayout from ``final.def``, the cells' GDS and the
derived layer setup. The macros have no GDS, so their cells stay empty and
sign-off takes them as black boxes with their LEF pins. Pins are on datatype
251, which the layer setup and sign-off's ASAP7 checks use, so no copy to
another datatype is needed.

The ECO stage found nothing to mend (worst setup 25.9 ps, worst hold 7.0 ps,
limits met) and made no edit. With margins of 36 and 12 ps forced in a
scratch run, it added 892 cells and routed 1,764 nets again to 0 violations,
with hold at FF rising from 7.0 to 13.3 ps and setup at SS at 34.7 ps.

7 Sign-off
==========

The layout's share of sign-off (slack, electrical, clocks, parasitics,
corners, routing, placement, macros and grid) passes every check but routing.
Its results are listed in the following table.

============ ======= ===============================================================
Check        Result  Figures
============ ======= ===============================================================
placement    pass    30,020 cells, 4,171 um2, utilization 51.4%
macros       pass    11 of 11 items
grid         pass    7 of 7 items
parasitics   pass    3 of 3 items
corners      pass    14 of 14 items
electrical   pass    13 of 13 items
slack        pass    setup +32.0 ps, hold +7.5 ps (45 items)
clocks       pass    skew 12.6 ps, port skew 8.0 ps, clock slew 23.6 ps
routing      error   rules could not run; opens, shorts, inside and layers pass
============ ======= ===============================================================

The rules item stops in the router's checker.

::

    [ERROR DRT-0233] V9 does not have any vias.

The derived technology LEF keeps the cut layer V9 and the routing layer Pad
above M7, with no via between them, and the checker takes every routing layer
of the LEF. The layout has no shape on either. With V9 and Pad taken out of a
scratch copy of the LEF, and the Pad tracks and rule lines out of a copy of
the DEF, the same checker at tile sizes of 17, 21.3 and 13.1 um leaves no
marker that shows at all three sizes. The fix belongs to the kit's
derivation.

The decks were run once on the same GDS. drc passes on 40 of the die's 198
windows (67,219 markers lie in the 13 rules that stock blocks break too), and
lvs passes. Both take the macros as black boxes with their LEF pins.

8 Open items
============

* The routing rules item of sign-off fails until the kit drops V9 and Pad or
  gives V9 a via.
* The layout was made from the netlist of the placement run. The RTL has
  changed since, so a new synthesis reruns every stage.

9 Kit layout note
=================

This run's GDS merge, DRC and LVS used a rebuilt SLVT cell layout. The kit's
file asap7sc7p5t_28_SL_220121a.gds on the machine had been written over by a
layout script before this run and was rebuilt from the LVT layout, so it
differs from the installed release (sha256 7649515c... against
f4f46782...). ``make kit-gds`` reports which file a machine has. The figures
of these checks must be repeated on a machine whose file is the installed
release.
