Top sign-off passes
===================

The top was rebuilt with the IR fixes of ``runs/idp_top_signoff_2.rst`` and run whole
(``make signoff-idp_top``) on the partition views whose own run had passed
(``runs/idp_part_signoff_2.rst``). The run took about 17 minutes and ended::

    SIGNOFF PASS idp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ===================================================
item                            figure
==============================  ===================================================
setup, func, SS                 +43.1 ps
hold, func, FF                  +8.5 ps
shift, SS setup / FF hold       +5.45 ns / +8.5 ps
clock skew, latency             19.5 ps over the top's registers, 431 ps at SS
port skew                       9.0 ps
power under the workload        369.1 mW, 347.6 mW of it in macros and partitions
IR drop                         1.40% VDD, 1.45% VSS (10.1 mV) against 1.6%
cells                           20,979 synthesized, 34,629 placed, 129,481 over
                                both levels
coverage                        99.0% of lines, 98.2% of branches
mutants                         93.3% of all, 100% of control logic
DRC, router violations          0 and 0
==============================  ===================================================

The after maps are ``doc/images/ir/idp_top_vdd.png`` and ``idp_top_vss.png``. Their worst
places are the inverse banks (9.8 mV), the rows along the south edge under the first
bump row (7.9 to 10.1 mV) and the clock buffers beside the banks.

Own scripts on this layout:

- ``make ir-sum``: the sum of both levels' drops at each partition instance is at most
  0.93% on VDD and 0.90% on VSS, 1.17% and 1.13% at 1.25 times virus power, against 3%.
  The top alone reads 1.73% and 1.81% scaled.
- ``make flat-timing``: every slack positive in both modes at SS and FF (func setup
  +35.5 ps, hold +8.7 ps); skew of ``clk`` 58.0 ps through the hierarchy and 50.6 ps
  within a partition at SS, against 100 and 80. With the 5% derates the spreads are
  100.4 ps and 93.0 ps; the rule for skew is in the plan.
- ``make scan-shift``: all 8 partition chains and all 40 top chains pass.
- ``make four-state``: no control output unknown after reset, RTL and final netlists.
- ``make vt-share``: no SLVT cell at either level.
- ``make routed-targets-idp_top``: floorplan targets met on the routed top.
- ``make routed-targets-idp_part``: utilization 56.3% against 52%, listed in
  ``signoff/pending``.

Not checked here: the SRAM timing and power views are typical only, so the macros'
figures are estimates; the DRC deck ran on a sample of windows; the kit has no LVS deck.
