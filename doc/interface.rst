Eucryptite-SPEX interface
=========================

This is what you see at the ports and registers of ``spex``. Every rule that a
testbench needs is given here once. The design behind it is described in the
specification.

Byte and bit order
------------------

Packets on ``pu_*`` and ``eg_*`` follow AXI4-Stream byte order: byte ``k`` of a
beat is ``tdata[8k+7:8k]``, and byte 0 is the first byte on the wire. Only the
last beat of a packet may have ``tkeep`` other than ``8'hFF``, and its kept bytes
are contiguous from byte 0. Multi-byte header fields are big-endian, as on the
wire.

IQ words on ``td_data`` and ``uf_data`` hold I in bits 15:0 and Q in bits 31:16,
both two's complement. IQ words on ``fe_tx_data`` and ``fe_rx_data`` hold I in
bits 18:0 and Q in bits 37:19.

Ports
-----

Every port is timed to the clock in its row. Inputs are sampled and outputs
change on the rising edge.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ======  ============  ==========================================
Port               Dir  Width   Clock         Function
=================  ===  ======  ============  ==========================================
``core_clk``       in   1                     core clock, 1.125 GHz
``reg_clk``        in   1                     register port clock, ``core_clk`` / 2,
                                              rising edges aligned with every second
                                              ``core_clk`` edge at the pins
``core_rst_n``     in   1       async         core reset, active low
``reg_rst_n``      in   1       async         register port reset, active low
``tck``            in   1                     JTAG clock, up to 50 MHz, asynchronous
``trst_n``         in   1       async         JTAG reset, active low
``tms``            in   1       ``tck``       sampled on the rising edge
``tdi``            in   1       ``tck``       sampled on the rising edge
``tdo``            out  1       ``tck``       changes on the falling edge
``test_clk``       in   1                     scan clock, up to 200 MHz
``test_mode``      in   1       static        1 in both scan modes, else 0
``scan_en``        in   1       ``test_clk``  1 to shift, 0 to capture
``scan_in``        in   16      ``test_clk``  chain inputs
``scan_out``       out  16      ``test_clk``  chain outputs
=================  ===  ======  ============  ==========================================

Time-domain IQ (west)
~~~~~~~~~~~~~~~~~~~~~

=================  ===  ======  ================================================
Port               Dir  Width   Function
=================  ===  ======  ================================================
``td_valid``       in   1       one sample this cycle
``td_data``        in   32      IQ sample
``td_ant``         in   3       antenna of the sample, below ``NUM_ANTENNAS``
``td_slot_start``  in   1       the sample is the first of a slot on its antenna
``td_frame``       in   8       frame number of the slot, read with
                                ``td_slot_start``
``td_subframe``    in   4       subframe number (0 to 9), read with
                                ``td_slot_start``
``td_slot``        in   1       slot in the subframe (0 or 1), read with
                                ``td_slot_start``
=================  ===  ======  ================================================

There is no ready. The block accepts a sample in every cycle, in any antenna
order. Samples with ``td_ant`` at or above ``NUM_ANTENNAS`` are ignored. The air
rate is 122.88 Msps an antenna, so four antennas together send 491.52 Msps,
0.437 samples a cycle, and a testbench may send samples up to 2.3 times faster
than air.

``td_slot_start`` must come with the first sample of every slot on every antenna
(61,440 samples a slot at 30 kHz spacing).

Uplink FFT (west)
~~~~~~~~~~~~~~~~~

=================  ===  ======  ================================================
Port               Dir  Width   Function
=================  ===  ======  ================================================
``uf_valid``       in   1       one resource element this cycle
``uf_data``        in   32      IQ value of the RE
``uf_ant``         in   3       antenna
``uf_sym_start``   in   1       the RE is RE 0 of PRB 0 of a symbol
``uf_symbol``      in   4       symbol in the slot, 0 to 13
``uf_frame``       in   8       frame of the symbol
``uf_subframe``    in   4       subframe of the symbol
``uf_slot``        in   1       slot of the symbol
=================  ===  ======  ================================================

There is no ready. A symbol of one antenna is 3,276 REs (273 PRBs) in
ascending order, starting with ``uf_sym_start``; ``uf_valid`` may be low
between REs. ``uf_ant``, ``uf_symbol``, ``uf_frame``, ``uf_subframe`` and
``uf_slot`` are read with ``uf_sym_start`` and must stay constant for the
symbol. The frame, subframe and slot are those of the symbol on the air, not
the slot that ``td_*`` is in when the RE arrives: the uplink FFT returns
symbol 13 of slot n after slot n+1 has started.

FFT engine (north)
~~~~~~~~~~~~~~~~~~

=================  ===  ======  ================================================
Port               Dir  Width   Function
=================  ===  ======  ================================================
``fe_tx_valid``    out  1       a sample is offered
``fe_tx_ready``    in   1       the engine takes it
``fe_tx_data``     out  38      IQ sample, 19-bit I and Q
``fe_tx_last``     out  1       sample 1,535 of the frame
``fe_rx_valid``    in   1       a bin is offered
``fe_rx_ready``    out  1       the block takes it
``fe_rx_data``     in   38      IQ bin, 19-bit I and Q
``fe_rx_last``     in   1       bin 1,535 of the frame
=================  ===  ======  ================================================

Each frame on ``fe_tx_*`` is the 1,536 samples of one antenna of one PRACH
occasion. The engine must return exactly one frame of 1,536 bins on
``fe_rx_*`` for each frame sent, in the order sent, in natural bin order.
``fe_rx_ready`` is low only while the PRACH queue is full, during reset, and
after BIST start as described below. The engine must be reset with
``core_rst_n``. Both follow the AXI4-Stream handshake: once valid is high, it,
the data and last stay until ready is high.

C-plane descriptors (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ======  ================================================
Port               Dir  Width   Function
=================  ===  ======  ================================================
``cp_valid``       in   1       a descriptor is offered
``cp_ready``       out  1       the block takes it
``cp_data``        in   64      section descriptor
=================  ===  ======  ================================================

PUSCH (south)
~~~~~~~~~~~~~

=================  ===  ======  ================================================
Port               Dir  Width   Function
=================  ===  ======  ================================================
``pu_tvalid``      in   1       AXI4-Stream valid
``pu_tready``      out  1       AXI4-Stream ready
``pu_tdata``       in   64      packet bytes
``pu_tkeep``       in   8       byte enables of the last beat
``pu_tlast``       in   1       last beat of the packet
=================  ===  ======  ================================================

Each packet is a complete eCPRI U-plane message with its eCPRI and O-RAN
headers, as defined under `Packet format`_. The source must be reset with
``core_rst_n``.

MAC egress (east)
~~~~~~~~~~~~~~~~~

=================  ===  ======  ================================================
Port               Dir  Width   Function
=================  ===  ======  ================================================
``eg_tvalid``      out  1       AXI4-Stream valid
``eg_tready``      in   1       AXI4-Stream ready
``eg_tdata``       out  64      packet bytes
``eg_tkeep``       out  8       byte enables
``eg_tlast``       out  1       last beat of the packet
``eg_tuser``       out  8       flow ID, constant for the whole packet
=================  ===  ======  ================================================

Every ``eg_*`` output comes straight from a register. Once a packet has started
it runs to ``eg_tlast`` with no gap other than those that ``eg_tready`` makes,
and the next packet may start in the cycle after ``eg_tlast``. The MAC's
ingress must be reset with ``core_rst_n``.

AXI4-Lite register port (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All on ``reg_clk``. The port has the AXI4-Lite channels without ``prot``.

=================  ===  ======  ================================================
Port               Dir  Width   Function
=================  ===  ======  ================================================
``csr_awvalid``    in   1       write address valid
``csr_awready``    out  1       write address ready
``csr_awaddr``     in   12      byte address, bits 1:0 ignored
``csr_wvalid``     in   1       write data valid
``csr_wready``     out  1       write data ready
``csr_wdata``      in   32      write data
``csr_wstrb``      in   4       byte strobes
``csr_bvalid``     out  1       write response valid
``csr_bready``     in   1       write response ready
``csr_bresp``      out  2       always OKAY
``csr_arvalid``    in   1       read address valid
``csr_arready``    out  1       read address ready
``csr_araddr``     in   12      byte address, bits 1:0 ignored
``csr_rvalid``     out  1       read data valid
``csr_rready``     in   1       read data ready
``csr_rdata``      out  32      read data
``csr_rresp``      out  2       always OKAY
=================  ===  ======  ================================================

The port takes one write and one read at a time. The address and data of a
write may come in either order or together. An address that is not in the map
reads as zero, and a write to it is ignored. Both respond OKAY.

Resets
------

Each reset is asynchronous at its pin and acts synchronously inside.

==============  ==========================  =================================
Reset           Minimum length              What it clears
==============  ==========================  =================================
``core_rst_n``  16 ``core_clk`` cycles      every unit on the core clock:
                                            queues, descriptor table, rings'
                                            pointers, sequence IDs, counters,
                                            BIST results
``reg_rst_n``   8 ``reg_clk`` cycles        the register port and every
                                            register to its default
``trst_n``      one ``tck`` period (20 ns)  the TAP, its instruction (IDCODE)
                                            and BIST_CTRL
==============  ==========================  =================================

Each reset may be asserted alone, at any time, and the others keep working.

- From at most 6 core cycles after ``core_rst_n`` falls until up to 8 after
  it rises, ``cp_ready``, ``pu_tready`` and ``fe_rx_ready`` are low and
  ``fe_tx_valid`` and ``eg_tvalid`` are low. Samples on ``td_*`` and ``uf_*``
  in that time are ignored. Register reads still work. Counters read zero.
- From at most 4 ``reg_clk`` cycles after ``reg_rst_n`` falls until up to 4
  after it rises, ``csr_awready``, ``csr_wready`` and ``csr_arready`` are low and
  ``csr_bvalid`` and ``csr_rvalid`` are low. The core keeps running, with every
  table at its default value.
- ``trst_n`` clears BIST_CTRL. If BIST is running, it stops, and the core
  comes out of reset as after ``core_rst_n``.

The first access after a reset's last cycle of delay is taken normally. A
transfer taken before the ports close is lost with the reset. A reset never makes a port take a transfer while the logic behind it is in
reset. A packet cut on ``eg_*`` by ``core_rst_n`` ends without ``eg_tlast``,
which is why the MAC's ingress is reset with it.

Section descriptors
-------------------

A descriptor is one 64-bit word on ``cp_data``.

=========  ===========  ==================================================
Bits       Field        Meaning
=========  ===========  ==================================================
63         type         0 for a PRACH occasion, 1 for SRS
62:55      frame        frame of the slot
54:51      subframe     0 to 9
50         slot         0 or 1
49:46      symbol       start symbol, 0 to 13
45:34      section      O-RAN section ID, copied into the packets
33:31      antenna      SRS: antenna. PRACH: 0
30:22      start_prb    SRS: first PRB, 0 to 272. PRACH: 0
21:13      num_prb      SRS: PRBs, 1 to 273. PRACH: 0
12:1       re_mask      SRS: REs of each PRB to keep, bit k for RE k.
                        PRACH: 0
0          (reserved)   0
=========  ===========  ==================================================

A PRACH descriptor names a format 0 occasion that starts at its slot, on
every antenna. An SRS descriptor names the REs of one symbol on one antenna.
The ``re_mask`` covers every UE that sounds those PRBs: two UEs on comb 2 with
offsets 0 and 1 share one descriptor with mask ``12'hFFF``, and comb 4 offset 1
alone is ``12'h222``.

``cp_ready`` is low during reset, after BIST start, and in any cycle in which
a lookup uses the table's memory. A descriptor taken in cycle t is seen by
every lookup that starts in cycle t+4 or later; a lookup that starts earlier
may or may not see it.

A descriptor is rejected, and DESC_REJECT counts it, when:

- a field is out of range (symbol above 13 or a reserved bit set, and for
  SRS an antenna at or above ``NUM_ANTENNAS``, ``num_prb`` of 0,
  ``start_prb + num_prb`` above 273 or a ``re_mask`` of 0);
- the table already holds one of the same type, slot and, for SRS, antenna
  and symbol (one SRS descriptor for each antenna and symbol, and one PRACH
  occasion for each slot);
- the table is full (128 descriptors).

A PRACH descriptor's antenna, start_prb, num_prb and re_mask are not checked.
A subframe above 9 is not checked and must not be sent.

A descriptor is used once. A PRACH descriptor is used when the slot mark of
its slot arrives on ``td_*``, and an SRS descriptor when its symbol starts on
``uf_*`` on its antenna. A descriptor that is still unused two slots after its
own slot, as counted on whichever of ``td_*`` and ``uf_*`` has reached the
later slot, is removed and counted in DESC_EXPIRED. No descriptor expires
before a slot has arrived on either port since the last core reset or BIST.

Packet format
-------------

Every packet, in and out, has these headers (18 bytes) ahead of its PRBs.

======  ======  ==========================================================
Bytes   Field   Value
======  ======  ==========================================================
0       eCPRI   revision 1 and no concatenation: ``8'h10``
1       eCPRI   message type 0, IQ data
2-3     eCPRI   payload size: bytes after byte 3
4-5     eCPRI   PC_ID, the eAxC ID
6       eCPRI   sequence ID
7       eCPRI   E bit 1, subsequence 0: ``8'h80``
8       O-RAN   data direction 0 (uplink), payload version 1, filter index
                (PRACH 1, SRS 0): ``{1'b0, 3'd1, filter[3:0]}``
9       O-RAN   frame ID
10-11   O-RAN   subframe (4 bits), slot (6 bits), start symbol (6 bits)
12-15   O-RAN   section ID (12), rb 0, symInc 0, start PRB (10), PRBs (8)
16      O-RAN   udCompHdr: 9-bit mantissas, block floating point: ``8'h91``
17      O-RAN   reserved, 0
======  ======  ==========================================================

Each PRB is 28 bytes: a udCompParam byte holding the exponent (``{4'b0,
exponent}``) and 27 bytes that hold I0, Q0, I1, Q1 to I11, Q11 as 9-bit
mantissas, packed from the most significant bit down.

The compression of one PRB is exactly:

- each of the 24 values is a 19-bit signed number (SRS values are the 16-bit
  input sign-extended);
- the exponent is the least e from 0 to 10 for which every value shifted
  right arithmetically by e lies within -256 to 255;
- each mantissa is the value shifted right arithmetically by e (rounding
  toward minus infinity), in 9 bits.

PRACH packets
~~~~~~~~~~~~~

One packet for each antenna of each occasion, in antenna order: 70 PRBs
(start PRB 0), the 839 bins 349 to 1,187 of the returned frame and one zero
RE, 1,978 bytes or 248 beats. The eAxC and flow ID come from PRACH_FLOW of the
antenna. Frame, subframe, slot, symbol and section ID come from the
descriptor.

SRS packets
~~~~~~~~~~~

For an SRS descriptor, the block keeps the whole PRBs from ``start_prb`` to
``start_prb + num_prb - 1`` of the symbol and sets every RE whose
``re_mask`` bit is 0 to zero. The PRBs are sent as sections of at most 72
PRBs, one packet each, in order: 273 PRBs give packets of 72, 72, 72 and 57
PRBs, with start PRBs 0, 72, 144 and 216 after ``start_prb``. The eAxC and
flow ID come from SRS_FLOW of the antenna.

Sequence IDs
~~~~~~~~~~~~

Each PRACH_FLOW and SRS_FLOW entry has its own 8-bit sequence ID, zero after
core reset, which goes up by one with each packet that the block starts on
that entry, dropped packets included. A gap therefore shows the receiver a
loss. PUSCH packets keep the sequence ID that they came with.

PUSCH packets
~~~~~~~~~~~~~

The block reads the eAxC (bytes 4-5) and symbol (byte 11, bits 5:0) of each
packet on ``pu_*`` and forwards the packet unchanged. The eAxC is looked up
in PUSCH_MAP. A packet is discarded whole, with ``pu_tready`` kept high, and
counted when:

- it is longer than 2,048 bytes (PUSCH_OVERSIZE);
- no valid PUSCH_MAP entry has its eAxC, or its symbol is above 13
  (PUSCH_UNMAPPED);
- the PUSCH queue is full when one of its beats is written (PUSCH_DROP).

A packet that meets more than one rule is counted once: in PUSCH_UNMAPPED if
it is unmapped, else in PUSCH_OVERSIZE, else in PUSCH_DROP.

Where two PUSCH_MAP entries hold the same eAxC, the lower entry is used.

Queues and the transmit window
------------------------------

Packets wait in three queues: PRACH, SRS and PUSCH. Each holds 4 KiB (256
rows of two beats). The SRS and PUSCH queues hold at most 16 packets, and the
PRACH queue four, since its rows hold only two whole PRACH packets. A queue is
full when a beat finds no free row or a packet's last beat finds its packet
limit reached. A packet becomes a candidate for egress when its last beat is
in the queue, at time T, and it may start when ``T + open <= now <= T +
close``. T is at most 8 core cycles after ``pu_tlast`` is taken for a PUSCH
packet, and at most 48 after the packet's last bin or RE is taken for PRACH
and SRS. Time counts in ticks of 16 core cycles (14.2 ns) on a 16-bit counter
that wraps, and times are compared modulo 2^16, so ``close`` must be at most
32,767 ticks (0.466 ms) and ``open`` at most ``close``.

The block takes ``open`` and ``close`` earlier than T, from the window
register of the packet's kind as it stands when the packet is begun:

=======  ======================  ================================================
Kind     Register                Taken when
=======  ======================  ================================================
PRACH    PRACH_WINDOW            the packet's header is built, about 5 cycles
                                 after bin 360, the last bin of its first PRB,
                                 is taken on ``fe_rx_*``
SRS      SRS_WINDOW              the packet's header is built, about 18 cycles
                                 after the last RE of its first PRB is taken on
                                 ``uf_*``
PUSCH    PUSCH_WINDOW of the     the packet's symbol is read, one cycle after its
         packet's symbol         second beat (bytes 8 to 15) is taken on ``pu_*``
=======  ======================  ================================================

A write that takes effect before that point reaches the packet, and a later
one reaches only the packets begun after it, even while the packet's last
beat is still to come. To set the window of a packet, write the register
before bin 349 of its frame (PRACH), before the first RE of its first PRB
(SRS) or before its second beat (PUSCH).

In every cycle the head packet of each queue is a candidate. A candidate whose
window is open is eligible. Egress starts the eligible candidate with the least
slack (``T + close - now``); where slacks are equal, PRACH goes before SRS and
SRS before PUSCH. A candidate whose window has closed without being started is
discarded and counted (EG_DISCARD_PRACH, _SRS, _PUSCH). It is discarded once
no packet of its queue is being sent or chosen. The window bounds the cycle in
which the packet is chosen: when the last beat of the packet before it is
loaded into the output stage, or in any later cycle while no packet is being
sent, whether or not that last beat has left the block. Its first beat then
passes the two output registers, later while ``eg_tready`` is low, and the
packet is sent even if its window closes meanwhile. ``eg_tvalid`` never stays low while an eligible packet waits
and ``eg_tready`` is high, other than in the first 12 cycles after its last
beat is written, and in the 12 cycles after a discard.

The PRACH queue is never dropped from: when it is full, ``fe_rx_ready`` falls.
The SRS queue cannot stop the uplink FFT, so an SRS packet that finds it full is
dropped whole and counted in SRS_DROP.

Writes and reads of one queue take alternate cycles on a 128-bit row, so
each side moves one beat a cycle and the order between them is fixed by the
block.

Registers
---------

Addresses are byte offsets. Unlisted bits read zero. ``a`` runs over the
antennas, ``i`` over 16 map entries and ``s`` over 14 symbols.

==========  ===================  ====  =======  ===========================================
Offset      Name                 Type  Reset    Fields
==========  ===================  ====  =======  ===========================================
0x000       ID                   RO    see      31:16 ``16'h5350``, 15:8 version 1,
                                                7:0 ``NUM_ANTENNAS``, so
                                                ``32'h5350_0104`` at four antennas
0x004       NCO_FREQ             RW    0        31:0 phase step a sample, 2^32 a turn
0x008       PRACH_OFFSET         RW    0        10:0 decimated samples from the slot mark
                                                to the start of the occasion's CP,
                                                read as each antenna's frame starts
0x00C       PRACH_WINDOW         RW    see      15:0 open, 31:16 close, in ticks;
                                                reset ``32'h7FFF_0000``
0x010       SRS_WINDOW           RW    see      as PRACH_WINDOW
0x020+4a    PRACH_FLOW[a]        RW    0        15:0 eAxC, 23:16 flow ID
0x040+4a    SRS_FLOW[a]          RW    0        15:0 eAxC, 23:16 flow ID
0x060+4i    PUSCH_MAP[i]         RW    0        15:0 eAxC, 23:16 flow ID, 31 valid
0x0A0+4s    PUSCH_WINDOW[s]      RW    see      as PRACH_WINDOW
0x100       DESC_REJECT          RC    0        15:0 count
0x104       DESC_EXPIRED         RC    0        15:0 count
0x108       SRS_DROP             RC    0        15:0 count
0x10C       PUSCH_OVERSIZE       RC    0        15:0 count
0x110       PUSCH_UNMAPPED       RC    0        15:0 count
0x114       PUSCH_DROP           RC    0        15:0 count
0x118       EG_DISCARD_PRACH     RC    0        15:0 count
0x11C       EG_DISCARD_SRS       RC    0        15:0 count
0x120       EG_DISCARD_PUSCH     RC    0        15:0 count
0x124       RING_PARITY          RC    0        15:0 count of ring words read with bad
                                                parity
0x128       RING_OVERRUN         RC    0        15:0 occasions whose samples were
                                                overwritten before they were read
0x12C       PACKETS_SENT         RC    0        15:0 packets completed on ``eg_*``
0x130       STATUS               RO    0        0 core in reset, 1 BIST running,
                                                2 BIST done, 3 BIST failed
==========  ===================  ====  =======  ===========================================

RW registers take byte strobes. The counters (RC) hold at ``16'hFFFF``; any
write clears one. A clear and a count in the same core cycle leave zero, so
that event is lost. Counters come from the core clock and read zero while the
core is in reset, BIST included. STATUS reads at all times.

A table write takes effect within two core cycles of its ``reg_clk`` edge. A
packet whose header is built in that time may carry the old or the new value,
so change a flow's entry only while that flow is idle.

Where requests meet
-------------------

==============================  ===============================================
Requests                        Outcome
==============================  ===============================================
Descriptor write and lookup     The lookup goes first; ``cp_ready`` is low for
                                that cycle. See the visibility rule above.
Two lookups (PRACH and SRS)     Served one after the other, SRS first; the
                                order is not visible at the ports.
Register write and a table      The core sees the old value up to the write's
being read by the core          ``reg_clk`` edge and the new one from two core
                                cycles after it; in between, either.
Counter clear and count         The clear wins; the count is lost.
Ring write and ring read        The write goes first, the read waits one
                                cycle. Neither is lost.
Ring access and BIST            BIST runs only with the functional logic in
                                reset; there is no overlap.
Queue write and read            Fixed alternate cycles; both proceed.
Two eligible packets            Least slack, then PRACH, SRS, PUSCH.
BIST start and open transfers   See `BIST through the TAP`_.
==============================  ===============================================

JTAG TAP
--------

The TAP follows IEEE 1149.1: the standard state machine, a 4-bit instruction
register that captures ``4'b0001``, IDCODE after reset, and ``tdo`` updated on
the falling edge of ``tck``. In Shift-IR and Shift-DR it carries the register's
bit 0, and in every other state it is 0. The block has no output enable for
``tdo``, so the chip's TDO pad or TAP chain must give the high-impedance state
that IEEE 1149.1 asks for at the chip's pin. Data registers shift least
significant bit first.

============  =====  ======  =====================================================
Instruction   Code   Length  Register
============  =====  ======  =====================================================
IDCODE        0001   32      ``32'h15E0_1001``: version 1, part ``16'h5E01``,
                             manufacturer field 0 for the chip to set, bit 0 1
BIST_CTRL     1000   2       bit 0 start, bit 1 clear. Update-DR writes both.
BIST_STATUS   1001   28      captured at Capture-DR, read only
BYPASS        1111   1       any other code selects BYPASS too
============  =====  ======  =====================================================

BIST_STATUS is ``1 + NUM_MACROS + 16`` bits, from bit 0: done, one fail bit
for each macro, and the 16-bit cycle count. ``NUM_MACROS`` is
``NUM_ANTENNAS + 7``, and the length in the table above is that of four
antennas, with eleven fail bits. The fail bits run over the rings in antenna
order, the descriptor table, then the PRACH, SRS and PUSCH queues, low half
before high half of each. At four antennas the bits are:

=======  ================================================
Bits     Content
=======  ================================================
0        done
1 to 4   fail flags of rings 0 to 3
5        fail flag of the descriptor table
6, 7     fail flags of the PRACH queue, low and high half
8, 9     fail flags of the SRS queue, low and high half
10, 11   fail flags of the PUSCH queue, low and high half
27:12    cycle count
=======  ================================================

BIST through the TAP
~~~~~~~~~~~~~~~~~~~~

You start BIST by writing BIST_CTRL with start 1, and stop it and release the
core by writing start 0. BIST starts on the rising edge of start as seen by
the core, and never on a reset: a core reset or ``trst_n`` after a finished
BIST does not start another. Clear 1 clears done, the fail bits and the count,
and so does each new start. Test-Logic-Reset clears BIST_CTRL as ``trst_n`` does.
``cp_ready`` falls within 8 core cycles of the falling ``tck`` edge in the
Update-DR that writes start 1, and the ports open within 8 core cycles of the
one that writes start 0.

On start the block closes its ports in this order:

1. ``cp_ready`` falls. ``pu_tready`` stays high until ``pu_tlast`` of any open
   PUSCH packet, whose remaining beats are taken and discarded; the packet is
   not sent. Then ``pu_tready`` falls.
2. A frame in flight on ``fe_tx_*`` runs to ``fe_tx_last``; no other starts.
   ``fe_rx_ready`` stays high, and returned bins are discarded, until every
   frame sent has come back. Then ``fe_rx_ready`` falls.
3. A packet in flight on ``eg_*`` runs to ``eg_tlast``, and so does the next
   packet if egress chose it before the core saw start; no other starts.
   Egress chooses the next packet when the last beat of the one before it is
   loaded into the output stage, or in any later cycle while no packet is
   being sent (`Queues and the transmit window`_), so a packet chosen while
   ``eg_tready`` holds a beat of the one in flight follows it.
4. The core is held in reset and March C- runs on every macro at once.

If start returns to 0 before the ports have closed, BIST does not run, the
core is not reset and the ports reopen. An open PUSCH packet that BIST began
to discard stays discarded.

done rises when the results are final: the fail bits and count do not change
after done reads 1. They survive the hold and release of the core around BIST,
and only ``core_rst_n`` and clear 1 clear them. A BIST stopped before done,
by start 0, ``trst_n`` or Test-Logic-Reset, leaves done, the fail bits and
the count at 0. BIST waits for steps 1 to 3
without a time limit, so the test program runs it with the FFT engine, PUSCH
source and MAC quiet or taking transfers. You may poll BIST_STATUS from the first cycle. BIST takes
under 25,000 core cycles. While start stays 1 the core stays in reset; after
start returns to 0 the core comes out of reset as after ``core_rst_n``, and
every queue, table and counter starts empty.

In test mode (``test_mode`` 1) each macro's read data is replaced by its write
data, so scan sees no unknown value from a macro.
