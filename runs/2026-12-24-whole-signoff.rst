Whole sign-off runs of both levels, both passing
================================================

``signoff run signoff/swp_quad.toml --record`` and then `signoff run signoff/swp_top.toml
--record` (signoff 1.6d), on the build of commit 458cae2's sources, flows at 8 threads.
Commits 2074056 to 34f4d56 change only the netlist BIST bench, the damage script, the
Makefile and documents, so the build of the landing head is the same.

Partition
---------

::

    SIGNOFF PASS swp_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

An earlier run on the same layout failed only its design check, since the bench then
reached inside the design with a bound monitor (``runs/2026-12-24-closure.rst``).

Top
---

::

    SIGNOFF PASS swp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

An earlier run of this layout was stopped during DRC: its LVS check found no passing
partition run to take the partition as a signed-off black box, since the partition's
run before had failed. All other checks of that run had passed.

Figures
-------

=============================  ===========================  ===============================
Figure                         Partition                    Top
=============================  ===========================  ===============================
Setup slack, slow              +0.462 ns                    +0.277 ns
Hold slack, fast               +0.039 ns (shift)            +0.042 ns
Cells, buffers and ties aside  26,344 (27,608 synthesized)  42,270 (45,073 synthesized)
Outline                        1030 x 1442 um               4222.08 x 2825.62 um, 11.93 mm2
Power, BIST window             37.57 mW                     283.87 mW
Static drop                    0.29% (limit 0.7%)           0.82% (limit 0.9%)
Line, branch coverage          99.35%, 98.50%               99.14%, 96.83%
Mutants, all and control       93.3%, 90%                   86.7%, 80%
DRC, router violations         0, 0                         0, 0 (5,447 s)
LVS                            11 of 11                     13 of 13
=============================  ===========================  ===============================

Left unchecked or open
----------------------

- DRC: density was not checked at either level, and the memories and, at the top, the
  partition are black boxes (the partition from its own passing run).
- Equivalence at the top: 2 of 32,956 compare points (``u_bm.u_refcount.set_value[1]`` and
  ``[2]``) rest on 20,000 random cycles, not a proof.
- Mutants at the top passed their bars with 8 survivors: 0 (a clock gate's clock
  inverted), 2 (``prio_q`` stuck at 0), 7 (``u_bist_ctrl.hold_q`` inverted when all engines
  are done), 23 (a constant bit in the register crossing's capture), 91 (an egress
  counter bit stuck at 0), 101 and 110 (two march engine decodes) and 105 (a condition
  of the link list's initialization). None has a better test yet.
- The twelve bench runs took 44 s together, over the 40 s aim.
- The crossings of ``rst_n`` and ``trst_n`` in the test modes are listed with a reason and
  not verified by the check.
