Release 1.2 runs
================

Release 1.2 restores the bank's bound on reads ahead of a waiting write and
the four-cycle read credit loop, starts a following frame on three stored
words with the fourth requested, serves a write word that its bank refused
twice ahead of other accesses, and gives the partition's abstract the antenna
areas behind its pins. Both levels were rebuilt from the sources of commit
b0cf811 at 8 threads. The commits after it change documents, pictures and
the records only.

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

The twelve runs took 48.1 s one after another with the machine otherwise idle
(load average 1.1), from the binary that ``tb/run.sh`` builds, against the
40 s that sign-off asks for. Sign-off's own bench checks timed them at 37.2 s
(top, first ``--release`` run), 45.5 s (partition ``--release``) and 57.8 s
(partition, whole run in the clone), each with other runs going beside it. They simulate about 410,000 ``clk`` cycles, and
the time follows the cycle count at about 0.12 ms a cycle, almost all of it in
the design's own evaluation. ``mixed`` (6.5 s) and ``drops`` (5.7 s) are the
longest. The register reads of the counter checks take about 48,000 cycles,
the 67 resets with their initializations about 27,000, BIST about 36,000 and
the replay 19,000. The second power-up reset now comes 32 cycles after the
first, which saved 6,135 cycles.

Own checks
----------

``make signoff THREADS=8`` ran from a fresh clone of b0cf811 into an empty
``build/``, placed beside the working folder so that sign-off's lock applies.
It rebuilt both levels, ran the own checks and the partition's whole run, and
its top run was then killed by the kernel's out-of-memory handler at 12:23,
4,655 s after the start, with 26 checks passed and DRC and mutants still
running. The partition's ``--release`` run and a first ``--release`` run of the
top went side by side with it on the 48 GB machine::

    Out of memory: Killed process 8082 (python3) total-vm:13804688kB, anon-rss:9322636kB

The target therefore did not reach its views step, and the top's runs below
were made on the working build, whose DEFs and netlists equal the clone's.

Its layouts equal those of the working build of the same sources, in which
the own checks had run first. Every own check passed and each bad case failed
as it must:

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

``make clock-gates`` ran on the working build (not part of ``make signoff``):
every clock gate's enable is timed at both levels in every mode and corner,
with 1.497 ns of setup and 0.249 ns of hold at the worst gates, and its bad
case fails as it must.

Whole and release runs
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
   * - ``swp_quad`` whole, ``--record``
     - fresh clone
     - SIGNOFF PASS, 29 checks, lock included: setup +0.446 ns, hold +0.059 ns,
       37.38 mW, IR drop 0.26%, lines 99.36%, branches 98.52%, mutants 93.3% and
       90% (survivors 11, 29, 92 and 95), DRC 0, LVS clean
   * - ``swp_quad`` ``--release``
     - working build
     - SIGNOFF PASS, 30 checks
   * - ``swp_top`` whole, ``--record``
     - fresh clone
     - killed after 26 checks had passed (above)
   * - ``swp_top`` whole, ``--record``
     - working build
     - still running when this record was written: 24 checks passed, DRC with
       the kit's extra rules, mutants, the netlist runs and macros not finished
   * - ``swp_top`` ``--release``, first
     - working build
     - stopped: it read the clone's partition report, whose GDS differs from the
       working build's in its header's date only, so sign-off did not take the
       partition as a signed-off block and checked the kit's SRAM cells inside it
       under the names that the GDS merge gives them; DRC failed on
       ``metal1_pin_Offgrid`` at 4,096 places inside the partition's SRAM
   * - ``swp_top`` ``--release``, second
     - working build, with the partition's ``--release`` report
     - SIGNOFF FAIL, 29 checks passed; failed: goals (outline, as listed) and
       record (power 281.03 mW against the 131.53 mW that a ``--only power
       --record`` run had written before, since such a run counts no partition);
       setup +0.260 ns, hold +0.057 ns, 281.0 mW, IR drop 0.84%, lines 99.18%,
       branches 96.32%, mutants 90% and 80% (survivors 0, 5, 8, 100, 103, 104
       and 108), DRC 0 with the kit's extra rules not run at a release of this
       size, LVS 13 of 13
   * - ``swp_top`` ``--release``, third
     - working build, after the whole run's record
     - SIGNOFF FAIL, 29 checks passed; failed goals and record as the second,
       because it ended before the whole run could write the top's figures

The views of both levels were written on the working build (28 files); their
read-back against the top's whole run was not run, since that run had not
ended.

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

Top, first ``--release`` run (``timing/func/slow_1p08V_125C/setup.rpt`` and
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

CI's time on the release commit is measured when it lands. The thirty-one
periods and rounds ran in a bench build with a frame monitor, not under
sign-off.
