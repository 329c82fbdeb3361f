Partition outline on the top's routing grid
===========================================

The grown outline of ``runs/idp_part_outline_2.rst`` left 55 router violations at the
top. Its third trial showed the cause: along ``u_part0``'s port edge a top M6 track ran
42 nm outside the partition's obstruction, more than M6's minimum spacing (32 nm) but
less than the 72 nm that a wide shape needs. The kit's LEF sets ``USEMINSPACING OBS
OFF``, so the obstruction is a wide shape, and the router used that track for pin access::

    violation type: Metal Spacing
        srcs: net:net6836 inst:u_part0
        bbox = (81.3970, 324.7680) - (81.4660, 324.8100) on Layer M6

In the frozen layout the nearest M6 track lay 10 nm from the same edge, inside minimum
spacing, and the router left it alone. Where a partition edge met the tracks changed
with every outline and with MX, because the top snapped the partitions to rows only.

Fix
---

- ``flow/idp_top/floorplan.tcl`` reads the track patterns of M1 to M7 and steps every
  partition origin by their common multiple with the site and the row: 1.728 um east
  and 8.64 um north. Every edge of every copy meets each layer's tracks the same way.
- The first origin is the highest row under the 12 um channel limit at which the
  nearest outside M2, M4 and M6 track lies within minimum spacing of the south edge
  (11.88 um). The floorplan stops if the partition's height breaks the same rule at
  the north edge. The spines and the feed channel come from the limit on that grid.
- The partition's core is 193.536 x 88.560 um: 328 rows give a 91.8 um die, whose
  north edge keeps the rule and whose height leaves 11.88 um spines on the 8.64 um
  step, and the width is the grid's step count for 52% of the routed layout.
- ``flow/idp_top/check.tcl`` checks the alignment of every edge and port and the edge
  rule; the planted case ``top_partition_grid`` lowers ``u_part2`` by one row and is
  caught on both.

Results
-------

Whole sign-off runs at commit fc34428 (figures in ``runs/signoff.csv``):

==================================  =====================  =====================
figure                              frozen outline         grid outline
==================================  =====================  =====================
partition die, um                   178.848 x 92.070       194.400 x 91.800
partition utilization, routed       56.3%                  52.1%
top L, die and notch                368.928 x 403.920,     400.032 x 406.080,
                                    (190.080, 207.900)     (205.632, 207.360)
top bounding box, um2               149,017                162,445 (goal 168,000)
spines, feed channel                11.88 um               11.88 um
top global route                    3 edges over           2 edges over
top detailed route                  0 violations           0 violations
partition setup / hold, ps          +23.3 / +7.2           +22.2 / +2.4
top setup / hold, ps                +43.1 / +8.5           +31.3 / +9.1
top IR VDD / VSS                    1.40% / 1.45%          1.34% / 1.51%
power with four partitions          369.1 mW               371.0 mW
verdict                             PASS, PASS             PASS, PASS
==================================  =====================  =====================

The partition and the top each took one layout run, and the top routed clean at the
first detailed route. The two global-route edges left are the known ones under the
notch's south edge, where the ``snd2`` ports stand on M7.

Worst paths:

- Partition setup: ``snd_tready`` to ``u_drain.tlast_sent[2]`` (+22.2 ps), the input
  budget of the send stream through the drain's grant logic.
- Partition hold: ``bc_base[38]`` to ``u_capture.batch_base[38]`` (+2.4 ps at FF). Sign-off
  starts input budgets at the earliest port register's clock, 20 ps before the mean
  that the flow's repair works from, so the flow's 10 ps hold margin shrinks at the
  ports.
- Top setup: ``inv_tready`` to ``u_inverse.inv_tdata[97]`` (+31.3 ps), the inverse
  stream's ready fanning out to 289 output registers.
- Top hold: ``u_offsets.g_set[0].count_q[153]`` to ``u_scatter.bc_count[106]`` (+9.1 ps).

The top's VSS drop rose to 1.51% against 1.6%, with its worst point at the inverse
bank ``g_bank[1]`` (120.8, 22.6 um), which the hot-spot work takes up. Margin for the
partition's port hold would come from the ECO stage timing the ports as sign-off does.
The flat timing and the other own scripts were not run on this layout.
