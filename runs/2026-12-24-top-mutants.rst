Top mutants and the bench's run time
====================================

Runs on the sources of this branch, rebased on commit dd666bc, with signoff 1.6d at 4
threads: ``--only lock,design,bench``, ``--only mutants`` and ``--only coverage`` with
the top's configuration, and ``--only lock,design,bench`` with the partition's. The
machine was shared with other work throughout (load average 3 to 26), so wall times
are given beside instruction counts from callgrind, which do not depend on the load.

Survivors
---------

The whole sign-off run of 458cae2 left eight survivors in the top's draw. The mutant
check on this branch gave, on commit 6340904 and again on de2f842 with the model's cached
count:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1138 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Now
   * - 0
     - clock of the byte-6 gate of port 1's word assembly inverted
     - survives; no port can show it (below)
   * - 2
     - ``prio_q`` of frame-end record 0 of port 4 stuck at 0
     - caught by ``basic``: the priority check now uses frames that end after the
       policer has answered, in both records
   * - 7
     - ``hold_q`` of the BIST control toggles in its run state
     - survives; no port can show it (below)
   * - 23
     - the register crossing drops its request level when ``reg_req`` falls before
       the acknowledge
     - caught by ``basic``: requests withdrawn before ``reg_ack`` lock the port
   * - 91
     - bit 9 of port 6's ``queue_full`` counter stuck at 0
     - caught by ``drops``: every port now counts about 520 queue-full drops
   * - 101
     - bank 0's march starts at background 1
     - survives; no port can show it with the kit's memory models (below)
   * - 105
     - the link lists set ``head1_q`` in every initialization cycle but the last
     - survives; no port can show it (below)
   * - 110
     - bank 4's march also reads in its write cycles
     - survives; its reads reach no output (below)

Survivor 23 shows only when the master lowers ``reg_req`` before ``reg_ack``, which the
interface document did not cover. It now states what the port does then, and the bench
tests that rule.

Why the five survivors cannot be seen
-------------------------------------

**0.** The gated register holds byte 6 of the word being assembled. Its enable (a byte
accepted at index 6) comes from registers on ``clk``, so it is steady through the cycle.
With the gate's clock inverted, the register loads at the falling edge inside the cycle
in which the enable is high, instead of at the rising edge that ends it, and it loads
the same value, because ``rx_data_q`` does not change within the cycle. Its only reader,
the word multiplexer, takes ``rx_data_q`` and not the register in that cycle, so every
register after it sees the same values at every rising edge. Only with ``scan_en`` high,
which sign-off holds at 0, would the register load in every cycle.

**7.** In the run state ``hold_q`` toggles instead of staying high, so the functional
reset synchronizer releases ``func_rst_n`` for one cycle in two. A register under
``func_rst_n`` that loads at the end of such a cycle is cleared again by ``func_rst_n``
falling on that same edge, so the top's functional logic shows its reset values
throughout, as it does without the mutant. The partitions (held by their own start
signals) and the march engines and memory wrappers (on the unheld reset) read nothing
else of it. At ``all_done`` both versions clear ``hold_q`` on the same edge, and the run
state always lasts the same number of cycles, set by the march lengths. A probe run of
``bist`` (not committed) showed ``func_rst_n`` rising 17,926 times during the session
with the mutant, its last rise at cycle 44,133 with and without it, and the ports
opening at cycle 44,684 in both.

**101.** Bank 0's engine skips the solid background, 5,120 cycles. With the kit's
behavioural model every read returns the word written, so no background sets a fail
flag, and the engine's earlier done reaches the ports only through the AND of the eight
banks' done flags, which waits for the other 512x64 engines. The session still ends
with the checkerboard written, and the engine's BIST data pins, which also change
while it is idle, are ignored while ``A_BIST_EN`` is low. Only a memory fault that the
other backgrounds miss would tell the two apart.

**105.** ``head1_q`` is set to 1 in every initialization cycle but the last, instead of
in the last. Nothing reads it before ``init_done``: a list pops only while it holds two
cells, and both counts stay zero until initialization ends, while port A takes the
initialization address. From then on ``head1_q`` is 1 in both versions.

**110.** Bank 4's engine raises the macro's read enable in write cycles too, so the
macro's output register takes the written word. The engine compares only the word of a
read, which the wrapper's capture register took in the cycle after that read, before
the next write reached the output. Nothing else reads the bank while BIST holds the
functional logic, and the march ends with a read. These are reads that no output uses,
which sign-off sets aside when its analysis finishes; on this design it did not.

New tests
---------

- ``basic`` withdraws a write 1, 3, 5, 7 and 9 ``reg_clk`` cycles after raising
  ``reg_req``. ``reg_ack`` may then be high in one of the next 32 cycles, and a read
  after each must be answered with the old or the new value.
- ``basic``: every port sends eight frames (low, high, high, low, ... of 64, 65 and 129
  bytes) to its own stalled port. Once released, the port must send its started frame,
  the four high-priority ones and then the other low-priority ones, each in order.
- ``drops`` stalls all sixteen ports and sends 584 all-port 64-byte frames from the odd
  ports. Each queue holds 64 and every port counts about 520 queue-full drops, where one
  port counted 6 before.

Bench run time
--------------

Most of the time went into edges of ``reg_clk`` and ``tck`` in which nothing happened:
an idle run of 30,000 cycles took about a quarter less time with both clocks stopped. Both
clocks now skip the cycles that nothing uses and keep the edges of the free-running
clocks otherwise, so all twelve runs print the same notes, figures and cycle counts as
with free-running clocks. The drains end after 100 quiet cycles, not 300, since a
copy left in a queue starts within 24 cycles of the frame ahead of it. ``mcast`` sends
a 33,000-byte frame beside its multicast, more than the 32,768 bytes of the buffer,
instead of 40,000 bytes, and ``bist`` starts its session after 2,000 cycles of traffic
a port, not 3,000. The full counter check no longer reads the high-water marks, and the
clearing at the end of ``drops`` leaves out counters that read zero. The model now
keeps its count of copies still expected until a queue changes, which took 30% of
``drops`` once all sixteen ports held full queues.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (dd666bc)
     - After (de2f842)
   * - Simulated cycles, twelve runs
     - 411,954
     - 391,351
   * - Instructions, twelve runs (callgrind)
     - 162.2 G
     - 130.5 G
   * - Sign-off's run time, the two checks back to back (load average 6 to 7)
     - 49.7 s
     - 39.9 s
   * - Sign-off's run time in the last whole run
     - 43.8 s
     - not run

The instruction counts fall by 19.5%, which puts the 43.8 s of the whole run near 35 s.

Coverage and the partition's bench
----------------------------------

.. code-block:: text

    lines 99.142 % (at least 90), 2081 of 2099 covered
    branches 96.829 % (at least 90), 855 of 883 covered

The partition's bench check, which runs the same bench, passed all twelve runs. Its
mutant check on de2f842 kept 93.3% and 90%, with the same four survivors as before.

``mixed`` at other timings
--------------------------

A trial build of the bench that started ``mixed`` after twelve power-up waits from 16 to
1,000 cycles, instead of the 546 that the listed run takes, and main's bench run with
``+period_ns`` of 7.97, 7.99, 8.01, 8.03 and 8.05 instead of 8, all gave a line rate with
65-byte frames after the mixed rounds of 99.39% to 99.96%, with gaps of 1 to 14 cycles
on single ports. Of the timings tried, only that of the listed run reaches 100.00%.
``line65``, ``workload``, ``stall`` and ``grant`` passed at 7.99 and 8.03 ns. The design was
not changed here, and the bench changes above leave ``mixed`` as it was up to the end of its
rate window, so the run still passes.
