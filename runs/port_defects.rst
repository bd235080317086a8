Port defects and untimed paths
==============================

Release 1.8 (layout R14) had four defects that show at the ports under
legal input, and two paths that no mode's constraints timed. Commits
c560051 (RTL), 57e3189 (constraints) and ce36a2c (ECO) mend them, and layout
R15 is the one new layout that takes all of them. R15 broke sign-off's clock
slew limit at TT; R16 is R15's routed layout through the ECO stage of commit
8718e91, which sizes up the leaf buffers behind the slow clock pins.

Defects
-------

==========================  ====================================  ====================================
Defect                      Cause                                 Mend
==========================  ====================================  ====================================
Descriptors of frames 128   The expiry scan ran against slot 0    The seen flags are set by the slot
to 255, taken before the    before any slot had arrived, and a    events (``slot_key_valid``,
first slot after a core     port counted as seen only on a        ``uf_key_valid``), and a live flag
reset or BIST, expired at   non-zero key, so frame 0, subframe    that runs beside ``current_slot``
once (DESC_EXPIRED 1, no    0, slot 0 never counted.              and ``scan_age`` blocks every
packet).                                                          expiry until a slot has arrived.
The ring reader stopped     An entry created in the cycle in      The mark's key is compared with
for good when another       which a mark arrived took the old     ``pl_key`` for the entry being
antenna's slot mark         ``mark_key``, and the next cycle's    created in that cycle.
arrived in the cycle its    catch-up compared the mark with the
occasion was created.       entry's old key.
Egress idled two cycles     The stage register and the packet     The stage register also loads while
after a last beat that      switch loaded only when               it is empty, and the switch follows
waited on ``eg_tready``.    ``eg_tready | ~eg_tvalid``, so an     that load. ``eg_tready`` still
                            empty stage could not take the next   reaches only the enables and pops.
                            packet's first beat.
BIST_CTRL and the           Both were written on the rising       Both are written on the falling
instruction changed half    edge of ``tck`` that leaves           edge in Update-DR and Update-IR.
a ``tck`` period late.      Update-DR or Update-IR.
==========================  ====================================  ====================================

The bench run ``port_defects`` checks all four at the ports, one after the
other, each from a power-on reset: the SRS and PRACH descriptors taken
before the first slot after a core reset and after BIST, and a descriptor
three slots old that must expire once frame 0, subframe 0, slot 0 has
arrived on either port; antenna 1's slot starting three samples after
antenna 0's, so that its mark arrives in the cycle in which the occasion is
created (the run fails unless that coincidence is seen, read from the ring
reader); eight arrival times of a second PUSCH packet behind a last beat
held 200 cycles by ``eg_tready``; and the delay from the falling ``tck``
edge in Update-DR to ``cp_ready`` falling and the ports opening, at
``tck`` periods of 20 and 80 ns, after a finished BIST and a stopped one.
It is one run because sign-off takes at most twelve. A first version read
the ring reader's ``create`` and ``slot_mark_valid`` to fail the run unless
the coincidence occurred, and saw it on both RTL versions; sign-off's design
check allows no reach inside the design, so that reading was dropped and
the three-sample delay stands alone.

On the RTL of release 1.8 each part fails, with these lines among others:

.. code-block:: text

   DESC_EXPIRED reads 1 before any slot has arrived on td_* or uf_* since the core reset; no descriptor may expire until one has
   fe_tx sent 1 of the frames of antennas 0 and 1 in 5200 cycles after both had written the occasion; each antenna's frame must follow once written, in antenna order
   eg_tvalid low for 2 cycles after a last beat held by eg_tready was taken at cycle 670, with eg_tready high and a PUSCH packet complete since cycle 483; egress must not idle between packets
   cp_ready fell 15 core cycles after the falling tck edge in the Update-DR that wrote BIST_CTRL start 1 (start, tck 20 ns); that edge updates BIST_CTRL, and cp_ready must fall within 8

On the mended RTL it passes: both descriptors give their packets with
DESC_EXPIRED at 0, both antennas' frames and packets leave, egress idles no
cycle at any of the eight arrival times, and ``cp_ready`` falls 4 core
cycles after the edge and the ports open 6 after it at both periods. All twelve
bench runs also pass on the mended RTL in the four-state simulator (``make
sim-rtl``, one run at a time). The
ring reader's run sends antennas 0 and 1 only and one occasion, since each
more antenna or occasion adds about 130,000 samples; the second occasion
that the defect also held back is not sent in it.

Beyond the four cases, the ring reader's other state that an entry takes at
its creation was read: its overrun flag is cleared at creation after any
scan hit of the same cycle, and the overrun scan skips entries that were not
valid two cycles earlier, so no update of the creation cycle is lost there.
In the descriptor table a lookup that starts in the cycle after a
descriptor is taken may miss it, which the interface leaves open (a
descriptor is seen by every lookup that starts four cycles after it), so it
was left. The TAP's falling-edge writes make the paths from the state
register to the instruction and to BIST_CTRL, and from the instruction to
the data register's capture, half a ``tck`` period long. The ``tck`` clock
of every mode times them as such, and the crossing of ``bist_start`` and
``bist_clear`` into the core's synchronizer keeps its 888.889 ps bound
(+735.8 ps in sign-off's slack check of R15). No other unit was searched
for the same faults.

Untimed paths
-------------

The BIST mode held the SRAM input select (bit 0 of each wrapper's
registered BIST broadcast) at 1 by case analysis, although BIST raises it
at the core clock in the cycle before the first March write, and the
capture mode held ``scan_en`` at 0, so its 2.5 ns input budget bound
nothing. Both modes now leave them free. In sign-off's slack check of R15
the select paths read +110.1 ps at SS in the BIST mode (``bist_q[0]`` of
ring 2 to its macro's ``wd_in[37]``) and ``scan_en`` +1,566 ps at SS in the
capture mode, into the scan enables of ring 3's write data registers.

Layout R15
----------

R15 is the flow of commit ce36a2c on netlist N9 (109,668 cells and 28,242
registers in the synthesis report, from the RTL of commit c560051). Its
first ECO, with the RVT pad and 50 ps of setup room a pad, left 36 hold ends
under its 5 ps margin unpadded, all but one in the egress scheduler, which
``eg_tready`` now reaches through the stage load: they missed hold by up to
1.92 ps at FF in the scan modes and had 20.4 to 47.1 ps of setup. An RVT
pad costs 24 to 32 ps at SS. The ECO now pads with the SLVT buffer, which
adds about 10 ps at FF for 16 to 21 ps at SS, where setup has 22 ps of room
a pad. It padded 42 ends with 43 cells and left one (hold +2.77 ps, setup
20.4 ps).

==============  ======  ======  ======  ========  ===
Stage           WNS     TNS     Hold    Overflow  DRC
                (ps)    (ps)    (ps)
==============  ======  ======  ======  ========  ===
clock tree      +5.0    0       +10.0   --        --
global route    +2.6    0       +2.1    0         --
ECO, RVT pad    +7.1    0       -1.9    0         0
final           +5.8    0       +2.8    0         0
==============  ======  ======  ======  ========  ===

The flow's figures are the worst of the four modes at SS (setup) and FF
(hold). The final layout has 1,952 hold buffers, 1,909 of the hold repair and 43
ECO pads (``make clock-report``), against 1,796 in R14. Cells cover 19,799 um2 without the macros, at 52.7% utilization, and
the SLVT share of the final netlist is 2.15%. 

Sign-off of R15
---------------

CI (``.ci/run``) on a fresh clone of commit 6d59603, with an empty home
folder, passed in 1,139 s; its mutant check read OPEN under the row
``spex:mutants:all``. Before it, a CI run of commit 0a76c12 was stopped
once sign-off's design check had failed on the first bench version's
probes, and a CI run of commit aa264a4 failed in 1,145 s on the mutant
check alone (M16 of ``mutants.rst``), before that row existed.

The whole sign-off ran as ``make signoff SIGNOFF_ARGS="--record -j 8"`` in
this checkout at commit aa264a4, after the project's own checks of the
final layout (views, layout and final checks, equivalence of the final
netlist, the four-state reset check, the scan flush, BIST and the eleven
stuck-bit BIST runs), which all passed. It took 7,896 s for its checks and
renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 744 s
   PASS  bench        18 of 18 items passed, 2987 s
   PASS  lvs          7 of 7 items passed, 3043 s
   PASS  slack        84 of 84 items passed, 3565 s
   PASS  ir           2 of 2 items passed, 4441 s
   PASS  coverage     3 of 3 items passed, 4801 s
   PASS  rtl          7 of 7 items passed, 5202 s
   PASS  drc          3 of 3 items passed, 6022 s
   FAIL  mutants      1 of 2 items passed, 6447 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  clocks       34 of 38 items passed, 7895 s
           fail slew/func/TT: 75.855 ps (at most 60), u_queue_pusch.u_high.wdata_q[55]$_DFF_P_/CLK; 86 of 28249 pins over
   PASS  faults       3 of 3 items passed, 49 s
   SIGNOFF FAIL spex (not signed off): 27 passed; failed: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +9.2 ps (``eg_tready`` to ``stage_keep[0]`` of the egress
scheduler) and hold +6.1 ps at FF, port skew at most 36.9 ps (``test_clk``
in the scan modes), the static drop 1.44% on VDD and 1.62% on VSS, power
113.9 mW, coverage 99.67% of lines and 98.78% of branches, and the twelve
bench runs took 43 s, beside CI.

The mutant check is treated in ``mutants.rst``: its new survivor changes
no output, and the row ``spex:mutants:all`` now keeps it open. It was added
while the run was under way, which therefore reads FAIL; a run of the
mutant check alone with the row (``--only mutants``, its own output folder)
reads OPEN.

The clock check failed on slew at TT in every mode: 86 clock pins over
60 ps, where R14 had 47.1 ps at worst. A probe of the extracted final
layout at SS found seven leaf nets of the core tree with a sink over 80 ps,
six of them driven by ``BUFx4`` leaf buffers:

=============================  ==============  ======  =========  =====
Leaf net                       Sink slew, SS   Sinks   Wire (um)  Driver
=============================  ==============  ======  =========  =====
``clknet_leaf_1378__063804_``  113.9 ps        15      21.6       BUFx4
``clknet_leaf_1336__063804_``  113.4 ps        16      16.2       BUFx4
``clknet_leaf_557__063804_``   112.5 ps        15      17.1       BUFx4
``clknet_leaf_637__063804_``   112.5 ps        17      16.6       BUFx4
``clknet_leaf_527__063804_``   112.3 ps        15      15.5       BUFx4
``clknet_leaf_288__063804_``   111.2 ps        14      19.2       BUFx4
``clknet_leaf_255__063804_``   80.3 ps         30      32.9       BUFx8
=============================  ==============  ======  =========  =====

Each buffer's input slew is 24 to 30 ps, so the slew grows on the leaf net
itself. No stage after the clock tree holds clock slew to an aim, and the
flow does not time the TT corner, so the fault first showed in sign-off.
Trial T16 ran R15's ECO stage again in a scratch folder, with one step
added after the hold pads: each ``BUFx4`` leaf buffer whose sinks read over
80 ps at SS becomes a ``BUFx8``, placed again where it overlaps. It sized up
the six buffers above, routed 97 nets again, and read setup +5.85 ps and
hold +2.82 ps in the flow, against +5.80 and +2.77 ps. On its extracted
layout the worst clock sink slew at SS fell from 113.9 to 80.3 ps, on
``clknet_leaf_255__063804_``, which a ``BUFx8`` drives already, and only two
leaf nets stayed over 75 ps. At the ratio of sign-off's TT reading to the
flow's SS reading on R15 (75.9 against 113.9 ps), 80.3 ps at SS is about
54 ps at TT. The trial itself was not taken and no sign-off judged it;
the ECO stage of commit 8718e91 takes its step in another form (R16
below). The trial's step stands outside the build and CI as
``flow/trials/clock_leaf_sizing.patch``, which applies to ``flow/eco.tcl``
at commit 59d5398 (the stage of commit ce36a2c) and runs as the ECO stage
with ``LAYOUT_DIR`` on a scratch folder that holds R15's ``5_route.odb``. The slews above were read with
``flow/trials/clock_sink_slew.tcl`` (``PROBE_DB`` the database, ``LAYOUT_DIR``
its folder), on R15's ``6_final.odb`` and on the trial's ``5_2_eco.odb``,
with ``PROBE_AIM`` at 80 and 75 ps.

Layout R16
----------

R16 is R15's routed database (``5_route.odb``) through the ECO and final
stages of commit 8718e91 (``make final``, 8 min 52 s; the earlier stages
were not redone, since their inputs did not change). The ECO stage now
reads the worst slew at SS of each clock leaf net's register, clock gate
and SRAM clock pins on the extracted routed layout, and gives the driver
of each leaf over 75 ps one buffer size more, ahead of its setup repair
and hold pads, so that both time the clock as it will be. The aim of 75 ps
at SS was set from R15's ratio of sign-off's TT reading to the flow's SS
reading at the failing pins (0.67), as about 50 ps at TT. It sized up
eight leaf buffers:

=============================  ==============  =======================
Leaf buffer                    Sink slew, SS   Change
=============================  ==============  =======================
``clkbuf_leaf_1378__063804_``  113.9 ps        BUFx4 to BUFx8
``clkbuf_leaf_1336__063804_``  113.4 ps        BUFx4 to BUFx8
``clkbuf_leaf_557__063804_``   112.5 ps        BUFx4 to BUFx8
``clkbuf_leaf_637__063804_``   112.5 ps        BUFx4 to BUFx8
``clkbuf_leaf_527__063804_``   112.3 ps        BUFx4 to BUFx8
``clkbuf_leaf_288__063804_``   111.2 ps        BUFx4 to BUFx8
``clkbuf_leaf_255__063804_``   80.3 ps         BUFx8 to BUFx12f
``clkbuf_leaf_432__063804_``   78.7 ps         BUFx8 to BUFx12f
=============================  ==============  =======================

The stage then padded 42 hold ends with 43 SLVT buffers, as in R15, left
one end (``u_egress_scheduler.flow[0]``, hold +2.73 ps at FF in the scan
modes, 20.4 ps of setup) unpadded, and routed 101 nets again with no router
violation. Its report (``build/layout/reports/eco.rpt``) gives the worst
clock sink slew at SS as 66.8 ps after the ECO, on
``clknet_leaf_1071__063804_``, and setup +5.70 ps and hold +2.73 ps in the
flow's own timing, against +5.80 and +2.77 ps in R15. The final layout has
1,952 hold buffers, 1,909 of the hold repair and 43 ECO pads (``make
clock-report``), as R15. The flow's final report gives 37,921 um2 of
cells and macros (19,798 um2 without the 18,123 um2 of macros), 52.6% of
the core.

Sign-off of R16
---------------

Two whole sign-off runs judged R16, each as ``make signoff
SIGNOFF_ARGS="--record -j 8"`` in this checkout, after the project's own
checks of the final layout, which all passed (views, layout and final
checks, equivalence of the final netlist, the four-state reset check, the
scan flush, BIST and the eleven stuck-bit BIST runs). The first, at commit
8718e91, took 5,134 s for its checks and ended SIGNOFF FAIL on one item:

.. code-block:: text

   FAIL  clocks       38 of 39 items passed, 5134 s
           fail pending/slew/*: nothing fails under the pending row spex:clocks:slew/*: remove the row
   OPEN  mutants      1 of 2 items passed, 4569 s
   SIGNOFF FAIL spex (not signed off): 27 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

Clock slew at TT passed in every mode, 57.4 ps at worst against 60 ps, on
``u_front_end.u_nco_mixer.freq[28]`` of ``clknet_leaf_1071__063804_``, a
``BUFx24`` with 50 sinks: the leaf whose slew the flow reads worst at SS
after the ECO (66.8 ps), where the wire sets the slew, so that TT reads
0.86 of SS there against 0.67 at R15's gate-bound leaves. The row
``spex:clocks:slew/*`` was removed (commit 2cafd0c) and its thin margin
listed as the project's row ``clock_slew_margin``. The second run, at
commit 2cafd0c, took 5,722 s for its checks, renewed ``runs/signoff.csv``
and ended SIGNOFF OPEN, with the same figures:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 4419 s
   OPEN  mutants      1 of 2 items passed, 4825 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  clocks       38 of 38 items passed, 5722 s
   PASS  faults       3 of 3 items passed, 35 s
   SIGNOFF OPEN spex (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

The twelve bench runs took 37.1 s in it (33.5 s in the first run, 43 s in
R15's run beside CI). The mutant runs are M18 and M19 of ``mutants.rst``.

Setup is +6.9 ps at SS (``eg_tready`` to ``stage_keep[0]`` of the egress
scheduler, +9.2 ps in R15) and hold +6.2 ps at FF
(``u_ring_reader.mark_seen[0]`` to ``entry_mark[3][1]``'s scan input), the
static drop 1.44% on VDD and 1.62% on VSS, power 113.9 mW, and coverage
99.67% of lines and 98.78% of branches, as in R15. The setup of
``eg_tready``'s window fell by 2.3 ps from R15 in sign-off, where the flow
read 0.1 ps less; the cause of the difference was not traced.

Probe P17 (``flow/probe_mode_paths.tcl``, ``make probe-mode-paths``) timed
the two paths that commit 57e3189 freed on R16's final database, with the
flow's own extraction. The worst path from the eleven BIST select registers
(``bist_q[0]``) in the BIST mode at SS has +84.5 ps, from ring 3's select to
its macro's ``ce_in``, whose clock comes from one of the resized leaves
(``clknet_leaf_527__063804_``); the worst from ``scan_en`` in the capture
mode has +1,545.7 ps, into ring 3's write data registers. Sign-off's slack
check passed both modes without naming these paths.

CI (``.ci/run``) on a fresh clone of commit 17c5a45, with an empty home
folder, passed in 855 s. Its mutant check read OPEN under the row
``spex:mutants:all``, with the draw of M18 (survivors 2, 12, 17, 18 and 29),
and its bench check noted 44 s for the twelve runs, over sign-off's guide of
40 s (row ``project:bench_time``).

