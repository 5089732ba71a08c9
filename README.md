# Stevensite-SWP

Stevensite-SWP is the frame switching and policing core of a 16-port ARINC 664
switch in IHP SG13G2 at 125 MHz. Four copies of the partition `swp_quad` (four
ports and two SRAMs each) sit beside the top `swp_top`, which holds the shared
frame buffer of eight banks, the buffer manager, the register port, BIST
control and the TAP.

![top layout](doc/images/swp_top.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`microarchitecture.rst`, `design_review.rst`), with the integration guide
(`integration.rst`) and the generated summary of the scan chains and BIST
(`chains_bist.rst`), and the records of the runs that decided something are in
`runs/`. Tool versions and which tool runs each step
are in `tools/README.rst`. The project needs the installed sign-off command
`signoff`, which is the only sign-off.

## Status

Both levels are signed off: on the build of commit `458cae2`'s sources, the
partition's whole sign-off run gave SIGNOFF PASS (28 checks) and then the top's
gave SIGNOFF PASS (30 checks), with nothing in `signoff/pending`
(`runs/2026-12-24-whole-signoff.rst`). `make signoff` rebuilds both levels, runs
the project's own checks and then both sign-off runs. CI (`.ci/run`) passed all
19 steps on a fresh clone of commit `34f4d56` in 45 minutes.
The RTL is frozen at commit `d83a3d8`, with one change since for a failing test
(`runs/2026-12-24-rtl-freeze.rst`). The table's figures come from that build
(bench in Verilator, flows at 8 threads), with sign-off's figures where its runs
gave them.

| Target | Specification | Measured |
|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.462 ns, hold +0.039 ns; top setup +0.277 ns, hold +0.042 ns (sign-off); flat timing across both levels passes in all four modes at both corners, shift and capture +0.290 ns |
| Partition cells | 26,000 planned (52,000 allowed) | 27,608 synthesized at `STAGE_DEPTH` 6 (26,344 without buffers and ties) |
| Top cells | 22,000 planned (44,000 allowed) | 45,073 synthesized, 42,270 without buffers and ties |
| Outline | 7 mm2 | 11.93 mm2 (4222 x 2826 um; partition 1030 x 1442 um), missed |
| Line rate, 64-byte frames | 100% | 100.00% (bench run `workload`) |
| Line rate, 65-byte frames | 100% | 100.00% (`line65`, and `mixed` after mixed lengths) |
| First byte after last byte | 24 cycles | 24 cycles |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone |
| Scan chains | at most 1,100 flops | 12 per partition (669 or 670), 48 at the top (869 or 870) |
| Power, heavier workload (BIST) | measured | 283.9 mW for the whole core, each partition 37.6 mW (sign-off) |
| Static IR drop | 0.7% partition, 0.9% top | 0.29% partition, 0.82% top, in the BIST window |
| DRC, router and kit deck | 0 | 0 at both levels; LVS clean at both |

Closed: the RTL of both levels and the bench (all twelve runs pass, and the
multicast power run), constraints in four modes, both layouts to GDS, both
sign-off runs, equivalence of the netlists with the RTL, the scan shift runs of
both levels, the four-state runs, the TAP and BIST runs on the final netlist
(started under traffic, with every memory port's enables watched around each
change of its BIST enable), flat timing, and the utilization, skew and
insertion-delay report (`make flat clock-report`).

Open: the outline misses 7 mm2, because the top holds about twice the planned
cells and its crossbar strip is sized for its wires. DRC did not check density,
and the top's equivalence check rests 2 of 32,956 compare points on random
simulation. `runs/2026-12-24-whole-signoff.rst` lists these. The top's mutant
check passes with 93.3% and 85%, and its five survivors cannot be seen at the
ports. The twelve bench runs took 39.9 s in one check, against 49.7 s for the
bench before at the same load. The 65-byte line rate of `mixed` after its mixed
rounds reaches 100% only at the run's own timing, and 99.39% to 99.96% when its
start or clock period moves slightly (`runs/2026-12-24-top-mutants.rst`).

## Use

    make views-quad      # partition: synthesis to routed GDS, LEF and Liberty
    make synth-top top-gds   # top: synthesis, floorplan, scan, clock tree, routing and GDS
    make unit            # unit benches
    tb/run.sh            # the twelve bench runs in Verilator
    make flat clock-report   # flat timing across both levels, utilization, skew and insertion delay
    make clock-gates     # every clock gate's enable timed, both levels, every mode and corner
    make chains-summary  # doc/chains_bist.rst from the chain lists, the RTL and the netlist runs
    make equiv-quad equiv-top    # equivalence of the netlists with the RTL
    make gate gate-final # netlist simulations: scan shift, four-state reset, TAP and BIST
    make signoff         # rebuild both levels, the own checks, both whole sign-off runs, then the views
    make views           # hand-off views of both levels in build/views
    make views-check views-check-bad   # the top's abstract and Liberty read back in a chip, against sign-off
    make images          # the layout pictures in doc/images, from the flows' pictures

The test command is `bash .ci/run`, which CI runs. It runs its steps side by
side, each at a fixed thread count within the machine's 15 cores, starts a step
only when the layouts that it reads are built, and keeps each step's log in
`build/ci/`. `build/` may be a link to a cache folder.
