Top timing on the partition's hand-off models
=============================================

The top's flow and sign-off timed the four partitions on the abstract's timing models,
written from the router's own extraction of the partition. Against the hand-off SPEF,
which equals sign-off's extraction, those models were up to 6.54 ps optimistic at SS
(``runs/handoff_3.rst``), more than half the top's hold margin of +9.9 ps. The hand-off
models are written from the hand-off SPEF, one session a corner, and their check holds
every port arc within 2 ps of the netlist.

Change
------

The top's flow and sign-off now read ``build/idp_part/views/idp_part_{ss,tt,ff}.lib``
at SS, TT and FF. The LEF is still the abstract's.

- ``idp_top_PART_VIEWS`` and ``idp_top_MACRO_LIB`` name the hand-off models, and
  ``early-idp_top`` needs the typical one. The top's synthesis stamp now sums every
  partition view, so a change to the fast or typical model alone also rebuilds the top.
- ``[[macro]] idp_part`` in the top's sign-off configuration names the same files.
- ``handoff_macro_lib`` took a level's abstract model to the hand-off model of the corner,
  but left any other file as it was, so a level that already named the slow hand-off
  model would have got it at every corner. It now maps the corner first, as
  ``corner_macro_lib`` does, and then the abstract's folder to the hand-off one.

The model rules need the partition's final layout, the hand-off SPEF and the hand-off
SDC, and no sign-off run. In CI they add the hand-off extraction and constraints to the
partition's build, 88 s at 4 threads on the rebuilt partition (91 s on the release one):
extraction 15 s, the hand-off SDC at three corners 66 s, and 2 to 3 s for each model.
The abstract's fast and typical models are no longer built there. From an empty build
folder, the partition, its hand-off models and the top's synthesis took 2 min 41 s.
``make ci`` passed, 11 steps in 6 min 30 s on a build that already held the
partition, with ``early-idp_top`` on the top synthesized against the new models.

Timing views a corner at a time
-------------------------------

Both sets of models are written in a session a corner, so no fast view takes slow
delays. The abstract's three rules in the Makefile and the three hand-off model rules
each start the router with one corner's libraries and that corner's macro models, and
the logs of each session read ten libraries of its own corner only (``_SS_``, ``_TT_``
or ``_FF_``). The hand-off SDC session loads all three corners, but it writes figures,
not models, resolves each corner's reference register on its own, and its check holds
every port path to sign-off's slack within 1 ps.

Old and new models on the release 1.1 top
-----------------------------------------

We timed the routed top of release 1.1 with sign-off's slack group twice, one run after
the other, on the release partition's models:

- old: ``signoff run build/signoff_try/idp_top_old.toml --only slack --out
  build/signoff_try/top_old``, with a copy of the top's configuration that names the
  abstract's models, 310 s, 48 of 48 items passed;
- new: ``signoff run signoff/idp_top.toml --only slack --out build/signoff_try/top_new``,
  316 s, 48 of 48 items passed.

The worst setup and hold lie inside the top and did not move. Paths that start or end
at a partition's pin (about 1,900 of each kind in each mode and corner) moved by up to
9.7 ps each way, taken from each run's ``timing/MODE/CORNER/sta.tsv``.

==============  ==============  ==============  ====================  ====================  ================
func mode       worst, old      worst, new      partition pins, old   partition pins, new   change a path
==============  ==============  ==============  ====================  ====================  ================
setup, SS       +43.5 ps        +43.5 ps        +198.8 ps             +199.5 ps             -9.72 to +8.30
hold, SS        +35.6 ps        +35.6 ps        +44.8 ps              +44.8 ps              -6.06 to +7.65
setup, TT       +173.4 ps       +173.4 ps       +317.7 ps             +317.9 ps             -6.34 to +4.97
hold, TT        +20.8 ps        +20.8 ps        +25.7 ps              +25.4 ps              -4.49 to +5.64
setup, FF       +243.9 ps       +243.9 ps       +372.9 ps             +373.6 ps             -4.48 to +3.61
hold, FF        +9.9 ps         +9.9 ps         +14.2 ps              +14.0 ps              -3.08 to +4.27
==============  ==============  ==============  ====================  ====================  ================

Shift mode gave the same worst figures. Its worst hold at partition pins went from
+13.5 to +13.3 ps at FF. Paths that touch no partition moved by at most 2.1 ps, most likely
through the partitions' clock pin load on the top's tree, which the two models give
differently (6.83 fF in the release abstract's SS model, 6.47 fF in the hand-off model
of the rebuilt partition).

Not run
-------

- The top's layout on the new models. The new synthesis stamp rebuilds the top from
  synthesis, and only synthesis and the early run were repeated.
- The partition was rebuilt afterwards (``runs/idp_part_port_hold.rst``). Its hand-off
  models were written again and passed their check at all three corners, and sign-off's
  ``corners`` and ``macros`` groups passed on them at the top (``--out
  build/signoff_try/top_views``, 8 min), but the top's slack was not taken on them.
- Flat timing and the top's own hand-off views on the new models.
