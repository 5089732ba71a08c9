Design review
=============

The plan was reviewed twice before design work, from the requirements and
the plan alone, by working concrete cases through it. Each row below is a
fault that was shown with a failing case, the change that the plan took, and
the test or run that shows the fault is gone. The testbench runs are named
by their ``+test`` argument.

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
     - ``policer``: sweep, second lane and register write at every offset
       from -3 to +3 cycles, against the reference model.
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
