# Stevensite-SWP

Stevensite-SWP is the frame switching and policing core of a 16-port ARINC 664
switch in IHP SG13G2 at 125 MHz. Four copies of the partition `swp_quad` (four
ports and two SRAMs each) sit beside the top `swp_top`, which holds the shared
frame buffer of eight banks, the buffer manager, the register port, BIST
control and the TAP.

![partition layout](doc/images/swp_quad.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`microarchitecture.rst`, `design_review.rst`). Tool versions and which tool runs
each step are in `tools/README.rst`. The project needs the installed sign-off
command `signoff`, which is the only sign-off.

## Status

The design is not signed off. Figures below come from commit
`HEAD` of this landing, on this machine.

| Target | Specification | Measured |
|---|---|---|
| Clock | 125 MHz, slow corner | partition routed: setup -0.367 ns in CI's sign-off run (earlier routed build +0.136 ns); top at global route +0.589 ns |
| Partition cells | 26,000 planned (78,000 allowed) | 28,445 synthesized, `STAGE_DEPTH` 8 |
| Top cells | 22,000 planned (66,000 allowed) | 39,694 synthesized |
| Outline | 7 mm2 | 11.06 mm2 (partition 1030 x 1442 um; crossbar strip sized for its wires) |
| Line rate, 64-byte frames | 100% | 99.97% (bench run workload) |
| Line rate, 65-byte frames | 100% | 98.78% (bench run line65) |
| First byte after last byte | 24 cycles | 22 cycles |
| BIST, 18 macros | 50,000 cycles | 36,400 cycles, all pass |
| Scan chains | at most 1,100 flops | 12 per partition, about 718 flops each (top chains not stitched) |

Open: the line-rate runs listed in `signoff/pending` (cell-link port A serves
chain writes ahead of spare-cell pops), the partition's setup miss after the
latest RTL, the top's clock tree, routing and scan, the outline, and mutants
and coverage, which run once the bench passes.

## Use

    make views-quad      # partition: synthesis to routed GDS, LEF and Liberty
    make top-groute      # top: synthesis, floorplan, grid, placement, global route
    tb/run.sh            # the twelve bench runs in Verilator

The test command is `bash .ci/run`, which CI runs. `build/` may be a link to a
cache folder.
