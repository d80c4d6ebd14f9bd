# Bridgton-ESS

Bridgton-ESS is the enumerative sphere shaper slice of a coherent transponder
DSP. It turns each 208-bit block from the framer into 128 amplitude labels
from {1, 3, 5, 7} under a block energy bound, one window of 16 amplitudes per
cycle, and is built as one flat ASAP7 block on a seven-layer stack (M1 to M7)
at 1.016 GHz, with 16 stage-table and 4 threshold-table SRAM macros.

![Placement of bridgton_ess](runs/2026-12-25-trial/placement.png)

The picture is the detailed placement of run 2026-12-25-trial-placement.

**The block is not signed off.** No routed layout has been through the
sign-off command yet.

## Targets and results

The figures come from the runs named, at commit 5d2eb32 unless stated.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 100% window rate | 100% | bench workload |
| Latency, last input word to last label | at most 96 cycles | 67 (design 59 to 74) | bench workload |
| core_clk setup at SS, 5% OCV, 30 ps | slack >= 0 | +55.3 ps at placement, ideal clocks | 2026-12-25-trial-placement |
| reg_clk setup at SS | slack >= 0 | +746.5 ps at placement | 2026-12-25-trial-placement |
| Hold at FF | slack >= 0 | not yet timed | |
| Outline | 1.6:1 at 52% | 171.07 x 106.92 um, 52.1% | 2026-12-25-trial-placement |
| Keep-out, north-east | 10% of the outline | 10.2% | 2026-12-25-trial-placement |
| SLVT share | at most 32% | 15.9% synthesis, 13.2% placement | 2026-12-25-trial-synthesis |
| Static IR drop | at most 3% per rail | 3.04% VDD, 3.20% VSS (own estimate at placement) | 2026-12-25-trial-placement |
| Cells | about 48,000 planned, at most 96,000 | 26,161 | 2026-12-25-trial-synthesis |
| GDS and DEF without M8, M9, V7, V8 | none | not yet built | |
| Sign-off command | SIGNOFF PASS | lock, design, bench, coverage, mutants pass | commit 0de9e7d |

## Closed and open

Closed: the specification and interface description, the reference model
and its self-test, the RTL at n = 16, the testbench (ten runs in the
simulator the sign-off uses), the seven-layer kit setup and macro views, the
constraints of both modes, and the flow through detailed placement with the
floorplan check.

Open: the clock trees, routing, GDS and the whole sign-off run; the
four-state simulation of the bench, which shows an allocator address that
stays unknown from an all-X start; the static drop estimate just over 3%;
the own sign-off scripts (scan shift, four-state reset, SLVT share, layers,
clock skew). signoff/pending lists what fails.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off command on the function checks, the model self-test,
the view checks, synthesis and layout through detailed placement with the
floorplan check, the equivalence proof of the placed netlist, and the early
sign-off on the placed DEF. `make signoff` rebuilds everything to GDS and runs
the whole sign-off. `make help` lists the other targets.

Required tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), the OpenROAD flow scripts' ASAP7 platform, OpenROAD,
KLayout, Verilator, Yosys and Tcl 8.6, and the synthesis, layout, simulation
and equivalence tools that tools/README.rst names with their versions.
build/ holds every result and is not committed.

## Documents

- doc/specification.rst: function, units, memories, clocks, floorplan, power and timing budget
- doc/interface.rst: ports, register map, protocols and the outcome of every collision
- doc/integration.rst: what chip integration provides and receives
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run table and a record of each run
