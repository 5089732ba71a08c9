Run mixed with both bounds restored
===================================

Run ``mixed`` ends with 40 frames of 65 bytes on every port, all starting in
one cycle, and needs every port at 100% in a window that opens 300 cycles after
the start. A port's transmit side leaves a gap whenever the time from a frame's
last byte in to its first byte out reaches a new maximum, so any jitter in that
time after the window opens costs cycles. The RTL bench was built from the
sources of each step with a frame monitor of its own bound beside the locked
bench, and run at 21 periods from 7.90 to 8.10 ns and with ``+rounds=1`` and
``+rounds=3`` at five of them, 31 runs in all.

Bounds restored
---------------

The bank's count of reads served while a write waits now holds while no write
asks, and the partition spends a read credit in the cycle in which it returns,
so the read loop is four cycles as the credits section states. With both, run
``mixed`` failed at 8.00 ns itself (99.69%). The monitor's lines for port 1,
times relative to the frame's last byte in::

    LAT rel=1599 dst=1 commit=16 load=18 g0=24 g2=27 g3=28 d0=32 d2=35 d3=36 tx=40 gap=0
    LAT rel=1666 dst=1 commit=14 load=17 g0=18 g2=20 g3=27 d0=25 d2=27 d3=41 tx=42 gap=2

The second frame's first three words were granted by cycle 20 and stored by
27, but its fourth word was requested only at 27. It waited for FIFO space,
which the frame ahead frees 17 cycles before its end, and then 14 cycles for
its bank, so the start at four words stored came at 42.

Start rule
----------

A frame that follows within 15 cycles of the previous one now starts with three
words stored and the fourth requested. In back-to-back operation every word is
requested about 42 cycles before it is sent, so the fourth word still has 24
cycles from the start. The first frame of a busy period still waits for five
words. The bench's latency cases measure 23 cycles, one below the limit,
because of the credit change.

Write words refused twice
-------------------------

With the start rule the gaps that remained came from late commits. A commit
waits for the write of the frame's last word, and the write channel offers its
words in turn. At 8.02 ns a frame from port 6 ended with its last word sent at
cycle 20 and its last write credit back at 39, and single writes waited up to
22 cycles::

    ING rel=1599 src=6 fin=40 sent=20 wait=39
    WHIST write wait from arrival to issue, cycles:count 0:1840 1:2340 ... 20:2 22:1

Each write slot now counts the offers that its bank refused. A word refused
twice stays on offer ahead of the others. Its bank serves it ahead of words
that are not due and, unless the bank wrote in the cycle before, ahead of
reads. After the change::

    ING rel=1569 src=6 fin=10 sent=6 wait=9
    WHIST write wait from arrival to issue, cycles:count 0:2337 1:2130 ... 8:34 9:1

Four variants were set aside. Holding every refused word on offer let one
busy bank hold back its whole channel (staging reached 6 words). Serving a due
word ahead of reads in every cycle passed 24 of 31 runs, but the crossbar unit
bench showed reads starved on a bank that all four channels write (0.025
words a cycle a channel against the bench's 0.1). Taking the ``issued`` term
out of the offer hold and the refusal count, which costs an offer cycle after
each due word, passed 8 of 31, and 8 of 31 again when due words also lost their
place ahead of other writes.

At 8.00 ns port 1 now starts every frame of the window 41 cycles after its last
byte, set by the first frame of the run (``rel=105``, an idle start on five
words), while the frames themselves could start at 28 to 35::

    LAT rel=105 dst=1 commit=16 load=18 g0=19 g2=21 g3=22 d0=26 d2=29 tx=41
    LAT rel=1665 dst=1 commit=14 load=17 g0=18 g2=20 g3=27 d0=25 d2=27 tx=41 gap=0
    LAT rel=1730 dst=1 commit=17 load=19 g0=23 g2=25 g3=26 d0=30 d2=32 tx=41 gap=0

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Runs at 100%
     - Idle transmit cycles
     - Largest staging occupancy
   * - Release 1.0.1
     - 9 of 31
     - 392
     - 6, frames lost at 8.02 ns
   * - Bank count held while no write asks
     - 7 of 31
     - 278
     - 5
   * - Credit spent in the cycle it returns
     - 11 of 31
     - 163
     - 5
   * - Start with three words and the fourth requested
     - 16 of 31
     - 91
     - 5
   * - Words refused twice go first
     - 23 of 31
     - 25
     - 3

The eight runs left measure 99.83 to 99.96%. Their gaps are 1 to 4 cycles,
from frames whose commit or first read grant came up to 14 cycles later than
in the frame before. Two other read orders were tried and lost runs: the lane
with the fewest words held first (2 of 31, before the write change), and the
first four words of a frame ahead of later words (20 of 31).

The twelve bench runs at 8.00 ns pass, as do sign-off's bench checks at both
levels (17 of 17 and 15 of 15 items) and the unit benches. The bench's
largest staging occupancy is 1 word in ``workload``, 2 in ``line65`` and 3 in
``mixed``. A synthesis of the crossbar alone at 8 ns gave 15,921 cells against
15,511 (15,011 against 14,433 without buffers), and its worst slack with ideal
clocks before repair fell from -0.87 to -1.45 ns, on the path from a write
slot through the bank arbitration to another channel's slot. The top was
neither synthesized nor laid out with the change, and equivalence, mutants
and coverage were not run.
