Eucryptite-SPEX integration notes
=================================

``spex`` is delivered as one hard block. Its ports and registers are defined
in the *Eucryptite-SPEX interface* document, and its design in the
*Eucryptite-SPEX specification*. This note lists what the chip must provide
around each instance, and what it receives. The chip has four instances,
each built with the same ``NUM_ANTENNAS``, which the ID register reports.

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

Resets
------

``core_rst_n``, ``reg_rst_n`` and ``trst_n`` are asynchronous at the pins and
may be asserted alone. The interface document's section *Resets* gives the
minimum length of each and its effect, and the specification's section
*Resets* derives the lengths.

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

``reg_rst_n`` may come from the register fabric's own reset, and ``trst_n``
from the chip's JTAG reset. Hold ``tms`` high while ``trst_n`` rises. Every TAP
flop then keeps its reset value in the first ``tck`` cycles, which is why the
constraints check no removal time on ``trst_n``.

Port budgets
------------

Each budget is the time that the chip may use outside the block, counted from
the mean clock arrival at the block's port registers. Inputs must be stable
from the budget to the next edge, and may change at once after the edge
(minimum delay 0). The last column is what remains for the block, after the
setup uncertainty of 25 ps and before OCV.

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
rising edge.

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 4 fF. A stronger driver or a lighter load is safe;
a port that sees a heavier load or a weaker driver needs its budget checked
again.

``eg_*`` leaves the block only 284 ps, because the MAC sits beside its SerDes
with no room for a register slice. Place the MAC's port flops so that the
580 ps budget holds on the wire between the two edges.

Floorplan and power
-------------------

The block uses M1 to M7 for signals and M8 and M9 for its power straps only,
so no chip signal may be routed over it. Pins are on the edges that the
specification's section *Floorplan* gives: ``eg_*`` east, ``td_*`` and
``uf_*`` west, ``fe_*`` north, and every other port south.

The block's M9 straps lie under the chip's bumps. Bumps for each rail must be
on a 50 um pitch, with VDD and VSS offset by 25 um, aligned with the straps.
The drop limit below holds for bump centres at these places from the block's
origin, with i and j from 0:

=====  ========================  ========================
Rail   x (um)                    y (um)
=====  ========================  ========================
VDD    14.66 + 50 i, to 214.66   14.66 + 50 j, to 214.66
VSS    39.66 + 50 i, to 239.66   39.66 + 50 j, to 189.66
=====  ========================  ========================

The M8 and M9 straps of each rail repeat every 10 um, so a bump grid moved by
a multiple of 10 um in x or y still lands on them, but the drop must then be
checked again.

The block's static IR drop limit is 3% at 1.25 times its peak workload, which
is 2.4% at the workload's own power, measured from its bump positions on M9.
This is the block's share of the chip's budget. The drops of the package, the
bumps, the chip grid and the block add, so the chip must hold the drop above
the block's M9 to what remains of its own budget.

Test
----

Scan has 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, on the south
edge. Their lengths differ by at most one flop. Shift runs at up to 200 MHz
on ``test_clk`` with ``scan_en`` 1, and capture runs at the shift rate with
``scan_en`` 0, so the pattern set is a stuck-at set. Hold ``trst_n`` low
during scan, so that the TAP's flops, which are not scanned, stay in a known
state. The chain order comes with the hand-off in the test description.

The TAP has IDCODE, BYPASS, BIST_CTRL and BIST_STATUS, with codes and bits as
the interface document's section *JTAG TAP* defines. With four instances on
the chip, you must chain their TAPs or select one at a time. Every instance
has the same IDCODE.

The IDCODE's manufacturer field (bits 11:1) is 0 in the block as built. The
chip must supply its JEDEC manufacturer code before the final build, because
a hard block cannot take it from a pin.

To run BIST on an instance:

1. Write BIST_CTRL with clear 1 and start 0, then with clear 0 and start 1.
2. Read BIST_STATUS until done is 1. The March takes 20,480 core cycles
   (18.2 us at 1.125 GHz) plus the time to close the ports, and the block
   must see ``core_clk`` at speed throughout.
3. Read the fail bits, one for each macro. Every bit must be 0, and the cycle
   count must be below 25,000.
4. Write BIST_CTRL with start 0 to release the core.

BIST waits for the FFT engine to return every frame sent and for the MAC to
take the packet in flight, so both must be running when it starts.

Hand-off views
--------------

``make final`` builds the GDS and the netlist, and ``make views`` builds the
rest from the routed database, each corner in a session of its own:

========================  ========================================================
View                      Content
========================  ========================================================
``spex.gds``              layout of the block, with the SRAM macros as black boxes,
                          since the kit has no layout for them
``spex.v``                final Verilog netlist with scan and BIST, taps and
                          fillers left out
``views/spex.lef``        abstract: pins, VDD and VSS on the M9 straps, and
                          obstructions over the die on M1 to M9
``views/spex_slow.lib``   timing model of the functional mode at SS
``views/spex_fast.lib``   timing model of the functional mode at FF
``views/spex_*.spef``     parasitics of the routed block, from each session
``constraints/``          constraints of func, bist, scan_shift and scan_capture
========================  ========================================================

The timing models are written without the driving cells of the block's own
constraints, so the chip's real drivers add their delay once. They leave out
the exceptions that name ``-through`` or ``-to`` points, so a path that such
an exception bounds (the resets and the crossings) is judged by the block's
own sign-off, not by the model.

The macros have typical-corner views only, so every timing figure in the
Liberty model that rests on them is an estimate.
