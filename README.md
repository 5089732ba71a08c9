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

Release 1.6 (tag `v1.6`, commit b05afe9) mends the idle transmit cycles that
65-byte frames met when more frames ended beside them than beside the first
frame of their port's busy period. The top commits one frame a cycle and
broadcasts each commit to every partition, so a lane now holds the first
frame of a busy period 16 cycles once it is ready when another commit comes
within the 16 cycles before its own or before it starts; later frames of that
busy period can then come up to 18 cycles later than the first without a
gap, and a frame that no other commit comes near keeps the 24-cycle budget
(`doc/specification.rst`, Latency). Bench run `mixed_start` now leaves no
idle cycle and runs with the others. Both levels were laid out again. The
partition's whole run gave SIGNOFF PASS (28 checks) and the top's SIGNOFF
OPEN (28 checks passed, DRC with the kit's extra rules among them),
open on the 10 mm2 goal of its limits alone, which stays in `signoff/pending`
with the floorplan check's two strip items. The top is 11.54 mm2 (4241.76 by
2719.78 um), within the 11.55 mm2 listed for that miss: the partition came
out 1.92 um wider, and the floorplan now gives up two rows of the crossbar
strip to that bound.

- A fresh clone of e02f6d4 was built with `make views-quad synth-top top-gds
  THREADS=8` and brought forward after each of three stops
  (`runs/2026-12-26-release-1.6.rst`): the top's route shorted two partition
  pins that the partition's abstract had boxed in (b6c97f5 keeps a pin's
  cut-off wires as obstructions), registers that capture banks 4 and 5's
  read data missed setup by 0.013 ns behind a late macro clock (5728883
  clocks them a buffer later in the ECO), and the die came out at 11.57 mm2
  (cae3541 and 36b5b1d). On 36b5b1d's build the own checks and their bad
  cases passed, and both whole runs, the views and their read-back ran; the
  bench's last change (b05afe9) came before both whole runs.
- The views' read-back (`make views-check`) passes at both corners on this
  build, at most 0.013 ns from sign-off at the slow corner and 0.076 ns at
  the fast one, and its bad cases fail as they must. The views hold nominal
  delays, and the read-back's chip now derates them and clocks the MAC as
  sign-off times its reference register (`runs/2026-12-26-views-read-back.rst`
  traces the 0.208 ns by which release 1.5's read-back missed).
- `.ci/run` ran in a fresh clone of c3f1246: 20 steps passed in 1,635 s. CI
  passed in 1,264 s on 0f98928, and its time on this release is measured
  when it lands.

The figures below come from that build and sign-off's runs on it, where they
gave them. The commits after b05afe9 add documents and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.321 ns, hold +0.029 ns; top setup +0.055 ns, hold +0.022 ns (sign-off's slack check, 90 items; the flow's final report +0.155 ns and +0.032 ns); flat timing across both levels passes in all four modes at both corners, setup +0.155 ns, hold +0.032 ns | sign-off, `make flat` |
| Partition outline | 1:1.4 at 62%, 1.5 mm2 goal | 1:1.40, 1.498 mm2, 62.1% | sign-off goals, `make check-quad` |
| Top outline | 10 mm2 goal, top logic at 60% | 11.54 mm2 (4241.76 x 2719.78 um), crossbar strip's logic at 40.0% of its rows, bank strip's at 27.5%: the goal is open, within the 11.55 mm2 listed for it | sign-off goals, `make top-check-floorplan` |
| Partition cells | 26,000 planned | 29,232 synthesized, 27,990 without buffers | synthesis, sign-off size |
| Top cells | 22,000 planned | 51,618 synthesized, 48,231 without buffers | synthesis, sign-off size |
| Line rate, 64-byte frames | 100% | 100.00% | bench run `workload` |
| Line rate, 65-byte frames | 100%, no frame lost | 100.00% at 8.00 ns with all ports starting together, the replay of 8.02 ns included; `mixed` at 100% in all 31 periods and rounds of its sweep; `mixed_start` loses no frame and leaves no idle cycle; ports starting out of step lose no frame, with 9 and 0 idle cycles in all in the two permutations and 45 while every port on one bank a window builds up its busy period | `line65`, `mixed`, `mixed_start`, `runs/2026-12-26-busy-period-hold.rst` |
| First byte after last byte | 24 cycles without contention | 23 cycles, 24 when the last byte meets a policer sweep; the first frame of a busy period that another commit comes near starts 16 cycles later | bench runs `line65`, `policer` |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone | `make gate-final` |
| Scan chains | at most 1,100 flops, within 2% | 12 per partition (723 or 724), 48 at the top (957 or 958) | `make chains-summary` |
| Power, heavier workload (BIST) | measured | partition 38.58 mW; top 289.27 mW for the whole core | sign-off |
| Static IR drop | 0.7% partition, 0.9% top, six taps a rail | partition 0.29%; top 0.76% VDD and 0.84% VSS from six taps a rail | sign-off |
| Coverage, mutants | bars of the limits | partition lines 99.32%, branches 98.60%, mutants 93.3% and 95% (28 of 30 and 19 of 20 caught); top lines 99.27%, branches 96.61%, mutants 93.3% and 90% (28 of 30 and 18 of 20 caught) | sign-off |
| Netlist runs from random starts | every run | 24 of 24 items at each level | sign-off gatesim |
| DRC, router and kit deck | 0 | partition 0; top 0, the partitions as their signed-off block; LVS clean at both levels | sign-off |
| Antennas | kit's rules | partition and top pass; the flow's check sees the partition pins' areas; the top's ECO bridges every partition input that breaks a rule without its diode (155 after the first repair, none after the second round) and buffers the 87 inputs whose wire reaches the pin from below with more than 30 um2 of Metal4, a case that the flow's check does not see | sign-off, `make top-check-antennas` |

Open: the top's outline against the 10 mm2 goal, and with it the floorplan
check's two items for the strips at 60% (`signoff/pending`). The hold of a
busy period's first frame acts only where another commit comes near it: a
port whose busy period starts alone keeps the start rule's two cycles, and
if its later frames meet others it leaves gaps, as ports 0 and 12 do in the
first out-of-step case of `line65` (9 idle cycles in all); the hold does not
cover read-channel or link-write delays beyond its 18 cycles, and frames
that met contention leave 16 cycles later than they could
(`runs/2026-12-26-busy-period-hold.rst`). The three cases of `line65` that
start the ports out of step pin their idle cycles, and three more pin
latencies, at the values that the design gives under that traffic, so a
change that moves them must be looked at again even where it does no harm.
Sign-off's setup slack at an output counts the reference register's late
arrival as the capture time, so a chip that clocks the MAC's capture
register early by the block's 5% sees up to 0.32 ns less at a `tx_*` port at
the slow corner, less the credit of a shared clock path; the worst stream
output has +0.965 ns in sign-off, and the flow, which times the capture
early, closes at +0.155 ns (`runs/2026-12-26-views-read-back.rst`). The top
bench never met a read of a word still held in a write slot, and with the
free queue's hold removed its twelve runs still pass, so the unit benches
carry those cases and no case of the top bench fails on a weakened hold. The
design review's start rule finding stands open: a following frame whose
fourth word was requested less than 12 cycles before its start is cut, and
counted, if that read takes more than 21 cycles plus the request's age, and
the crossbar bench reaches 33 with all four channels on one bank; no run at
the top has met it (`doc/design_review.rst`). A decided frame that waits 128
cycles for a cell is dropped; the longest wait seen on release 1.3 with cells
to grant was 64 cycles, in `mixed` while the buffer refilled from 4 free
cells. Three of the partition's mutants (12, 18 and 94, release 1.3's 12, 17
and 95) survive, with written arguments that no port sees them, not proved
(`runs/2026-12-26-release-1.3.rst`). Four of the top's survive in this
release's run, within the bars: 1 and 9, argued for release 1.3
(`runs/2026-12-26-top-survivors.rst`), and 102 and 108, which are neither
caught nor argued yet: 102 changes a BIST background bit and 108 the buffer
manager's list initialization. With `SCAN_MODE` selected through the TAP
inside a BIST session, the ports open during the session and the cell-link
macro sees functional enables while its BIST enable is high; the interface
does not define test mode during a session, and no check judges it. The
bench runs took 49 s (partition) and 43 s (top) of
simulation in sign-off's bench checks of this release's whole runs, against
the 40 s aim. The flow's antenna check puts the partition's gate areas on
the pin's layer and so charges the partition's own Metal4 behind a pin to
it, which is stricter than sign-off. DRC does not check density, which the
block leaves to the chip, and the top's equivalence job keeps the
equivalence checker's control rule off (`tools/README.rst`).

Closed in this release: the idle transmit cycles between 65-byte frames in
`mixed_start`, and the views' read-back at the slow corner. Closed in
release 1.5: the eight taps a rail, which are six again, the top's outline
past the 11.55 mm2 listed for its miss, and the top's sign-off verdict and
records, which release 1.4 had left unfinished.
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
    tb/run.sh            # the thirteen bench runs in Verilator, mixed_start among them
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
| 1.6 | `v1.6` | b05afe9 | the first frame of a busy period held 16 cycles when another commit comes near it, `mixed_start` a regular run, idle cycles of the out-of-step cases pinned, a pin's cut-off wires kept as obstructions in block abstracts, SRAM capture registers clocked a buffer later in the ECO, the die held within 11.55 mm2, the views read back as sign-off times them |
