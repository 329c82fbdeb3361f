Partition port hold: the ECO's reference register
==================================================

The ECO stage of release 1.1 left the partition with +10.1 ps of hold at the fast corner,
which is the flow's 10 ps margin. Sign-off read +7.3 ps on the same layout, at
``bc_valid[2]`` to ``u_capture.lane_valid[2]``. The port registers bind hold at this
level, so the margin was meant to reach sign-off whole.

Cause
-----

The partition's SDC counts every port budget from the register whose clock arrives
nearest the mean (``at_mean_arrival`` of sign-off's budget script). A ``-min`` input
delay starts at that register's early clock arrival, so a reference that is clocked late
makes every input look later and its hold better.

Sign-off reads its SPEF before the SDC, in one session a corner. At FF it took
``u_drain.half[13]$_DFFE_PP_/CLK``, which sits on the FF mean (116.03 against 116.04 ps
on sign-off's extraction).

The flow reads the SDC when the stage opens the routed database, with the slow and the
fast corner loaded and no parasitics yet. The script then ranks each register by the
worse of its two distances from the corners' means, all on unwired arrivals. It took
``u_capture.lane_id[103]$_DFF_P_/CLK``, within 0.04 ps of both means without wires.
Once the ECO had read its extraction, that register was clocked 2.28 ps after the fast
mean (118.47 against 116.19 ps), and the reference stayed for the whole stage.

The extraction adds a little. The router extracts with its own rules, which leave the
vias out and read more wire capacitance than sign-off's (``tools/README.rst``). With
sign-off's SPEF read into the same flow session and the old reference, the worst port
hold was 9.56 ps instead of 10.10 ps, most of it through the reference's own clock path.
The 2.28 ps and the 0.54 ps together account for the 2.8 ps between the two figures.

Fix
---

After each of its extractions the ECO stage now writes the session's constraints and
sets every port delay that has a reference pin again (``eco_port_references`` in
``flow/lib/eco.tcl``). The ``-max`` delays count from the register nearest the mean at
the slow corner and the ``-min`` delays from the one nearest the mean at the fast
corner, both on the extraction just read and measured by the budget script's own procs.
Each bound is then judged as sign-off judges it at the corner where it binds. Hold at
the slow corner and setup at the fast one count from the other corner's register, which
on the rerun layout is clocked 0.03 ps and 1.13 ps off their means, against 25 and
136 ps of slack. No margin changed.

On the release layout, before any repair, this moved the flow's figures onto sign-off's::

    ECO: clk -max port budgets count from u_drain.out_beat[45]$_DFFE_PP_/CLK, 0.00 ps off the mean at slow
    ECO: clk -min port budgets count from g_engine[1].u_engine.bitmap[207]$_DFFE_PP_/CLK, 0.00 ps off the mean at fast

=======================================  ==============  ==============  ==========
release 1.1 layout, worst port path      flow, old       flow, new       sign-off
=======================================  ==============  ==============  ==========
hold at the fast corner (FF)             +10.10 ps       +7.37 ps        +7.27 ps
setup at the slow corner (SS)            +21.54 ps       +22.38 ps       +22.19 ps
=======================================  ==============  ==============  ==========

Rerun
-----

``make THREADS=4 views-idp_part`` redid the ECO stage, fill, parasitics, abstract, GDS
and picture. With the new references the ECO found 73 hold endpoints under the margin
(worst +0.3 ps), where the old ones had shown 10 (worst +3.0 ps), and fixed them in two
rounds::

    ECO: hold repair, 19 cells added, 61 resized, 0 removed
    ECO: 7 moved cells returned, 160 nets routed again, 0 router violations
    ECO: hold repair, 1 cells added, 2 resized, 0 removed
    ECO: after round 2, fast setup slack 136.4 ps, hold slack 10.1 ps
    ECO: every class fixed

We then ran sign-off's slack group on the new layout (``signoff run signoff/idp_part.toml
--only slack --out build/signoff_try/part_slack``, 96 s, 36 of 36 items passed). The
"before" column is the release run (``build/signoff/idp_part``), whose flow figures
are the release's ECO log.

====================================  ==========================  ==========================
figure                                release 1.1                 this change
====================================  ==========================  ==========================
flow, worst port hold, fast           +10.1 ps                    +10.1 ps
                                      ``bc_valid[2]``             ``bc_id[168]``
sign-off, worst hold, FF              +7.3 ps                     +9.5 ps
                                      ``bc_valid[2]``             ``scan_in[5]`` to
                                                                  ``u_capture.batch_count[34]``
flow minus sign-off                   2.8 ps                      0.7 ps
flow, setup, slow                     +21.5 ps                    +21.6 ps
sign-off, setup, SS                   +22.2 ps                    +21.3 ps
sign-off, hold, SS and TT             +26.0, +13.6 ps             +26.0, +18.7 ps
ECO, cells added and resized          8 and 3                     20 and 63
cell area after the ECO               4,932.2 um2                 4,934.8 um2
====================================  ==========================  ==========================

The flow's worst port hold and sign-off's now agree within 0.7 ps. Sign-off's worst
port path is not the flow's. The flow reads +10.60 ps on ``scan_in[5]`` to
``u_capture.batch_count[34]``, and +10.00 ps with sign-off's SPEF in the flow's session,
so about 0.6 ps of the rest is the router's extraction and 0.5 ps the timer, which here
holds both corners in one session.

Open
----

- Sign-off sees +9.5 ps at the ports, not the 10 ps that the margin is meant to give.
  The remainder is the router's extraction and its two-corner session, which this
  change does not touch. Setting the kit's via resistances on the cut layers before the
  ECO's extraction changed nothing in the router's SPEF, as ``tools/README.rst`` notes.
- The top was not rebuilt on the new partition. The ECO stage's library is shared, so the
  top's ``eco`` and ``patch`` stages will run again, and its port references are
  unchanged, since only the partition's script calls the new proc.
- Only the slack group was run on the new partition, not a whole sign-off.
