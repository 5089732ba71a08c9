Release 1.5 runs
================

Release 1.5 lays the top out again on release 1.4's RTL. Release 1.4
(11b281c) fed each rail from eight taps, where the requirements give six,
and measured 12.54 mm2, past the 11.55 mm2 that the outline's listed miss
had given. Its top had no sign-off verdict at landing, so its records and the
views' read-back were not renewed.

Changes
-------

- The crossbar strip is sized at 38.3% of its logic over the die's width
  instead of 28%, and the BIST controller sits in the bank strip. The die is
  4234.08 by 2727.34 um, 11.55 mm2, with the strips' logic at 39.5% and
  27.6% of their rows (``runs/2026-12-26-top-outline-taps.rst``).
- Six taps a rail. The shorter die keeps the static drop within the top's
  share of 0.9%.
- The floorplan check holds six taps a rail whatever the grid setting, and
  the die within 11.55 mm2 with the strips' logic at 28.8% and 27.3% or more.
  On release 1.4's placement both items fail.
- The ECO stage leaves a partition input that its three rounds of bridges
  do not mend to the diode beside its pin, where release 1.4 stopped, and
  the buffer that it puts at an input reached from below drives the pin and
  its diode alone.
- Bench run ``mixed_start`` is added and listed as a miss
  (``runs/2026-12-26-mixed-start.rst``).

The fresh-clone build
---------------------

``make signoff THREADS=8`` ran in a fresh clone of ea51fdf into an empty
``build/``. The synthesized netlists were those of release 1.4, cell for
cell: 28,997 cells in the partition (27,722 without buffers) and 51,283 at
the top (47,824). The clone was brought forward with ``git pull`` after each
stop below, and ``make`` rebuilt from the ECO stage on.

.. list-table::
   :header-rows: 1

   * - Commit
     - ECO stage at the partition inputs
     - Outcome
   * - ea51fdf
     - bridges, then buffers where bridges fail (three rounds)
     - 127 inputs buffered in the second round; in the third a reset tree
       repeater's fixed net took no buffer (RSZ-3003) and the stage stopped
   * - 3b99460
     - fixed nets passed over, the rest left to their diodes
     - the project's antenna check failed at ``u_quad3/fbr_rsp_data[5]``,
       ratio 383.52 against 200
   * - 0b62007
     - five rounds of repair
     - every own check passed; partition SIGNOFF PASS (28 checks); the top's
       whole run failed its antenna check at ``u_quad2/enq_first[7]``
   * - ab5241a
     - an input's buffer drives the pin and its diode alone
     - 144 inputs buffered, and the stage's last check found the net of one
       of those buffers over the rule at ``u_quad1/fbr_rsp_data[57]``
   * - 8657418
     - bridges in three rounds as in release 1.4, what they leave keeps its
       diode
     - 243 nets, then 1, then none broke a rule without the diodes; 81
       inputs reached from below buffered; no antenna and no DRC error left

Sign-off's failure on 0b62007 was at an input that the stage had buffered,
but the buffer drove every load of the net, and one of them, a scan input of
the buffer manager's commit register 235 um away, took a Metal4 wire from
the buffer past the pin:

::

    FAIL  antenna      0 of 1 items passed, 103 s
          fail nets: 1 nets break an antenna rule: _0443_ on Metal4 at u_quad2/enq_first[7] (ratio 227.73, at most 200.00)

The buffers at inputs that no bridge mended moved other wires onto
partition pins with every round. On 8657418 the bridges alone settled, as
they had in release 1.4.

The partition's whole run on 0b62007's build stands for this release: the
partition's layout did not change after it. On 8657418 the top was rebuilt
with ``make top-gds``, and its own checks and bad cases, the netlist runs,
the top's whole run with ``--record``, the views and their read-back were
made with ``make`` and ``signoff`` on that build.

The flow's final report gave the top setup +0.073 ns and hold +0.119 ns at
the slow corner, and hold +0.033 ns at the fast one.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``swp_quad`` (0b62007's build)
     - SIGNOFF PASS, 28 checks
     - setup +0.404 ns, hold +0.055 ns, 37.88 mW, drop 0.28%, lines 99.30%,
       branches 98.56%, mutants 93.3% and 95%, bench 40 s
   * - ``swp_top`` (8657418's build)
     - SIGNOFF OPEN, 28 checks passed, open on the 10 mm2 goal alone
     - setup +0.020 ns, hold +0.040 ns, 287.15 mW, drop 0.77% VDD and 0.75%
       VSS from six taps, DRC 0 with the kit's extra rules (5,127 s), LVS
       clean, lines 99.04%, branches 96.35%, mutants 86.7% and 85%, bench
       45 s

::

    PASS  antenna      1 of 1 items passed, 85 s
    PASS  ir           2 of 2 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 5127 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.1548e+07 (at most 1e+07) [open: the top is 11.55 mm2 ...]
    SIGNOFF OPEN swp_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

Both runs wrote ``runs/signoff.csv`` with ``--record``. The partition's rows
are those of release 1.4, figure for figure, since its layout is the same.
The top's survivors are those of release 1.4's run: 1, 6, 9, 29, 100, 102
and 108.

Views
-----

``make views`` wrote both levels' views, and ``make views-check`` read the
top's abstract and Liberty back in a chip. The fast corner passed. The slow
corner failed on one item:

::

    views_check: tx_tdata0 setup slack 2.795 ns from the views, 3.003 ns from sign-off, -0.208 ns apart
    views_check: FAIL slow: tx_tdata0 setup slack is -0.208 ns from sign-off's, over 0.15 ns

The constraints take as the reference register one whose clock arrives at
the mean, and each session picks its own. In the flow, whose timing the views
follow, it was ``u_bist_ctrl/bm_fail_q[0]``, and the flow's timing of the
path gave 2.806 ns with 0.113 ns of reconvergence credit. Sign-off took
``u_bm/u_refcount/u_zero/stored_q[55]``. With that register as the
reference, a flow session on the final database gave 2.845 ns, again with
0.113 ns of credit:

::

    0.000   11.075 ^ u_bm/u_refcount/u_zero/stored_q[55]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    0.113   10.938   clock reconvergence pessimism
            2.845   slack (MET)

So the choice of register accounts for 0.04 ns, and the other 0.16 ns lies
between the flow's and sign-off's timing of the same path. It was not traced
further, and the check's tolerance was left as it is.
``make views-check-bad`` then failed on the missing pin, the missing arc and
the wrong corner, as it must.

CI's script ran in a fresh clone of 0f5b0ee (these sources with the
regenerated chain summary and picture): 20 steps passed in 1,197 s, its top
layout with four threads giving the same final slacks as this build's eight.
