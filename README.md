# Stevensite-SWP

Stevensite-SWP is the frame switching and policing core of a 16-port ARINC 664
switch in IHP SG13G2 at 125 MHz. Four copies of the partition `swp_quad` (four
ports and two SRAMs each) sit beside the top `swp_top`, which holds the shared
frame buffer of eight banks, the buffer manager, the register port, BIST
control and the TAP.

![top layout](doc/images/swp_top.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`microarchitecture.rst`, `design_review.rst`, and the plan for a 10 mm2 top
in `top_plan.rst`), with the integration guide
(`integration.rst`) and the generated summary of the scan chains and BIST
(`chains_bist.rst`), and the records of the runs that decided something are in
`runs/`. Tool versions and which tool runs each step
are in `tools/README.rst`. The project needs the installed sign-off command
`signoff`, which is the only sign-off.

## Status

Release 1.3 (tag `v1.3`, commit db2f0e9) mends six faults of release 1.2.
An ingress lane drops a frame that cannot get a cell as overflow without
waiting for one, and drops a received frame whose staged word has waited 128
cycles for a cell the same way. The ingress staging holds 8 words, as
planned, while the egress FIFO keeps its 7. A lane or partition that has been
passed over by as many frame ends as there are other lanes goes first, so
runts on some ports starve no other port. The policer starts a sweep read
only after a cycle with no read. The register port's held command and answer
and the BIST fail flags have no reset, so neither side's reset changes what
the other side samples. The partition's grid has Metal5 straps across its
logic. The partition is signed off. The top is not: its outline misses the
10 mm2 goal of its limits, which stands in `signoff/pending` with the
floorplan check's two strip items.

- Partition, 1035.36 x 1447.74 um (1.499 mm2) at the specification's 62%:
  the whole run with `--record` gave SIGNOFF PASS (29 checks) and the
  `--release` run SIGNOFF PASS (30 checks).
- Top, 4243.68 x 2821.84 um (11.98 mm2): the whole run with `--record` in the
  fresh clone gave SIGNOFF OPEN with 29 checks passing and only the outline
  goal open as listed. No `--release` run was made at the top, since that goal
  fails it.
- `make signoff THREADS=8` from a fresh clone of db2f0e9 into an empty
  `build/`: both levels rebuilt, every own check and bad case passed, the
  partition's whole run gave SIGNOFF PASS and the top's SIGNOFF OPEN as above,
  the 28 views were written and read back within the check's 0.15 ns at both
  corners, and the views' bad cases failed as they must, in 8,358 s.
- Each fault has a case that fails on release 1.2's RTL and passes on this
  release, in the bench or a unit bench (`runs/2026-12-26-release-1.3.rst`).
- CI passed in 882 s on f4943ea; `.ci/run` was not run locally on this
  release, and its time here is measured when it lands.

The figures below come from the fresh clone of db2f0e9 and sign-off's runs on
its build, where they gave them. The commits after it add two bench cases
that catch the partition's mutants 92 and 99, a check of the partition's
Metal5 straps in `make check-quad`, documents and records; their own runs are
named where they are cited.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.315 ns, hold +0.047 ns; top setup +0.178 ns, hold +0.055 ns; flat timing across both levels passes in all four modes at both corners | sign-off, `make flat` |
| Partition outline | 1:1.4 at 62%, 1.5 mm2 goal | 1:1.40, 1.499 mm2, 62.1% | sign-off goals, `make check-quad` |
| Top outline | 10 mm2 goal, top logic at 60% | 11.98 mm2, crossbar strip at 28.8%, bank strip at 26.6%: open | sign-off goals, `make top-check-floorplan` |
| Partition cells | 26,000 planned | 29,343 synthesized, 28,151 without buffers | synthesis, sign-off size |
| Top cells | 22,000 planned | 43,428 synthesized, 41,012 without buffers | synthesis, sign-off size |
| Line rate, 64-byte frames | 100% | 100.00% | bench run `workload` |
| Line rate, 65-byte frames | 100%, no frame lost | 100.00% at 8.00 ns with all ports starting together, the replay of 8.02 ns included; ports starting out of step lose no frame but leave idle cycles while the busy period builds up (open); `mixed` at 100% in 20 of 31 periods and rounds, 99.74 to 99.96% in 11, no frame lost, the same as release 1.2 in the same sweep | `line65`, `mixed`, `runs/2026-12-26-release-1.3.rst` |
| First byte after last byte | 24 cycles | 23 cycles, 24 when the last byte meets a policer sweep | bench runs `line65`, `policer` |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone | `make gate-final` |
| Scan chains | at most 1,100 flops, within 2% | 12 per partition (723 or 724), 48 at the top (925 or 926) | `make chains-summary` |
| Power, heavier workload (BIST) | measured | partition 38.09 mW; top 286.7 mW for the whole core | sign-off |
| Static IR drop | 0.7% partition, 0.9% top | partition 0.29%; top 0.83% | sign-off |
| Coverage, mutants | bars of the limits | partition lines 99.31%, branches 98.57%, mutants 93.3% and 85%; top lines 99.16%, branches 96.43%, mutants 93.3% and 90% | sign-off |
| Netlist runs from random starts | every run | 24 of 24 items at each level | sign-off gatesim |
| DRC, router and kit deck | 0 | partition 0; top 0 with the kit's extra rules in the whole run (6,171 s of DRC), the partition as its signed-off block; LVS clean at both levels | sign-off |
| Antennas | kit's rules | partition and top pass; the flow's check sees the partition pins' areas | sign-off, `make top-check-antennas` |

Open: the top's outline, and with it the floorplan check's two items for the
strips at 60% (`signoff/pending`). When the ports' 65-byte frames start out
of step, no frame is lost, but the receivers see idle cycles between frames
while the busy period builds up (424 over the 48 frames a port of the first
such case in `line65`), because the wait of the last word's write at its bank
still moves each frame's commit; a registered choice of each write channel's
offer cut them to 40 but cost 4,535 cells and 3.7 ns at the crossbar. In run
`mixed`, 11 of 31 periods and rounds stay 1 to 6 idle cycles short of 100%,
the same runs as on release 1.2, from last writes, commits and first reads
that came later than in the frame before (`runs/2026-12-25-mixed-jitter.rst`).
The design review's start rule finding stands open: a following frame whose
fourth word was requested less than 12 cycles before its start is cut, and
counted, if that read takes more than 21 cycles plus the request's age, and
the crossbar bench reaches 33 with all four channels on one bank; no run at
the top has met it (`doc/design_review.rst`). A decided frame that waits 128
cycles for a cell is dropped; the longest wait seen with cells to grant was
64 cycles, in `mixed` while the buffer refilled from 4 free cells. Three of
the partition's mutants (12, 17 and 95) and four of the top's (1, 9, 103 and
109) survive, with written arguments that no port sees them, not proved
(`runs/2026-12-26-release-1.3.rst`, `runs/2026-12-26-top-survivors.rst`).
With `SCAN_MODE` selected through the TAP inside a BIST session, the ports
open during the session and the cell-link macro sees functional enables
while its BIST enable is high; the interface does not define test mode
during a session, and no check judges it. The bank arbitration's mutants of
release 1.2 are caught by two `line65` cases that pin latencies measured on
the RTL, as does the case for the arbiter's turn. The twelve bench
runs took 42.4 s (partition) and 38.3 s (top) of simulation in sign-off's bench checks
of the clone's whole runs, against the 40 s aim, and 43.3 s from `tb/run.sh`'s
build of ce60891 on a loaded machine, with the two cases for the partition's
mutants. The flow's antenna check puts the partition's gate areas
on the pin's layer and so charges the partition's own Metal4 behind a pin to
it, which is stricter than sign-off. DRC does not check density, which the
block leaves to the chip, and the top's equivalence job keeps the
equivalence checker's control rule off (`tools/README.rst`).

Closed in this release: a dropped frame's wait for a cell, the loss of
65-byte frames whose ports start out of step, frames lost behind runts on
other ports, the sweep's delay of an isolated frame past 24 cycles, the
resets that cleared data that the register port's other side or the TAP was
sampling, and the partition grid without Metal5 straps over its logic. In
shift and capture the partitions' `rst_n` pins stay without a clocked start
on purpose: the tester changes `rst_n` with the clocks stopped, so it is
bounded from the port by its maximum delay alone, and a clocked start would
add removal checks against the 3.4 ns clock tree that the test protocol does
not have (-2.997 ns as tried). The flat step fails on any other
unconstrained endpoint of the sessions on the partitions' timing views
(`tests/flat/unconstrained.awk`).

## Use

    make views-quad      # partition: synthesis to routed GDS, LEF and Liberty
    make synth-top top-gds   # top: synthesis, floorplan, scan, clock tree, routing and GDS
    make unit unit-bad   # unit benches, and the memory wrappers reporting planted accesses
    tb/run.sh            # the twelve bench runs in Verilator
    make flat clock-report   # flat timing across both levels, utilization, skew and insertion delay
    make clock-gates     # every clock gate's enable timed, both levels, every mode and corner
    make chains-summary  # doc/chains_bist.rst from the chain lists, the RTL and the netlist runs
    make equiv-quad equiv-top    # equivalence of the netlists with the RTL
    make gate gate-final # netlist simulations: scan shift, four-state reset, TAP and BIST
    make signoff         # rebuild both levels, the own checks, both whole sign-off runs, then the views
    make views           # hand-off views of both levels in build/views
    make top-check-antennas top-check-antennas-bad   # the top's antennas with the partition pins' areas
    make views-check views-check-bad   # the top's abstract and Liberty read back in a chip, against sign-off
    make images          # the layout pictures in doc/images, from the flows' pictures

The test command is `bash .ci/run`, which CI runs. It runs its steps side by
side, each at a fixed thread count within the machine's 15 cores, starts a step
only when the layouts that it reads are built, and keeps each step's log in
`build/ci/`. `build/` may be a link to a cache folder.

## Releases

A tag may not travel with a clone, so each release is listed here with its
commit.

| Release | Tag | Commit | Content |
|---|---|---|---|
| 1.0 | `v1.0` | e84d8c6 | both levels laid out; partition signed off, top open on its outline |
| 1.0.1 | `v1.0.1` | cc836e8 | release 1.0's netlists and layouts; every RTL assertion waits until its reset has acted |
| 1.2 | `v1.2` | 5816ce0 | bank bounds and the four-cycle read loop restored, start rule for following frames, antenna areas at the partition pins, bridges at the partition inputs, bench cases for the bank arbitration |
| 1.3 | `v1.3` | db2f0e9 | dropped frames leave without a cell, a bound on a frame's wait for a cell, 8 staging words, bounded wait of frame ends behind runts, sweep reads spaced, register crossing and BIST flags kept through resets, Metal5 straps over the partition's logic |
