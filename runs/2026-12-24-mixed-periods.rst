Run mixed at other clock periods
================================

Run ``mixed`` reached 100% of the 65-byte line rate only at the bench's 8.00 ns. The
RTL bench was built as sign-off builds it, from the sources of commit 69b53fe, and run
``mixed`` at periods from 7.90 to 8.10 ns (``+period_ns``), with a frame monitor of its
own bound beside the locked bench.

Where the runs part
-------------------

Inside the measured window the offered traffic is the same at every period, and no
register access falls in it, since ``reg_clk`` is stopped there. The runs part before
it. Each port's frames in a mixed round are queued only once its VL register writes have
finished, and those run on ``reg_clk``, so the frames start at ``clk`` cycles that drift
with the period:

.. list-table::
   :header-rows: 1

   * - First byte after the round's start
     - 8.00 ns
     - 7.97 ns
   * - Port 1
     - +166
     - +169
   * - Port 3
     - +326
     - +332
   * - Port 6
     - +569
     - +581

The 65-byte round then starts against a different backlog of 1,518-byte frames, so
reads and writes meet the banks in other orders. Every lost cycle lies inside the window
(relative cycles 836 to 2,464 of 2,592). The loss is the design's.

Cause
-----

At 7.97 ns port 9 was idle for 6 cycles from cycle 11793. The monitor's line for the
frame that it waited for (from port 4, last byte in at 11756, times relative to it)::

    LAT src=4 dst=9 rx=11756 ready=19 commit=22 load=24 g0=29 g3=34 d3=41 tx=42 gap=6

The frames before it were ready at 8 to 12 and sent at 36. This frame end waited for
the write of its word 7 to bank 3. Lane 1's word entered write slot 1 at 11757 and was
first offered to bank 3 at 11759::

    CH t=11759 q=0 wofr=0010 wreq=08 issue=0

Bank 3 then served partition 0's reads at 11759, 11760 and 11765, partition 2's read at
11771 and partition 3's writes at 11764 and 11769, and wrote the word at 11774, 15
cycles later. ``swp_xbar_write_port`` offers its occupied slots in turn, so its request
to bank 3 dropped out every other cycle, and ``swp_xbar_bank`` clears ``write_waits``
whenever no write asks. The rule that a write is served after at most two reads never
fired. Over the window single writes waited up to 19 cycles at 8.00 ns and up to 25 at
8.05 ns.

At 8.02 ns the same waits filled the staging FIFOs of ports 11 and 15, and a frame of
each was lost::

    BENCH FAIL cycle 12648: port 0 sent frame 1506 (port 11, 65 bytes, VL 66) ahead of
    frame 1505 (port 11, 65 bytes, VL 66), which was lost or is out of order
    BENCH FAIL cycle 13228: line rate with 65-byte frames is 97.08%, below a byte a cycle

A second limit showed once writes were served in time. A read credit passes through the
``read_credits`` register before it can be used again, so the read loop takes five
cycles and four credits carry 0.8 words a cycle, where the specification's table of
rates gives one.

Trial fix
---------

A trial on a side branch changed three things: a bank keeps its read count while no write
asks, a word offered twice without being taken stays on offer and goes ahead of the other
writes, and each read channel has seven credits and an eight-entry request FIFO. The
crossbar and egress unit benches were changed to match, and sign-off's bench check passed
on both levels with it (17 of 17 and 15 of 15 items).

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - 8.00
     - 7.97
     - 7.98
     - 7.99
     - 8.01
     - 8.02
     - 8.03
     - 8.05
   * - Release (69b53fe)
     - 100
     - 99.74
     - 99.96
     - 99.83
     - 99.74
     - 97.08, frames lost
     - 99.74
     - 99.48
   * - Trial
     - 100
     - 99.91
     - 99.91
     - 100
     - 99.74
     - 99.96
     - 100
     - 100

Over 21 periods from 7.90 to 8.10 ns, and ``+rounds=1`` and ``+rounds=3`` at five of
them, the trial passed 14 of 31 runs against 9, with 116 idle transmit cycles against
392, and the largest staging occupancy fell from 6 words to 2 or 3. The gaps left are 1
to 7 cycles of read and commit jitter, which the 2 cycles of transmit slack cannot
absorb. Variants with writes first whenever a word is due, 4, 5, 6 or 8 read credits, a
credit used in the cycle it returns, or reads in turns of two words moved which periods
pass, and none passed all of them. ``line65``, ``workload``, ``stall`` and ``grant``
stayed at 100% at 11 periods from 7.95 to 8.05 ns, before and after.

A synthesis of the crossbar alone at 8 ns (ideal clocks, before repair) put the trial at
15,660 cells without buffers against 14,433, and its slowest path, from a write slot
through the bank arbitration back to the slot, at -1.16 ns against -0.87 ns. The top was
neither synthesized nor laid out with it, and equivalence, mutants and coverage were not
run.

Outcome
-------

The trial is not in release 1.0.1: it leaves four of the eight periods short, and the
top, whose setup slack is +0.050 ns, was not built with it. The bank arbitration and the
channels are rebuilt with the crossbar's new floorplan, and the bound of two reads per
write is restored there, with runs at these periods. The specification's bank
arbitration section states the limit, and the README lists it as open. The twelve runs
at 8.00 ns do not meet it, and the bench holds twelve runs, its limit, so no run at
another period was added.
