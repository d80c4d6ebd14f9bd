=================
Bridgton-ESS runs
=================

Each run that decided something has a short record in this folder, named by
its date and subject, with pictures and report excerpts beside it. The table
below gives the main figures of each run. Setup and hold slack are at SS for
core_clk unless noted, and area is the die area.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 9 9 9 9 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 2026-12-25-trial-synthesis
     - 5d2eb32
     - synthesis, n = 12, 14, 16
     - -97.1 (n = 16, wire load)
     - -5,391
     - not timed
     - not run
     - not run
     - 8,041 cells and macros
   * - 2026-12-25-trial-placement
     - 5d2eb32
     - detailed placement, ideal clocks
     - +55.3
     - 0
     - not timed
     - 0
     - not run
     - 18,291
   * - 2026-12-25-first-route
     - ffe7f96
     - GDS, back-end checks of sign-off
     - +32.0
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-25-signoff, first run
     - 90eac2f
     - whole sign-off, FAIL (crossings, record)
     - +33.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-25-signoff, recorded run
     - b649dfd
     - whole sign-off, SIGNOFF PASS
     - +33.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-25-static-drop
     - 95693d9
     - drop estimate on the placed and routed databases
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 18,291
   * - 2026-12-25-release (1.0)
     - 4de42a2
     - whole sign-off with release bars, SIGNOFF PASS, and hand-off
     - +33.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-25-eco1
     - de0c94e
     - ECO stage on the 1.0 routed layout, whole sign-off of release 1.1, SIGNOFF PASS
     - +33.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-25-release-1.1 (1.0 and 1.1)
     - f02b78a
     - 1.0 rebuilt and the 1.1 ECO, whole sign-off with release bars on both, and hand-off of 1.1
     - +33.6
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-25-140gbd-timing (1.1 layout at 0.914 ns)
     - 0036026
     - timing of the routed release 1.1 layout with the speed grade's constraints, no new layout
     - -32.9
     - not read
     - not timed
     - not run
     - not run
     - 18,291
   * - 2026-12-25-140gbd-trial-placement
     - d8e2d53
     - detailed placement at 0.914 ns, ideal clocks, four variants
     - +61.4 (+15.0 before)
     - 0
     - not timed
     - not run
     - not run
     - 18,291
   * - 2026-12-25-140gbd-route
     - 969ca70, ca9bf1d
     - GDS of the speed grade, whole sign-off with --record, SIGNOFF PASS; again with the 1.x pins
     - +18.7, then +27.4
     - 0
     - +4.4, then +6.7 (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-25-release-2.0 (1.0, 1.1 and 2.0)
     - b9c6c85
     - the three layouts rebuilt, whole sign-off with release bars on each, SIGNOFF PASS, and hand-off of 2.0, 1.1 and 1.0
     - +27.4 (2.0), +33.6 (1.x)
     - 0
     - +6.7 (2.0), +6.4 (1.x) (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-25-compact-floorplan
     - 0de231f, 18fc89f
     - synthesis at 0.984 ns, outline derived at 65%, detailed placement of the compact derivative with spare cells, ideal clocks
     - +47.5 (flow)
     - 0
     - not timed
     - 0
     - not run
     - 14,949
   * - 2026-12-25-compact-route
     - 0de231f to 18fc89f
     - GDS of the compact derivative in four successive layouts; whole sign-off with --record, SIGNOFF PASS on the last
     - +38.4 (sign-off)
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 14,949
   * - 2026-12-26-release-3.0 (1.0, 1.1, 2.0 and 3.0)
     - fd24f72
     - the four layouts rebuilt, whole sign-off with release bars on each, SIGNOFF PASS, and hand-off of 3.0, 2.0, 1.1 and 1.0
     - +38.4 (3.0), +27.4 (2.0), +33.6 (1.x)
     - 0
     - +8.0 (3.0), +6.7 (2.0), +6.4 (1.x) (FF)
     - 0
     - 0
     - 14,949 (3.0), 18,291
   * - 2026-12-26-eco2
     - b9a0de3, 02c83ac
     - release 3.1 ECO stage on the 3.0 routed database: 13 spare gates and a spare flip-flop rewired, 26 nets rerouted, GDS; sign-off slack, electrical, logic, layout and deck checks with --only
     - +38.4 (sign-off)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 14,949
   * - 2026-12-26-release-3.1 (1.0, 1.1, 2.0, 3.0 and 3.1)
     - a07e113
     - the five layouts rebuilt (1.0 to 3.0 byte for byte), whole sign-off with release bars on each, SIGNOFF PASS, and hand-off of 3.1, 3.0, 2.0, 1.1 and 1.0; a first run at 8cc43db failed on one fault of the 3.0 configuration
     - +38.4 (3.0, 3.1), +27.4 (2.0), +33.6 (1.x)
     - 0
     - +7.9 (3.1), +8.0 (3.0), +6.7 (2.0), +6.4 (1.x) (FF)
     - 0
     - 0
     - 14,949 (3.x), 18,291
   * - 2026-12-26-lp-baseline
     - a07e113 (layout), ed27142
     - power check alone on the release 3.1 layout: 48.577 mW, with the sum by unit
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14,949
   * - 2026-12-26-lp-trials
     - working tree, settings committed at a575050
     - release 4.0 placement estimates and five routed trials with the power check alone (47.812 to 46.576 mW); trial E is the release layout
     - +10.0 (flow, trial E)
     - 0
     - +6.3 (flow, FF)
     - 0
     - 0
     - 14,949
   * - 2026-12-26-release-4.0 (1.0 to 4.0)
     - b5d06bd
     - the six layouts rebuilt (1.0 to 3.1 byte for byte), whole sign-off with release bars on each, SIGNOFF PASS, hand-off of 4.0, 3.1, 3.0, 2.0, 1.1 and 1.0, and the 4.0 models compared with 3.1's; a first run at 1dbd2eb failed on one fault of the 4.0 configuration
     - +12.4 (4.0), +38.4 (3.x), +27.4 (2.0), +33.6 (1.x)
     - 0
     - +6.1 (4.0), +7.9 (3.1), +8.0 (3.0), +6.7 (2.0), +6.4 (1.x) (FF)
     - 0
     - 0
     - 14,949 (3.x, 4.0), 18,291
   * - 2026-12-27-eco3
     - 48550d0 to 952c786, working build
     - ECO stages of 2.1 and 4.1 on the 2.0 and 4.0 routed layouts in four trials, then the whole sign-off of both on the working build (every check passed but faults and record, run before the crossing bench was committed)
     - -241.2, -91.1, +10.0 and -44.2 (4.1, flow, trials 1 to 4); +12.4 (4.1), +27.4 (2.1) at sign-off
     - -26,611 (trial 1), 0 (trial 3)
     - +6.1 (4.1), +6.7 (2.1) (FF)
     - 0
     - 0
     - 14,949 (4.1), 18,291 (2.1)
   * - 2026-12-27-eco3-1x
     - 2d21cf2, working build
     - ECO stage of 1.2 on the 1.1 routed layout, the crossing bench on the 1.1 sources (12 of 15 runs failed) and the 1.2 sources (15 passed), whole sign-off of 1.2 with --record, SIGNOFF PASS
     - +26.6 (flow), +33.6 at sign-off
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 18,291
   * - 2026-12-27-release-4.1 (1.0 to 4.1)
     - 8fc7528
     - the eight layouts rebuilt (1.0 to 4.0 byte for byte), whole sign-off with release bars on each, SIGNOFF PASS, hand-off of all eight, and the 2.1 and 4.1 models compared with 2.0's and 4.0's
     - +12.4 (4.x), +38.4 (3.x), +27.4 (2.x), +33.6 (1.x)
     - 0
     - +6.1 (4.x), +7.9 (3.1), +8.0 (3.0), +6.7 (2.x), +6.4 (1.x) (FF)
     - 0
     - 0
     - 14,949 (3.x, 4.x), 18,291
   * - 2026-12-27-release-1.2 (1.0 to 4.1)
     - 56fcafb
     - the nine layouts rebuilt (1.0 to 4.1 byte for byte), whole sign-off with release bars on each in five lanes, SIGNOFF PASS, hand-off of all nine, and the 1.2 models compared with 1.1's; a first run at 7207a41 ran the machine out of memory with eight sign-offs started together
     - +12.4 (4.x), +38.4 (3.x), +27.4 (2.x), +33.6 (1.x)
     - 0
     - +6.1 (4.x), +7.9 (3.1), +8.0 (3.0), +6.7 (2.x), +6.4 (1.x) (FF)
     - 0
     - 0
     - 14,949 (3.x, 4.x), 18,291
