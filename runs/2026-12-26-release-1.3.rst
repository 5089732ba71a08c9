Release 1.3 runs
================

Release 1.3 mends six faults found in release 1.2 (f4943ea): a dropped frame
that waited for a cell without end, frames lost with 65-byte frames out of
step, frames lost behind runts on other ports, a sweep that pushed an
isolated frame past the latency budget, resets that cleared data which the
other clock of the register port was sampling, and a partition grid without
Metal5 straps over its logic. Each mend has a case in the bench or a unit
bench that fails on f4943ea's RTL and passes on this release. The cases of
the top bench were run on f4943ea's RTL with this release's bench code, in
scratch builds outside the repository.

Cases that fail on release 1.2
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Fault
     - Case
     - Release 1.2
     - Release 1.3
   * - Dropped frame waits for a cell
     - ``drops``, ``starved_cells_case``: four stalled ports, two rounds of
       1,518-byte frames from every port
     - 16 of 32 frames ended 3,812 cycles after the last byte, 2 free
       cells, a frame between two running ports not delivered, no drain
     - 32 of 32 ended at the first counter read, 288 free cells, the frame
       delivered
   * - Received frame waits for a cell
     - ingress unit bench, no cell granted for 100 and for 200 cycles
     - frames wait 200 to 209 cycles after their last byte (also on the
       branch's first mend)
     - committed after a 100-cycle hold; dropped as overflow 145 cycles
       after the last byte under a 200-cycle hold (bound 128 cycles)
   * - 65-byte frames out of step
     - ``line65``, ``out_of_step_cases``: two permutations with gaps of 1
       to 62 cycles, and every port one bank a window
     - 4 and 7 frames lost, staging at 6 of 6 words, the drain gives up
     - none lost, staging up to 7 of 8 words
   * - Runts starve a partition
     - ``drops``, ``runt_case``: 8-byte frames back to back on partitions 0
       to 2, or on lanes 0 to 2, 64-byte frames on the rest
     - 38 of 160 valid frames lost as overflow
     - none lost
   * - Sweep delays an isolated frame
     - ``policer``, ``sweep_latency_case``: TICK_DIV 1999, six frames ending
       during a sweep
     - 23 26 25 24 23 23 cycles, fails at 26
     - 23 24 23 24 23 24 cycles
   * - Reset of one side of the register crossing
     - crossing unit bench: ``reg_rst_n`` at 372 phases of a write, a
       functional reset at 372 phases of a read, ``rst_n`` before a
       ``BIST_STATUS`` capture
     - 21 stray commands, 56 reads answered with 0, 9 of 9 status reads
       with the fail flags lost (86 errors)
     - none

The top bench's reset case judges only what the ports show. A stray read,
the fault that f4943ea shows without skew in its reset tree, leaves no trace
there, so on f4943ea that case passes and the crossing's unit bench is the
one that fails. Eight runt ports with valid frames on partition 3 did not
lose a frame on f4943ea in this bench's first try, so the case puts runts on
all twelve ports of partitions 0 to 2, and on lanes 0 to 2 of every
partition.

Staging depth
-------------

The third fault comes from the write service: a channel's four slots each
stay busy until their word is written and the credit is back, and with the
ports out of step a word waits up to 18 cycles at its bank. Three depths were
built with the new cases (``line65``, ``mixed`` and ``workload`` each):

.. list-table::
   :header-rows: 1

   * - Ingress / egress words
     - Out-of-step frames lost
     - Staging reached
     - Pinned latencies in ``line65``
     - ``mixed`` replay
   * - 6 / 7 (f4943ea)
     - 4, 0, 7
     - 6
     - pass
     - 100%
   * - 7 / 8
     - 0, 0, 0
     - 6
     - fail (bank turn case at 26 cycles)
     - 99.96%
   * - 7 / 7
     - 0, 0, 0
     - 7, the full depth
     - pass
     - 100%
   * - 8 / 7 (this release)
     - 0, 0, 0
     - 7
     - pass
     - 100%

A choice of each channel's offer one cycle ahead, away from banks that reads
or other channels take, kept a depth of 6 and lost no frame, with 40 idle
transmit cycles in the first permutation instead of 424. It added 4,535
cells and about 80 gate levels to the crossbar, 3.71 ns over the cycle
before repair in a synthesis of the crossbar alone, so it is not used.

Idle transmit cycles remain while a busy period out of step builds up, in
the first permutation 288 and 136 in the two halves of its 48 frames a port,
because the wait at the banks still moves each frame's commit. This part of
the fault is open.

Run ``mixed`` was run at the 21 periods from 7.90 to 8.10 ns and with
``+rounds=1`` and ``+rounds=3`` at 7.98 to 8.02 ns, 31 runs, from the
binaries of f4943ea and of this release. Both pass 20 of the 31, with the
same 11 at 99.74 to 99.96%, and lose no frame. The five periods of the
release 1.2 record's rounds were not recorded there, so its 22 of 31 is not
comparable with this sweep.

Partition mutants
-----------------

The partition's mutant check on db2f0e9 passed its bars (28 of 30, 17 of 20)
and left five survivors, 12, 17, 92, 95 and 99. Each was applied by hand to a
scratch copy of the RTL and run through the twelve bench runs.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Outcome
   * - 92
     - ``create`` stuck at 1 where a lane starts its policer check
     - caught by ``inner_fcs_case`` (``drops``): a 160-byte frame whose first
       64 bytes end in a valid FCS of their own is checked at byte 64 as well,
       charged twice and dropped
   * - 99
     - ``fifo_empty`` stuck at 0 in the cell wait's count
     - caught by ``held_fin_case`` (``stall``): with every descriptor taken,
       frames that wait for descriptors with an empty staging FIFO are dropped
       as overflow after 128 cycles
   * - 17
     - ``word_grant`` stuck at 1 where a lane clears its no-chain flag
     - argued: the flag is read only when a frame's chain is copied into its
       record, and the added clear cannot come between the discard that sets
       it and that copy
   * - 12
     - the lane of the last cell grant never reset
     - argued: read only together with the grant bit, which resets and loads
       on the same edges
   * - 95
     - the frame-end drop bit never reset
     - argued: loaded on the edge that sets the valid bit, and used only with
       a valid frame end

The mutant check on ce60891, which adds the two cases, left 12, 17 and 95
(28 of 30, 19 of 20). The arguments for 12, 17 and 95 are not proved; 12 and
95 also pass ``basic``, ``resets`` and ``rstphase`` from random start values.

Layout
------

Both levels were laid out once from db2f0e9. Three flow changes came with
it. The partition's grid has Metal5 straps across its logic. Its route stage
repairs slew, setup and hold once more on the extracted wires, since a NOR2
of the egress fill count was left driving 217 fF (slew 2.75 ns against
2.51 ns) after global routing had estimated the net short. The partition's
wider outline moved the top's die to 4243.68 um, and a 20.6 um row piece east
of bank 7 then had a rail that no strap crossed, which stopped the top's grid
stage; the grid stage now removes such row pieces (32 here).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Partition outline
     - 1006.08 x 1409.94 um, 1.42 mm2
     - 1035.36 x 1447.74 um, 1.499 mm2
   * - Partition cells (synthesized)
     - 27,478
     - 29,343
   * - Partition setup, hold
     - +0.446, +0.059 ns
     - +0.315, +0.047 ns
   * - Partition power, drop
     - 37.38 mW, 0.26%
     - 38.09 mW, 0.29%
   * - Top die
     - 4126.56 x 2799.16 um, 11.55 mm2
     - 4243.68 x 2821.84 um, 11.98 mm2
   * - Top cells (synthesized)
     - 43,096
     - 43,428
   * - Top setup, hold
     - +0.260, +0.057 ns
     - +0.178, +0.055 ns
   * - Top power, drop
     - 281.03 mW, 0.84%
     - 286.69 mW, 0.83%
   * - Scan chains
     - 669 or 670, top 870 or 871
     - 723 or 724, top 925 or 926

Sign-off
--------

``make signoff THREADS=8`` ran from a fresh clone of db2f0e9 into an empty
``build/``, from 05:34 to 07:53, 8,358 s, with a partition ``--release`` run
beside the top's whole run. Every own check passed and every bad case failed
as it must. The lines that the runs ended with::

    SIGNOFF PASS swp_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN swp_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS swp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

The top's only open item is its outline goal, 11.98 mm2 against 10 mm2
(``signoff/pending``). The top's DRC with the kit's extra rules took 6,171 s.
Coverage: partition lines 99.31%, branches 98.57%; top lines 99.16%, branches
96.43%. Mutants: partition 93.3% and 85%, top 93.3% and 90%, with the
survivors above and in ``runs/2026-12-26-top-survivors.rst``. The views'
read-back, which failed at the slow corner on release 1.2, passes at both
corners: the largest difference from sign-off is 0.130 ns, in hold at
``tx_tdata[0]`` at the fast corner, where the views are pessimistic.

Not run
-------

No ``--release`` run was made at the top, whose outline goal fails it. The
crossbar's alternative write choice was synthesized alone, never laid out.
``make clock-gates`` was not run in the clone. The commits after db2f0e9 add
two bench cases (run in the bench and in the partition's mutant check on
ce60891, not in a whole sign-off run) and a floorplan check item (run on
this release's and release 1.2's partition grid and on the damaged copy).
