# Bridgton-ESS

Bridgton-ESS is the enumerative sphere shaper slice of a coherent transponder
DSP. It turns each 208-bit block from the framer into 128 amplitude labels
from {1, 3, 5, 7} under a block energy bound, one window of 16 amplitudes per
cycle, and is built as one flat ASAP7 block on a seven-layer stack (M1 to M7)
at 1.016 GHz, with 16 stage-table and 4 threshold-table SRAM macros.

![Routed layout of bridgton_ess](runs/2026-12-25-release/layout.png)

The picture is the routed layout of run 2026-12-25-release (171 x 107 um, the
north-east keep-out at the top right).

**Release 1.0, signed off.** The whole sign-off command gave SIGNOFF PASS with
the release bars (30 checks with the lock, 18 of 18 faults caught) on the
layout rebuilt from a clean checkout of commit 4de42a2, and the project's own sign-off
scripts and `make handoff` passed on the same run
(runs/2026-12-25-release). Release 1.0 is that commit, and the figures below
come from it. The RTL is frozen at commit 90eac2f.

**Condition of the release.** The machine's copy of the kit's SLVT cell
layout is not the installed release (it was written over once and rebuilt
from the LVT layout), so this release's GDS merge, DRC and LVS rest on a
rebuilt library. Those checks must be repeated with `make signoff` on a
machine whose file is the installed release before the GDS is taped out.
`make kit-gds` says which file a machine has.

## Targets and results

The figures come from run 2026-12-25-release at commit 4de42a2. Slack is the
sign-off command's, with extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 100% window rate | 100% | bench workload, 2026-12-25-release |
| Latency, last input word to last label | at most 96 cycles | 67 (design 59 to 74) | bench workload, 2026-12-25-release |
| core_clk 1.016 GHz, setup at SS, 5% OCV, 30 ps | slack >= 0 | +33.6 ps | 2026-12-25-release |
| Hold, SS and FF, both modes | slack >= 0 | +6.4 ps (FF) | 2026-12-25-release |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +176.3 ps | 2026-12-25-release |
| Port budgets 390, 440 ps and 2.0 ns | met | met, port registers within 7.1 ps of the mean | 2026-12-25-release |
| Outline | 1.6:1 at 52%, 18,200 to 18,300 um2 | 171.072 x 106.920 um, 18,291 um2; 52.3% at the floorplan, 51.4% routed | 2026-12-25-release |
| Keep-out, north-east, no cells or M1 to M5 | 10% of the outline | 10.2%, floorplan check passes | own script, 2026-12-25-release |
| SLVT share | at most 32% of instances | 10.6% | own script, 2026-12-25-release |
| Static IR drop at SS | at most 3% per rail | 1.95% (12.3 mV of 0.63 V) | 2026-12-25-release |
| Power, workload at SS | estimate | 49.2 mW (34.2 mW macros) | 2026-12-25-release |
| Cells | about 48,000 planned, at most 52,000 | 25,705 synthesized, 29,735 placed | 2026-12-25-release |
| GDS and DEF without M8, M9, V7, V8 | none | none | own script, 2026-12-25-release |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 20 of 20 | 2026-12-25-release |
| Own checks seen to fail | every check | 18 of 18 faults caught | 2026-12-25-release |
| Hand-off timing models against the flat block | within 5 ps | within 1.3 ps | make handoff, 2026-12-25-release |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, release bars | 2026-12-25-release |

Power, drop and macro timing rest on the project's generated macro views
(scaled from the kit's fakeram7 figures) and the specification's macro power,
so they are estimates. DRC ran the flow's deck on 40 of the die's 198 windows,
as the command samples them. The flow's own drop estimate reads 1.98% on the
routed database (runs/2026-12-25-static-drop). Flat timing across a hierarchy
does not apply to this one flat level.

## Closed and open

Closed: the specification, interface description and integration notes, the
reference model, the RTL at n = 16 (frozen), the testbench (ten runs) and the
macro read check beside it, the seven-layer kit setup and macro views, the
constraints of both modes, the flow from synthesis to GDS on the fixed
outline with scan, clock trees and an ECO stage, the own sign-off scripts
with a fault for each, the whole sign-off with the release bars, and the
hand-off views.

Open:

- The macros are abstracts with no layout, so the GDS holds them as black
  boxes and their timing, power and drop are estimates. The memory
  compiler's views must replace them before tape-out.
- The release's GDS merge, DRC and LVS used a rebuilt SLVT cell layout (see
  above).
- One mutant survives in the sign-off command's figure (idle reads of
  threshold word 0, which no port shows). The own check `make signoff-reads`
  catches it, but the command's bench may not reach inside the design.
- The test_mode bypass of the reset synchronizers is a crossing that the
  command does not verify. The own reset_bypass test covers it on the RTL and
  the synthesized netlist.
- DRC is sampled on 40 of 198 windows by the command.

There is no signoff/pending file, because nothing fails.

## Hand-off views

`make handoff` writes the views into build/handoff from a passing sign-off
run, after checking that every input listed in the run's report is unchanged,
and reads each back. The views are not committed.

| View | Files |
|---|---|
| GDS, DEF, netlist | bridgton_ess.gds, bridgton_ess.def, bridgton_ess.v |
| Abstract LEF, seven layers, keep-out open on M1 to M5 | bridgton_ess.lef |
| Liberty timing models, func and shift at SS, TT, FF | bridgton_ess_{func,shift}_{SS,TT,FF}.lib |
| Parasitics | bridgton_ess_{SS,TT,FF}.spef |
| Self-contained constraints, per mode | bridgton_ess_func.sdc, bridgton_ess_shift.sdc |
| Manifest with each view's sha256, run and commit | manifest.txt |

doc/integration.rst tells chip integration how to use them.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command on the function checks (lock, design, bench,
coverage, mutants), the macro read check, the model self-test, the view
checks, synthesis and layout through detailed placement with the floorplan
check, the equivalence proof of the placed netlist, and the early sign-off on
the placed DEF. An unconstrained endpoint or an SDC name that matches nothing
fails the early sign-off, an illegal macro fails the floorplan check, and a
supply pin off its net stops the flow. `make signoff` rebuilds everything to
GDS from a clean checkout (about 3 minutes for the layout) and runs the own
sign-off scripts and the whole sign-off command; a release run passes
`SIGNOFF_FLAGS=--release`, and a run that records the figures
`SIGNOFF_FLAGS=--record`. `make handoff` then writes the hand-off views.
`make help` lists the other targets.

Required tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), the OpenROAD flow scripts' ASAP7 platform, OpenROAD,
KLayout, Verilator, Yosys and Tcl 8.6, and the synthesis, layout, simulation
and equivalence tools that tools/README.rst names with their versions. All
that names those four tools stands in tools/. build/ holds every result and
is not committed.

## Documents

- doc/specification.rst: function, units, memories, clocks, floorplan, power and timing budget
- doc/interface.rst: ports, register map, protocols and the outcome of every collision
- doc/integration.rst: views, pins, power, clocks, resets, scan and timing exceptions for chip integration
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run table and a record of each run
