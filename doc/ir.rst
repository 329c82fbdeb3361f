Bormio-IDP power grid and IR drop
=================================

Both levels are supplied from bumps over the top's L. The partitions' grid
ends in M6 supply straps, which the top's M7 straps join, and M8 and M9 above
carry power only. The IR limit is 3% per rail at 1.25 times virus power, so we
check at virus power against 2.4%, shared as 0.8% for a partition and 1.6% for
the top (``doc/plan.rst``, Power). Every figure here is static drop at the
typical corner with the power of the virus window, and rests on the macros'
fixed, typical-only power figures, so it is an estimate.

Grids
-----

=========  =====================================================  ==========================
level      straps                                                 supply pins or sources
=========  =====================================================  ==========================
idp_part   M1 and M2 rails; M5 0.12 um and M6 0.288 um at 5.4     M6 straps, given to the top
           um; M5 0.12 um at 2.7 um over each macro               as 5.4 um segments
idp_top    M1 and M2 rails; M5 0.12, M6 0.288 and M7 0.544 um at  24 VDD and 24 VSS bumps,
           5.4 um; M8 and M9 1.4 um at 5.0 um; M5 0.216 and M6    five source rows each
           0.288 um at 2.7 um over each SRAM and register file
=========  =====================================================  ==========================

Bumps
-----

Bumps stand on a 50 um grid over the L, outside the notch, with VDD and VSS
in a checkerboard. We take each bump's pad as 16 um square. The M9 straps
are 1.4 um wide at a 5 um pitch for a VDD and VSS pair, placed so that a VDD
strap runs 1.25 um west and a VSS strap 1.25 um east of every bump centre, so
each pad lies on three M9 straps of its own net. The pad meets each of those
straps along its whole 16 um length, so sign-off gets five source points on
every such strap, 3 um apart from 6 um below to 6 um above the bump centre.
One point a bump put the whole bump current into a single spot of the thin
M9 and read about twice the drop of the first top grid (see the trials in
``runs/idp_top_signoff_2.rst``). ``make bumps-idp_top`` writes the points from
the grid that the flow built, and the floorplan check fails on any point off
an M9 strap of its net.

Partition supply pins
---------------------

The drop analysis feeds a block's or macro's current into the middle of each
of its supply pin rectangles. In the partition's own run the current enters
along the whole length of every M6 strap, from the cells below it. The
abstract first gave each M6 strap as one rectangle as wide as the partition,
so at the top 106 mA a partition entered the grid along one line through the
partition's centre, and the top read 29.5 mV there. The abstract now gives
each strap as segments of at most 5.4 um, one top M7 pitch, of the same metal.
The current then enters the top's grid along every strap, as it leaves it in
the partition's own analysis. Nothing in the layout changed.

Maps
----

The maps are drawn by ``scripts/ir_map.py`` from sign-off's voltage files,
blue for no drop to red for the rail's worst, grey where the level has no
cell (at the top, the partitions and the macros' insides).

=============================================  ===========================================  ====================
map                                            run                                          worst VDD / VSS
=============================================  ===========================================  ====================
``images/ir/idp_top_vdd_first.png``, ``_vss``  first IR run of the top                      4.18% / 4.21%
``images/ir/idp_top_vdd.png``, ``_vss``        ``runs/idp_signoff_4.rst``                   1.34% / 1.51%
``images/ir/idp_part_vdd.png``, ``_vss``       ``runs/idp_signoff_4.rst``                   0.39% / 0.41%
=============================================  ===========================================  ====================

In the partition's maps each macro is a grey block with one coloured pixel,
the point where the analysis feeds in its current. The thin grey lines across
them are pixel rows that hold no rail of the net, since each net's rails repeat
every 0.54 um against the 0.5 um pixel. They are not straps.

The partition's grid has not changed since its first layout, and no hot-spot
work was done inside it. Its first drop, with the activity of a stand-in run,
was 0.42% (``runs/idp_part_signoff_1.rst``). Its worst points are the send
buffers' centres, where the analysis feeds in each register file's 8.55 mW,
the same in all four slices (below).

Hot spots at the top
--------------------

At the top, in ``runs/idp_signoff_4.rst``, on the worse rail unless noted:

+----------------------------------+--------------+--------------------------------------------------+------------------------------------+
| place                            | drop         | cause                                            | fix, or why none                   |
+==================================+==============+==================================================+====================================+
| centre lines of the partitions   | 29.5 mV      | each partition's current fed in along one line   | fixed: supply pins as 5.4 um       |
| (first run)                      | (first)      | (above)                                          | segments (0.45% now)               |
+----------------------------------+--------------+--------------------------------------------------+------------------------------------+
| inverse banks, first run         | 22.2 mV      | each bank's 2 mW ran along its M4 bars to one    | fixed: M5 0.216 and M6 0.288 um    |
|                                  |              | core M5 strap of each net, then up thin M5       | straps at 2.7 um over every SRAM   |
|                                  |              |                                                  | and register file, joined to M7    |
+----------------------------------+--------------+--------------------------------------------------+------------------------------------+
| inverse banks ``g_bank[1]``,     | 10.6 mV VSS, | the nearest bump of a net is 45 to 50 um away in | none: within the top's 1.6%, and   |
| ``[3]`` at y = 22.6 um           | 9.4 mV VDD   | the checkerboard, and the bank current crosses   | the path that binds is M9 and the  |
|                                  |              | thin M9 to reach it                              | bump pattern, not the straps over  |
|                                  |              |                                                  | the bank                           |
+----------------------------------+--------------+--------------------------------------------------+------------------------------------+
| south edge rows, clock root      | 9.0 mV VSS,  | rows 20 to 25 um south of the first bump row;    | none: below the banks' drop, and   |
| buffer beside the banks (x = 126 | 8.3 mV VDD   | the gated clock's root buffer sits in them       | moving the buffer moves the banks' |
| to 186 um)                       |              |                                                  | clock skew                         |
+----------------------------------+--------------+--------------------------------------------------+------------------------------------+
| feed channel under ``u_part3``   | 7.5 mV VSS   | the launch registers and repeaters of the shared | none: within the limit             |
|                                  |              | bus, 14 to 25 um from the first bump row         |                                    |
+----------------------------------+--------------+--------------------------------------------------+------------------------------------+
| staging SRAMs                    | 5.2 mV VSS,  | 8 mW each, within one bump pitch of four bumps   | none needed                        |
|                                  | 7.3 mV VDD   | of each net (the VDD worst is the edge row at    |                                    |
|                                  |              | the west edge)                                   |                                    |
+----------------------------------+--------------+--------------------------------------------------+------------------------------------+
| southeast spine, end by the die  | 5.2 mV VDD   | the arm end is fed from one side only, but the   | none needed                        |
| edge                             |              | send output registers draw little                |                                    |
+----------------------------------+--------------+--------------------------------------------------+------------------------------------+
| northwest spine and column by    | 4.0 mV VDD   | fed from the west only, beside the notch         | none needed                        |
| the notch                        |              |                                                  |                                    |
+----------------------------------+--------------+--------------------------------------------------+------------------------------------+

Timing around the fixes, at the top's first outline: before them the top
met setup by 7.8 ps and hold by 8.1 ps (``runs/idp_top_signoff_2.rst``), and
after them, with that run's port-buffer fix, by 43.1 ps and 8.5 ps with
58.0 ps of skew through the hierarchy (``runs/idp_top_signoff_3.rst``). The
partition's timing did not change, since only its abstract did. The hot spots
left have no fix, so there is nothing that could reopen timing.

Hot spots in the partition
--------------------------

We located the partition's hot spots on the voltage files of a power and IR
run on the Release 1.0 layout (``signoff run signoff/idp_part.toml --only
power,ir``, ``finish.def`` ``f7bc162cf67d``). It gave 74.2 mW and a worst drop
of 2.74 mV (0.39%) on VDD and 2.86 mV (0.41%) on VSS, the figures of
``runs/idp_signoff_4.rst``, and maps byte for byte the same as those above.
Drops are against the typical corner's 0.7 V. Positions are in um in the
upright partition, with the port edge north, and a cell's position is its
placed origin.

The partition's grid was not changed, so its map before equals its map after.
No IR fix touched it, and ``flow/idp_part/grid.tcl`` is the same as for the
first layout, so no row below is fixed.

Every row lies within 2.7 um of an M6 strap of each net, and those straps are
the supply pins, so the drop is made in the M5 straps and the M1 and M2 rails.
The macros' fixed figures take 57.5 of the 74.2 mW and enter at each macro's
centre. Every clock gate is open in the virus window, and the 75 cells that
draw more than 12 uW are all clock buffers and clock gates, so they mark most
of the hot spots among the cells.

+----------------------------------------------+-------------------+------------------------------------------------+------------------------------------+
| place                                        | drop              | cause                                          | fix, or why none                   |
+==============================================+===================+================================================+====================================+
| send buffers' centres in all four slices     | 2.86 mV VSS       | each register file draws 8.55 mW (its          | none: about half the 0.8% share,   |
| (``g_engine[e].u_send.u_rf``, y = 19.1 um)   | (0.41%), 2.74 mV  | Liberty's 5.5 mW of fixed clock energy and     | and it rests on the macros'        |
|                                              | VDD (0.39%)       | leakage, and the 3 mW access figure), the most | typical-only figures. Closer       |
|                                              |                   | of any macro. The analysis feeds it in at the  | straps over the macro would change |
|                                              |                   | middle of the M4 bars, and over the 8.36 um    | the grid stage and so the released |
|                                              |                   | wide macro only three M5 straps of each net    | layout                             |
|                                              |                   | carry it up to M6                              |                                    |
+----------------------------------------------+-------------------+------------------------------------------------+------------------------------------+
| dedup tables' centres                        | 1.45 mV VDD       | 5.83 mW each (2.8 mW from Liberty and 3 mW of  | none needed                        |
| (``g_engine[e].u_table.u_ram``, y = 23.3 um) | (0.21%), 1.42 mV  | access), taken up by five M5 straps of each    |                                    |
|                                              | VSS (0.20%)       | net over the 16.72 um wide macro               |                                    |
+----------------------------------------------+-------------------+------------------------------------------------+------------------------------------+
| rows between the macros, where they end at a | 2.46 mV VDD       | the core's M5 straps stop at the macro halo,   | none: under the send buffers' drop |
| table's halo; worst at the west end of slice | (0.35%), 1.97 mV  | and the 48.384 um slice is no whole number of  | and within the share. A strap at   |
| 1's column,                                  | VSS (0.28%)       | strap pitches, so the first strap of each net  | the halo edge would change the     |
| ``g_engine[1].u_engine.u_stage_gate.u_icg``  |                   | stands 4.1 to 4.9 um into the column. Each row | grid stage, and moving the gate    |
| (66.7, 39.4)                                 |                   | end is fed from one side along the M1 and M2   | would change placement and the     |
|                                              |                   | rails. Most ends carry little and stay under   | clock tree                         |
|                                              |                   | 1.3 mV, but here a clock gate (14 uW, open     |                                    |
|                                              |                   | through the virus window) stands on the first  |                                    |
|                                              |                   | site                                           |                                    |
+----------------------------------------------+-------------------+------------------------------------------------+------------------------------------+
| east end of slice 3's column, by             | 1.89 mV VDD       | the VDD strap due at x = 184.5 um would cross  | none needed                        |
| ``g_engine[3].u_send.u_rf``; leaf buffers    | (0.27%), 1.17 mV  | the send buffer's halo and is left out, so the |                                    |
| ``clkbuf_leaf_104_clk`` and ``_105_clk``     | VSS               | last 5.4 um of these rows take VDD from the    |                                    |
| (180.2, 33.2)                                |                   | west only. The VSS strap is kept, hence the    |                                    |
|                                              |                   | lower VSS drop. Two BUFx12f of 18 uW each      |                                    |
|                                              |                   | stand there                                    |                                    |
+----------------------------------------------+-------------------+------------------------------------------------+------------------------------------+
| rows over the send buffers, at the next      | 1.69 mV VSS       | the same one-sided row ends. The rows over     | none needed                        |
| table's halo; worst at                       | (0.24%), 1.42 mV  | each send buffer end at the next slice's       |                                    |
| ``clkbuf_leaf_0__05797_`` (143.2, 43.2) over | VDD               | table, which stands 8.4 um higher, and carry a |                                    |
| ``g_engine[2].u_send.u_rf``                  |                   | leaf buffer and the drain's hold registers     |                                    |
+----------------------------------------------+-------------------+------------------------------------------------+------------------------------------+
| port edge by the spine, x = 80 to 115 um in  | 1.97 mV VDD       | the lane capture's port registers for the      | none: within the share, and the    |
| the top rows; worst at                       | (0.28%), 1.90 mV  | broadcast bus and the leaf buffers near the    | port registers must stay at their  |
| ``clkbuf_leaf_0__05836_`` (106.8, 87.2)      | VSS (0.27%)       | clock pin (x = 92.3 um) crowd the rows under   | pins for the 600 ps budgets        |
|                                              |                   | the bus pins. The top 5 um there draw 4.6      |                                    |
|                                              |                   | uW/um2, about twice the rest of the logic      |                                    |
|                                              |                   | band. The grid is the same as elsewhere        |                                    |
+----------------------------------------------+-------------------+------------------------------------------------+------------------------------------+
| large clock buffers and gates in the logic   | 1.78 mV VDD       | cells of 15 to 18 uW on neighbouring rows      | none needed                        |
| band: ``clkbuf_2_2__f_clk`` and              | (0.25%), 1.69 mV  | between two M5 straps 5.4 um apart, with the   |                                    |
| ``clkbuf_leaf_0_clk`` (120.3, 64.5),         | VSS; 1.75 mV VDD, | queues' clock gates beside them                |                                    |
| ``u_drain.u_hold_gate.u_icg`` (154.2, 61.0)  | 1.62 mV VSS       |                                                |                                    |
+----------------------------------------------+-------------------+------------------------------------------------+------------------------------------+

The ends of the logic band (x under 40 um or over 170 um) hold few cells and
stay under 1.5 mV, and the lower rows of the logic columns (y under 30 um)
stay under 0.9 mV. ``make ir-sum`` adds the partition's worst point, at the
send buffers, to the top's worst at each instance wherever the two lie, so its
sums are an upper bound. Since nothing in the partition was fixed, its timing
is that of the released layout.

Drop at each partition instance
-------------------------------

A cell in a partition sees the top's drop at the instance and the partition's
own drop. ``make ir-sum`` adds the two from the sign-off runs' voltage files
and scales them to 1.25 times virus power, against 3%. Drops count from the
typical corner's 0.7 V supply. Release 1.0 counted them from the highest
voltage in the top's VDD file, 0.69993 V, which left out 0.07 mV (0.01%) on VDD.
In ``runs/release_1_1.rst``:

=============  =================  =================  ===============  ===============
instance       VDD at virus       VSS at virus       VDD x1.25        VSS x1.25
=============  =================  =================  ===============  ===============
``u_part0``    0.38% + 0.39%      0.45% + 0.41%      0.97%            1.08%
``u_part1``    0.32% + 0.39%      0.45% + 0.41%      0.89%            1.07%
``u_part2``    0.39% + 0.39%      0.46% + 0.41%      0.98%            1.09%
``u_part3``    0.40% + 0.39%      0.43% + 0.41%      0.99%            1.05%
top alone      1.34%              1.51%              1.67%            1.89%
=============  =================  =================  ===============  ===============
