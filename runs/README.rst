Runs
====

Each row is a run that decided something, with the commit whose sources it ran. The
records give causes, fixes and report excerpts. ``signoff.csv``, once written by
``signoff run ... --record``, holds the recorded figures that sign-off's record check
compares against.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 26 28 18

   * - Date
     - Commit
     - Level
     - Run
     - Result
     - Record
   * - 2026-12-23
     - 1ca7f8e
     - both
     - bench, twelve runs
     - 7 pass; line rate 99.97% (64-byte), 98.78% (65-byte)
     - `line rate <2026-12-23-line-rate.rst>`__
   * - 2026-12-23
     - 7b11501
     - both
     - bench after two spare cells, four-cycle write credit, reads first
     - workload and grant pass; 65-byte 99.77%
     - `line rate <2026-12-23-line-rate.rst>`__
   * - 2026-12-23
     - f84ea9f
     - both
     - bench after a bounded write wait and link spacing
     - 65-byte 99.90%, mixed 98.91%
     - `line rate <2026-12-23-line-rate.rst>`__
   * - 2026-12-23
     - f9be29b
     - partition
     - flow and sign-off slack, electrical, routing
     - setup -0.416 -> +0.417 ns
     - `partition timing <2026-12-23-partition-timing.rst>`__
   * - 2026-12-23
     - f9be29b
     - both
     - equivalence proofs and netlist simulations
     - all pass; each check fails on its bad input
     - `checks <2026-12-23-checks.rst>`__
   * - 2026-12-23
     - f9be29b
     - partition
     - whole sign-off
     - stopped in nine checks on a net named like its instance
     - `sign-off <2026-12-23-signoff.rst>`__
   * - 2026-12-23
     - 980711a
     - partition
     - synthesis at ``STAGE_DEPTH`` 5, 6 and 8
     - 25,762 / 26,917 / 29,179 cells; 5 cuts 65-byte line rate to 91.43%
     - `line rate <2026-12-23-line-rate.rst>`__, ``doc/specification.rst``
   * - 2026-12-23
     - efc7850
     - top
     - flow to routed GDS, 48 chains
     - setup -0.260 ns, 26 router markers on the stale partition views
     - commit message of efc7850
   * - 2026-12-23
     - f0d01d9
     - both
     - rebuild at ``STAGE_DEPTH`` 6, top to GDS
     - partition +0.447 ns, top +0.235 ns, 0 router violations
     - `sign-off <2026-12-23-signoff.rst>`__
   * - 2026-12-23
     - f0d01d9
     - both
     - whole sign-off
     - partition 23 checks pass; top fails IR, LVS, antenna, recovery
     - `sign-off <2026-12-23-signoff.rst>`__
   * - 2026-12-23
     - 92bc6da
     - top
     - TAP and BIST simulation on the final netlist
     - pass, 36,371 cycles; planted fault flags macro 13 alone
     - `checks <2026-12-23-checks.rst>`__
   * - 2026-12-24
     - e16d5b3
     - partition
     - mutant baseline
     - every run fails on the netlist as the mutant build simulates it; tool fault in a part-select at a
       negative base
     - `mutant baseline <2026-12-24-mutant-baseline.rst>`__
   * - 2026-12-24
     - 47c32c1
     - both
     - power of the unicast, multicast and BIST workloads
     - BIST heaviest, 282.2 mW against 169.6 and 168.2
     - `power <2026-12-24-power.rst>`__
   * - 2026-12-24
     - 04ff018
     - both
     - bench after fixed commit and link order, a deeper egress FIFO and a later start from idle
     - line65 and stall pass; mixed 99.87%; latency 24 cycles
     - `line rate <2026-12-23-line-rate.rst>`__
   * - 2026-12-24
     - 7f3a076
     - both
     - bench after a frame end waits only for its own link
     - all twelve runs pass
     - `line rate <2026-12-23-line-rate.rst>`__
   * - 2026-12-24
     - d8aee96 to 3cd6aec
     - top
     - trial layouts: supply feed, abstract, antennas, reset chains
     - drop 9.66% to 0.93%; LVS shorts and antenna faults gone; flat test-mode reset -4.003 to -0.402 ns
     - `top layout <2026-12-24-top-layout.rst>`__
   * - 2026-12-24
     - de66f10
     - both
     - whole sign-off
     - partition PASS; top 24 checks pass, fails crossings and levels, open placement, sdc, constrained,
       mutants
     - `sign-off <2026-12-24-signoff.rst>`__
   * - 2026-12-24
     - d83a3d8
     - both
     - RTL freeze
     - sizes and outline recorded
     - `RTL freeze <2026-12-24-rtl-freeze.rst>`__
   * - 2026-12-24
     - 2392ef4
     - both
     - bench run bist with a monitor of the memories' BIST enables
     - fails at 18 memories: first access in the cycle after ``A_BIST_EN`` rises
     - `closure <2026-12-24-closure.rst>`__
   * - 2026-12-24
     - 7a62c59 to 3bf76f7
     - both
     - rebuild with a SETUP cycle in the engines; abstract, fences, scan outputs, reset chains
     - 0 router violations; placement check passes; flat shift -0.010 to +0.290 ns
     - `closure <2026-12-24-closure.rst>`__
   * - 2026-12-24
     - 458cae2
     - both
     - whole sign-off
     - partition PASS (28 checks), top PASS (30 checks)
     - `whole sign-off <2026-12-24-whole-signoff.rst>`__
   * - 2026-12-24
     - 1706ec1 to ff3599e
     - partition
     - derived outline at 62%, fixed reset trees, two placements
     - 1006.56 x 1409.94 um, 61.9%; reset insertion 3.325 and 3.319 ns (was 4.877 ns); 13 sign-off checks pass
     - `partition outline <2026-12-24-partition-outline.rst>`__
   * - 2026-12-24
     - 621b9d5
     - both
     - equivalence: the top's undecided count bits, and the partition's proofs with the control rule on
     - count bits close only with the count written as full adders (made in 2fae546); partition proofs pass in both test modes, planted fault found
     - `equivalence <2026-12-24-equivalence.rst>`__
   * - 2026-12-24
     - 2cdb5a9, 0a47d1d, cfb6b5d
     - top
     - five outline attempts against the 10 mm2 goal, judged at global route
     - none routed: 126,174 to 182,284 tracks short in strips, 33,370 with standing banks, 38,304 with a manager block (9.97 mm2)
     - `top outline <2026-12-24-top-outline.rst>`__
   * - 2026-12-24
     - 6340904, de2f842
     - top
     - mutants, bench and coverage after better tests and a faster bench
     - mutants 93.3% and 85% (survivors 2, 23 and 91 caught; 0, 7, 101, 105 and 110 shown invisible at the ports); bench 39.9 s against 49.7 s before; ``mixed`` reaches line rate only at its listed timing
     - `top mutants <2026-12-24-top-mutants.rst>`__
   * - 2026-12-24
     - 629b05d
     - both
     - release: fresh-clone make signoff, whole and release runs
     - partition PASS (whole and release); top OPEN on its outline and netlist runs at seed 2, release FAIL
     - `release <2026-12-24-release.rst>`__
   * - 2026-12-24
     - 69b53fe
     - top
     - ``mixed`` at clock periods from 7.90 to 8.10 ns, with a frame monitor
     - writes wait up to 25 cycles behind reads at a bank; frames lost at 8.02 ns; trial fix left four of eight periods short, not taken
     - `mixed periods <2026-12-24-mixed-periods.rst>`__
   * - 2026-12-24
     - 69b53fe, 0a473fb
     - both
     - release 1.0.1: netlist check, whole and release runs, fresh-clone build and views
     - netlist runs pass at every start at both levels; partition PASS (whole and release); top whole OPEN on its outline alone, release FAIL on its outline alone; mixed cause found, not fixed
     - `release 1.0.1 <2026-12-24-release-1.0.1.rst>`__
   * - 2026-12-25
     - 23165c1 to 5313dbe; side branches r11 (1e20b03) and r11e (a6796c2)
     - top
     - 10 mm2 outline to the trial global route: three architectures (release crossbar with shared registers, four-bit counts and bus copy; plan A, B and C; the same with E), ten fence tables
     - none routes: 103,325 to 406,333 tracks short, setup at global route -1.714 to -7.275 ns; plan's RTL at 10.99 mm2 still 13,013 short; main keeps the release design
     - `top outline 10 mm2 <2026-12-25-top-outline-10mm2.rst>`__
   * - 2026-12-25
     - mixed2 (3e1be47), rel102 (ea5947e)
     - both
     - ``mixed`` at 31 periods and rounds after restoring the bank bound and the four-cycle read loop, a start rule and due writes; fresh-clone ``make signoff`` of the change
     - ``mixed`` 23 of 31 runs at 100% against 9, idle cycles 25 against 392, staging 3 words; partition PASS; top FAIL on one antenna ratio at a partition pin; not in the release
     - `mixed jitter <2026-12-25-mixed-jitter.rst>`__
   * - 2026-12-25
     - b124efd, be0cdd3
     - both
     - ``mixed`` at 31 periods and rounds with a two-word start for following frames and lanes below four words read first; bench, unit benches, synthesis of the egress
     - ``mixed`` 28 of 31 runs at 100% against 23, idle cycles 7 against 25, staging 3 words, no frame lost; twelve bench runs and unit benches pass; egress 11,693 cells against 11,674; taken back, since the third word is left a read of 21 cycles
     - `mixed start rule <2026-12-25-mixed-start-rule.rst>`__
   * - 2026-12-25
     - a9c361f to 7002d72; release 1.0.1 (main)
     - top
     - ``mixed`` with its rounds replayed at the 8.02 ns arrival times; bench time of the twelve runs
     - replay 97.08% with 2 frames lost on release 1.0.1 at every period, 100% with the bank bounds restored; twelve runs 403,937 cycles, 43.5 s at a load of 10 against 40 s
     - `mixed replay <2026-12-25-mixed-replay.rst>`__
   * - 2026-12-25
     - jit2 (7a0abf9)
     - partition
     - a following frame started only when its first words' reads can take 34 cycles; the same with an egress FIFO of 8 words
     - every frame whole up to reads of 34 cycles; ``mixed`` 0 of 31 runs at 100%, ``mixed`` and ``stall`` below line rate at 8.00 ns; with 8 words ``stall`` 99.98%; not in the release
     - `mixed safe start <2026-12-25-mixed-safe-start.rst>`__
   * - 2026-12-25
     - bdc7a2f, 1694555 (sources of rel102)
     - top
     - partition abstract with its pins' gate and diffusion areas on the pin's layer, top rebuilt from the floorplan; then bridges at the partition inputs in the ECO
     - flow's check on rel102's final 0 to 3 partition pin breaches; sign-off antenna FAIL on net126988 (224.65) with the abstract alone, PASS with the bridges; routing, electrical and slack PASS
     - `partition pin antennas <2026-12-25-partition-pin-antennas.rst>`__
   * - 2026-12-25
     - d3057de, fc3a328 to 5d276d2
     - top
     - mutant check after the bank rules and the start rule; new ``line65`` cases; crossbar bench's shared-bank reads; equivalence job on two argued survivors
     - all 27 of 30 and control 16 of 20 against 26 and 15; 28 and 97 caught by ``line65``; 5, 100, 104 open; 0, 8, 103, 108 argued, 8 not equivalent at a macro pin and 108 without an answer
     - `top mutants, bank rules <2026-12-25-top-mutants-bank-rules.rst>`__
   * - 2026-12-25
     - b0cf811
     - both
     - release 1.2: the replay case on both releases, ``mixed`` over 31 periods and rounds, fresh-clone ``make signoff``, whole and release runs
     - replay 97.08% with frames lost on 1.0.1, 100% on 1.2; ``mixed`` 0 against 22 of 31; partition PASS (whole and release); top release FAIL on goals and record, whole run not ended at the record
     - `release 1.2 <2026-12-25-release-1.2.rst>`__
   * - 2026-12-25
     - fe2629d, ad581cc
     - top
     - mutant check on release 1.2's sources; probes and cut-down traffic for the bank survivors; two pinned ``line65`` cases
     - all 28 of 30 and control 18 of 20 against 27 and 16; 5, 100 and 104 caught by ``line65``; 0, 8, 103, 108 stay argued; coverage unchanged
     - `top mutants 104, 5 and 100 <2026-12-25-top-mutants-104.rst>`__
   * - 2026-12-25
     - fe2629d, 5816ce0
     - both
     - release 1.2: ``make signoff`` from a fresh clone of each, to its views' read-back; release runs on 5816ce0's build
     - partition PASS (whole and release); top OPEN on the outline goal alone (whole), release FAIL on that goal alone (30 checks pass, record included); views' read-back FAIL at the slow corner (``tx_tdata[0]`` setup 0.177 ns from sign-off's, 0.15 allowed); 6,872 s for 5816ce0
     - `release 1.2 <2026-12-25-release-1.2.rst>`__
   * - 2026-12-26
     - db2f0e9
     - top
     - mutant check's four survivors: each mutation by hand in a scratch copy, the twelve runs and a test-mode case inside a BIST session with every output traced
     - 1, 9, 103 and 109 give the same port traces as the design in every run and stay argued; bench unchanged
     - `top survivors <2026-12-26-top-survivors.rst>`__
   * - 2026-12-26
     - f4943ea, db2f0e9
     - both
     - release 1.3's cases on release 1.2's RTL and on its own; staging depths 6/7, 7/8, 7/7 and 8/7 with the out-of-step cases; ``mixed`` over 31 periods and rounds on both releases
     - every case fails on 1.2 and passes on 1.3 (the reset case only in the crossing's unit bench); 8/7 loses no frame with 7 words reached; ``mixed`` 20 of 31 on both
     - `release 1.3 <2026-12-26-release-1.3.rst>`__
   * - 2026-12-26
     - db2f0e9, ce60891
     - partition
     - mutant check; two cases for survivors 92 and 99
     - 28 of 30 and 17 of 20 on db2f0e9, 28 of 30 and 19 of 20 on ce60891; 12, 17 and 95 argued
     - `release 1.3 <2026-12-26-release-1.3.rst>`__
   * - 2026-12-26
     - db2f0e9
     - both
     - release 1.3: ``make signoff`` from a fresh clone, whole and release runs
     - 8,358 s; own checks pass; partition PASS (whole, 29 checks, and release, 30); top OPEN on the outline goal alone (29 checks pass); views read back within 0.13 ns at both corners
     - `release 1.3 <2026-12-26-release-1.3.rst>`__
   * - 2026-12-26
     - db2f0e9, bf2b996
     - top
     - release 1.4's out-of-step cases on release 1.3's RTL and on its own, at the bench's lengths and at 100, 1,000 and 100 frames; variants with four slots, a read priority and three free-queue holds; ``mixed`` over 31 periods and rounds; probes of blocked reads, held frees and one port's step
     - no frame lost on 1.4 where 1.3 lost 2 and 7 over 100 frames; idle cycles 1, 6 and 102 against 424, 216 and 293; ``mixed`` 31 of 31 against 20; no blocked read in the bench; read block and free hold seen to fail in the unit benches
     - `release 1.4 <2026-12-26-release-1.4.rst>`__
   * - 2026-12-26
     - bf2b996, 9129059, 11b281c
     - both
     - release 1.4: ``make signoff`` from a fresh clone, the top's whole runs, ECO and grid changes, the top's rebuild and own checks, both levels' whole runs
     - partition PASS (29 checks, twice); top failed on a partition pin antenna, then on a drop of 0.903%; on 11b281c partition PASS again and the top's whole run with 27 checks passed and its DRC still running at landing
     - `release 1.4 <2026-12-26-release-1.4.rst>`__
   * - 2026-12-26
     - 09a8c6d's RTL and flow, a93093f's settings
     - top
     - three trials of the top's outline and taps on release 1.4's netlist: an area limit of 11.55 mm2, the crossbar strip at 39% and at 38.3% with the BIST controller in the bank strip, to the ECO stage and sign-off's ``ir`` check
     - 11.55 mm2 routed clean, setup +0.083 ns, hold +0.033 ns, drop 0.767% and 0.751% at six taps; at 39% one Metal4 spacing error and an ECO that stopped; without the BIST controller the bank strip's logic at 26.2%
     - `outline and taps <2026-12-26-top-outline-taps.rst>`__
   * - 2026-12-26
     - 11b281c's RTL, ea51fdf's bench
     - top
     - bench run ``mixed_start`` with a monitor of frame ends, enqueues and reads in a scratch build; two read channel orders; 48 multicast frames on an idle switch
     - 14 idle cycles between 65-byte frames, traced to the commit, link writes and read channel at frame 47; fewest held words first 15, one word a turn 30; copies at 35 and 50 cycles after reset, then 39 and 54
     - `mixed start <2026-12-26-mixed-start.rst>`__
   * - 2026-12-26
     - ea51fdf, 3b99460, 0b62007, ab5241a, 8657418
     - both
     - release 1.5: ``make signoff`` from a fresh clone, four mends of the ECO's antenna repair at partition inputs, the top's rebuild, own checks and whole run
     - partition PASS (28 checks) on 0b62007's build; on 8657418 the top SIGNOFF OPEN on its 10 mm2 goal alone, 28 checks passed, setup +0.020 ns and hold +0.040 ns in sign-off, drop 0.77%, 11.55 mm2; earlier commits stopped in the ECO or failed an antenna
     - `release 1.5 <2026-12-26-release-1.5.rst>`__
   * - 2026-12-26
     - 8657418's build, f545210's read-back
     - top
     - views' read-back traced: the same path in the flow's timer and the open timer that sign-off runs, the views' arcs against the block's underated delays, then the read-back with the block's derate and sign-off's reference clock
     - slow corner PASS at most 0.128 ns from sign-off (0.208 ns before), fast PASS at most 0.015 ns; the three bad cases fail as they must
     - `views read-back <2026-12-26-views-read-back.rst>`__
   * - 2026-12-26
     - 11b281c's RTL and ea51fdf's bench; 2562f19, e02f6d4, b05afe9
     - top
     - ``mixed_start`` traced with a monitor of commits, reads and first bytes; holds of 8 and 16 cycles after every gap, and of 16 cycles at a busy period's start alone; the taken hold with ``tb/run.sh``'s thirteen runs and ``mixed`` over 31 periods and rounds; mutant 99 by hand
     - the hold at a busy period's start: ``mixed_start`` 0 idle cycles (14 before), out-of-step cases 9, 0 and 45 (1, 6 and 140 before), ``mixed`` 31 of 31 at 100%; holds after every gap lengthened gaps and lost three frames; out-of-step idle pins catch mutant 99
     - `busy-period hold <2026-12-26-busy-period-hold.rst>`__
   * - 2026-12-26
     - e02f6d4 to b05afe9
     - both
     - release 1.6: fresh-clone build with three stops (abstract short, SRAM capture setup, die past 11.55 mm2), own checks, both whole runs, views and read-back, ``.ci/run``
     - partition PASS (28 checks); top SIGNOFF OPEN on its 10 mm2 goal alone, 28 checks passed, setup +0.055 ns and hold +0.022 ns in sign-off, drop 0.84%, 11.54 mm2; read-back within 0.013 ns (slow) and 0.076 ns (fast); CI 20 passed in 1,635 s
     - `release 1.6 <2026-12-26-release-1.6.rst>`__
   * - 2026-12-27
     - b05afe9, 2d5840c, d14cabf, 7019e0a
     - both
     - frame pairs committed 1 to 20 cycles apart on release 1.6; the hold by frame stamps and by the commit wait in scratch builds, each with ``line65`` and the thirteen runs; the partition's area at each step of the second
     - release 1.6 held frames that met no contention to 39 and 40 cycles; both designs give 23 (24 once); stamps grew the partition to 1.528 mm2; the commit wait keeps it at 1.499 mm2, with out-of-step idle cycles 1 and 0, 15 and 0, 20 and 31
     - `late first frame <2026-12-27-late-first-frame-hold.rst>`__
   * - 2026-12-27
     - d14cabf to 83b6a9e
     - both
     - release 1.7: build with stops (area, a route fault at a pin, slow drivers in the ECO, a partition register off its clock leaf, the taps), own checks, both whole runs, views and read-back, ``.ci/run``
     - partition PASS (29 checks); top SIGNOFF OPEN on its 10 mm2 goal alone, 29 checks passed, setup +0.085 ns and hold +0.060 ns in sign-off, drop 0.84%, 11.54 mm2; flat shift miss of 0.030 ns at ``scan_out[8]`` listed; read-back within 0.053 ns (slow) and 0.098 ns (fast); CI 20 passed in 1,192 s
     - `release 1.7 <2026-12-27-release-1.7.rst>`__
