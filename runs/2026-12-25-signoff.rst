=============================
2026-12-25 first sign-off run
=============================

The whole sign-off command ran on the routed layout of the fixed RTL (commit
90eac2f, reset of the allocator's slack and AND-OR carry select), built by
``make signoff`` from synthesis to GDS in the seven-layer setup.

.. image:: 2026-12-25-signoff/layout.png

The first run failed two checks. Crossings found 3,906 crossings with no
entry, because the configuration listed none yet, and record found no row in
runs/signoff.csv.

::

    FAIL  crossings    1 of 2 items passed, 235 s
            fail unlisted/func: 3906 crossings with no [[crossing]] entry: core_rst_n
            (asynchronous) to u_stall_control.stall (core_clk), reg_rst_n (asynchronous)
            to u_register_block.write_dropped (reg_clk), u_core_access.acknowledge
            (core_clk) to u_acknowledge_sync.capture (reg_clk) and 12 more.
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bridgton_ess (not signed off): 27 passed; failed: crossings, record

The crossings were listed as the RTL builds them: the two reset
synchronizers, the four two-flop synchronizers (pause and the access request
into core_clk, drained and the access acknowledge into reg_clk), the access
payload and response held under them, and the test_mode bypass of the
resets, which is listed as ``other`` with its reason and is not verified by
the command. The next whole run, with ``--record``, passed (commit b649dfd).

::

    PASS  crossings    8 of 8 items passed, 409 s
    PASS  ir           2 of 2 items passed, 720 s
    SIGNOFF PASS bridgton_ess: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The main figures of the passing run are given below.

=================================== ================= ===================
Figure                              Value             Limit
=================================== ================= ===================
Setup slack, func SS                +33.6 ps          >= 0
Setup slack, shift SS               +176.3 ps         >= 0
Hold slack, func and shift FF       +6.4 ps           >= 0
Clock skew, core_clk                14.2 ps           report
Port registers from the mean        7.1 ps            49.2 ps
Clock slew at TT                    22.8 ps           60 ps
Power, workload at TT               52.4 mW           report
Macro power                         34.3 mW           20 macros
Static drop, worst rail, TT         12.1 mV, 1.73%    3%
Utilization                         51.4%             report
Placed cells                        29,735            report
Synthesized cells                   25,705            96,000
Window rate                         100%              >= 100%
Block latency                       67 cycles         <= 96
=================================== ================= ===================

The static drop is the command's, at TT (0.7 V), and 12.1 mV is also below
3% of the SS supply of 0.63 V (18.9 mV). The supplies are fed at the 15 M7
points of each rail on a 38.08 um array. The flow's own estimate at
placement read 3.2%. Run 2026-12-25-static-drop traced the difference to
the estimate's activity and mended it, and sign-off's figure stands. The macro power is the
specification's figure per instance, so power and drop are estimates, as the
command notes. DRC ran the flow's deck on 40 of the die's 198 windows, as the
command samples them, and did not judge 66,849 markers of the 15 rules that
stock blocks break too. LVS traced metal and vias to every cell pin, with the
macros as black boxes.

The own scripts passed on the same layout: SLVT share 10.6% of 29,735 logic
cells, no geometry on M8, M9, V7 or V8 in the DEF and GDS, clock skew at most
15.5 ps and insertion at most 233 ps in every mode and corner, a scan shift
through all eight chains (618 to 619 flops on core_clk, 123 on reg_clk), the
four-state reset check of the RTL and the netlist, and the floorplan check
(28 items on final.def). The floorplan check first failed on final.def
because it read the router's lone M1 via points as M1 wires, and was mended.

The passing run took power and drop at the typical corner, the command's
default. Because the specification states its targets at SS, power and ir
were run again with the power corner set to SS and recorded: 49.2 mW
(34.2 mW of macros, 0.31 mW of leakage) and a worst drop of 12.3 mV, 1.95% of
0.63 V.

Not run: flat timing across a hierarchy, which does not apply to this one
flat level.

Kit layout note
===============

This run's GDS merge, DRC and LVS used a rebuilt SLVT cell layout. The kit's
file asap7sc7p5t_28_SL_220121a.gds on the machine had been written over by a
layout script before this run and was rebuilt from the LVT layout, so it
differs from the installed release (sha256 7649515c... against
f4f46782...). ``make kit-gds`` reports which file a machine has. The figures
of these checks must be repeated on a machine whose file is the installed
release.
