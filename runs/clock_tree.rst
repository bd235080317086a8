Clock tree balance
==================

Runs C1 to C4 built the clock trees on the placed layout of netlist N4 (four
antennas) and repaired timing after them in all eight scenes, the four modes
at the slow (SS) and fast (FF) corners. Figures are from the placement
estimate, with the clock wires estimated on M5.

The first tree missed by far across the two trees
-------------------------------------------------

In C1 the tree builder balanced each tree on its own, in RVT buffers. The
core tree's registers arrived at 506 ps on average at the slow corner and the
register-port tree's at 314 ps. Paths between ``core_clk`` and ``reg_clk``
are timed as one synchronous pair, so the gap of 192 ps showed up as hold
misses into the core tree and as setup misses on the chains' lockup latches,
which open on the falling edge of ``core_clk`` and feed a register-port flop
half a core period later (C1, func, SS)::

    scan_lockup_10_1449/CLK (DLLx1)   core_clk fall    1878.2
    ...byte_q[3]/SI (SDFHx1)          arrival          2025.6
    ...byte_q[3]/CLK                  reg_clk rise     2042.7 (latency 264.9)
    slack                                               -29.1 after repair

The repair padded 8,880 hold buffers and still left setup at -29.1 ps.

Delaying the register-port tree at its root
-------------------------------------------

``flow/cts.tcl`` now measures both trees' mean arrival at the slow corner and
adds buffers between the register-port clock mux and the root of its tree
until the means match. In C2 six buffers brought ``reg_clk`` from 314 to
497 ps against 506 ps, and hold in the functional mode improved from -208 to
-109 ps before repair. The scan modes became worse (-246 ps): the tree
builder had also built a tree for ``test_clk`` up to the two clock muxes and
delayed it into the register-port mux by 188 ps to balance the trees behind
them, and the new root delay came on top. C2 was stopped there. From C3 on
``test_clk`` gets no tree of its own, so it reaches both muxes together and
the root delay balances the scan modes too.

LVT tree buffers
----------------

After C3 hold still failed on ``eg_tready`` into the egress scheduler
(-56.3 ps), where the input's early delay counts from the mean register
against a capture register whose late latency carries 5% more, and the setup
budget of the same input leaves little room for padding. C4 built the trees
of LVT buffers, which cut the core tree's mean arrival from 506 to 383 ps and
so the derates on every port path.

====  ==================  ==========  ==========  ==========  ==========  ============  ==========
Run   Tree                Setup SS    Hold SS     Hold FF     Hold scan   Hold buffers  Cell area
                          (ps)        (ps)        (ps)        SS (ps)                   (um2)
====  ==================  ==========  ==========  ==========  ==========  ============  ==========
C1    RVT, unbalanced     -29.1       +10.6       +3.8        +10.6       8,880         --
C3    RVT, balanced       +2.6        -56.3       -39.3       -60.3       10,188        --
C4    LVT, balanced       +7.2        -42.0       -38.2       -43.9       6,822         20,577
====  ==================  ==========  ==========  ==========  ==========  ============  ==========

Before repair, C1 had a hold TNS of -67.2 ns in the functional mode at SS,
C3 -29.2 ns and C4 -22.0 ns. C1's hold figures after repair are not
comparable, because the repair there worked against setup misses that the
balance later removed. C4's last hold miss is the single path from
``eg_tready`` to ``u_egress_scheduler.packet_sent``, which the global route
stage pads with delay cells. The cell area is the design area less the
macros.

Leaf clusters and the clock slew
--------------------------------

Sign-off run S3 read a clock slew of 57.5 ps at TT against 60 ps, worst at
the write-data registers of the PUSCH queue's lower SRAM. Their leaf buffer
(a BUFx8) drives 23 registers spread over 20 x 48 um along the macro's pin
edge. Run C5 rebuilt R4 from the clock tree on with leaf clusters of at most
30 um across (commit 4bc37d3 with that one change, not committed). The tree
builder's own figures did not move, and the final stage gave:

====  ========================  ==========  ==========  ================
Run   Tree                      Setup SS    Hold FF     Worst TT slew,
                                (ps)        (ps)        estimated (ps)
====  ========================  ==========  ==========  ================
R4    as built                  +18.9       +7.6        67.7
C5    clusters of 30 um         +18.2       +4.0        62.1
====  ========================  ==========  ==========  ================

The slew is estimated from placement wires at TT, which reads about 10 ps
above sign-off's extraction on R4. C5 gains 5.6 ps of slew margin for 3.6 ps
of hold margin at FF, so it was not taken, and the slew stays on the open
list.

Shorter trees at four antennas
------------------------------

R8's core tree has 1,072 leaf buffers and up to 12 levels, with 415 ps from
the port to a register at SS on the extracted layout. The levels are a
binary tree of ``BUFx12f`` and ``BUFx8`` buffers with one to three loads
each, at 31 to 48 ps a level, so the number of levels sets the insertion
delay more than the wires do::

    port_buffer7887/Y              BUFx4_ASAP7_75t_R      35.7    37.9
    _149653_/Y (clock mux)         OA222x2_ASAP7_75t_SL   40.4    78.3
    clkbuf_0__067191_/Y            BUFx12f_ASAP7_75t_L    24.3   102.6
    clkbuf_2_0_0__067191_/Y        BUFx12f_ASAP7_75t_L    34.7   137.2
    ...
    clkbuf_8_89__f__067191_/Y      BUFx8_ASAP7_75t_L      48.4   375.5
    clkbuf_leaf_723__067191_/Y     BUFx16f_ASAP7_75t_L    39.8   415.3

The tree builder chooses its own levels. Its note on the run says that the
30 ps limit on skew binds: it keeps 53 ps back for what legalizing and
routing may add, and suggests about 63 ps. Runs C7 to C10 built the tree
alone on R8's placed database, with one option changed each, at four
threads and the placement estimate, without repair. Hold TNS is that of the
functional mode before repair.

====  ==================================  ======  ======  ========  ==============  =========  =============
Run   Option                              Leaves  Levels  Latest    Mean SS / FF    Reg slew   Hold TNS SS
                                                          (ps)      (ps)            (ps)       / FF (ns)
====  ==================================  ======  ======  ========  ==============  =========  =============
R8    as built (flow, eight threads)      1,072   12      436.7     --              33.2       --
C7    ``-distance_between_buffers 80``    1,074   13      439.7     402.7 / 240.5   33.4       -9.0 / -15.1
C8    ``-max_skew 60``                    1,244   11      409.6     364.3 / 217.8   33.6       -8.4 / -12.8
C9    clusters of 64 sinks, 60 um         739     13      445.7     411.3 / 245.4   37.9       -10.5 / -14.2
C10   ``-max_slew 40``                    1,068   11      411.5     369.5 / 221.8   39.5       -7.9 / -12.7
====  ==================================  ======  ======  ========  ==============  =========  =============

C7 changed nothing, so it stands for the tree as built. The looser skew
limit (C8) and the looser slew aim (C10) each take about 35 ps off the mean
arrival, about 2 ps of OCV on each side of a path. Larger clusters (C9) cut
the leaves by a third but made the tree later. C10 raises the register slew,
which the clock slew limit bounds, so C8 went on through global route as R9
(``flow/corners.tcl`` with a skew limit of 60 ps, not committed):

=========================  ==========  ==========
Figure at global route     R8          R9
=========================  ==========  ==========
Setup SS                   +8.98 ps    +9.52 ps
Hold FF                    +6.39 ps    +10.22 ps
Hold buffers, tree stage   4,601       4,720
Hold buffers, route stage  3,393       3,209
Hold buffers, total        7,994       7,929
=========================  ==========  ==========

The shorter tree saved 65 hold buffers of 7,994, so it was stopped at global
route and not taken. The reason is where the hold buffers go. Following each
hold buffer of R8 to the pins that its chain ends on gives:

==========================================  =======
Hold buffers of R8 ending on                Count
==========================================  =======
scan inputs (``SI``) of scan flip-flops     4,850
data inputs (``D``)                         1,555
logic inputs (mostly ``AO21`` ``A2``)       1,400
SRAM inputs                                 179
others                                      10
==========================================  =======

Most hold buffers serve the shift paths, from one flip-flop's output to the
next one's scan input. Such a path has no logic, and its need for delay
comes from the hold time, the 8 ps of hold uncertainty, the 10 ps repair
margin and the skew between the two flip-flops' leaves, not from the
insertion delay that OCV scales. A shorter tree leaves that need as it is.
The route stage's repair pads again what has fallen below its margin
between the placement estimate and the routed one. In R10a (below), only a
few ends failed before that repair (-13.4 ps worst, -22.4 ps in all), but it
padded 2,961 ends, 2,514 of them scan inputs, with 4,127 cells.

Hold buffers: delay cells, chain order and the route stage's repair
-------------------------------------------------------------------

Four changes were tried on R8's placement, each judged at global route, and
the three that paid were put together in layout R11, which R12 corrected.
Hold buffers are counted
in the layout written by each stage.

R10a frees the RVT delay cells ``HB1xp67`` to ``HB4xp67``, which the
platform's bar on small drives (``*xp*``) also takes out, so that hold
repair can add more delay a cell. R10b is R10a's route stage with a hold
margin of 5 ps instead of 10. R10c leaves hold to the route stage alone, on
R10a's cells. R11a regroups the scan chains by clock leaf once the tree is
built (``flow/scan_reorder.tcl``), on R10a's cells. A probe of C7's tree
before repair had found that 877 of the 887 scan inputs under 10 ps of hold
slack at FF were fed from a flop on another leaf, and 10 from one on the same
leaf. Regrouping cut the leaf changes along the chains from 14,863 to 1,764.

========  ===============================  ==========  ==========  ==========  ==========
Run       Change                           Tree stage  Route       Total       Setup SS at
                                           buffers     stage       hold        global
                                                       buffers     buffers     route
========  ===============================  ==========  ==========  ==========  ==========
R8        as released                      4,601       3,393       7,994       +8.98 ps
R10a      delay cells                      3,337       4,127       7,464       +11.26 ps
R10b      R10a, route margin 5 ps          3,337       3,955       7,292       --
R10c      R10a, hold at route only         37          6,129       6,166       -0.95 ps
R11a      R10a, chains by leaf             1,681       4,009       5,690       +10.76 ps
R11       R11a, route pads misses only     1,681       113         1,794       +3.87 ps
========  ===============================  ==========  ==========  ==========  ==========

In every run the route stage's repair padded thousands of ends, although
only a few failed before it (R11a: 131 ends, -13.1 ps worst, -22.5 ps in
all), and a lower margin (R10b) changed little. By default the repair also
keeps slack in hand at ends that meet its margin. ``-hold_missed_only``
pads only the ends under the margin: in R11 the route stage added 113 cells,
and its worst hold at FF stayed at +6.56 ps, as in R11a. R10c saved buffers
but lost 10 ps of setup, so it was not taken.

R11 (``flow/corners.tcl``, ``flow/cts.tcl``, ``flow/scan_reorder.tcl`` and
``flow/global_route.tcl``) went on through the final stage. Its ECO stage
read the extracted routed layout at +13.19 ps of setup and padded four hold
misses. It left six ``eg_tready`` ends at -0.45 ps in its two-corner
reading, for want of setup room, as in R8 (see probe P8 in
``four_antennas.rst``).

Sign-off's slack and electrical checks on R11 (S11a, ``--only
slack,electrical,clocks``, stopped after those two) passed slack (84 of 84)
and failed electrical on 45 pins in every mode at SS::

    fail slew/func/SS: 45 pins over; worst _163566_/B2 0.3662 ns (at most 0.32)

The setup repair had used an ``HB1xp67`` as a buffer (``rebuffer6318``)
driving twelve ``AO331x1`` inputs. The flow's timer gave that cell's output a
slew of 0 ps and so saw no violation, against 366 ps at sign-off. R12 frees
the delay cells only for the hold repair calls (``repair_hold`` in
``flow/corners.tcl``), and runs setup repair apart from them, as
``repair_timing -setup`` before it. S10a, the same two checks on R10a, had
passed both (84 of 84 and 25 of 25). Probe P13 (``four_antennas.rst``) later
found the cause of the 0 ps: the cell sat on ``test_mode``'s tree, which case
analysis holds in every mode, and the flow's timer keeps no slew on such
nets.

==============================  ==========  ==========  ==========
Figure                          R8          R11         R12
==============================  ==========  ==========  ==========
Hold buffers, tree stage        4,601       1,681       1,698
Hold buffers, route stage       3,393       113         110
ECO pads                        1           4           3
Hold buffers in all             7,995       1,798       1,811
Setup SS, ECO's reading         +19.07 ps   +13.19 ps   +5.79 ps
Hold FF after the ECO           -0.37 ps    -0.45 ps    +2.25 ps
Design area (macros included)   38,433 um2  37,947 um2  37,933 um2
Slew, sign-off                  pass        fail (45)   pass
==============================  ==========  ==========  ==========

R12's setup repair, run on its own, resized 4,011 cells at the tree stage
and 3,910 at global route (3,498 and 3,039 of them to another threshold
voltage), where R11's combined repair resized 626 at global route. R12 reads
7.4 ps less setup slack than R11 after the ECO; why the separate call ends
lower was not traced. Both repairs size every cell for slack and area
together before detailed routing, on paths that met too (the timer's note
RSZ-9969; R8's combined call at the tree stage resized 15,044 cells). In
sign-off's reports the worst setup path of R12 is inside a FIR multiplier
(``g_fir[3]`` ``tap[6]`` to ``part_q[1][21]``, +11.8 ps), then ``eg_tready``
into the egress scheduler (+13.0 ps). R8's worst was ``eg_tready`` to
``stage_data[0]`` (+19.0 ps), and no FIR path was among its five worst core
clock paths, the last of them at +23.1 ps.

S12a ran sign-off's slack and electrical checks on R12 (``--only
slack,electrical``, 19 minutes with ``-j 4``): both passed, 84 of 84 and 25
of 25 items, with setup +11.8 ps and hold +5.5 ps::

    PASS  electrical   25 of 25 items passed, 1129 s
    PASS  slack        84 of 84 items passed, 1136 s
    figures: period_ns=0.88889 setup_slack_ns=0.011834 hold_slack_ns=0.005537

On R12 ``make views scan-sim`` passed: the view constraints check, the chain
order file against the final netlist, 2,172 port arcs within their budgets,
and the scan flush of all 16 chains through the regrouped order. R12 is the
layout of the release run of commit bbf247f (``release.rst``).

Layout R13: port budgets counted on the present wires
-----------------------------------------------------

Probe P9 (``four_antennas.rst``) found that a session which reads the
constraints before its wires have parasitics takes as reference of the port
budgets a register that, once the wires are extracted, arrives 4.3 ps early
at FF. Commit aa89881 reads the constraints again once the wires have
parasitics, in the global route, ECO and final stages and in the views. Two
trials ran the global route stage on R12's tree (its ``4_cts.odb``): G1 with
that change alone, G2 with a setup margin of 10 ps in its setup repair as
well.

=====================================  ==========  ==========  ==========
Global route stage                     R12         G1          G2
=====================================  ==========  ==========  ==========
Before repair: setup SS                +2.70 ps    +4.52 ps    +4.52 ps
Before repair: hold FF (func)          -12.12 ps   -9.37 ps    -9.37 ps
Before repair: hold TNS FF (func)      -24.1 ps    -13.6 ps    -13.6 ps
Before repair: hold FF (scan shift)    -13.03 ps   -11.51 ps   -11.51 ps
After repair: setup SS                 +5.67 ps    +5.25 ps    +3.19 ps
After repair: hold FF (func)           +7.90 ps    +10.27 ps   +10.27 ps
After repair: hold FF (scan shift)     +6.98 ps    +8.39 ps    +10.17 ps
Delay cells (HB) in the layout         1,696       1,714       1,681
Cells in the layout                    129,185     129,111     129,115
Design area                            37,932 um2  37,923 um2  37,940 um2
=====================================  ==========  ==========  ==========

G1 starts with half the hold TNS, since the input ends are no longer read
4.3 ps short. G2's margin made the worst setup end worse, not better
(``eg_tready`` to ``read_lap[2]`` at +3.19 ps against +5.25 ps), so it was
not taken. G1 went on through detailed routing, the ECO and the final stage
in its scratch folder; its ECO read the extracted routed layout at +10.00 ps
of setup at SS (R12: +5.79 ps), found one hold miss at FF (R12: three) and
padded it, and the final DRC report was empty. Layout R13 is G1 as the
first release run of commit 0ba087b rebuilt it from a clean checkout, byte
for byte (DEF sha256 ``c7887ff9``).

That run's sign-off failed the slack check on one end, in both scan modes at
FF, and was stopped after its gate-level check (``release.rst``)::

    FAIL  slack        82 of 84 items passed, 2543 s
        fail hold/scan_shift/FF: -0.001238 ns (at least 0), scan_in[1] to u_srs_extractor.delay_data[2][23]$_DFF_P_/SI; 1 of 57194 endpoints miss, by 0.001238 ns in all

The flow had read that end at +1.70 ps after the ECO, and a session with the
fast corner alone (probe P9, session B on G1) at +1.51 ps. The ECO padded
only ends under zero, so an end that the flow read a few picoseconds above
zero kept no room for the difference between the flow's and sign-off's
choice of the register that the port budgets count from: the flow takes one
register for both corners, sign-off one for each. Its setup at sign-off was
+13.4 ps (``eg_tready`` to ``read_lap[2]``), against R12's +11.8 ps.

Layout R14: ECO pads to a margin
--------------------------------

Commit 05ede02 has the ECO pad every hold end under 5 ps, not only those
under zero, with as many pads in a row as the shortfall needs at 8 ps a pad
(one pad moved R13's end by 9.65 ps), and only where setup has 50 ps of room
a pad. On R13's routed layout it padded two ends with three cells, where R13
had one cell:

.. code-block:: text

   Hold ends under 5 ps padded: 2, with 3 cells
     u_queue_pusch.entry_open[15][3]$_DFFE_PP_/SI                 hold slack -7.95 ps, 2 pads
     u_srs_extractor.delay_data[2][23]$_DFF_P_/SI                 hold slack 1.70 ps, 1 pads

and read hold at FF after it as +6.67 ps (func) and +5.72 ps (scan modes),
against R13's +3.59 and +1.70. The stages before the ECO are R13's. Layout
R14 is the layout of the release run of commit 05ede02 (``release.rst``),
which ended SIGNOFF PASS with setup +13.4 ps (``eg_tready`` to
``read_lap[2]``) and hold +6.6 ps at FF, against R12's +11.8 ps and
+5.5 ps, with 1,796 hold buffers.

