Antenna areas at the partition pins
===================================

The fresh-clone sign-off of ``rel102`` (ea5947e) failed the top's antenna check
at one partition pin, while the flow's own check on the same final database
found nothing::

    net126988 on Metal4 at u_quad1/fbr_rsp_data[40] (ratio 224.65, at most 200.00)

Cause
-----

The partition's abstract already carries antenna data, but the abstract writer
puts each pin's gate area on the layer where the partition's own route first
reaches the gate. For 236 of the 259 inputs that is Metal5, although every pin
is on Metal4. The router's check therefore charged the top's Metal4 wire into a
partition input to no gate at all, and checked the pin only from Metal5 up.

Fix
---

``flow/common/pin_antennas.tcl`` lists the gate and diffusion areas that each
pin's net reaches in the routed database (``swp_quad_pin_antennas.tsv``), and
``flow/common/lef_antennas.py`` writes them into the abstract on the pin's own
layer, as the kit's cells give theirs on Metal1. The partial metal areas and
ratios of the abstract writer stay. On the release partition the summed areas
equal the abstract writer's at all 566 pins: 259 inputs with gate area
(``clk`` among them), 74 of them with a diode inside, and 307 outputs with the
driver's diffusion. The top's
hand-off abstract is written the same way from ``final.odb``, where the areas
equal the abstract writer's at all 573 pins and now stand on Metal2 and Metal3
instead of up to TopMetal1.

Results
-------

The router's check on the final database of ``rel102``, read from its DEF with
each abstract, and the top rebuilt from the floorplan on the new abstract
(bdc7a2f, 6 threads, the partition views of ``rel102``):

.. list-table::
   :header-rows: 1

   * - Run
     - Old abstract
     - New abstract
   * - rel102 final, nets over a limit at partition pins
     - 0
     - 3 (``u_quad3/lk_rsp_next[7]``, ``u_quad1/enq_first[8]``,
       ``u_quad3/rx_tdata[1]``, all on Metal4)
   * - rel102 final without its 1,032 partition pin diodes
     - 24 nets, 20 at partition pins (19 on Metal4)
     - not run on that layout
   * - rebuilt top without its partition pin diodes
     - not run on that layout
     - 192 nets, 194 at partition pins (190 on Metal4)
   * - diodes added by repair after detailed routing
     - 33
     - 38
   * - final database, router's check
     - 0
     - 0
   * - final setup and hold WNS, slow corner (ns)
     - 0.287 and 0.167
     - 0.287 and 0.167
   * - sign-off antenna check
     - FAIL, net126988, 224.65
     - FAIL, net126988, 224.65

The stages took 2, 2, 1, 2, 49, 17, 12, 24, 22 and 28 s from the floorplan to
the ECO, and sign-off's antenna check 56 s. A first run on 6c8d926, whose
abstract still gave ``clk`` its gate on Metal5, gave the same figures.
``make top-check-antennas-bad`` fails the check at partition pins, as it must,
and passes.

Diode on the pin's layer
------------------------

The abstract alone did not cure the sign-off failure. The router's check now
charges net126988's Metal4 wire to the pin's gate (ratio 234.20 with the
partition's 1.28 um2 of Metal4), but it counts the diode beside the pin, which
joins the net through Metal3 and Metal2, from Metal4 up, so its limit there is
40,308. Sign-off's report gives the same wire a limit of 200 on Metal4 and
counts the diode from Metal5 up (54,444)::

    Layer: Metal4
      Cumulative area ratio:  224.65
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
    Layer: Metal5
      Cumulative area ratio:  338.88
      Required ratio: 54444.00 (Cumulative area)

The top's wire enters this pin from Metal3 through a via, and the diode hangs
on that Metal3. A partition input therefore must not rely on its diode on the
pin's own layer.

The ECO (1694555) therefore holds the 1,032 partition pin diodes apart, checks,
bridges every net that breaks a rule without them, joins the diodes again and
routes. On the rebuilt top, 192 nets broke a rule without their diodes. Global
routing bridged 132 of them, and detailed routing put 66 on other layers and
bridged 7 more (9 bridges), after which none broke a rule. Net126988 now rises
to Metal5 at y = 1,609.9 um, about 96 um above the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the bridges (bdc7a2f)
     - With the bridges (1694555)
   * - router's check on the final top
     - 0
     - 0
   * - nets over a limit without the partition pin diodes
     - 192
     - 0
   * - sign-off antenna
     - FAIL, net126988, 224.65
     - PASS (53 s)
   * - sign-off routing, electrical, slack
     - not run
     - PASS (326 s)
   * - sign-off setup and hold slack (ns)
     - 0.269 and 0.057 (rel102's run)
     - 0.260 and 0.057
   * - flow's final setup WNS, slow corner (ns)
     - 0.287
     - 0.288
   * - ECO stage
     - 28 s
     - 32 s
   * - router violations after the ECO
     - 0
     - 0

The bad case now takes the detailed route's database, since the final one
passes without its diodes. Without them the check finds 192 nets, with 194
breaches at partition pins (190 on Metal4).

Not run
-------

The whole sign-off of either level was not run on this change. Sign-off's DRC
and LVS of the top's GDS, the hand-off views and the flat timing across the
hierarchy are open.
