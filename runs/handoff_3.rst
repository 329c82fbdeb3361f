Self-contained hand-off constraints and models from the hand-off SPEF
=====================================================================

The hand-off of release 1.0 (``runs/release_1.rst``) had two faults that a chip team
would meet at once. Its SDC files were copies of ``constraints/idp_*/{func,shift}.sdc``,
which source sign-off's budget script by an absolute path on this machine and count the
port budgets from ``at_mean_arrival``. Its timing models were written from the router's
own extraction (``build/LEVEL/LEVEL.spef``), which reads 6 to 9% more wire capacitance
than the hand-off SPEF beside them. ``make handoff`` now writes both from the final
layouts and checks them, so that they follow the top's ECO. The layouts are those of
release 1.0, unchanged: no stage input was touched, and every stage stamp of both levels
was recomputed equal.

Constraints
-----------

In a sign-off session the budget script picks, at each corner, the register whose clock
arrives nearest the mean of all registers, and every budget becomes a delay against that
register's clock pin (``-reference_pin``). A ``-max`` delay counts from the pin's late
arrival and a ``-min`` delay from its early one. The picked register differs between
corners. One register for all corners reproduced sign-off within 1 ps in ``func``, but
in the top's ``shift`` mode the best single register missed sign-off's arrivals by 1.17
ps at FF, and the script's own pick in a session of all three corners put the port
slacks 2.1 ps off. A ``-max`` and a ``-min`` delay on one port cannot count from two
registers either, because OpenSTA keeps one reference pin for each port and clock edge.

The hand-off therefore gives the budgets as figures from the clock's edge, one file a
mode and corner (``flow/lib/handoff_sdc.tcl``, ``make handoff-sdc-LEVEL``). The session
loads the final DEF with the hand-off SPEF at SS, TT and FF and the macros' views that
sign-off reads, reads the committed SDC, and repeats the script's pick for each corner.
An input's delay becomes its budget plus the register's arrival, and an output's its
budget minus it. The file keeps the committed text otherwise, with its clocks
propagated and its port drivers under the same ``::abstract_view`` guard as the
partition's::

    # At this corner clk reaches u_offsets.prefix_total[7]$_DFFE_PP_/CLK at 445.65 early and 511.78 late, from where its budgets count.
    set_input_delay -clock clk -max 961.78 [get_ports {ids_tdata[*] ids_tvalid}]
    set_input_delay -clock clk -min 445.65 [get_ports {ids_tdata[*] ids_tvalid}]
    set_output_delay -clock clk -max -61.78 [get_ports ids_tready]
    set_output_delay -clock clk -min -445.65 [get_ports ids_tready]

The registers are those of sign-off's own runs at every corner and mode
(``build/signoff_timing/LEVEL/timing/MODE/CORNER/sta.tsv``, line ``reference``).

The kit's clock gates have a ``when`` condition on their falling clock arc. With the
kit's files, OpenSTA stopped the clock at every gate in shift mode and timed 2,648 of
the partition's 11,487 setup ends, while sign-off reads the gates without the condition.
The generator and the check read copies of the sequential libraries without it
(``build/liberty``, written by ``flow/handoff.mk``), which equal sign-off's copies byte
for byte.

The check (``make check-handoff-sdc-LEVEL``) reads each file in a fresh OpenSTA session
(``sta``) with the liberty files, the hand-off netlist and SPEF, and nothing else, and
fails on a file that sources another. It takes the slack of every endpoint and compares
each path that starts or ends at a port with sign-off's slack for that endpoint, from
the endpoint list of ``signoff run signoff/LEVEL.toml --only timing --out
build/signoff_timing/LEVEL`` (``timing/MODE/CORNER/sta.tsv``), and the report's four
slack items of the mode and corner. Every difference must stay within 1 ps.

========  =====  ======  ===================  ===================  ==========================
level     mode   corner  port paths compared  hand-off SDC, worst  committed SDC, fresh session
========  =====  ======  ===================  ===================  ==========================
idp_part  func   SS      1,744                0.00 ps              52.1 ps
idp_part  func   TT      1,758                0.00 ps              not run
idp_part  func   FF      1,750                0.00 ps              31.6 ps
idp_part  shift  SS      1,758                0.05 ps              not run
idp_part  shift  TT      1,758                0.02 ps              not run
idp_part  shift  FF      1,750                0.03 ps              not run
idp_top   func   SS      2,917                0.01 ps              511.8 ps
idp_top   func   TT      2,915                0.01 ps              not run
idp_top   func   FF      2,907                0.01 ps              285.3 ps
idp_top   shift  SS      3,699                0.04 ps              not run
idp_top   shift  TT      3,690                0.03 ps              not run
idp_top   shift  FF      3,690                0.03 ps              not run
========  =====  ======  ===================  ===================  ==========================

The last column reads the committed SDC in the same session. The budget script is
found on this machine, but without the flow's flag the clocks stay ideal and the budgets
count from the clock's edge. The worst cases are the scan inputs and the resets, whose
bound (``set_max_delay -ignore_clock_latency``) then loses the top's clock insertion.

Timing models
-------------

The models are now written from the hand-off SPEF and the ``func`` SDC of their corner,
one session a corner (``flow/lib/handoff_model.tcl``, ``make handoff-models-LEVEL``), to
``build/LEVEL/views/LEVEL_{ss,tt,ff}.lib``. The top's session reads the partition's new
model of the same corner. ``make handoff`` ships these. The top's flow and sign-off keep
reading ``build/idp_part/abstract``, which is unchanged.

The check (``make check-handoff-models-LEVEL``) times the hand-off netlist with the
hand-off SPEF in OpenSTA at each corner, with the SDC's budgets replaced by zero delays
at the clock's edge and no uncertainty. It takes setup and hold at every input with the
SDC's derates, and the earliest and latest clock to output at every output without them,
since the models hold the derates in their checks and not in their delays. Each model
arc is read at zero slew and a 5 fF load and compared with the netlist's. An arc more
than 2 ps optimistic fails. Ports under case analysis or a path exception and ports that
reach no register are left out and listed (``scan_en``, ``test_mode``, the top's resets
and ``snd*_tkeep``, and the top's ``apb_paddr[1:0]`` and ``apb_penable``).

The table gives the range of model minus netlist in ps, signed so that a negative figure
is optimistic, for the new model and for the abstract's model of release 1.0, and the
range of new minus abstract's model.

========  ======  ===============  =====  ===============  ================  ====================
level     corner  arc              arcs   new model        abstract's model  new minus abstract's
========  ======  ===============  =====  ===============  ================  ====================
idp_part  SS      setup            802    -0.08 to +4.30   -2.65 to +7.65    -3.39 to +2.69
idp_part  SS      hold             802    -0.11 to +12.26  -2.08 to +12.07   -2.37 to +2.02
idp_part  SS      latest output    502    -0.30 to +0.36   -1.42 to +7.03    -7.00 to +1.48
idp_part  SS      earliest output  502    -0.01 to +0.48   -6.54 to +1.49    -6.90 to +1.46
idp_part  TT      setup            802    -0.08 to +2.96   -2.63 to +5.47    -2.51 to +2.64
idp_part  TT      hold             802    -0.09 to +7.90   -1.51 to +7.39    -2.12 to +1.46
idp_part  TT      latest output    502    -0.24 to +0.28   -1.31 to +4.20    -4.14 to +1.28
idp_part  TT      earliest output  502    -0.06 to +0.28   -4.36 to +1.38    -4.30 to +1.10
idp_part  FF      setup            802    -0.04 to +2.30   -2.09 to +4.18    -1.88 to +2.08
idp_part  FF      hold             802    -0.03 to +5.53   -1.46 to +5.24    -1.90 to +1.48
idp_part  FF      latest output    502    -0.08 to +0.36   -1.72 to +2.82    -2.63 to +1.90
idp_part  FF      earliest output  502    -0.10 to +0.19   -2.66 to +1.87    -2.80 to +1.83
idp_top   SS      setup            692    -0.17 to +0.51   -12.64 to +19.13  -18.79 to +12.93
idp_top   SS      hold             692    -1.15 to +11.16  -17.98 to +10.51  -10.27 to +17.66
idp_top   SS      latest output    1,866  -1.16 to +4.61   -9.69 to +15.82   -15.98 to +11.40
idp_top   SS      earliest output  1,866  -0.03 to +1.23   -15.34 to +6.04   -16.00 to +5.33
idp_top   TT      setup            692    -0.21 to +0.29   -15.38 to +12.68  -12.63 to +15.45
idp_top   TT      hold             692    -0.53 to +8.09   -12.32 to +11.24  -11.32 to +12.22
idp_top   TT      latest output    1,866  -0.44 to +3.72   -9.37 to +9.19    -8.41 to +11.02
idp_top   TT      earliest output  1,866  -0.21 to +0.58   -8.50 to +7.98    -8.78 to +7.68
idp_top   FF      setup            692    -0.10 to +0.21   -13.55 to +9.08   -9.13 to +13.55
idp_top   FF      hold             692    -0.35 to +6.04   -8.81 to +12.39   -12.37 to +8.87
idp_top   FF      latest output    1,866  -0.32 to +2.53   -9.74 to +5.45    -4.95 to +10.66
idp_top   FF      earliest output  1,866  -0.17 to +0.37   -4.91 to +8.82    -5.01 to +8.73
========  ======  ===============  =====  ===============  ================  ====================

Against the hand-off SPEF, the abstract's models were optimistic by up to 6.54 ps on the
partition and 17.98 ps on the top, both at SS, and would have failed the check at every
corner. The new ones are at most 0.30 ps optimistic on the partition and 1.16 ps on the
top. Their pessimism in hold, up to 12 ps at SS, comes with the writer's tables rather
than the extraction, since the abstract's models show the same.

Planted cases
-------------

===================================  ====================================================
case                                 result
===================================  ====================================================
``case-handoff_sdc_sourced``         the partition's SDC with a ``source`` of a missing
                                     file fails, ``HANDOFF_SDC: FAIL``, as any
                                     ``source`` does
``case-handoff_model_optimistic``    the partition's SS model with the setup of
                                     ``bc_batch_valid`` 3.5 ps less fails, 3.49 ps
                                     optimistic
===================================  ====================================================

Both are in ``OWN_CASES``.

Times
-----

``make handoff`` passed at commit b098d63, with the two sign-off timing runs already
made, and wrote all 34 views to ``build/handoff``::

    PORT_SLACKS: pass idp_top shift ff, 3690 port paths within 1 ps of sign-off
    MODELS: pass idp_top ff, 5116 arcs, none optimistic by more than 2 ps
    handoff: 34 views in build/handoff, manifest build/handoff/MANIFEST.rst

It took 16 minutes, in which it wrote every hand-off SDC, model and check anew. At
commit 9af35cf, which changed a comment of the model script, it rewrote the models and
their checks in 3 minutes, and with nothing to redo it takes 48 seconds (the virus
activity is simulated each time). The planted cases take a few seconds each.

=====================================================  ========  ========
step                                                   idp_part  idp_top
=====================================================  ========  ========
sign-off timing group (``--only timing``), once        7 min     10 min
hand-off SDC, a mode (three corners)                   75 s      70-100 s
SDC check, a mode and corner                           22 s      24 s
timing model, a corner                                 3 s       5 s
model check, a corner                                  25 s      35 s
=====================================================  ========  ========

The sign-off timing group reruns only when the final layout, the committed SDC, the
configuration or the partition's abstract models change, so after the top's ECO it will
run once for the top.

Not checked
-----------

- The models in a chip-level timing run. Only their port arcs at zero slew and a 5 fF
  load were held to the netlist. Other slews and loads are the writer's tables.
- Arcs of ports under case analysis or an exception, listed above.
- The hand-off SDC in a timer other than OpenSTA.
- The IR maps and power rows of this run's ``FIGURES.rst`` came from ``signoff run
  ... --only power,ir`` made for the hand-off alone, in which the top's power left out
  its four partitions (73.4 mW, where release 1.0 read 370.1 mW with them). The
  hand-off of release 1.1 was made after whole release runs of both levels, on the
  patched top, and both checks passed there too (``runs/release_1_1.rst``).
