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

The partition's grid has not changed since its first layout, and no hot-spot
work was done inside it. Its first drop, with the activity of a stand-in run,
was 0.42% (``runs/idp_part_signoff_1.rst``). Its worst points are the send
buffers' centres, where the analysis feeds in each register file's 5.5 mW,
the same in all four slices.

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

Drop at each partition instance
-------------------------------

A cell in a partition sees the top's drop at the instance and the partition's
own drop. ``make ir-sum`` adds the two from the sign-off runs' voltage files
and scales them to 1.25 times virus power, against 3%. In
``runs/idp_signoff_4.rst``:

=============  =================  =================  ===============  ===============
instance       VDD at virus       VSS at virus       VDD x1.25        VSS x1.25
=============  =================  =================  ===============  ===============
``u_part0``    0.37% + 0.38%      0.45% + 0.41%      0.94%            1.08%
``u_part1``    0.31% + 0.38%      0.45% + 0.41%      0.87%            1.07%
``u_part2``    0.38% + 0.38%      0.46% + 0.41%      0.95%            1.09%
``u_part3``    0.39% + 0.38%      0.43% + 0.41%      0.96%            1.05%
top alone      1.33%              1.51%              1.66%            1.89%
=============  =================  =================  ===============  ===============
