Line rate: spare cells, write credits and bank order
====================================================

Bench runs in Verilator (``tb/run.sh``), commits 1ca7f8e to 980711a.

Cause
-----

At commit 1ca7f8e the sustained runs lost bytes on the transmit side. A monitor bound
into the bench printed, for each frame, the cycles from its last received byte to its
frame end, commit, first read request and first transmitted byte. Three causes showed,
in order of size:

1. With 65-byte frames a lane opens its second cell at the last byte and the next
   frame's first cell one cycle later. With one spare cell the lane waited a whole grant
   round trip (up to about 35 cycles when all sixteen lanes asked together). The staging
   FIFO filled (8 of 8 words in ``line65``) and frame ends slipped to 58 cycles after the
   last byte.
2. A write slot's credit came back five cycles after the word left the partition, not
   the four that the specification's credit budget assumes, so a channel moved at most
   0.8 words a cycle in bursts.
3. Reads and writes took turns at a bank, so the return time of a frame's first word
   varied with the write traffic, and each new maximum of the latency left a gap on the
   transmit side. Serving reads strictly first moved the delay to the writes instead
   (frame ends 50 cycles late in ``mixed``).

Fix
---

- Each lane keeps two spare cells; the buffer manager counts two requests per lane. A
  lane waits 18 cycles after sending a link before it links again, because the top keeps
  one link per lane and writes it within 16 cycles of its arrival (commit f84ea9f; the
  unit bench of the buffer manager had shown two links of one lane eight cycles apart).
- The write credit leaves the top the cycle after the bank takes the word.
- A bank serves a waiting read first, unless the write has waited two cycles.

Result
------

=========================================  =======  =======  =======  ===========================
Run                                        1ca7f8e  7b11501  f84ea9f  980711a (``STAGE_DEPTH`` 6)
=========================================  =======  =======  =======  ===========================
workload, 64-byte frames                   99.97%   100.00%  100.00%  100.00%
line65, 65-byte frames                     98.78%   99.77%   99.90%   99.64%
stall, other ports                         99.86%   99.88%   99.88%   99.91%
mixed, 65-byte frames after mixed lengths  98.04%   98.56%   98.91%   98.82%
grant, partition 0                         99.94%   pass     pass     pass
line65 staging high-water                  8 words  2        2        3
=========================================  =======  =======  =======  ===========================

From commit 980711a (bench log of ``line65``)::

    [9190] line rate with 65-byte frames 99.64%
    BENCH FAIL cycle 9189: line rate with 65-byte frames is 99.64%, below a byte a cycle: port 0 idle 2 cycles from 5549; port 1 idle 9 cycles from 4918; ...

Still open
----------

The remaining gaps fall in the first few hundred cycles of the measured window, while
the transmit latencies settle after the aligned start. The commit order of sixteen frames
that end in one cycle (one commit a cycle) and the read channel's turns between lanes
move a port's latency by up to about 28 cycles from frame to frame, and a port gaps each
time its latency reaches a new maximum. Two trials did not help and were not kept: a
fixed-priority commit order with a fixed read-channel order (run ``grant`` then failed 11
checks) and lanes with few words left served first on the read channel (``workload`` fell
to 99.47%). ``line65``, ``stall`` and ``mixed`` stay in ``signoff/pending``, and mutants do not
run in CI until the bench passes.

Commit order, egress depth and idle start
-----------------------------------------

A monitor bound into the bench printed, for every frame of the sustained runs, the
cycles from its last received byte to its last word's write credit, its link write at
the top, its commit, its load into the egress lane, the grant of its fourth word and
its first transmitted byte.

Two things kept moving the transmit latency. First, a partition's commits wait for its
chain writes, and the sixteen links of an aligned round were written in round-robin
order, so a port's commit moved by up to 22 cycles between rounds in ``line65``. Second,
with a 6-word egress FIFO the fourth word of the next 65-byte frame can only be
requested 9 cycles before the frame being sent ends, one cycle more than the read
takes. Once latencies had settled, that grant came at the earliest cycle in every
round, and each gap in the window followed a round in which it came two or more
cycles late.

::

    LAT t=4961 src=2 dst=7 rx=4921 ready=10 fin=10 commit=26 load=28 g0=29 g3=32 tx=40 gap=1
    LAT t=5029 src=2 dst=7 rx=4986 ready=9 fin=9 commit=22 load=24 g0=25 g3=35 tx=43 gap=3

Changes:

- Frame ends leave a partition lowest ready lane first, the top commits the lowest
  eligible partition first and writes links lowest index first.
- The egress FIFO holds ``STAGE_DEPTH + 1`` words (7).
- A lane that has been idle for more than 15 cycles starts at five words instead of
  four, which adds 2 cycles to the uncontended latency (24) and lets later frames of a
  busy period come up to 2 cycles late.

.. list-table::
   :header-rows: 1

   * - Trial
     - line65
     - stall
     - mixed
     - workload
     - grant
     - latency
   * - e16d5b3
     - 99.64%
     - 99.91%
     - 98.82%
     - 100.00%
     - pass
     - 22
   * - egress FIFO 7 words only
     - 100.00%
     - 99.86%
     - 96.99%, overflow drops
     - 100.00%
     - pass
     - 22
   * - egress FIFO 8 words only
     - 99.90%
     - 99.88%
     - 98.91%
     - 100.00%
     - pass
     - 22
   * - fixed lane and partition commit order
     - 99.43%
     - 99.91%
     - 95.03%
     - 100.00%
     - pass
     - 22
   * - the same and fixed read-channel order
     - 99.64%
     - 99.89%
     - 99.21%
     - 100.00%
     - pass
     - 22
   * - fixed commit and link order
     - 99.27%
     - 99.91%
     - 98.91%
     - 100.00%
     - pass
     - 22
   * - the same, egress FIFO 7 words
     - 100.00%
     - 99.93%
     - 99.48%
     - 100.00%
     - pass
     - 22
   * - the same, writes before reads unless a read waited two cycles
     - 100.00%
     - 99.75%
     - 99.39%
     - 100.00%
     - pass
     - 22
   * - the same, every arbiter fixed
     - 96.29%
     - 99.96%
     - fails
     - 99.79%
     - fails
     - 22
   * - commit and link order fixed, egress 7, read turns by load order
     - 99.64%
     - 100.00%
     - 98.69%
     - 100.00%
     - pass
     - 22
   * - commit and link order fixed, egress 7, idle start at 6 words
     - 99.95%
     - 100.00%
     - 99.52%
     - 100.00%
     - pass
     - 25
   * - commit and link order fixed, egress 7, idle start at 5 words (kept)
     - 100.00%
     - 100.00%
     - 99.87%
     - 100.00%
     - pass
     - 24
   * - the kept set, writes first after one read
     - 99.95%
     - 100.00%
     - 99.35%
     - 100.00%
     - pass
     - 24
   * - the kept set, writes first unless a read waited two cycles
     - 99.97%
     - 100.00%
     - 98.87%
     - 100.00%
     - pass
     - 24
   * - the kept set, words that open a cell first on the write channel
     - 100.00%
     - 100.00%
     - 99.35%
     - 100.00%
     - pass
     - 24

``mixed`` still misses. Its 65-byte round starts while ports 4 to 6 and 12 to 14 are
still sending the 1,518-byte frames of the mixed rounds, and their reads come at other
phases than the aligned traffic. Behind them a lane's link request, which leaves with
the word that opens the cell, is held in the write channel, and the commit moves by 3
to 9 cycles, more than the 2 that the idle start covers::

    LAT t=11753 src=12 dst=1 rx=11705 ready=21 commit=25 load=27 tx=48 gap=3 larr=19

The result also rests on an exact balance. Every trial above moved figures in more than
one run, and none of the changes gives more than 2 cycles of margin on the transmit
side, so a change elsewhere in the pipeline can bring the gaps back.

Frame ends wait only for their own link
---------------------------------------

The same monitor, run on ``mixed`` with the kept set, showed two kinds of late frames in
the 65-byte round. Some were committed late although they had been ready for many
cycles, and some were loaded in time but got their first read grants late::

    LAT t=11698 src=2 dst=7 rx=11640 ready=18 fin=18 commit=32 load=34 g0=46 g3=50 tx=58 gap=2
    LAT t=11616 src=4 dst=9 rx=11575 ready=10 fin=10 commit=14 load=16 g0=17 g3=33 tx=41 gap=1

A frame end at the top waited while any link of its partition was queued. In the
65-byte round the links of all four lanes of a partition arrive within a few cycles,
and those of partition 3 are written last, so a frame end also waited for the links of
frames that ended after it. The top now matches each arriving frame end against the
queued links once and keeps, with the entry, the lanes whose link names its last cell.
The entry then waits only for those. A frame end taken in the cycle it arrives is
matched from the same registers. A lane links again no sooner than 18 cycles after its
last link, so no later link of that lane can belong to the frame.

In the window of ``mixed`` the time from frame end to commit fell from 11.4 cycles on
average (25 at most) to 9.8 (19 at most), and no frame followed a gap. Serving lanes
that hold fewer than five words first on the read channel, against the second kind,
lost line rate everywhere and was not kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - line65
     - stall
     - mixed
     - workload
     - grant
     - latency
   * - kept set above
     - 100.00%
     - 100.00%
     - 99.87%
     - 100.00%
     - pass
     - 24
   * - lanes with fewer than five words first on the read channel
     - 99.84%
     - 99.93%
     - 99.13%
     - 99.95%
     - pass
     - 24
   * - the same with frame ends matched to their link
     - 99.95%
     - 99.93%
     - 98.95%
     - 99.95%
     - pass
     - 24
   * - frame ends matched to their link at the queue head
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - pass
     - 24
   * - lanes kept per entry, a frame end taken on arrival waits for every link of its partition
     - 100.00%
     - 100.00%
     - 99.65%
     - 100.00%
     - pass
     - 24
   * - lanes kept per entry, a frame end taken on arrival matched at once (kept)
     - 100.00%
     - 100.00%
     - 100.00%
     - 100.00%
     - pass
     - 24

The trial that matched at the queue head compared the head's last cell, through the
queue's read mux, with every queued link in the commit path. A synthesis of the buffer
manager alone at 8 ns put that path last, with 0.06 ns to spare (0.22 ns before). The
kept form starts the comparison at registers, and adds about 1,000 cells to the buffer
manager (23,359 to 24,359 in that synthesis). The top was not synthesized. Note that
one cycle of extra wait for some frame ends was enough to fail ``mixed`` again, so the
margin stays as thin as before.

The twelve runs pass with this change. Outside them, ``mixed`` with ``+rounds=1`` and
``+rounds=3`` still leaves single idle cycles (99.96% in both, against 99.56% and
99.87% before). In those the frame is committed in time and its read grants come
late, as in the second line above::

    LAT t=6578 src=6 dst=11 rx=6528 ready=10 fin=10 commit=23 load=26 g0=27 g3=40 tx=50 gap=1

The read channel's turns between lanes remain open.
