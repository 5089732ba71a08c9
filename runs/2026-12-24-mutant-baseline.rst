Mutant baseline on the partition
================================

``signoff run signoff/swp_quad.toml --only mutants``, on commit e16d5b3's sources.

Cause
-----

With no mutant on, every bench run failed on the partition as the mutant build reads it,
and ``basic`` cut frames at bytes 14 to 30::

    BENCH FAIL cycle 8000: port 2 sent an unknown frame (tag port 0, id 5062111, 27 bytes)
    BENCH FAIL cycle 9267: port 5 sets tx_tuser on byte 13 of a frame (cut short)

The build reads the RTL with Yosys, writes it back as one flat module and simulates that
in Verilator 5.046. Verilator warns at five lines of the written netlist::

    %Warning-SELRANGE: mutated.v:6994:27: Extracting 18 bits from only 3 bit number
     6994 |   assign _01058_ = _10247_[$signed(_01055_) +: 18];

Each line is the data half of an indexed part-select write at a variable position, one
per egress lane and one in the write port:

=====================  =======================================  ======================================
Module                 RTL                                      Select in the netlist
=====================  =======================================  ======================================
``swp_egress_lane``    ``tag_end[3*reserve_slot +: 3] <= ...``  3-bit value at base -3 × slot, 18 bits
``swp_ingress_write``  ``owner_q[2*free_slot +: 2] <= lane``    2-bit value at base -2 × slot, 8 bits
=====================  =======================================  ======================================

A select at a negative base places the value at the slot's bits, and the bits out of range
read as x and are masked off, so the netlist is correct. Verilator gets the bits in range
wrong. A 3-bit value 101 selected at each base, in Verilator with the build's options and
in Icarus Verilog:

====  ======================  ======================
Base  Verilator               Icarus Verilog
====  ======================  ======================
0     ``000000000000000101``  ``xxxxxxxxxxxxxxx101``
-3    ``000000000000000010``  ``xxxxxxxxxxxx101xxx``
-6    ``010101101010010011``  ``xxxxxxxxx101xxxxxx``
-15   ``000000000000000010``  ``101xxxxxxxxxxxxxxx``
====  ======================  ======================

The lanes therefore store wrong end bytes in ``tag_end``, pop words before their last byte
and cut or garble the frames.

How it was found
----------------

The build's commands (``mutants/bench0/*.cmd``) were repeated by hand:

- The same bench build with ``rtl/quad/swp_quad.v`` in place of the netlist passes ``basic``.
- A Yosys read with the build's own script and no mutant fails in the same way, so the
  inserted mutant logic is not the cause.
- With ``swp_egress_lane`` read as a black box, so that its RTL is simulated, ``basic``
  passes. With ``swp_ingress`` or ``swp_ingress_lane`` as the black box it still fails.
- ``swp_egress_lane`` alone, RTL against its Yosys read, under random inputs first differs
  at cycle 20, where the netlist pops a word at byte 0.
- In a copy of the build's netlist, the five selects were written as the equal left shift
  of the zero-extended value. The warnings go away and the runs then pass as on the RTL.

Result
------

.. list-table::
   :header-rows: 1

   * - Bench run
     - Mutant build as written
     - Five selects as shifts
     - RTL (``tb/run.sh``)
   * - basic, drops, policer, workload, mcast, grant, bist, resets, rstphase
     - fail
     - pass
     - pass
   * - line65, stall, mixed
     - fail
     - line rate 99.64%, 99.91%, 98.82%
     - the same figures

The RTL is valid and Verilator simulates it correctly, so the fault is listed under
``*:mutants:run`` as a tool fault. A restyle of the two writes (per-slot tag registers in the
lane, a shifted mask for ``owner_q``) was also tried. Every bench run then printed the same
lines as before, the unit benches passed, and the mutant baseline failed only in
``line65``, ``stall`` and ``mixed``. It is not kept, because it would change correct RTL only to
avoid the simulator's fault.

No mutant score exists yet, because the baseline also needs the three line-rate runs to
pass. The top's mutant build reads the same two modules and was not run.
