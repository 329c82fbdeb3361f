SRAM clock pins on the partition's tree
=======================================

The partition has twelve macro clock pins on ``clk``: ``clk`` of each dedup table and
``wclk`` and ``rclk`` of each send buffer. Tree builders often give such pins a macro tree
of their own, which clocks the SRAMs well before the registers. We tried the usual
remedy first: the pins were taken off ``clk`` before clock tree synthesis and then joined
the nearest leaf net that drives registers without a clock gate.

Result
------

Most registers of an engine's logic column sit behind clock gates (queue entries, the
bitmap, the stage registers), so the nearest ungated leaf was up to 47 um away::

    CLOCKS: g_engine\[1\].u_send.u_rf/wclk joins clknet_leaf_59_clk, 47.1 um from its driver
    CLOCKS: g_engine\[1\].u_send.u_rf/rclk joins clknet_leaf_59_clk, 47.0 um from its driver

That leaf belongs to engine 2. The send buffer of engine 1 was then clocked 130 ps after
the latest register, and hold into it failed at the fast corner::

    g_engine[1].u_send.u_rf/wdata_in[6] (fakeregfile_128x64)  302.97  210.84  -92.13 (VIOLATED)

We then left the pins on ``clk`` and let the tree builder place them. It balanced them with
the registers, on trees of the same depth.

=======================================  ==================  ==================
slow corner                              pins re-hung        pins left on clk
=======================================  ==================  ==================
tree latency at registers, no derates    217 to 242 ps       209 to 235 ps
latest macro clock pin, derates in       381 ps              246 ps
=======================================  ==================  ==================

Decision
--------

The macro clock pins stay on the clock net through clock tree synthesis
(``flow/idp_part/clock_tree.tcl``). The stage prints the latency range over register and
macro clock pins together, so a macro tree that runs early or late shows up in the
``CLOCKS`` line of every later stage.
