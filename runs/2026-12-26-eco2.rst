========================================================
2026-12-26 ECO 2, address_dropped on the compact layout
========================================================

1 Change
========

Release 3.1 drops a stage table write to word address 64 to 127 and reports
it in STATUS.write_dropped and the new STATUS.address_dropped (Bridgton-ESS
interface description, section 3.3, and specification, section 16). The
RTL, model and testbench changes are the patches of eco/eco2. The layout
change is the stage ``flow/eco2_address_dropped.tcl`` on the routed and
filled database of release 3.0 (``build/compact/flow/12_eco.odb``), run by
``make eco2-final``. It first ran at commit b9a0de3, and again at 02c83ac
with the register pairing added to its records. Both runs wrote the same
final DEF and GDS (sha256 1dd54ac6... and f89170ef...). The sign-off figures
below come from three runs of the sign-off command on that layout with
``--only``: slack and electrical (``make eco2-signoff-backend``), equiv,
rtl, frozen and goals, and the layout, timing and deck checks, at commits
dfd9ba2 to 02c83ac, which differ only in make rules and the faults.

The stage found its design nets from the register block's flip-flops and
the gates in front of them, and took for each term of the mapping table the
nearest free spare of its kind to the cells that it joins, and for
address_dropped the flip-flop of the reg_clk group nearest the register
block's flip-flops. It used thirteen gates and one flip-flop of groups 15
and 20, both of which lie on the row at y = 7.02 um, beside the register
block. The mapping table of the stage's report is given below, with the
length of each net that a spare drives, on placement wires, and its load.

====================== ================= ======== ======== ======= ======== =======
Term                   Spare             x (um)   y (um)   Length  Load     Cap
====================== ================= ======== ======== ======= ======== =======
address_dropped        spare_20_flop     100.467  7.155    5.0 um  2.57 fF  .
drop_low               spare_20_nand2_0  96.606   7.155    1.0 um  0.80 fF  52.5 um
address_drop           spare_20_nor2_1   97.578   7.155    23.4 um 4.99 fF  54.1 um
address_drop_low       spare_20_inv_0    99.549   7.155    1.5 um  0.91 fF  53.8 um
table_exists_low       spare_15_inv_1    78.327   7.155    2.1 um  1.06 fF  53.8 um
table_kept             spare_15_nor2_1   76.194   7.155    6.9 um  1.54 fF  54.1 um
hold_low               spare_15_nand2_1  75.546   7.155    22.5 um 5.42 fF  52.5 um
address_dropped_next   spare_20_aoi22    98.010   7.155    2.5 um  0.77 fF  52.7 um
step_low               spare_20_nand2_1  96.930   7.155    2.8 um  0.88 fF  52.5 um
stage_step_kept        spare_20_inv_1    99.711   7.155    15.1 um 3.00 fF  53.8 um
status_start_low       spare_15_nand2_0  75.222   7.155    22.0 um 4.45 fF  52.5 um
status_bit             spare_20_nor2_0   97.254   7.155    21.4 um 4.25 fF  54.1 um
read_local_low         spare_15_nor2_0   75.870   7.155    2.3 um  0.80 fF  54.1 um
read_local_kept        spare_15_inv_0    78.165   7.155    15.0 um 2.92 fF  53.8 um
====================== ================= ======== ======== ======= ======== =======

The greedy choice put four gates of the status and reset terms in group 15,
about 20 um from the gates that they feed in group 20, once group 20's two
NAND2 cells were taken. Those nets are the longest, at under half their cap,
so no inverter pair was needed and the mapping was kept.

.. image:: 2026-12-26-eco2/changed_area.png

The picture shows the register strip along the south edge from x = 72 to
105 um, with the 26 rerouted nets drawn and every other wire hidden. The
stage macros' lower edges are at the top.

2 Route
=======

The 26 nets that gained or lost a pin lost their wires: the thirteen new
gate outputs, eleven design nets (the table write start, table_select[4]'s
and table_address[6]'s outputs, the table-exists term, the register reset,
the STATUS clear, stage_step's old next state, the access start, the STATUS
decode, cfg_rdata[2]'s local read term and the spare flip-flop's output)
and the tie nets of groups 15 and 20. The incremental global route and the
detailed route of those nets ended with 0 violations in under 20 s on eight
threads. The one violation among cells that the router does not count
(Lef58EolKeepOut on M2) is the same as in the release 3.0 route.

The sign-off command's frozen check compared the final DEF with the 3.0
final DEF. The goals were set from the mapping before the first ECO run.

================= ====== ======== ==========================================
Figure            Target Measured Note
================= ====== ======== ==========================================
cells_added       0      0
cells_removed     0      0        fillers and taps included
cells_resized     0      0
cells_moved       0      0
nets_rerouted     26     26       13 new, 11 design nets, 2 tie nets
================= ====== ======== ==========================================

Ports, pins, pin order, outline, clock tree, placement, base layers, M7 and
V6 gave 0 changes each (frozen, 9 of 9 items).

3 Timing and slew
=================

The paths into the three changed registers were timed in the flow on
extracted wires, on the 3.0 database and on the ECO database, at SS for
setup and FF for hold, as given in the following table. The bound of the
crossings is the core period, 984 ps.

================================= ============ ============
Path                              Release 3.0  Release 3.1
================================= ============ ============
Crossing into write_dropped       +738.5 ps    +738.1 ps
Crossing into cfg_rdata[2]        +736.5 ps    +736.3 ps
write_dropped setup, reg_clk      +1,227.6 ps  +1,097.3 ps
cfg_rdata[2] setup, reg_clk       +1,247.7 ps  +1,246.2 ps
stage_step setup, reg_clk         +1,369.4 ps  +1,249.0 ps
address_dropped setup, reg_clk    .            +1,223.6 ps
write_dropped hold, FF            +39.7 ps     +46.2 ps
cfg_rdata[2] hold, FF             +51.8 ps     +51.8 ps
stage_step hold, FF               +35.7 ps     +65.0 ps
address_dropped hold, FF          .            +28.5 ps
================================= ============ ============

The worst setup path through the spares runs from cfg_addr[3] through the
address decode, the table write start, spare_20_nand2_0, spare_20_nor2_1
and spare_15_nor2_1 into write_dropped, with 1,097.3 ps to spare. The
shortest new hold path is the spare flip-flop's own loop through its AOI22,
at +28.5 ps. The crossings keep their slack to 0.4 ps, because no spare
gate sits on them.

The worst output slews of the spares at SS on extracted wires are as
follows.

================== ======= =======
Spare output       Load    Slew
================== ======= =======
spare_20_nor2_1/Y  7.6 fF  125.7 ps
spare_15_nand2_1/Y 7.6 fF  97.5 ps
spare_20_nor2_0/Y  4.7 fF  91.5 ps
spare_15_nand2_0/Y 6.9 fF  90.0 ps
spare_20_inv_1/Y   4.3 fF  69.7 ps
================== ======= =======

The sign-off command's slack and electrical checks on the ECO layout
passed: setup +38.4 ps at SS and hold +7.9 ps at FF, as in release 3.0
(+38.4 and +8.0 ps), with no slew, capacitance or fan-out over its limit.
Its equiv and rtl checks passed in 88 and 110 s, and its layout, timing and
deck checks (placement, size, structure, lvs, grid, routing, macros,
crossings, parasitics, corners, constrained, clocks, exceptions, sdc, drc)
passed.

4 Equivalence
=============

``make eco2-equiv`` first ran without any pairing of the spare flip-flop
with the RTL register address_dropped. The proof was still searching after
more than 20 minutes, once with the patched RTL's synthesis stages as hints
and once with the compact synthesis's, and both runs were stopped. With the
spare flip-flop named in the proof's copy of the netlist as synthesis named
the register (from the ECO stage's list, register_pairs.txt), the ECO
netlist proved equal to the patched RTL in 9 s. The fault that ties a used
spare input back to its tie net first tied an input of the drop's first
gate, whose effect shows only after a register access of several cycles, and
that proof was still searching after 30 minutes. The fault now ties the
table_address[6] input of the stage write gate, and the proof finds the
difference in 61 s (``FAIL equiv: ... differs from the RTL``).

5 GDS layers
============

The GDS layer inventory of the ECO layout, written by the mended script, was
compared with the release 3.0 inventory of the release record, which the
same script wrote from the byte-equal 3.0 GDS (``make eco2-gds-compare``).

::

    PASS GDS layers: base layers digest equal, wiring layers changed: M1 drawing, M2 drawing,
    V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing,
    V5 drawing, M6 drawing

The base layers digest is ab8a6294... in both. The placed vias rose from
314,430 to 314,623, and M7, V6 and the pin and label layers are unchanged.

6 Not checked here
==================

The testbench of release 3.1, coverage, mutants, gatesim, power and drop
were not part of these runs. They come with the whole sign-off of the
release run.
