Top at 10 mm2: three architecture attempts at the trial global route
====================================================================

The top plan (``doc/top_plan.rst``) brings the top to 10 mm2 by moving the crossbar and the
buffer manager along the data flow. Three architectures were built to the plan's recommended
floorplan and judged at the trial global route (``6_groute``). None routed, so main keeps the
release 1.0.1 design and its floorplan of 11.54 mm2, and the goal stays in ``signoff/pending``.

The floorplan is a variant of the top flow. You select it with ``TOP_OUTLINE=10mm2``, which
reads ``flow/swp_top/outline_10mm2.tcl`` after the release settings:

.. code-block:: sh

   make top-groute top-pictures TOP_OUTLINE=10mm2 TOP_NETLIST=.../swp_top.v TOP_BUILD=... TOP_THREADS=4

Without ``TOP_OUTLINE`` every database, DEF and timing report from ``1_floorplan`` to
``6_groute`` is byte for byte the same as before, and the congestion summary gains the new
sections. The die is 4128.48 by 2421.16 um (9.996 mm2) with the plan's bands. Row A holds the
cell-link macro and two banks west of a 469.76 um gap over the centre line, then two banks. Row B
holds the descriptor macro and four banks, one of them across the line. Cells are fenced by
instance name from the table in the outline file, each fence at 60%.

Every run used the release partition's views and four threads. The crossing report counts
horizontal segments north of the partitions from the global route guides, at the channel west of
``u_quad1`` (x = 1036.80 um), the centre line (2066.40 um) and the channel east of ``u_quad2``
(3088.80 um). The overflow is the router's own, from every gcell.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 32

   * - Attempt
     - RTL
     - Top cells (without buffers)
     - Bench (sign-off's bench check, twelve runs)
   * - 1 (runs a1 to a7)
     - release crossbar; one register for values that four copies held alike; four-bit
       reference counts; register bus copy east of the line (plan C in part, E)
     - 39,378 (37,009)
     - ``mixed`` 99.87%, which passes with the trial bank fix of
       ``runs/2026-12-24-mixed-periods.rst``; without the bus copy 17 of 17
   * - 2 (runs r1, r2)
     - attempt 1 without the bus copy, with read data selected beside the banks (A), bank logic
       by bank, arbiters together and split channel ports (B), and the releases, zero-report
       queue and descriptor requests of plan C
     - 39,917 (37,166)
     - 17 of 17, every run's log equal to attempt 1's
   * - 3 (run r3)
     - attempt 2 with the register bus copy (E)
     - 40,311 (37,420)
     - ``mixed`` 99.87% (port 9 idle 3 cycles from 12041), the other eleven pass

The RTL of attempts 2 and 3 stands on side branches, ``r11`` at 1e20b03 and ``r11e`` at a6796c2,
with their fence tables.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 12 16 18

   * - Run
     - Fences
     - Rows used, crossbar and bank strip
     - Tracks short
     - Setup at placement / global route, WNS (ns)
     - Segments at the west channel, centre line, east channel
   * - release
     - release floorplan, 11.35 mm2, attempt 1's netlist, strips only
     - 33.1%, 32.6%
     - 15
     - -- / +0.477
     - 1,633, 1,658, 1,133
   * - a1
     - buffer manager's core west, counts and pool east, each bank's logic along its macro,
       each channel over its partition
     - 62.1%, 48.4%
     - 406,333
     - -- / -7.275
     - 2,028, 2,548, 2,848
   * - a2
     - as a1, arbiters and channel control on the line, storage over the partitions
     - 63.4%, 48.8%
     - 276,405
     - -- / -6.051
     - 1,824, 1,990, 2,165
   * - a4
     - as a2, register block at the west end, bus copy east
     - 63.0%, 49.3%
     - 246,916
     - -- / -7.136
     - 1,891, 1,984, 2,125
   * - a5
     - as a4, read returns on the line
     - 62.0%, 50.1%
     - 117,873
     - -- / -5.835
     - 1,481, 2,160, 2,036
   * - a6
     - as a5, whole channel ports on the line
     - 61.7%, 49.0%
     - 103,325
     - -- / -3.477
     - 1,452, 1,795, 1,864
   * - a7
     - as a6, row B's bank inputs under row A's banks, bank 5's on the line
     - 65.0%, 34.1%
     - 129,548
     - -- / -3.512
     - 1,457, 1,638, 1,817
   * - r1
     - attempt 2's modules: each channel's store and return over its partition, the arbiters,
       channel control and the straddling bank's logic on the line, banks by macro as in a7
     - 64.9%, 32.8%
     - 162,580
     - -0.567 / -5.306
     - 1,655, 2,089, 2,210
   * - r2
     - as r1, with banks 0 to 3 west and 4 to 7 east of the line, since each half's banks chain
       their words on that half's return buses (bank 3 across the line)
     - 64.3%, 33.1%
     - 123,398
     - +0.416 / -1.714
     - 1,673, 1,623, 1,803
   * - r3
     - as r2, bus copy east of the line
     - 65.2%, 33.1%
     - 128,781
     - -3.004 / -2.606
     - 1,670, 1,555, 1,870

Run a3 (the bus copy alone) placed the register block east of the line, and is left out.
"Or more" applies to every count of tracks short above 20,000 edges, since the router lists
only its 20,000 worst. In r1 the return chains ran across the die (banks 0 to 3 stood two
east and two west), 587 wires from bank to bank crossed the line, and bank 0's word reached
channel 0's return after 12.7 ns. r2 is the floorplan of attempt 2.

What limits the strip
---------------------

The router's usage, its reserve included, against its capacity of the crossbar strip's Metal3
and Metal5 at the three cuts:

.. list-table::
   :header-rows: 1

   * - Run
     - West channel
     - Centre line
     - East channel
   * - a7
     - 944 and 958 of 857
     - 962 and 970 of 857
     - 1,068 and 1,007 of 857
   * - r2
     - 1,043 and 1,003 of 857
     - 955 and 957 of 857
     - 1,122 and 1,021 of 857
   * - r3
     - 1,035 and 998 of 857
     - 926 and 943 of 857
     - 1,119 and 1,020 of 857

By the units at their ends, the wires across the centre line fell from 1,537 in a7 to 1,450
in r2, which has no bus copy, and to 1,316 in r3 (1,903 in r1). The segments there fell from
1,638 to 1,623 and 1,555, and the usage at the outer channels did not fall. The congestion map of r2 shows the overflow across the whole strip from
about 600 to 3,600 um, worst inside the buffer manager's fence (240 to 1,920 um) and the counts'
fence (2,208 to 3,936 um), and not at the line. Segments by kind in r3:

.. list-table::
   :header-rows: 1

   * - Wires
     - West
     - Centre
     - East
   * - Channel offers to the banks
     - 302
     - 316
     - 308
   * - Buffer manager, inside itself
     - 353
     - 86
     - 460
   * - Buffer manager to the partitions' pins
     - 190
     - 274
     - 167
   * - Bank read words to the returns
     - 76
     - 257
     - 212
   * - Each bank's own datapath along its macro
     - 325
     - 191
     - 376
   * - Register bus
     - 136
     - 62
     - 130
   * - Arbiters and channel control
     - 54
     - 117
     - 52
   * - Read addresses
     - 37
     - 41
     - 36
   * - Scan chains, scan enable, clock, detours
     - 159
     - 197
     - 105
   * - Others
     - 38
     - 14
     - 24
   * - In all
     - 1,670
     - 1,555
     - 1,870

Against the plan's count of 1,040 wires (about 1,140 segments) at the line, four items came out
higher. The bank across the line sends its own write data, read words and BIST data across it
(127 segments against the plan's 25), the partitions' buffer manager pins 274 against 236, the
arbiters and channel control 117 against 40, and detours 82. The cells' own wiring at 64% to 65%
then takes 300 to 600 more tracks at each cut, against the third that the plan kept. Every
horizontal wire of the strip runs in 359 um, and the offers (73 bits from each channel to every
bank) and the return buses run its whole length. The plan's fences hold the buffer manager in
1.7 mm by about 200 um and the counts in 1.7 mm by about 200 um, since the bank fences take the
top of the strip and the channels its foot, so both carry their own wiring across the channels
as well.

Larger dies with attempt 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The r2 table on larger dies (the same outline file with another area limit, uncommitted):

.. list-table::
   :header-rows: 1

   * - Die (mm2)
     - Crossbar strip (um)
     - Rows used
     - Tracks short
     - Setup at placement / global route (ns)
   * - 10.589
     - 502.74
     - 45.3%
     - 42,058
     - +0.179 / -0.940
   * - 10.994
     - 601.02
     - 37.7%
     - 13,013 (Metal2 5,326 and Metal4 2,093 in the strip, the rest on Metal3 and Metal5)
     - +0.133 / -1.002

At 11.0 mm2 the usage at the cuts stays under capacity (at most 1,293 of 1,440), and what
overflows is the vertical layers inside the fences at 60%. The release floorplan routes at
11.35 mm2 without fences, with its logic at 33%.

Outcome
-------

Three architectures missed the outline at the trial global route by 103,000 to 129,000 tracks,
so main keeps the release 1.0.1 design and none of their RTL. The best figure stays the routed
top of 11.54 mm2 (11.35 mm2 at the trial global route with the strips alone), and the goal and
both strips' logic items stay in ``signoff/pending``. The attempts show that the row floorplan
cannot hold the crossbar's long buses and the buffer manager's logic at 60% in one 359 um strip,
whatever stands where along it.

The requirements put the four partitions abreast along the south edge, so the die is as wide as
their row and every unit north of them shares the one strip. Not tried: a buffer manager whose
reference counts leave the strip, and fences below 60% on a die between 11.0 and 11.35 mm2.

Not checked
-----------

No run went past the trial global route, so there is no clock tree, detailed route or
extraction, and setup rests on the router's estimates at the slow corner. The floorplan check
(``make top-check-floorplan``), hold, the grid's drop and the chains' balance were not run on the
variant. Attempts 2 and 3 passed the unit benches and sign-off's bench check (lock, design,
bench) only. Their mutants, coverage, equivalence and netlist runs were not run.
