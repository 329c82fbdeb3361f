Release 1.1
===========

Release 1.1 is the design of commit 4aae94b. It is release 1.0 (commit b6d78b4,
``runs/release_1.rst``) with the scan output gates added by the patch stage on the
released routed top (``runs/idp_top_patch_1.rst``), the self-contained hand-off
constraints and the hand-off models from the hand-off extraction
(``runs/handoff_3.rst``), the partition's IR hot-spot table (``doc/ir.rst``), and
``make ir-sum`` counting from the 0.7 V supply. Its layout inputs are those of commit
f7466ca, from which the clean run below rebuilt both levels. The commits after it change
only documents and run records.

Clean checkout
--------------

``make signoff`` ran in a new clone of commit f7466ca with an empty build folder, placed
beside the locked limits so that ``lock`` ran at both levels. It synthesized and laid out
both levels, the ECO and patch stages included, signed both off and ran every own
script and planted case, in 50 minutes::

    SIGNOFF PASS idp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS idp_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    23 passed, 0 failed

``lock`` passed at both levels. The top's ``frozen`` check compared its final layout
with the patch stage's start, ``build/idp_top/eco.def``::

    pass placement: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    figures: cells_added=40 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=87

and its goals held those figures (40 cells added, none removed, moved or resized).

Layouts
-------

The start of the patch is release 1.0's routed and repaired top before fill. A build of
commit d9352ef (release 1.0's layout inputs) from an empty folder in the same session
gave the same ``eco.def`` and, through the 1.0 ``finish`` stage, 1.0's top
``finish.def`` ``57eaa8db3bfc``. The clean run rebuilt that start byte for byte. The
partition is release 1.0's, byte for byte in every view that the top and the hand-off
read.

=======================================  ==============  ==============
file (sha256, first 12 digits)           release 1.0     release 1.1
=======================================  ==============  ==============
top, patch start ``eco.def``             b2a006781f21    b2a006781f21
top ``finish.def``                       57eaa8db3bfc    0a08f41aefd5
top ``finish.gds``                                       7e505ea560da
top ``finish.v``                                         918ec5ebd24d
partition ``finish.def``                 f7bc162cf67d    f7bc162cf67d
partition ``finish.gds``                 bc2e56c4ca60    bc2e56c4ca60
partition ``finish.v``                   44f5530588ca    44f5530588ca
partition ``abstract/idp_part.lef``      9105386f2804    9105386f2804
partition ``abstract/idp_part_ss.lib``   d308c5e778bd    d308c5e778bd
partition ``abstract/idp_part_tt.lib``                   d48a32f03277
partition ``abstract/idp_part_ff.lib``   2433d1d579b6    2433d1d579b6
=======================================  ==============  ==============

The 1.0 column comes from the build of commit d9352ef in this session, which did not
make the partition's typical model, and its two ``finish.def`` figures are those of
``runs/release_1.rst``.

Release runs
------------

``signoff run signoff/idp_part.toml --release`` and then the same for the top ran in the
clean clone at commit f7466ca, right after ``make signoff``, on those layouts and with
the figures that ``make signoff`` had recorded in ``runs/signoff.csv``::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 31 passed; not applicable: antenna, rebuilt, faults

They took 8 and 24 minutes. ``lock`` and ``record`` passed at both levels, and the top's
``frozen`` and goals passed as above.

Figures
-------

Sign-off figures of the clean run, with release 1.0's where they differ.

=====================================  =====================  ===============================
figure                                 idp_part               idp_top
=====================================  =====================  ===============================
setup, SS / hold, FF                   +22.2 / +7.3 ps        +43.5 / +9.9 ps (1.0: +45.1 /
                                                              +9.9 ps)
flat timing, func, SS setup / FF hold  across the hierarchy   +35.5 / +10.1 ps (1.0: +34.6 /
                                                              +10.1 ps)
skew of ``clk`` at SS                  47.6 ps (limit 80)     50.0 ps through the hierarchy
                                                              (limit 100)
power, virus window                    74.2 mW                370.1 mW
IR, virus / both levels at 1.25x       0.41%                  1.51% / 1.09%
die area                               17,846 um2             162,445 um2 bounding box
cells, synthesized                     27,153                 21,425, and the patch's 40
cell area, placed                      4,932.2 um2            4,770.2 um2 (1.0: 4,766.7)
timed endpoints                        22,974                 27,574 (1.0: 27,614)
hand-off SPEF                          35,209 nets, 39.99 pF  37,834 nets, 90.15 pF (1.0:
                                                              37,794, 90.09 pF)
=====================================  =====================  ===============================

The top's setup and the flat timing moved by 1.6 ps and 0.9 ps although no cell of the
start moved. Sign-off's port budgets count from the register whose clock arrival is
nearest the mean, and with the patched netlist that register changed
(``runs/idp_top_patch_1.rst``). The worst path is the same. The 40 endpoints fewer are
the ``scan_out`` ports, constant in functional mode now.

Shift paths into ``scan_out``, from ``make scan-out-timing-idp_top`` on the flow's
extraction: setup at SS +7389.6 ps before the patch and +7369.9 ps after it, hold at SS
+165.7 and +198.1 ps, hold at FF +79.7 and +89.1 ps. In functional mode 40 paths reached
``scan_out`` before and none after.

Hand-off
--------

``make handoff`` then ran in the same clone and wrote all 34 views of both levels with
their manifest, in 30 minutes, of which 17 were the two sign-off timing runs that the
SDC check compares with::

    handoff: 34 views in build/handoff, manifest build/handoff/MANIFEST.rst

Its figures table names the commit as ``f7466ca-dirty``, since the clean run had
written its figures into ``runs/signoff.csv`` (committed after it). Both checks passed
on the patched top and the unchanged partition:

==========================================  ==========================  ==========================
check                                       idp_part                    idp_top
==========================================  ==========================  ==========================
hand-off SDC, port paths against sign-off   1,744 to 1,758 a mode and   2,829 to 3,694 a mode and
(worst difference, both modes, SS TT FF)    corner, 0.00 ps             corner, 0.01 ps
models, most optimistic arc (limit 2 ps)    0.30 ps, SS latest output   1.16 ps, SS latest output
models, arcs a corner                       2,608                       4,956
==========================================  ==========================  ==========================

The top's model has 160 arcs fewer than in ``runs/handoff_3.rst`` (4,956 against
5,116), the earliest and latest clock to output of the 40 ``scan_out`` ports at both
edges. Those ports are constant in functional mode, for which the models are written. The
IR maps and power rows of the hand-off come from the release runs above.


Not checked: the kit has no LVS deck and no antenna rules, the DRC deck ran on a sample
of windows, and the SRAMs' views are typical only, so their timing, power and IR are
estimates. Skew is judged without the 5% derates (``doc/plan.rst``). Sign-off compares
only ``scan_out[7:0]`` with the RTL, and the other 32 ports rest on the four-state
check.
