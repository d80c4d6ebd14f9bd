==========================
Bridgton-ESS design review
==========================

The architecture was reviewed against the requirements before design work, by
reviewers who had no part in it and worked concrete cases through it. A second
set of cases came from a later reading of the plan and the requirements. Each
fault below was shown with a failing case, and the fix is part of the
Bridgton-ESS specification and interface description. The speed grade for
140 GBd (specification, section 14) was reviewed the same way, and its
findings are S1 to S5, and so were the compact derivative (specification,
section 15), whose findings are C1 to C5, and its metal-only ECO of release
3.1 (specification, section 16), whose findings are E1 to E5, and its
low-power revision of release 4.0 (specification, section 17), whose
findings are L1 to L4, and the core reset repair of releases 2.1 and 4.1
(specification, section 18), whose findings are X1 to X4, and its
application to release 1.1 as release 1.2, whose findings are X5 to X8. No requirement
was eased. The last column names the test or run that covers the fault,
with its result at the commit that carries this file.

1 Findings
==========

The findings are listed below. Bench runs are named by their ``+test=``
argument, and layout runs by their record under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 29 29 29

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Thresholds held as mantissa and exponent per slot need a data-dependent shift of the 208-bit residual inside the one-cycle carry loop, about 1.3 to 1.6 ns at SS and about 11,000 extra cells.
     - Every threshold of window k is a 31-bit integer in units of 2^F_k, so compare and subtract use one field chosen by the window number. Subtract borrows are the compares, the next residual is an 8:1 select of pre-shifted differences, and the four macros sit around the loop logic.
     - Model capacity check (2^208.38). Whole sign-off (runs/2026-12-25-signoff): setup slack +33.6 ps at SS on the signed-off layout, carry loop and residual update included. The bench's window_rate_pct, 100%.
   * - R2
     - high
     - Stage tables built from exact counts and rounded afterwards do not invert. One class 2 window at r = 18 reaches r = -5, and about 8 of 40,000 random blocks fail.
     - Tables are built backwards from rounded totals only, and the thresholds from the next e window's stored totals.
     - Model self-test (100,000 random blocks and the extremes, with the energy bound, and four broken tables seen to fail). The bench compares every label with the model and decodes every block back. Both pass.
   * - R3
     - medium
     - A two-cycle stage (read, shift, subtract, select) is about 183 ps over the period in RVT, and SLVT to close it would exceed the 32% cap.
     - Three cycles per stage with the read data registered. The latency budget becomes 68 cycles.
     - Whole sign-off: stage paths met at SS (+33.6 ps worst of the block). The SLVT share script: 10.6%. The bench's block_latency_cycles: 67.
   * - R4
     - medium
     - The 32-bit label stream carries 16 labels per cycle, so n = 18 or 20 cannot deliver one window per cycle, and odd n starts a block in mid-word.
     - n is 12, 14 or 16, chosen by cell count. For n below 16 the formatter packs windows into 16-label words, each block starting a word.
     - Trial synthesis record (runs/2026-12-25-trial-synthesis): 18,948, 23,146 and 26,161 cells at n = 12, 14 and 16, so n = 16. The bench runs at n = 16.
   * - R5
     - medium
     - With all 144 pins of a 64x64 macro on one edge, sixteen macros need about 364 um of row, against about 180 um available.
     - Read and write pins on opposite macro edges, and the stage macros in four rows of four around two channels in stage order, clear of the keep-out.
     - Floorplan check (31 items pass on the final DEF of run 2026-12-25-release, including macro orientation and legality), the placement picture and congestion map (runs/2026-12-25-trial-placement), and a routed layout with no router violation.
   * - R6
     - high
     - out_ready low freezes windows behind closed clock gates. A core reset then gives the gated registers no edge, and old windows leave after the reset with out_sob misplaced.
     - During the core reset the stall is held off and every clock-gate enable is forced on.
     - Bench run core_reset (reset during back-pressure and mid-traffic), which passes. The four-state reset check with out_ready low and high passes on the RTL and the netlist.
   * - R7
     - medium
     - Gating in_ready with the asynchronously asserted reset changes it on an untimed path, and gating it through a register accepts a word on the edge at which the packer is reset.
     - One clock-aligned reset per domain serves all its registers and ports. A port stops accepting on the edge from which its logic is in reset.
     - Bench runs core_reset and register_reset (reset in each phase of a transfer, access in the first cycle after each reset), which pass.
   * - R8
     - medium
     - With traffic frozen by back-pressure, a pause lets a stage table write land under windows in flight, so blocks match neither table set.
     - Pause stops at a block boundary. A drained flag crosses back after the last label. Table writes are accepted only while drained and otherwise dropped with a sticky status bit.
     - Bench run table_drop (writes during traffic, back-pressure, draining and core reset, with the status bit and unchanged labels), which passes. Interface description, section 5.
   * - R9
     - medium
     - At about 51 mW the 3% static drop closes only with feed points no more than about 40 um apart. A coarser or unstated feed pitch fails or reads too well.
     - Feed points form a regular array no coarser than 40 um on the M7 straps, stated as an integration requirement.
     - Sign-off IR check at SS with power sources at the 38.08 um M7 array: 1.95% worst rail (runs/2026-12-25-signoff). Integration notes, section 2.
   * - R10
     - high
     - The stall followed out_ready alone. A receiver that raises out_ready only after it sees out_valid never sees it: deadlock.
     - The stall follows the skid buffer's occupancy, so an empty pipeline runs while out_ready is 0.
     - Bench run ready_after_valid, which passes.
   * - R11
     - medium
     - A pause with a partial block in the packer either never drains, when the framer is idle, or lets the block start later during table writes.
     - Pause blocks the hand-over from packer to allocator. Complete and partial blocks wait in the packer. Drained needs only the blocks handed over to have left.
     - Bench run pause (partial block and idle framer, then the rest sent during table writes), which passes.
   * - R12
     - medium
     - Pause had no reset value. With 0, traffic starts on unloaded tables, a register reset in mid-load restarts the core on mixed tables, and a core reset while paused lets the packer run.
     - Pause resets to 1 in the register domain and reads 1 in the core domain during a core reset. A register reset alone pauses the shaper, and a core reset alone keeps pause.
     - Bench runs pause (no traffic before the pause write), register_reset (reset during a table load) and core_reset (core reset while paused), which pass.
   * - R13
     - medium
     - Idle stage macros kept reading during table loads, so reads met writes on the asynchronous clock and counted false parity errors.
     - A macro is read only for a valid window, so no read happens during a reset or while drained.
     - Bench run parity (no count while idle or drained, unread words with bad parity never counted), which passes.
   * - R14
     - medium
     - The flow's drop estimate propagated activity from the inputs, which grew through the allocator's arithmetic to 14 transitions a cycle and put a false hot spot beside the threshold macros (4.40% against sign-off's 1.95%). It also exited 0 above the limit.
     - One activity on every data net, solved to the cells' budget, and the estimate stops above the limit. The grid and feed array are unchanged.
     - Run 2026-12-25-static-drop: 1.98% on the routed database against sign-off's 1.95%, and seen to fail with half the feed points.
   * - R15
     - medium
     - R13 had no check that sees a macro read. A threshold read enable raised while the allocator is idle survived the sign-off's mutants, and the sign-off bench may not reach inside the design.
     - A monitor bound to both macro models holds each macro's reads to the windows delivered, beside the sign-off bench. The design is unchanged, and the mutant stays a survivor in the sign-off's figure.
     - Own check make signoff-reads (all 10 runs pass) and its fault allocator_idle_read, which it catches.
   * - R16
     - medium
     - The test_mode bypass of the reset synchronizers was not verified by any check, since the sign-off lists it as a crossing of scheme other.
     - The four-state reset check runs a reset_bypass test on the RTL and the netlist.
     - reset_bypass passes 17 checks on both, and fails 4 with the bypass cut (fault reset_bypass_cut).
   * - R17
     - low
     - The GDS merge stopped with sys.exit(text), which the layout viewer ends with status 0, so a merge with cells lacking layout would have passed. A layout script could also write into the installed kit.
     - The merge's stops return status 1, and make stops when any output folder lies in the kit.
     - Seen to fail with the SLVT and LVT layouts left out (146 cells without layout) and with outputs pointed into the kit.
   * - R18
     - high
     - The hand-off abstract obstructed M1 to M5 over the monitor's keep-out, covered the M7 supply straps and had no origin, so the top could neither place the monitor nor reach the feed array. The router's abstract writer reads the keep-out's routing blockages as metal at every setting tried.
     - The abstract is written from the final DEF in the layout viewer, with the keep-out open on M1 to M5 and VDD and VSS as pins on the M7 straps, and the view check holds it to the DEF.
     - make handoff in run 2026-12-25-release (0 findings) and fault handoff_keepout_blocked, which it catches.
   * - R19
     - medium
     - The timing model gave the reset inputs a hold check that the constraints waive, dropped exceptions with -through and -to, covered the functional mode only, and differed from the flat block by up to 15.6 ps, because the router's timer takes a gate's inputs as switching together. The hand-off SDCs needed a file of the sign-off command.
     - Models for both modes at three corners, the functional resets left to a bound that the integration notes give the top, inputs timed one at a time, and self-contained SDCs with the clock arrival per corner.
     - make handoff in run 2026-12-25-release: every port within 1.3 ps of the flat block, SDC read-back within 0.001 ps of the sign-off's slack.
   * - R20
     - medium
     - With both resets asserted together for their minimum lengths from an unknown start, the core domain leaves reset before the register domain's clock-aligned reset has cleared its access request, so the core can take an unknown request. The four-state reset check showed it on the synthesized and routed netlists of release 1.1 and of the speed grade at 0.914 ns (ERROR_COUNT0 reads X). At 0.984 ns the core's first active edge came 0.05 ns after the register domain's second edge in the check's clock phase, so the check passed there by phase alone.
     - The interface description, section 6, requires core_rst_n to stay low until reg_clk has risen twice when both resets are asserted together, and the four-state reset check holds it so in its runs with both resets.
     - make grade-signoff-scripts: reset X passes on the RTL, synthesized and routed netlists of the speed grade. The 1.x configurations' reset checks pass in make signoff.
   * - S1
     - high
     - For the 140 GBd speed grade, a fourth cycle per stage raises the label words owed after a block is taken to 74, past the 6-bit drained counter, so drained could rise under eight blocks in flight and a table write land under them.
     - No fourth cycle. Any change of pipeline depth sizes the drained counter from the same constant as the label delay lines. The speed grade's two RTL changes keep the depth.
     - The locked testbench's table_drop and pause runs pass on the speed grade at 0.914 ns (sign-off bench, 15 of 15 items). Latency 67 cycles and the unchanged depth in runs/2026-12-25-140gbd-trial-placement.
   * - S2
     - medium
     - A fourth cycle that splits the stage compare adds about 2,219 flip-flops, 56% of the core, past the floorplan's stop at 54%.
     - The mantissa shift moves ahead of the counts register, into the read cycle (patch speed_grade/01_stage_shift, 528 flip-flops).
     - runs/2026-12-25-140gbd-trial-placement: synthesized fill 53.2%, placed 56.7%, stage compare +61.4 ps and stage read +138.0 ps placed at 0.914 ns, against +30.6 ps and +441.8 ps before.
   * - S3
     - medium
     - The 0.914 ns period and its crossing and reset bounds reached no timer, because the 1.x constraints set 984 ps literally and are inputs of both released databases.
     - The speed grade has its own constraints, design file, sign-off configuration, flow stages and build folder. Own checks and the hand-off take the period of the configuration that they judge. make signoff compares the 1.x final DEF, netlist and GDS with the release 1.1 record.
     - Sign-off of bridgton_ess_140gbd: period_ns 0.914 and max_delays_ns 0.914, sdc and slack items pass. make release-sums passes, and fails on fault release_1_0_netlist_changed.
   * - S4
     - medium
     - The testbench also reads tests/cases, so raising ESS_E_MAX there would loosen the energy check while the locked bench files stay equal.
     - tests/cases is locked with tb/ and eco/eco1/tb.patch.
     - signoff lock passes on every configuration (3 of 3 items on the speed grade).
   * - S5
     - medium
     - The allocator's one-cycle paths were budgeted from an ideal-clock placement of an older netlist, and the residual update would land near -40 ps at 0.914 ns.
     - The routed 1.1 layout is timed at 0.914 ns first. The class is picked one-hot from adjacent borrows (patch speed_grade/02_class_select), the placed paths are repaired before the clock tree, and the residual and slack registers get useful skew after it.
     - runs/2026-12-25-140gbd-timing (residual -21.3 ps, carry loop -7.6 ps on the 1.1 layout). Placed +67.2 and +72.3 ps with both changes. Sign-off setup at SS +27.4 ps on the speed grade (bridgton_ess_140gbd), the residual update its worst path. The locked bench's parity run passes on the changed select.
   * - C1
     - medium
     - In the compact outline, the 1.x stack of four stage-macro rows with its write gaps and register strip takes about 80 um of a 92 um core, which leaves two channels of 6.48 and 4.32 um after snapping, against the 10.8 um channels that hold the stage logic in the 2.0 layout. One channel is closed by the threshold macros at the west and the keep-out at the east, and the 1.x channel check tests the unsnapped width.
     - Three rows of six, six and four stage macros, each reading north into a channel of its own of at least 10.8 um, open at one end at least. The floorplan check holds the snapped channel widths, the rows, the read-pin direction and the open ends.
     - runs/2026-12-25-compact-floorplan: channels 10.80, 10.80 and 12.42 um, 69.2% placed, no overflow. make compact-signoff-floorplan passes on the final layout (38 items), and fails on fault compact_floorplan_channel_narrow (8.64 um).
   * - C2
     - medium
     - The 1.x keep-out rounding gives 30.24 um of height on every compact die, so the keep-out is 9.85 to 9.99% of the outline, and the 1.x check accepts any share within 0.5 points.
     - The keep-out is widened a placement step at a time until it holds at least 10% (49.680 x 30.240 um, 10.05%), and the check is one-sided.
     - make compact-signoff-floorplan passes at 10.050%, and fails on fault compact_floorplan_keepout_short (9.875%).
   * - C3
     - medium
     - With every spare flip-flop on the ungated core_clk tree, an ECO that adds a status bit in the register block must move a clock pin to the reg_clk tree and leaves a reg_clk flop in a core chain. A core spare used as pipeline state keeps capturing during a stall.
     - The three groups above the register pins carry a reg_clk flip-flop on the reg_clk tree and chain. A core spare used as pipeline state needs a hold multiplexer on the registered stall, which the integration notes state.
     - make compact-signoff-spares: 36 groups, 3 on reg_clk in chain 7, each with reg_clk flip-flops within 15 um; fails on faults compact_spares_flop_on_core_clk and compact_spares_flop_on_reg_clk. Integration notes, section 13.
   * - C4
     - low
     - Tying every spare input ties the spare flip-flop's scan enable low, so in a chain it captures its tied data input in shift, and that chain's scan shift fails.
     - Only the data input is tied. The scan enable is on scan_en, and the scan input and output are stitched.
     - make compact-signoff-scan: 8 chains with the 36 spare flip-flops shift through; fails on fault compact_scan_cut_at_spare. make compact-signoff-spares fails on fault compact_spares_scan_enable_tied.
   * - C5
     - low
     - The same sources routed to 4,340 um2 of cells in the 2.0 outline, so with the spares the cells fill 65 to 69% of the standard-cell sites, above the shared placement density of 0.62.
     - The derivative's own placement density (0.72), halos and channels, from the 2.0 routed area and the spares.
     - runs/2026-12-25-compact-floorplan: placed 69.2% of the free core with cells and macros, 4,116 um2 of cells, overflow 0 after the congestion route, worst placed path +47.5 ps.
   * - E1
     - high
     - A patch that sets write_dropped and address_dropped but leaves the stage write strobe ungated still overwrites the aliased word. Probes at words 64 and 127 of table 0 alias words 0 and 63, which stage 0 never reads, so labels and counters are unchanged, the bench passes and equivalence proves the ECO equal to the faulty RTL. The 1.1 bench itself loads stage table 3 through word addresses 64 to 87.
     - Probes at aliases of words that windows read (80 to 87 on table 0, 64 on table 15). The 1.1 load of table 3 through 64 to 87 is kept with the 3.1 expectations (STATUS 0x7, labels of the untouched table, no count). A fault keeps the status logic and leaves the stage write ungated.
     - The 3.1 bench (eco/eco2/tb.patch) on the RTL and, in gatesim, on the netlists. Faults release_3_0_register_block and eco2_stage_write_ungated fail the bench (signoff/eco2/faults.toml).
   * - E2
     - high
     - A spare flip-flop holding the complement of address_dropped (SDFHx1 has only QN) holds 1 after a register reset where the RTL holds 0, so register-by-register equivalence fails.
     - address_dropped is held in its true polarity, cleared through its data input by the clock-aligned register reset, and the read term takes QN as it is. The proofs get the spare flip-flop's pairing with the RTL register by name.
     - make eco2-equiv (the proof of the ECO netlist, 9 to 15 s with the pairing) and the sign-off command's equiv and rtl checks on the ECO netlist. Fault eco2_spare_input_tied_back fails make eco2-equiv.
   * - E3
     - medium
     - An x1 spare gate driving a gate about 43 um away carries about 10 fF and about 360 ps of slew at SS against 320 ps, and no buffer may be added. write_dropped and cfg_rdata[2] also capture core-to-register crossings under the 984 ps bound.
     - A mapping table with each spare's net length and load against a length cap by cell type from the slow-corner library (52 to 54 um), spare inverter pairs as repeaters where needed, no spare gate on the crossing paths, and the electrical and slack checks on the ECO layout before the whole sign-off.
     - runs/2026-12-26-eco2: longest spare net 23.4 um, worst spare output slew 125.7 ps at SS, crossings into write_dropped and cfg_rdata[2] +738.1 and +736.3 ps under the bound. signoff --only slack,electrical on the ECO layout passed.
   * - E4
     - medium
     - The GDS layer inventory hashed each layer per cell definition and folded every top instance, vias included, into the base digest, so a new V1 via left V1's digest unchanged and moved the base digest.
     - Via placements are hashed under their via and metal layers, only standard-cell and macro instances enter the base digest, and the 3.0 inventory is written again from the byte-equal 3.0 GDS.
     - make eco2-gds-compare: base digest equal, M1 to M6 and V1 to V5 changed, M7 and V6 not. Fault eco2_gds_cell_moved fails it. The sign-off command's frozen check keeps base_layers.
   * - E5
     - low
     - CI took 1,719 s on an idle machine, and a 3.1 part with the compact route, the ECO stage and its proof would add 400 to 500 s.
     - CI runs lock, design and bench on the 3.1 configuration only, the ECO stage and its proof run in make signoff, and the layouts' CI parts run side by side in four lanes.
     - CI time from a clean clone with an empty HOME, in the release record of 3.1.
   * - L1
     - high
     - A goal on power_mw less macro_power_mw counts the macros' read-data nets, whose loads are cell inputs, in the macro term (1.0: 34.2 mW against 34.0 specified). Moving logic onto or off the macro outputs, as the counts register's revert does, shifts 0.1 to 0.15 mW between the terms with no saving.
     - The goal bounds power_mw at 46.8 mW (48.58 less 1.78), with the macros' 34.0 mW fixed, and the command's breakdown of 3.1 is recorded first as the baseline of every saving.
     - runs/2026-12-26-lp-baseline (3.1: 48.577 mW, 34.297 mW macro term) and runs/2026-12-26-lp-trials (4.0 layout: 46.576 mW, 34.171 mW macro term), and the power_mw goal in the 4.0 sign-off, which passed in run 2026-12-26-release-4.0 (goals 5 of 5).
   * - L2
     - medium
     - The clock-gating change was sized from the packer's accept rate and ranked last, while each of the packer's 13 word positions (416 flip-flops) is written once in 13 accepted words and the 20 error counters (320 flip-flops) never change without parity errors, yet all took the clock every cycle.
     - One gate per word position, enabled by an accepted word at that position, and one for the counters, enabled by an increment, a clear or the core reset, since the counters are reset through their data inputs. Judged first.
     - Bench (16 runs), coverage and mutants on the 4.0 RTL, the core_reset and both_resets runs with the gated counters, the four-state reset check on the 4.0 RTL and netlists, and the measured saving of 0.77 mW for both gates in runs/2026-12-26-lp-trials.
   * - L3
     - medium
     - Judging every change at placement cannot judge the clock tree, hold and post-route recovery, and a placement estimate calibrated by one factor on 3.1's total hides the tree that removed flip-flops and clock gates take away.
     - Placement estimates add the tree's share per sink, and the clock tree and post-route changes are judged on routed trials with the command's power check alone.
     - runs/2026-12-26-lp-trials: estimates at placement, and the power check on five routed trials (47.812, 47.155, 46.810, 46.684 and 46.576 mW).
   * - L4
     - medium
     - The clock tree is a power lever, so 4.0's insertion delay may move by tens of ps against 3.x (225.6 to 241.5 ps at SS), and a top level balanced for 3.1 sees every port window shifted while the abstract compare still passes.
     - The drop-in rule is outline, pins and port budgets. The integration notes give 4.0's clock insertion at SS, TT and FF and its port arcs beside 3.1's, from the hand-off models, so that the top level balances its clock again.
     - Integration notes, section 15.2, with 4.0's clock insertion at SS, TT and FF beside 3.x from the own clock check, and section 15.3, with make lp-models-compare on the 3.1 and 4.0 hand-off models of run 2026-12-26-release-4.0: core_clk insertion up to 25.5 ps later at SS, the largest clock-to-output arcs of in_ready, out_valid and cfg_ack up to 107.7 ps later, and every port within the budget of the 4.0 hand-off SDCs at SS, TT and FF.

   * - X1
     - medium
     - With core_rst_n held for 4 core_clk cycles, a threshold write started on the second or third reg_clk edge after core_rst_n falls is accepted on the register domain's drained from before the reset, and its request reaches the core after the reset has ended, so it is written, while the draft of interface section 5 said it is dropped unless performed before the reset asserts.
     - The row says what the design does: drained reads 0 in reg_clk for only one or two edges after a reset of the minimum length, a write accepted while it reads 1 is written while the shaper is paused and empty, and only a threshold write whose request reaches the core in its reset or in the first core_clk cycle after it is dropped there with write_dropped set. No RTL change.
     - Crossing bench, test table_write_after_core_reset (specification, section 18.3): passed on 2.1 (5,110 scenarios at each reg_clk period) and 4.1 (5,460) in run 2026-12-27-release-4.1 and on 1.2 (5,460) in run 2026-12-27-release-1.2, and failed on the 2.0 and 4.0 sources in a run on the working build at 5ef4662 and on the 1.1 sources in runs/2026-12-27-eco3-1x.
   * - X2
     - low
     - After a register reset lowers the request, a core-side synchronizer that resolves late keeps the request for one more edge, so the core's acknowledge falls on the fourth core_clk edge, not within three as the draft of specification section 5 said.
     - Section 5 says four edges, three when no synchronizer resolves late. A register reset of 4 reg_clk cycles still outlasts it by far.
     - Crossing bench, test register_reset_in_access: passed on 2.1 (3,132 scenarios) and 4.1 (3,348) in run 2026-12-27-release-4.1, and on 1.2 (3,348) in run 2026-12-27-release-1.2.
   * - X3
     - low
     - The draft's argument that a threshold write lands before the register reset can clear its held data (3.94 ns against 3.96 ns) left out the request's path delay into core_clk and the macro's hold, so a request path of 100 ps would break it as written.
     - Section 5 bounds the write at three core_clk periods and a setup after the request reaches the first synchronizer flop (2.95 ns at 0.984 ns), which holds while that path takes under about 0.95 ns, and gives the routed figure (0.14 ns at SS in release 4.1).
     - Sign-off slack of the crossing paths under their bound (passed on 2.1 and 4.1 in run 2026-12-27-release-4.1), and the routed request path of 0.14 ns (4.1) and 0.16 ns (1.2, 2.1) at SS in specification section 5.
   * - X4
     - low
     - The plan's bench tested a core reset alone begun inside a core access, and named no register reset in each cycle of a core access, no overlapping resets and no reset begun before the request, which the requirements ask for.
     - The crossing bench adds a register reset in each cycle of a core access, both resets overlapping in either order, and table writes started from before core_rst_n falls to the sixth reg_clk edge after it.
     - Crossing bench, tests register_reset_in_access, both_resets_in_access and table_write_after_core_reset: all passed on 2.1 and 4.1 in run 2026-12-27-release-4.1, and both_resets_in_access and table_write_after_core_reset failed on the 2.0 and 4.0 sources in a run on the working build at 5ef4662.

   * - X5
     - medium
     - The draft for release 1.2 gave the request's routed path into core_clk as 0.13 ns for 2.1 and 0.14 ns for 1.2, from a timing session without the 5% derate, while the sign-off's own slack on that path gives 0.16 ns for both (984 ps less 802.4 ps of slack and about 22 ps of setup for 1.2), and it called the earlier 0.16 ns unrecorded.
     - Specification section 5 gives the sign-off's figures (0.16 ns for 1.2 and 2.1, 0.14 ns for 4.1) and how they are derived. The run record keeps the session's reading as a note.
     - Sign-off sta.tsv of the 1.2 run on the working build (runs/2026-12-27-eco3-1x, section 4) and of run 2026-12-27-release-4.1.
   * - X6
     - medium
     - The README and integration section 16 offered 1.2 for new designs while its own checks, the faults planted only at a release, the hand-off and the comparison of its models with 1.1's had not run, and section 16.2 had no 1.2 rows. On the flow's extraction in_ready's latest arrival moves by 3.9 ps, over the section's 1.5 ps threshold.
     - The release run of 1.2 with the release bars, its hand-off and make eco3-1x-models-compare, with the 1.2 rows in section 16.2.
     - Run 2026-12-27-release-1.2: SIGNOFF PASS with the release bars (faults 6 of 6), the own checks of 1.2, its hand-off and make eco3-1x-models-compare (integration notes, section 16.2).
   * - X7
     - low
     - Specification section 18.2 said the reset term is taken ahead of the reset's buffers, but the stage walks back through buffers only, and in 1.2 the term sits behind the inverter pair after the test_mode select, about 100 ps later. The run record named the inverter as the select.
     - Section 18.2 and the run record say where the term is taken in 1.2 and give the sign-off slack of the write enable path through it (+134.3 ps at SS). The stage is an input of the 2.1 and 4.1 databases and stays as it is.
     - Sign-off slack of threshold macro 1's write enable from the core reset in the 1.2 runs.
   * - X8
     - low
     - Section 18.2 gave one buffer between perform and its loads as the reason that 1.2 reroutes 20 nets where 2.1 and 4.1 reroute 21. The load count does not change the net count. The reset term's net also feeds two of the removed gates in 1.2, so one net fewer is touched.
     - The section gives that cause.
     - The stage's net list in runs/2026-12-27-eco3-1x, section 2.

2 Checked and found sound
=========================

The reviewers also worked these cases and found them sound: the class table
(e_lo = 16, m_j from 22 to 25, S_0 = 29, E = 157), the capacity of 2^208.38
after rounding, the 4-bit count exponent, the 119 threshold words, the extreme
block indices, the hand-over from window 7 to the next block's window 0, the
6.5-word packing with two block buffers, the port budgets with registers at
the pins, the pin counts per edge, the area at 52% utilization, and the stall
fanout.

For release 3.1 the reviewer found these sound: the drop term (a table write
start with table_select[4] at 0 and table_address[6] at 1, which never meets
a STATUS clear or a core access's finish), so that write_dropped needs one
more term and stage_step one more input, the address step and its wrap, the
threshold tables and tables 20 to 31 unchanged, a register reset alone
clearing both bits and a core reset alone keeping them, about 16 gates
fitting the three reg_clk groups, every new reg_clk path between two
flip-flops having at least two gates against 3.6 ps of reg_clk skew at FF,
chain 7 keeping its order and length, and no new crossing.

For release 4.0 the reviewer found these sound: about 5,030 flip-flops and
4.5 to 5.5 mW on the clock side of the compact layout, the counts
register's revert at about +38 ps placed and +12 to +18 ps routed on the
compare cycle with the read cycle relaxed and the latency unchanged, the
locked power settings, which a project file cannot change, the workload's
name and its window of 640 blocks at full rate, the outline goal around
14,949 um2, the spare rule with an empty list of used spares, the
threshold-voltage swap helping hold at FF, and a sixth CI lane of the
compact lane's size.

For releases 2.1 and 4.1 the reviewer found these sound: every access
performed exactly once and none on a reset edge (a core reset begun from
16 ns before to 12 ns after a request, at both core_clk periods), an
ERROR_COUNT read met by a core reset returning the count from before or 0,
a threshold write delayed by a core reset being dropped as it ends, so that
a register reset clearing the held data cannot tear it, STATUS.drained at 0
after a core reset with pause at 0, the drained-low pulse of a minimum core
reset (6 core_clk cycles) outlasting a reg_clk period, the core's
acknowledge falling long before the register reset releases its
synchronizer, the held operation fields changing only after the core's copy
of the request has fallen, overlapping resets in either order, the start
from an unknown state with core_rst_n held until reg_clk has risen twice,
the counters' clear and clock gate keeping the plain perform, and the
handshake's timing outside a reset.

For release 1.2 the reviewer found these sound: the patched 1.1 copy, which
differs from the 1.1 sources in the two patched files only and whose core
access, synchronizers, drained monitor and error counters equal those of
the patched 2.0 copy, the one perform gate of the 1.1 netlist, whose buffer
load leads to the response, its dropped flag and the four threshold write
enables and whose other load leads only to the error counters, the polarity
of the reset term, the [frozen] exceptions against the stage's removed
cells, each fault failing for the reason that its comment gives, the
margin of the register reset's argument at 0.984 ns, and the make rules of
the new level (its start check, start database, kept files, run name,
abstract comparison, CI lane and design file).
