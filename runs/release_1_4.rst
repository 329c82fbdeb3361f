Release 1.4
===========

Release 1.4 is commit f5062f1. It holds two grades of the same design, revision
0x1D90_0002 with queue depth 8 and 38 macros:

- the 1.0 GHz grade (``idp_part``, ``idp_top``), release 1.3's layouts rebuilt byte for
  byte;
- the 1.2 GHz grade (``idp_part_1g2``, ``idp_top_1g2``), the same RTL laid out again at
  a 0.833 ns core clock on the 1.0 GHz grade's outlines, pins and bumps, with every
  macro clocked ahead of the registers that its read data feeds (the plan, Speed grade
  1.2 GHz, ``runs/idp_1g2_layouts.rst`` and ``runs/idp_1g2_macro_clocks.rst``).

The 1.0 GHz grade is signed off. The 1.2 GHz grade is not: its sign-off ends OPEN at both
levels on the locked testbench's dedup run, which stops at a 0.833 ns clock with "the
traffic ended before the last write" (``tb/pending``). Every other check of sign-off and
every own script passes on it.

Runs
----

The release was first run at commit 3bb998e, on another machine, in a new clone beside
the locked limits with an empty build folder: ``make signoff``, ``signoff run
--release`` at both levels and ``make handoff`` for the 1.0 GHz grade, and the same for
the 1.2 GHz grade with the layouts of ``runs/idp_1g2_layouts.rst``. The grade then
clocked its macros ahead of their registers (commit b82a6d1), which changed both of its
layouts, and its figures were recorded again (f5062f1).

The grade's runs were repeated at f5062f1 on 2026-12-24, in a new clone beside the
locked limits with an empty build folder: ``make signoff-1g2``, ``signoff run
--release`` at both of its levels (each with its own ``--out``, so that the sign-off
reports of ``make signoff-1g2`` stayed in place), and ``make GRADE=1g2 handoff``.
``make signoff-1g2`` builds the 1.0 GHz grade's partition and top, base and metal ECO,
for its drop-in check, and they came out byte for byte as released. Between 3bb998e and
f5062f1 no input of a 1.0 GHz stage changed: the grade's clock tree stage runs a script
of its own, and the stamps of every 1.0 GHz stage list the same files and settings, so
the 1.0 GHz grade's runs at 3bb998e stand for f5062f1.

The layouts (sha256, first 12 digits):

=======================================  ==============  ==============  ==============
file                                     release 1.3     3bb998e         f5062f1
=======================================  ==============  ==============  ==============
partition ``finish.def``                 dd0f840c0b1b    dd0f840c0b1b    dd0f840c0b1b
partition ``finish.gds``                 75a11aa395a5    75a11aa395a5    75a11aa395a5
partition ``finish.v``                   b174ae7349c9    b174ae7349c9    b174ae7349c9
top base ``finish.def``                  7372a7c861b3    7372a7c861b3    7372a7c861b3
top base ``finish.v``                    18bc0bce2c45    18bc0bce2c45    18bc0bce2c45
top ``metal_eco.def``                    96ed2312eb0a    96ed2312eb0a    96ed2312eb0a
top ``metal_eco.v``                      14c5c7b03ff5    14c5c7b03ff5    14c5c7b03ff5
top ``metal_eco.gds``                    8b1cf958b67d    8b1cf958b67d    8b1cf958b67d
1.2 GHz partition ``finish.def``                         0106ee475005    937708d0dc46
1.2 GHz partition ``finish.gds``                         667c46f1937d    8d92d63a29df
1.2 GHz partition ``finish.v``                           e2f52eadad9d    acfa7aa43d74
1.2 GHz top ``finish.def``                               d9108b0bb31b    9a878e57711e
1.2 GHz top ``finish.v``                                 27026b1ed65c    83aa8da8f2c1
1.2 GHz top ``finish.gds``                               875b56bb3daf    9e98450b10da
=======================================  ==============  ==============  ==============

The working checkout built the same grade layouts from b82a6d1's scripts.

At 3bb998e ``make signoff`` passed whole in 61 minutes, with ``record`` comparing both
levels with ``runs/signoff.csv``::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 31 passed; not applicable: antenna, rebuilt, faults
    29 passed, 0 failed

At f5062f1 ``make signoff-1g2`` ran in 41 minutes, and each of its 20 steps passed: both
sign-off runs (which end OPEN, as below), the own scripts, the drop-in check and the
macro clock check, each with its planted case::

    SIGNOFF OPEN idp_part_1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN idp_top_1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
    20 passed, 0 failed

``record`` passed at both levels of the grade (19 and 22 items).

After the grade's runs the same clone ran ``make signoff`` for the 1.0 GHz grade at
f5062f1 as well. It passed whole in 42 minutes, on layouts and GDS files byte for byte
as released::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 31 passed; not applicable: antenna, rebuilt, faults
    29 passed, 0 failed

Release runs
------------

At 3bb998e ``signoff run --release`` ran at all four configurations. Its first run of
the 1.0 GHz top was killed by the kernel for want of memory after 32 minutes, while the
grade's sign-off and its top flow ran beside it, and was run again alone::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 31 passed; not applicable: antenna, rebuilt, faults

The 1.0 GHz runs took 12 and 42 minutes. ``lock`` and ``record`` passed at both levels
(19 and 20 figures), and at the top ``frozen`` (10 of 10 items), ``equiv``, ``rtl`` and
the goals (7 of 7) passed, as in release 1.3. The grade's release runs at 3bb998e, on
its earlier layouts, ended as those below.

At f5062f1 the grade's two release runs took 10 and 25 minutes, beside ``make GRADE=1g2
handoff``::

    SIGNOFF FAIL idp_part_1g2 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL idp_top_1g2 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults

``--release`` admits nothing open, so at the grade the items that ``tb/pending`` lists
fail: the dedup run on the RTL and on both netlists, and coverage and mutants, which
need it::

    FAIL  bench        14 of 15 items passed
            fail run/test=dedup: %Error: idp_tb.sv:569: Assertion failed in idp_tb.fail: 11498.170 ns: bench: COUNT_CLEAR 00000005 in traffic, shift 0, the traffic ended before the last write

and at the top ``levels``, since the partition's run is not a pass. Every other item
passed at both levels of the grade, among them ``lock``, ``record`` (19 and 22 figures),
``equiv``, the goals (5 of 5 at the top, ``pass_ns`` 221.6 and ``one_owner_ns`` 853.0),
``slack``, ``clocks``, ``ir``, ``drc`` and ``lvs``. This miss stands until the testbench
may change.

Figures
-------

=====================================  ===========================  ===========================
figure                                 1.2 GHz grade                1.0 GHz grade (release 1.3)
=====================================  ===========================  ===========================
``clk`` period in ``func``             0.833 ns                     1.0 ns
setup at SS, partition / top           +30.3 / +26.1 ps             +34.5 / +55.2 ps
hold at FF, partition / top            +7.2 / +10.2 ps              +8.3 / +6.9 ps
flat timing, func, SS setup / FF hold  +16.6 / +10.1 ps             +47.1 / +10.1 ps
skew of ``clk`` at SS, partition       52.3 ps (86.9 with derates)  46.0 ps (93.7)
skew of ``clk`` at SS, hierarchy       56.7 ps (91.0 with derates)  61.3 ps (109.0)
mean arrival of ``clk`` at SS          166 ps partition, 342 top    209, 473 ps
SLVT share, partition / top            11.0% / 12.6%                0% / 0%
power, virus window, top with          441.9 mW (88.4 mW a          371.3 mW (74.3 mW)
partitions                             partition)
IR at virus power, partition           0.47% VDD, 0.49% VSS         0.39%, 0.41%
IR at virus power, top                 1.56% VDD, 1.77% VSS         1.34%, 1.52%
IR, both levels at 1.25x, worst        1.17% VDD, 1.29% VSS         0.99%, 1.09%
instance
IR, top alone at 1.25x                 1.96% VDD, 2.21% VSS         1.68%, 1.90%
``pass_cycles``, ``_ns``               266, 221.6 ns                266, 266 ns
``one_owner_cycles``, ``_ns``          1,024, 853.0 ns              1,024, 1,024 ns
utilization, partition                 52.0% routed, 51.7%          52.1%, 51.7%
                                       without spares
cells, synthesized                     27,244 partition, 22,265     27,153, 21,449
                                       top
cell area, placed                      4,916 um2 partition, 4,765   4,931, 4,894 um2
                                       top
spare groups, farthest cell            36 and 19.1 um partition,    35 and 18.8 um, 102 and
                                       130 and 17.9 um top          19.1 um
scan chains                            8 partition, 40 top          8, 40
macro clock lead over read registers   +8.1 to +19.6 ps partition,  up to -6.7 ps at the top
                                       +10.0 to +18.8 ps top
coverage, mutants                      not run (dedup run stops)    pass
=====================================  ===========================  ===========================

Own scripts, all passing in the grade's run at f5062f1: ``routed-targets`` at both levels,
``vt-share``, ``scan-shift`` (8 and 40 chains), ``four-state``, ``bist-netlist`` (38 of
38 macros on the final netlists, with the fault list), ``flat-timing``, ``ir-sum``,
``virus-check`` (241 of 241 clock gates open, 1,830 cycles of 0.833 ns),
``power-virus`` (440.9 mW), ``notch-access`` (604 pins, 0 violations), ``spare-table``,
``bench-netlist-idp_top_1g2`` (the dedup run at 1.0 ns on the grade's netlists, with the
COUNT_CLEAR and ID checks) and ``dropin`` (1,322 pins and 9,120 supply shapes equal to
release 1.3's) and ``macro-clocks`` at both levels (8 and 6 read clock pins, each
ahead of its registers), whose planted cases (one pin moved by a track, the 1.0 GHz top
with its lagging staging SRAMs) were caught.

Hand-off
--------

At 3bb998e ``make handoff`` ran in the clone in 31 minutes and passed every check. It
ran during the 1.0 GHz top's first release run, so its figures table found no sign-off
report for the top, since a run empties its folder; run again after the second release
run, in under a minute with every view up to date, it named the top's PASS.

At f5062f1 ``make GRADE=1g2 handoff`` wrote the grade's 34 views into
``build/handoff_1g2/`` in 32 minutes and passed every check (exit 0). Its table names the
grade's sign-off as OPEN, from the reports of ``make signoff-1g2``, since the release
runs wrote to folders of their own. ``git status`` in the clone was empty after all the
runs.

==========================================  ==========================  ==========================
check (1.2 GHz grade)                       idp_part_1g2                idp_top_1g2
==========================================  ==========================  ==========================
hand-off SDC, port paths against sign-off   1,698 to 1,755 a mode and   2,890 to 3,819 a mode and
(both modes, SS TT FF)                      corner, all within 1 ps     corner, all within 1 ps
models, most optimistic arc (limit 2 ps)    0.28 ps SS, 0.08 TT,        1.09 ps SS, 0.52 TT,
                                            0.11 FF                     0.33 FF
models, arcs a corner                       2,608                       4,956
hand-off SPEF                               34,547 nets, 39.84 pF       37,341 nets, 95.31 pF
notch access                                                            604 pins, 0 violations
mean arrival of ``clk``                     166 ps SS, 124 TT, 100 FF   342 ps SS, 261 TT, 214 FF
mean arrival of ``pclk``                                                104 ps SS, 78 TT, 63 FF
==========================================  ==========================  ==========================

The 1.0 GHz grade's hand-off gave the figures of release 1.3 (at most 0.26 ps optimistic
in the partition and 0.82 ps at the top, at SS). The grade's top has its most optimistic
arc at an APB output, as the 1.0 GHz top does::

    MODELS: idp_top_1g2 ss clock_to_output_max, 1786 arcs, against the netlist -1.09 to +4.74 ps, worst at apb_pslverr fall
    MODELS: pass idp_top_1g2 ss, 4956 arcs, none optimistic by more than 2 ps

The grade's timing models, SDC and SPEF are its own and do not serve the 1.0 GHz grade
(``doc/integration.rst``, Speed grade 1.2 GHz).

Not checked
-----------

The 1.2 GHz grade has no coverage or mutant result, since both need the dedup run to
pass at 0.833 ns; the same RTL and bench pass both at 1.0 ns. The kit has no LVS deck
and no antenna rules, and the DRC deck ran on a sample of windows. The SRAMs' views are
typical only, so their timing, power and IR are estimates. Skew is judged without the
5% derates. At f5062f1 the 1.0 GHz grade's release runs and hand-off were not run again:
they stand from 3bb998e, whose 1.0 GHz stage inputs are the same, and ``make signoff``
passed on the same layouts at f5062f1.
