===========================================
2026-12-26 release 3.1 power, the baseline
===========================================

1 Run
=====

Release 4.0 must bring the block's power on the workload at SS to 46.8 mW
or less. Before any change, the sign-off command's power check was run alone
on the release 3.1 layout as the release run 2026-12-26-release-3.1 built it
(commit a07e113), with ``signoff run
signoff/eco2/bridgton_ess_compact.toml --only power``. The locked limits
set the workload (the run test=workload,seed=1 of the release 3.1 bench),
its window (traffic_start_ns to traffic_end_ns, 46,828.6 to 51,865.7 ns),
the corner (SS) and the mode (func). The run gave power_mw = 48.577 mW, the
figure of the release run's own power check, in 725 s.

The command's breakdown is given in the following table.

=========================== ========= ====================================
Figure                      mW        Note
=========================== ========= ====================================
power_mw                    48.577    the block, macros included
macro_power_mw              34.297    34.0 mW fixed, and 0.297 mW of the
                                      macros' read-data nets
clock_power_mw              3.597     clock trees and macro clock chains
sequential_power_mw         6.286     flip-flops
combinational_power_mw      4.397     logic, hold buffers, repeaters
leakage_power_mw            0.200     of all cells
internal_power_mw           9.328
switching_power_mw          5.048
=========================== ========= ====================================

2 Power by unit
===============

``scripts/signoff/power_units.py`` (``make lp-power-units`` with the run's
folder and netlist) sums the run's per-instance power (power/instances.tsv)
by unit and checks that the cells and the fixed 34.0 mW of the macros give
power_mw. A cell that synthesis or the flow named after the RTL belongs to
its unit. A cell without such a name belongs to the unit of the nearest
named cells that it drives, through the flow's buffers, and otherwise to the
unit of the cells that drive it. Clock tree, clock gate, hold buffer, port
buffer, scan enable and spare cells have rows of their own. The table of
this run is given below, with the flip-flops of each unit and their share.

================= ====== ====== ========== ==========
Unit              Cells  Flops  Flops (mW) Total (mW)
================= ====== ====== ========== ==========
packer            1,372  424    0.402      0.466
allocator         4,733  247    0.399      1.836
stages 0 to 15    15,386 3,016  3.878      6.270
label delay       1,446  720    1.054      1.121
formatter         383    105    0.161      0.193
register side     784    158    0.063      0.067
error counters    2,043  320    0.313      0.371
core control      10     4      0.004      0.004
clock tree        451    0      0          3.575
clock gates       18     0      0          0.022
hold buffers      1,413  0      0          0.231
ports             167    0      0          0.090
scan enable tree  219    0      0          0.001
spares            396    36     0.033      0.033
macros            20     0      0          0.297
================= ====== ====== ========== ==========

Stage 0 takes 0.515 mW and stage 15 0.175 mW, since the residual index
that a stage compares shrinks along the pipeline. The cells sum to
14.577 mW.

3 What the table shows
======================

A flip-flop that holds its value costs about 0.94 to 0.98 uW at SS on the
workload (the packer's ring, the error counters, the spare flip-flops), and
its share of the clock tree adds about 0.6 uW (the tree's leaf and upper
buffers, 2.918 mW, over 4,898 core_clk sinks). The clock side of the
flip-flops and the tree therefore holds most of the power that the block
can recover. In the order of the table:

- The clock tree (3.575 mW) has 294 leaf buffers at 2.197 mW, 74 upper
  buffers at 0.721 mW, and 83 cells of macro clock chains at 0.657 mW. Of
  the chains, 59 BUFx12f trunk buffers take 0.372 mW to delay the 25 fF
  macro clock pins by about 100 ps, and the tree's leaves aim at a 33 ps
  slew at the registers.
- The stages' counts registers hold 1,488 flip-flops (three shifted
  31-bit counts) and 48 parity flags at 1.877 mW. The 1.x form registers
  the 63-bit table word, 528 flip-flops fewer.
- The packer's 416 ring flip-flops take 0.391 mW, though each word
  position is written once in 13 accepted words.
- The 320 error counter flip-flops take 0.313 mW and never change on a
  workload without parity errors.
- Hold buffers take 0.231 mW. Of the 1,413 hold buffers, 1,112 lie on
  scan paths into SI pins, which switch with the previous flip-flop's
  output in functional mode too.

The label delay lines (720 flip-flops, 1.121 mW) and the stages' index and
energy pipelines change every cycle at full rate, so gating does not serve
them.
