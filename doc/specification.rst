==========================
Bridgton-ESS specification
==========================

1 Design
========

Bridgton-ESS is the enumerative sphere shaper slice of a coherent transponder
DSP. The DSP carries 32 slices to cover 130 GBd dual-polarization,
probabilistically shaped 64-QAM. Each slice turns information bits from the
framer into amplitude labels for the FEC encoder and mapper. A block of 13n
bits becomes 8n amplitudes from {1, 3, 5, 7} in eight windows of n, and the
block's energy stays within a fixed bound. The window length n is 16, which
gives 208-bit blocks and 128 amplitudes. Throughput is one window per core
clock cycle.

The block is built in ASAP7 on a seven-layer metal stack (M1 to M7) at
1.016 GHz, with about 48,000 standard cells and 20 SRAM macros, as one flat
level named ``bridgton_ess``. A second speed grade for 140 GBd,
``bridgton_ess_140gbd``, runs the same function at 1.094 GHz in the same
outline (section 14). A compact derivative, ``bridgton_ess_compact``, runs it
at 1.016 GHz in an outline 18% smaller, with spare cells for metal-only
changes (section 15). Releases 1.2, 2.1 and 4.1 repair a core reset alone
against the register handshake in each of these slots (section 18). The
ports, registers and protocols are given in the Bridgton-ESS interface
description.

2 Function
==========

2.1 Energy and labels
---------------------

The energy cost of amplitude a is c(a) = (a*a - 1)/8, which is 0, 1, 3 and 6
for 1, 3, 5 and 7, and its label is (a - 1)/2. The energy of a window is the
sum of its costs. Because a*a = 8c + 1, the sum of squared amplitudes of a
block is 8 times its energy plus 8n.

2.2 Count format
----------------

Path counts are held with a 16-bit mantissa and a 4-bit exponent, and stand
for mantissa * 2^exponent. A value is rounded down to the format as follows.
A value below 2^16 is kept exactly with exponent 0. A larger value v gets the
exponent x = bitlength(v) - 16 and the mantissa v >> x. The far-end dematcher
uses the same format.

2.3 Stage tables
----------------

Unranking stage p (p = 0 to n-1) has a table of 64 words addressed by the
remaining window energy r. Let Z(p, r) be the stored total of stage p at
energy r, with Z(n, 0) = 1, Z(n, r) = 0 for r > 0, and Z(p, r) = 0 for r < 0.
The table of stage p is built from stage p+1 by rounding every partial sum:

* C1 = Z(p+1, r)
* C2 = round(C1 + Z(p+1, r-1))
* C3 = round(C2 + Z(p+1, r-3))
* Z(p, r) = round(C3 + Z(p+1, r-6))

The tables are built backwards from position n-1 in this way, from rounded
values only. Every interval is then no larger than the number of completions
that it leads to, so every sub-index below Z(0, e) maps to exactly one window
of energy e. Tables built from exact counts and rounded afterwards do not
invert. The largest count for n = 16 is below 2^28, so exponents stay below 13.

2.4 Window classes
------------------

Every window falls into one of eight classes. Class j holds the windows of
energy exactly e_lo + j and carries m_j index bits, where m_j is the largest
integer with 2^m_j <= Z(0, e_lo + j). The class set and the block bound are
the smallest that give a capacity of at least 2^(13n) block indices (section
2.5). The reference model derives them, and the values are given below.

==== ===== ======================= ====== ===== ====================== ========
n    e_lo  m_0 to m_7              S_0    E     F_0 to F_7             Capacity
==== ===== ======================= ====== ===== ====================== ========
16   16    22 22 23 23 23 24 24 25 29     157   178 153 128 102 76     2^208.38
                                                49 23 0
14   13    18 18 19 19 20 20 21 21 39     143   152 130 107 84 61      2^182.01
                                                38 15 0
12   12    15 16 16 17 17 17 18 18 28     124   126 107 89 69 50       2^156.01
                                                30 10 0
==== ===== ======================= ====== ===== ====================== ========

The block bound E = 8 e_lo + S_0 is the largest block energy. For n = 16 it
is 157, which is a sum of squared amplitudes of at most 1384 per block.

2.5 Thresholds
--------------

The allocator splits the block index into eight window sub-indices and
classes. Its state between windows is the slack S_k, the block's budget less
what windows 0 to k-1 spent, less e_lo for each remaining window, and the
residual index I_k, with S_0 as above and I_0 the block index. Slack beyond 7
per remaining window can never be spent, so S_k is clamped to
Smax_k = min(S_0, 7 (8 - k)).

Let W(8, S) = 1 for every S >= 0. For window k, from 7 down to 0, and every
slack S, the thresholds T(1) to T(8) are built with T(0) = 0 as

* T(j+1) = floor((T(j) + 2^m_j * W(k+1, S-j)) / 2^F_k) * 2^F_k, for j = 0 to 7,
  with the term 0 where S-j < 0,
* W(k, S) = T(8).

F_k is the smallest scale at which every W(k, S) is below 2^(F_k + 31), so
every threshold of window k is a 31-bit integer in units of 2^F_k. Rounding
each partial sum down keeps every class interval no larger than the indices
that it leads to. The capacity is W(0, S_0).

2.6 Threshold words and address map
-----------------------------------

The thresholds of one window and slack form one 256-bit word of eight 32-bit
slots. Slot i (i = 0 to 7) holds T(i+1) / 2^F_k in bits [32i+30:32i] and an
even parity bit in bit 32i+31, so that the 32 bits of a slot have an even
number of ones. The word is held in four 128x64 macros, and macro q holds bits
[64q+63:64q].

Window k uses the slacks Smin_k = max(0, S_0 - 7k) to Smax_k, at the word
address addr(k, S) = offset_k + min(S, Smax_k) - Smin_k, where offset_k is
the number of words of windows 0 to k-1. The address map for n = 16 is as
follows.

====== ====== ====== ====== ===== =========
Window Smin_k Smax_k Words  First Last
====== ====== ====== ====== ===== =========
0      29     29     1      0     0
1      22     29     8      1     8
2      15     29     15     9     23
3      8      29     22     24    45
4      1      28     28     46    73
5      0      21     22     74    95
6      0      14     15     96    110
7      0      7      8      111   118
====== ====== ====== ====== ===== =========

Words 119 to 127 are not read and are loaded with zero.

2.7 Allocation
--------------

For window k the allocator reads the threshold word at addr(k, S_k) and
compares the residual with it.

* The class j_k is the number of thresholds T(1) to T(7) that are not greater
  than I_k. Because every threshold is a multiple of 2^F_k and I_k is below
  2^(F_k + 31), the comparison uses only the field I_k[F_k+30:F_k].
* With D = I_k - T(j_k), the sub-index s_k is the low m_j bits of D, and the
  next residual is I_(k+1) = D >> m_j.
* The next slack is S_(k+1) = min(S_k - j_k, Smax_(k+1)).

Window k then enters the unranking pipeline with the remaining energy
r = e_lo + j_k and the sub-index s_k.

2.8 Unranking
-------------

Stage p reads the word of its table at address r and holds the cumulative
counts C1, C2 and C3. With the residual sub-index s it picks the amplitude as
follows, and passes s and r - c(a) to stage p+1.

============== ========= =========
Condition      Amplitude New s
============== ========= =========
s < C1         1         s
C1 <= s < C2   3         s - C1
C2 <= s < C3   5         s - C2
C3 <= s        7         s - C3
============== ========= =========

The first row whose condition holds is taken, also for counts that do not
ascend.

The sub-index is therefore the rank of the window among all windows of its
energy, in lexicographic order with position 0 most significant and amplitude
1 lowest.

The stage word holds the three counts as follows. Each count field has even
parity over its 21 bits.

====== ==============================
Bits   Field
====== ==============================
15:0   C1 mantissa
19:16  C1 exponent
20     C1 parity
36:21  C2 mantissa
40:37  C2 exponent
41     C2 parity
57:42  C3 mantissa
61:58  C3 exponent
62     C3 parity
63     Reserved, written as 0
====== ==============================

2.9 Decoding
------------

The far-end dematcher inverts the mapping. From the labels of each window it
finds the window's energy e_k, so its class j_k = e_k - e_lo, and its rank s_k
by adding C1, C2 or C3 as each amplitude picks. The slacks follow from the
classes. The block index is then rebuilt from window 7 back to window 0 as
I_k = T_k(S_k, j_k) + 2^m_j * I_(k+1) + s_k, with I_8 = 0. The reference
model decodes in this way, and the testbench uses it to check the energy bound
and the inverse mapping as well as the labels.

3 Units and pipeline
====================

The units below each have their own RTL files, one module per file.

=========================== ========= ================================================================
Unit                        Clock     Function
=========================== ========= ================================================================
Input packer                core_clk  Packs 32-bit words into 13n-bit blocks, holds two blocks
Allocator                   core_clk  Window classes, sub-indices, carry loop, threshold parity
Unranking stage (n copies)  core_clk  Table read, compare, select, subtract, table parity
Output formatter            core_clk  Label words, block-start flag, skid buffer
Stall control               core_clk  Registered stall to the clock gates and macro read enables
Core access                 core_clk  Threshold table writes, error counters
Register block              reg_clk   Register port, control and status, stage table writes
Reset synchronizers         both      Clock-aligned reset of each domain
=========================== ========= ================================================================

3.1 Allocator
-------------

The allocator handles one window per cycle and takes the next block from the
packer in the cycle after window 7, without a bubble. Every comparison and
subtraction of window k uses the same fixed 31-bit field of I_k, selected by
the window number in parallel with the macro read, so no shift that depends
on read data sits in the loop. The seven subtractions I_field - T(j) run in
parallel and their borrows are the comparisons. The eight candidate next
addresses addr(k+1, S_k - j) are computed from S_k by 7-bit subtractions in
parallel with the read. The comparison result selects one candidate address,
which goes straight to the read address pins of the four threshold macros,
and one pre-shifted difference, which becomes I_(k+1), because every class
has its own fixed shift m_j.

The slack S_k is held in 6 bits, because it never exceeds 39 for any
supported n, and the candidate addresses are formed modulo 128. The allocator
counts the windows left, and an idle allocator rests at the last window, so
the candidate address that follows is the block-start address 0.

The window-to-window carry therefore closes in one cycle: macro clock to
output, a 31-bit subtraction used as a comparison, an 8:1 select and the
macro's address setup. This loop may use SLVT cells.

3.2 Unranking stage
-------------------

A stage takes three cycles. The first carries the address r from the previous
stage's output register to the stage's macro, the second is the read, whose
data is registered beside the macro, and the third forms s - C1, s - C2 and
s - C3 in parallel, picks the amplitude from their borrows and subtracts. The
remaining energy that a stage computes is the read address of the next
stage's macro. It never exceeds e_lo + 7 = 23, so it is held in 5 bits and
stage table words 32 to 63 are never read. The labels travel with the window, so the n labels of a window
leave the last stage together.

3.3 Stall and back-pressure
---------------------------

Back-pressure freezes the whole core pipeline through the kit's integrated
clock gates and the macros' read enables. The stall is registered and follows
the occupancy of the output formatter's skid buffer. It is asserted only when
the buffer's free entries are just enough for the windows that can still
arrive during the stall latency, so a low out_ready alone never freezes a
pipeline whose buffer has room. While the core reset is asserted, the stall is
held off and every clock-gate enable is forced on, so that every gated
register sees the reset.

The skid buffer has three entries, and its first entry drives the label
port. The stall register is set when the buffer is full, or holds two words
and takes one more at the edge without delivering one. The pipeline runs
while the stall and the core reset are both 0, and each clock-gate enable is
the inverted stall or the core reset.

A macro is read only for a valid window in a cycle that is not frozen. No read
is made during a reset or while the shaper is drained, so table writes on the
asynchronous reg_clk can never meet a read.

3.4 Latency
-----------

The latency is counted from the edge that transfers a block's last input
word to the edge that transfers its last label word, without back-pressure
since the pipeline was last empty. The limit is 96 core cycles. The budget and the design's figures are given
below.

============================================ ======= ========
Step                                         Budget  Design
============================================ ======= ========
Input packer, block complete and handed over 2       1
Wait while the allocator finishes a block    8       0 to 15
Allocator, eight windows                     8       8
Unranking pipeline, n stages of 3 cycles     48      48
Output formatter and skid buffer             2       2
Total                                        68      59 to 74
============================================ ======= ========

The wait reaches 15 cycles only when the allocator is busy and a complete
block already waits in the packer, which a framer at full rate causes in
turn. The testbench's workload run measures the worst block.

The framer stream carries 32 bits per cycle and a block needs 6.5 words, so
the input can run ahead of the output, and the packer holds two blocks.

3.5 Register block
------------------

The register block serves the register port in reg_clk. It writes the stage
tables over the table write bus itself, and hands threshold table writes and
error counter accesses to the core access unit, which performs them in
core_clk. For a table write the shaper counts as drained when CONTROL.pause
is 1, STATUS.drained is 1 and no resume is pending. A table write is accepted
when the shaper is drained and its table number names a table (stage tables
0 to n-1, threshold tables 16 to 19). A threshold table write is checked
against drained once more in core_clk. The word address steps after every
table write, accepted or dropped.

Release 1.1 changes which dropped writes set STATUS.write_dropped, as given
below. The outcomes seen at the register port are given in the interface
description, section 3.3.

======== ====================================================================
Release  A table write sets write_dropped when
======== ====================================================================
1.0      the shaper is not drained, or a threshold write finds drained at 0
         in core_clk
1.1      the shaper is not drained, a threshold write finds drained at 0 in
         core_clk, or the table number names no table
3.1      as 1.1, or a stage table write has a word address of 64 to 127,
         which also sets STATUS.address_dropped
======== ====================================================================

Release 1.1 makes its change as an ECO on the routed layout of release 1.0,
and release 3.1 makes its change as a metal-only ECO on the routed layout of
the compact derivative, release 3.0 (section 16). Releases 1.2, 2.0, 2.1
and 3.0 carry the rule of release 1.1, and releases 4.0 and 4.1 that of
release 3.1.

4 Memories
==========

Every macro sits behind a wrapper. The kit has no 1R1W macro of these sizes,
so a project script generates their views (LEF for the seven-layer stack,
Liberty at SS, TT and FF, and a behavioural model). The timing figures are
derived from the kit's fakeram7 views and scaled to each corner by the ratio
of the kit's flip-flop delays, so every figure that rests on these views is
an estimate.

==================== ===== ============= ===== ========== ===========
Macro cell           Count Words x bits  Ports Read clock Write clock
==================== ===== ============= ===== ========== ===========
sram_1r1w_64x64_2clk 16    64 x 64       1R1W  core_clk   reg_clk
sram_1r1w_128x64     4     128 x 64      1R1W  core_clk   core_clk
==================== ===== ============= ===== ========== ===========

A macro's read data holds while its read enable is 0. The read pins lie on
the south edge of the macro and the write pins on the north edge, so that each
pin edge is about 11 um long at the 0.144 um pin pitch. Every read of a valid
window is checked for parity, and each macro has its own saturating error
counter (interface description, section 3.4).

5 Clocks, resets and modes
==========================

The two clocks are asynchronous. The constraints have two modes, ``func`` and
``shift``, with the same clock names in both.

========= ========= ===================== ================= =================
Clock     Port      Period, func          Period, shift     Uncertainty,
                                                            setup and hold
========= ========= ===================== ================= =================
core_clk  core_clk  0.984 ns (1.016 GHz)  10 ns             30 and 10 ps
reg_clk   reg_clk   4.0 ns (250 MHz)      10 ns             120 and 10 ps
========= ========= ===================== ================= =================

The core clock is the symbol rate of 130 GBd over the DSP's 128-symbol bus.
Timing is closed at SS, 0.63 V, 100 C with 5% on-chip variation, and hold also
at FF. Port delays are 390 ps on the framer stream, 440 ps on the label stream
and 2.0 ns on the register port, in and out, each counted from the mean clock
arrival at the registers. Every input is driven by BUFx4_ASAP7_75t_R and
every output has a 5 fF load.

Each domain has an active-low reset port with a synchronizer that asserts
asynchronously and releases synchronously. Its output is registered once
more, and that clock-aligned reset serves every other register and port of the
domain synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. In releases 1.2, 2.1 and 4.1 the core-side flops of the pause and
request synchronizers and the core's acknowledge are the exceptions (below).
A port therefore stops accepting transfers on the clock edge from which its
logic is in reset. The minimum reset length is 4 cycles of the domain's
clock, with both clocks running. That covers the synchronizer, the registered
reset and one edge of every gated clock, which the forced-open clock gates
pass. What each reset does alone is given in the interface description,
section 6.

Single bits cross between the domains through two-flop synchronizers (pause,
drained, and the request and acknowledge of the core access handshake).
Multi-bit data crosses only as held data that a synchronized request or
acknowledge qualifies.

A reset of one domain alone must not give the other domain's side of a
crossing a value that the sending domain did not give. In releases 1.2, 2.1
and 4.1 the core reset leaves the core-side pause and request synchronizers
running, the core's acknowledge falls only when the request falls, and the
core performs no access while its reset is asserted. The response is then
held from the edge that raises the acknowledge until the register domain has
taken it, and every access is performed once. In releases 1.0, 1.1, 2.0,
3.0, 3.1 and 4.0 the core reset clears the core side of the handshake, with
the outcomes that the interface description gives in section 5.

The register reset clears the register-side drained and acknowledge
synchronizers, which is safe. drained reads 0 until the synchronizer has
passed the core's value, so table writes are dropped, and the reset lowers
the request on its first edge, so the core's acknowledge is low within four
core_clk edges (three when no synchronizer resolves late), long before a
reset of 4 reg_clk cycles ends. The register reset also clears the held
threshold write data on that first edge. The core performs a threshold
write at most three core_clk periods and a setup time after the request
reaches its first synchronizer flop (2.95 ns at 0.984 ns, 2.74 ns at
0.914 ns), and the earliest reg_clk edge that can clear the data comes one
reg_clk cycle (3.96 ns) after the request rose. The data therefore stays
held while the request's path into core_clk takes under about 0.95 ns
(1.15 ns at 0.914 ns). The constraints bound every crossing path by one
core_clk period, and the sign-off times the request's routed path to the
first synchronizer flop at 0.16 ns at SS in releases 1.2 and 2.1 and
0.14 ns in release 4.1 (the bound less its slack and the flop's setup).

Full scan uses the kit's scan flip-flops, with chains kept within one clock
domain. Clock gates are the kit's integrated clock gates behind a wrapper,
with the test enable driven by scan_en. test_mode selects the reset ports
directly, bypassing the synchronizers.

6 Technology setup
==================

The product's stack drops M8 and M9 for mask cost. A build script derives the
seven-layer setup from the installed ASAP7 platform. It removes M8, M9, V7
and V8 from the technology LEF, the RC data and the routing layers, and
changes nothing else, so the kit's decks apply. The kit's bump layer Pad and
its cut V9 go as well, because V9 joins M9 to Pad and without M9 they connect
nothing, while the router refuses a cut layer that no via uses. Signals and the power grid
share M1 to M7. The layer directions are M1 vertical, M2 horizontal and so on
up to M7 vertical.

7 Floorplan
===========

The outline has an aspect ratio of 1.6:1, wide, and was sized once, at RTL
freeze, for 52% utilization of the frozen netlist (standard cells and macros
over the core area less the keep-out). The core sits 2.16 um inside the die.
The frozen netlist's cells take 3,446.6 um2 and the 20 macros 4,561.1 um2,
8,007.7 um2 together. The die height is the height at which the free core holds that area at 52%,
rounded to a row pair (0.54 um), and the width is 1.6 times the height on
the 0.432 um placement grid. This gives a die of
171.072 x 106.920 um (18,291 um2) with the keep-out at x 117.072 to
171.072 um and y 72.360 to 106.920 um. The free core is then 15,465 um2, so
the frozen netlist fills 51.8% of it.

From freeze on, the outline is a fixed setting of the floorplan and is no
longer derived from the netlist. The floorplan stops when a netlist needs
more than 54% of the free core (52% and a margin of 2 points), and the
floorplan check holds the outline, its aspect ratio and the keep-out to these
figures. A process and
thermal monitor takes the north-east corner, 10% of the outline, with no
cells and no M1 to M5 routing, power rails included. M6 and M7 may cross it.

Data flows from west to east.

1. The framer pins and the input packer are at the west edge.
2. The allocator sits west of the centre between its four threshold macros,
   which face it with their read pins. The 256 read bits and the candidate
   addresses stay within a few tens of microns, because they form the
   one-cycle carry loop.
3. The stage macros run west to east in stage order, in four rows of four
   around two channels. The read pins face the channel where the stage logic
   sits, and the write pins face outwards to the table write bus. The rows stop
   short of the keep-out.
4. The output formatter and the label pins are at the east edge, below the
   keep-out.
5. The register block is at the south edge beside its pins and the clock pins.

8 Power grid
============

M1 and M2 carry the rails. Straps run on M5 (vertical), M6 (horizontal) and M7
(vertical), and power is fed at points on the M7 straps. The feed points form
a regular array no coarser than 40 um, which chip integration must provide.
The block's array has a pitch of 38.08 um, 14 M7 strap pitches, with 15
points for each rail.
The block draws about 51 mW, or 81 mA per rail at 0.63 V. The static drop
limit is 3% of 0.63 V, 18.9 mV per rail, so the M7 and M6 straps are sized
from that budget and take about 20% of each layer per rail. The macros'
supply pins on M4 connect to M5 straps over the macros, and the grid leaves
M1 to M5 out of the keep-out. The power assumed for the drop analysis is
1.5 mW for each 64x64 macro and 2.5 mW for each 128x64 macro at full read
rate.

9 Clock structure
=================

Both clock pins sit near the middle of the south edge. The core_clk tree
drives the macros' read clocks on the same tree as the stage flip-flops, so
each macro is clocked close to its own stage's registers. The reg_clk tree
drives the register block, the synchronizers of its domain and the stage
macros' write clocks. The pipeline's clock gates sit at the root of each
stage's branch.

10 Timing budget
================

These are the paths expected to set the clock, at SS with 5% on-chip
variation and 30 ps uncertainty, which leave about 905 ps for logic and wire.
The estimates use the kit's SS gate delays.

=================== ================================================ ===================
Path                Content                                          Estimate
=================== ================================================ ===================
Allocator carry     Macro clock to output, 31-bit subtract as        975 ps in RVT,
loop                compare, 8:1 select, drive to four macros,        about 800 with SLVT
                    address setup
Residual update     Macro clock to output, seven 31-bit subtracts,   760 ps in RVT
                    8:1 select of pre-shifted differences
Stage compare       Register, mantissa shift, 32-bit subtract,       830 ps in RVT
                    4:1 select
Stage read          Macro clock to output, register                  400 ps
Stage to next macro Register, wire, macro address setup              set by macro spacing
Stall               Registered stall to every clock-gate enable and  750 ps
                    macro read enable
=================== ================================================ ===================

The SLVT share stays within 32% of instances because only the allocator loop
and the worst stage paths use it.

11 Verification
===============

The reference model (model/) derives every table, encodes blocks and decodes
labels back to bits. Its self-test encodes and decodes at least 100,000 random
blocks and the extreme indices, and checks the energy bound. It writes the
table images and test vectors that the testbench uses. From release 1.1 the
model also gives the outcome of a table write, and its self-test checks
every table number from 0 to 31 with the shaper drained and not drained.

The testbench is written from this specification and the interface
description. It loads the tables through the register port and checks every
label word against the model's vectors, and every block against the energy
bound. Its sustained workload run holds in_valid and out_ready at 1 and prints
the window rate in steady state and the worst block latency, as the figures
window_rate_pct and block_latency_cycles. The targets are 100% and at most 96
cycles. Resets are tested alone and together, in mid-traffic, during
back-pressure, at their minimum length and from a random start state.

12 Window length
================

The window length was set after the first synthesis of the full design at
SS and 0.984 ns, to the value of 12, 14 or 16 whose cell count comes nearest
the planned 48,000. The counts are given below, from the trial synthesis
recorded under runs/.

====== ========= ====== ================= ========================
n      Cells     Macros Flops (core, reg) Area, cells and macros
====== ========= ====== ================= ========================
12     18,948    16     2,935 and 129     6,289 um2
14     23,146    18     3,600 and 129     7,257 um2
16     26,161    20     4,337 and 129     8,041 um2
====== ========= ====== ================= ========================

Every count lies below the plan, and n = 16 comes nearest, so n is 16. The
plan's estimate of 48,000 cells assumed about 4,500 um2 of standard cells,
against about 3,500 um2 synthesized. The outline was sized from the
synthesized area (section 7), so the block is smaller than the plan's
176 x 110 um.

13 RTL freeze
=============

The RTL was frozen at commit 90eac2f, whose layout passed the whole sign-off.
Every later change to rtl/ needs a reason from a report, a review finding or
a failing test, and is recorded under runs/.

14 Speed grade for 140 GBd
==========================

14.1 What differs
-----------------

The DSP's 140 GBd product runs the same 128-symbol bus at 1.094 GHz, so
core_clk has a period of 0.914 ns. The speed grade is a second layout of the
block, named ``bridgton_ess_140gbd``, with the function of release 1.1. It
drops into the slot of the 1.016 GHz grade, so the outline, the keep-out, the
pin names, sides and positions, the macros and their orientation, the modes,
the port budgets in ns, reg_clk, the scan shift clock, the latency limit and
the carry loop's single cycle are those of sections 5 to 9. The differences
are given in the following table.

============================== ========================== ===========================
Item                           1.016 GHz grade            140 GBd grade
============================== ========================== ===========================
core_clk period, func          0.984 ns                   0.914 ns
Crossing and reset bounds      984 ps                     914 ps
Test port budget, func         197 ps (20% of the period) 183 ps
Counts register of a stage     63-bit table word          three 31-bit counts and
                                                          three parity flags
Class select in the allocator  count of reached           one-hot from adjacent
                               thresholds, decoded        borrows
Macro power at full read rate  1.5 and 2.5 mW             1.62 and 2.70 mW
============================== ========================== ===========================

The speed grade's sources are those of release 1.1 with two changes, which
are applied as patches (speed_grade/ in the repository). Its constraints,
design file, sign-off configuration and layout are its own, so neither
release 1.x layout changes.

14.2 Stage pipeline
-------------------

A stage still takes three cycles. The mantissa shift of each count moves from
the compare cycle into the read cycle, ahead of the counts register. The
register beside the macro then holds the three counts in their 31-bit form
and the parity of each 21-bit field, 96 bits where it held 63, so the
16 stages hold 528 more flip-flops. The read cycle holds the macro's clock to
output, the shift by up to 15 places with the exponent's fan-out, and the
parity trees. The compare cycle holds the three 32-bit subtracts and the
select. A parity error is flagged in the same cycle as in the 1.016 GHz grade,
from the registered parity.

14.3 Class select
-----------------

The thresholds of a word ascend, so the seven borrows of the subtractions
I_field - T(j) form a thermometer code. Class c is picked where the borrow of
T(c) is clear and that of T(c+1) is set, with T(0) reached and T(8) never
reached. The picked class drives AND-OR selects of the candidate address, the
next slack, the next residual and the sub-index, and the class number is
formed from it off the loop. For every word whose thresholds ascend the
outcome equals the count of section 3.1.

A word whose thresholds do not ascend can only come from a corrupted table,
which its parity normally flags. Such a word is still used, as in the
1.016 GHz grade, but class c is then picked for every c whose borrow is clear
while that of c + 1 is set. More than one class can be picked, and the
address, slack, residual, sub-index and class number are then the bitwise OR
of the picked classes' candidates. The labels of that window follow from those values, and
the error counter counts the window as in section 4.

14.4 Latency
------------

Neither change alters the pipeline depth. The latency budget of section 3.4
holds unchanged, 59 to 74 cycles by design against the limit of 96, and the
drained counter keeps its size, since the windows in flight are the same.
The testbench's workload run measures 67 cycles at 0.914 ns, as in the
1.016 GHz grade.

14.5 Timing budget
------------------

The period falls by 70 ps. The routed layout of release 1.1, timed at
0.914 ns with the speed grade's constraints before any change, gave the slack
of each path class below. The right column is the speed grade's own routed
layout, timed the same way.

=================================== =================== ===================== ====================
Path class                          1.016 GHz, routed   Release 1.1 layout    Speed grade layout
                                    at 0.984 ns         at 0.914 ns           at 0.914 ns
=================================== =================== ===================== ====================
Stage compare                       +33.6 ps            -32.9 ps              +36.0 ps
Threshold read data to residual     not reported        -21.3 ps              +30.5 ps
Carry loop                          not reported        -7.6 ps               +53.1 ps
Stall to gate and read enables      not critical        +273.3 ps             +406.5 ps
Crossings under the period bound    +176.3 ps (shift)   +112.9 ps             +171.4 ps
=================================== =================== ===================== ====================

On the speed grade's layout the worst path of the sign-off is the residual
update, at +27.4 ps, from threshold macro 0 to a residual register.

The carry loop and the residual update stay single-cycle, with no multicycle
path. They close by the class select of section 14.3, SLVT and sizing on the
loop, and the allocator's place between its macros. The residual and slack
registers launch their own paths from flip-flops, not macros, so their clock
pins get a buffer of useful skew after the clock tree where their outgoing
paths to the macros keep the slack. The SLVT share stays within 32% of
instances.

14.6 Power and drop
-------------------

Dynamic power rises with the clock. The macro power at full read rate is
1.62 mW for each 64x64 macro and 2.70 mW for each 128x64 macro, scaled with
the read clock, and the grid of section 8 is unchanged. The expected figures
were about 53 mW and 2.1% of static drop, within the 3% limit. The speed
grade's sign-off gives 53.1 mW at SS on the testbench's workload at
0.914 ns, 37.1 mW of it in the macros, and 1.98% of drop (12.5 mV) on the
worst rail. Both rest on the estimated macro views and power of section 4.

15 Compact derivative for 130 GBd
=================================

15.1 What differs
-----------------

The DSP's floorplan needs its 32 slices in less area. The compact derivative
is a third layout of the block, named ``bridgton_ess_compact``, at 130 GBd
(core_clk 1.016 GHz, 0.984 ns) with the function of release 1.1. It is
released as 3.0. Its sources are those of the 140 GBd grade (release 1.1
with the two patches of section 14), which leave about 70 ps more at
0.984 ns than the 1.x RTL, and the denser layout takes that room. Every
target of sections 5 to 10 stands for it except the starting utilization,
which is 65% instead of 52%. The constraints are the 1.x files, read
unchanged. The differences are given in the following table.

============================== ========================== ==============================
Item                           1.x layouts                Compact derivative
============================== ========================== ==============================
Sources                        release 1.0, or 1.1        release 1.1 with the 140 GBd
                                                          grade's patches
Starting utilization           52%                        65%
Outline                        171.072 x 106.920 um       154.656 x 96.660 um
                               (18,291 um2)               (14,949 um2, 18.3% less)
Keep-out                       54.000 x 34.560 um (10.2%) 49.680 x 30.240 um (10.05%)
Stage macro field              four rows of four, two     three rows (6, 6, 4), each
                               channels of 10.8 um        reading north into its own
                                                          channel
Macro halo                     1.08 um                    1.215 um
Spare cells                    none                       36 groups, 47.2 um2
Placement density              0.62                       0.72
Hold margin on global routes   none                       8 ps
============================== ========================== ==============================

The derivative's design file, sign-off configuration, layout settings and
stage scripts (flow/compact in the repository) and its build folder are its
own, so no layout of releases 1.0, 1.1 or 2.0 changes.

15.2 Outline
------------

The outline was derived once, at the derivative's first synthesis, by the
method of section 7 at 65%. The frozen netlist's cells take 3,510.5 um2 and
the 20 macros 4,561.1 um2 (24,849 cells, 8,071.6 um2). The spare cells of
section 15.6 add 47.2 um2, so 8,119 um2 must fit the free core at 65%. The
die is 1.6:1 on the row-pair (0.54 um) and placement (0.432 um) grids, so
its sides are 0.864 k x 0.54 k um for a whole number k. The keep-out is
rounded as in section 7, to 30.24 um of height, and then widened a
placement step at a time until it holds at least 10% of the outline. The
candidates near the target are given in the following table.

===== ===================== ========= ====================== ============ ============
k     Die (um)              Area      Keep-out (um), share   Free core    Fill
===== ===================== ========= ====================== ============ ============
178   153.792 x 96.120      14,783    49.248 x 30.24, 10.07% 12,399 um2   65.48%
179   154.656 x 96.660      14,949    49.680 x 30.24, 10.05% 12,548 um2   64.70%
180   155.520 x 97.200      15,117    50.112 x 30.24, 10.02% 12,697 um2   63.94%
===== ===================== ========= ====================== ============ ============

The smallest die that holds the area at 65% is k = 179, 154.656 x 96.660 um.
Rounding alone would have given a keep-out 48.816 um wide, 9.87% of the
outline, so it is widened by two steps. The keep-out covers x 104.976 to
154.656 um and y 66.420 to 96.660 um. From then on the outline is a fixed
setting. The floorplan stops when a netlist and its spares need more than
65.5% of the free core, and the floorplan check holds the outline, the
keep-out share (at least 10%, one-sided) and the keep-out's corner.

15.3 Macro field
----------------

Four rows of 17.28 um stage macros with their write gaps and the register
strip take about 80 um of the 92.34 um core, which leaves channels of 4.3 to
6.5 um, too narrow for the stage logic. The stage macros therefore stand in
three rows from south to north, six, six and four, in columns of 13.392 um
(the macro and a 2.16 um gap) from x 46.224 um. Every stage macro is turned
so that its read pins face north into the channel above its row, where that
stage's compare logic is placed. The write pins of the lowest row face the
register block's strip along the south edge, and those of the two rows above
face the top of the channel below, where the table write bus runs. The
stages run west to east in stage order, up the first column and down the
next, so each stage's result reaches the next stage's address pins within
one column pitch or one row. The short top row covers the four western
columns and ends at x 97.632 um, 7.3 um west of the keep-out.

The rows and channels are given in the following table. Widths are between
macro edges, on the 2.16 um placement grid.

======= ============ ========= ============================= ===========================
Row     y (um)       Macros    Channel above (um)            Channel opens to
======= ============ ========= ============================= ===========================
South   8.640        6         10.80                         west and east
Middle  36.720       6         10.80                         west and east
North   64.800       4         12.42, to the core's top edge west
======= ============ ========= ============================= ===========================

Each channel is as wide as the 10.8 um channels in which the 2.0 layout
placed the same stage logic. The threshold macros stand as in section 7,
two above and two below the allocator, here directly east of the packer's
strip (x 19.440 to 44.064 um), so the allocator sits at x 31.8 um. The
framer pins and packer are on the west edge and the formatter and label pins
on the east edge below the keep-out, as in 1.x.

The macro halo is 1.215 um. The macros stand on the 2.16 um grid, so a halo
of 1.08 um ends exactly on a rail, and the grid generator then left one VSS
rail segment along the upper threshold macros' halo without its M1 to M2
vias. Half a row more ends every halo between two rails.

15.4 Pins
---------

Every signal pin keeps its 1.x side, layer and shape, and the order along
each edge. Its place along the edge is the 1.x place scaled to the new edge
(0.904 of it), snapped to the pin layer's tracks and kept two tracks from its
neighbour. The clock and reset pins stay near the middle of the south edge
(x 73.260 to 81.420 um), and the label pins end at y 52.476 um, 13.9 um below
the keep-out.

15.5 Power grid
---------------

The grid keeps the structure and strap sizes of section 8: rails on M1 and
M2, straps on M5, M6 and M7, M6 and M7 straps of 0.544 um at a pitch of
2.72 um for the two nets (20% of each layer per rail). The feed array keeps
its pitch of 38.08 um and has 5 x 3 points for each rail on the smaller die.
The block power is that of 1.x in 82% of the area, so the drop was expected
near 2.4% routed and 2.8% at placement. The flow's estimate gave 1.99% at
placement and 1.87% routed, and the sign-off gives 1.93% (12.2 mV) on the
worst rail at SS, at a workload power of 48.6 mW, 34.3 mW of it in the
macros. An earlier placement of the same floorplan read 2.89% in the flow's
estimate, and the top level needs the rest of the 3% for its own drop, so
no M6 or M7 track is given back to signals.

15.6 Spare cells
----------------

Spare groups are placed by the floorplan as fixed cells on a grid of
7 x 6 cells over the core (21.5 x 15.4 um), each group at the free spot
nearest to its grid point, clear of the macros with their halos and of the
keep-out. A grid point in the keep-out gets no group. Every standard-cell
site, the channels included, then lies within 15 um of a group (12.2 um at
worst on the placed and routed layouts). The groups are listed in the
integration notes, section 13.

A group is one row of abutted RVT cells, 4.860 um wide and 1.312 um2 in
area: a tie-low cell, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an
XOR2x1, two INVx1 and a scan flip-flop (SDFHx1). Every logic input and the
flip-flop's data input hang on the group's tie cell, so that a metal change
can cut them free, and the logic outputs are open. The tie and logic cells
are dont_touch, so that no repair moves or resizes them. The flip-flop's
scan enable is on scan_en, and the scan stage stitches it into a chain of
its clock domain. The three groups above the register pins (within half a
grid step of their span and 20 um of the south edge) carry a reg_clk
flip-flop on the reg_clk tree and chain 7, near the register block, the
table loader and the register-side synchronizers. The other 33 carry a
core_clk flip-flop on the ungated core_clk tree. The 36 groups hold
432 cells, 1.4% of the routed block's cells.

15.7 Placement and routing settings
-----------------------------------

The placed cells take about 35% of the free core and 69% of the
standard-cell sites, against 46% in 2.0, so the placement density is 0.72.
The scan_en tree of the scan stage is kept under dont_touch from
timing-driven placement on. scan_en is held by case analysis in both modes,
so the timer sees no slew on it, and without that the placement's repair
rebuilt the net from single inverters, one of which read 0.375 ns of slew at
sign-off against the limit of 0.32 ns. Hold is repaired on the global
routes to 8 ps, because the first layout held by +0.6 ps at FF in sign-off.

15.8 Timing budget
------------------

The path classes of the derivative at 0.984 ns, timed at SS by
``make compact-classes``, are given in the following table beside the
1.016 GHz grade's figures. The placed column is on placement estimates with
ideal clocks, the routed one on extracted wires with the clock trees.

=================================== =================== =========== ===========
Path class                          1.016 GHz, routed   Compact,    Compact,
                                                        placed      routed
=================================== =================== =========== ===========
Stage compare                       +33.6 ps            +51.0 ps    +49.2 ps
Stage read                          not reported        +183.7 ps   +127.8 ps
Stage result to next macro          not reported        +654.5 ps   +615.6 ps
Threshold read data to residual     not reported        +47.8 ps    +42.0 ps
Carry loop                          not reported        +77.8 ps    +72.1 ps
Allocator state onward              not reported        +80.8 ps    +70.5 ps
Stall to gate and read enables      not critical        +262.4 ps   +299.6 ps
Crossings under the period bound    +176.3 ps (shift)   +210.8 ps   +121.2 ps
=================================== =================== =========== ===========

The sign-off of the routed layout gives +38.4 ps of setup slack at SS in
functional mode, on the crossing from the register block's counter select
to the core's access response under the 984 ps bound, and +8.0 ps of hold
slack at FF. Scan shift keeps +118.4 ps at SS. The worst core_clk path
inside one cycle is the residual update, as in the 140 GBd grade. The SLVT
share is 6.8% of the logic cells. Macro timing and power rest on the
estimated views of section 4, so these figures are estimates.

16 Release 3.1
==============

16.1 Change
-----------

A stage table holds 64 words and uses word address bits [5:0], so a loader
that runs past word 63 (one written for the 128-word threshold tables, for
example) overwrote words 0 to 63 of the stage table up to release 3.0. From
release 3.1 a stage table write (table 0 to 15) to word address 64 to 127 is
dropped, whether the shaper is drained or not. It changes no table, sets
STATUS.write_dropped and sets the new read-only bit STATUS.address_dropped
(bit 2). address_dropped is cleared together with write_dropped, by a write
of STATUS with bit 1 at 1 or by a register reset, and a core reset keeps
it. The word address steps as before, threshold table writes use all 128
addresses as before, and every other outcome is that of release 3.0. The
interface description, sections 3.2, 3.3, 5 and 6, gives the outcomes.

The change is made in the compact derivative only. Releases 1.0, 1.1, 2.0
and 3.0 stay as released and rebuild byte for byte.

16.2 Register block
-------------------

In the register block the change is one term. A stage table write whose
word address has bit 6 set is a drop: it is the table write start of the
cycle with table_select[4] at 0 (table 0 to 15) and table_address[6] at 1.
The drop

- removes the write from the stage write strobe (stage_step),
- sets write_dropped, through the table-exists term of its set condition,
  since a drop names no table word that exists, and
- sets address_dropped, a new register of the register domain, which is
  cleared by the clock-aligned register reset and by the STATUS clear, as
  write_dropped is.

STATUS reads {address_dropped, write_dropped, drained} in bits [2:0]. A
drop cannot meet a STATUS clear or the finish of a core access in one
cycle, because the register port serves one access at a time, so no
priority between them is needed. No new crossing is made: every input of
the new logic is in reg_clk.

The RTL, model and testbench changes are the patches in eco/eco2, which make
applies to a copy of the compact derivative's sources (the 140 GBd grade's
patched copy). The model's table write rule takes the release as an
argument and its self-test checks every table number, word address and
drained state of both rules.

16.3 Metal-only implementation
------------------------------

The change is made on the routed database of release 3.0 by a scripted
stage, with no cell added, removed, resized or moved, fillers and taps
included, so the base layers of 3.0 stay as they are. Its logic is mapped by
hand onto spare cells of the two reg_clk groups beside the register block
(groups 15 and 20, section 15.6), and the three-input and four-input terms
are built from the groups' two-input gates. The design nets are tapped at
their local end: a flip-flop's own output, or a gate's output in front of
the flip-flop that it feeds. Every input of the new logic is in reg_clk, so
no crossing is added. The terms of section 16.2 are mapped as follows, with
the spare that the stage took for each, the length of the net that it
drives on placement wires, and the length cap of its kind.

==================== ================== ========================================== ======= =======
Term                 Spare              Function                                   Length  Cap
==================== ================== ========================================== ======= =======
address_dropped      spare_20_flop      register, QN is address_dropped inverted   5.0 um  .
drop_low             spare_20_nand2_0   NAND of table write start, table 0 to 15   1.0 um  52.5 um
address_drop         spare_20_nor2_1    and table_address[6]                       23.4 um 54.1 um
address_drop_low     spare_20_inv_0     inverted drop                              1.5 um  53.8 um
table_exists_low     spare_15_inv_1     inverted table-exists term                 2.1 um  53.8 um
table_kept           spare_15_nor2_1    table exists and no drop, to write_dropped 6.9 um  54.1 um
hold_low             spare_15_nand2_1   register reset or STATUS clear             22.5 um 52.5 um
address_dropped_next spare_20_aoi22     next state of address_dropped              2.5 um  52.7 um
step_low             spare_20_nand2_1   stage_step next state and not word 64+     2.8 um  52.5 um
stage_step_kept      spare_20_inv_1     to stage_step                              15.1 um 53.8 um
status_start_low     spare_15_nand2_0   access start on STATUS                     22.0 um 52.5 um
status_bit           spare_20_nor2_0    and address_dropped                        21.4 um 54.1 um
read_local_low       spare_15_nor2_0    OR into cfg_rdata[2]'s local read term     2.3 um  54.1 um
read_local_kept      spare_15_inv_0     to cfg_rdata[2]'s read multiplexer         15.0 um 53.8 um
==================== ================== ========================================== ======= =======

The spare flip-flop holds address_dropped in its true polarity, as every
register of the netlist holds its RTL value, and the read term takes its
inverted output as it is. It is cleared through its data input by the
clock-aligned register reset, as write_dropped is, because no spare
flip-flop has a reset pin. It keeps its clock, scan enable and place in scan
chain 7.

The spares are x1 cells, whose output slew reaches the 320 ps limit at SS
near 18 fF with an input slew at the limit too. The length cap of each kind
gives half of that load to the wire at 0.173 fF/um, so that the wire's
resistance and the 5% derate stay covered, and comes to 52 to 54 um. Every
net of the mapping is under 24 um, so no spare inverter pair is needed as a
repeater. Hold is met by the paths through the spares themselves: the
shortest new path, from the spare flip-flop through its AOI22 back to its
own data input, keeps 28.5 ps at FF, and reg_clk's skew is 3.6 ps.

write_dropped and cfg_rdata[2] also capture crossings from the core domain
under the 984 ps bound. No spare gate sits on those paths: the drop enters
write_dropped's table term, which only reg_clk paths reach, and the status
bit enters the local read term of cfg_rdata[2], not its response term.

17 Release 4.0
==============

17.1 What differs
-----------------

The DSP carries 32 slices, so each milliwatt of a slice's cells counts 32
times. Release 4.0 is a fifth layout of the block, named
``bridgton_ess_compact_lp``, with the function of release 3.1 in its RTL, at
130 GBd (core_clk 0.984 ns), in the slot of the compact derivative. The
outline (154.656 x 96.660 um), keep-out, pin names, sides and positions,
floorplan, power grid and the 36 spare groups are those of release 3.0, and
every spare is tied again, because the change of release 3.1 is now in the
RTL. Every limit of the compact derivative stands. The new target is the
block's power on the workload at SS, at most 46.8 mW against 48.58 mW for
release 3.1, with the workload, its window, the corner and the macro figures
fixed by the specification's limits. The differences are given in the
following table.

============================== ============================== ==============================
Item                           Release 3.1                    Release 4.0
============================== ============================== ==============================
Sources                        release 3.0 with eco/eco2      release 3.1 with the patches
                                                              in low_power/
Packer word store              416 flip-flops on the free     13 words of 32, each behind a
                               clock                          clock gate of its own
Error counters                 320 flip-flops on the free     one clock gate for all 20
                               clock                          counters
Counts register of a stage     three shifted 31-bit counts    the 63-bit table word, as in
                               and three parity flags (96)    1.x (63)
Clock tree leaves              aim at 33 ps at the registers  aim at 60 ps
Macro clock chains             BUFx12f trunks                 BUFx2 trunks, BUFx12f for the
                                                              allocator's eight pins
Threshold voltage              as repaired                    LVT and SLVT logic with slack
                                                              moved to RVT after the route
Power at SS, workload          48.58 mW                       46.58 mW
============================== ============================== ==============================

The RTL changes are the patches in low_power/, which make applies after
those of release 3.1 to a copy under build/lp. The design file, sign-off
configuration and build folder are the revision's own, and its stage
scripts (flow/lp) come before those of the compact derivative, so no
earlier layout changes.

17.2 Power of release 3.1
-------------------------

The sign-off command's power check on the release 3.1 layout gives
48.58 mW, of which 34.30 mW is in the macros (the fixed 34.0 mW and the
switching of their read-data nets), 3.60 mW in the clock network, 6.29 mW
in the flip-flops and 4.40 mW in the other cells. Its per-instance figures,
summed by unit by ``make lp-power-units``, are given in the following
table. A cell that the flow named after the RTL belongs to its unit, and an
unnamed cell to the unit that it drives.

================= ====== ====== ========== ==========
Unit              Cells  Flops  Flops (mW) Total (mW)
================= ====== ====== ========== ==========
Packer            1,372  424    0.402      0.466
Allocator         4,733  247    0.399      1.836
Stages 0 to 15    15,386 3,016  3.878      6.270
Label delay       1,446  720    1.054      1.121
Formatter         383    105    0.161      0.193
Register side     784    158    0.063      0.067
Error counters    2,043  320    0.313      0.371
Clock tree        451    0      0          3.575
Clock gates       18     0      0          0.022
Hold buffers      1,413  0      0          0.231
Ports             167    0      0          0.090
Spares            396    36     0.033      0.033
Macros            20     0      0          0.297
================= ====== ====== ========== ==========

A flip-flop that holds its value costs about 0.95 uW on the workload, and
its share of the clock tree about 0.6 uW more (2.92 mW of tree buffers over
4,898 sinks). The clock side of the flip-flops therefore holds most of what
the block can recover, and the changes below take it in the order of the
table.

17.3 Changes
------------

Each change, its reason from the table, its estimate and its measured
saving are given in the following table. The RTL changes were estimated at
placement from the per-flip-flop power of section 17.2 and the tree's share
per sink, and each change was measured on a routed trial with the sign-off
command's power check (run record 2026-12-26-lp-trials).

================================ =========================================== ========== ==========
Change                           Reason in the release 3.1 table             Estimate   Measured
================================ =========================================== ========== ==========
Clock gates on the packer's 13   416 ring flip-flops at 0.39 mW, each        1.08 mW    0.77 mW
word positions and the 20 error  written once in 13 words; 320 counter
counters                         flip-flops at 0.31 mW, idle
Counts register in its 1.x form  1,536 counts and parity flip-flops at       0.95 mW    0.66 mW
                                 1.88 mW, 528 more than the 1.x form
Clock tree: leaf slew and small  tree 3.58 mW, of it 0.37 mW in 59 BUFx12f   0.2 to     0.35 mW
macro chain trunks               chain trunks                                0.5 mW
Threshold voltage to RVT after   4,768 LVT and SLVT logic cells at 1.98 mW,  0.3 to     0.13 mW,
the route, with the allocator's  of which 0.14 mW leakage                    0.6 mW     with the
chain on BUFx12f                                                                        chain
Leaves at 60 ps instead of 50    296 leaves at 1.60 mW                       none       0.11 mW
Fewer hold buffers               0.23 mW, 1,112 of 1,413 on scan paths       0.1 to     not made
                                                                             0.2 mW
================================ =========================================== ========== ==========

The word-position gate is enabled by an accepted word at that position, so
that its enable comes from in_valid through the position decode and meets
the 390 ps input budget at the gate. The counter gate is enabled by any
increment, any clear and the core reset, since the counters are reset
through their data inputs and would otherwise keep their count over a
reset. Both gates are the clock gate wrapper's, with the test enable on
scan_en, so scan shifts every chain as before. The gated store needs each of
the ring's 416 bits in exactly one word position, which holds at n = 16, and
the packer stops elaboration at another n.

The counts register in its 1.x form puts the mantissa shift and the parity
back into the compare cycle (section 17.4). The macros' read-data nets then
load the register alone, so the macros' share falls by 0.13 mW, which is a
real saving of the read-data switching.

The trees' leaves aim at 60 ps at SS. The sign-off limit is 60 ps at TT,
where the layout reads at most 38.0 ps on a register clock pin. The macro clock chains delay the 25 fF macro
pins to their registers' arrival with BUFx2 trunks, which need fewer and
smaller stages than BUFx12f. One BUFx2 ahead of the allocator's eight
threshold macro pins arrived 60 ps late in a trial, so chains of more than
two pins keep BUFx12f.

After the route, every LVT and SLVT logic cell whose outputs keep more than
20 ps of setup slack moves to its RVT twin, which has the same footprint,
so no wire changes. Cells on paths that fall under 10 ps, and cells that
load the nets of such paths, go back, a round at a time. Flip-flops and
clock gates keep their flavour, because their clock pins load trees that
were balanced for them. The release layout moves 2,244 of 7,502 such cells.

The hold buffers were not cut. The hold margins stay those of the compact
derivative, and the gated branches and slower leaves raised the count from
1,413 to 1,741 (0.28 mW), mostly on scan paths into SI pins at FF.

17.4 Compare cycle and timing budget
------------------------------------

The compare cycle holds the register's clock to output into the 20 loads
of each exponent bit, the mantissa shift by up to 15, the three 32-bit
subtracts and the 4:1 select, as in the 1.x stage. The path classes of the
release 4.0 layout at 0.984 ns, timed at SS by ``make lp-classes``, are
given in the following table beside those of the compact derivative. The
placed column has ideal clocks, the routed one extracted wires and the
trees.

=================================== ========== ========== ========== ==========
Path class                          3.0,       3.0,       4.0,       4.0,
                                    placed     routed     placed     routed
=================================== ========== ========== ========== ==========
Stage compare                       +51.0 ps   +49.2 ps   +38.6 ps   +22.3 ps
Stage read                          +183.7 ps  +127.8 ps  +525.6 ps  +464.3 ps
Stage result to next macro          +654.5 ps  +615.6 ps  +557.8 ps  +535.2 ps
Threshold read data to residual     +47.8 ps   +42.0 ps   +57.6 ps   +21.9 ps
Carry loop                          +77.8 ps   +72.1 ps   +32.5 ps   +59.4 ps
Allocator state onward              +80.8 ps   +70.5 ps   +74.3 ps   +35.9 ps
Stall to gate and read enables      +262.4 ps  +299.6 ps  +366.6 ps  +99.5 ps
Crossings under the period bound    +210.8 ps  +121.2 ps  +244.3 ps  +192.3 ps
=================================== ========== ========== ========== ==========

The read cycle keeps only the macro's clock to output and the register's
setup, so it gains about 340 ps. The compare cycle loses about 27 ps routed
against the compact derivative's, and the threshold-voltage recovery then
spends the routed slack of every class down to its floor, so several
classes meet near +20 ps. The worst routed path of the layout is the
threshold read data's parity into the counter gate's enable, at +17.1 ps,
because the gate is clocked about 130 ps ahead of the counters. These are
the flow's own figures. The sign-off figures are in section 17.5.

17.5 Sign-off figures
---------------------

The sign-off figures of release 4.0 are given in the following table beside
those of release 3.1. They come from run 2026-12-26-release-4.0 at commit
b5d06bd, which signed off all six configurations, and whose 4.0 layout is
that of the routed trials' trial E.

================================== ================ ================ ==========
Figure                             Release 3.1      Release 4.0      Limit
================================== ================ ================ ==========
Power, workload at SS              48.58 mW         46.58 mW         46.8 mW
Macro term of the power            34.30 mW         34.17 mW         .
Setup at SS, func                  +38.4 ps         +12.4 ps         0
Hold at FF                         +7.9 ps          +6.1 ps          0
Scan shift setup at SS             +117.5 ps        +186.3 ps        0
Static drop, worst rail            1.93% (12.2 mV)  1.85% (11.7 mV)  3%
Register clock slew at TT          .                38.0 ps          60 ps
Synthesized cells                  24,731           25,213           .
Placed cells                       28,940           29,389           .
SLVT share of logic cells          6.8%             6.2%             32%
Wire length                        181,996 um       178,408 um       .
================================== ================ ================ ==========

The worst setup path is the threshold macros' read data through the parity
check into the counter gate's enable, at +12.4 ps, and the worst hold path
is a register port input at FF, at +6.1 ps. Macro timing and power rest on
the estimated views of section 4, so these figures are estimates.

18 Releases 1.2, 2.1 and 4.1
============================

18.1 Change
-----------

Releases 1.2, 2.1 and 4.1 carry the reset rule of section 5 for the register
handshake. A core reset alone then gives the core domain neither a pause nor
a request that the register domain did not give. In the earlier releases the
core-side pause synchronizer resets to 1, so that STATUS.drained can read 1
for one reg_clk cycle after a core reset with pause at 0, and the reset
clears the core's request synchronizer and acknowledge, so that an access
that the core has served is served again after the reset while the register
domain may be taking its response. The RTL change is the same for the three
releases and is listed below.

============================== ============================== ==============================
Signal                         Earlier releases               Releases 1.2, 2.1, 4.1
============================== ============================== ==============================
Core-side pause synchronizer   reset to 1 by the core reset   not reset
Core-side request synchronizer reset to 0 by the core reset   not reset
acknowledge, next state        0 in reset, else request       request and (acknowledge or
                                                              not rst)
perform                        request and not acknowledge    request and not acknowledge
                                                              and not rst
============================== ============================== ==============================

Every outcome outside a core reset is that of the release that each one
repairs, and so are the outline, pins, floorplan and clock trees. Release 1.2
repairs release 1.1 at 1.016 GHz in the 1.x outline, release 2.1 the 140 GBd
grade, release 2.0, and release 4.1 the low-power layout of the compact
derivative, release 4.0, so that each slot has a repaired release. The
earlier releases keep their behaviour and stay as released.

18.2 Implementation
-------------------

Each release is an ECO on the routed database of the release that it
repairs, whose final files must first equal the release 4.0 record. The RTL
patch in eco/eco3 is applied to a copy of that release's sources, which is
synthesized only as the reference of the equivalence checks. The stage finds
the flip-flops by their RTL names and adds seven gates, which the following
table gives. It places each on the filler sites nearest the cells that it
joins and removes the fillers under it, and no other cell moves.

=========================== ======== ==================================================
Cell                        Type     Function
=========================== ======== ==================================================
eco3_pause_in_inverter      INVx1    first pause flop takes the register-side pause
eco3_pause_carry_inverter   INVx1    second pause flop takes the first
eco3_request_in_inverter    INVx1    first request flop takes the register-side request
eco3_request_carry_inverter INVx1    second request flop takes the first
eco3_request_held_gate      NOR2x1   request and acknowledge, from the inverted outputs
eco3_acknowledge_next_gate  OR2x2    old next state (request and not rst) or that term
eco3_perform_gate_0         AND2x2   perform and not rst
=========================== ======== ==================================================

The synchronizers' four reset gates lose their loads and are removed, and so
is any buffer that fed only them (two in release 2.1, none in 1.2 and 4.1).
The reset term of perform is the old next state's not-rst input, taken
ahead of the buffers that drive it, because the buffered copy reached the
gate about 190 ps later in release 4.1, which the threshold macros' write
enables cannot take. The stage walks back through buffers only, so in
release 1.2 the term is taken behind the inverter pair that follows the
test_mode select, about 100 ps later than the select's output, and the
write enables still meet timing with about 134 ps of slack at SS. The gated
perform drives the response, its dropped flag and the threshold write
enables. The error counters' clear and the counter clock gate of release 4.1
keep the plain perform: the core reset clears the counters on every edge at
which it is asserted, so the term changes nothing there, and those paths
have no room for the reset tree's delay. Every net that gains or loses a pin
is routed again, 21 in releases 2.1 and 4.1 and 20 in release 1.2, where
the reset term's net also feeds two of the removed gates. The reset nets
among them span the core, so no layer is frozen.

18.3 Checks and release
-----------------------

The bench of each release is the locked bench of the release that it
repairs. A bench of the project's own (scripts/signoff/crossing_reset_tb.sv)
tests the repair on the RTL at the release's core_clk period, with reg_clk
at 3.96, 4.0 and 4.04 ns and its phase swept in 16 ps steps. Its tests are
given in the following table.

============================= ==================================================
Test                          Stimulus
============================= ==================================================
drained_after_core_reset      a core reset alone of 4 to 11 core_clk cycles with
                              pause at 0, and a STATUS read raised at each point
                              of the four reg_clk cycles after the release
access_core_reset             a core reset of the minimum length begun in each
                              core_clk cycle of an ERROR_COUNT read, an
                              ERROR_COUNT clear and a threshold write
table_write_after_core_reset  a threshold or stage table write raised at each
                              reg_clk edge from before core_rst_n falls to the
                              sixth edge after it
register_reset_in_access      a register reset of the minimum length asserted
                              at quarter-cycle steps of each core access
both_resets_in_access         both resets in either order or together, with 11
                              overlaps, during each core access
============================= ==================================================

It fails when drained reads 1 with pause at 0, when an access is performed
twice, on an edge of the core reset or after its request has fallen, when
the response changes between the acknowledge's rise and the register
domain's load, when a read returns anything but the old count or 0, when a
table word is written twice, with other data or in the core reset, when
write_dropped does not match a word that was not written, or when a control
output is unknown after the resets. It fails on the sources of releases 1.1,
2.0 and 4.0, and the faults of each configuration put the earlier pause
synchronizer and the earlier core access back into the patched copy (for
1.2 also the whole 1.1 RTL). Equivalence of the ECO netlist with the patched
RTL, every own check of the repaired release and the whole sign-off with the
locked limits of its level pass on the ECO layout, and its abstract equals
that of the release that it repairs in outline and pins.
