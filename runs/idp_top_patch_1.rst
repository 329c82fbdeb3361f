Scan output gates by ECO on the released top
============================================

Release 1.0 left each of the top's ``scan_out[39:0]`` on the last register of its
chain in every mode, so the pins could be unknown after a reset in functional use. The
change holds each of them at 0 while ``test_mode`` is 0 and leaves test mode as it
was. It is made on the routed top of release 1.0, not by a new layout. The partition
does not change, since its ``scan_out`` pins are not chip pins.

The patch stage
---------------

The change is data: ``eco/idp_top/scan_out.eco`` lists 40 AND2x2 gates, one for each
port, with the chain's last bit on pin A and the ``test_mode`` port on pin B. The
patch stage (``flow/idp_top/patch.tcl``, procs in ``flow/lib/patch.tcl``) runs after
the ECO stage and before ``finish``. For each line it finds the cell that drives the
port (the port buffer), moves that cell's input net to the gate's A pin and drives the
cell's input from the gate's Y pin. The gate starts on the driver's place, and
legalization, with every cell of the start locked, puts it on the nearest free site.
The nets whose pins changed lose their wires and are routed again incrementally. The
ECO stage's repair round then runs on the extracted result. Fill, the checks and the
GDS follow in the unchanged ``finish`` stage.

The gate sits ahead of the port buffer rather than behind it, so the buffer that was
sized for the pin and its wire still drives it. Twenty-two buffers stand within 16 um of
their pin, but the other 18 stand 21 to 116 um away (wire length along x and y), next
to the chain's last register, and a gate behind the buffer would have had to drive that
wire.

Start database
--------------

The start is ``build/idp_top/eco.odb``, the ECO stage's output, and its DEF
``build/idp_top/eco.def`` (sha256 ``b2a006781f21``) is the start of sign-off's
``[frozen]`` check. No input of any stage up to and including ``eco`` changed (the
stage stamps were unchanged, and the stages were not rerun), so the committed flow
rebuilds it byte for byte. In this session a build of commit d9352ef from an empty
folder gave that ``eco.def`` and from it 1.0's ``finish.def`` ``57eaa8db3bfc``, so the
start is release 1.0's routed and repaired top before fill. Starting before fill
leaves no fill to take out under the gates; fill is placed once, after the patch.

Figures
-------

The stage took 12 seconds::

    PATCH: 40 gates from eco/idp_top/scan_out.eco
    PATCH: 81 nets routed again, 0 router violations
    PATCH: after the patch, 40 cells added, 0 removed, 0 moved, 0 resized since the start
    ECO: nothing to fix, the routed database is written unchanged

Each gate landed 0.27 to 0.70 um from its driver. The 81 nets are the 40 new gate
outputs, the 40 chain nets that now end on a gate, and ``test_mode``. Sign-off's
``frozen`` check against ``eco.def``::

    pass placement: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass clock_tree: 0 changes
    figures: cells_added=40 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=87

The six nets beyond the 81 (``_09006_``, ``ids_tdata[61]``, ``net11695``, ``net327``,
``net8292``, ``net9991``) are signal nets next to the new wires that the detailed router
moved. No clock net was rerouted. Fill is placed after the patch, so it is not part of
the comparison and needs no exception.

Timing into ``scan_out``, from ``make scan-out-timing-idp_top`` (the flow's extraction)
and the whole design from sign-off:

======================================  =====================  =====================
figure                                  before (``eco``)       after (``finish``)
======================================  =====================  =====================
shift, SS, setup into ``scan_out``      +7389.6 ps             +7369.9 ps
shift, SS, hold into ``scan_out``       +165.7 ps              +198.1 ps
shift, FF, hold into ``scan_out``       +79.7 ps               +89.1 ps
func paths into ``scan_out``            40                     none, held at 0
func, SS setup (flow)                   +38.7 ps               +38.7 ps
func, FF hold (flow)                    +10.1 ps               +10.1 ps
sign-off setup, SS                      +45.1 ps (1.0)         +43.5 ps
sign-off hold, FF                       +9.9 ps (1.0)          +9.9 ps
sign-off power, virus window            370.1 mW (1.0)         370.1 mW
sign-off IR, VDD / VSS                  1.34% / 1.51% (1.0)    1.34% / 1.51%
cell area                               4,766.65 um2           4,770.15 um2
timed endpoints                         27,614                 27,574
======================================  =====================  =====================

The setup figure moved because sign-off's port budgets count from the register whose
clock arrival is nearest the mean, and that register changed with the new netlist
(``u_ingest.staging_data[110]`` before, ``u_bist.part_done_q[3]`` after, read with the
same helper in the flow's timer). The worst path is the same one, from ``inv_tready``
into ``u_inverse.inv_tkeep[19]``, and the clock tree is unchanged. The 40 timed endpoints
fewer are the ``scan_out`` ports, which are constant in functional mode now.

First sign-off run
------------------

The first whole sign-off run of the patched top passed every check but ``equiv`` and
``rtl``::

    fail outputs: 32 of 965 outputs differ from the synthesised netlist: scan_out[8], scan_out[9], ...

With ``scan_out*`` taken out of ``[[inserted]]``, sign-off compared all 40 ports with
the RTL. ``scan_out[7:0]`` are tied low in the top's RTL and matched. ``scan_out[39:8]``
are the partitions' ``scan_out`` pins passed through, and the partitions are black
boxes to these checks, so the RTL side reads free outputs while the netlist reads 0.
The 32 ports went back under an ``[[inserted]]`` entry of their own, with that reason.
``equiv`` and ``rtl`` then passed (``--only equiv,rtl``), comparing ``scan_out[7:0]``.
All 40 ports are judged by the four-state check on the netlists of both levels, where
the partitions are their own netlists.

Tests
-----

``make four-state`` now requires every ``scan_out`` bit to be 0 at every clock edge from
the reset's fall on, with ``test_mode`` at 0. The final netlists and the RTL pass (40
bits at 0 for 419 cycles). The start's netlist, release 1.0's top, is the planted case
``four_state_scan_out_ungated`` and fails on all 40 bits (X on most, 1 on
``scan_out[0]``). ``make scan-shift`` shifts all 40 chains of the final netlists, and
``make bist-netlist-idp_top`` and ``make flat-timing`` pass on them.

Not checked: sign-off compares ``scan_out[39:8]`` with nothing, as above. No test looks
at ``scan_out`` while ``test_mode`` changes.
