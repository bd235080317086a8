Equivalence of the final netlist
================================

``make equivalence-final`` runs the project's equivalence job (``make
equivalence``, described in ``tools/README.rst``) on the final netlist of the
layout, and ``make signoff`` runs it with the other project checks ahead of
sign-off. Before it, the job ran on the synthesized netlist and on the placed
and stitched netlist (``make equivalence-placed``, in CI) only.

What the proof covers
---------------------

The job compares every port of the netlist but ``scan_out`` with the RTL's,
with ``scan_en`` held at 0 and every other input free, ``test_mode``
included. Registers are not paired one to one, the RTL may start in any state
that serves, an unknown in the RTL may take any value, glitches on clocks and
resets are not looked for, and the eleven macros are compared at their pins.
A run passes only on exit 0, which the checker gives only for a proof whose
certificate its Lean checker accepted. Scan shift is outside the proof: the
scan flush on the final netlist covers it (``netlist_sims.rst``).

Sign-off's rtl check compares the final netlist with the RTL point by point,
and in the release runs of 1.4 and 1.5 left 16 and 20 of its 85,659 compare
points, in the FIR multipliers' products, to 20,000 random cycles rather than
a proof (``release.rst``). The project's proof does not decide those points
one by one; it shows that no port but ``scan_out`` can tell the final netlist
from the RTL with ``scan_en`` at 0, whatever those registers hold.

Runs
----

Both runs used the RTL of commit 054c60e (frozen since af4b9ae) and the final
netlist of layout R14 (sha256 ``b1ef78ed``), the netlist of releases 1.4 and
1.5, copied out of a build so that make rebuilt nothing. E1 ran beside a
synthesis run, and E2 alone.

====  ===============================================  ==========  ==================================
Run   Netlist                                          Wall time   Verdict
====  ===============================================  ==========  ==================================
E1    R14's final netlist                              34.3 s      EQUIVALENT (exit 0); make passes
E2    the same with one inverter made a buffer         13 min      INCONCLUSIVE (exit 2), no proof;
                                                       32 s        make fails
====  ===============================================  ==========  ==================================

In E2 the inverter ``_144629_``, which drives the D input of
``u_front_end.g_fir[0].u_fir_filter.u_product_i.part_q[0][12]``, a register
of antenna 0's FIR product, was replaced by ``BUFx2_ASAP7_75t_R``, so that the
product bit is inverted. The checker found 1,422 points that differ with
registers paired by name or behaviour, found no relation between the
registers, and gave no trace to a port. The run fails for want of a proof,
not on a shown difference, and ``make`` stops with exit 2.

The release run of release 1.6 (``release.rst``) ran ``make
equivalence-final`` on the netlist that it rebuilt from a clean clone of
commit 71632c6, byte for byte R14's, with the RTL of that commit, and it
ended EQUIVALENT (exit 0) as in E1.
