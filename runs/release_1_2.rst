Release 1.2
===========

Release 1.2 is the design of commit 1570036, a new layout of both levels on the frozen
outlines. The commits after it change only documents and run records. Against release
1.1 (``runs/release_1_1.rst``) it brings:

- the scan output gates in the top's RTL (``idp_scan_out_gate``), so that sign-off's
  ``equiv`` and ``rtl`` compare all 40 ``scan_out`` ports, and the patch stage retired;
- spare cell groups at both levels (the plan, Spare cells);
- the top's flow and sign-off on the partition's timing models from the hand-off
  extraction (``runs/idp_top_handoff_models.rst``);
- the partition's ECO counting port budgets from sign-off's reference registers at each
  corner (``runs/idp_part_port_hold.rst``);
- hold repair before the ECO stage that pads no end already meeting the margin, which
  made the room for the partition's spares.

The RTL changes came after RTL freeze. Their reason is the review of release 1.1: the
scan output function lived only in a layout patch, so a new synthesis lost it, and
sign-off compared only ``scan_out[7:0]`` with the RTL.

Runs
----

``make signoff`` ran twice on the same layout inputs:

- in the working checkout at commit 3973d17's layout inputs (the same flow, constraints
  and RTL as 1570036), on layouts built there;
- in a new clone of commit 1570036 with an empty build folder, beside the locked limits.

The clean clone rebuilt both levels byte for byte equal to the working checkout's:

=======================================  ==============
file (sha256, first 12 digits)           release 1.2
=======================================  ==============
partition ``finish.def``                 dd0f840c0b1b
partition ``finish.gds``                 75a11aa395a5
partition ``finish.v``                   b174ae7349c9
top ``finish.def``                       7372a7c861b3
top ``finish.v``                         18bc0bce2c45
=======================================  ==============

The working checkout's run gave::

    SIGNOFF PASS idp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS idp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    23 passed, 2 failed

The two failures were planted cases whose plants no longer fitted the new netlists
(``four_state_scan_out_ungated`` looked for AND2x2 gates only, and repair had sized six
of them to AND2x4; ``vt_share_slvt`` tried to give dont_touch spare cells a new master).
Both plants were mended in commit 3973d17 and both cases are caught since. The checks
themselves did not change. The figures below are that run's.

The clean clone's ``make signoff`` passed whole, in 45 minutes, with the same figures::

    SIGNOFF PASS idp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS idp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    25 passed, 0 failed

Its recorded figures are those of ``runs/signoff.csv``.

Release runs
------------

``signoff run signoff/idp_part.toml --release`` and then the same for the top ran in the
clean clone right after its ``make signoff``, on those layouts and with the figures that
``make signoff`` had recorded in ``runs/signoff.csv``::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 10 and 33 minutes. ``lock`` and ``record`` passed at both levels (19 and 20
figures), and the top's goals passed. ``frozen`` has nothing to judge, since no stage of
this release patches a frozen layout.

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
cells, synthesized                     27,153                     21,449
cell area, placed                      4,930.8 um2, spares 60.2   4,894.3 um2, spares 135.3
spare groups, cells                    35, 630                    102, 1,326
farthest cell from a group of a kind   18.8 um (reach 20)         19.1 um
SLVT share                             0%                         0%
coverage, lines / branches             100% / 99.5%               100% / 99.3%
mutants, all / control                 30 of 30 / 20 of 20        29 of 30 / 20 of 20
timed endpoints                        22,974                     27,574
=====================================  =========================  =============================

The top's hold fell from +9.9 to +6.9 ps at FF. The top is now timed on the partition's
hand-off models, whose arcs are up to 6.5 ps less optimistic than the abstract's, and it
was laid out again with its spares. Its flow saw +10.3 ps on the same layout with its own
extraction. The partition's port hold came to +8.3 ps at sign-off against the flow's
+10.1 ps: the flow's worst fast hold is not a port path, and sign-off's worst is
``scan_in`` into a scan input.

The top's mutant survivor is ``test_mode`` stuck at 1 on one scan output gate. In the
RTL every gate's chain input is 0 (the partitions tie their ``scan_out`` low and the top's
own chains do not exist before stitching), so no bench on the RTL can see it. On the
final netlist the four-state check fails on such a gate, as the planted case with the
gates bypassed shows.

Own scripts, all passing in that run: ``routed-targets`` at both levels, ``vt-share``,
``scan-shift`` (8 partition and 40 top chains), ``four-state`` (40 outputs at 0 from the
reset, and following their chains while ``test_mode`` changed 6 times in shift),
``bist-netlist`` (38 of 38 macros, 38 fail bits told apart), ``flat-timing``, ``ir-sum``,
``virus-check`` (241 of 241 clock gates open, 448 IDs to each owner, 3.92 IDs a cycle),
``power-virus``, ``notch-access`` and ``spare-table``.

Hand-off
--------

``make handoff`` then ran in the same clone and wrote all 34 views of both levels with
their manifest, in 33 minutes, of which about 17 were the two sign-off timing runs that
the SDC check compares with. Its figures table names the commit as ``1570036-dirty``,
because the clean run had written its figures into ``runs/signoff.csv``. It exited 1: one
of the six model checks failed, at the top's slow corner.

==========================================  ==========================  ==========================
check                                       idp_part                    idp_top
==========================================  ==========================  ==========================
hand-off SDC, port paths against sign-off   1,732 to 1,758 a mode and   2,860 to 3,858 a mode and
(worst difference, both modes, SS TT FF)    corner, 0.00 ps             corner, 0.01 ps
models, most optimistic arc (limit 2 ps)    0.26 ps, SS latest output   **2.01 ps**, SS latest output
                                                                        (TT 1.07 ps, FF 0.78 ps)
models, arcs a corner                       2,608                       4,956
hand-off SPEF                               34,494 nets, 40.29 pF       38,395 nets, 92.60 pF
==========================================  ==========================  ==========================

The check's lines at SS::

    MODELS: idp_top ss clock_to_output_max, 1786 arcs, against the netlist -2.01 to +5.11 ps, worst at apb_prdata[10] fall
    MODELS: idp_top ss hold, 692 arcs, against the netlist -1.95 to +12.20 ps, worst at apb_pwdata[9] rise
    MODELS: FAIL idp_top ss, clock_to_output_max of apb_prdata[10] (fall) is 2.01 ps optimistic

All 57 arcs more than 1.8 ps optimistic, and every one over 1 ps, are APB arcs on
``pclk``. The offset is the same at every load of the model's table (1.62 to 1.65 ps at
0, 1.9 and 7.6 fF on the rising ``apb_prdata[10]``), so it is not the table's
interpolation but lies in the clock path. ``pclk`` reaches its registers through the
clock mux's AND2, whose other input ``test_mode`` holds at 1 in functional mode. OpenSTA,
which sign-off and the check run, still takes the slew of the arc from that constant
input (18.6 ps) as the output's slew, while the timer that writes the models keeps only
the clock's own arc (12.5 ps). The slower slew costs 1.8 ps of arrival at every ``pclk``
register, so the model times every APB arc as if ``pclk`` came 1.8 ps early. The
sign-off timer is the pessimistic one here. In release 1.1 the top's most optimistic arc
was 1.16 ps. The open timers' own model writers give no earliest clock to output, so
they cannot write these models instead (``tools/README.rst``, Constant side inputs).

The model of the top at SS is therefore listed as a miss (``signoff/pending``). It is
0.01 ps over the limit, on APB outputs with 4 ns budgets. A chip timer that reads the
model and times like OpenSTA sees APB arcs up to 2.01 ps more optimistic than flat
timing. Synthesis merged the mux's inverted ``test_mode`` with another
inverter of the same signal, which serves four loads, and timing repair put a BUFx2 on
that net, so the select has a slew of 176 ps at the AND2. A later layout can keep the
mux's own inverter and net through synthesis and repair, as the scan output gates are
kept, so that the constant arc's slew stays below the clock's. The TT and FF models, and all three of the partition's, pass.

The IR maps, the power rows and the activity of the hand-off come from the runs above.
``make notch-access`` passed as part of it (604 pins, 604 nets routed, 0 violations).

Not checked
-----------

The kit has no LVS deck and no antenna rules, and the DRC deck ran on a sample of
windows (40 of the partition's 200 and 337 of the top's 1,681). The SRAMs' views are
typical only, so their timing, power and IR are estimates. Skew is judged without the 5%
derates (``doc/plan.rst``). The hand-off SDC and models were checked in OpenSTA only, and
the models' port arcs at zero slew and a 5 fF load only.
