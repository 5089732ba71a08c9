Top outline against the 10 mm2 goal
===================================

The locked limits give the top a goal of at most 10,000,000 um2 (``die_area_um2``).
The top that passed sign-off (build of 458cae2's sources) is 4222.08 by 2825.62 um,
11.93 mm2, with its crossbar strip sized at 28% for its wires. Five outline attempts
followed, each judged at the trial global route after placement (``6_groute``, 8
threads, the same synthesized netlist). None routed, so the routed floorplan stays and
the goal is listed in ``signoff/pending``.

Cause
-----

The global route stages now count the wires that cross the die's centre line north of the
partitions, followed through repair buffers and sorted by the units at their ends
(``report_centre_crossing`` in ``flow/swp_top/congestion.tcl``). On the routed floorplan's
placement:

.. list-table::
   :header-rows: 1

   * - Wires
     - From, to
   * - 480
     - buffer manager, inside itself (reference counts, free pool, commit queues)
   * - 259
     - each bank's own logic (input registers, write multiplexer) to its wrapper
   * - 164
     - partitions' write channels (``fbw_``) to the crossbar's write ports
   * - 213
     - bank wrappers' read data to the read returns and BIST engines
   * - 120
     - read returns to the partitions' ``fbr_`` pins
   * - 161
     - partitions' ``bm_``, ``lk_`` and ``enq_`` pins to and from the buffer manager
   * - 103
     - register bus to and from the partitions and the buffer manager
   * - 1,724
     - in all

Horizontal tracks, per um of band height, with the global route's adjustments (Metal3
0.3, Metal5 0.15) on the 0.42 um grid: 1.67 on Metal3 and 2.02 on Metal5 in a strip, 3.69
in all. Over a macro row only Metal5 is open (the SRAMs block Metal1 to Metal4), less 5%
for the SRAM straps, and a wire reaches it only on TopMetal1 over the macros or through the
row's gaps. Over the partitions no horizontal layer is open to the top. The top's supply
straps use TopMetal1 and TopMetal2 only.

So 1,724 crossing wires need 467 um of strip if they all run in the strips, before the
cells' own wiring, which takes about a third of Metal3 at 60%. The 730 um crossbar strip
gives 2,694 tracks and routed with 71 tracks short after the tree. At 10 mm2 with the
current partition the strips total 408 um (1,506 tracks), so the crossing has to fall to
about 1,000 wires. A crossbar laid out by bank needs at least the four write channels'
buses (about 330 wires) and all eight banks' read data (512) across the line, which leaves
about 150 for the buffer manager and the register bus.

The bank strip is 83 um high because its floor (``bank_strip_min``, 80 um) keeps room for
both rows' halos and row B's pin wires. Its logic, row B's wrappers and BIST engines,
needs 32 um at 60%, so it measured 32.1% after routing.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt (commit)
     - Layout
     - Die (mm2)
     - Placed rows used
     - Wires across
     - Tracks short
     - Setup at global route (ns)
   * - routed floorplan (458cae2)
     - strip 730 um at 28%, bank strip 83 um
     - 11.93
     - 32.9%, 32.3%
     - 1,724
     - 71 (after the tree)
     - met
   * - 1 (build ``top_a1``)
     - both strips at 60%: 238 and 170 um; row B's banks and the reference counts in the
       bank strip
     - 10.22
     - 72.0%, 63.7%
     - 2,015
     - 134,192 or more
     - -2.796
   * - 2 (build ``top_a2``)
     - as 1, with each bank's logic fenced along its macro and each channel over its
       partition
     - 10.22
     - 74.1%, 64.2%
     - 2,433
     - 182,284 or more
     - -4.176
   * - 3 (2cdb5a9)
     - as 2, with row A's banks mirrored so that all eight face the bank strip, and the
       read returns there
     - 10.22
     - 67.5%, 68.2%
     - 2,126
     - 126,174 or more
     - -5.024
   * - 4 (0a47d1d)
     - banks standing in facing pairs over the outer partitions, their logic in the
       columns between them, the buffer manager in the middle
     - 10.23
     - 49.9%
     - 1,510
     - 33,370
     - -2.494
   * - 5 (cfb6b5d)
     - three banks in row A, the buffer manager with its two memories in a block east of
       them, partition at 62%
     - 9.97
     - 47.5%, 55.7%
     - 1,620
     - 38,304
     - -2.448

The first three used the partition of the routed build (1030 by 1442 um); the fifth used
the partition at 62% (1006.56 by 1409.94 um). "Or more" marks runs where the router listed
only its 20,000 worst edges.

In attempts 1 to 3 the buffer manager spread along the thin strips, and its own wires
crossing the centre line, the reference counts' included, rose from 480 to between 555 and
892. Fencing each bank's logic
to its macro (attempt 2) drew the channels' same-cycle arbitration across the die, whose
grants return to every channel, and setup fell to -2.1 ns at placement. In attempt 4 the
standing banks carried the long buses on Metal5 over them, but the rows under the banks
and the columns between them overflowed: the outer partitions' pins turn there, and each
BIST engine spreads along the 784 um pin edge of its bank. In attempt 5 the buffer
manager's block left row A three 25 um gaps, and row B's buses overflowed TopMetal1 over
row A (12,828 tracks short there).

Outcome
-------

The goal stays open in ``signoff/pending`` with the routed floorplan's 11.93 mm2 (11.6 mm2
once the partition is at 62%) as its best figure. The floorplan check's items for each
strip's logic at 60% are listed there too. Not tried: a change to the buffer manager that
keeps the reference counts out of flops, or a read return bus shared along the banks,
which would halve the read data across the die. Both change the RTL after its freeze and
need the review that the requirements ask for.
