Supply grid for the static drop
===============================

Sign-off run S2 left the static drop at 6.10% on VDD and 9.89% on VSS against
the limit of 2.4%, worst at the SRAMs. This record covers the grid that
replaced it (commit ad689db), the layout built with it (R4) and its whole
sign-off (S3).

Finding the cause
-----------------

The grid was varied on the routed database of R3 in the router's own drop
analysis, with each instance's power from S2's power report, the macros'
allowances of 3.0 and 1.2 mW added, the layer resistances that sign-off
reads, and a 1.6 um source at each bump centre. These scratch scripts are not
kept in the repository. On R3's own grid the analysis read 10.64% on VSS and
7.75% on VDD, a little above S2's figures, so it errs on the safe side.

=======  ============================================================  =======  =======
Case     Change from R3's grid                                         VSS      VDD
=======  ============================================================  =======  =======
base     none                                                          10.64%   7.75%
top      M8 and M9 straps every 10 um per rail pair (50 um before)     4.63%    5.63%
macros   as top, and 0.504 um M5 straps every 2.7 um on the SRAMs      3.10%    3.16%
rails    as macros, with M5 straps of 0.216 um every 5.4 um, M6 of     1.57%    1.54%
         0.576 um, M7 every 6.25 um, and M6 of 0.576 um on the SRAMs
chosen   as rails, but with M6 of 0.288 um every 5.4 um, in the core   1.69%    1.50%
         and on the SRAMs
=======  ============================================================  =======  =======

The macros case ran on R4's placement with its grid rebuilt, since R3's
database was gone by then. The rails case gave the same figures on both
placements, within 0.01 points. The chosen grid gives M6, the layer on which
signals cross the rings, the rails case's share in the core and half of it on
the SRAMs, in narrower straps.

After the top straps, the SRAMs were worst: the descriptor table, which draws
4.4 mW on 16.7 x 21.6 um, read 29.6 mV on VSS through 0.12 um M5 straps.
After the macro grid, the worst cells sat at row ends beside the macros and
at the core's west edge, up to 10 um of 18 nm rails from the nearest M5
strap, which the denser M5 to M7 straps mend. A bump modelled as a 16 um
square instead of a point lowered the rails case's figures by 0.2 to 0.3
points, so sign-off keeps the more cautious point at each bump centre.

Layout R4
---------

R4 rebuilt every stage from the floorplan with the new grid, at the same
netlist and thread counts as R3. The whole flow took 10 minutes.

==============  ========  ========  ========  ==========  ==========  ===========
Stage           Setup SS  Hold      Overflow  Router      Cell area   Utilization
                (ps)      (ps)                violations  (um2)
==============  ========  ========  ========  ==========  ==========  ===========
Clock tree      +2.6      +10.1     --        --          17,706      52.2%
Global route    +12.2     +8.7      0         --          17,894      52.6%
Final           +18.9     +7.6      0         0           17,894      52.6%
==============  ========  ========  ========  ==========  ==========  ===========

Global routing used 11.7% of the tracks on M2 to M7 (17.4% on M4, the
fullest layer), and its tightest spot reached 94% of what detailed routing
can fill.
Detailed routing had no violation, and the grid stage dropped 108 overlapping
V6 arrays (30 in R3).

Sign-off of R4
--------------

Run S3 was ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
c85d434, which rebuilt synthesis and every layout stage, then ran the
floorplan and scan check of the placed and final layouts, the SLVT count of
the final netlist (2.18%), the four-state reset check, the scan flush through
all 16 chains and BIST through the TAP with and without a stuck bit, all
passing, and the whole sign-off, which took 51 minutes. Its verdict was
SIGNOFF OPEN, with 26 checks passed and only ``mutants`` open. The lock was
not applicable in the clone, and a separate ``--only lock`` run in the
project's own checkout passed. It wrote ``runs/signoff.csv``.

::

    PASS  ir           2 of 2 items passed, 1793 s
        drop/VDD 1.3637 % (at most 2.4), 9.55 mV at clkbuf_leaf_513__056974_ (148.932, 86.13)
        drop/VSS 1.7119 % (at most 2.4), 12 mV at u_descriptor_table.u_sram.g_128x64.u_macro
            (137.096, 12.576)
    OPEN  mutants      1 of 2 items passed, 1568 s
    SIGNOFF OPEN spex (not signed off): 26 passed; open: mutants; not applicable:
        lock, frozen, antenna, rebuilt, levels, faults, record

=======================  ===========  ===========  ==========
Figure                   S2 (R3)      S3 (R4)      Limit
=======================  ===========  ===========  ==========
Setup slack, SS          +19.6 ps     +19.8 ps     0
Setup slack, TT          +92.5 ps     +92.8 ps     0
Hold slack, FF           +9.7 ps      +8.3 ps      0
Hold slack, SS           +27.5 ps     +14.9 ps     0
Clock skew               32.8 ps      35.8 ps      --
Clock latency            350 ps       361 ps       --
Port skew                10.1 ps      13.2 ps      30 ps
Clock slew at TT         57.1 ps      57.5 ps      60 ps
Router violations, DRC   0, 0         0, 0         0
Power                    96.8 mW      96.9 mW      --
IR drop VDD              6.10%        1.36%        2.4%
IR drop VSS              9.89%        1.71%        2.4%
Cell area                17,872 um2   17,894 um2   --
Utilization              52.5%        52.6%        --
Wire length              635,560 um   636,567 um   --
=======================  ===========  ===========  ==========

The drop is 1.71% at the workload's power, so 2.14% at 1.25 times it. It
rests on the macros' stated power, since their views are typical only. The
clock slew at TT stays within 3 ps of its limit, at a register behind the
PUSCH queue's write stage.

Sign-off at the bench of the second mutant round
------------------------------------------------

Run S4 repeated ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
commit d28e28e, which adds the hand-off views to ``make signoff``, the
eleven-run bench and ``test_clk``'s period in ``design.json``. Synthesis and
every layout stage rebuilt to the same layout as R4, the project's checks,
the views, the scan flush and both BIST runs on the final netlist passed, and
the whole sign-off took 47 minutes. Its verdict was again SIGNOFF OPEN with 26
checks passed and only ``mutants`` open (24 of 30 over all modules, 17 of 20
in control logic). Every layout figure equals S3's, and ``runs/signoff.csv``
came out unchanged. The bench took 19.1 s of simulation in its check.
