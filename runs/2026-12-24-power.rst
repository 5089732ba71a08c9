Power of the two workloads
==========================

Sign-off's power check (``signoff run ... --only power``, typical corner, activity from the
final netlists without cell delays) on the build of commit e16d5b3's layout sources, with
the testbench of commit 47c32c1, which prints each workload's window. The partition's
figure is that of ``dut.u_quad0``, the instance that its design description names. Each
run's [power] table was set in a copy of the configuration kept outside the repository.

Windows
-------

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Window
   * - Unicast on all 16 ports, 64-byte frames (the default)
     - ``test=workload``
     - whole run
   * - All-port multicast at line rate, port 6 to all 16 ports
     - ``+test=mcast_rate``
     - ``mcast_start_ns`` to ``mcast_end_ns``, 63,692 cycles
   * - All 18 march engines at once
     - ``test=bist``
     - ``bist_start_ns`` to ``bist_end_ns``, the 17,920 cycles in which all 18 run

Result
------

==================  ========  ==============  ===================================
Workload            Top (mW)  Partition (mW)  Total, top and four partitions (mW)
==================  ========  ==============  ===================================
Unicast, all ports  60.15     27.36           169.6
All-port multicast  58.50     27.42           168.2
BIST, 18 engines    132.46    37.44           282.2
==================  ========  ==============  ===================================

BIST is the heavier workload, as the specification estimated (about 230 mW against
170 mW), so both levels' configurations now give sign-off the ``bist`` run and its window.
The top's figure counts the partitions at zero, because no whole partition run stood in the
build at the time; in a whole run each copy counts with its own run's power.

Not measured
------------

Glitch power (the activity has no cell delays). The multicast figure of the partition is
that of partition 0, which only transmits in this run; partition 1 also receives.
