Verdict return: workload rate and the vd_ready path
===================================================

The workload run failed on the RTL, and with it the partition's bench, gate simulation,
power and IR checks::

    workload: batches completed up to 385 cycles apart, the bound is 300

Cause
-----

A verdict slot holds up to three results: the output register and two holding entries.
A result went straight to the output register only when the register was empty. When a
result arrived in the cycle in which the top took the previous one (``vd_ready`` high),
it went to a holding entry, and the output register was empty for the next cycle. At
full rate every lane lost about one cycle in four, and the window at the top stalled the
scatter.

First fix and its cost
----------------------

Loading the output register from an arrival whenever it empties restored the rate
(``pass_cycles`` 266), but put ``vd_ready`` in front of the holding entries' write
selects. The placed partition then missed setup on that input::

    Startpoint: vd_ready[2] (input port clocked by clk)
    Endpoint: u_verdict.g_lane[2].hold[1][14]$_DFFE_PP_
                            600.00  600.00 ^ input external delay
    ...                     (twelve cells)
                                    -32.30   slack (VIOLATED)

The interface note promises that every partition input meets at most a buffer tree and
one enable before its flip-flop, since the top's wires take most of the cycle.

Fix
---

When the output register is full, every arrival is written to a holding entry, whatever
``vd_ready`` does. If the top takes the output in that cycle and nothing older is held,
the output register loads the first arrival directly and the read pointer skips its
holding entry. ``vd_ready`` now reaches only the pointers, the count and the output
register's enable.

=====================================  ==========  ==========  ==========
figure                                 before      first fix   final fix
=====================================  ==========  ==========  ==========
``pass_cycles`` (workload run)         385         266         266
setup at detailed placement, ps        +49.6       -32.3       +42.0
worst path                             internal    ``vd_ready``  internal
=====================================  ==========  ==========  ==========

The placement figures come from ``build/idp_part/reports/detail_place.timing``: the
first from the placement of ``runs/idp_part_signoff_1.rst``, the others from this change's
two builds. All twelve bench runs pass in Verilator and the simulator with the final fix.
