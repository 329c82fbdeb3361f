Speed grade 1.2 GHz: first layouts
==================================

The grade lays out revision 0x1D90_0002 again at a 0.833 ns core clock on the 1.0 GHz
grade's outlines and pins (the plan, Speed grade 1.2 GHz). At 1.0 GHz release 1.3 left
+34.5 ps at SS in the partition and +55.2 ps at the top, so every path had to gain up
to 167 ps. Two changes came first, before any layout was judged:

- synthesis at 0.833 ns with RVT, LVT and SLVT cells, where it met the period by its
  own estimate with 1 ps to spare in the partition;
- clock trees of LVT buffers, whose insertion delay, and with it the share of every
  path's clock that the 5% derates charge, is lower than with RVT buffers.

Placement, scan, spares, the ECO stage and both floorplans are those of the 1.0 GHz
grade.

First run
---------

Both levels met timing at the first layout, on commit fa10642's scripts:

============================  ===================  ===================
figure                        partition            top
============================  ===================  ===================
SLVT in synthesis             1,955 of 26,886      
clock insertion at SS         147 to 210 ps        317 to 405 ps with the partitions
setup at the ECO stage, SS    +13.9 ps             +17.9 ps
hold at the ECO stage, FF     +10.1 ps             +11.1 ps
SLVT in the layout            9.7%                 10.5%
sign-off setup, SS            +21.0 ps             (not run)
sign-off hold, FF             +7.8 ps              (not run)
IR at virus power, VDD / VSS  0.72% / 0.49%        1.46% / 1.77%
============================  ===================  ===================

Release 1.3's top had 440 to 507 ps of insertion. The partition's sign-off run failed
only its IR share (0.6%) and the bench items of the locked testbench's dedup run, which
stops at 0.833 ns (``tb/pending``). The top's figures are from a sign-off run of power
and IR alone.

Macro clocks
------------

``make macro-clocks-LEVEL`` gives, for each macro, the clock at its clock pin against
that at the register that ends its worst read path. Both are capture arrivals at SS
on the router's extraction, so the derates treat them alike.

=====================================  ============================  ============================  ============================
macro, lead over its registers         release 1.3 (1.0 GHz)         first 1.2 GHz layout          final 1.2 GHz layout
=====================================  ============================  ============================  ============================
staging SRAMs, to the credit compare   -6.7 and -6.2 ps (444.5       -3.6 and -0.2 ps (340.6       -8.9 and -15.1 ps (318.0
                                       against 437.7 ps)             against 337.0 ps)             against 309.1 ps)
send buffers, to the drain             -5.7 to +3.0 ps               -1.3 to +14.1 ps              -7.2 to +9.0 ps
dedup tables                           their own write data, 0 ps    their own write data, 0 ps    own write data, or -6.2 ps
=====================================  ============================  ============================  ============================

Measured this way, release 1.3's staging SRAMs were clocked 6.2 to 6.7 ps after the
credit registers, not the 68 ps that the design review quotes (507 against 440 ps). We
did not find how those figures were taken. The LVT tree keeps each macro within
15.1 ps of its registers, inside the skew limits, but the staging SRAMs are still
clocked after the credit registers.

We then moved each send buffer's read clock and each table's clock one buffer up the
tree (the driver's input net), to clock them ahead of the drain and the compare. In a
copy of the partition that made things worse: the eight pins loaded the upper nets of
the tree, the arrivals spread from 63 to 100 ps after repair, over the 80 ps limit,
and setup at the ECO stage fell from +13.9 to +10.7 ps. We dropped the move, and the
scripts carry no trace of it.

Partition IR
------------

The partition's VDD drop of 5.06 mV (0.72%) was at ``clkbuf_leaf_125_clk`` (183.9,
34.3), at the east end of slice 3's logic column. The drop rose along the row from
0.11 mV at x = 174 um to 5.06 mV at the row's end (x = 184.5 um). The core's VDD
strap due at x = 184.524 um crosses the send buffer's 1.08 um halo by 56 nm, so pdngen
stops it above the buffer, and the last 5.4 um of those rows took VDD from the west
alone. Release 1.3 had the same gap (``doc/ir.rst``, 1.44 mV there) but no large clock
buffer at its end. In the grade a leaf buffer of the LVT tree stood on it.

The grade's grid took a halo of 1.0 um beside the macros (``grid_halo``), meant to let
that strap run past the buffer. The placement keep-out stays at 1.08 um. After this
change the worst points were the send buffers' centres again. The strap had not come
back, though: pdngen still stopped it above the buffer, and the new placement simply
left no large clock buffer at that row end (see Send budget and grid halo, below).

==========================  ==============  ==============
figure (partition)          halo 1.08 um    halo 1.0 um
==========================  ==============  ==============
IR VDD                      0.72%           0.47%
IR VSS                      0.49%           0.49%
setup at the ECO stage, SS  +13.9 ps        +31.7 ps
hold at the ECO stage, FF   +10.1 ps        +10.1 ps
sign-off setup, SS          +21.0 ps        +31.1 ps
sign-off hold, FF           +7.8 ps         +7.9 ps
power at virus              88.36 mW        88.48 mW
SLVT                        9.7%            11.9%
==========================  ==============  ==============

The grid stage comes before placement, so the whole layout changed with it. We did not
separate the grid's share of the 10 ps of setup from the new placement's.

Top: the feed channel and the M8 straps
---------------------------------------

The second top run stopped in global placement: ``PLACEMENT:
u_scatter.se_id[117]$_DFFE_PP_ reaches no pin of u_part3``. Timing-driven placement
had put a ``CKINVDCx20`` between that launch register and ``u_part3``, and the
feed-channel placement follows only INV and BUF cells. It now follows CKINV cells too.

The top's IR before any work on it was 1.46% VDD at ``g_bank[2]`` and 1.77% VSS at
``g_bank[1]``, under the 1.8% share by 0.03 points (``doc/ir.rst``, Speed grade
1.2 GHz). We widened the M8 straps to 2.0 um at a 6.0 um pitch for a pair, in place of
1.4 um at 5.0 um, which the 1.0 um spacing of wide M8 allows, since M8 carries the
banks' current sideways to the bumps. On that top VSS fell to 1.68% at ``g_bank[1]``
and VDD rose to 1.51% at ``g_bank[3]``. The drop-in check then found the M9 straps
beside the notch 1.7 um shorter (VDD at x = 388 to 399 um ended at y = 202.75 instead
of 204.45 um): pdngen ends each M9 strap at its last M8 crossing, and the new pitch
moved that crossing. M9 is the abstract's supply pins under the bumps, so the M8 change
was taken out again, and the top's grid is the 1.0 GHz grade's.

Top: scan enable slew
---------------------

Sign-off of that top failed ``electrical``: ten pins of the scan enable's buffer tree
had up to 442 ps of slew at SS against the 320 ps limit (``rebuffer1263``, an INVx1
driving nine inverters over 17.9 fF). Both modes hold ``scan_en`` constant, and the timer
gives a constant net no slew, so the top's repair never saw the tree. The partition's
repair already leaves the scan ports free. The grade's top now does so too
(``repair_scan_ports``), and the 1.0 GHz grade, whose tree met the limit, keeps its
repair as released.

Drop-in
-------

``make dropin`` compares the grade's top abstract and DEF with release 1.3's. On the
layouts above it failed with 8,671 differences: 674 top pins had moved and 456 stood
in another order, besides the M9 ends. The pin placer follows the netlist, and the
grade's synthesis at 0.833 ns gave another one. The partition's 192 bus pins had moved
by 2.304 um too, and the top's notch pins follow the partitions' send pins.

Both levels of the grade now place the released grade's signal pins as they are, from
files that ``make freeze-pins`` writes from release 1.3's ``floorplan.def`` and
``pins.def``. A pin whose shape has an odd length in database units is drawn as its
exact box, since ``place_pin`` rounded 248 of the top's 0.069 um M6 pins to 0.070 um.
The grade's partition abstract then matches release 1.3's pin for pin, supply pins
included. The obstructions differ only in the SLVT implant layers, which the check
shows without judging.

Top IR with the released pins
-----------------------------

With the released pins the top laid out again at +30.0 ps of setup and +8.4 ps of hold
in sign-off, but its VSS drop read 12.66 mV (1.81%) at ``g_bank[1]``, 0.01 points over
the share, and 1.60% VDD at ``g_bank[3]``. The M8 straps south of y = 150 um are now
1.5 um wide about their old centres, the widest that the 1.0 um spacing of wide M8
allows at the 5.0 um pitch of a pair. No strap, M9 end or via moves, and the drop-in
check still passes. On the same cells the drop fell to 12.35 mV VSS (1.76%) and
10.97 mV VDD (1.57%), and the south rows from 9.96 to 9.68 mV VSS.

Layouts of commit ec04ad7
-------------------------

======================================  ==============  ===================  ==============
figure                                  partition       top, release 1.3's   top
                                                        grid
======================================  ==============  ===================  ==============
setup at the ECO stage, SS              +22.4 ps        +26.7 ps             +26.9 ps
hold at the ECO stage, FF               +10.1 ps        +10.1 ps             +10.1 ps
sign-off setup, SS                      +20.6 ps        +29.8 ps             +30.0 ps
sign-off hold, FF                       +8.0 ps         +8.4 ps              +8.4 ps
worst setup path                        send buffer to  ``u_staging1`` to    the same
                                        the drain       the credit compare
IR, VDD / VSS                           0.47% / 0.49%   1.60% / 1.81%        1.57% / 1.76%
power at virus (TT)                     88.7 mW         443.4 mW             443.4 mW
SLVT                                    10.6%           15.7%                15.7%
cell area, um2                          4,890.1         4,822.3              4,822.3
utilization                             51.9%           51.1%                51.1%
======================================  ==============  ===================  ==============

Both sign-off runs of that commit ended OPEN, with only the items of the dedup run in
``tb/pending`` and, at the top, ``levels`` for the partition's OPEN. Our own scripts
passed on those layouts (``make GRADE=1g2 ...``):
routed targets of both levels, SLVT shares, spare tables, scan shift through all 8 and 40
chains, the four-state check, BIST on both netlists with the fault list, the bench's
dedup run on the netlists at 1.0 ns, flat timing in both modes (setup +26.9 ps, hold
+10.1 ps, skew 53.1 ps through the hierarchy and 35.5 ps in the worst partition at SS),
the virus check and power at 0.833 ns (442.4 mW), ``make ir-sum`` (1.17% VDD and
1.30% VSS at the worst instance at 1.25 times), notch access, and the drop-in check
with its planted case.

That top took 542.5 ps of the cycle at ``snd_tvalid``, 9.5 ps past the partition's
533 ps send budget, which the first top had left 13 ps inside (the plan, Partition
budgets). The partition's send outputs kept +61.1 ps at SS, so flat timing passed.

Send budget and grid halo, again
--------------------------------

The partition's send outputs now have 560 ps outside, set from that top, and the send
input keeps 533 ps. The partition was laid out again with it (synthesis too, since its
stamp holds the constraints: 27,244 cells, not 26,886). Its sign-off then failed IR::

    FAIL  ir           1 of 2 items passed, 831 s
            fail drop/VDD: 0.92386 % (at most 0.6), 6.47 mV at clkbuf_leaf_121_clk (183.924, 34.29)

It is the first layout's hot spot, at the east end of slice 3's logic column. The drop
rose along the VDD rail at y = 34.29 um from 4.8 mV at x = 182.0 um to 6.5 mV at the
row's end, where a BUFx12f leaf buffer stood. ``grid.def`` showed the core's VDD M5
strap at x = 184.524 um running from y = 36.967 um up, so it still stopped above the
send buffer with the 1.0 um halo. Its edge comes 24 nm short of that halo, and pdngen
leaves it out all the same. The halo of 1.0 um had therefore never brought the strap
back: the earlier layout read 0.47% only because its placement left no large clock
buffer at that row end. With a halo of 0.9 um the strap runs from y = 2.4 to 90.5 um,
and the row end is fed from both sides.

The top was then laid out again on the new partition. Its spare table failed::

    SPARES: fault: a cell at (318.8, 11.2) lies 20.7 um from the nearest group with inv, nand2, ... over the reach of 20.0 um

The cell is ``rebuffer8876``, a repair inverter in the feed channel under ``u_part3``.
Spare groups are placed after global placement, where empty rows count only at sample
points 4 um apart along every eighth row, so a cell that repair puts between them can
land a few um past the aim of 18.5 um. The grade's top now takes the partition's aim,
17.0 um: 130 groups in place of 99 (172.5 um2, not 131.4), and the farthest cell is
17.6 um from a group. The 1.0 GHz grade keeps its 18.5 um, as released.

Each of these changes comes before placement, so every layout below is a new
placement. Figures from sign-off and the own scripts:

======================================  ==============  ===================  ==============
figure                                  commit ec04ad7  send 560 ps,         final
                                                        between
======================================  ==============  ===================  ==============
partition setup, SS                     +20.6 ps        +14.6 ps             +27.3 ps
partition hold, FF                      +8.0 ps         +8.6 ps              +9.0 ps
partition IR, VDD / VSS                 0.47% / 0.49%   0.92% / under 0.6%   0.47% / 0.49%
partition SLVT                          10.6%           not counted          11.8%
top setup, SS                           +30.0 ps        +6.8 ps (spares at   +11.4 ps
                                                        18.5 um)
top hold, FF                            +8.4 ps         +8.7 ps              +9.9 ps
top worst setup path                    ``u_staging1``  ``inv_tready`` to    ``inv_tready`` to
                                        to the credit   ``inv_tkeep[31]``    ``inv_tdata[13]``
                                        compare
top IR, VDD / VSS                       1.57% / 1.76%   1.61% / 1.76%        1.56% / 1.76%
top SLVT                                15.7%           12.1%                12.4%
mean clock at the top's port            332 ps          382.6 ps             348.4 ps
registers, SS
flat timing, setup / hold               +26.9 / +10.1   +5.2 / +10.1 ps      +4.0 / +10.1 ps
                                        ps
skew, hierarchy / partition, SS         53.1 / 35.5 ps  not run              47.3 / 38.6 ps
power at virus, top with partitions     443.4 mW        442.2 mW             442.4 mW
``snd_tvalid``, top's part of cycle     542.5 ps        484.9 ps             488.8 ps
======================================  ==============  ===================  ==============

The middle column holds the partition with the 1.0 um halo, and the top that was built
on the final partition (halo 0.9 um) with spares at 18.5 um. That top's VDD drop moved to ``clkbuf_2_0__f__06385_``
(10.4, 172.0), a BUFx12f of the ingest data gate's tree in the 11 um of rows between the
west edge and ``u_staging0``, where the drop rose from about 5 to 11.2 mV within 8 um.
In the final top that buffer stands elsewhere and the worst VDD point is
``g_bank[3]`` again.

The top's setup now rests on ``inv_tready``, which reaches the inverse stream's 289
output registers within the cycle. Its slack follows placement: +86.5 ps on the router's
extraction in the ec04ad7 top, +10.5 ps in the middle one and +13.2 ps in the final
one, with the same tree and constraints. The staging SRAM path left +10.8 ps in the
final top. We did not try to hold the output registers near the pin, since the path
meets its budget and a fence would move the whole south-west quadrant.

With the final layouts ``make macro-clocks-idp_top_1g2`` gives the staging SRAMs
clocked 13.9 and 5.1 ps after the credit registers, and the partition's send buffers
4.2 to 8.0 ps after the drain's registers. Neither SRAM is ahead of its registers. The grade then
clocked every macro ahead of its registers (``runs/idp_1g2_macro_clocks.rst``), which
gave the final layouts of release 1.4.

Not done: the credit logic and the drain were not fenced, since no path asked for it,
and the banks' clock buffers were not spread, since the banks' own drop binds.
