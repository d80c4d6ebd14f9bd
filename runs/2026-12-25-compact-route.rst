==================================================
2026-12-25 Compact derivative: route and sign-off
==================================================

1 Runs
======

The compact derivative was taken to GDS (``make compact-final``, three to
five minutes a run on eight threads), judged by the sign-off command's
timing and electrical checks, then by the whole sign-off and the own
sign-off scripts (``make compact-checks``). The runs are given in the
following table, with the flow's figures after the last repair round and
the sign-off's on extracted wires.

============================= ======= ============================================================
Run                           Commit  Result
============================= ======= ============================================================
First route, halo 1.08 um     0de231f flow +29.6 ps setup, +4.8 ps hold, 0 DRC. Whole sign-off:
                                      FAIL on ir (VSS 35.4%, placement record) and electrical
                                      (slew, 5 pins)
Halo 1.215 um                 7c366ce flow +18.5 ps, +4.6 ps. Sign-off electrical FAIL (slew,
                                      9 pins, 0.3577 ns), ir PASS
scan_en tree kept             18fc89f flow +29.6 ps, +1.6 ps. Sign-off slack and electrical PASS,
(first version)                       setup +37.2 ps, hold +0.6 ps at FF
Hold to 8 ps on global routes 18fc89f flow +30.8 ps, +8.3 ps, 0 DRC. Whole sign-off with
                                      --record: SIGNOFF PASS, 29 checks. Own scripts all pass
============================= ======= ============================================================

2 Slew on scan_en
=================

Sign-off's electrical check failed on one net, the same net in both
layouts:

::

    fail slew/func/SS: 9 pins over; worst rebuffer268/A 0.3577 ns (at most 0.32), rebuffer65/A 0.3553 ns (at most 0.32)

The net is driven by an INVx1 (rebuffer285) at x 72 um and has eight
inverter loads up to x 133 um, with 13.4 fF of wire. It is the third
inverter of a chain from the scan_en port. The flow's own report gave 57 to
65 ps of slew at the same pin and no violation. scan_en is held by case
analysis in both modes (0 in func, 1 in shift), so the timer propagates no
transition on it, and the flow's limit repairs never see the net. A slew
margin of 15% on the global routes changed nothing, as expected from that.

The scan stage builds a tree of BUFx4 buffers for scan_en, fan-out 24, but
the timing-driven global placement repaired for real and removed all 219 of
them, rebuilding the net from INVx1 and INVx2 cells sized for no load. The
140 GBd layout has the same rebuild and passed within the limit. The
derivative's placement stage now keeps the tree's buffers and nets under
dont_touch (flow/compact/5_timing_place.tcl), and sign-off's electrical
check passes (13 of 13 items).

3 Hold
======

With the tree kept, sign-off's hold slack was +0.6 ps at FF, on the scan
input of a packer register from the stage 1 register beside it in the chain
(func mode, where the scan input is still timed). The flow had read
+1.6 ps. The derivative's global-route stage now repairs hold to 8 ps when
any scene is under it (flow/compact/9_global_route.tcl). On the routes that
inserted 957 hold buffers, and the routed layout holds by +8.3 ps in the
flow and +8.0 ps in sign-off, with setup at +38.4 ps.

4 Sign-off of 18fc89f
=====================

The whole sign-off with ``--record`` gave:

::

    PASS  electrical   13 of 13 items passed, 182 s
    PASS  slack        45 of 45 items passed, 189 s
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  faults       3 of 3 items passed, 451 s
    SIGNOFF PASS bridgton_ess_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    figures: synth_cells=24829 die_area_um2=14949 cell_area_um2=4284.7 power_mw=48.577
             setup_slack_ns=0.03842 hold_slack_ns=0.007966 max_delays_ns=0.984

The worst setup path is the crossing from the register block's counter
select to the core's access response under the 984 ps bound. The drop is
1.93% on VDD (12.2 mV) and 1.92% on VSS. The own scripts gave, among
others:

::

    PASS floorplan: final.def, 38 passed, 0 failed
    PASS spares: 36 groups, 47.2 um2, worst site 12.21 um from a group, 3 on reg_clk
    PASS scan shift: 8 chains, 5018 flip-flops, lengths 698 699 699 699 699 699 699 126, 1526 cycles at 10.0 ns
    PASS slvt share: 6.8% of 28940 logic cells in final.def (limit 32%)
    PASS equiv: final.v equals the RTL, proved in 15 s

The faults of the routed layout run only with the release bars. Before the
release run, the release faults of the derivative's own checks (SLVT,
layers, clocks, scan, reset bypass, equivalence) were planted by hand in
copies of the project and its built files, and each was caught with its
expected line. The floorplan and spare faults were tried the same way on
copies of the DEF.
