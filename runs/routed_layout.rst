Routed layout and its sign-off
==============================

Run R1 took netlist N5 (two antennas) from the stitched placement of commit
2055437 through the clock tree, global and detailed routing, fill and the GDS
merge with the flow of commit e46fb15, and sign-off run S1 judged it. Runs R2
and R3 added a buffer at every port. Sign-off run S2 judged R3, as recorded
below.

Stages of R1
------------

Each stage ran in the router with 8 threads and all eight scenes loaded. Times
are wall times on the shared machine.

==============  ==========  ============  ===========================================
Stage           Time        Peak memory   Result
==============  ==========  ============  ===========================================
Clock tree      4.5 min     18.9 GB       trees balanced to 0.5 ps at SS, 4,543 hold
                                          buffers, setup +2.5 ps, hold +10.0 ps
Global route    3.2 min     16.7 GB       no overflow, 10.6% of the tracks, 4 hold
                                          misses padded, setup +7.7 ps, hold +0.4 ps
Detailed route  1.6 min     17.3 GB       0 violations after 9 rounds, 626,584 um
                                          of wire, no antenna violation
Final           1.7 min     12.9 GB       router check clean, setup +16.2 ps, hold
                                          +1.8 ps on extracted wires
GDS merge       0.4 min     --            three SRAM masters kept as black boxes
==============  ==========  ============  ===========================================

The whole sign-off of R1 (S1) took 57 minutes.

Supply grid vias on V6
----------------------

A first detailed route of the four-antenna layout closed its own rounds with
no violation and then found 96 cut spacing markers on V6, all on VSS, in
threes at 16 places along one ring's edge (x 55.07 um)::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (55.0740, 47.9640) - (55.1030, 47.9960) on Layer V6

At each place the core grid, the macro grid and the joint between them had
left three M6 to M7 via arrays (89, 90 and 211 nm wide) a few tens of nm
apart. ``flow/route.tcl`` now drops every V6 array that a wider array of the
same net overlaps, ahead of routing. It dropped 30 arrays in R1, whose route
then had no violation. From R4 on, the grid stage drops them as soon as it has
made them (``supply_grid.rst``).

Port buffers
------------

Sign-off run S1 on R1 (``signoff_s1.rst``) found 89 ports that met logic with
no buffer between, among them ``core_clk``, ``core_rst_n`` and
``cp_data[31]``. Placement buffers only the ports that its repairs touch, and
the usual port buffering leaves out clock inputs and the inputs that case
analysis holds. From R2 on, ``flow/cts.tcl`` puts a BUFx4 on every port that
switches and has no buffer of its own, ahead of the clock tree, so that the
tree and the repairs see them. That was 492 ports, because inputs that meet a
single flop got one too. R2 also took the stitching of commit c35a5ce, which
keeps every first synchronizer stage off a chain's change of tree.

A sign-off of the electrical check alone on R2 still found two ports::

    fail port_buffers: 2 ports meet logic with no buffer or pad between:
        core_rst_n, reg_rst_n

The repairs had taken out the buffers on the two reset inputs, whose paths
only a max delay bounds, and 487 of the 492 stayed in the netlist. R3 marks the
port buffers dont_touch (commit 4ba74db), and all 492 stay. R2's stages ran
twice at once in the same build folder, so its timing figures are not kept.

====  ============  ========  ========  ========  ==========  ============  ==========
Run   Stage         Setup SS  Hold      Overflow  Wire (um)   Hold buffers  Cell area
                    (ps)      (ps)                                          (um2)
====  ============  ========  ========  ========  ==========  ============  ==========
R1    clock tree    +2.5      +10.0     --        --          4,543         17,824
R1    final         +16.2     +1.8      0         626,584     --            18,025
R3    clock tree    +2.8      +10.1     --        --          4,464         17,911
R3    global route  +13.4     +10.1     0         --          2,377         --
R3    final         +19.8     +9.5      0         635,560     --            18,090
====  ============  ========  ========  ========  ==========  ============  ==========

Hold buffers are those that the stage's repair added. The final figures are
the router's own extraction, with the worst setup at SS in the functional and
BIST modes and the worst hold at FF in every mode. R3's detailed route again
had no violation after dropping the 30 overlapping V6 arrays, and no antenna
violation.

Sign-off of R3
--------------

Run S2 was ``make signoff SIGNOFF_ARGS=--record`` on R3 (DEF of 08:38,
commit 4ba74db), with the two misses of S1 that R3 mends taken off
``signoff/pending``. The floorplan and scan check and the four-state reset
check passed first, and the sign-off took 37 minutes. Its verdict was SIGNOFF
OPEN: 26 checks passed, and ``ir`` and ``mutants`` stayed open. crossings and
electrical, which had failed in S1, passed. It wrote ``runs/signoff.csv``.

::

    OPEN  ir           0 of 2 items passed, 1705 s
        fail drop/VDD: 6.1044 % (at most 2.4), 42.7 mV at
            u_queue_prach.u_high.g_256x64.u_macro (137.096, 187.488)
        fail drop/VSS: 9.8887 % (at most 2.4), 69.2 mV at
            u_descriptor_table.u_sram.g_128x64.u_macro (137.096, 12.576)
    OPEN  mutants      1 of 2 items passed, 1762 s
    SIGNOFF OPEN spex (not signed off): 26 passed; open: mutants, ir

=======================  ===========  ===========  ==========
Figure                   S1 (R1)      S2 (R3)      Limit
=======================  ===========  ===========  ==========
Setup slack, SS          +20.4 ps     +19.6 ps     0
Setup slack, TT          --           +92.5 ps     0
Hold slack, FF           +5.7 ps      +9.7 ps      0
Hold slack, SS           --           +27.5 ps     0
Clock skew               33.5 ps      32.8 ps      --
Clock latency            318 ps       350 ps       --
Port skew                10.8 ps      10.1 ps      30 ps
Clock slew at TT         51.9 ps      57.1 ps      60 ps
Router violations, DRC   0, 0         0, 0         0
Power                    96.7 mW      96.8 mW      --
IR drop VDD              6.11%        6.10%        2.4%
IR drop VSS              9.88%        9.89%        2.4%
Cell area                17,807 um2   17,872 um2   --
Utilization              52.4%        52.5%        --
Wire length              626,580 um   635,560 um   --
=======================  ===========  ===========  ==========

The functional and BIST modes share their worst setup paths, and all four
modes share their worst hold path at each corner. The port buffers added 32 ps to the
clock latency, since each clock port now has one ahead of its mux, and took
the clock slew at TT to within 3 ps of its limit.

The static drop is unchanged, since neither run changed the grid. Its
figures, and the slack figures of paths through the SRAMs, rest on the
macros' typical-only views and their stated power, and are estimates.
