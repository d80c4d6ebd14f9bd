# Bridgton-ESS

Bridgton-ESS is the enumerative sphere shaper slice of a coherent transponder
DSP. It turns each 208-bit block from the framer into 128 amplitude labels
from {1, 3, 5, 7} under a block energy bound, one window of 16 amplitudes per
cycle, and is built as one flat ASAP7 block on a seven-layer stack (M1 to M7)
at 1.016 GHz, with 16 stage-table and 4 threshold-table SRAM macros.

![Routed layout of bridgton_ess](runs/2026-12-25-signoff/layout.png)

The picture is the routed layout of run 2026-12-25-signoff (171 x 107 um, the
north-east keep-out at the top right).

**Signed off.** The whole sign-off command gave SIGNOFF PASS on the routed
layout of commit b649dfd (runs/2026-12-25-signoff), and the project's own
sign-off scripts passed on the same layout. The RTL is frozen at commit
90eac2f.

## Targets and results

The figures come from the runs named, on the layout of commit b649dfd unless
stated. Slack is the sign-off command's, with extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 100% window rate | 100% | bench workload |
| Latency, last input word to last label | at most 96 cycles | 67 (design 59 to 74) | bench workload |
| core_clk 1.016 GHz, setup at SS, 5% OCV, 30 ps | slack >= 0 | +33.6 ps | 2026-12-25-signoff |
| Hold, SS and FF, both modes | slack >= 0 | +6.4 ps (FF) | 2026-12-25-signoff |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +176.3 ps | 2026-12-25-signoff |
| Port budgets 390, 440 ps and 2.0 ns | met | met, port registers within 7.1 ps of the mean | 2026-12-25-signoff |
| Outline | 1.6:1 at 52% | 171.07 x 106.92 um, 52.1% at the floorplan, 51.4% routed | 2026-12-25-signoff |
| Keep-out, north-east, no cells or M1 to M5 | 10% of the outline | 10.2%, floorplan check passes | 2026-12-25-signoff |
| SLVT share | at most 32% of instances | 10.6% | own script, 2026-12-25-signoff |
| Static IR drop at SS | at most 3% per rail | 1.95% (12.3 mV of 0.63 V) | 2026-12-25-signoff, power and ir at SS, commit 64d369d |
| Power, workload at SS | estimate | 49.2 mW (34.2 mW macros) | 2026-12-25-signoff, power and ir at SS, commit 64d369d |
| Cells | about 48,000 planned, at most 96,000 | 25,705 synthesized, 29,735 placed | 2026-12-25-signoff |
| GDS and DEF without M8, M9, V7, V8 | none | none | own script, 2026-12-25-signoff |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30, 20 of 20 | 2026-12-25-signoff |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks | 2026-12-25-signoff |

Power, drop and macro timing rest on the project's generated macro views
(scaled from the kit's fakeram7 figures) and the specification's macro power,
so they are estimates. DRC ran the flow's deck on 40 of the die's 198 windows,
as the command samples them. Flat timing across a hierarchy does not apply to
this one flat level.

## Closed and open

Closed: the specification, interface description and integration notes, the
reference model, the RTL at n = 16 (frozen), the testbench (ten runs), the
seven-layer kit setup and macro views, the constraints of both modes, the flow
from synthesis to GDS with scan, clock trees and an ECO stage, the own
sign-off scripts, and the whole sign-off.

Open: the macros are abstracts with no layout, so the GDS holds them as black
boxes; one mutant survives (idle reads of threshold word 0, which no port
shows); the test_mode bypass of the reset synchronizers is listed as a
crossing that the command does not verify. There is no signoff/pending file, because
nothing fails.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the model self-test, the view checks, synthesis and
layout through detailed placement with the floorplan check, the equivalence
proof of the placed netlist, and the early sign-off on the placed DEF, in
about 12 minutes. An unconstrained endpoint or an SDC name that matches
nothing fails the early sign-off, an illegal macro fails the floorplan check,
and a supply pin off its net stops the flow. `make signoff` rebuilds
everything to GDS from a clean checkout and runs the own sign-off scripts and
the whole sign-off command. `make handoff` writes the hand-off views (GDS,
abstract LEF, SS, TT and FF timing models, netlist, SPEF, SDC) into
build/handoff from a passing run. `make help` lists the other targets.

Required tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), the OpenROAD flow scripts' ASAP7 platform, OpenROAD,
KLayout, Verilator, Yosys and Tcl 8.6, and the synthesis, layout, simulation
and equivalence tools that tools/README.rst names with their versions. All
that names those four tools stands in tools/. build/ holds every result and
is not committed.

## Documents

- doc/specification.rst: function, units, memories, clocks, floorplan, power and timing budget
- doc/interface.rst: ports, register map, protocols and the outcome of every collision
- doc/integration.rst: what chip integration provides and receives
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run table and a record of each run
