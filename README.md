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

Release 1.0.1 (tag `v1.0.1`, on the commit that states it here) keeps release
1.0's netlists and layouts byte for byte. Every RTL assertion now waits until
its reset has acted, so that sign-off's netlist runs pass from every random
start, and the records follow the current bench. The top is not signed off:
its outline misses the 10 mm2 goal of its limits, which stands in
`signoff/pending` with the floorplan check's two strip items. The partition is
signed off.

- Partition, at the specification's 62% (1006.56 x 1409.94 um, 1.42 mm2): the
  whole run with `--record` gave SIGNOFF PASS (29 checks) with the outline goal
  in, and each `--release` run SIGNOFF PASS (30 checks).
- Top, 4128.48 x 2795.38 um (11.54 mm2): the whole run with `--record` gave SIGNOFF OPEN, 29 checks passing and only the outline goal open, as listed. The `--release` run
  gave SIGNOFF FAIL on the outline goal alone, with 30 checks passing.
- Sign-off's netlist check passes all 24 items at both levels: the twelve runs
  on the synthesized and the final netlist, from random start seeds 1 to 3 and
  from all ones. In release 1.0 seed 2 stopped at the first clock edge on a
  memory wrapper's BIST enable assertion, which judged the random start state
  (`runs/2026-12-24-release-1.0.1.rst`).
- `make signoff` from a fresh clone of cc836e8 into an empty `build/` ran to
  its end in 2 h 37 min at five threads: both levels rebuilt byte for byte,
  every own check and bad case passed, the partition gave SIGNOFF PASS, the top
  SIGNOFF OPEN on the outline goal alone, and the views' read-back passed
  within 0.125 ns of sign-off (`runs/2026-12-24-release-1.0.1.rst`).
- CI's side-by-side schedule passed in 1,147 s on release 1.0's commit and in
  1,063 s (17.7 minutes) on release 1.0.1's, against an aim of 30 minutes.
- The top plan for 10 mm2 was built as three architectures and judged at the
  trial global route. None routed: the one crossbar strip ran out of
  horizontal tracks at every cut, so this design and floorplan stay
  (`runs/2026-12-25-top-outline-10mm2.rst`). The floorplan is a variant of the
  top flow (`TOP_OUTLINE=10mm2`), and the release floorplan builds byte for
  byte as before.

The figures below come from the build of commit `69b53fe`'s sources, which
equals release 1.0's build and the fresh-clone builds of cc836e8 and 7b68a2d
byte for byte, from sign-off's runs where they gave them. The commits after
v1.0.1 add records, documents and the 10 mm2 variant of the top flow, and
change neither design nor layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.268 ns, hold +0.059 ns; top setup +0.050 ns, hold +0.030 ns; flat timing across both levels passes in all four modes at both corners | sign-off, `make flat` |
| Partition outline | 1:1.4 at 62%, 1.5 mm2 goal | 1006.56 x 1409.94 um, 1.42 mm2, 61.9% | sign-off goals, `make check-quad` |
| Top outline | 10 mm2 goal, top logic at 60% | 11.54 mm2, crossbar strip at 28.7%, bank strip at 27.2%: open | sign-off goals, `make top-check-floorplan` |
| Partition cells | 26,000 planned | 27,610 synthesized, 26,348 without buffers | synthesis |
| Top cells | 22,000 planned | 42,677 synthesized, 40,138 without buffers | synthesis |
| Line rate, 64-byte frames | 100% | 100.00% | bench run `workload` |
| Line rate, 65-byte frames | 100% | 100.00% at 8.00 ns; `mixed` 99.48 to 99.96% at 7.97 to 8.05 ns, frames lost at 8.02 ns | `line65`, `mixed`, `runs/2026-12-24-mixed-periods.rst` |
| First byte after last byte | 24 cycles | 24 cycles | bench |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone | `make gate-final` |
| Scan chains | at most 1,100 flops, within 2% | 12 per partition (669 or 670), 48 at the top (869 or 870) | `make chains-summary` |
| Power, heavier workload (BIST) | measured | partition 37.71 mW; top 283.3 mW for the whole core | sign-off |
| Static IR drop | 0.7% partition, 0.9% top | partition 0.27%; top 0.84% | sign-off |
| Coverage, mutants | bars of the limits | partition lines 99.36%, branches 98.52%, mutants 93.3% and 90%; top lines 99.17%, branches 96.28%, mutants 93.3% and 85% | sign-off |
| Netlist runs from random starts | every run | 24 of 24 items at each level | sign-off gatesim |
| DRC, router and kit deck | 0 | 0 at the partition; top 0; LVS clean at both levels | sign-off |

Closed: the RTL of both levels and the bench, constraints in four modes, both
layouts to GDS, the partition's sign-off at its outline goal, equivalence of
the netlists with the RTL (every compare point of the top proved), sign-off's
netlist runs from every start, the scan shift runs, the four-state runs, the
TAP and BIST runs on the final netlists, flat timing, the clock gates' enables
timed in every mode, the hand-off views and their read-back test.

Open: the top's outline, and with it the floorplan check's two items for the
strips at 60% (`signoff/pending`). Five outlines near 10 mm2
(`runs/2026-12-24-top-outline.rst`) and three architectures of the plan in
`doc/top_plan.rst` (`runs/2026-12-25-top-outline-10mm2.rst`) did not route.
Run `mixed` reaches 100% of the 65-byte line rate only at 8.00 ns: writes can
wait behind many reads at a bank, a read credit waits a cycle in a register
before it is spent again, and at 8.02 ns two staging FIFOs overflowed and frames
were lost (`runs/2026-12-24-mixed-periods.rst`, specification section Bank
arbitration). A change that restores both bounds and reaches 23 of 31 runs at
100% with no loss is on a side branch and not in this release
(`runs/2026-12-25-mixed-jitter.rst`): its fresh-clone sign-off passed at the
partition and failed at the top on one net's antenna ratio at a partition pin
(224.65 against 200), which the flow's own antenna check does not see, since
the partition's abstract gives its pins no gate area. The release's routes
pass that check by their layout alone, so any change at the top can meet it.
The twelve bench runs at 8.00 ns do not meet the `mixed` limit, and the bench
holds its limit of twelve runs. The flat timing step's runs on the partition's
timing views (`tests/flat/flat.mk`) report 4 unconstrained endpoints, the
partitions' `rst_n` pins, in shift and capture mode; they only give the
comparison figures and do not gate the step, which times the flat netlist. Five of the top's mutants survive with written arguments that no
port sees them (`runs/2026-12-24-top-mutants.rst`). DRC does not check density,
which the block leaves to the chip, and the top's equivalence job in the flow
keeps the equivalence checker's control rule off (`tools/README.rst`). The twelve bench runs
took 45 s in the recorded whole run and 54 s in the fresh clone's, on a loaded machine, against the 40 s aim.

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
| 1.2 | `v1.2` | the commit that adds this row | bank bounds and the four-cycle read loop restored, start rule for following frames, antenna areas at the partition pins, bridges at the partition inputs |
