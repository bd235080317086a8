Trial synthesis
===============

The antenna count sets the block's size, and the plan picks the value whose
synthesized count lies nearest 49,000 cells. Each count was synthesized from
the RTL of commit 909a285 with ``make synth NUM_ANTENNAS=N``, at the slow
corner with LVT, RVT and SLVT cells and the functional constraints. The clock
of 888.889 ps was met in every run by synthesis's own estimate of the layout
(0 to 4 ps to spare), before any repair.

Results
-------

The cell count is that of sign-off's size check (buffers and ties aside), and
the macros are not counted. The area is that of the standard cells alone.

========  ==========  =========  ==========  ==========  ===========
Antennas  Cells       All cells  Registers   Area (um2)  SLVT share
========  ==========  =========  ==========  ==========  ===========
2         90,605      90,692     23,022      13,660      3.13%
3         99,465      99,589     25,361      14,842      3.21%
4         104,950     105,048    27,505      15,890      2.76%
5         111,966     112,100    29,649      17,009      2.84%
6         120,418     120,558    31,793      18,160      3.79%
========  ==========  =========  ==========  ==========  ===========

Two antennas give the count nearest 49,000, at 1.85 times the plan. No value
of the parameter reaches the planned size: each antenna adds only about 7,500
cells, and about 76,000 cells do not depend on it.

Diagnosis
---------

The count follows the registers. Every kept register maps to a DFFHQNx1,
whose only output is inverted, so a register that keeps its own polarity
needs an inverter behind it, and one with an enable needs a mux gate in front
of it. At four antennas the netlist has 27,316 DFFHQNx1 flops, 23,210 inverters
and 14,956 AO32 gates, which together are 62% of the cells. The front end
alone holds 8,655 registers, the descriptor table 3,671, the egress scheduler
and the ring reader about 2,000 each.

The area of 15,890 um2 at four antennas is about twice the 7,500 um2 of cells
that the floorplan was sized for, so the outline has to be recomputed from the
trial layout's cell area, as the specification's section *Floorplan* asks.

Repeated on later RTL
---------------------

The default was then set to two antennas. The same runs on the RTL of commit
c0e7de4, after the queues' packet limit rose from 8 to 16 and the table reads
were bounded, give 7,000 to 10,600 more cells at each count, and two antennas stay
the nearest to 49,000.

========  ==============  ==============  ==========  ===========
Antennas  Cells, 909a285  Cells, c0e7de4  Area (um2)  SLVT share
========  ==============  ==============  ==========  ===========
2         90,605          98,463          14,777      2.90%
3         99,465          106,502         15,979      2.90%
4         104,950         114,653         17,145      2.94%
5         111,966         122,398         18,289      3.91%
6         120,418         130,986         19,486      3.28%
========  ==============  ==============  ==========  ===========

The area and the SLVT share are those of c0e7de4. Sign-off's size check allows
147,000 cells (1.5 times the locked 98,000), so every count passes it.

What was not checked
--------------------

These counts rest on synthesis's estimate of timing. No layout was run at any
count other than the default, and the SRAM timing rests on the kit's
typical-only views, so the slack figures are estimates.

Four antennas
-------------

The plan's size decision takes the block back to four antennas, since no
count reaches the first estimate and two antennas serve half the chip's
antennas. ``make synth`` at the default gives:

=========  =========  ==========  =========  ==========  ===========
RTL        Antennas   Cells       Registers  Area (um2)  SLVT share
=========  =========  ==========  =========  ==========  ===========
02bb769    4          114,653     29,122     35,032      2.94%
d454c65    4          109,686     28,312     34,403      3.57%
af4b9ae    4          109,029     28,210     34,321      3.18%
=========  =========  ==========  =========  ==========  ===========

The area includes the eleven macros (18,123 um2). Commit d454c65 gives the
PRACH queue four descriptor entries instead of 16, since its rows hold two
whole PRACH packets, which takes 810 registers and 4,967 cells out. Commit
af4b9ae gives it two descriptor places where it had four, since no more than
two PRACH packets ever wait to start, and keeps four length entries. That
takes 102 registers and 657 cells out. Every count lies within sign-off's size
check (147,000 cells).
