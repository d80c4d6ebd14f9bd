============================================
2026-12-25 trial synthesis and window length
============================================

The full RTL was synthesized at SS and 0.984 ns at the three window lengths
that the 32-bit streams allow, with the project's synthesis script
(``make synth`` for n = 16 and ``make trial-synth`` for 12 and 14). The
counts below are from each run's summary report.

====== ========= ====== ======= ======= ========= ==============
n      Cells     Macros Flops   SLVT    Area um2  Worst slack ps
====== ========= ====== ======= ======= ========= ==============
12     18,948    16     3,064   19.5%   6,289     -41.9
14     23,146    18     3,729   18.2%   7,257     -67.4
16     26,161    20     4,466   15.9%   8,041     -97.1
====== ========= ====== ======= ======= ========= ==============

The specification asks for the length whose count comes nearest the planned
48,000 cells. All three lie below it, so n = 16 was kept. The plan's count
rested on about 4,500 um2 of standard cells, and synthesis gives about
3,500 um2 at n = 16.

The worst slack is the synthesis tool's plain report, with wire loads by
fanout. At n = 16 it is out_ready into the skid buffer's entry registers
(440 ps of input budget, then a select of fanout 34 and 42). The tool's own
layout estimate met the clock by 21 ps, and the path met after placement
(2026-12-25-trial-placement), so the RTL was left as it is.

What was not run: no equivalence proof of the n = 12 and 14 netlists, which
served only for the count.
