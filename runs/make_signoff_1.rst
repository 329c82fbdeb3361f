Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone with an empty build folder, at the commit that adds
the placed pictures. It rebuilt the partition and the top to GDS, ran both whole sign-off
runs and then the own scripts and their cases, in 30 min 41 s::

    SIGNOFF PASS idp_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS idp_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    11 passed, 2 failed

``lock`` had nothing to compare in the clone, which has no locked limits beside it. The
recorded figures equalled those of ``runs/idp_part_signoff_2.rst`` and
``runs/idp_top_signoff_3.rst`` (setup +23.3 and +43.1 ps, hold +7.2 and +8.5 ps), so the
layouts rebuild exactly.

The two failures:

- ``routed-targets-idp_part``: utilization 56.3% against 52%, the open item in
  ``signoff/pending``.
- ``case-ir_sum_drop``: the planted fault was caught, but the expected line named the
  drop to two decimals, and the planted voltage depended on the one it replaced. The
  case now plants a fixed 0.65 V and expects ``+ own 7.1``.
