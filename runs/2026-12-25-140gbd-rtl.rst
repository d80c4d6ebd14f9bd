=========================================
2026-12-25 140 GBd: the two RTL changes
=========================================

1 Changes
=========

The speed grade carries two RTL changes on the sources of release 1.1, as
patches that make applies to a copy (build/140gbd/src). Neither changes the
pipeline depth, the latency or any outcome at the ports for an ordered
threshold word.

================================ ============================================================
Patch                            Change
================================ ============================================================
speed_grade/01_stage_shift       Each stage shifts its three counts in the read cycle and
                                 registers them in 31-bit form with one parity flag per
                                 field (96 flip-flops where the 63-bit word was)
speed_grade/02_class_select      The allocator picks its class one-hot from adjacent borrows
                                 of the thermometer code, in place of counting the borrows
                                 and decoding the count
================================ ============================================================

Both were committed in d8e2d53. The reasons are the review findings S2 and S5
(Bridgton-ESS design review) and the routed timing of the release 1.1 layout
at 0.914 ns (run 2026-12-25-140gbd-timing).

2 Paths before and after
========================

The worst setup path of each class that the changes touch is given in the
following table, at SS and 0.914 ns. The placed figures are from the trial
placement (run 2026-12-25-140gbd-trial-placement), with ideal clocks and no
repair on placement, so that they show the RTL alone. The routed figures are
the release 1.1 layout before and the speed grade's first routed layout
after (with the pins that the pin placer chose, run 2026-12-25-140gbd-route),
timed the same way on extracted wires with the clock tree. The release
layout, with the 1.x pins, gives +36.0, +106.9, +30.5 and +53.1 ps.

=========================== ============ ============ ============ ============
Class                       Placed,      Placed,      Routed,      Routed,
                            before       after        before       after
=========================== ============ ============ ============ ============
Stage compare               +30.6 ps     +29.2 ps     -32.9 ps     +35.6 ps
Stage read                  +441.8 ps    +124.2 ps    +393.7 ps    +71.8 ps
Residual update             +23.6 ps     +39.4 ps     -21.3 ps     +32.4 ps
Carry loop                  +15.0 ps     +53.9 ps     -7.6 ps      +51.0 ps
=========================== ============ ============ ============ ============

The stage compare's worst path started at the counts register before, with
the exponent bit fanning out to 18 loads in the shift, and starts at the
residual sub-index register after:

::

    before  gen_stage[13].u_stage.counts[37]     -> gen_stage[13].u_stage.out_index[16]  -32.9 (routed, 1.1)
    after   gen_stage[11].u_stage.read_index[0]  -> gen_stage[11].u_stage.out_index[3]   +35.6 (routed)

The carry loop's worst path ended at the slack register through a count of
seven borrows, its decode and the register's reset multiplexer, and after
the change ends at a threshold macro's read address:

::

    before  gen_threshold[1].u_table.u_sram/rdata[7]   -> u_allocator.slack[0]                  +15.0 (placed)
    after   gen_threshold[0].u_table.u_sram/rdata[15]  -> gen_threshold[2].u_table.u_sram/raddr[2]  +51.0 (routed)

The read cycle keeps +71.8 ps on the routed layout, less than the 300 ps
that the plan expected, since the shift with the exponent's fan-out and the
parity trees now follow the macro's clock to output.

3 Tests
=======

The locked testbench passes every run at 0.914 ns on the patched copy
(``make grade-signoff-function``, bench 15 of 15 items), with the window rate
at 100% and the block latency at 67 cycles, as on the release 1.1 copy. The
parity run covers the changed select and the registered parity flags.
Coverage is 100% of lines and branches and the mutants 29 of 30 and 20 of 20
(``signoff run ... --only coverage,mutants``). The one survivor is the one of
release 1.0 and 1.1, an idle read of the threshold macros, which the macro
read check catches.

Two scratch four-state simulations, not kept in the repository, ran each old
module beside its patched one on random inputs at the module's ports. The
stage's outputs matched in every cycle, parity_error included, and the
allocator's matched over 19,999 cycles of ordered threshold words. With an
all-X or all-zero word while idle, the address stayed 0. Over 20,000 cycles
of out-of-order words, 14,799 of them picking more than one class, the
address, slack, residual, sub-index and class followed the rule of the
specification, section 14.3.

4 Not checked
=============

The scratch simulations drove the modules alone, not the block. No formal
proof compares the old and new RTL, because the two differ by design for a
threshold word out of order.
