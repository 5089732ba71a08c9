Top at 10 mm2: trial global route of the planned floorplan
==========================================================

The top plan's recommended floorplan is now a variant of the top flow. You select it with
``TOP_OUTLINE=10mm2``, which reads ``flow/swp_top/outline_10mm2.tcl`` after the release settings:

.. code-block:: sh

   make top-groute top-pictures TOP_OUTLINE=10mm2 TOP_NETLIST=.../swp_top.v TOP_BUILD=... TOP_THREADS=4

The die is 4128.48 by 2421.16 um (9.996 mm2) with the bands of the plan. Row A holds the cell-link
macro and banks 0 and 1 west of a 469.76 um gap over the centre line, then banks 2 and 3. Row B
holds the descriptor macro and banks 4 to 7, with bank 5 across the line and its address pins from
2076.70 um. Cells are fenced by instance name from the table in the outline file. Without
``TOP_OUTLINE`` every database, DEF and timing report from ``1_floorplan`` to ``6_groute`` is byte
for byte the same as before, and the congestion summary gains the new sections.

Every run below used the synthesized netlist of the arch branch (the release crossbar, with the
shared registers, the register bus copy and the four-bit counts), the release partition's views,
four threads, and ended at the trial global route (``6_groute``). The crossing report counts
horizontal segments north of the partitions from the global route guides, at the channel west of
``u_quad1`` (x = 1036.80 um), the centre line (2066.40 um) and the channel east of ``u_quad2``
(3088.80 um). The overflow is the router's own, from every gcell.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 12 14 20

   * - Run
     - Fences
     - Rows used, crossbar and bank strip
     - Tracks short
     - Setup at global route, WNS / TNS (ns)
     - Segments at the west channel, centre line, east channel
   * - release
     - release floorplan, 11.35 mm2, strips only
     - 33.1%, 32.6%
     - 15
     - +0.477 / 0
     - 1,633, 1,658, 1,133
   * - a1
     - buffer manager's core west, counts and pool east, each bank's logic along its macro, each
       channel over its partition
     - 62.1%, 48.4%
     - 406,333
     - -7.275 / -2,987
     - 2,028, 2,548, 2,848
   * - a2
     - as a1, but the arbiters and channel control in a fence on the line, channel storage over the
       partitions, the crossbar's own-level cells following their loads or drivers
     - 63.4%, 48.8%
     - 276,405
     - -6.051 / -2,547
     - 1,824, 1,990, 2,165
   * - a4
     - as a2, with the register block at the west end and the register bus copy east
     - 63.0%, 49.3%
     - 246,916
     - -7.136 / -2,452
     - 1,891, 1,984, 2,125
   * - a5
     - as a4, with the read returns on the line
     - 62.0%, 50.1%
     - 117,873
     - -5.835 / -1,411
     - 1,481, 2,160, 2,036
   * - a6
     - as a5, with the whole channel ports on the line
     - 61.7%, 49.0%
     - 103,325
     - -3.477 / -249
     - 1,452, 1,795, 1,864
   * - a7
     - as a6, with row B's bank inputs under row A's banks and bank 5's on the line
     - 65.0%, 34.1%
     - 129,548
     - -3.512 / -440
     - 1,457, 1,638, 1,817

Run a3 (the register bus copy alone) placed the register block east of the line, and is left out. Run a7 is the committed table. The same table on a die of 11.0 mm2 (crossbar strip 601 um,
38.1% of its rows used) left 9,776 tracks short and -2.427 ns.

Cause
-----

At 10 mm2 the crossbar strip holds 908,000 um2 of cells in 1,396,000 um2 of rows, so the fences
stand at 57% to 60% and leave no room to spread. Its horizontal tracks run out at every cut. The
router's usage, its reserve included, over capacity in the strip at the three cuts in run a7:

::

   west channel  crossbar_strip Metal3 944/857; crossbar_strip Metal5 958/857
   centre line   crossbar_strip Metal3 962/857; crossbar_strip Metal5 970/857
   east channel  crossbar_strip Metal3 1068/857; crossbar_strip Metal5 1007/857

By bus, in run a7 (segments at the west channel, centre line and east channel):

.. list-table::
   :header-rows: 1

   * - Wires
     - West
     - Centre
     - East
   * - Buffer manager
     - 530
     - 396
     - 636
   * - Channel offers to the bank inputs
     - 189
     - 402
     - 369
   * - Bank read data to the returns
     - 79
     - 223
     - 165
   * - Returns to the partitions
     - 66
     - 136
     - 67
   * - Crossbar's own-level cells
     - 121
     - 135
     - 155
   * - Scan chains, scan enable, clock, detours
     - 139
     - 119
     - 91
   * - All others
     - 333
     - 227
     - 334

The release crossbar leaves two choices, and both lose. Over the partitions, the channel ports
carried each request's bank bits out from the line and back in the cycle of the arbitration, and
every bank's read data ran to all four returns (about 540 segments at each cut). On the line, the
ports take the partitions' write channels and the offers to every bank through one point. The counts
fence, 1.4 mm long because the bank fences take the top of the strip, carries 636 segments of its
own wiring across the east channel.

Paths that miss at global route in run a7:

::

   u_bm/u_refcount/u_zero/out_valid -> u_bm/u_refcount/u_zero/group_stored[*]  -3.512
   u_xbar/g_channel[*].u_read/read_ptr[*] -> u_xbar/u_bank4/addr_q[*]         -3.314
   u_xbar/g_channel[*].u_read/read_ptr[*] -> u_xbar/g_channel[*].u_write/occupied_q[*]  -3.008
   u_xbar/g_channel[*].u_read/read_ptr[*] -> u_xbar/g_channel[*].u_read/read_ptr[*]     -2.861

Next
----

The 10 mm2 floorplan needs the plan's RTL changes before its layout can be judged. Read data
selected beside the banks (A) removes the read data from the cuts and halves the returns. Split
channel ports with the arbiters in one module (B) let the control stand on the line and the storage
over the partitions without the loops that runs a1 to a5 showed. The next run should take that
netlist with the table's patterns for the new modules, and keep the counts fence as high as the strip
(about 1.0 mm) by moving the bank fences off its columns.

Not checked
-----------

No run went past the trial global route, so there is no clock tree, detailed route or extraction,
and setup rests on the router's estimates at the slow corner. The floorplan check
(``make top-check-floorplan``) was not run on the variant. Hold, the power grid's drop and the scan
chains' balance at the new outline were not looked at.
