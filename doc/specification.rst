Stevensite-SWP specification
============================

Stevensite-SWP is the frame switching and policing core of a 16-port ARINC
664 switch. It takes Ethernet frames from sixteen gigabit MAC ports, checks
and polices them per virtual link (VL), stores them once in a shared frame
buffer and sends them to every port in their VL's port mask. It runs at
125 MHz in IHP SG13G2, which is one byte a cycle on each port.

The core is built at two levels. The partition ``swp_quad`` serves four ports
and is hardened once and placed four times as ``u_quad0`` to ``u_quad3``. The
top ``swp_top`` holds the frame buffer, the buffer manager, the register
port, BIST control and the TAP. Port ``p`` belongs to partition ``p mod 4`` as
its lane ``p div 4``.

The units, the partition boundary, the memory layouts and the register map
are fixed in the microarchitecture document. What is seen at the top's ports
is specified in the interface document.

Data flow
---------

The switch stores and forwards. You can follow one frame through it.

1. The ingress lane registers the byte stream, runs CRC-32 over every byte
   including the FCS, counts the length and takes the VL ID from bytes 4 and
   5 of the destination address. Bytes 0 to 3 must equal ``CONST_FIELD``. The
   lane packs bytes into 64-bit words and pushes them into its staging FIFO.
   A frame whose 1,519th byte arrives is stopped there and dropped.
2. Each lane holds up to two spare cells and one spare descriptor. It takes
   a spare cell when it starts a cell and asks for a new one at once, and the
   buffer manager links the new cell behind the previous one.
3. The four staging FIFOs of a partition share one write channel to the top.
   Word ``w`` of a frame from port ``p`` is stored in bank ``(w + p) mod 8``
   at the address of its cell.
4. At the last byte the policer reads the VL entry and decides. A frame is
   committed once its last word has left the staging FIFO for the top, and
   its last words may still wait there for their banks. A dropped frame
   stops writing its staged words.
5. The top takes one commit a cycle, sets the frame's reference count to the
   number of ports in the mask, writes the descriptor and broadcasts the
   enqueue to all four partitions.
6. Each partition writes the queue entry into the queue of every local port
   in the mask. A copy is dropped, counted and released when the queue is
   full or the port already holds ``QUOTA`` cells.
7. The egress lane takes its high-priority queue first, follows the cell
   chain, reads words through the partition's read channel and sends bytes.
   After the last word it releases the frame. When the reference count
   reaches zero the chain goes back to a free list and the descriptor to its
   pool.

A frame passes when its CRC is right, its length lies between 64 bytes and
its VL's ``max_len`` inclusive, its VL ID is below 512, its constant field
matches, its VL's port mask is not empty and its VL's account holds at least
its length. The account then loses the frame's length. Every ``2 ** bag``
milliseconds the account gains ``max_len``, up to ``ceiling``.

Rates
-----

At line rate each port moves a byte a cycle each way. The table gives the
demand on every shared resource with all sixteen ports busy.

.. list-table::
   :header-rows: 1

   * - Resource
     - Demand
     - Capacity
   * - Frame buffer banks
     - 2 writes and 2 reads a cycle
     - 8 accesses a cycle
   * - Partition write or read channel
     - 0.5 words a cycle, 0.554 with 65-byte frames
     - 1 a cycle with eight write or four read credits
   * - Cell-link port A (pops, chain writes)
     - 0.74 a cycle with 65-byte frames
     - 1 a cycle
   * - Cell-link port B (link reads, frees)
     - 0.5 a cycle with 65-byte frames
     - 1 a cycle
   * - Commits and queue writes
     - 0.25 commits a cycle, up to 4 queue writes each
     - 1 commit a cycle, 1 queue write a cycle per partition
   * - Policer table
     - 8 accesses per 64 cycles per partition plus the sweeper
     - 1 a cycle

The channel figure follows from four ports at 8 bytes a word: ``4 / 8 = 0.5``
words a cycle. A 65-byte frame takes 9 words in 65 cycles, so
``4 * 9 / 65 = 0.554``. The port A figure counts two pops and one chain write
per 65-byte frame: ``16 / 65 * 3 = 0.74``.

Credits
~~~~~~~

A credit leaves the top from a register and is taken into a register in the
partition, and the next word needs the same two registers on its way back,
so a credit returns four cycles after its word left. The partition can spend
a read credit in the cycle in which it arrives, so no further register joins
the loop. With ``n`` credits a channel moves at most ``n / 4`` words a cycle.
Two credits give 0.5, below the 0.554 needed, so each read channel has four.

A write credit returns only once the bank has taken the word, so a write
slot is busy for four cycles plus the word's wait at its bank, and ``n``
slots carry ``n / (4 + W)`` words a cycle at a mean wait of ``W`` cycles.
When the ports' frames start out of step their words meet the banks in
bursts, ``W`` averages about 3 and single words wait up to 18 cycles. Four
slots then carried about 0.59 words a cycle, hardly more than the 0.554
needed, and the staging FIFOs filled. Each write channel therefore has eight
slots, which carry a word a cycle up to a mean wait of four cycles.

Bank rotation
~~~~~~~~~~~~~

Ports that start frames in the same cycle write their word ``w`` in the same
cycle. With the rotation ``(w + p) mod 8`` the sixteen ports spread over all
eight banks, two ports to a bank, which the eight banks absorb at one access
a cycle each. Without it, all sixteen would meet one bank in each word slot
and the lanes would gain four words a frame.

Free lists
~~~~~~~~~~

A pop reads the list's head link on port A and can use the next head two
cycles later, so one list pops at most every second cycle. The demand of 0.49
pops a cycle with 65-byte frames needs two lists popped alternately.

Spare cells
~~~~~~~~~~~

A 65-byte frame opens its second cell at its last byte, and the next frame
opens its first cell one cycle later. With one spare a lane would wait a full
grant round trip at every frame end, up to about 35 cycles when all sixteen
lanes ask at once, and the backlog then fills the staging FIFO (all 8 words
in the bench run ``line65``). Each lane therefore keeps two spare cells, so a
grant has a whole frame's time to arrive. The lanes hold 32 of the 512 cells,
and 480 are free when the switch is idle.

A received frame cannot wait for a cell without limit, because partly stored
frames can hold every free cell between them. Once a frame is decided, its
head staged word may wait 128 cycles for a spare cell, after which the frame
is dropped as overflow and its staged words leave unwritten. The bound lies
well above the longest grant wait while the free lists can pop, which is the
35 cycles above, or about twice that when only one list can pop, since that
list pops at most every second cycle.

Buffer space
~~~~~~~~~~~~

A frame holds its cells from its first stored word until the last of its
copies has been released, which is when the egress lane has read its last
word. A port that receives and sends at line rate therefore holds about two
of its frames at once, the one that arrives and the one that is sent. With
frames of ``n`` cells on all sixteen ports the buffer must hold about
``16 * 2 * n`` cells, within the 480 free ones. All ports can carry frames of
up to 14 cells (896 bytes) at once, which takes 448 cells and leaves a
margin of 32. With maximum-length frames (24 cells) on every port the demand
is about 768 cells, and frames are dropped as ``overflow``.

Bank arbitration
~~~~~~~~~~~~~~~~

A bank serves a waiting read before a waiting write, unless the write has
already waited two cycles. A read is waited for by a lane that is about to
send, while a write waits in the eight-entry channel buffer and behind it in
the staging FIFO. With reads and writes taking turns, the read return time
varied from frame to frame and each new maximum left a gap on the transmit
side. With reads always first, bursts of egress prefetch held writes back and
delayed frame ends instead, so a write is served after at most two reads.

The bank counts the reads that it serves while a write asks. It keeps the
count while no write asks and clears it when it serves a write. A write
channel offers one word a cycle and takes its occupied slots in turn, so that
a word whose bank is busy does not hold back the others. Its request to one
bank therefore drops out between offers, and the bank's count alone let a
single word wait behind many reads (up to 22 cycles in run ``mixed`` at
8.02 ns). Each slot therefore also counts the offers of its word that the bank
refused. A word refused twice is due. In the next cycle the channel still
offers the word that it picked during that refusal. It then offers its due
words lowest slot first and holds each on offer until it is written. A bank
serves a due word ahead of words that are not due and, unless the bank wrote
in the cycle before, ahead of reads. With ``n`` channels holding due words for
one bank, a due word is therefore written by its ``2 n``-th offer. When writes
keep a bank busy, reads still get every other cycle. Holding every refused
word on offer filled staging FIFOs to 6 words, because one busy bank then held
back its whole channel.

Run ``mixed`` ends with 40 frames of 65 bytes on every port after rounds of
1,518- and 64-byte frames. Its traffic inside the measured window is the same
at every clock period, since ``reg_clk`` is stopped there, but the register
writes before each round run on ``reg_clk`` and move the start of each port's
frames, so the 65-byte round meets a different backlog at each period. The
table gives the runs at 21 periods from 7.90 to 8.10 ns and with one and
three rounds at five of them. After its other parts the run resets the core and
replays the arrival times of 8.02 ns at the bench's own period, with every VL
written before the traffic (``runs/2026-12-25-mixed-replay.rst``).

.. list-table::
   :header-rows: 1

   * - Design
     - Runs at 100%
     - Idle transmit cycles
     - Largest staging occupancy
   * - Bank count cleared while no write asks, five-cycle read loop
     - 9 of 31
     - 392
     - 6
   * - Both counts, four-cycle read loop, start rule of the latency section
     - 23 of 31
     - 25
     - 3
   * - Commit once the last word has left, eight write slots a channel
     - 31 of 31
     - 0
     - 2
   * - The same, with the hold of a contended busy period's first frame
       (Latency)
     - 31 of 31
     - 0
     - 2

With the second design the eight runs left measured 99.83 to 99.96%. Their gaps of 1 to 4 cycles
come from frames that started later, counted from their last byte, than any
frame of the port before them. Their last word waited up to 25 cycles for its
write credit against 9 to 11 before, their first read grant came 8 to 14
cycles after the load while other lanes fetched words for later, or the reads
of their first three words took 10 to 20 cycles. Each of these lies within the
latency budget and the commit order (``runs/2026-12-25-mixed-jitter.rst``,
``runs/2026-12-25-mixed-start-rule.rst``). A start on two words with a read
priority for lanes short of four words brought 28 of the 31 runs to 100%, but
left the third word of a following frame only 21 cycles for its read, so it
is not used. The third design takes the write wait out of the commit (Reads
and writes of one word) and gives each write channel eight slots (Credits).

Reads and writes of one word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame commits once its last word has left its partition, so a copy's reads
can reach the top while a word of the frame still waits in a write slot. A
commit that waited for the last word's write credit moved with that word's
bank wait, and each new largest wait left a gap on the transmit side. The top
therefore orders the two accesses itself. As a read request arrives it is
compared with the words held in all 32 write slots, and a request that finds
its bank and cell there is not offered to the bank until that slot has been
written. A frame's words reach the slots at least five cycles before its first
read request, and each word is written once, so no write for the same word
can arrive later.

Freed cells need the same care, because a frame's copies can all be dropped
at enqueue and released within a few cycles of its commit, and a freed cell
goes to a lane at once when the free lists run low. A frame's words are
written only through its own partition's write channel. Each entry of the
free queue therefore records which of that channel's eight slots held a word
when it was queued, and its chain joins a free list only once all of them
have been written. A dropped frame's chain waits in the same way. The free
queue holds eight chains, so that these waits overlap. With four, waiting for
all 32 slots, it fell behind when every port wrote one bank a window, and
frames were dropped as ``overflow``. The crossbar asserts both rules in
simulation: no read is granted while a slot holds its word, and no word
arrives while another slot holds the same bank and cell.

Commit order
~~~~~~~~~~~~

When ports run back to back, a port's transmit side leaves a gap every time
the time from a frame's last byte in to its first byte out reaches a new
maximum, because the port cannot send faster than a byte a cycle to catch
up. The order in which frames that end together are committed therefore has
to stay the same from frame to frame. Frame ends go out of a partition lowest
ready lane first, the top takes the lowest eligible partition first, and the
top writes waiting cell links lowest lane index (``4 * q + l``) first, since a
commit waits for its own link. With round-robin order at these three points
the commit of each port moved by up to 22 cycles from one frame to the next
in ``line65``. A frame end waits only for the link that names its last cell.
When it waited for every queued link of its partition, the 65-byte frames
that followed the mixed rounds of ``mixed`` were committed up to 14 cycles
after they were ready, and the line rate was 99.87%.

A fixed order alone can starve a lane or a partition. A frame shorter than 64
bytes still stores a word and needs a frame end to free its cell, so
back-to-back 8-byte frames end a frame every 8 cycles on a lane, and eight
such ports send as many frame ends as the top takes, one a cycle. A lane that has been passed over by
three frame ends of the other lanes of its partition therefore goes ahead of
the lanes that have not, and so does a partition whose head has been passed
over by twelve frame ends of other partitions. Such lanes and partitions go
least recently served first and keep their place while they have frame ends
waiting. With frames of 64 bytes or more each other lane ends at most one
frame while a frame end waits, so the count is reached only once all of them
have gone, and the order is the fixed one. The count is kept a cycle late, off
the arbitration path, so one more frame end can pass before the place takes
effect. A frame end then waits behind at most seven frame ends of the other
lanes of its partition, and the head of a partition's queue behind at most
sixteen of other partitions, besides those taken while it cannot be taken
itself (while it waits for its link, an enqueue credit or room in the free
queue). The order of the link writes is unchanged. Only a frame of more than
64 bytes has links, and the top holds at most one link per lane, so runts add
no link writes.

Staging depth
~~~~~~~~~~~~~

``STAGE_DEPTH`` (2 to 10) sets how many words an ingress lane can hold while
its write requests wait for a bank, and ``EGRESS_DEPTH`` how many words the
egress FIFO holds. The worst case for the ingress is all sixteen ports
starting 64-byte frames in one cycle, and the testbench reports the largest
occupancy that this reaches.

``STAGE_DEPTH`` is 8, as planned. When the ports' 65-byte frames start out of
step, their words meet the banks in bursts. With four write slots a channel
(Credits) the staging FIFOs then reached 7 words, and at a depth of 6 frames
were dropped as ``overflow``. With eight slots the three cases of ``line65``
that start the ports out of step reach 1 to 3 words and lose no frame, and
run ``mixed`` reaches 2. The partition synthesizes to 29,323 cells.

A frame's start no longer moves with the bank wait of its last word (Reads
and writes of one word), but a port leaves a gap whenever the time from a
frame's last byte to its first byte rises past what the first frame of its
busy period took. Three steps on the way serve one frame at a time in a fixed
order: the top commits one frame a cycle, writes the waiting cell links
lowest lane first, and a partition's four lanes share one read channel. A
frame that ends beside others waits behind them, and a later frame of the
same busy period can meet more of them. The first frame of a busy period
that is already later than the latency budget, with another commit near its
own, therefore starts 16 cycles after it could (Latency), and later frames
may then come up to 18 cycles later than the first without a gap. A first
frame within the budget is never held, since the requirement's budget for a
frame that meets no contention ranks above this project's 65-byte target: a
port whose busy period starts within the budget leaves idle cycles when its
later frames meet others.

Bench run ``mixed_start`` shows the case. All ports start together, the odd
ports with 15 frames of 64 bytes and then 40 of 65 bytes, the even ports with
three of 1,518 bytes first, so that the even ports' second long frames end 4
cycles before the odd ports' 32nd short ones, and more frames end beside
those than beside the first frames of their ports' busy periods. The run loses no frame and leaves no
idle cycle between any two frames of a port.

With 65-byte frames whose ports start out of step, the three cases of
``line65`` lose no frame, but leave idle cycles where a busy period began
within the budget, or its later frames came later than its first frame's
hold allows. In the first two cases a port's idle cycles come while the other
ports start, and once all run its latency stays put; in the third it still
rises in the second half. In the first half and the second of each case:

.. list-table::
   :header-rows: 1

   * - Case
     - Frames a port
     - Idle cycles
     - Ports with idle cycles
     - Lowest port rate
   * - first permutation
     - 100
     - 1 and 0
     - 5, whose first frame started within the budget
     - 99.98%
   * - second permutation
     - 240
     - 15 and 0
     - 8, 9, 11 and 13, whose first frames started within the budget
     - 99.96%
   * - one bank a window: all sixteen ports on one bank in each 8-cycle
       window
     - 100
     - 20 and 31
     - 12 of 16, whose first frames were held and whose later frames came up
       to 7 cycles later still, behind the bank waits
     - 99.89%

A port's rate here is its bytes over its bytes and idle cycles, from its first
frame's first byte to its last frame's last.

``EGRESS_DEPTH`` is 7. A 9-word frame keeps its last two words in the FIFO
until 9 cycles before its end. With 6 words the next frame's fourth word
could only be requested then, and it takes 8 cycles to come back, so any wait
on the read channel or at a bank left a gap. With 7 words it is requested 17
cycles before the end. An egress FIFO of 8 words changed the order of the
reads at the banks, so that the contention cases of ``line65`` started frames
up to 26 cycles after their last byte and the replay in ``mixed`` fell to
99.96%.

Latency
-------

A frame's first byte must leave at most 24 cycles after its last byte
arrives, with no contention. The budget counts registers from the cycle in
which the last byte is on ``rx_tdata``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Ingress input, end-of-frame check, policer read, data and decision,
       the last word leaving for the top, commit out of the partition
     - 7
   * - Commit at the top, enqueue out of the top
     - 2
   * - Enqueue into the partition, egress selection (bypassing an empty
       queue), first read request out
     - 3
   * - Three more read requests, one a cycle
     - 3
   * - Request into the top, bank input, SRAM read, capture, return out of
       the top
     - 5
   * - Read data into the partition, first byte at the output register
     - 2
   * - Fifth word, whose request waits for the first read credit to return
     - 1
   * - Total
     - 23

This leaves one cycle of margin, which the BAG sweep can take. A frame check
that arrives while a sweep read is written back waits one cycle for the
table. A lane that has been idle for more than 15 cycles starts a frame when
it holds five words or the whole frame, so that a
bank conflict cannot empty its FIFO in mid-frame. If it empties anyway the
frame is ended with ``tx_tuser`` set. A frame that follows within 15 cycles
starts when it holds three words and has requested the fourth. Its words are
requested as the frame ahead of it frees FIFO space, so its fourth word is
requested only 17 cycles before that frame ends. A start that waited for the
fourth word to arrive moved with that one read, and in run ``mixed`` its bank
wait set a new largest latency, and a gap, every few frames. The fourth word
still has 24 cycles from the start to arrive, against 8 for a read without
contention. The first frame of a busy period starts two cycles later than it
could, so later frames of that period can be committed at least two cycles
later than the first without a gap. If that frame would already leave 25 or
more cycles after its last byte, and another frame is committed within the 16
cycles before its own, or after its own and before it starts, it waits 16
cycles more once it holds its starting words: the top commits one frame a
cycle, so a frame can wait behind up to 15 others, and later frames of the
busy period may meet more of them than the first did (Staging depth). The
lane counts the frame's age from the table's cycles, the cycles that its
frame end waited at the top's commit (sent with the enqueue, up to 3, which
is as many as the decision needs) and the cycles that it then waits for its
words. Waits inside the source partition, at the policer, the write channel
or another lane's frame end, are not counted, so such a frame may be taken
as within the budget and is then not held; a copy that waited in the egress
intake or the queue counts from the table's cycles alone. The count is never
more than the frame's age, so a frame within the budget is never held, and
every frame that meets no contention starts as the table gives, whatever
frames elsewhere in the switch do in other cycles. A following frame stays whole while its
fourth word reaches the partition within 21 cycles of the first byte, so it
tolerates a read of 21 cycles plus the age of that request at the start. With
all four channels on one bank a read can take 33 cycles, and a frame whose
fourth word was requested less than 12 cycles before its start is then cut
with ``tx_tuser`` and counted.

No contention means that every step of the table finds its resource free:
the policer, the write channel, the top's commit, an idle egress lane with
an empty queue, the read channel and the banks. The budget therefore holds
for a frame with one copy on an otherwise idle switch. The copies of a
multicast frame contend with each other, because a partition's four lanes
share one read channel, which gives a lane up to four words before it turns
to the next, and because every copy reads the same banks in the same order.
The copies leave lane by lane, about four cycles apart, and those of one
lane one partition after another. On an idle switch the first copy of a
frame to all sixteen ports leaves 35 to 39 cycles after its last byte and
the last copy 50 to 54 cycles after it: 35 and 50 for the first such frame
after reset, 39 and 54 for every later one. A scratch run of 48 frames from
every port, at both priorities and of 64 to 1,518 bytes, each sent once every
copy of the one before had left, gave these figures.

Memories
--------

Every memory is an IHP macro behind a wrapper, with ``A_DLY`` and ``B_DLY``
tied high. At the slow corner a macro's clock-to-output is 6.4 to 6.7 ns of
the 8 ns cycle, so every data output is captured by a register at the
macro's pins with no logic before it.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
     - Size (um)
   * - VL entries and accounts
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1 per partition
     - ``swp_quad``
     - 784.48 x 191.34
   * - Output queues
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1 per partition
     - ``swp_quad``
     - 685.49 x 219.77
   * - Frame buffer banks
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8
     - ``swp_top``
     - 784.48 x 191.34
   * - Cell links and free lists
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - ``swp_top``
     - 402.61 x 219.77
   * - Descriptors
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - ``swp_top``
     - 784.48 x 118.78

The top's macros take 1.38 mm2 and each partition's 0.30 mm2. Reference
counts (256 of 5 bits) are flip-flops at the top.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8 ns (40 ns in shift)
     - everything but the two below
   * - ``reg_clk``
     - 20 ns (40 ns in shift)
     - register port handshake, asynchronous to ``clk``
   * - ``tck``
     - 50 ns
     - TAP, asynchronous to both

Uncertainty is 250 ps for setup and 50 ps for hold. Each clock has its own
active-low reset, asserted asynchronously. The top synchronizes ``rst_n``,
and the synchronizer's last stage drives each partition's ``rst_n``. A
partition uses it as an asynchronous clear and releases it through its own
two-flop stage, so that it enters reset at once, even with ``clk`` stopped.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (ns)
     - Held by case analysis
   * - ``func``
     - clk 8, reg_clk 20, tck 50
     - test mode 0, ``scan_en`` 0
   * - ``shift``
     - clk 40, reg_clk 40, tck 50
     - test mode 1, ``scan_en`` free and timed
   * - ``capture``
     - clk 8, reg_clk 20, tck 50
     - test mode 1, ``scan_en`` 0
   * - ``bist``
     - clk 8, reg_clk 20, tck 50
     - test mode 0, ``scan_en`` 0

Test mode comes from the TAP through the kept buffer ``u_test_mode_buf``,
whose output pin each mode's constraints name.

Clock gates
~~~~~~~~~~~

Every clock gate is an instance of the wrapper ``swp_clock_gate``, which
instantiates the kit's integrated gate ``sg13g2_slgcp_1``. Each partition
holds 145 and the top 101. The cell's latch takes the enable while the
clock is low and holds it while the clock is high, so the gated clock
cannot glitch, and the cell has a test enable (``SCE``) that ``scan_en``
drives, so every gated flop shifts.

The cell is on the flow's dont-use list, with the kit's other clock gates
and latches, so that synthesis and the layout's repair never add one or
size another cell into one. The list does not remove a cell that the RTL
instantiates, and synthesis keeps the wrapper whole, so each gate in the
netlist is one that the RTL names. This is why synthesis reports the 101
gates of the top, and the 145 of the partition, as instances of a dont-use
cell.

The library gives the enable (``GATE``) and the test enable setup and hold
checks against the rising clock, which the router's timer times like a
flop's data input. Outside shift, case analysis holds ``scan_en`` at 0, so
the test enable is constant and only the enable is timed. ``make
clock-gates`` reads each routed level in every mode at both corners and
fails when a gate has no clock, when an input that switches has no setup
or hold check, or when a check fails. The table gives its result on the
current build, at the outline that the section Floorplan gives.

.. list-table::
   :header-rows: 1

   * - Level
     - Modes
     - Inputs timed
     - Held by case analysis
     - Worst setup slack, slow, fast (ns)
     - Worst hold slack, slow, fast (ns)
   * - ``swp_top``
     - func, capture, bist
     - 101
     - 101
     - 2.097, 5.644
     - 0.796, 0.332
   * - ``swp_top``
     - shift
     - 202
     - 0
     - 15.624, 19.413
     - 0.796, 0.332
   * - ``swp_quad``
     - func, capture, bist
     - 145
     - 145
     - 1.464, 2.261
     - 0.853, 0.292
   * - ``swp_quad``
     - shift
     - 290
     - 0
     - 17.531, 21.897
     - 0.853, 0.292

``make clock-gates-bad`` shows the check failing on the top's constraints
with ``reg_clk`` removed, which leaves the two register port gates on that
clock untimed.

Port budgets
~~~~~~~~~~~~

At the top, stream ports get 3.2 ns outside, the register port 10 ns, the TAP
25 ns and scan 18 ns in shift. ``tdo`` is launched on the rising edge of
``tck`` and is due 25 ns later, at the falling edge where the chip's TDO
retiming register takes it.

Every partition port but ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
``test_mode`` is registered on both sides, and gets 5.0 ns outside the
partition and 3.0 ns inside. Scan outputs leave through lockup latches that
open on the falling edge, so scan ports get 15 ns outside of the 40 ns shift
cycle.

Floorplan
---------

Data enters at the south edge, crosses the partitions northward and meets
the frame buffer north of them, so the die is laid out in bands from south
to north. The layout scripts derive every band from the synthesized netlist,
with each flop counted at its scan twin's size.

.. list-table::
   :header-rows: 1

   * - Band
     - Height (um)
     - Contents
   * - Stream corridor
     - 83.16
     - the 384 stream pins and their repeaters
   * - Partition row
     - 1447.74
     - four ``swp_quad`` abreast, 1035.36 um wide, 20.16 um channels
   * - Crossbar strip
     - 619.92
     - the crossbar's ports, returns and arbiters, banks 0 to 2's registers,
       the buffer manager, register bus and TAP
   * - Bank row A
     - 223.02
     - banks 0 to 2, the cell-link and descriptor macros, pins south, gaps
       kept free for row B's buses
   * - Bank strip
     - 83.16
     - the wrappers and BIST engines of banks 3 to 7, and the BIST
       controller between the ten engines of both rows
   * - Bank row B
     - 192.78
     - banks 3 to 7, pins south
   * - North margin
     - 70
     - the two supply tap straps, 25 um wide each

A partition is 1035.36 by 1447.74 um (1:1.40, 1.499 mm2). That puts its
synthesized logic, 743,995 um2 with its 8,685 flops at their scan size, at
62.1% of the area beside its two macros (300,753 um2). The macros sit at its south edge with their pins facing
north. Its 96 stream pins are on its south edge and about 470 other pins on
its north edge, 0.96 um apart on Metal4. Partitions route Metal1 to Metal5,
with the grid on Metal5 and TopMetal1. The top routes through TopMetal1,
with the grid on TopMetal1 and TopMetal2.

All 384 stream pins are on the top's south edge in the MAC block's order:
port 0 westmost, each port's 24 pins together. Because port ``p`` belongs to
partition ``p mod 4``, up to 192 stream wires cross the corridor at the
centre, on Metal3 and Metal5, so supply vias are kept out of it. Control, TAP
and scan pins are on the west edge.

The crossbar strip is sized for its wires, not its cells. About 1,700 wires
cross the die's centre line north of the partitions, chiefly the buffer
manager's own (480), the banks' (about 520), those of the partitions'
channel, buffer manager and register pins (about 510) and the register bus
(about 70). A strip
offers 3.69 horizontal tracks per um of height on Metal3 and Metal5 after
the global router's reserve, and the macro rows only Metal5, reached over
TopMetal1. The strip is therefore sized at 38.3% of its logic over the
die's width, and cut to the whole rows that a die of 11.55 mm2 leaves it,
the figure given for the outline's miss (``signoff/pending``). That puts its
logic at 40.3% of its rows and gives it about 2,290 tracks. At 60% it
would be 402 um high, and at that share the routes of earlier releases were
short by well over 100,000 tracks. The bank strip's floor of 80 um, which
keeps room for both rows' halos and row B's pin wires, leaves its logic at
27.4%.

The top's die is therefore 4243.68 by 2719.78 um, 11.54 mm2, against
the goal of 10 mm2 in the limits. Its parts measure as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (mm2)
   * - Four partitions
     - 6.00
   * - Ten top macros
     - 1.38
   * - Top logic at 60% (1,106,608 um2 with flops at scan size)
     - 1.84
   * - Corridor, channels, margins and north tap margin across the die
     - 0.80
   * - Sum
     - 10.02

The four partitions and the top's macros alone take 7.38 mm2, so the 7 mm2
of the original estimate cannot hold at the measured cell areas: the
partition synthesizes to 28,051 cells and the top to 48,288 (both without
buffers), against the 26,000 and 22,000 planned. The 10 mm2 goal leaves
nothing for what the macro rows and strips cannot pack.
Five outlines that meet or nearly meet it were placed and routed globally,
with the strips at 60%, the logic fenced by bank and channel, the banks
mirrored to face one strip, the banks standing in columns, and the buffer
manager in a block of its own. None routed: the best left 33,000 tracks
short. ``runs/2026-12-24-top-outline.rst`` gives each attempt's figures and
cause. The goal stays open in ``signoff/pending``. The trials that set the
crossbar strip's share are in ``runs/2026-12-26-top-outline-taps.rst``.

Power grid
----------

The partition has Metal1 rails, Metal5 straps and TopMetal1 stripes that run
its full height and are its supply pins. The top's TopMetal1 straps meet
those stripes at the partition's north edge only. The top's TopMetal2 straps
spread the current from six taps per rail on the die's north edge. SRAMs get
Metal5 straps over their Metal4 supply pins.

The partition's Metal5 straps cross its whole width, one per rail every
eight rows (30.24 um), 1.2 um wide. Each lies in the middle of a row, so that
it crosses no rail, and joins the TopMetal1 stripes of its rail where it
meets them. The rails reach the stripes through via stacks at the same
crossings. The straps take about a tenth of the Metal5 tracks over the
logic. Over the SRAMs the straps are 2 um wide every 15 um.

The top's TopMetal1 straps continue the partitions' stripes. The partitions
are placed at their width plus a 20 um channel, rounded up to whole sites
(1055.52 um at the 1035.36 um outline), and the stripes repeat at a 24th of
that pitch (43.98 um), so the straps that run south over the crossbar strip
stand in line with the stripes of all four copies. Each such strap is drawn down onto its
stripe's pin at the partition's edge. The straps take 10% of TopMetal1 per
rail. Each channel holds the VSS strap of that pattern and a narrower VDD
strap, so that both rails reach the corridor. The tap straps along the north
edge are 25 um wide, because most of the top's drop otherwise falls in
spreading each tap's current along the edge.

The limit is 2% of 1.2 V per rail at 1.25 times the heavier of two
workloads, all-port multicast at line rate and all 18 BIST engines at once.
Static drop scales with current, so at 1.0 times that power the two levels
together may drop ``2% / 1.25 = 1.6%``. The share is 0.9% at the top and 0.7%
in the partition, since the top carries the current of all four partitions
over the longer path. Most of the top's drop comes from the partitions'
current, which the top carries from the taps to the partitions' north edges:
a run of the ``ir`` check that left it out read 0.23% where the whole current
gave 0.76% (``runs/2026-12-26-top-outline-taps.rst``). The share therefore
holds with six taps once the strips between them are no higher than their
wires need. All 18 macros accessed every cycle draw about 190 mW at
the typical corner, which makes BIST the heavier workload, about 230 mW
against 170 mW. Both are measured and sign-off gets the heavier.

The testbench gives each workload a window in simulation time. Run ``bist``
prints ``bist_start_ns`` and ``bist_end_ns`` around the 17,920 cycles in
which all 18 engines run, from their first access to the end of the
descriptor macro's march, which is the shortest. Run ``mcast_rate``
(``+test=mcast_rate``, outside the listed runs) sends 1,000 back-to-back
64-byte frames from port 6 to all 16 ports and prints its steady window, in
which every stream moves a byte a cycle, as ``mcast_start_ns`` and
``mcast_end_ns``.

Test
----

Every flip-flop outside the TAP is a scan flop. Each partition has 12 chains,
each ended by a lockup latch at its scan output. Each of the top's 48 chains
is one partition chain followed by an equal share of the top's flip-flops,
so that all chains are equal within one flop and below 1,100 flops. A lockup
latch also sits where a chain passes from ``clk`` to ``reg_clk`` flops, and
no chain passes the other way. Clock gates are opened by ``scan_en``.

Every macro has its own march C- engine next to it, driving the macro's BIST
port, so no multiplexer is added to the functional paths. Each engine uses a
solid background and ``log2(width)`` column stripes, the narrowest being the
checkerboard, so a 512x64 macro takes ``10 * 512 * 7 = 35,840`` cycles,
within the 50,000 allowed. A two-port macro writes on A and reads on B for
half of its backgrounds and the reverse for the rest. Each engine raises
``A_BIST_EN`` two cycles before its first access and lowers it two cycles
after its last, so that no access falls in the cycle before or after the
change, as the macros' datasheet requires. All 18 engines start together
and report done and a fail flag each. ``BIST_START`` holds the
functional logic in reset from before the engines raise ``A_BIST_EN`` until
after it falls, and the normal initialization runs before the ports are
released, so you program the switch again after a BIST session.

Each memory wrapper asserts that rule. Like every assertion in the RTL, it
judges only once its clock domain's reset has acted since start-up. The
qualifier starts at zero from an initial block, which runs after a
simulator's random fill, and only that reset sets it. A netlist run from
random values can otherwise meet a released reset, a raised enable and an
access at its first edge, a state that no reset leaves.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Partition cells
     - 26,000 planned; 27,990 synthesized without buffers (the limits allow
       78,000)
   * - Top cells
     - 22,000 planned; 48,231 synthesized without buffers (66,000)
   * - Outline
     - 10 mm2 (goal in the limits); partition 1.5 mm2
   * - First byte after last byte, no contention
     - 24 cycles
   * - Line rate, back-to-back 64-byte frames
     - every stream at a byte a cycle
   * - BIST
     - 50,000 cycles for all 18 macros
   * - Scan chains
     - at most 1,100 flops, within 2% of the mean
   * - Static IR at 1.0 times the heavier workload
     - 0.9% top, 0.7% partition

The plan gave the top 22,000 cells in all. Synthesis gives the units below
(cells other than buffers, counted in the floorplan's database, and their
area before scan). The plan's figure is
corrected to the measured one, because each unit is built as its function
needs. The reference counts are 256 five-bit counts that each take up to
four releases and a commit in one cycle, which is about 50 cells a count,
and the queue of counts that reached zero searches all 256. Each bank's BIST
engine is a march C- sequencer with its own address and data generators and
its comparator. Each write port holds eight slots of 76 bits, and each read
port compares every request with the 32 slots (Reads and writes of one
word).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - Reference counts (``u_bm/u_refcount``)
     - 13,711
     - 196,871
   * - Commit queues (``u_bm/u_commit``)
     - 3,699
     - 93,195
   * - Cell links and free lists (``u_bm/u_links``)
     - 4,035
     - 81,891
   * - Descriptor pool (``u_bm/u_pool``)
     - 1,925
     - 33,213
   * - Descriptor memory port and BIST (``u_bm/u_desc``)
     - 723
     - 14,190
   * - Buffer manager's own logic
     - 1,202
     - 30,268
   * - Eight banks: input registers, wrappers, BIST engines
     - 8,791
     - 169,369
   * - Four write ports
     - 3,499
     - 137,825
   * - Four read returns
     - 1,604
     - 27,739
   * - Four read ports
     - 3,507
     - 53,586
   * - Crossbar's own logic (arbitration, request regrouping)
     - 3,762
     - 34,192
   * - Register bus and its crossing
     - 757
     - 21,613
   * - TAP, BIST controller, BAG tick, reset synchronizers
     - 507
     - 9,756
   * - Top in all
     - 47,810
     - 904,211
