Design review
=============

The plan was reviewed twice before design work, from the requirements and
the plan alone, by working concrete cases through it. The top plan for a
10 mm2 outline changes the architecture, so it was reviewed the same way
before any of its RTL was written. Each row below is a fault that was shown
with a failing case, the change that the plan took, and the test or run that
shows the fault is gone. The testbench runs are named by their ``+test``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - All 16 ports start 64-byte frames in one cycle. With word ``w`` always
       in bank ``w``, 16 writes meet one bank in each word slot, the lanes
       gain 4 words a frame and overflow after about 130 cycles.
     - High
     - Word ``w`` of a frame from port ``p`` is stored in bank
       ``(w + p) mod 8``. The rotation travels in the commit, the descriptor
       and the queue entry.
     - ``workload``: 16 aligned ports, over 1,000 frames, no overflow drop,
       staging high-water marks printed.
   * - A registered credit takes four cycles to return, so two credits move
       0.5 words a cycle against 0.554 needed with 65-byte frames.
     - High
     - Four request entries and credits per channel. The latency table
       counts 3 cycles of prefetch.
     - ``workload`` and ``line65``: line rate with 64- and 65-byte
       frames; ``line65`` also times one 65-byte frame into the idle
       switch from four ports.
   * - Two banks grant one read channel in one cycle, so one word and one
       credit are lost and the channel stops.
     - High
     - The top matches requests to banks each cycle, at most one grant per
       bank and per channel, and keeps each channel's credit count.
     - Assertions in the crossbar (one grant per channel, credits full when
       idle); ``grant``: reads of rotations 1 and 5 by one partition under
       write load, then random traffic, under the payload scoreboard.
   * - A free appends to a list whose last cell is being popped. The
       two-port macro has no collision handling, so the new head is
       undefined and a cell can get two owners.
     - High
     - Each list counts pops in flight and never gives out its last cell.
       Ports A and B never address one word in one cycle.
     - Assertions in the buffer manager; ``mixed``: the buffer filled to 4
       free cells and released under new traffic, with the payload
       scoreboard and the leak check; the buffer manager's unit bench.
   * - A frame check, the sweeper and a register write update one VL entry
       within a few cycles, so a debit or a refill is lost.
     - High
     - One read-modify-write pipeline with forwarding of any operation in
       flight on the same entry. Account and static fields are written
       separately through the bit mask.
     - ``policer``: the sweep between a partition's frames, against the
       reference model. The ingress unit bench: a second lane and a register
       write at every offset from -2 to +2 cycles of a frame check, and the
       sweep at -2 and +2, the nearest that a sweep read issues within a
       sweep.
   * - A dropped frame's cells are freed while its last word still waits for
       its bank, and a reused cell is then overwritten by the stale word.
     - Medium
     - A frame is committed or freed only once its last word has been
       granted its bank write.
     - ``grant`` and ``mixed``: FCS-error and overflow drops mixed into
       congestion under the payload scoreboard.
   * - One stalled port, or a frame without ``tlast``, takes the whole
       buffer.
     - High
     - A per-port cell quota (``QUOTA``, 32 after reset) checked at enqueue,
       and a frame stopped and dropped at its 1,519th byte.
     - ``stall``: ``tx_tready[5]`` held low under 1,518-byte traffic, line
       rate of the other ports; ``mcast``: a 33,000-byte frame.
   * - ``rst_n`` reaches the partitions through registers, so they enter
       reset late, and never with ``clk`` stopped.
     - Medium
     - The top's synchronizer drives each partition's ``rst_n``, used there
       as an asynchronous clear with its own release stage.
     - ``rstphase``: ``rst_n`` at every byte offset of a frame;
       ``resets``: each reset alone and all together in mid-traffic; the
       four-state netlist simulation (``make gate-xcheck-top``).
   * - BIST starts under traffic, meets functional accesses at the change of
       ``A_BIST_EN`` and leaves the VL tables holding a background.
     - Medium
     - ``BIST_START`` holds the functional logic in reset around the
       session, and the normal initialization runs afterwards.
     - ``bist``: BIST through the TAP started mid-traffic and mid-sweep,
       with assertions in the memory wrappers that fail a read or write in
       the cycle before or after each change of the BIST enable, and the
       same run on the final netlist (sign-off's netlist simulation). The
       netlist BIST simulation (``make gate-bist``) starts BIST under
       traffic on every port and watches all 23 memory ports' enables.
   * - The first bands came to 7.75 mm2, above the 7 mm2 bound.
     - High
     - No macro row wider than the partition row, the descriptor macro in
       the bank strip, partition pins 1 um apart, and the outline derived
       from measured areas. The bound stays a tracked risk.
     - The floorplan check (die area, partition aspect, utilization) on
       every placed run.
   * - TopMetal1 over bank row A holds fewer wires than the 700 that cross
       it.
     - High
     - 25 um routing gaps in row A for Metal2 and Metal4, TopMetal1 straps
       over the bank rows held to about 20% of the layer.
     - The top's global-route report of TopMetal1 overflow over row A.
   * - A scan output leaving a lockup latch at the falling edge, and ``tdo``
       against a rising-edge budget, each miss by about 0.9 ns.
     - High
     - Partition scan ports get 15 ns outside in shift. ``tdo`` is
       launched on the rising edge and due at the next falling edge (see
       the second review).
     - Partition timing in ``shift``; top timing of ``tdo``.
   * - The stream corridor at 60 um is 77% full before supply vias.
     - Medium
     - An 80 um corridor with supply vias kept out of the centre crossing.
     - The top's global-route report of the stream nets at the centre.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A VL ID of 517 selects entry 5 of the 512-entry table and is charged
       to VL 5.
     - High
     - A VL ID of 512 or more is dropped and counted as ``vl`` before any
       account is read.
     - ``drops``: IDs that differ from a configured one only in the upper
       seven bits.
   * - A VL with an empty port mask commits frames with a reference count
       of 0, which never reach zero again, so buffers leak until the switch
       stops.
     - High
     - An empty mask is a policer drop, freed through the drop path.
     - ``drops``: more than 256 such frames, then forwarding and the leak
       check.
   * - All-port multicast of a 1,518-byte frame: with lanes taking
       single-word turns, each lane gets a word every 13 cycles and the
       frame is cut off.
     - High
     - Each read channel is served in order, and a lane requests four
       consecutive words before the next lane's turn.
     - ``mcast``: 1,518-byte all-port multicast from idle, no copy cut
       short.
   * - A frame of exactly its VL's maximum length is dropped by the early
       stop.
     - High
     - The early stop acts only at the 1,519th byte. The VL maximum is
       checked at the last byte, inclusive.
     - ``drops``: lengths of the maximum and the maximum plus one.
   * - Freed chains appended to a fixed list let the two free lists drift
       apart until one holds its last cell and pops stall.
     - High
     - A freed chain goes to the shorter list, and a pop takes the other
       list when the one in turn holds only its last cell.
     - ``mixed``: long runs of mixed frame lengths with no drop for want of
       buffer.
   * - ``tdo`` launched on the falling edge and retimed by the chip's
       falling-edge register reaches the pin one ``tck`` late.
     - High
     - ``tdo`` is launched on the rising edge and is due by the next
       falling edge, where the chip's register drives the pin.
     - ``basic`` and ``bist`` with a model of the chip's register, and the
       netlist BIST simulation; top timing of ``tdo``.

Top plan for 10 mm2
-------------------

The top plan (``doc/top_plan.rst``) moves the crossbar and the buffer manager
along the data flow to bring the wires across the die's centre line down to
the tracks of a 10 mm2 outline. The path figures below come from the routed
top of 11.54 mm2, whose netlist was timed with its slow-corner parasitics, an
8 ns clock and 250 ps of uncertainty, and from the placement of outline
attempt 2. Repeated wire on the top's buses costs 0.60 to 0.81 ns per mm at
the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - B's one-cycle arbitration at the plan's distances. A write offer of
       ``u_quad0`` (port at x = 520 um) can hold back the read grant of
       ``u_quad3`` (x = 3600 um) through the arbiters on the line, 3.1 mm of
       wire, and the pick reaches bank 3's input multiplexer 3.6 mm from the
       port. The routed top has 1.60 and 1.45 ns of slack on these paths with
       0.9 and 1.8 mm, which leaves -0.4 to +0.2 ns before the skew of a tree
       across 3 mm. Attempt 2 placed the round trip at -1.80 ns with 6.0 mm.
     - High
     - Each channel port is split. Its control (slot occupancy, nominee and
       banks, request pointers and banks, response delay line) stands beside
       the arbiters, and its storage stays over the partition's pins. The
       round trip keeps its present length, and the offer through the
       storage to bank 3 (5.1 mm, no arbiter) arrives after about 5.8 ns. The
       count at the line does not change.
     - The trial placement of plan step 2, with setup at the slow corner
       after the clock tree on the round trip, the picks into banks 0 and 3
       and the offers to the farthest bank. The crossbar's unit bench and
       runs ``line65`` and ``grant`` for unchanged cycle behaviour.
   * - The plan's fallback registers B's grant. A port then learns of a grant
       a cycle late and offers the same word again, which a second grant
       would serve twice with two credits, unless the arbiter passes over
       that channel for a cycle. A channel then moves at most 0.5 words a
       cycle against 0.554 with 65-byte frames. The late grant also delays
       the read credit that the fifth word waits for, so removing the return
       register wins back only one of two cycles and the first byte leaves 25
       cycles after the last. Without that register bank 7's word must reach
       the pins of ``u_quad0`` within 5.0 ns, and today it reaches channel 0's
       return register after about 5.0 ns.
     - High
     - The fallback is removed. B keeps one grant per channel and cycle,
       decided in one cycle, and a miss at the trial placement sends the plan
       back to review before any register is added to the arbitration.
     - Runs ``workload`` and ``line65`` for line rate, and the latency of one
       65-byte frame into the idle switch in ``line65``, on any change to the
       arbitration.
   * - The split buffer manager puts the counts east and the descriptor port
       west. The port takes a zero report and clears it (``zero_take`` into
       ``u_zero``) in the cycle in which it reads the freed descriptor, so
       that loop crosses the line twice, about 6 mm between the two places'
       centres in the plan's drawing. The routed top has 1.79 ns of slack on
       it with 3.0 mm, which leaves -0.9 to -1.7 ns.
     - High
     - The port takes zero reports through a two-entry queue beside it,
       filled against two credits returned from a register (about 45 cells).
       A report comes a cycle later, outside the latency budget, and
       0.5 reports a cycle cover the 0.25 frames a cycle of line rate.
     - The buffer manager's unit bench for the new handshake, runs ``mixed``
       (leak check with the buffer down to 4 free cells) and ``mcast``, and
       setup at the trial placement on the paths into ``u_zero``.
   * - The plan holds 1,040 counted wires against 1,087 tracks, but tracks
       are taken by segments. On the routed top 1,894 horizontal segments
       cross the line north of the partitions. The 1,546 wires between units
       take 1,668 of them, and scan chains (108), the scan enable tree (42),
       the clock tree (45) and detours (31) the rest. At that rate the plan
       needs about 1,200 tracks. The 48 wires by which the scan chains of
       ``u_quad2`` and ``u_quad3`` come from the west-edge pins and go back
       are in no row, and the channel west of ``u_quad1`` carries about 1,000
       wires that the plan does not count.
     - High
     - The plan now budgets segments and checks both outer channels. The
       scan chains of ``u_quad2`` and ``u_quad3``, the scan enable tree and
       the BIST and test mode wires run on Metal5 over row B, and the clock
       tree crosses with one trunk. About 1,140 segments then remain in the
       strips, still above 1,087, so the far halves' return buses move over
       row A next if the trial route overflows.
     - The trial global route of plan step 3, with the crossing report
       counting segments by kind, port nets included, at the centre line and
       at both outer channels, and no overflow in the strips there.
   * - The plan cites attempt 2's miss of 2.1 ns for the arbitration. That
       path is the counts' own, from the release decode into the zero queue
       over 9.0 mm of a spread strip, and the arbitration missed by 1.80 ns.
       The counts' path has 1.0 ns of slack on the routed top with 2.2 mm,
       and the plan draws the counts and pool over 1.4 mm without a fence.
     - Low
     - The citation is corrected. The counts, their zero queue and the pool
       stand in one fenced region about 1.0 mm long and as high as the
       strip.
     - Setup at the trial placement on the paths from the release decode
       registers into ``u_zero``.
   * - The plan lets the frame-end queues of ``u_quad2`` and ``u_quad3`` move
       east for room. The path from a queue's head through the choice of
       partition into the enqueue registers would then cross the line. It
       counts in the 24-cycle budget, so it cannot take a register, and it
       has 1.2 ns of slack on the routed top with 1.3 mm.
     - Low
     - The option is dropped, and the queues stay with the commit logic west
       of the line.
     - Setup at the trial placement on the paths into the enqueue
       registers, and the latency in ``line65``.
   * - The crossbar strip's logic comes to 835,000 um2 in 1,442,000 um2 of
       rows, 57.9%, and the floorplan check wants 60% within one point.
     - Low
     - The item ``floorplan/swp_top/logic_crossbar_strip`` stays in
       ``signoff/pending`` with this figure, because the strip is sized for
       its wires.
     - The floorplan check (``make top-check-floorplan``) on the placed
       10 mm2 run.

Bank bound and start rule
-------------------------

The change after release 1.0.1 keeps a bank's count of reads while no write
asks, marks a write word that its bank refused twice as due, spends a read
credit in the cycle in which it returns and starts a following frame on three
stored words and a fourth requested. It was reviewed against the
specification by working each limit below through the RTL of that change, with
a directed case for each. The crossbar bench checks the bank rules of the
section Bank arbitration at every bank and cycle, and the write slot rule at
every slot: reads get every other cycle, a write that asks gets the bank after
two reads, a due word goes ahead of other writes and, unless the bank wrote in
the cycle before, ahead of reads, and a word refused twice is offered as due
until it is written. Each of these checks was seen to fail on a copy of the RTL
with that rule taken out. Write waits count from the word's arrival in its
slot to its issue, read times from the request leaving the partition to the
data at its input, where 5 cycles is the time without contention.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A following frame starts with three words stored and the fourth
       requested, so the fourth word has 24 cycles from the start to arrive.
       The frame is whole while that word reaches the partition 21 cycles
       after the first byte leaves, and cut with ``tx_tuser`` from 22 on.
       When the frame is queued 7 cycles before the frame ahead ends, its
       fourth word is requested 6 cycles before its start, and a read of 28
       cycles cuts it. With all four channels reading and writing one bank
       the crossbar takes up to 33 cycles for a read. The release started on
       four stored words, and its fifth word, held the same way, tolerated a
       read of 34 cycles, so that case delayed the start instead of cutting
       the frame. No run at the top has met it: the twelve runs, runs
       ``mixed``, ``mcast`` and ``grant`` with seeds 2 to 9, and
       ``mcast_rate`` (1,000 back-to-back all-port frames at 100%) cut no
       frame.
     - Medium
     - Open. The read time tolerated is 21 cycles plus the age of the fourth
       request at the first byte. A rule that starts on three words only once
       that request is 12 cycles old, and on four stored words otherwise, kept
       every frame whole up to reads of 34 cycles in the egress bench, but the
       fourth request of a following frame is often younger than that, so
       runs ``stall`` and ``mixed`` fell below line rate at 8.00 ns (99.89 and
       99.69%) and ``mixed`` reached 100% in none of its 31 periods and rounds.
       With an egress FIFO of 8 words, ``stall`` still lost 2 cycles. A start
       on two words and a read priority for lanes below four words raised
       ``mixed`` to 28 of 31 runs but left the third word a read of 21 cycles.
       The release keeps the start on three words, and the README lists the
       hazard (``runs/2026-12-25-mixed-start-rule.rst``).
     - Egress unit bench, phase start on three words, with the request 16
       and 6 cycles before the start, at the bench's depth of 8 and at the
       built depth of 7. Crossbar unit bench, phase one bank, writes and
       reads.
   * - The section Bank arbitration says that a word refused twice stays on
       offer ahead of the other words until it is written. After its second
       refusal the channel still offers the word that it nominated in that
       cycle, and due words of one channel go lowest slot first, so a due
       word was off offer for up to 6 cycles in random traffic.
     - Low
     - The section now gives the order of offers after a word becomes due.
       The RTL needs no change, because every due word is written.
     - Crossbar unit bench, slot check (a due word on offer stays there until
       written) and the longest time off offer in each phase's report.
   * - The specification gives no bound on a single write's wait, only the
       bank's rule of two reads while a write asks. A word waited up to 19
       cycles from arrival to issue in random traffic at 60% load, 14 when
       one channel writes two banks in turn that the other three keep
       reading, and 37 when all four channels write and read one bank.
     - Low
     - The section now gives the bound of ``2 n`` offers for a due word at a
       bank that ``n`` channels hold due words for. The bench fails a due word
       offered more than 8 times, and 8 was reached on one bank.
     - Crossbar unit bench, phases random traffic, two banks and one bank;
       the bank check of two reads while a write asks.
   * - Ordinary traffic: random writes and reads on every channel at 60%
       and at full load, and both line rates with all ports starting
       together, under the bank and slot checks.
     - None
     - None needed. No rule was broken, a due word was written by its eighth
       offer, and both line rates stayed at 100% with staging at 1 and 2
       words.
     - Crossbar unit bench, phases random traffic, saturation and line rate;
       the twelve bench runs.
   * - All four channels write one bank, then write and read it. The bank
       must still serve reads every other cycle and every channel must get
       its share.
     - None
     - None needed. Each channel wrote 0.25 words a cycle alone, and 0.125
       written and 0.125 read with reads.
     - Crossbar unit bench, phase one bank for all channels, with the bank
       checks.
   * - ``rst_n`` alone while all four channels write and read one bank, with
       due words on offer on channels 1 to 3 and refused counts held.
     - None
     - None needed. No credit or response leaves the crossbar at the end of
       the reset, and random traffic afterwards passes the payload checks.
     - Crossbar unit bench, phase rst_n in mid-traffic on one bank. At the
       top, run ``resets`` (``rst_n``, ``reg_rst_n`` and ``trst_n`` alone
       and together in mid-traffic) and run ``rstphase`` (``rst_n`` at every
       byte offset). A partition's reset is the top's synchronized
       ``rst_n``, which these runs drive.
   * - BIST entered with the same one-bank traffic in flight, the functional
       logic held in reset first as a session started through the TAP does.
     - None
     - None needed. The march passed in 35,845 cycles with no access near a
       change of the BIST enable, and traffic afterwards passed.
     - Crossbar unit bench, phase BIST entered in mid-traffic; run ``bist``
       at the top.
   * - ``SCAN_MODE`` selected and left through the TAP in mid-traffic with
       ``scan_en`` low. Test mode passes ``rst_n`` straight to the reset
       nets, so a glitch would clear the design.
     - None
     - None needed in RTL, where both inputs of the selection are high. A
       netlist selection with a static hazard could still pulse the reset
       nets, which no run checks.
     - Run ``resets``, scan entry part, which fails when test mode holds the
       reset nets low instead.
   * - The first byte after the last, without contention, must stay within
       24 cycles with the credit spent in the cycle in which it returns.
     - None
     - None needed. Four port pairs measure 23 cycles.
     - Run ``line65``, latency cases.
   * - Four partitions release one descriptor in one cycle, also beside a
       frame end.
     - None
     - None needed. 16 such cycles, 3 beside a frame end, with no
       descriptor granted again while held and none missing after the drain.
     - Buffer manager unit bench, phase aligned multicast, which now requires
       such a cycle.
