Release 1.4 runs
================

Release 1.4 takes the write wait out of the frame's commit. In release 1.3
(db2f0e9) 65-byte frames whose ports start out of step lost no frame in the
bench's 48-frame case, but the receivers saw idle cycles between frames while
a busy period built up, and longer runs of the same traffic lost frames.

Cause
-----

A frame committed once the write credit of its last word was back, so its
start moved with that word's wait at its bank. Out of step, the words meet the
banks in bursts, and the wait averaged about 3 cycles with single words at
up to 18. Every new largest wait left a gap on the transmit side. The same wait
kept each of a channel's four write slots busy for about 7 cycles, so a
channel carried about 0.59 words a cycle against the 0.554 that 65-byte frames
need, and the staging FIFOs filled to their 8 words.

Mend
----

- The lane sends its frame end once the last word has left the staging FIFO.
  Its per-record tracking of write credits is gone.
- A read request that finds its bank and cell in any of the 32 write slots is
  blocked until that slot has been written.
- A queued free waits until the slots of its own partition's channel that
  held words when it was queued have been written, and the free queue holds
  eight chains instead of four.
- Each write channel has eight slots instead of four (``fbw_slot[2:0]``,
  ``fbw_credit[7:0]``).

The crossbar asserts in simulation that no read is granted while a slot holds
its word and that no word arrives while another slot holds the same bank and
cell. Neither fired in the bench and unit runs of this release's RTL.

Out-of-step cases
-----------------

The three cases of ``line65`` (two permutations with the first frames after
1 to 62 idle cycles, and every port one bank a window), run with this
release's bench code on both releases' RTL in scratch builds outside the
repository. Each entry gives frames lost, idle transmit cycles after the
first frames over all ports, and the largest staging occupancy. The rows of
48, 16 and 24 frames come from one run of the three cases, as are those of
100, 1,000 and 100 frames, since each case starts from the state that the one
before it leaves. The bench now runs 100, 16 and 100 frames, where release
1.3 loses 2 frames in the first case and none in the third.

.. list-table::
   :header-rows: 1

   * - Case, frames a port
     - Release 1.3
     - Release 1.4
   * - first permutation, 48
     - 0 lost, 424 idle, 7 words
     - 0 lost, 1 idle, 1 word
   * - first permutation, 100
     - 2 lost, 605 idle, 8 words
     - 0 lost, 1 idle, 1 word
   * - second permutation, 16
     - 0 lost, 216 idle, 4 words
     - 0 lost, 6 idle, 2 words
   * - second permutation, 1,000
     - 0 lost, 612 idle, 8 words
     - 0 lost, 6 idle, 2 words
   * - one bank a window, 24
     - 0 lost, 293 idle, 7 words
     - 0 lost, 102 idle, 3 words
   * - one bank a window, 100
     - 7 lost, 732 idle, 8 words
     - 0 lost, 140 idle, 4 words

Run ``mixed`` at the 21 periods from 7.90 to 8.10 ns and with ``+rounds=1``
and ``+rounds=3`` at 7.98 to 8.02 ns reaches 100% in 31 of 31 runs, against
20 of 31 on release 1.3, with at most 2 staged words.

The idle cycles left are steps. In the first permutation port 3 sends its
first frame 23 cycles after its last byte and every later one 24 cycles after
it. In the second, port 11 goes from 23 to 27 cycles at its sixth frame and
stays there. All ports send frames of one length, so each meets the others'
traffic at a fixed offset, and a delay that it meets once it meets at every
frame. Port 11's step was traced with a scratch probe of the lanes and the
commits. Its frames end, commit and reach port 7's lane at the same times
from frame to frame (the lane loads each frame 10 cycles after its last
byte). Up to the fourth frame the first words of the next frame come back 7
cycles after their read requests, and the frame starts as the one before it
ends. From the sixth frame on they take 10 to 11 cycles, since other lanes'
reads reach the same banks then, and the frame starts 4 cycles after the one
before it ends. The first permutation's step at port 3 was not traced. In
the third case all
sixteen ports write one bank in each 8-cycle window, twice what a bank can
take, so the words spread out over the first frames, and the idle cycles fall
from 75 in the first half of the 24 frames to 27 in the second (121 and 19 in
the two halves of 100 frames).

Variants built and not used
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Variant
     - Outcome
   * - Commit on the last word's departure, four write slots a channel
     - 1, 0 and 165 idle cycles in the three bench cases, ``mixed`` 27 of 31;
       7 frames lost in the third case over 100 frames, staging at 8 words
   * - Eight slots, with the lanes that hold fewer than four words of their
       frame first on the partition's read channel
     - 0, 12 and 91 idle cycles; the second case worse
   * - Eight slots, queued frees waiting for all 32 slots, four entries
     - 180 frames lost as overflow in the third case over 100 frames, and
       one frame never left, since the free queue fell behind
   * - Eight slots, queued frees waiting for their own partition's eight
       slots, four entries
     - 39 frames lost as overflow in the third case over 100 frames
   * - Eight slots, no hold on frees
     - the figures of this release; not safe, since a freed cell could take a
       new word while an old one still waited for it

Checks seen to fail
-------------------

No run of the top bench met a blocked read: a probe that printed every
request blocked on arrival printed none in the twelve runs. The free queue's
hold did delay frees (its head waited in 8,711 cycles of ``line65``), but
with the hold removed the twelve runs still passed and neither assertion
fired, so no case of the top bench needs it. The unit benches therefore
carry the cases for both rules, and each was seen to fail on a scratch copy
of the RTL:

- the crossbar bench's reads of words held in a slot, with the read block
  removed: the crossbar's assertion fired (``g_order_check[0].g_channel[1]``),
  and with the run continued 32 of 32 bank and gap combinations read old
  data (``channel 1 bank 0 cell 100 read 0000000000000000, expected
  731b8954441001cc``);
- the buffer manager bench's held frees, with the hold removed: ``dropped
  chain: chain freed 3 cycles after it was handed back, while write slots
  00011100 were pending`` and the same for the released chain.

Timing at the top
-----------------

The first layout compared each arriving read with the slots' occupancy
including the word that arrived in the same cycle, behind the bank adder of
each slot. At the top's global route a path from one channel's arrival
register to another channel's read entry missed setup by 0.70 ns, and the
routed top met setup by 0.020 ns and missed hold at the fast corner by
0.031 ns on a write-data path into bank 3. The slots now store the bank, the
read and free checks take the occupancy from its register, and the ECO stage
repairs hold again after its second setup round. The top's global route then
met setup by 0.13 ns and the routed top by 0.16 ns.

Antennas at the partition pins
------------------------------

The first whole run of the top's sign-off on this release failed one
antenna item::

    FAIL  antenna      0 of 1 items passed, 149 s
            fail nets: 1 nets break an antenna rule: net128448 on Metal4 at
            u_quad3/fbr_rsp_data[43] (ratio 329.75, at most 200.00)

The net's wire comes down from the crossbar's return register to the pin
and reaches it through a Via3 from below, with about 297 um of Metal4 on the
way. Sign-off's check leaves the pin's diode out on the pin's own layer in
that case. The layout stage's own check, with the partition pin diodes held
apart as its bridging step holds them, found no violation on this net, on
the routed database or on the DEF, so the bridging step could not see it.
Two changes went into the ECO stage. The check with the diodes held apart
now runs again after the route that joins the diodes back (it found two more
nets in its second round, and none in its third). And every partition input
whose wire reaches the pin through a via from below with more than 30 um2 of
Metal4 gets a buffer just outside the partition (82 inputs), so that the long
wire ends at a cell's gate, which the usual repair covers. Sign-off's
antenna check alone on the new layout then passed (93 s). The partition, its
views and the top's synthesis were not touched.

Static drop at the top
----------------------

The next whole run of the top's sign-off, on the buffered layout, failed
the static drop by a hair::

    FAIL  ir           1 of 2 items passed, 1439 s
            fail drop/VDD: 0.90342 % (at most 0.9), 10.8 mV at u_quad3 (3695.11, 807.03)

The crossbar strip is 140 um taller than in release 1.3, so the TopMetal1
straps carry the current further south to the partitions. From the run's
pin voltages, about 2 mV falls along the north edge, 5 mV in the straps down
to the partitions and 4 mV inside u_quad3. Two tap straps of 30 um did not
fit the north margin as the grid generator lays them out, and straps of 10.3%
of TopMetal1 changed the routing so much that the ECO's bridges no longer
closed (111 inputs still broke the rule without their diodes after three
rounds). The release keeps the metal of the buffered layout and places eight
supply pins a rail on the tap straps instead of six, so that each tap's
current spreads over a shorter piece of the edge.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Partition outline
     - 1035.36 x 1447.74 um, 1.499 mm2
     - 1032.96 x 1447.74 um, 1.495 mm2
   * - Partition cells (synthesized)
     - 29,343
     - 28,997
   * - Partition setup, hold
     - +0.315, +0.047 ns
     - +0.404, +0.055 ns
   * - Partition power, drop
     - 38.09 mW, 0.29%
     - 37.88 mW, 0.28%
   * - Top die
     - 4243.68 x 2821.84 um, 11.98 mm2
     - 4234.08 x 2961.70 um, 12.54 mm2
   * - Top cells (synthesized)
     - 43,428
     - 51,283
   * - Top setup, hold
     - +0.178, +0.055 ns
     - +0.165, +0.052 ns (flow's final report)
   * - Top power, drop
     - 286.69 mW, 0.83%
     - 287.6 mW, 0.87%
   * - Scan chains
     - 723 or 724, top 925 or 926
     - 721 or 722, top 954 or 955

Sign-off
--------

``make signoff THREADS=8`` ran in a fresh clone of bf2b996 into an empty
``build/`` from 09:57 and stopped after 979 s at the top's floorplan check,
whose tap items found sign-off's supply sources at the old die's north edge.
With c9165c1, which moves them, it ran again in the same clone from 10:16,
reusing the layouts, and passed every own check and bad case. The
partition's whole run gave::

    SIGNOFF PASS swp_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run failed its antenna item and was stopped (above). After
the ECO and tap changes the clone was brought to 11b281c, the top rebuilt
from its floorplan by ``make top-gds`` (461 s), and its own checks, the
netlist runs and the views run again by ``make top-check-floorplan
top-check-floorplan-bad top-check-antennas top-check-antennas-bad flat
flat-bad clock-report clock-report-bad gate-final gate views`` (802 s, all
passed, every bad case failed as it must). The partition's whole run was
made again with the bench of 9129059, the same as 11b281c's, into its own
folder, and gave SIGNOFF PASS with 29 checks and the same figures; its twelve
bench runs took 42 s.

The top's whole run on 11b281c's build, started at 12:21, had passed 27
checks when this record was written, among them antenna, drop (0.87% of VDD,
10.5 mV, from eight taps a rail), bench (17 items, 51 s of runs), gatesim,
LVS, slack (90 items) and mutants (26 of 30 and 17 of 20 caught; survivors 1,
6, 9 and 29, and 100, 102 and 108 of the control draw). Its DRC with the
kit's extra rules was still running, so the run has no verdict here, and the
views' read-back against it was not run. The drop and power figures above
come from the run's own files (its pin voltages, and its instance table plus
the partitions' 37.88 mW each), since its report is written at its end.
