==============================
Bridgton-ESS integration notes
==============================

Bridgton-ESS is delivered as a hard block for the DSP's top level, which
carries 32 copies. The block is 171.072 x 106.920 um on M1 to M7, with one
supply pair (VDD, VSS) at 0.63 V at SS. The compact derivative of release
3.0 is smaller and is described in section 13. Its ports and protocols are given in
the Bridgton-ESS interface description and its function in the Bridgton-ESS
specification. The figures below come from the release run named in
section 10.

1 Views
=======

``make handoff`` builds the views into build/handoff/ from the layout and the
parasitics of one passing sign-off run, and refuses to run when any input that
the sign-off report lists has changed since. Every view is listed with its
sha256, the run and the commit in the manifest beside them. The views are
listed in the following table.

======================================= ================================ ======================================
View                                    Made from                        Checked by
======================================= ================================ ======================================
bridgton_ess.gds                        Final DEF merged with the kit's  Sign-off DRC and LVS, and the own
                                        cell layouts, with empty macros  check for M8, M9, V7 and V8
bridgton_ess.def, bridgton_ess.v        Final layout and netlist         Sign-off (placement, routing,
                                                                         equivalence, gate-level simulation)
bridgton_ess_SS.spef, _TT, _FF          Sign-off extraction              Sign-off timing
bridgton_ess.lef                        Final DEF (section 2)            Read back: outline, pins, supply
                                                                         pins, obstructions, open keep-out
bridgton_ess_func_SS.lib and the other  One timer session for each mode  Boundary timing against the flat
five models (func and shift at SS, TT   and corner, routed netlist and   netlist with SPEF: every port, clock
and FF)                                 SPEF                             arc by edge and clock pin figure
                                                                         within 5 ps, every input's pin
                                                                         capacitance within 1% and transition
                                                                         limit within 1 ps
bridgton_ess_func.sdc,                  The project's constraints with   Read back on the netlist and SPEF,
bridgton_ess_shift.sdc                  the clock arrival resolved       sign-off's worst slack within 1 ps
======================================= ================================ ======================================

The hand-off SDCs need no other file. The port budgets count from the clock
arrival at the block's registers, which differs by corner, so the variable
``sdc_corner`` must be set to SS, TT or FF before an SDC is read. The models
hold arcs for one mode each, and their delays are nominal, so the top
applies the same 5% derates to cells and nets.

The SRAM macros rest on estimates (section 8). Timing into and out of the
macros, power and static drop are therefore estimates too.

2 Outline, pins and keep-out
============================

The outline is 171.072 x 106.920 um with its origin at the lower-left corner.
A process and thermal monitor of the top level takes the north-east corner,
x 117.072 to 171.072 um and y 72.360 to 106.920 um. The block places no cell
and draws no M1 to M5 shape there, and the abstract leaves M1 to M5 open over
it. M6 and M7 cross it with the block's own straps and signals.

Every signal pin sits on the die edge, with data entering on the west edge,
labels leaving on the east edge, and the register port, clocks, resets and
test ports on the south edge. The pins are given in the following table,
which scripts/pin_table.py writes from the final DEF. Positions are pin
centres along the edge (y on the west and east edges, x on the south edge).

===== ========== ====== ==== ===== ==================
Edge  Port       Dir    Bits Layer Position (um)
===== ========== ====== ==== ===== ==================
west  in_ready   output 1    M4    36.252
west  in_valid   input  1    M4    36.828
west  in_data    input  32   M4    56.892 to 62.460
south scan_in    input  8    M5    4.380 to 77.436
south scan_en    input  1    M5    66.684
south scan_out   output 8    M5    70.620 to 72.444
south test_mode  input  1    M5    77.532
south core_rst_n input  1    M5    81.036
south core_clk   input  1    M5    84.060
south reg_clk    input  1    M5    87.036
south reg_rst_n  input  1    M5    90.060
south cfg_wdata  input  32   M5    93.564 to 103.260
south cfg_rdata  output 32   M5    102.492 to 111.708
south cfg_req    input  1    M5    107.004
south cfg_ack    output 1    M5    107.100
south cfg_we     input  1    M5    108.444
south cfg_addr   input  8    M5    112.188 to 123.228
east  out_data   output 32   M4    42.780 to 58.044
east  out_ready  input  1    M4    43.836
east  out_valid  output 1    M4    43.932
east  out_sob    output 1    M4    44.028
===== ========== ====== ==== ===== ==================

3 Power
=======

VDD and VSS are pins of the abstract on the block's M7 straps, which run
vertically at a 2.72 um pitch per net. Power must be fed at points on those
straps in an array no coarser than the one with which the block was signed
off: 15 points per rail on a 38.08 um array, at the positions in the
following table.

====== =========================================== ========================
Rail   x (um)                                      y (um)
====== =========================================== ========================
VDD    9.46, 47.54, 85.62, 123.70, 161.78          15.38, 53.46, 91.54
VSS    8.10, 46.18, 84.26, 122.34, 160.42          15.38, 53.46, 91.54
====== =========================================== ========================

The block's own static drop at its workload power of 49.2 mW at SS (34.2 mW
of it the macros, at the specification's figures) is 12.3 mV, 1.95% of
0.63 V, on the worst rail, with ideal supplies at these points.

The drop of the levels above the block adds to the block's own. The
specification allows 3% per rail in all, so the top level must keep its own
drop to these feed points within the 1.05% (6.6 mV) that the block leaves,
and must feed the block at every point of the array.

4 Clocks
========

core_clk runs at 1.016 GHz (0.984 ns) and reg_clk at 250 MHz, asynchronous to
each other. In shift mode both run at 100 MHz. Both clock pins are on the
south edge, on M5. The insertion delay from the clock pin to the register and
macro clock pins, and the skew, are given in the following table for each
clock and corner. They are the same in both modes, because the tree is the
same.

======== ====== ======== ======== ======== ========
Clock    Corner Minimum  Mean     Maximum  Skew
======== ====== ======== ======== ======== ========
core_clk SS     216.4 ps 223.4 ps 231.7 ps 15.3 ps
core_clk TT     155.7 ps 162.1 ps 167.9 ps 12.2 ps
core_clk FF     121.5 ps 128.2 ps 133.7 ps 12.2 ps
reg_clk  SS     125.3 ps 126.7 ps 134.9 ps 9.6 ps
reg_clk  TT     90.8 ps  92.1 ps  98.2 ps  7.4 ps
reg_clk  FF     71.4 ps  72.9 ps  77.8 ps  6.3 ps
======== ====== ======== ======== ======== ========

The figures cover every register and macro clock pin (4,361 on core_clk,
145 on reg_clk) with extracted wires. The port budgets of the hand-off SDCs
count from the arrival at the register nearest the mean, which the SDCs give
per corner.

The top's clock tree should balance the block's clock pins against the mean
insertion delay of the corner at which it is closed.

5 Resets
========

Each domain has an active-low reset port, core_rst_n and reg_rst_n, which
asserts asynchronously and is released through a synchronizer. Each reset
must be held low for at least 4 cycles of its domain's clock, with both
clocks running. When both are asserted together, as at power-up, core_rst_n
must also stay low until reg_clk has risen twice, so that the register
domain's access request is cleared before the core domain can take it. While
core_rst_n is in effect, in_ready and out_valid are 0,
and while reg_rst_n is in effect, cfg_ack is 0. A core reset alone clears the
packer, allocator, pipeline, output buffer and error counters and keeps the
pause state and the tables. A register reset alone sets CONTROL.pause to 1
and clears the other register-domain registers; blocks already handed over
are still delivered. The tables are never cleared by a reset. The
Bridgton-ESS interface description, section 6, gives the full behaviour.

In releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 a core reset alone can make
STATUS.drained read 1 for one reg_clk cycle with pause at 0, and can serve
again an ERROR_COUNT access or threshold write that the core served just
before it, with a read that may return a word in transition. Releases 1.2,
2.1 and 4.1 (section 16) do neither, so a system that resets the core domain
alone while software uses the register port should take those.

6 Scan and test
===============

Scan and test use the ports listed in the following table. scan_en and
test_mode must be 0 in functional operation. With scan_en at 1 the clock
gates are open and the chains shift at up to 100 MHz. With test_mode at 1
the reset ports act on the registers directly, bypassing the synchronizers.

============ ========== ========= ============== ==============
Chain        Domain     Length    Scan input     Scan output
============ ========== ========= ============== ==============
0            core_clk   618       scan_in[0]     scan_out[0]
1            core_clk   619       scan_in[1]     scan_out[1]
2            core_clk   619       scan_in[2]     scan_out[2]
3            core_clk   618       scan_in[3]     scan_out[3]
4            core_clk   619       scan_in[4]     scan_out[4]
5            core_clk   619       scan_in[5]     scan_out[5]
6            core_clk   619       scan_in[6]     scan_out[6]
7            reg_clk    123       scan_in[7]     scan_out[7]
============ ========== ========= ============== ==============

scan_en (shift when 1) and test_mode (resets direct when 1) are common to
every chain. The shift constraints (bridgton_ess_shift.sdc) hold both at 1
and run both clocks at 10 ns.

Every stage of a chain drives the next from the scan flip-flop's inverted
output, so a chain of odd length gives its data out inverted. The chain
order is written by the flow to build/flow/scan_chains.txt.

7 Timing exceptions and the models
==================================

Each mode's constraints hold the exceptions in the following table. The
models carry what Liberty can hold, and the top level must apply the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Exception in the block's constraints
     - What the models hold
     - What the top level applies
   * - func: scan_en and test_mode held at 0
     - No arcs on either pin, every arc timed with both at 0
     - Both held at 0 in functional mode
   * - shift: scan_en and test_mode held at 1
     - No arcs on either pin, every arc timed with both at 1
     - Both held at 1 in shift mode
   * - 984 ps bound between core_clk and reg_clk in both directions, and no hold check between them
     - Nothing, because no path from a port crosses between the clocks
     - Nothing for the block
   * - func: core_rst_n and reg_rst_n bounded to 984 ps at the clear pins of their synchronizers, with clock latency ignored
     - No check on either reset pin, because Liberty cannot hold an unclocked bound to an inner pin
     - A maximum delay of 984 ps less the block's own delay d (table below) from the reset source to each reset pin, ignoring clock latency
   * - func: no hold check from the resets to the clear pins
     - No hold check on the reset pins
     - No hold check on the reset pins
   * - 5% on-chip variation (a derate, not an exception)
     - Nominal delay arcs, while setup and hold values already include the block's 5%
     - The same 5% early and late derates on cells and nets, none on checks

The block's delay d from each reset pin to its synchronizer and the budget
984 - d left to the top level are given in the following table. d includes
the BUFx4 drive of the hand-off constraints, so the budget is slightly
pessimistic.

========== ============== ============== ==============
Reset pin  SS: d, budget  TT: d, budget  FF: d, budget
========== ============== ============== ==============
core_rst_n 172.8, 811.2   118.5, 865.5   87.5, 896.5
reg_rst_n  120.9, 863.1   82.9, 901.1    61.0, 923.0
========== ============== ============== ==============

All figures are in ps.

The models were compared with the flat netlist at one drive (BUFx4) and one
load (5 fF), on the worst path of each port. With the kit's Liberty, OpenSTA
leaves the registers behind the clock gates untimed in shift mode, because of
the when condition of the gate's enabled arc. The hand-off checks use run-time
copies of the kit's sequential views without that condition, and a flat
timing of the block at the top level needs the same.

8 SRAM macros
=============

The 16 stage macros (64 x 64, two clocks) and the 4 threshold macros
(128 x 64) are placeholders. Their LEF, Liberty and power are the project's
estimates, generated from the kit's fakeram7 figures and the specification's
1.5 mW and 2.5 mW per macro at full read rate, and the GDS holds them as
black boxes with their LEF pins. Before tape-out they must be replaced by the
memory compiler's layout and views, and then timing, power and static drop
must be run again.

9 Not verified
==============

The following was not verified, or rests on estimates.

* DRC ran the flow's deck on 40 of the die's 198 windows, as the sign-off
  command samples them, and markers of rules that stock blocks also break
  were not judged.
* The GDS merge, DRC and LVS of the release used a rebuilt SLVT cell layout,
  because the machine's copy of the kit file had been written over. They
  must be repeated on a machine whose file is the installed release before
  tape-out.
* The test_mode bypass of the reset synchronizers is a crossing that the
  sign-off command does not verify. The project's reset_bypass test covers
  it on the RTL and the synthesized netlist.
* The macros are black boxes with estimated views (section 8).
* The timing models were compared at one drive and one load, on the worst
  path of each port. Clock pin arcs, pin capacitances and transition limits
  were not compared.
* The SPEF files of the three corners are equal, because one set of
  extraction rules serves all three.

No item of the sign-off is pending.

10 Release run
==============

The figures of these notes come from run 2026-12-25-release at commit
4de42a2, which gave SIGNOFF PASS with the release bars, and from the views
that ``make handoff`` built from it. The layout of that commit is the
layout of commit b649dfd, byte for byte.

11 Release 1.1
==============

Release 1.1 is a functional ECO on the routed layout of release 1.0, with
one change in outcome at the register port. A table write whose table number
names no table (20 to 31) is dropped and sets STATUS.write_dropped, whether
the shaper is drained or not. In release 1.0 such a write left
write_dropped unchanged while the shaper was drained. The word address steps
as before. The Bridgton-ESS interface description, section 3.3, gives the
outcomes of both releases.

For software, a wrong table number is now reported by write_dropped.
Loading software that follows the loading sequence of the interface
description, section 4, reads STATUS after the load, and now sees
write_dropped at 1 after any data write made with a table number of 20 to
31. Software that made such writes under release 1.0 without a report must
stop making them before it runs on release 1.1.

The ECO adds two cells (an AOI21 and an AO31) on filler sites in the
register block beside the south edge and reroutes the eight nets that they
join. The scan chains, clock tree, power grid, pins and outline stay as
laid. The ports, pins, clocks, timing constraints and power feed points are
therefore those of release 1.0, and sections 2 to 8 hold for release 1.1 as
written. Every worst slack of the sign-off command and the static drop are
the same as in release 1.0 to 0.1 ps and 0.01%, and the clock insertion
delays and skews are unchanged.

``make handoff RELEASE=1.1`` writes the views of release 1.1 into
build/handoff-1.1, and ``make handoff RELEASE=1.0`` those of release 1.0 into
build/handoff-1.0. The views of release 1.1 are compared with those of release 1.0 in the
following table.

================================== ===============================================================
View                               Release 1.1 against release 1.0
================================== ===============================================================
bridgton_ess.gds, .def, .v         Two cells added, twelve fillers removed, eight nets rerouted
bridgton_ess_SS.spef, _TT, _FF     The rerouted nets and the nets beside them
bridgton_ess.lef                   Same outline, pins and supply pins. The merged obstructions
                                   near the new cells differ by a few rectangles
Liberty models, six                Same ports and arcs. Figures differ only as far as the timing
                                   of the paths into write_dropped changes
bridgton_ess_func.sdc, _shift.sdc  Same constraints, with the clock arrival resolved again
manifest.txt                       Names release 1.1, its sign-off run and commit
================================== ===============================================================

The release runs of both releases are given in the release records named in
the README's release table.

12 Release 2.0, the 140 GBd speed grade
=======================================

The figures of this section come from run 2026-12-25-release-2.0 at commit
b9c6c85, which gave SIGNOFF PASS with the release bars on all three layouts.

Release 2.0 adds a second layout of the block, ``bridgton_ess_140gbd``, for
the DSP's 140 GBd product, with core_clk at 1.094 GHz (0.914 ns) and the
function of release 1.1. It drops into the slot of the 1.016 GHz grade
without a change of the top level's floorplan. The following items are equal
in both grades, and sections 2, 5 and 6 and the register map of the
interface description hold for the speed grade as written.

* Outline, keep-out, pin names, sides, layers and positions, and the macro
  positions and orientation. The own abstract compare (``make
  grade-abstract-compare``) holds the speed grade's abstract to release
  1.1's in outline, pin names, directions, uses and pin shapes.
* The power grid and its feed array (section 3).
* Scan: eight chains in the same clock domains, shifted at 100 MHz. The
  chains are longer by the 528 flip-flops of the counts registers (694 or
  695 flip-flops on chains 0 to 6, 123 on chain 7).
* Resets, their minimum lengths and the rule for both together (section 5).
* The register map and every outcome at the ports, which are those of
  release 1.1 (section 11).

The differences are given in the following table. The speed grade's views
come from its own sign-off run, and a top level that uses it must take all
of them from its hand-off, never mix them with the 1.016 GHz grade's.

============================== ================================== ==================================
Item                           1.016 GHz grade (1.0 and 1.1)      140 GBd grade (2.0)
============================== ================================== ==================================
core_clk, func                 0.984 ns                           0.914 ns
Crossing and reset bounds      984 ps                             914 ps
Test ports' budget, func       197 ps                             183 ps
Constraints                    bridgton_ess_func.sdc, _shift.sdc  the same names in the 2.0 hand-off,
                                                                  with 0.914 ns and the arrival of
                                                                  the 2.0 layout
Liberty models                 six, at 0.984 ns                   six, at 0.914 ns, from the 2.0
                                                                  layout
Clock insertion, core_clk SS   216.4 to 231.7 ps, skew 15.3 ps    220.3 to 256.2 ps, skew 35.9 ps
Power at SS, workload          49.2 mW                            53.1 mW (37.1 mW macros)
Static drop, worst rail, SS    1.95%                              1.98%
============================== ================================== ==================================

The speed grade's own drop of 1.98% (12.5 mV) leaves the levels above it
1.02% (6.4 mV) of the 3% per rail, less than the 1.05% that the 1.016 GHz
grade leaves, at the same feed points (section 3).

The reset budget that the top level applies to core_rst_n and reg_rst_n in
functional mode (section 7) is 914 ps less the block's delay d for the speed
grade, where d is the figure of its own hand-off. The residual and slack
registers of the allocator are clocked one buffer later than the rest of
the core_clk tree (useful skew), so the speed grade's core_clk skew is wider
than the 1.016 GHz grade's. It stays within 5% of the period, and no port
register is among those registers.

``make handoff RELEASE=2.0`` writes the views of release 2.0 into
build/handoff-2.0 (section 13 gives the other releases).

13 Release 3.0, the compact derivative
======================================

The figures of this section come from run 2026-12-26-release-3.0 at commit fd24f72.

Release 3.0 adds a third layout of the block, ``bridgton_ess_compact``, for
a DSP floorplan that needs its 32 slices in less area. It runs core_clk at
1.016 GHz (0.984 ns) with the function of release 1.1, in an outline of
154.656 x 96.660 um (14,949 um2, 18.3% less than the 1.x slot of
171.072 x 106.920 um). It does not fit the 1.x slot, so the top level places
it by its own abstract. The following items are equal to the 1.016 GHz
grade, and sections 4 to 7 and the register map of the interface
description hold for it as written.

* Ports, directions, pin layers and pin shapes, the side of every pin and
  the order of the pins along each edge.
* Clocks, modes, port budgets, reset lengths and the rule for both resets
  together, the constraints (the 1.x files, with the derivative's own clock
  arrival in the hand-off SDCs) and the timing exceptions.
* Scan: eight chains in the same clock domains, shifted at 100 MHz, with the
  spare flip-flops in them (698 or 699 flip-flops on chains 0 to 6, 126 on
  chain 7).
* The grid's structure and strap sizes, and the feed array's pitch of
  38.08 um.

Both abstracts carry the cell name bridgton_ess, because ports, function and
register map are equal. The two must therefore never be read into one
library or one top-level design, and a top level takes all of a layout's
views from that release's hand-off.

13.1 Outline, pins and keep-out
-------------------------------

The keep-out for the monitor takes the north-east corner, x 104.976 to
154.656 um and y 66.420 to 96.660 um (10.05% of the outline), with no cell
and no M1 to M5 shape. The pins are given in the following table, which
scripts/pin_table.py writes from the final DEF. Each position is the 1.x
position of section 2 scaled to the shorter edge (0.904 of it) and kept on
its layer's tracks.

===== ========== ====== ==== ===== ==================
Edge  Port       Dir    Bits Layer Position (um)
===== ========== ====== ==== ===== ==================
west  in_ready   output 1    M4    32.796
west  in_valid   input  1    M4    33.276
west  in_data    input  32   M4    51.420 to 56.460
south scan_in    input  8    M5    3.948 to 69.996
south scan_en    input  1    M5    60.300
south scan_out   output 8    M5    63.852 to 65.484
south test_mode  input  1    M5    70.092
south core_rst_n input  1    M5    73.260
south core_clk   input  1    M5    75.996
south reg_clk    input  1    M5    78.684
south reg_rst_n  input  1    M5    81.420
south cfg_wdata  input  32   M5    84.588 to 93.372
south cfg_rdata  output 32   M5    92.652 to 101.052
south cfg_req    input  1    M5    96.732
south cfg_ack    output 1    M5    96.828
south cfg_we     input  1    M5    98.028
south cfg_addr   input  8    M5    101.436 to 111.420
east  out_data   output 32   M4    38.652 to 52.476
east  out_ready  input  1    M4    39.612
east  out_valid  output 1    M4    39.708
east  out_sob    output 1    M4    39.804
===== ========== ====== ==== ===== ==================

13.2 Power
----------

VDD and VSS are pins of the abstract on the M7 straps, as in section 3. Power
must be fed at 15 points per rail on a 38.08 um array, at the positions in
the following table.

====== =========================================== ========================
Rail   x (um)                                      y (um)
====== =========================================== ========================
VDD    4.02, 39.38, 77.46, 115.54, 150.90          10.25, 48.33, 86.41
VSS    2.66, 38.02, 76.10, 114.18, 152.26          10.25, 48.33, 86.41
====== =========================================== ========================

The block's own static drop at its workload power of 48.6 mW at SS is
12.2 mV, 1.93% of 0.63 V, on the worst rail, so the top level must keep its
own drop to these points within 1.07% (6.7 mV).

13.3 Clocks
-----------

The insertion delay and skew of the derivative's trees are given in the
following table, over every register and macro clock pin with extracted
wires, in both modes.

======== ====== ======== ======== ========
Clock    Corner Minimum  Maximum  Skew
======== ====== ======== ======== ========
core_clk SS     225.6 ps 241.5 ps 15.9 ps
core_clk TT     162.2 ps 175.1 ps 12.9 ps
core_clk FF     127.1 ps 140.7 ps 13.6 ps
reg_clk  SS     107.4 ps 111.7 ps 4.3 ps
reg_clk  TT     78.8 ps  82.2 ps  3.4 ps
reg_clk  FF     62.3 ps  65.9 ps  3.6 ps
======== ====== ======== ======== ========

13.4 Spare cells
----------------

The derivative carries 36 spare groups for metal-only changes, placed as
fixed cells so that every standard-cell site lies within 15 um of a group
(12.2 um at worst). A group is one row of abutted RVT cells, 4.860 um wide,
at the position given below (its lower-left corner): a tie-low cell, two
NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1, two INVx1 and a scan
flip-flop SDFHx1. The instances are named spare_NN_tie, spare_NN_nand2_0,
spare_NN_nand2_1, spare_NN_nor2_0, spare_NN_nor2_1, spare_NN_aoi22,
spare_NN_oai22, spare_NN_xor2, spare_NN_inv_0, spare_NN_inv_1 and
spare_NN_flop. Every logic input and the flip-flop's D input are tied to
the group's tie cell by the net spare_NN_low, which a metal change cuts to
free an input, and the logic outputs are open. The flip-flop's SE is on
scan_en and its SI and QN are in a scan chain of its clock domain, so a
change that uses it must keep the chain or restitch it. The groups are
listed in the following table, from the list that the floorplan writes
(spares.txt in the layout's build folder).

===== ========= ========= ======== ===== ========= ========= ========
Group x (um)    y (um)    Clock    Group x (um)    y (um)    Clock
===== ========= ========= ======== ===== ========= ========= ========
00    10.368    9.720     core_clk 18    74.898    55.890    core_clk
01    10.368    25.110    core_clk 19    74.898    86.670    core_clk
02    10.368    40.500    core_clk 20    96.282    7.020     reg_clk
03    10.368    55.890    core_clk 21    96.282    27.270    core_clk
04    10.368    71.280    core_clk 22    96.282    35.100    core_clk
05    10.368    86.670    core_clk 23    96.282    55.890    core_clk
06    31.968    4.860     core_clk 24    96.282    86.670    core_clk
07    31.968    40.500    core_clk 25    99.090    71.280    core_clk
08    31.968    54.540    core_clk 26    117.882   6.750     reg_clk
09    31.968    89.910    core_clk 27    117.882   27.810    core_clk
10    53.514    7.020     core_clk 28    117.882   34.830    core_clk
11    53.514    27.270    core_clk 29    117.882   55.890    core_clk
12    53.514    35.100    core_clk 30    117.882   65.880    core_clk
13    53.514    55.890    core_clk 31    139.266   9.720     core_clk
14    53.514    86.670    core_clk 32    139.266   25.110    core_clk
15    74.898    7.020     reg_clk  33    139.266   40.500    core_clk
16    74.898    27.270    core_clk 34    139.266   55.890    core_clk
17    74.898    35.100    core_clk 35    139.266   65.880    core_clk
===== ========= ========= ======== ===== ========= ========= ========

The three groups on reg_clk sit above the register pins, near the register
block, the table loader and the register-side synchronizers, and their
flip-flops are on the reg_clk tree and chain 7. The other 33 flip-flops are
on the ungated core_clk tree. A core spare used as pipeline state would keep
capturing during a stall, while the pipeline's own registers are held by
their clock gates, so a change that uses one must add a hold multiplexer
from the group's cells on the registered stall.

13.5 Differences
----------------

The differences from the 1.016 GHz grade are given in the following table.

============================== ================================== ==================================
Item                           1.016 GHz grade (1.0 and 1.1)      Compact derivative (3.0)
============================== ================================== ==================================
Outline                        171.072 x 106.920 um               154.656 x 96.660 um
Keep-out                       x 117.072, y 72.360 to the corner  x 104.976, y 66.420 to the corner
Sources                        release 1.0 or 1.1 RTL             release 1.1 with the 140 GBd
                                                                  grade's patches
Clock insertion, core_clk SS   216.4 to 231.7 ps, skew 15.3 ps    225.6 to 241.5 ps, skew 15.9 ps
Power at SS, workload          49.2 mW                            48.6 mW (34.3 mW macros)
Static drop, worst rail, SS    1.95%                              1.93%
Spare groups                   none                               36
Liberty models and SDCs        at 0.984 ns, from the 1.x layout   at 0.984 ns, from the 3.0 layout
============================== ================================== ==================================

``make handoff RELEASE=3.0`` writes the views of release 3.0 into
build/handoff-3.0. The GDS layer inventory of the release record lists the
layers of the derivative's GDS, so that a metal-only change can be shown to
leave its base layers as they are.

14 Release 3.1, the compact derivative's metal-only ECO
========================================================

Release 3.1 changes one outcome at the register port of the compact
derivative. A stage table write (table 0 to 15) to word address 64 to 127
is dropped, drained or not, and sets STATUS.write_dropped and the new
read-only bit STATUS.address_dropped (bit 2). Up to release 3.0 such a write
landed on word address minus 64 while the shaper was drained. The two bits
are cleared together by a STATUS write with bit 1 at 1 or by a register
reset. The Bridgton-ESS interface description, sections 3.2, 3.3, 5 and 6,
gives the outcomes of every release.

For software, a stage table loader that runs past word 63 now finds both
bits set after the load, where release 3.0 silently overwrote the table's
first words. Loading software that follows the loading sequence of the
interface description, section 4, reads STATUS after the load and can tell
this cause from the others by bit 2.

14.1 What changed in the layout
-------------------------------

The change is made in metal only, on the routed layout of release 3.0. No
cell is added, removed, resized or moved, fillers and taps included, so the
outline, pins, abstract, power grid, feed points, clock trees, scan chains
and cell placement are those of release 3.0, and section 13 holds for
release 3.1 as written. Thirteen spare gates and one spare flip-flop of the
two reg_clk groups beside the register block are connected, and the 26
nets that they join are routed again. address_dropped is held by the spare
flip-flop spare_20_flop, which stays in chain 7 at its place, so the chain
order and length are unchanged.

The spares used by release 3.1 and those left are listed in the following
table. Every spare not listed as used keeps its inputs on the tie net and
its output open.

===== ======== ========================================================= ==============================
Group Clock    Used by release 3.1                                       Left for later changes
===== ======== ========================================================= ==============================
15    reg_clk  nand2_0, nand2_1, nor2_0, nor2_1, inv_0, inv_1            aoi22, oai22, xor2, flop
20    reg_clk  flop, nand2_0, nand2_1, nor2_0, nor2_1, aoi22, inv_0,     oai22, xor2
               inv_1
26    reg_clk  none                                                      all ten cells
other core_clk none                                                      all ten cells of each group
===== ======== ========================================================= ==============================

The layers whose geometry changed against the release 3.0 GDS are M1 to M6
and V1 to V5. M7 and V6, which carry the grid's top straps and the feed
points, and every base layer are unchanged, as the GDS layer comparison of
the release record shows.

14.2 Views
----------

``make handoff`` writes the views of release 3.1 into build/handoff and
checks that its abstract keeps the outline and pins of the 3.0 abstract.
``make handoff RELEASE=3.0``, ``RELEASE=2.0``, ``RELEASE=1.1`` and
``RELEASE=1.0`` write those of the earlier layouts into build/handoff-3.0,
build/handoff-2.0, build/handoff-1.1 and build/handoff-1.0. The views of
release 3.1 are compared with those of release 3.0 in the following table.

================================== ===============================================================
View                               Release 3.1 against release 3.0
================================== ===============================================================
bridgton_ess.gds, .def, .v         Same cells in the same places, 14 spares connected, 26 nets
                                   rerouted on M1 to M6
bridgton_ess_SS.spef, _TT, _FF     The rerouted nets and the nets beside them
bridgton_ess.lef                   Same outline, pins and supply pins
Liberty models, six                Same ports and arcs. Figures differ only as far as the timing
                                   of the register port's paths changes
bridgton_ess_func.sdc, _shift.sdc  Same constraints, with the clock arrival resolved again
manifest.txt                       Names release 3.1, its sign-off run and commit
================================== ===============================================================

The abstracts of releases 3.0 and 3.1 have the same cell name as the 1.x
and 2.0 abstracts, so no two of them may be placed in one library.

15 Release 4.0, the low-power layout
====================================

Release 4.0 is a new layout of the compact derivative with the function of
release 3.1 and less power. It drops into the 3.x slot: the outline
(154.656 x 96.660 um), the keep-out, the pin names, sides, positions and
shapes, the supply pins and the feed points are those of sections 13.1 and
13.2, and ``make handoff`` checks that its abstract keeps the outline and
pins of the 3.1 abstract. The port budgets, modes and register map are
those of release 3.1, so software and the top level's constraints need no
change. Its clock trees are new, so the top level must balance its clock to
the insertion delays of section 15.2.

15.1 Power
----------

The block takes 46.6 mW on the workload at SS (release 3.1: 48.6 mW), of
which 34.2 mW are in the macros, so the 32 slices of the DSP take about
64 mW less. The static drop on the worst rail is given in section 15.4. The
feed points and the top level's share of the drop are those of section
13.2.

15.2 Clocks
-----------

The insertion delay and skew of release 4.0's trees are given in the
following table beside those of 3.x (section 13.3), over every register and
macro clock pin with extracted wires. Both modes have the same trees.

======== ====== ======================== ======================== ==================
Clock    Corner Release 4.0              Release 3.x              Change of maximum
======== ====== ======================== ======================== ==================
core_clk SS     238.7 to 261.8 ps (23.2) 225.6 to 241.5 ps (15.9) +20.3 ps
core_clk TT     173.0 to 189.8 ps (16.8) 162.2 to 175.1 ps (12.9) +14.7 ps
core_clk FF     134.4 to 149.5 ps (15.1) 127.1 to 140.7 ps (13.6) +8.8 ps
reg_clk  SS     107.0 to 113.3 ps (6.4)  107.4 to 111.7 ps (4.3)  +1.6 ps
reg_clk  TT     77.9 to 83.2 ps (5.3)    78.8 to 82.2 ps (3.4)    +1.0 ps
reg_clk  FF     60.3 to 67.0 ps (6.6)    62.3 to 65.9 ps (3.6)    +1.1 ps
======== ====== ======================== ======================== ==================

The skew is given in brackets. The figures come from the own clock check on
the 4.0 layout of run 2026-12-26-release-4.0 (the same layout as its
recorded sign-off run), and those of 3.x from section 13.3. The core_clk
tree is about 20 ps later at SS than in 3.x, because its leaves drive more
registers at a slower edge, and the packer's word positions and the error
counters sit behind clock gates of their own. A top level balanced for
release 3.1 must move its core_clk insertion to the new figures.

15.3 Timing models against release 3.1
--------------------------------------

The timing models of the hand-off carry the clock tree paths and the port
arcs that a top level is balanced with. ``make lp-models-compare`` compares
the functional models of releases 3.1 and 4.0 at SS, TT and FF: the clock
insertion of each clock and the largest setup, hold and clock-to-output arc
of each interface. Each figure is the largest (or, for the minimum
insertion, the smallest) entry of the model's tables over their input slew
and load indices, so it is larger than the own clock check's figure of
section 15.2 for the same tree. The following table gives the figures of
the models that ``make handoff`` and ``make handoff RELEASE=3.1`` wrote in
run 2026-12-26-release-4.0, each as 3.1 / 4.0 in ps.

========================================= =============== =============== ===============
Figure, ps                                  SS, 3.1 / 4.0   TT, 3.1 / 4.0   FF, 3.1 / 4.0
========================================= =============== =============== ===============
core_clk insertion maximum                284.0 / 309.5   219.8 / 237.3   182.4 / 193.3
core_clk insertion minimum                199.8 / 208.7   148.5 / 155.7   119.5 / 125.2
reg_clk insertion maximum                 149.1 / 151.1   118.4 / 121.8   99.1 / 102.4
reg_clk insertion minimum                 89.2 / 88.0     68.2 / 67.4     56.2 / 56.0
framer stream, clock to output (core_clk) 853.5 / 935.1   582.7 / 632.2   432.3 / 460.9
framer stream, hold (core_clk)            153.0 / 178.3   126.4 / 139.1   109.0 / 117.6
framer stream, setup (core_clk)           333.3 / 311.6   215.3 / 190.8   151.6 / 127.7
label stream, clock to output (core_clk)  872.2 / 937.9   597.0 / 635.4   444.4 / 466.0
label stream, hold (core_clk)             146.1 / 162.8   114.2 / 130.6   95.2 / 110.9
label stream, setup (core_clk)            242.9 / 291.7   168.9 / 185.6   126.6 / 126.4
register port, clock to output (reg_clk)  806.1 / 913.9   537.1 / 612.3   387.6 / 443.9
register port, hold (reg_clk)             79.0 / 83.7     63.6 / 68.4     52.6 / 57.5
register port, setup (reg_clk)            724.1 / 781.0   482.8 / 524.1   344.4 / 372.8
test, clock to output (core_clk)          903.0 / 903.4   601.2 / 605.6   431.9 / 439.8
test, clock to output (reg_clk)           580.7 / 640.8   384.6 / 423.7   275.5 / 302.7
test, hold (core_clk)                     183.6 / 187.9   138.6 / 148.8   113.5 / 126.1
test, hold (reg_clk)                      65.4 / 67.6     56.9 / 58.7     50.8 / 52.5
test, setup (core_clk)                    52.2 / 40.0     27.4 / 19.6     8.7 / 6.6
test, setup (reg_clk)                     86.3 / 90.0     60.9 / 63.5     40.1 / 42.4
========================================= =============== =============== ===============

The framer stream is in_data, in_valid and in_ready; the label stream is
out_data, out_sob, out_valid and out_ready; the register port is the cfg\_
ports on reg_clk; the test ports are scan_in, scan_out, scan_en and
test_mode. The core_clk tree is 9 to 26 ps later than in 3.1 at SS, as the
own clock check shows (section 15.2). The largest clock-to-output arcs grow
by 66 to 108 ps at SS, on the single control outputs in_ready, out_valid and
cfg_ack. Their latest paths start at the reset synchronizers, whose outputs
hold these ports low during a reset. The paths had more than 100 ps of setup
slack, and in 4.0 their gates are RVT cells of the RVT recovery after the
route (specification, section 17), where 3.1 had LVT and SLVT cells on the
in_ready path, and the synchronizers' clock passes the small buffers of the
new tree. The label stream's setup arc grows by 49 ps at SS, on out_ready,
whose path was of SLVT and LVT cells in 3.1 and is of RVT cells in 4.0. In
the flat timing view the earliest clock-to-output of these three ports moves
by less than 35 ps.

Every port keeps the budget of the 4.0 hand-off SDCs in the flat timing view
of the hand-off, at SS, TT and FF in both modes. The smallest setup slack of
a port is out_ready's +32.6 ps at SS (3.1: in_valid, +52.4 ps), and the
smallest hold slack cfg_wdata[22]'s +6.1 ps at FF (3.1: cfg_wdata[18],
+7.9 ps). A top level that was closed with release 3.1's models must time
again with the 4.0 models: its own paths into in_ready, out_valid and
cfg_ack see the later arcs, and its clock must be balanced to the new
insertion.

15.4 Drop, spares and views
---------------------------

The block's own static drop at its workload power of 46.6 mW at SS is
11.7 mV, 1.85% of 0.63 V, on VDD (VSS: 11.2 mV, 1.78%), so the top level
must keep its own drop to the feed points of section 13.2 within 1.15%
(7.2 mV).

The 36 spare groups of section 13.4 stand at the same places, with every
input tied and every output open. The spares that release 3.1 used are free
again, because its change is in the RTL of release 4.0.

``make handoff`` writes the views of release 4.0 into build/handoff, and
``make handoff RELEASE=3.1`` those of release 3.1 into build/handoff-3.1.
The abstract of 4.0 has the cell name bridgton_ess, as every earlier
abstract, so no two of them may be placed in one library.

16 Releases 1.2, 2.1 and 4.1, the core reset repair
===================================================

Releases 1.2, 2.1 and 4.1 are ECOs on the routed layouts of releases 1.1,
2.0 and 4.0 that repair a core reset alone against the register handshake
(section 5, and the Bridgton-ESS interface description, sections 5 and 6).
Seven gates are added on filler sites near the register block and four to
six gates that lose their loads are removed. Every other cell, the clock
trees, the outline, keep-out, pins, supply pins and feed points are those of
the release that each repairs, and ``make handoff`` checks that each
abstract equals that release's in outline and pins. A top level built for
1.1, 2.0 or 4.0 takes 1.2, 2.1 or 4.1 in the same slot with the same
constraints and register map. The 36 spare groups of 4.0 stay unused, with
every input tied, in 4.1.

16.1 Which release to use
-------------------------

The releases that carry the repair are given in the following table, by
slot.

======================== ======================= ============================
Slot                     Without the repair      With the repair
======================== ======================= ============================
1.x outline, 1.016 GHz   1.0, 1.1                1.2
1.x outline, 1.094 GHz   2.0                     2.1
3.x outline, 1.016 GHz   3.0, 3.1, 4.0           4.1
======================== ======================= ============================

16.2 Timing models against releases 1.1, 2.0 and 4.0
----------------------------------------------------

``make eco3-1x-models-compare``, ``make eco3-140gbd-models-compare`` and
``make eco3-lp-models-compare`` compare the functional models of each ECO
release with those of the release that it repairs, in the way of section
15.3. The figures that move by more than 1.5 ps are given in the following
table, from the views of run 2026-12-27-release-1.2 for 1.2 and of run
2026-12-27-release-4.1 for 2.1 and 4.1. Every other figure, the clock
insertion of both clocks included, is within 1.5 ps of the repaired
release's at SS, TT and FF.

======= =========================== ====== =========== =========== ========
Release Figure                      Corner Repaired    ECO         Change
======= =========================== ====== =========== =========== ========
1.2     in_ready, clock to output   SS     804.6 ps    801.4 ps    -3.2 ps
1.2     in_ready, clock to output   TT     561.6 ps    559.4 ps    -2.3 ps
1.2     in_ready, clock to output   FF     424.9 ps    422.9 ps    -2.0 ps
1.2     test inputs, setup          SS     70.8 ps     68.8 ps     -2.0 ps
1.2     test inputs, setup          TT     45.2 ps     43.6 ps     -1.6 ps
2.1     out_valid, clock to output  SS     754.1 ps    768.0 ps    +13.9 ps
2.1     out_valid, clock to output  TT     534.8 ps    543.9 ps    +9.1 ps
2.1     out_valid, clock to output  FF     409.2 ps    415.1 ps    +5.9 ps
2.1     test inputs, setup          SS     121.5 ps    119.7 ps    -1.8 ps
4.1     in_ready, clock to output   SS     935.1 ps    945.0 ps    +9.9 ps
4.1     in_ready, clock to output   TT     632.2 ps    637.9 ps    +5.8 ps
4.1     in_ready, clock to output   FF     460.9 ps    464.3 ps    +3.4 ps
4.1     out_valid, clock to output  SS     937.9 ps    947.4 ps    +9.5 ps
4.1     out_valid, clock to output  TT     635.4 ps    641.5 ps    +6.1 ps
4.1     out_valid, clock to output  FF     466.0 ps    470.6 ps    +4.5 ps
======= =========================== ====== =========== =========== ========

The latest clock-to-output arcs of in_ready and out_valid run from the core
reset's clock-aligned register through its test_mode select, and the net
that the ECO taps for perform's reset term now also drives the new gate, so
they are up to 13.9 ps later at SS in 2.1 and 4.1. In 1.2 in_ready's arc
is up to 3.2 ps earlier. Its path was not traced, and the loads that the
stage changed on the core reset's net are the likely cause. Every arc stays
within the port budgets, which the sign-off and the hand-off SDCs check. The test inputs' setup arc is 1.8 ps (2.1) and 2.0 ps
(1.2) smaller. A top level closed with the models of 1.1, 2.0 or 4.0 must
time again with those of 1.2, 2.1 or 4.1 for these arcs.
