ECO stage on the routed layouts
===============================

Both levels now run an ECO stage between ``route`` and ``finish``
(``flow/idp_part/eco.tcl``, ``flow/idp_top/eco.tcl``, procs in ``flow/lib/eco.tcl``).
It extracts the routed database and times it at both corners, in both modes: the top
through its four scenes, the partition with the scan ports left free as in ``repair``
and ``route``. An endpoint under the setup or hold margin of ``setup.tcl`` (10 ps at
both levels) counts as a violation, and so does every slew, capacitance or fanout
violation. Each class that has one is repaired, the cells that kept their master are
locked in place for legalization, the nets that changed or reach a new, resized or moved
cell lose their wires, and an incremental global route and detailed route wire them
again. The stage then extracts and times the layout again, and runs up to three such
rounds while something is left and a round changes something. Every line it prints
starts with ``ECO:``, and ``make`` shows them.

When nothing is under a margin or over a limit, the stage changes nothing and writes the
routed database as it read it. When a class is left after the last round, it prints a
line for each class and a summary, and the flow goes on::

    ECO: LEFT 4 capacitance violations
    ECO: left unfixed for sign-off to judge: capacitance

We chose to report rather than stop. The stage's extraction and timing are the flow's
own, and sign-off extracts and times every mode and corner on its own tools. On the
partition below, the flow read 5.2 ps of hold where sign-off had read 7.2 ps, so a stage
that stopped on its own figures would hold back layouts that sign-off passes, and the
views that show why. Router violations are the exception: a layout with shorts or
spacing faults is no use to anything downstream, so the stage fails on them, as
``route`` does.

Current layouts
---------------

The stage ran on the copies of the signed-off layouts. Because the router hooks
changed, ``make finish-idp_part`` rebuilt the partition from the floorplan; its routed
DEF came out identical to the signed-off one (same checksum), and the ECO stage found
seven hold endpoints under the margin at the fast corner::

    ECO: before, 0 endpoints under the setup margin of 10 ps (0 failing), 7 under the hold margin of 10 ps (0 failing)
    ECO: hold repair, 5 cells added, 2 resized, 0 removed
    ECO: 0 moved cells returned, 14 nets routed again, 0 router violations

The top's signed-off routed database, timed on the signed-off partition's views, had
two hold endpoints under the margin, which took 2 hold buffers and 4 rerouted nets.

==================================  ==============  ==============  ==============  ==============
extracted, flow timing              partition       partition       top             top
                                    before          after           before          after
==================================  ==============  ==============  ==============  ==============
setup, slow (func at the top)       +18.7 ps        +18.7 ps        +35.5 ps        +35.5 ps
hold, slow                          +24.9 ps        +24.9 ps        +28.2 ps        +28.2 ps
setup, fast                         +135.7 ps       +135.7 ps       +257.7 ps       +257.7 ps
hold, fast                          +5.2 ps         +10.1 ps        +8.7 ps         +10.5 ps
shift, slow setup / hold                                            +5356 / +28.2   +5356 / +28.2
shift, fast setup / hold                                            +5645 / +8.7    +5645 / +10.5
endpoints under a margin            7 hold          0               2 hold          0
slew, capacitance, fanout           0, 0, 0         0, 0, 0         0, 0, 0         0, 0, 0
router violations                   0               0               0               0
==================================  ==============  ==============  ==============  ==============

``slack,electrical`` of sign-off on the partition after ``finish`` (``--out
build/signoff_eco/idp_part``) passed with setup +23.3 ps and hold +10.0 ps, against
+23.3 and +7.2 ps in ``runs/idp_part_signoff_2.rst``.

The partition's five buffers changed its timing models, which the top's synthesis
reads, so ``make finish-idp_top`` rebuilt the top from synthesis. The new netlist has
21,451 cells against 20,979, and its route read -8.0 ps of setup once extracted. The ECO
stage fixed that in one round::

    ECO: before, 17 endpoints under the setup margin of 10 ps (6 failing), 0 under the hold margin of 10 ps (0 failing)
    ECO: setup repair, 0 cells added, 5 resized, 0 removed
    ECO: 0 moved cells returned, 9 nets routed again, 0 router violations
    ECO: after round 1, slow setup slack 13.0 ps, hold slack 35.4 ps

==================================  ==============  ==============
rebuilt top, extracted              before          after
==================================  ==============  ==============
setup, slow / fast                  -8.0 / +228.2   +13.0 / +234.6
hold, slow / fast                   +35.4 / +11.4   +35.4 / +11.4
shift setup, slow / fast            +5106 / +5524   +5106 / +5524
endpoints under the setup margin    17 (6 failing)  0
slew, capacitance, fanout           0, 0, 0         0, 0, 0
router violations                   0               0
==================================  ==============  ==============

``slack,electrical`` of sign-off on the rebuilt top (``--out
build/signoff_eco/idp_top``) passed with setup +15.6 ps and hold +9.9 ps, against +43.1
and +8.5 ps for the signed-off top in ``runs/idp_top_signoff_3.rst``. The setup loss
comes from the new netlist, not from the ECO, which gained 21 ps on it.

Both ``finish`` stages then ended clean, with 33,844 cells (4,906.7 um2) in the
partition and 37,153 (4,853.8 um2) in the top::

    ROUTING: 0 violations after fill

The stage took 9.0 s of wall time on the partition and 14.8 s on the top, with 8
threads and at most 0.95 and 1.9 GB. Run again on its own output it reported
``ECO: nothing to fix, the routed database is written unchanged`` in 3.6 and 7.4 s, and
the DEF and netlist it wrote had the same checksums as its input's.

Planted cases
-------------

``make eco-cases`` runs two cases on the routed partition. ``eco_repair`` gives the cells
of the 20 slowest paths their RVT twins and those of the 10 fastest their LVT twins (43
and 39 cells, footprints and pins unchanged) and sets a fanout limit of 60. The stage
must fix every class. It took three rounds, since a repair does not see the wires of the
nets it changes until the next extraction:

==================================  =================  ==============  ==============  ==============
                                    before             round 1         round 2         round 3
==================================  =================  ==============  ==============  ==============
setup, slow                         -51.9 ps           +8.4 ps         +7.2 ps         +10.6 ps
hold, fast                          -2.1 ps            +10.1 ps        +10.1 ps        +10.1 ps
under the setup margin (failing)    116 (68)           3 (0)           1 (0)           0
under the hold margin (failing)     44 (3)             0               0               0
fanout violations                   7                  0               0               0
cells added / resized               .                  52 / 37         0 / 4           0 / 1
nets routed again                   .                  198             11              8
==================================  =================  ==============  ==============  ==============

``eco_unfixable`` limits the input bus ``bc_valid`` to 0.01 fF, which no wire or buffer
meets. The stage must name the four violations that it leaves, and it stops after the
second round, which changed nothing. Both cases take about 12 s each.

Not run or not seen
-------------------

- Whole sign-off runs of either level, the GDS, flat timing and the other own
  scripts. Only ``slack,electrical`` ran, above.
- The stage extracts in the session that writes its database, although the Makefile
  extracts the final layout in a session of its own because extraction dropped the
  router's patches. On the routed partition, the DEF written after an extraction had the
  same checksum as the one written before it, so that did not happen here.
- The retry on a pin without access (DRT-1231) never ran. The router has no separate
  pin access step, and no ECO route here left a violation to retry on.
- Antennas are counted after every ECO route, but the kit's LEF has no antenna rules,
  so the count of 0 says nothing.
- ``make finish-idp_top`` does not rebuild the partition's typical model, which only
  sign-off reads. It was rebuilt by ``make abstract-idp_part`` before the top's sign-off
  run.
- The signed-off top was timed after its ECO in the stage only. Its rebuilt successor
  replaced it in ``build/`` before any sign-off run.
