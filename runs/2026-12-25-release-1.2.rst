Release 1.2 runs
================

Release 1.2 restores the bank's bound on reads ahead of a waiting write and
the four-cycle read credit loop, starts a following frame on three stored
words with the fourth requested, serves a write word that its bank refused
twice ahead of other accesses, and gives the partition's abstract the antenna
areas behind its pins. Its commit is 5816ce0, whose sources equal those of
b0cf811 but for two ``line65`` cases that catch the bank arbitration's mutants 5,
100 and 104 (``runs/2026-12-25-top-mutants-104.rst``). Both levels were rebuilt
at 8 threads from a fresh clone of 5816ce0. The commits after it change
documents, pictures and the records only.

The bench case
--------------

Run ``mixed`` now ends by replaying the arrival times that a ``clk`` period of
8.02 ns gives, at the bench's own 8.00 ns (``runs/2026-12-25-mixed-replay.rst``).
Both designs were built with the bench of b0cf811 and a frame monitor and run
at the 31 periods and rounds of ``runs/2026-12-25-mixed-jitter.rst``.

.. list-table::
   :header-rows: 1

   * - Design
     - Runs that pass
     - Replay
     - First 65-byte part
     - Idle transmit cycles
     - Staging occupancy
     - Frames lost
   * - Release 1.0.1
     - 0 of 31
     - 97.08% in every run
     - 100% in 6 runs, down to 92.58%
     - 5,926
     - up to 6 words
     - 2 or more in every run
   * - Release 1.2
     - 22 of 31
     - 100% in every run
     - 100% in 22 runs, 99.78 to 99.96% in 9
     - 30
     - up to 3 words
     - none

No run of either design cut a copy short. The nine runs of release 1.2 that
stay below 100% are 7.98 ns (99.83%), 7.99 and 8.01 ns with one round
(99.91%), 8.04, 8.06 and 8.10 ns (99.96%), 8.05 ns (99.78%), 8.08 ns (99.87%)
and 8.00 ns with three rounds (99.96%). Their gaps come from frames whose last
write, commit or first reads came later than those of the frame before, as the
traces in ``runs/2026-12-25-mixed-start-rule.rst`` show. The bench's own run at
8.00 ns passes with both parts at 100%.

Bench time
----------

The twelve runs of b0cf811's bench took 48.1 s one after another with the
machine otherwise idle (load average 1.1), from the binary that ``tb/run.sh``
builds, against the 40 s that sign-off asks for. This release's bench adds two
``line65`` cases (1,735 cycles, 0.4%). Sign-off's own bench checks in the clone
of 5816ce0 timed its twelve runs at 40.1 s (partition, whole run) and 39.2 s
(top, whole run), and those in the clone of fe2629d at 45.2 s and 44.7 s, with
the run's other checks, and at times another clone's run, going beside them. On the idle machine (load average 0.7) the twelve runs of this release's
bench took 45.6 s from the binary that ``tb/run.sh`` builds, 5.6 s over the
aim. They simulate about 410,000 ``clk`` cycles, and
the time follows the cycle count at about 0.12 ms a cycle, almost all of it in
the design's own evaluation. ``mixed`` (6.5 s) and ``drops`` (5.7 s) are the
longest. The register reads of the counter checks take about 48,000 cycles,
the 67 resets with their initializations about 27,000, BIST about 36,000 and
the replay 19,000. The second power-up reset now comes 32 cycles after the
first, which saved 6,135 cycles.

Fresh clones
------------

``make signoff THREADS=8`` ran three times from a fresh clone into an empty
``build/``, each clone placed beside the working folder so that sign-off's
lock applies.

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Result
   * - b0cf811
     - 2026-12-25, killed at 12:23 after 4,655 s
     - own checks and the partition's whole run passed; the top's whole run
       was killed by the kernel's out-of-memory handler with 26 checks passed,
       while three sign-off runs went side by side on the 48 GB machine
   * - fe2629d
     - 14:49 to 16:49, 7,241 s, beside a mutant check and, from 16:19, the next clone
     - own checks pass; partition SIGNOFF PASS (29 checks); top SIGNOFF OPEN
       (29 checks pass, the outline goal open as listed); 28 view files; the
       views' read-back FAIL at the slow corner (below), so make stopped before
       ``views-check-bad``
   * - 5816ce0 (this release)
     - 16:19 to 18:13, 6,872 s, with the partition's ``--release`` run beside the top's whole run
     - own checks pass; partition SIGNOFF PASS (29 checks); top SIGNOFF OPEN
       (29 checks pass, the outline goal open as listed); 28 view files; the
       views' read-back FAIL at the slow corner as in fe2629d's clone, so make
       stopped there. ``make views-check-bad``, run after it in the same clone,
       failed on the missing pin, the missing arc and the wrong corner, as it
       must

The out-of-memory kill of the first clone::

    Out of memory: Killed process 8082 (python3) total-vm:13804688kB, anon-rss:9322636kB

The three clones' netlists and DEFs equal each other's and those of the
working build of b0cf811 byte for byte, since the two later commits change the
bench and records only. DRC with the kit's extra rules took most of each top
run (5,088 s of fe2629d's).

Own checks
----------

In the clone of 5816ce0 every own check passed and each bad case failed as it
must:

- unit benches, all seven, and the memory wrappers reporting every planted
  access;
- ``check-quad``: outline 1006.1 x 1409.9 um, 61.9% beside the macros, 12
  chains of 669 to 670 flops;
- ``top-check-floorplan``: every item but the two strip items of
  ``signoff/pending`` (crossbar strip at 28.8%, bank strip at 27.3%), taps
  agreeing with sign-off's sources;
- ``top-check-antennas``: the final top passes with the partition pins' areas,
  and the detailed route's database without its 1,032 partition pin diodes
  fails at 192 nets (194 breaches at partition pins);
- ``flat``: every mode at both corners; the sessions on the partitions'
  timing views leave unconstrained only the partitions' ``rst_n`` pins in
  shift and capture, and the bad case without ``reg_clk`` fails on
  ``reg_ack`` and ``reg_rdata``;
- ``clock-report``, ``equiv-quad`` (both test modes, synthesized and routed),
  ``equiv-quad-bad``, ``equiv-top`` (every compare point proved, control rule
  off);
- ``gate`` and ``gate-final``: scan shift of 12 and 48 chains (870 to 871 flops
  at the top), four-state reset runs at both levels, BIST through the TAP with
  all 18 macros passing after 36,157 cycles and a planted fault flagging its
  macro alone, on the synthesized and the final netlists.

``make clock-gates`` ran on the working build of b0cf811, whose layouts are the
same (not part of ``make signoff``): every clock gate's enable is timed at both
levels in every mode and corner, with 1.497 ns of setup and 0.249 ns of hold at
the worst gates, and its bad case fails as it must.

Whole and release runs
----------------------

On the build of the clone of 5816ce0:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``swp_quad`` whole, ``--record``
     - SIGNOFF PASS, 29 checks, lock included: setup +0.446 ns, hold +0.059 ns,
       37.38 mW, IR drop 0.26%, lines 99.36%, branches 98.52%, mutants 93.3% and
       90% (survivors 11, 29, 92 and 95), DRC 0, LVS clean
   * - ``swp_top`` whole, ``--record``
     - SIGNOFF OPEN, 29 checks pass, lock included, goals open on the die area
       alone: setup +0.260 ns, hold +0.057 ns, 281.03 mW, IR drop 0.84%, lines
       99.18%, branches 96.32%, mutants 93.3% and 90% (survivors 0, 8, 103 and
       108), DRC 0 with the kit's extra rules (4,809 s), LVS 13 of 13
   * - ``swp_quad`` ``--release``, beside the top's whole run
     - SIGNOFF PASS, 30 checks, the record among them (1,612 s)
   * - ``swp_top`` ``--release``, after the top's whole run
     - SIGNOFF FAIL on the outline goal alone, as listed: 30 checks pass, the
       record among them (1,634 s). A release run fails the goal that a whole
       run leaves open

Earlier runs of the same layouts, superseded by these:

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
   * - ``swp_quad`` ``--release``
     - working build of b0cf811
     - SIGNOFF PASS, 30 checks
   * - ``swp_top`` ``--release``, first
     - working build of b0cf811
     - stopped: it read the first clone's partition report, whose GDS differs
       from the working build's in its header's date only, so sign-off did not
       take the partition as a signed-off block and checked the kit's SRAM cells
       inside it under the names that the GDS merge gives them; DRC failed on
       ``metal1_pin_Offgrid`` at 4,096 places inside the partition's SRAM
   * - ``swp_top`` ``--release``, second
     - working build of b0cf811, with the partition's ``--release`` report
     - SIGNOFF FAIL, 29 checks passed; failed: goals (outline, as listed) and
       record (power 281.03 mW against the 131.53 mW that a ``--only power
       --record`` run had written before, since such a run counts no partition)
   * - ``swp_top`` whole, ``--record``
     - working build of b0cf811
     - not ended: stopped while in DRC
   * - ``swp_top`` whole, ``--record``
     - clone of fe2629d
     - SIGNOFF OPEN, 29 checks pass, goals open on the die area alone: setup
       +0.260 ns, hold +0.057 ns, 281.03 mW, lines 99.18%, branches 96.32%,
       mutants 90% and 80% (survivors 0, 5, 8, 100, 103, 104 and 108)

Views and their read-back
-------------------------

The views of both levels are written in 28 files, each corner's Liberty in a
session of its own with only that corner loaded. The partition's fast view
gives clock-to-output arcs of 0.79 to 1.09 ns and its slow view 1.92 to
2.85 ns, so the fast view does not carry the slow corner's delays.

The read-back (``make views-check``) fails at the slow corner on the top's
``tx_tdata[0]``: the views give its setup slack as 2.853 ns and sign-off as
3.030 ns, 0.177 ns apart against the check's 0.15 ns. The other seven
comparisons stay within 0.106 ns, and the fast corner passes::

    views_check: rx_tdata0 setup slack 2.345 ns from the views, 2.239 ns from sign-off, +0.106 ns apart
    views_check: rx_tdata0 hold slack 1.188 ns from the views, 1.251 ns from sign-off, -0.064 ns apart
    views_check: tx_tdata0 setup slack 2.853 ns from the views, 3.030 ns from sign-off, -0.177 ns apart
    views_check: tx_tdata0 hold slack 1.184 ns from the views, 1.200 ns from sign-off, -0.016 ns apart
    views_check: FAIL slow: tx_tdata0 setup slack is -0.177 ns from sign-off's, over 0.15 ns

Release 1.0.1's views agreed within 0.125 ns. The views are pessimistic on this
path, so a chip that uses them is not misled on it, but the check stays failed
and listed. The cause was traced only in part, in sessions of the flow on the
final top at the slow corner with the flow's extraction and the ports'
drivers:

.. list-table::
   :header-rows: 1

   * - Setup slack
     - ``rx_tdata[0]``
     - ``tx_tdata[0]``
   * - views, read back in the chip
     - 2.345 ns
     - 2.853 ns
   * - flow session, constraints read after the extraction
     - 2.239 ns
     - 2.849 ns, reference ``u_regs/u_crossing/rdata_hold[15]``
   * - the same, with sign-off's reference ``u_bm/u_links/head0_q[1]``
     - not run
     - 2.829 ns
   * - sign-off
     - 2.239 ns
     - 3.030 ns

The views agree with the flow's own timing of the block at the output within
0.004 ns, and sign-off agrees with it exactly at the input. Sign-off gives the output 0.18 ns more than a session of the flow with
the same reference register and a clock reconvergence credit of 0.134 ns. That
gap lies in how sign-off times the output against its reference at the mean
clock arrival, which was not looked into further. The view's 0.106 ns at the
input is optimistic, and a chip that times the block from its views should
keep that margin. The check's comment still names the 0.11 ns credit of release
1.0.1's top.

Worst paths at sign-off
-----------------------

Partition, whole run (``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/shift/fast_1p32V_m40C/hold.rpt``)::

    # func/slow_1p08V_125C/setup.rpt worst slack 0.4463
    Startpoint: u_egress/u_intake/u_queue_ram/u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_egress/u_intake/u_queue_ram/b_dout_q[26]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
                                            8.5698   data arrival time
                                 -0.2500    9.2762   clock uncertainty
                                 -0.3200    9.0161   library setup time
                                            9.0161   data required time
                                           -8.5698   data arrival time
                                            0.4463   slack (MET)

    # shift/fast_1p32V_m40C/hold.rpt worst slack 0.0587
    Startpoint: scan_in[9] (input port clocked by clk)
    Endpoint: u_ingress/g_lane[3].u_lane/cell_cur_q[1]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            0.7503   data arrival time
                                  0.0500    0.7814   clock uncertainty
                                 -0.0898    0.6916   library hold time
                                            0.6916   data required time
                                           -0.7503   data arrival time
                                            0.0587   slack (MET)

Top, whole run in the clone of 5816ce0 (``timing/func/slow_1p08V_125C/setup.rpt`` and
``timing/func/fast_1p32V_m40C/hold.rpt``)::

    # func/slow_1p08V_125C/setup.rpt worst slack 0.2596
    Startpoint: u_xbar/u_bank6/u_sram/u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_xbar/u_bank6/u_sram/dout_q[59]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
                                           10.2576   data arrival time
                                 -0.2500   10.7187   clock uncertainty
                                 -0.3194   10.5173   library setup time
                                           10.5173   data required time
                                          -10.2576   data arrival time
                                            0.2596   slack (MET)

    # func/fast_1p32V_m40C/hold.rpt worst slack 0.0571
    Startpoint: u_xbar/u_bank7/u_mbist/din_q[2]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_xbar/u_bank7/u_sram/u_macro
              (rising edge-triggered flip-flop clocked by clk)
                                            1.8394   data arrival time
                                  0.0500    1.5020   clock uncertainty
                                  0.3859    1.7822   library hold time
                                            1.7822   data required time
                                           -1.8394   data arrival time
                                            0.0571   slack (MET)

Not run
-------

CI passed in 1,045 s on fe2629d, whose sources differ from 5816ce0's in the
bench's two cases only. Its time on the landing that records this release is
measured when it lands. The thirty-one periods and rounds ran in a bench build
with a frame monitor on b0cf811's bench, not under sign-off, and were not run
again with this release's two ``line65`` cases, which ``mixed`` does not run.
``make clock-gates`` was not run in the clones.
