Run mixed with the safe start of following frames
=================================================

Cause
-----

The design review's finding on the start rule (section Bank bound and start
rule) showed that a following frame could be cut under contention that release
1.0.1 survived. The two-word start of ``rel12`` let a frame leave with two words
stored and the fourth requested. Counted from the first byte, the third word is
due at the partition 13 cycles later and the fourth 21 cycles later, so a read
was tolerated for only its request's age at the first byte plus 13 or 21 cycles.
With all four channels reading and writing one bank the crossbar unit bench
measures reads of up to 33 cycles.

The egress unit bench now holds back the third or the fourth word of a
following frame, with the frame queued so that its fourth word is requested
about 16 or 5 cycles before the frame ahead ends, and fails on any cut after
reads of at most 34 cycles. On the sources of 597a157 it failed 31 times::

    word 3 held, queued early: slowest read kept 30 cycles, shortest cut 31
    word 4 held, queued early: slowest read kept 37 cycles, shortest cut 38
    word 3 held, queued  late: slowest read kept -1 cycles, shortest cut 21
    word 4 held, queued  late: slowest read kept 26 cycles, shortest cut 27
    ERROR cycle 78693: following frame cut after reads of at most 31 cycles (word 3 held 26)

Fix
---

Each lane counts the cycles since the last request among the first four words
of the frame that it fetches, in a five-bit counter that saturates at 19. A
following frame starts on four words stored as in release 1.0.1, on three once
the count reaches 12, and on two once it reaches 19. The thresholds are the
smallest at which the bench keeps every frame whole after reads of 34 cycles,
and the derivation is in the specification (section Latency). After the change
(7a0abf9) the bench passes at the depths of 8 and 7::

    word 3 held, queued early: slowest read kept 34 cycles, shortest cut 35
    word 4 held, queued early: slowest read kept 37 cycles, shortest cut 38
    word 3 held, queued  late: slowest read kept 49 cycles, shortest cut -1
    word 4 held, queued  late: slowest read kept 34 cycles, shortest cut 35

With the third word held and the frame queued late, the count would reach 19
only after the lane's 15 cycles of following had ended, so the frame waits for
five words as after an idle period and is never cut.

Results
-------

The bench was built with the frame monitor of the record Run mixed with both
bounds restored and run as in the record Run mixed with the two-word start and
the read priority: ``mixed`` at 21 periods from 7.90 to 8.10 ns and with
``+rounds=1`` and ``+rounds=3`` at 7.97, 7.99, 8.00, 8.01 and 8.03 ns, 31 runs.
A run counts at 100% when the 65-byte part and its replay at the 8.02 ns
arrival times both reach it.

.. list-table::
   :header-rows: 1

   * - Sources
     - Runs at 100%
     - Idle transmit cycles
     - Largest staging occupancy
     - Frames lost
     - Copies cut
   * - 597a157, two-word start
     - 29 of 31
     - 3
     - 3
     - none
     - none
   * - 7a0abf9, safe start
     - 0 of 31
     - 627
     - 3
     - none
     - none
   * - Safe start, a frame's first four words also read first
     - 0 of 31
     - 146
     - 3
     - none
     - none in ``mixed``, 1 in ``rstphase``

The safe start costs line rate in every run. The replay loses 4 cycles at ports
8 to 10 in each of the 31 runs (99.83%), and the first 65-byte part 1 to 12
cycles. The frames that leave a gap are those whose fourth word was requested
only 8 to 12 cycles before the frame ahead ended, because the read channel was
busy, so the lane waited for that word. Times relative to the frame's last byte
in, at 8.00 ns::

    LAT rel=880 src=4 dst=9 ready=14 commit=16 load=19 g0=20 g2=27 g3=28 d0=27 d2=34 d3=35 tx=36 gap=1
    LAT rel=365 src=5 dst=10 ready=9 commit=18 load=21 g0=22 g2=24 g3=31 d0=29 d2=31 d3=40 tx=41 gap=2
    BENCH FAIL cycle 12727: line rate with 65-byte frames is 99.69%, below a byte a cycle: port 9 idle 7 cycles from 10448; port 10 idle 5 cycles from 10972;

Reading a frame's first four words ahead of other words cut the idle cycles to
146, but a frame in progress then ran short in ``rstphase`` at 8.00 ns (port 15
set ``tx_tuser`` on byte 511 of a 513-byte frame), as it had with the two-word
start in ``mcast`` and ``drops``. It was set aside.

Of the twelve bench runs at 8.00 ns (``tb/run.sh``), ten pass. ``mixed`` fails
at 99.69% and 99.83% as above, and ``stall`` at 99.89% for the ports that are
not stalled (port 9 idle 6 cycles, port 13 idle 2). No run cuts a copy or loses
a frame, and the latency cases of ``line65`` still measure 23 cycles. The twelve
runs took 51.7 s pinned to three cores at a load average of 9.6. The unit
benches pass and ``make unit-bad`` reports every planted access.

A synthesis of ``swp_egress`` alone at 8 ns gave 11,797 cells against 11,693
(11,003 against 10,917 without buffers). The lanes came out at 1,588 to 1,594
cells without buffers against 1,561 to 1,581. The worst path with ideal clocks,
from the intake's head register, had 0.33 ns to spare.

Not run
-------

The 31 runs and the twelve runs miss line rate, and these misses stand. With
the monitor build, ``basic``, ``drops``, ``policer``, ``workload``, ``line65``,
``mcast``, ``grant``, ``resets`` and ``rstphase`` also passed at 7.95, 7.98,
8.02 and 8.05 ns, and ``stall`` failed at each of them at 99.89% (port 9 idle 6
cycles). ``mixed`` with four and five rounds at 7.97, 7.99, 8.00, 8.01 and
8.03 ns missed line rate in all ten runs (99.65 to 99.96%). None of these runs
cut a copy or lost a frame. The partition and the top were neither
synthesized nor laid out with the change,
and sign-off's bench checks, equivalence, mutants and coverage were not run.
The read tolerance of 34 cycles rests on the crossbar unit bench's longest
read, not on a bound proved for the crossbar.

Outcome
-------

The change stands on the side branch ``jit2`` (7a0abf9) and is not in the
release. The same rule with an egress FIFO of 8 words (``STAGE_DEPTH + 2`` at
the partition's egress, built from the sources of ``jit2`` with the frame
monitor) passed ``mixed``, ``line65`` and ``workload`` at 8.00 ns, but
``stall`` still missed line rate by two cycles::

    BENCH FAIL cycle 8068: line rate of the other ports is 99.98% while port 5 is stalled: port 9 idle 1 cycles from 5066; port 14 idle 1 cycles from 6554;

Port 9's 64-byte frames asked for their third word 13 cycles after the first,
when the frame ahead freed FIFO space, so the fourth request was 8 cycles old
at the start and the lane waited for its data::

    LAT rel=3113 src=2 dst=9 len=64 commit=16 load=18 g0=19 g2=32 g3=33 d0=26 d2=40 d3=41 tx=42 gap=1

The other ten runs were not run with that depth, nor the 31 runs of ``mixed``.
The release keeps the start on three stored words of
``runs/2026-12-25-mixed-jitter.rst``, and the design review lists the hazard
as open.
