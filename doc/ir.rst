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
``images/ir/idp_top_vdd.png``, ``_vss``        ``runs/release_1_2.rst``                     1.34% / 1.52%
``images/ir/idp_part_vdd.png``, ``_vss``       ``runs/release_1_2.rst``                     0.39% / 0.41%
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

The figures are those of ``runs/release_1_2.rst``, on the top's final layout
(``finish.def`` ``7372a7c861b3``), with the spare groups and the scan output
gates of its RTL, timed on the partition's hand-off models. Positions are in
um and a cell's position is its placed origin. The names of the clock tree's
buffers come from the new layout, so most differ from those of release 1.1.

+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+
| place                              | drop           | cause                                              | fix, or why none                     |
+====================================+================+====================================================+======================================+
| centre lines of the partitions     | 29.5 mV        | each partition's current fed in along one line     | fixed: supply pins as 5.4 um         |
| (first run)                        | (4.21%), first | (above)                                            | segments. The worst instance is now  |
|                                    | run            |                                                    | ``u_part2`` at 3.24 mV VSS (0.46%)   |
+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+
| inverse banks, first run           | 22.2 mV        | each bank's 2 mW ran along its M4 bars to one core | fixed: M5 0.216 and M6 0.288 um      |
|                                    | (3.17%)        | M5 strap of each net, then up thin M5              | straps at 2.7 um over every SRAM and |
|                                    |                |                                                    | register file, joined to M7          |
+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+
| inverse banks ``g_bank[1]`` (VSS)  | 10.6 mV VSS    | the nearest bump of a net is 45 to 50 um away in   | none: within the top's 1.6%, and the |
| and ``g_bank[3]`` (VDD) at y =     | (1.52%), 9.4   | the checkerboard, and the bank current (7.5 mW a   | path that binds is M9 and the bump   |
| 22.6 um                            | mV VDD (1.34%) | bank with access) crosses thin M9 to reach it.     | pattern, not the straps over the     |
|                                    |                | Unchanged from release 1.1                         | bank                                 |
+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+
| south edge rows under the banks (x | 9.1 mV VSS     | rows 20 to 25 um south of the first bump row, each | none: below the banks' drop, and     |
| = 117 to 187 um):                  | (1.31%), 8.4   | worst beside the bank that is worst on its rail.   | moving the buffers moves the banks'  |
| ``clkbuf_leaf_4__06388_`` (119.2,  | mV VDD (1.21%) | The banks' gated clock has its root buffer         | clock skew                           |
| 2.4) on VSS,                       |                | ``clkbuf_0__06388_`` (132.1, 3.5, 21 uW, 8.6 mV    |                                      |
| ``clkbuf_2_4__f__06388_`` (180.1,  |                | VSS) and its leaf buffers of 14 uW in these rows   |                                      |
| 4.0) on VDD                        |                |                                                    |                                      |
+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+
| feed channel under ``u_part3``:    | 6.3 mV VSS     | the launch registers, repeaters and clock buffers  | none: within the limit               |
| ``rebuffer6424`` (307.8, 10.5) on  | (0.90%), 5.8   | of the shared bus, with the scatter's 18 uW clock  |                                      |
| VSS, ``clkbuf_leaf_1__06382_``     | mV VDD (0.83%) | gate ``u_scatter.u_se_gate.u_icg`` (300.7, 3.5),   |                                      |
| (289.2, 4.0) on VDD                |                | 14 to 25 um from the first bump row                |                                      |
+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+
| staging SRAMs, rows along their    | 6.0 mV VSS     | the SRAMs draw 10.9 mW each (8 mW of it access)    | none needed                          |
| north ends: ``hold19864`` (46.5,   | (0.86%), 5.8   | within one bump pitch of four bumps of each net    |                                      |
| 184.9) east of ``u_staging0`` on   | mV VDD (0.83%) | and read 3.8 mV at most. The ingest's staging      |                                      |
| VSS, ``input141`` (10.6, 189.8)    |                | registers with their input and hold buffers fill   |                                      |
| west of it on VDD                  |                | the rows at the SRAMs' north ends. The west edge   |                                      |
|                                    |                | rows, the VDD worst of release 1.1, stay under 2.8 |                                      |
|                                    |                | mV                                                 |                                      |
+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+
| southeast spine: ``hold19844``     | 5.1 mV VSS     | the send output buffers of ``u_part2`` and their   | none needed                          |
| (356.7, 114.2) on VSS,             | (0.72%), 4.9   | hold buffers, 1 to 2 uW each, 30 to 45 um from the |                                      |
| ``output952`` (370.2, 114.5) on    | mV VDD (0.69%) | die edge. The arm end east of x = 380 um is fed    |                                      |
| VDD                                |                | from one side only but stays at 3.6 mV             |                                      |
+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+
| northwest spine:                   | 4.8 mV VSS     | the column is fed from the west only, beside the   | none needed                          |
| ``clkbuf_4_1__f_clk`` (102.4,      | (0.68%), 4.5   | notch. In the spine, clock buffers of 10 to 12 uW  |                                      |
| 303.2) on VSS. Column by the       | mV VDD (0.65%) | stand near the partitions' clock pins (x = 92.3    |                                      |
| notch: ``clkbuf_11_4__f_clk``      |                | um)                                                |                                      |
| (196.8, 347.5) on VDD              |                |                                                    |                                      |
+------------------------------------+----------------+----------------------------------------------------+--------------------------------------+

Timing around the fixes, at the top's first outline: before them the top
met setup by 7.8 ps and hold by 8.1 ps (``runs/idp_top_signoff_2.rst``), and
after them, with that run's port-buffer fix, by 43.1 ps and 8.5 ps with
58.0 ps of skew through the hierarchy (``runs/idp_top_signoff_3.rst``). The
partition's timing did not change, since only its abstract did. The hot spots
left have no fix, so there is nothing that could reopen timing.

Hot spots in the partition
--------------------------

We located the partition's hot spots on the voltage files of release 1.2's
sign-off run (``runs/release_1_2.rst``, ``finish.def`` ``dd0f840c0b1b``). It
gave 74.3 mW and a worst drop of 2.74 mV (0.39%) on VDD and 2.86 mV (0.41%) on
VSS, the same worst figures as release 1.1's run on the Release 1.0 layout
(``f7bc162cf67d``). Drops are against the typical corner's 0.7 V. Positions
are in um in the upright partition, with the port edge north, and a cell's
position is its placed origin.

The partition's grid has not changed, and ``flow/idp_part/grid.tcl`` is the
same as for the first layout. No IR fix touched it, so no row below is fixed.
The cells did change. Release 1.2 adds the spare groups, repairs hold
differently and builds a new clock tree. The drops at the macros are those of
release 1.1, but the maps differ in the rows of cells, and the clock buffers
carry new names.

Every row lies within 2.7 um of an M6 strap of each net, and those straps are
the supply pins, so the drop is made in the M5 straps and the M1 and M2 rails.
The macros' fixed figures take 57.5 of the 74.3 mW and enter at each macro's
centre. Every clock gate is open in the virus window, and the 153 cells that
draw more than 12 uW are all clock buffers and clock gates, so they mark most
of the hot spots among the cells.

+------------------------------------------------+---------------------+--------------------------------------------------+--------------------------------------+
| place                                          | drop                | cause                                            | fix, or why none                     |
+================================================+=====================+==================================================+======================================+
| send buffers' centres in all four slices       | 2.86 mV VSS         | each register file draws 8.53 to 8.58 mW (its    | none: about half the 0.8% share, and |
| (``g_engine[e].u_send.u_rf``, y = 19.1 um)     | (0.41%), 2.74 mV    | Liberty's 5.5 mW of fixed clock energy and       | it rests on the macros' typical-only |
|                                                | VDD (0.39%)         | leakage, and the 3 mW access figure), the most   | figures. Closer straps over the      |
|                                                |                     | of any macro. The analysis feeds it in at the    | macro would change the grid stage    |
|                                                |                     | middle of the M4 bars, and over the 8.36 um wide | and so the released layout           |
|                                                |                     | macro only three M5 straps of each net carry it  |                                      |
|                                                |                     | up to M6                                         |                                      |
+------------------------------------------------+---------------------+--------------------------------------------------+--------------------------------------+
| dedup tables' centres                          | 1.45 mV VDD         | 5.83 mW each (2.8 mW from Liberty and 3 mW of    | none needed                          |
| (``g_engine[e].u_table.u_ram``, y = 23.3 um)   | (0.21%), 1.42 mV    | access), taken up by five M5 straps of each net  |                                      |
|                                                | VSS (0.20%)         | over the 16.72 um wide macro                     |                                      |
+------------------------------------------------+---------------------+--------------------------------------------------+--------------------------------------+
| rows between the macros, where they end at a   | 2.19 mV VDD         | the core's M5 straps stop at the macro halo, and | none: under the send buffers' drop   |
| table's halo; worst at the west end of slice   | (0.31%), 1.89 mV    | the 48.384 um slice is no whole number of strap  | and within the share. A strap at the |
| 1's column,                                    | VSS (0.27%); slice  | pitches, so the first strap of each net stands   | halo edge would change the grid      |
| ``g_engine[1].u_engine.u_stage_gate.u_icg``    | 3 1.68 mV VDD       | 4.1 to 4.9 um into the column. Each row end is   | stage, and moving the cells would    |
| (66.7, 39.4), then of slice 3's, ``_31912_``   | (0.24%), 1.59 mV    | fed from one side along the M1 and M2 rails. In  | change placement and the clock tree  |
| (163.5, 28.9)                                  | VSS (0.23%)         | slice 1 a clock gate of 12.9 uW (14 uW in        |                                      |
|                                                |                     | release 1.1), open through the virus window,     |                                      |
|                                                |                     | stands on the first site. In slice 3 the 11.6 uW |                                      |
|                                                |                     | leaf buffer ``clkbuf_leaf_3__05801_`` (165.4,    |                                      |
|                                                |                     | 28.9) stands 2 um from the row end. The ends of  |                                      |
|                                                |                     | slices 0 and 2 stay under 0.9 mV                 |                                      |
+------------------------------------------------+---------------------+--------------------------------------------------+--------------------------------------+
| east end of slice 3's column, by               | 1.44 mV VDD         | the VDD strap due at x = 184.5 um would cross    | none needed                          |
| ``g_engine[3].u_send.u_rf``:                   | (0.21%), 0.93 mV    | the send buffer's halo and is left out, so the   |                                      |
| ``clkbuf_5_30__f_clk`` (183.2, 33.8) on VDD,   | VSS (0.13%)         | last 5.4 um of these rows take VDD from the west |                                      |
| ``clkbuf_leaf_120_clk`` (180.2, 34.6) on VSS   |                     | only. The VSS strap is kept, hence the lower VSS |                                      |
|                                                |                     | drop. A BUFx6f of 5.4 uW and a BUFx12f leaf      |                                      |
|                                                |                     | buffer of 18 uW stand there. The names that      |                                      |
|                                                |                     | release 1.1 gave here now belong to buffers      |                                      |
|                                                |                     | elsewhere in the tree                            |                                      |
+------------------------------------------------+---------------------+--------------------------------------------------+--------------------------------------+
| rows over the send buffers, at the next        | 0.99 mV VSS         | the same one-sided row ends, but the rows no     | none needed                          |
| table's halo; worst at ``_33548_`` (144.2,     | (0.14%), 0.82 mV    | longer hold a large clock buffer. No cell in     |                                      |
| 37.8) over ``g_engine[2].u_send.u_rf``         | VDD (0.12%)         | them draws more than 7.3 uW, and                 |                                      |
|                                                |                     | ``clkbuf_leaf_0__05797_``, the worst cell here   |                                      |
|                                                |                     | in release 1.1, now stands at (145.3, 46.2)      |                                      |
|                                                |                     | above the table                                  |                                      |
+------------------------------------------------+---------------------+--------------------------------------------------+--------------------------------------+
| port edge by the spine, x = 80 to 117 um in    | 1.96 mV VDD         | the lane capture's port registers for the        | none: within the share, and the port |
| the top rows; worst at ``clkbuf_leaf_92_clk``  | (0.28%), 1.89 mV    | broadcast bus, the leaf buffers near the clock   | registers must stay at their pins    |
| (115.3, 87.2) on VDD, ``clkbuf_leaf_91_clk``   | VSS (0.27%)         | pin (x = 92.3 um) and 292 hold buffers (123 uW)  | for the 600 ps budgets               |
| (111.1, 86.9) on VSS                           |                     | crowd the rows under the bus pins. The top 5 um  |                                      |
|                                                |                     | from x = 80 to 115 um draw 3.9 uW/um2, against   |                                      |
|                                                |                     | 1.6 uW/um2 in the rest of the logic band. The    |                                      |
|                                                |                     | grid is the same as elsewhere                    |                                      |
+------------------------------------------------+---------------------+--------------------------------------------------+--------------------------------------+
| large clock buffers and gates in the logic     | 1.84 mV VDD         | leaf buffers of 11.5 to 12.3 uW between two M5   | none needed                          |
| band: ``clkbuf_leaf_3__05818_`` (128.4, 58.9), | (0.26%), 1.62 mV    | straps 5.4 um apart, with 290 to 355 uW of cells |                                      |
| ``clkbuf_leaf_19_clk`` (121.8, 64.8), and at   | VSS; 1.72 mV VSS    | within 5.4 um. ``clkbuf_leaf_3__05822_`` (12.3   |                                      |
| the band's west end ``clkbuf_leaf_3_clk``      | (0.25%), 1.48 mV    | uW) stands on the same row 1 um east of the      |                                      |
| (36.6, 62.1)                                   | VDD; 1.70 mV VSS    | first. At the west end the 14 uW gate            |                                      |
|                                                | (0.24%), 1.17 mV    | ``g_engine[1].u_engine.u_bitmap_gate.u_icg``     |                                      |
|                                                | VDD                 | (35.4, 61.8) stands beside the buffer            |                                      |
+------------------------------------------------+---------------------+--------------------------------------------------+--------------------------------------+

Column ends by the send buffers that keep both straps reach 1.65 mV VSS at
``clkbuf_leaf_2__05814_`` (83.6, 42.9) in slice 1. The east end of the logic
band (x over 170 um) stays under 1.2 mV. Away from the column ends, the lower
rows of the logic columns (y under 30 um) stay under 1.0 mV. ``make ir-sum``
adds the partition's worst point, at the send buffers, to the top's worst at
each instance wherever the two lie, so its sums are an upper bound. Since
nothing in the partition was fixed for IR, its timing is that of the released
layout.

Spare cell groups
-----------------

The partition holds 35 spare groups (630 cells) and the top 102 (1,326 cells).
All spare cells together leak 0.05 uW in a partition and 0.12 uW at the top,
and the combinational cells and ties draw nothing more. The spare flops are on
the core clock tree, so each group draws about 1.2 uW through its flop's clock
pin, 42.7 uW in a partition and 125.0 uW at the top.

To see whether they change a hot spot, we summed the power of every cell
within 5.4 um of the worst cell of each row in both tables. The spares there
draw at most 2.44 uW, against 354.5 uW of other cells, beside
``clkbuf_leaf_19_clk`` in the partition. At the top they draw at most
1.23 uW, and their largest share is in the column by the notch, beside the
16.1 uW of ``clkbuf_11_4__f_clk`` and its neighbours. The worst drop at a
spare cell is 1.61 mV VSS in the partition (``spare_22_inv_0`` at
(117.0, 54.8), in the logic band) and 8.48 mV VSS at the top
(``spare_84_nand2_0`` at (115.2, 1.1), in the south edge rows by
``g_bank[1]``), below the worst row of each level. No hot spot is changed by
the spare groups. We did not analyse the layouts without them, so this rests
on their power and places rather than on a second run.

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

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade's macros draw the same energy an access at 0.833 ns: 9.6 mW for a
staging SRAM, 3.6 mW for a dedup table and a send buffer, and 2.4 mW for an inverse
bank. The virus window is the workload's at a 0.833 ns clock. The shares at virus
power are 0.6% for the partition and 1.8% for the top, 2.4% in all. The bumps and the
M9 straps, which are the top abstract's supply pins, are those of the 1.0 GHz grade in
every layout of the grade (``runs/idp_1g2_layouts.rst``).

==============================================  ================================================  ==================
map                                             layout                                            worst VDD / VSS
==============================================  ================================================  ==================
``images/ir/idp_part_1g2_vdd_before.png``,      first partition, grid halo 1.08 um                0.72% / 0.49%
``_vss_before``
``images/ir/idp_part_1g2_vdd.png``, ``_vss``    final partition, grid halo 0.9 um                 0.47% / 0.49%
``images/ir/idp_top_1g2_vdd_before.png``,       final top with release 1.3's grid                 1.60% / 1.81%
``_vss_before``
``images/ir/idp_top_1g2_vdd.png``, ``_vss``     final top, M8 1.5 um wide south of y = 150 um     1.56% / 1.77%
==============================================  ================================================  ==================

Every top in the table has the released grade's pins. Two earlier tops, with pins
of their own, read 1.46% / 1.77% with release 1.3's grid, and 1.51% / 1.68% with M8
straps of 2.0 um at a 6.0 um pitch. That pitch moved the M9 straps' ends beside the
notch, so it was dropped.

Hot spots of the grade
~~~~~~~~~~~~~~~~~~~~~~

+------------------------------------+-------------------+---------------------------------------------------+--------------------------------------+
| place                              | drop              | cause                                             | fix, or why none                     |
+====================================+===================+===================================================+======================================+
| partition, east end of slice 3's   | 5.06 mV VDD       | the VDD strap due at x = 184.524 um crosses the   | fixed: the grade's grid halo is      |
| column by ``g_engine[3].u_send``:  | (0.72%), first    | send buffer's 1.08 um halo by 56 nm and stops     | 0.9 um, so the strap runs down past  |
| ``clkbuf_leaf_125_clk`` (183.9,    | layout; 6.47 mV   | above the buffer. At a 1.0 um halo it still       | the buffer (y = 2.4 to 90.5 um).     |
| 34.3), later                       | (0.92%) with a    | stopped, 24 nm short of it. The last 5.4 um of    | Now 0.47% VDD, at the send buffers'  |
| ``clkbuf_leaf_121_clk``            | 1.0 um halo       | those rows took VDD from the west only, and a     | centres                              |
|                                    |                   | leaf buffer of the LVT tree stood at their end    |                                      |
|                                    |                   | (the same gap held 1.44 mV in release 1.3)        |                                      |
+------------------------------------+-------------------+---------------------------------------------------+--------------------------------------+
| partition, send buffers' centres   | 3.43 mV VSS       | each register file's 3.6 mW of access and its     | none: within the 0.6% share          |
| in all four slices (y = 19 um)     | (0.49%), 3.29 mV  | Liberty power enter at the middle of its M4 bars, |                                      |
|                                    | VDD (0.47%)       | as at 1.0 GHz                                     |                                      |
+------------------------------------+-------------------+---------------------------------------------------+--------------------------------------+
| top, inverse banks at y = 22.6 um: | 12.66 mV VSS      | as at 1.0 GHz: the nearest bump of a net is 45 to | fixed within the share: the M8       |
| ``g_bank[1]`` on VSS,              | (1.81%), 11.23 mV | 50 um away in the checkerboard, and each bank's   | straps south of y = 150 um are 1.5   |
| ``g_bank[3]`` on VDD               | VDD (1.60%),      | current (2.4 mW of access) runs sideways on M8    | um wide, not 1.4, the widest that    |
|                                    | before            | and along the thin M9 straps to it                | the 1.0 um spacing of wide M8 allows |
|                                    |                   |                                                   | at their pitch. Now 12.31 mV VSS     |
|                                    |                   |                                                   | (1.76%) and 10.95 mV VDD (1.56%).    |
|                                    |                   |                                                   | M9 and the bumps stay as the         |
|                                    |                   |                                                   | abstract and the chip fix them       |
+------------------------------------+-------------------+---------------------------------------------------+--------------------------------------+
| top, south edge rows under the     | 9.96 mV VSS at    | rows 20 to 25 um south of the first bump row,     | the same straps: 9.68 mV VSS and     |
| banks: fill at (118.3, 2.2) on     | (118.3, 2.2),     | beside the banks                                  | 9.62 mV VDD at the same places       |
| VSS, at (180.7, 2.4) on VDD        | 9.87 mV VDD at    |                                                   |                                      |
|                                    | (180.7, 2.4),     |                                                   |                                      |
|                                    | before            |                                                   |                                      |
+------------------------------------+-------------------+---------------------------------------------------+--------------------------------------+

The M8 change moves no cell and no strap, only the south straps' width, and the layout
was built again from the grid stage with it. On that layout it brought VSS from 1.81%
to 1.76% and VDD from 1.60% to 1.57%. The final layouts came after two more changes
before placement (the partition's send budget and grid halo, the top's spare aim), so
they are new placements on the same grid. One top in between read 1.61% VDD at a
BUFx12f of the ingest data gate's tree, ``clkbuf_2_0__f__06385_`` (10.4, 172.0), in
the 11 um of rows between the west edge and ``u_staging0``. The final top has no cell
there above the banks' drop.

The final layouts of release 1.4 came after one more change, the macros' own clock
buffers (``runs/idp_1g2_macro_clocks.rst``), which made the top a new placement on the
same grid. Its maps, ``images/ir/idp_top_1g2_vdd.png`` and ``_vss``, show the same hot
spots: 10.95 mV VDD (1.56%) at ``g_bank[3]`` and 12.36 mV VSS (1.77%) at ``g_bank[1]``,
then 9.53 mV VDD at a leaf clock buffer in the rows between the west edge and
``u_staging0`` (10.4, 166.1), and 9.73 mV VSS in the south row under the banks. The
partition's maps are unchanged in their worst points (3.29 mV VDD and 3.43 mV VSS at the
send buffers' centres).

Timing after the work, in sign-off on the final layouts: setup +30.3 ps in the
partition and +26.1 ps at the top at SS, hold +7.2 and +10.2 ps at FF. Flat timing
gives +16.6 ps and +10.1 ps, and skew is 56.7 ps through the hierarchy and 52.3 ps in
the worst partition at SS, the macros' lead included. Spreading the banks' clock
buffers was not tried, since the banks' own drop binds.

At 1.25 times virus power, ``make ir-sum`` gives at most 1.17% VDD and 1.29% VSS at a
partition instance, and 1.96% and 2.21% for the top alone, against 3%.
