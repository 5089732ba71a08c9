Release 1.6
===========

Release 1.6 holds the first frame of a busy period when another commit
comes near it (``runs/2026-12-26-busy-period-hold.rst``), lays both levels
out again, and reads the views back as sign-off times them
(``runs/2026-12-26-views-read-back.rst``).

Changes
-------

- RTL (2562f19): each egress lane holds the first frame of a busy period 16
  cycles once it is ready when another commit comes within the 16 cycles
  before its own or before it starts. The egress unit bench's new case
  fails on release 1.5's RTL.
- Bench (e02f6d4, b05afe9): ``mixed_start`` is a regular run; line65's
  three pinned latency cases take the values that the design now gives, and
  its three out-of-step cases pin their idle cycles.
- Block abstracts (b6c97f5): a wire of a pin's net joins the pin's port
  only where it reaches the port's shapes; the rest stay obstructions.
- Top ECO (5728883): a register that captures an SRAM's read data below the
  ECO's setup margin takes its clock through one more buffer.
- Top floorplan (cae3541, 36b5b1d): the crossbar strip gives up the rows
  that a bound of 11.55 mm2 takes, and sign-off's taps follow the grid.

The fresh-clone build
---------------------

A fresh clone of e02f6d4 was built into an empty ``build/`` with ``make
views-quad synth-top top-gds THREADS=8`` and brought forward with ``git
pull`` after each stop below:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stop
     - Mend
   * - e02f6d4
     - The top's detailed route left two shorts on Metal4 at (2430.62,
       1527.27) to (2430.82, 1530.62) um, over ``u_quad2``'s north pins,
       between the nets of ``fbw_cell[2]`` and ``fbw_credit[2]`` and the
       partition's metal, and the route stage's extraction stopped on them
       (RCX-0577). The abstract gave ``fbw_cell[2]`` a piece of its net 8.6 um
       from its pin, boxed in by ``fbw_credit[2]``'s jog and a VSS strap, and
       the router reached the pin through it.
     - b6c97f5: such pieces are obstructions (249 on this partition). The
       route then closed with no violation.
   * - b6c97f5
     - The flow's final report read -0.013 ns of setup at the slow corner at
       registers that capture banks 4 and 5's read data: the tree reached
       bank 4's macro at 2.958 ns and its registers at 2.478 ns, and the
       path is the macro's clock-to-output (6.865 ns) and one buffer.
     - 5728883: the ECO gives such registers their clock through one
       ``sg13g2_buf_2`` where their paths onward keep 1.0 ns (their worst
       onward slack was 4.6 ns; their shift-mode hold at the fast corner
       0.209 ns or more). The final report then read +0.087 ns.
   * - 5728883
     - The floorplan check failed on ``outline_bound``: the partition's
       logic grew by 3,471 um2 at scan size, its derived outline by 1.92 um
       in width, and the die to 4241.76 um wide and 11.57 mm2.
     - cae3541: the floorplan cuts the crossbar strip to the rows that 11.55
       mm2 leaves, 627.48 to 619.92 um, and 36b5b1d moves sign-off's tap
       positions with the die.

Synthesis gave 29,232 partition cells (27,990 without buffers) and 51,618
top cells (48,231), against release 1.5's 28,997 (27,722) and 51,283
(47,824); the top's RTL is unchanged, and its netlist follows the
partition's new timing views.

On cae3541 with 36b5b1d the top was rebuilt from its floorplan: 4241.76 by
2719.78 um, 11.54 mm2, the strips' logic at 40.0% and 27.5%. The ECO gave 4
registers of bank 5 a skew buffer and buffered 87 partition inputs, and the
flow's final report read setup +0.155 ns and hold +0.148 ns at the slow
corner and hold +0.032 ns at the fast one.

Own checks
----------

``make unit unit-bad check-quad check-quad-bad top-check-floorplan
top-check-floorplan-bad top-check-antennas top-check-antennas-bad flat
flat-bad clock-report clock-report-bad equiv-quad equiv-quad-bad equiv-top
gate gate-final gate-bad THREADS=6`` passed on that build. The floorplan
check passes with its two strip items open as listed. Flat timing passes in
every mode at both corners: setup +0.155 ns at the slow corner, hold
+0.032 ns at the fast one. BIST on the final netlist ends 36,157 cycles
after ``BIST_START``.

Sign-off
--------

The clone was brought to b05afe9 (the bench's out-of-step pins) before both
whole runs. The partition's first whole run, on e02f6d4's bench, passed as
well (28 checks) but left mutant 96 (``runs/2026-12-26-busy-period-hold.rst``);
the run below replaces it, and its ``--record`` rows are those in
``runs/signoff.csv``. The top's IR check read the partition's current from
the first run, whose power figure (38.58 mW) the second run repeats.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``swp_quad``
     - SIGNOFF PASS, 28 checks
     - setup +0.321 ns, hold +0.029 ns, 38.58 mW, drop 0.29%, lines 99.32%,
       branches 98.60%, mutants 93.3% and 95% (survivors 12, 18 and 94),
       bench 49 s
   * - ``swp_top``
     - SIGNOFF OPEN, 28 checks passed, open on the 10 mm2 goal alone
     - setup +0.055 ns, hold +0.022 ns, 289.27 mW, drop 0.76% VDD and 0.84%
       VSS from six taps, DRC 0 with the kit's extra rules (6,265 s), LVS
       clean, lines 99.27%, branches 96.61%, mutants 93.3% and 90%
       (survivors 1, 9, 102 and 108), bench 43 s

::

    PASS  drc          3 of 3 items passed, 6265 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.1537e+07 (at most 1e+07) [open: the top is 11.54 mm2 ...]
    SIGNOFF OPEN swp_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

The top's mutants 6, 29 and 99, which survived release 1.5's run or this
release's first, are caught by the out-of-step pins. The top's first whole
run was stopped after 13 minutes when those pins were added, and run again
from the start.

Views
-----

``make views`` wrote 28 files, and ``make views-check views-check-bad`` read
the top's abstract and Liberty back against this sign-off:

::

    views_check: rx_tdata0 setup slack 2.047 ns from the views, 2.058 ns from sign-off, -0.012 ns apart
    views_check: rx_tdata0 hold slack 1.532 ns from the views, 1.519 ns from sign-off, +0.013 ns apart
    views_check: tx_tdata0 setup slack 3.355 ns from the views, 3.348 ns from sign-off, +0.006 ns apart
    views_check: tx_tdata0 hold slack 1.010 ns from the views, 1.020 ns from sign-off, -0.010 ns apart
    views_check: PASS slow
    views_check: rx_tdata0 setup slack 3.567 ns from the views, 3.634 ns from sign-off, -0.068 ns apart
    views_check: rx_tdata0 hold slack 0.573 ns from the views, 0.497 ns from sign-off, +0.075 ns apart
    views_check: tx_tdata0 setup slack 4.173 ns from the views, 4.097 ns from sign-off, +0.076 ns apart
    views_check: tx_tdata0 hold slack 0.286 ns from the views, 0.355 ns from sign-off, -0.069 ns apart
    views_check: PASS fast
    views_check: PASS at every corner
    views_check: failed on the missing pin, the missing arc and the wrong corner, as it must

``make chains-summary images`` regenerated ``doc/chains_bist.rst`` and both
layout pictures from this build (c3f1246).

CI
--

``.ci/run`` ran in a fresh clone of c3f1246, with ``HOME`` unset: 20 steps
passed in 1,635 s. A first attempt stopped when the disk filled; old scratch
builds were removed and the script ran again from a new clone.

Not run
-------

``make signoff`` did not run as one command: the steps above are its parts,
run by hand in the same clone so that the partition's whole run could start
while the top was laid out. ``make clock-gates`` was not run. The multicast
latency figures of the specification come from release 1.5's scratch run;
the hold does not act on them, since no other commit comes near those
frames, but they were not measured again.
