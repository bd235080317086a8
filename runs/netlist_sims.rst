Gate-level simulations of the final netlist
===========================================

The routed netlist is simulated in four states, from unknown flop states, with
models of the kit's cells written from the slow-corner Liberty at build time,
the clock gate model of ``sim/asap7_cells.sv`` and the macro models of
``sim/``. The models carry no delays, so these runs check connections and
function, and timing stays with the sign-off. Two benches run on the netlist:
a scan flush through every chain (``make scan-sim``) and BIST through the TAP
(``make bist-netlist``). The simulator's command line is in
``tools/netlist_sim.mk``. Neither target rebuilds the layout, and a missing
netlist fails the run.

The final result is that of the release run's netlist simulations, on the
release layout (R14), given first below, then those on R12, the layout of
release 1.3. The runs on R7, the layout of
release 1.1, and on R6, the layout of release 1.0, follow it. The benches are then described with their runs on layout R5,
the first four-antenna layout, which are kept as history together with the
runs made to fail on purpose.

Each macro's fail bit (R14)
---------------------------

Up to release 1.6 only the descriptor table's fail bit was seen set in a
netlist simulation. ``make bist-each``, which ``make bist-netlist`` runs from
commit c801d11 on, makes one run for each macro: the macro models take
``+stuck_instance`` with the macro's instance under the top, and stick bit 5
of that instance's read data at 1, and ``scripts/bist_svf.py`` writes an SVF
for each that expects that macro's fail bit alone. A run passes only if both
status reads equal the expected BIST_STATUS under a full mask, so a fault in
no macro, in another macro or in more than one fails it.

The eleven runs were made on release 1.6's final netlist of R14 (the
release run's build, read in place, with a folder of their own for the
simulations), 163 s for all eleven at two simulator threads each, one after
the other:

::

   bist-each: g_ring[0].u_ring_channel.u_sram.g_2048x39.u_macro stuck, BIST_STATUS bit 1 alone set
   bist-each: g_ring[1].u_ring_channel.u_sram.g_2048x39.u_macro stuck, BIST_STATUS bit 2 alone set
   bist-each: g_ring[2].u_ring_channel.u_sram.g_2048x39.u_macro stuck, BIST_STATUS bit 3 alone set
   bist-each: g_ring[3].u_ring_channel.u_sram.g_2048x39.u_macro stuck, BIST_STATUS bit 4 alone set
   bist-each: u_descriptor_table.u_sram.g_128x64.u_macro stuck, BIST_STATUS bit 5 alone set
   bist-each: u_queue_prach.u_low.g_256x64.u_macro stuck, BIST_STATUS bit 6 alone set
   bist-each: u_queue_prach.u_high.g_256x64.u_macro stuck, BIST_STATUS bit 7 alone set
   bist-each: u_queue_srs.u_low.g_256x64.u_macro stuck, BIST_STATUS bit 8 alone set
   bist-each: u_queue_srs.u_high.g_256x64.u_macro stuck, BIST_STATUS bit 9 alone set
   bist-each: u_queue_pusch.u_low.g_256x64.u_macro stuck, BIST_STATUS bit 10 alone set
   bist-each: u_queue_pusch.u_high.g_256x64.u_macro stuck, BIST_STATUS bit 11 alone set

A run made to fail, with the PRACH queue's low half stuck and an SVF that
expects the SRS queue's low half, failed on both status reads (the first
read and the verdict are shown, the SVF's folder left out)::

   SDR 44 TDI FFFFFFFFFFF read FFFF5010041, expected FFFF5010101 under mask FFFFFFFFFFF at 27290.000 ns: MISMATCH
   NETLIST BIST FAIL: 2 of 8 compares missed in 25 statements of wrong.svf

The release run of 1.7 (commit c801d11, ``release.rst``) ran ``make
bist-each`` on its own build of R14, whose netlist is byte for byte the one
above, with the same eleven lines, and the flush, the BIST replay and the
descriptor table's stuck-bit run passed as in 1.6. The release run of 1.8
(commit 97ce1ee) gave the same results again.

Release layout (R14)
--------------------

The release run of release 1.4 built the block from a clean clone at commit
05ede02, with nothing built before (``release.rst``). Its final DEF is byte
for byte that of the ECO trial on R13's routed layout, which became layout
R14 (DEF sha256 ``6ef0fd33``, netlist ``b1ef78ed``). R14 keeps R12's tree and
chain order: the chain order view is byte for byte R12's. The first release
run, of commit 0ba087b on layout R13, gave the same flush and BIST results
before its sign-off failed on slack, and the release run of release 1.5,
which rebuilt R14 byte for byte from a clean clone of commit 56a2081, gave
them again, in each of its two calls of make. The flush shifted 2,029 times
and passed, with every chain of its length, 0 wrong and 0 unknown bits out
and 0 flops off their position::

   Scan flush: 16 chains, longest 1757 flops, 2029 shifts at 5.0 ns
   SCAN FLUSH PASS: 16 chains of 1756 to 1757 flops, 28107 flops in all, 7 lockup latches held

Both BIST runs replayed all 25 statements of their SVF file with 8 of 8
compares matched. IDCODE read ``15E01001``, the clean run's status
``5010001`` and the stuck-bit run's ``5010021``, only the descriptor table's
fail bit set::

   SDR 44 TDI FFFFFFFFFFF read FFFF5010001, expected FFFF5010001 under mask FFFFFFFFFFF at 27290.000 ns: match
   NETLIST BIST PASS: 25 statements of build/layout/views/spex_bist.svf, 8 compares matched
   SDR 44 TDI FFFFFFFFFFF read FFFF5010021, expected FFFF5010021 under mask FFFFFFFFFFF at 27290.000 ns: match
   NETLIST BIST PASS: 25 statements of build/netlist_sim/bist_stuck.svf, 8 compares matched

Layout of release 1.3 (R12)
---------------------------

The release run of release 1.3 built the block from a clean clone at commit
7f74081. Its sign-off was killed when the machine ran out of memory, so the
clone was moved to commit bbf247f, which changes no layout input, and ``make
signoff`` ran the flush, both BIST runs and the sign-off again on the same
build (``release.rst``). The routed DEF and netlist are byte for byte those of layout R12 (DEF sha256
``7a125830``, netlist ``90daff51``). R12 regroups the chains by clock leaf,
so the chain order view and the flush followed the clock tree stage's chain
report. The flush shifted 2,029 times and passed, with every chain of its
length, 0 wrong and 0 unknown bits out, 0 flops off their position, and the
same lengths, lockup positions, polarities and changes behind each latch as
R7 below::

   Scan flush: 16 chains, longest 1757 flops, 2029 shifts at 5.0 ns
   SCAN FLUSH PASS: 16 chains of 1756 to 1757 flops, 28107 flops in all, 7 lockup latches held

Both BIST runs replayed all 25 statements of their SVF file with 8 of 8
compares matched. IDCODE read ``15E01001``, the clean run's status
``5010001`` and the stuck-bit run's ``5010021``, only the descriptor table's
fail bit set.

Layout of release 1.1 (R7)
--------------------------

The release run built the block from a clean clone at commit ``23e0a9d``, and
its routed DEF and netlist are byte for byte those of layout R7 (DEF sha256
``a5f3d339``, netlist ``aae3b027``). The views, the flush and both BIST runs
ran in the release run's own build folder through ``make views``, ``make
scan-sim`` and ``make bist-netlist``, with the simulator at two threads under
``nice``.

The chain order view traced 16 chains, 28,107 flops and 7 lockup latches
through the netlist, and the SVF script found the 11 SRAM instances that the
fail bits name. The flush shifted 2,029 times and passed:

::

   Scan flush: 16 chains, longest 1757 flops, 2029 shifts at 5.0 ns
   Chain 11: 1756 flops and 1 lockup latches in the report, measured 1756 true, 0 wrong and 0 unknown bits out, 0 flops off their position, 411 changes behind a latch
   SCAN FLUSH PASS: 16 chains of 1756 to 1757 flops, 28107 flops in all, 7 lockup latches held

========  =====  =======  ==========  ==========  ========  ===============
Chain     Flops  Lockup   Lockup      Measured    Output    Changes behind
                 latches  position    length                the latch
========  =====  =======  ==========  ==========  ========  ===============
0 to 5    1,757  0                    1,757       inverted
6         1,757  1        1,740       1,757       inverted  148
7         1,757  1        1,728       1,757       inverted  138
8         1,757  1        1,717       1,757       inverted  154
9         1,757  1        1,625       1,757       inverted  200
10        1,757  1        1,268       1,757       inverted  353
11        1,756  1        1,229       1,756       true      411
12        1,756  1        1,735       1,756       true      144
13 to 15  1,756  0                    1,756       true
========  =====  =======  ==========  ==========  ========  ===============

Every chain gave 0 wrong and 0 unknown bits out and 0 flops off their
position, and every change behind a latch came while ``test_clk`` was low.

Both BIST runs replayed all 25 statements of their SVF file, and all 8
compares of each matched. IDCODE read ``15E01001`` in both, and the stuck bit
set only bit 5, the descriptor table's fail bit:

=========  ================  ============  ============  ======  ======
Run        Fault             Expected      Read          Count   Result
=========  ================  ============  ============  ======  ======
Clean      none              ``5010001``   ``5010001``   20,496  pass
Stuck bit  descriptor table  ``5010021``   ``5010021``   20,496  pass
           bit 5 at 1
=========  ================  ============  ============  ======  ======

The release run made no run that must fail.

Layout of release 1.0 (R6)
--------------------------

The release run of release 1.0 built the block from a clean clone at commit
``5959bf2``, and
its routed DEF is identical to that of layout R6 (sha256 ``55881c76``). Its
netlist (``spex.v``, sha256 ``0ae0cd79``, written at 21:46 UTC, 126,040 cells
as the chain order script counts them) is the same file as that of the second
four-antenna layout below. The views, the flush and both BIST runs ran in the
release run's own build folder, in that order, through ``make views``, ``make
scan-sim`` and ``make bist-netlist``, with the simulator at two threads under
``nice``. The release log does not time the targets.

The chain order view traced 16 chains, 28,209 flops and 5 lockup latches
through the netlist, and the SVF script found the 11 SRAM instances that the
fail bits name. The flush shifted 2,036 times and passed:

::

   Scan flush: 16 chains, longest 1764 flops, 2036 shifts at 5.0 ns
   Chain  6: 1763 flops and 1 lockup latches in the report, measured 1763 inverted, 0 wrong and 0 unknown bits out, 0 flops off their position, 184 changes behind a latch
   SCAN FLUSH PASS: 16 chains of 1763 to 1764 flops, 28209 flops in all, 5 lockup latches held

========  =====  =======  ==========  ==========  ========  ===============
Chain     Flops  Lockup   Lockup      Measured    Output    Changes behind
                 latches  position    length                the latch
========  =====  =======  ==========  ==========  ========  ===============
0         1,764  0                    1,764       true
1 to 5    1,763  0                    1,763       inverted
6         1,763  1        1,667       1,763       inverted  184
7         1,763  1        1,707       1,763       inverted  152
8         1,763  1        1,401       1,763       inverted  286
9         1,763  1        1,389       1,763       inverted  328
10        1,763  1        1,396       1,763       inverted  304
11 to 15  1,763  0                    1,763       inverted
========  =====  =======  ==========  ==========  ========  ===============

Every chain gave 0 wrong and 0 unknown bits out and 0 flops off their
position. Each lockup latch passes from the core tree to the register-port
tree, and every change behind a latch came while ``test_clk`` was low.

Both BIST runs replayed all 25 statements of their SVF file, and all 8
compares of each matched:

=========  ================  ============  ============  ======  ======
Run        Fault             Expected      Read          Count   Result
=========  ================  ============  ============  ======  ======
Clean      none              ``5010001``   ``5010001``   20,496  pass
Stuck bit  descriptor table  ``5010021``   ``5010021``   20,496  pass
           bit 5 at 1
=========  ================  ============  ============  ======  ======

::

   SDR 44 TDI FFFFFFFFFFF read FFFF5010021, expected FFFF5010021 under mask FFFFFFFFFFF at 27290.000 ns: match
   Mean core_clk period 0.889 ns over 32771 cycles
   NETLIST BIST PASS: 25 statements of build/netlist_sim/bist_stuck.svf, 8 compares matched

IDCODE read ``15E01001`` in both runs, and the stuck bit set only bit 5, the
descriptor table's fail bit. The release run made no run that must fail.
On this same netlist, as the second four-antenna layout, an SVF that expects
ring 0 to fail was seen to fail. The other bad inputs and the ring and queue
faults were tried on layout R5 only.

Layout R5
---------

The runs in this section, and the run times and failing runs further below,
took the netlist of layout R5 (``spex.v``, sha256 ``c8f0690a``, written at
19:23 UTC on 23 December, 131,646 cells with eleven macros), and its
stitching report, copied into a scratch folder. They ran at two threads under ``nice`` on a machine loaded by other
layout and sign-off runs. The two-antenna netlist of sign-off run S4 also
passed both BIST runs with the SVF bench, reading ``1404001`` and
``1404009``.

Scan flush
~~~~~~~~~~

The bench holds ``test_mode`` and ``scan_en`` at 1 and ``trst_n`` low, keeps
``core_clk`` and ``reg_clk`` low and shifts on ``test_clk`` at 5 ns. Before
the run, ``scripts/chain_map.py`` turns the stitching report into
``scan_chains.svh``, which gives each chain's flop and lockup counts, the
position of every flop and the flop behind every lockup latch. The script
fails when a change of clock tree in the report has no latch, or when the
report's flop count differs from the netlist's scan flops.

Every chain gets its own pseudo-random pattern for as many shifts as the
longest chain plus 272, 2,086 on layout R5. The bench applies these checks:

==============  ==============================================================
Check           Rule
==============  ==============================================================
Length          The pattern comes out after exactly the reported flop count.
                The bench also searches every delay up to 16 beyond the
                longest chain, in both polarities, and reports the one found.
Inversion       ``SDFHx1`` has only QN, so every flop inverts. A chain of an
                odd flop count returns its input inverted. Lockup latches and
                buffers do not invert.
Positions       After the last shift every flop holds the bit that its
                reported position gives.
Lockup latches  The scan input of the flop behind each latch changes only
                while ``test_clk`` is low.
Balance         The lengths differ by at most one flop and add up to the
                netlist's scan flops.
==============  ==============================================================

A zero-delay simulation can't show the hold race that a missing lockup latch
leaves between the two clock trees. The bench therefore checks what the latch
does: it holds the data through the high phase of the shift clock, so that the
next flop sees it change only after the falling edge.

On layout R5 the flush passed. Every bit that came out after the chain's length was known
and right, and every flop held the bit of its reported position.

=====  =====  =======  ==========  ==========  ========  ===============
Chain  Flops  Lockup   Lockup      Measured    Output    Changes behind
              latches  position    length                the latch
=====  =====  =======  ==========  ==========  ========  ===============
0      1,814  0                    1,814       true
1      1,814  0                    1,814       true
2      1,814  0                    1,814       true
3      1,814  0                    1,814       true
4      1,814  0                    1,814       true
5      1,814  0                    1,814       true
6      1,814  1        1,754       1,814       true      167
7      1,814  1        1,724       1,814       true      171
8      1,814  1        1,556       1,814       true      240
9      1,814  1        1,476       1,814       true      310
10     1,814  1        1,444       1,814       true      305
11     1,813  1        1,674       1,813       inverted  219
12     1,813  0                    1,813       inverted
13     1,813  0                    1,813       inverted
14     1,813  0                    1,813       inverted
15     1,813  0                    1,813       inverted
=====  =====  =======  ==========  ==========  ========  ===============

The 16 chains hold 29,019 flops, which are all the scan flops of the netlist,
with 6 lockup latches, each from the core tree to the register-port tree.

The chain order view of ``make views`` traced the same 16 chains through the
netlist, flop for flop as the stitching report gives them, with the same
lengths and polarities.

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

The bench holds ``test_mode`` at 0 and runs ``core_clk`` at 888.889 ps,
``reg_clk`` at half that rate with its rising edges on every second core edge,
and ``tck`` at 20 ns. Core edges fall on picosecond steps, placed from the
count of half periods, so the mean period is exact. ``reg_rst_n`` is released
after 32 core cycles and ``core_rst_n`` after 40. The FFT engine and MAC ports
are idle and ready, and nothing is in flight when BIST starts.

Everything after that goes through the TAP, as the SVF file that ``make
views`` writes for the test program (``spex_bist.svf``) gives it. The bench
takes the file by ``+svf=FILE``, reads it line by line, and drives ``trst_n``,
``tms`` and ``tdi`` statement by statement, sampling ``tdo`` on the rising
edge of ``tck``. Every SIR and SDR that carries a ``TDO`` is compared under its
``MASK``, and the bench stops on any statement that it does not know, so that
nothing in the file is skipped. The file:

1. resets the TAP with ``trst_n`` for 4 ``tck`` cycles and ``tms`` at 1
   while it rises;
2. reads IDCODE, which must be ``15E01001``, and checks the instruction
   register's capture value ``0001`` in every SIR;
3. writes BIST_CTRL with clear 1, then with start 1;
4. waits 1,223 ``tck`` cycles (24.46 us) in Run-Test/Idle;
5. reads 44 bits of BIST_STATUS with ``tdi`` at 1, which must give the
   28-bit status and then 16 ones, so the register's length is fixed;
6. writes start 0 and reads the same 44 bits again after 16 ``tck`` cycles.

The stuck-bit run sets ``+stuck_macro=fakeram7_128x64 +stuck_bit=5
+stuck_value=1`` for the macro models, and replays a second SVF that
``scripts/bist_svf.py --expect-fail u_descriptor_table.u_sram.g_128x64.u_macro``
writes into the simulation folder. That file differs from the first only in
the expected status, which has the descriptor table's fail bit (bit 5) set.

=========  ================  ============  ============  ======  ======
Run        Fault             Expected      Read          Count   Result
=========  ================  ============  ============  ======  ======
Clean      none              ``5010001``   ``5010001``   20,496  pass
Stuck bit  descriptor table  ``5010021``   ``5010021``   20,496  pass
           bit 5 at 1
=========  ================  ============  ============  ======  ======

Both reads of each run matched, and IDCODE read ``15E01001``. Two more runs,
made once by hand through the same target with ``BIST_STUCK_FAULT`` and
``BIST_STUCK_EXPECT`` set, put the fault in the ring and the queue models,
which every instance of that macro shares. Ring bit 3 stuck at 0 read
``501001F``, the four ring bits, and queue bit 60 stuck at 1 read
``5010FC1``, the six queue bits, each as its SVF expected. The count is the
same as at two antennas, because the March covers 2,048 addresses whatever
the number of rings.

Second four-antenna layout
--------------------------

The same targets ran on a copy of a second four-antenna layout, built from
the synthesis after the PRACH queue was cut to four entries (``spex.v``,
sha256 ``0ae0cd79``, written at 20:42 UTC). It has the same netlist as the
release layout (R6), and the release run repeated its figures.

=====================  ==========================================================
Run                    Result
=====================  ==========================================================
``views``              pass in 42 s. The chain order traced 16 chains of 1,763
                       flops (chain 0 has 1,764), 28,209 flops in all, with 5
                       lockup latches on chains 6 to 10, and all 2,172 model
                       arcs met their budgets, the tightest being ``eg_tready``
                       setup at SS (37.2 ps) and hold at FF (34.1 ps).
``scan-sim``           pass in 6 s, the same 16 chains and 5 latches
``bist-netlist``       pass in 36 s, reading ``5010001`` and, with the stuck bit,
                       ``5010021``
SVF expecting ring 0   fail, as on layout R5
to fail
=====================  ==========================================================

Run times
---------

These times are from layout R5.

================  ============================================  ==========
Target            Content                                       Wall time
================  ============================================  ==========
``views``         two router sessions, chain order, SVF, port   68 s
                  check and copies
``scan-sim``      chain map, compile and flush                  8 s
``bist-netlist``  stuck-bit SVF, two compiles and runs          32 s
================  ============================================  ==========

Failing runs
------------

Each check was seen to fail on a bad input. The inputs below were made from
the netlist of layout R5. The netlist copies were written into scratch by
``scripts/scan_fault.py`` and run through the same targets, for example
``make scan-sim NETLIST_SIM_NETLIST=COPY NETLIST_SIM_DIR=DIR``.

=============================================  ==========================================================
Input                                          Result
=============================================  ==========================================================
SVF whose first status read expects            Fail. That SDR read ``FFFF5010001`` where ``FFFF5010003``
``FFFF5010003``, ring 0 failing                was expected, bit 1 differing, and the run ended with
(``BIST_SVF=COPY``)                            NETLIST BIST FAIL, 1 of 8 compares missed.
Stuck bit without its expectation              Fail. Both status reads gave ``FFFF5010021`` where
(``BIST_STUCK_EXPECT=``)                       ``FFFF5010001`` was expected.
Expectation without the stuck bit              Fail. Both status reads gave ``FFFF5010001`` where
(``BIST_STUCK_FAULT=``)                        ``FFFF5010021`` was expected.
SVF for two antennas against the four-antenna  Fail in ``scripts/bist_svf.py``: the rings of antennas 2
netlist (``--antennas 2``)                     and 3 are not in BIST_STATUS.
Chain 5 position 700 fed from the input of     Fail. Chain 5 measured 1,813 inverted, 129 of the
position 699 (``--skip 5 700``)                compared bits out were wrong, 576 flops held another
                                               bit than their position gives, and the chains held
                                               29,018 of the 29,019 scan flops. The chain order view
                                               failed on the same copy, where the net after position
                                               699 reaches two flops.
Lockup latch ``scan_lockup_8_1556`` removed    Fail. The length stayed 1,814, but all 240 changes
and its input joined to its output             behind the latch came while ``test_clk`` was high. The
(``--drop-lockup scan_lockup_8_1556``)         chain order view failed on the same copy.
=============================================  ==========================================================

On the two-antenna netlist, ``NETLIST_SIM_NETLIST`` naming no file failed both
targets before any simulation, and a 5 s limit (``NETLIST_SIM_TIMEOUT=5``)
stopped the first BIST run. These were not repeated at four antennas.

Not covered
-----------

- Of the runs made to fail on purpose by hand, only the SVF that expects
  ring 0 to fail was tried on the release netlist, as the second
  four-antenna layout. The others, and the stuck bits in the ring and queue
  models, were made on layout R5 only. From release 1.5 on, sign-off's
  faults check plants three faults in copies of each whole run's build, and
  each must be caught by the project's check, which must also pass on a
  clean copy: chain 5 broken at position 700 in the final netlist
  (``make scan-replay`` must print SCAN FLUSH FAIL), the BIST SVF rewritten
  to expect the descriptor table's fail bit (``make bist-replay`` must print
  NETLIST BIST FAIL), and the first VDD bump moved 2 um off the grid
  (``make bump-check``). The dropped lockup latch and the stuck bits in the
  ring and queue models are not among them.
- Capture (``scan_en`` 0) and test patterns were not simulated, only shift.
- No run had delays, so no clock skew, race or hold margin was checked here.
- A fault in a ring or queue model acts in every instance of that macro, so
  no run failed one ring or one queue half alone.
- BIST started with no traffic in flight, so the order in which the ports
  close was not exercised on the netlist, and the SVF's exact count was only
  seen with every port quiet.
- The bench replays the SVF subset that ``scripts/bist_svf.py`` writes. A
  tester's SVF reader was not tried on the file.
- The cell models come from the Liberty functions. The kit's own cell Verilog
  was not tried.
- Both benches passed a lint in Verilator with width warnings only, but they
  ran only in the four-state simulator.
