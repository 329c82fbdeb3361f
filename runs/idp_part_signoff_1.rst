First sign-off of the partition
===============================

We ran sign-off on the routed partition of ``runs/idp_part_gated_clock_buffer.rst``
(33,788 placed cells, 26,720 in the synthesized netlist). The top's bench, which tests the
partition in place as ``dut.u_part0``, fails two of its runs on the RTL, so the function
checks were left out::

    signoff run signoff/idp_part.toml --only logic,timing,layout,decks -j 4

The run took 13 min 46 s and ended::

    SIGNOFF PARTIAL idp_part (not signed off): 19 passed; open: power, ir; not applicable: frozen, antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Results
-------

==================  ============  =======================================================
group               verdict       figures
==================  ============  =======================================================
logic               pass          26,720 cells synthesized, equal to the final netlist
timing              pass          setup +29.8 ps (SS), hold +6.6 ps (FF), skew 16.9 ps
layout              open          0 router violations, utilization 56.4%, no power figure
decks               pass          0 DRC violations outside the kit's stock rules, LVS clean
==================  ============  =======================================================

Other figures of the run: clock latency 204 ps at SS, clock slew 28.8 ps, port skew
6.1 ps, 243,207 um of signal wire. Shift mode meets setup by 7.6 ns and hold by 6.6 ps.

Configuration
-------------

Getting to this run took three changes to ``signoff/idp_part.toml``:

- ``test_mode`` reads nothing inside the partition, and is listed as an unread input.
- The top's two macros are named with their models, or the bench that runs the partition
  in place does not build.
- Scan is listed as inserted at layout, held off with ``scan_en`` and ``test_mode`` at 0.

Open items
----------

The workload run fails on the RTL and on the final netlist::

    Assertion failed in idp_tb.fail: 3479.480 ns: workload: batches completed up to 385 cycles apart, the bound is 300

It gives no activity, so ``power`` and ``ir`` stay open (``signoff/pending``). To see
where the grid stands, we ran the two checks once on a scratch copy of the configuration
whose workload was the passing ``test=one_owner`` run, over the whole run. That gave
60.5 mW (57.3 mW in the macros) and a drop of 0.42% (2.95 mV) on the worse rail, against
the partition's 0.8%. The virus load is heavier in the logic only, since the macro power
is fixed per macro, so we expect it to pass. This is an estimate: the SRAM views are
typical only and the workload was not the virus.

Bench, gatesim, coverage and mutants were not run. The DRC deck ran on 36 of the die's
180 windows.
