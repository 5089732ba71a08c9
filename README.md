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

Release 1.0 (tag `v1.0`, on the commit that states it here; its figures come
from the build of commit `629b05d`) is not signed off at the top: the top's
outline misses the 10 mm2 goal of its limits, and sign-off's netlist runs at
one random start seed stop at time 0, so both stand in `signoff/pending` and
the top's whole run gives SIGNOFF OPEN. The partition is signed off.

- Partition, at the specification's 62% (1006.56 x 1409.94 um, 1.42 mm2): the
  whole run with `--record` and the `--release` run both gave SIGNOFF PASS
  (29 and 30 checks), with the outline goal in.
- Top, 4128.48 x 2795.38 um (11.54 mm2): the whole run with `--record` gave SIGNOFF OPEN (28 checks pass): every check passes but the outline goal and the netlist runs at random start seed 2, both listed in `signoff/pending` (`runs/2026-12-24-release.rst`). The `--release` run gave SIGNOFF FAIL on those two and on the record of the earlier top, which the `--record` run has since replaced.
- `make signoff` ran once from a fresh clone of commit `629b05d` into an empty
  `build/`: it rebuilt both levels with layouts equal byte for byte to the
  working build's, passed every own check with its bad cases and gave the
  partition SIGNOFF PASS. Its top run was stopped once its netlist simulation
  check failed; the top's runs above are on the working build.

The figures below come from the build of commit `629b05d`'s sources (flows at 8
threads; the same layouts at any thread count), from sign-off's runs where they
gave them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.268 ns, hold +0.059 ns; top setup +0.050 ns, hold +0.030 ns; flat timing across both levels passes in all four modes at both corners | sign-off, `make flat` |
| Partition outline | 1:1.4 at 62%, 1.5 mm2 goal | 1006.56 x 1409.94 um, 1.42 mm2, 61.9% | sign-off goals, `make check-quad` |
| Top outline | 10 mm2 goal, top logic at 60% | 11.54 mm2, crossbar strip at 28.7%, bank strip at 27.2%: open | sign-off goals, `make top-check-floorplan` |
| Partition cells | 26,000 planned | 27,610 synthesized, 26,348 without buffers | synthesis |
| Top cells | 22,000 planned | 42,677 synthesized, 40,138 without buffers | synthesis |
| Line rate, 64-byte frames | 100% | 100.00% | bench run `workload` |
| Line rate, 65-byte frames | 100% | 100.00% | `line65`, `mixed` |
| First byte after last byte | 24 cycles | 24 cycles | bench |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone | `make gate-final` |
| Scan chains | at most 1,100 flops, within 2% | 12 per partition (669 or 670), 48 at the top (869 or 870) | `make chains-summary` |
| Power, heavier workload (BIST) | measured | partition 37.71 mW; top 283.4 mW for the whole core | sign-off |
| Static IR drop | 0.7% partition, 0.9% top | partition 0.27%; top 0.84% | sign-off |
| Coverage, mutants | bars of the limits | partition lines 99.35%, branches 98.50%, mutants 93.3% and 90%; top lines 99.14%, branches 96.83%, mutants 86.7% and 80% in the recorded run (93.3% and 85% with the bench commits after it) | sign-off |
| DRC, router and kit deck | 0 | 0 at the partition; top 0; LVS clean at both levels | sign-off |

Closed: the RTL of both levels and the bench, constraints in four modes, both
layouts to GDS, the partition's sign-off at its outline goal, equivalence of
the netlists with the RTL (every compare point of the top now proved), the scan
shift runs, the four-state runs, the TAP and BIST runs on the final netlists,
flat timing, the clock gates' enables timed in every mode, the hand-off views
and their read-back test.

Open: the top's outline (five attempts at 10 mm2, none routed:
`runs/2026-12-24-top-outline.rst`), and with it the floorplan check's two
items for the strips at 60%. Sign-off's netlist runs of the top with random start values of
seed 2 stop at time 0 on a BIST enable assertion; with assertions off the same
run passes, and the project's own netlist runs pass. Five of the top's mutants
survive with written arguments that no port sees them
(`runs/2026-12-24-top-mutants.rst`). Run `mixed` reaches 100% of the 65-byte
line rate only at the bench's exact timing: at clock periods of 7.97 to 8.05 ns
it measured 99.48 to 99.83%. DRC does not check density, which the block leaves
to the chip, and the top's equivalence job in the flow keeps eqcheck's control
rule off (`tools/README.rst`). The twelve bench runs took 47 s in the recorded
run on a loaded machine, and 39.9 s with the bench commits that followed it,
against the 40 s aim.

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
    make views-check views-check-bad   # the top's abstract and Liberty read back in a chip, against sign-off
    make images          # the layout pictures in doc/images, from the flows' pictures

The test command is `bash .ci/run`, which CI runs. It runs its steps side by
side, each at a fixed thread count within the machine's 15 cores, starts a step
only when the layouts that it reads are built, and keeps each step's log in
`build/ci/`. `build/` may be a link to a cache folder.
