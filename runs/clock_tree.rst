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
