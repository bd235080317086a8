Mutant check of the testbench
=============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs every bench run on each. The bars are 26 of 30 and 14
of 20 caught. Each run below is ``signoff run signoff/spex.toml --only
mutants`` with its own ``--out`` folder. M1 to M7 ran at the default of two
antennas and M8 on at the default of four, where the draw is new.

=====  =======  =======  ==========  ==========  ==========================================
Run    Commit   Seed     All         Control     Time
=====  =======  =======  ==========  ==========  ==========================================
M1     5b57651  default  22 of 30    15 of 20    568 s, alone on the machine
M2     16ca60d  default  24 of 30    17 of 20    1,220 s, side by side with M3
M3     16ca60d  7        24 of 30    10 of 20    1,281 s, side by side with M2
M4     29159c7  default  24 of 30    17 of 20    1,576 s on two cores
M5     d6d2efc  7        26 of 30    15 of 20    1,656 s on two cores
M6     dc6189b  default  24 of 30    17 of 20    1,535 s on two cores
M7     dc6189b  7        26 of 30    16 of 20    1,661 s on two cores
M8     34ced02  default  22 of 30    15 of 20    1,440 s, four antennas
M9     c8939cf  default  23 of 30    13 of 20    1,399 s, four antennas
M10    04d9727  default  23 of 30    15 of 20    1,314 s, four antennas
M11    db195d5  default  23 of 30    16 of 20    1,601 s, four antennas, beside the release run
M12    af4b9ae  default  24 of 30    16 of 20    1,454 s on three cores, four antennas
M13    bd565cf  default  26 of 30    16 of 20    1,155 s on four cores, four antennas
M14    fba4dc9  default  26 of 30    17 of 20    778 s in CI on a fresh clone, four antennas
M15    d28be0c  default  26 of 30    17 of 20    1,734 s on four cores, beside layout runs
M16    aa264a4  default  25 of 30    17 of 20    1,098 s in CI on a fresh clone, beside sign-off
M17    8718e91  default  25 of 30    17 of 20    1,253 s, patience = 10, in a scratch clone, beside sign-off
M18    8718e91  default  25 of 30    17 of 20    in the whole sign-off run of 8718e91, 4,569 s into it
M19    2cafd0c  default  25 of 30    17 of 20    in the whole sign-off run of 2cafd0c, 4,825 s into it
M20    92fe218  default  25 of 30    17 of 20    in the whole sign-off run of 92fe218, 6,015 s by its report
M21    c97337f  default  25 of 30    17 of 20    1,107 s on eight cores, alone on the machine
=====  =======  =======  ==========  ==========  ==========================================

M1 is the bench as it stood before this work. M2 and M3 ran on the bench with
the first checks below, and neither met the bar over all modules. M4 and M5
ran on the bench with the ``egress_order`` run and the second set of checks
below, whose sixteenth waiting SRS packet was then released before its
window had closed, so that mutant 101 of seed 7 survived M5. M6 and M7 ran
after that was corrected. In every run from M3 on, one mutant of each draw at
seed 7 was proved equivalent. The default draw's clock gate and SRS count
mutants are numbered 17 and 18 in M2 and M4, and 16 and 17 in M6.

M7 meets both bars at seed 7. At the default seed the control bar is met, but
the bar over all modules is not, at 24 of 30, two short. None of the six
survivors left there changes a port under a legal input, for the reasons given
below, so no test can close that gap.

Survivors answered
------------------

The numbers are those of M1. Each new check is taken from the interface
document or the reference model.

======  ============================================  ======================================================
Mutant  Change and what it does at the ports          Check that now catches it (run in M2)
======  ============================================  ======================================================
3       ``descriptor_table.sv:196``: bit 6 of         ``r8_flows`` fills the table with SRS descriptors of
        ``num_prb`` is ignored in the zero check, so  every PRB count from 1 to 124, each ending at PRB 272,
        a valid descriptor of exactly 64 PRBs is      and expects DESC_REJECT unchanged
        rejected
7       ``ring_reader.sv:405``: bit 8 of the overrun  ``r7_r9_occasion_cuts`` holds ``fe_tx_ready`` low
        scan's distance is inverted, so an occasion   until 400 ring writes after the occasion's last
        counts in RING_OVERRUN about 200 writes       sample, short of the 512 that overwrite its first,
        before any of its samples is overwritten      then expects RING_OVERRUN at 0 and exact frames
92      ``packet_queue.sv:484``: SRS entry 4 keeps    ``r5_window_edge`` queues six SRS packets behind held
        its opened flag on a pop, so a packet moving  egress with an open of 100 ticks, releases egress
        up from entry 5 inherits the flag of the one  after the fifth has opened and before the sixth has,
        ahead of it and starts before its open tick   and checks that the sixth starts at least 100 ticks
                                                      after its symbol ends
======  ============================================  ======================================================

The checks that answer the survivors of M3, and mutant 95 of the default
draw, are taken from the interface document and the reference model. Each
fails the run named here on its mutant in M6 or M7.

======  =====  ==============================================  ================================================
Mutant  Seed   Change and what it does at the ports            Check that now catches it (run)
======  =====  ==============================================  ================================================
95      def.   ``packet_queue.sv:510``: the PUSCH queue's      The end of a PUSCH packet on ``pu_*`` is swept,
               settling count never restarts on a commit, so   a cycle a step, from 60 cycles before to 4 after
               a packet committed just before the one in       the ``eg_tlast`` of the PUSCH packet in flight,
               flight ends is chosen before its beats are      with an SRS packet of more slack waiting at each
               fetched and egress idles while an SRS packet    step. Egress must not idle with ``eg_tready``
               waits                                           high while a complete packet waits. The PUSCH
                                                               packet must go next if it ended 48 cycles or
                                                               more before ``eg_tlast``, the SRS packet if it
                                                               ended at or after it (``egress_order``)
0       7      ``csr.sv:234``: EG_DISCARD_SRS is cleared       After two SRS discards a write to ``0x21C``,
               whenever the latest write address ends in       outside the map, must leave EG_DISCARD_SRS at 2
               the counter's own six bits, a write outside     (``r5_window_edge``)
               the map included
22      7      ``clock_mux.sv:9``: the core tree stops in      A core reset released in scan capture mode must
               test mode                                       open ``pu_tready`` within 12 ``test_clk``
                                                               cycles, and a new one close it (``resets``)
28      7      ``packet_queue.sv:455``: PUSCH entry 12 counts  Fifteen PUSCH packets wait behind held egress,
               down to its close only while entry 14 is        and the first, third, thirteenth and fifteenth
               open, so a packet there whose neighbour has     close while they wait. Exactly those four are
               closed is sent after its own close              discarded (``r5_window_edge``)
90      7      ``descriptor_table.sv:133``: a PRACH lookup     The falls of ``cp_ready`` give each lookup's
               that meets an SRS lookup in the same cycle is   delay. An SRS symbol that no descriptor names
               lost, and its occasion with it                  then starts so that its lookup meets the second
                                                               slot's PRACH lookup, whose occasion must still
                                                               be sent (``r7_r9_occasion_cuts``)
92      7      ``front_end.sv:105``: one antenna's group mark  Each antenna trails the one before by 150
               takes every antenna's samples                   samples. Every ``fe_tx_*`` sample must match the
                                                               model (``r7_r9_occasion_cuts``)
94      7      ``packet_queue.sv:484``: SRS entry 5 does not   Sixteen SRS packets wait behind held egress, the
               age its closed flag, so a packet whose window   sixth and sixteenth with windows of 4 ticks.
               closes there is sent                            Exactly those two are discarded
                                                               (``egress_order``)
100     7      ``packet_queue.sv:330``: the SRS read row is    Two SRS packets of 20 and 13 PRBs leave to a MAC
               loaded in read cycles, so a beat is lost or     that takes about half of the beats, byte-exact
               doubled when the prefetch room changes          (``r5_window_edge``)
101     7      ``packet_queue.sv:491``: as 94, for entry 15    As 94 (``egress_order``)
105     7      ``packet_queue.sv:484``: a packet pushed into   The completion of each new SRS packet is swept,
               SRS entry 1 in the cycle of a pop keeps the     a cycle a step, across the start of the head
               closed flag of the entry behind it              ahead of it, with one packet in flight and two
                                                               waiting. Every packet must leave
                                                               (``egress_order``)
======  =====  ==============================================  ================================================

Survivors left at the default seed
----------------------------------

These survive M6, numbered as in M4. None of them is caught by a check that
the documents support. All but 17 change no port under any legal input, by the
reasoning given, though the prover did not decide them within its time.

======  ==============================================  ======================================================
Mutant  Change                                          Why no test catches it
======  ==============================================  ======================================================
1       ``packet_queue.sv:301``: PRACH queue,           The term only matters when the written data ends one
        ``read_pos[9]`` stuck at 0 in                   beat after an even read position. Every PRACH packet
        ``read_pos + 1``                                is 248 beats, so every packet boundary is even.
10      ``nco_mixer.sv:63``: bit 0 of one antenna's     ``td_slot_start`` restarts the phase. Samples before
        phase reset value inverted                      the first slot start reach only the ring words within
                                                        about seven outputs of the slot mark, and an occasion
                                                        starts 198 + PRACH_OFFSET words after it.
17      ``clock_gate.sv:9``: ``reg_clk`` inverted at    Bits 31:24 of PUSCH_WINDOW[1] are written one core
        one table byte's clock gate                     cycle after the write is taken instead of two. The
                                                        interface lets the core see either value in that time.
18      ``srs_extractor.sv:158``: PRB count reset to    Every symbol start clears the count, and no RE is kept
        64                                              before the first symbol start after a reset.
24      PRACH queue: entry 15's open count loaded       The PRACH queue holds at most two 1,978-byte packets,
        with 4 instead of 0 on a pop                    so entry 15 never holds one, and a push loads every
                                                        field of an entry.
26      ``packet_queue.sv:452``: bit 9 of PRACH entry   As 24: entry 3 never holds a PRACH packet.
        3's open countdown stuck at 0
93      ``ring_reader.sv:334``: the frame header is     The header goes out with the frame's first sample.
        loaded in every cycle but the frame's start     The 16-word output FIFO lets no frame finish reading
                                                        before its first sample leaves, so the occasion and
                                                        antenna are still those of the start.
100     ``fir_filter.sv:98``: the MAC step count        The step count is read only while the history
        cleared in every idle cycle                     rotates, and every rotation starts from 0 either way.
104     ``packet_queue.sv:484``: PRACH entry 15's       As 24: entry 15 is never pushed in the PRACH queue.
        open count written in its push cycle
======  ==============================================  ======================================================

Of the 30 mutants over all modules, at most 24 can therefore be caught at the
default seed, two short of the bar.

Survivors at seed 7
-------------------

These survive M7. Each is first judged from the documents for a legal input
that shows it at the ports.

======  =========  ==========================================  ======================================================
Mutant  Draw       Change                                      Why no test catches it
======  =========  ==========================================  ======================================================
1       all        ``packet_queue.sv:450``: PRACH              As 24 at the default seed: entry 15 never holds a
                   ``aged_opened[15]`` inverted                PRACH packet, and a push loads every field.
4       all        ``ring_reader.sv:266``: an antenna 1 slot   Reachable by a lagging antenna 1, which
                   mark that arrives after its occasion is     ``r7_r9_occasion_cuts`` now has, but only in occasion
                   created is not recorded in occasion         entry 3, the fourth occasion after a core reset or
                   entry 3                                     BIST. That needs four occasions in consecutive slots,
                                                               about 590,000 more cycles at two antennas (some 7 s of
                                                               bench time), so the check is not written.
5       all        ``fir_filter.sv:80``: antenna 0 loses the   A CIC output is held only while the FIR history
                   slot mark of a CIC output held while the    rotates, for 24 cycles after each FIR output. The
                   history rotates                             outputs that carry a mark are 64 of the antenna's
                                                               samples apart, so the held one never carries it.
8       all        ``descriptor_table.sv:414``: entry 40 is    Reachable only by a lookup that finds entry 40 in the
                   not marked as touched                       three cycles in which the expiry scan reads it as two
                                                               slots old, and the used descriptor is then also counted
                                                               in DESC_EXPIRED. The scan's place is not seen at the
                                                               ports, so a check needs up to 128 symbols of 3,276
                                                               cycles (about 420,000 cycles), and is not written.
95      control    ``packet_builder.sv:93``: the PRACH         Only PRB 0 of a frame carries the first flag. After
                   header may load inside a packet             its header is loaded it waits with 18, 10 and then 2
                                                               header bytes left, never 0, until it is packed, so no
                                                               second header can load.
96      control    ``ring_reader.sv:159``: antenna 0's copy    The pointer it follows is itself held at 0 in reset,
                   of the ring write pointer follows the       so the copy is 0 from the second cycle of any reset,
                   pointer during reset instead of clearing    which lasts at least 16.
99      control    ``srs_extractor.sv:211``: lane 1's valid    One stray RE reaches lane 1 in the cycle after a
                   flag resets to 1                            reset. The next section's first RE restarts the PRB at
                                                               RE 0, and no PRB is complete before it, so the stray
                                                               value is overwritten.
106     control    ``bfp_lane.sv:86``: lane 0's first-PRB      The flag keeps its power-up value, all ones in
                   flag is never loaded                        sign-off's runs, so every PRB is marked first. The
                                                               packet builder reads the flag only outside a packet,
                                                               that is at PRB 0 of a frame, where it is right.
======  =========  ==========================================  ======================================================

Bench time
----------

The bench now has eleven runs. The new checks raise the simulated cycles of
all runs together from 1,543,672 to 1,757,646 (13.9%). Most of it is the new
``egress_order`` run (201,671 cycles, 80 SRS symbols at most), and the rest
is ``r5_window_edge`` (71,679 to 82,835) and ``resets`` (23,910 to 25,057).
In a build of the Makefile's options on this machine the runs took 17.9 s
together before the change and 20.3 s after it. Sign-off's bench check at
dc6189b, which passed every run, gave 31.2 s together in its own build,
against the 40 s that it allows. Every run also passes in the four-state simulator, which
``r7_r9_occasion_cuts`` did not before, because the bench released the held
FFT engine at a clock edge, and every run passes at four antennas.

Four antennas
-------------

M8 ran the bench of the two-antenna work on the four-antenna RTL. Its
survivors are those of M9 below without 108 and 109, and with one more PRACH
queue place, the open count written into entry 15. M9 ran after the PRACH
queue was cut to four descriptor entries, which moved the draw in the queues,
and control logic fell below its bar with two new PUSCH queue survivors. M10 ran with the three checks below, which catch mutants
91 and 108, and meets the control bar at 15 of 20. The numbers in this
section are those of M9, which M10 keeps.

At this draw no bench can reach 26 of 30. Five of the seven survivors over
all modules change no port under a legal input, so at most 25 can be caught.

New checks
~~~~~~~~~~

=========  ===================================================  ================================================
Mutant     Change and what it does at the ports                 Check (run)
=========  ===================================================  ================================================
2          ``packet_queue.sv:301``: ``read_pos[9]`` stuck at 0  PUSCH packets of 19 to 50 beats, odd and even,
           in ``read_pos + 1``. In a queue whose packets end    with every last-beat keep from one byte to
           on odd beats, the read side fetches a beat past      eight, sent one at a time and then back to back
           the written data once the pointer passes 512, and    into a MAC that takes about half of the beats.
           the next packet starts with it                       Every byte, ``eg_tkeep`` and ``eg_tlast`` is
                                                                checked. It catches the change in the PUSCH
                                                                queue (``r1_oversize``)
91         ``packet_queue.sv:484``: SRS entry 8 keeps its own   The tenth of sixteen waiting SRS packets opens
           opened flag when the packet behind moves into it,    1,600 ticks after it is complete, long after
           so a packet not yet open may start                   egress is released. It must not start before
                                                                its open (``egress_order``)
108        ``packet_queue.sv:491``: PUSCH entry 13 stops        Fifteen PUSCH packets wait behind held egress
           counting down to its open, so the packet there       with an open of 64 ticks. Once all have opened
           opens late and egress idles                          egress is released, and they must leave with no
                                                                idle cycle (``r1_oversize``)
=========  ===================================================  ================================================

Mutant 2 sits in the PRACH queue, which none of its packets can reach (see
below), so the check was seen to fail on a copy of the RTL outside the
repository with the same change in every queue. There ``r1_oversize`` loses
PUSCH packet 22. Mutants 91 and 108 fail the runs named above in M10, and
both runs pass on the RTL, in Verilator and in the four-state simulator.

Survivors left
~~~~~~~~~~~~~~

======  ==============================================  ======================================================
Mutant  Change                                          Why no check catches it
======  ==============================================  ======================================================
1       ``fir_filter.sv:209``: antenna 2's slot mark    Reachable. The mark comes out of every core reset at
        flag resets to 1                                ring word 0 with slot key 0. It shows only when the
                                                        first occasion after a reset is in frame 0, subframe
                                                        0, slot 0 and antenna 2's own mark arrives after the
                                                        occasion's lookup and away from word 0. Such an
                                                        occasion case takes about 440,000 cycles (some 9 s of
                                                        bench time) and is not written.
2       PRACH ``read_pos[9]`` stuck at 0 in             Every PRACH packet is 248 beats (interface, PRACH
        ``read_pos + 1``                                packets), so every packet end in the PRACH queue is
                                                        even and the term never decides a read.
6       ``ring_reader.sv:192``: antenna 2's slot mark   Reachable only when antenna 3 is a whole ring lap
        is extended with antenna 3's lap count          (2,048 words, 131,072 samples) ahead of or behind
                                                        antenna 2 at antenna 2's mark. The interface allows
                                                        any antenna order, but a case needs one antenna to
                                                        run over 130,000 samples ahead of another, and is not
                                                        written.
12      ``nco_mixer.sv:63``: bit 0 of one antenna's     As mutant 10 of M4.
        phase reset value inverted
17      ``clock_gate.sv:9``: ``reg_clk`` inverted at    As mutant 17 of M4.
        one table byte's clock gate
18      ``srs_extractor.sv:158``: PRB count reset to    As mutant 18 of M4.
        64
25      ``packet_queue.sv:452``: PRACH entry 3 counts   A PRACH packet is 1,978 bytes and the queue 4 KiB
        its open with bit 9 stuck at 0                  (specification, sizes), so at most two wait and
                                                        entries 2 and 3 never hold a packet. A push loads
                                                        every field of an entry.
93      ``ring_reader.sv:334``: frame header loaded in  As mutant 93 of M4.
        every cycle but the frame's start
97      ``ring_reader.sv:266``: an occasion takes a     A second mark needs the same frame, subframe and slot
        second mark of the same antenna and slot        on one antenna while the occasion waits. Slot numbers
                                                        repeat after 5,120 slots (10.24 s), and an occasion
                                                        waits a few slots at most.
100     ``packet_queue.sv:484``: PRACH entry 3 loads    As 25: entry 3 is never pushed.
        an open of 0 on a push
107     ``fir_filter.sv:98``: antenna 0's step count    As mutant 100 of M4.
        cleared in every idle cycle
109     ``packet_queue.sv:484``: PUSCH entry 7 takes    Caught since a148e95 by ``r1_oversize``, on a copy of
        the close of entry 8 when a push meets a pop    the RTL with the same change (see below), and by
                                                        sign-off's mutant check in M11.
======  ==============================================  ======================================================

Mutant 109
~~~~~~~~~~

A PUSCH packet committed in the cycle of a start with exactly eight packets
waiting takes the close of the empty place behind it, which shows only if that
close ends its window at another time. ``r1_oversize`` now queues eight PUSCH
packets behind a held blocker, and sends one more whose window closes after 4
ticks, with its last beat swept a cycle a step from 6 cycles before to 5 after
the start of the head. Egress is then held past that close, so the packet must
be discarded, every other packet must leave, and EG_DISCARD_PUSCH must count
each step (interface, queues and the transmit window). A first step pushes the
packet behind seven with no start.

The check was run against copies of the RTL outside the repository, each with
the change in the PUSCH queue alone:

=================================================  ===================  ====================================
Change in ``packet_queue.sv``                       ``r1_oversize``      First failure
=================================================  ===================  ====================================
None                                               BENCH PASS           none, 276 checks at 16,329 cycles
Entry 7's close not loaded on a push (109)         BENCH FAIL, 15       the 40-byte packet of the first
                                                   errors               swept step is sent
Entry 7's close not loaded on a push with a pop    BENCH FAIL, 5        one step of the sweep, aimed 5
                                                   errors               cycles before the head's start
Every field of entry 7 not loaded on a push        BENCH FAIL, 11       PUSCH packets with wrong eAxC
                                                   errors               before the new check, then the
                                                                        watchdog
=================================================  ===================  ====================================

The second row is mutant 109 as the record describes it. The bench before the
check passes on it. The third row shows that the sweep lands a commit on a
start, since nothing else tells that change apart from the RTL. The step with
no start did not catch 109 on its own in these runs. The fourth row is caught by the existing checks of
the run.

These runs used the bench's Verilator build. In the four-state simulator
``r1_oversize`` passes on the RTL and fails on the three copies as well. All
eleven bench runs pass on the RTL. The check adds about 6,000 cycles to
``r1_oversize`` (10,341 to 16,329), under 0.1 s of bench time. No sign-off
mutant run has been made with it.

Bench time at four antennas
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench still has eleven runs. The new checks raise the simulated cycles of
all runs together from 2,429,723 to 2,442,189 (0.5%): ``r1_oversize`` from
3,131 to 10,341 and ``egress_order`` from 201,703 to 206,959. Sign-off's
bench check at 04d9727 (``--only design,bench``) passed all eleven runs and
gave 55 s together, with a load average near 11 on the machine, against the
40 s that it asks for. Its two longest runs are ``r7_r9_occasion_cuts``
(1,040,141 cycles, 22.7 s) and ``workload`` (566,071 cycles, 13.6 s), both
grown with the antenna count, and the new checks take under 0.4 s of it. In a
build of the Makefile's options the eleven runs took 42.1 s at a load average
near 4. All eleven runs also pass in the four-state simulator.

Run M11
-------

M11 ran sign-off's mutant check at the default draw on a copy of commit
db195d5, which adds the check for mutant 109. It caught 23 of 30 over all
modules and 16 of 20 in control logic, one more than M10: mutant 109 now
fails ``r1_oversize``. The survivors are those of M10 without 109. Over all
modules they are numbered 1, 2, 6, 11, 16, 17 and 25 in M11, the same seven
changes as M10's 1, 2, 6, 12, 17, 18 and 25. The release run at commit 5959bf2
ran before this check and so gives M10's figures.

Runs M12 and M13
----------------

Commit af4b9ae gives the PRACH queue two descriptor places where it had four,
because its rows hold only two whole PRACH packets (finding L5 of the design
review). The places that no packet reached are gone, and with them survivor 25
of M11, the open count of PRACH entry 3. The draw of the changed lines in
``packet_queue.sv`` moved, and M12 caught 24 of 30 over all modules. Its
survivors are M11's 1, 2, 6, 11, 16 and 17.

Commit bd565cf answers the two survivors that legal inputs reach, both in
``r7_r9_occasion_cuts``. The run's case is moved, every slot by the same
amount, so that it starts in frame 0, subframe 0, slot 0, and the expected
headers are moved with it.

======  ==============================================  ======================================================
Mutant  Change                                          Check that now catches it
======  ==============================================  ======================================================
1       ``fir_filter.sv:209``: antenna 2's slot mark    After the power-on reset antenna 2 sends 640 samples
        flag resets to 1                                (ten ring words) before its first slot start, ahead of
                                                        every other sample, so its own mark is ring word 10.
                                                        A mark left by the reset would be word 0 with the key
                                                        of frame 0, subframe 0, slot 0, and antenna 2's
                                                        ``fe_tx`` frame would then be read ten words early.
                                                        Every ``fe_tx_*`` sample is compared with the model.
6       ``ring_reader.sv:192``: antenna 2's slot mark   Antenna 2 sends 8,192 samples (128 ring words) ahead
        is extended with antenna 3's lap count          of the others after the run's core reset, so that its
                                                        mark of the third slot lands on ring word 2,048 while
                                                        antenna 3 is still on its first lap. A PRACH
                                                        descriptor for that slot makes it an occasion, which
                                                        BIST cuts before it is read. It must not count in
                                                        RING_OVERRUN.
======  ==============================================  ======================================================

The earlier reading of mutant 6, that it needs a whole lap of skew, was wrong.
The two lap counts differ whenever the two antennas are on either side of the
ring's wrap at antenna 2's mark, so a mark near the wrap and a small skew are
enough. The interface document bounds neither the antenna order nor the skew,
and the leading antenna sends one sample a cycle, which is the block's own
rate (interface, time-domain IQ).

Both checks were run against copies of the RTL outside the repository, with
the change in that antenna's instance alone. ``r7_r9_occasion_cuts`` fails
on each copy, in Verilator and in the four-state simulator, and passes on the
RTL. On the copy of mutant 1 it reports eleven errors, the first of them a
wrong ``fe_tx`` sample of frame 2, and on the copy of mutant 6 one error,
RING_OVERRUN reading 1. Without the added descriptor, mutant 6 passes the run
in the four-state simulator, so the descriptor is what catches it. Every other
run passes on both copies. The run grows from 1,040,141 to 1,048,463 cycles
(0.8%), and the eleven runs together from 2,448,177 to 2,456,499.

M13 ran sign-off's mutant check on a copy of commit bd565cf and caught 26 of
30 over all modules and 16 of 20 in control logic, which meets both bars.
Mutants 1 and 6 fail ``r7_r9_occasion_cuts``. The four survivors over all
modules are PRACH ``read_pos[9]`` in ``read_pos + 1`` (mutant 2 of M11), the
mixer's phase reset value (12 of M10), the table byte's clock gate (17 of M10)
and the SRS PRB count reset (18 of M10), none of which a legal input shows, for
the reasons given above. The control survivors are 93, 97 and 107 as before,
and 100, a constant in the PRACH queue's push into ``entry_open``, which was
not analysed with two places.


PRACH open windows
------------------

Survivor 100 of M13 changes the constant index of ``push[i]`` in the logic of
the PRACH queue's ``entry_open``, so that one descriptor place takes its open
count on the other place's push, while every other field is loaded right. The
open count matters only while a packet waits for its open, and no run set a
PRACH open other than 0, although the interface allows any open up to the
close (interface, queues and the transmit window). So the mutant is reachable,
and ``r7_r9_occasion_cuts`` now drives it.

The run holds egress while the PRACH queue fills with two packets, as before.
PRACH_WINDOW now opens the first packet 128 ticks after its last write, and is
rewritten before the first in-band bin of the second frame to open the second
packet 96 ticks after its own. The first packet thus waits in place 0 with its
open counting while the second is pushed into place 1, and the second opens
only after the first has left. Each packet must start no earlier than 16
cycles before its open, counted from the frame's last in-band bin (bin 1,187),
and no later than 16 cycles after the later of its open, counted from the
frame's last bin, and the cycle at which egress is free. The run also checks
that the case is what it means to be: the second packet queued while the
first waits, the second opening after the first has left, and a frame left in
the FFT engine at the following core reset.

The check was run against two copies of the RTL outside the repository, each
with the change in the PRACH queue alone, for place 0 and for place 1:

=================================  =======================  ==========================================
Copy                               ``r7_r9_occasion_cuts``  First failure
=================================  =======================  ==========================================
RTL                                BENCH PASS               none; the packets start 2,058 and 1,537
                                                            cycles after bin 1,187
Place 0 loads on place 1's push    BENCH FAIL               the first packet, open 128 ticks, has not
                                                            started by its latest cycle
Place 1 loads on place 0's push    BENCH FAIL               the second packet, open 96 ticks, starts
                                                            229 cycles before its earliest cycle
=================================  =======================  ==========================================

These are Verilator runs of the bench's own build. In the four-state
simulator the run also passes on the RTL and fails on both copies: place 0's
copy as above, and place 1's because its packet has not started by its latest
cycle, since there the stale open count is larger. All eleven runs pass on the
RTL in Verilator. The run grows from 1,048,463 to 1,048,645 cycles, and its
time in that build from 13.9 to about 14.5 s.

M14, sign-off's mutant check in a CI run of commit fba4dc9 on a fresh clone,
caught mutant 100 and 17 of 20 in control logic. Its survivors are M13's
without 100: 2, 11, 16 and 17 over all modules, 93, 97 and 107 in control
logic.


M15 ran sign-off's front checks (``--only lock,design,bench,coverage,mutants``)
on the bench of commit d28be0c, which passes the inputs at the falling edge
and shortens three runs (``coverage.rst``). It caught 26 of 30 and 17 of 20,
with M14's survivors: 2, 11, 16 and 17 over all modules, 93, 97 and 107 in
control logic. The new window checks were each seen to fail on a local copy
of the RTL that takes the window register at the packet's last write (the
SRS check only by its discard count).

Numbering in the release runs
-----------------------------

The release runs of 1.2, 1.3 and 1.5 drew the same 50 mutants, and number
the survivors 2, 11, 16 and 17 over all modules and 93, 97 and 107 in
control logic. The release run of 1.4 drew 49 of them and one other, both in
the TAP and both caught: at number 11 it drew ``tap.sv:156``,
``u_tap.instruction[3]`` inverted in ``instruction == IR_BIST_CTRL``, and
left out number 20 of the others, ``tap.sv:133``, ``'5'(i) == dr_last``
stuck at 1 in ``u_tap.dr_shifted``. That one extra mutant ahead of them
moved three survivors up by one, to 2, 12, 17 and 18; they are the same
changes. M10 and M11 show a step of the same size; whether from the same
mutant was not checked, since their report folders are gone. The RTL and the
bench were the same in the runs of 1.3, 1.4 and 1.5, and the configuration
too but for 1.5's planted faults; the bench changed between 1.2 and 1.3 with
the same draw. So the draw also depends on something outside the project's
files, which is sign-off's own and was not looked into. The comparison was
made on ``mutants/mutants.csv`` of each run's report folder.

The release run of 1.6 drew 1.5's 50 mutants. The release run of 1.7, whose
RTL is that of 1.6 and whose bench differs from 1.6's only in the macro
models, which take one more plusarg, drew 1.4's 50: ``tap.sv:156`` at number
11, caught by a stuck-bit bench run, in place of ``tap.sv:133``. Its
survivors are again 2, 12, 17 and 18 over all modules and 93, 97 and 107 in
control logic, with 26 of 30 and 17 of 20 caught. The release run of 1.8,
whose RTL and bench are 1.7's, drew the same 50 and gave each its verdict of
1.7. Only the bench run named as catching a mutant differs, for 21 of them.

Mended RTL
----------

The RTL of commit c560051 (``port_defects.rst``) moved the draw by one
mutant. M16, sign-off's front checks in CI on a fresh clone of commit
aa264a4, caught 25 of 30 over all modules and 17 of 20 in control logic.
Its survivors are release 1.5's and 1.6's, 2, 11, 16 and 17 over all
modules and 93, 97 and 107 in control logic, and one new one:

======  ==============================================  ======================================================
Mutant  Change                                          Why no test catches it
======  ==============================================  ======================================================
29      ``descriptor_table.sv:403``: bit 4 of           The comparison is with -2560, a multiple of 512, so
        ``key_gap`` stuck at 1 in                       its result depends on no operand bit under bit 9, and
        ``key_gap < -14'sd2560``                        the mutant changes no output under any input.
======  ==============================================  ======================================================

``scripts/stuck_bit_compare.py`` evaluates the comparison at all 16,384
values of the 14-bit operand, with and without the stuck bit, and finds the
same result at every one. It fails on bit 9 stuck at 1, which changes the
result at 512 values (from -3072 to -2561); ``make stuck-bit-cases`` runs
both in ``make test``. Sign-off replaces a mutant that a proof shows to
change no output, but left this one undecided on this design and counted
it as a survivor, so the check fails its bar at 25 of 30. The row
``spex:mutants:all`` in ``signoff/pending`` keeps it open as sign-off's
fault. Without mutant 29 the draw catches 25 of 29.

M17 and M18 tried the row again with sign-off 1.6d, whose verdict on it had
not changed since M16. M17 ran the mutant check alone in a scratch clone of
commit 8718e91 whose configuration adds ``patience = 10``, which sign-off
says multiplies every tool's time-out. It drew M16's 50 mutants and gave
each M16's verdict: the command line of each mutant's proof, kept beside
its log, still limits the prover to 20 s of CPU, so the setting does not
reach the proof, and survivor 29 stayed undecided. The configuration in the
tree keeps no ``patience``. M18 is the mutant check of the whole sign-off
run of commit 8718e91, on the RTL and bench of aa264a4. Its draw took the
TAP mutant ``tap.sv:166`` at number 11, as release 1.4's did, which moves
three survivors one place on: 2, 12, 17 and 18 over all modules, the same
changes as M16's 2, 11, 16 and 17, with 29 and the control survivors 93,
97 and 107. It read OPEN under the row. M19, the mutant check of the whole
run of commit 2cafd0c on the same RTL and bench, drew M16's 50 again and
gave M16's survivors, 2, 11, 16, 17 and 29 over all modules and 93, 97 and
107 in control logic, and read OPEN under the row.


M20 is the mutant check of the whole sign-off run of commit 92fe218 on
layout R17, whose RTL (commit e6caebd) changes one line of the egress
scheduler and whose bench holds the beat before the last as well
(``egress_gap.rst``). Its draw is M18's: 25 of 30 caught over all modules
and 17 of 20 in control logic, with survivors 2, 12, 17, 18 and 29 over
all modules and 93, 97 and 107 in control logic, the same changes at the
same lines. Its three mutants of the egress scheduler (4, 103 and 104)
lie on lines above the change and were caught. It read OPEN
under the row ``spex:mutants:all``.

M21 tried the row again with sign-off 1.6d, as the mutant check alone
(``signoff run signoff/spex.toml --only mutants -j 8``) on the RTL and bench
of commit c97337f, which are those of M20. It drew M20's 50 mutants and gave
each M20's verdict. The command line kept beside survivor 29's proof log
still limits the prover to 20 s of CPU, and its log is empty. A second
proof of the same mutant (``spread29``, property-directed) is limited to
34 s of CPU, and its log ends in mid-search at 25 s with no verdict. The
mutant stays a survivor, and the check read OPEN under the row
``spex:mutants:all``.
