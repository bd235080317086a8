Review of the project's own checks
==================================

Probe P16 found that the port check of the timing models
(``scripts/port_timing.py``) took the smaller edge of each hold constraint
(``four_antennas.rst``). The project's other check scripts were then read
for errors of the same kind, each suspicion tried on a small input or on a
copy of release 1.6's build with one thing removed. This lists what was
found and what was done. After the hold-edge correction, each check fixed
here was run on release 1.6's build again and wrote the same report as
before its fix, byte for byte.

Fixed
-----

=================================  ===========================================  ==========================================
Check                              Error                                        Fix and the input that now fails
=================================  ===========================================  ==========================================
Port check                         a hold constraint read at its smaller edge   the larger edge; case ``rise_hold``
                                   (margins up to 25 ps high)
Port check                         a budgeted port with one kind of arc only    each input needs a setup and a hold arc,
                                   passed; models with every hold arc removed   each output a late and an early one; case
                                   passed with 1,444 of 2,172 arcs              ``no_hold``, and the release models with
                                                                                every hold arc removed
Port check                         a port missing from the model went unseen    every signal pin of the abstract must be
                                   (release models without ``eg_tready``        a pin of the model; case ``dropped_pin``,
                                   passed)                                      and the release models without
                                                                                ``eg_tready``
Port check                         the model's units were never read            the models must be in ps and fF; case
                                                                                ``ns_units``
Port and corner checks'            passed on any failure of the case            ``--because`` names the miss that the
``--expect-fail``                                                               case must give
Constraints check of the views     passed with the fast corner, or the hold     both corners, setup and hold, and the
                                   timing, left out of both reports             port slacks of both corners must be in
                                                                                the source report; copies of release
                                                                                1.6's functional reports cut to SS, and
                                                                                to setup, now fail
BIST SVF writer                    a fail bit given by number took the macro    the number is the BIST_STATUS bit:
                                   of the next bit                              ``--expect-fail 5`` expects ``501_0021``
                                                                                (descriptor table), as its name does
SLVT share count                   an instance whose connections start on the   read statement by statement; case
                                   next line was not counted                    ``tests/cases/cell_mix/split_slvt.v``
                                                                                (two of three cells in SLVT)
=================================  ===========================================  ==========================================

The cases of the port check are in ``tests/cases/port_timing``, that of the
SLVT count in ``tests/cases/cell_mix``, and ``make test`` runs them. The cut copies of the constraints check's reports were
made from the build and are not committed, since they are reports.

Second round
------------

After release 1.6 each of the six weaknesses that the first round left open
was fixed, and the fixes' own limits were then read for the next error of
the same kind. Each new case was also run under the scripts before their
fix. The chain map, the port and corner checks and the BIST SVF writer passed
every one of their cases there (the writer with the wrong bit), and the bump
script wrote bumps for ``edge.def`` and other bumps for ``star.def`` than
for ``explicit.def``. The chain order script failed four of the scan cases
for other reasons (a latch missing from the netlist, a broken chain, a net
that reaches two elements, flops out of order) and passed the rest, and the case
``fast_slow_tree.lib`` failed, since the clock tree paths were already
compared. Each case now fails for its own reason. Each fixed check was run on
release 1.6's build: the chain order file, the flush map, the BIST SVF and the
bump file came out byte for byte as before, and the two checks of the models
pass.

=================================  ===========================================  ==========================================
Check                              Error                                        Fix and the input that now fails
=================================  ===========================================  ==========================================
Port check                         a clock's tree range taken over both edges   the rising edge's positive unate paths
                                   (``reg_clk`` at SS up to 450.8 ps against    alone; case ``falling_tree``. On release
                                   414.1 ps)                                    1.6's views the margins move by at most
                                                                                0.26 ps, the worst input hold
                                                                                ``scan_in[5]`` 29.7 ps at FF
Port check                         a clock without an uncertainty read 0 ps,    each is a failure; budgets
                                   an output without a load 0 fF                ``no_uncertainty.toml`` and
                                                                                ``no_load.toml``
Corner check of the models         constraint tables were not compared, so a    pulse width and period must shorten at
                                   fast model with the slow corner's setup and  FF like the delays, and no setup or hold
                                   hold tables passed                           table may equal the slow one's along a
                                                                                row or column; cases
                                                                                ``fast_slow_constraints.lib`` and
                                                                                ``fast_slow_hold_row.lib``
BIST SVF writer                    the fail bits' order came from its own list  each macro's bit follows the
                                   and the netlist's macros were compared as    ``bist_fail`` connections of the RTL, and
                                   a set                                        the macro's cell must be the RTL's; case
                                                                                ``swapped_queues`` moves the PRACH
                                                                                queue's low half from bit 6 to bit 8
BIST SVF writer                    fail bit k was assumed to read out as        the positions come from the TAP's capture,
                                   BIST_STATUS bit k + 1                        followed back to ``bist_fail``; case
                                                                                ``status_order`` moves the descriptor
                                                                                table to bit 4, and six bad captures or
                                                                                drivers fail
Scan checks                        a lockup latch's clock, the direction of     at most one change, from core to reg, a
                                   the change and one change a chain were not   ``DLLx1`` on the clock net of the flop
                                   checked                                      ahead, fed by it and feeding the flop
                                                                                behind; eight cases in
                                                                                ``tests/cases/scan``
Scan checks                        each flop's clock tree was taken from the    the clock pin is traced to the test clock
                                   chain report                                 mux of its tree; case
                                                                                ``core_on_reg_tree.v`` and eleven more
Bump script                        a strap written with ``*`` was not read,     every M8 and M9 route of the rails is read
                                   and a bump's distance from the die edge      or fails, and a bump within the margin of
                                   was not checked after snapping               the die edge fails; ``star.def`` must give
                                                                                the bumps of ``explicit.def``, and
                                                                                ``edge.def`` fails
=================================  ===========================================  ==========================================

On R14 the scan trace finds the core tree's 26,852 flops and 7 latches
behind the test clock mux of ``core_clk`` and the register-port tree's 1,255
flops behind that of ``reg_clk``, none behind an inverter. The corner check
compares 1,462 setup and hold tables: 5,958 of the 46,912 setup points grow
in magnitude at FF and 609 change sign, so no bound on their size was set,
and four single points equal the slow model's (``doc/integration.rst``,
section "Corner check of the models"). ``make test`` runs every case
(targets ``port-timing-cases``, ``view-corners-cases``, ``bist-svf-cases``,
``scan-cases`` and ``bump-cases``).

Third round
-----------

After release 1.7 three of the four narrower weaknesses were fixed and the
fourth was given failing inputs. Each new case was first run under the
scripts of commit 3b6277b, which passed every one of them: the chain map and
the chain order took both clock gate cases, the corner check passed the
scaled model, and the BIST SVF writer wrote its own codes for the new
BIST_STATUS code and IDCODE and passed the swapped start and clear bits and
the missing IR capture. Run on release 1.7's build, the fixed scripts wrote
the chain order file, the corner report and the BIST SVF byte for byte as
before.

=================================  ===========================================  ==========================================
Check                              Error                                        Fix and the input that now fails
=================================  ===========================================  ==========================================
Corner check of the models         a fast model whose tables were the slow      no table of two points or more may be the
                                   ones times one factor passed                 slow one times one factor within 0.01 ps
                                                                                at every point; case
                                                                                ``fast_scaled.lib`` scales one delay and
                                                                                one hold table
BIST SVF writer                    the TAP's instruction codes, IR length and   each is read from the TAP's RTL, and the
                                   capture value, IDCODE and the BIST_CTRL      start and clear bits written at Update-DR
                                   start and clear bits were the writer's own   must match the BIST_CTRL capture; cases
                                   constants                                    ``status_code`` and ``idcode_value``
                                                                                must reach the SVF, ``control_swapped``
                                                                                and eleven more bad TAPs fail
Scan checks                        the clock gates' test enables were not       the test enable of every clock gate on a
                                   traced                                       flop's clock path must follow ``scan_en``
                                                                                or ``test_mode``, not inverted; cases
                                                                                ``gate_from_data.v`` and
                                                                                ``gate_inverted.v``
Placed scan check                  the chain map's shared rules were never      ``make layout-cases`` (in CI) writes nine
                                   seen to fail inside it                       copies of the placed DEF with one
                                                                                stitching fault each, and each must fail
                                                                                for its own reason
=================================  ===========================================  ==========================================

The real fast model's tables are far from a scaled copy: on release 1.7's
views the closest, the fall transition of ``scan_out[7]``, is 0.22 ps away
from the slow table times any one factor at its worst point, against the
0.01 ps of the check. The scan trace now opens all 178 clock gates of R14 by
their test enable, 20 on the core tree and 158 on the register-port tree.
The old ``status_order`` case, a cut TAP without an instruction register,
now fails for that reason, and ``status_order_full``, a whole TAP with the
same change, took its place as the passing case.

The stitching faults are written by ``tests/cases/layout/stitch_faults.py``
into copies of the placed DEF that CI builds. On R14 the placed check gave,
among others::

    chain 6 changes tree at [1740] but has lockup latches at []
    chain 6: lockup latch scan_lockup_6_1740 passes from reg to core, not from core to reg
    chain 6 changes tree 2 times, at [870, 887], but may change once at most

The other six are a latch between flops of one tree, a latch on the clock
of the flop behind, crossed chain ends, a skipped flop, an open scan input
and a chain that ends on a first synchronizer stage. The nine cases took
86 s on release 1.7's build.

Open
----

- The corner check finds a table copied from the slow model or scaled from
  it by one factor. A copy scaled and shifted, or scaled row by row, would
  pass.
- The BIST SVF writer finds done and the count by the TAP's port names, and
  the TAP's registers, states and IDCODE by their names in the RTL. A
  renamed item stops it rather than giving a wrong file. It does not check
  the rules of IEEE 1149.1 on the IDCODE's last bit or the IR capture value,
  and it follows only explicit named connections.
- The scan trace knows one form of test clock mux, the ``OA222x2`` that
  synthesis made of the RTL's clock mux. A different mapping stops it, as
  an unknown cell.
- The placed scan check builds each latch's label from the flops that it
  walks, so its label rule cannot fail there. A short between two chains, a
  flop clocked from both trees and an empty chain have no placed case.

Five more failure branches of the scan trace (a clock loop, an open mux
input, an open clock pin, two drivers on a clock net and a leaf clocked from
``tck``) were first seen to fail on inputs outside the project, and now have
cases of their own in ``tests/cases/scan``.
