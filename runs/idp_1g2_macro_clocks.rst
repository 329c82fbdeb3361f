Speed grade 1.2 GHz: macros clocked ahead of their read registers
=================================================================

The plan asks that each macro of the grade be clocked no later than the registers
that its read data feeds (the plan, Speed grade 1.2 GHz, Known paths). The released
grade layouts of commit 3bb998e missed it at both levels. The tree builder balances the
macro clock pins with the registers, so a macro lands wherever its leaf cluster lands.

Measure
-------

``make macro-clocks-LEVEL`` now times each read clock pin on its own: ``clk`` of a
single-port SRAM and ``rclk`` of a register file. Its lead is the capture arrival at
the register that ends the pin's worst read path less the capture arrival at the
macro's read address, both at SS on the router's extraction. A dedup table's read data
also returns to its own write data, and those paths are passed over. The earlier
script took the worst path into the macro, which for a register file could be a write
check on ``wclk``. On the released grade layouts:

=====================================  ======================  ==========================
macro                                  worst read at SS        lead over its registers
=====================================  ======================  ==========================
staging SRAMs, to the credit compare   +28.1, +10.8 ps         -13.9, -5.1 ps
inverse banks                          +124.8 to +189.7 ps     -5.3 to -9.4 ps
send buffers, to the drain             +31.3 to +36.4 ps       -4.2 to -7.9 ps
dedup tables                           +36.6 to +53.5 ps       -4.8 to +6.0 ps
=====================================  ======================  ==========================

Fix
---

Moving a macro's own clock pin one buffer up had failed in the partition
(``runs/idp_1g2_layouts.rst``): the upper net took the macro's pin and its wire, its
other branches slowed, and the arrivals spread to 100 ps. Now each lagging clock pin
gets a clock buffer of its own, placed at the pin's leaf buffer and fed from a net one
to three buffers up the tree (``flow/lib/clock.tcl``, run from each level's
``clock_tree_1g2.tcl``). The upper net gains one buffer input and a short wire. Each
candidate net and each of the tree's four buffer sizes is timed at placement, and the
one that leads by at least 10 ps, and by the least among those, is kept, since every
ps of lead comes off the paths into the macro. The walk up stops at any cell that is
not a buffer, so no macro leaves its clock gate. A register file's write clock stays
on the tree.

The first try aimed at 5 ps with nets up to two buffers up. Routing took up to 6 ps off
the leads, and one table ended 1.3 ps behind its verdict register. At 10 ps with two
levels the send buffers of slices 2 and 3 found no net that led by 10 ps and ended at
4.1 and 5.9 ps. With three levels every pin met the aim at placement.

``make macro-clocks-LEVEL`` fails in the grade on any lag, and ``make
case-macro_clock_lag`` shows it fail on the 1.0 GHz top, whose staging SRAMs lag::

    MACROS: fail, 5 of 6 clock pins lead by less than 0 ps: u_staging0.u_ram/clk, u_staging1.u_ram/clk, g_bank[0].u_bank.u_rf/rclk, g_bank[1].u_bank.u_rf/rclk, g_bank[3].u_bank.u_rf/rclk

The 1.0 GHz grade runs its own ``clock_tree.tcl``, and its stage inputs are unchanged,
so it rebuilds as released.

Result
------

The partition changed from the clock tree on. The top was synthesized again too, since
its synthesis reads the partition's timing models (22,265 cells, not 21,811), so the
whole top is a new layout. Figures from sign-off and the own scripts of the same
layouts, in the working checkout at commit b82a6d1 (recorded in ``runs/signoff.csv``
by ``make record-...``):

======================================  ==========================  ==========================
figure                                  released, 3bb998e           macros ahead, b82a6d1
======================================  ==========================  ==========================
lead, staging SRAMs                     -13.9, -5.1 ps              +13.6, +18.8 ps
lead, inverse banks                     -5.3 to -9.4 ps             +10.0 to +17.8 ps
lead, send buffers                      -4.2 to -7.9 ps             +8.1 to +17.8 ps
lead, dedup tables                      -4.8 to +6.0 ps             +9.1 to +19.6 ps
staging read, router's extraction       +28.1, +10.8 ps             +25.1, +20.9 ps
send buffer read                        +31.3 to +36.4 ps           +33.5 to +39.8 ps
``inv_tready``, router's extraction     +13.2 ps                    +22.0 ps
partition setup, SS, sign-off           +27.3 ps                    +30.3 ps
partition hold, FF, sign-off            +9.0 ps                     +7.2 ps
top setup, SS, sign-off                 +11.4 ps (``inv_tready``    +26.1 ps (``u_staging1``
                                        to ``inv_tdata[13]``)       to the credit compare)
top hold, FF, sign-off                  +9.9 ps                     +10.2 ps
flat timing, func, setup / hold         +4.0 / +10.1 ps             +16.6 / +10.1 ps
skew at SS, hierarchy / partition       47.3 / 38.6 ps              56.7 / 52.3 ps
skew with derates                       82.4 / 73.5 ps              91.0 / 86.9 ps
mean ``clk`` at SS, partition / top     163 / 348 ps                166 / 342 ps
SLVT, partition / top                   11.8% / 12.4%               11.0% / 12.6%
IR at virus power, partition            0.47% / 0.49%               0.47% / 0.49%
IR at virus power, top                  1.56% / 1.76%               1.56% / 1.77%
``make ir-sum``, worst instance         1.17% / 1.29%               1.17% / 1.29%
power at virus, top with partitions     442.4 mW                    441.9 mW
partition utilization                   52.1%                       52.0%
spares, farthest cell, part / top       19.1 / 17.6 um              19.1 / 17.9 um
======================================  ==========================  ==========================

The skew figures count the macro clock pins with the registers, so the leads widen
them by design. Both stay within 80 and 100 ps at the corner's own delays. Counted
with the 5% derates the partition's spread is 86.9 ps, as the 1.0 GHz grade's was
93.7 ps. The partition's hold fell to +7.2 ps at FF, at the send buffer's write data
from ``g_engine[3].u_engine.hash7``, whose write clock did not move. Flat timing reads
+10.1 ps of hold, so the top's view of the block keeps its margin.

The top's worst path is again the staging read into the credit compare, now +26.1 ps.
The grade's sign-off of these layouts ended OPEN at the partition, on the dedup run's
items in ``tb/pending`` only, and at the top on those items and ``levels``, with
``record`` failing on the top's new cell count and area until they were recorded. Every
own script passed, the drop-in check included.
