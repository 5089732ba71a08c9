# Equivalence: the top's undecided count bits and the control rule

Runs on commit 621b9d5's sources, at 2 threads. Sign-off's `rtl` check was run alone
(`--only rtl`) with the top's configuration, once on the layout of the last whole run and
otherwise on a DEF written from a synthesized netlist without placement, which carries the
same netlist.

## Undecided count bits at the top

The whole sign-off run of 458cae2 passed the top's `rtl` check with a note:

    not a full proof: 2 of 32956 compare points rest on 20000 random cycles
    (u_bm.u_refcount.set_value[1], u_bm.u_refcount.set_value[2])

The points belong to the `rtl` check (final netlist against the RTL). The `equiv` check
(final netlist against the synthesized one) proved every point. `set_value` is the
population count of the 16-bit `commit_mask`. Sign-off reads the RTL's loop of sixteen
one-bit additions as one sum and maps it to its own adder tree, and synthesis builds a
different tree of full adders from the same text. The two trees share no inner signal
for bits 1 and 2, so the last step of the proof has to show those bits equal as a whole.
The remaining miter in the check's folder needs about 8,000 solver conflicts for each
bit, against the check's fixed limit of 3,000. With a limit of 10,000 the same miter is
proved in 0.3 s.

Neither the configuration nor synthesis moved it:

- `patience = 4` in the configuration multiplies the time-outs only. The proof ran with
  the same limit of 3,000 and left the same two points (163 s).
- Nine synthesis settings (effort, goal, rewrites and seeds, listed in
  `tools/logs/swp_top_popcount.txt`) each built another tree, and none of the nine let a
  replica of the proof close at that limit.

Writing the count as a carry-save tree of full adders, in gates, makes both sides keep the
same adders. On a copy of the RTL with that change, synthesis and the `rtl` check gave:

| Figure | RTL as committed | Count written as full adders |
|---|---|---|
| Registers' next states proved | 9,650 of 9,652 | 9,652 of 9,652 |
| Points resting on random runs | 2 of 32,956 | none |
| `rtl` check time | 155 s | 76 s |
| Synthesized cells | 45,073 | 42,758 |
| Synthesis estimate at `clk` with clock trees | +0.07 ns | +0.03 ns |

The change is an RTL change and is not made here. The partition's `rtl` and `equiv`
checks in its last two whole runs leave no point undecided.

## Control rule

The project's partition proofs now run with the equivalence checker's control rule on,
each netlist twice, with `test_mode` held at 0 and at 1. All four proofs pass in 7 to 8 s,
and the planted fault in the register decode is found in both test modes (55 s each). With
`test_mode` free the rule stops at `u_egress.read_credits[2]`, a register that resets to
one and, for want of a flop with a set pin, holds its complement behind the reset
synchronizer's test-mode bypass.

The top's proof keeps the rule off, because its `test_mode` comes from the TAP's register
and cannot be held. On copies of the top's RTL, changed only to find them, the rule's
items were, one after another: the top's clock crossings, the registers that reset to one
behind the bypass (`u_bist_ctrl.request_q` and nine bits of `u_regs.tick_div_q`), the
bypass multiplexers themselves, and `u_tap.bist_request_n_q`, which resets to one and
crosses from `tck` into `clk`. `tools/README.rst` gives the reason for each.

## Left open

- The two count bits stay on random runs until the RTL change is made.
- At the top, glitches on clocks and clears and the crossings are not checked by the
  project's proof. A change of `test_mode` is not judged at either level.
