Whole sign-off runs of both levels
==================================

``signoff run signoff/swp_quad.toml`` and then ``signoff run signoff/swp_top.toml``, on the
build of commit 92bc6da's sources (partition and top rebuilt at ``STAGE_DEPTH`` 6, the top
routed through GDS). The partition run is the second of the day; the first, at commit
f9be29b, stopped in nine checks because a buffer tree named a net like its instance and
the netlist reader refused the routed partition (fixed in 980711a).

Partition
---------

::

    SIGNOFF FAIL swp_quad (not signed off): 23 passed; failed: coverage, mutants, gatesim, crossings, record; open: bench

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 78 of 78; setup +0.439 ns (slow), hold +0.052 ns (shift, fast)
   * - electrical, routing, antenna, drc, lvs, parasitics, equiv, rtl, structure, power, ir
     - pass; IR drop 0.19%, power 27.2 mW in the workload, 0 DRC violations
   * - bench
     - 12 of 15; line65, stall and mixed miss line rate (listed)
   * - gatesim
     - the same three runs on the synthesized and the final netlist (listed); every other run passes from
       three random starts and from all ones
   * - coverage
     - cannot run while a bench run fails (listed)
   * - mutants
     - the baseline run ``basic`` fails on the partition as Yosys reads it (listed, cause not found)
   * - crossings
     - ``rst_n`` into the reset synchronizers was not listed; entries added after this run
   * - record
     - ``runs/signoff.csv`` had no row yet

A third run, after the crossing entries and with ``--record`` (commit ddc8492's sources, same
build), ended::

    SIGNOFF OPEN swp_quad (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

and wrote ``runs/signoff.csv``, which sign-off's record check compares later runs against.

Top
---

::

    (see the excerpt below; the run's last line is quoted in the README)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 88 of 90; recovery -0.125 ns in shift and capture, ``rst_n`` to a bank's capture register (listed)
   * - electrical, routing, parasitics, equiv, rtl, clocks, macros, power, grid
     - pass
   * - gatesim
     - every run but the three line-rate runs passes on the final netlist, among them ``bist`` (TAP and BIST)
   * - ir
     - 9.60% on VDD and 9.54% on VSS at the partitions, against 0.9% (listed)
   * - lvs
     - 10 shorts between neighbouring stream input buffers' outputs near the south edge (listed)
   * - antenna
     - 50 nets over the Metal4 ratio at partition input pins (listed)
   * - placement
     - the check's placement checker crashed on the top's layout (listed as a tool row)
   * - structure, crossings
     - lockup latches and the three reg_clk chain ends were not listed; entries added after this run
   * - sdc, constrained
     - ``scan_out`` outside shift (listed)

Not done
--------

The top was not run with ``--record``, so its record check still fails. The top's whole run
was still in its DRC check when the top was rebuilt twice in its folder (a trial that
kept the reset trees out of later repair, which took setup to -2.164 ns and was reverted,
then the rebuild of the committed flow, which gave the same figures as before); the
checks that read the layout after 19:39 may have read a rebuilt copy. The top's IR drop, LVS shorts and antenna faults need layout
work; the figures above are the first measurement of each.
