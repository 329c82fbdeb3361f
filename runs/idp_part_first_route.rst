First route of the partition
============================

This was the first run of the new stages behind detailed placement: clock tree, repair,
route and finish, then extraction, the timing models, the abstract and the GDS. The
netlist was the synthesis of the partition RTL as of that run (26,385 cells, 5,283
registers).

Flow
----

- The tree is built on the placed design with a skew bound of 60 ps and a slew aim of
  60 ps at the register pins. The clock wires are estimated at M5's resistance, since the
  kit's estimate for clock wires is that of the lower layers.
- The repair stage reads the SDC again with the tree built, so that the port budgets
  count from the registers' mean clock arrival, and loads the slow and the fast corner.
  Setup is repaired with 10 ps in hand, and hold with 10 ps at both corners.
- ``scan_en`` and ``test_mode`` are freed from the functional case analysis during repair,
  so the scan inputs of the flops are timed and the shift paths get hold buffers too.
- Global route, a second repair on the global routes, detailed route, plain fillers and a
  rule check after fill follow. The kit has no antenna rules, so the antenna check finds
  nothing.

Figures
-------

=====================  ============  ============  ==============  =========  =====  ============
stage                  setup, SS     hold, SS      hold, FF        overflow   DRC    cell area
=====================  ============  ============  ==============  =========  =====  ============
detailed placement     +49.6 ps      not timed     not timed                         4,231 um2
repair                 +16.6 ps      +16.8 ps      +10.0 ps                          4,840 um2
route (global RC)      +19.0 ps      +17.6 ps      +10.4 ps        0          0
finish, extracted      +31.6 ps      +17.5 ps      +5.9 ps         0          0      4,903 um2
=====================  ============  ============  ==============  =========  =====  ============

Lines from the stage reports::

    CLOCKS: slow latency 181.6 to 241.3 ps, spread 59.7 ps
    CELLS: 33700 logic cells, RVT 81.7%, LVT 18.3%, SLVT 0.0%, utilization 56.6%
    TIMING: fast setup slack 141.0, hold slack 5.9

The two repairs added about 2,700 hold buffers (2,012 on placement estimates, 668 on the
global routes). In the later layout of ``idp_part_gated_clock_buffer.rst`` their 2,613
buffers end at 1,249 scan inputs, 859 flop data inputs and 183 SRAM pins, so the shift
paths take about half. Cell area grew by 16% from the placed design. Utilization of the core
by cells, taps and macros went from 52% at placement to 56.6%.

Sign-off's timing checks (slack, clocks, electrical, sdc, constrained, exceptions, corners
and parasitics) passed on this layout, with 31.9 ps of setup slack, 6.2 ps of hold slack
and 23 ps of clock skew.

What was not checked
--------------------

The RTL of the send drain changed while the run went on, so sign-off's ``rtl`` check
failed on ``snd_tkeep[7:0]``: the layout was older than the RTL. The flow was rerun on the
new RTL, which led to the fix in ``idp_part_gated_clock_buffer.rst``.
