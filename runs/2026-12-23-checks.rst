Equivalence proofs and netlist simulations
==========================================

First runs of the project's own checks (``make equiv-quad equiv-top equiv-quad-bad``,
``make gate gate-bad``), on the partition routed at commit f9be29b and the top synthesized
from the same RTL.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Proof
     - Verdict
     - Time
   * - Partition, synthesized netlist against RTL
     - EQUIVALENT, exit 0
     - 4.0 s
   * - Partition, routed netlist (12 chains) against RTL, ``scan_en`` held at 0, ``scan_out`` removed
     - EQUIVALENT, exit 0
     - 4.4 s
   * - Top, synthesized netlist against RTL, partitions and SRAMs compared at their pins
     - EQUIVALENT, exit 0
     - 3.2 s
   * - Partition with one AND gate of the register decode made an OR
     - NOT-EQUIVALENT, exit 1, as required
     - 40.8 s

Excerpt from the routed proof::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ...
    control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 2

The control rule is off in every job, so glitches on clocks and resets and the
crossings between the top's clocks are not checked by these proofs. A first choice of
planted fault, in the policer's millisecond count, ended with no answer (exit 2) after
400 s, and the target failed on it as it must.

Netlist simulations
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``gate-scan-quad``
     - 12 chains of 736 or 737 flops (8,841), each output after exactly its length, every flop checked by name
   * - ``gate-xcheck-quad``
     - every control output known at each of 1,870 samples from X
   * - ``gate-xcheck-top``
     - top and four partition netlists, 3,531 samples, IDCODE through the retiming register
   * - ``gate-bist``
     - march C- on all 18 macros through the TAP, ports closed 36,371 cycles, status 00001
   * - ``gate-bist-fault``
     - bit 17 of word 200 stuck at 1 in macro 13, status 08003, that flag alone
   * - ``gate-bist-each``
     - a fault in each of the 18 macros in turn, each flag alone (2 min 8 s)
   * - ``gate-scan-top``
     - 48 chains of 844 or 845 flops (40,545) on the netlist written from the final top, every flop in its
       listed place
   * - ``gate-bist-final``
     - march C- on all 18 macros through the TAP on the final top netlist with the routed partitions, ports
       closed 36,371 cycles
   * - ``gate-bist-fault-final``
     - the stuck bit in macro 13 on the final netlist, that flag alone

Each was seen to fail on a bad input (``make gate-bad``): a flop moved to the next chain,
16 flops in reverse order and a flop left out of the chain list; a cut output driver in
the partition and in the top; the planted fault expected to pass. The first bad chain
list swapped two neighbouring flops, which went unseen on the partition rebuilt at
f9be29b because the pattern held the same bit at both places (fixed in c56e190).

Not covered
-----------

The top's scan run first read a database left from an earlier stitching and saw 27 of 48
chains one flop off; it now writes its netlist from the final database and refuses one
older than the chain list (commit d39fdbd). No bad input damages the top's chain list.
The BIST simulation starts from idle, not mid-traffic; the RTL bench's ``bist`` run covers
that. The four-state runs use idle inputs with one register access and one tick.
