==============================
Bridgton-ESS integration notes
==============================

Bridgton-ESS is delivered as a hard block for the DSP's top level, which
carries 32 copies. This note gives what chip integration must provide and
what it receives. The ports and protocols are given in the Bridgton-ESS
interface description, and the function in the Bridgton-ESS specification.

1 Views
=======

The hand-off views are built by ``make handoff`` into build/handoff/ from the layout of one clean sign-off run.

=============== ====================================================
View            Contents
=============== ====================================================
GDS             Layout on M1 to M7, no geometry on M8, M9, V7 or V8
LEF             Abstract on the seven-layer stack
Liberty         Timing model at SS, TT and FF
Netlist         Final Verilog netlist with scan
SPEF            Parasitics of the final layout
SDC             Constraints of the func and shift modes
=============== ====================================================

2 Power
=======

Power must be fed at points on the block's M7 straps, in a regular array no
coarser than 40 um in both directions, for each of VDD and VSS. The block
was signed off with 15 points for each rail on a 38.08 um array, at
x = 9.46 + 38.08 i um for VDD and x = 8.10 + 38.08 i um for VSS (i = 0 to 4),
and y = 15.38, 53.46 and 91.54 um, which signoff/bridgton_ess.power.toml
lists. The block's
static drop budget of 3% per rail holds only with that array. Drop in the
levels above the block adds to the block's own, so the top level must keep
its own share within what is left of the chip's budget. Nothing may be drawn
on M1 to M5 over the north-east keep-out, which the process and thermal
monitor takes.

3 Clocks and resets
===================

core_clk runs at 1.016 GHz and reg_clk at 250 MHz, asynchronous to each other.
Both clock pins and both reset pins are on the south edge. Each reset must be
held low for at least 4 cycles of its domain's clock, with both clocks
running. The resets may be asserted asynchronously, and each is released
inside the block synchronously to its clock.

4 Start-up
==========

The block comes out of reset paused, with its tables undefined. Software must
load all 20 tables through the register port (interface description,
section 4) and then clear CONTROL.pause. A register reset pauses the shaper
again, and a core reset keeps the tables and the pause state.

5 Test
======

scan_en and test_mode must be 0 in functional operation. The eight scan
chains shift at up to 100 MHz on both clocks. With test_mode at 1 the reset
pins drive the registers directly.
