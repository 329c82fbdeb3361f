Partition outline for 52% in the routed layout (stopped)
========================================================

The partition's frozen core (177.984 x 88.830 um) holds its synthesized cells with scan
at 51.9%, as the plan sizes outlines, but the routed partition fills 56.3% of it: the
clock tree, hold and repair buffers and resizing add 632 um2. We tried, in a scratch
clone, a core sized from the routed area instead.

==========================  =====================  =====================  =====================
figure                      frozen core            trial 1                trial 2
==========================  =====================  =====================  =====================
core, um                    177.984 x 88.830       184.896 x 92.070       184.896 x 92.610
utilization, routed         56.3%                  52.6%                  52.2%
partition setup / hold      +23.3 / +7.2 ps        +29.9 / +10.1 ps       +20.0 / +10.5 ps
                            (sign-off)             (flow, extracted)      (flow, extracted)
top L, die and notch        368.928 x 403.920,     not built              382.752 x 419.040,
                            (190.080, 207.900)                            (196.992, 215.460)
top detailed route          0 violations           not built              55 violations
==========================  =====================  =====================  =====================

A third trial (core 184.896 x 93.150 um, 51.8% routed, setup +17.3 ps, hold +10.2 ps)
moved ``u_part2`` so that its mirrored M6 pins fall where the frozen layout had them
against the top's M6 tracks (``u_part2``'s offset plus height at 0.028 um modulo the
0.064 um pitch, as in the frozen layout). The violations at ``u_part2`` and the notch's
edge went, and 55 others appeared along ``u_part0``'s port edge at y = 324.8 um, where a
top M6 track now runs 6 nm below the partition's obstruction.

The partition itself routed clean and met timing at every size. The top, with its L
grown by the larger partitions, left 55 router violations (30 metal spacing, 15 shorts,
7 V6 cut spacing): most lie in the southeast spine at y = 110 to 120 um, between
``u_part3`` and ``u_part2``, and the rest on the ``snd2`` pins along the notch's south
edge at y = 215.2 um. The spine and the notch edge were tuned for the frozen geometry
(``runs/idp_top_southeast_feed.rst``), and there was no time left to work through them
and sign both levels off again, so the trial was stopped and nothing of it was
committed but this record.

The item stays in ``signoff/pending``. The next step is to place the partitions of the grown L on
positions that keep every port edge clear of the top's M6 tracks, which the floorplan
now snaps to rows alone.
