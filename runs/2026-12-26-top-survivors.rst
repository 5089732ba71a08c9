Top survivors on db2f0e9
========================

``signoff run signoff/swp_top.toml --only mutants`` on db2f0e9 passed its bars and left
four survivors. They are the four that the records "Top mutants and the bench's run time"
and "Top mutants after the bank rules and the start rule" argued, under new numbers. No
case was found that tells any of them from the design at the ports, so the bench is
unchanged and all four stay argued, not proved.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Mutant
     - Earlier
     - Change
     - Outcome
   * - 1
     - 0
     - clock of the byte-6 gate of port 1's word assembly inverted
     - survives, argued
   * - 9
     - 8
     - ``hold_q`` of the BIST control toggles in its run state
     - survives, argued
   * - 103
     - 103
     - bank 0's march starts at background 1
     - survives, argued
   * - 109
     - 108
     - the link lists set ``head1_q`` in every initialization cycle but the last
     - survives, argued

Port traces
-----------

Each mutation was written by hand into a scratch copy of the RTL outside the repository,
each one selected at run time, and the twelve runs were repeated with a trace of every
change of every output of ``swp_top`` (``rx_tready``, ``tx_tdata``, ``tx_tvalid``,
``tx_tlast``, ``tx_tuser``, ``reg_rdata``, ``reg_ack``, ``tdo`` and ``scan_out``) with
its time. The copy with no mutant selected gave the same traces as db2f0e9 in all twelve
runs. The scratch bench also read a few internal signals by name, which the committed
bench must not do, to confirm that each mutation was active in ``bist``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Twelve runs
     - Port traces
     - Internal probe
   * - copy, no mutant
     - all pass
     - same as db2f0e9 in all twelve
     - ``func_rst_n`` rises 3 times; port 1's byte-6 register changes 460 times with
       ``clk`` high; bank 0's march ends at cycle 43,468; ``head1_q`` is 0 before
       ``init_done``
   * - copy, mutant 1
     - all pass
     - same as db2f0e9 in all twelve
     - port 1's byte-6 register changes 460 times with ``clk`` low
   * - copy, mutant 9
     - all pass
     - same as db2f0e9 in all twelve
     - ``func_rst_n`` rises 17,926 times in ``bist``, last at cycle 43,472 as without it
   * - copy, mutant 103
     - all pass
     - same as db2f0e9 in all twelve
     - bank 0's march ends at cycle 38,348, bank 1's at 43,468
   * - copy, mutant 109
     - all pass
     - same as db2f0e9 in all twelve
     - ``head1_q`` is 1 at 548 edges before ``init_done``

The twelve runs take 510,314 cycles for each variant. The copy's traces are compared with
the same copy run with no mutant selected, and the scratch case below was traced the
same way.

Why they are not seen
---------------------

**1.** The byte-6 register loads at the falling edge inside its enable cycle instead of at
the rising edge that ends it, and it loads the same value, since ``rx_data_q`` does not
change within the cycle. In that cycle the word multiplexer takes ``rx_data_q``, not the
register, so every later register sees the same value at every rising edge. Only with
``scan_en`` high outside shift would the register load in every cycle, and the Interface
document gives no behaviour for that.

**9.** ``func_rst_n`` is released for one cycle in two during the run state. A register under
it that loads at the end of such a cycle is cleared again on that same edge, so the
top's functional logic shows its reset values throughout. The partitions are held by
their own start signals, and the march engines and the BIST control run on the unheld
reset. The run state lasts an odd number of cycles, so ``hold_q`` is high before
``all_done`` in both versions and the last release falls on the same edge. The
equivalence checker had found this mutant unequal at the cell-link macro's ``A_WEN``
without a trace. In simulation the macro's four functional enables (``A_MEN``,
``A_WEN``, ``B_MEN``, ``B_WEN``) are high at 288 edges of ``bist`` between the closing
and the opening of the ports, all of them in the initialization after the session and
with ``A_BIST_EN`` low, in both versions, so the mutant adds no access. A model in which
a register keeps a value loaded on the edge where its clear asserts would show
``A_WEN`` high for one cycle, which may be what the checker saw. This was not checked.

A scratch case also tried the one way in which the synchronizer's output matters outside
the run state's own cycles. It selects ``SCAN_MODE`` six times inside a session, for 300
to 785 cycles each, with a read of ``FREE_CELLS`` waiting from before the first. Test
mode passes ``rst_n`` straight to the reset nets (Microarchitecture, section Resets), so
the top's functional logic initialized in each window, and leaving test mode put it back
under the synchronizer, which toggles in the mutant. ``func_rst_n`` rose 16,112 times
against 9, and the traces were identical over the case's 54,864 cycles.

**103.** Bank 0's engine skips the solid background and ends 5,120 cycles early. With the
kit's behavioural model every read returns the word written, so no background sets a
fail flag, and the early done reaches the ports only through the AND of all engines'
done flags, which waits for the other 512x64 engines. Only a fault in the macro that the
other backgrounds miss would tell the two apart, and the bench cannot place one through
the ports.

**109.** ``head1_q`` is set to 1 in every initialization cycle but the last instead of in
the last, so it is 1 from the first cycle after reset. Nothing reads it before
``init_done``: a list pops only while it holds two cells, both counts stay zero until
initialization ends, and the pool's ``bm_cell_id``, which carries it, is taken by a lane
only with a grant. From ``init_done`` on it is 1 in both versions.

Not done
--------

No mutant was proved equivalent, and the equivalence job was not run again. No macro
model with a fault was tried for mutant 103, and ``scan_en`` was not raised outside
shift for mutant 1. The bench is unchanged, so the twelve runs take no longer.

In the scratch case the ports opened inside the session (``rx_tready`` all high from
cycle 9,557), the waiting read was answered inside it, and the cell-link macro's
functional enables were high at 800 edges with ``A_BIST_EN`` high, in both versions.
Test mode is meant for scan, and the Interface document's BIST section does not say
what a session does while ``SCAN_MODE`` is selected, so this is noted and not judged.
