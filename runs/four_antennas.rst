Layout at four antennas
=======================

The block went back to the four antennas of the plan. This record covers the
first four-antenna layout (R5) with its partial sign-off, the clock trunk trial
(C6), the layout of the smaller PRACH queue (R6), that of its two descriptor
places (R7), and R7 with the ECO's hold left to pads (R8). Every run used the
flow's fixed thread counts, 4 up to stitching and 8 from the tree on.

Netlists:

- **N6**: 114,653 cells without buffers and ties, 29,122 registers, area
  35,032 um2 with the macros, from the RTL of commit 02bb769.
- **N7**: 109,686 cells without buffers and ties, 28,312 registers, area
  34,403 um2 with the macros, from the RTL of commit d454c65, in which the
  PRACH queue has four descriptor entries instead of 16.
- **N8**: 109,029 cells without buffers and ties, 28,210 registers, area
  34,321 um2 with the macros, from the RTL of commit af4b9ae, in which the
  PRACH queue has two descriptor places and four length entries.

Outline
-------

The core is sized for 54% from the synthesized cell area times the growth
that a routed layout measured. R5 used the growth of 1.21 from S4 at two
antennas. Its routed cells came to 21,073 um2 over 17,145 um2 synthesized, a
growth of 1.23, which R6 and R7 then used.

====  =======  ===================  =====================  ===========  ===========
Run   Growth   Core (um)            Die (um)               Die (um2)    Utilization
                                                                        (routed)
====  =======  ===================  =====================  ===========  ===========
R5    1.21     282.096 x 259.200    286.416 x 263.520      75,476       53.6%
R6    1.23     280.800 x 259.200    285.120 x 263.520      75,135       53.2%
R7    1.23     280.368 x 257.040    284.688 x 261.360      74,406       53.7%
====  =======  ===================  =====================  ===========  ===========

Every die lies under the specification's 77,000 um2. Utilization counts cells,
taps and macros over the core, as sign-off does. R6 is planned at 53.2% and
not 54.0%, because the core's height snaps up to the next multiple of two rows
(2.16 um) and the tap estimate counts each row's pieces between macros.

The bump sources for the static drop check are now written from the die and
its M8 and M9 straps by ``make bumps``. On the two-antenna grid the generator
gives back the 45 typed points exactly, and on R5 and R6 it gives 30 VDD and
25 VSS bumps. ``make check-layout`` failed on R6 until the file was written
again, because the die's width had changed (commits 42189bc and 9078a33).

Layout R5
---------

====================  ========  ========  ========  ==========  ==========  ============
Stage                 Setup SS  Hold      Overflow  Router      Cell area   Hold buffers
                      (ps)      (ps)                violations  (um2)       (total)
====================  ========  ========  ========  ==========  ==========  ============
Clock tree            +5.9      +10.0     --        --          --          5,533
Global route          +12.8     +10.8     0         --          --          8,702
Final                 +9.7      +4.7      --        0           21,073      8,702
====================  ========  ========  ========  ==========  ==========  ============

Sign-off run S5a judged R5 with ``--only timing,layout,decks,goals`` and
``-j 8``, in 81 minutes. Every timing, layout and deck check passed. The goals
check failed only because the bench figures come from the function checks,
which the run left out::

    PASS  slack        84 of 84 items passed, 1540 s
    PASS  ir           2 of 2 items passed, 3138 s
    PASS  clocks       38 of 38 items passed, 4859 s
        slew/func/TT 52.656 ps (at most 60), g_ring[1].u_ring_channel.mem_wdata[38]$_DFF_P_/CLK
    figures: die_area_um2=75476 cell_area_um2=20791 power_mw=115.84 setup_slack_ns=0.017456
        hold_slack_ns=0.004669

===================  ============  ============  ==========
Figure               S4 (2 ant.)   S5a (R5)      Limit
===================  ============  ============  ==========
Setup slack, SS      +19.8 ps      +17.5 ps      0
Hold slack, FF       +8.3 ps       +4.7 ps       0
Port skew            13.2 ps       12.1 ps       44.4 ps
Clock slew at TT     57.5 ps       52.7 ps       60 ps
Clock latency        361 ps        377 ps        --
IR drop VDD          1.36%         1.48%         2.4%
IR drop VSS          1.71%         1.72%         2.4%
Power                96.9 mW       115.8 mW      --
DRC, router          0, 0          0, 0          0
===================  ============  ============  ==========

The drop stays under its limit with all four antennas decimating in the
workload's peak window: the grid's density was kept, and the larger die
gives 55 bumps against 45.

Clock slew
~~~~~~~~~~

The worst clock slew at TT is again at a register on an SRAM's pin edge, now
ring 1's write data register. The leaf buffers' sink clusters follow the
macros' 167 um pin edges, so a leaf net runs along the ring wall to its
registers. With four rings the leaf nets there are shorter than at two
antennas, where the queue's registers set the figure, and the slew fell from
57.5 to 52.7 ps. Run C5 had shown that smaller clusters cost hold margin. No
further change was made, and S5a's figure is the margin (7.3 ps).

Clock trunks (C6)
-----------------

R5's tree reached the registers at 386.7 ps on average at SS after routing,
in 7 to 8 levels, and its repair added 8,702 hold buffers. The tree's own
report (``make clock-report``) showed that its upper levels are single
buffers that each drive a wire of 100 to 125 um to the next level, from the
root at the south edge up to the die's centre and out to the quadrants. On
these wires the delay is mostly the wire's resistance.

C6 rebuilt the tree on R5's placement, with every trunk net (one whose loads
are all tree cells) given double width and spacing on M4 to M7, and was
judged at global route. The same placement and netlist make it a direct
comparison.

===========================  ===========  ===========
Figure at global route       R5           C6
===========================  ===========  ===========
Setup slack, SS              +12.8 ps     +14.8 ps
Hold slack, FF               +10.8 ps     +10.3 ps
core_clk mean arrival, SS    399.0 ps     395.3 ps
core_clk mean arrival, FF    250.6 ps     239.4 ps
core_clk skew, SS            42.0 ps      34.7 ps
core_clk skew, FF            38.4 ps      26.8 ps
Hold buffers                 8,702        7,466
===========================  ===========  ===========

The wide trunks were taken into ``flow/cts.tcl`` (commit 930fccc). They
shorten the tree by only 4 ps at SS, so most of the insertion delay lies in
the number of levels, which the tree builder sets from the distance to the
farthest sinks. A shallower tree would need a different root structure, which
was not tried. The ``reg_clk`` tree, balanced to ``core_clk`` at its root from
the placement estimate, arrives about 40 ps later than ``core_clk`` once
routed (R5 and C6 alike): the estimate that the balance uses does not see the
routed wires.

Layout R6
---------

R6 took netlist N7 through every stage with the wide trunks and the ECO stage
(commit e5aa852 and earlier). The ECO stage found no violation in any of the
eight scenes on the extracted routed layout and left it unchanged.

====================  ========  ========  ========  ==========  ==========  ============
Stage                 Setup SS  Hold      Overflow  Router      Cell area   Hold buffers
                      (ps)      (ps)                violations  (um2)       (total)
====================  ========  ========  ========  ==========  ==========  ============
Clock tree            +7.8      +10.3     --        --          20,108      4,581
Global route          +8.6      +11.6     0         --          20,344      7,655
ECO                   +11.7     +3.7      --        0           20,344      7,655
Final                 +11.7     +3.7      --        0           20,344      7,655
====================  ========  ========  ========  ==========  ==========  ============

Its tree (``6_final``, SS): ``core_clk`` 399.2 ps on average over 26,959
registers with 42.4 ps of skew, in 9 to 10 levels of 1,219 buffers,
``reg_clk`` 433.1 ps with 10.2 ps of skew. The tree builder drew a deeper
``core_clk`` tree on this placement than on R5's, so its mean arrival is
about the same as R5's despite the wide trunks. Hold buffers fell by 1,047
against R5.

Layout R7
---------

R7 took netlist N8 (commit af4b9ae, the PRACH queue with two descriptor
places: 109,029 cells without buffers and ties, 28,210 registers) through
every stage with the flow of R6. The smaller cell area gave a smaller outline:
a core of 280.368 x 257.040 um and a die of 284.688 x 261.360 um (74,406 um2),
planned at 53.6%. The bump list kept its points.

Detailed routing left seven hold misses that global route had not shown, the
worst at a scan input and the rest on ``eg_tready`` into the egress
scheduler's registers:

.. code-block:: text

   fast             hold  -3.78 ps  1 end    scan_in[15] to u_queue_pusch.entry_open[15][3]/SI
   scan_shift_fast  hold  -5.01 ps  6 ends   the same, and eg_tready to u_egress_scheduler.flow[0,1,3,4,5]/D

The first ECO stage repaired them, but then padded the ends that the repair
had left with a buffer each, regardless of setup. ``eg_tready`` has a narrow
window at these registers, whose clock arrives later than the mean at FF and
earlier at SS, and the pad took setup from +19.1 to -4.3 ps at SS on five of
them. Sign-off's slack check confirmed it (S7a: -3.7 ps, ``eg_tready`` to
``flow[5]``). The ECO now repairs hold with no margin, since routing is done,
and pads a miss only where its setup slack over every scene leaves 50 ps for
the pad (commit e8ec62a). The repair itself then fixed every miss that it
could, and sign-off's slack check passed in every mode and corner (S7b).

====================  ========  ========  ========  ==========  ==========  ============
Stage                 Setup SS  Hold      Overflow  Router      Cell area   Hold buffers
                      (ps)      (ps)                violations  (um2)       (total)
====================  ========  ========  ========  ==========  ==========  ============
Clock tree            +12.6     +10.0     --        --          20,053      4,601
Global route          +9.0      +5.0      0         --          20,310      7,994
Detailed route        +19.1     -5.0      --        0           20,310      7,994
ECO, first            -4.3      +0.1      --        0           --          11,081
ECO (e8ec62a)         +9.4      -0.3      --        0           20,541      11,129
====================  ========  ========  ========  ==========  ==========  ============

The figures are the flow's own, from its extraction, with hold over all eight
scenes. Its last hold miss, -0.3 ps at two ``eg_tready`` ends in the scan
shift mode at FF, is not one in sign-off (S7b), whose worst hold is +5.5 ps,
also from ``eg_tready`` into the egress scheduler in the scan modes at FF,
and +7.4 ps in the functional mode. Sign-off gives setup +9.9 ps, clock slew
47.1 ps at TT and port skew 17.6 ps.

The ECO's hold repair inserted 3,135 buffers and resized 72 cells for six
failing ends, and 6,396 nets were routed again, with no router violation. Most
of the buffers sit in front of scan inputs (``SI``) that no miss named. A
probe session afterwards repeated the repair on R7's routed database with the
repair's own log. It fixed the scan input of ``scan_in[15]`` in two
iterations, then stalled on ``eg_tready`` to ``flow[1]`` at -0.37 ps, whose
setup window leaves no room, and in iterations 6 and 14 added 444 and 2,591
buffers at other ends while the worst slack stayed at -0.37 ps. Three of those
ends, scan inputs of ``fir_filter`` and PRACH queue flops, had +10.1 to
+10.5 ps of hold before the repair (the margin of the earlier stages) and
+23.6 to +24.1 ps after it. The worst end closed only in the repair's last
step. R6's ECO had nothing to repair, so the count of hold buffers rose from
R6's 7,655 to 11,129.

Trial E1 then ran the whole flow on a copy with the ECO's hold repair taken
out, so that only the setup-aware pads act. It first stopped in the ECO,
because the padding took the report's group header for a pin, which commit
17fa678 corrects in both padding steps (R7 rebuilt with the correction is
byte for byte the same). With it, E1 padded ``scan_in[15]`` alone, left the
five ``eg_tready`` ends at -0.4 ps in the flow's reading, and routed two nets
again. Sign-off's slack check of E1 passed in every mode and corner:

===============  ============  ============
Figure           R7            E1
===============  ============  ============
Setup, sign-off  +9.9 ps       +19.0 ps
Hold, sign-off   +5.5 ps       +5.6 ps
Hold buffers     11,129        7,995
ECO changes      3,135 added,  1 added
                 72 resized
===============  ============  ============

E1 was judged by the slack check alone, so it did not replace R7 as the
release layout of release 1.1.

Layout R8
---------

Commit a612667 takes the resizer's hold repair out of the ECO stage, as E1
did. Hold misses after routing are then only padded, and only where setup has
room. The stages up to detailed routing are unchanged, and the layout rebuilt
from R7's routed database is byte for byte E1's (DEF sha256 ``f547a28e``).
The ECO's report on the extracted routed layout, before and after:

.. code-block:: text

   Scene                  Setup   Ends      Hold   Ends
   fast                  129.79      0     -3.78      1    before
   scan_shift_fast       812.07      0     -5.01      6    before
   fast                  129.79      0      0.86      0    after
   scan_shift_fast       812.07      0     -0.37      5    after
   Hold misses padded: 1
   Hold misses left unpadded, for want of setup slack: 5
     u_egress_scheduler.flow[0,1,3,4,5]$_DFFE_PP_/D    setup slack 27.2 to 30.0 ps

The five ends left are ``eg_tready`` into the egress scheduler at FF in the
scan modes. The flow reads them at -0.37 ps with both corners loaded in one
session. Sign-off, which times one corner at a time, reads +5.6 ps as the
worst hold of the layout (S8a).

Probe P8 timed the same routed R8 database in sessions with the fast
libraries alone, each with one mode's constraints and the same extraction,
and read the same ends at +6.54 ps (func) and +3.40 ps (scan_shift), all
met:

.. code-block:: text

   u_egress_scheduler.flow[1]$_DFFE_PP_/D  274.11  280.65   6.54 (MET)   func, FF only
   u_egress_scheduler.flow[1]$_DFFE_PP_/D  276.69  280.09   3.40 (MET)   scan_shift, FF only

So at least 3.8 ps of the gap between the flow's -0.37 ps and sign-off's
+5.6 ps seemed to come from loading both corners in one session. Probe P9
below found the cause elsewhere: the order in which the session read the
constraints and the parasitics. The flow's reading of these ends was
pessimistic, so leaving them unpadded stood.

Probe P9: the reference register of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick as they are read (``at_mean_arrival``). The ECO
and final stages read the constraints when they open the database, before
extraction, so the register was picked on wires without parasitics. Probe
P9 (``flow/probe_corners.tcl``, ``make probe-corners``) timed R12's final
database (the release build of 1.3) in three sessions: A as the ECO stage
did (both corners, constraints then extraction), B with the fast corner
alone and the extracted SPEF read before the constraints, as sign-off does,
and C with both corners and the SPEF first. Each took down the register
that the constraints picked and the hold ends of ``eg_tready``:

.. code-block:: text

   Session  Corners    Order               Reference register (func)                       Early arrival at FF  eg_tready hold, func FF  scan_shift FF
   A        slow fast  constraints first   u_egress_scheduler.stage_data[0]$_DFFE_PP_/CLK  217.13 ps            +3.86 ps                 +2.25 ps
   B        fast       parasitics first    u_lane0.buffer[4][32]$_DFFE_PP_/CLK             221.66 ps            +8.39 ps                 +6.12 ps
   C        slow fast  parasitics first    u_front_end.g_fir[2].u_fir_filter.wr_ptr[6]...  221.40 ps            +8.13 ps                 +6.26 ps

The data paths are the same in all three (60.0 ps from the port to the
register). With the parasitics read first, two corners read what one corner
reads, within 0.3 ps; with the constraints read first, the register picked
arrives 4.3 ps early at FF, which moves every input's hold end 4.3 ps worse
and its setup end as much better. The corner count was not the cause. The
rest of P8's gap to sign-off (sign-off reads R8's ends at +5.6 ps, the
one-corner session at +6.5) is the helper's choice of register: sign-off's
timer picks another register at each corner (at FF
``u_pusch_ingress.beat_data[6][8]$_DFFE_PP_/CLK`` on R12), each within its
own measure of the mean.

Commit aa89881 reads every mode's constraints again as soon as a session's
wires have parasitics: at global route after the first estimate, in the ECO
after each extraction, in the final report and in the views. Layout R13
(``clock_tree.rst``) is the first built so. On the final database of its
trial G1, the flow's final report, with both corners, read the worst hold at
FF as +3.59 ps (func) and +1.70 ps (scan shift), and session B of the probe
on the same database, with the fast corner alone, +3.57 ps and +1.51 ps.

Probe P10: registers behind the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate whose test enable is held at 1, as ``scan_en`` is in the
shift mode, passes no rising edge in some timers, which would leave its
registers untimed in the flow while sign-off times them. Probe P10
(``flow/probe_gated.tcl``, ``make probe-gated``) counted, on R12's final
database at FF, the gates whose output and the registers behind them (found
through the tree's buffers) that get a rising edge of the mode's clocks:

.. code-block:: text

   func          core_clk reg_clk  gates passing a rising edge  178 of 178, registers behind them clocked   6043 of 6043
   bist          core_clk reg_clk  gates passing a rising edge  178 of 178, registers behind them clocked   6043 of 6043
   scan_shift    test_clk          gates passing a rising edge  178 of 178, registers behind them clocked   6043 of 6043
   scan_capture  test_clk          gates passing a rising edge  178 of 178, registers behind them clocked   6043 of 6043

The flow's timer clocks every gated register in every mode, so the flow
repairs their paths as sign-off times them. Hold into the first register
behind three of the register file's gates read +18.9 to +24.1 ps in each
mode.

Probe P11: the worst input paths of R12 and R14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two figures moved between R12 and R14 without a traced cause: the setup
margin of ``fe_tx_ready`` in the slow timing model fell from 79.3 to
47.8 ps, and sign-off's worst setup stayed below R8's +19.0 ps. Probe P11
(``flow/probe_ports.tcl``, ``make probe-ports``) timed the final databases
of R12 and R14 (the release builds of 1.3 and 1.4) with one corner loaded,
on the parasitics that ``make views`` extracted, and the functional mode
read after them, and wrote the five worst paths from ``fe_tx_ready`` and
``eg_tready``:

.. code-block:: text

   Port         Check        R12                                        R14
   fe_tx_ready  setup, SS    +48.5 ps  u_ring_reader.reserved[4]         +17.2 ps  u_ring_reader.fifo_count[3]
                             +54.9 ps  u_ring_reader.fifo_count[3]       +27.3 ps  u_ring_reader.reserved[4]
   eg_tready    setup, SS    +11.4 ps  u_egress_scheduler.read_ring[1][6] +10.4 ps u_egress_scheduler.read_lap[2]
   fe_tx_ready  hold, FF     +19.3 ps                                   +17.6 ps
   eg_tready    hold, FF     +8.3 ps                                    +8.3 ps

``fe_tx_ready`` into ``fifo_count[3]`` runs through the same cells in both
layouts: the port buffer, three gates, four full adders and an AND gate of
the ring reader's count. The clocks agree within 0.3 ps, and R14 reaches
the adders 3.5 ps sooner. In R12 the five cells from there (``_140458_`` to
``_140465_``) are SLVT; in R14 they are LVT, and take 41.5 ps longer, which
leaves the slack 37.7 ps lower. Synthesis
gave them RVT, so the choice is the setup repair's: it stops at its target,
and a path above the target keeps whichever flavor the stages before left
it. The model's margin follows the same path. The synthesized netlists of
R12 and R14 are the same file.

The worst setup of sign-off in R8 and R14 is ``eg_tready`` into the egress
scheduler. Its budget takes 580 of the 889 ps, and the scheduler's
registers, at the east edge, are clocked 62 to 64 ps before the mean
arrival at the port registers from which the budget counts, so a path from
the pin has about 187 ps after uncertainty and setup time. Sign-off's paths
(``timing/func/SS/setup.rpt``) differ by 5.6 ps: R14's is 4.4 ps longer
from the pin (174 against 169 ps), and its end is clocked 2.7 ps earlier,
against a reference 1.5 ps earlier. R14's path holds a hold delay cell
(``hold12036``, 29 ps at SS) on the net into the last gate. The probe timed
hold at FF from ``eg_tready`` through that cell at +23.5 ps, so the cell
serves some other path into that gate; which one was not traced. The setup
figure is bound by this port's budget and the egress clock's early arrival,
not by a logic path inside the block.

Probe P12: ``pu_tvalid`` setup and ``eg_tready`` hold, R12 and R14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two model margins that moved from R12 to R14 had no traced cause after
P11: ``pu_tvalid``'s input setup at SS (77.3 to 65.8 ps) and ``eg_tready``'s
input hold at FF (34.3 to 30.6 ps). Probe P12 ran ``make probe-ports`` with
``PROBE_PORTS="pu_tvalid eg_tready"`` on the final databases of R12 and R14
(the release builds of 1.3 and 1.5), setup at SS and hold at FF:

.. code-block:: text

   Port       Check      R12                                         R14
   pu_tvalid  setup, SS  +46.3 ps  u_pusch_ingress.in_data[42]        +35.6 ps  u_pusch_ingress.in_data[30]
                         +48.6 ps  u_pusch_ingress.in_data[30]
   eg_tready  hold, FF   +8.29 ps  u_egress_scheduler.flow[1]         +8.26 ps  u_egress_scheduler.packet_sent
                                                                      +8.61 ps  u_egress_scheduler.flow[1]

``pu_tvalid`` reaches the PUSCH data registers (``in_data``) through an AND gate, a
buffer tree to the select inputs of their AO32 input muxes, the mux and a
hold delay cell (``hold12116``, 110 ps at SS, placed for the hold of the data
inputs that share the mux). On ``in_data[30]`` the clocks, the setup time and
the hold cell agree within 0.3 ps. The tree from the AND gate's output to the
mux output takes 149.6 ps in R12 (two buffers, the second driving 37 loads)
and 172.3 ps in R14, which runs through the synthesized inverter
``_134186_`` and a buffer driving 36 loads, with the first buffer resized
from BUFx6f to BUFx3. The worst edge at the pin changed from falling to
rising, and the port to the AND gate is 9.3 ps shorter, so the slack fell
13.0 ps on this end and 10.7 ps on the worst. As for ``fe_tx_ready``, this
is the setup repair's choice on a path that stayed above its target; R14's
global route stage repaired with the budgets counted from another register
(``clock_tree.rst``), and left the enable's tree as it found it.

``eg_tready``'s worst hold end at FF moved to ``packet_sent``, whose shortest
path from the pin (53.6 ps, through an inverter that repair added and a
four-input AND) is 5.8 ps shorter than that of R12's worst end, and whose
capture clock and hold time take 5.3 ps less, so the path slack stayed at
+8.3 ps. The model's hold constraint for the port rose by 3.6 ps
(200.9 to 204.5 ps), where the path figures account for 0.5 ps. The port
check evaluates the model at a 20 ps transition on the pin, and the probe's
path has the port buffer's 6.6 ps; where the remaining 3.1 ps arose was
found by probe P16: the port check read the smaller edge of the model's hold
constraint.

Probe P13: slew on the nets that case analysis holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In R11 the flow's timer gave a delay cell (``rebuffer6318``, ``HB1xp67``)
that drove twelve ``AO331x1`` inputs an output slew of 0 ps, where sign-off
read 366 ps in every mode (``clock_tree.rst``). An interactive session on
R11's global route database, which was kept in the build cache from a trial
whose script was not committed, followed that cell's input back through
eleven buffers and inverters to the ``test_mode`` port, and found its arcs
disabled by the constant on that port: ``test_mode`` is held at 0 in the
functional and BIST modes and at 1 in the scan modes. The timer kept no
arrival and a slew of 0 ps on those nets, while its delay calculator, asked
for the same arc (``report_dcalc``), gave 338 ps. The cell was therefore not
at fault. Every net that case analysis holds in the mode that the flow
repairs in is left out of the flow's slew repair, as R11's cell was, and only sign-off, which
reports slew on every pin of the mode, judges it. Capacitance and fanout are
repaired there as elsewhere.

Probe P13 (``flow/probe_constant_slew.tcl``, ``make probe-constant-slew``)
measures this on a final layout. It follows the buffer and inverter trees of
``test_mode`` and ``scan_en`` and of the outputs of the SRAM wrappers' BIST
select registers (``bist_q[0]``), and writes for each cell the timer's
output slew and the delay calculator's. Case analysis holds ``test_mode`` and
``scan_en`` in every mode, and the BIST select registers in the functional
and BIST modes only, since the scan modes' constraints leave them free. On
R14 at SS, in the functional mode with the views' parasitics:

.. code-block:: text

   test_mode: 61 cells in its tree, 61 with a timer slew of 0, largest calculated slew 132.0 ps at rebuffer6727
   scan_en: 1658 cells in its tree, 1658 with a timer slew of 0, largest calculated slew 160.7 ps at rebuffer1739
   bist_select: 88 cells in its tree, 88 with a timer slew of 0, largest calculated slew 222.2 ps at _120081_

Sign-off's worst slew of R14, in every mode, is on one of these nets: it
reads 239 ps at SS at ``_144000_/A1`` (release 1.5), a load of ``_120081_``,
the inverter that drives the input muxes of antenna 3's ring macro from its
BIST select register. In the functional and BIST modes the flow's timer
gives that net no slew, so the slew that bounds sign-off's electrical margin
(81 ps under the 320 ps limit) was not repaired there. Whether the flow's
repair read it in the scan modes' scenes, where the net is free, was not
probed.
R14 needs no change. A later layout could have its electrical repair run
once with these nets free of case analysis, so that the flow repairs their
slew too. That was not tried: on R14 it would repair nothing, since no cell
in these trees is over the limit by the flow's own delay calculator. The
delay cells stay freed for hold repair only.

Probe P15: the modes that the electrical repair reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P13 timed the functional mode alone, so it left open whether the flow's
electrical repair, which runs with the functional mode current, also reads the
scan modes, in which the BIST select registers are free. Probe P15
(``flow/probe_mode_repair.tcl``, ``make probe-mode-repair``) opens R14's final
database with every mode at both corners, as the repair stages do, with the
placement estimate of the wires, sets a slew limit of 150 ps in the scan shift
mode alone, and runs ``repair_design`` with the functional mode current.
Nothing is written back. Run at 4 threads in 2 min 29 s:

.. code-block:: text

   before: _144000_/A1 slew 257.5 ps
   before: scan_shift_slow    6406 slew violations
   before: scan_shift_fast    8 slew violations
   Repair added 2469 cells
   after: _144000_/A1 slew 105.1 ps
   after: scan_shift_slow    0 slew violations

The other six scenes had no violation before or after. The repair mended the
scan shift mode's violations although the functional mode was current
(1,445 cells resized, 2,465 buffers in 2,442 nets), and the BIST select net
of P13's worst pin went from 257.5 to 105.1 ps in this estimate. So the flow
repairs slew in every mode, and the BIST select trees, free in the scan
modes, are within its reach there. On R14 they were under the 320 ps limit
(sign-off: 239 ps), so it had nothing to do. Only the trees of ``test_mode``
and ``scan_en``, which case analysis holds in all four modes, get no slew
repair from the flow; P13 gives their cells at most 132.0 and 160.7 ps.

Probe P16: the model's hold constraint of ``eg_tready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P12 left 3.1 ps of the rise in ``eg_tready``'s model hold constraint
untraced. Probe P16 (``flow/probe_port_hold.tcl``, ``make
probe-port-hold``) times the port's hold as the views' session does (the
fast corner alone, the views' parasitics, no driving cells), with 0 and
20 ps of transition on the pin, and splits the worst path into the capture
clock, the hold time and the delay from the pin to the register, whose sum
(clock plus hold less delay) is what a model counted from the clock pin
carries. Run at 4 threads on the release builds of 1.3 (R12, first two
lines) and 1.6 (R14, last two):

.. code-block:: text

   eg_tready, 0 ps: end u_egress_scheduler.flow[1]$_DFFE_PP_, capture clock 255.125, hold 6.920, pin to D 57.519, clock plus hold less delay 204.526, slack 6.267
   eg_tready, 20 ps: end u_egress_scheduler.flow[1]$_DFFE_PP_, capture clock 255.125, hold 6.920, pin to D 63.423, clock plus hold less delay 198.622, slack 12.171
   eg_tready, 0 ps: end u_egress_scheduler.packet_sent$_SDFF_PP0_, capture clock 254.321, hold 2.475, pin to D 52.580, clock plus hold less delay 204.216, slack 6.301
   eg_tready, 20 ps: end u_egress_scheduler.packet_sent$_SDFF_PP0_, capture clock 254.321, hold 2.475, pin to D 58.736, clock plus hold less delay 198.060, slack 12.457

These sums are the first row of the models' hold tables exactly (R12's
rising table 204.53 and 198.62, R14's falling table 204.22 and 198.06), so
the model writer follows the paths. The port check reads the tables at 20 ps
on both the clock and the data pin, where R12's tables give 205.13 rising
and 200.93 falling, and R14's 204.54 and 204.57. The check took the smaller
of the two, 200.93 and 204.54, which made the 3.6 ps rise. With the larger,
as a hold constraint binds, R12 reads 205.13 and R14 204.57: the constraint
fell 0.6 ps and the margin rose from 30.1 to 30.6 ps, which agrees with the
paths. ``scripts/port_timing.py`` now takes the larger edge of every hold
constraint, and ``make test`` runs it on two cases in
``tests/cases/port_timing``: a model whose rising hold constraint alone
breaks the budget, which the check must fail and which the earlier check
passed, and one that meets it. On release 1.6's views all 2,172 arcs still
agree, the worst input hold margin being 30.0 ps (``scan_in[5]``, FF); on
R12's it is 25.0 ps (``scan_in[15]``).

Probe P14: room for a later egress clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup of R14 is ``eg_tready`` into the egress scheduler, whose
registers are clocked early against the budget's reference (P11). Clocking
them later would give those paths more time, at the cost of hold from the
same port at FF and of setup on the paths that they launch. Probe P14
(``flow/probe_port_ends.tcl``, ``make probe-port-ends``) listed, on R14's
final database with one corner loaded and the views' parasitics, every
register end that ``eg_tready`` reaches with its setup slack from the port
and the worst setup of the paths that its register launches (SS), its hold
slack from the port and from all its fan-in (FF), and the worst setup paths
of the block that start elsewhere:

=========================================  ==========  ==========  ==========
Ends of ``eg_tready``                      Count       Worst hold  Worst setup
                                                       in, FF      launched, SS
=========================================  ==========  ==========  ==========
Setup from the port under 15 ps (SS)       5           +13.8 ps    +124.3 ps
Setup from the port under 20 ps (SS)       54          +13.8 ps    +107.6 ps
All                                        209         +8.3 ps     --
=========================================  ==========  ==========  ==========

The worst end from the port reads +10.4 ps in this session (sign-off:
+13.4 ps). Its hold at FF is +13.8 ps, and no end under 20 ps launches a
path with less than 107 ps of setup, so those 54 registers could take about
10 ps of later clock at SS (about 6 ps at FF) without a hold pad. But the
block's next worst path starts elsewhere, at +11.8 ps, inside a FIR
multiplier (``g_fir[1]`` ``tap[13]`` to ``part_q[3][20]``), then the NCO
mixer at +13.9 ps and ``fe_tx_ready`` at +17.2 ps. A later egress clock
alone would therefore raise the block's worst setup by about 1.4 ps in this
reading, so it was not built. More would need the setup repair to lift the
FIR and mixer paths as well, which it leaves once they meet its target.

Trial T15: a setup target of 15 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T15 tried the other half, as G2 had at 10 ps up to global route
(``runs.rst``): setup repair aimed at +15 ps instead of 0
(``repair_timing -setup -setup_margin 15`` in the tree and global route
stages, a two-line change that was not committed), on R14's placement, from
the tree stage through the final stage at 8 threads, with no overflow after
global route and no router violation. The flow's own readings, setup at SS
and hold at FF in the functional mode:

==============================  ==================  ==================
Figure                          R14                 T15
==============================  ==================  ==================
Setup, tree stage               +2.73 ps            +16.63 ps
Setup, global route, before     +4.52 ps            +19.55 ps
Setup, global route, after      +5.25 ps            +6.69 ps
Setup, final                    +10.00 ps           +10.39 ps
Worst setup end, final          ``read_lap[2]``     ``flow[2]``
Hold, final                     +6.67 ps            +7.45 ps
Design area                     37,924 um2          37,958 um2
==============================  ==================  ==================

The repair reached its target at the tree stage, but at global route the
hold repair padded the ends of ``eg_tready`` in the scheduler's ``flow``
register, whose hold at FF was short, and took their setup at SS down to
+6.7 ps. R14's P14 figures show why: from the same port, ``read_lap[2]`` has
+10.4 ps of setup at SS and +13.8 ps of hold at FF, and the ``flow`` bits
+27 to +29 ps and +8.6 to +9.9 ps. A path from ``eg_tready`` can trade one
for the other, but their sum changes little, since both count from the
same budget window and clock, so no setup target lifts the worst end much beyond
+10 ps in the flow's reading while the hold margin stays. T15 gained 0.4 ps,
and was not taken.

====================  ========  ========  ==========  ============
Figure                R7        R8        Limit       Source
====================  ========  ========  ==========  ============
Setup, sign-off       +9.9 ps   +19.0 ps  0           S8a
Hold, sign-off        +5.5 ps   +5.6 ps   0           S8a
Electrical            pass      pass      --          S8a
Hold buffers          11,129    7,995     --          clock report
ECO cells added       3,135     1         --          ECO report
Liberty area, SS      38,147    37,917    --          ``make views``
Port arcs in budget   2,172     2,172     all         ``make views``
====================  ========  ========  ==========  ============

S8a ran sign-off's slack and electrical checks on R8 (84 of 84 and 25 of 25
items passed, 15 minutes with ``-j 4``). The clock trees are R7's, since no
stage before the ECO changed. The clock tree report of ``6_final`` counts
7,995 hold buffers, 7,994 from the repairs of the earlier stages and one pad. The whole sign-off of R8 is
the release run of release 1.2 in ``release.rst``.

S7a ran sign-off's slack and electrical checks on the layout of the first ECO
(slack failed as above, electrical passed), and S7b its slack and clocks
checks on R7 (both passed: 84 of 84 and 38 of 38 items). The whole sign-off
of R7 is the release run in ``release.rst``.

What was not run
----------------

S5a left out the function and logic checks, which ran apart: the logic checks
on R6 (S5b), and the bench, coverage and mutants on the RTL
(``mutants.rst``, ``coverage.rst``). The whole sign-off of the final layout is
the release run in ``release.rst``.
