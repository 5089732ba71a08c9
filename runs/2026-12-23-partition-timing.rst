Partition timing: register read muxes and reset trees
=====================================================

Partition flow at 4 threads in a separate build folder, on commit 7b11501 with the
changes of commit f9be29b; sign-off's slack, electrical and routing groups on the result.

Cause
-----

CI's sign-off run of commit 1ca7f8e failed setup by 0.367 ns at the slow corner, and a
rebuild of the same RTL by 0.416 ns. The path ran from the register port's address flop
to the ingress register slave's read data, 13 cells. It was bound by wire: the address
flops sit at y 593 to 1119 um and the 448 counter bits spread over 290 by 620 um, with
nets of up to 0.17 pF and slews of 1.6 ns. At placement the same path met by 0.32 ns.

With the read mux pipelined the routed partition still failed by 0.441 ns, now on
recovery: the unheld reset reached the VL table's BIST flops after 9.36 ns through about
50 buffers that the clock-tree and global-route repairs had added or sized down.

Fix
---

- Both register slaves register the decoded address with the request, and the ingress
  one also each lane's selected counter. The register port waits for the acknowledge, so
  only the latency grows (ingress 3 cycles, egress 2).
- The BIST engines drive the macros' test pins from flops loaded with the next state's
  decode, so the engine's cycles are unchanged (the BIST bench log is identical).
- After placement repair the reset trees are marked do-not-touch.

Result
------

=======================================  ===========================  ==============================
Figure (slow corner unless noted)        Before                       After
=======================================  ===========================  ==============================
Setup at placement / CTS / global route  +0.320 / +0.440 / +0.232 ns  +0.404 / +0.404 / +0.381 ns
Setup after routing, flow                -0.416 ns                    +0.347 ns
Setup after routing, sign-off            -0.367 ns (CI)               +0.417 ns
Hold after routing, worst                +0.058 ns (CI)               +0.039 ns (shift, fast corner)
Register read path                       -0.416 ns                    ingress +3.23, egress +1.68 ns
Cells after synthesis                    28,445                       28,751
Utilization after routing                68.8%                        70.1%
=======================================  ===========================  ==============================

Sign-off excerpt (own build, ``--only slack,electrical,routing``)::

    func, capture, bist   setup slow/typ/fast 0.417 / 1.533 / 1.959   hold 0.060 / 0.072 / 0.079
    shift                 setup slow/typ/fast 3.169 / 4.193 / 4.401   hold 0.060 / 0.072 / 0.039
    electrical: 0 violations (worst slew 0.316 of 0.595 ns, load 15.3 of 64 fF, fanout 8 of 8)
    routing: 0 violations, opens or shorts

The rebuild at commit f9be29b in ``build/quad`` gave +0.460 ns setup and +0.071 ns hold
(fast) in the flow, 71.2% utilization against the 72% limit.

Not done
--------

The policer's account forwarding path (``mem_wen_q`` to ``result_commit_q``) is 27 cells and
swung from -0.441 to +0.409 ns with placement; it needs a pipeline stage. The partition's
timing views are written in func mode, so ``scan_in`` carries no timing arcs at the top.
