Top mutants after the bank rules and the start rule
===================================================

``signoff run signoff/swp_top.toml --only mutants -j 4`` on the sources of d3057de (release
1.0.1 with the restored bank bound, the due write words and the start rule for following
frames), with signoff 1.6d. The machine was shared with other work (load average 7 to 14).

Draw
----

The check passed at its bars, 26 of 30 and 15 of 20, with nine survivors. Four of them
are the release's survivors under new numbers, since the draw follows the text of each
expression and the changed modules moved it. The release's survivor in bank 4's march
(reads in write cycles) is not drawn any more.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Mutant
     - Release
     - Change
     - Outcome
   * - 0
     - 0
     - clock of the byte-6 gate of port 1's word assembly inverted
     - survives, argued
   * - 5
     - new
     - bank 1's count of reads served while a write asks never counts up
     - survives
   * - 8
     - 7
     - ``hold_q`` of the BIST control toggles in its run state
     - survives, argued; the equivalence checker finds it at the cell-link macro's pins
   * - 28
     - new
     - bank 5's write arbiter keeps its turn when a write is served and clears it
       otherwise
     - caught by ``line65``
   * - 97
     - new
     - port 12's start rule for a following frame skips its stored-word test
     - caught by ``line65``
   * - 100
     - new
     - bank 1's bound of two reads never applies
     - survives
   * - 103
     - 101
     - bank 0's march starts at background 1
     - survives, argued
   * - 104
     - new
     - bank 5 never serves a due write ahead of reads
     - survives
   * - 108
     - 105
     - the link lists set ``head1_q`` in every initialization cycle but the last
     - survives, argued

Start rule
----------

Mutant 97 starts a following frame as soon as four words are requested and one is
stored. ``line65`` now sends two 64-byte frames from each partition to an idle port, the
second 8 cycles behind the first at the ingress. The first must start exactly 23 cycles
after its last byte, which is the total of the latency budget, and the second exactly 21,
because it follows within 15 cycles of the first one's end::

    [3026] 64-byte frames from port 0 to port 12: first bytes 23 and 21 cycles after the last

With the mutant the second frame on port 12 starts after 20 cycles.

Bank arbitration
----------------

Mutants 5, 28, 100 and 104 change which access a bank serves in one cycle of a conflict.
The due words and the two-read bound give the same order whenever a single word waits, so
these mutants differ only where two write channels, or two slots of one channel, meet at
the bank together with reads. A trial bench (not committed) ran each of them and the
design on these cases:

- 30 trials of an all-port multicast with four unicast frames at random offsets, and 20
  trials of an all-port multicast beside three frames from every other port. Mutant 28
  changed latencies in one trial of the second set, where 18 of its 61 frames left
  earlier or later (37 cycles against 35, 32 against 38), and mutant 104 in two, where
  35 and 4 of 61 frames left a cycle or two earlier. Mutants 5 and 100 changed none.
- 36 cases in which the last word of a frame from port 6 or 14 meets a word of a frame
  from port 7 or 15 at bank 5, one word behind, after either partition wrote the bank
  last. Every frame measured 23 cycles, with the design and with mutants 28 and 104.
  The commit of a frame waits for its policer decision as well as its last write, so
  one cycle of write wait does not reach the port.
- 64 cases of the same pairs at banks 1 and 5, started 0 to 15 cycles into the reading
  of a 256-byte multicast to 13 ports. Mutant 28 changed the latency of port 6's frame
  in seven of them, by up to 3 cycles. Mutants 5, 100 and 104 changed none.

``line65`` now runs one such case: port 6's frame and port 7's frame one word behind it,
12 cycles into the multicast, after port 6's partition wrote every bank. Both start 24
cycles after their last byte, and with mutant 28 they start after 29 and 31::

    [5534] frames from ports 6 and 7 beside a multicast: first bytes 24 and 24 cycles after the last

These two values are the design's under this traffic and are pinned, not derived from
the specification, so a change of the bank or read order elsewhere can move them too.
Mutant 104 could be caught the same way from the traffic of its two trials, which was
not done. No case was found that tells mutants 5 and 100 from the design, and all
three stay survivors.

Crossbar bench
--------------

A variant that served a due word ahead of reads in every cycle, also right after a write,
starved reads on a bank that all four channels write. The crossbar bench's case for that
(every channel writes and reads bank 5 at full rate for 4,000 cycles) now also requires
1,900 reads in all, since reads keep every other cycle:

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads of the shared bank, each channel
     - Result
   * - d3057de
     - 0.124 to 0.126 words a cycle (about 2,000 reads)
     - PASS
   * - variant, ``!wrote_last`` dropped from ``writes_first``
     - 0.025 words a cycle (406 reads)
     - FAIL, on the new check and on the old 400 a channel

Equivalence of the argued survivors
-----------------------------------

Mutants 8 and 108 were written into copies of the RTL (``tests/cases``) and each checked
against the RTL by ``make equiv-mutant``, with the partitions in place and the SRAMs
compared at their pins, all three clocks, the three resets held for four cycles and the
control rule off (the Tools document, section Equivalence, gives the job). A trial job
with the partitions as boxes found mutant 108 at the partitions' ``bm_cell_id`` pins,
which the pool drives in every cycle, so only the flat job can prove it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 8
     - not equivalent (exit 1, 158 s) at ``u_bm.u_links.u_links.u_macro.A_WEN``, a
       functional pin of the cell-link macro. The checker wrote no trace, so it was not
       seen whether the pin differs only while the march drives the macro, as the
       argument needs
   * - 108
     - no answer (exit 2): no relation between the registers was found within 1,098 s

Mutant 0 moves a register's clock to the falling edge, and mutant 103 changes bank 0's
BIST pins, which the checker compares as outputs, so neither was run. The arguments for
0, 8, 103 and 108 in the record "Top mutants and the bench's run time" (section "Why the
five survivors cannot be seen") stand, not proved.

Result
------

``signoff run signoff/swp_top.toml --only mutants -j 3 -v`` on da11c43, after the new
cases:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1608 s
    pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Sources
     - All
     - Control
     - Survivors
   * - d3057de
     - 26 of 30
     - 15 of 20
     - 0, 5, 8, 28, 97, 100, 103, 104, 108
   * - da11c43
     - 27 of 30
     - 16 of 20
     - 0, 5, 8, 100, 103, 104, 108

Mutants 28 and 97 are caught by ``line65``. Mutants 5, 100 and 104 stay open with the
trials above, and 0, 8, 103 and 108 stay argued.

Bench
-----

The twelve runs pass on da11c43 with ``tb/run.sh``, and in the mutant check with no
mutant on. The new cases add 3,102 cycles to ``line65`` (11,572 to 14,674), 0.8% of the
twelve runs (391,086 to 394,188). The machine's load (average 9 to 11 from other work)
decides the wall times, so the figures below are not comparable with earlier records.

.. list-table::
   :header-rows: 1

   * - Run
     - Twelve runs
     - ``line65``
   * - mutant check on d3057de, no mutant
     - 40.2 s
     - 1.23 s
   * - mutant check on da11c43, no mutant
     - 50.5 s
     - 1.69 s
   * - ``tb/run.sh`` on da11c43
     - 46.0 s
     - 1.5 s

Release run
-----------

The top's ``--release`` run on the build of b0cf811, whose bench also holds the replay
and the design review's cases, drew the same mutants and left the same survivors: all
27 of 30 (90%, at least 85) and control 16 of 20 (80%, at least 70), survivors 0, 5, 8,
100, 103, 104 and 108 (``runs/2026-12-25-release-1.2.rst``).
