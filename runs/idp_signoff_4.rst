Sign-off of both levels on the grid outline, with the ECO stage
==============================================================

Both levels were rebuilt at commit 023bf13 with the ECO stage of
``runs/idp_eco_stage_1.rst`` in the flow, the grid outline of
``runs/idp_part_outline_3.rst`` and the bench of ``runs/idp_mutants_2.rst``, then run
whole (``make signoff-idp_part``, then ``make signoff-idp_top``). The partition's run took
7.5 minutes and the top's 24 minutes::

    SIGNOFF PASS idp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS idp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ECO stage
---------

The flow's timing after routing had 10 partition endpoints and one top endpoint under
the 10 ps hold margin at FF, and nothing under the setup margin or over a slew,
capacitance or fanout limit. One round fixed them, with no router violation::

    idp_part  ECO: hold repair, 8 cells added, 3 resized, 0 removed
              ECO: 0 moved cells returned, 22 nets routed again, 0 router violations
    idp_top   ECO: hold repair, 1 cells added, 0 resized, 0 removed

The partition's sign-off hold went from +2.4 ps (the same layout without the stage,
``runs/idp_part_outline_3.rst``) to +7.3 ps.

Figures
-------

=====================================  =====================  =====================
figure                                 idp_part               idp_top
=====================================  =====================  =====================
setup, func, SS                        +22.2 ps               +45.1 ps
hold, func, FF                         +7.3 ps                +9.9 ps
power in the virus window              74.2 mW                370.1 mW with the four
                                                              partitions
IR drop, VDD / VSS (limit)             0.39% / 0.41% (0.8%)   1.34% / 1.51% (1.6%)
die area (goal)                        17,846 um2 (18,500)    162,445 um2 bounding
                                                              box (168,000)
utilization, routed                    52.1%                  51.0% of the top's rows
cells, sign-off's count                27,128                 21,415 (129,927 over
                                                              both levels)
coverage, lines / branches             100% / 99.5%           100% / 99.3%
mutants, all / control                 30 of 30 / 20 of 20    30 of 30 / 20 of 20
router violations, shorts, opens       0, 0, 0                0, 0, 0
global route                           0 edges over           2 edges over, under the
                                                              notch's south edge
=====================================  =====================  =====================

Worst paths:

- Partition setup: ``snd_tready`` to ``u_drain.tlast_sent[2]``, the send stream's
  input budget through the drain's grant logic.
- Partition hold: ``bc_valid[2]`` to ``u_capture.lane_valid[2]``, an input port, whose
  budget sign-off counts from the earliest port register's clock.
- Top setup: ``inv_tready`` to ``u_inverse.inv_tkeep[19]``, the inverse stream's ready
  fanning out to its 289 output registers.
- Top hold: ``u_scatter.nw_id[218]`` to the scan input of ``u_scatter.nw_id[168]``, a chain hop between two
  launch registers.

Own scripts on these layouts, all passing:

- ``make flat-timing``: func setup +34.6 ps and hold +10.1 ps across the hierarchy;
  skew of ``clk`` 50.0 ps through the hierarchy (limit 100) and at most 47.6 ps within
  a partition (limit 80) at SS. With the 5% derates the spreads are 98.3 ps and 96.1 ps.
- ``make ir-sum``: at most 0.96% VDD and 1.09% VSS at a partition instance at 1.25
  times virus power, and 1.66% and 1.89% for the top alone, against 3%.
- ``make routed-targets-idp_part``, ``routed-targets-idp_top``: met, 52.1% in the
  routed partition, partition edges on the grid.
- ``make vt-share``: 0% SLVT at both levels. ``make scan-shift``: 8 partition and 40
  top chains. ``make four-state``: passes on RTL and both netlists.
- ``make bist-netlist``: BIST of all 38 macros passes on both levels' netlists, and the
  fault list raises and tells apart all 38 fail bits.
- ``make virus-check``: every one of the 241 clock gates open, each of the 16 owners
  448 IDs, 3.92 IDs a cycle. ``make power-virus``: 369.4 mW, 0.2% under sign-off:

=======================  ========  =========  =========  ========  ========  =========
block                    cells mW  macros mW  access mW  total mW  x1.25 mW  on macros
=======================  ========  =========  =========  ========  ========  =========
idp_top own                  21.3       27.9       24.0      73.1      91.4        71%
u_part0                      16.6       33.4       24.0      74.0      92.5        78%
u_part1 to u_part3           16.7       33.4       24.0      74.1      92.6        78%
idp_top with partitions      87.8      161.6      120.0     369.4     461.7        76%
=======================  ========  =========  =========  ========  ========  =========

- Every planted case of the own scripts and the flow checks was caught.

Margin
------

The partition's port hold is the thinnest figure. The flow's repair and ECO work from
the mean clock arrival at the port registers, and sign-off from the earliest, so the
10 ps margin arrives as 7.3 ps. Timing the ports as sign-off does inside the ECO stage
would give the margin back. The top's setup is bound by ``inv_tready``'s fanout, which a
registered copy of the ready for each group of output registers would relieve, at the
cost of an RTL change that no report yet asks for.
