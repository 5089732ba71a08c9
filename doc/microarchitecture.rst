Microarchitecture
=================

This document fixes the units of Stevensite-SWP, the signals between them and
the register map. The plan and its derivations are in ``specification.rst``,
and what is seen at the top's ports is in ``interface.rst``.

Conventions
-----------

All logic of the ``clk`` domain is clocked on the rising edge. A "pulse" is a
signal that is high for exactly one ``clk`` cycle per event. Every port of
``swp_quad`` except ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and
``test_mode`` is driven by a flip-flop and read by a flip-flop inside the
partition, so the unit that owns such a port drives it straight from a
register and captures it straight into a register. The top does the same on
its side of every partition port. A value sent across the boundary in cycle
``c`` is therefore seen by the receiving logic in cycle ``c + 2`` (one register
on each side).

Partition ``q`` (0 to 3) serves the four top ports ``p = 4 * l + q``, where
``l`` is the lane (0 to 3). Its rotation is ``rot = p mod 8``. Because the four
copies of ``swp_quad`` are identical, the top ties ``quad_id`` of each copy to
``q``.

A memory read is requested in cycle ``c`` (the macro samples the request at the
end of ``c``), and the data is visible in the wrapper's capture register in
cycle ``c + 2``.

Frame format
------------

A frame on ``rx_tdata`` is the Ethernet frame from the first byte of the
destination address to the last byte of the FCS, one byte a cycle while
``rx_tvalid`` is high, with ``rx_tlast`` on the last byte.

=========================  ===================================================
Field                      Rule
=========================  ===================================================
Bytes 0 to 3               must equal ``CONST_FIELD`` (byte 0 in bits 31:24)
Bytes 4 and 5              VL ID, byte 4 most significant; must be below 512
Length                     64 to the entry's ``max_len`` bytes, FCS included
Hard stop                  a 1,519th byte stops storing; the frame is dropped
FCS                        CRC-32 (IEEE 802.3, reflected, initial value
                           0xFFFFFFFF); the register after the last FCS byte
                           must equal the residue 0xDEBB20E3
``rx_tuser``               high on any byte marks a MAC error
=========================  ===================================================

A frame is dropped for exactly one reason, the first that applies in this
order, and that reason's counter of the ingress port is incremented:
``overflow``, ``mac_error``, ``length`` (hard stop), ``vl`` (constant field or
VL ID), ``crc``, ``length`` (below 64 or above ``max_len``), ``policer``
(empty port mask, or account below the frame length). A frame that passes is
committed and its length is debited from the account.

Memory layouts
--------------

VL entry (policer table, 64 bits, one per VL ID):

=========  ============  =====================================================
Bits       Field         Meaning
=========  ============  =====================================================
15:0       ``mask``      output ports, bit ``p`` for top port ``p``
26:16      ``max_len``   largest legal length in bytes
29:27      ``bag``       BAG is 2 to the power ``bag`` milliseconds
30         ``prio``      1 sends the frame to the high-priority queues
31         reserved      written 0
47:32      ``ceiling``   largest account in bytes
63:48      ``account``   bytes that the link may still send
=========  ============  =====================================================

Bits 47:0 are the static part and bits 63:48 the account. They are written
separately through the macro's bit mask. Every ``bag_tick`` the partition's
millisecond count ``ms_count`` (7 bits) increments, and the sweeper then
visits all 512 entries once. It reads an entry only after a cycle in which
the table started no read, so a sweep takes 1,024 cycles, and about 1,170
with a frame check every 16 cycles. An entry whose ``ms_count`` is a
multiple of ``2 ** bag`` gains ``max_len``, and the sum is limited to
``ceiling``.

Queue entry (output queue macro, 32 bits): ``desc[7:0]`` in 7:0,
``first[8:0]`` in 16:8, ``len[10:0]`` in 27:17, ``rot[2:0]`` in 30:28, bit 31
written 0. Queue ``2 * l + h`` belongs to lane ``l``, high priority when
``h = 1``, and holds 64 entries at addresses ``64 * queue`` onwards.

Descriptor (descriptor macro, 64 bits): ``first[8:0]`` in 8:0, ``last[8:0]``
in 17:9, ``cells[4:0]`` in 22:18, ``len[10:0]`` in 33:23, ``mask[15:0]`` in
49:34, ``rot[2:0]`` in 52:50, the frame's partition in 54:53, the rest 0.

Cell link (cell-link macro, 16 bits): ``next[8:0]`` in 8:0, the rest 0.

Frame buffer: word ``w`` of a frame lies in its cell ``w div 8`` (following
the chain from ``first``), bank ``((w mod 8) + rot) mod 8``, at the address
equal to the cell number. Within a word, byte ``k`` of the word (frame byte
``8 * w + k``) is in bits ``8 * k + 7 : 8 * k``. Bytes past the frame's end in
its last word are undefined.

Partition boundary
------------------

Streams (lane ``l`` in bits ``8 * l + 7 : 8 * l`` of the data buses and bit
``l`` of the others):

=====================  =====  ===============================================
Port                   Dir    Meaning
=====================  =====  ===============================================
``rx_tdata[31:0]``     in     AXI4-Stream from the MAC
``rx_tvalid[3:0]``     in
``rx_tlast[3:0]``      in
``rx_tuser[3:0]``      in     MAC error on this byte
``rx_tready[3:0]``     out    low in reset, initialization and BIST, and until
                              the lane holds a spare cell and
                              descriptor; high otherwise
``tx_tdata[31:0]``     out    AXI4-Stream to the MAC
``tx_tvalid[3:0]``     out
``tx_tlast[3:0]``      out
``tx_tuser[3:0]``      out    set on the last byte of a cut-short frame
``tx_tready[3:0]``     in
=====================  =====  ===============================================

Buffer manager (``bm_``). Each lane holds up to two spare cells and one
spare descriptor. It takes a spare cell whenever it starts a cell, and asks
for a new spare at once. When the cell is not the frame's first, the request
also asks the top to link it behind the cell before, with ``bm_cell_link``
set. ``bm_cell_prev`` and ``bm_cell_cur`` are valid only with
``bm_cell_link``. The lane takes the spare descriptor at a commit and asks
for a new one, and a commit waits until it holds one. A lane has at most two
cell requests waiting for a grant and one descriptor request. Only one of
its links is outstanding at a time, from the linking request until the top
has written the link, and that request's grant may come later. The top keeps
one link per lane and writes it within 16 cycles of its arrival, so a lane
sends its next linking request no sooner than 18 cycles after the last, even
while its grants are withheld. A lane's frame end waits until its linking
request has been sent. The partition sends at most one request of each kind
in a cycle.

==========================  =====  ============================================
Port                        Dir    Meaning
==========================  =====  ============================================
``bm_cell_req``             out    pulse: a lane asks for a new spare cell
``bm_cell_lane[1:0]``       out    the lane
``bm_cell_link``            out    1: write link[``prev``] = ``cur``
``bm_cell_prev[8:0]``       out
``bm_cell_cur[8:0]``        out
``bm_cell_gnt``             in     pulse: a spare cell for the lane
``bm_cell_gnt_lane[1:0]``   in
``bm_cell_id[8:0]``         in
``bm_desc_req``             out    pulse: a lane asks for a new spare descriptor
``bm_desc_lane[1:0]``       out
``bm_desc_gnt``             in     pulse
``bm_desc_gnt_lane[1:0]``   in
``bm_desc_id[7:0]``         in
``bm_fin_valid``            out    pulse: a frame ends, committed or dropped
``bm_fin_drop``             out    1: free the chain; the descriptor stays with
                                     the lane
``bm_fin_desc[7:0]``        out    commit only
``bm_fin_first[8:0]``       out
``bm_fin_last[8:0]``        out
``bm_fin_cells[4:0]``       out    cells in the chain, 1 to 24
``bm_fin_len[10:0]``        out    commit only
``bm_fin_rot[2:0]``         out    commit only
``bm_fin_mask[15:0]``       out    commit only, never zero
``bm_fin_prio``             out    commit only
``bm_fin_credit``           in     pulse: one credit back; four after reset
``bm_rel_valid``            out    pulse: one copy of a frame has been read
``bm_rel_desc[7:0]``        out
==========================  =====  ============================================

A lane sends ``bm_fin_valid`` once the frame's last stored word has left the
staging FIFO and the chain registers have taken it. Its last words may still
wait in the top's write slots. The top blocks a read of such a word, and
holds a freed chain back from the free lists until its partition's write
slots that held words when the free was queued have been written, so no
freed cell still has a write in flight.
Storing stops at an overflow, and at the hard stop before the partial word.
Once a frame is dropped, its staged words leave the staging FIFO unwritten,
one a cycle, so that a dropped frame never waits for a cell. A frame dropped
for a reason other than overflow still writes its first word if that word is
staged and gets a cell within the bound of the specification's Spare cells
section, so that it reaches the top with a chain. A frame whose staged word
outwaits that bound is dropped as ``overflow`` in the same way. Which other
words of a dropped frame are written is free, and none is seen at the top's
ports. A frame that wrote no word sends no ``bm_fin_valid`` and is counted as
``overflow`` in its lane. A frame of 1 to 8 bytes stores one word, unless it
meets an overflow, and sends a frame end. Of the lanes that are ready
in one cycle the lowest sends first, unless a lane has been passed over three
times. The top takes one frame end a cycle, from the lowest partition whose
head is eligible unless a head has been passed over twelve times, and writes
waiting links lowest index ``4 * q + l`` first. The specification derives both
counts under Commit order. A frame end waits at the top only for
a queued link that names its last cell, never for the links of other lanes.

Cell links for the egress (``lk_``), at most one outstanding per lane:

======================  =====  ==============================================
``lk_req_valid``        out    pulse: read link[``lk_req_cell``]
``lk_req_lane[1:0]``    out
``lk_req_cell[8:0]``    out
``lk_rsp_valid``        in     pulse
``lk_rsp_lane[1:0]``    in
``lk_rsp_next[8:0]``    in
======================  =====  ==============================================

Enqueue broadcast (``enq_``). The top sends an enqueue only when every
partition holds a credit, and every partition receives every enqueue, with
its own lane mask. Four credits after reset.

======================  =====  ==============================================
``enq_valid``           in     pulse
``enq_desc[7:0]``       in
``enq_first[8:0]``      in
``enq_len[10:0]``       in
``enq_rot[2:0]``        in
``enq_prio``            in
``enq_lanes[3:0]``      in     bit ``l`` is mask bit ``4 * l + q``
``enq_wait[1:0]``       in     cycles that the frame end waited at the
                                     top, at most 3
``enq_credit``          out    pulse: the enqueue has been taken
======================  =====  ==============================================

Frame buffer write channel (``fbw_``). The partition owns eight slots in the
top's write buffer. It sends a word only into a free slot, and the top pulses
that slot's credit in the cycle after the bank takes the word. The word is
then held in the bank's input register, and the macro samples it at the next
edge, before a new word can reach the slot.
Writes of one channel may be served out of order. A bank serves a waiting
read before a waiting write, unless the write has already waited two cycles.

======================  =====  ==============================================
``fbw_valid``           out    pulse
``fbw_slot[2:0]``       out
``fbw_cell[8:0]``       out
``fbw_word[2:0]``       out    word within the cell, ``w mod 8``
``fbw_rot[2:0]``        out
``fbw_data[63:0]``      out
``fbw_credit[7:0]``     in     pulse per slot
======================  =====  ==============================================

Frame buffer read channel (``fbr_``). Four credits after reset; the top
serves one channel's requests strictly in arrival order, so responses come
back in request order, one per request.

======================  =====  ==============================================
``fbr_req_valid``       out    pulse
``fbr_req_lane[1:0]``   out
``fbr_req_cell[8:0]``   out
``fbr_req_word[2:0]``   out
``fbr_req_rot[2:0]``    out
``fbr_credit``          in     pulse: one credit back
``fbr_rsp_valid``       in     pulse
``fbr_rsp_lane[1:0]``   in
``fbr_rsp_data[63:0]``  in
======================  =====  ==============================================

Register bus (``rb_``): one request at a time, answered after any number of
cycles.

======================  =====  ==============================================
``rb_req``              in     pulse
``rb_we``               in
``rb_addr[11:0]``       in     word address in the partition
``rb_wdata[31:0]``      in
``rb_ack``              out    pulse
``rb_rdata[31:0]``      out    valid with ``rb_ack``; 0 for a write
======================  =====  ==============================================

Test and control:

=========================  =====  ===========================================
``clk``                    in
``rst_n``                  in     asynchronous clear; released through the
                                  partition's own two-flop stage
``test_mode``              in     from the top's ``u_test_mode_buf``
``scan_en``                in
``scan_in[11:0]``          in     ``SCAN_CHAINS`` = 12
``scan_out[11:0]``         out    driven by the stitched chains' lockup latches
``quad_id[1:0]``           in     tied to ``q`` at the top
``bag_tick``               in     pulse once a millisecond
``bist_start``             in     level, high for a whole BIST session
``bist_done``              out    level, high once both engines have ended,
                                  low again when ``bist_start`` falls
``bist_fail[1:0]``         out    sticky per macro: 0 VL table, 1 queues;
                                  cleared when a session starts
=========================  =====  ===========================================

While ``bist_start`` is high the partition's functional logic is held in
reset. The engines start two cycles after it rises, and the functional reset
ends two cycles after it falls, when the policer clears its table again.

Top ports
---------

``swp_top`` has these ports, all inputs sampled and outputs launched on the
rising edge of their clock. Port ``p`` uses bits ``8 * p + 7 : 8 * p`` of the
data buses and bit ``p`` of the others.

=========================  =====  ===========================================
Port                       Dir    Meaning
=========================  =====  ===========================================
``clk``                    in     125 MHz
``rst_n``                  in     asynchronous, active low
``reg_clk``                in     50 MHz, asynchronous to ``clk``
``reg_rst_n``              in     asynchronous, active low
``tck``                    in     20 MHz, asynchronous to both
``trst_n``                 in     asynchronous, active low
``rx_tdata[127:0]``        in
``rx_tvalid[15:0]``        in
``rx_tlast[15:0]``         in
``rx_tuser[15:0]``         in
``rx_tready[15:0]``        out
``tx_tdata[127:0]``        out
``tx_tvalid[15:0]``        out
``tx_tlast[15:0]``         out
``tx_tuser[15:0]``         out
``tx_tready[15:0]``        in
``reg_req``                in     ``reg_clk`` domain, four-phase handshake
``reg_we``                 in
``reg_addr[15:0]``         in
``reg_wdata[31:0]``        in
``reg_rdata[31:0]``        out
``reg_ack``                out
``tms``                    in     ``tck`` domain
``tdi``                    in
``tdo``                    out
``scan_en``                in
``scan_in[47:0]``          in
``scan_out[47:0]``         out    tied low until the top's chains are stitched
=========================  =====  ===========================================

Partition ``q`` is instance ``u_quad<q>`` and takes top port ``4 * l + q`` as
its lane ``l``.

Resets
------

Each level synchronizes its reset with ``swp_reset_sync``: two flip-flops,
cleared asynchronously by the raw reset, that shift in 1 when ``hold`` is low
and 0 when it is high. With ``test_mode`` high the raw reset passes straight
through, so that the tester controls every reset in scan. ``hold`` is the BIST
hold for functional logic, and 0 for the synchronizer that feeds BIST
engines and the BIST controller.

Each reset has a minimum length: ``rst_n`` 4 ``clk`` cycles, ``reg_rst_n``
4 ``reg_clk`` cycles with ``clk`` running, ``trst_n`` 2 ``tck`` cycles. A
register request that is in progress when ``rst_n`` asserts completes after
initialization. While ``reg_rst_n`` is low the master holds ``reg_req`` low,
and ``reg_ack`` stays low. ``trst_n`` alone puts the TAP into
Test-Logic-Reset with ``IDCODE`` selected and ``test_mode`` low, and neither
starts nor stops a BIST session.

Initialization
--------------

After the functional reset ends, the top links all 512 cells into two free
lists (even cells in list 0, odd cells in list 1) and fills the descriptor
pool with all 256 descriptors, and each partition writes all 512 VL entries
to zero (empty mask, so every frame is dropped as ``length``, since ``max_len`` is 0). Register
requests are held unacknowledged until both are done.

Units
-----

==========================  ==================================================
Module                      Contents
==========================  ==================================================
``swp_top``                 the top: four partitions, buffer manager,
                            crossbar, registers, TAP, BIST control
``swp_bm``                  free lists on the cell-link macro, spare cell and
                            descriptor grants, chain writes, link reads,
                            commit and drop intake, reference counts,
                            descriptor macro and pool, enqueue broadcast,
                            releases and frees
``swp_xbar``                eight banks, four write and four read channel
                            buffers, bank matching, read return
``swp_top_regs``            register port crossing, decode, top registers,
                            register bus to the partitions
``swp_bag_tick``            millisecond divider
``swp_tap``                 IEEE 1149.1 TAP
``swp_bist_ctrl``           BIST sequencing and status
``swp_quad``                the partition
``swp_ingress``             four ingress lanes, staging, write channel,
                            allocation, frame end, policer, ingress counters
``swp_egress``              enqueue intake, queue manager, quota, four
                            egress lanes, read channel, link requests,
                            releases, egress counters
``swp_quad_regs``           partition register decode
``swp_mbist``               march C- engine
``swp_sram_*``              macro wrappers with capture registers
``swp_clock_gate``          clock gate wrapper (``sg13g2_slgcp_1``)
``swp_sync``                two-flop synchronizer
``swp_reset_sync``          reset synchronizer with hold and test bypass
==========================  ==================================================

Registers
---------

``reg_addr[15:13]`` selects partition 0 to 3, or the top with 4. Addresses 5
to 7 are acknowledged, read 0 and ignore writes. Within a partition
``reg_addr[11:0]`` is the word address on ``rb_addr`` and ``reg_addr[12]`` is
ignored, so 0x1800 reads ``CONST_FIELD`` of partition 0.

Partition registers:

=================  ======  ==================================================
Address            Access  Contents
=================  ======  ==================================================
0x000 + 4e + 0     RW      entry ``e`` bits 31:0 (``mask``, ``max_len``,
                           ``bag``, ``prio``)
0x000 + 4e + 1     RW      entry ``e`` ``ceiling`` in bits 15:0
0x000 + 4e + 2     RW      entry ``e`` ``account`` in bits 15:0
0x000 + 4e + 3     RO      0
0x800              RW      ``CONST_FIELD``, 0x03000000 after reset
0x801              RO      status: bit 0 initialization done
0x900 + 8l + c     RC      ingress counter ``c`` of lane ``l``
0xA00 + 8l + c     RC      egress counter ``c`` of lane ``l``
0xA40              RW      ``QUOTA`` in cells in bits 9:0, 32 after reset
=================  ======  ==================================================

Unused bits of a register read 0. Other addresses read 0 and ignore writes.
Counters are 16 bits, saturate at 0xFFFF and clear when written. Ingress
counters 1 to 6 count the drops that the interface document gives in
section Forwarding.

===  ==============  ===========================================================
c    Ingress         Counts
===  ==============  ===========================================================
0    ``frames``      frames committed
1    ``crc``         frames dropped
2    ``length``      frames dropped
3    ``vl``          frames dropped
4    ``policer``     frames dropped
5    ``overflow``    frames dropped
6    ``mac_error``   frames dropped
7    high-water      the largest number of words that the lane's staging FIFO
                     has held since this address was last written. A word
                     that goes to the write channel in the cycle in which it
                     is assembled is never held, so light traffic reads 0.
===  ==============  ===========================================================

===  ==============  ===========================================================
c    Egress          Counts
===  ==============  ===========================================================
0    ``frames``      frames sent whole
1    ``underrun``    frames cut short with ``tx_tuser``, which ``frames`` does
                     not count
2    ``queue_full``  copies dropped at enqueue on a full queue, with or without
                     ``QUOTA`` reached
3    ``quota``       copies dropped at enqueue on ``QUOTA`` alone
===  ==============  ===========================================================

Top registers (``reg_addr[12:0]``):

=========  ======  ==========================================================
Address    Access  Contents
=========  ======  ==========================================================
0x000      RO      identification 0x53570001
0x001      RW      ``TICK_DIV`` in bits 19:0: ``bag_tick`` every
                   ``TICK_DIV + 1`` cycles, 124999 after reset
0x002      RO      free cells
0x003      RO      free descriptors
0x004      RO      status: bit 0 initialization done
0x010      RC      commits: frames committed
0x011      RC      drops: frames dropped at ingress after storing a word,
                   and not copies dropped at enqueue
=========  ======  ==========================================================

Top addresses outside this table read 0 and ignore writes. ``commits`` and
``drops`` are 16 bits and saturate like the partition counters.

Egress
------

A lane takes its high-priority queue first. When the queue is empty the
enqueued entry passes to the lane directly, bypassing the queue memory. The
lane reads its frame through the read channel into a FIFO of
``EGRESS_DEPTH`` words, and starts sending by the rule of the specification,
section Latency. The top stamps each frame end with its cycle count when it
arrives and sends with the enqueue how many cycles it waited there, up to 3.
A lane counts the age of a copy loaded straight from its enqueue from that
wait, and counts on while the copy waits for its words. The top broadcasts
every commit to all four partitions, so the egress also counts the cycles
since the last one. A lane holds the first frame of a busy period back only
when the frame's age shows that it would leave later than the latency
budget and another commit comes near it. Each lane requests up to four
consecutive words before the read channel turns to the next lane. A lane that runs out of words mid-frame ends
the frame with ``tx_tuser`` set on its last byte and counts ``underrun``.
After the last word's request has been answered the lane releases the
descriptor. The drops at enqueue and the cells that count against ``QUOTA``
are specified in the interface document, section Forwarding.

Free lists
----------

Each list keeps a count that includes pops in flight, and never gives out its
last cell. Pops alternate between the lists; when the list in turn holds only
its last cell, the other list is popped. A freed chain is appended at the
tail of the list with fewer cells. Port A of the cell-link macro serves pops
and chain writes, port B link reads for the egress and the tail writes of
frees, and the two ports never address one word in the same cycle.

Test
----

``SCAN_CHAINS`` is 12 in the partition, and the top has 48 chains, each one
partition chain followed by an equal share of the top's flip-flops. The TAP
has a 4-bit instruction register: ``IDCODE`` 0x1 (selected after reset),
``SCAN_MODE`` 0x2, ``BIST_START`` 0x3, ``BIST_STATUS`` 0x4 and ``BYPASS`` 0xF
(every other code). ``SCAN_MODE`` sets ``test_mode`` while it is the current
instruction. ``BIST_START`` starts one session each time the TAP passes
through Run-Test/Idle with it. ``BIST_STATUS`` captures 20 bits: bit 0 done,
bit 1 any fail, bits 19:2 the fail flag of each macro (banks 0 to 7, cell
link, descriptors, then VL table and queues of partitions 0 to 3). ``tdo`` is
launched on the rising edge of ``tck``.
