Idle cycles between 65-byte frames when the ports start together
================================================================

Release 1.4 (11b281c) loses no 65-byte frame, but a port's time from last
byte in to first byte out still rises once in a while, and each rise leaves
idle transmit cycles. Bench run ``mixed_start`` puts one such traffic into
the bench: from an idle switch, with ``QUOTA`` at 200 and ``TICK_DIV`` at
0xFFFFF, every port starts in the same cycle and sends three frames of 1,518
bytes (even ports) or 64 bytes (odd ports), twelve of 64 bytes and forty of
65 bytes to one other port. The run fails on a lost frame or on any idle
transmit cycle between two 65-byte frames, and reports the idle cycles before
the other frames.

Result
------

On release 1.4's RTL, which this release keeps, the run loses no frame and
leaves 14 idle cycles between 65-byte frames:

.. list-table::
   :header-rows: 1

   * - Port to port
     - Idle cycles, before frame
   * - 3 to 9
     - 3 before 47
   * - 7 to 15
     - 5 before 47, 1 before 49
   * - 13 to 1
     - 2 before 25, 2 before 40
   * - 15 to 8
     - 1 before 47

Trace
-----

A scratch build with a monitor on the partitions' ports printed, for each
frame of port 7 (partition 3), the cycles from its last byte to its frame end
leaving the partition, to its enqueue and to its first read request:

.. list-table::
   :header-rows: 1

   * - Frames
     - Frame end
     - Enqueue
     - First read request
   * - 1 to 15 (64 bytes)
     - 8
     - 14
     - 17
   * - 16 to 20
     - 8
     - 23
     - 26
   * - 24 to 46
     - 8
     - 16
     - 19 to 21
   * - 47
     - 8
     - 21
     - 30

The first 65-byte frames wait at the top for their cell links, which the top
writes lowest lane first, and set the port's latency. At frame 47 the even
ports' second 1,518-byte frames end 4 cycles before the odd ports' frames.
The top, which commits one frame a cycle, then enqueues port 7's frame 5
cycles later than usual, and partition 3's read channel first serves the new
long frames of its lanes 0 and 1, four words each, and a word of lane 2, so
the first read of lane 3 (port 15) comes 9 cycles after its enqueue. Its
first read is 4 cycles later than any before it, and port 15 leaves 5 idle
cycles. Ports 9 and 8 meet the same burst, and port 1's frames meet the new
frames of port 9's lane in partition 1's read channel.

Variants
--------

Two changes to the partition's read channel were built in scratch copies and
run with ``mixed_start``, ``mixed`` and ``line65``:

.. list-table::
   :header-rows: 1

   * - Read channel
     - ``mixed_start``
     - ``mixed``
     - ``line65``, out-of-step cases
   * - up to four words a lane in turn (release)
     - 14 idle
     - 100%
     - 1, 6 and 140 idle; pinned latencies met
   * - the wanting lane with the fewest held words first
     - 15 idle
     - 99.96% and 99.78%
     - 0, 5 and 198 idle; two pinned latencies differ
   * - one word a lane in turn
     - 30 idle
     - 100%
     - 2, 45 and 255 idle; two pinned latencies differ

Neither is taken. The steps that delay a frame (the commit, the link writes
and the read channel) serve frames in a fixed order, not by how long each
port's transmitter can still wait, and the egress start rule leaves two
cycles of slack after the first frame of a busy period, within the 24-cycle
latency budget. A port whose frames meet more frame ends than beside the
first frame of its busy period therefore leaves a gap. A scheduler by that
slack at all three steps was not tried.

Outcome
-------

``mixed_start`` stays in the bench as a listed miss. ``tb/run.sh`` runs it
after the twelve runs, reports it, and fails if it passes or fails in any
other way. It is not among the runs that sign-off's bench check takes.
