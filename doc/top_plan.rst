Top plan for a 10 mm2 outline
=============================

The top's die is as wide as the partition row, 4128.48 um, and the corridor, the
partition row, both macro rows and the north margin take 1978.90 um of its height. At
10 mm2 the die is 2421.16 um high on whole rows, so the crossbar strip and the bank strip
share 442.26 um, against 816.48 um in the routed top of 11.54 mm2. Every wire that runs
east and west north of the partitions runs in these strips, and the densest cut is the
die's centre line (x = 2064.24 um), which lies in the channel between ``u_quad1`` and
``u_quad2``.

This plan moves each part of the frame buffer to the bank or the partition that it
serves, puts the buffer manager's core west of the line and its reference counts and
descriptor pool east of it, and narrows the register bus where it crosses. The wires
across the centre line fall from 1,625 to about 1,040. The partition's ports, the
registers of the latency path and the cycle behaviour of every port stay as they are.
The changes alter the architecture that ``doc/specification.rst`` and
``doc/microarchitecture.rst`` describe, so the plan is reviewed before the RTL changes,
as the first plan was.

Tracks at 10 mm2
----------------

The bands keep their order and all but the two strips keep their heights.

.. list-table::
   :header-rows: 1

   * - Band
     - From y (um)
     - To y (um)
     - Height (um)
   * - Corridor
     - 0.00
     - 83.16
     - 83.16
   * - Partition row
     - 83.16
     - 1493.10
     - 1409.94
   * - Crossbar strip
     - 1493.10
     - 1852.20
     - 359.10
   * - Row A
     - 1852.20
     - 2075.22
     - 223.02
   * - Bank strip
     - 2075.22
     - 2158.38
     - 83.16
   * - Row B
     - 2158.38
     - 2351.16
     - 192.78
   * - North margin
     - 2351.16
     - 2421.16
     - 70.00

The die is 4128.48 by 2421.16 um, 9.996 mm2. The bank strip keeps its floor of 80 um
for both rows' halos and row B's pin wires, and the crossbar strip takes the rest.

The global router leaves 30% of the Metal3 tracks and 15% of the Metal5 tracks to
detailed routing, on a 0.42 um grid, which gives it 3.69 horizontal tracks per um of
strip. A macro row leaves
only Metal5, less 5% for the SRAM straps, and a wire reaches it only over TopMetal1.

.. list-table::
   :header-rows: 1

   * - Band at the centre line
     - Metal3 tracks
     - Metal5 tracks
     - In all
   * - Crossbar strip
     - 598
     - 726
     - 1,324
   * - Bank strip
     - 138
     - 168
     - 306
   * - Both strips
     - 736
     - 894
     - 1,630
   * - Row A, over the macros (reserve)
     - 0
     - 428
     - 428
   * - Row B, over the macros (reserve)
     - 0
     - 370
     - 370

The cells' own wiring takes part of the strips' tracks. Across a vertical line through
the routed partition's logic, which stands at 62% to 70%, 0.87 to 1.13 horizontal tracks
per um are in use, long wires included. On 442.26 um of strip that leaves 1,130 to 1,245
tracks for the wires that cross. Keeping a third of the tracks for the cells leaves
1,087. The plan therefore aims at no more than about 1,050 wires across the line, and
the macro rows' Metal5 stays in reserve.

Counting the wires
------------------

A wire crosses when its pins north of the partitions, or the partition pins that it
reaches, lie on both sides of the line. It is followed through buffers, inverters and
delay cells at any level of the hierarchy, and the hop of a scan chain from one flop to
the next is left out, because placement stitches the chains anew. On the routed top of
11.54 mm2 this gives 1,625 wires. The crossing report in ``flow/swp_top/congestion.tcl``
follows only top-level buffers and inverters, so a hold delay cell splits a wire in two
there, and it reads 1,712 on the same database.

The figures for a candidate come from the widths of its buses in the RTL. Where a
candidate only moves whole units, the routed netlist was also counted with each unit
placed on its side, and both figures are given.

Present floorplan
-----------------

The routed top of 11.54 mm2 is drawn below, each unit over the x range that holds 90% of
its cells.

::

                  +--------------------------------------------------------------------------------------+ 2795.38
   north margin   |                                      tap straps                                      |
                  +--------------------------------------------------------------------------------------+ 2725.38
   row B          |[     bank3     ] [    bank4     ] [    bank5     ] [    bank6     ] [    bank7     ] |
                  +--------------------------------------------------------------------------------------+ 2532.60
   bank strip     |                      wrappers and BIST engines of banks 3 to 7                       |
                  +--------------------------------------------------------------------------------------+ 2449.44
   row A          |[     bank0     ]   [    bank1     ]   [ link ]   [ descriptors  ]   [    bank2     ] |
                  +--------------------------------------------------------------------------------------+ 2226.42
   crossbar strip |[ports, arbiters ][inputs][returns ]                                                  |
                  |[regs]                      [         buffer manager         ] [       counts       ] |
                  +--------------------------------------------------------------------------------------+ 1493.10
   partitions     |[      u_quad0      ] [      u_quad1      ][      u_quad2      ] [      u_quad3      ]|
                  +--------------------------------------------------------------------------------------+ 83.16
   corridor       |                                   384 stream pins                                    |
                  +--------------------------------------------------------------------------------------+ 0.00
                  ^                    ^                     ^                     ^                    ^
   x (um)         0                    1026.72               2064.24               3100.32              4128.48

The crossbar's ports, arbiters and bank input registers stand west of x = 1,740 um, the
buffer manager spreads from 1,340 to 2,980 um along the strip, and the reference counts
stand at the east end.

.. list-table::
   :header-rows: 1

   * - Wires across the line
     - Count
   * - Write channels of ``u_quad2`` and ``u_quad3`` to the write ports
     - 172
   * - Bank inputs (address, data, enables) of the east banks
     - 263
   * - Read requests of ``u_quad2`` and ``u_quad3`` to the read ports
     - 38
   * - Read data of the east banks to the returns and BIST engines
     - 224
   * - Returns to ``u_quad2`` and ``u_quad3``
     - 134
   * - BIST engines' own wires
     - 55
   * - Buffer manager, inside itself
     - 414
   * - Buffer manager to and from the partition pins
     - 198
   * - Register bus
     - 105
   * - Resets, test mode, BAG tick, partition BIST, arbitration
     - 22
   * - In all
     - 1,625

On the routed database 1,876 horizontal wire segments cross the line in the two strips,
which hold 3,012 tracks there.

Candidates
----------

A. Read data selected beside the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's capture register feeds a select beside the bank, which passes the word to
the return bus of the channel that the bank granted. The banks of each half drive one
64-bit return bus per channel, and the two halves' buses are ORed at the channel's
return register over the partition's ``fbr_`` pins. Each channel's words then cross the
line once, from the far half, instead of every bank's word crossing to a central return.
A granted read always comes back a fixed number of cycles later, so the lane tag and the
valid flag wait in a short delay line in the read port and no longer travel with the
data.

::

                  +--------------------------------------------------------------------------------------+ 2795.38
   north margin   |                                      tap straps                                      |
                  +--------------------------------------------------------------------------------------+ 2725.38
   row B          |[     bank3     ] [    bank4     ] [    bank5     ] [    bank6     ] [    bank7     ] |
                  +--------------------------------------------------------------------------------------+ 2532.60
   bank strip     |[   select 3    ] [   select 4   ] [   select 5   ] [   select 6   ] [   select 7   ] |
                  +--------------------------------------------------------------------------------------+ 2449.44
   row A          |[     bank0     ]   [    bank1     ]   [ link ]   [ descriptors  ]   [    bank2     ] |
                  +--------------------------------------------------------------------------------------+ 2226.42
   crossbar strip |[   select 0    ]   [   select 1   ]                                 [   select 2   ] |
                  |[ports, arbiters ][inputs]  [         buffer manager         ] [       counts       ] |
                  |     [ret0]               [ret1]                [ret2]               [ret3]           |
                  +--------------------------------------------------------------------------------------+ 1493.10
                  ^                    ^                     ^                     ^                    ^
   x (um)         0                    1026.72               2064.24               3100.32              4128.48

The read data of the east banks (224) and the returns to ``u_quad2`` and ``u_quad3``
(134) no longer cross, and the four return buses (4 x 64 = 256) do, for 1,523 in all. Each bit of a return becomes two 4:1 selects and an
OR instead of one 8:1 select, about 512 cells more. The lane tags move from the banks
(six flops each) to the read ports (twelve each), which changes no count.

B. Write multiplexer, input register and arbiter by bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank's write multiplexer and input register stand beside the bank, and each
channel's write port and read port stand over its partition's pins. The four channels'
offers (cell and data, 73 bits) and read addresses (9 bits) run along the crossbar strip
as buses past every bank. The bank arbiters stay together in one block on the centre
line, each bank's arbiter on its bank's side, so that a channel's request bits and grant
travel at most about 1.7 mm each way in the cycle in which the arbiter decides. Attempt 2
in ``runs/2026-12-24-top-outline.rst`` fenced the arbiters beside their banks, which made
that round trip cross the die, and setup missed by 1.8 ns at placement on it.

Even with the arbiters on the line, a whole port over its partition leaves the cycle too
long. A write offer of ``u_quad0`` (port at x = 520 um) can hold back the read grant of
``u_quad3`` (port at x = 3600 um), so that round trip carries 3.1 mm of wire, and the
pick that drives bank 3's input multiplexer reaches 3.6 mm from the port. The routed top
has 1.60 and 1.45 ns of slack on the same two paths with 0.9 and 1.8 mm of wire, and its
buses cost 0.60 to 0.81 ns per mm at the slow corner, which leaves -0.4 to +0.2 ns. Each
channel port is therefore split. Its control (the write port's slot occupancy, nominee
and slot banks, the read port's pointers and entry banks, and A's response delay line)
stands beside the arbiters on its own side of the line. Its storage (slot data and cells,
request cells) stays over the partition's pins, where the control's registered selects
pick the offer. The round trip is then as short as on the routed top. The offer from the
control through the storage to bank 3 carries about 5.1 mm but no arbiter, and it
arrives after about 5.8 ns at the slow corner. About 30 more wires run along the strip
from each outer partition, and none of them crosses the line.

::

                  +--------------------------------------------------------------------------------------+ 2795.38
   north margin   |                                      tap straps                                      |
                  +--------------------------------------------------------------------------------------+ 2725.38
   row B          |[     bank3     ] [    bank4     ] [    bank5     ] [    bank6     ] [    bank7     ] |
                  +--------------------------------------------------------------------------------------+ 2532.60
   bank strip     |                      wrappers and BIST engines of banks 3 to 7                       |
                  +--------------------------------------------------------------------------------------+ 2449.44
   row A          |[     bank0     ]   [    bank1     ]   [ link ]   [ descriptors  ]   [    bank2     ] |
                  +--------------------------------------------------------------------------------------+ 2226.42
   crossbar strip |[   regs 0, 3   ]   [  regs 1, 4   ]  [ regs 5  ]   [    regs 6    ] [  regs 2, 7   ] |
                  |[regs]                    [returns ]    [arb ]  [ buffer mgr ] [       counts       ] |
                  |     [ch0]                 [ch1]                [ch2]                 [ch3]           |
                  +--------------------------------------------------------------------------------------+ 1493.10
                  ^                    ^                     ^                     ^                    ^
   x (um)         0                    1026.72               2064.24               3100.32              4128.48

The write channels (172), bank inputs (263) and read requests (38) no longer cross.
Each channel's offer bus (73) and read address bus (9) crosses once, and the request bits
for the four far banks (four for writes and four for reads) and the far half's two grants
cross once per channel, so 292 + 36 + 40 = 368 wires cross, for 1,518 in all. The
arbiters move from each bank's module into one module, so no cell is added.

C. Buffer manager off the centre line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer manager's core (capture registers, free lists, chain writes, link reads,
frame-end queues, commit, enqueue and descriptor port) stands west of the line beside the
cell-link and descriptor macros, so that only the pins of ``u_quad2`` and ``u_quad3``
cross to it. The whole buffer manager takes 541,212 um2 in the routed top, and beside the
channels and the register block it would fill about 92% of the west half of the crossbar
strip at 10 mm2. The reference counts and the descriptor pool therefore stand east, with
the capture registers of the releases and descriptor requests of ``u_quad2`` and
``u_quad3``.

The descriptor port takes a zero report and clears it in the cycle in which it reads the
freed descriptor. With the counts east and the port west that loop would cross the line
twice, about 6 mm, where the routed top has 1.8 ns of slack with 3.0 mm. The port
therefore takes zero reports through a two-entry queue beside it, which the counts fill
against two credits returned from a register. A report reaches the port a cycle later,
which is outside the latency budget, and the queue carries 0.5 reports a cycle
against at most 0.25 frames a cycle at line rate. The counts, their zero queue and the
pool stand in one fenced region about 1.0 mm long and as high as the strip (192,000 um2
at 60%). Their own path from the release decode registers into the zero queue has 1.0 ns
of slack on the routed top with 2.2 mm of wire, and it missed by 2.1 ns in attempt 2,
where the counts spread along the strip.

Registers whose four copies always hold the same value become one register that drives
all four partitions: the cell grant's lane and cell, the descriptor grant's lane and
descriptor, the link reply's lane and link, and the enqueue fields other than the lanes.
These 65 bits then cross once.

::

                  +--------------------------------------------------------------------------------------+ 2795.38
   north margin   |                                      tap straps                                      |
                  +--------------------------------------------------------------------------------------+ 2725.38
   row B          |[     bank3     ] [    bank4     ] [    bank5     ] [    bank6     ] [    bank7     ] |
                  +--------------------------------------------------------------------------------------+ 2532.60
   bank strip     |                      wrappers and BIST engines of banks 3 to 7                       |
                  +--------------------------------------------------------------------------------------+ 2449.44
   row A          |[ link  ][  descriptors  ][     bank0     ]         [     bank1     ][     bank2     ]|
                  +--------------------------------------------------------------------------------------+ 2226.42
   crossbar strip |[regs][ BM core: links, commit, capture  ]  [        counts, pool         ]           |
                  |[ports, arbiters ][inputs][returns ]                                                  |
                  +--------------------------------------------------------------------------------------+ 1493.10
                  ^                    ^                     ^                     ^                    ^
   x (um)         0                    1026.72               2064.24               3100.32              4128.48

.. list-table::
   :header-rows: 1

   * - Wires across the line
     - Count
   * - ``u_quad2`` and ``u_quad3`` to the core: cell request (22), frame end (64), link
       request (12), enqueue credit (1), each
     - 198
   * - Core to ``u_quad2`` and ``u_quad3``: cell grant, frame-end credit, link reply
       valid, enqueue lanes (7), each
     - 14
   * - Core to all partitions, one register each
     - 55
   * - Pool to ``u_quad0`` and ``u_quad1``: grant (1 each) and shared lane and
       descriptor (10)
     - 12
   * - Releases (9) and descriptor requests (3) of ``u_quad0`` and ``u_quad1``
     - 24
   * - Commit to the counts (13), zero reports (18), returned descriptors (8), free
       descriptor count to the registers (9)
     - 48
   * - In all
     - 351

The buffer manager's 612 wires become 351, for 1,364 in all. Counted on the routed
netlist with the units moved, the whole buffer manager west gives 1,386 (368 pin wires
and none inside), and the split gives 1,500 before the shared registers and the moved
capture registers. The shared registers save 195 flops.

The reference counts take 13,967 cells in the top's synthesis. The releases are already
decoded once per partition, so each count holds only four AND gates for them, and the
rest of each count is arithmetic. Four forms were synthesized alone with the project's
settings at the slow corner and 8 ns:

.. list-table::
   :header-rows: 1

   * - Form
     - Cells
     - Area (um2)
     - Flops
   * - Present: five-bit count, subtract, compare with the decrement
     - 13,410
     - 198,544
     - 1,759
   * - Four-bit count of copies left minus one, last release found by the borrow
     - 10,385
     - 158,791
     - 1,502
   * - The same with releases of one descriptor merged before the counts
     - 12,706
     - 179,503
     - 1,514
   * - One read-modify-write port per partition over all 256 counts
     - 16,212
     - 212,184
     - 1,514

The four-bit form saves 3,025 cells. A commit sets the count to the ports in the mask
minus one, which is never negative because a frame with an empty mask is dropped. A
release whose subtraction borrows is the last one, and the count of a free descriptor
holds no meaning. The count assertions that need to tell a free descriptor then keep a
flag per count in simulation only.

D. BIST engine beside its bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine is fenced beside its bank, under row A for the banks of row A and in the bank
strip for row B. The engines already compare every read against the expected background,
and with A no unit far away reads the capture register, so only the run, done and fail
wires cross.

::

                  +--------------------------------------------------------------------------------------+ 2795.38
   north margin   |                                      tap straps                                      |
                  +--------------------------------------------------------------------------------------+ 2725.38
   row B          |[     bank3     ] [    bank4     ] [    bank5     ] [    bank6     ] [    bank7     ] |
                  +--------------------------------------------------------------------------------------+ 2532.60
   bank strip     |[    BIST 3     ] [    BIST 4    ] [    BIST 5    ] [    BIST 6    ] [    BIST 7    ] |
                  +--------------------------------------------------------------------------------------+ 2449.44
   row A          |[     bank0     ]   [    bank1     ]   [ link ]   [ descriptors  ]   [    bank2     ] |
                  +--------------------------------------------------------------------------------------+ 2226.42
   crossbar strip |[    BIST 0     ]   [    BIST 1    ]                                 [    BIST 2    ] |
                  |[ports, arbiters ][inputs][returns ] [      buffer mgr       ] [       counts       ] |
                  +--------------------------------------------------------------------------------------+ 1493.10
                  ^                    ^                     ^                     ^                    ^
   x (um)         0                    1026.72               2064.24               3100.32              4128.48

The BIST wires fall from 55 to 8, for 1,578 in all. A 64-bit signature register in
place of the comparator was synthesized with one engine and costs 127 cells and
3,358 um2 more (789 against 662 cells), and it would not reduce the crossing further, so
the comparator stays.

E. Register bus narrowed at the line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register block stands at the west end beside its pins, so the broadcast part of the
register bus (write enable, address and data, 45 bits) and the request, acknowledge and
read data of ``u_quad2`` and ``u_quad3`` cross. The read data of those two partitions is
gated by each one's ``rb_ack`` and ORed east of the line, since only the addressed
partition acknowledges, which gives 45 + 2 + 2 + 32 = 81 wires. A copy of the bus east of
the line, loaded eight bits a cycle and read back the same way, brings the crossing to
about 20 wires at about 250 cells. An access to ``u_quad2`` or ``u_quad3`` then takes
about 10 cycles of ``clk`` longer. The interface lets the acknowledge of a withdrawn
request come up to 32 ``reg_clk`` cycles after ``reg_req`` falls, so you must check that
bound again with the longer access.

Other candidates
~~~~~~~~~~~~~~~~

Two more ways to halve the frame buffer's crossing were weighed and not taken. One
return bus and one write bus per direction, shared by the two far channels, would add a
point of contention to every far access, and the staging FIFO already fills in run
``mixed`` (6 of 6 words). Storing each cell in the four banks of one half would keep the
writes off the line, but it splits the 512 cells between two groups of eight ports,
which cuts the shared buffer.

Crossing by candidate
---------------------

Each candidate alone is counted on the present floorplan. The plan combines all five on
the 10 mm2 floorplan below, with bank 5 across the line.

.. list-table::
   :header-rows: 1

   * - Wires across the line
     - Present
     - A
     - B
     - C
     - D
     - E
     - Plan
   * - Write channels at the partition pins
     - 172
     - 172
     - 0
     - 172
     - 172
     - 172
     - 0
   * - Bank inputs
     - 263
     - 263
     - 0
     - 263
     - 263
     - 263
     - 0
   * - Channel offer buses (73 x 4)
     - 0
     - 0
     - 292
     - 0
     - 0
     - 0
     - 292
   * - Read requests at the partition pins
     - 38
     - 38
     - 0
     - 38
     - 38
     - 38
     - 0
   * - Read address buses (9 x 4)
     - 0
     - 0
     - 36
     - 0
     - 0
     - 0
     - 36
   * - Far requests and grants (10 x 4)
     - 2
     - 2
     - 40
     - 2
     - 2
     - 2
     - 40
   * - Bank read data to the returns
     - 224
     - 0
     - 224
     - 224
     - 224
     - 224
     - 0
   * - Returns (64 x 4 with A)
     - 134
     - 256
     - 134
     - 134
     - 134
     - 134
     - 256
   * - Bank 5 across the line (estimate)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 25
   * - BIST
     - 55
     - 55
     - 55
     - 55
     - 8
     - 55
     - 8
   * - Buffer manager
     - 612
     - 612
     - 612
     - 351
     - 612
     - 612
     - 351
   * - Register bus
     - 105
     - 105
     - 105
     - 105
     - 105
     - 20
     - 20
   * - Resets, test mode, tick, partition BIST
     - 20
     - 20
     - 20
     - 20
     - 20
     - 20
     - 12
   * - In all
     - 1,625
     - 1,523
     - 1,518
     - 1,364
     - 1,578
     - 1,540
     - 1,040

Fixed points
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Fixed point
     - How the candidates keep it
   * - A count takes releases from all four partitions in one cycle
     - Only C touches the counts. Every count still takes up to four releases and a
       commit in one cycle, and the four-bit form reports the last release in the same
       cycle as now. The releases of ``u_quad0`` and ``u_quad1`` cross the line between
       their capture registers and the counts' decode registers, a path of one cycle and
       about 2 mm.
   * - First byte out at most 24 cycles after the last byte in
     - No candidate adds a register to the path. A keeps the return register, B keeps
       the arbitration in one cycle, C keeps the frame-end queue, commit and enqueue
       registers, and the shared enqueue registers reach every partition's pins (up to
       3.4 mm) within the 5.0 ns outside budget. A registered grant is no way out if B
       misses. A port would learn of its grant a cycle late and offer the same word
       again, so the arbiter would have to pass over that channel for a cycle, and a
       channel would move at most 0.5 words a cycle against the 0.554 of 65-byte
       frames. The late grant would also delay the read credit that the fifth word
       waits for, so removing the return register would win back only one of two
       cycles. If the trial placement misses, the plan is reviewed again before any
       register is added to the arbitration.
   * - Every port at line rate with back-to-back 64-byte frames
     - The arbitration, credits, queues and pipelines keep their logic and their depth,
       so every port behaves as now in every cycle, and the bench's line-rate runs must
       give the same figures. E changes only the time of a register access, and C's zero
       report queue lies on the free path only.
   * - BIST of all 18 macros at once within 50,000 cycles
     - Every macro keeps its own march C- engine and comparator, so all 18 run together
       in 35,840 cycles with pass and fail per macro. Bank 5's comparator is split in two
       halves whose mismatches are ORed.
   * - 18 macros at their sizes, no function cut, partition ports as they are
     - No macro changes and no function is cut. The plan moves the descriptor macro to
       row B. No partition port changes, and ``fbr_rsp_lane`` and ``fbr_rsp_valid`` come
       from the read port's delay line instead of the bank.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Source
   * - Four-bit reference counts (C)
     - -3,025
     - synthesis of the unit alone
   * - One register for each value that four copies held (C)
     - -195
     - RTL
   * - Two 4:1 selects and an OR per return bit (A)
     - +512
     - RTL
   * - Read data merged east of the line and the bus copied there (E)
     - +320
     - RTL
   * - Arbiters in one module, bank logic and engines by bank (B, D)
     - 0
     - RTL
   * - Zero report queue and its credits at the descriptor port (C)
     - +45
     - RTL
   * - In all
     - -2,343
     -

The top synthesizes to 40,138 cells without buffers, so the plan gives about 37,800.
Repeaters on the long buses come on top, as now.

Recommended plan
----------------

Take A, B, C, D and E together on the 10 mm2 floorplan below, which you can compare with
the present one above. Row A holds the cell-link macro and four banks, with the centre
line in a 471 um gap that row B's wires pass through. Row B holds the descriptor macro and four banks. Nine macros of 784.48 um cannot
sit in four half rows, so bank 5 stands across the line with its address and control
pins just east of it (2076 to 2108 um). Its input multiplexer, capture register and BIST
datapath stand beside each data pin, so only its selects, test pattern and compare
result cross.

::

                  +--------------------------------------------------------------------------------------+ 2421.16
   north margin   |                                      tap straps                                      |
                  +--------------------------------------------------------------------------------------+ 2351.16
   row B          |[  descriptors  ][     bank4     ] [     bank5     ][     bank6     ][    bank7     ] |
                  +--------------------------------------------------------------------------------------+ 2158.38
   bank strip     |[   desc port   ][ wrap, BIST 4  ] [ wrap, BIST 5  ][ wrap, BIST 6  ][ wrap, BIST 7 ] |
                  +--------------------------------------------------------------------------------------+ 2075.22
   row A          |[ link  ][     bank0     ][     bank1     ]         [     bank2     ][     bank3     ]|
                  +--------------------------------------------------------------------------------------+ 1852.20
   crossbar strip |[ links ][   bank 0, 4   ][    bank 1     ][bank 5 ][   bank 2, 6   ][   bank 3, 7   ]|
                  |[TAP, reg][commit, capture, free lists ][arb ][        counts, pool         ]         |
                  |     [ch0]                 [ch1]                [ch2]                 [ch3]           |
                  +--------------------------------------------------------------------------------------+ 1493.10
   partitions     |[      u_quad0      ] [      u_quad1      ][      u_quad2      ] [      u_quad3      ]|
                  +--------------------------------------------------------------------------------------+ 83.16
   corridor       |                                   384 stream pins                                    |
                  +--------------------------------------------------------------------------------------+ 0.00
                  ^                    ^                     ^                     ^                    ^
   x (um)         0                    1026.72               2064.24               3100.32              4128.48

.. list-table::
   :header-rows: 1

   * - Bus across the line
     - Width
     - Direction
     - Instances
     - Wires
   * - Channel offer (cell, data)
     - 73
     - east for ``u_quad0`` and ``u_quad1``, west for the others
     - 4
     - 292
   * - Read address (cell)
     - 9
     - as above
     - 4
     - 36
   * - Request bits to the far arbiters and their grants
     - 10
     - both ways
     - 4
     - 40
   * - Return (data)
     - 64
     - far half to the channel
     - 4
     - 256
   * - Bank 5's selects, test pattern and compare (estimate)
     - 25
     - both ways
     - 1
     - 25
   * - BIST run, done and fail
     - 8
     - both ways
     - 1
     - 8
   * - ``u_quad2``, ``u_quad3`` to the buffer manager's core
     - 99
     - west
     - 2
     - 198
   * - Core to ``u_quad2``, ``u_quad3``, own bits
     - 7
     - east
     - 2
     - 14
   * - Core to all partitions, one register each
     - 55
     - east
     - 1
     - 55
   * - Pool grants to ``u_quad0``, ``u_quad1``
     - 12
     - west
     - 1
     - 12
   * - Releases and descriptor requests of ``u_quad0``, ``u_quad1``
     - 12
     - east
     - 2
     - 24
   * - Core to counts and pool, and back
     - 48
     - both ways
     - 1
     - 48
   * - Register bus copy
     - 20
     - both ways
     - 1
     - 20
   * - Resets, test mode, BAG tick, scan enable, partition BIST
     - 12
     - east
     - 1
     - 12
   * - In all
     -
     -
     -
     - 1,040

The 1,040 wires take 64% of the strips' 1,630 tracks, below the 1,087 that a third kept
for the cells leaves. If you leave out E's copy of the register bus, the count is 1,101,
which is why E is part of the plan.

Tracks are taken by wire segments, though, not by wires. On the routed top 1,894
horizontal segments cross the line north of the partitions. The 1,546 wires between units
take 1,668 of them, the scan chains 108, the scan enable tree 42, the clock tree 45, and
detours of wires whose pins all lie on one side 31. At that rate the 1,040 wires need
about 1,200 tracks. The table above also leaves out the 48 wires by which the scan chains
of ``u_quad2`` and ``u_quad3`` come from their scan pins on the west edge and go back. You
therefore route those chains, the scan enable tree and the BIST and test mode wires on
Metal5 over row B and down through the centre gap, and build the clock tree with one
trunk across the line. That leaves about 1,140 segments in the strips. This is above
the 1,087 of the rule above and at the low end of the 1,130 to 1,245 tracks that the
cells' measured use leaves, so the plan keeps no margin at the line. If the trial global
route overflows there, the far halves' return buses (256 wires) move to Metal5 over row A
in the same way.

The centre line is not the only dense cut. By the same rules the channel west of
``u_quad1`` (x = 1037 um) carries about 1,000 wires, chiefly the offers (328), the
returns (256), the register bus of ``u_quad1`` (99), the scan chains of the other three
partitions (72) and about 30 control wires of the split port of ``u_quad0``. The channel
east of ``u_quad2`` (x = 3090 um) carries about 900. Both are checked with the centre
line.

The logic fits at 10 mm2. The routed top's cells, each assigned to its side in this
plan, take 443,813 um2 west and 447,857 um2 east of the line in the crossbar strip, with
flops at scan size. After the four-bit counts and the shared registers that is about
434,000 and 401,000 um2, against about 721,000 um2 in each half of the strip once the
halo rows under row A are taken off, 60% and 56%. The bank strip holds 102,000 um2 in
about 255,000, and the repeaters, hold cells and diodes (181,927 um2 now) spread over
both strips. The west half is the fuller one. The frame-end queues of ``u_quad2`` and
``u_quad3`` stay in it with the commit logic, because the path from a queue's head
through the choice of partition into the enqueue registers counts in the 24-cycle budget
and has 1.2 ns of slack on the routed top with 1.3 mm of wire. The strip's logic comes to
57.9% of its rows, so the floorplan check's item for it stays in ``signoff/pending``.

Each bank of row B still sends 76 input wires up and 64 data wires down through row A,
as now, 140 each, and the descriptor port sends about 120 at the west end. They pass in
the 471 um gap, in the two 25 um gaps of the west half, and on TopMetal1 over row A,
where 775 tracks are free now.

Work in this order, so that the cheapest changes are seen first:

1. E, the shared registers and the four-bit counts, which change no floorplan.
2. A and B in the crossbar, then a trial placement of the 10 mm2 floorplan. It times at
   the slow corner, with the clock tree, the round trip from the write ports of
   ``u_quad0`` to the read ports of ``u_quad3``, the picks into the input registers of
   banks 0 and 3, the offers from each port's storage to the farthest bank, and the
   paths into the zero queue. B stays only with positive slack on all of them.
3. C and D as fences of the floorplan, then a trial global route. Its crossing report
   counts segments by kind, nets that end at a top port included, at the centre line and
   at both outer channels.

Sources and what was not measured
---------------------------------

The present crossing, the track use at the line, the units' places and areas and the
macros' pins come from the routed top (``build/top/final.odb`` and ``final.def`` of the
11.54 mm2 build). The density of the cells' own wiring comes from the routed partition
(``build/quad/6_final.def``). The reference counts and the signature register were
synthesized alone with the project's settings. The other candidate figures are counted
from the RTL's bus widths. The slack of the routed top's arbitration, offer, return, zero
report, count and commit paths comes from its netlist and slow-corner parasitics, timed
with an 8 ns clock and 250 ps of uncertainty, and the segments across the line from its
routed DEF.

These were not measured:

- the timing of the plan's long paths, which is estimated above from the routed top's
  same paths and the cost of its buses per mm
- the repeaters that the long buses will take
- the crossing of bank 5, which is an estimate
- the density of the top's own wiring at 60%
- the cells of E's bus copy and of A's selects, which are estimated from the RTL
- any placement or route of the 10 mm2 floorplan

Outcome
-------

Three architectures built to this plan were judged at the trial global route of the 10 mm2
floorplan, and none routed (``runs/2026-12-25-top-outline-10mm2.rst``). The wires across the
centre line came to 1,450 with A, B and C and to 1,316 with E as well, but the strip's
cells at 64% to 65% and the buses along its whole length left the router 8% to 31% over its
horizontal capacity at the centre line and at both outer channels. The release keeps the
floorplan of 11.54 mm2, and the RTL of the attempts stays on side branches.
