Integration guide
=================

``swp_top`` is a hard block with its four partitions, ten top SRAMs and
power grid inside it. You place it as one macro and connect it at its die
edge: the MAC streams on the south edge, control, register port, TAP and
scan on the west edge and the supply taps on the north edge. The block
routes every layer up to TopMetal1 and uses TopMetal1 and TopMetal2 for its
grid. Plan no chip wires across it. The east edge has no pins.

Figures marked *current build* come from the latest layouts of both
levels. The die's and the partition's outlines and the partitions' pitch are
given in the specification, sections Floorplan and Power grid. The top's
outline is still above its goal and may be reduced, so positions and drops
can change, while the rules that set them will not.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Placement
   * - South
     - Metal2
     - the 384 stream pins, ``rx_*`` and ``tx_*``
     - in the MAC block's order, evenly spread over the die's width on
       whole Metal2 tracks and centred on the edge
   * - West
     - Metal3
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, the register port,
       ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in a group that ends at the north end of the crossbar strip, at
       least 2 um apart
   * - West
     - Metal3
     - ``scan_en``, ``scan_in[47:0]``, ``scan_out[47:0]``
     - in a group directly south of the control group
   * - North
     - TopMetal2
     - six ``VDD`` and six ``VSS`` taps
     - see Supply

On the current build the stream pins are 10.56 um apart, from x = 99.84 um
(``rx_tdata[7]``) to x = 4144.32 um (``tx_tready[15]``). The control group's
pins stand from y = 1950.48 to 2141.58 um and the scan group's from
y = 1736.28 to 1937.88 um. The pin placer orders the pins within each west group. Take
their positions from the abstract LEF.

Stream order
~~~~~~~~~~~~

The package fixes the MAC block's order, which interleaves the partitions'
ports. Port 0 is westmost and each port's 24 pins stand together, so pin
``24 * p + k`` from the west belongs to port ``p``:

.. list-table::
   :header-rows: 1

   * - ``k``
     - Pin
   * - 0 to 7
     - ``rx_tdata[8p+7]`` down to ``rx_tdata[8p]``
   * - 8 to 11
     - ``rx_tvalid[p]``, ``rx_tlast[p]``, ``rx_tuser[p]``, ``rx_tready[p]``
   * - 12 to 19
     - ``tx_tdata[8p+7]`` down to ``tx_tdata[8p]``
   * - 20 to 23
     - ``tx_tvalid[p]``, ``tx_tlast[p]``, ``tx_tuser[p]``, ``tx_tready[p]``

Supply
------

The block's only supply pins are six taps per rail on its north edge. Each
tap is a 10 um long TopMetal2 pin on the rail's tap strap, which runs the
full width of the die. The taps of one rail are spaced a sixth of the die's
width apart, the first half a spacing from the west edge, and the VSS strap
lies north of the VDD strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Width and pitch
   * - TopMetal2
     - one tap strap per rail along the north edge
     - 25 um, 5 um apart
   * - TopMetal2
     - east-west straps over the strips and macro rows, and one pair over
       the stream corridor
     - 10 um every 60 um
   * - TopMetal1
     - north-south straps in line with the partitions' supply stripes, which
       they meet at the partitions' north edge
     - 4.39 um per rail at the partitions' stripe pitch, which the
       specification gives in section Power grid, 10% of the layer per rail
       (current build)
   * - TopMetal1
     - one extra VDD strap in each channel between partitions
     - 2.19 um (current build)
   * - Metal5
     - straps over each SRAM's Metal4 supply pins
     - 3 um every 60 um
   * - Metal1
     - standard cell rails
     - 0.44 um

On the current build the taps stand at x = 353.64, 1060.92, 1768.20,
2475.48, 3182.76 and 3890.04 um, with VDD at y = 2663.28 um and VSS at
y = 2693.28 um.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 2% of 1.2 V per rail at 1.25 times the
heavier of its two workloads, counted from the taps. BIST on all 18
macros at once is the heavier. The block shares the limit out between
its levels as 0.9% at the top and 0.7% in the partition at 1.0 times the
workload, which is the whole 2% at 1.25 times. The levels' drops add,
because the top feeds each partition at its north edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.0 times
     - Measured worst drop at 1.0 times (current build)
   * - ``swp_top``
     - 0.9%
     - 0.84% (10.1 mV)
   * - ``swp_quad``
     - 0.7%
     - 0.29% (3.52 mV)
   * - Both
     - 1.6%
     - 1.13%, the sum of the two rows above

What remains of the 2% once the measured drops are taken at 1.25 times
can be spent between your supply and the taps, if your chip holds the
core's cells to the same 2%. Adding the two levels' worst drops is
pessimistic, since they do not fall on the same cell. The block's power in
the BIST window at the typical corner is 289.28 mW in release 1.7,
each partition counted with the 38.37 mW of its own run. Divided by 1.2 V it
gives 241 mA per rail, which the rail's six taps share.

Clocks
------

Each clock enters at its own west pin and has its own tree inside the
block. The block's constraints give every clock 250 ps of setup and 50 ps
of hold uncertainty, and derate every cell and wire by 5% for on-chip
variation.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source on your chip
     - Insertion delay, slow and fast (current build)
   * - ``clk``
     - 8 ns, 40 ns in shift
     - the clock of the MAC block's stream registers
     - 2.60 to 3.73 ns, 1.03 to 1.49 ns
   * - ``reg_clk``
     - 20 ns, 40 ns in shift
     - the register master's clock, asynchronous to ``clk``
     - 0.57 to 0.66 ns, 0.23 to 0.27 ns
   * - ``tck``
     - 50 ns
     - the TCK pin, asynchronous to both
     - 0.53 to 0.59 ns, 0.20 to 0.23 ns

The insertion delays are those of the flat timing run, from the clock pin
to the registers and lockup latches of the top and the partitions. The port budgets count
from the mean arrival of the clock at the block's registers, not from the
clock pin. You therefore balance the clock of the registers on your side
of a port against that mean, which the hand-off Liberty views carry.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Time outside the block, each way
   * - ``rx_*``, ``tx_*``
     - ``clk``
     - 3.2 ns
   * - register port
     - ``reg_clk``
     - 10 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 25 ns
   * - ``scan_en``, ``scan_in``, ``scan_out`` in shift
     - ``clk``, or ``reg_clk`` for a chain that ends on it
     - 18 ns

In scan shift the tester drives ``clk`` and ``reg_clk`` from one source at
25 MHz, in phase at the two pins. The constraints time the paths between
the two clocks in shift as one synchronous clock, so you match the chip's
paths from the tester's clock pin to the two block pins. A chain that
passes from ``clk`` to ``reg_clk`` flops does so through a lockup latch
that is open while ``clk`` is low, and no chain passes the other way.

Resets
------

Each clock has its own active-low reset, asserted asynchronously. The
block releases ``rst_n`` and ``reg_rst_n`` through its own two-flop
synchronizers, and you can release them at any time. The interface
document, section Resets, specifies them, and this is what they mean for
the chip:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears all ``clk`` logic at once, even with ``clk`` stopped. Frames
       in flight are lost, ``rx_tready`` is low until the initialization of
       about 520 cycles ends, and the VL tables are empty afterwards.
       A register request in progress completes after initialization.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``clk`` running
     - clears the register port's ``reg_clk`` side. ``reg_ack`` stays low,
       and the master must hold ``reg_req`` low meanwhile. Traffic goes on.
   * - ``trst_n``
     - 2 ``tck`` cycles
     - puts the TAP into Test-Logic-Reset with ``IDCODE`` selected and
       ``test_mode`` low. A BIST session goes on, and none starts.

With ``test_mode`` high the synchronizers pass ``rst_n`` and
``reg_rst_n`` straight through, so that the tester controls every clear in
scan. The constraints bound the path from each reset pin to its flops by
8 ns in every mode.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``tms`` and
``tdi`` are sampled on the rising edge of ``tck``, and ``tdo`` is launched
on the rising edge.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE``, selected after reset
     - 32 bits, 0x15357001 in the hand-off netlist
   * - 0x2
     - ``SCAN_MODE``
     - 1 bit. ``test_mode`` is high while this is the current instruction
   * - 0x3
     - ``BIST_START``
     - 1 bit. Each pass through Run-Test/Idle starts a BIST session
   * - 0x4
     - ``BIST_STATUS``
     - 20 bits, see BIST
   * - 0xF and all others
     - ``BYPASS``
     - 1 bit

``IDCODE`` holds version 1 in bits 31:28, part number 0x5357 in bits 27:12
and bit 0 set. Its manufacturer field (bits 11:1) reads 0 in the hand-off
netlist, because ``swp_top`` leaves the parameter ``MANUFACTURER`` of
``swp_tap`` at 0. Another value takes a new synthesis and layout of the
top.

You must add the TDO retiming register: a flop on the falling edge of
``tck`` between ``tdo`` and the chip's TDO pin, so that the pin changes on
the falling edge as IEEE 1149.1 requires. The block's constraints give
``tdo`` 25 ns outside, which makes it valid at the falling edge. On release
1.0.1's build it left the pin 2.56 ns after ``tck`` at the slow corner, and
this release did not measure it again.
The block drives ``tdo`` low outside Shift-DR and Shift-IR and has no
enable output. A chip that needs a high-impedance TDO outside the shift
states must make that enable itself.

Scan
----

Every flop outside the TAP is a scan flop. Clock gates are opened by
``scan_en``, and test mode comes from the TAP's ``SCAN_MODE`` instruction
rather than from a pin.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_en``
     - high to shift, low to capture
   * - ``scan_in[47:0]``
     - chain inputs, each through a buffer at its pin
   * - ``scan_out[47:0]``
     - chain outputs, each from the lockup latch that ends its chain

To test the block:

1. Load ``SCAN_MODE`` through the TAP and keep it as the current
   instruction for the whole test.
2. Drive ``clk`` and ``reg_clk`` in phase at 25 MHz with ``scan_en``
   high, and shift one chain length (958 cycles on the current build).
3. Lower ``scan_en`` and give the capture pulses, at up to 125 MHz on
   ``clk`` and 50 MHz on ``reg_clk``.

The 48 chains are balanced within one flop. Each starts in a partition,
runs through one partition chain and its lockup latch, then through a
share of the top's flops, and ends in a lockup latch. The generated page
Scan chains and memory BIST lists each chain with its pins, length,
clocks and lockup latches. Because a lockup latch opens while its clock is
low, a scan output changes after the falling edge of the clock that ends
its chain. Strobe it at the next rising edge.

BIST
----

All 18 macros have their own march C- engines, which start together from
the TAP:

1. Select ``BIST_START`` and pass through Run-Test/Idle once. The
   session starts on that pass. A pass during a session starts nothing.
2. Keep ``clk`` running. The functional logic is held in reset for the
   whole session, so ``rx_tready`` and ``tx_tvalid`` stay low and register
   requests wait.
3. Select ``BIST_STATUS`` and read it until bit 0 (done) is set. The
   longest march takes 35,840 ``clk`` cycles. On the final netlist done was
   read 36,157 cycles after ``BIST_START`` (current build).
4. Read the flags. Bit 1 is set when any macro failed, and bits 2 to 19
   hold the fail flag of each macro, banks 0 to 7, the cell links, the
   descriptors, then the VL table and the queues of partitions 0 to 3.
5. Wait for initialization, which ended 257 cycles after done in the
   netlist run, and program the core again, because every register is back
   at its reset value and the VL tables are empty.

``BIST_STATUS`` keeps its value until the next session starts or ``rst_n``
is asserted. The page
Scan chains and memory BIST gives each macro's engine, march cycles and
status bit, and the netlist BIST runs with and without a planted fault.

Fill, density and antennas
--------------------------

The block's rows are filled with the kit's filler cells. It holds no decap
cells, which break rule M1.b, and no metal, Activ or GatPoly fill. You add
the fill over the block with the rest of the chip and check density on the
chip, since the block's DRC did not check density.

The top puts an antenna diode beside every signal input of each partition
(1,056 in release 1.7). The partition's own metal behind a pin counts
into the antenna ratio of the top's wire to it, and the diode covers it
whatever length the top's wire has. A wire that breaks a rule without its
diode is also bridged to a higher layer, so that no pin relies on the diode
on its own layer; in release 1.7 the bridges left one such wire, which
keeps its diode. A wire that
reaches a pin through a via from below and carries more than 30 um2 of
Metal4 gets a buffer just outside the partition instead, which drives the
pin and its diode alone (82 in release 1.7), since the pin's layer is then
judged without the diode.
The block's own input pins have no such diode. In ``swp_top.lef`` each
signal pin carries the gate area of the cells that its net reaches inside
the block, and the diffusion area of its driver or diode, on the pin's own
layer as the kit's cells give theirs on Metal1. The areas are taken from
the final database when the LEF is written. Check and repair the antennas
of your wires to the block with these areas and the partial metal areas
that the LEF gives beside them.

Timing views
------------

.. list-table::
   :header-rows: 1

   * - View
     - Cells and SRAMs
     - Partitions
     - Wires
   * - slow
     - kit Liberty, 1.08 V, 125 C
     - their Liberty views at the same corner
     - the top's extraction, capacitance 12% above nominal
   * - typ
     - kit Liberty, 1.2 V, 25 C
     - the same
     - the top's extraction at nominal
   * - fast
     - kit Liberty, 1.32 V, -40 C for cells and -55 C for the SRAMs
     - the same
     - the top's extraction, capacitance 12% below nominal

Each partition view is written from the routed partition with its own
extraction at that corner. The kit gives all four SRAMs at all three
corners, so no figure rests on a typical-only SRAM model. Because the
partitions' views are an abstract, a slack at a partition pin in the top's
views is an estimate. The flat timing run, which reads the partitions'
gates and parasitics, found the views kinder than the gates by at most
0.163 ns of setup and 0.186 ns of hold at a partition pin. The exception is
``rst_n`` in the test modes, by up to 4.78 ns, because the views end it
at the partition's pin with the setup check of its reset synchronizer,
while in those modes it passes straight through to every flop's clear. The
flat run closes in every mode at both corners, with a worst setup slack of
+0.037 ns at the slow corner and a worst hold slack of +0.062 ns at the
fast corner, but for ``scan_out[8]`` in shift mode at the slow corner, which
misses by 0.030 ns: the flat run counts its budget from a partition
register's clock, 0.3 ns earlier than the block's own timing does (current
build). Give that output 0.05 ns more in your tester's strobe.

Hand-off views
--------------

``make views`` writes every view of each level under
``build/views/<level>/``, where ``<level>`` is ``swp_top`` or
``swp_quad``. For the top:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``swp_top.gds``
     - ``make views``
   * - Abstract
     - ``swp_top.lef``
     - ``make views``
   * - Timing, three corners
     - ``swp_top_slow.lib``, ``swp_top_typ.lib``, ``swp_top_fast.lib``
     - ``make views``
   * - Netlist without physical-only cells
     - ``swp_top.v``
     - ``make views``
   * - Netlist with physical-only cells and supplies
     - ``swp_top_physical.v``
     - ``make views``
   * - Parasitics, three corners
     - ``swp_top_slow.spef``, ``swp_top_typ.spef``, ``swp_top_fast.spef``
     - ``make views``
   * - Constraints, four modes
     - ``swp_top_func.sdc``, ``swp_top_shift.sdc``,
       ``swp_top_capture.sdc``, ``swp_top_bist.sdc``
     - ``make views``

The GDS holds the cells', the SRAMs' and the partitions' layouts. The
partition's own views are needed only to time or check the block flat, as
the flat timing run does.

Each corner's Liberty view is written in a session with only that corner
loaded, so the fast view carries the fast corner's delays. The views hold
nominal delays: derate the block's arcs with the rest of your chip, by the
5% of the block's own constraints.

The block's sign-off times a port's budget from the reference register
whose clock arrives at the mean. It takes that register's late arrival in
every setup check and its early arrival in every hold check, and gives no
reconvergence credit at the ports. Read back in a chip around the block
that derates by 5% and clocks the MAC's registers the same way, the views
give slacks at ``rx_tdata[0]`` and ``tx_tdata[0]`` within 0.053 ns of the
block's sign-off at the slow corner and within 0.098 ns at the fast one
(``make views-check`` on release 1.7's build; the read-back is traced in
``runs/2026-12-26-views-read-back.rst``). They are optimistic by at most
0.097 ns in setup (at ``tx_tdata[0]``) and 0.098 ns in hold (at
``rx_tdata[0]``), both at the fast corner. If your chip clocks the MAC's
capture register early by 5%, as on-chip variation would have it, an
output's setup slack is up to 0.32 ns below what the block's sign-off
reports at the slow corner, less the credit of the clock path that the MAC
shares with the block; the worst stream output, ``tx_tdata[25]``, has
+0.816 ns in sign-off (current build). Keep 0.15 ns of setup and hold margin at the stream
ports when you time the chip from the views, and 0.35 ns more of setup at
the ``tx_*`` ports if you capture them early.
