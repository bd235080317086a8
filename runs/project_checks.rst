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

Open
----

- The port check takes a clock's tree paths over both edges when it checks
  that the mean arrival lies within them, which widens the range (``reg_clk``
  at SS up to 450.8 ps against 414.1 ps for the rising edge alone) and moves
  the margins by about 0.2 ps. Every mean arrival of R14 lies within the
  rising edge's range too.
- The corner check of the models compares delay and transition tables
  only. A fast model that carried the slow corner's setup and hold
  constraints would pass it, and the port check would then read hold at FF
  from the slow tables. R14's fast model gives ``eg_tready`` a hold
  constraint of 204.6 ps against 316.2 ps in the slow one, so it does not
  carry the slow tables there; the other ports were not compared.
- The BIST SVF writer takes the fail bits' order from its own list and
  compares the netlist's macros as a set, so a change of order in the RTL
  would pass it. The stuck-bit run on the netlist confirms the descriptor
  table's bit alone.
- The scan checks require a lockup latch at every change of clock tree, but
  not the latch's clock, the direction of the change or one change a chain
  at most, which the test description states. This was not checked on R14
  beyond the scan flush, which passes.
- The bump source script reads only straps with explicit coordinates, and
  does not check a bump's distance from the die edge after it is snapped
  to a strap.
- Defaults that pass quietly: a clock without an uncertainty entry gets 0,
  and a port without a load 0 fF. The configuration sets both for every
  clock and port.
