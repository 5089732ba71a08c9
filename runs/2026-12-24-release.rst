Release 1.0 runs
================

The release was built from commit 629b05d: the partition at 62%, the top on it with
its routed floorplan, and the port count rewritten as full adders. Flows ran at 8
threads.

Fresh clone
-----------

``make signoff`` ran from a fresh clone of 629b05d into an empty ``build/``, with an
empty environment but for ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME``. It synthesized and
laid out both levels, and its partition and top DEFs equal those of the working build
byte for byte. Every own check passed, and each bad case failed as it must:
``unit``, ``check-quad`` and its bad case, ``top-check-floorplan`` and its bad case
(with the strips' two 60% items failing as listed in ``signoff/pending``), ``flat``
and ``clock-report`` with their bad cases, ``equiv-quad``, ``equiv-quad-bad``,
``equiv-top``, ``gate``, ``gate-final`` and ``gate-bad``. The partition's whole run
gave SIGNOFF PASS (29 checks). The top's run was stopped after its netlist
simulation check failed (below); the ``views`` step of the target did not run there.

Netlist simulation at random start values
-----------------------------------------

Sign-off's netlist runs of the top start the partitions' RTL and the top's netlist
from random values (seeds 1 to 3) and from all ones. With seed 2 all twelve runs stop
at the start on the assertion in quad 0's queue memory wrapper that no access falls
beside a change of the BIST enable::

    [1000] %Error: swp_sram_512x32_2p.v:93: Assertion failed in
    swp_top_tb.dut.u_u_quad0.u_egress.u_intake.u_queue_ram: 'assert' failed.

The same bench built with assertions off (``+verilator+noassert``) passes run
``basic`` at seed 2, and seeds 1 and 3 pass with assertions on. The assertion's
``disable iff (!rst_n)`` samples the wrapper's reset before the first reset has
reached it, and its ``$past`` values are the random start values. Starting the
bench's clocks low and turning assertions off until the first reset ends did not
change it, so the edge comes from inside the simulation's start-up. The item is
listed in ``signoff/pending``; the project's own netlist runs (``make gate-final``,
TAP and BIST with every memory port watched) pass.

Whole and release runs
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where
     - Verdict
   * - ``swp_quad`` whole, ``--record``
     - working build
     - SIGNOFF PASS, 29 checks, outline goal met (1.42 mm2)
   * - ``swp_quad`` ``--release``
     - working build
     - SIGNOFF PASS, 30 checks
   * - ``swp_quad`` whole, ``--record``
     - fresh clone
     - SIGNOFF PASS, 29 checks, the same figures
   * - ``swp_top`` whole, ``--record``
     - working build
     - SIGNOFF OPEN, 28 checks pass; open: gatesim (seed 2) and goals (outline), both listed
   * - ``swp_top`` ``--release``
     - working build
     - SIGNOFF FAIL on gatesim, goals and the record of the earlier top, 28 checks pass

Partition figures: setup +0.268 ns (slow), hold +0.059 ns (fast, shift), 37.71 mW, IR
drop 0.27%, lines 99.35%, branches 98.50%, mutants 93.3% and 90%, DRC 0.

Top figures: setup +0.050 ns, hold +0.030 ns, 283.4 mW for the whole core, IR drop
0.84% (limit 0.9%), lines 99.14%, branches 96.83%, mutants 86.7% and 80% (survivors 0, 2,
7, 23, 91, 101, 105 and 110), DRC 0, LVS 13 of 13, every compare point of the equivalence
against the RTL proved, die 11.54 mm2 against the 10 mm2 goal. The bench commits that
follow the recorded runs catch survivors 2, 23 and 91 (``runs/2026-12-24-top-mutants.rst``);
the whole runs predate them.
