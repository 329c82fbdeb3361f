Hand-off views of both levels
=============================

``make handoff`` ran on the layouts of ``runs/idp_part_signoff_2.rst`` and
``runs/idp_top_signoff_3.rst``, at commit 771513a. It built and gathered every view but
the virus activity, which has no target yet, and so it failed as it should::

    handoff: idp_part/idp_part_virus.saif: build/idp_part/virus.saif is missing (no target yet)
    handoff: idp_top/idp_top_virus.saif: build/idp_top/virus.saif is missing (no target yet)
    handoff: 2 views missing or empty, no manifest written

The top's sign-off results are those of ``runs/idp_top_signoff_3.rst``. The partition's
run folder no longer held its power and IR results, so those two checks were run again
on the same layout (``signoff run signoff/idp_part.toml --only power,ir --out
build/signoff/idp_part``, 6.5 minutes). They gave 73.9 mW and 0.39% on VDD, 0.41% on VSS
(the README's status table gives 0.38% on VDD). The IR maps drawn for the hand-off equal
the committed maps under ``doc/images/ir`` byte for byte, at both levels.

Abstract of the top
-------------------

The abstract as the router writes it did not suit a chip that places the L as a block. We changed its
obstructions and supply pins and left the partition's abstract as it was (its LEF and
models are byte for byte those before the change).

=======================  ==========================================  ============================================
item                     abstract as written by the router           hand-off abstract
=======================  ==========================================  ============================================
obstructions             bounding box on M1 to M9 and Pad, notch     the L on M1 to M9 and the base layers,
                         included, 23 nm past the outline            notch and Pad open, 23 nm past the south
                                                                     and north edges as before
pins on the notch edges  under the obstruction, 0.1 um inside        604 gaps from the outline to the pin,
                         the outline                                 72 nm wider each side (M4, M6, M7)
supply pins              1,346 slivers a net where the straps of     the M9 straps, 4,143 segments a net of at
                         M1, M2 and M5 to M9 meet the outline        most 5.4 um
=======================  ==========================================  ============================================

The obstructions reach 23 nm past the south edge and the north edge of the northwest
arm, as the via stacks of the grid's edge rows do in the GDS (M2 to M5), and we kept that
rather than hide the metal from a neighbour on the chip. Nothing of the GDS lies in the
notch, on any layer.

Each gap is as wide as the pin and the wide-metal spacing (72 nm) on each side, since a
router takes the obstruction for wide metal. ``make notch-access`` checks it: a chip of
its own around the abstract takes a wire from across the notch to each of the 604 pins.

=============================  =====================================================
gap each side of the pin       chip-level routing to the 604 notch pins
=============================  =====================================================
none (the planted case)        all routed, 769 violations
one plain spacing              OpenROAD's detailed router found no access point to
                               ``snd0_tready``, on a trial of four pins
72 nm                          all routed, 0 violations, by the flow's router in
                               2 s and by OpenROAD's in 7.5 minutes
=============================  =====================================================

The timing models follow the partition's rule, one session a corner, and read the
partition's model of the same corner. The clock-to-output of ``snd0_tvalid`` at the
smallest load is 603 ps at SS, 430 ps at TT and 331 ps at FF. Reading the SDC without its
``set_driving_cell`` line left the slow model unchanged byte for byte, so the model does
not count the port driver. The router warns for the top that exceptions with ``-through``
or ``-to`` are left out of the models, which makes them tighter, not looser.

SPEF
----

The kit's extraction rules hold one model, and sign-off uses it for SS, TT and FF. The
hand-off SPEF is extracted by OpenROAD with the kit's via resistances, as sign-off does,
and the top's file equalled the SPEF of the signed-off run but for its date line. The
flow's own extraction reads 96.0 pF of wire on the top and 43.6 pF on the partition,
against 90.3 and 40.1 pF here.

Times
-----

=================================  ======
target                             time
=================================  ======
``abstract-idp_part``              11 s
``abstract-idp_top``               14 s
``gds-idp_part``                   6 s
``gds-idp_top``                    24 s
``extract-idp_part``               17 s
``extract-idp_top``                28 s
``ir-maps-idp_part``               4 s
``ir-maps-idp_top``                12 s
``notch-access``                   2 s
``make handoff``, views built      21 s
``make handoff``, SPEF and maps    57 s
=================================  ======

Figures
-------

As printed by ``make handoff`` (``build/handoff/FIGURES.rst``), with the DRC and LVS
notes shortened. The partition's row of sign-off is the partial power and IR run above.

========  =============================  ==========================================================
level     figure                         value
========  =============================  ==========================================================
idp_part  die                            178.848 x 92.070 um
idp_part  signal pins, north edge        655 (655 on M5)
idp_part  VDD pin                        561 rectangles on M6
idp_part  VSS pin                        561 rectangles on M6
idp_part  obstructions                   M1 to M6, 16467 um2 on M1, up to 0 nm past the outline
idp_part  SPEF rc0                       34787 nets, 40.11 pF
idp_part  scan chains                    8, 660 to 661 flops, inverted 2, 5, 7
idp_part  power, virus window            73.9 mW, 106 mA a rail at 0.70 V
idp_part  static IR, virus window        VDD 0.39% (2.75 mV), VSS 0.41% (2.87 mV)
idp_top   die                            L in 368.928 x 403.920 um, notch from (190.080, 207.900)
idp_top   signal pins, notch south edge  302 (302 on M7)
idp_top   signal pins, notch west edge   302 (165 on M4, 137 on M6)
idp_top   signal pins, south edge        291 (188 on M5, 103 on M7)
idp_top   signal pins, west edge         425 (268 on M4, 157 on M6)
idp_top   VDD pin                        4143 rectangles on M9
idp_top   VSS pin                        4143 rectangles on M9
idp_top   obstructions                   M1 to M9, 113972 um2 on M1, up to 23 nm past the outline
idp_top   SPEF rc0                       36834 nets, 90.32 pF
idp_top   scan chains                    8, 648 to 650 flops, inverted 1, 2, 3, 5, 6, 7
idp_top   u_part0                        idp_part at (0.000, 311.850) MX
idp_top   u_part1                        idp_part at (0.000, 207.900) R0
idp_top   u_part2                        idp_part at (190.080, 115.830) MX
idp_top   u_part3                        idp_part at (190.080, 11.880) R0
idp_top   bumps                          22 VDD, 22 VSS, 50 um pitch, 16 um pads
idp_top   sign-off                       PASS
idp_top   slack, func                    setup +43.1 ps at SS, hold +8.5 ps at FF
idp_top   slack, shift                   setup +5454.7 ps at SS, hold +8.5 ps at FF
idp_top   signal routing                 M2 71.2 mm, M3 87.1 mm, M4 104.9 mm, M5 84.8 mm,
                                         M6 94.7 mm, M7 147.3 mm
idp_top   power, virus window            369.1 mW, 527 mA a rail at 0.70 V
idp_top   static IR, virus window        VDD 1.40% (9.79 mV), VSS 1.45% (10.1 mV)
idp_top   mean arrival of clk            431 ps at SS, 309 ps at TT, 240 ps at FF
idp_top   mean arrival of pclk           151 ps at SS, 109 ps at TT, 85 ps at FF
idp_top   DRC                            pass, the deck on 304 of the die's 1517 windows
idp_top   LVS                            pass, no LVS deck, metal and vias traced to cell pins
========  =============================  ==========================================================

Not checked
-----------

- The virus activity of either level. The hand-off fails until its target exists.
- The top's abstract in a chip-level placement with its bumps and supply, and its models
  in chip-level timing. Only the routes to the notch pins were tried.
- The top's models against flat timing of the top.
- The partition's DRC and LVS were not run again. They stand as in
  ``runs/idp_part_signoff_2.rst``.
