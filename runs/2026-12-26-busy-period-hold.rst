Holding a contended busy period's first frame
=============================================

Bench run ``mixed_start`` (``runs/2026-12-26-mixed-start.rst``) left 14 idle
transmit cycles between 65-byte frames on release 1.5's RTL. This record
traces where the latency rose, the holds that were tried, and the one that
release 1.6 takes (2562f19).

Trace
-----

A scratch build of release 1.5's RTL and bench, with a monitor of frame ends,
enqueues, read requests and first transmitted bytes, gave for the frames of
port 7 to port 15, in cycles after each frame's last byte:

.. list-table::
   :header-rows: 1

   * - Frames
     - Enqueue
     - First read request
     - First byte out
   * - 1 to 15 (64 bytes)
     - 14
     - 17
     - 28
   * - 16 to 20 (65 bytes)
     - 23
     - 26
     - 35
   * - 24 to 46
     - 16
     - 19 to 21
     - 35
   * - 47
     - 21
     - 30
     - 40
   * - 48 to 50
     - 21 to 23
     - 26 to 28
     - 40 and 41

Port 15 left 8 idle cycles before frame 16, where the frames grow from one
cell to two, and its latency then stood at 35 with no slack, since a frame
that follows within 15 cycles starts as soon as it can. From frame 47 on the
even ports send short frames too, so more frames end beside each of port 7's
and its enqueue came 5 to 7 cycles later than before: the latency rose to 40
and 41. Ports 9, 8 and 1 show the same pattern.

The latency of a port is set by the first frame of its busy period (and
again after each gap), and any later rise is a gap. The first frame keeps
two cycles of slack; the later ones can meet up to 15 more commits ahead of
them at the top, since the top commits one frame a cycle.

Variants
--------

Each variant was built from release 1.5's sources in a scratch bench and run
with ``mixed_start``, ``line65`` and ``mixed``. "Contended" means that
another commit came near the frame. The partition sees every commit, since
the top broadcasts each enqueue to all four partitions.

.. list-table::
   :header-rows: 1

   * - Hold
     - ``mixed_start``, idle between 65-byte frames
     - ``line65`` out of step, idle cycles (first, second, third case)
     - ``mixed``
   * - none (release 1.5)
     - 14
     - 1, 6, 140, no frame lost
     - 100%
   * - 8 cycles after every gap and at a busy period's start, if contended
     - 12 (all before port 15's frame 47)
     - 0, 0, 161, no frame lost
     - 100%
   * - 16 cycles after every gap and at a busy period's start, if contended
     - 0
     - 148, 0, 612, three frames lost in the third case
     - 100%
   * - 16 cycles at a busy period's start alone, if contended (second
       commit within 20 cycles before the lane takes the frame, or any commit
       before the start)
     - 0
     - 9, 0, 45, no frame lost
     - 100%

A hold after a gap makes that gap longer by the hold, and with 16 cycles the
third case's staging FIFOs reached 8 words and three frames were dropped as
``overflow``. A hold of 8 cycles is shorter than the rise at port 15's frame
47. The hold at a busy period's start alone, of 16 cycles, covers the 15
commits that can come ahead of a frame at the top. It is the one taken, with
the test for contention made plain: another commit within the 16 cycles
before the frame's own, or any commit between its own and its start.

Release 1.6's RTL
-----------------

A scratch build of 2562f19's RTL with e02f6d4's bench, all thirteen runs of
``tb/run.sh``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``mixed_start``
     - 0 frames lost, 0 idle cycles between 65-byte frames, 0 before the
       others
   * - ``line65``
     - latency cases 23 and 21 as before; out of step 8 and 1, 0 and 0, 2
       and 43 idle cycles, no frame lost, staging up to 5 words; line rate
       100.00%; the three pinned cases at their new values
   * - ``mixed``
     - 100.00% after the mixed rounds and after the replayed rounds
   * - the other ten
     - pass

Run ``mixed`` ran in the same build at 21 periods from 7.90 to 8.10 ns with
its default two rounds, and with one and with three rounds at 7.90, 7.95,
8.00, 8.05 and 8.10 ns: all 31 runs pass, every port at 100.0% in both of
the run's windows, with the staging FIFOs at 2 words at most.

Before the bench's three pinned cases took their new values they failed on
this RTL as expected, since frames that another commit comes near now start
16 cycles after they are ready: 24 24 23 23 became 40 23 23 39, the bank-turn
pair 24 and 24 became 40 and 40, and the read-bound case's twelve
latencies 22 26 21 27 23 25 23 23 28 23 24 24 became 38 24 22 43 39 40 39 23
44 23 40 40. The frame from port 13 to port 5, which the read-bound case pins
against the bound's mutants, stays at 23.

Mutants
-------

The top's mutant check on e02f6d4's sources, ahead of the release runs,
passed its bars (26 of 30 and 17 of 20) but left mutant 99, bank 1's bound of
two reads before a write stuck off, which the pinned latencies had caught
before the hold moved their traffic. Applied by hand to bank 1 in a scratch
build, it leaves every pinned latency of ``line65`` as it is but changes the
idle cycles of the out-of-step cases from 8 and 1, 0 and 0, and 2 and 43 to
1 and 0, 0 and 0, and 14 and 3. b05afe9 pins those idle cycles; the scratch
build of the design passes ``line65`` with the pins and the mutant fails it on
two of the three cases. The partition's first whole run, on e02f6d4's bench,
left mutant 96 (``first_wait`` never set again after the first frame, in lane
3 of ``u_quad0``); its run on b05afe9's bench caught it.

The egress unit bench's new case commits two frames 3 cycles apart and then
40 cycles apart: the first pair starts 18 cycles after its fifth word (2 +
16), the second 2. On release 1.5's RTL the first pair starts after 2 and the
case fails.

Limits
------

A busy period whose first frame no other commit comes near keeps only the
start rule's two cycles, so if later frames meet others the port still
leaves gaps: ports 0 and 12 in the first out-of-step case, 9 cycles in all.
The hold does not cover delays at the read channel (up to 12 cycles behind
three other lanes) or at the link writes beyond the 2 + 16 cycles, and
frames that met contention leave 16 cycles later than they could.
