Checks seen failing
===================

Every check that the flow or the project makes was run once on a bad input,
made in a scratch folder outside the repository, to see it fail. None of
these inputs is committed.

Floorplan and scan check
------------------------

``scripts/check_layout.py`` passed on the layout of run L8 (exit 0). It was
then given three copies of L8's placed DEF, each with one fault, and one copy
cut short:

=======================================  ====  ==================================================================
Fault in the DEF                         Exit  Report
=======================================  ====  ==================================================================
``eg_tvalid`` moved to the west edge     1     ``FAIL pin eg_tvalid at (0.042, 125.628) is off its right edge``
ring 0 mirrored, pins east               1     ``FAIL ring 0 has its pins east, planned west`` and its pins
                                               less than 14 um from ring 1
lockup latch of chain 6 removed, the     1     ``FAIL chain 6 changes tree at u_csr.csr_rdata[22]$_DFFE_PP_``
next flop's scan input joined to the           ``without a lockup latch``
latch's input net
file cut after 2 MB                      2     ``ERROR CheckError: ... no COMPONENTS section``
=======================================  ====  ==================================================================

The rule for ``eg_*`` was later made the specification's: every pin within
30 um of the east edge's middle. On layout R7 it passes, with the pins from
y 113.6 to 160.7 um against a middle of 130.7 um. A copy of R7's final DEF
with ``eg_tready`` moved to y 90.0 um fails it (exit 1, ``FAIL 1 egress pins
lie more than 30 um from the middle of the east edge, up to 40.68 um``),
where the earlier rule, the span's centre within a tenth of the die height,
passed.

Stage checks of the flow
------------------------

Each stage, run by itself in a scratch folder, stopped with an error on these
faults (netlist N2, flow of commit d3b293d):

=====================================================  =====================================================
Fault                                                  Where it stopped
=====================================================  =====================================================
``set_false_path -from [get_ports td_valid_missing]``  floorplan: ``[WARNING STA-0366] port 'td_valid_missing'``
added to the functional constraints                    ``not found``, then the stage's error on the warning
``unset_output_delay -clock core_clk``                 scan stitching: ``Warning: There are 3 unconstrained``
``[get_ports eg_tvalid]`` added                        ``endpoints. eg_tvalid`` (the two reset synchronizers
                                                       are bounded by ``set_max_delay`` and not counted)
ring channel set to -5 um                              floorplan: ``[ERROR MPL-0041] Couldn't place``
                                                       ``g_ring[2]... Found overlap``
egress strip set to -100 um, queues off the core       floorplan: ``[ERROR MPL-0034] Cannot place``
                                                       ``u_queue_pusch.u_low... outside of the core``
power grid without the macro straps                    power grid: ``[ERROR PSM-0069] Check connectivity``
                                                       ``failed on VDD``, every macro supply pin cut off
=====================================================  =====================================================

Four-state reset check
----------------------

``tb/xcheck_tb.sv`` passed on the RTL ("every control output known for 200
cycles after reset"). With a scratch copy of ``rtl/descriptor_table.sv`` in
which ``cp_ready`` takes ``1'bx`` into its next value, it failed with exit 1::

    xcheck: cycle 1 has unknown controls: cp_ready x pu_tready 1 fe_rx_ready 1 ...
    ERROR: tb/xcheck_tb.sv:153: xcheck: 200 of 200 cycles had an unknown control output

A copy in which ``cp_ready`` is ``1'bx`` only during reset still passed,
because the check starts once every reset has been released.
