=============================
2026-12-25 release 1.0 run
=============================

1 Runs
======

Release 1.0 of ``bridgton_ess`` was built and signed off at commit 4de42a2
(4de42a268a42), the head commit that carries the fixed outline, the mended
drop estimate, the macro read check, the reset bypass test, the faults of
every own check and the new hand-off views. Each run below started from a
clean clone of that commit with its own build folder, so synthesis, the
layout and every check were rebuilt from committed files.

.. image:: 2026-12-25-release/layout.png

The runs and their elapsed times are given in the following table. The
elapsed time of make signoff includes synthesis and the layout where the
build was new (about 3 minutes).

=============================== =================== ======== ===================================
make signoff with SIGNOFF_FLAGS Clone               Elapsed  Result
=============================== =================== ======== ===================================
--record --release              A, new build        612 s    flow and own scripts passed, the
                                                             command refused the flags
--record (JOBS=7)               B, new build        1,698 s  SIGNOFF PASS, 28 checks, figures
                                                             written to runs/signoff.csv
--release (JOBS=7)              A, build of the     1,344 s  SIGNOFF PASS, 29 checks, lock not
                                first command                applicable, 18 of 18 faults caught
then make handoff               A                   929 s    every view written and checked
--release (JOBS=8)              C, new build,       1,595 s  SIGNOFF PASS, 30 checks with the
                                beside the lock              lock, 18 of 18 faults caught
then make handoff               C                   874 s    every view written and checked
=============================== =================== ======== ===================================

The first command stopped after the own scripts, because the sign-off
command compares a release with the recorded figures and so will not record
in the same run:

::

    signoff-scripts: all passed
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record run (clone B) and a release run (clone A, reusing the build that
the first command had made from its clean clone) then ran side by side at
seven jobs each. The record run wrote runs/signoff.csv unchanged. In clone A
the lock check was not applicable, because the sign-off command compares
the project with a lock folder beside the project's own folder and none lay
beside that clone. The release was therefore run once more, from a new clone
(C) beside the lock folder with a new build, and that run is the release run
of 1.0. All three builds gave the same final DEF, netlist and GDS, byte for
byte, and these are also the files of the layout of commit b649dfd.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       18 of 18 items passed, 514 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bridgton_ess: 30 passed; not applicable: frozen, antenna, rebuilt, levels

2 Results against the first sign-off
====================================

The main figures of the release run and of the recorded run at b649dfd are
given in the following table. Every figure of the sign-off command is the
same, because the layout is the same.

=================================== ============== ============== ===============
Figure                              b649dfd        4de42a2        Limit
=================================== ============== ============== ===============
Setup slack, func SS                +33.6 ps       +33.6 ps       >= 0
Setup slack, shift SS               +176.3 ps      +176.3 ps      >= 0
Hold slack, func and shift FF       +6.4 ps        +6.4 ps        >= 0
Hold slack, func SS                 +27.1 ps       +27.1 ps       >= 0
Clock skew, core_clk                14.2 ps        14.2 ps        report
Port registers from the mean        7.1 ps         7.1 ps         49.2 ps
Power, workload at SS               49.2 mW        49.2 mW        estimate
Static drop, worst rail, SS         12.3 mV, 1.95% 12.3 mV, 1.95% 3%
Die area                            18,291 um2     18,291 um2     18,200-18,300
Synthesized cells                   25,705         25,705         52,000
Placed cells                        29,735         29,735         report
SLVT share                          10.6%          10.6%          32%
Coverage, lines and branches        100%, 100%     100%, 100%     90%
Mutants, all and control            29/30, 20/20   29/30, 20/20   26/30, 14/20
Faults caught                       none listed    18 of 18       all
Checks passed                       28             30             all
=================================== ============== ============== ===============

The b649dfd run took power and drop at TT, and the SS figures in its column
come from the rerun of power and ir at SS (commit 64d369d). The die area now
meets the outline goal of the specification. The mutant that survives is the
allocator's idle read of threshold word 0, which no port shows. The own
check make signoff-reads, which binds a monitor to every macro, catches it
(fault allocator_idle_read), but the command's own figure cannot, because
its bench may not reach inside the design.

3 Worst paths
=============

The worst setup path at func SS runs inside stage 13, from a cumulative
count register through the compare and subtract of the residual index to the
next index register, through 28 gates after the launch register, 13 of them
SLVT, 14 LVT and one RVT. Launch and capture
sit on the same gated branch of the stage's clock gate.

::

    Startpoint: gen_stage[13].u_stage.counts[37]$_DFF_P_ (core_clk)
    Endpoint:   gen_stage[13].u_stage.out_index[16]$_DFF_P_ (core_clk)
      0.2487 ^ gen_stage[13].u_stage.counts[37]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
      0.3290 ^ gen_stage[13].u_stage.counts[37]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
      0.7141 ^ _31845_/CON (FAx1_ASAP7_75t_L)
      0.9137 ^ _31865_/CON (FAx1_ASAP7_75t_SL)
      1.0513 ^ _31925_/Y (NAND2x1_ASAP7_75t_SL)
      1.1374 v gen_stage[13].u_stage.out_index[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
      1.1710   data required time (uncertainty -0.0300, pessimism +0.0273, setup -0.0210)
      0.0336   slack (MET)

The worst setup path at shift SS is a crossing under the 984 ps bound, from
the register block's TABLE_DATA_HIGH register on reg_clk to the write data
of threshold macro 0 on core_clk, through two hold buffers and eight repair
buffers and inverters.

::

    Startpoint: u_register_block.data_high[15]$_DFFE_PP_ (reg_clk)
    Endpoint:   gen_threshold[0].u_table.u_sram (core_clk), path delay group
      0.0783 v u_register_block.data_high[15]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      0.1421 v hold4592/Y (BUFx2_ASAP7_75t_R)
      0.4961 ^ load_slew3402/Y (BUFx5_ASAP7_75t_R)
      0.7346 ^ gen_threshold[0].u_table.u_sram/wdata[47] (sram_1r1w_128x64)
      0.9109   data required time (max_delay 0.9840, setup -0.0731)
      0.1763   slack (MET)

The worst hold path at func FF runs from the cfg_req input, at the input
delay of 0 ps from the mean register arrival, through the input buffer and
one AO32 gate to the register block's answered register.

::

    Startpoint: cfg_req (input port clocked by reg_clk)
    Endpoint:   u_register_block.answered$_DFFE_PP_ (reg_clk)
      0.0697 v input external delay
      0.0837 v input3197/Y (BUFx2_ASAP7_75t_R)
      0.1001 v u_register_block.answered$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      0.0937   data required time (clock 0.0815, uncertainty +0.0100, hold +0.0022)
      0.0064   slack (MET)

No margin step is needed for this release. Were one needed, the setup path
would take the 15 LVT and RVT gates of the stage compare to SLVT (the share
is 10.6% against 32% allowed), and the hold path a delay cell ahead of the
answered register in the ECO stage, which the flow already scripts.

4 Own sign-off scripts
======================

Every own script passed in both runs, on the final DEF, netlist and GDS.

::

    PASS slvt share: 10.6% of 29735 logic cells in final.def (limit 32%)
    PASS layers: 0 findings on M8 M9 V7 V8; DEF final.def, 629693 wires and pins, 326472 vias read
    PASS floorplan: final.def, 31 passed, 0 failed
    PASS clock tree: final.def func SS: core_clk skew 15.3 ps insertion 216.4-231.7 ps; reg_clk skew 9.6 ps
    PASS scan shift: 8 chains, 4454 flip-flops, lengths 618 619 619 618 619 619 619 123, 1366 cycles at 10.0 ns
    PASS reset X: out_ready 0, no X or Z in 494 core and 119 reg samples, 5 reads, netlist
    PASS reset bypass: test_mode 1, 17 checks, no X or Z in 577 core and 139 reg samples, netlist
    PASS macro reads: 10 runs, every macro read only for a valid window
    signoff-scripts: all passed

The floorplan check now holds the fixed outline (171.072 x 106.920 um), its
aspect ratio of 1.600 and the keep-out's corner at 117.072, 72.360 um. The 18
faults that the release run planted each turned one of these scripts, the
equivalence proof or the model self-test from pass to fail, with the text
that its entry names.

5 Hand-off views
================

``make handoff`` wrote the views into build/handoff from the release run
(clone C), after checking that every input that its report lists is
unchanged. The views of clones A and C are equal but for the date line of
the SPEF files. The six
timing models were compared with the flat netlist and SPEF at every port, in
320 figures for each func corner and 330 for each shift corner. The worst
differences are given in the following table.

====== ====== ============= ======================= ======== ======== ==========
Corner Mode   Port          Figure                  Model    Flat     Difference
====== ====== ============= ======================= ======== ======== ==========
SS     func   scan_out[6]   clock to output, max    497.1 ps 495.8 ps +1.29 ps
TT     func   scan_out[6]   clock to output, max    355.7 ps 354.5 ps +1.16 ps
FF     func   scan_out[3]   clock to output, max    265.9 ps 265.1 ps +0.84 ps
SS     shift  scan_out[6]   clock to output, max    497.1 ps 495.8 ps +1.29 ps
TT     shift  scan_out[6]   clock to output, max    355.7 ps 354.5 ps +1.16 ps
FF     shift  scan_out[3]   clock to output, max    265.9 ps 265.1 ps +0.84 ps
====== ====== ============= ======================= ======== ======== ==========

The functional resets carry no check in the models, and the top applies
984 ps less the block's own delay (172.8 ps for core_rst_n and 120.9 ps for
reg_rst_n at SS), as the Bridgton-ESS integration notes give. The hand-off
SDCs, read back on the netlist and SPEF, gave the sign-off's worst setup and
hold slack within 0.001 ps in both modes and at all three corners, and every
port's slack within 0.001 ps.

The view check read the abstract back against the DEF with 0 findings
(205,900 bytes, 4,269 obstruction rectangles, nothing on M1 to M5 over the
keep-out), read each model in a session of its own, and read both SDCs on
the netlist. The manifest lists 15 views and ties them to the run and commit.

::

    Sign-off run   build/signoff/bridgton_ess, verdict PASS, release true
    Commit         4de42a268a423a3eee86490406f60fc6fc36a63d, work tree clean
    View check     PASS handoff
    bridgton_ess.gds             51793044  bfec665735e4c1154d3336c3a5e9bf48...
    bridgton_ess.lef               205900  16c8eb2c5d6c600a1568b0ab7768d070...
    bridgton_ess_func_SS.lib       454628  8a790d43bf0d250fedf72802b8d37d79...
    asap7sc7p5t_28_SL_220121a.gds differs from the kit's file as shipped

6 Kit layout note
=================

The machine's SLVT cell layout (asap7sc7p5t_28_SL_220121a.gds) is not the
installed release: its sha256 is 7649515c..., where the untouched file has
f4f46782.... It was written over by a layout script in an earlier session
and rebuilt from the LVT layout. This run's GDS merge, DRC and LVS therefore
used a rebuilt SLVT library, and those three checks must be repeated on a
machine whose file is the installed release before the GDS is taped out.
``make kit-gds`` tells which file a machine has, and the hand-off manifest
records it.

7 Not checked
=============

* DRC ran on 40 of the die's 198 windows, as the command samples them, and
  the 66,849 markers of rules that stock blocks also break were not judged.
* The macros are black boxes in the GDS, and their views and power are the
  project's estimates, so timing into the macros, power and drop are
  estimates.
* The crossing of scheme other (the reset bypass) is not verified by the
  command. The own reset_bypass test covers it on the RTL and the
  synthesized netlist, not on the routed netlist.
* The models were compared at one drive and one load, and their clock pin
  arcs, pin capacitances and transition limits were not compared.
* The three corners' SPEF files are equal, because one set of extraction
  rules serves all three; the corners differ only in the cells' views.
