Release run
===========

Release 1.8 is commit 97ce1ee. Against release 1.7 it adds the third round
of fixes to the project's own checks (``project_checks.rst``): the corner
check of the models fails a table that is the slow one times one factor, the
BIST SVF writer reads the TAP's IR length and capture value, instruction
codes, IDCODE and BIST_CTRL bits from the RTL, the scan trace checks each
clock gate's test enable, and CI plants nine stitching faults in copies of
the placed DEF for the placed scan check. The RTL, the constraints and every
layout stage are 1.7's. The release run was ``make signoff RELEASE=1
SIGNOFF_ARGS="-j 8"`` in one call, on a fresh clone of that commit beside
the project's own checkout, with an empty build folder and an empty home,
so sign-off's lock check applied in the run itself. It took 9,823 s (2 h
44 min) from synthesis to the verdict. CI of the same commit (``.ci/run``,
on a fresh clone) ran beside its first 13 minutes, during synthesis and
the layout, and had ended before sign-off began.

The final DEF is byte for byte R14's (sha256 ``6ef0fd33``), and so is the
final netlist (``b1ef78ed``). Every hand-off view equals release 1.7's byte
for byte but the GDS, whose records differ only in their dates (the
library's begin record once and 270 structure begin records).

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass, each lockup latch on the clock net of the
                            flop ahead
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
SLVT share                  3.18% synthesized, 1.97% final (at most 28%)
Port timing of the models   2,172 arcs within their budgets at SS and FF
Model corners               1,460 delay, transition, pulse width and period
                            tables shorter at every point in the fast model,
                            1,462 setup and hold tables apart from the slow
                            ones on every row and column, no table a scaled
                            copy of the slow one
Chain order and flush map   core tree 26,852 flops, 7 latches and 20 clock
                            gates behind the ``core_clk`` test clock mux,
                            register-port tree 1,255 flops and 158 clock gates
                            behind that of ``reg_clk``, every gate opened by
                            its test enable
BIST SVF                    IR of 4 bits capturing ``0001``, IDCODE ``0001``,
                            BIST_CTRL ``1000``, BIST_STATUS ``1001``, IDCODE
                            ``15E01001``, all read from the RTL
Final netlist equivalence   EQUIVALENT (exit 0) with the RTL
Scan flush                  16 chains of 1,756 to 1,757 flops, 28,107 in all,
                            7 lockup latches, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``
BIST, stuck bit             descriptor table bit 5 stuck at 1, 8 of 8 compares
BIST, each macro            eleven runs, each macro's bit alone set, bits 1
                            to 11
==========================  ====================================================

Sign-off, with the release bars and the project's rows in
``signoff/pending`` in place::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 681 s
    PASS  bench        17 of 17 items passed, 1286 s
    PASS  slack        84 of 84 items passed, 1692 s
    PASS  ir           2 of 2 items passed, 2624 s
    PASS  mutants      2 of 2 items passed, 3802 s
    PASS  clocks       38 of 38 items passed, 4522 s
    PASS  rtl          7 of 7 items passed, 7877 s
    PASS  faults       3 of 3 items passed, 24 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spex: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off's report equals release 1.7's in every item but the lock check,
which passed here, the bench time, 27.8 s against 32.7 s, and the bench run
named as catching 21 of the caught mutants: setup +13.4 ps, hold +6.6 ps, clock
slew 47.1 ps at TT, port skew 18.9 ps, IR drop 1.62%, power 115.4 mW,
109,134 synthesized cells, mutants 26 of 30 and 17 of 20. The draw is 1.7's,
every mutant has 1.7's verdict (compared on ``mutants/mutants.csv``), and
the survivors are again 2, 12, 17 and 18 over all modules and 93, 97 and
107 in control logic. The rtl check again rests 19 of its 85,659 compare
points, in the FIR multipliers' products, on 20,000 random cycles, and the
faults check saw each planted fault caught.

The block is signed off at this commit. CI (``.ci/run``) ran on a fresh
clone of commit 97ce1ee with an empty home and passed in 798 s, and again
on a fresh clone of commit d133065, which holds this record, in 581 s. The nine
stitching faults that it adds took 86 s when run alone on release 1.7's
build.

Release 1.7
-----------

Release 1.7 is commit c801d11. Against release 1.6 it adds the second round
of fixes to the project's own checks (``project_checks.rst``): the port check
reads each clock's tree paths at the rising edge and fails on a missing
uncertainty or load, the corner check of the models compares the setup,
hold, pulse width and period tables, the BIST SVF writer takes each macro's
fail bit and the BIST_STATUS layout from the RTL, the scan checks trace every
flop's clock to the test clock mux of its tree and check each lockup latch,
the bump script reads straps written with ``*`` and checks the edge
distance, and ``make bist-netlist`` adds one stuck-bit run for each macro.
The RTL, the constraints and every layout stage are 1.6's. The release run
was ``make signoff RELEASE=1 SIGNOFF_ARGS="-j 8"`` in one call, on a fresh
clone of that commit with an empty build folder, in a folder of the machine's
cache rather than beside the project's own checkout. It took 9,971 s (2 h
46 min) from synthesis to the verdict. No other build ran beside it.

Because the clone stood outside the project's folder, sign-off found no
locked limits to compare with, and its lock check did not apply in this run
(``N/A lock``), where it passed in the release run of 1.6. Run alone at the
same commit, from a clone beside the checkout (``signoff run
signoff/spex.toml --only lock`` with a folder of its own), it passed::

    PASS  lock         2 of 2 items passed, 0 s

The final DEF is byte for byte R14's (sha256 ``6ef0fd33``), and so is the
final netlist (``b1ef78ed``). The timing models, the abstract, the scan chain
order and the BIST SVF equal release 1.6's byte for byte.

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass, each lockup latch on the clock net of the
                            flop ahead
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
View constraints            the four modes time alike within 0.0015 ps
Port timing of the models   2,172 arcs within their budgets at SS and FF
Model corners               1,460 delay, transition, pulse width and period
                            tables shorter at every point in the fast model,
                            1,462 setup and hold tables apart from the slow
                            ones on every row and column
Chain order and flush map   core tree 26,852 flops and 7 latches behind the
                            ``core_clk`` test clock mux, register-port tree
                            1,255 flops behind that of ``reg_clk``
Final netlist equivalence   EQUIVALENT (exit 0) with the RTL
Scan flush                  16 chains of 1,756 to 1,757 flops, 28,107 in all,
                            7 lockup latches, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``
BIST, stuck bit             descriptor table bit 5 stuck at 1: ``501_0021``,
                            8 of 8 compares
BIST, each macro            eleven runs, each macro's bit alone set, bits 1
                            to 11
==========================  ====================================================

Sign-off, with the release bars and the project's rows in
``signoff/pending`` in place::

    PASS  lvs          7 of 7 items passed, 1293 s
    PASS  bench        17 of 17 items passed, 1579 s
    PASS  slack        84 of 84 items passed, 1915 s
    PASS  ir           2 of 2 items passed, 3272 s
    PASS  mutants      2 of 2 items passed, 4091 s
    PASS  clocks       38 of 38 items passed, 5186 s
    PASS  rtl          7 of 7 items passed, 8286 s
    PASS  faults       3 of 3 items passed, 38 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spex: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every figure of sign-off's report equals release 1.6's but the bench time,
32.7 s against 25.8 s: setup +13.4 ps (functional and BIST modes at SS),
hold +6.6 ps (scan modes at FF), clock slew 47.1 ps at TT, port skew 18.9 ps,
IR drop 1.62% (sign-off's figure, the worse rail), power 115.4 mW, cell area
19,520 um2, 109,134 synthesized cells, mutants 26 of 30 and 17 of 20, and no
DRC or router violation. The seven survivors are 1.6's. The draw over all
modules took the TAP mutant of ``rtl/tap.sv`` line 156 (number 11, caught
by a stuck-bit bench run) in place of that of line 133 (caught in 1.6), as
the run of 1.4 did, so the survivors over all modules are numbered 2, 12, 17
and 18, and those in control logic 93, 97 and 107 as before.
The rtl check rests 19 of its 85,659 compare points, in the FIR multipliers'
products, on 20,000 random cycles; the equivalence of the same netlist in
this run is a full proof at the ports. The faults check saw each planted
fault caught.

The block is signed off at this commit, with the lock check of the same
commit passed in a run of its own.

CI (``.ci/run``) ran on a fresh clone of commit 6344ab3 with an empty
home and passed in 747 s, and again on a fresh clone of commit 7e8f662, which
holds this record, the placed design's scan check and every case of
c801d11, and passed in 672 s.

Release 1.6
-----------

Release 1.6 is commit 71632c6. Against release 1.5 it adds the project's
own rows in ``signoff/pending``, one for each open item with its best figure
and cause, and ``make equivalence-final``, which ``make signoff`` runs ahead
of sign-off (``equivalence.rst``). The RTL, the constraints and every layout
stage are 1.5's. The release run was ``make signoff RELEASE=1
SIGNOFF_ARGS="-j 8"`` in one call, on a fresh clone of that commit beside the
project's own checkout, with an empty build folder. It took 9,666 s (2 h
41 min) from synthesis to the verdict. The machine ran no other build: a
read-only review of the documents ran beside it, and the three router
sessions of probe P15 (4 threads, 2.5 to 3 minutes each) ran during
sign-off's rtl check, after the bench check had ended.

The final DEF is byte for byte R14's (sha256 ``6ef0fd33``), and so is the
final netlist (``b1ef78ed``). Every hand-off view equals release 1.5's byte
for byte but the GDS, whose records differ only in their dates (the library's
begin record once and 270 structure begin records).

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
SLVT share                  3.18% synthesized, 1.97% final (at most 28%)
View constraints            the four modes time alike within 0.0015 ps
Port timing of the models   2,172 arcs within their budgets at SS and FF
Model corners               1,448 tables, the fast model faster at every point
Final netlist equivalence   EQUIVALENT (exit 0) with the RTL
Scan flush                  16 chains of 1,756 to 1,757 flops, 28,107 in all,
                            7 lockup latches, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``
BIST, stuck bit             descriptor table bit 5 stuck at 1: ``501_0021``,
                            only its fail bit set, 8 of 8 compares
==========================  ====================================================

Sign-off, with the release bars and the project's rows in
``signoff/pending`` in place::

    PASS  bench        17 of 17 items passed, 956 s
    PASS  slack        84 of 84 items passed, 1567 s
    PASS  ir           2 of 2 items passed, 3119 s
    PASS  mutants      2 of 2 items passed, 4127 s
    PASS  clocks       38 of 38 items passed, 5049 s
    PASS  rtl          7 of 7 items passed, 8346 s
    PASS  faults       3 of 3 items passed, 39 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spex: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The verdict is SIGNOFF PASS with the release bars, so sign-off accepts the
project's own rows, whose keys name no check of its own, in a release run.
Every figure equals release 1.5's but the bench time, 25.8 s against 29.1 s:
setup +13.4 ps (functional and BIST modes at SS), hold +6.6 ps (scan modes at
FF), clock slew 47.1 ps at TT, port skew 18.9 ps, IR drop 1.45% on VDD and
1.62% on VSS, power 115.4 mW, cell area 19,520 um2, utilization 52.6%,
109,134 synthesized cells, mutants 26 of 30 and 17 of 20 with the survivors
numbered 2, 11, 16 and 17, and 93, 97 and 107, as in 1.5, and no DRC or
router violation. The rtl check again rests 20 of its 85,659 compare points,
in the FIR multipliers' products, on 20,000 random cycles; the project's
equivalence of the same netlist in this run is a full proof at the ports
(``equivalence.rst``). The faults check saw each planted fault caught, as in
1.5.

The port check of the timing models in this run, as in every run before
it, took the smaller of the rising and falling edge of each hold
constraint. Probe P16 (``four_antennas.rst``) found that after the run. The
corrected check, run on this run's views, passes all 2,172 arcs, and the
worst input hold margin is 30.0 ps (``scan_in[5]`` at FF) where the run
read 30.6 ps (``eg_tready``).

The block is signed off at this commit.

CI (``.ci/run``) ran on a fresh clone of commit 9ad109a, which holds this
record, with an empty home folder and only the system's paths, alone on the
machine, and passed in 679 s. It ran the same way on commit 54323ec, which
adds the corrected project checks and the port check's five cases to ``make
test``, and passed in 749 s, and on commit 74852af, which adds the SLVT
count's case, and passed in 728 s.

Release 1.5
-----------

Release 1.5 is commit 56a2081. Its release run is the first with
sign-off's release bars (``--release``), under which nothing may be open
and the run's figures are held against ``runs/signoff.csv``. It ran on a
fresh clone of that commit beside the project's own checkout, with an empty
build folder, alone on the machine, in two calls of make:

1. ``make signoff RELEASE=1 SIGNOFF_ARGS="--record -j 8"`` rebuilt
   synthesis and every layout stage, wrote the hand-off views and ran the
   project's checks and the netlist simulations, in 1534 s. The final DEF is
   byte for byte R14's (sha256 ``6ef0fd33``), and so is the final netlist
   (``b1ef78ed``). Sign-off then stopped before any check with SIGNOFF
   ERROR, since a release run may not write the record.
2. ``make signoff RELEASE=1 SIGNOFF_ARGS="-j 8"`` in the same clone ran the
   views' targets, the scan flush, both BIST runs and the whole sign-off on
   that build, in 8664 s.

The verdict is SIGNOFF PASS, with the release bars. The record that the
run was held against is release 1.4's, whose layout this is.

Release 1.5 differs from 1.4 in its sign-off configuration and make targets
only, and its layout inputs are 1.4's. Three faults are planted in copies
of the build by sign-off's faults check in every whole run, and each must be
caught by one of the project's own checks, which must pass on a clean copy:
the final netlist with chain 5 broken at position 700, the BIST SVF
rewritten to expect the descriptor table's fail bit, and the first VDD bump
moved 2 um off its grid point. ``make scan-replay``, ``make bist-replay``
and ``make bump-check`` run those checks on the files as they stand, so
that a copy rebuilds nothing. ``make signoff RELEASE=1`` adds
``--release``.

Project checks
~~~~~~~~~~~~~~

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
SLVT share                  3.18% synthesized, 1.97% final (at most 28%)
View constraints            four modes time alike, 229,562 to 229,650 ends and
                            1,104 to 1,106 port slacks each, no change
Port timing of the models   2,172 arcs within their budgets at SS and FF
Scan flush                  16 chains of 1,756 to 1,757 flops, 28,107 in all,
                            7 lockup latches, 2,029 shifts at 5 ns, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``
BIST, stuck bit             descriptor table bit 5 stuck at 1: ``501_0021``,
                            only its fail bit set, 8 of 8 compares
==========================  ====================================================

The view constraints and the port timing ran in the first call; the scan
flush and both BIST runs ran in each call and passed in both.

Sign-off
~~~~~~~~

::

    PASS  slack        84 of 84 items passed, 1731 s
    PASS  ir           2 of 2 items passed, 3303 s
        1.4511 % (at most 2.4), 10.2 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.96)
        1.6153 % (at most 2.4), 11.3 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.576)
    PASS  gatesim      22 of 22 items passed, 3422 s
    PASS  drc          3 of 3 items passed, 3993 s
    PASS  mutants      2 of 2 items passed, 4314 s
        86.667 % (at least 85), 26 of 30 caught
        85 % (at least 70), 17 of 20 caught
    PASS  clocks       38 of 38 items passed, 5421 s
        47.121 ps (at most 60), u_bin_selector.re[1][32]$_DFFE_PP_/CLK; 0 of 28217 pins over
    PASS  rtl          7 of 7 items passed, 8532 s
    PASS  faults       3 of 3 items passed, 43 s
        pass stale_bump: the command exited with 2 and printed 'does not match the grid'
        pass broken_scan_chain: the command exited with 2 and printed 'SCAN FLUSH FAIL'
        pass wrong_bist_expectation: the command exited with 2 and printed 'NETLIST BIST FAIL'
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS spex: 30 passed; not applicable: frozen, antenna, rebuilt,
        levels

Every figure of the run equals release 1.4's but the bench time, 29.1 s
against 30.0 s: setup +13.4 ps, hold +6.6 ps, clock slew 47.1 ps at TT, port
skew 18.9 ps, IR drop 1.45% and 1.62%, power 115.4 mW, cell area 19,520 um2,
utilization 52.6%, 109,134 synthesized cells, mutants 26 of 30 and 17 of 20,
and no DRC or router violation. The DEF being R14's, so are its 1,796 hold
buffers. Faults and record, not applicable before, passed. In the faults
check the flush of the broken chain found chain 5 no longer inverted after
1,757 shifts, 547 of its flops holding another bit than their position
gives, and 28,106 flops shifted against 28,107 in the netlist (SCAN FLUSH
FAIL, 3 checks missed), and the rewritten SVF missed two of eight compares.
The rtl check notes that 20 of its 85,659 compare points, in the FIR
multipliers' products, rest on 20,000 random cycles rather than a proof, on
the same netlist on which 1.4's run left 16. The mutants check drew release
1.3's 50 mutants, and numbers the survivors 2, 11, 16 and 17 over all
modules and 93, 97 and 107 in control logic (``mutants.rst``).

The block is signed off at this commit.

CI (``.ci/run``) ran on a fresh clone of commit e48671a, which holds this
record and installs NumPy and docutils from apt for a Debian Python, with an
empty home folder and only the system's Python on the path, alone on the
machine after the release run, and passed in 724 s. CI ran again on a fresh
clone of commit cc18d1b, whose tree adds, since e48671a, the timing model
corner check to ``make test`` and the probes P12 to P14, in the same way, and
passed in 643 s.

Release 1.4
-----------

Release 1.4 is commit 05ede02. The release run was ``make signoff
SIGNOFF_ARGS="--record -j 8"`` on a fresh clone of that commit beside the
project's own checkout, with an empty build folder, alone on the machine. It
rebuilt synthesis and every layout stage (the final DEF is byte for byte that
of the ECO trial on R13's routed layout, sha256 ``6ef0fd33``: layout R14),
wrote the hand-off views, ran the project's checks, the netlist simulations
and the whole sign-off, and took 10152 s. It wrote ``runs/signoff.csv``.
The verdict is SIGNOFF PASS.

Release 1.4 differs from 1.3 in three ways: every stage reads the
constraints again once its wires have parasitics, so that the port budgets
count from the register nearest the mean arrival on those wires (probe P9),
the ECO pads every hold end under 5 ps, and ``make test`` checks the markup
of every document.

A first release run, of commit 0ba087b (layout R13, the same stages without
the ECO's margin), failed sign-off's slack check on one end and was stopped
after its gate-level check::

    FAIL  slack        82 of 84 items passed, 2543 s
        fail hold/scan_shift/FF: -0.001238 ns (at least 0), scan_in[1] to u_srs_extractor.delay_data[2][23]$_DFF_P_/SI; 1 of 57194 endpoints miss, by 0.001238 ns in all

Its lock, size, placement, structure, design, grid, LVS, bench, crossings,
equivalence, coverage, macros, parasitics, electrical, corners, power, IR and
gate-level checks passed, with setup +13.4 ps; its DRC, mutants, exceptions,
constraints, clocks, SDC, RTL and goals checks did not run. Its scan flush
and both BIST runs passed as in R14. ``runs/clock_tree.rst`` gives the cause
and the fix.

Project checks
~~~~~~~~~~~~~~

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
SLVT share                  3.18% synthesized, 1.97% final (at most 28%)
View constraints            four modes time alike, 229,562 to 229,650 ends and
                            1,104 to 1,106 port slacks each, no change
Port timing of the models   2,172 arcs within their budgets at SS and FF
Scan flush                  16 chains of 1,756 to 1,757 flops, 28,107 in all,
                            7 lockup latches, 2,029 shifts at 5 ns, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``
BIST, stuck bit             descriptor table bit 5 stuck at 1: ``501_0021``,
                            only its fail bit set, 8 of 8 compares
==========================  ====================================================

Sign-off
~~~~~~~~

::

    PASS  slack        84 of 84 items passed, 2038 s
    PASS  ir           2 of 2 items passed, 3104 s
        1.4511 % (at most 2.4), 10.2 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.96)
        1.6153 % (at most 2.4), 11.3 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.576)
    PASS  gatesim      22 of 22 items passed, 3504 s
    PASS  drc          3 of 3 items passed, 4072 s
    PASS  mutants      2 of 2 items passed, 4391 s
        86.667 % (at least 85), 26 of 30 caught
        85 % (at least 70), 17 of 20 caught
    PASS  clocks       38 of 38 items passed, 5591 s
        47.121 ps (at most 60), u_bin_selector.re[1][32]$_DFFE_PP_/CLK; 0 of 28217 pins over
    SIGNOFF PASS spex: 28 passed;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============  ==============
Figure                 Release 1.4     Release 1.3     Limit
=====================  ==============  ==============  ==============
Setup slack, SS        +13.4 ps        +11.8 ps        0
Hold slack             +6.6 ps         +5.5 ps         0
Clock slew at TT       47.1 ps         47.3 ps         60 ps
Port skew              18.9 ps         17.1 ps         44.4 ps
Clock latency          407 ps          407 ps          --
IR drop VDD, VSS       1.45%, 1.62%    1.45%, 1.62%    2.4%
Power                  115.4 mW        115.5 mW        --
Cell area              19,520 um2      19,529 um2      --
Die                    74,406 um2      74,406 um2      77,000 um2
Utilization            52.6%           52.6%           54%
Synthesized cells      109,134         109,134         147,000
Hold buffers           1,796           1,811           --
Mutants                26 of 30,       26 of 30,       26 of 30,
                       17 of 20        17 of 20        14 of 20
Bench time             30.0 s          36.2 s          40 s
DRC, router            0, 0            0, 0            0
=====================  ==============  ==============  ==============

The block is signed off at this commit. Coverage passed, and the gate-level
check passed on the synthesized and final netlists. The register comparison
with the RTL (the rtl check, 8,593 s into the sign-off, against 5,045 s in
1.3) notes that 16 of its 85,659 compare points, in the FIR multipliers'
products, rest on 20,000 random cycles rather than a proof (17 in 1.3). The
mutants check lists the same four survivors over all modules as 1.3, numbered
2, 12, 17 and 18 where 1.3 numbered them 2, 11, 16 and 17, and the same three
in control logic (93, 97 and 107).

CI (``.ci/run``) ran on a fresh clone of commit 29d900e, which holds this
record, with an empty home folder, alone on the machine after the release
run, and passed in 669 s, the documents' markup check included.

Release 1.3
-----------

Release 1.3 is commit bbf247f. The release run began as ``make signoff
SIGNOFF_ARGS="--record -j 8"`` on a fresh clone of commit 7f74081 beside the
project's own checkout, with an empty build folder. It rebuilt synthesis and
every layout stage (the routed DEF is byte for byte that of R12, sha256
``7a125830``), wrote the hand-off views and ran the project's checks, but its
sign-off was killed by the kernel when the machine ran out of memory, with a
gate-level run and a CI run of the project's own beside it. The clone was
then moved to commit bbf247f, which adds only the faster bench and documents
and changes no layout input, and the same command ran the views' checks, the
netlist simulations and the whole sign-off again on that build, alone on the
machine, in 6093 s. It wrote ``runs/signoff.csv``. The verdict is
SIGNOFF PASS.

Release 1.3 differs from 1.2 in three ways: layout R12 regroups the scan
chains by clock leaf and cuts the hold buffers from 7,995 to 1,811
(``clock_tree.rst``), the bench is about 20% cheaper and checks when each
kind of packet takes its window register, and the timing models carry the
outline's area.

Project checks
~~~~~~~~~~~~~~

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
SLVT share                  3.18% synthesized, 2.36% final (at most 28%)
View constraints            four modes time alike, 229,562 to 229,650 ends and
                            1,104 to 1,106 port slacks each, no change
Port timing of the models   2,172 arcs within their budgets at SS and FF
Scan flush                  16 chains of 1,756 to 1,757 flops, 28,107 in all,
                            7 lockup latches, 2,029 shifts at 5 ns, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``
BIST, stuck bit             descriptor table bit 5 stuck at 1: ``501_0021``,
                            only its fail bit set, 8 of 8 compares
==========================  ====================================================

Sign-off
~~~~~~~~

::

    PASS  slack        84 of 84 items passed, 2348 s
    PASS  gatesim      22 of 22 items passed, 3274 s
    PASS  ir           2 of 2 items passed, 3737 s
        1.4513 % (at most 2.4), 10.2 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.96)
        1.6156 % (at most 2.4), 11.3 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.576)
    PASS  drc          3 of 3 items passed, 4073 s
    PASS  mutants      2 of 2 items passed, 4471 s
        86.667 % (at least 85), 26 of 30 caught
        85 % (at least 70), 17 of 20 caught
    PASS  clocks       38 of 38 items passed, 5991 s
        47.315 ps (at most 60), u_bin_selector.re[1][32]$_DFFE_PP_/CLK; 0 of 28217 pins over
    SIGNOFF PASS spex: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

=====================  ==============  ==============  ==============
Figure                 Release 1.3     Release 1.2     Limit
=====================  ==============  ==============  ==============
Setup slack, SS        +11.8 ps        +19.0 ps        0
Hold slack             +5.5 ps         +5.6 ps         0
Clock slew at TT       47.3 ps         47.1 ps         60 ps
Port skew              17.1 ps         17.6 ps         44.4 ps
Clock latency          407 ps          407 ps          --
IR drop VDD, VSS       1.45%, 1.62%    1.45%, 1.62%    2.4%
Power                  115.5 mW        116.0 mW        --
Cell area              19,529 um2      20,029 um2      --
Die                    74,406 um2      74,406 um2      77,000 um2
Utilization            52.6%           53.3%           54%
Synthesized cells      109,134         109,134         147,000
Hold buffers           1,811           7,995           --
Mutants                26 of 30,       26 of 30,       26 of 30,
                       17 of 20        17 of 20        14 of 20
Bench time             36.2 s          38.8 s          40 s
DRC, router            0, 0            0, 0            0
=====================  ==============  ==============  ==============

The block is signed off at this commit. Coverage passed, and the gate-level
check passed the new bench on the synthesized and final netlists.

CI (``.ci/run``) ran on a fresh clone of commit bbf247f with an empty home
folder and passed in 795 s, beside the first attempt of the release run.

Release 1.2
-----------

Release 1.2 is commit fba4dc9. The release run was ``make signoff
SIGNOFF_ARGS="--record -j 8"`` on a fresh clone of that commit beside the
project's own checkout, with an empty build folder. It rebuilt synthesis and
every layout stage (the routed DEF is byte for byte that of R8, sha256
``f547a28e``), wrote the hand-off views, ran the project's checks and the
whole sign-off, and took 6,727 s: 23 minutes to GDS, views, project checks
and netlist simulations, with a CI run beside it for the first 13 minutes,
and 89 minutes of sign-off, most of it in the exceptions, constraints, SDC
and clocks checks. It
wrote ``runs/signoff.csv``. The verdict is SIGNOFF PASS.

Release 1.2 differs from 1.1 in three ways: the ECO stage leaves hold to
setup-aware pads (layout R8), the hand-off constraints are written resolved
and checked against the block's own, and the bench holds the PRACH packets
to non-zero opens, which catches control mutant 100.

Project checks
~~~~~~~~~~~~~~

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass (outline, orientation, 560 pins on their edges,
                            layers, chains)
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
SLVT share                  3.18% synthesized, 1.92% final (at most 28%)
Four-state reset check      every control output known after reset
View constraints            four modes time alike, 229,562 to 229,650 ends and
                            1,104 to 1,106 port slacks each, no change
Port timing of the models   2,172 arcs within their budgets at SS and FF
Scan flush                  16 chains of 1,756 to 1,757 flops, 28,107 in all,
                            7 lockup latches, 2,029 shifts at 5 ns, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``, 20,496 cycles
BIST, stuck bit             descriptor table bit 5 stuck at 1: ``501_0021``,
                            only its fail bit set, 8 of 8 compares
==========================  ====================================================

Sign-off
~~~~~~~~

::

    PASS  equiv        6 of 6 items passed, 351 s
    PASS  bench        17 of 17 items passed, 504 s
    PASS  slack        84 of 84 items passed, 1991 s
    PASS  ir           2 of 2 items passed, 3686 s
        1.4533 % (at most 2.4), 10.2 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.96)
        1.6189 % (at most 2.4), 11.3 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.576)
    PASS  drc          3 of 3 items passed, 3891 s
    PASS  mutants      2 of 2 items passed, 4246 s
        86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
        85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    PASS  clocks       38 of 38 items passed, 5328 s
        47.114 ps (at most 60), u_bin_selector.re[1][32]$_DFFE_PP_/CLK; 0 of 28217 pins over
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS spex: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

=====================  ==============  ==============  ==============
Figure                 Release 1.2     Release 1.1     Limit
=====================  ==============  ==============  ==============
Setup slack, SS        +19.0 ps        +9.9 ps         0
Hold slack             +5.6 ps         +5.5 ps         0
Clock slew at TT       47.1 ps         47.1 ps         60 ps
Port skew              17.6 ps         17.6 ps         44.4 ps
Clock latency          407 ps          407 ps          --
IR drop VDD, VSS       1.45%, 1.62%    1.45%, 1.62%    2.4%
Power                  116.0 mW        116.2 mW        --
Cell area              20,029 um2      20,260 um2      --
Die                    74,406 um2      74,406 um2      77,000 um2
Utilization            53.3%           53.7%           54%
Synthesized cells      109,134         109,134         147,000
Mutants                26 of 30,       26 of 30,       26 of 30,
                       17 of 20        16 of 20        14 of 20
Bench time             38.8 s          36.0 s          40 s
DRC, router            0, 0            0, 0            0
=====================  ==============  ==============  ==============

The block is signed off at this commit. The lock passed in this clone.
Coverage was 99.7% of lines and 98.9% of branches. The bench's simulations
took 38.8 s together in sign-off's build, 2.8 s more than in release 1.1 for
182 more simulated cycles, so most of the rise is the machine's load, and the
margin to 40 s is small.

CI (``.ci/run``) ran on a fresh clone of the release commit with an empty home
folder, beside the release run's synthesis and layout, and passed in 782 s.
Its mutant check is M14 of ``mutants.rst``.

Release 1.1
-----------

Release 1.1 is commit 23e0a9d. The release run was ``make signoff
SIGNOFF_ARGS="--record -j 8"`` on a fresh clone of that commit beside the
project's own checkout, with an empty build folder. It rebuilt synthesis and
every layout stage (the routed DEF and the netlist are byte for byte those of
R7), wrote the hand-off views, ran the project's checks and the whole
sign-off, and took 7,574 s: 17 minutes to GDS, 2 minutes for views, checks
and netlist simulations, and 107 minutes of sign-off, most of it in the
clocks check. The verdict was SIGNOFF PASS.

Project checks
~~~~~~~~~~~~~~

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass (outline, orientation, 560 pins on their edges,
                            layers, chains)
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
SLVT share                  3.18% synthesized, 1.88% final (at most 28%)
Four-state reset check      every control output known after reset
Port timing of the models   2,172 arcs within their budgets at SS and FF
Scan flush                  16 chains of 1,756 to 1,757 flops, 28,107 in all,
                            7 lockup latches, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``, 20,496 cycles
BIST, stuck bit             descriptor table bit 5 stuck at 1: ``501_0021``,
                            only its fail bit set, 8 of 8 compares
==========================  ====================================================

Sign-off
~~~~~~~~

::

    PASS  equiv        6 of 6 items passed, 1275 s
    PASS  bench        17 of 17 items passed, 1325 s
    PASS  slack        84 of 84 items passed, 2462 s
    PASS  ir           2 of 2 items passed, 2928 s
        1.4534 % (at most 2.4), 10.2 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.96)
        1.6193 % (at most 2.4), 11.3 mV at u_descriptor_table.u_sram.g_128x64.u_macro (184.616, 12.576)
    PASS  drc          3 of 3 items passed, 3828 s
    PASS  mutants      2 of 2 items passed, 4333 s
        86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
        80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    PASS  clocks       38 of 38 items passed, 6418 s
        47.114 ps (at most 60), u_bin_selector.re[1][32]$_DFFE_PP_/CLK; 0 of 28217 pins over
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS spex: 28 passed; not applicable: frozen, antenna, rebuilt,
        levels, faults, record

=====================  ==============  ==============
Figure                 Release 1.1     Limit
=====================  ==============  ==============
Setup slack, SS        +9.9 ps         0
Hold slack             +5.5 ps         0
Clock slew at TT       47.1 ps         60 ps
Port skew              17.6 ps         44.4 ps
Clock latency          407 ps          --
IR drop VDD, VSS       1.45%, 1.62%    2.4%
Power                  116.2 mW        --
Die                    74,406 um2      77,000 um2
Utilization            53.7%           54%
Synthesized cells      109,134         147,000
Mutants                26 of 30,       26 of 30,
                       16 of 20        14 of 20
DRC, router            0, 0            0
=====================  ==============  ==============

The block is signed off at this commit. The lock passed in this clone. The
bench's simulations took 36.0 s together in sign-off's build.

Later commits change run records and documents, make the layout check hold
every ``eg_*`` pin within 30 um of the east edge's middle, and correct how
the hold padding of global route and the ECO reads its report (commit
17fa678). The padding found no miss to act on in R7, and the layout rebuilt
at that commit is byte for byte the release's (DEF sha256 ``a5f3d339``).

CI (``.ci/run``) ran on a fresh clone of commit 3b3ad28, which adds records
and documents to the release commit, with an empty home folder, and passed in
675 s. In its sign-off part the lock was not applicable, since that clone
had no lock beside it, and the design, bench, coverage and mutant checks
passed, the mutants at 26 of 30 and 16 of 20 as in the release run.
CI of commit 132ea52, after the layout check and padding changes, passed the
same way in 720 s.

Release 1.0
-----------

Release 1.0 is commit 5959bf2. The release run was ``make signoff
SIGNOFF_ARGS="--record -j 8"`` on a fresh clone of that commit beside the
project's own checkout, with an empty build folder. It rebuilt synthesis and
every layout stage (the routed DEF is byte for byte that of R6), wrote the
hand-off views, ran the project's checks and the whole sign-off, and took
6,919 s: 22 minutes to GDS, 3 minutes for views and checks, and 96 minutes of
sign-off, beside other runs on the machine. It wrote ``runs/signoff.csv``.

Project checks
~~~~~~~~~~~~~~

==========================  ====================================================
Check                       Result
==========================  ====================================================
Floorplan and scan          pass (outline, orientation, pins, layers, chains)
Bump sources                pass, 30 VDD and 25 VSS bumps match the grid
SLVT share                  3.57% synthesized, 2.04% final (at most 28%)
Four-state reset check      every control output known after reset
Port timing of the models   2,172 arcs within their budgets at SS and FF
Scan flush                  16 chains of 1,763 to 1,764 flops, 28,209 in all,
                            5 lockup latches, pass
BIST, final netlist         ``spex_bist.svf`` replayed, 8 of 8 compares,
                            BIST_STATUS ``501_0001``, 20,496 cycles
BIST, stuck bit             descriptor table bit 5 stuck at 1: ``501_0021``,
                            only its fail bit set, 8 of 8 compares
==========================  ====================================================

Sign-off
~~~~~~~~

::

    PASS  equiv        6 of 6 items passed, 339 s
    PASS  slack        84 of 84 items passed, 2329 s
    PASS  ir           2 of 2 items passed, 3576 s
        1.5831 % (at most 2.4), 11.1 mV at clkbuf_leaf_519__068202_ (196.506, 220.05)
        1.6501 % (at most 2.4), 11.6 mV at u_descriptor_table.u_sram.g_128x64.u_macro
    OPEN  mutants      1 of 2 items passed, 1601 s
    PASS  clocks       38 of 38 items passed, 5459 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN spex (not signed off): 27 passed; open: mutants; not applicable:
        frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============
Figure                 Release         Limit
=====================  ==============  ==============
Setup slack, SS        +11.7 ps        0
Hold slack             +6.6 ps         0
Clock slew at TT       55.7 ps         60 ps
Port skew              22.6 ps         44.4 ps
Clock latency          383 ps          --
IR drop VDD, VSS       1.58%, 1.65%    2.4%
Power                  114.7 mW        --
Die                    75,135 um2      77,000 um2
Utilization            52.9%           54%
Synthesized cells      109,841         147,000
DRC, router            0, 0            0
=====================  ==============  ==============

The verdict is SIGNOFF OPEN: every check passed but the mutants, at 23 of 30
over all modules and 15 of 20 in control logic at this commit (M10's bench).
The lock passed in this clone. The block is not signed off.
