Metal ECO of the top for revision 0x1D90_0002
=============================================

The top of release 1.2 was rebuilt from the current checkout and then changed in metal
by the stage ``metal_eco`` (the plan, Revision 0x1D90_0002). The run described here is
the working checkout's, on 2026-12-23, before the release run.

Base
----

The base's register block is taken back to release 1.2 by the ECO's patch and checked
against 1.2's file. Synthesis gave the same netlist as from 1.2's own file, and every
stage up to ``finish`` rebuilt the layouts of release 1.2 byte for byte:

=======================================  ==============  ==============
file (sha256, first 12 digits)           release 1.2     rebuilt base
=======================================  ==============  ==============
partition ``finish.def``                 dd0f840c0b1b    dd0f840c0b1b
partition ``finish.gds``                 75a11aa395a5    75a11aa395a5
partition ``finish.v``                   b174ae7349c9    b174ae7349c9
top ``synth.v``                                          9542d1dc92c4
top ``finish.def``                       7372a7c861b3    7372a7c861b3
top ``finish.v``                         18bc0bce2c45    18bc0bce2c45
=======================================  ==============  ==============

The change
----------

``eco/idp_top/changes.txt`` takes 13 spares in groups 20, 51 and 83, makes 13 nets,
breaks 79 pins and makes 92. The stage took 18 s, and the router routed the 34 nets whose
pins changed with no violation and no antenna violation::

    ECO: 34 nets routed again, 0 router violations
    ROUTING: 0 violations after the ECO route
    ROUTING: 0 antenna violations

Against the base, the components and special nets of the DEF are unchanged, and 36
nets differ (the 34 routed and two tie nets that lost pins). Their wires lie on M1 to
M7. Sign-off's ``frozen`` check, run alone on this layout, found 0 changes in the base
layers, pins, pin order, outline and clock tree and on M8, M9, V7, V8 and V9, with 0
cells added, removed, resized or moved and 36 nets rerouted. ``equiv`` proved all 5,202
registers, 965 outputs and 2,726 macro inputs equal to the new RTL synthesized afresh,
and ``rtl`` proved them equal to the RTL.

Timing
------

The stage times the endpoints that the change reaches on its own extraction, before and
after, in both modes. "data" are the 390 register data pins in the fanout of the rewired
cells (the four counters and ``ack_rdata``), and "pclk" the 1,192 endpoints of the pclk
domain's registers and their fanout, whose clock mux was rewired.

========================  ===============  ===============  ===============  ===============
endpoints                 setup SS before  setup SS after   hold FF before   hold FF after
========================  ===============  ===============  ===============  ===============
data, func                +605.4 ps        +546.2 ps        +12.0 ps         +12.0 ps
data, shift               +7008.6 ps       +6950.1 ps       +12.0 ps         +12.0 ps
pclk, func                +566.6 ps        +566.8 ps        +101.2 ps        +101.1 ps
pclk, shift               +7326.7 ps       +7329.0 ps       +58.6 ps         +58.6 ps
whole top, func           +47.1 ps         +47.1 ps         +10.3 ps         +10.3 ps
whole top, shift          +5332.1 ps       +5334.3 ps       +10.3 ps         +10.3 ps
========================  ===============  ===============  ===============  ===============

The counters' clear now passes one more gate (the per-counter AND2 or OAI21), which
costs the data endpoints 59 ps of their 605 ps of setup slack.

Hand-off models
---------------

``make check-handoff-models-idp_top`` on the ECO'd top passes at every corner. The worst
arc is an APB output at each corner:

======  ===========================================  ===========================================
corner  release 1.2                                  ECO'd top
======  ===========================================  ===========================================
SS      2.01 ps optimistic, ``apb_prdata[10]`` fall  0.82 ps optimistic, ``apb_prdata[10]`` fall
TT      1.07 ps optimistic                           0.44 ps optimistic, ``apb_prdata[30]`` fall
FF      0.78 ps optimistic                           0.34 ps optimistic, ``apb_prdata[30]`` fall
======  ===========================================  ===========================================

Spares
------

``make spare-table`` lists the 13 spares taken. The base passes the reach of every kind.
On the ECO'd top, the cells nearest the register block are now 23.5 um from a free
NOR2, 26.8 um from a free AND2 and OAI21, and 30.7 um from a free OR2, against the
20 um reach. Other kinds keep 19.1 um.

Not checked here
----------------

Sign-off as a whole, the bench on the ECO'd netlist and the hand-off came with the
release run (``runs/release_1_3.rst``).
