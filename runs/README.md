# Runs

Each row is a run that decided something, with the commit whose sources it ran. The
records give causes, fixes and report excerpts. `signoff.csv`, once written by
`signoff run ... --record`, holds the recorded figures that sign-off's record check
compares against.

| Date | Commit | Level | Run | Result | Record |
|---|---|---|---|---|---|
| 2026-12-23 | 1ca7f8e | both | bench, twelve runs | 7 pass; line rate 99.97% (64-byte), 98.78% (65-byte) | [line rate](2026-12-23-line-rate.md) |
| 2026-12-23 | 7b11501 | both | bench after two spare cells, four-cycle write credit, reads first | workload and grant pass; 65-byte 99.77% | [line rate](2026-12-23-line-rate.md) |
| 2026-12-23 | f84ea9f | both | bench after a bounded write wait and link spacing | 65-byte 99.90%, mixed 98.91% | [line rate](2026-12-23-line-rate.md) |
| 2026-12-23 | f9be29b | partition | flow and sign-off slack, electrical, routing | setup -0.416 -> +0.417 ns | [partition timing](2026-12-23-partition-timing.md) |
| 2026-12-23 | f9be29b | both | equivalence proofs and netlist simulations | all pass; each check fails on its bad input | [checks](2026-12-23-checks.md) |
| 2026-12-23 | f9be29b | partition | whole sign-off | stopped in nine checks on a net named like its instance | [sign-off](2026-12-23-signoff.md) |
| 2026-12-23 | 980711a | partition | synthesis at `STAGE_DEPTH` 5, 6 and 8 | 25,762 / 26,917 / 29,179 cells; 5 cuts 65-byte line rate to 91.43% | [line rate](2026-12-23-line-rate.md), `doc/specification.rst` |
| 2026-12-23 | efc7850 | top | flow to routed GDS, 48 chains | setup -0.260 ns, 26 router markers on the stale partition views | commit message of efc7850 |
| 2026-12-23 | f0d01d9 | both | rebuild at `STAGE_DEPTH` 6, top to GDS | partition +0.447 ns, top +0.235 ns, 0 router violations | [sign-off](2026-12-23-signoff.md) |
| 2026-12-23 | f0d01d9 | both | whole sign-off | partition 23 checks pass; top fails IR, LVS, antenna, recovery | [sign-off](2026-12-23-signoff.md) |
| 2026-12-23 | 92bc6da | top | TAP and BIST simulation on the final netlist | pass, 36,371 cycles; planted fault flags macro 13 alone | [checks](2026-12-23-checks.md) |
| 2026-12-24 | e16d5b3 | partition | mutant baseline | every run fails on the netlist as the mutant build simulates it; tool fault in a part-select at a negative base | [mutant baseline](2026-12-24-mutant-baseline.md) |
| 2026-12-24 | 47c32c1 | both | power of the unicast, multicast and BIST workloads | BIST heaviest, 282.2 mW against 169.6 and 168.2 | [power](2026-12-24-power.md) |
| 2026-12-24 | 04ff018 | both | bench after fixed commit and link order, a deeper egress FIFO and a later start from idle | line65 and stall pass; mixed 99.87%; latency 24 cycles | [line rate](2026-12-23-line-rate.md) |
| 2026-12-24 | 7f3a076 | both | bench after a frame end waits only for its own link | all twelve runs pass | [line rate](2026-12-23-line-rate.md) |
| 2026-12-24 | d8aee96 to 3cd6aec | top | trial layouts: supply feed, abstract, antennas, reset chains | drop 9.66% to 0.93%; LVS shorts and antenna faults gone; flat test-mode reset -4.003 to -0.402 ns | [top layout](2026-12-24-top-layout.md) |
| 2026-12-24 | de66f10 | both | whole sign-off | partition PASS; top 24 checks pass, fails crossings and levels, open placement, sdc, constrained, mutants | [sign-off](2026-12-24-signoff.md) |
| 2026-12-24 | d83a3d8 | both | RTL freeze | sizes and outline recorded | [RTL freeze](2026-12-24-rtl-freeze.md) |
| 2026-12-24 | 2392ef4 | both | bench run bist with a monitor of the memories' BIST enables | fails at 18 memories: first access in the cycle after `A_BIST_EN` rises | [closure](2026-12-24-closure.md) |
| 2026-12-24 | 7a62c59 to 3bf76f7 | both | rebuild with a SETUP cycle in the engines; abstract, fences, scan outputs, reset chains | 0 router violations; placement check passes; flat shift -0.010 to +0.290 ns | [closure](2026-12-24-closure.md) |
| 2026-12-24 | 458cae2 | both | whole sign-off | partition PASS (28 checks), top PASS (30 checks) | [whole sign-off](2026-12-24-whole-signoff.md) |
| 2026-12-24 | 1706ec1 to ff3599e | partition | derived outline at 62%, fixed reset trees, two placements | 1006.56 x 1409.94 um, 61.9%; reset insertion 3.325 and 3.319 ns (was 4.877 ns); 13 sign-off checks pass | [partition outline](2026-12-24-partition-outline.md) |
| 2026-12-24 | 621b9d5 | both | equivalence: the top's undecided count bits, and the partition's proofs with the control rule on | count bits close only with the count written as full adders (RTL change not made); partition proofs pass in both test modes, planted fault found | [equivalence](2026-12-24-equivalence.md) |
