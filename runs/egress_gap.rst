Egress after a stalled beat
===========================

Layout R16 still idled ``eg_*`` for one cycle between two packets when
``eg_tready`` fell one beat before the last. Commit e6caebd mends the egress
scheduler, commit 92fe218 adds the case to the bench, and layout R17 is the
one new layout that takes the change.

Defect
------

Two PUSCH packets of one eAxC, A of 12 beats and B of 3, both in an open
window. ``eg_tready`` falls while A's beat 10 shows and rises 200 cycles
later, long after B's last beat is written. Beat 10 is taken in cycle t and
A's last beat in t+1, but ``eg_tvalid`` is low in t+2 and B's first beat
shows in t+3. The interface allows no such cycle: ``eg_tvalid`` never stays
low while an eligible packet waits and ``eg_tready`` is high, other than
in the 12 cycles after that packet's last beat is written or after a
discard.

The scheduler chose the next packet only on ``boundary``, which was
``stage_load & (idle | ending)``. When A's last beat entered the stage
register, B was not yet a candidate, so nothing was being sent after it.
While ``eg_tready`` was low the stage register held A's last beat and the
output register beat 10, so ``stage_load`` stayed 0 and B was chosen only
in the cycle in which ``eg_tready`` rose. Its first beat could then enter
the stage register only after A's last beat had left it. The mend of
commit c560051 (``port_defects.rst``) covers the case in which the last
beat itself waits in the output register and the stage register is empty.

Commit e6caebd makes ``boundary`` ``idle | (stage_load & ending)``, so that
a packet is chosen in every cycle in which nothing is being sent, and its
first beat follows the last beat wherever that beat waits. ``eg_tready``
still reaches only the output registers' enables and the pops. Commit
f6c9c45 states the rule in the specification and the interface.

Test
----

The egress part of the bench run ``port_defects`` holds A's last beat, and
then its beat 10, for 199 cycles, and writes B at twelve times, from 18
cycles before the held beat shows to 150 cycles after it. In each of the 24
cases it checks that the beats from the held one to the last are taken on
consecutive cycles with their stored data, and that B's first beat shows
in the cycle after A's last beat is taken.

On the RTL of commit e93df3e the run fails in eight cases, every one with
beat 10 held and B written from 8 cycles before that beat shows on. Where B
is written earlier it is a candidate when A's last beat enters the stage,
and no cycle is lost:

.. code-block:: text

   note 58648: beat 10 held from cycle 58446 to 58645, second packet written 15 cycles after the first and -8 after the held beat showed, eg_tvalid low for 1 cycles after the last beat was taken
   ERROR 52079.424 ns cycle 58648: eg_tvalid low for 1 cycles after the first PUSCH packet's last beat was taken at cycle 58646, with its beat 10 held by eg_tready from cycle 58446 until eg_tready rose for good at cycle 58645, ...
   BENCH FAIL

On the RTL of commit e6caebd every case idles no cycle, and all twelve
bench runs pass in Verilator and, one run at a time with ``make sim-rtl``,
in the four-state simulator. ``port_defects`` took 9.6 s alone in
Verilator, against about 7 s before. The case was run at four antennas
only.

Layout R17
----------

R17 is the whole flow (``make final``) at commit 92fe218 on netlist N10,
synthesized from the RTL of commit e6caebd (sha256 ``4669ce5f``). The flow
is R16's: the commits since 2cafd0c add a probe target and change no stage.
N10 has 111,144 cells in its synthesis report, against 109,668 in N9's, and
28,242 registers, as N9. The larger
netlist gave a larger core at the same planned utilization: 280.800 x
259.200 um (aspect 1.083) in place of 280.368 x 257.040 um, and a die of
285.120 x 263.520 um (75,135 um2). The macros keep their order, placed
from the core's edges as before, and commit 22c8bde writes the bump list for the new die (``make bumps``), with
the bumps where they were. On a fresh build folder the flow took 31 minutes
to GDS, synthesis included.

=============  ======  ======  ======  ========  ===
Stage          WNS     TNS     Hold    Overflow  DRC
               (ps)    (ps)    (ps)
=============  ======  ======  ======  ========  ===
clock tree     +0.6    0       +10.0   --        --
global route   +5.5    0       +10.2   0         --
ECO, before    +14.4   0       -9.0    0         0
final          +14.4   0       +5.2    0         0
=============  ======  ======  ======  ========  ===

The flow's figures are the worst of the four modes at SS (setup) and FF
(hold). Global routing left one edge short of a track after its first
pass and none after its extra iteration, and the router ended with no
violation and no antenna fault. The ECO stage read the worst clock sink
slew at SS as 66.2 ps (``clknet_leaf_289__073747_``), so it sized no leaf
buffer, padded four hold ends with five SLVT buffers (the worst a scan
input of ``pusch_ingress`` at -9.03 ps at FF in the scan modes), left none
unpadded and routed nine nets again. The flow's worst setup path is now
inside the FIR filter of antenna 1, at +14.4 ps. The final layout has 1,893
hold buffers, 1,888 of the hold repair and 5 ECO pads (``make
clock-report``), against 1,952 in R16. The flow's final report gives
38,101 um2 of cells and macros (19,978 um2 without the 18,123 um2 of
macros), 52.3% of the core, and the layout check reads 16 chains of 1,758
to 1,759 flops with 8 lockup latches.

No ECO script or patch outside the flow was needed. The trial step of
``flow/trials/clock_leaf_sizing.patch`` (for ``flow/eco.tcl`` at commit
59d5398) stays outside the build and CI, as before.

The project's checks of the final layout all passed on R17: the views and
their checks, the layout and final checks, equivalence of the final netlist
with the RTL, the four-state reset check, the scan flush through all 16
chains, BIST through the TAP, and the eleven stuck-bit BIST runs.

Sign-off of R17
---------------

The whole sign-off ran as ``make signoff SIGNOFF_ARGS="--record -j 8"`` in
this checkout at commit 92fe218, after the checks above. It took 6,670 s for
its checks, renewed ``runs/signoff.csv`` and ended SIGNOFF OPEN, as R16's
run did:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 1498 s
   PASS  slack        84 of 84 items passed, 1847 s
   PASS  coverage     3 of 3 items passed, 3308 s
   PASS  ir           2 of 2 items passed, 5316 s
   PASS  drc          3 of 3 items passed, 5661 s
   OPEN  mutants      1 of 2 items passed, 6015 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  clocks       38 of 38 items passed, 6668 s
   PASS  faults       3 of 3 items passed, 47 s
   SIGNOFF OPEN spex (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, record

======================  ==========================  ==========================
Figure                  R16 (run of 2cafd0c)        R17 (run of 92fe218)
======================  ==========================  ==========================
Setup, SS               +6.9 ps                     +16.9 ps
Hold, FF                +6.2 ps                     +4.5 ps
Clock slew, TT          57.4 ps                     51.3 ps
Port skew               36.9 ps                     20.1 ps
Static drop, VDD / VSS  1.44% / 1.62%               1.58% / 1.68%
Power                   113.9 mW                    115.7 mW
Cells                   109,657                     111,133
Bench runs              37.1 s                      46 s
======================  ==========================  ==========================

Setup is still bound by ``eg_tready``'s budget window into the egress
scheduler, now at ``read_ring[2][2]``. The worst hold ends are ring 3's
write data pins at its macro (``mem_wdata[10]`` to ``wd_in[10]``, +4.5 ps at
FF in every mode), which the flow read at 5.24 ps or more after the ECO, so
the ECO's 5 ps margin did not reach them. The worst clock slew at TT is on
``u_queue_prach.u_low.wdata_q[63]``, and the worst port skew on
``test_clk`` in the capture mode. Coverage is 99.67% of lines and 98.78% of
branches, as in R16's runs. The bench check noted 46 s for the twelve
runs, over its guide of 40 s. The mutant run is M20 of ``mutants.rst``.

Probe P17 (``make probe-mode-paths``) timed the freed paths of R17 with the
flow's own extraction: the BIST select registers in the BIST mode have
+102.6 ps of setup at SS (ring 2's select to its macro's ``wd_in[14]``) and
+25.8 ps of hold at FF, and ``scan_en`` in the capture mode +1,498.0 ps of
setup, into ``u_csr.csr_rdata[22]``, and +30.4 ps of hold.

CI (``.ci/run``) on a fresh clone of commit ed0de25, with an empty home
folder, passed in 1,142 s. Its mutant check read OPEN under the row
``spex:mutants:all``, with M20's survivors, and its bench check noted 45 s
for the twelve runs.
