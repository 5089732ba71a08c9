Whole sign-off runs of both levels
==================================

``signoff run signoff/swp_quad.toml --record`` and then `signoff run signoff/swp_top.toml
--record`, each on the build of commit de66f10's sources (flows at 8 threads; the
partition's build is also the one that the top read). The top's run used the testbench
of that commit, before the checks of commit 29b5a72 were added.

Partition
---------

::

    SIGNOFF PASS swp_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

==================  =======================================
Figure              Value
==================  =======================================
Setup, hold slack   +0.303 ns, +0.054 ns
Cells, synthesized  27,655
Power, BIST window  37.2 mW
Static drop         0.28% (limit 0.7%)
Coverage            99.3% of lines, 98.7% of branches
Mutants             86.7% of 30, 90% of 20 in control logic
DRC, LVS            0 violations, 11 of 11 LVS items
==================  =======================================

Six survivors remained in the partition's draws. Better tests caught two of them
afterwards (commit 29b5a72); the other four change no port behaviour, because each
register is loaded before it is read after reset, or is read only together with a valid
that is (the commit message gives the reason for each).

Top
---

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, electrical, clocks, corners, parasitics, exceptions
     - pass; 90 of 90 slack items
   * - routing, antenna, grid, macros, lvs
     - pass; LVS 13 of 13, with the partition as a signed-off black box
   * - power, ir
     - pass; 280 mW in the BIST window, each partition at its own run's 37.2 mW; drop 0.74% (VDD) and 0.80%
       (VSS) against 0.9%
   * - bench, gatesim, coverage, equiv, rtl, structure, size, design, lock
     - pass
   * - placement
     - open: the check's placement checker crashes on the top's layout (a tool fault, listed)
   * - sdc, constrained
     - open: ``scan_out`` budget and hold outside shift (listed)
   * - mutants
     - open in this run: 80% of 30 against 85%; with the testbench of commit 29b5a72 the same check passed
       with 87% (26 of 30)
   * - crossings
     - fail: chains 3 to 5 now also end on ``reg_clk`` lockup latches, and the static entry of
       ``u_tap.test_mode_q`` matched no crossing, because case analysis holds test mode in every mode; both
       entries were corrected after the run
   * - drc
     - pass, 0 violations, with the partition as a signed-off black box (6,073 s)
   * - levels
     - fail only on a stale pending row for the partition, which now passes; the row was removed after the run

The previous whole run of the top (commit f0d01d9's build) failed IR (9.66%), LVS (10
shorts), antenna (50 nets), DRC (133 Metal4 spacing faults) and recovery in shift and
capture (-0.409 ns). ``runs/2026-12-24-top-layout.rst`` gives the causes and fixes; all five
pass in this run.

The run ended::

    SIGNOFF FAIL swp_top (not signed off): 24 passed; failed: crossings, levels; open: mutants, placement, sdc, constrained; not applicable: frozen, rebuilt, faults, record

and wrote the top's figures to ``runs/signoff.csv`` (42,232 cells synthesized with the
partitions, 280.35 mW, die 11.88 mm2).
