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

Release 1.4 (tag `v1.4`, commit 11b281c) takes the write wait out of the
frame's commit. A lane ends a frame once its last word has left for the top,
the top holds back a read of a word that still waits in a write slot and
keeps a freed chain off the free lists until its partition's slots that held
words have been written, and each write channel has eight slots instead of
four. Ports whose 65-byte frames start out of step lose no frame, where
release 1.3 lost some in longer runs, and their receivers see 1 to 6 idle
cycles in all instead of hundreds, while the case that puts every port on
one bank a window still shows about 100 as its busy period builds up. Run
`mixed` reaches 100% in all 31 periods and rounds of its sweep. The partition
is signed off. The top is not: its outline misses the 10 mm2 goal of its
limits by more than before, since the crossbar grew, and that goal stands in
`signoff/pending` with the floorplan check's two strip items.

- Partition, 1032.96 x 1447.74 um (1.495 mm2) at the specification's 62%:
  the whole run with `--record` gave SIGNOFF PASS (29 checks), with the
  bench of bf2b996 and again with that of 11b281c, which runs two
  out-of-step cases longer.
- Top, 4234.08 x 2961.70 um (12.54 mm2): the whole run on the final build passed every check that had ended when this release was landed, 27 of them, the antenna, drop, bench, gatesim, LVS and mutant checks among them; its DRC with the kit's extra rules was still running, so the run has no verdict yet, and the outline goal stays open as listed.
- `make signoff THREADS=8` ran in a fresh clone of bf2b996 into an empty
  `build/`. It stopped at the top's floorplan check, whose tap items found
  sign-off's supply sources at the old die's north edge (c9165c1 moves them).
  Run again there, it built both levels, passed every own check and bad case
  and the partition's sign-off, and the top's whole run failed on one antenna
  at a partition pin. With the ECO's buffers at such inputs (9129059) a second
  whole run of the top failed on the static drop, 0.903% against 0.9%, and
  was stopped; the top now takes its supply from eight taps a rail (8e5558f,
  11b281c). The clone was brought to 11b281c, the top rebuilt with `make
  top-gds`, its own checks, the netlist runs and the views run again with
  `make`, and both levels' whole runs made again on that build:
  the partition's gave SIGNOFF PASS (29 checks), and the top's is described above. The views were written again; their read-back against sign-off (`make views-check`) needs the top's finished run and was not run.
- The out-of-step cases, both releases' figures and the variants that were
  tried are in `runs/2026-12-26-release-1.4.rst`.
- CI passed in 1,030 s on 52d9d13; `.ci/run` was not run locally on this
  release, and its time here is measured when it lands.

The figures below come from that build of 11b281c and sign-off's runs on it,
where they gave them. The commits after it add documents and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.404 ns, hold +0.055 ns; top setup +0.165 ns, hold +0.052 ns by the flow's final report, sign-off's slack check passing its 90 items; flat timing across both levels passes in all four modes at both corners | sign-off, `make flat` |
| Partition outline | 1:1.4 at 62%, 1.5 mm2 goal | 1:1.40, 1.495 mm2, 61.9% | sign-off goals, `make check-quad` |
| Top outline | 10 mm2 goal, top logic at 60% | 12.54 mm2, crossbar strip at 28.6%, bank strip at 26.2%: open | sign-off goals, `make top-check-floorplan` |
| Partition cells | 26,000 planned | 28,997 synthesized, 27,722 without buffers | synthesis, sign-off size |
| Top cells | 22,000 planned | 51,283 synthesized, 47,824 without buffers | synthesis, sign-off size |
| Line rate, 64-byte frames | 100% | 100.00% | bench run `workload` |
| Line rate, 65-byte frames | 100%, no frame lost | 100.00% at 8.00 ns with all ports starting together, the replay of 8.02 ns included; `mixed` at 100% in all 31 periods and rounds of its sweep; ports starting out of step lose no frame, with 1 and 6 idle cycles in all in the two permutations and about 100 while every port on one bank a window builds up its busy period (open) | `line65`, `mixed`, `runs/2026-12-26-release-1.4.rst` |
| First byte after last byte | 24 cycles | 23 cycles, 24 when the last byte meets a policer sweep | bench runs `line65`, `policer` |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone | `make gate-final` |
| Scan chains | at most 1,100 flops, within 2% | 12 per partition (721 or 722), 48 at the top (954 or 955) | `make chains-summary` |
| Power, heavier workload (BIST) | measured | partition 37.88 mW; top 287.6 mW for the whole core | sign-off |
| Static IR drop | 0.7% partition, 0.9% top | partition 0.28%; top 0.87% | sign-off |
| Coverage, mutants | bars of the limits | partition lines 99.30%, branches 98.56%, mutants 93.3% and 95%; top mutants 86.7% and 85% (26 of 30 and 17 of 20 caught); the top's coverage check passed, and its figures come with the run's report | sign-off |
| Netlist runs from random starts | every run | 24 of 24 items at each level | sign-off gatesim |
| DRC, router and kit deck | 0 | partition 0; top: DRC with the kit's extra rules still running at landing, the partition as its signed-off block; LVS clean at both levels | sign-off |
| Antennas | kit's rules | partition and top pass; the flow's check sees the partition pins' areas, and the top's ECO buffers the 82 partition inputs whose wire reaches the pin from below with more than 30 um2 of Metal4, a case that the flow's check does not see | sign-off, `make top-check-antennas` |

Open: the top's outline, and with it the floorplan check's two items for the
strips at 60% (`signoff/pending`). The top's whole run on the final build had
not ended at landing, its DRC with the kit's extra rules still running, so
`runs/signoff.csv` keeps release 1.3's top rows and the views' read-back was
not run on this release. When the ports' 65-byte frames start out
of step, no frame is lost, but the receivers still see a few idle cycles:
1 over 100 frames a port in the first permutation of `line65` and 6 over 16
in the second, where a port's latency rises once by 1 to 4 cycles when other
lanes' reads start to meet its reads at the banks, and about 100 while the
case that puts every port on one bank a window builds up its busy period
(`runs/2026-12-26-release-1.4.rst`). The top bench never met a read of a
word still held in a write slot, and with the free queue's hold removed its
twelve runs still pass, so the unit benches carry those cases and no case of
the top bench fails on a weakened hold. The design review's start rule finding stands open: a following frame whose
fourth word was requested less than 12 cycles before its start is cut, and
counted, if that read takes more than 21 cycles plus the request's age, and
the crossbar bench reaches 33 with all four channels on one bank; no run at
the top has met it (`doc/design_review.rst`). A decided frame that waits 128
cycles for a cell is dropped; the longest wait seen on release 1.3 with cells
to grant was 64 cycles, in `mixed` while the buffer refilled from 4 free
cells. Three of the partition's mutants (12, 17 and 94, release 1.3's 12, 17
and 95) survive, with written arguments that no port sees them, not proved
(`runs/2026-12-26-release-1.3.rst`). Seven of the top's survive in release
1.4's run, within the bars: 1 and 9, argued for release 1.3
(`runs/2026-12-26-top-survivors.rst`), and 6, 29, 100, 102 and 108, which are
neither caught nor argued yet. Three of these weaken the bank's rule that
serves a write after two reads (6 and 100) or its write arbiter's turn (29),
rules whose mutants the pinned `line65` cases caught on release 1.2's RTL; why
no case sees them on release 1.4 was not analysed. 102 changes a BIST
background bit and 108 the buffer manager's list initialization.
With `SCAN_MODE` selected through the TAP inside a BIST session, the ports
open during the session and the cell-link macro sees functional enables
while its BIST enable is high; the interface does not define test mode
during a session, and no check judges it. The bank arbitration's mutants of
release 1.2 are caught by two `line65` cases that pin latencies measured on
the RTL, as does the case for the arbiter's turn. The twelve bench
runs took 42 s (partition) and 51 s (top) of simulation in sign-off's
bench checks of the clone's whole runs, against the 40 s aim. The flow's antenna check puts the partition's gate areas
on the pin's layer and so charges the partition's own Metal4 behind a pin to
it, which is stricter than sign-off. DRC does not check density, which the
block leaves to the chip, and the top's equivalence job keeps the
equivalence checker's control rule off (`tools/README.rst`).

Closed in this release: the idle cycles of hundreds that the write wait at
the banks gave 65-byte frames out of step, their loss in longer runs, and
the 11 runs of `mixed` that stayed short of 100%. Closed in release 1.3: a
dropped frame's wait for a cell, frames lost behind runts on other ports,
the sweep's delay of an isolated frame past 24 cycles, the resets that
cleared data that the register port's other side or the TAP was sampling,
and the partition grid without Metal5 straps over its logic. In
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
| 1.4 | `v1.4` | 11b281c | a frame ends once its last word has left, reads and frees held for words still in a write slot, eight write slots a channel, a free queue of eight |
