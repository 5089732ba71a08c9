# Partition at 62% and reset trees of fixed structure

These runs drew the partition at the outline that its floorplan derives and replaced its
repaired reset trees by trees of fixed structure. Every build ran at 4 threads from the
synthesized netlist of the main build (27,608 cells), so only the layout differs between
them.

## Outline

The partition was drawn at a typed 1030 x 1442 um, which put the synthesized logic, flops
at scan size, at 58.5% of the die beside the macros. The floorplan now rounds its derived
1006.5 x 1409.1 um to whole sites and rows, and the later stages read the outline from the
database. The top places the copies at the width plus its 20 um channel, rounded up to
whole sites, and the grid takes a 24th of that pitch for its TopMetal1 stripes. The
sign-off supply sources are generated from the grid's list of stripes
(`make quad-power-sources`).

| Item | 1030 x 1442 um (main build) | Derived outline (ff3599e) |
|---|---|---|
| Outline | 1030 x 1442 um, 1.485 mm2 | 1006.56 x 1409.94 um, 1.419 mm2 |
| Aspect | 1.400 | 1.401 |
| Synthesized logic at scan size beside the macros | 58.5% | 61.9% |
| Placed utilization (core beside the macros) | 62.8% | 67.1% |
| Routed utilization (core beside the macros) | 65.7% | 69.6% |
| Copies' pitch at the top, stripe pitch | 1050.24 um, 43.76 um | 1026.72 um, 42.78 um |
| Setup, slow / fast (func, routed, flow) | 0.451 / 1.959 ns | 0.359 / 1.884 ns |
| Hold, slow / fast (func, routed, flow) | 0.225 / 0.078 ns | 0.146 / 0.054 ns |
| Router violations, antenna violations | 0, 0 | 0, 0 |

Placement now aims at a density of 0.70, since the placed utilization is above the former
0.65. The floorplan check has a new item, `outline_utilization`, which holds the logic at
scan size to 62% of the die beside the macros within one point. The damaged placement of
`make check-quad-bad` has its outline widened by 60 um, and the item fails it at 57.6%.

## Reset trees

In the test modes the reset synchronizers pass `rst_n` straight to the clears, under an
8 ns bound. The trees were built after global placement and then left to the first repair,
which strung up to 38 buffers along them and sized their stages down. On the main build
the latest clear was reached 4.877 ns after `rst_n` at the slow corner, with seven repair
buffers in a row below one stage of the tree.

Each tree is now built, legalized, and then every branch longer than 200 um, to a buffer or
to a clear, is run on `sg13g2_buf_8` repeaters, the first at its driver and one every
200 um. Every stage and net of the trees is set dont-touch before the first repair. The
figures below are the delay from `rst_n` to the latest clear and its slack against the
bound, from `make reset-report-quad` on the routed database and its extraction. Shift and
capture give the same figures.

| Build | Commit | Slow insertion, slack | Fast insertion, slack |
|---|---|---|---|
| Main build, repaired trees | 621b9d5 | 4.877 ns, 2.891 ns | 1.890 ns, 6.025 ns |
| Inner branches spanned, `sg13g2_buf_2` leaves | 1706ec1 | 3.120 ns, 4.432 ns | 1.246 ns, 6.612 ns |
| Branches to clears spanned too, before legalizing | trial, not committed | 3.426 ns, 4.371 ns | 1.366 ns, 6.556 ns |
| Legalized, all branches spanned, `sg13g2_buf_4` leaves | ff3599e | 3.325 ns, 4.457 ns | 1.343 ns, 6.575 ns |
| The same at a placement density of 0.75 | ff3599e | 3.319 ns, 4.479 ns | 1.345 ns, 6.577 ns |

At 1706ec1 the worst leaf still drove 0.222 pF, with a slew of 0.705 ns, because its group
of eight clears lay on both sides of the upper macro. The trial that spanned branches to the
clears was worse, because that leaf's centre fell inside the macro and the legalizer moved
it and one repeater by up to 250 um after the branches had been measured. With the stages
legalized first and repeaters kept out of the macros' halos, no net of the trees carries
more than 0.135 pF, and the two placements of ff3599e differ by 6 ps. Of the 3.325 ns,
0.592 ns is spent before the tree root (the port buffer and the synchronizer's bypass).

## Sign-off

`signoff run signoff/swp_quad.toml --only lock,design,size,placement,structure,antenna,grid,parasitics,electrical,slack,crossings,ir,goals`
on the build of ff3599e:

| Check | Result |
|---|---|
| lock, design, size, placement, structure, crossings, antenna, grid, electrical, parasitics | pass (86 items) |
| slack | pass, 78 items; worst setup 0.268 ns (func, capture, bist, slow), worst hold 0.059 ns (shift, fast) |
| ir | pass, VDD 0.263%, VSS 0.270% against the partition's share of 0.7% |
| goals | pass, die area 1,419,189 um2 against 1,500,000 um2 |

The verdict was `SIGNOFF PARTIAL swp_quad (not signed off): 13 passed`. Worst slack of
each mode in ns, from the same run:

| Mode | Setup slow | Setup fast | Hold slow | Hold fast | Recovery slow | Removal fast |
|---|---|---|---|---|---|---|
| func | 0.268 | 1.851 | 0.182 | 0.076 | 4.122 | 0.420 |
| shift | 17.259 | 19.447 | 0.182 | 0.059 | 4.382 | |
| capture | 0.268 | 1.851 | 0.182 | 0.076 | 4.382 | |
| bist | 0.268 | 1.851 | 0.182 | 0.076 | 4.122 | 0.420 |

Shift's port paths to the scan outputs have 3.879 ns of setup slack at the slow corner.
An earlier run of the same checks on the build of 1706ec1 also passed all 13 checks
(setup 0.343 ns, hold 0.051 ns).

The lock check ran with the locked limits files copied into the checkout, which add the
`die_area_um2` goal of 1,500,000 um2. Not run: DRC, LVS, equivalence, the benches and the
other checks of a whole run, and flat timing, which needs the top rebuilt on these views.
