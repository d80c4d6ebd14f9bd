==================================
Bridgton-ESS interface description
==================================

Bridgton-ESS is one slice of an enumerative sphere shaper. It takes information
bits from the framer on a 32-bit stream, shapes each block of 13n bits into 8n
amplitude labels, and delivers them on a 32-bit stream to the FEC encoder and
mapper. Tables are loaded through a register port on its own clock. This
document gives what is seen at the ports and in the registers, with the
outcome wherever two requests can meet on one address or resource. The
function itself is given in the Bridgton-ESS specification, section 2. All
figures are for the window length n = 16 unless stated. This description is
of release 3.1, which drops a stage table write to word address 64 to 127
and reports it in STATUS.address_dropped (section 3.3). Release 4.0 has the
function of release 3.1, and what this description says of 3.1 holds for it.
Releases 1.1, 2.0 and 3.0 have the function of release 1.1, and release 1.0
differs from it in one outcome of a table write. Releases 2.0 to 4.0 also
differ from 1.x in the class picked from a threshold word whose thresholds do
not ascend (Bridgton-ESS specification, section 14.3). Releases 1.2, 2.1 and
4.1 have the function of releases 1.1, 2.0 and 4.0 with a core reset that
keeps the register handshake (sections 5 and 6). Where an outcome depends on the
release, the release is named.

1 Ports
=======

The ports of the block ``bridgton_ess`` are listed below. Every input is
sampled and every output is launched on the rising edge of the clock named.

============== ===== ===== ========== =====================================================
Port           Dir   Width Clock      Function
============== ===== ===== ========== =====================================================
core_clk       in    1     .          Core clock, 1.016 GHz
reg_clk        in    1     .          Register port clock, 250 MHz, asynchronous to core_clk
core_rst_n     in    1     async      Core domain reset, active low
reg_rst_n      in    1     async      Register domain reset, active low
in_data        in    32    core_clk   Framer word
in_valid       in    1     core_clk   Framer word valid
in_ready       out   1     core_clk   Block can take a framer word
out_data       out   32    core_clk   Label word, 16 labels of 2 bits
out_sob        out   1     core_clk   First label word of a block
out_valid      out   1     core_clk   Label word valid
out_ready      in    1     core_clk   Receiver can take a label word
cfg_req        in    1     reg_clk    Register request
cfg_we         in    1     reg_clk    Write (1) or read (0)
cfg_addr       in    8     reg_clk    Register word address
cfg_wdata      in    32    reg_clk    Write data
cfg_ack        out   1     reg_clk    Register acknowledge
cfg_rdata      out   32    reg_clk    Read data, valid while cfg_ack is 1
scan_en        in    1     .          Scan shift enable, 0 in functional operation
test_mode      in    1     .          Scan test mode, 0 in functional operation
scan_in        in    8     .          Scan chain inputs
scan_out       out   8     .          Scan chain outputs
============== ===== ===== ========== =====================================================

scan_en and test_mode must be held at 0 in functional operation. The scan
chains are stitched after placement; section 7 gives their use.

2 Streams
=========

2.1 Transfers
-------------

Both streams use the same valid and ready rule. A word is transferred at a
rising edge of core_clk at which valid and ready are both 1. The block raises
in_ready whether or not in_valid is 1. Once out_valid is 1 it stays 1, with
out_data and out_sob unchanged, until the word is transferred. The receiver
may wait for out_valid before it raises out_ready. The framer may change or
withdraw in_data and in_valid at any edge at which no transfer happens.

2.2 Framer stream
-----------------

The framer stream is a sequence of bits. Bit i of the w-th word transferred
since the end of the last core reset is stream bit 32w + i. Block b is stream
bits 208b to 208b + 207, and stream bit 208b + i is bit i of the block index
of block b. A block therefore takes 6.5 words, and every second block starts
in bit 16 of a word. For window length n the block length is 13n bits.

A core reset discards every bit that has been accepted but not yet shaped,
including a partial block, and the first word after the reset starts a new
block.

2.3 Label stream
----------------

Each label word carries one window of 16 amplitudes, and the eight windows of a
block leave in order. The label of window position p is in out_data[2p+1:2p].
out_sob is 1 on the first word of a block, window 0, and 0 on the other seven.
The labels code the amplitudes as follows.

========= =========== =====
Amplitude Energy cost Label
========= =========== =====
1         0           0
3         1           1
5         3           2
7         6           3
========= =========== =====

For n = 12 or 14, the 8n labels of a block are packed in order (window 0
position 0 first) into n/2 words of 16 labels, two bits each with the first
label in bits [1:0], and every block starts a new word.

2.4 Throughput and latency
--------------------------

With in_valid and out_ready held at 1, one label word leaves in every core_clk
cycle, so one window of n amplitudes is delivered per cycle. The framer is
then held off by in_ready for part of the time, because a block needs 6.5
framer words and 8 label words. The latency from the edge that transfers a
block's last framer word to the edge that transfers its last label word is at
most 96 core_clk cycles when out_ready is held at 1, for a block that
completes after the core domain has seen pause at 0.

2.5 Back-pressure
-----------------

The block holds every label word that it cannot deliver. A low out_ready
freezes the shaping pipeline only when the output buffer is nearly full, so
an empty pipeline keeps running and delivers its first word while out_ready
is 0. No label word is lost or repeated under any pattern of out_ready.

3 Register port
===============

3.1 Handshake
-------------

The register port uses a four-phase handshake on reg_clk.

1. The requester raises cfg_req with cfg_we, cfg_addr and cfg_wdata, and holds
   all four until it sees cfg_ack.
2. The block performs the access and raises cfg_ack. For a read, cfg_rdata is
   valid while cfg_ack is 1.
3. The requester drops cfg_req. cfg_we, cfg_addr and cfg_wdata may then change.
4. The block drops cfg_ack after it has seen cfg_req at 0. The requester must
   not raise cfg_req again before cfg_ack is 0.

For a register held in reg_clk, cfg_ack is launched on the first reg_clk
edge that samples cfg_req at 1, and falls on the first edge that samples
cfg_req at 0. For a write, cfg_rdata is not defined. Accesses that reach the
core domain (an accepted threshold table write and the error counters) cross
to core_clk and back. At either core_clk period against reg_clk at 4.0 ns,
such an access launches cfg_ack on the fourth reg_clk edge after cfg_req
rises, and on the fifth when it follows another core access at once, because
the new request waits for the previous acknowledge to fall. A synchronizer
that resolves late adds an edge. Every other access, unmapped addresses and
table writes dropped in reg_clk included, is acknowledged as a register held
in reg_clk.

3.2 Register map
----------------

The registers are 32 bits wide and addressed by word. Reserved bits read 0,
and unmapped addresses read 0 and ignore writes.

======== =============== ======== ======== ==========================================================
Address  Name            Access   Reset    Fields
======== =============== ======== ======== ==========================================================
0x00     CONTROL         RW       0x1      [0] pause
0x01     STATUS          RO, W1C  0x0      [0] drained (RO), [1] write_dropped (sticky, write 1 clears),
                                           [2] address_dropped (sticky, cleared with write_dropped; 3.1)
0x02     TABLE_SELECT    RW       0x0      [4:0] table, [14:8] word address
0x03     TABLE_DATA_LOW  RW       0x0      Table word bits [31:0]
0x04     TABLE_DATA_HIGH RW       0x0      Table word bits [63:32]; a write performs the table write
0x05     INFO            RO       n        [7:0] window length n
0x20     ERROR_COUNT0    R, WC    0x0      [15:0] parity errors of table 0; a write clears the counter
...      ...             ...      ...      ...
0x33     ERROR_COUNT19   R, WC    0x0      [15:0] parity errors of table 19
======== =============== ======== ======== ==========================================================

The table numbers are as follows. Tables 20 to 31 select nothing.

========== ================================================ ===== ============
Table      Contents                                         Words Write clock
========== ================================================ ===== ============
0 to 15    Unranking stage p, p = table                     64    reg_clk
16 to 19   Threshold word bits [64q+63:64q], q = table - 16 128   core_clk
========== ================================================ ===== ============

3.3 Table writes
----------------

A write of TABLE_DATA_HIGH writes the 64-bit word {TABLE_DATA_HIGH,
TABLE_DATA_LOW} to the table and word address that TABLE_SELECT holds, and
then increments the word address in TABLE_SELECT by one, wrapping at 128. The
address increments whether the table write is accepted or dropped, so a table
can be loaded by one TABLE_SELECT write followed by pairs of data writes. The
stage tables use word address bits [5:0] and ignore bit 6.

A table write is accepted when its table number is 0 to 19, the shaper is
drained in the sense of section 4 (pause 1, drained 1 and no resume
pending), and, from release 3.1, a stage table write (table 0 to 15) has a
word address of 0 to 63. Any other table write is dropped,
STATUS.write_dropped is set, and no table changes. A write with table number
20 to 31 is therefore dropped with write_dropped set whether the shaper is
drained or not, and so is a stage table write to word address 64 to 127 in
release 3.1. The table contents are not readable through the register port.

STATUS.address_dropped (bit 2) exists from release 3.1 and reads 0 in
earlier releases. It is set, together with write_dropped, by a stage table
write to word address 64 to 127, drained or not, and by nothing else, so
that software can tell this cause from the others. It is cleared only
together with write_dropped, by a write of STATUS with bit 1 at 1 or by a
register reset. A write of STATUS with bit 2 at 1 and bit 1 at 0 changes
nothing. Threshold table writes use all 128 word addresses and are not
affected.

The outcome of a stage table write to word address k, 64 to 127, differs
between the releases as follows. In every release the word address then
steps to the next word, wrapping from 127 to 0.

============== ================================================ ==================================
Release        Drained                                          Not drained
============== ================================================ ==================================
1.0 to 3.0     Written at word k - 64, write_dropped unchanged  Dropped, write_dropped set
3.1 and 4.0    Dropped, write_dropped and address_dropped set   Dropped, write_dropped and
                                                                address_dropped set
============== ================================================ ==================================

Release 1.0 differs from release 1.1 in one case. There a write with table
number 20 to 31 while the shaper is drained changes no table and leaves
write_dropped unchanged. Every other outcome of a table write, the address
step included, is the same in releases 1.0, 1.1, 2.0 and 3.0.

3.4 Error counters
------------------

Every read of a table for a valid window is checked for parity, and each of
the 20 tables has a 16-bit error counter. The counter of a table is
incremented by one for each valid window whose read of that table has a
parity error in any count field or threshold slot, and it saturates at
0xFFFF. A word read with a parity error is still used, and the window's labels
follow from the data as read. A write of any value to ERROR_COUNTn clears
counter n. If a clear and an increment of the same counter fall in the same
core_clk cycle, the clear wins and the counter reads 0. A core reset clears
all counters.

4 Pause, drain and table loading
================================

CONTROL.pause is 1 after a register reset, so the shaper starts paused and
only a register write starts traffic. The tables must be loaded before pause
is cleared, because the macros' contents are undefined at power-up.

While pause is 1, the input packer accepts framer words while it has room (two
blocks), and hands no block to the allocator. Complete and partial blocks stay
in the packer until pause is cleared, so pausing loses no bits whatever the
framer does. Blocks already handed over are shaped and delivered.
STATUS.drained becomes 1 when the core domain has seen pause and the last
label word of every block handed over has been transferred. It becomes 0 when
the core domain sees pause cleared, and is 0 while the core domain is in
reset.

A table write is accepted when all three of the following hold, as seen in
reg_clk: CONTROL.pause is 1, STATUS.drained is 1, and no resume is pending. A
resume is pending from the write that clears CONTROL.pause until STATUS.drained
has been seen at 0. A threshold table write is also checked against drained in
core_clk, where it is written, and dropped if that is 0.

The loading sequence is therefore:

1. Write CONTROL.pause = 1 (it is already 1 after a register reset).
2. Poll STATUS until drained is 1.
3. Write TABLE_SELECT, then TABLE_DATA_LOW and TABLE_DATA_HIGH for each word.
4. Read STATUS and check that write_dropped is 0 (and, from release 3.1,
   address_dropped).
5. Write CONTROL.pause = 0.

5 Requests that meet
====================

The outcome of each case in which two requests meet on one address or
resource is given below.

======================================================= =========================================================================
Case                                                    Outcome
======================================================= =========================================================================
Table write while blocks are shaped                     Dropped, write_dropped set, labels unchanged
Table write during back-pressure                        Dropped (blocks are in flight, so drained is 0)
Table write while draining (pause 1, drained 0)         Dropped
Table write just after pause is cleared                 Dropped, because a resume is pending or pause is 0
Table write after core_rst_n falls                      Dropped while drained reads 0 in reg_clk. It reads 0 from the third or
                                                        fourth reg_clk edge after core_rst_n falls (the fifth when a synchronizer
                                                        resolves late) until about two reg_clk edges after the core reset ends,
                                                        so a reset of the minimum length drops writes at one or two edges only.
                                                        A table write accepted while drained reads 1 is written while the shaper
                                                        is paused and empty. 1.2, 2.1, 4.1: a threshold write whose request
                                                        reaches the core in its reset or in the first core_clk cycle after it is
                                                        instead dropped there, with write_dropped set
Table write with table number 20 to 31, drained         Dropped, write_dropped set (in release 1.0 write_dropped is unchanged)
Table write with table number 20 to 31, not drained     Dropped, write_dropped set, in every release
Stage table write to word 64 to 127, drained            3.1, 4.0, 4.1: dropped, both STATUS bits set. Other releases: written at word k - 64
Stage table write to word 64 to 127, not drained        3.1, 4.0, 4.1: dropped, both STATUS bits set. Other releases: dropped, write_dropped set
Threshold table write to word 64 to 127                 Written when drained, as for words 0 to 63, in every release
STATUS write with bits 1 and 2 at 1, or bit 1 alone     write_dropped and address_dropped cleared
STATUS write with bit 2 at 1 and bit 1 at 0             No change
Stage table write to word 64 to 127 and STATUS clear    Cannot meet: the register port serves one access at a time
Pause set in the middle of a block                      The block in the allocator completes, later blocks wait in the packer
Pause cleared while blocks wait in the packer           They are handed over in order, with no bit lost
ERROR_COUNT access raised while the core is in reset    Acknowledged after the core reset ends, and a read then returns 0
Core access met by a core reset                         1.2, 2.1, 4.1: performed once. One performed before the reset is
                                                        acknowledged with its response (a read returns the count from before the
                                                        reset), one not yet performed is performed as the reset ends (a read
                                                        returns 0). Other releases: can be performed again after the reset, and a
                                                        read can return a response that is being written
STATUS read after a core reset, pause at 0              1.2, 2.1, 4.1: drained reads 0. Other releases: drained can read 1 for
                                                        one reg_clk cycle about two reg_clk cycles after core_rst_n rises
Clear and increment of one counter in one cycle         Clear wins
Register access while the register domain is in reset   No acknowledge. A request still raised when the reset ends is served
                                                        from the fourth reg_clk edge after reg_rst_n rises. STATUS.drained reads
                                                        0 until the sixth, so a table write served then is dropped
Parity error on a read                                  Counter incremented once per window and table, window still shaped
======================================================= =========================================================================

6 Resets
========

Each domain has its own active-low reset port. Assertion takes effect
asynchronously at a synchronizer, and release is synchronized to the domain's
clock. The synchronized reset is registered once more, and that clock-aligned
reset clears every other register of the domain on the clock edge.

============ ============== ======================= =================================================================
Reset        Minimum length Ports held off          What it does alone
============ ============== ======================= =================================================================
core_rst_n   4 core_clk     in_ready 0, out_valid 0 Clears the packer, allocator, pipeline, output buffer and error
                                                    counters. Every label word not yet transferred is lost. Pause,
                                                    STATUS.write_dropped, STATUS.address_dropped and the tables are
                                                    kept. In 1.2, 2.1 and 4.1 it leaves the register handshake as
                                                    it is: an access already performed completes, one not yet
                                                    performed waits for the reset to end.
reg_rst_n    4 reg_clk      cfg_ack 0               Sets CONTROL.pause to 1 and clears the other registers of the
                                                    register domain, write_dropped and address_dropped included.
                                                    Blocks already handed over are shaped and delivered, later
                                                    blocks wait. The error counters are kept.
============ ============== ======================= =================================================================

In releases 1.2, 2.1 and 4.1 a core reset alone leaves the core domain's copies
of pause and of the access request running, and the core's acknowledge falls
only when the request does. The core performs no access on an edge at which
its clock-aligned reset is asserted. In the other releases the core reset
also clears the core side of the handshake, which gives the outcomes of
section 5 for those releases.

Both clocks must run during a reset. From the first core_clk edge at which the
clock-aligned core reset is asserted, in_ready and out_valid are 0, so no
transfer is made with logic in reset. in_ready stays 0 for the two core_clk
edges that release the reset through the synchronizer and its register, and
rises on the third. Likewise cfg_ack is 0 from the first reg_clk edge at which the
clock-aligned register reset is asserted. A reset of both domains together
gives the state after power-up with the tables kept. The tables are never
cleared by a reset.

When both resets are asserted together, as at power-up, core_rst_n must stay
low until reg_clk has risen twice after reg_rst_n fell, besides its own 4
core_clk cycles. The register domain's access request is unknown until its
clock-aligned reset has acted on the second reg_clk edge, and a core domain
released earlier could take it as a request. The 4 core_clk cycles alone do
not cover that at either core_clk period.

7 Scan and test
===============

The block has eight scan chains, each within one clock domain, from scan_in[i]
to scan_out[i]. With test_mode at 1 the reset ports act on the registers
directly, bypassing the synchronizers. With scan_en at 1 the clock gates are
open and the chains shift at up to 100 MHz on both clocks.
