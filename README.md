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

Release 1.7 (tag `v1.7`, commit e3d954a) holds the first frame of a busy
period only when it is already later than the 24-cycle latency budget.
Release 1.6 held such a frame 16 cycles whenever another frame was committed
near its own, so two frames through four partitions, committed a few cycles
apart, left 39 or 40 cycles after their last bytes although neither met
contention. The top now sends with each enqueue the cycles that the frame
waited at its commit, and a lane counts the frame's age from the latency
table's cycles, that wait and its own wait for the words. The first frame
of a busy period is held 16 cycles only if it would leave 25 or more cycles
after its last byte and another commit came near it
(`doc/specification.rst`, Latency). Bench case `quiet_pair_case` in `line65`
fails on release 1.6 and passes: every such frame leaves in 23 cycles, 24 in
one pair. Where a busy period starts within the budget and its later frames
meet others, 65-byte frames keep idle cycles; the specification's Staging
depth section and the target table give them. `mixed_start` loses no frame
and leaves no idle cycle. Both levels were laid out again. The partition's
whole run gave SIGNOFF PASS (29 checks) and the top's SIGNOFF OPEN (29
checks passed, DRC with the kit's extra rules among them), open on the
10 mm2 goal of its limits alone, which stays in `signoff/pending` with the
floorplan check's two strip items. The top is 11.54 mm2 (4243.68 by
2719.78 um), within the 11.55 mm2 listed for that miss.

- The first design carried a 6-bit stamp with each frame from its ingress
  record; it grew the partition by 1,364 cells to 1.528 mm2, past the 1.5
  mm2 goal, and is not used (`runs/2026-12-27-late-first-frame-hold.rst`).
  The design taken adds two input pins a partition and leaves it at 1035.36
  by 1447.74 um (1.499 mm2).
- The build ran in the working tree's `build/` and met four stops, each
  mended in the flow and run again (`runs/2026-12-27-release-1.7.rst`): a
  spacing fault of the top's route at a partition pin beside the abstract's
  obstruction (8c3978e), setup misses behind slow drivers in the top's ECO
  (24ebf05, 98ed5ea), the partition's first whole run, which failed on a
  register moved 250 um from its clock leaf (387f9b2, 209ff1d), and
  sign-off's tap positions, which had to follow the wider die (0080c50).
- Every step of the top's ECO is a repair that looks for its own kind of
  miss on each layout and acts where it finds one; on this layout all acted
  but the buffering of nets over a slew limit, which found none. No ECO
  script or metal patch of an earlier layout is left unused, so none is
  kept outside the flow.
- The flat timing run misses by 0.030 ns at `scan_out[8]` in shift mode at
  the slow corner, which the top's own timing and sign-off do not see; the
  miss is listed and stays open (below).
- The views' read-back (`make views-check`) passes at both corners on this
  build, at most 0.053 ns from sign-off at the slow corner and 0.098 ns at
  the fast one, and its bad cases fail as they must.
- `.ci/run` ran in a fresh clone of 83b6a9e while the top's whole run was
  under way: 20 steps passed in 1,192 s, and its flows gave the same layouts
  as this build (the same final slacks, and the same flat miss). CI's time
  on this release is measured when it lands.

The figures below come from that build and sign-off's runs on it, where they
gave them. The bench's last change (e3d954a, `lone_multicast_case`) came
after both whole runs; the commits after it add documents and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 125 MHz | partition setup +0.370 ns, hold +0.024 ns; top setup +0.085 ns, hold +0.060 ns (sign-off's slack check, 90 items; the flow's final report +0.038 ns and +0.061 ns); flat timing across both levels passes in all four modes at both corners, setup +0.037 ns, hold +0.062 ns, but for the listed miss of 0.030 ns at `scan_out[8]` in shift mode | sign-off, `make flat` |
| Partition outline | 1:1.4 at 62%, 1.5 mm2 goal | 1:1.40, 1.499 mm2, 62.1% | sign-off goals, `make check-quad` |
| Top outline | 10 mm2 goal, top logic at 60% | 11.54 mm2 (4243.68 x 2719.78 um), crossbar strip's logic at 40.3% of its rows, bank strip's at 27.4%: the goal is open, within the 11.55 mm2 listed for it | sign-off goals, `make top-check-floorplan` |
| Partition cells | 26,000 planned | 29,323 synthesized, 28,051 without buffers | synthesis, sign-off size |
| Top cells | 22,000 planned | 51,678 synthesized, 48,288 without buffers | synthesis, sign-off size |
| Line rate, 64-byte frames | 100% | 100.00% | bench run `workload` |
| Line rate, 65-byte frames | 100%, no frame lost | 100.00% at 8.00 ns with all ports starting together; `mixed_start` loses no frame and leaves no idle cycle; ports starting out of step lose no frame, and leave 1 and 0, 15 and 0, and 20 and 31 idle cycles (first and second half) in the three cases, 99.98%, 99.96% and 99.89% at the worst port: a busy period that starts within the 24-cycle budget is not held, and one whose later frames meet more others leaves gaps (`doc/specification.rst`, Staging depth) | `line65`, `mixed_start` |
| First byte after last byte | 24 cycles without contention | 23 cycles, 24 when the last byte meets a policer sweep or a bank turn; two frames committed 1 to 20 cycles apart through four partitions 23 cycles (24 once); a busy period's first frame that would leave 25 or more cycles after its last byte, with another commit near, starts 16 cycles later | bench runs `line65`, `policer` |
| BIST, 18 macros | 50,000 cycles | 36,157 cycles from BIST_START to done on the final netlist, all pass; a planted fault flags its macro alone | `make gate-final` |
| Scan chains | at most 1,100 flops, within 2% | 12 per partition (723 or 724), 48 at the top (959 or 960) | `make chains-summary` |
| Power, heavier workload (BIST) | measured | partition 38.37 mW; top 289.28 mW for the whole core | sign-off |
| Static IR drop | 0.7% partition, 0.9% top, six taps a rail | partition 0.29%; top 0.75% VDD and 0.84% VSS from six taps a rail | sign-off |
| Coverage, mutants | bars of the limits | partition lines 99.32%, branches 98.60%, mutants 93.3% and 95% (28 of 30 and 19 of 20 caught); top lines 99.18%, branches 96.52%, mutants 93.3% and 85% (28 of 30 and 17 of 20 caught) | sign-off |
| Netlist runs from random starts | every run | 24 of 24 items at each level | sign-off gatesim |
| DRC, router and kit deck | 0 | partition 0; top 0, the partitions as their signed-off block; LVS clean at both levels | sign-off |
| Antennas | kit's rules | partition and top pass; the flow's check sees the partition pins' areas; the top's ECO bridges every partition input that breaks a rule without its diode but one, which keeps it (168 after the first repair), and buffers the 82 inputs whose wire reaches the pin from below with more than 30 um2 of Metal4, a case that the flow's check does not see | sign-off, `make top-check-antennas` |

Open: the top's outline against the 10 mm2 goal, and with it the floorplan
check's two items for the strips at 60% (`signoff/pending`). The flat timing
run misses by 0.030 ns in shift mode at the slow corner, at `scan_out[8]`:
its lockup latch's path carries 0.825 ns of hold delay that func mode's hold
at the scan outputs asked for, and the flat run counts the budget from a
partition register's clock, 0.3 ns earlier than the top's own reference, so
the top's flow and sign-off see +0.275 ns there. The miss is listed in
`tests/flat/flat.mk` (`FLAT_MISSES`), and the flat step fails on any other
outcome. The hold of a busy period's first frame acts only on a frame
already later than the budget with another commit near: a port whose busy
period starts within the budget keeps the start rule's two cycles, and if
its later frames meet others it leaves gaps (the target table's 65-byte row);
the hold does not cover read-channel or bank delays beyond its 18 cycles,
as the third out-of-step case shows; a lane sees a frame's waits at the
top's commit and on the read side, not those inside its source partition,
so such a frame may go unheld; and frames that are held leave 16 cycles
later than they could (`runs/2026-12-27-late-first-frame-hold.rst`). The
three cases of `line65` that start the ports out of step pin their idle
cycles, and four more pin latencies, at the values that the design gives
under that traffic, so a change that moves them must be looked at again
even where it does no harm. Sign-off's setup slack at an output counts the
reference register's late arrival as the capture time, so a chip that
clocks the MAC's capture register early by the block's 5% sees up to
0.32 ns less at a `tx_*` port at the slow corner, less the credit of a
shared clock path; the worst stream output has +0.816 ns (`tx_tdata[25]`) in sign-off
(`runs/2026-12-26-views-read-back.rst`). The top bench never met a read of a
word still held in a write slot, and with the free queue's hold removed its
twelve runs still pass, so the unit benches carry those cases and no case
of the top bench fails on a weakened hold. The design review's start rule
finding stands open: a following frame whose fourth word was requested less
than 12 cycles before its start is cut, and counted, if that read takes more
than 21 cycles plus the request's age, and the crossbar bench reaches 33
with all four channels on one bank; no run at the top has met it
(`doc/design_review.rst`). A decided frame that waits 128 cycles for a cell
is dropped; the longest wait seen on release 1.3 with cells to grant was 64
cycles, in `mixed` while the buffer refilled from 4 free cells. Three of the
partition's mutants (12, 18 and 94, release 1.3's 12, 17 and 95) survive,
with written arguments that no port sees them, not proved
(`runs/2026-12-26-release-1.3.rst`). Five of the top's mutants survive the
top's whole run, within the bars: 1 and 9, argued for release 1.3
(`runs/2026-12-26-top-survivors.rst`); 102 and 109 (release 1.6's 108),
which change a BIST background bit and the buffer manager's list
initialization and are neither caught nor argued yet; and 100, a partition's
commit counter that stops after the first commit, which the bench case
`lone_multicast_case`, added after both whole runs, catches in a scratch
build. With `SCAN_MODE` selected
through the TAP inside a BIST session, the ports open during the session and
the cell-link macro sees functional enables while its BIST enable is high;
the interface does not define test mode during a session, and no check
judges it. The flow's antenna check puts the partition's gate areas on the
pin's layer and so charges the partition's own Metal4 behind a pin to it,
which is stricter than sign-off. DRC does not check density, which the
block leaves to the chip, and the top's equivalence job keeps the
equivalence checker's control rule off (`tools/README.rst`). Not run on this
release: `make clock-gates`, `make signoff` as one command (its parts ran by
hand on this build), the sweep of `mixed` over 31 periods and rounds, and
the multicast latency figures' scratch run.

Closed in this release: frames that met no contention held past the 24-cycle
budget, and the bench time in sign-off, the bench runs now take 32 s (partition) and 30 s (top) of simulation in
sign-off's bench checks, within the 40 s aim.
Closed in release 1.6: the idle transmit cycles between 65-byte frames in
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
| 1.7 | `v1.7` | e3d954a | the first frame of a busy period held only when already later than the budget, judged from its wait at the top's commit and on the read side; frame pairs and a lone multicast frame in the bench; an abstract's obstruction cut at the pin band; slow drivers buffered in the top's ECO; no cell moves behind the partition's clock tree; the flat shift miss at `scan_out[8]` listed |
