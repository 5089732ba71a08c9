Holding only a first frame that is already late
===============================================

Release 1.6 held the first frame of a busy period 16 cycles once it was
ready whenever another frame was committed within the 16 cycles before its
own, or before it started. Two frames through four partitions, committed a
few cycles apart, then left 39 or 40 cycles after their last bytes although
neither met contention at any step of the latency table. This record traces
the mend: the bench case that shows the fault, the two designs tried, the
partition's area that decided between them, and the runs of the one taken.

Scratch builds
--------------

Each build below is a Verilator build of the bench (``tb/swp_top_tb.sv``)
with the RTL named, in ``/var/cache`` outside the project, with three extra
run names that call single cases of ``line65`` (the pair case, the three
out-of-step cases, and the latency cases). The out-of-step cases ran with 100,
240 and 100 frames a port, the second permutation being the one in which
release 1.6 left an idle cycle after 202 frames.

The case
--------

``quiet_pair_case`` (a87949e, in ``line65``): ports 0 and 2 send one 64-byte
frame each to ports 5 and 7, port 2's last byte d cycles after port 0's, for d
from 1 to 20, with 150 idle cycles between pairs and no BAG sweep. The frames
share no policer, write channel, egress lane or read channel. Cycles from each
frame's last byte to its first byte out:

.. list-table::
   :header-rows: 1

   * - RTL
     - d = 1 to 11
     - d = 12 to 16
     - d = 17 to 20
   * - release 1.6 (b05afe9)
     - 39 and 39, 40 and 39 at d = 2
     - 23 and 39
     - 23 and 23
   * - both designs below
     - 23 and 23, 24 and 23 at d = 2
     - 23 and 23
     - 23 and 23

The case fails on release 1.6 (40 > 24) and passes on both designs.

Design A: frame stamps (2d5840c)
--------------------------------

Each partition counts cycles from reset; a frame carried the count at its last
byte (6 bits) through its ingress record, the frame end, the top's commit queue
and the enqueue to the egress intake and lane, which held the first frame of a
busy period only if its age showed that it would leave 25 or more cycles after
its last byte. Results of the scratch build:

- ``mixed_start``: no frame lost, no idle cycle.
- Out of step: 3 and 0, 15 and 0, 81 and 18 idle cycles (first and second half
  of each case); release 1.6 gave 8 and 1, 0 and 1, 2 and 43 with these frame
  counts.
- The other twelve runs pass; the pinned latencies of ``line65`` change to
  24/24, 24 24 23 23 and 22 26 21 43 23 41 23 23 44 23 24 24.

The partition synthesized to 30,596 cells (29,232 on release 1.6), and its
derived outline came out 1044.48 by 1462.86 um, 1.528 mm2, past the 1.5 mm2
goal of the partition's limits. The stamps in the ingress records (48 flops)
and the intake's records (24) and lanes took most of it. Design A was laid out
once (quad and top to GDS) and is not used.

Design B: the commit wait (d14cabf)
-----------------------------------

The top stamps each frame end with its own count as it arrives and sends the
cycles that it waited at the commit with the enqueue. A lane counts the age of a
copy loaded straight from its enqueue from 10 plus that wait and counts on
while the copy waits for its words; waits inside the source partition are not
seen. The partition's outline is derived from its synthesized area at 62%;
release 1.6's 1.498 mm2 left room for about 1,100 um2 more of scanned cell
area under the 1.5 mm2 goal. Synthesis of the unchanged ingress moved by up
to 1,000 um2 between these builds. The steps, each synthesized and floorplanned:

.. list-table::
   :header-rows: 1

   * - Step
     - Partition cells
     - Outline (um)
   * - 5-bit wait, a lane's age, hold count and hold flag
     - 29,327
     - 1035.84 x 1451.52 (1.504 mm2)
   * - 4-bit wait, the load age added once per partition
     - 29,319
     - 1035.36 x 1451.52 (1.503 mm2)
   * - 2-bit wait (a wait of 2 already makes a frame late), first_wait taken
       from the follow counter
     - 29,349
     - 1035.84 x 1451.52
   * - the age loaded on every load outside a hold
     - 29,454
     - 1035.84 x 1451.52
   * - ages below 16 mark a hold, so the age counter counts the hold and no
       flag is kept
     - 29,323
     - 1035.36 x 1447.74 (1.499 mm2)

The last step is taken. The derived height is 1449.5 um, 0.1 um under the
rounding to a 384th row.

Two scratch emulations on design A's RTL, with the stamp taken when the frame
end leaves its partition (E1), or when it first became ready there (E2), both
gave 2 and 0, 15 and 0, 81 and 18 idle cycles, no idle cycle in
``mixed_start``, and design A's pair and latency figures: without the waits
inside the source partition, one idle cycle of the first case went, and
nothing else changed.

Design B's RTL with 7019e0a's bench, scratch build, all thirteen runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``line65``
     - pairs 23 and 23 (24 for port 0 at d = 2); latency cases 23 and 21;
       24/24, 24 24 23 23, 22 26 21 43 23 41 23 23 44 23 24 24; out of step
       1 and 0, 15 and 0, 20 and 31 idle cycles, no frame lost, staging up to
       5 words; line rate 100.00%
   * - ``mixed_start``
     - no frame lost, no idle cycle
   * - the other eleven
     - pass

The second permutation's idle cycles are on ports 8, 9, 11 and 13, whose first
frames left 23 or 24 cycles after their last bytes (port 8's later frames 27,
then 29): frames within the budget may not be held, so these remain. Port 6,
which release 1.6 left idle before its 203rd frame, has none. In the third
case the first frames were held to 44 to 47 cycles and later frames of 12
ports came up to 7 cycles later still.

Layout
------

The first top route of design B left one Metal Spacing fault at u_quad0's
rx_tdata[3]: the router counted its wire into the pin, with the pin's own jog,
against the abstract's Metal4 obstruction 0.175 um above the jog. 8c3978e
replaces such an obstruction's part within 4 um of the edge by the partition's
own metal; the top then routed with no fault. Its ECO then left a read
channel's index registers 0.015 ns, and in a second route 0.056 ns, short
behind an sg13g2_o21ai_1 that drove 0.08 pF to loads 370 um away with a
1.28 ns slew. A trial of the router's area price (20% of area for 1% of
period, in a hook) changed nothing in the repair. 24ebf05 buffers such a
driver at its output; the final route closes at +0.165 ns setup and +0.038 ns
hold at the fast corner.
