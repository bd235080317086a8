Layout runs
===========

Each run takes the synthesized netlist through floorplan, power grid, scan
swap, global placement, scan stitching and detailed placement (``make
stitch``). Timing is the functional mode at the slow corner (SS, 0.63 V,
100 C) with the mode's derates and uncertainty, scan flops and clock gates in,
and ideal clocks. Hold before the clock tree is shown for completeness only.
Overflow is the global placer's final overflow. The routed runs further down
have a table of their own.

Netlists:

- **N1**: 107,348 cells, 27,493 registers, four antennas, the first synthesis
  of the whole RTL.
- **N2**: 105,059 cells, 27,505 registers, four antennas (sha256
  ``6e27bc22``).
- **N3**: 105,089 cells, 27,505 registers, four antennas (sha256
  ``69cbc7fb``), synthesized from the RTL of commit 186f3c8.
- **T2** and **T6**: the trial syntheses at two and six antennas (89,341 and
  119,781 cells, sha256 ``23af450d`` and ``26a815f8``).
- **N4**: 114,782 cells, 29,122 registers, four antennas (sha256
  ``2a1837ae``), synthesized from the RTL of commit 5b9f11d.
- **N5**: 98,592 cells, 24,639 registers, two antennas, the default from
  commit 770a912 on (sha256 ``ea9e4cf5``).

====  =========  =======  ====  ======  ======  =======  ========  ===  ==========  ===========
Run   Flow       Netlist  Seed  WNS     TNS     Hold     Overflow  DRC  Cell area   Utilization
                                (ps)    (ps)    (ps)                    (um2)       (placed)
====  =========  =======  ====  ======  ======  =======  ========  ===  ==========  ===========
L1    0689708    N1       1     -17.1   -17.1   -25.0    0.099     --   18,140      50.8%
L2    6b527f6    N2       1     -37.0   -52.3   -20.7    0.100     --   18,003      50.7%
L3    6b527f6    N2       2     +18.8   0       -20.1    0.099     --   17,992      50.7%
L4    6b527f6    N2       3     +25.2   0       -10.7    0.099     --   17,984      50.7%
L5    50a06e4    N2       1     +19.6   0       -21.1    0.099     --   18,024      50.8%
L6    50a06e4    N2       2     -19.0   -75.9   -21.0    0.099     --   18,055      50.8%
L7    50a06e4    N2       3     +42.1   0       -17.3    0.099     --   17,985      50.7%
L8    d3b293d    N2       1     +19.6   0       -18.2    0.099     --   18,024      50.8%
L9    186f3c8    N3       1     -34.9   -209.2  -19.1    0.099     --   18,015      50.8%
L13   186f3c8    N3       2     +18.8   0       -18.5    0.100     --   18,008      50.8%
L14   186f3c8    N3       3     -12.6   -12.6   -19.1    0.100     --   17,987      50.7%
L10   b061aac    N3       1     -9.0    -9.0    -18.8    0.098     --   18,354      51.2%
L11   b061aac    N3       2     -20.0   -31.0   -17.6    0.099     --   18,359      51.2%
L12   b061aac    N3       3     +10.6   0       -19.0    0.099     --   18,348      51.2%
L15   99515e6    T2       1     -28.3   -55.3   -24.2    0.099     --   15,644      50.8%
L16   99515e6    T6       1     -69.8   -528.9  -17.1    0.099     --   20,946      51.5%
L17   2055437    N5       1     +8.4    0       -29.0    0.099     --   17,228      51.0%
====  =========  =======  ====  ======  ======  =======  ========  ===  ==========  ===========

A positive WNS is the worst setup slack. The placement target is a WNS of
-44 ps or better (5% of the core period), which every run at four antennas
meets.

L9 is the layout of a CI run on a fresh checkout, and L10 the current layout.
Runs with another seed changed it in a scratch copy of the settings.

L15 and L16 show that the floorplan follows the antenna count: two rings in
one pair on a core of 240.6 x 222.5 um, and six rings with the queues in a
band along the south edge on a core of 312.3 x 287.3 um. Both passed the
floorplan and scan check. At six antennas the worst paths are the PRACH
queue's read position (-69.8 ps), since the queues then lie far from the
egress strip, and at two the next-flow choice (-28.3 ps).

Records: ``first_placement.rst`` (L1), ``queue_orientation.rst`` (L2 to L8),
``weak_cells.rst`` (L9 to L14), ``placed_timing.rst`` (L10, the current
layout and its worst paths) and ``layout_checks.rst`` (the checks seen failing
on bad inputs).

A CI run of commit 99515e6 on a fresh checkout, with an empty home folder,
took 5 min 8 s on the 15 cores. Synthesis, the layout through stitching, the
equivalence of the placed netlist (equivalent), the early sign-off of the
placed DEF, the floorplan and scan check and the four-state reset check all
passed. It failed on the bench, where 3 of its 9 runs failed.

A CI run of commit 788193e on a fresh checkout, with an empty home folder,
passed in 705 s (exit 0): the bench (every run), coverage (pass), mutants
(open, as listed), synthesis, the layout through stitching at two antennas,
the equivalence of the placed netlist, the early sign-off of the placed DEF,
the four-state reset check and the floorplan and scan check.

A CI run of commit 29159c7 on a fresh checkout failed in sign-off's bench
check (``clock/test_clk: period_ns is null; the runs applied 5.0 ns``),
because the reset run now clocks the core from ``test_clk`` in scan capture
mode. Commit d28e28e gives ``test_clk`` its 5 ns period in ``design.json``,
and a CI run of it on a fresh checkout, with an empty home folder, passed in
540 s (exit 0), with the mutants open as listed.

Routed runs
-----------

From the clock tree on, every stage times the four modes at the slow and
fast corners, eight scenes in all, and the table gives the worst of them:
WNS is the worst setup slack, at SS in every run, and Hold the worst hold
slack. Timing after the tree and at global route rests on the router's wire
estimates, and at the final stage on its own extraction. Overflow is global
routing's, and DRC counts the router's own check after detailed routing.
Cell area leaves out the macros, and utilization counts cells, taps and
macros over the core.

====  =========  =======  ============  ======  ======  ======  ========  ===  =========  ===========
Run   Flow       Netlist  Stage         WNS     TNS     Hold    Overflow  DRC  Cell area  Utilization
                                        (ps)    (ps)    (ps)                   (um2)
====  =========  =======  ============  ======  ======  ======  ========  ===  =========  ===========
C1    trial      N4       clock tree    -29.1   -444.3  +3.8    --        --   20,812     52.8%
C3    trial      N4       clock tree    +2.6    0       -60.3   --        --   --         --
C4    2157b33    N4       clock tree    +7.2    0       -43.9   --        --   20,577     52.5%
R1    e46fb15    N5       clock tree    +2.5    0       +10.0   --        --   17,824     52.1%
R1    e46fb15    N5       global route  +7.7    0       +0.4    0         --   18,025     52.4%
R1    e46fb15    N5       final         +16.2   0       +1.8    0         0    18,025     52.4%
R3    4ba74db    N5       clock tree    +2.8    0       +10.1   --        --   17,911     52.2%
R3    4ba74db    N5       global route  +13.4   0       +10.1   0         --   18,090     52.5%
R3    4ba74db    N5       final         +19.8   0       +9.5    0         0    18,090     52.5%
R4    ad689db    N5       clock tree    +2.6    0       +10.1   --        --   17,706     52.2%
R4    ad689db    N5       global route  +12.2   0       +8.7    0         --   17,894     52.6%
R4    ad689db    N5       final         +18.9   0       +7.6    0         0    17,894     52.6%
R5    42189bc    N6       clock tree    +5.9    0       +10.0   --        --   --         --
R5    42189bc    N6       global route  +12.8   0       +10.8   0         --   --         --
R5    42189bc    N6       final         +9.7    0       +4.7    0         0    21,073     53.6%
C6    930fccc    N6       global route  +14.8   0       +10.3   0         --   --         --
R6    e5aa852    N7       clock tree    +7.8    0       +10.3   --        --   20,108     --
R6    e5aa852    N7       global route  +8.6    0       +11.6   0         --   20,344     --
R6    e5aa852    N7       final         +11.7   0       +3.7    0         0    20,344     53.2%
R7    e8ec62a    N8       clock tree    +12.6   0       +10.0   --        --   20,053     --
R7    e8ec62a    N8       global route  +9.0    0       +5.0    0         --   20,310     --
R7    e8ec62a    N8       final         +9.4    0       -0.3    0         0    20,541     53.7%
R8    a612667    N8       final         +19.1   0       -0.4    0         0    20,310     53.3%
R12   fd25c23    N8       clock tree    +2.7    0       +10.2   --        --   19,794     --
R12   fd25c23    N8       global route  +5.7    0       +7.0    0         --   19,809     --
R12   fd25c23    N8       final         +5.8    0       +2.3    0         0    19,810     52.6%
G1    aa89881    N8       global route  +5.2    0       +8.4    0         --   19,800     --
G2    trial      N8       global route  +3.2    0       +10.2   0         --   19,817     --
R13   0ba087b    N8       final         +10.0   0       +1.7    0         0    19,800     52.6%
R14   05ede02    N8       final         +10.0   0       +5.7    0         0    19,801     52.6%
T15   trial      N8       clock tree    +16.6   0       +10.2   --        --   --         --
T15   trial      N8       global route  +6.7    0       +10.0   0         --   --         --
T15   trial      N8       final         +10.4   0       +5.4    0         0    19,835     52.7%
R15   ce36a2c    N9       clock tree    +5.0    0       +10.0   --        --   --         --
R15   ce36a2c    N9       global route  +2.6    0       +2.1    0         --   --         --
R15   ce36a2c    N9       final         +5.8    0       +2.8    0         0    19,799       52.7%
T16   trial      N9       ECO           +5.9    0       +2.8    0         --   --         --
R16   8718e91    N9       final         +5.7    0       +2.7    0         0    19,798     52.6%
R17   92fe218    N10      clock tree    +0.6    0       +10.0   --        --   --         --
R17   92fe218    N10      global route  +5.5    0       +10.2   0         --   --         --
R17   92fe218    N10      final         +14.4   0       +5.2    0         0    19,978     52.3%
====  =========  =======  ============  ======  ======  ======  ========  ===  =========  ===========

``clock_tree.rst`` records C1 to C4, which found the balance of the two
clock trees. ``routed_layout.rst`` records R1, the first layout taken to GDS,
and R2 and R3, which buffer every port, with the sign-off of R3 (S2).
``signoff_s1.rst`` records the sign-off of R1 (S1), and ``supply_grid.rst``
records R4, which rebuilt the layout with a denser supply grid, and its
sign-off (S3). ``four_antennas.rst`` records R5, R6 and R7 at four antennas
(netlists N6 to N8 listed there) and the clock trunk trial C6, which ran
from R5's placement with commit 930fccc's tree. R7's final hold of -0.3 ps
is the flow's reading in the scan shift mode at FF, where sign-off reads
+5.5 ps. R8 is R7's routed database through the ECO stage without the
resizer's hold repair, so its earlier stages are R7's, and its final hold of
-0.4 ps, the flow's reading at five ``eg_tready`` ends, is +5.6 ps in
sign-off.
R12 rebuilds from R8's placement with the scan chains regrouped by clock
leaf, hold repair with delay cells and the route stage padding only misses
(``clock_tree.rst``, with the trials R9 to R11): 1,811 hold buffers against
R8's 7,995. Its final setup of +5.8 ps is the flow's reading, +11.8 ps in
sign-off.
G1 and G2 ran the global route stage on R12's tree once the port budgets
were counted from the register nearest the mean on the present wires (probe
P9 in ``four_antennas.rst``), G2 with a setup margin of 10 ps as well, which
was not taken. R13 is G1 through the final stage, as the first release run
of commit 0ba087b built it; sign-off read its hold at -1.2 ps on one scan
input, where the flow read +1.7 ps, and R14 has the ECO pad to a margin of
5 ps (``clock_tree.rst``).

T15 reran R14 from its placement with setup repair aimed at +15 ps, and
gained 0.4 ps at the final stage; it was not taken (``four_antennas.rst``).

The release runs of release 1.5 (commit 56a2081), 1.6 (commit 71632c6),
1.7 (commit c801d11) and 1.8 (commit 97ce1ee, ``release.rst``) rebuilt R14 from a fresh clone:
their final DEF and netlist are byte for byte R14's, so they have no row of
their own. Probe P15
(``four_antennas.rst``) opened R14's final database and wrote nothing back.

R15 is the layout of the mended RTL and constraints (``port_defects.rst``):
netlist N9 from the RTL of commit c560051, the BIST mode timing the SRAM
input select and the capture mode timing ``scan_en``, and the ECO padding
with the SLVT buffer. Its first ECO, with the RVT pad, left hold at -1.9 ps
in the scan modes at FF; the row above is the ECO of commit ce36a2c. T16 ran that ECO again with the six leaf buffers that broke the clock
slew limit at TT sized up, and was not taken (``port_defects.rst``). R16 is
R15's routed database through the ECO and final stages of commit 8718e91,
whose ECO sizes up every clock leaf buffer with a sink over 75 ps at SS
(eight of them) before it pads hold; its earlier stages are R15's. Its
cell area is the flow's final area report less the macros (37,921 um2 less
18,123), and its utilization that report's area over the core
(``port_defects.rst``).

R17 is the one new layout of the RTL of commit e6caebd, whose egress
scheduler chooses the next packet in every cycle in which nothing is being
sent (``egress_gap.rst``): netlist N10 (111,144 cells and 28,242 registers
in the synthesis report, sha256 ``4669ce5f``) through every stage with the
flow that built R16, on a core of 280.800 x 259.200 um. Its cell area is
the flow's final area report less the macros (38,101 um2 less 18,123).
