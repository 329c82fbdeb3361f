Bormio-IDP virus power
======================

The power and IR limits of Bormio-IDP are set at its power virus: uniform
batches of 1,024 IDs back to back, every sink ready and ``CTRL.cg_force`` set,
so that every clock gate stays open. The bench's workload run (``+test=workload``)
queues eight such batches. It prints the completion time of the first batch as
``virus_start_ns`` and that of the eighth as ``virus_end_ns``, and the window
between them, seven batch intervals, is the virus window that sign-off takes
for power and IR at both levels. This note says how we record the window's
activity, shows that the window is the virus, and gives the power of each level
and partition instance in it. The figures come from
``runs/idp_power_virus_1.rst``.

Activity
--------

We record the activity at gate level, on the final netlists of both levels
(``build/idp_top/finish.v`` with ``build/idp_part/finish.v`` under ``u_part0``
to ``u_part3``), the kit's cell models and our macro models, at zero delay. An
RTL run would give the toggles of registers and ports only, and the timing
engine would have to propagate the rest at its default rates through the clock
tree, the repair buffers and the hash logic, on names that scan insertion and
repair no longer keep. The gate-level run takes about 40 seconds, so nothing is
gained by the RTL shortcut.

``make activity`` makes the activity in four steps:

#. The workload run on the final netlists, with ``tb/idp_virus_probe.sv`` as a
   second top. It must end in ``BENCH PASS``, and it gives the window from its
   own ``FIGURE`` lines. The probe writes one line a cycle with the ID beats
   accepted, each send stream's IDs and TDEST, IDs sent before, and the inverse
   stream's results by verdict (``build/activity/trace.txt``).
#. The same run again, from the same seed, recording every net from
   ``virus_start_ns`` and stopping at ``virus_end_ns``
   (``build/activity/nets.saif``). The run fails unless the simulator says it
   was stopped at exactly that time.
#. The simulator records the nets of each module but not the cells, and the
   timing engine's SAIF reader annotates pins only. ``scripts/saif_pins.py``
   therefore gives each cell pin the record of its net, which is exact at zero
   delay, and writes ``build/activity/idp_top.saif`` with scope ``idp_tb/dut``.
   It fails on a pin whose net was not recorded.
#. A second file, ``idp_top_x.saif``, takes every net's unknown time as random
   data (0.5 toggles a cycle, half the time at each level). It bounds what the
   simulation's X leaves out (below).

What the activity leaves out:

* Glitches. The run is at zero delay, as is sign-off's.
* Toggles through X. With every gate forced open, registers load the macros'
  read data in every cycle, and our macro models drive X on the read data in
  any cycle that does not follow a read. The inverse stream's output register,
  the collector's return capture, the partitions' verdict holding registers and
  the send drain's output beat then spend part of the window at X, which counts
  no toggle. In the window 4,911 of the top's 36,855 nets and about 3,130 of
  each partition's 34,848 hold X at some time, 6.6% and 4.8% of the net time.
  Taken as random data, they add 5.8 mW (1.6%) to the whole design.
* The inside of the macros. A macro's power is its Liberty figures (below), whatever
  its pins do.
* The ``L`` cells run on the models of their ``R`` twins, which have the same
  function. The power is taken on the netlists as built.

The window is the virus
-----------------------

``make virus-check`` reads the workload run's figures, the trace and the window's
SAIF file, and fails if any of these does not hold:

=====================  ==============================================================  ==================
property               rule                                                            measured
=====================  ==============================================================  ==================
window                 trace, SAIF duration and ``clk`` cycles all equal the figures    1,830 cycles
clock gates            every gate's enable high and its clock pulsing every cycle       241 of 241 open
drains                 no send or inverse stream idle for more than 44 cycles           13 cycles at most
sinks                  every ``tready`` high through the window                          100%
SAIF against trace     each stream's ``tvalid`` high time equals its transfers         within 1 cycle
unique IDs             no ID sent twice, no duplicate verdict                           0 and 0
owners                 IDs sent to each of the 16 owners within 10% of the mean         448 each
rate                   at least 1,024 / 300 results a cycle, batch interval up to 300    3.92, 266 cycles
=====================  ==============================================================  ==================

The idle limit is the 44 cycles that the 300-cycle batch interval leaves over
the 256-cycle scatter pass (plan, Throughput), and the rate is the uniform
batch bound of the interface note (Throughput and latency).

In the window each send stream moves 896 beats of two IDs (1,792 IDs, busy 49%
of the cycles, which is one ID a cycle for each partition), and the inverse
stream 448 beats of 16 results (busy 24.5%). Of the 7,168 results, 6,372 are
unique and 796 are collisions (different IDs on one table entry, sent like
unique ones). The gates are found by their cell (``ICG*``) in the netlists: 25
at the top and 54 in each partition.

One part of the design is not at full rate through the whole window. The last
batch has entered 277 cycles before the window ends, so the ingest (ID capture,
the four hash lanes, the histogram and the staging writes) is idle for the last
15% of it. It accepts a beat in 83.4% of the window's cycles. The check prints
this figure and does not judge it, since the window is the one sign-off uses.
The clocks of the idle ingest still run, because the gates stay open.

The check is seen to fail on two planted cases (``make virus-cases``):
``virus_gate_closed`` closes one enable of ``u_part2`` for 200 cycles in a copy
of the SAIF file, and ``virus_drain_idle`` stops ``snd3`` for 100 cycles in a
copy of the trace.

Power
-----

``make power-virus`` makes the activity again and runs
``scripts/power_virus.tcl`` in the router's timing engine. Both netlists are
linked as one hierarchy, the top's SPEF is read with a copy of the partition's
on every instance (as in flat timing), and the func constraints are applied.
The corner is typical (0.7 V, 25 C), the only one the macros have. Each leaf
cell is charged to the partition instance that holds it, or to the top.

Each macro's power rests on fixed figures, which are typical only, so every
figure that contains them is an estimate:

* The kit's Liberty gives each SRAM and register file a fixed energy for each
  clock edge and a fixed leakage, and almost nothing on the data pins. With the
  clock running, a macro draws the same power whether it is accessed or not
  (5.5 mW for a register file, 2.8 to 2.9 mW for an SRAM).
* The limits add the specification's figure at one access a cycle to every
  macro (8 mW for a staging SRAM, 3 mW for a dedup table or a send buffer, 2 mW
  for an inverse bank), as sign-off does.

Power in the window on the signed-off layouts, from ``runs/idp_signoff_4.rst``:

=======================  ========  =========  =========  ========  ========  =========
block                    cells mW  macros mW  access mW  total mW  x1.25 mW  on macros
=======================  ========  =========  =========  ========  ========  =========
``idp_top`` own              21.3       27.9       24.0      73.1      91.4        71%
``u_part0``                  16.6       33.4       24.0      74.0      92.5        78%
``u_part1``                  16.7       33.4       24.0      74.1      92.6        78%
``u_part2``                  16.6       33.4       24.0      74.1      92.6        78%
``u_part3``                  16.7       33.4       24.0      74.1      92.6        78%
``idp_top`` whole            87.8      161.6      120.0     369.4     461.7        76%
=======================  ========  =========  =========  ========  ========  =========

Three quarters of the power rests on the macros' fixed figures, so the real
SRAM views will move these figures far more than the activity can. On the
earlier layouts of ``runs/idp_power_virus_1.rst`` the cells drew 86.8 mW, of
which the clock network took 23.1 mW, the registers 34.0 mW and the rest of
the logic 29.7 mW.

Sign-off takes its power of the same window with its own simulation of the
final netlists, its own extraction, and the same macro figures. At the top each
partition instance counts with the partition's own run, which is ``u_part0``'s.
On the same layouts:

=======================  ===========  =======  ==========
figure                   sign-off mW  here mW  difference
=======================  ===========  =======  ==========
partition, total               74.2     74.1      -0.1%
partition, cells               16.6     16.6      +0.0%
top, cells of its own          21.5     21.3      -1.3%
whole design                  370.1    369.4      -0.2%
=======================  ===========  =======  ==========

The macros agree to 0.1 mW, since both rest on the same fixed figures. The
cells differ by about 1%. Sign-off extracts and simulates the layouts itself,
and we have not separated the two causes. The four instances agree to 0.1 mW,
so taking ``u_part0``'s power for all four loses nothing.

Targets
-------

=======================  ==============================================================  ===========
target                   result                                                          time
=======================  ==============================================================  ===========
``make activity``        window's SAIF files and trace under ``build/activity/``         40 s
``make virus-check``     the activity, then the figures above and ``VIRUS PASS``         55 s
``make power-virus``     the activity, then the power table and the sign-off comparison   70 s
``make virus-cases``     the activity, then both planted cases                            90 s
=======================  ==============================================================  ===========

The power table names the layouts by the checksum of each level's
``finish.def`` and prints its rows ready for a run record. Where sign-off's
``report.json`` of both levels lies under ``build/signoff/``, the comparison
says whether it was run on the same layouts.
