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

Release 1.2 (tag `v1.2`, commit 5816ce0) changes the design for the first
time since release 1.0. A bank keeps its count of reads served while a write
asks until it serves the write, the partition spends a read credit in the
cycle in which it returns, a following frame starts on three stored words with
the fourth requested, and a write word that its bank refused twice goes ahead
of other accesses. The partition's abstract gives each pin the antenna areas
behind it, and the top bridges every partition input whose wire would rely on
the diode beside the pin. The partition is signed off. The top is not: its
outline misses the 10 mm2 goal of its limits, which stands in
`signoff/pending` with the floorplan check's two strip items.

- Partition, 1.42 mm2 at the specification's 62%: the
  whole run with `--record` gave SIGNOFF PASS (29 checks) and the `--release`
  run SIGNOFF PASS (30 checks).
- Top, 11.55 mm2: the whole run with `--record` in the
  fresh clone gave SIGNOFF OPEN with 29 checks passing and only the outline
  goal open as listed, and the `--release` run SIGNOFF FAIL on that goal alone,
  with 30 checks passing, the record among them.
- Run `mixed` now ends by replaying the arrival times that a period of 8.02 ns
  gives, at the bench's own 8.00 ns. Release 1.0.1 loses frames there and holds
  97.08% of the line rate; release 1.2 holds 100% and loses none. Over the 31
  periods and rounds of `runs/2026-12-25-mixed-jitter.rst`, release 1.0.1 passes
  none and loses frames in every run, and release 1.2 passes 22 with no frame
  lost (`runs/2026-12-25-release-1.2.rst`).
- `make signoff THREADS=8` from a fresh clone of 5816ce0 into an empty
  `build/`: both levels rebuilt, every own check and bad case passed, the
  partition's whole run gave SIGNOFF PASS and the top's SIGNOFF OPEN as above,
  and the 28 views were written, in 6,872 s. The views' read-back then failed
  at the slow corner (open, below), so make stopped there. Its bad cases, run
  after it in the same clone, failed as they must. A clone of fe2629d ran
  in 7,241 s to the same end with the same verdicts.
- CI passed in 1,045 s on fe2629d, whose sources differ from this release's
  in the two bench cases only; its time on the landing that records this
  release is measured when it lands.

The figures below come from the fresh clone of 5816ce0 and sign-off's runs on
its build, where they gave them. The commits after it change documents,
pictures and records only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.446 ns, hold +0.059 ns; top setup +0.260 ns, hold +0.057 ns; flat timing across both levels passes in all four modes at both corners | sign-off, `make flat` |
| Partition outline | 1:1.4 at 62%, 1.5 mm2 goal | 1:1.40, 1.42 mm2, 61.9% | sign-off goals, `make check-quad` |
| Top outline | 10 mm2 goal, top logic at 60% | 11.55 mm2, crossbar strip at 28.8%, bank strip at 27.3%: open | sign-off goals, `make top-check-floorplan` |
| Partition cells | 26,000 planned | 27,480 synthesized, 26,195 without buffers | synthesis |
| Top cells | 22,000 planned | 43,110 synthesized, 40,594 without buffers | synthesis |
| Line rate, 64-byte frames | 100% | 100.00% | bench run `workload` |
| Line rate, 65-byte frames | 100% | 100.00% at 8.00 ns, the replay of 8.02 ns included; `mixed` at 100% in 22 of 31 periods and rounds, 99.78 to 99.96% in 9, no frame lost | `line65`, `mixed`, `runs/2026-12-25-release-1.2.rst` |
| First byte after last byte | 24 cycles | 23 cycles | bench run `line65` |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone | `make gate-final` |
| Scan chains | at most 1,100 flops, within 2% | 12 per partition (669 or 670), 48 at the top (870 or 871) | `make chains-summary` |
| Power, heavier workload (BIST) | measured | partition 37.38 mW; top 281.0 mW for the whole core | sign-off |
| Static IR drop | 0.7% partition, 0.9% top | partition 0.26%; top 0.84% | sign-off |
| Coverage, mutants | bars of the limits | partition lines 99.36%, branches 98.52%, mutants 93.3% and 90%; top lines 99.18%, branches 96.32%, mutants 93.3% and 90% | sign-off |
| Netlist runs from random starts | every run | 24 of 24 items at each level | sign-off gatesim |
| DRC, router and kit deck | 0 | partition 0; top 0 with the kit's extra rules in the whole run, the partition as its signed-off block; LVS clean at both levels | sign-off |
| Antennas | kit's rules | partition and top pass; the flow's check sees the partition pins' areas | sign-off, `make top-check-antennas` |

Open: the top's outline, and with it the floorplan check's two items for the
strips at 60% (`signoff/pending`). In run `mixed`, 9 of the 31 periods and
rounds stay 1 to 4 idle cycles short of 100%, from last writes, commits and
first reads that came later than in the frame before; a start on two words
with a read priority reached 28 of 31 but left the third word of a following
frame 21 cycles for its read, and a start that waits for old enough requests
kept every frame whole but missed line rate at 8.00 ns
(`runs/2026-12-25-mixed-safe-start.rst`). The design review's start rule
finding stands open: a following frame whose fourth word was requested less
than 12 cycles before its start is cut, and counted, if that read takes more
than 21 cycles plus the request's age, and the crossbar bench reaches 33 with
all four channels on one bank; no run at the top has met it
(`doc/design_review.rst`). Four of the top's mutants survive, 0, 8, 103 and
108, whose written arguments that no port sees them are not proved; the
equivalence checker found mutant 8 at the cell-link macro's write enable and
gave no answer on 108 (`runs/2026-12-25-top-mutants-bank-rules.rst`). The
bank arbitration's mutants 5, 100 and 104 are caught by two `line65` cases
that pin latencies measured on this RTL, as does the case for the arbiter's
turn (`runs/2026-12-25-top-mutants-104.rst`). The views' read-back fails at
the slow corner: the top's view gives `tx_tdata[0]` 0.177 ns less setup slack
than sign-off, against the check's 0.15 ns, and the cause is traced only in
part (`runs/2026-12-25-release-1.2.rst`). The twelve bench runs took 45.6 s on an idle machine
from `tb/run.sh`'s build, and 39.2 and 40.1 s in sign-off's bench checks of
the clone's whole runs, against the 40 s aim; the time follows their 410,000
cycles. The flow's antenna
check puts the partition's gate areas on the pin's layer and so charges the
partition's own Metal4 behind a pin to it, which is stricter than sign-off.
DRC does not check density, which the block leaves to the chip, and the top's
equivalence job keeps the equivalence checker's control rule off
(`tools/README.rst`).

Closed in this release: the frames that `mixed` lost, the antenna data at the
partition pins for the top's flow and at the top's own pins for the chip, the
top's surviving mutants 5, 28, 97, 100 and 104, and the flat step's
unconstrained endpoints. In shift and capture the partitions'
`rst_n` pins stay without a clocked start on purpose: the tester changes
`rst_n` with the clocks stopped, so it is bounded from the port by its maximum
delay alone, and a clocked start would add removal checks against the 3.4 ns
clock tree that the test protocol does not have (-2.997 ns as tried). The flat
step now fails on any other unconstrained endpoint of the sessions on the
partitions' timing views (`tests/flat/unconstrained.awk`).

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
