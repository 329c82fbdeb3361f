Release 1.5
===========

Release 1.5 is commit e81547d. It holds both grades of revision 0x1D90_0002 with the
mends of ``runs/idp_reset_mends.rst``: the top's logic released in the same cycle as
the partitions', ``apb_pready`` low in an APB reset, the APB bridge serving an access
that it had not started before an APB reset, and the send streams' ``tkeep[7:0]``
timed at the top. The partition's RTL and layouts are release 1.4's, rebuilt byte for
byte. The top of each grade is laid out again from the mended RTL, on the released
outline, pins and bumps.

The 1.0 GHz grade is signed off. The 1.2 GHz grade is not: its sign-off ends OPEN on the
bench's dedup run at 0.833 ns, as in release 1.4 (``tb/pending``), and on ``levels`` at
the top, which follows the partition's OPEN.

Runs
----

Each grade ran in a clone of its own beside the locked limits, from an empty build
folder, on 2026-12-25:

- ``make signoff`` at commit 7a8ef23. The commits after it up to the release change
  only documents, the 1.2 GHz grade's recorded figures and the hand-off model check
  (``scripts/check_handoff_models.tcl``), which ``make signoff`` does not run. The clone
  was then moved to the release commit, where ``make handoff`` ran on the same build.
- ``make signoff-1g2`` at commit 5f33d21, which differs from the release only in
  documents. It builds the 1.0 GHz top as well, for the drop-in check.
- ``make GRADE=1g2 handoff`` ran in the working checkout at the release's scripts, on
  layouts whose checksums equal the clone's.

At 7a8ef23 ``make signoff`` passed all 27 steps in 72 minutes, beside the grade's
records in the working checkout::

    SIGNOFF PASS idp_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS idp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    27 passed, 0 failed

``record`` compared every figure with ``runs/signoff.csv`` at both levels. Release 1.4's
row of release 1.3's top (``frozen`` and its goals) is gone with the metal ECO. The
layouts and netlists equal those of the working checkout byte for byte. In the same
clone, moved to e81547d, ``signoff run --release`` of the partition gave SIGNOFF PASS,
and ``make handoff`` passed every check and wrote 34 views, with a figures table equal
to the working checkout's.

At 5f33d21 ``make signoff-1g2`` ran its 20 steps in 59 minutes, beside the 1.0 GHz
clone's hand-off and release runs and the grade's hand-off in the working checkout. 18
passed. The top's sign-off was killed by the kernel for want of memory after 31
minutes, and ``ir-sum``, which reads its voltages, failed with it::

    make[2]: *** [flow/idp_top/top.mk:144: signoff-idp_top_1g2] Killed
    IR: build/signoff/idp_top_1g2/ir/VSS.voltage.csv is missing

The 1.0 GHz top's release run was stopped to free memory, and both steps were run again
in the same clone with little else on the machine::

    SIGNOFF OPEN idp_part_1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN idp_top_1g2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults
    IR PASS

``record`` passed at both levels of the grade (19 and 22 figures). Every other step
passed in the first run: the own scripts, ``dropin`` (1,322 pins and 9,120 supply shapes
equal to release 1.3's) with its planted case, and ``macro-clocks`` at both levels (every
read clock pin ahead of its registers) with the 1.0 GHz top as its planted case.
``make GRADE=1g2 handoff`` passed every check in the working checkout and wrote 34
views.

The layouts (sha256, first 12 digits):

=======================================  ==============  ==============
file                                     release 1.4     release 1.5
=======================================  ==============  ==============
partition ``finish.def``                 dd0f840c0b1b    dd0f840c0b1b
partition ``finish.gds``                 75a11aa395a5    75a11aa395a5
partition ``finish.v``                   b174ae7349c9    b174ae7349c9
top ``finish.def``                       96ed2312eb0a    6b7c6b6c845a
top ``finish.gds``                       8b1cf958b67d    c429ac97e2d0
top ``finish.v``                         14c5c7b03ff5    d63582c77596
1.2 GHz partition ``finish.def``         937708d0dc46    937708d0dc46
1.2 GHz partition ``finish.gds``         8d92d63a29df    8d92d63a29df
1.2 GHz partition ``finish.v``           acfa7aa43d74    acfa7aa43d74
1.2 GHz top ``finish.def``               9a878e57711e    192718558903
1.2 GHz top ``finish.gds``               9e98450b10da    0130b2ef6138
1.2 GHz top ``finish.v``                 83aa8da8f2c1    b3cfc2aa1025
=======================================  ==============  ==============

Figures
-------

=====================================  ===========================  ===========================
figure                                 1.0 GHz grade                1.2 GHz grade
=====================================  ===========================  ===========================
setup at SS, partition / top           +34.5 / +29.3 ps             +30.3 / +14.2 ps
hold at FF, partition / top            +8.3 / +10.4 ps              +7.2 / +9.8 ps
flat timing, func, SS setup / FF hold  +26.7 / +8.0 ps              +4.9 / +10.1 ps
``snd*_tkeep`` in flat timing          +286.3 ps setup, +74.9 hold  +220.3 ps setup, +68.0 hold
skew of ``clk`` at SS, partition       47.7 ps (94.1 with derates)  51.7 ps (86.3)
skew of ``clk`` at SS, hierarchy       62.2 ps (108.7 with          73.2 ps (108.0)
                                       derates)
power, virus window                    372.2 mW (74.3 mW a          442.5 mW (88.4 mW)
                                       partition)
current a rail at 0.70 V               532 mA                       632 mA
leakage at TT, top cells / partition   0.78 / 1.04 mW               0.85 / 1.10 mW
mean arrival of ``clk`` at the top     467 ps SS, 345 TT, 274 FF    348 ps SS, 260 TT, 210 FF
mean arrival of ``pclk`` at the top    124 ps SS, 90 TT, 70 FF      97 ps SS, 72 TT, 58 FF
SPEF rc0, top / partition              39,872 nets of 97.53 pF /    37,880 nets of 97.80 pF /
                                       34,494 of 40.29 pF           34,547 of 39.84 pF
IR at virus power, partition           0.39% VDD, 0.41% VSS         0.47%, 0.49%
IR at virus power, top                 1.35% VDD, 1.52% VSS         1.57%, 1.77%
IR, both levels at 1.25x, worst        0.99% VDD, 1.09% VSS         1.17%, 1.29%
instance
IR, top alone at 1.25x                 1.69% VDD, 1.91% VSS         1.96%, 2.22%
SLVT share, partition / top            0% / 0%                      11.0% / 14.1%
cells synthesized                      27,153 partition, 21,152     27,244, 21,815
                                       top
spare groups of the top                101, 134.0 um2               132, 175.1 um2
macro clock lead over read registers   not a target                 +8.1 to +19.6 ps partition,
                                                                    +12.4 to +25.4 ps top
hand-off models, most optimistic arc   0.26 ps partition, 0.38 ps   0.28 ps, 0.28 ps
(SS)                                   top
hand-off SDC, port slacks              within 1 ps of sign-off      within 1 ps
``pass_cycles``, ``one_owner_cycles``  266, 1,024                   266 (221.6 ns), 1,024
                                                                    (853.0 ns)
coverage, mutants                      100% lines, 99.4% branches   not run (dedup run stops)
                                       top; 29 of 30 mutants
=====================================  ===========================  ===========================

The current, mean arrivals, SPEF and port slacks are those of ``make handoff`` at each
grade (its figures table and its SDC check). Leakage is the power check's figure in
each level's sign-off report, from runs in the working checkout on the same layouts.

The 1.2 GHz grade's flat setup, +4.9 ps, is the thinnest figure of the release. It is met,
and the grade's own sign-off of each level has +14.2 ps (top) and +30.3 ps (partition).


Not run
-------

- ``signoff run --release`` was not repeated. ``make signoff`` at the 1.0 GHz grade
  gave SIGNOFF PASS at both levels with ``record`` comparing every figure, and
  ``--release`` adds only the bar that nothing is open, which ``signoff/pending``,
  empty for the 1.0 GHz levels, meets. At the 1.2 GHz grade it fails on the pending
  items, as in release 1.4.
- The dedup run at 0.833 ns stays as it was, so the grade's bench, gate runs, coverage
  and mutants stay open.
