Interface
=========

This document specifies what you see at the ports and registers of
``swp_top``, fully enough to verify the core from. The port list and the
register map are in the microarchitecture document, sections Top ports and
Registers.

Streams
-------

Each of the sixteen ports has an AXI4-Stream input from its MAC
(``rx_tdata``, ``rx_tvalid``, ``rx_tlast``, ``rx_tuser``, ``rx_tready``) and an
AXI4-Stream output to it (``tx_tdata``, ``tx_tvalid``, ``tx_tlast``,
``tx_tuser``, ``tx_tready``), one byte a cycle of ``clk``. Port ``p`` uses bits
``8 * p + 7 : 8 * p`` of the data buses and bit ``p`` of the others.

A byte is transferred in a cycle in which ``tvalid`` and ``tready`` are both
high. A frame is the destination address through the FCS, with ``tlast`` on
its last byte. The MAC can send frames back to back, with no idle cycle
between the last byte of one and the first byte of the next.

``rx_tready`` is low while the core is in reset, during initialization and
during a BIST session, and high otherwise. A MAC cannot wait at line rate,
so the core never lowers ``rx_tready`` to slow a port down. A frame that the
core cannot store is dropped and counted as ``overflow``.

``tx_tvalid`` stays high from a frame's first byte to its last while
``tx_tready`` is high. When ``tx_tready`` is low the core holds the byte and
waits. ``tx_tuser`` is high on the last byte of a frame that was cut short
because its data did not arrive in time, which is counted as ``underrun``.
Such a frame ends at that byte with ``tx_tlast``.

Forwarding
----------

A received frame is checked when its last byte arrives, and is dropped for
the first of these reasons that applies, which increments one counter of its
ingress port:

.. list-table::
   :header-rows: 1

   * - Order
     - Counter
     - Condition
   * - 1
     - ``overflow``
     - no buffer or staging space when a byte had to be stored, or no
       buffer cell for a staged word within the bound of the specification
       (Spare cells)
   * - 2
     - ``mac_error``
     - ``rx_tuser`` high on any byte of the frame
   * - 3
     - ``length``
     - a 1,519th byte arrived; storing stopped there and the rest of the
       frame is discarded
   * - 4
     - ``vl``
     - bytes 0 to 3 differ from ``CONST_FIELD``, the VL ID (bytes 4 and 5)
       is 512 or more, or the frame has 1 to 5 bytes
   * - 5
     - ``crc``
     - the CRC-32 over the frame, FCS included, does not leave the residue
       0xDEBB20E3 (IEEE 802.3)
   * - 6
     - ``length``
     - below 64 bytes or above the VL's ``max_len``
   * - 7
     - ``policer``
     - the VL's port mask is empty, or its account is below the frame's
       length

Bytes 0 to 3 are compared as they arrive, so a frame is checked against the
``CONST_FIELD`` value that each of them meets, even when the register is
written before the frame ends.

A frame that passes increments ``frames`` of its ingress port, loses its
length from the VL's account, and is queued on every port in the VL's mask,
in the high-priority queue when the VL's ``prio`` is 1. A frame is never sent
back out of a port that is not in its mask, and the core does not exclude
the ingress port itself.

Each partition has its own VL table, which polices the frames of its own four
ports. You program the same entry in all four tables for a VL that several
ports receive, and each port's traffic is then policed against its own
partition's account.

At enqueue a copy for port ``p`` is dropped, counted on ``p`` and released at
once when that queue already holds 64 frames (``queue_full``), or when the
port holds ``QUOTA`` cells or more (``quota``). A copy that meets both is
counted as ``queue_full``. Each copy counts ``ceil(length / 64)`` cells
against its port from its enqueue until the egress lane has read its last
word and released it. The release comes before the frame has been sent, so
the released frames that the egress FIFO (``EGRESS_DEPTH`` words) still
holds do not count, and a port whose MAC holds ``tx_tready`` low can keep
them beyond ``QUOTA``.

A port that one ingress port feeds at line rate holds the frame that it is
sending and every frame that arrives meanwhile, so its ``QUOTA`` must cover
the cells of its longest frame and of the frames that arrive in that
frame's time. A 1,518-byte frame (24 cells) followed by 64-byte frames back
to back needs about ``24 + 23 = 47`` cells, and about ``24 + 23 * 2 = 70``
with 65-byte frames, which take two cells each. The reset value of 32 does
not carry such a flow, and drops short frames as ``quota`` once the port
holds 32 cells.

``QUOTA`` bounds each port alone, and the ports share 480 free cells (512
less the 32 spares that the ingress lanes hold) and 240 free descriptors
(256 less 16 spares). A commit waits for a free descriptor. Meanwhile its
ingress lane keeps up to two received frames and drops later ones as
``overflow``. Because ``QUOTA`` counts cells and not frames, a port whose MAC
stops taking frames can hold up to ``QUOTA`` one-cell frames, each with its
own descriptor. You therefore choose ``QUOTA`` so that ``QUOTA`` times the
number of ports that may stop at once stays below 240 descriptors, with room
for the frames in flight to the other ports, and below 480 cells less what
the receiving ports need (see the specification, section Buffer space). At
the reset value, eight stopped ports hold all 240 descriptors and the
traffic between the other ports is lost as ``overflow``, while seven hold
224 and leave 16.

Each port sends its high-priority queue first and each queue in order. Two
frames from one ingress port to one egress port leave in the order they
arrived if they have the same priority. Frames from different ingress ports
may leave in either order.

Policing
--------

Every ``TICK_DIV + 1`` cycles of ``clk`` the top sends a tick, nominally one
millisecond. Each partition then counts its ``ms_count`` up (7 bits,
wrapping) and visits all 512 VL entries once. An entry whose ``ms_count`` is a
multiple of ``2 ** bag`` gains ``max_len`` bytes, and its account is then
limited to ``ceiling``. ``ms_count`` is 0 after reset and counts up before
each sweep, so the first tick's sweep runs with 1 and an entry first gains at
tick ``2 ** bag`` after reset. A tick that arrives while a sweep is still
running is served after it, and further ticks meanwhile are lost.

Frame checks, the sweep and register accesses of one entry take effect in
the order in which they reach the policer, each seeing the result of all
earlier ones. A register write of word 0 or word 1 of an entry never changes
its account, and a write of word 2 sets the account. A refill adds to the
account as it is at that moment.

Register port
-------------

The register port runs on ``reg_clk`` with a four-phase handshake:

1. The master sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them stable while ``reg_req`` is high.
2. The core performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The core lowers ``reg_ack``. The master may then start the next access.

The core holds a request unacknowledged while its ``clk`` logic is in reset,
initializing or in a BIST session, and completes it afterwards. A request
that was in progress when ``rst_n`` asserted is performed again after
initialization, so a read returns the value after reset and a write takes
effect.

The master must hold ``reg_req`` high until ``reg_ack`` rises. A master that
lowers it earlier cannot lock the port. Outside reset, initialization and
BIST sessions, the withdrawn access is either performed or dropped,
``reg_ack`` may rise for one or two ``reg_clk`` cycles within 32 ``reg_clk``
cycles of ``reg_req`` falling, and after those 32 cycles the port takes the
next request as usual.

Counters are 16 bits wide, stop at 0xFFFF and are cleared by a write of any
value. A partition counter loses an event in the cycle of the clearing
write, while the top's ``commits`` and ``drops`` count it and read 1.

Resets
------

Each clock has its own asynchronous active-low reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - All ``clk`` logic, partitions included, is cleared at once, even with
       ``clk`` stopped. Frames in flight are lost and ``tx_tvalid`` falls at
       once. ``rx_tready`` is low until initialization ends. Every register
       returns to its reset value, the VL tables are cleared, and the
       register port holds a request in progress until initialization ends.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``clk`` running
     - The register port's ``reg_clk`` side is cleared and ``reg_ack`` is
       low. The master holds ``reg_req`` low meanwhile. Traffic is not
       affected.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - The TAP goes to Test-Logic-Reset with ``IDCODE`` selected and
       ``test_mode`` low. A BIST session in progress goes on, and none is
       started.

After ``rst_n`` ends, the top links all 512 cells into the free lists and the
partitions clear their VL tables, which takes about 520 cycles. The VL tables
then hold zero entries, so every frame is dropped as ``length`` until you
program them.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE`` (after reset)
     - 32 bits: version 1, part number 0x5357, manufacturer field set at
       integration, bit 0 set
   * - 0x2
     - ``SCAN_MODE``
     - 1 bit; ``test_mode`` is high while this is the current instruction
   * - 0x3
     - ``BIST_START``
     - 1 bit; each pass through Run-Test/Idle starts a session
   * - 0x4
     - ``BIST_STATUS``
     - 20 bits: bit 0 done, bit 1 any fail, bits 19:2 the fail flag of each
       macro
   * - 0xF and others
     - ``BYPASS``
     - 1 bit

The fail flags are in this order from bit 2: banks 0 to 7, the cell links,
the descriptors, then the VL table and the queues of partition 0, 1, 2 and 3.

In scan shift the tester drives ``clk`` and ``reg_clk`` from one source, in
phase, with ``scan_en`` high and ``test_mode`` set through ``SCAN_MODE``. A
chain that passes from ``clk`` flops to ``reg_clk`` flops does so through a
lockup latch, and no chain passes the other way.

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``. ``tdo`` is
launched on the rising edge of ``tck`` and is valid 25 ns later. The chip's
TDO retiming register takes it on that falling edge and drives the pin, so
that the pin changes on the falling edge as IEEE 1149.1 requires and a tester
reads it on the next rising edge.

BIST
----

A session started through the TAP holds all functional logic in reset,
tests all 18 macros at once with march C- in about 36,000 cycles of ``clk``,
sets done and each macro's fail flag, and then lets the core initialize
again. Frames in flight when the session starts are lost. During the session
``rx_tready`` and ``tx_tvalid`` are low and register requests wait. After it
every register holds its reset value and the VL tables are empty, so you
program the core again.
