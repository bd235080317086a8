Eucryptite-SPEX specification
=============================

``spex`` is the PRACH and SRS uplink extractor-packetizer of the radio unit
chip. The chip contains four of these blocks, and each serves four receive
antennas of a 100 MHz carrier at 30 kHz subcarrier spacing. The block is flat,
in ASAP7 at 1.125 GHz, with about 115,000 cells and eleven SRAM macros at
four antennas, and it carries full scan, memory BIST and a JTAG TAP for
production test.

Time-domain IQ for the antennas arrives interleaved on ``td_*``. A shared
mixer moves the format 0 PRACH band to DC, and a decimation chain for each
antenna divides the rate by 64 and writes the result into that antenna's ring.
For each PRACH occasion the ring reader skips the cyclic prefix, tapers the
ends of the 1,536-sample sequence and sends it to the chip's PRACH FFT engine
on ``fe_tx_*``. Of the bins that come back on ``fe_rx_*``, the 839 sequence
bins are compressed by lane 0 and framed into one PRACH packet for each
antenna. Sounding REs are picked out of the main uplink FFT's stream on
``uf_*`` by PRB range and RE mask, compressed by lane 1 and framed into SRS
packets. PUSCH packets arrive complete on ``pu_*``. Each kind waits in its own
queue, and egress sends them to the fronthaul MAC on ``eg_*`` in order of least
slack, each inside its transmit window.

Section descriptors from the C-plane parser on ``cp_*`` say which occasions
and symbols to take. An AXI4-Lite port on ``reg_clk``, at half the core clock,
sets the NCO, offsets, windows and flow IDs. Everything that is seen at the
ports and registers is defined in the *Eucryptite-SPEX interface* document,
and the arithmetic is defined in `Signal processing`_ below.

The size is set by the parameter ``NUM_ANTENNAS``, 2 to 6, whose default is
4, the antenna count of the chip plan. Each antenna adds a ring, a decimation
chain and its entries in the register tables, about 8,000 cells on a base of
about 82,000 that does not depend on the count. Trial synthesis gives 114,653
cells at four antennas and 98,463 at two.

The plan first estimated the block at 49,000 instances and was to take the
antenna count nearest that figure. No count comes near it, and at two
antennas the block served half the chip's antennas and its BIST covered nine
macros instead of eleven. The planned size is therefore four antennas, eleven
macros and about 115,000 cells. The cell limit of 98,000 was locked at twice
the first estimate, and the size check's ceiling is 1.5 times that limit,
147,000 cells. The workload run reads the antenna count from the ID register
and prints it as ``FIGURE antennas``, and sign-off holds it to exactly 4 (goal
``bench_antennas``). The figures in this document are for four antennas
unless stated.

Units and pipeline
------------------

Data moves from west to east. Every unit runs on ``core_clk`` unless the table
says otherwise.

====================  ==========================================================  ================
Unit                  Function                                                    Macros
====================  ==========================================================  ================
``front_end``         Input registers, one NCO mixer shared by the interleaved
                      stream, a CIC and compensating FIR for each antenna,
                      rounding to 19 bits, parity, ring write requests
``ring_channel``      One for each antenna: macro wrapper, arbitration of write,  one 2048x39
                      read and BIST, read register, BIST comparator, test-mode
                      bypass of the read data
``ring_reader``       PRACH lookup at antenna 0's slot mark, cyclic prefix skip,
                      1,536 samples of each antenna in turn, taper, sign (-1)^n,
                      ``fe_tx_*``
``bin_selector``      ``fe_rx_*``, bins 349 to 1,187 and one zero RE, tags from
                      a FIFO of the frames sent, discard of beats with no frame
                      outstanding
``srs_extractor``     ``uf_*``, SRS lookup by the symbol's frame, subframe,
                      slot, antenna and symbol, whole PRBs of the range, REs
                      outside the mask set to zero, sections of at most 72 PRBs
``descriptor_table``  Parsing and checks of ``cp_*`` words, PRACH and SRS         one 128x64
                      lookups, expiry
``bfp_lane``          Two lanes of one RE a cycle, one exponent and 24 mantissas
                      of 9 bits for each PRB. Lane 0 takes PRACH bins, lane 1
                      SRS REs.
``framer``            eCPRI and O-RAN headers, a sequence ID for each flow
                      entry, 28-byte PRBs packed into 64-bit beats, lane 0
                      written into the PRACH queue and lane 1 into the SRS queue
``pusch_ingress``     ``pu_*``, eAxC and symbol mapped through PUSCH_MAP and
                      PUSCH_WINDOW, oversize and unmapped packets discarded
                      whole
``packet_queue``      Three store-and-forward queues on a 128-bit row, writes     two 256x64 each
                      and reads on alternate cycles, a packet descriptor FIFO in
                      flops (length, flow ID, window)
``egress_scheduler``  Prefetch FIFO for each queue, next-packet choice,
                      two-register output stage, ``eg_*``
``csr``               AXI4-Lite slave and register storage on ``reg_clk``
``tap``               IEEE 1149.1 TAP on ``tck``, BIST_CTRL and BIST_STATUS
``mbist``             March C- sequencer, broadcast to every macro, result
                      collection
``clock_reset``       Test clock muxes, reset synchronizers and distribution,
                      clock gate wrappers
====================  ==========================================================  ================

The PRACH path runs from ``front_end`` through the rings, ``ring_reader``, the
FFT engine outside the block, ``bin_selector``, lane 0 and ``framer`` to the
PRACH queue. The SRS path runs from ``srs_extractor`` through lane 1 and
``framer`` to the SRS queue, and the PUSCH path from ``pusch_ingress`` to its
queue. The three queues meet at ``egress_scheduler``. ``front_end`` takes a
sample in every cycle, so a testbench can fill the rings 2.3 times faster than
air.

The sign (-1)^n on the samples sent moves DC to bin 768, so the 839 bins of
the band return contiguous and in ascending frequency as bins 349 to 1,187
(768 - 419 and 768 + 419). The engine returns frames in natural bin order and
in the order sent, so no reordering buffer is needed.

Lane 0 can be stopped by the PRACH queue, and it then lowers ``fe_rx_ready``.
Lane 1 cannot stop the uplink FFT, so an SRS packet that finds its queue full
is dropped whole and counted.

Rates and sizes
---------------

===================  ==================================  ============================================
Quantity             Value                               Derivation
===================  ==================================  ============================================
Input rate           491.52 Msps, 0.437 samples a cycle  4 antennas at 122.88 Msps, over 1,125 MHz
Decimated rate       1.92 Msps an antenna, a ring write  122.88 Msps / 64
                     every 585.9 cycles
Format 0 occasion    198 + 1,536 + 186 = 1,920 samples,  cyclic prefix, sequence and guard of 3,168,
                     1 ms                                24,576 and 2,976 Ts (1/30.72 MHz), divided
                                                         by 16
Ring                 2,048 words, 1.067 ms               cyclic prefix and sequence take 1,734 words,
                                                         leaving 314
Occasion offset      PRACH_OFFSET at most 313            313 + 198 + 1,536 = 2,047, so the occasion
                                                         ends within one ring length of its slot mark
PRACH packet         70 PRBs, 1,978 bytes, 248 beats     839 bins and one zero RE are 840 REs,
                                                         70 x 28 + 18 = 1,978, last beat 2 bytes
Largest section      72 PRBs, 2,034 bytes, 255 beats     (2,048 - 18) / 28 = 72.5, rounded down
Largest packet       2,048 bytes, 256 beats, 128 rows    limit for PUSCH packets, which are not cut
Queue                256 rows of 128 bits, 4 KiB, one    two 256x64 side by side, a row holds two
                     beat a cycle each way               beats and each side has every second cycle
Lane 0, per antenna  1,600 cycles or less                1,536 bins at one a cycle, leaving 64 for
                                                         the frame gap, ring write cycles and
                                                         pipeline
Uplink FFT load      0.33 REs a cycle on average, one    14 symbols x 4 antennas x 3,276 REs in a
                     at most                             0.5 ms slot of 562,500 cycles
Time tick            16 cycles, 14.22 ns                 16-bit windows reach 65,535 ticks, 0.932 ms
BIST                 20,480 cycles plus overhead         March C- is 10 operations a word on 2,048
                                                         words
===================  ==================================  ============================================

A queue holds two of the largest packets, so one can leave while the next is
written. Lane 1 takes one RE a cycle, the peak rate of the uplink FFT.

Format 0 occasions last 1 ms, so at most one arrives each 1,125,000 cycles.
The four frames of an occasion take about 6,400 cycles to read, about 11 ring
writes. The oldest word of the occasion is overwritten 512 writes (300,000
cycles) after the newest is written, so RING_OVERRUN is only seen when the
FFT engine holds ``fe_tx_ready`` low for that long.

Lane throughput is measured as ``occasion_cycles``, the mean number of cycles
between the last PRACH queue writes of consecutive antennas within one
occasion, with an FFT engine model that returns one bin a cycle and with the
queue and the MAC never stalling. It measures the lane, not the air rate. A
mean taken across occasions would include the 1,125,000 cycles between them,
281,250 cycles an antenna, and could never meet 1,600. The workload run
prints the figure as ``FIGURE occasion_cycles``, and sign-off holds it to the
goal ``bench_occasion_cycles``.

Memories
--------

==================  ======================  =============  ==========  ==========
Instance            Macro                   Size (um)      Area (um2)  Count
==================  ======================  =============  ==========  ==========
Ring                ``fakeram7_2048x39``    20.33 x 166.6  3,387       4
Descriptor table    ``fakeram7_128x64``     16.72 x 21.6   361         1
Queue half          ``fakeram_256x64``      16.72 x 42.0   702         6
Total                                                      18,123      11
==================  ======================  =============  ==========  ==========

There is one ring for each antenna. Every macro is single port, with its pins
on one long edge on M4 and obstructions on M1 to M4. Each one is instantiated
only through ``sram_1p``, which also holds the register stage of the BIST
broadcast, the address range check, the comparator and the test-mode bypass
of the read data.

The PDK ships typical-corner views of these macros only. Their timing
therefore carries a 10% derate, and every timing, slack or power figure that
rests on a macro view is an estimate. Simulation uses the project's behavioral
models in ``sim/`` rather than the PDK's.

Clocks
------

============  ============  ==========================  ========================================
Clock         Period        Modes                       Relation
============  ============  ==========================  ========================================
``core_clk``  888.889 ps    func, bist                  main clock
``reg_clk``   1,777.778 ps  func, bist                  core clock divided by 2 outside the
                                                        block, rising edges aligned with every
                                                        second ``core_clk`` edge at the pins
``tck``       20 ns         all                         asynchronous
``test_clk``  5 ns          scan_shift, scan_capture    both trees in the scan modes
============  ============  ==========================  ========================================

``reg_clk`` comes from the chip's divider on its own pin, so the AXI4-Lite
port receives its clock at the boundary. Its tree and the core tree are
balanced to each other inside the block. Paths between the two are timed as
one synchronous pair, with no synchronizer. The tightest crossing is one core
period in either direction, so a crossing path is constrained like a core
path. Every signal from ``reg_clk`` to ``core_clk`` is a register level that
the core samples, and every event from ``core_clk`` to ``reg_clk`` is held for
at least two core cycles, so that a ``reg_clk`` edge always sees it.

The chip must hold the skew between the ``core_clk`` and ``reg_clk`` pins to
within ±20 ps. The block's constraints apply it in func and bist as source
latency on ``reg_clk``, early -20 ps and late +20 ps relative to ``core_clk``,
in addition to the clock uncertainty. A crossing path therefore loses up to
45 ps of setup time (20 + 25) and needs 28 ps of hold margin (20 + 8).

``tck`` runs at up to 50 MHz with no relation to the core. The only crossings
are the BIST_CTRL levels into the core and the BIST status back to the TAP,
each through a two-flop synchronizer (``sync_2ff``).

In the scan modes a clock mux (``clock_mux``) at the root of each tree selects
``test_clk`` under ``test_mode``. Both muxes sit in the south channel next to
the clock pins. The two trees stay separate, so a chain that passes from one
to the other goes through a lockup latch.

Clock gates are ICG cells behind ``clock_gate``, with ``scan_en`` as their
test enable, so every gated flop shifts. Because the resets are synchronous,
the enable of a gate must be forced on while the reset of its flops is
asserted, or those flops are never cleared.

Resets
------

ASAP7 scan flops have no asynchronous reset, so every functional flop has a
synchronous reset or none. ``core_rst_n`` and ``reg_rst_n`` are asynchronous
at their pins. Each is synchronized by a two-flop synchronizer in its own
domain. The core reset then passes a root register, which also applies the
BIST hold, and both are distributed through a register in each unit, so that
the reset nets meet timing. The TAP uses ``trst_n`` asynchronously, in flops
that are not scanned.

Each reset may be asserted alone at any time, and the other domains keep
working.

==============  ============================================  ======================================
Reset           While asserted                                Rest of the block
==============  ============================================  ======================================
``core_rst_n``  Every core unit is cleared and the core       Registers keep their values and can be
                ports close. Samples on ``td_*`` and          read and written. Counters read zero,
                ``uf_*`` are ignored, and a packet on         and STATUS shows the reset.
                ``eg_*`` ends without ``eg_tlast``.
``reg_rst_n``   The AXI4-Lite port closes and every register  The core keeps running on the
                returns to its default.                       defaults, so packets built then carry
                                                              default flow IDs and windows.
``trst_n``      The TAP goes to Test-Logic-Reset with IDCODE  A running BIST stops and the core
                selected, and BIST_CTRL is cleared.           leaves reset as after ``core_rst_n``.
                                                              A finished BIST is not started again.
==============  ============================================  ======================================

Because a core reset cuts packets in flight, the FFT engine, the PUSCH source
and the MAC's ingress must be reset with ``core_rst_n``.

The minimum lengths cover the synchronizer, the distribution register, the
clear of the handshake outputs and the flush of pipelines whose data
registers have no reset. Such a pipeline takes idle values from the stage
before it while reset is held, so the RTL must keep every run of stages
without reset to 8 or fewer.

===============================================  ==============  ==============
Step                                             ``core_rst_n``  ``reg_rst_n``
===============================================  ==============  ==============
Pin seen at a clock edge, one edge lost to       1               1
metastability
Two-flop synchronizer                            2               2
Root register, which also applies the BIST hold  1
Distribution register in each unit               1               1
Reset flops cleared, ready and valid outputs     1               1
low
Pipelines without reset flushed                  8
Register defaults seen by the core                               1
Sum                                              14              6
Minimum length                                   16              8
===============================================  ==============  ==============

The figures count cycles of the reset's own clock. The register defaults
reach the core within two core cycles, one ``reg_clk`` cycle.

``trst_n`` clears the TAP's flops directly, so its length only has to exceed
their minimum pulse width. The minimum of one ``tck`` period (20 ns) suits a
tester that drives it on its ``tck`` timing. BIST_CTRL stays cleared after the
release, and the core sees start fall within three core cycles of ``trst_n``
falling.

On release a reset takes the same path through capture, synchronizer and
registers. The core ports open at most 6 core cycles after
``core_rst_n`` rises and the register port 4 ``reg_clk`` cycles after
``reg_rst_n`` rises, within the limits in the interface document's section
*Resets*.

Modes
-----

================  ========================================  ========================================
Mode              Clocks                                    Held by case analysis
================  ========================================  ========================================
``func``          ``core_clk``, ``reg_clk``, ``tck``        ``test_mode`` 0, ``scan_en`` 0, macro
                                                            inputs on the functional side
``bist``          ``core_clk``, ``reg_clk``, ``tck``        ``test_mode`` 0, ``scan_en`` 0
``scan_shift``    ``test_clk`` on both trees, ``tck``       ``test_mode`` 1, ``scan_en`` 1
``scan_capture``  ``test_clk`` on both trees, ``tck``       ``test_mode`` 1
================  ========================================  ========================================

The BIST mode leaves the macro input select free, since BIST raises it at the
core clock in the cycle before the first March write. The capture mode leaves
``scan_en`` free, so that its fall before the capture edge and its rise
before the next shift edge are timed from the tester's 2.5 ns input budget
through its whole tree, together with the capture and shift paths.

Capture runs at the shift rate, so the scan test is a stuck-at test. Every
mode is closed at SS (0.63 V, 100 C) for setup and hold and at FF for hold,
with 25 ps of setup and 8 ps of hold uncertainty and 5% OCV. Signals are
routed on M1 to M7, and at most 28% of the cells may be SLVT.

Packets
-------

Every packet is an eCPRI U-plane message with 18 header bytes (eCPRI common
header 8, O-RAN application header 4, section header with udCompHdr 6). Each
PRB is 28 bytes, an exponent byte and 24 mantissas of 9 bits. The interface
document gives the byte layout, the compression and the sequence IDs in its
section *Packet format*.

The block makes one PRACH packet for each antenna of each occasion. An SRS
descriptor's PRB range is cut into sections of at most 72 PRBs from its start,
one packet each, so that every packet fits in 2,048 bytes. A full carrier of
273 PRBs gives sections of 72, 72, 72 and 57 PRBs. The largest is
72 x 28 + 18 = 2,034 bytes, against 7,662 bytes for the whole range in one
packet, which no queue could hold.

SRS descriptors carry a 12-bit RE mask. UEs that sound the same PRBs on
different combs or comb offsets share one descriptor, so each PRB is sent once
and lane 1 needs no more than one RE a cycle. Any other second SRS descriptor
for the same antenna, symbol and slot is rejected and counted.

The uplink FFT returns symbol 13 of slot n after slot n+1 has started on
``td_*``. The SRS lookup, the packet header and the transmit window therefore
use the slot that comes with the symbol on ``uf_frame``, ``uf_subframe`` and
``uf_slot``. In the same way ``td_frame``, ``td_subframe`` and ``td_slot``
come with ``td_slot_start``, so that the ring reader can match PRACH
descriptors to slots.

PUSCH packets are forwarded unchanged, up to 2,048 bytes.

Egress
------

A packet becomes a candidate when its last beat is in its queue, at time T,
and it may start while ``T + open <= now <= T + close``, in ticks of 16
cycles. Its ``open`` and ``close`` come from the window register of its kind
as it stands when the packet is begun (the header of a PRACH or SRS packet,
the symbol of a PUSCH packet), which the interface document gives exactly. In every
cycle the head of each queue is a candidate, and the scheduler starts the
eligible candidate with the least slack (``T + close - now``).

The scheduling rules are:

- The window bounds the cycle in which a packet is chosen, and a started
  packet always runs to ``eg_tlast``.
- A candidate that was not chosen and whose window has closed is discarded and
  counted. Eligibility and discard are judged from the same registered time.
- Egress never idles between packets. When the last beat of a packet is
  loaded into the output stage, the next chosen packet's first beat follows in
  the next cycle. A packet that becomes eligible later, while that last beat
  still waits in either output register for ``eg_tready``, is chosen during
  the wait and follows the last beat directly.

Of each cycle, 888.889 - 580 - 25 = 284 ps is left inside the block on
``eg_*`` before OCV. The port flops sit in one cluster on the east edge, and
every ``eg_*`` output comes straight from a flop. ``eg_tready`` drives only
the enables of the two output registers and the pop of the prefetch FIFOs,
through a separate buffer tree.

Each queue prefetches the beats of its head packets into a FIFO in the egress
strip, whether or not it is chosen, deep enough to cover its read latency at
one beat a cycle. A packet enters the descriptor FIFO only once it is fully
written, so it never runs dry once started. The SRS and PUSCH queues have
16 descriptor entries each, because their smallest packets take only a few
rows. A PRACH packet is 1,978 bytes, 124 of the 256 rows, so the PRACH queue
holds two whole packets and at most two wait to start. It has two descriptor
entries, and four length entries, because with the tail of the packet being
sent and the start of the one being written no more than four are ever
counted in it. The choice is made every cycle
from registered values. For each queue the candidate is the head packet, or
the packet behind it when that queue is sending, and its slack is kept as a
registered count. The choice is therefore three compares and a one-hot
select, registered in one cycle.

Production test
---------------

Scan
~~~~

Scan has 16 chains whose lengths differ by at most one flop. They are stitched
by placement after global placement, with ``scan_in`` and ``scan_out`` on the
south edge. A DLLx1 lockup latch is placed wherever a chain passes between the
core and register-port trees. The TAP's flops and the lockup latches are not
scanned, and no chain ends on the first stage of a synchronizer. In test mode
each macro's read data is replaced by its last write data, so no unknown value
from a macro reaches a scan flop.

BIST
~~~~

BIST runs March C- on all eleven macros at once. ``mbist`` broadcasts the
operation, address and data background, which are registered next to each
macro, and each macro's comparator keeps its own fail flag. The data
background is all zeros or all ones across the word.

=======  =============  ==========  ==============
Element  Address order  Operations  Cycles a word
=======  =============  ==========  ==============
M0       up             w0          1
M1       up             r0, w1      2
M2       up             r1, w0      2
M3       down           r0, w1      2
M4       down           r1, w0      2
M5       up             r0          1
=======  =============  ==========  ==============

The sweep is 2,048 addresses, so the March takes 10 x 2,048 = 20,480 cycles,
leaving 4,519 of the 24,999 cycles allowed for the start synchronizer, the
closing of the ports, the broadcast and compare stages and the freeze. The
cycle count runs from the start edge, so it includes the time that the
neighbours take to finish their transfers, which is a few cycles with the
ports idle. A smaller macro and its
comparator are enabled only while the broadcast address bits above its depth
are zero, so no row is visited twice in one element. The BIST run prints its
length as ``FIGURE bist_cycles`` for the goal ``bench_bist_cycles``.

BIST acts as a core reset. Start is a level in BIST_CTRL, cleared by
``trst_n``, and BIST starts on its rising edge as seen by the core. The edge
detector's history flop follows the synchronized level while the core is in
reset, so the end of a reset never looks like an edge. On start the block
closes its ports in this order:

1. ``cp_ready`` falls. ``pu_tready`` stays high until ``pu_tlast`` of an open
   PUSCH packet, whose remaining beats are discarded, and then falls.
2. A frame on ``fe_tx_*`` runs to ``fe_tx_last``. ``fe_rx_ready`` stays high,
   and returned bins are discarded, until every frame sent has come back,
   because a streaming FFT engine stops its input while its output is blocked.
3. A packet on ``eg_*`` runs to ``eg_tlast``, and so does the next packet if
   egress chose it before the core saw start. Start stops only new choices:
   a chosen packet is already the one being sent, and its first beat may
   wait behind a held beat of the packet before it for as long as
   ``eg_tready`` stays low. No other packet starts.
4. The core is held in reset and the March runs.

The fail flags and cycle count freeze once the compare pipeline has drained,
and done rises at least one core cycle later. Done is therefore the last
status bit to change, and a poll never sees done with a stale result. The core
stays in reset until start is cleared.

TAP
~~~

===============  ======  ==================================================
Instruction      Code    Use
===============  ======  ==================================================
IDCODE           0001    selected after reset, identifies the block
BIST_CTRL        1000    start and clear BIST
BIST_STATUS      1001    done, one fail bit for each macro, cycle count
BYPASS           1111    also selected by every unlisted code
===============  ======  ==================================================

The interface document gives the register bits in its section *JTAG TAP*.

Floorplan
---------

The core is sized for 54% utilization around the cells, taps and macros, and
the cell area is taken from the synthesized netlist. Scan swap, repair, the
clock tree and hold buffers then add to it, so the synthesized area is
multiplied by the growth that a final layout has shown: at four antennas the
cells grew from 17,145 um2 after synthesis to 21,073 um2 in routed layout R5,
a factor of 1.23. Because the floorplan run reads the area
from the netlist that it is given, the outline follows the antenna count and
any later change to the RTL. Utilization counts cells, taps and macros over
the core, as sign-off does. The core aims at an aspect of 1.09 and must stay
within 1.1:1.

The figures below are those of the floorplan run on the four-antenna netlist
N10.

==========================  ======================================  ===========================
Quantity                    Derivation                              Value
==========================  ======================================  ===========================
Cells after synthesis       netlist                                 16,511 um2
Cells after layout          16,511 x 1.23                           20,309 um2
Taps and end caps           a tap every 25 um of each row and end   534 um2
                            caps at the macros, estimated
Macros                      4 x 3,387 + 361 + 6 x 702               18,123 um2
Core area at 54%            (20,309 + 534 + 18,123) / 0.54          72,158 um2
Core                        rounded up to the 0.432 x 2.16 um grid  280.800 x 259.200 um,
                                                                    72,783 um2, aspect 1.083
Die                         core and 2.16 um on each side           285.120 x 263.520 um,
                                                                    75,135 um2
Utilization                 (20,309 + 283 + 18,123) / 72,783        53.2%
                            with the taps as placed
Ring row                    4 x 20.33, a 20.7 um channel and two    102.8 x 166.6 um
                            0.4 um gaps on the grid, by 166.6
North and south channels    259.2 - 166.6, on the row grid          47.2 and 45.4 um
Queue column                2 x 16.72 and a 14.4 um channel         47.8 um wide
==========================  ======================================  ===========================

The estimate counts more taps and end caps than the run places (283 um2),
and the core rounds up to the grid, so the outline lands at 53.2% rather
than 54%.
The die must stay within 77,000 um2 (goal ``die_area_um2``), about 2.5% above
this outline, which leaves room for the final cell area to differ from the
estimate.

At two antennas the outline was a die of 251.424 x 231.120 um (58,109 um2)
around a core of 247.104 x 226.800 um. It was sized with a fixed allowance of
1.25 on the synthesized cells, and its routed layout reached 52.6% (a growth
of 1.21). That outline is too small for four antennas.

Coordinates are from the core's south-west corner, which lies at (2.16, 2.16)
in the die. Each macro is placed by its south-west corner.

==================  ===========  ===================  ========
Macro               Orientation  x (um)               y (um)
==================  ===========  ===================  ========
Ring 0              R0           32.400               45.360
Ring 1              MY           53.136               45.360
Ring 2              R0           94.176               45.360
Ring 3              MY           114.912              45.360
Descriptor table    R0           174.528              0.000
PUSCH queue         MY           174.528 and 205.632  47.520
SRS queue           MY           174.528 and 205.632  118.800
PRACH queue         MY           174.528 and 205.632  187.920
==================  ===========  ===================  ========

A macro in R0 has its pins on its west edge, and one in MY on its east edge.
The high half of each queue is the west one of its pair. Its pins face a
14.4 um channel that the low half's back closes, and the low half's pins face
the egress strip.

==============  ===========================  ==========================================================
Region          Place (um)                   Contents
==============  ===========================  ==========================================================
West band       x 0 to 32.4                  ``td_*`` and ``uf_*`` input registers, mixer, decimation
                                             chains, ``srs_extractor``
Ring row        x 32.4 to 135.2,             ring 0 (pins west) and ring 1 (pins east) back to back, a
                y 45.4 to 212.0              20.7 um channel, ring 2 (pins west) and ring 3 (pins east)
                                             back to back
North channel   y 212.0 to 259.2             ``ring_reader``, taper, ``fe_tx_*`` registers
South channel   y 0 to 45.4                  ``csr``, ``tap``, ``mbist``, reset synchronizers, test
                                             clock muxes
East region     x 135.2 to 280.8             ``bin_selector`` and lane 0 at the north, lane 1 and
                                             ``framer`` in the middle, the queue column at x 174.5 to
                                             222.4 (PRACH north, SRS middle, PUSCH south, descriptor
                                             table at the south edge), egress strip of about 20 um
                                             along the east edge
==============  ===========================  ==========================================================

Pins follow the data flow. ``td_*`` and ``uf_*`` are on the west edge, and
``eg_*`` is on the east edge within 30 um of its centre. The FFT engine's
ports are on the north edge, ``fe_tx_*`` above the ring row and ``fe_rx_*``
above the east region. Every other port is on the south edge, with ``cp_*``
and ``pu_*`` under the east region and ``csr_*``, JTAG, scan, clocks and
resets under the ring row. Each chain's ``scan_in`` and ``scan_out`` pins sit
side by side in chain order. Pins are on M4 on the west and east edges and on
M5 on the north and south edges.

The rings form walls 167 um high with obstructions on M1 to M4. Signals cross
them east to west on M6, because M5 and M7 run north to south, or through the
north and south channels, with a register stage where a path is long. The
rings of a pair stand back to back, 0.4 um apart where their places round up
to the grid, and a halo is kept on every macro's pin side for pin access. Every channel beside a macro is at least 14 um wide, so
that its rows are long enough to take tap cells. The floorplan scripts find
the macros by query and place them from their count.

At five or six antennas the ring row (6 x 20.33 + 2 x 20 = 162 um wide at
six) takes most of the width, so the queue pairs move into a band along the
south edge to keep the outline within 1.1:1.

Power grid
----------

M1 and M2 carry the cell rails. M5, M6 and M7 carry straps over the whole
core, and each macro has its own denser M5 and M6 straps down to its M4 supply
pins. M8 and M9 are for power only. Bumps lie on a 50 um pitch for each rail,
with VDD and VSS offset by 25 um, which puts six by five VDD bumps and five
by five VSS bumps over the four-antenna core (280.8 / 50 and 259.2 / 50). Sign-off feeds each rail at its
bump centres on M9.

=============  ===========  ==============================  ==================
Layer          Width (um)   Pitch of a VDD-VSS pair (um)    Share of the layer
=============  ===========  ==============================  ==================
M5             0.216        5.4                             8%
M6             0.288        5.4                             11%
M7             0.544        6.25                            17%
M8, M9         1.6          10                              32%
M5 on macros   0.504        2.7                             37%
M6 on macros   0.288        5.4                             11%
=============  ===========  ==============================  ==================

The top straps set most of the drop. M8 and M9 have 0.4 ohm per square, so a
grid with one 1.6 um strap for each rail every 50 um spreads a bump's current
through about 12.5 ohm per square, and its drop was several times the limit.
At a 10 um pitch each rail has 16% of each top layer. The pitch divides the
bump pitch, and the 25 um offset is two and a half pitches, so every bump of
either rail lands on a strap of its own rail. The SRAMs draw three to six
times the logic's power density through M4 pins of 0.096 um, and their M5
straps are therefore the densest of the grid.

Static drop must stay at 3% or less at 1.25 times the peak workload. Static
drop is linear in load, so the limit is 3% / 1.25 = 2.4% at the workload's own
power. Each ring is counted at 3.0 mW and each other macro at 1.2 mW, which
gives 20.4 mW at four antennas.

The peak is a window of the workload run in which every antenna decimates,
lane 0 takes the 839 in-band bins of an occasion, lane 1 takes an SRS symbol
at one RE a cycle, and PUSCH keeps egress at one beat a cycle. The testbench
prints the window's start and end as ``FIGURE`` lines, and sign-off takes its
power over that window alone. Most of the workload is ring fill, so its mean
power is well below the peak. A drop of 2.4% at 70% of peak would be 4.3% at
1.25 times peak.

Signal processing
-----------------

This section defines the arithmetic exactly. The reference model in
``model/`` follows it bit for bit, and so must the RTL. The constant tables
(sine, FIR and taper) are generated by ``model/tables.py``, which writes
``rtl/spex_tables_pkg.sv``.

Mixer
~~~~~

Each antenna has a 32-bit phase ``p``. A sample on antenna ``a`` uses
``p = 0`` if ``td_slot_start`` is set with it, and the antenna's phase
otherwise. After the sample the antenna's phase is ``p + NCO_FREQ`` modulo
2^32. After core reset every phase is 0.

The angle index is ``k = p[31:22]``. The quarter-wave table is
``Q[j] = floor(32767 * sin(2 * pi * j / 1024) + 0.5)`` for ``j`` from 0 to
256. With ``q = k[9:8]`` and ``j = k[7:0]``, the sine is ``Q[j]``,
``Q[256 - j]``, ``-Q[j]`` and ``-Q[256 - j]`` for ``q`` of 0 to 3, and the
cosine is the sine of ``(k + 256) mod 1024``.

For input ``x = xi + j*xq`` (16-bit) the mixer computes, in exact integers,

- ``yi = (xi * c + xq * s + 16384) >>> 15``
- ``yq = (xq * c - xi * s + 16384) >>> 15``

where ``>>>`` is an arithmetic shift (toward minus infinity). Both results
fit 18 bits signed.

Decimation
~~~~~~~~~~

Each antenna has a phase counter ``n`` of 0 to 63. A sample with
``td_slot_start`` has ``n = 0``. Otherwise ``n`` is one more than that of the
antenna's previous sample, modulo 64. After core reset the first sample of an
antenna has ``n = 0``.

The CIC filter has three integrators and three combs, all modulo 2^30
(two's complement wrap). Each sample ``y`` (18-bit, from the mixer) updates
the integrators from their old values:

- ``i1 <- i1 + y``
- ``i2 <- i2 + i1``
- ``i3 <- i3 + i2``

where the right-hand sides use the values before this sample. After a sample
with ``n mod 16 = 15`` the comb takes ``v = i3`` (the new value) and computes

- ``c1 = v - v_prev``, ``c2 = c1 - c1_prev``, ``c3 = c2 - c2_prev``

where ``_prev`` are the values from the antenna's previous comb step. The CIC
output is ``s = (c3 + 2048) >>> 12``, taken as 18 bits signed.

The FIR has 24 taps ``h[0]`` to ``h[23]`` (16-bit signed, from
``model/tables.py``). After the CIC output of a sample with ``n = 63`` it
computes ``acc = sum(h[k] * s[m - k])`` over the antenna's last 24 CIC
outputs, ``s[m]`` being the newest and missing ones zero after core reset.
The output is ``r = (acc + 16384) >>> 15``, saturated to 19 bits signed
(-262,144 to 262,143), for I and Q alike.

Integrators, combs and FIR history belong to the antenna, start at zero after
core reset, and are never cleared by ``td_slot_start``.

Ring words
~~~~~~~~~~

Each FIR output is written to its antenna's ring as a 39-bit word: bits 18:0
hold I, bits 37:19 hold Q, and bit 38 is the even parity of bits 37:0 (the
word has an even number of ones). Each ring's write address starts at 0 after
core reset and goes up by one for every output, modulo 2,048.

The slot mark of antenna ``a`` is the ring address of the output of the
64-sample group that begins with that antenna's ``td_slot_start``. The marks
of one slot are those of the same ``td_frame``, ``td_subframe`` and
``td_slot``, and another antenna's may come before or after antenna 0's.

PRACH occasion
~~~~~~~~~~~~~~

When the slot mark of antenna 0 arrives, the block looks up the PRACH
descriptor of that slot. If there is one, the occasion's samples on antenna
``a`` are the 1,536 ring words from address
``slot_mark[a] + PRACH_OFFSET + 198`` (modulo 2,048) on. PRACH_OFFSET must be
313 or less. Antenna ``a``'s samples are read once all of them have been
written, and the antennas are sent in order 0, 1, and so on. Each antenna's
frame uses PRACH_OFFSET as it stands when that frame starts to be read, so
change it only while no occasion waits or is being sent.

Each word is checked for parity (RING_PARITY counts a mismatch; the word is
sent as read). Sample ``n`` (0 to 1,535) is then tapered and signed:

- the taper table ``w[k] = floor(32767 * (1 - cos(pi * (k + 0.5) / 16)) / 2 + 0.5)``
  for ``k`` of 0 to 15 scales sample ``n = k`` and sample ``n = 1535 - k`` by
  ``x' = (x * w[k] + 16384) >>> 15``, for I and Q; other samples are
  unchanged;
- samples with odd ``n`` are negated, and -262,144 becomes 262,143.

The result goes out on ``fe_tx_data`` with ``fe_tx_last`` on ``n = 1535``.
If the ring overwrites a sample of an occasion before it is read,
RING_OVERRUN counts the occasion and it is sent as read.

Bin selection
~~~~~~~~~~~~~

Of each returned frame, bins 349 to 1,187 (counted from 0 at the frame's
first beat) go to lane 0 in order, followed by one zero RE: 840 REs, 70 PRBs.
The packet takes its header from the occasion that the frame belongs to,
frames returning in the order sent. Beats returned with no frame outstanding
are taken and discarded up to ``fe_rx_last``.

SRS extraction
~~~~~~~~~~~~~~

REs of a symbol count from 0 at ``uf_sym_start``; RE ``r`` is RE ``r mod 12``
of PRB ``r / 12``. When a symbol starts, the block looks up the SRS descriptor
of its slot, antenna and symbol. REs of PRBs ``start_prb`` to
``start_prb + num_prb - 1`` go to lane 1, each as its 16-bit I and Q
sign-extended to 19 bits, or as zero where the descriptor's ``re_mask`` bit
for ``r mod 12`` is 0. Sections of 72 PRBs are cut from the start of the
range, so the last section holds the rest.

Compression
~~~~~~~~~~~

Both lanes compress each PRB of 12 REs as the interface document defines
(exponent 0 to 10, mantissas by arithmetic shift).
