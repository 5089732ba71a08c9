Top layout: supply feed, partition abstract, antennas and resets
================================================================

Trial builds of the top in separate build folders, each with sign-off's ``--only`` checks
and the project's own scripts, on the sources of commits d8aee96 to de66f10. The whole
sign-off runs that follow them are in ``runs/2026-12-24-signoff.rst``.

Static drop
-----------

The first whole run of the top read 9.66% of drop at the partitions against 0.9%. The
drop check attached each partition's current at its supply stripes, and the top fed those
only through one TopMetal2 strap over the partitions' north ends. The top's TopMetal1
straps stopped at the first spread strap, 12 um above the partitions, so that strap was
reached only from the straps in the channels. A current map of the grid showed 32 mA in a
single 4.6 um strap of the middle channel.

The partition's stripes now repeat every 43.76 um, a 24th of the 1050.24 um at which the
top places the partitions, and the top's straps take that pitch in line with them. Each
strap that stands over a stripe is drawn down onto the stripe's pin at the partition's
north edge. The tap straps along the north edge grew from 4 to 25 um, because a third of
the remaining drop fell in spreading each tap's current along the edge.

===================  =========================================================  ============================
Build                Change                                                     Drop, VDD / VSS (limit 0.9%)
===================  =========================================================  ============================
f0d01d9 (whole run)  feed strap over the partitions' north ends                 9.66% / 9.54%
trial b3             straps in line with the stripes, 18 um taps, 10.6% straps  0.93% / 0.94%
de66f10 (whole run)  25 um taps, 10.0% straps                                   0.74% / 0.80%
===================  =========================================================  ============================

Power was that of the BIST workload, 282 mW (``runs/2026-12-24-power.rst``), with each
partition counted at its own run's 37.4 mW.

Partition abstract
------------------

The abstract writer merged the ends of the pins' own access wires into one obstruction
strip along each row of pins. The earlier trim dropped those strips, which hid real metal:
the south pins' wires jog 0.48 um sideways on Metal4, and the north pins' via pads stand
5 nm wider than the pins. The top's wires then shorted neighbouring stream inputs (10 LVS
shorts) and came too near the north pins (133 Metal4 spacing faults). The trim now adds
each pin's own wires inside a strip to that pin's port. A trial top on the new abstract
passed sign-off's routing check and 13 of 14 LVS items, the last needing the partition's
own whole run.

Antennas
--------

The partition's wires behind an input pin count into the top's antenna ratio, and the
router's check does not see them, so no diode was placed there (50 nets over the Metal4
ratio). A diode now stands beside each of the 1,032 partition inputs before global
routing. Sign-off's antenna check passed on every trial since.

Reset in the test modes
-----------------------

In shift and capture the synchronizers pass ``rst_n`` through, so the top's path to a
partition pin and the partition's own reset tree share the 8 ns bound. Flat timing
(``make flat``) showed the path to a partition register.

.. list-table::
   :header-rows: 1

   * - Build
     - Top, port to partition pin
     - Partition, pin to register
     - Flat slack, shift and capture (slow)
   * - before (e16d5b3's layout)
     - 7.6 ns
     - 4.2 ns
     - -4.003 ns
   * - trial b3, top repairs without sg13g2_buf_1
     - 5.6 ns
     - 4.0 ns
     - -1.841 ns
   * - trial b8, kept repeater chains
     - 3.6 ns
     - 3.4 ns
     - +0.315 ns
   * - 3cd6aec, chains kept from the start
     - 3.74 ns
     - 4.46 ns
     - -0.402 ns
   * - de66f10, partition rebuilt with its port buffers kept
     - 3.09 ns
     - 4.33 ns
     - +0.171 ns

The top's share is now set by its repeater chains. The partition's tree varies from
build to build between 3.4 and 4.5 ns, because its placement repair strings up to seven
fanout buffers in series before the tree is kept. The build of commit 3cd6aec missed by
0.402 ns at six registers of partition 3's policer; the build of de66f10, on which the
whole runs ran, passes with 0.171 ns, a thin margin that a rebuild can take away. The top's own recovery in
shift passes with 2.97 ns on the trial b8 and later builds.

Not checked
-----------

The trial builds were not run through DRC; the whole runs were.
