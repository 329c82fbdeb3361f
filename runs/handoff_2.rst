Hand-off views on the grid outline
==================================

``make handoff`` ran at commit 73786ea on the layouts of ``runs/idp_signoff_4.rst``, with
the virus activity now made by ``make activity``. It built the top's abstract and
models for the new outline, the SPEF of both levels, the IR maps and the SAIF, checked
the chip's routes to the 604 notch pins (``make notch-access``, 0 violations), and
wrote all 26 views with their manifest::

    idp_part  die                            194.400 x 91.800 um
    idp_part  signal pins, north edge        655 (655 on M5)
    idp_part  VDD pin                        612 rectangles on M6
    idp_part  VSS pin                        612 rectangles on M6
    idp_part  obstructions                   M1 to M6, 17846 um2 on M1, up to 0 nm past the outline
    idp_part  SPEF rc0                       35209 nets, 39.99 pF
    idp_part  scan chains                    8, 660 to 661 flops, inverted 2, 5, 7
    idp_part  power, virus window            74.2 mW, 106 mA a rail at 0.70 V
    idp_part  mean arrival of clk            211 ps at SS, 150 ps at TT, 116 ps at FF
    idp_top   die                            L in 400.032 x 406.080 um, notch from (205.632, 207.360)
    idp_top   signal pins, notch south edge  302 (302 on M7)
    idp_top   signal pins, notch west edge   302 (164 on M4, 138 on M6)
    idp_top   signal pins, south edge        291 (187 on M5, 104 on M7)
    idp_top   signal pins, west edge         425 (270 on M4, 155 on M6)
    idp_top   VDD pin                        4598 rectangles on M9
    idp_top   VSS pin                        4522 rectangles on M9
    idp_top   obstructions                   M1 to M9, 123828 um2 on M1, up to 23 nm past the outline
    idp_top   SPEF rc0                       37794 nets, 90.09 pF
    idp_top   scan chains                    8, 648 to 650 flops, inverted 1, 2, 3, 5, 6, 7
    idp_top   u_part0                        idp_part at (0.000, 314.280) MX
    idp_top   u_part1                        idp_part at (0.000, 210.600) R0
    idp_top   u_part2                        idp_part at (205.632, 115.560) MX
    idp_top   u_part3                        idp_part at (205.632, 11.880) R0
    idp_top   bumps                          24 VDD, 24 VSS, 50 um pitch, 16 um pads
    idp_top   power, virus window            370.1 mW, 529 mA a rail at 0.70 V
    idp_top   mean arrival of clk            479 ps at SS, 344 ps at TT, 267 ps at FF
    idp_top   mean arrival of pclk           150 ps at SS, 108 ps at TT, 83 ps at FF

The partition's abstract and models are unchanged by the hand-off's changes to the
abstract script, so the top was not rebuilt. The activity file of both levels is the
same SAIF of the top's run, which holds each partition under ``u_part0`` to ``u_part3``.
A chip-level placement of the top and the top's models against flat timing were not
checked.
