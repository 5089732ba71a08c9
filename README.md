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

Release 1.5 (tag `v1.5`, commit 8657418) lays the top out again on release
1.4's RTL, in 11.55 mm2 and with six supply taps a rail. The crossbar strip is
sized at 38.3% of its logic instead of 28%, the BIST controller sits in the
bank strip between the two macro rows, and the shorter die keeps the top's
static drop within its 0.9% share with the six taps that the requirements
give. The floorplan check holds the taps at six and the die within 11.55 mm2
with the strips' logic at 28.8% and 27.3% or more, and fails on release 1.4.
The partition's whole run gave SIGNOFF PASS (28 checks) and the top's SIGNOFF
OPEN (28 checks passed, DRC with the kit's extra rules among them), open on
the 10 mm2 goal of its limits alone, which stays in `signoff/pending` with the
floorplan check's two strip items.

- `make signoff THREADS=8` ran in a fresh clone of ea51fdf into an empty
  `build/`. Its top stopped or failed four times at the ECO stage's antenna
  repairs at partition inputs, which 3b99460, 0b62007, ab5241a and 8657418
  mend. On the way the partition's whole run passed on this build, and its
  layout did not change after. On 8657418 the top was rebuilt, and its own
  checks and bad cases, the netlist runs, its whole run with `--record`, the
  views and their read-back were made on that build
  (`runs/2026-12-26-release-1.5.rst`). The read-back (`make views-check`)
  then failed at the slow corner, 0.208 ns below sign-off at `tx_tdata[0]`.
  The views hold nominal delays, and sign-off's timer takes the reference
  register's late arrival in every setup check and its early one in every
  hold check, with no reconvergence credit; the read-back's chip assumed
  the first and modelled neither. With both modelled (f545210), the
  read-back of this build's views passes at both corners, at most 0.128 ns
  from sign-off, and its bad cases fail as they must
  (`runs/2026-12-26-views-read-back.rst`).
- Bench run `mixed_start` starts every port in one cycle with three 1,518- or
  64-byte frames, twelve of 64 bytes and forty of 65 bytes. It loses no frame
  but leaves 14 idle transmit cycles between 65-byte frames on four ports, and
  `tb/run.sh` runs it as a listed miss (`runs/2026-12-26-mixed-start.rst`).
- `.ci/run` ran in a fresh clone of 0f5b0ee, this release's sources with the
  regenerated chain summary and picture: 20 steps passed in 1,197 s. CI
  passed in 1,836 s on 09a8c6d, and its time on this release is measured when
  it lands.

The figures below come from that build of 8657418 and sign-off's runs on it,
where they gave them. The commits after it add documents and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.404 ns, hold +0.055 ns; top setup +0.020 ns, hold +0.040 ns (sign-off's slack check, 90 items; the flow's final report +0.073 ns and +0.033 ns); flat timing across both levels passes in all four modes at both corners, setup +0.075 ns, hold +0.033 ns | sign-off, `make flat` |
| Partition outline | 1:1.4 at 62%, 1.5 mm2 goal | 1:1.40, 1.495 mm2, 61.9% | sign-off goals, `make check-quad` |
| Top outline | 10 mm2 goal, top logic at 60% | 11.55 mm2 (4234.08 x 2727.34 um), crossbar strip's logic at 39.5% of its rows, bank strip's at 27.6%: the goal is open, within the 11.55 mm2 listed for it | sign-off goals, `make top-check-floorplan` |
| Partition cells | 26,000 planned | 28,997 synthesized, 27,722 without buffers | synthesis, sign-off size |
| Top cells | 22,000 planned | 51,283 synthesized, 47,824 without buffers | synthesis, sign-off size |
| Line rate, 64-byte frames | 100% | 100.00% | bench run `workload` |
| Line rate, 65-byte frames | 100%, no frame lost | 100.00% at 8.00 ns with all ports starting together, the replay of 8.02 ns included; `mixed` at 100% in all 31 periods and rounds of its sweep on release 1.4, whose RTL this release keeps; ports starting out of step lose no frame, with 1 and 6 idle cycles in all in the two permutations and about 140 while every port on one bank a window builds up its busy period; `mixed_start` loses no frame and leaves 14 idle cycles between 65-byte frames (listed miss) | `line65`, `mixed`, `mixed_start`, `runs/2026-12-26-mixed-start.rst` |
| First byte after last byte | 24 cycles | 23 cycles, 24 when the last byte meets a policer sweep | bench runs `line65`, `policer` |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone | `make gate-final` |
| Scan chains | at most 1,100 flops, within 2% | 12 per partition (721 or 722), 48 at the top (954 or 955) | `make chains-summary` |
| Power, heavier workload (BIST) | measured | partition 37.88 mW; top 287.15 mW for the whole core | sign-off |
| Static IR drop | 0.7% partition, 0.9% top, six taps a rail | partition 0.28%; top 0.77% VDD and 0.75% VSS from six taps a rail | sign-off |
| Coverage, mutants | bars of the limits | partition lines 99.30%, branches 98.56%, mutants 93.3% and 95%; top lines 99.04%, branches 96.35%, mutants 86.7% and 85% (26 of 30 and 17 of 20 caught) | sign-off |
| Netlist runs from random starts | every run | 24 of 24 items at each level | sign-off gatesim |
| DRC, router and kit deck | 0 | partition 0; top 0, the partitions as their signed-off block; LVS clean at both levels | sign-off |
| Antennas | kit's rules | partition and top pass; the flow's check sees the partition pins' areas; the top's ECO bridges every partition input that breaks a rule without its diode (243 after the first repair, none after three rounds) and buffers the 81 inputs whose wire reaches the pin from below with more than 30 um2 of Metal4, a case that the flow's check does not see | sign-off, `make top-check-antennas` |

Open: the top's outline against the 10 mm2 goal, and with it the floorplan
check's two items for the strips at 60% (`signoff/pending`). Sign-off's
setup slack at an output counts the reference register's late arrival as
the capture time, so a chip that clocks the MAC's capture register early by
the block's 5% sees up to 0.32 ns less at a `tx_*` port at the slow corner,
less the credit of a shared clock path; the worst stream output has
+1.220 ns in sign-off, and the flow, which times the capture early, closes
at +0.073 ns (`runs/2026-12-26-views-read-back.rst`). Bench run
`mixed_start` leaves 14 idle transmit cycles between 65-byte frames, the
largest 5 on port 15: when more frames end together than beside the first
frame of a port's busy period, the top's one commit a cycle, its link writes
lowest lane first and the partition's shared read channel delay the port's
next frame past the two cycles of slack that its start rule holds, and no
order at these steps goes by how long each transmitter can wait
(`runs/2026-12-26-mixed-start.rst`). When the ports' 65-byte frames start out
of step the receivers likewise see 1 and 6 idle cycles in the two
permutations of `line65`, and about 140 while the case that puts every port
on one bank a window builds up its busy period. The top bench never met a read of a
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
(`runs/2026-12-26-release-1.3.rst`). Seven of the top's survive in this
release's run, the same seven as in release 1.4's and within the bars: 1 and
9, argued for release 1.3 (`runs/2026-12-26-top-survivors.rst`), and 6, 29,
100, 102 and 108, which are neither caught nor argued yet. Three of these
weaken the bank's rule that serves a write after two reads (6 and 100) or its
write arbiter's turn (29), rules whose mutants the pinned `line65` cases
caught on release 1.2's RTL; why no case sees them since release 1.4 was not
analysed. 102 changes a BIST background bit and 108 the buffer manager's list
initialization.
With `SCAN_MODE` selected through the TAP inside a BIST session, the ports
open during the session and the cell-link macro sees functional enables
while its BIST enable is high; the interface does not define test mode
during a session, and no check judges it. The bank arbitration's mutants of
release 1.2 are caught by two `line65` cases that pin latencies measured on
the RTL, as does the case for the arbiter's turn. The twelve bench
runs took 40 s (partition) and 45 s (top) of simulation in sign-off's
bench checks of this release's whole runs, against the 40 s aim. The flow's antenna check puts the partition's gate areas
on the pin's layer and so charges the partition's own Metal4 behind a pin to
it, which is stricter than sign-off. DRC does not check density, which the
block leaves to the chip, and the top's equivalence job keeps the
equivalence checker's control rule off (`tools/README.rst`).

Closed in this release: the eight taps a rail, which are six again, the top's
outline past the 11.55 mm2 listed for its miss, and the top's sign-off
verdict, records and views' read-back, which release 1.4 had left unfinished.
Closed in release 1.4: the idle cycles of hundreds that the write wait at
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
    tb/run.sh            # the twelve bench runs in Verilator, then the listed miss mixed_start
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
| 1.5 | `v1.5` | 8657418 | release 1.4's RTL laid out in 11.55 mm2 with six taps a rail, the crossbar strip at 38.3% and the BIST controller in the bank strip, partition inputs buffered where no bridge mends them, bench run `mixed_start` listed as a miss |
