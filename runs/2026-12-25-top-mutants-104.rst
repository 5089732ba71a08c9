Top mutants 104, 5 and 100
==========================

Three survivors of the top's mutant check change the order in which a frame buffer bank
serves reads and writes. Mutant 104 keeps bank 5 from serving a due write word (one that
reads have refused twice) ahead of reads. Mutants 5 and 100 keep bank 1's bound of two
reads from firing, mutant 5 by never counting the reads and mutant 100 by ignoring the
count. Both bank rules give the same order while a single word waits, so each mutant
shows only in the cycle where the two rules disagree. Two new ``line65`` cases now catch
all three.

Draw
----

``signoff run signoff/swp_top.toml --only mutants -j 4`` on fe2629d (release 1.2) drew
the same numbers as before and left the same seven survivors:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1155 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    survivor 5 (all): rtl/top/swp_xbar_bank.v:106: '(|write_request) && read_wins' stuck at 0 ...
    survivor 100 (control): rtl/top/swp_xbar_bank.v:38: 'write_waits == 2'd2' stuck at 0 ...
    survivor 104 (control): rtl/top/swp_xbar_bank.v:38: u_xbar.u_bank5.wrote_last stuck at 1 in '!wrote_last' ...

Search
------

A scratch testbench (not committed) ran a probe at the end of the ``line65`` cases,
against a scratch copy of the RTL in which a plusarg switched either bank rule off. A
monitor in that copy printed each cycle in which the rules disagree while reads and
writes both ask: for mutant 104 a due word on offer at bank 5 with no write in the cycle
before and the bound not reached, and for mutants 5 and 100 the bound reached at bank 1
with no due word on offer. A mutant cannot differ from the design before such a cycle,
so only probes that had one were run with the mutation. Each probe was the traffic of
the earlier trials: an all-port multicast of 128 to 512 bytes and three frames of 64 to
128 bytes from every other port, with every VL programmed first and the first frame of
each port started within 40 cycles. In the earlier trials the VL writes between frames
spread the ports apart.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Probe after
     - Probes
     - With a cycle of disagreement
     - With a latency changed
   * - 104
     - the bank turn case
     - 100
     - 27
     - 17
   * - 5 and 100
     - the bank turn case
     - 200
     - 27
     - 9
   * - 5 and 100
     - the new bank 5 case
     - 150
     - 17
     - 4

The traffic of a probe with a changed latency was then cut down, by removing frames in
halves and then one at a time while the design still passed and at least one latency
still differed. Probe 71 for mutant 104 came down from 46 frames and the multicast to
four frames, and probe 47 for mutants 5 and 100 to twelve frames. Neither needs the
multicast. The construction that the bank rules suggested for mutants 5 and 100 (long
frames whose commit waits on their last write at bank 1 while a multicast is read) was
not tried, because the random probes found a case first.

Cases
-----

Both cases use ``timed_case``, which programs the VLs, starts every frame from one
clock edge with its gap, waits for the traffic to drain and compares each frame's
first-byte latency with a pinned value. The values are the design's under this traffic
from the state that the earlier ``line65`` cases leave, and are not derived from the
specification, so a change of bank or read order elsewhere can move them too.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic
     - Disagreement
     - Design
     - Mutant
   * - ``due_word_case``
     - ports 4, 8, 11 and 15 to ports 0, 2, 1 and 7; 96, 120, 64 and 96 bytes; gaps 23,
       16, 104 and 17
     - bank 5, a due word of partition 0 against a read of partition 0
     - 24 24 23 23
     - 104: 23 23 23 23
   * - ``read_bound_case``
     - twelve frames from ports 0, 1, 1, 4, 5, 7, 8, 9, 10, 13, 14 and 15, 80 to 128
       bytes, within 300 cycles
     - bank 1, the bound reached against a read of partition 0 with no due word
     - port 13 to port 5 after 23
     - 5 and 100: after 24

The monitor places each disagreement, but the path from the bank to the port whose
latency moves was not traced. In the second case the frame that moves (port 13 to
port 5) belongs to partition 1, while the words and reads at bank 1 are partition 0's.

Each mutant was run with the bench of the draw rebuilt on the new testbench, with the
draw's own options and random start:

.. code-block:: text

    none  [5711] frames from ports 4, 8, 11 and 15: first bytes 24 24 23 23 cycles after the last
          [6966] twelve frames beside bank 1's read bound: first bytes 22 26 21 27 23 25 23 23 28 23 24 24 ...
          BENCH PASS
    104   BENCH FAIL cycle 5709: frames from ports 4, 8, 11 and 15: first bytes 23 23 23 23 cycles after the last, not 24 24 23 23
    5     BENCH FAIL cycle 6965: twelve frames beside bank 1's read bound: first bytes 22 26 21 27 23 25 23 23 28 24 24 24 ...
    100   BENCH FAIL cycle 6965: twelve frames beside bank 1's read bound: first bytes 22 26 21 27 23 25 23 23 28 24 24 24 ...

Result
------

``signoff run signoff/swp_top.toml --only mutants,coverage -j 4`` on ad581cc, with
signoff 1.6d, catches all three in ``line65`` and leaves the four argued survivors:

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 1050 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Sources
     - All
     - Control
     - Survivors
     - Lines
     - Branches
   * - fe2629d
     - 27 of 30
     - 16 of 20
     - 0, 5, 8, 100, 103, 104, 108
     - 99.18% (2,169 of 2,187)
     - 96.32% (891 of 925)
   * - ad581cc
     - 28 of 30
     - 18 of 20
     - 0, 8, 103, 108
     - 99.18% (2,169 of 2,187)
     - 96.32% (891 of 925)

The coverage of fe2629d comes from the same check on an export of that commit, and both
runs leave the same list of uncovered points. Mutants 0, 8, 103 and 108 keep the
arguments and equivalence jobs of the record "Top mutants after the bank rules and the
start rule".

Bench
-----

The twelve runs pass with ``tb/run.sh``. The two cases add 1,735 cycles to ``line65``
(14,138 to 15,873), 0.4% of the twelve runs: 409,047 cycles in the draw's runs on
fe2629d without a mutant, and 410,782 in ``tb/run.sh`` on ad581cc, whose ``line65``
also gives 15,873 in the rebuilt bench of the draw. ``tb/run.sh`` took 45.3 s for the twelve runs
(``line65`` 1.7 s), on four cores beside other work at a load average of 8 to 10, so
the time is not comparable with earlier records.

The top's whole run of release 1.2 (5816ce0, fresh clone, ``runs/2026-12-25-release-1.2.rst``)
drew the same mutants and gave the same result: all 28 of 30, control 18 of 20,
survivors 0, 8, 103 and 108.
