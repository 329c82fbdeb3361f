Reset mends and the send streams' tkeep
=======================================

Directed tests at the top's ports showed three faults at the resets of release 1.4, and
the top's constraints left 32 send outputs untimed. The runs described here are the
working checkout's, on 2026-12-24 and 25.

Faults and causes
-----------------

- An APB access whose ``psel`` rose in the first cycle of an APB reset, or just after a
  ``presetn`` pulse that no ``pclk`` edge saw, was never answered. The bridge's
  abandoned-access flag took ``psel`` at the first edge of the reset whatever the
  bridge's state, so an access that it had never started was taken for the abandoned
  one. The flag now takes ``psel`` only if the bridge was out of idle at that edge.
- ``apb_pready`` came from a flip-flop with a synchronous reset, so it stayed high for the
  edge after ``presetn`` fell and kept its power-up value until the first edge. It is now
  that flip-flop ANDed with the synchronized APB reset, which falls with ``presetn``.
- A BIST start taken in the first cycles after a core reset reached the partitions while
  they were still in reset. The top's logic left reset at the third ``clk`` edge after
  ``rst_n`` rose, the partitions' logic three edges later, behind each arm's synchronizer
  and the partition's port register. The partitions cleared the one-cycle start, and the
  top waited for their done with no end (STATUS 0x3, BIST_STATUS 0 for more than 25,000
  cycles). The top's own logic is now released by three more stages
  (``u_logic_reset``), in the same cycle as the partitions'. The stages keep the
  asynchronous assertion, so the stream ports still close as soon as ``rst_n`` falls.
- The top's func and shift constraints held ``u_part*/snd_tkeep[7:0]`` at 1 by case
  analysis, on the belief that the partition ties them high. It drives them from its
  valid flop. The four lines are gone, and the outputs are timed against the 400 ps
  budget.

The partition's RTL did not change, and its layouts rebuilt byte for byte at both grades
(``finish.def`` dd0f840c0b1b and 937708d0dc46).

Tests
-----

The bench has at most twelve runs, so a run now takes a list of tests joined by ``+``,
and the new tests join the runs of their subject. The first test of a run seeds it as
before.

================================  ==================================================  ===========================================
test (run)                        fails on release 1.4's RTL                          mended RTL
================================  ==================================================  ===========================================
``apb_reset_start``               13 of 16 reads get no ``pready`` in 25 edges,        all 16 complete at edge 9
(``apb_reset+...``)               e.g. "presetn low from 1.6 to 15.0 ns ... no
                                  pready in 25 pclk edges after presetn rose"
``apb_reset_ready``               "power-up: apb_pready x at pclk edge 1", and all    low at every edge, power-up and six cuts
(``apb_reset+...``)               six cuts "apb_pready 1 at the next pclk edge"
``bist_after_reset``              starts at -0.70 to +0.05 ns hang: "STATUS           17 starts run to done, 24 refused
(``core_reset+...``)              00000003, BIST_STATUS 00000000 and ids_tready 0"
release count (every run)         ``ids_tready`` high at the fourth and fifth edges   first high at the seventh edge
test-mode reset (``apb_reset``)   on a mutant whose top logic ignores ``rst_n`` in    registers at their reset values
                                  test mode, BATCH reads 05 instead of ff
================================  ==================================================  ===========================================

The failures were seen in the simulator, which goes on after an error. In Verilator a run
stops at its first error, which on release 1.4's RTL is the release count in every run.
The ``bist_after_reset`` hangs were seen with the release count at two edges, since with
five the run reaches its error limit first. The test-mode reset check answers the one
new mutant survivor of the first sign-off run (``u_logic_reset``'s ``rst_n_async``
stuck at 1 in its test-mode select).

Constraints
-----------

The new path from ``presetn`` through the synchronizer's clear to ``apb_pready`` first
missed by 2,114 ps at global placement: under the 2 ns bound that ``presetn`` shared with
``rst_n``, the APB output budget of 4 ns left a required time of -2,000 ps. Bounding only
the register paths then failed sign-off's ``constrained`` (a clocked port path with its
hold cut) and ``sdc`` (an input delay of 0 on a clocked input). ``presetn`` now has the
APB inputs' 4 ns budget for all its paths, with hold kept. Synthesis merged the
synchronizer's test-mode select into the logic behind it, so ``crossings`` found 84 paths
from ``presetn`` into the APB side, which are listed like ``rst_n``'s.

Layout
------

The 1.0 GHz top of release 1.3 was a metal ECO of release 1.2's top. The reset change
needs three asynchronous-clear flops, of which no spare exists, and a new root for the
reset tree of the whole top, so the top of both grades was laid out again from the
current RTL with the same scripts, outline, bumps and the released pins
(``flow/idp_top/pins_release_1_3.tcl``, now read by both grades). The ECO's stage,
patch and cases stay in the tree outside the build. They run at commit cc07bcc.

Figures before and after
------------------------

From the sign-off runs of the working checkout (``make signoff`` and the ``record``
runs of both tops), against release 1.4's records. The partitions did not change.

=====================================  ===============  ===============  ===============  ===============
top                                    1.0 GHz, 1.4     1.0 GHz, 1.5     1.2 GHz, 1.4     1.2 GHz, 1.5
=====================================  ===============  ===============  ===============  ===============
setup at SS                            +55.2 ps         +29.3 ps         +26.1 ps         +14.2 ps
hold at FF                             +6.9 ps          +10.4 ps         +10.2 ps         +9.8 ps
cells synthesized                      21,449 (base)    21,152           22,265           21,815
cell area, placed                      4,894 um2        5,103 um2        4,765 um2        4,786 um2
timing exceptions                      14               10               14               10
power, virus window                    371.3 mW         372.2 mW         441.9 mW         442.5 mW
IR at virus power, VSS                 1.52%            1.52%            1.77%            1.77%
=====================================  ===============  ===============  ===============  ===============

The worst setup path of both tops is still the staging SRAM's read into the scatter's
credit compare. The 1.0 GHz top had been placed and repaired from release 1.2's netlist,
and the new netlist of the same function placed to +29.3 ps. The four case-analysis lines
were four of the exceptions that sign-off counts.

In flat timing of the 1.0 GHz grade the 32 ``tkeep[7:0]`` outputs now have +286.3 ps of
setup at SS and +74.9 ps of hold at FF (``snd*_tvalid`` +188.8 and +95.6 ps). These
figures come from a query added once to a copy of the flat timing session, which is not
committed. The hand-off timing models of the top now carry the arcs of the 32 outputs,
and ``make handoff`` checks them with the others.

Not checked
-----------

- The model check compares ``presetn``'s combinational arc to ``apb_pready`` only
  through ``presetn``'s own input arcs. The clock-to-output arcs of ``apb_pready`` are
  timed from registers alone (``scripts/check_handoff_models.tcl``).
- No write is tested across an APB reset, and nothing is checked of ``pslverr`` or
  ``prdata`` while ``presetn`` is low.
