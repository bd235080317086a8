Code coverage of the testbench
==============================

Sign-off's coverage check runs every bench run on the RTL and needs 90% of
its lines and of its branches. Each run below is ``signoff run
signoff/spex.toml --only coverage`` with its own ``--out`` folder. C1 to C3
ran at the default of two antennas and C4 at the default of four. The bar is
met, with no exclusion.

=====  =======  =========================  =========================  ======
Run    Commit   Lines                      Branches                   Time
=====  =======  =========================  =========================  ======
C1     5b57651  98.998% (1,778 of 1,796)   96.389% (774 of 803)       206 s
C2     16ca60d  99.109% (1,780 of 1,796)   97.634% (784 of 803)       310 s
C3     cab34e4  99.109% (1,780 of 1,796)   97.758% (785 of 803)       285 s
C4     04d9727  99.666% (1,790 of 1,796)   98.879% (794 of 803)       357 s
C5     d28be0c  99.666% (1,793 of 1,799)   98.882% (796 of 805)       980 s
=====  =======  =========================  =========================  ======

C2 gains the TAP's Pause-IR, Exit2-IR and the Capture-to-Exit1 and
Exit2-to-Shift arcs of both columns, reached by reading IDCODE through the
pause states. C3 adds an SRS symbol that no descriptor names, which reaches
the lookup's miss arm in ``descriptor_table.sv:354``. C2 and C3 ran on a
machine with a load average near 16, so their times are high. C4 runs the
four-antenna RTL with the bench of the mutant run M10, and of the places
below only ``fir_filter.sv:179-183``, ``ring_reader.sv:244``
and ``ring_reader.sv:512-513`` are still not reached. C4 ran beside M10.
C5 is the coverage check of the front run M15 (``mutants.rst``), on the bench
that passes inputs at the falling edge. Its uncovered places are C4's. In the
same run the bench check took 31.6 s for the eleven runs together, on a
machine busy with layout runs, against 38.8 s in the release run of 1.2.

What stays uncovered
--------------------

Every point below is reachable by legal inputs, so none is excluded.

===========================  ==================================================================
Place                        What would reach it
===========================  ==================================================================
``clock_mux.sv:9``,          ``test_mode`` at 1. The bench runs the functional modes only, and
``sram_1p.sv:105``           scan is tested on the netlist.
``fir_filter.sv:64-81``      Two CIC outputs of one antenna closer than the FIR's 24-cycle
                             rotation, which needs a burst of one antenna's samples in
                             consecutive cycles. Every bench run interleaves the antennas.
``fir_filter.sv:179-183``    A FIR output beyond 19 bits, so that it saturates. No case drives
                             a full-scale tone in the pass band.
``ring_reader.sv:512-513``   A ring word of -262,144 at an odd sample, which only a saturated
                             FIR output gives.
``ring_reader.sv:240, 266``  A slot mark that arrives after its occasion is created, from an
                             antenna whose samples lag antenna 0's.
``ring_reader.sv:244``       A real overrun, with ``fe_tx_ready`` held low for more than 512
                             ring writes.
===========================  ==================================================================

Mended RTL
----------

The whole sign-off run of commit aa264a4 (``port_defects.rst``) measured
99.67% of lines (1,822 of 1,828) and 98.78% of branches (808 of 818) with
the twelve runs. The run ``port_defects`` covers the slot mark that arrives
after its occasion is created (``ring_reader.sv``), which the table above
lists. One branch is new among the uncovered ones: the choice of
``uf_*``'s slot when it lies more than 2,560 slots behind ``td_*``'s
(``descriptor_table.sv:403``), which needs the two ports half the slot
cycle apart. The others are among those of the table, at their new lines.
The whole sign-off runs of commits 8718e91 and 2cafd0c, on the same RTL
and bench, measured the same figures.
The whole sign-off run of commit 92fe218 on layout R17, with the RTL of
commit e6caebd and the bench of commit 92fe218 (``egress_gap.rst``),
measured the same 99.67% of lines and 98.78% of branches.
