Eucryptite-SPEX integration notes
=================================

``spex`` is delivered as one hard block. Its ports and registers are defined
in the *Eucryptite-SPEX interface* document, and its design in the
*Eucryptite-SPEX specification*. This note lists what the chip must provide
around each instance, and what it receives. The chip has four instances,
each built with the default ``NUM_ANTENNAS`` of 4, so that each serves four
receive antennas with four rings and eleven SRAM macros. The ID register
reports the antenna count.

Clocks
------

=============  ==========  =================================================
Pin            Frequency   Source
=============  ==========  =================================================
``core_clk``   1.125 GHz   chip core clock
``reg_clk``    562.5 MHz   chip divider, ``core_clk`` / 2, rising edges
                           aligned with every second ``core_clk`` edge
``tck``        50 MHz      JTAG, asynchronous to both
``test_clk``   200 MHz     tester, used in the scan modes only
=============  ==========  =================================================

The block times every path between ``core_clk`` and ``reg_clk`` as
synchronous, with no synchronizer. You must therefore hold the skew between
the ``core_clk`` and ``reg_clk`` pins of each instance within ±20 ps, in the
functional and BIST modes, at every corner. The block's constraints model
this as source latency on ``reg_clk`` of -20 ps early and +20 ps late
relative to ``core_clk``, on top of its 25 ps setup and 8 ps hold
uncertainty. A larger skew is not covered by the block's sign-off.

``reg_clk`` must come from the same divider that feeds the AXI4-Lite master,
so that the master and the block see the same phase.

In the scan modes ``test_clk`` drives both internal trees, and ``core_clk``
and ``reg_clk`` are not used. ``test_mode`` is static, 1 in both scan modes
and 0 otherwise.

The port budgets below count from the mean clock arrival at the block's
registers, not from its clock pins. Balance the chip's clock to the block's
pins so that the chip's own port flops see their edge that much later. The
timing models give the tree's spread as the clock pins' ``min_clock_tree_path``
and ``max_clock_tree_path``, and ``make views`` writes the mean of each clock
beside each model (``spex_slow_clock_arrival.txt`` and
``spex_fast_clock_arrival.txt``). Layout R17 gives:

=============  ==================  ==================
Clock          Mean arrival, SS    Mean arrival, FF
=============  ==================  ==================
``core_clk``   362.59 ps           225.46 ps
``reg_clk``    367.14 ps           222.93 ps
``tck``        191.36 ps           111.73 ps
=============  ==================  ==================

These arrivals are taken with an ideal edge at the clock pin. With the 20 ps
transition of the port check below, each is about 7.1 ps later at SS and
about 6.2 ps later at FF.

Resets
------

``core_rst_n``, ``reg_rst_n`` and ``trst_n`` are asynchronous at the pins and
may be asserted alone. Each must be held low for at least its minimum
length:

==============  ==========================  ======================================
Reset           Minimum length              Source
==============  ==========================  ======================================
``core_rst_n``  16 ``core_clk`` cycles      the reset that its neighbours share,
                                            as below
``reg_rst_n``   8 ``reg_clk`` cycles        the register fabric's own reset
``trst_n``      one ``tck`` period (20 ns)  the chip's JTAG reset, with ``tms``
                                            held high while it rises
==============  ==========================  ======================================

The interface document's section *Resets* gives the effect of each, and the
specification's section *Resets* derives the lengths.

A core reset cuts transfers in flight without their last beat. These
neighbours must therefore be reset by the same ``core_rst_n`` as the block:

==================  ========================================================
Neighbour           What goes wrong otherwise
==================  ========================================================
PRACH FFT engine    It returns bins for frames whose requests the reset
                    removed.
PUSCH source        It resumes a cut packet, whose remaining beats the block
                    takes as a new packet.
MAC ingress         It waits for the ``eg_tlast`` of a packet that the reset
                    cut.
==================  ========================================================

With ``tms`` high while ``trst_n`` rises, every TAP flop keeps its reset value
in the first ``tck`` cycles, which is why the constraints check no removal
time on ``trst_n``.

Port budgets
------------

Each budget is the time that the chip may use outside the block, counted from
the mean clock arrival at the block's registers. Inputs must be stable from
the budget to the next edge, and may change at once after the edge (minimum
delay 0). The last column is what remains for the block, after the setup
uncertainty of 25 ps and before OCV.

==================  =====  ============  ==========  ==========  ============
Ports               Edge   Clock         In (ps)     Out (ps)    Inside (ps)
==================  =====  ============  ==========  ==========  ============
``td_*``            west   ``core_clk``  355                     509
``uf_*``            west   ``core_clk``  400                     464
``fe_*``            north  ``core_clk``  445         445         419
``cp_*``            south  ``core_clk``  400         400         464
``pu_*``            south  ``core_clk``  400         400         464
``eg_*``            east   ``core_clk``  580         580         284
``csr_*``           south  ``reg_clk``   890         890         863
``tms``, ``tdi``    south  ``tck``       10,000                  9,975
``tdo``             south  ``tck``                   5,000       4,975
``scan_*``          south  ``test_clk``  2,500       2,500       2,475
==================  =====  ============  ==========  ==========  ============

The figures for the ``core_clk`` and ``reg_clk`` ports are the block's locked
limits. The inside figure is the period less the budget and the uncertainty
(888.889 - 580 - 25 = 284 ps on ``eg_*``, 1,777.778 - 890 - 25 = 863 ps on
``csr_*``). JTAG and scan have no locked budget. The block takes half of each
period and leaves the other half to the chip. ``tdo`` changes on the falling
edge of ``tck``, so its budget is half of the 10 ns that remain to the next
rising edge. In the functional mode ``scan_in`` and ``scan_out`` carry no data
and have half a core period.

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 4 fF. A stronger driver or a lighter load is safe.
A port that sees a heavier load or a weaker driver needs its budget checked
again.

``eg_*`` leaves the block only 284 ps, because the MAC sits beside its SerDes
with no room for a register slice. Place the MAC's port flops so that the
580 ps budget holds on the wire between the two edges.

Outline and pins
----------------

The block uses M2 to M7 for signals and M8 and M9 for its power straps only,
so no chip signal may be routed over it. Its abstract blocks M1 to M9 over the
whole die. Pins are on M4 and M5, on the edges that the specification's
section *Floorplan* gives:

======================================  ======  ===============================
Pins                                    Edge    Place along the edge
======================================  ======  ===============================
``td_*``, ``uf_*``                      west    anywhere
``eg_*``                                east    within 30 um of the middle
``fe_tx_*``                             north   above the ring row
``fe_rx_*``                             north   east of the ring row
``cp_*``, ``pu_*``                      south   east of the ring row
``csr_*``, JTAG, scan, clocks, resets   south   below the ring row
======================================  ======  ===============================

The east edge faces the MAC. Each chain's ``scan_in`` and ``scan_out`` sit
side by side, in chain order. The abstract gives every pin's exact place.

Layout R17 has a die of 285.120 x 263.520 um, with its core of
280.800 x 259.200 um placed 2.16 um inside every edge. The ring row runs from
x 34.56 to 137.40 um. The pins are placed as follows, with their centres
measured from the die's lower left corner:

======================================  ======  =====  ==========================
Pins                                    Edge    Layer  Span (um)
======================================  ======  =====  ==========================
``uf_*``                                west    M4     y 13.60 to 125.92
``td_*``                                west    M4     y 17.24 to 60.54
``eg_*``                                east    M4     y 126.68 to 161.72
``fe_tx_*``                             north   M5     x 79.45 to 120.54
``fe_rx_*``                             north   M5     x 161.24 to 169.69
``csr_*``                               south   M5     x 34.62 to 137.24
``scan_*``                              south   M5     x 42.11 to 88.28
JTAG, clocks, resets, ``test_mode``     south   M5     x 115.84 to 137.34
``cp_*``                                south   M5     x 139.45 to 172.19
``pu_*``                                south   M5     x 220.38 to 245.63
======================================  ======  =====  ==========================

The middle of the east edge is at y 131.76 um, so ``eg_*`` may lie from
y 101.76 to 161.76 um. The layout check of R17 found all 560 pins on their
planned edges.

Power
-----

The block's M9 straps lie under the chip's bumps. Each rail's bumps are on a
50 um pitch, with VSS 25 um off VDD in x and y, and each bump centre sits
where the rail's M9 strap crosses its M8 strap. The bump places for the final
die are listed in the block's generated bump list
(``signoff/spex.bumps.toml``), which ``scripts/bump_sources.py`` writes from the
supply grid's DEF (``make bumps``) and which
sign-off's drop analysis takes as the supply sources. Place the chip's bumps
at these points. The M8 and M9 straps of each rail repeat every 10 um, so a
bump grid moved by a multiple of 10 um in x or y still lands on them, but the
drop must then be checked again.

The block's static IR drop limit is 3% at 1.25 times its peak workload, which
is 2.4% at the workload's own power, measured from those bump places on M9.
This is the block's share of the chip's budget. The drops of the package, the
bumps, the chip grid and the block add, so the chip must hold the drop above
the block's M9 to what remains of its own budget.

Test access
-----------

``test_mode``, ``scan_en``, ``test_clk`` and the 16 ``scan_in`` and
``scan_out`` pins must reach the tester, and ``tck``, ``trst_n``, ``tms``,
``tdi`` and ``tdo`` the chip's JTAG controller. In function, hold
``test_mode`` and ``scan_en`` at 0 and ``test_clk`` at 0. Hold ``trst_n`` low
during scan, because the TAP's flops are not scanned.

The TAP has IDCODE, BYPASS, BIST_CTRL and BIST_STATUS. With four instances on
the chip, you must chain their TAPs or select one at a time. Every instance
has the same IDCODE. ``tdo`` is driven in every TAP state, at 0 outside
Shift-IR and Shift-DR, and the block has no output enable for it, so the
chip's TAP chain or pad must give the high-impedance state that IEEE 1149.1
asks for.

The IDCODE's manufacturer field (bits 11:1) is 0 in the block as built. The
chip must supply its JEDEC manufacturer code before the final build, because
a hard block cannot take it from a pin.

The *Eucryptite-SPEX production test* document gives the scan procedure,
the chains, the TAP registers and the BIST procedure with its expected
results. BIST waits for the FFT engine to return every frame sent and for the
MAC to take the packet in flight, and the next packet if egress chose it
before the core saw start, so both must be running or idle when it starts.

Hand-off views
--------------

``make final`` builds the layout, and ``make views`` writes every view into
``build/layout/views``. The timing models and parasitics come from one router
session for each corner, because with both corners loaded the fast model took
the slow clock-to-output. ``scripts/view_corners.py`` guards against that: at
every point of every delay, transition, pulse width and period table, the
fast model must be shorter than the slow one, and no setup or hold table of
the fast model may equal the slow one's along a whole row or column. Setup
and hold are differences of the data and clock paths, so at FF they can grow
or change sign, and no bound on their size holds. A table carried over from
the slow session repeats it, while a correct one meets it at single points
at most. The script fails on a table that only one model has, and on the
cases in ``tests/cases/views`` whose fast model holds the slow
clock-to-output, the slow clock tree paths, the slow constraint tables or
one slow row of a hold table, which ``make test`` runs.

==========================  ====================================  ==========================================
View                        How it is made                        What checks it
==========================  ====================================  ==========================================
``spex.gds``                the final DEF merged with the kit's   sign-off's DRC and LVS (``make signoff``)
                            cell layouts by KLayout, with the
                            SRAM macros as black boxes, since
                            the kit has no layout for them
``spex.lef``                abstract of the final database by     nothing of its own; its pins come from
                            the router: pins, VDD and VSS on      the same database as the DEF and GDS
                            the M9 straps, obstructions on M1
                            to M9 over the die
``spex_slow.lib``,          timing model of the functional mode   ``scripts/port_timing.py`` against the
``spex_fast.lib``           at SS and at FF, each in its own      port budgets, and
                            session, without the block's          ``scripts/view_corners.py``, the fast
                            driving cells                         model against the slow one, at every
                                                                  ``make views``
``spex_slow_clock_``        mean clock arrival at the registers   the same script, which holds each against
``arrival.txt``, and fast   in each session                       the model's own clock tree paths
``spex.v``                  final netlist with scan and BIST,     sign-off's netlist simulation, the scan
                            without taps and fillers              flush and BIST runs on the netlist, and
                                                                  the project's equivalence with the RTL
                                                                  (``make equivalence-final``)
``spex_slow.spef``,         extraction of the routed wires in     read back for the model in its session;
``spex_fast.spef``          each corner's session                 sign-off extracts its own
``constraints/``            one file for each mode, named         ``constraints_check.txt``, at every
                            ``spex_MODE.sdc`` for ``func``,       ``make views``
                            ``bist``, ``scan_shift`` and
                            ``scan_capture``, written by the
                            router from the block's own
                            constraints with each port budget
                            counted from one register's clock
                            pin
``constraints_check.txt``   the final layout timed with each      itself
                            written file and with the block's
                            own constraints, group by group and
                            port by port
``spex_scan_chains.txt``    ``scripts/chain_order.py`` from the   the script traces every chain through the
                            clock tree stage's chain report and   netlist against the report; the scan
                            the final netlist                     flush simulates the same chain report on
                                                                  the netlist
``spex_bist.svf``           ``scripts/bist_svf.py``               replayed by the netlist BIST simulation
                                                                  (``make bist-netlist``)
``port_timing.txt``         the port check's margins, port by     itself
                            port
``view_corners.txt``        each delay table's highest ratio of   itself
                            fast to slow, and each setup and
                            hold table's point nearest the slow
                            one
==========================  ====================================  ==========================================

ASAP7 has one set of extraction rules, so the two SPEF files differ only in
their session.

The files in ``constraints/`` are self-contained. Each holds the clocks, case
analysis, exceptions, derates, driving cells and loads of one mode as plain
SDC commands, and sources no other file. The block's own constraints count
every port budget from the mean clock arrival at the registers, which
sign-off's helper measures on the layout. In the written files each budget
counts instead from the clock pin of one register (``-reference_pin``), the
register whose arrival lies nearest that mean at both SS and FF, so one file
serves both corners. The files propagate their clocks, so you must time them
with the block's parasitics. ``spex_slow.spef`` serves both corners.

``make views`` times the final layout twice for each mode, once with the
block's own constraints and once with the written file alone, with the same
libraries and parasitics. It compares the required time, arrival and slack at
every end of every path group, and the slacks at every port, at SS and at FF.
The check fails on any difference over 0.0015 ps, on a missing or incomplete
timing report, on a report line that it cannot read, and on a written file
that sources another file or calls the helper. ``constraints_check.txt`` gives
the ends and worst slack of each group with the largest change, and the
register that each clock's budgets count from. On layout R17 no end and no
port changed, in any mode or corner. Slew, capacitance and fanout are not
compared, since the constraints set no such limits. Sign-off times each
corner in a session of its own, so it may count a budget from another
register than the file does.

The timing models are written without the driving cells of the block's own
constraints, so the chip's real drivers add their delay once. They leave out
the exceptions that name ``-through`` or ``-to`` points, so a path that such
an exception bounds (the resets and the crossings) is judged by the block's
own sign-off, not by the model. They also leave out the clock uncertainty,
which the chip adds at its own level. The macros have typical-corner views
only, so every figure in the models that rests on a macro is an estimate.
The models' ``area`` is the outline's (the die, as in the abstract).
``flow/views.tcl`` sets it after writing each model, in place of the cells'
and macros' area that the model writer gives, and stops if the model has no
single area attribute.

Port check of the models
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/port_timing.py`` reads each model and its clock arrivals, and
evaluates every arc at a 20 ps transition on the clock and data pins (about
what a ``BUFx4_ASAP7_75t_R`` gives into one pin) and at the budget's 4 fF load.
With T the period, L the mean clock arrival at that transition, U the block's
setup uncertainty (25 ps) and H its hold uncertainty (8 ps), a model agrees
with the budgets when, for every port:

==============  ========================================================
Arc             Agreement
==============  ========================================================
input setup     setup <= T - L - input budget - U
input hold      hold <= L + minimum input delay - H
output, late    clock-to-output <= T + L - output budget - U
output, early   clock-to-output >= L - minimum output delay + H
==============  ========================================================

Each arc's constraint or delay is the worse of its rising and falling
data edge. An arc on the falling edge of ``tck`` (``tdo``) counts from the
middle of the period. The script fails on any arc that breaks its rule, on a budgeted input
without both a setup and a hold arc or a budgeted output without both a late
and an early one, on a signal pin of the abstract that the model lacks, on
an arc for a port that case analysis holds or that is unused, on a mean
arrival outside the model's clock tree paths at the rising edge, on a clock
without an uncertainty or a budgeted output without a load, and on a model
whose units are not ps and fF. It reports
the worst margin of every port group at each corner.

On the views of layout R17 all 2,172 arcs agree, 1,086 at each
corner. The worst margin of each check in every port group, over both
corners, is:

==================  ===============  ===============  ===============  ===============
Ports               Input setup      Input hold       Output, late     Output, early
==================  ===============  ===============  ===============  ===============
``td_*``            203.1 (SS)       41.7 (FF)
``uf_*``            168.1 (SS)       43.2 (FF)
``fe_*``            79.3 (SS)        29.8 (FF)        247.4 (SS)       44.7 (FF)
``cp_*``            183.3 (SS)       36.1 (FF)        253.6 (SS)       73.9 (FF)
``pu_*``            118.9 (SS)       30.6 (FF)        170.9 (SS)       112.9 (FF)
``eg_*``            44.5 (SS)        32.6 (FF)        120.5 (SS)       40.9 (FF)
``csr_*``           336.3 (SS)       69.9 (FF)        568.8 (SS)       57.3 (FF)
``tms``, ``tdi``    9,554.1 (SS)     62.2 (FF)
``tdo``                                               4,795.6 (SS)     10,064.4 (FF)
``scan_*``          181.7 (SS)       22.8 (FF)        188.0 (SS)       41.4 (FF)
==================  ===============  ===============  ===============  ===============

The margins are in ps. The tightest are the holds at FF of ``scan_in[14]``
(22.8 ps), ``scan_in[13]`` (23.2 ps) and ``scan_in[15]`` (23.9 ps), then
``fe_tx_ready`` (29.8 ps) and ``pu_tdata[37]`` (30.6 ps). The file
``port_timing.txt`` among the views gives the margin of every arc, and the
run records *Port defects and untimed paths* and *Egress after a stalled
beat* describe what changed in R15, R16 and R17.

Corner check of the models
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the views of layout R17, ``scripts/view_corners.py`` compared 1,448
delay and transition tables, and every point of each was faster in the fast
model. The largest ratio of a delay was 0.658 (the clock-to-output of
``scan_out[15]``, 475 against 722 ps), and of a transition 0.893, at ports
whose slew the wires set. The clock tree paths of ``core_clk`` take up to
0.628 of their slow delay at FF (the longest path, rising edge), and the mean
arrivals of the two sessions 0.62 (225.5 against 362.6 ps).

The check also compares the constraint tables. On the same views it passes
1,460 delay, transition, pulse width and period tables, the pulse widths at
up to 0.69 of their slow values and the minimum periods at up to 0.61, and
1,462 setup and hold tables:

==============  ======  ======  ===================  =============  ======================
Tables          Count   Points  Smaller at FF        Changed sign   Equal to slow (0.01 ps)
==============  ======  ======  ===================  =============  ======================
setup, rising   733     46,912  34,801               1,095          9
setup, falling  1       64      62                   5              0
hold, rising    728     46,592  46,418               42             0
==============  ======  ======  ===================  =============  ======================

The nine points equal to the slow model's lie in nine different setup
tables (``cp_data[17]``, ``cp_data[63]``, ``csr_araddr[10]``,
``csr_wdata[0]``, ``pu_tkeep[3]``, ``td_data[15]``, ``td_data[18]``,
``uf_data[0]`` and ``uf_data[20]``), one point in each. Of the 174 hold
points that grow in magnitude at FF, 67 are at ``tms`` and ``tdi``, 102 at
14 ``csr_*`` inputs and 5 at ``td_valid``. No table of either kind may be
the slow one times a single factor within 0.01 ps at every point. A table
both scaled and shifted would still pass.

Hold at the chip
~~~~~~~~~~~~~~~~

The block's worst hold slack at sign-off is +4.5 ps (layout R17), at ring
3's SRAM write data pins. The ECO stage pads every hold end that the
router's timer reads under 5 ps where setup has room for the pad, and that
timer read these pins at 5.24 ps or more. Flat
timing of a block inside a chip can read hold a few ps worse than the block
alone, because the chip's own clock and parasitics differ from those that the
block was closed with. If you time the block flat, compare its internal hold
ends with the block's own sign-off, and pad at the chip any that fall under
your margin.
