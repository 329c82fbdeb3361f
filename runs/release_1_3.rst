Release 1.3
===========

Release 1.3 is the design of commit 55d2a8b: release 1.2's layout with a metal-only ECO
of the top for revision 0x1D90_0002 of the register block. The commits after it change
only documents and run records. Against release 1.2 (``runs/release_1_2.rst``) it brings:

- ``COUNT_CLEAR`` as a per-counter clear, with [3:0] at 0 clearing all four, and ``ID``
  0x1D90_0002 (doc/interface.rst, Registers);
- the same function made on the top in metal only, on 13 of release 1.2's spare cells,
  and a select of its own for the APB clock mux, which brings the top's hand-off models
  within their limit (``runs/idp_top_metal_eco.rst``);
- ``make signoff`` without ``--record``, so that ``record`` compares a rebuild with
  ``runs/signoff.csv``, and ``make record-idp_part`` and ``make record-idp_top`` to write
  that file.

The RTL change came after RTL freeze. Its reason is the function change, whose new bench
checks fail on revision 0x1D90_0001 (the plan, Revision 0x1D90_0002). The partition did
not change.

Runs
----

A new clone of commit 55d2a8b beside the locked limits, with an empty build folder, ran
``make signoff``, then ``signoff run --release`` at both levels, then ``make handoff``,
on 2026-12-23. ``runs/signoff.csv`` had been written before, in the working checkout, by
``make record-idp_top`` on the same layouts (commit e19e05e), and the clone never wrote it.

The clone rebuilt release 1.2's layouts byte for byte as the ECO's base, and the ECO'd top
byte for byte equal to the working checkout's:

=======================================  ==============  ==============
file (sha256, first 12 digits)           release 1.2     release 1.3
=======================================  ==============  ==============
partition ``finish.def``                 dd0f840c0b1b    dd0f840c0b1b
partition ``finish.gds``                 75a11aa395a5    75a11aa395a5
partition ``finish.v``                   b174ae7349c9    b174ae7349c9
top base ``finish.def``                  7372a7c861b3    7372a7c861b3
top base ``finish.v``                    18bc0bce2c45    18bc0bce2c45
top ``metal_eco.def``                                    96ed2312eb0a
top ``metal_eco.v``                                      14c5c7b03ff5
top ``metal_eco.gds``                                    8b1cf958b67d
current RTL, ``resynth/synth.v``                         99a1a949f46e
=======================================  ==============  ==============

``make signoff`` passed whole in 55 minutes::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 31 passed; not applicable: antenna, rebuilt, faults
    29 passed, 0 failed

``record`` passed at both levels (19 and 20 figures within 2% of ``runs/signoff.csv``),
and at the top ``frozen`` and the goals passed.

Release runs
------------

``signoff run signoff/idp_part.toml --release`` and then the same for the top ran in the
clean clone right after its ``make signoff``, on those layouts::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 31 passed; not applicable: antenna, rebuilt, faults

They took 9 and 30 minutes. ``lock`` and ``record`` passed at both levels (19 and 20
figures), and at the top ``frozen`` (10 of 10 items), ``equiv``, ``rtl`` and the goals
(7 of 7, 36 nets rerouted) passed. The top's mutant survivor is the one of release 1.2,
``test_mode`` stuck at 1 on one scan output gate, which no bench on the RTL can see.

The ECO
-------

``eco/idp_top/changes.txt`` takes 13 spares in groups 20, 51 and 83, makes 13 nets,
breaks 79 pins and makes 92:

======================  =====  ==================================  ============================
spare                   cell   function                            serves
======================  =====  ==================================  ============================
``spare_20_nor2_0``     NOR2   [1:0] of the write are 0            ``_25418_``
``spare_83_nor2_0``     NOR2   [3:2] of the write are 0            ``_25421_``
``spare_20_ao22_0``     AO22   clear enable                        ``_25293_``
``spare_51_oai21_0``    OAI21  ``IDS_IN`` clear, inverted          ``_25294_``
``spare_51_inv_0``      INV    ``IDS_IN`` clear                    ``_25294_``
``spare_20_oai21_0``    OAI21  ``BATCHES_OUT`` clear, inverted     ``_25794_``
``spare_20_inv_0``      INV    ``BATCHES_OUT`` clear               ``_25794_``
``spare_83_or2_0``      OR2    ``DUPLICATES`` selected             ``_25421_``
``spare_51_and2_0``     AND2   ``DUPLICATES`` clear                ``_25306_``
``spare_20_or2_0``      OR2    ``COLLISIONS`` selected             ``_25424_``
``spare_20_and2_0``     AND2   ``COLLISIONS`` clear                ``rebuffer4497``
``spare_51_or2_0``      OR2    ``ID`` bit 1                        ``_25145_``
``spare_83_inv_0``      INV    select of the APB clock mux         ``u_apb_clock_mux.u_func``
======================  =====  ==================================  ============================

Sign-off's ``frozen`` on the clean clone's layout::

    PASS  frozen       10 of 10 items passed
    base_layers, pins, pin_order, outline, clock_tree: 0 changes
    layer/M8, layer/M9, layer/V7, layer/V8, layer/V9: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 36

The 36 nets are the 34 that the router routed again and two tie nets that lost pins.
Their wires lie on M1 to M7, so the metal and via masks from M1 to M7 change and those
above stay release 1.2's. ``equiv`` proved 5,202 registers, 965 outputs and 2,726 macro
inputs of the ECO'd top equal to the current RTL synthesized afresh, and ``rtl`` equal to
the RTL. The timing of the endpoints that the ECO touches, before and after, is in
``runs/idp_top_metal_eco.rst``.

Figures
-------

=====================================  =========================  =============================
figure                                 idp_part                   idp_top
=====================================  =========================  =============================
setup, SS / hold, FF (sign-off)        +34.5 / +8.3 ps            +55.2 / +6.9 ps
flat timing, func, SS setup / FF hold  across the hierarchy       +47.1 / +10.1 ps
skew of ``clk`` at SS                  at most 46.0 ps (limit     61.3 ps through the hierarchy
                                       80), 93.7 ps with derates  (limit 100), 109.0 ps with
                                                                  derates
power, virus window                    74.3 mW                    371.3 mW
IR at virus power, VDD / VSS           0.39% / 0.41%              1.34% / 1.52%
IR, both levels at 1.25x, worst        0.99% VDD, 1.09% VSS       top alone 1.68% VDD, 1.90%
instance                                                          VSS
utilization                            52.1% routed, 51.7%        67.1% of the L, 11.6% of the
                                       without spares             rows (11.3% without spares)
cells, synthesized                     27,153                     21,449 in the layout, 21,115
                                                                  from the current RTL
cell area, placed                      4,930.8 um2, spares 60.2   4,894.3 um2, spares 135.3
spare groups, cells                    35, 630                    102, 1,326, 13 taken
farthest cell from a free spare        18.8 um (reach 20)         19.1 um on the base; 23.5 to
                                                                  30.7 um for NOR2, AND2, OAI21
                                                                  and OR2 after the ECO
SLVT share                             0%                         0%
coverage, lines / branches             100% / 99.5%               100% / 99.4%
mutants, all / control                 30 of 30 / 20 of 20        29 of 30 / 20 of 20
timed endpoints                        22,974                     27,574
=====================================  =========================  =============================

Own scripts, all passing in that run: ``routed-targets`` at both levels, ``vt-share``,
``scan-shift`` (8 partition and 40 top chains), ``four-state``, ``bist-netlist`` (38 of
38 macros on the final netlists, 38 fail bits told apart), ``flat-timing``, ``ir-sum``,
``virus-check`` (241 of 241 clock gates open), ``power-virus``, ``notch-access`` (604
pins, 0 violations), ``spare-table`` and ``bench-netlist-idp_top`` (the dedup run with
the COUNT_CLEAR and ID checks on the ECO'd netlists). Every planted case was caught,
among them the three refusals of the metal ECO, a taken spare that no data names, and
the dedup run on release 1.2's top, which fails on ``ID`` and on every COUNT_CLEAR with
one bit.

Hand-off
--------

``make handoff`` then ran in the same clone, in 36 minutes, wrote all 34 views of both
levels with their manifest, and passed every check (exit 0). Its manifest and figures
table name commit 55d2a8b with no ``-dirty``, and ``git status`` in the clone was empty
after it.

==========================================  ==========================  ==========================
check                                       idp_part                    idp_top
==========================================  ==========================  ==========================
hand-off SDC, port paths against sign-off   1,732 to 1,758 a mode and   2,860 to 3,858 a mode and
(worst difference, both modes, SS TT FF)    corner, 0.00 ps             corner, 0.01 ps
models, most optimistic arc (limit 2 ps)    0.26 ps SS, 0.10 TT,        0.82 ps SS, 0.44 TT,
                                            0.11 FF                     0.34 FF
models, arcs a corner                       2,608                       4,956
hand-off SPEF                               34,494 nets, 40.29 pF       38,407 nets, 92.62 pF
notch access                                                            604 pins, 0 violations
mean arrival of ``clk``                     209 ps SS, 149 TT, 116 FF   473 ps SS, 340 TT, 263 FF
mean arrival of ``pclk``                                                125 ps SS, 90 TT, 70 FF
==========================================  ==========================  ==========================

The top's most optimistic arc at each corner is an APB output, as in release 1.2, where
it was 2.01 ps at SS, 1.07 at TT and 0.78 at FF::

    MODELS: idp_top ss clock_to_output_max, 1786 arcs, against the netlist -0.82 to +5.11 ps, worst at apb_prdata[10] fall
    MODELS: pass idp_top ss, 4956 arcs, none optimistic by more than 2 ps

The mux's new select takes the slew of the constant input below the clock's, so the 1.8 ps
by which OpenSTA had made ``pclk`` late at SS is gone. The hand-off SPEF has 12 nets more
than 1.2's, the ECO's new nets less the spare outputs that were open.

Not checked
-----------

The kit has no LVS deck and no antenna rules, and the DRC deck ran on a sample of
windows. The SRAMs' views are typical only, so their timing, power and IR are estimates.
Skew is judged without the 5% derates. The bench cannot show from the ports that a
COUNT_CLEAR landed in a cycle where all four counters increment; that was seen once, by a
probe inside the RTL outside the bench.
