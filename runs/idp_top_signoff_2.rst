Second sign-off of the top and the first IR maps
================================================

The second whole run of the top (``signoff run signoff/idp_top.toml --record``) came after
the fixes of ``runs/idp_top_signoff_1.rst``. Gate simulation, structure and levels now
passed, and with ``levels`` passed each partition instance drew its own run's 73.9 mW,
369 mW in all. It ended::

    SIGNOFF FAIL idp_top (not signed off): 27 passed; failed: ir, electrical

- ``electrical`` still found ``inv_tready`` meeting logic from the pin. The port
  buffering had buffered it, and timing-driven global placement took the buffer out
  again. The check of bare inputs now runs after placement and before the repair
  stage's legalization.
- ``ir`` failed with 4.18% on VDD and 4.21% on VSS against 1.6%.

First IR maps
-------------

``doc/images/ir/idp_top_vdd_first.png`` and ``idp_top_vss_first.png`` (drawn by
``scripts/ir_map.py``, blue for no drop to red for the worst, grey where there is no
cell) are the maps of this run, before any hot-spot work. Their hot spots and causes:

================================  ===========  =====================================================
place                             worst drop   cause
================================  ===========  =====================================================
centre lines of the partitions    29.5 mV      The analysis feeds a block's current into the middle
(x = 89.4 and 279.5 um)                        of each supply pin rectangle. The abstract gave each
                                               M6 strap as one rectangle the width of the partition,
                                               so 106 mA a partition entered the top's grid along one
                                               line, and the spines beside those lines dropped too.
inverse banks, south edge         22.2 mV      Each bank's 2 mW entered at its centre, ran along its
                                               M4 bars to the one core M5 strap of each net over it,
                                               and up 0.12 um M5 for up to 5.4 um to M6.
south edge rows, feed channel     8 to 9 mV    The first bump row stands at y = 25 um, so these rows
                                               are the farthest from any bump.
================================  ===========  =====================================================

The own check of the sum at each partition instance (``make ir-sum``) gave up to 5.78%
at 1.25 times virus power, against 3%.

Fixes and results
-----------------

Each fix was tried on the layout with ``signoff run ... --only power,ir`` in a folder of
its own before the next whole run.

=====================================================  ===========  ===========  ==============
change                                                 VDD          VSS          worst place
=====================================================  ===========  ===========  ==============
none (this run)                                        4.18%        4.21%        ``u_part0``
partition supply pins as 5.4 um segments (trial on     3.28%        2.87%        banks
this layout, abstract only)
that, M5 straps of the macros' own at 2.7 um, five     2.00%        1.87%        banks
source rows a bump
that, 0.216 um M5 and 0.288 um M6 macro straps at      1.40%        1.43%        banks
2.7 um joined to M7
=====================================================  ===========  ===========  ==============

The segments describe the same metal; they only let the analysis feed the partition's
current in along its straps, as the partition's own analysis draws it. Widening M8 and M9
to 2 um was tried and refused by the grid builder, since straps of that length need 1 um
of spacing at a 5 um pitch.
