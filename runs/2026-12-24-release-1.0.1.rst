Release 1.0.1 runs
==================

Release 1.0.1 changes no synthesized logic. Its RTL differs from release 1.0 only in the
assertions' qualifier, so both levels keep release 1.0's netlists and layouts, and it
states why run ``mixed`` misses line rate at other clock periods
(``runs/2026-12-24-mixed-periods.rst``). Flows ran at 5 threads in the fresh clone, and
the working build was release 1.0's, which the fresh clone reproduced byte for byte.

Assertions from a random start
------------------------------

Sign-off's netlist runs of the top start the top's netlist and the partitions' RTL from
random values (seeds 1 to 3) and from all ones. In release 1.0 every run at seed 2
stopped at the first rising edge of ``clk`` (1.37 ns, printed as 1000 ps) on the
assertion in quad 0's egress queue memory wrapper::

    [1000] %Error: swp_sram_512x32_2p.v:93: Assertion failed in
    swp_top_tb.dut.u_u_quad0.u_egress.u_intake.u_queue_ram: 'assert' failed.

The same bench, rebuilt with a probe in a copy of the wrapper and assertions off, showed
the wrapper's inputs at that edge::

    t=1000 rst_n=1 bist_en=1 past=0 a_men=0 ba_men=0 b_men=1 bb_men=0
    t=1000 rst_n=0 bist_en=0                      (after the edge)

The random fill left quad 0's base reset synchronizer (``u_base_reset.stage2``, the
wrapper's ``rst_n``) released, the egress BIST engine's enable register high and the
queue's port B read register (``b_read``) high, while the assertion's ``$past`` history
started low. The bench drives ``rst_n`` low from time 0, but the top's synchronizers clear
only at the first edge, since the random start gave no falling edge on ``rst_n``. So at
that first edge the assertion saw the enable change with a read beside it, a state that
no reset leaves. In quads 1 to 3 the same fill gave a low reset, which disabled the check.
Starting the bench's clocks low and turning assertions off from the bench had not
changed it in release 1.0, because the edge is the bench's first real clock edge and the
state is inside the partition.

Fix
~~~

Every assertion in the RTL now also needs ``reset_seen``, a flop of its module that an
initial block sets to zero and that only the module's reset sets to one. The initial block
runs after the simulator's random fill, so no start value can set it. After reset each
assertion checks exactly what it checked before. The change covers the four memory
wrapper kinds (``swp_sram_512x64``, ``swp_sram_256x64``, ``swp_sram_512x32_2p``,
``swp_sram_512x16_2p``), six buffer manager units (commit, frame-end queue, find, links,
pool, reference counts) and three crossbar units (crossbar, read port, write port),
which already waited for a flop of their own that the fill could set.

The first form, ``if (!rst_n) reset_seen <= 1'b1;`` alone under an edge on ``rst_n``,
stopped the mutant check's RTL reader (read_slang: "simple if-else pattern expected in
modeling an asynchronous load on a flip-flop") at the start of the first whole runs,
which were stopped. The flop now holds in an else branch (commit 69b53fe).

Synthesis warns that ``reset_seen`` has a start value that cells do not hold, and then
removes it with the assertions. Both levels' synthesized netlists, and in the fresh clone
below every DEF of both levels, are equal byte for byte to release 1.0's. The GDS files
differ only in their date stamps (compared record by record with the dates blanked).

Bad case
~~~~~~~~

``tests/unit/swp_sram_tb.sv`` drives a two-port and a single-port wrapper. It starts in
seed 2's state (reset released, enable high, a read under way) for two edges, resets
them, and then runs functional and BIST accesses with an idle cycle on each side of both
enable changes. Built with release 1.0's wrappers it fails at its first edge::

    [4000] %Error: swp_sram_512x64.v:58: Assertion failed in swp_sram_tb.u_one_port
    [4000] %Error: swp_sram_512x32_2p.v:93: Assertion failed in swp_sram_tb.u_two_port

With the qualifier it passes. ``make unit-bad`` runs it three more times with one access
planted after reset: in the cycle before the enable rises, in the cycle after it rises
(a BIST access) and in the cycle after it falls (a functional access). Both wrappers must
report each one, and the run must not pass::

    unit-bad: both wrappers reported the access planted before
    unit-bad: both wrappers reported the access planted after
    unit-bad: both wrappers reported the access planted fall

CI runs ``make unit unit-bad`` in its unit step, and ``make signoff`` runs both.

Sign-off's netlist check
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run ... --only gatesim`` on the working build (netlists equal to release
1.0's), each with its own ``--out``, at commit 517eedd:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Time
   * - ``swp_top``
     - 24 of 24 items pass: the twelve runs on the synthesized and on the final netlist,
       each from seeds 1, 2, 3 and all ones
     - 299 s (the pending row for seed 2 then failed as unused, and was removed; a
       second run at 144b62b: 24 of 24, 324 s)
   * - ``swp_quad``
     - 24 of 24 items pass
     - 657 s

Whole and release runs
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Where, commit
     - Verdict
   * - ``swp_quad`` whole, ``--record``
     - working build, 69b53fe
     - SIGNOFF PASS, 29 checks, outline goal met
   * - ``swp_quad`` ``--release``
     - working build, 69b53fe (once in a folder of its own, once in sign-off's own folder
       for the top's level check)
     - SIGNOFF PASS, 30 checks, both times (0a473fb for the second)
   * - ``swp_top`` whole, ``--record``
     - working build, 69b53fe
     - SIGNOFF FAIL: 28 checks pass, goals open, and the level check failed because the
       partition's report in sign-off's own folder predated the assertion change (the
       partition's runs above had gone to folders of their own)
   * - ``swp_top`` whole, ``--record``, again
     - working build, 0a473fb (sources as 69b53fe)
     - SIGNOFF OPEN: 29 checks pass, only goals open (the outline, listed)
   * - ``swp_quad`` whole, ``--record``
     - fresh clone, 69b53fe
     - SIGNOFF PASS, 29 checks, the same figures
   * - ``swp_top`` ``--release``
     - fresh clone, 0a473fb (sources as 69b53fe)
     - SIGNOFF FAIL on goals alone (the outline, listed), 30 checks pass, record 19 of 19
       figures within 2%

The second whole run of the top ended::

    PASS  mutants      2 of 2 items passed, 2896 s
    PASS  drc          3 of 3 items passed, 6025 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN swp_top (not signed off): 29 passed; open: goals; not applicable:
    frozen, rebuilt, faults, record

Top figures: setup +0.050 ns (slow), hold +0.030 ns (fast), 283.3 mW for the whole core
in run ``bist``, IR drop 0.83% (VDD) and 0.84% (VSS) against 0.9%, lines 99.17%, branches
96.28%, mutants 93.3% and 85% (28 of 30 and 17 of 20; survivors 0, 7, 101, 105 and 110,
as argued in ``runs/2026-12-24-top-mutants.rst``), DRC 0, LVS 13 of 13, every compare point
of the equivalence against the RTL proved, die 11.54 mm2 against the 10 mm2 goal. The
bench's twelve runs took 45 s in the whole run on the loaded machine (40 s aim); sign-off
notes that this slows its netlist and mutant checks. Partition figures: setup +0.268 ns,
hold +0.059 ns, 37.71 mW, IR drop 0.27%, lines 99.36%, branches 98.52%, mutants 93.3% and
90%.

Fresh clone
-----------

``make signoff THREADS=5`` ran from a fresh clone of 69b53fe into an empty ``build/``,
with an empty environment but for ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME``, from 21:40.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Synthesis and layout of both levels
     - 21:46 (6 min)
     - netlists and DEFs of both levels equal to release 1.0's byte for byte, GDS equal but
       for date stamps
   * - Own checks and their bad cases (``unit``, ``unit-bad``, ``check-quad``,
       ``top-check-floorplan``, ``flat``, ``clock-report``, ``equiv-quad``,
       ``equiv-top``, ``gate``, ``gate-final``, ``gate-bad``)
     - 21:56
     - all pass, each bad case fails as it must
   * - ``swp_quad`` whole, ``--record``
     - 22:32
     - SIGNOFF PASS, 29 checks
   * - ``swp_top`` whole, ``--record``
     - stopped at 23:47
     - every check that ended passed (26), but the mutant check stopped when the disk
       filled (``OSError 28``), and the run was stopped
   * - ``swp_top`` ``--release`` in the same clone, after a pull of 0a473fb (records and
       documents only)
     - 00:34 (46 min)
     - SIGNOFF FAIL on goals alone, 30 checks pass
   * - ``make views views-check views-check-bad`` in the same clone
     - 00:40, read-back 00:50
     - 28 view files of both levels. The read-back first failed, since it reads the top's
       whole run in sign-off's own folder, where the stopped run had left no report. Run
       again against the ``--release`` run (``VIEWS_SIGNOFF``), it passed at both corners
       within 0.125 ns of sign-off, and failed on the three damaged views as it must

The disk had filled with the build folders of earlier trials, which were then deleted.
``make signoff`` therefore did not run to its end in one go: its top run was replaced by
the ``--release`` run and its last step was started by hand, in the same clone and build.

Fresh clone, to its end
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=5`` ran again from a fresh clone of cc836e8 into an empty
``build/`` on 2026-12-25, from 02:25, and ran to its end in one go at 05:02 (9,415 s,
2 h 37 min).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Synthesis and layout of both levels
     - 02:30
     - netlists and DEFs of both levels equal to release 1.0's byte for byte
   * - Own checks and their bad cases (as above)
     - 02:41
     - all pass, each bad case fails as it must
   * - ``swp_quad`` whole, ``--record``
     - 03:14
     - SIGNOFF PASS, 28 checks; the lock check does not apply in a clone outside the
       project's working folder
   * - ``swp_top`` whole, ``--record``
     - 04:59
     - SIGNOFF OPEN, 28 checks pass, goals open on the die area alone (lock not
       applicable, as above); DRC ended last, 6,352 s into the run, and the bench's twelve runs took 54 s
       against the 40 s aim
   * - ``views``, ``views-check``, ``views-check-bad``
     - 05:02
     - 28 view files; read-back passes at both corners within 0.125 ns of sign-off, and
       fails on the missing pin, the missing arc and the wrong corner as it must

The figures equal those of the recorded runs: partition setup +0.268 ns, hold +0.059 ns,
37.71 mW; top setup +0.050 ns, hold +0.030 ns, 283.26 mW. The runs' table in
``runs/signoff.csv`` came out unchanged. The top flow of 7b68a2d, which adds the 10 mm2
outline as a variant, rebuilt both levels in another fresh clone (``make views-quad
synth-top top-gds THREADS=5``, 422 s) with netlists and DEFs equal to these byte for byte.

CI
--

CI ran ``.ci/run`` on release 1.0's commit (e84d8c6), the first with the steps side by
side, and passed in 1,147 s (19.1 minutes) against the 30-minute aim, and on release
1.0.1's commit (cc836e8) in 1,063 s (17.7 minutes). This release adds
the memory wrappers' unit bench and ``unit-bad`` to the unit step, a few seconds.

Open
----

- The top's outline, 11.54 mm2 against the 10 mm2 goal, and the floorplan check's two
  strip items, all in ``signoff/pending``. ``doc/top_plan.rst`` and its review in
  ``doc/design_review.rst`` set out the change of the crossbar and buffer manager that
  is to meet it.
- Run ``mixed`` at periods other than 8.00 ns: writes can wait behind many reads at a
  bank, and at 8.02 ns frames were lost (``runs/2026-12-24-mixed-periods.rst``). Not
  fixed in this release.
- ``make signoff`` ran to its end in one go only in the second fresh clone (above).
