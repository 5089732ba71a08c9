Run mixed with the two-word start and the read priority
=======================================================

The bench of ``rel12`` was built with the frame monitor of
``2026-12-25-mixed-jitter.rst`` and scored as there: run ``mixed`` at 21 periods from
7.90 to 8.10 ns and with ``+rounds=1`` and ``+rounds=3`` at 7.97, 7.99, 8.00, 8.01 and
8.03 ns, 31 runs. On the sources of d3057de 23 runs reached 100%, with 25 idle
transmit cycles in the measured window.

Causes
------

Each of the eight runs that missed lost its cycles at frames whose start came later,
relative to their last byte in, than any frame of that port before. The monitor's
lines, times relative to the frame's last byte in, with the frame before::

    7.94 ns   LAT rel=422 src=4 dst=9 ready=11 commit=13 load=16 g0=17 d0=24 d2=26 tx=33 gap=0
              LAT rel=489 src=4 dst=9 ready=15 commit=17 load=20 g0=24 d0=31 d2=34 tx=35 gap=2
    8.01 ns   LAT rel=748 src=4 dst=9 ready=10 commit=12 load=14 g0=15 d0=22 d2=24 tx=34 gap=0
              LAT rel=816 src=4 dst=9 ready=19 commit=23 load=25 g0=26 d0=33 d2=36 tx=37 gap=3
              ING rel=798 src=4 fin=19 sent=12 wait=18
              ING rel=805 src=12 fin=26 sent=15 wait=25
              LAT rel=1088 src=2 dst=7 ready=9 commit=23 load=25 g0=26 d0=33 d2=35 tx=49 gap=0
              LAT rel=1154 src=2 dst=7 ready=12 commit=22 load=24 g0=38 d0=47 d2=49 tx=50 gap=1
    8.03 ns   LAT rel=1463 src=4 dst=9 ready=17 commit=19 load=21 g0=24 d0=31 d2=33 tx=34 gap=1
    8.04 ns   LAT rel=1466 src=4 dst=9 ready=16 commit=19 load=22 g0=26 d0=34 d2=36 tx=37 gap=2
    8.05 ns   LAT rel=1658 src=5 dst=10 ready=14 commit=19 load=22 g0=24 d0=31 d2=33 tx=34 gap=1
              LAT rel=1666 src=13 dst=2 ready=16 commit=22 load=25 g0=29 d0=36 d2=41 tx=42 gap=2
    8.07 ns   LAT rel=699 src=3 dst=8 ready=10 commit=28 load=30 g0=31 d0=38 d2=40 tx=50 gap=0
              LAT rel=765 src=3 dst=8 ready=10 commit=28 load=30 g0=40 d0=48 d2=50 tx=51 gap=1
    7.97 ns, one round
              LAT rel=1247 src=1 dst=6 commit=13 load=299 g0=300 d0=318 d2=333 tx=338 gap=0
              LAT rel=1314 src=1 dst=6 commit=14 load=299 g0=301 d0=321 d2=339 tx=340 gap=2
    8.03 ns, three rounds
              LAT rel=440 src=11 dst=0 ready=9 commit=29 load=32 g0=33 d0=40 d2=43 tx=51 gap=0
              LAT rel=509 src=11 dst=0 ready=15 commit=31 load=33 g0=41 d0=49 d2=54 tx=55 gap=4

Three causes stand behind them:

- The frame's last word waited for its write credit up to 25 cycles after the last
  byte, against 9 to 11 in the frames before (ports 4 and 12 at 7.94, 8.01, 8.03 and
  8.04 ns, ``ready`` and ``wait``). Port 5's frames at 8.05 ns came 1 to 4 cycles later
  than its first frame of the round, whose commit found fewer frame ends ahead of it.
  These waits lie within the latency budget and the commit order of the specification.
- The first read grant came 8 to 14 cycles after the load (8.01 ns port 7, 8.07 ns,
  8.03 ns with three rounds). The lane waited for its turn on the read channel while
  the other three lanes fetched words that they would send 25 or more cycles later,
  and every read that waited at a bank held one of the four credits meanwhile.
- Reads of the first three words took 10 to 20 cycles to return (8.05 ns port 2, and
  port 6 at 7.97 ns, whose queue held frames for 300 cycles).

In each case the frame was started only with three words stored, so the late commit,
write or read passed in full to the start. The first frame of a busy period starts on
five words, two cycles after a following frame would, and that was all the slack
there was.

Fix
---

A following frame now starts with two words stored and the fourth requested. From
the start the third word has 16 cycles and the fourth 24 to arrive. The read channel
now serves lanes that hold or have requested fewer than four words ahead of the
others, in turns as before.

The priority's bound of four words matches the start rule's fourth word requested.
With a bound of three words 26 of 31 runs passed (13 idle cycles), and with five only 14
(83), so the score is sensitive to it. Three other variants were set aside. Reading the first four words of a frame ahead of later
words, with the two-word start, passed 27 of 31 runs, but cut frames short in
``mcast`` and ``drops`` at 8.00 ns (9 and 10 copies), because with the read channel
short of credits it held back the last words of frames in progress. The priority with
the three-word start passed 15 of 31 runs with 81 idle cycles. Starting on one word
stored passed 25 of 31 with 17, and leaves the second word 8 cycles, which a read
without contention takes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Runs at 100%
     - Idle transmit cycles
     - Largest staging occupancy
     - Frames lost
   * - d3057de
     - 23 of 31
     - 25
     - 3
     - none
   * - Two-word start
     - 24 of 31
     - 18
     - 3
     - none
   * - Two-word start, lanes below four words read first
     - 28 of 31
     - 7
     - 3
     - none

The three runs left are 8.10 ns and 8.00 ns with one and with three rounds (99.87 to
99.96%). At 8.00 ns with one round port 9 lost 3 cycles to a last write that waited 15
cycles (``ready=16``, 6 later than the frame before), and the other two lost 1 to 2
cycles each to first reads that returned 8 to 11 cycles after their grant::

    LAT rel=420 src=4 dst=9 ready=16 commit=18 load=21 g0=22 d0=29 tx=31 gap=3
    LAT rel=1463 src=5 dst=10 ready=10 commit=18 load=20 g0=21 d0=32 tx=34 gap=2

``line65``, ``workload``, ``stall``, ``grant``, ``mcast`` and ``drops`` passed at 11
periods from 7.95 to 8.05 ns with the change, and ``basic``, ``policer``, ``resets`` and
``rstphase`` at four of them. ``mixed`` with four and five rounds at five periods cut
no copy and lost no frame (one run at 99.96%). The twelve bench
runs at 8.00 ns pass in 42.6 s on a loaded machine, where the monitor builds of the
sources before and after the change took 44.5 and 41.0 s for the same runs. The latency
cases still measure 23 cycles, and the largest staging occupancy is 1 word in
``workload`` and 2 in ``line65`` and ``mixed``. The unit benches pass, and ``make
unit-bad`` reports every planted access. Sign-off's bench checks pass at both levels
(17 of 17 and 15 of 15 items), with the runs taking 48 and 45 s.

A synthesis of ``swp_egress`` alone at 8 ns gave 11,693 cells against 11,674 (10,917
against 10,943 without buffers), within the spread between runs of the synthesis. The
lanes came out at 1,561 to 1,581 cells without buffers against 1,571 to 1,586, and the
read channel's logic at the egress level 16 cells larger. The worst path with ideal
clocks, from the intake's head register to a lane's word count, had 0.46 ns to spare
against 0.19 ns. The first-four-words variant had come out at 11,735 cells. The partition and
the top were neither synthesized nor laid out with the change, and equivalence, mutants
and coverage were not run. The read priority changes the read channel's order, which
the design review's all-port multicast case relies on, and it has not been reviewed.

Outcome
-------

The design review's egress case (``doc/design_review.rst``, section Bank bound
and start rule) showed what the two-word start costs. With the fourth word
requested late, a following frame is cut once its third word's read takes 21
cycles, and ``mixed`` itself saw first reads of up to 20 cycles at 8.05 ns,
while the crossbar bench reaches 33 with all four channels on one bank. Both
commits were taken back (8c76302), and the release keeps the start on three
words with the eight runs short as listed in ``runs/2026-12-25-mixed-jitter.rst``.
The safe rule that was tried instead is recorded in
``runs/2026-12-25-mixed-safe-start.rst``.
