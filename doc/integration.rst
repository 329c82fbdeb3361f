Bormio-IDP integration
======================

``idp_top`` is placed on the chip as one hard block. Its die is an L around the NIC's
notch. The L holds the top's own logic and six SRAMs, and four copies of the hardened
partition ``idp_part`` (``u_part0`` to ``u_part3``), which the top's views already
contain. The chip reaches the block through its signal pins on the west, south and notch
edges and feeds it through bumps on its M9 straps. This note is written for the team that
places it.

Figures
-------

Every figure of the 1.0 GHz grade that follows the layout stands in this table and
nowhere else in the note, and the 1.2 GHz grade's stand under its own heading. They hold
for the outline of the plan (Floorplan). After an outline change, ``make signoff`` and
then ``make handoff`` print the new values in the same form
(``build/handoff/FIGURES.rst``), and a new run record replaces the runs named here.

===============================  =========================================================  ==============================
figure                           value                                                      run
===============================  =========================================================  ==============================
top die                          L in 400.032 x 406.080 um, notch from (205.632, 207.360)   ``runs/handoff_2.rst``
                                 to the northeast corner
partition die                    194.400 x 91.800 um                                        ``runs/handoff_2.rst``
u_part0, u_part1                 (0.000, 314.280) MX, (0.000, 210.600) R0                   ``runs/handoff_2.rst``
u_part2, u_part3                 (205.632, 115.560) MX, (205.632, 11.880) R0                ``runs/handoff_2.rst``
signal pins                      425 west, 291 south, 302 notch west, 302 notch south       ``runs/handoff_2.rst``
supply pins                      M9 straps, 4,598 VDD and 4,522 VSS rectangles              ``runs/handoff_2.rst``
metal past the outline           23 nm at the south and north edges                         ``runs/handoff_2.rst``
bumps                            24 VDD and 24 VSS, 50 um pitch, 16 um pads                 ``runs/handoff_2.rst``
power, virus window (TT)         372.2 mW for the top with its partitions, 74.3 mW          ``runs/release_1_5.rst``
                                 a partition
current a rail at 0.70 V         532 mA, about 22 mA a bump                                 ``runs/release_1_5.rst``
static IR, virus window          top 1.35% VDD and 1.52% VSS, partition 0.39% and 0.41%     ``runs/release_1_5.rst``
IR of both levels, 1.25 x virus  0.99% VDD and 1.09% VSS at the worst partition             ``runs/release_1_5.rst``
mean arrival of ``clk``          467 ps SS, 345 ps TT, 274 ps FF                            ``runs/release_1_5.rst``
mean arrival of ``pclk``         124 ps SS, 90 ps TT, 70 ps FF                              ``runs/release_1_5.rst``
slack, func                      setup +29.3 ps at SS, hold +10.4 ps at FF (both modes)     ``runs/release_1_5.rst``
spare groups                     35 a partition (18 cells each), 101 at the top (13 each)   ``runs/release_1_5.rst``
scan chains, top                 648 to 650 flops, chains 1, 2, 3, 5, 6 and 7 inverted      ``runs/handoff_2.rst``
scan chains, partition           660 to 661 flops, its chains 2, 5 and 7 inverted           ``runs/handoff_2.rst``
wire, SPEF                       top 39,872 nets of 97.53 pF, partition 34,494 of 40.29 pF  ``runs/release_1_5.rst``
port slacks of the hand-off SDC  within 1 ps of sign-off on every port path, both           ``runs/release_1_5.rst``
                                 levels, modes and corners
model arcs against the netlist   at most 0.26 ps optimistic on the partition and 0.38 ps    ``runs/release_1_5.rst``
                                 on the top, both at SS (limit 2 ps)
DRC sample, top                  337 of the die's 1,681 windows                             ``runs/handoff_2.rst``
===============================  =========================================================  ==============================

Views
-----

``make handoff`` writes the views of both levels under ``build/handoff/idp_top`` and
``build/handoff/idp_part``, with ``MANIFEST.rst`` (file, make target, SHA-256, commit) and
``FIGURES.rst``. It fails when a view is missing or empty.

===================  ======================================  ==================================================
view                 file                                    notes
===================  ======================================  ==================================================
GDS                  ``idp_top.gds``                         the partitions' GDS merged in, SRAM cells empty
abstract             ``idp_top.lef``                         see Outline and Power
timing models        ``idp_top_ss.lib``, ``_tt``, ``_ff``    from the SPEF and SDC below, a session a corner
netlist              ``idp_top.v``                           final, ``idp_part`` as a cell
scan chains          ``idp_top_scan_chains.txt``             length, inversion, first and last flop a chain
parasitics           ``idp_top_rc0.spef``                    the kit's one extraction model, for SS, TT and FF
constraints          ``idp_top_func_ss.sdc`` and so on       a file a mode and corner, read on its own
IR maps              ``idp_top_ir_vdd.png``, ``_vss.png``    static drop at virus power
virus activity       ``idp_top_virus.saif``                   the workload's virus window, ``make activity``
===================  ======================================  ==================================================

The partition has the same set. Its views serve hierarchical timing and IR inside the
top, and the chip needs only the top's.

The SPEF is extracted as sign-off extracts it, with the kit's via resistances, and the
top's equals sign-off's file but for its date line. The timing models are written from
the same SPEF and the ``func`` SDC of their corner, and the top's model reads the
partition's hand-off model of the same corner. Their setup and hold arcs hold the
block's derates (5%, and 10% on the SRAMs), while the clock-to-output arcs hold none,
because the chip's timer derates the delays of a cell but not its checks. None of them
holds clock uncertainty.

The SDC files need no other file. The committed constraints count each port budget from
the clock's arrival at the register nearest its mean arrival, which sign-off's budget
script finds on the layout at each corner. That register differs between corners, and no
one register of the top comes within 1 ps of sign-off's at both SS and FF in shift mode,
so the hand-off gives the budgets as figures from the clock's edge, one file a mode and
corner (``idp_top_shift_ff.sdc``). An input's ``-max`` delay is its budget after the
register's late clock arrival and its ``-min`` delay its budget after the early one, and
an output's delays are its budget before them, so they can be negative. Each file names
the register and its arrivals in a comment. The files propagate their clocks themselves,
and they set the port drivers unless ``::abstract_view`` is 1, as the models are
written.

``make handoff`` checks both against the layout:

- Each SDC, read alone with the netlist and SPEF in a fresh OpenSTA session at its
  corner, must give every path that starts or ends at a port within 1 ps of sign-off's
  slack.
- No arc of a model (setup, hold, earliest and latest clock to output) may be more than
  2 ps optimistic against the timing of the netlist with the SPEF at its corner, at
  zero slew and a 5 fF load.

In release 1.2 the top's model at SS missed the second check by 0.01 ps, because the
select of the ``pclk`` mux arrived slowly and OpenSTA, unlike the model writer, takes the
slew of that constant input into the clock's. Release 1.3 gives the select a net of its
own (Revision 0x1D90_0002), and every model passes.

The kit's clock gates have a ``when`` condition on their falling clock arc, under which
OpenSTA stops the clock at every gate in shift mode. Sign-off and the check read the
gates without it. A timer that keeps the condition loses the registers behind the clock
gates in that mode.

Outline
-------

The die is the L of the table. The NIC takes the notch, in which the top has no cell,
wire or strap on any layer. The northwest arm holds ``u_part0`` (north, MX) and
``u_part1`` (south, R0), and the southeast arm, under the notch, holds ``u_part2``
(north, MX) and ``u_part3`` (south, R0). Their origins are in the table.

The abstract's obstructions cover the L on M1 to M9 and on the base layers, and the
notch is open on every layer, so the chip may route and place there. The obstructions
reach past the south edge and the north edge of the northwest arm by the amount in the
table, where the via stacks of the grid's edge rows stand in the GDS, and a neighbour
must keep that much more distance.
Pad stays open over the whole block for the bumps. The pins on the notch's edges end
0.1 um inside the die, because the top's router marks shapes that touch the notch, so
the abstract leaves a gap in the obstruction from the edge to each of them, wider than
the pin by the wide-metal spacing on each side. The chip's wire enters the top's outline
by 0.1 um there. ``make notch-access`` routes a wire from across the notch to every one
of these pins on the abstract and fails on any violation.

Pins and layers
---------------

===========  =====================================================  ======  ============================
edge         ports                                                  layers  extent
===========  =====================================================  ======  ============================
west         ``ids_*``, ``apb_*``, ``scan_*``, ``clk``, ``rst_n``,  M4, M6  from 2 um above the south
             ``pclk``, ``presetn``, ``test_mode``                           edge to 2 um below the notch's height
south        ``inv_*``                                              M5, M7  from 2 um to 12 um short of
                                                                            the notch
notch west   ``snd0_*`` above the spine between u_part0 and         M4, M6  slots of 384 nm
             u_part1, ``snd1_*`` below it
notch south  ``snd2_*`` and ``snd3_*``, interleaved, over u_part2   M7      every other track
north, east  none
===========  =====================================================  ======  ============================

Inside the L the top routes signals on M2 to M7 and its clock on M4 to M7. The
partitions own M1 to M6 under their outlines, where the top crosses them on M7 alone.
M8 and M9 carry power only. Nothing over the L is free for the chip's signals, while
the notch is free on every layer.

The supply straps, a VDD and VSS pair a pitch:

=====  ========  =========  ==========================================
layer  width     pitch      notes
=====  ========  =========  ==========================================
M5     0.12 um   5.4 um     stops at the partitions
M6     0.288 um  5.4 um     stops at the partitions
M7     0.544 um  5.4 um     joins the partitions' M6 straps
M8     1.4 um    5.0 um     power only
M9     1.4 um    5.0 um     power only, the block's supply pins
=====  ========  =========  ==========================================

Power
-----

Bumps stand on a 50 um grid offset 25 um from the die origin, VDD where the column and
row numbers add to an even number and VSS elsewhere. A bump is kept where its whole
16 um pad lies on the L, and each pad covers three M9 straps of its net. The chip's bump
map over the block must keep these sites and nets.

The abstract gives the M9 straps themselves as the supply pins, cut along their length
into segments of at most 5.4 um, so that a chip-level drop analysis, which feeds a
block's current into the middle of each pin rectangle, spreads it along every strap.

The current of each rail is the virus power over the supply (0.70 V in the drop
analysis). The analysis reports no current a bump, so the figure a bump in the table
assumes an even share. Each level's static drop is held to its share of the 3% budget
at 1.25 times virus power (0.8% for a partition and 1.6% for the top at virus power,
as the plan derives under Power).

Clocks and resets
-----------------

=============  =============================================  ================================================
port           func                                           shift
=============  =============================================  ================================================
``clk``        core clock of both levels, 1.0 ns              10 ns, also clocks the APB side
``pclk``       APB clock, 10 ns, asynchronous to ``clk``      deselected by the clock mux, needs no clock
``rst_n``      core reset, asserted asynchronously, released  reaches the core directly and is timed as data
               five ``clk`` edges after it rises, at both
               levels in the same cycle
``presetn``    APB reset, asserted asynchronously, released   reaches the APB side directly
               through its own synchronizer on ``pclk``
``scan_en``    held at 0                                      held at 1
``test_mode``  held at 0                                      held at 1
=============  =============================================  ================================================

In ``test_mode`` the clock mux (``idp_clock_mux``) hands the APB side ``clk``, so every
chain shifts on the core tree. Paths between ``clk`` and ``pclk`` pass a two-stage
synchronizer or a held handshake and are bounded at 2 ns, as are paths from ``rst_n``.
``presetn`` also holds ``apb_pready`` low through no register, so it is timed like the
other APB inputs. The partitions take both their clock and their reset from the top.

The mean arrival of ``clk`` at the top's registers is in the Figures table, and the
1.2 GHz grade's under its own heading. The partitions'
registers lie further down, behind each partition's own tree. The timing models include this
insertion delay, so the chip balances its clock at the block's ``clk`` pin by the models
rather than by the SDC.

Port budgets
------------

Budgets are outside delays, taken from the mean clock arrival at the top's registers,
which the hand-off SDC gives as figures at each corner (Views).
Minimum delays are 0 throughout. Every input is driven by BUFx4_ASAP7_75t_L and every
output loaded with 5 fF. Uncertainty is 30 ps for setup and 10 ps for hold, and every
cell and net delay carries a 5% derate, 10% on the SRAMs.

=====================================================  ========  ==========  =====
ports                                                  clock     func        shift
=====================================================  ========  ==========  =====
``ids_tdata``, ``ids_tvalid``, ``ids_tready``          ``clk``   450 ps      2 ns
``snd0_*`` to ``snd3_*``                               ``clk``   400 ps      2 ns
``inv_*``                                              ``clk``   500 ps      2 ns
``apb_*``                                              ``pclk``  4 ns        2 ns
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  ``clk``   200 ps      2 ns
``rst_n``                                              own       0, bounded  2 ns
                                                                 at 2 ns
``presetn``                                            ``pclk``  4 ns        2 ns
=====================================================  ========  ==========  =====

In ``shift`` every port, ``pclk`` and the resets included, has a fifth of the 10 ns
period on ``clk``.

Scan
----

The top has 40 chains, all shifted with ``scan_en`` and ``test_mode`` at 1 and ``clk`` at
10 ns. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

=================  ====================================================
chains             registers of
=================  ====================================================
0 to 7             the top
8 + 8p to 15 + 8p  partition ``p``, its chain ``j`` as chain 8 + 8p + j
=================  ====================================================

The kit's scan flop has only an inverted output, so the chains that the figures table
names as inverted return the shifted data inverted. Each chain's length, inversion and end flops stand in the
hand-off's chain reports, and ``make scan-shift`` shifts every chain through the final
netlists. Ten registers of the top stay off the chains: the stages of the four reset
synchronizers, ``ids_tready`` and ``inv_tvalid``.

Each ``scan_out`` is 0 while ``test_mode`` is 0, through reset and in functional use, so
the chip's scan output pins sit at a known level outside test. In test mode, capture and
shift alike, ``scan_out[n]`` is the last register of chain ``n``. Each port is driven by
an AND gate on ``test_mode`` that the top's RTL instantiates, and the ``scan_out`` timing
in shift mode passes through it.

Spare cells
-----------

Both levels hold groups of spare cells for a late fix in metal only. Each group is a
small set of the kit's cells (inverters, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AO22 as a
2:1 mux, a buffer, tie-high and tie-low cells and a scan flop), placed and routed with
the rest, and the groups stand on a staggered grid with more at the registers,
counters and control where a fix is likeliest, so that every standard cell has a group
of each kind within 20 um (the plan, Spare cells). The group counts, the mix of each
level and the farthest cell stand in the figures table, and ``make spare-table`` prints
them from the final DEF of each level.

- Every spare is an instance named ``spare_GROUP_KIND_N``. Its inputs are tied through
  the group's own tie cells and its outputs are open.
- The combinational spares, the ties and the tie nets are marked ``dont_touch`` in the
  database. A fix that takes a spare must clear that mark on the cell and on its tie
  net before it disconnects the tie, because the database refuses the change while it
  is set.
- The spare flops (SDFHx1) are sinks of the core clock tree, with D, SE and SI tied low,
  so a fix that takes one leaves the tree and its skew as they are. They are on no scan
  chain, so a register added from them is not tested by scan unless the fix also splices
  it into a chain.
- The partitions' spares are inside the partition's hardened layout and can only be used
  in a change of the partition. The chip sees no spare pin and no spare in the timing
  models, whose arcs the open outputs do not touch.

Revision 0x1D90_0002
--------------------

Release 1.3 is revision 0x1D90_0002 of the register block (``ID`` reads 0x1D90_0002). A
write to ``COUNT_CLEAR`` (0x030) clears the counters whose bits are 1 in [3:0]:

===  ===============  ======
bit  counter          offset
===  ===============  ======
0    ``IDS_IN``       0x020
1    ``BATCHES_OUT``  0x024
2    ``DUPLICATES``   0x028
3    ``COLLISIONS``   0x02C
===  ===============  ======

A write whose [3:0] is 0 clears all four, as every write did in revision 0x1D90_0001,
so software written for release 1.2 works unchanged. Bits [31:4] are ignored. A clear
wins over an increment in the same cycle for the counters that it selects, and the
others count on in that cycle. Software that clears the per-batch counts writes 0xC and
keeps the running ``IDS_IN`` and ``BATCHES_OUT``.

Release 1.5
-----------

Release 1.5 keeps revision 0x1D90_0002 of the registers and mends three faults at the
resets that directed tests at the ports found. The top of both grades is laid out again
from the mended RTL, with the released pins, outline and bumps, so the chip takes it in
the same place. The partition's RTL and layout did not change.

- The top's own logic leaves the core reset in the same cycle as the partitions' logic,
  five ``clk`` edges after ``rst_n`` rises. A BIST start taken in the first cycles after
  a core reset used to reach partitions that were still in reset and never ended.
- ``apb_pready`` is low at every ``pclk`` edge while ``presetn`` is low, power-up
  included. ``presetn`` is timed like the other APB inputs for that reason.
- An access whose ``psel`` rose while ``presetn`` was low, or just after a short APB
  reset, is answered as the interface note states (Resets). Only an access that the
  bridge had started before the APB reset is abandoned.
- The send streams' ``tkeep[7:0]`` outputs are timed against the 400 ps budget in the
  top's constraints and its hand-off views. They had been held constant.

Release 1.3's top was a metal-only ECO of release 1.2's top on 13 of its spare cells.
The new top is not, so it needs new masks of every layer. The ECO's scripts and data
(``eco/idp_top``, ``flow/idp_top/metal_eco.tcl``, ``flow/lib/metal_eco.tcl`` and the
``metal_eco_*`` and ``count_clear_base_netlist`` cases) stay in the tree outside the
build, and run at commit cc07bcc.

BIST
----

BIST runs a March C- test of all 38 macros and is started and read over APB. Every APB
access takes at least four ``pclk`` cycles.

====  ====================================  ======================================================
step  access                                meaning
====  ====================================  ======================================================
1     read ``STATUS`` (0x00C)               ``idle`` (bit 0) must be 1
2     write 1 to ``BIST_CTRL`` (0x040)      starts the test, ``ids_tready`` low until it ends
3     read ``STATUS`` until bit 1 is 0      ``bist_busy`` falls at the end
4     read ``BIST_STATUS`` (0x044)          ``done`` (bit 0), ``fail`` (bit 1), ``refused`` (bit 2)
5     read ``BIST_FAIL_TOP`` (0x048) and    on a fail, the failing macros: staging SRAMs in bits
      ``BIST_FAIL_PART`` (0x04C)            1:0 and inverse banks in 5:2 of the first, dedup
                                            tables and send buffers of partition ``p`` in bits
                                            ``8p+3:8p`` and ``8p+7:8p+4`` of the second
====  ====================================  ======================================================

A start while the unit is not idle sets ``refused``. BIST leaves the macros' contents
undefined, which the next batch does not depend on. The interface note gives the
registers in full, with all that a start does (Registers).

Estimates
---------

- The SRAM and register-file views of the kit are typical only. Every path through a
  macro is timed from that one view, with a 10% derate, and is an estimate at SS and FF.
- Macro power is the specification's figure at an access every cycle (8 mW for a
  256 x 256 SRAM, 3 mW for a 256 x 64 SRAM, 3 mW for a 128 x 64 register file and
  2 mW for a 64 x 64 register file). The power, the current a rail and the IR drop rest
  on these figures.
- The activity of the power figures comes from a run without cell delays, so glitch
  power is left out (``doc/power.rst``).
- DRC ran on a sample of windows (see the table), and markers in rules that stock
  blocks break too are not judged. The SRAMs have no
  layout in the kit and stand as black boxes in the GDS.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins,
  extracted no device, and traced the partitions only to their pins. The kit has no
  antenna rules either.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade (``idp_top_1g2`` with ``idp_part_1g2`` inside) takes the 1.0 GHz
grade's place in the chip without a change there. It was first released in release 1.4,
and its hand-off views come from ``make GRADE=1g2 handoff`` into ``build/handoff_1g2/``.
It is not signed off: sign-off ends OPEN on the testbench's dedup run at 0.833 ns (the
README).

What stays:

* the module names, ports and registers, revision 0x1D90_0002, and the function;
* the L-shaped outline, the notch, every signal pin's layer, position and order, and
  the M9 supply pins under the 24 VDD and 24 VSS bumps (``make dropin`` compares the
  abstract and DEF with release 1.3's);
* the partitions' outline, pins and places, the macros and the BIST procedure.

What differs by design:

================================  ============================  ================
item                              1.2 GHz grade                 1.0 GHz grade
================================  ============================  ================
``clk`` in ``func``               0.833 ns                      1.0 ns
port budgets, ID, send, inverse   375, 334, 417 ps              450, 400, 500 ps
``pclk`` to ``clk`` bound         1.5 ns                        2 ns
SLVT cells                        where setup needs them        none
================================  ============================  ================

The grade's own layout figures replace those of the Figures table. They are from the
release 1.5 runs (``runs/release_1_5.rst``):

===============================  ================================================================
figure                           value
===============================  ================================================================
power, virus window (TT)         442.5 mW for the top with its partitions, 88.4 mW a partition
current a rail at 0.70 V         632 mA
leakage (TT)                     0.85 mW top cells, 1.10 mW a partition
static IR, virus window          top 1.57% VDD and 1.77% VSS, partition 0.47% and 0.49%
IR of both levels, 1.25 x virus  1.17% VDD and 1.29% VSS at the worst partition
mean arrival of ``clk``          348 ps SS, 260 ps TT, 210 ps FF
mean arrival of ``pclk``         97 ps SS, 72 ps TT, 58 ps FF
slack, func                      top setup +14.2 ps at SS and hold +9.8 ps at FF, partition
                                 +30.3 ps and +7.2 ps
SLVT cells                       11.0% of the partition's cells, 14.1% of the top's
wire, SPEF                       top 37,880 nets of 97.80 pF, partition 34,547 of 39.84 pF
model arcs against the netlist   at most 0.28 ps optimistic on both levels at SS (limit 2 ps)
===============================  ================================================================

The grade's timing models, SDC and SPEF must be taken from its own hand-off, since its
arcs are shorter. A chip that bins the core clock must also run the ID source, the NIC
and the gradient path at 1.2 GHz, because the grade's port budgets keep their share of
the period.
