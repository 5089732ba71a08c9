# BIST enable rule, top scan outputs, placement check and reset chains

These runs took the top from the open items of `runs/2026-12-24-signoff.md` to a whole
sign-off run with no pending row. All figures come from builds at 8 threads on this
machine, on the commit named in each row.

## BIST enable rule (design review finding 9)

The memories' datasheet allows no read or write in the cycle before or after
`A_BIST_EN` changes. A monitor on every memory port, first in the bench, failed run
`bist` on the RTL of d83a3d8 at 18 memories:

    BENCH FAIL cycle 9964: swp_top_tb.dut.u_quad0.u_egress.u_intake.u_queue_ram.u_macro.u_bist_en_a...:
    BIST enable went 1 with an enable high at the edge before or after (001)

Each engine raised `A_BIST_EN` on entering ENTER and made its first access two edges
later, in the cycle after the change. The engine now passes a SETUP cycle before the
march (7a62c59), so a session is one cycle longer. Sign-off's design check then refused
the bench monitor, because it reaches inside the design (`bench/inside`), so the rule
moved into the four memory wrappers as assertions (458cae2). With the engine of d83a3d8
the unit bench fails on them at its first session, and with the current engine every
unit and bench run passes. The synthesized netlists did not change.

On the netlist, the TAP and BIST run now drives random frames on all 16 ports until
BIST_START (128 frames taken) and watches the 23 memory ports: 46 changes of the BIST
enables, none with an access beside it, on the synthesized and the final netlist. A
netlist whose descriptor memory takes `A_MEN` from its `A_BIST_EN` fails it
(`gate-bist-bad`).

## Top layout

| Item | Before | After | Commit |
|---|---|---|---|
| Router violations after the partition's rebuild | 3 Metal4 spacing at north-edge pins, then 1 at a south-edge pin | 0 | f569ddc |
| Sign-off's placement check | crash (`vector::_M_range_check`) | pass | 5b2234d |
| `scan_out[0]` to `[5]` hold | cut by the `reg_clk` to `clk` crossing | timed against `reg_clk` | 498b1f7 |
| Flat timing, shift and capture, slow | -0.010 ns at 4 endpoints | +0.290 ns | 3bf76f7 |
| Top setup slack, slow (flow) | +0.167 ns | +0.286 ns | 3bf76f7 |

The partition's new layout put pin wires beside obstruction strips that the abstract
writer merges from wires, 0.175 um apart. `lef_trim.py` now replaces every thin strip
near a pin, and every obstruction near a pin inside the 2 um edge band, by the metal
that the views stage lists there, supplies and macros included.

The placement crash came from the top's three exclusive regions. The open
place-and-route tool's `check_placement` crashed the same way on the DEF, and passed once
the regions and groups were deleted. The ECO stage now writes `final.def` without them.

The failing flat paths ran from `rst_n` through the reset synchronizer's bypass mux,
which drove five chains whose first repeaters stood 400 um away (0.594 ns in the mux).
With the first repeater at the driver, rst_n reaches the farthest partition register
in 7.478 ns against the 7.769 ns that the 8 ns bound leaves after recovery time.

## Not covered

The netlist BIST run under traffic sends frames to VLs that are not set up, so the
partitions look them up and drop them; it does not forward frames across the session.
The bench's run `bist` forwards frames after BIST, on RTL and, through sign-off's netlist
simulation, on the final netlist, where the bench cannot see the memories' enables.
