Top outline at 11.55 mm2 with six taps a rail
=============================================

Release 1.4 (11b281c) measured 12.54 mm2 (4234.08 by 2961.70 um) against
11.55 mm2 in release 1.2, and fed each rail from eight taps, where the
requirements give six. Its crossbar strip was 861.84 um high, because the
floorplan sized the strip at 28% of its synthesized logic and that logic had
grown from 856,673 to 1,017,995 um2 (flops at scan size) with the eight write
slots a channel. With six taps a whole run of the 11.98 mm2 outline of
release 1.3 had measured a static drop of 0.903% against the top's share of
0.9%.

The trials below placed and routed release 1.4's synthesized top and
partition views unchanged, in scratch worktrees outside the repository, with
8 threads. Each ran the flow from the floorplan to the ECO stage, the
floorplan check, and sign-off's ``ir`` check alone (``--only ir``), with
release 1.4's partition run linked in for the partitions' power. Setup and
hold are the worst of the flow's final report, hold at the fast corner.

Cause
-----

The strip's height follows from the utilization setting. The earlier outline
trials (``runs/2026-12-24-top-outline.rst``) kept this architecture either at
28% or at 60% and more, so no share in between had been routed. The
drop is mostly the partitions' current carried from the north taps down the
TopMetal1 straps to the partitions' north edges, so it grows with the height
of everything between the taps and the partition row.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Crossbar strip
     - Die
     - Strips' logic
     - Route
     - Setup, hold (flow)
     - Drop at six taps
   * - 1: area limit of 11.55 mm2 on the release's settings
     - 627.48 um
     - 11.55 mm2
     - 39.6%, 26.2%
     - clean, no antenna left
     - +0.112, +0.032 ns
     - 0.762% VDD, 0.749% VSS
   * - 2: strip at 39%, BIST controller in the bank strip
     - 616.14 um
     - 11.50 mm2
     - not checked
     - one Metal4 spacing error at ``u_quad0/rx_tdata[28]``, 134 nets
       that the ECO's bridges could not mend
     - not reached
     - not measured
   * - 3: strip at 38.3%, BIST controller in the bank strip, ECO with the
       buffer fallback
     - 627.48 um
     - 11.548 mm2
     - 39.5%, 27.6%
     - clean, no antenna left
     - +0.083, +0.033 ns
     - 0.767% VDD, 0.751% VSS

Trial 1's global route after placement was 1,433 tracks short and its route
after the clock tree 2,538 short, against 1,258 after the tree in release
1.4's own build, and detailed routing closed both. Its bank strip held its
logic at 26.2%, under the 27.3% of release 1.2, because the die is wider than
release 1.2's. The BIST controller, which starts and reads the ten engines of
both macro rows, now sits in the bank strip between them, which brings the
strip to 27.6%.

In trial 2 the check with the partition pin diodes held apart found 243
nets after the first repair, and the bridges left 134, whose wires run into
the partition on the pin's layer, so the stage stopped. For trial 3 the ECO
stage buffered such inputs beside their pins in later rounds (62458a5), and
needed that for two inputs. The release's own build showed those buffers
to be unsettled (``runs/2026-12-26-release-1.5.rst``), and the stage now
bridges in three rounds as in release 1.4 and leaves a net that they do not
mend to its diode.

A first ``--only ir`` run of trial 1 read 0.23%, because its build held no
partition run, so the partitions' current was left out. With release 1.4's
partition run linked in it read the figures in the table.

Outcome
-------

The release takes trial 3's settings: ``crossbar_utilization`` 0.383,
``bank_strip_units`` ``{u_bist_ctrl}`` and ``taps_per_rail`` 6. The
floorplan check now holds six taps a rail whatever the setting, and holds
the die within 11.55 mm2 with the strips' logic at 28.8% and 27.3% or more.
Release 1.4's placement fails both items. The 10 mm2 goal stays open in
``signoff/pending``.
