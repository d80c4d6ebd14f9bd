==================================
2026-12-25 ECO 1, write_dropped
==================================

1 Change
========

Release 1.1 changes one outcome at the register port. A table write whose
table number names no table (20 to 31) now sets STATUS.write_dropped whether
the shaper is drained or not, where release 1.0 left it unchanged while the
shaper was drained (Bridgton-ESS interface description, section 3.3). The
RTL, model and testbench changes are the patches of eco/eco1. The layout
change is the stage ``flow/eco1_write_dropped.tcl`` on the routed and filled
database of release 1.0 (``build/flow/12_eco.odb``), run by ``make
eco-final`` at commit 35f142a with the testbench patch added at de0c94e. The
figures below come from the first whole sign-off of the ECO, run with
--record on the tree of commit de0c94e (SIGNOFF PASS, 30 checks), and from
``make eco-paths`` at commit e514a73.

In the patched RTL the set term of write_dropped gains a table-number test.
The write_dropped register's next state in the 1.0 netlist already holds
every other term, so the ECO ORs one product into it and leaves the rest of
the cone alone. Because table_step's next state is 0 in reset and every
STATUS write is a different address from TABLE_DATA_HIGH, the product needs
no reset or clear term, and the netlist stays equal to the patched RTL
register by register, with no reachability argument.

The gates added are given in the following table, with the nets that each
one reads. The flops drive only QN, so the inverted outputs are read.

======================== =================== =========================================================
Cell                     Master              Function and inputs
======================== =================== =========================================================
eco1_no_table_gate       AOI21x1_ASAP7_75t_R table_select[4] and (table_select[3] or table_select[2]),
                                             from the QN of table_select[4:2]
eco1_write_dropped_set   AO31x2_ASAP7_75t_R  the old next state of write_dropped, or the product of
                                             table_step's next state, the QN of request and no table
======================== =================== =========================================================

table_step's next state is high for the cycle after every TABLE_DATA_HIGH
write of a local access and for a threshold write's finish. The QN of
request is high only for a local access, so the product is the dropped
write to table 20 to 31 exactly. No cell of release 1.0 was removed or
resized. Each gate went to the nearest run of fillers wide enough for it,
measured from the middle of the cells that it joins: the AOI21 at (104.652,
5.940) um, 0.39 um from that point, and the AO31 at (115.398, 3.510) um,
1.61 um from it, both in the register block beside the south edge. The
twelve two-site fillers under them were removed, and no filler was needed
to close a gap.

.. image:: 2026-12-25-eco1/changed_area.png

The picture shows the area around the two gates, with the eight rerouted
nets drawn and every other wire hidden.

2 Frozen figures
================

The targets were set from the gate count before the first ECO run: 24 sites
of two-site fillers under the two gates, one more filler cut at each end of
each gate, a one-site filler back at each such end, and the eight nets that
the gates join. The sign-off command's frozen check compared the final DEF
with the final DEF of release 1.0.

================= ====== ======== ===================================================
Figure            Target Measured Note
================= ====== ======== ===================================================
cells_added       6      2        the two gates; the fillers do not count
cells_removed     16     0        the twelve fillers removed do not count
cells_moved       0      0
cells_resized     none   0
nets_rerouted     8      8        six existing nets and the two new ones
router_violations none   0        incremental detailed route of the touched nets
================= ====== ======== ===================================================

Ports, pins, pin order, outline, clock tree, placement and M7 gave 0 changes
each. The rerouted nets are the old next state of write_dropped (_27668_),
table_step's next state (_27630_), the QN of request (_04399_) and of
table_select[2], [3] and [4] (_03892_, _03893_, _03894_), eco1_no_table and
eco1_write_dropped_next. The stage took under a minute on eight threads.

3 Timing
========

The sign-off command's worst slack in each mode and corner is given in the
following table for both layouts. None of the worst paths passes through
the new gates, and every figure is the same to 0.1 ps. The worst hold path
at TT and FF, from cfg_req into the register block's answered flag, is
0.006 ps better after the ECO.

=========== ============ ============ ============ ============
Scene       Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
=========== ============ ============ ============ ============
func SS     +33.6 ps     +33.6 ps     +27.1 ps     +27.1 ps
func TT     +217.6 ps    +217.6 ps    +12.9 ps     +12.9 ps
func FF     +295.8 ps    +295.8 ps    +6.4 ps      +6.4 ps
shift SS    +176.3 ps    +176.3 ps    +27.1 ps     +27.1 ps
shift TT    +450.0 ps    +450.0 ps    +12.9 ps     +12.9 ps
shift FF    +606.4 ps    +606.4 ps    +6.4 ps      +6.4 ps
=========== ============ ============ ============ ============

The paths that the change touches all end at write_dropped's data pin. Their
worst slack, from ``make eco-paths`` (functional mode, one session a corner
on wires that it extracts itself), is given below. The AO31 adds about 39 ps
at SS to every path into the register, which the 984 ps crossing bound and
the 4 ns register clock absorb, and the extra delay improves hold.

====== =============== =============== ============== ==============
Corner Setup 1.0       Setup 1.1       Hold 1.0       Hold 1.1
====== =============== =============== ============== ==============
SS     +782.2 ps       +741.9 ps       +82.1 ps       +100.6 ps
TT     +849.5 ps       +823.5 ps       +49.6 ps       +61.3 ps
FF     +886.8 ps       +868.0 ps       +33.7 ps       +42.4 ps
====== =============== =============== ============== ==============

The worst setup path into the register at SS is the crossing of the core's
dropped response under its 984 ps bound:

::

    Startpoint: u_core_access.response_dropped$_DFFE_PP_ (core_clk)
    Endpoint:   u_register_block.write_dropped$_DFFE_PP_ (reg_clk)
      85.4   85.4 v u_core_access.response_dropped$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      29.7  115.1 ^ _48877_/Y (INVx1_ASAP7_75t_R)
      52.4  167.5 ^ _48881_/Y (AO332x1_ASAP7_75t_R)
      38.8  206.3 ^ eco1_write_dropped_set/Y (AO31x2_ASAP7_75t_R)
     984.0  984.0   max_delay
             741.9   slack (MET)

The worst hold path into the register at FF comes from cfg_wdata[1] through
the STATUS clear and the new AO31, with 42.4 ps to spare.

4 Sign-off
==========

The whole sign-off of the ECO configuration gave SIGNOFF PASS with 30
checks. equiv and rtl proved 4,466 of 4,466 registers' next states, 68
outputs and 1,608 macro inputs of the ECO netlist equal to the synthesized
patched RTL and to the patched RTL. The own equivalence proof (``make
eco-equiv``) gave the ECO netlist equal to the patched RTL in 22 s. Both
faults of the configuration were caught: the 1.0 register block failed the
1.1 bench in its registers run, and the ECO netlist with the no-table input
of the AO31 tied low was found to differ from the patched RTL (after 750 s).

::

    PASS  frozen       7 of 7 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 1338 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       2 of 2 items passed, 892 s
    SIGNOFF PASS bridgton_ess-eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Static drop stays at 1.95% (VSS, 12.3 mV) and 1.89% (VDD), power at 49.2 mW,
and the SLVT share at 10.6%. Coverage of the patched RTL is 100% of lines
and branches, and the mutants figure is 29 of 30 and 20 of 20, with the
same survivor as release 1.0 (the allocator's idle read of threshold word 0).
The draw of this seed puts no mutant on the new table-number term. The
other draws are recorded with the release.

5 Not checked
=============

The table_number test shows that no table changes only for the words that
its traffic reads. The hold and setup figures of section 3 rest on the
project's generated macro views, as in release 1.0.
