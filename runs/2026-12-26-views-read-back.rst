The views' read-back at the slow corner
=======================================

Release 1.5's read-back (``make views-check`` on 8657418's build) failed at
the slow corner: the views gave ``tx_tdata[0]`` a setup slack of 2.795 ns
against sign-off's 3.003 ns, 0.208 ns apart where 0.15 ns is allowed. The
choice of reference register explained 0.04 ns of it. This record traces the
rest. All sessions below read 8657418's build: the final database, the
flow's extraction ``final_slow.spef`` and sign-off's own extraction of the
same layout.

The same path in three sessions
-------------------------------

The output budget counts from the reference register
``u_bm/u_refcount/u_zero/stored_q[55]``, whose clock arrives at the mean
(sign-off gives 3.195 ns, the middle of its early and late arrival). Two
sessions read the top's constraints and sign-off's extraction, one with the
final database in the flow's timer, one with the final netlist in the open
timer that sign-off's timing check runs, whose database format is older.
Each timed ``tx_tdata[0]`` from ``u_quad0`` with that register as the
reference:

.. list-table::
   :header-rows: 1

   * - Session
     - Arrival at ``tx_tdata[0]``
     - Reference register's clock in the setup check
     - Slack
   * - the flow's timing
     - 4.903 ns
     - 3.037 ns (early) and 0.109 ns of reconvergence credit
     - 2.792 ns
   * - the open timer (OpenROAD 26Q2)
     - 4.902 ns
     - 3.354 ns (late), no credit
     - 3.003 ns

The open timer gave all four of sign-off's slow-corner slacks at the stream
ports to the picosecond: 3.003 and 1.208 ns at ``tx_tdata[0]`` (setup and
hold) and 2.664 and 0.951 ns at ``rx_tdata[0]``. It takes the reference
register's late arrival in every setup check, whether the port launches (an
input) or captures (an output), and its early arrival in every hold check,
with no reconvergence credit. The flow's timing takes the early arrival
where the port captures in a setup check and adds the credit. At an
output's setup check sign-off is therefore 2 x 5% of the reference latency
less the credit (0.32 - 0.11 = 0.21 ns at the slow corner) kinder than the
flow. That is the 0.16 ns which release 1.5 left untraced, and with the
choice of register, all of the 0.208 ns.

What the views hold
-------------------

The top's slow Liberty view gives the arc from ``clk`` to ``tx_tdata[0]``
as 4.289 ns rising and 4.142 ns falling at a clock transition of 0.64 ns
and a load of 0.014 pF. A flow session on the final database at the same
transition and load, without the block's 5% derate, gave 4.331 ns (latest)
and 4.180 ns (earliest); with the derate it gave 4.548 and 3.971 ns. The
views therefore hold nominal delays, and the chip of the read-back, whose
constraints said that the view held its own derate and set none, timed the
block's arcs 5% fast at setup and 5% slow at hold. At ``tx_tdata[0]`` this
and the spread of the capture clock cancelled in hold (+0.025 ns) and added
up in setup.

Change
------

- The read-back's chip derates every cell and wire, the block's arcs
  included, by the 5% of the block's own constraints
  (``tests/cases/views_chip.sdc``). The integration guide says that the
  views hold nominal delays.
- The MAC's registers take their clock as sign-off times the block's
  reference register: its late arrival in the setup checks, its early
  arrival in the hold checks (``tests/views/read_back.tcl``). The check then
  compares the views' arcs, not the two timers' handling of the reference.
- The tolerance stays at 0.15 ns. Its comment now names what remains: the
  chip's driver sees the block's clock pin as one capacitance (0.466 ns of
  driver delay against 0.294 ns in sign-off, where the wire behind the pin
  is spread), so the views' clock-to-output time is up to 0.13 ns longer at
  the slow corner.

Each change alone was tried on the same views (scratch copies of the
script):

.. list-table::
   :header-rows: 1

   * - Chip
     - Slow corner, furthest from sign-off
     - Fast corner, furthest from sign-off
   * - release 1.5: no derate, capture clock spread by 5%
     - -0.208 ns (``tx_tdata[0]`` setup), FAIL
     - -0.062 ns, PASS
   * - sign-off's reference clock, no derate
     - +0.345 ns (``tx_tdata[0]`` hold), FAIL
     - +0.109 ns, PASS
   * - sign-off's reference clock and the 5% derate (this change)
     - -0.128 ns (``tx_tdata[0]`` setup), PASS
     - +0.015 ns, PASS

Result
------

``make views-check views-check-bad`` on 8657418's build with this change:

::

    views_check: rx_tdata0 setup slack 2.773 ns from the views, 2.664 ns from sign-off, +0.109 ns apart
    views_check: rx_tdata0 hold slack 0.830 ns from the views, 0.951 ns from sign-off, -0.121 ns apart
    views_check: tx_tdata0 setup slack 2.875 ns from the views, 3.003 ns from sign-off, -0.128 ns apart
    views_check: tx_tdata0 hold slack 1.321 ns from the views, 1.208 ns from sign-off, +0.113 ns apart
    views_check: PASS slow
    views_check: rx_tdata0 setup slack 3.836 ns from the views, 3.849 ns from sign-off, -0.013 ns apart
    views_check: rx_tdata0 hold slack 0.303 ns from the views, 0.288 ns from sign-off, +0.015 ns apart
    views_check: tx_tdata0 setup slack 4.027 ns from the views, 4.012 ns from sign-off, +0.015 ns apart
    views_check: tx_tdata0 hold slack 0.370 ns from the views, 0.386 ns from sign-off, -0.015 ns apart
    views_check: PASS fast
    views_check: PASS at every corner
    views_check: failed on the missing pin, the missing arc and the wrong corner, as it must

Open
----

Sign-off's setup slack at an output counts the reference register's late
arrival as the capture time. A chip that clocks the MAC's capture register
early by the same 5% has up to 0.32 ns less setup slack at a ``tx_*`` port
at the slow corner than sign-off reports, less the reconvergence credit
that its clock tree shares with the block's. The worst stream output in
release 1.5's sign-off is ``tx_tdata[103]`` at +0.544 ns, and the flow, which
times the capture early, closes the top at +0.073 ns. This is listed as a
weakness; no sign-off item fails on it.
