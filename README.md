# Bridgton-ESS

Bridgton-ESS is the enumerative sphere shaper slice of a coherent transponder
DSP. It turns each 208-bit block from the framer into 128 amplitude labels
from {1, 3, 5, 7} under a block energy bound, one window of 16 amplitudes per
cycle, and is built as one flat ASAP7 block on a seven-layer stack (M1 to M7)
with 16 stage-table and 4 threshold-table SRAM macros. It comes in four
layouts with the same ports, pin order and register map:

- the 1.016 GHz grade for 130 GBd, core_clk 0.984 ns (`bridgton_ess`),
  171 x 107 um, releases 1.0 and 1.1, and the ECO of 1.1, release 1.2,
  with a core reset that keeps the register handshake;
- the 140 GBd grade at 1.094 GHz, core_clk 0.914 ns (`bridgton_ess_140gbd`),
  in the same outline, release 2.0, with the function of release 1.1, and
  its ECO, release 2.1, with the same core reset repair as 1.2;
- the compact derivative for 130 GBd at 1.016 GHz (`bridgton_ess_compact`),
  154.656 x 96.660 um (18% smaller) with 36 spare-cell groups for metal-only
  changes, release 3.0 with the function of release 1.1, and its metal-only
  ECO, release 3.1, which drops a stage table write to word address 64 to
  127 and reports it in the new STATUS.address_dropped;
- the low-power revision of the compact derivative
  (`bridgton_ess_compact_lp`), release 4.0, in the 3.x slot with the
  function of release 3.1, at 46.6 mW on the workload at SS against
  48.6 mW for release 3.1, and its ECO, release 4.1, with the same core
  reset repair as 1.2.

In releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 a core reset alone can make
STATUS.drained read 1 with pause at 0, and can serve a second time a
register access that the core had just served, with a read that may take a
word in transition (interface description, section 5). Releases 1.2, 2.1
and 4.1 repair this, one in each slot, and they are the releases offered for
new designs. The six earlier releases stay buildable and signed off as
released.

![Routed layout of bridgton_ess_compact_lp, release 4.1](runs/2026-12-27-release-4.1/layout.png)

The picture is the routed layout of release 4.1 from run
2026-12-27-release-4.1 (155 x 97 um, the north-east keep-out at the top
right, three rows of stage macros with the threshold macros at the west),
whose floorplan is that of release 3.0.

## Releases

Each release is one commit, built from a clean checkout by one `make
signoff SIGNOFF_FLAGS=--release` and `make handoff`, as the following table
gives.

| Release | Commit | Run | Verdict | Content |
|---|---|---|---|---|
| 1.0 | 4de42a2 | 2026-12-25-release | SIGNOFF PASS, release bars | first release at 1.016 GHz; RTL frozen at 90eac2f |
| 1.1 | f02b78a | 2026-12-25-release-1.1 | SIGNOFF PASS, release bars, both configurations | ECO on the 1.0 routed layout: a table write to table number 20 to 31 sets STATUS.write_dropped |
| 2.0 | b9c6c85 | 2026-12-25-release-2.0 | SIGNOFF PASS, release bars, all three configurations | the 140 GBd speed grade, a new layout of the 1.1 function at 0.914 ns; 1.0 and 1.1 rebuilt and signed off again |
| 3.0 | fd24f72 | 2026-12-26-release-3.0 | SIGNOFF PASS, release bars, all four configurations | the compact derivative, a new layout of the 1.1 function with the 140 GBd grade's sources at 0.984 ns in an outline 18% smaller, with spare cells; 1.0, 1.1 and 2.0 rebuilt byte for byte and signed off again |
| 3.1 | a07e113 | 2026-12-26-release-3.1 | SIGNOFF PASS, release bars, all five configurations | metal-only ECO on the 3.0 routed layout: a stage table write to word 64 to 127 is dropped and sets STATUS.write_dropped and STATUS.address_dropped; 13 spare gates and a spare flip-flop rewired, no cell added, removed, resized or moved; 1.0, 1.1, 2.0 and 3.0 rebuilt byte for byte and signed off again |
| 4.0 | b5d06bd | 2026-12-26-release-4.0 | SIGNOFF PASS, release bars, all six configurations | low-power layout of the compact derivative with the 3.1 function: clock gates on the packer's word positions and the error counters, the counts register in its 1.x form, a slower clock tree edge, small macro clock trunks and RVT recovery after the route; 46.6 mW against 48.6 mW for 3.1 on the workload at SS; 1.0, 1.1, 2.0, 3.0 and 3.1 rebuilt byte for byte and signed off again. A first run at 1dbd2eb failed on one fault of the 4.0 configuration |
| 2.1 | 8fc7528 | 2026-12-27-release-4.1 | SIGNOFF PASS, release bars, all eight configurations | ECO on the 2.0 routed layout: a core reset alone keeps the register handshake (no false STATUS.drained, every core access performed once, the response held until taken); seven gates added on filler sites, six cells removed |
| 4.1 | 8fc7528 | 2026-12-27-release-4.1 | SIGNOFF PASS, release bars, all eight configurations | the same ECO on the 4.0 routed layout, seven gates added, four removed, the spares left tied; 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 rebuilt byte for byte and signed off again |
| 1.2 | 56fcafb | 2026-12-27-release-1.2 | SIGNOFF PASS, release bars, all nine configurations | the same ECO on the 1.1 routed layout, for the 1.x slot at 1.016 GHz: seven gates added, four removed; the eight earlier layouts rebuilt byte for byte and signed off again. A first run at 7207a41 ran the machine out of memory |

rtl/, tb/, model/ and the constraints, sign-off includes and flow settings of
the released layouts stay as released, so that make rebuilds the 1.0, 1.1,
2.0, 2.1, 3.0, 3.1, 4.0 and 4.1 databases byte for byte. `make signoff`
checks that their final DEF, netlist and GDS keep the sha256 of the release
3.1 record (`make release-sums`), of the release 4.0 record, which adds
4.0's three files (`make release-sums-4-0`), and of the release 4.1 record,
which adds those of 2.1 and 4.1 (`make release-sums-4-1`).

Release 1.1 is an ECO on the 1.0 routed database. Its RTL, model and
testbench changes are the patches in eco/eco1, which make applies to a copy
under build/eco1, and its layout change is a scripted stage
(flow/eco1_write_dropped.tcl) with a sign-off configuration of its own,
signoff/eco1/bridgton_ess.toml.

The 140 GBd grade is the release 1.1 copy with two RTL changes, the patches
in speed_grade/ (the mantissa shift moves into the stage's read cycle, and
the allocator picks its class one-hot from adjacent borrows), laid out anew
in the 1.x outline. Its constraints (constraints/140gbd), design file
(designs/bridgton_ess_140gbd.json), flow stages (flow/140gbd: setup repair
on placement, useful skew on the allocator's state registers), sign-off
configuration (signoff/bridgton_ess_140gbd.toml with its includes in
signoff/140gbd) and build folder (build/140gbd) are its own. The
specification, section 14, gives its timing budget and pipeline.

The compact derivative takes the 140 GBd grade's sources (its patched copy)
at 0.984 ns with the 1.x constraints, and lays them out in an outline sized
for 65% starting utilization, with its own floorplan (three stage-macro rows,
each reading north into a channel of its own), spare cells, placement
density and hold margin. Its design file
(designs/bridgton_ess_compact.json), layout settings and stage scripts
(flow/compact), sign-off configuration (signoff/bridgton_ess_compact.toml
with its includes in signoff/compact) and build folder (build/compact) are
its own. The specification, section 15, derives its outline and gives its
macro field, grid, spare cells and timing budget.

Release 3.1 is a metal-only ECO on the compact derivative's routed
database. Its RTL, model and testbench changes are the patches in eco/eco2,
which make applies to a copy of the derivative's sources under build/eco2.
Its layout change is a scripted stage (flow/eco2_address_dropped.tcl) that
maps the new logic onto spare cells of the two reg_clk groups beside the
register block and routes the touched nets again, and its sign-off
configuration is signoff/eco2/bridgton_ess_compact.toml, with a [frozen]
table from the 3.0 final DEF. The specification, section 16, gives the
change and its mapping.

Release 4.0 is a new layout of the compact derivative for lower power. Its
sources are the release 3.1 copy with the three patches in low_power/ (a
clock gate for each of the packer's word positions, one for the error
counters, and the stage's counts register in its 1.x form), applied by make
to a copy under build/lp. It keeps the compact derivative's floorplan,
placement scripts and constraints, and its own stage scripts (flow/lp, read
before flow/compact) aim the clock tree's leaves at a slower edge, build the
macro clock chains from small buffers and move LVT and SLVT logic with setup
slack to RVT after the route. Its design file
(designs/bridgton_ess_compact_lp.json), sign-off configuration
(signoff/bridgton_ess_compact_lp.toml with signoff/lp) and build folder
(build/lp) are its own. The specification, section 17, gives the power
table of 3.1, each change with its reason and measured saving, and the
timing budget. `make lp-power-units` sums a power run's per-instance figures
by unit.

Releases 1.2, 2.1 and 4.1 are ECOs on the routed databases of releases
1.1, 2.0 and 4.0. One RTL patch, eco/eco3, applied by make to a copy of each
release's sources under build/eco3, keeps the core-side pause and request
synchronizers out of the core reset, lets the core's acknowledge fall only
with the request, and holds perform off during the core reset. The layout
change is one scripted stage for all three (flow/eco3_reset_crossing.tcl),
which adds seven gates on filler sites beside the register block, removes
the synchronizers' reset gates and routes the touched nets again, with a
sign-off configuration for each in signoff/eco3 with a [frozen] table and
its own targets. The 36 spare groups of 4.0 stay unused and tied. A bench
of the project's own, scripts/signoff/crossing_reset_tb.sv, tests the
repair on the RTL (`make eco3-1x-signoff-crossing-rtl`, and the same for
140gbd and lp). The specification, section 18, gives the change, the
mapping and the checks.

## Targets and results

The figures of 1.0 come from run 2026-12-25-release at commit 4de42a2, those
of 1.1 from run 2026-12-25-release-1.1 at commit f02b78a, those of the
140 GBd grade from run 2026-12-25-release-2.0 at commit b9c6c85, and those
of the compact derivative from run 2026-12-26-release-3.0 at commit fd24f72,
which rebuilt the three earlier layouts byte for byte and gave their figures
again, and those of release 3.1 from run 2026-12-26-release-3.1 at commit
a07e113, which rebuilt the four earlier layouts byte for byte. Those of
release 4.0 come from run 2026-12-26-release-4.0 at commit b5d06bd, which
rebuilt the five earlier layouts byte for byte and gave their figures
again. Run 2026-12-27-release-4.1 at commit 8fc7528 rebuilt all six byte
for byte and gave the same figures once more, and so did run
2026-12-27-release-1.2 at commit 56fcafb with all eight earlier layouts.
Slack is the sign-off command's, with extracted parasitics.

| Target | Specification | Release 1.0: run 2026-12-25-release, 4de42a2 | Release 1.1: run 2026-12-25-release-1.1, f02b78a | Release 2.0, 140 GBd: run 2026-12-25-release-2.0, b9c6c85 | Release 3.0, compact: run 2026-12-26-release-3.0, fd24f72 | Release 3.1, compact ECO: run 2026-12-26-release-3.1, a07e113 | Release 4.0, low power: run 2026-12-26-release-4.0, b5d06bd | Source |
|---|---|---|---|---|---|---|---|---|
| Throughput | 100% window rate | 100% | 100% | 100% | 100% | 100% | 100% | bench workload |
| Latency, last input word to last label | at most 96 cycles | 67 (design 59 to 74) | 67 | 67 | 67 | 67 | 67 | bench workload |
| core_clk setup at SS, 5% OCV, 30 ps | slack >= 0 at 0.984 ns (1.x), 0.914 ns (2.0) | +33.6 ps | +33.6 ps | +27.4 ps | +38.4 ps (a crossing under the 984 ps bound) | +38.4 ps (the same crossing as 3.0) | +12.4 ps (threshold parity into the counter gate's enable) | sign-off |
| Hold, SS and FF, both modes | slack >= 0 | +6.4 ps (FF) | +6.4 ps (FF) | +6.7 ps (FF) | +8.0 ps (FF) | +7.9 ps (FF) | +6.1 ps (FF) | sign-off |
| Scan shift at 100 MHz, setup at SS | slack >= 0 | +176.3 ps | +176.3 ps | +163.3 ps | +118.4 ps | +117.5 ps | +186.3 ps | sign-off |
| Port budgets 390, 440 ps and 2.0 ns | met | met, port registers within 7.1 ps of the mean | met | met, port registers within 28.9 ps of the mean | met, port registers within 9.8 ps of the mean | met, port registers within 9.8 ps of the mean | met, port registers within 13.5 ps of the mean | sign-off |
| Outline | 1.6:1 at 52%, 18,200 to 18,300 um2 (3.0: at 65%) | 171.072 x 106.920 um, 18,291 um2 | unchanged | unchanged, abstract equal to 1.1's in outline and pins | 154.656 x 96.660 um, 14,949 um2, 64.7% at the floorplan (goal 14,300 to 15,300 um2 at 65%) | unchanged, abstract equal to 3.0's in outline and pins | unchanged from 3.x, abstract equal to 3.1's in outline and pins | sign-off, own script |
| Keep-out, north-east, no cells or M1 to M5 | 10% of the outline | 10.2% | 10.2% | 10.2% | 10.05% (at least 10%) | 10.05% | 10.05% | own script |
| SLVT share | at most 32% of instances | 10.6% | 10.6% | 7.9% | 6.8% | 6.8% | 6.2% | own script |
| Static IR drop at SS | at most 3% per rail | 1.95% (12.3 mV of 0.63 V) | 1.95% | 1.98% (12.5 mV) | 1.93% (12.2 mV) | 1.93% (12.2 mV) | 1.85% (11.7 mV) | sign-off |
| Power, workload at SS | estimate (2.0: about 53 mW); 4.0: at most 46.8 mW | 49.2 mW (34.2 mW macros) | 49.3 mW (the 1.1 workload run) | 53.1 mW (37.1 mW macros) | 48.6 mW (34.3 mW macros) | 48.6 mW (34.3 mW macros) | 46.6 mW (34.2 mW macros), 2.0 mW under 3.1 | sign-off |
| Cells | about 48,000 planned, at most 52,000 | 25,705 synthesized, 29,735 placed | 29,737 placed (2 added) | 25,572 synthesized, 29,756 placed | 24,829 synthesized, 28,940 placed, 432 of them spare cells | 24,731 synthesized from the patched RTL (reference), 28,940 placed as in 3.0, 14 of the 360 spare gates and flip-flops used | 25,213 synthesized, 29,389 placed, 432 of them spare cells, all tied | sign-off |
| ECO: cells added, removed, moved; nets rerouted | ECO targets: 1.1 at most 6, 16, 0; 8. 3.1 at most 0, 0, 0 (and 0 resized); 26 | not applicable | 2, 0, 0; 8 | not applicable | not applicable | 0, 0, 0 (0 resized); 26 | not applicable | sign-off, frozen |
| GDS and DEF without M8, M9, V7, V8 | none | none | none | none | none | none | none | own script |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 20 of 20 | 100%, 100%; 29 of 30, 20 of 20 | 100%, 100%; 29 of 30, 20 of 20 | 100%, 100%; 29 of 30, 20 of 20 | 100%, 100%; 29 of 30, 20 of 20 | 100%, 100%; 29 of 30, 20 of 20 | sign-off |
| Own checks seen to fail | every check | 18 of 18 faults caught (19 of 19 in the 1.1 run) | 19 of 19 (1.0 configuration), 2 of 2 (1.1) | 13 of 13 (19 of 19 and 2 of 2 for 1.0 and 1.1 in the same run) | 21 of 21 (19 of 19, 2 of 2 and 13 of 13 for 1.0, 1.1 and 2.0 in the same run) | 7 of 7 (19 of 19, 2 of 2, 13 of 13 and 23 of 23 for 1.0, 1.1, 2.0 and 3.0 in the same run) | 7 of 7 (19 of 19, 2 of 2, 13 of 13, 23 of 23 and 7 of 7 for 1.0, 1.1, 2.0, 3.0 and 3.1 in the same run) | sign-off |
| Hand-off timing models against the flat block | within 5 ps, 1% and 1 ps | within 1.3 ps, worst port only | within 1.3 ps, 0.02% and 0.001 ps, every port, arc, clock pin and input | within 1.6 ps, 0.02% and 0.001 ps, every port, arc, clock pin and input | within 1.9 ps, 0.011% and 0.001 ps, every port, arc, clock pin and input | within 2.04 ps, 0.011% and 0.001 ps, every port, arc, clock pin and input | within 3.03 ps, 0.018% and 0.001 ps, every port, arc, clock pin and input; against 3.1's models, core_clk insertion up to 25.5 ps and control outputs' clock-to-output up to 107.7 ps later at SS (integration notes, section 15.3) | make handoff |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 30 checks | SIGNOFF PASS, release bars, 31 checks | SIGNOFF PASS, release bars, 30 checks | sign-off |

The ECO releases 1.2, 2.1 and 4.1 keep every figure of the releases that
they repair but those given in the following table. The figures of 1.1 and
1.2 come from run 2026-12-27-release-1.2 at commit 56fcafb, which rebuilt
the eight earlier layouts byte for byte and signed off all nine
configurations, and those of 2.0 to 4.1 from run 2026-12-27-release-4.1 at
commit 8fc7528, which run 2026-12-27-release-1.2 gave again.

| Target | Specification or ECO target | Release 1.1 | Release 1.2 | Release 2.0 | Release 2.1 | Release 4.0 | Release 4.1 | Source |
|---|---|---|---|---|---|---|---|---|
| Core reset alone, STATUS and core accesses | interface description, sections 5 and 6 | defect, the crossing bench fails 12 of its 15 runs on its sources (run 2026-12-27-eco3-1x, 2d21cf2) | crossing bench, 5 tests, every scenario passed | defect, the crossing bench fails on its sources | crossing bench, 5 tests, every scenario passed | defect, the crossing bench fails on its sources | crossing bench, 5 tests, every scenario passed | own script |
| core_clk setup at SS | slack >= 0 | +33.6 ps | +33.6 ps | +27.4 ps | +27.4 ps | +12.4 ps | +12.4 ps | sign-off |
| Hold, SS and FF, both modes | slack >= 0 | +6.4 ps (FF) | +6.4 ps (FF) | +6.7 ps (FF) | +6.7 ps (FF) | +6.1 ps (FF) | +6.1 ps (FF) | sign-off |
| Power, workload at SS | 4.0: at most 46.8 mW | 49.29 mW | 49.29 mW | 53.1 mW | 53.1 mW | 46.58 mW | 46.58 mW | sign-off |
| ECO: cells added, removed, resized, moved; nets rerouted | at most 7, 4, 0, 0; 30 (1.2), 7, 6, 0, 0; 30 (2.1) and 7, 4, 0, 0; 30 (4.1) | not applicable (1.1 on 1.0: 2, 0; 8) | 7, 4, 0, 0; 24 | not applicable | 7, 6, 0, 0; 27 | not applicable | 7, 4, 0, 0; 25 | sign-off, frozen |
| Equivalence of the ECO netlist with the patched RTL | proved | not applicable | proved | not applicable | proved | not applicable | proved | sign-off, own script |
| Hand-off timing models against the flat block | within 5 ps, 1% and 1 ps | within 1.3 ps, 0.02% and 0.001 ps | within 1.29 ps, 0.016% and 0.000 ps; against 1.1's, in_ready's latest clock-to-output up to 3.2 ps earlier at SS, core_clk insertion unchanged (integration notes, section 16.2) | within 1.6 ps, 0.02% and 0.001 ps | within 1.53 ps, 0.014% and 0.001 ps; against 2.0's, out_valid's latest clock-to-output up to 13.9 ps later at SS | within 3.03 ps, 0.018% and 0.001 ps | within 3.03 ps, 0.018% and 0.001 ps; against 4.0's, in_ready's and out_valid's latest clock-to-output up to 9.9 ps later at SS, core_clk insertion unchanged (integration notes, section 16.2) | make handoff |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, release bars, 31 checks | SIGNOFF PASS, release bars, 31 checks | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars, 31 checks | SIGNOFF PASS, release bars | SIGNOFF PASS, release bars, 31 checks | sign-off |

Power, drop and macro timing rest on the project's generated macro views
(scaled from the kit's fakeram7 figures) and the specification's macro power,
so they are estimates. DRC ran the flow's deck on 40 of the die's 198 windows
in each run, as the command samples them, and on five more draws of the 1.1
layout (runs/2026-12-25-release-1.1). Flat timing across a hierarchy does not
apply to this one flat level.

## Closed and open

Closed: the specification, interface description and integration notes, the
reference model, the RTL at n = 16 (frozen for 1.x), the testbench and the
macro read check beside it, the seven-layer kit setup and macro views, the
constraints of both modes, the flow from synthesis to GDS on the fixed
outline with scan, clock trees and an ECO stage, the own sign-off scripts
with a fault for each, the whole sign-off with the release bars and the
hand-off views, for release 1.0, the ECO of release 1.1, the 140 GBd grade
of release 2.0, the compact derivative of release 3.0, with its own
floorplan and spare-cell checks, and its metal-only ECO of release 3.1, with
the GDS layer comparison against 3.0 and the spare check that takes the
ECO's list of used spares. Release 4.0, the low-power revision of the
compact derivative: the power table of 3.1 by unit, the three RTL patches
with their bench faults, the low-power layout at 46.576 mW against the goal
of 46.8 mW, the whole sign-off with the release bars, the hand-off views and
the comparison of its timing models with 3.1's. Releases 2.1 and 4.1: the
core reset repair as one RTL patch and one ECO stage on the 2.0 and 4.0
routed layouts, the crossing bench with its faults, an independent review
of the plan (review rows X1 to X4), the whole sign-off with the release
bars, the hand-off views and the comparison of their timing models with
those of 2.0 and 4.0. Release 1.2: the same patch and stage on the 1.1
routed layout for the 1.x slot at 1.016 GHz, the crossing bench failing on
the 1.1 sources and passing on the patched copy, a review of its plan and
documents (rows X5 to X8), the whole sign-off with the release bars, the
hand-off views and the comparison of its timing models with 1.1's.

Open:

- Releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 keep the core reset defect of
  the interface description, section 5. Each slot has a repaired release
  (1.2, 2.1 and 4.1, integration notes, section 16.1).
- The description at the head of eco/eco3/rtl.patch names releases 2.0 and
  4.0 only. The patch is an input of the 2.1 and 4.1 copies and stays as
  released, and make applies it unchanged to the 1.1 sources for 1.2.
- In release 1.2 the ECO stage takes perform's reset term behind the
  inverter pair after the test_mode select, about 100 ps later than in 2.1
  and 4.1, because it walks back through buffers only. The threshold write
  enables still have +134.3 ps of setup slack at SS on that path.
- The crossing bench runs on the RTL only, in zero delay, so a response that
  changes while cfg_rdata loads it shows as a whole-word change and not as
  a word in transition, and the register reset's margin on the held data
  (specification, section 5) rests on the routed path delay, not on a
  simulation. Its random start is the counter value only, not a random
  state of every register.
- The repair adds seven cells on filler sites in 4.1 rather than taking
  spare cells, so that one stage serves 2.1, which has no spares, and 4.0's
  36 spare groups stay free. 4.1's base layers therefore differ from 4.0's,
  and no metal-only version was made.
- The core-side pause and request synchronizers and the core's acknowledge
  have no reset. From power-up they are unknown until the register reset has
  lowered the request and core_clk has run, which the rule for both resets
  together (interface description, section 6) covers and the four-state
  reset check passes.
- The 1.2, 2.1 and 4.1 stage repeats the register queries of the 3.1 stage and
  the route, fill and save steps of the 1.1 stage, because those stages are
  inputs of released databases and stay as they are. The crossing bench
  repeats the port list and instance of the other benches, and its register
  reset and both-resets scenarios repeat the same set-up and request steps
  around their different reset stimulus.
- No drawn mutant of the sign-off command touches the held-off perform of
  1.2, 2.1 and 4.1 (one, on the acknowledge's reset term, is caught by the locked
  bench); the crossing bench's faults stand for them.

- Release 4.0's timing models are not drop-in equal to 3.1's: core_clk
  insertion is up to 25.5 ps later at SS, and the latest clock-to-output
  arcs of in_ready, out_valid and cfg_ack are 66 to 108 ps later, since the
  RVT recovery took the slack of their paths from the reset synchronizers.
  Every port keeps its budget, but a top level closed with 3.1's models
  must time again with 4.0's (integration notes, section 15.3).
- Release 4.0's setup slack is +12.4 ps at SS (3.1: +38.4 ps). Its RVT
  recovery spends slack down to a 10 ps floor on the flow's own extraction,
  and its worst path is the threshold parity into the counter gate's
  enable, which is clocked about 130 ps ahead of the counters.
- Hold buffers rose from 1,413 to 1,741 in 4.0 (0.28 mW), mostly on scan
  paths into SI pins, and the planned change to fewer hold buffers was not
  made (runs/2026-12-26-lp-trials).
- The router's own power recovery changed no cell on the routed layout, so
  4.0's last stage moves cells to RVT by a script of its own.
- The four-state reset check also passes with the counter gate's reset term
  taken out, because the gate's enable is unknown in the first cycle and
  the simulator treats the unknown gated clock as an edge. The bench's
  both_resets, parity and address_drop runs fail on that fault
  (lp_counter_gate_without_reset). No drawn mutant of the command touches
  the new gate enables, so the four bench faults stand for them.
- The 4.0 stage scripts flow/lp/8_clock_tree.tcl and flow/lp/12_eco.tcl
  repeat most of the shared stages, because those are inputs of released
  databases and read only the shared settings.
- The kit's layer file written by make kit holds the absolute path of the
  technology LEF, so a build folder that is moved keeps the old path, and
  the GDS merge then drops every via with warnings only. A moved build must
  run make kit again (delete build/kit/inputs.sha256) before a GDS is
  written. A new clone is not affected.
- The macros are abstracts with no layout, so the GDS holds them as black
  boxes and their timing, power and drop are estimates. The memory
  compiler's views must replace them before tape-out.
- One mutant survives in the sign-off command's figure at its default draw
  in every configuration (idle reads of threshold word 0, which no port
  shows). The own check `make signoff-reads` catches it, but the command's
  bench may not reach inside the design.
- The test_mode bypass of the reset synchronizers is a crossing that the
  command does not verify. The own reset_bypass test covers it on the RTL,
  the synthesized netlist and the routed netlist of each layout.
- DRC is sampled on 40 of 198 windows a run by the command, and its reports
  do not name the windows, so the number of windows checked over all draws
  is not known.
- The timing models are compared with the flat block at the constraints'
  one drive and load. Their pulse widths and insertion delay follow the
  model writer's definitions (no reconvergence credit, no OCV derate).
- The 140 GBd grade closes with +27.4 ps of setup slack at SS, against
  +33.6 ps for the 1.016 GHz grade, and its worst path is the allocator's
  residual update. For a threshold word whose
  thresholds do not ascend (a corrupted table), its class select differs
  from the 1.016 GHz grade's (specification, section 14.3).
- With both resets asserted together, core_rst_n must stay low until
  reg_clk has risen twice (interface description, section 6). The 1.x
  layouts passed the four-state reset check at 0.984 ns only because of the
  check's clock phase, and the rule applies to them as well.

- The compact derivative holds +8.0 ps of hold at FF only because its
  flow repairs hold to 8 ps on the global routes; without that repair it
  held +0.6 ps. Its drop estimate at placement varied from 1.99% to 2.89%
  between two placements of the same floorplan, so no M6 or M7 track was
  given back to signals (specification, section 15.5).
- Release 3.1's proof of the ECO netlist (`make eco2-equiv`) pairs the
  spare flip-flop that holds address_dropped with the RTL register by name.
  Without the pairing the proof was still searching after 20 minutes
  (tools/README.rst). The sign-off command's equiv and rtl checks need no
  pairing.
- None of the drawn mutants touches address_dropped's reset or clear, so
  the bench's register reset check of that bit has been seen to fail only on
  a wrapper of the design that keeps the bit over a register reset, not on
  an RTL fault.
- The ECO stage takes spares in table order, nearest first, so four gates
  of the status and reset terms sit about 20 um from the gates that they
  feed. Every spare net is under half its length cap (runs/2026-12-26-eco2).
- The ECO stage repeats the release 1.1 stage's register and pin queries,
  because that stage and the shared flow library are inputs of released
  databases and stay as they are. The patched-copy and model-check rules of
  mk/release_3_1.mk repeat those of releases 1.1 and 2.0 for the same
  reason.
- The outcome-table row of a stage write to word 64 to 127 meeting a STATUS
  clear cannot be tested at the ports, because the register port serves one
  access at a time.
- The compact derivative's scan_en tree is kept under dont_touch because the
  timing-driven placement rebuilt it from single inverters that the flow's
  timer could not see under case analysis (run record
  2026-12-25-compact-route). The 140 GBd and 1.x layouts carry that rebuild
  and pass the slew limit as they are.
- The floorplan and macro placement scripts of the compact derivative repeat
  the 1.x floorplan's row cutting, keep-out blockage and macro queries,
  because the 1.x scripts are inputs of the released databases and stay as
  they are.

There is no signoff/pending or tb/pending file, and no check is known to
fail at the current commit.

## Hand-off views

`make handoff` writes the views of release 4.1 into build/handoff from its
passing sign-off run, after checking that every input listed in the run's
report is unchanged, reads each back, and checks that its abstract keeps the
outline and pins of release 4.0's. `make handoff RELEASE=4.0`, `RELEASE=3.1`,
`RELEASE=3.0`, `RELEASE=2.1`, `RELEASE=2.0`, `RELEASE=1.2`, `RELEASE=1.1`
and `RELEASE=1.0` write those of the other layouts into build/handoff-4.0,
build/handoff-3.1 and so on; 4.0's abstract is checked against 3.1's, 3.1's
against 3.0's, 2.1's against 2.0's and 1.2's against 1.1's. With both
written, `make lp-models-compare` compares the functional models of 4.0 and
3.1 at SS, TT and FF, and `make eco3-lp-models-compare`, `make
eco3-140gbd-models-compare` and `make eco3-1x-models-compare` those of 4.1
and 4.0, of 2.1 and 2.0 and of 1.2 and 1.1. The views
are not committed. The compact derivative's
abstract has its own outline and pins but the same cell name, bridgton_ess,
as the 1.x and 2.0 abstracts, so the two must never share a library.

| View | Files |
|---|---|
| GDS, DEF, netlist | bridgton_ess.gds, bridgton_ess.def, bridgton_ess.v |
| Abstract LEF, seven layers, keep-out open on M1 to M5 | bridgton_ess.lef |
| Liberty timing models, func and shift at SS, TT, FF | bridgton_ess_{func,shift}_{SS,TT,FF}.lib |
| Parasitics | bridgton_ess_{SS,TT,FF}.spef |
| Self-contained constraints, per mode | bridgton_ess_func.sdc, bridgton_ess_shift.sdc |
| Manifest with the release, each view's sha256, run and commit | manifest.txt |

doc/integration.rst tells chip integration how to use them, its section 12
what differs between the grades, its section 13 the compact derivative's
outline, pins, feed points and spare cells, and its section 14 the register
change of release 3.1 and the spares that it used, its section 15
release 4.0 as a drop-in for 3.x, and its section 16 releases 1.2, 2.1 and
4.1 and which release to take for each slot.

## Use

The test command, which CI runs, is

    make ci

It builds the kit setup, the macro views, the patched copies and the 1.0
floorplan, and then runs eight lanes side by side at three threads each. The
1.0 lane runs synthesis and layout through detailed placement with the
floorplan check, the equivalence proof of the placed netlist and the early
sign-off on the placed DEF, and then routes the 1.0 layout, runs the 1.1 ECO
stage on it and proves the ECO netlist equal to the patched RTL. The 140 GBd
and compact lanes each run their flow through detailed placement with the
floorplan check (and the spare-cell check for the compact derivative), the
equivalence proof of the placed netlist and the early sign-off on the placed
DEF. The 4.0 lane runs lock, design and bench on the 4.0 configuration and
its flow through detailed placement with the floorplan and spare-cell
checks, the proof of the placed netlist and the early sign-off. One function
lane runs the sign-off command's lock, design, bench,
coverage and mutants checks on 1.0, the macro read check, the model
self-test and the view checks, the second runs lock, design and bench on
the 1.1 and 3.1 configurations with their patched models' self-tests, and
the third runs lock, design and bench on the 2.1 and 4.1 configurations and
the crossing bench on both patched copies, and the fourth does the same for
1.2. An
unconstrained endpoint or an SDC name that matches nothing fails the early
sign-off, an illegal macro fails the floorplan check, and a supply pin off
its net stops the flow. Release 3.1's ECO stage and its proof need the
compact route, so they run in `make signoff`, and so do the ECO stages of
1.2, 2.1 and 4.1 and their proofs. From a clean clone at the release commit
56fcafb with an empty HOME, CI passed in 1,173 s while the release run's
last sign-offs and hand-offs shared the machine, its lanes taking 647 to
1,161 s with the 2.1 and 4.1 lane the longest, just under the 20 minutes
that CI aims at (record 2026-12-27-release-1.2). From a clean clone at
c851782 on a quiet machine it passed in 822 s, its lanes taking 369 to
808 s. The changes after 56fcafb are documents and one rewrite of the
`make signoff` recipe into a lane macro, whose expanded commands `make -n`
shows to be the same text. No sign-off run was made after it.

`make signoff` rebuilds the nine layouts to GDS from a clean checkout,
checks the final files of the eight earlier releases against the release
3.1, 4.0 and 4.1 records, and then runs the own sign-off scripts and the
whole sign-off command on each of the nine configurations, in five lanes
side by side with up to two runs after each other in a lane; a release run
passes `SIGNOFF_FLAGS=--release`, and a run that records the figures
`SIGNOFF_FLAGS=--record`. `make handoff` then writes the hand-off views.
`make help` lists the other targets.

Required tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), the OpenROAD flow scripts' ASAP7 platform, OpenROAD,
KLayout, Verilator, Yosys and Tcl 8.6, and the synthesis, layout, simulation
and equivalence tools that tools/README.rst names with their versions. All
that names those four tools stands in tools/. build/ holds every result and
is not committed.

## Documents

- doc/specification.rst: function, units, memories, clocks, floorplan, power and timing budget, the 140 GBd grade (section 14), the compact derivative (section 15), release 3.1 (section 16), release 4.0 (section 17) and releases 1.2, 2.1 and 4.1 (section 18)
- doc/interface.rst: ports, register map, protocols and the outcome of every collision
- doc/integration.rst: views, pins, power, clocks, resets, scan and timing exceptions for chip integration
- doc/design_review.rst: the review findings and the tests that cover them
- runs/: the run table and a record of each run
