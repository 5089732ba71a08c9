Run mixed replayed at the 8.02 ns arrival times
===============================================

Release 1.0.1 loses two frames in run ``mixed`` at a ``clk`` period of 8.02 ns and
passes at the bench's own 8.00 ns. The traffic is the same at both periods, but each
port's frames wait for its VL writes on ``reg_clk``, so they start at other ``clk``
cycles. Run ``mixed`` now logs the first byte of every port in each of its parts, and
after its other parts it replays the arrival times that 8.02 ns gave at the bench's own
period.

The replayed case
-----------------

The replay resets the core, writes the VLs of both rounds before any frame, and then
queues each round with the first frame of every port held back to its arrival cycle.
No register or TAP access falls between the first frame and the end of the 65-byte part,
so ``reg_clk`` and ``tck`` are stopped there and their phase against ``clk`` does not
enter the case. The 65-byte part then runs as in the first half of the run. Each
replayed start is compared with the table, and a table entry that cannot be met fails
the run.

The table was read from run ``mixed`` at 8.02 ns on the bench of release 1.0.1, in
``clk`` cycles after the round's begin. The second round begins 4,426 cycles after the
first, and the 65-byte part 8,877 cycles after it, with every port's first byte 12
cycles later.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Port
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - Round 0
     - 84
     - 166
     - 246
     - 326
     - 406
     - 486
     - 566
     - 648
     - 728
     - 808
     - 888
     - 968
     - 1048
     - 1130
     - 1210
     - 1290
   * - Round 1
     - 81
     - 161
     - 243
     - 323
     - 403
     - 483
     - 563
     - 643
     - 725
     - 805
     - 885
     - 965
     - 1045
     - 1125
     - 1207
     - 1287

At 8.00 ns the same bench had started the ports at 87 to 1,301 and 84 to 1,298 cycles,
with the second round 4,437 cycles after the first.

Results
-------

The replay gives the 8.02 ns run's figures exactly on release 1.0.1, down to the idle
cycles of each port, at every period tried::

    BENCH FAIL cycle 51841: port 0 sent frame 3661 (port 11, 65 bytes, VL 66) ahead of
    frame 3660 (port 11, 65 bytes, VL 66), which was lost or is out of order
    BENCH FAIL cycle 52421: line rate with 65-byte frames is 97.08%, below a byte a cycle:
    port 0 idle 67 cycles from 51516; port 1 idle 11 cycles from 50792; ...
    BENCH FAIL cycle 54896: port 11 ingress counter overflow is 1, expected 0
    BENCH FAIL cycle 54896: port 15 ingress counter overflow is 1, expected 0

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - Period (ns)
     - First 65-byte part
     - Replayed 65-byte part
     - Frames lost
     - Largest staging occupancy in the replay
   * - Release 1.0.1, its own bench
     - 8.02
     - 97.08%
     - not in the bench
     - 2 (ports 11 and 15)
     - 6 in the first part
   * - Release 1.0.1, replay added
     - 8.00
     - 100%
     - 97.08%
     - 2 (ports 11 and 15)
     - 6
   * - Release 1.0.1, replay added
     - 7.97 and 8.05
     - 99.74% and 99.48%
     - 97.08%
     - 2 (ports 11 and 15)
     - 6
   * - Release 1.0.1, replay and shorter power-up
     - 8.00
     - 99.69%
     - 97.08%
     - 2 (ports 11 and 15)
     - 6
   * - Both bank bounds, start rule and due writes, replay added
     - 7.97, 8.00 and 8.02
     - 100%
     - 100%
     - 0
     - 2
   * - Both bank bounds, start rule and due writes, replay and shorter power-up
     - 8.00
     - 100%
     - 100%
     - 0
     - 2

With the bank bounds restored the twelve runs pass at 8.00 ns. Each check of the replay
was seen to fail on a table with a start before the round's begin, a second round at
4,000 cycles, the 65-byte part at 8,800 cycles and its first bytes at 13.

Bench time
----------

The power-up sequence no longer waits for the first initialization before the second
reset, which the second reset restarts anyway. That saves 513 cycles a run. It also
moves ``reg_clk`` and ``tck`` against ``clk`` in every later step, and release 1.0.1 then
misses the line rate in the first 65-byte part of ``mixed`` at 8.00 ns as well.

The twelve runs were timed with ``tb/run.sh`` at 8.00 ns on 3 of the machine's 15 cores.
Other work kept its load average at 9.7 to 11.7, and a run of ``workload`` alone took
1.14 s at a load of 6 and 1.51 s at 9, so the times are high by up to a third.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
     - Cycles reading counters
     - Resets
   * - ``basic``
     - 34,617
     - 3.8
     - 6,720
     - 1
   * - ``drops``
     - 40,648
     - 4.9
     - 6,705
     - 1
   * - ``policer``
     - 22,591
     - 2.3
     - 1,834
     - 1
   * - ``workload``
     - 9,579
     - 1.1
     - 1,833
     - 1
   * - ``line65``
     - 11,051
     - 1.4
     - 1,848
     - 1
   * - ``mcast``
     - 42,453
     - 4.2
     - 1,840
     - 1
   * - ``stall``
     - 18,780
     - 2.1
     - 6,717
     - 1
   * - ``mixed``
     - 55,515
     - 6.4
     - 8,548
     - 2
   * - ``grant``
     - 32,994
     - 3.7
     - 6,707
     - 1
   * - ``bist``
     - 55,142
     - 4.8
     - 1,840
     - 1
   * - ``resets``
     - 39,461
     - 4.3
     - 1,836
     - 18
   * - ``rstphase``
     - 41,106
     - 4.5
     - 1,838
     - 38
   * - Total
     - 403,937
     - 43.5
     - 48,266
     - 67

The time follows the ``clk`` cycles, at about 108 µs a cycle, and almost all of it is
spent in the design's own evaluation. The replay adds 18,966 cycles to ``mixed`` (about
2 s), and the shorter power-up takes off 6,135. Before both the runs simulated 391,086
cycles. Four items take most of the rest, and each belongs to a check.

- A register read takes about 38 ``clk`` cycles, and a counter check reads 49 or 178
  registers (48,266 cycles in all).
- Every reset is followed by an initialization of 278 to 551 cycles, 67 times over the twelve
  runs.
- BIST holds the ports for 36,401 cycles, of which 35,840 are the marches of the 512x64 macros.
- The frame of 33,000 bytes in ``mcast`` sets that run's length.

Sign-off's bench check on commit 7002d72 passed 17 of 17 items and noted the time::

    PASS  bench        17 of 17 items passed, 85 s
    note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

The twelve runs stay above 40 s on this machine. Starting the long frame of ``mcast``
with the first multicast would save about 3,300 cycles, but that multicast would no
longer start from an idle buffer. Ending the BIST status polls when the ports open would
save at most 2,000 cycles.

Open items
----------

At 8.05 ns the first 65-byte part of ``mixed`` measures 99.78% with the bank bounds
restored and the shorter power-up, with no frame lost, while 7.97 and 8.02 ns pass. The
netlist runs, mutants and coverage were not run with these bench changes. The replay
table holds one period. The 7.97 and 8.05 ns runs of release 1.0.1 miss the line rate
without losing frames, and their arrival times are not in the bench.
