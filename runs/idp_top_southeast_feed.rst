Southeast feed of the top
=========================

The first global route of the top, on the placement that the flow then made, failed at
the mouth of the southeast spine::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill, up to 182% near (192.7, 115.1) um.
    With 9788 tracks over 115% and 2913 gcell edges short of free tracks (3.2 tracks a crowded gcell), it is unlikely to close
    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (190.4, 402.8) um: 778 nets must cross its edge,
    and at these settings the router counts 928 tracks across it.

Cause
-----

Over a partition M7 is the top's only signal layer, and it runs north to south, so no wire
can turn there. Every wire from the southwest quadrant to the southeast pair has to pass
the 11.9 um mouth of the spine or the feed channel under ``u_part3``. The placer had put
the southeast copy of the lane bus (``u_scatter.se_id``, ``se_seq`` and ``se_dest``, 280
registers) beside the mouth, at x = 100 to 232 um, so the shared bus took the mouth with
the signals of each partition. The send buffers of ``snd2`` and ``snd3`` stood west of
``u_part2`` as well, and their wires crossed the partition sideways, on no layer at all::

    violation type: Horizontal congestion
        srcs: net:snd2_tdata[94]
        comment: capacity:0 usage:1 congestion:1

A placement region for the launch registers alone did not help. The registers went to the
west end of the feed channel, next to the logic that loads them, while their output
inverters and the buffers that repair added stayed at the mouth. The seam then had 1,286
nets to carry.

Fix
---

``flow/idp_top/global_place.tcl`` now places the southeast bus as the floorplan intends:

- After the first placement, each launch register, its input mux and the inverters and
  buffers on its way to ``u_part3`` are put in the feed channel right under the pin that
  they drive, held there through the scan stitching and the second placement, and then
  legalized with the rest. Since ``u_part2`` is mirrored, its pin of the same bit has the
  same x, and each wire rises straight over ``u_part3`` into the spine.
- The send buffers of the southeast pair are kept in its spine by a region during global
  placement. The region is removed afterwards, because the tree builder keeps its own
  buffers out of it: with the region in place the two clock pins of the pair were driven
  from x = 189 um, 90 um away, with a slew of 136 ps.

The route then finished with 119 violations, all on the west side of the mouth, where the
collector's window registers had gathered. A global placement density of 0.4 in place of
0.6 (the top's own cells fill 11% of its rows) and a global-route adjustment of 0.2 on
M2 to M6 and 0.05 on M7 cleared them.

=====================================  ============  =============  ============
global and detailed route              first route   launch region  final
=====================================  ============  =============  ============
nets across the seam at x = 190 um     778           1,286          not reported
gcell edges short of tracks            2,913         1,762          3
congestion markers                     3,780         4,705          3
violations after detailed route        not routed    not routed     0
=====================================  ============  =============  ============

What is left
------------

Three gcell edges stay over in the final global route, all in the last gcell row under
the notch's south edge, where the send ports of ``snd2`` and ``snd3`` stand on M7. The
router counts too few M7 tracks in the gcells that the notch cuts, and routes one step of
a few port wires sideways there. The route stage therefore accepts global congestion, and
the detailed route, which is the check, leaves no violation.
