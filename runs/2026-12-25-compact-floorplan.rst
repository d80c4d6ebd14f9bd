=======================================================
2026-12-25 Compact derivative: outline and trial placement
=======================================================

1 Runs
======

The compact derivative's sources (the 140 GBd grade's patched copy) were
synthesized at 0.984 ns with the 1.x constraints (``make compact-synth``),
the outline was derived from that netlist, and the layout was taken through
detailed placement with the floorplan's spare cells (``make compact-place``,
about three minutes on eight threads). The floorplan and placement scripts
are those of commits 0de231f to 18fc89f. The figures below are of the last
placement, at 18fc89f, unless a row says otherwise.

2 Outline
=========

The first synthesis gave 24,849 instances, 24,829 cells and 20 macros, and
8,071.6 um2 (3,510.5 um2 of cells and 4,561.1 um2 of macros), with the clock
met by synthesis's own estimate:

::

    Note: [FLOW-040] 24849 cells, 4994 of them registers, area 8071.6; the clock of
    984 ps is met with 3 ps to spare, by an estimate of the layout

With the 36 spare groups (47.2 um2) the outline was derived by the 1.x
method at 65% (specification, section 15.2). k = 178 (153.792 x 96.120 um)
needs 65.48% of its free core and k = 179 (154.656 x 96.660 um, 14,949 um2)
64.70%, so the outline is 154.656 x 96.660 um. The rounded keep-out,
48.816 x 30.240 um, was 9.87% of the outline and was widened to
49.680 x 30.240 um (10.05%).

The floorplan writes:

::

    macros: stage field 46.2-124.4 um, rows at 8.64 36.72 64.8 um, top channel 12.42 um, allocator at 31.8 um
    spares: 36 groups (36 on the grid), 47.2 um2, every site within 15.00 um of a group
    floorplan: die 154.656 x 96.660 um, keep-out 49.680 x 30.240 um (10.05%), 36 spare groups, utilization 64.70%

3 Trial placement
=================

The placement is shown below, then the estimated routing demand (RUDY). The
stage logic fills the three channels, the packer and the allocator the west
strip and the space between the threshold macros, the formatter and label
delay the region east of the field below the keep-out.

.. image:: 2026-12-25-compact-floorplan/placement.png

.. image:: 2026-12-25-compact-floorplan/congestion.png

The placed figures are given in the following table. The path classes come
from ``make compact-classes`` on the placed DEF (placement estimates, ideal
clocks, SS, func).

================================== =======================================
Item                               Placed
================================== =======================================
Cells and macros over free core    69.2% (4,116 um2 of cells)
Placement density setting          0.72
Congestion route                   no overflow left in the final report;
                                   tightest gcells at 113% of what detailed
                                   routing can fill, 0.7% of the die over
                                   100%, at x 33 to 35 um, y 6 to 8 um
Layer usage                        M2 16.5%, M3 18.6%, M4 27.6%, M5 11.3%,
                                   M6 14.4%, M7 5.7%
Worst setup, flow estimate         +47.5 ps
Stage compare                      +51.0 ps
Stage read                         +183.7 ps
Stage result to next macro         +654.5 ps
Residual update                    +47.8 ps
Carry loop                         +77.8 ps
Allocator state onward             +80.8 ps
Stall                              +262.4 ps
Crossing to core_clk               +210.8 ps
Drop estimate (flow)               1.99% VDD, 1.94% VSS at 51 mW
================================== =======================================

4 Findings at placement
=======================

The first placement (commit 0de231f, halo 1.08 um) read a static drop of
28.5% on VSS in the flow's estimate:

::

    worst drop VDD   13.3 mV (2.11% of 0.63 V, limit 3.0%) at gen_stage\[12\].u_gate.u_cell (141.43, 17.01)
    worst drop VSS   179.6 mV (28.52% of 0.63 V, limit 3.0%) at PHY_EDGE_ROW_195_1_Left_536 (2.21, 55.08)

The drop rose steadily along one row boundary, y = 55.08 um, from the
threshold macros to the west edge. Of 654 M1 rail segments, 653 had their
M1 to M2 via array, and the one without it was the VSS rail from x 2.16 to
45.144 um, which runs along the bottom edge of the upper threshold macros'
halo. The macros stand on the 2.16 um grid, so a halo of 1.08 um ends
exactly on a rail line. Building the grid before the spare cells changed
nothing. With a halo of 1.215 um every halo ends between two rails, every
rail segment had its vias, and the estimate read 2.39% and 2.89% on that
placement (the first sign-off's drop check on the old layout had read
35.4% on VSS at the same place). The layout of 18fc89f reads 1.99% and
1.94%.

The timing-driven placement removed the scan stage's scan_en tree, which
the route record describes (2026-12-25-compact-route).

5 Not checked
=============

The channel widths were not tried narrower or wider than 10.8 um, because
the first placement closed timing and routed without overflow. The stage
field was not tried in columns of turned macros.
