First sign-off of the top
=========================

We ran the whole sign-off on the first routed top (``make signoff-idp_top``), on the
partition views of the partition run that had just passed. The run took 18 minutes and
ended::

    SIGNOFF FAIL idp_top (not signed off): 24 passed; failed: gatesim, structure, ir, electrical, levels

Setup met by 7.8 ps at SS and hold by 8.1 ps at FF, DRC, LVS, routing, crossings,
equivalence, coverage and mutants passed. The five failures and what followed:

=============  ==========================================================  =====================================================
check          report                                                      cause and fix
=============  ==========================================================  =====================================================
gatesim        every run of the synthesized netlist failed at once from    The partition runs as RTL under the top, from random
               random and all-ones starts: ``Assertion failed in           starts, and its assertions judged the state before
               idp_tb.dut.u_u_part0.u_verdict.g_lane[0]``                  any reset. Each checking module now arms its checks
                                                                           with the first reset.
structure      ``3 unread inputs not listed: apb_paddr[0], apb_paddr[1],   Listed under ``[[allow]]`` with the reason: word
               apb_penable``                                               registers, and a bridge that starts on ``psel``.
electrical     ``1 ports meet logic with no buffer or pad between:         The port buffering had passed over it. The top's
               inv_tready``                                                placement now buffers any stream or APB input left so.
levels         ``idp_part: no run of its own has judged this GDS``         The partition had been rebuilt after its run, and the
                                                                           GDS carried new time stamps. GDS files are now
                                                                           written without them.
ir             ``drop/VDD: 3.1629 % (at most 1.6), 22.1 mV at              See below.
               g_bank[0].u_bank.u_rf``; VSS 2.82%
=============  ==========================================================  =====================================================

IR
--

With ``levels`` failed, the partitions drew no power in the top's run (``u_part0`` to
``u_part3`` read 0 W in ``power/instances.tsv``): the top's 73.4 mW alone was applied.
The worst places were the four inverse banks, each a point load of about 2 mW at its
centre. The current leaves each bank along its M4 supply bars to the one M5 VDD strap
that crosses it, then to M6 and M7::

    M4,80.2120,32.5440,M4,81.3000,32.5440,7.858e-04
    M4,81.3000,32.5440,M5,81.3000,32.5440,7.858e-04
    M5,81.3000,32.9130,M6,81.3000,32.9130,1.993e-03

Cells beside the banks dropped 5 mV, so the banks' own connection takes most of the
22 mV. This run's map is not the reference map, since it lacks the partitions' load.
