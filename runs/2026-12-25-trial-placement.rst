========================================
2026-12-25 trial floorplan and placement
========================================

The first full netlist (n = 16, 26,161 cells) was taken through the
floorplan, scan swap and stitch, timing-driven placement, repair and
detailed placement (``make place``). Clocks are ideal before the tree, with
5% derates, 30 ps of setup uncertainty and the scan flops in place.

.. image:: 2026-12-25-trial/placement.png

The outline came out at 171.072 x 106.920 um from the synthesized area at 52%
utilization, with the keep-out at 117.07 to 171.07 x 72.36 to 106.92 um
(10.2% of the outline). After repair the utilization is 55.6%. The stage
macros sit in four rows of four between x = 61.3 and 112.8 um, in stage
order down the first column and up the next, and the four threshold macros
face the allocator at x = 39.1 um with their read-pin edges within 22 um of
each other.

The worst paths at SS, from the detailed placement report, are all met.

=================================================== ========
Path                                                Slack ps
=================================================== ========
Threshold macro rdata to allocator residual         +55.3
Stage read data to the stage's index and energy     +56.5
Carry loop, threshold rdata to the macros' raddr    +66.4
Error counters in the core access unit              +86.9
reg_clk, worst                                      +746.5
=================================================== ========

The worst path runs from gen_threshold[1] rdata (311.9 ps clock to output)
through a full adder of the field subtraction (117.7 ps) and a fanout-7
inverter into the next-residual select. A trial global route ends with no
overflow. M4 is the busiest layer at 21.7% of its tracks, and the tightest
spot is 118% at (109.4, 60.4) um, beside the last stage column.

.. image:: 2026-12-25-trial/congestion.png

The flow's own estimate of static drop at 53.9 mW (34.0 mW of macros at the
specification's figures, 19.9 mW of cells) reads 19.1 mV on VDD (3.04%) and
20.2 mV on VSS (3.20%), just over the 3% limit, at the allocator's address
drivers beside the lower-left threshold macro. Halving the M5 pitch or
tightening the feed array to 27 um moved it by less than 2 mV. This is an
estimate from the placement, not the sign-off's figure, which needs the
routed layout. The cause of the high figure, a false hot spot from activity
propagated through the allocator's arithmetic, is traced in run
2026-12-25-static-drop, where the mended estimate reads 2.26% on the later
placement.

The floorplan check (scripts/check_floorplan.tcl) passed 22 items at the
floorplan and 27 after placement. It was seen to fail on a copy of the
placed DEF with one stage macro flipped and one cell moved into the
keep-out. ``signoff run --early`` on the placed DEF passed lock, placement
(taps), sdc, constrained and exceptions in both modes.

Not run: clock tree, routing, hold, shift-mode timing and the whole sign-off.
