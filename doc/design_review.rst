Eucryptite-SPEX design review
=============================

The plan of ``spex`` was reviewed against its requirements before design
work began. Each finding below is a concrete case worked through the plan that
shows a fault. The plan was then changed as the fix column says, and the
specification describes the changed design. A finding is high when it loses
or corrupts traffic or hangs a port, medium when it makes a result or a check
wrong under some conditions, and low when it moves a figure by a small margin.

The runs in the last column are bench runs (``+test=NAME``) and checks of the
project. Each bench run named here passed in sign-off's bench check at the
default of four antennas, at the commit that the README gives. Where a check
has not run yet, the entry says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A PUSCH symbol of 273 PRBs is 7,662 bytes, 479 rows. The 256-row
       queue fills before the packet is complete, so the packet never becomes
       a candidate and ``pu_tready`` stays low for good.
     - high
     - A packet over 2,048 bytes is discarded whole and counted in
       PUSCH_OVERSIZE, with ``pu_tready`` kept high.
     - r1_oversize: an oversize packet between two good ones, both good ones
       sent, PUSCH_OVERSIZE at 1
   * - R2
     - Comb 2 over PRBs 0 to 271 keeps 6 REs a PRB. A lane that puts 12 kept
       REs under one exponent mixes two PRBs, and the range as one packet of
       whole PRBs is 7,634 bytes, which never fits a queue.
     - high
     - Whole 12-RE PRBs, with the REs outside the descriptor's mask set to
       zero. A range is cut into sections of at most 72 PRBs (2,034 bytes),
       one packet each.
     - workload: full-band SRS at comb 2 and comb 4 on every antenna,
       compared byte by byte with the model, no drop (the bench also passes
       at four antennas, in a build with that default)
   * - R3
     - Carried as kept REs only, one full-band SRS packet takes 240 of the
       256 rows, so the next antenna's packet is dropped.
     - high
     - The 72-PRB split. A packet is dropped only when a write finds its queue
       full, and SRS and PRACH packets become candidates as soon as they are
       complete.
     - workload, with a PRACH packet on the link while the SRS queue fills,
       and r5_window_edge, where a full band with egress held drops exactly
       its last two sections and SRS_DROP counts them
   * - R4
     - Averaged over back-to-back occasions, the throughput figure includes
       the 1,125,000 cycles between occasions, 281,250 an antenna, so it can
       never meet 1,600.
     - high
     - ``occasion_cycles`` is the mean interval between the last PRACH queue
       writes of consecutive antennas within one occasion.
     - workload prints ``FIGURE occasion_cycles`` (1,545 at four antennas),
       held to the goal ``bench_occasion_cycles`` of 1,600
   * - R5
     - A 248-beat packet that starts shortly before its window closes is cut
       off at the close, without ``eg_tlast``.
     - high
     - The window bounds the cycle in which a packet is chosen, and a started
       packet runs to ``eg_tlast``. Only candidates that were not chosen are discarded, judged
       from the same registered time as eligibility.
     - r5_window_edge: the end of a blocking packet swept across the close of
       a waiting one in steps of 3 cycles, and the started packet held far
       past its close with ``eg_tready`` low, still sent whole
   * - R6
     - A start toggle with a synchronously reset edge detector sees an edge
       after every core reset or ``trst_n`` pulse, and BIST erases the macros
       in mid-traffic.
     - high
     - Start is a level cleared by ``trst_n``. BIST starts on its rising edge
       only, and the history flop follows the level during core reset.
     - r6_bist_no_restart: ``core_rst_n``, then ``trst_n``, after a finished
       BIST with traffic, and no second BIST
   * - R7
     - BIST starts while a queue holds a packet at beat 60. ``cp_*`` and
       ``pu_*`` keep taking transfers during the test, and frames stop in
       mid-packet.
     - high
     - BIST acts as a core reset. The ports close in a fixed order, frames in
       flight finish at their last beat, and the core stays in reset until
       start is cleared.
     - r7_r9_occasion_cuts: BIST started with a PRACH packet at beat 60 on
       ``eg_*`` and a frame under way on ``fe_tx_*``
   * - R8
     - ``eg_tuser`` and ``pu_tuser`` had no width, which allows one bit for
       twelve or more flows, and PUSCH had no source for its window.
     - medium
     - ``eg_tuser[7:0]`` holds the flow ID for the whole packet. PUSCH takes
       its flow ID and window from its eAxC and symbol through PUSCH_MAP and
       PUSCH_WINDOW, so there is no ``pu_tuser``.
     - r8_flows, and the packet checker of every run, which compares
       ``eg_tuser`` on every packet
   * - R9
     - After ``core_rst_n`` alone the FFT engine still returns bins for a
       frame whose request the reset removed, and they are tagged from an
       empty FIFO.
     - medium
     - The engine is reset with ``core_rst_n``, as the integration notes
       require. ``bin_selector`` discards returned beats up to
       ``fe_rx_last`` while no frame is outstanding.
     - r7_r9_occasion_cuts: ``core_rst_n`` alone in mid-occasion, with an
       engine model that is not reset
   * - R10
     - A 256-row macro addressed by ``addr[7:0]`` meets row 0 again at
       address 256 during r0,w1 and fails on good silicon.
     - medium
     - Each smaller wrapper enables its macro and comparator only while the
       address bits above its depth are zero.
     - bist: all eleven macros pass. bist_stuck, once with a stuck bit in the
       descriptor table and once in the queue macros: exactly those macros
       fail. The same two runs on the final netlist, replaying the BIST SVF
       (``runs/netlist_sims.rst``)
   * - R11
     - Done crosses to ``tck`` together with the last compare or the last
       count increment, so a poll can read done with a stale fail bit or a
       torn count.
     - medium
     - Fail flags and count freeze once the compare pipeline has drained, and
       done rises at least one cycle later.
     - bist: BIST_STATUS polled through the TAP from the start, every read
       checked
   * - R12
     - The workload is mostly ring fill, so its mean power is far below the
       peak. A drop of 2.4% at 70% of peak is 4.3% at 1.25 times peak.
     - medium
     - Sign-off power is taken over a window in which every antenna
       decimates, lane 0 takes in-band bins, lane 1 takes SRS at one RE a
       cycle and PUSCH fills egress.
     - workload prints the window as ``FIGURE power_start_ns`` and
       ``power_end_ns``, which sign-off's power settings name. Sign-off's
       power and drop have not run yet
   * - R13
     - At six antennas the ring row and the east region need 289 um of width
       against 257 um for a 1.1:1 outline.
     - medium
     - The outline is derived for the antenna count that trial synthesis
       sets. At five or six antennas the queue pairs move to a south band.
     - the project's floorplan and scan check on the placed design, in CI,
       at two antennas; the six-antenna layout passed it once
   * - R14
     - About 220 um2 of tap cells move utilization from 54.0% to 54.5%.
     - low
     - Utilization counts cells, taps and macros over the core, as sign-off
       does.
     - the project's floorplan and scan check, in CI
   * - R15
     - The locked limit of 98,000 cells is twice the planned size, and
       sign-off's size check passes designs up to 147,000 cells.
     - medium
     - None. The limit is a ceiling on the spread between synthesis
       settings. The planned size is held by the antenna count nearest 49,000
       instances at trial synthesis, which the README reports.
     - the trial synthesis record in runs/: two antennas give 90,605 cells,
       the count nearest 49,000, and no count reaches it

Second reading
--------------

A second reading of the plan, with the port and register definitions in hand,
found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The uplink FFT returns symbol 13 of slot n after slot n+1 has started.
       An SRS lookup by the current slot finds the descriptor of slot n+1, or
       none, and the header and window carry the wrong slot.
     - high
     - ``uf_frame``, ``uf_subframe`` and ``uf_slot`` carry the symbol's own
       slot, which the lookup, the header and the window use.
     - workload: symbol 13 arriving after the next slot has started, with
       descriptors in both slots, sent under its own slot
   * - S2
     - Two SRS descriptors over the same PRBs (two UEs on different combs)
       send each PRB twice, which needs two REs a cycle from lane 1 while the
       uplink FFT delivers one.
     - high
     - SRS descriptors carry a 12-bit RE mask, so UEs on the same PRBs share
       one descriptor. Any other second descriptor for the same antenna,
       symbol and slot is rejected and counted.
     - workload: comb 2 offsets 0 and 1 in one descriptor, and a second
       descriptor rejected with DESC_REJECT at 1
   * - S3
     - A PUSCH packet cut by BIST or a core reset resumes afterwards, and its
       remaining beats are taken as a new packet with a payload byte read as
       the eAxC.
     - high
     - At BIST start ``pu_tready`` stays high to ``pu_tlast`` and the rest of
       the packet is discarded. The PUSCH source and the MAC's ingress are
       reset with ``core_rst_n``.
     - r7_r9_occasion_cuts: BIST start with a PUSCH packet open on ``pu_*``,
       which is taken to ``pu_tlast`` and never sent. resets: ``core_rst_n``
       alone with 128 beats of a PUSCH packet taken and 64 beats of a packet
       sent on ``eg_*``, the source and the MAC reset with it, after which
       only the four later packets leave, whole
   * - S4
     - With frames in flight, lowering ``fe_rx_ready`` at BIST start blocks a
       streaming FFT engine's output, so the engine stops taking input, the
       frame on ``fe_tx_*`` never reaches its last beat, and BIST never
       starts.
     - high
     - ``fe_rx_ready`` stays high and returned bins are discarded until every
       frame sent has come back. Only then does ``fe_rx_ready`` fall.
     - r7_r9_occasion_cuts: BIST start with frames in flight to an engine
       model that stalls its input while its output is blocked
   * - S5
     - ``core_clk`` and ``reg_clk`` reach the block on separate pins, and
       their skew was not in the timing constraints. A crossing path, timed
       with one core period and 25/8 ps of uncertainty, can fail by the
       chip's skew.
     - medium
     - The chip holds the pin skew within ±20 ps, applied as source latency
       on ``reg_clk`` (early -20 ps, late +20 ps) in func and bist.
     - the constraints of func and bist carry the latency, and the routed
       layout closes with it in sign-off runs S1 to S3 (S3: setup +19.8 ps,
       hold +8.3 ps)

Reading of the two-antenna design
---------------------------------

The landed two-antenna design was read against the plan and its limits. Each
finding names its failing case, and the last column the run that covers the
fix (``runs/four_antennas.rst``, ``runs/mutants.rst`` and the release run).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - At the default of two antennas the block serves half the antennas of
       the chip plan, holds nine macros instead of eleven, and BIST covers
       nine. No antenna count brings the cell count near the first estimate
       (98,463 cells at two, 114,653 at four).
     - high
     - Four antennas, eleven macros, the planned size corrected to about
       115,000 cells (110,000 after L5's change), within the size check's
       ceiling of 147,000.
     - goal ``bench_antennas`` = 4 from the workload's ID read; BIST on the
       final netlist with all eleven macros passing
   * - L2
     - The bump sources of the drop check were typed coordinates for the
       251.4 x 231.1 um die. Any other outline leaves them off the die or
       off the straps, and the drop check still runs, with no error.
     - medium
     - ``scripts/bump_sources.py`` writes them from the die and the M8 and M9
       straps of the grid, and ``make check-layout`` fails when the committed
       file differs (seen on the two-antenna grid).
     - layouts R5 and R6 (30 VDD and 25 VSS bumps, drop 1.48% and 1.72% in
       S5a) and the release run
   * - L3
     - The clock slew at TT is 57.5 ps against 60 ps, at a register on an
       SRAM's pin edge, so one run's placement can break it.
     - low
     - At four antennas the worst pin is still on an SRAM's edge, a leaf net
       that runs along the ring wall, and reads 52.7 ps (S5a). Smaller leaf
       clusters (C5) cost hold margin, so the tree is unchanged. Release
       1.1 (R7) reads 47.1 ps, at a register of ``bin_selector``. R15 broke
       the limit (75.9 ps behind six ``BUFx4`` leaf buffers). The ECO stage
       now gives each clock leaf whose sinks read over 75 ps at SS a larger
       buffer. That aim does not bound a leaf whose wire sets the slew, where
       R16 read 57.4 ps. R17 reads 51.3 ps. This margin still rests on the
       placement of each run.
     - the clocks checks of S5a and S7b, of the release runs of 1.0 and
       1.1, and of the whole runs of R15, R16 (``runs/port_defects.rst``) and
       R17 (``runs/egress_gap.rst``)
   * - L4
     - The trees take about 383 ps at SS on an 889 ps period, so the 5% OCV
       costs about 19 ps each way, and repair added 4,500 to 6,800 hold
       buffers.
     - medium
     - ``make clock-report`` gives each tree's insertion, skew, buffers and
       levels in every mode and corner, and the hold buffers of the layout.
       The trunks are routed at double width and spacing (C6: skew at SS
       42.0 to 34.7 ps, hold buffers 8,702 to 7,466 on one placement). R7
       has 11,129 hold buffers, 3,135 of them from the ECO stage's repair
       of six failing ends, which stalled on one end with no setup room and
       buffered passing ends meanwhile. The ECO now leaves hold to
       setup-aware pads, and R8 has 7,995 hold buffers. A looser skew limit
       or slew aim took about 35 ps off the trees' mean arrival (C8, C10),
       but saved only 65 hold buffers (R9), because 4,850 of R8's hold
       buffers pad scan shift paths between flops on two leaves of the tree,
       whose need comes from skew, not from insertion delay. R12 regroups the
       chains by clock leaf after the tree, lets hold repair (and only hold
       repair) use the RVT delay cells, and has the route stage pad only the
       ends under its margin: 1,811 hold buffers.
     - runs C6, R6, R7 and R8 in ``runs/four_antennas.rst``, C7 to C10 and
       R9 to R12 in ``runs/clock_tree.rst``, and the release run of R12
   * - L5
     - Two kinds of mutant survive every test: an adder term of the queue's
       read position that only an odd number of beats or a partial last beat
       reaches, and PRACH queue entries that no packet can occupy, because
       the queue's rows hold only two PRACH packets.
     - medium
     - The bench drives PUSCH packets of 19 to 50 beats with every last-beat
       keep. The PRACH queue has four length entries instead of 16, which the
       queue's own count can reach, and two descriptor places, which is as
       many PRACH packets as its rows hold. An assertion in the queue checks
       that every push finds a free place.
     - r1_oversize; the bench, equivalence and the mutant runs of
       ``runs/mutants.rst``, M13 meeting both bars
   * - L6
     - The flow had no ECO stage, which the deliverable lists.
     - medium
     - ``flow/eco.tcl`` repairs setup, hold, slew, capacitance and fanout on
       the extracted routed layout, and sizes up each clock leaf buffer whose
       sinks read over 75 ps at SS, rerouting only the changed nets, and
       reports what it changed. ``make`` runs it between detailed route and
       the final stage. It repairs hold by padding a miss, only where the
       setup slack has room for the pad.
     - R6 (nothing to fix), a scratch run with a raised hold uncertainty
       that it repaired with no router violation, R7 (seven hold misses
       repaired by the resizer, setup kept) and R8 (one miss padded, five
       left without setup room, which sign-off passes)
