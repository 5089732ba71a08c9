RTL freeze
==========

The RTL of both levels is frozen at commit d83a3d8. From here a change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit, and a change asked
for as an ECO goes in as a patch under ``eco/``, which the build applies to a copy, with its
own sign-off configuration. The testbench may still grow. Coverage runs in CI from this
commit on.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Each march engine waits one cycle more after raising ``A_BIST_EN`` before its first access
       (``rtl/common/swp_mbist.v``)
     - A failing test: the bench's new monitor of every memory port (design review finding 9) failed bench run
       ``bist`` on 18 memories, whose first BIST access fell in the cycle after ``A_BIST_EN`` rose, which the
       memories' datasheet forbids
   * - A commit's port count (``set_value``) is a carry-save tree of full adders instead of a loop of
       one-bit additions (``rtl/top/swp_bm_refcount.v``, commit 2fae546)
     - A report: sign-off's proof of the top's netlist against the RTL left bits 1 and 2 of ``set_value``
       undecided at its effort limit and rested them on random simulation
       (``runs/2026-12-24-equivalence.rst``); the tree is the same function and gives the proof matching
       adders

All twelve bench runs pass, the partition's whole sign-off run passes, and the mutant
check of the partition passes its bars.

Measured sizes
--------------

From the build of commit de66f10's sources (flows at 8 threads), ``make clock-report``
and the flows' summaries.

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Measured
   * - Partition cells, synthesized
     - 26,000 planned
     - 27,655
   * - Partition outline
     - about 1:1.4
     - 1030 x 1442 um (1:1.40), 1.485 mm2
   * - Partition utilization
     - 62%
     - 62.8% after placement, 67.6% routed (repair, tree and hold buffers)
   * - Top cells, synthesized (without the partitions)
     - 22,000 planned
     - 40,193
   * - Top logic utilization
     - 60%
     - 34.6% of the crossbar strip, 32.1% of the bank strip
   * - Outline
     - 7 mm2
     - 4222.08 x 2814.28 um, 11.88 mm2

The crossbar strip is sized for its wires rather than its cells: about 1,700 nets cross
the die's centre line there, and at 60% the strip's global route fell over 100,000 tracks
short (``flow/swp_top/settings.tcl``). The outline misses 7 mm2, because the top holds
nearly twice the planned cells and its strip is wire-bound; the bound stays listed in
the README as missed.

Clock trees
-----------

=========  =======  ========================================  =======================
Level      Clock    Insertion delay, slow (min / max / mean)  Spread at the registers
=========  =======  ========================================  =======================
Partition  clk      1.139 / 1.521 / 1.358 ns                  0.382 ns
Top        clk      2.609 / 3.321 / 2.947 ns                  0.712 ns
Top        reg_clk  1.054 / 1.210 / 1.125 ns                  0.157 ns
Top        tck      0.374 / 0.424 / 0.400 ns                  0.050 ns
=========  =======  ========================================  =======================

The top's figures count its own registers only; flat timing (``make flat``) covers the
partitions' registers behind the top's tree and passed in every mode at both corners.
