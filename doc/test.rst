Eucryptite-SPEX production test
===============================

``spex`` is tested through three features. Full scan puts every functional
flop of the block into 16 chains, which shift and capture on ``test_clk``.
March C- memory BIST runs on all eleven SRAM macros at once, at the core clock
rate. An IEEE 1149.1 TAP starts BIST, reads its results and identifies the
block. This guide gives what you need to write the production test program
for one instance. The figures are for the four-antenna block, with four ring
macros, one descriptor table and six queue halves.

``make views`` writes the two files that the test program is built from into
``build/layout/views``: the scan chain order (``spex_scan_chains.txt``) and the
BIST sequence in Serial Vector Format (``spex_bist.svf``). Both are generated
from the final netlist and are described below. The chip-level connection of
the test pins is in the *Eucryptite-SPEX integration notes*.

Test pins
---------

===============  ===  ==========================================================
Pin              Dir  Use in test
===============  ===  ==========================================================
``test_mode``    in   1 in scan shift and capture, 0 for BIST and in function
``scan_en``      in   1 to shift, 0 to capture, 0 for BIST
``test_clk``     in   scan clock, up to 200 MHz, on both clock trees
``scan_in``      in   16 chain inputs, ``scan_in[c]`` feeds chain c
``scan_out``     out  16 chain outputs, ``scan_out[c]`` ends chain c
``tck``          in   TAP clock, up to 50 MHz
``trst_n``       in   TAP reset, active low
``tms``          in   TAP mode select, sampled on the rising edge of ``tck``
``tdi``          in   TAP data in, sampled on the rising edge of ``tck``
``tdo``          out  TAP data out, changes on the falling edge of ``tck``
===============  ===  ==========================================================

Scan
----

Chains
~~~~~~

The chains are stitched after placement. Each chain takes the flops of one
strip of the block, west to east, so that chain 0 lies at the west edge. A
chain runs north and back south through its strip, with the core-tree flops
first and the register-port flops last, so that it passes between the two
clock trees at most once. A ``DLLx1`` lockup latch sits at that passage.
Once the clock tree is built, each chain's run on one tree is regrouped so
that the flops on one leaf buffer of the tree follow each other, with the
leaves in the order in which the stitched chain reached them. A shift from
one flop to the next then crosses between leaves only where the leaf
changes, which keeps the skew off most shift paths. The chain keeps its
flops and its lockup latch, so the lengths and inversions are those of the
stitching.
The TAP's flops and the lockup latches are not scanned. The lengths and
latches below are those of layout R17, whose chain order file gives them.

===========  =====  ==============  ==============  ========  =============
Chain        Flops  First flop      Last flop       Lockup    ``scan_out``
                    tree            tree            latches   after a load
===========  =====  ==============  ==============  ========  =============
0 to 4       1,759  core            core            0         inverted
5 to 8       1,759  core            register port   1         inverted
9            1,759  core            core            0         inverted
10           1,759  core            register port   1         inverted
11 to 13     1,758  core            register port   1         true
14 and 15    1,758  core            core            0         true
===========  =====  ==============  ==============  ========  =============

The chains hold 28,139 flops, which are all the scan flops of the netlist,
26,884 on the core tree and 1,255 on the register-port tree.
The last column gives what comes out of ``scan_out`` after as many shifts as
the chain has flops, against what went into ``scan_in``.

Every lockup latch passes from the core tree to the register-port tree. The
latch is clocked by the flop ahead of it and is open while that clock is low,
so the flop behind it sees new data only after the falling edge of
``test_clk``.

=====  ========  ===============================================  =======================================================
Chain  Position  Flop ahead (core tree)                           Flop behind (register-port tree)
=====  ========  ===============================================  =======================================================
5      1,749     ``u_front_end.g_fir[3].u_fir_filter.acc_i[10]``  ``u_csr.csr_rdata[9]``
6      1,692     ``u_descriptor_table.decide_data[46]``           ``u_csr.csr_rdata[22]``
7      1,751     ``u_descriptor_table.compare_data[3]``           ``u_csr.csr_rdata[26]``
8      1,752     ``u_descriptor_table.compare_data[17]``          ``u_csr.csr_rdata[21]``
10     1,309     ``u_descriptor_table.tag[123][6]``               ``u_csr.read_addr[5]``
11     1,257     ``u_descriptor_table.tag[80][5]``                ``u_csr.g_word[4].g_table.g_lane[0].g_byte.byte_q[1]``
12     1,554     ``u_descriptor_table.tag[87][2]``                ``u_csr.clear_level[3]``
13     1,750     ``u_pusch_ingress.beat_data[2][1]``              ``u_csr.g_word[46].g_table.g_lane[3].g_byte.byte_q[3]``
=====  ========  ===============================================  =======================================================

The position is that of the flop behind the latch, counted from 0 at
``scan_in``. Each latch is named ``scan_lockup_C_P`` after its chain and
position. The flop names above leave out the suffix that synthesis gives them
(for example ``$_DFFE_PP_``), which the chain order file keeps.

Inversion
~~~~~~~~~

ASAP7's scan flops (``SDFHx1``, and ``SDFHx2`` or ``SDFHx3`` where the flow
upsized one) have only the inverted output QN, and each flop's
QN drives the scan input of the next. Every flop therefore inverts the data
that passes through it, and the buffers and lockup latches on the chain do
not. After a load, flop p (counted from 0 at ``scan_in``) holds the bit shifted
in at ``scan_in`` if p is even, and its complement if p is odd. On unload, the
bit that flop p holds comes out of a chain of L flops true if L - p is even,
and inverted if it is odd. A chain of an even length thus returns its input
true, and one of an odd length inverted. The chain order file gives both
polarities for every flop, so you need not derive them.

Synthesis kept every register of the RTL under its own name and polarity, so
the value that a flop holds is the value of its RTL register.

Shift and capture
~~~~~~~~~~~~~~~~~

Hold the pins as follows through the whole scan test:

==========================  =====================================================
Pin                         Level
==========================  =====================================================
``test_mode``               1, which puts ``test_clk`` on both clock trees and
                            replaces each macro's read data by its write data
``core_clk``, ``reg_clk``   0, since neither reaches a flop in test mode
``trst_n``                  0, so that the TAP, whose flops are not scanned,
                            stays in Test-Logic-Reset and ``tdo`` stays 0
``tck``, ``tms``, ``tdi``   0, 1 and 0
``core_rst_n``,             1. Both reach only the first stage of their
``reg_rst_n``               synchronizers, which are scan flops, so a pattern
                            may also drive them as data in capture.
==========================  =====================================================

To shift, set ``scan_en`` to 1 and run ``test_clk`` at up to 200 MHz. Drive
``scan_in`` and every other input half a period after the rising edge of
``test_clk``, and strobe ``scan_out`` and every other output at the same
point, before the next rising edge. Every clock gate is open while
``scan_en`` is 1, so every flop shifts on every rising edge.

To capture, set ``scan_en`` to 0 half a period after the last shift edge,
apply the functional inputs of the pattern, give one rising edge of
``test_clk`` at the shift rate, and set ``scan_en`` back to 1. Capture runs
at the shift rate, so the patterns test for stuck-at faults and not for
delay faults. The clock gates follow their functional enables in capture.

The block's constraints time both modes with a 5 ns ``test_clk``, with the
inputs driven and the outputs strobed 2.5 ns after the clock's mean arrival
at the flops. The macros are not tested by scan. In test mode the macro
wrappers pass each macro's write data to its read port, so no unknown value
from a macro reaches a scan flop.

Flush
~~~~~

The netlist simulation shifts a pseudo-random pattern through every chain
(``make scan-sim``, bench ``tb/scan_flush_tb.sv``). Before the run,
``scripts/chain_map.py`` turns the chain report of the clock tree stage into the chain lengths,
the position of every flop and the flop behind every lockup latch, after
the same checks of the chains, latches and clock trees that the chain order
file gets (below). The bench
holds the pins as in the table above, runs ``test_clk`` at 5 ns, and drives
``scan_in`` and samples ``scan_out`` at each falling edge.

Each chain c gets its own pattern from a 32-bit xorshift generator (shifts
13, 17 and 5), seeded with ``32'h9E37_79B9 ^ ((c + 1) * 32'h85EB_CA6B)``. Bit 0
of the generator's state after each step is the next bit shifted in. The
bench shifts the longest chain's length plus 272 times, 2,031 times in
layout R17. It then checks that each chain returns its pattern after
exactly its length with the polarity given above, that every flop holds the bit of its
position, and that the flop behind each lockup latch sees its scan input
change only while ``test_clk`` is low. A flush is a useful first pattern for
your program too, because it shows a broken or shortened chain before any
ATPG pattern is applied.

Chain order file
~~~~~~~~~~~~~~~~

``make views`` runs ``scripts/chain_order.py`` on the clock tree stage's chain report and the
final netlist. The script follows every chain through the netlist from its
``scan_in`` pin to its ``scan_out`` pin, across buffers, inverters and lockup
latches. It fails if the netlist and the report disagree on any flop or
latch, or if the chains do not hold every scan flop of the netlist. It also
fails on a chain that changes clock tree more than once or from the
register-port tree to the core tree, and on a lockup latch that is not a
``DLLx1``, is not on the clock net of the flop ahead, or is not fed by that
flop and feeding the flop behind. The clock pin of every flop and latch is
traced back through buffers, inverters and clock gates to the test clock mux
at the top of its tree, whose functional input (``core_clk`` or
``reg_clk``) must be the tree that the report gives, through an even number
of inverters. Every clock gate on the way must take its test enable from
``scan_en`` or ``test_mode`` without inversion, so that it is open while the
chains shift. The file
``spex_scan_chains.txt`` has comment lines that begin with ``#``, then one line
for each chain and one for each element:

::

   chain 6 scan_in[6] scan_out[6] 1759 1 core reg inverted
   ...
   6 1691 flop u_descriptor_table.decide_data[46]$_DFF_P_ core inverted true
   6 1692 lockup scan_lockup_6_1692 core-reg - -
   6 1692 flop u_csr.csr_rdata[22]$_DFFE_PP_ reg true inverted

======================  ================================================================
Field                   Content
======================  ================================================================
Chain line              the word ``chain``, the chain, its scan input and output pins,
                        its flops, its lockup latches, the clock tree of its first and
                        of its last flop, and ``scan_out`` against ``scan_in`` after as
                        many shifts as flops (``true`` or ``inverted``)
Element line            chain, position, kind (``flop`` or ``lockup``), instance name
                        as in the netlist without its escape, clock tree (``core``,
                        ``reg``, or ``core-reg`` for a latch), load and unload polarity
Load                    the bit that the flop holds against the bit shifted in at
                        ``scan_in``
Unload                  the bit that comes out of ``scan_out`` against the bit that the
                        flop held
======================  ================================================================

The elements of a chain are listed in order from ``scan_in``. A lockup
latch has the position of the flop behind it and no polarity, since it holds
no bit of the pattern.

JTAG TAP
--------

The TAP has the standard state machine and a 4-bit instruction register,
which captures ``0001``. ``trst_n`` and Test-Logic-Reset select IDCODE. Data
registers shift least significant bit first, ``tdi`` and ``tms`` are sampled
on the rising edge of ``tck``, and ``tdo`` changes on the falling edge. The
instruction and BIST_CTRL are written on the falling edge in Update-IR and
Update-DR.

Note that ``tdo`` is driven in every state. It carries the shifted bit in
Shift-IR and Shift-DR and is 0 elsewhere, and the block has no output enable
for it. Where the chip chains several TAPs or shares a ``tdo`` pad, the chip
must provide the high impedance that IEEE 1149.1 asks for outside the shift
states.

=============  ====  ======  ==============================================
Instruction    Code  Length  Register
=============  ====  ======  ==============================================
IDCODE         0001  32      device identification, read only
BIST_CTRL      1000  2       BIST start and clear, written at Update-DR
BIST_STATUS    1001  28      BIST results, captured at Capture-DR, read only
BYPASS         1111  1       captures 0; every other code selects it too
=============  ====  ======  ==============================================

The block has no boundary-scan register, so it implements neither EXTEST nor
SAMPLE/PRELOAD, which IEEE 1149.1 requires of a device's TAP for board test.
Their codes select BYPASS like every other unlisted code. Where the chip's
TAP must comply for board test, the chip provides those instructions and its
own boundary register.

IDCODE reads ``32'h15E0_1001``:

======  ======  ==================  ==========================================
Bits    Value   Field               Note
======  ======  ==================  ==========================================
31:28   1       version
27:12   5E01    part number
11:1    0       manufacturer        left 0 for the chip's JEDEC code
0       1       fixed 1
======  ======  ==================  ==========================================

Every instance on the chip reads the same IDCODE.

BIST_CTRL captures the levels that it holds and writes both bits on the
falling edge of ``tck`` in Update-DR:

=====  =======  ==============================================================
Bit    Name     Function
=====  =======  ==============================================================
0      start    1 runs BIST, on the rising edge as the core sees it, and holds
                the core in reset. 0 releases the core.
1      clear    1 clears done, the fail bits and the count
=====  =======  ==============================================================

``trst_n`` and Test-Logic-Reset clear both bits. If BIST is running, it then
stops and the core comes out of reset as after ``core_rst_n``.

BIST_STATUS has ``1 + NUM_MACROS + 16`` bits, 28 at four antennas. It passes
a two-flop synchronizer on ``tck``, so a capture shows the core's status of
two ``tck`` cycles before.

=======  ==========  =========================================================
Bit      Name        Content
=======  ==========  =========================================================
0        done        1 once the results are final
1        fail        ring of antenna 0, ``g_ring[0].u_ring_channel.u_sram.g_2048x39.u_macro``
2        fail        ring of antenna 1, ``g_ring[1].u_ring_channel.u_sram.g_2048x39.u_macro``
3        fail        ring of antenna 2, ``g_ring[2].u_ring_channel.u_sram.g_2048x39.u_macro``
4        fail        ring of antenna 3, ``g_ring[3].u_ring_channel.u_sram.g_2048x39.u_macro``
5        fail        descriptor table, ``u_descriptor_table.u_sram.g_128x64.u_macro``
6        fail        PRACH queue low half, ``u_queue_prach.u_low.g_256x64.u_macro``
7        fail        PRACH queue high half, ``u_queue_prach.u_high.g_256x64.u_macro``
8        fail        SRS queue low half, ``u_queue_srs.u_low.g_256x64.u_macro``
9        fail        SRS queue high half, ``u_queue_srs.u_high.g_256x64.u_macro``
10       fail        PUSCH queue low half, ``u_queue_pusch.u_low.g_256x64.u_macro``
11       fail        PUSCH queue high half, ``u_queue_pusch.u_high.g_256x64.u_macro``
27:12    count       core cycles from the start to the freeze of the results
=======  ==========  =========================================================

The rings are ``fakeram7_2048x39``, the descriptor table is
``fakeram7_128x64`` and the queue halves are ``fakeram_256x64`` macros. At
another antenna count the ring bits follow the antennas and the other bits
move up or down with them.

Memory BIST
-----------

BIST writes and reads every word of every macro with the six elements of
March C- over 2,048 addresses: up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0 and up r0. Each write puts the same value in every bit of the
word, so there is one pass with solid data. A smaller macro takes part
only at the addresses that it has. Each macro's comparator keeps its own fail
bit.

Before BIST
~~~~~~~~~~~

Run ``core_clk`` at 1.125 GHz and ``reg_clk`` at half that rate, hold
``test_mode`` and ``scan_en`` at 0, and release ``core_rst_n`` and
``reg_rst_n``. BIST first waits for the open transfers to end, so the FFT
engine, the PUSCH source and the MAC must be quiet or taking transfers. On a
tester, hold ``fe_rx_valid``, ``pu_tvalid``, ``cp_valid`` and
``td_valid``/``uf_valid`` at 0 and ``fe_tx_ready`` and ``eg_tready`` at 1.

Procedure
~~~~~~~~~

1. Hold ``trst_n`` low for at least one ``tck`` period with ``tms`` at 1,
   release it with ``tms`` still at 1, and go to Run-Test/Idle.
2. Shift ``0001`` into the instruction register and read IDCODE through
   Capture-DR, Shift-DR and Update-DR. The instruction register captures
   ``0001`` in Capture-IR.
3. Shift ``1000`` (BIST_CTRL) into the instruction register. Shift ``10``
   (clear 1, start 0) through Shift-DR and pass Update-DR, then shift ``01``
   (start 1) and pass Update-DR. BIST starts a few core cycles after the
   falling edge of ``tck`` in Update-DR, once start has passed the core's
   synchronizer.
4. Stay in Run-Test/Idle for at least 24.4 us, which is 1,223 ``tck`` cycles
   at 50 MHz. You may instead poll BIST_STATUS until done is 1.
5. Shift ``1001`` (BIST_STATUS) into the instruction register, capture in
   Capture-DR and shift the 28 bits out.
6. Shift ``1000`` again and write ``00`` (start 0) to release the core.

The results stay after the release. Only ``core_rst_n`` and clear 1 remove
them, and each new start clears them too.

With every port quiet at the start, BIST takes exactly 20,496 core cycles
from the start edge to the freeze of the results: 20,480 for the March and 16
for closing the ports, letting the reset settle and draining the compare
stages. The count field reads 20,496 on a good part, and done reads 1 about
18.2 us after the start. Open transfers at the start add their own length, up
to the limit of 24,999 cycles that the count must stay below. The 24.4 us
wait covers that limit with 10% margin.

What the ports do
~~~~~~~~~~~~~~~~~

When start rises, the block closes its ports in order. ``cp_ready`` falls.
``pu_tready`` stays high until the last beat of an open PUSCH packet, which is
discarded, and then falls. A frame in flight on ``fe_tx_*`` ends with
``fe_tx_last``, and ``fe_rx_ready`` stays high until every frame sent has come
back, with the bins discarded. A packet in flight on ``eg_*`` ends with
``eg_tlast``, and so does the next packet if egress chose it before the core
saw start, which it can do while ``eg_tready`` holds a beat of the one in
flight; no other packet starts. The core is then held in reset, and the
March runs.

While start stays 1, ``cp_ready``, ``pu_tready`` and ``fe_rx_ready`` are 0 and
``fe_tx_valid`` and ``eg_tvalid`` are 0, as in a core reset. The register port
keeps working, the counters read 0, and STATUS shows BIST running (bit 1),
done (bit 2) and failed (bit 3). When start returns to 0, the core leaves
reset as after ``core_rst_n``, with every queue, table and counter empty, and
its ports open within 8 core cycles.

Results of a good part
~~~~~~~~~~~~~~~~~~~~~~

A good part reads BIST_STATUS ``28'h501_0001``: done 1, no fail bit and a
count of 20,496 (``16'h5010``). A failing macro sets its fail bit and nothing
else, so the count and done stay as on a good part.

======================  =====================  ================================
Part                    BIST_STATUS            Fail bits 11:1
======================  =====================  ================================
good                    ``501_0001``           ``000_0000_0000``
descriptor table        ``501_0021``           ``000_0001_0000``
failing
======================  =====================  ================================

Final-netlist runs
~~~~~~~~~~~~~~~~~~

``make bist-netlist`` replays the SVF file below on the final netlist with
cell models that have no delay. It also replays a second SVF, written in the
same way for a descriptor table with bit 5 of its read data stuck at 1,
against a netlist whose ``fakeram7_128x64`` model has that fault. On the
final netlist of layout R17 the two runs gave:

===================  ==============  ==============  ==================  ======
Run                  Expected        Read            Fail bit set        Result
===================  ==============  ==============  ==================  ======
good                 ``501_0001``    ``501_0001``    none                pass
descriptor table,    ``501_0021``    ``501_0021``    bit 5, descriptor   pass
bit 5 stuck at 1                                     table
===================  ==============  ==============  ==================  ======

In both runs IDCODE read ``15E0_1001``, the two status reads matched and the
count read 20,496. Each run replayed 25 statements and matched all 8 of its
compares.

``make bist-netlist`` also runs ``make bist-each``:
one run for each of the eleven macros, with bit 5 of that instance's read
data stuck at 1 and an SVF that expects its fail bit alone. Each run passes
only if BIST_STATUS reads exactly that, so each bit of the map below is seen
in the final netlist, at its macro. On R17's final netlist all eleven runs
passed, each matching its 8 compares:

====  ======================================================  ==============
Bit   Macro instance stuck                                    BIST_STATUS
====  ======================================================  ==============
1     ``g_ring[0].u_ring_channel.u_sram.g_2048x39.u_macro``   ``501_0003``
2     ``g_ring[1].u_ring_channel.u_sram.g_2048x39.u_macro``   ``501_0005``
3     ``g_ring[2].u_ring_channel.u_sram.g_2048x39.u_macro``   ``501_0009``
4     ``g_ring[3].u_ring_channel.u_sram.g_2048x39.u_macro``   ``501_0011``
5     ``u_descriptor_table.u_sram.g_128x64.u_macro``          ``501_0021``
6     ``u_queue_prach.u_low.g_256x64.u_macro``                ``501_0041``
7     ``u_queue_prach.u_high.g_256x64.u_macro``               ``501_0081``
8     ``u_queue_srs.u_low.g_256x64.u_macro``                  ``501_0101``
9     ``u_queue_srs.u_high.g_256x64.u_macro``                 ``501_0201``
10    ``u_queue_pusch.u_low.g_256x64.u_macro``                ``501_0401``
11    ``u_queue_pusch.u_high.g_256x64.u_macro``               ``501_0801``
====  ======================================================  ==============

The earlier layouts and the runs that were made to fail on purpose are
recorded in *Gate-level simulations of the final netlist*.

Every whole sign-off also replays, on a copy of its build, the SVF
rewritten to expect the descriptor table's fail bit against the good
netlist, and the run must fail (NETLIST BIST FAIL). Likewise the scan flush
of a netlist copy with chain 5 broken at position 700 must fail (SCAN FLUSH
FAIL).

BIST sequence in SVF
--------------------

``make views`` writes ``spex_bist.svf`` with ``scripts/bist_svf.py``. The
script takes from the RTL the antenna count, the macro behind each fail bit
(following the ``bist_fail`` connections from the top down to each memory's
macro), and the positions of done, the fail bits and the count in
BIST_STATUS (following the TAP's capture back through its synchronizer and
the BIST controller's registers), and the TAP's IR length and capture value,
instruction codes, IDCODE and BIST_CTRL start and clear bits. It stops on
wiring that it cannot follow bit for bit and on a TAP item that it cannot
read, and fails unless the final netlist holds exactly the SRAM
instances that the fail bits name, each in the macro cell of the RTL. The file
runs the procedure above with a fixed wait, as follows:

==========================================  =============================================
Statements                                  Purpose
==========================================  =============================================
``TRST ON``, ``RUNTEST RESET 4 TCK``,       TAP reset with ``tms`` at 1 while ``trst_n``
``TRST OFF``, ``RUNTEST RESET 2 TCK``,      rises, then Run-Test/Idle
``STATE IDLE``
``SIR 4 TDI (1) TDO (1) MASK (F)``,         IDCODE, and the instruction register's
``SDR 32 ... TDO (15E01001)``               capture value
``SIR 4 TDI (8)``, ``SDR 2 TDI (2)``,       clear, then start
``SDR 2 TDI (1)``
``RUNTEST IDLE 1223 TCK 2.44E-05 SEC``      the wait, at least 24.4 us
``SIR 4 TDI (9)``, ``SDR 44`` with          BIST_STATUS with 16 ones behind it
``TDI (FFFFFFFFFFF)``,
``TDO (FFFF5010001)``,
``MASK (FFFFFFFFFFF)``
``SIR 4 TDI (8)``, ``SDR 2 TDI (0)``,       release, then the same read, which must
``RUNTEST IDLE 16 TCK``, second read        not have changed
==========================================  =============================================

Every SIR also checks the capture value ``0001``. The status read shifts 44
bits with ``tdi`` at 1. Its low 28 bits are BIST_STATUS, and the 16 ones that
follow come out only if the register has exactly 28 bits, since its top bit
(bit 15 of the count) is 0. The mask covers all 44 bits, count included,
because the count is exact when BIST starts with every port quiet. If your
program starts BIST with transfers open, write the file with
``scripts/bist_svf.py --mask-count``, which leaves the count out of the
compare.

The SVF sets no state of ``core_clk``, ``reg_clk``, the functional resets or
the functional ports, so the program must set them as in `Before BIST`_ before
the first statement. The file holds the fastest ``tck`` in a ``FREQUENCY``
statement (50 MHz). A slower ``tck`` only lengthens the wait. The wait's
minimum time keeps it valid at a faster ``tck`` too, where the tester
honours that field.

The netlist simulation replays this same file. The bench reads it with the
simulator's file functions and drives ``trst_n``, ``tms`` and ``tdi``
statement by statement, so the file that you receive is the one that was
simulated. The bench knows ``TRST``, ``STATE``, ``RUNTEST``, ``SIR``, ``SDR``,
``ENDIR``, ``ENDDR``, ``FREQUENCY`` and zero header and trailer statements,
with Run-Test/Idle and Test-Logic-Reset as stable states, and fails on any
other statement. A tester's SVF reader may take more than that.
