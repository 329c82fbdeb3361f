Release 1.0
===========

Release 1.0 is the design of commit b6d78b4. Its layout inputs are those of commit
73786ea, from which the clean run below rebuilt both levels; the commits between them
change only documents, run records and the hand-off's file names.

Clean checkout
--------------

``make signoff`` ran in a new clone of commit 73786ea with an empty build folder. It
synthesized and laid out both levels, the ECO stage included, signed both off and ran
every own script and planted case, in 46 minutes::

    SIGNOFF PASS idp_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS idp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    21 passed, 0 failed

The clone stood where the locked limits are out of reach, so ``lock`` was not applicable
there. The rebuilt layouts are byte for byte those of the working build
(``finish.def`` ``f7bc162cf67d`` for the partition and ``57eaa8db3bfc`` for the top,
and the same GDS, netlists and abstract), which ``runs/idp_signoff_4.rst`` signed off.

Release runs
------------

``signoff run signoff/idp_part.toml --release`` and then the same for the top ran in
the working checkout at commit b6d78b4, where the lock is compared, on those layouts::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 8 and 24 minutes. ``make handoff`` then wrote all 26 views of both levels
with their manifest at commit b6d78b4 (56 seconds)::

    handoff: 26 views in build/handoff, manifest build/handoff/MANIFEST.rst

Figures
-------

=====================================  =====================  ========================
figure                                 idp_part               idp_top
=====================================  =====================  ========================
setup, SS / hold, FF                   +22.2 / +7.3 ps        +45.1 / +9.9 ps
flat timing, func                      setup +34.6 ps, hold +10.1 ps across the hierarchy
skew of ``clk`` at SS                  47.6 ps (limit 80)     50.0 ps through the
                                                              hierarchy (limit 100)
power, virus window                    74.2 mW                370.1 mW
IR, virus / both levels at 1.25x       0.41%                  1.51% / 1.09%
die area                               17,846 um2             162,445 um2 bounding box
utilization, routed                    52.1%                  51.0% of the top's rows
cells                                  27,128                 21,415 (129,927 in all)
=====================================  =====================  ========================

Not checked: the kit has no LVS deck and no antenna rules, the DRC deck ran on a sample
of windows, and the SRAMs' views are typical only, so their timing, power and IR are
estimates. Skew is judged without the 5% derates (``doc/plan.rst``).
