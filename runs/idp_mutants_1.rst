Mutation check of the bench
===========================

The first mutation check ran once the bench passed on the RTL
(``signoff run signoff/idp_top.toml --only mutants,coverage`` and the same for the
partition, which is tested in place). Both levels passed the check's bars, and coverage
passed, but five mutants survived:

====  ===========================================================  ==================================
no.   mutant                                                       outcome
====  ===========================================================  ==================================
1     ``idp_bist.sv``: ``check_rf`` stuck at 0 (register-file      survives, listed
      fail detection of the top's BIST)
2     ``idp_reset_sync.sv``: ``u_apb_reset.stage1`` stuck at 1     survives, listed
      (APB reset released one ``pclk`` edge early)
3     ``idp_clock_mux.sv``: the functional path of                 caught by ``apb_reset``
      ``u_apb_clock_mux`` held open in test mode
4     ``idp_dest_engine.sv``: ``note_last`` stuck at 1 (a closed   caught by ``backpressure``
      batch's last send-buffer entry rewritten)
5     ``idp_send_drain.sv``: ``last_grant`` loaded with the wrong  survives, listed
      engine (drain arbitration order)
====  ===========================================================  ==================================

Tests added
-----------

- ``apb_reset`` now ends with APB accesses in test mode, ``scan_en`` low, with ``pclk``
  stopped high and the accesses timed on ``clk``. A functional clock path left open in
  the mux then hides every ``clk`` edge, and the write gets no ``pready``.
- ``backpressure`` now stalls every send stream with the clock gates forced open while
  64-beat batches end in duplicates at every destination, three batches and then two, so
  that a waiting batch sits in each of an engine's two records. The scoreboard's TLAST
  check then catches a rewritten last entry.

After these, the top's check caught 28 of 30 drawn mutants (one proved equivalent) and
20 of 20 in control logic, the partition's 30 of 30 and 19 of 20.

Weaknesses left
---------------

- No port-level test can make a register file fail the BIST, since the project's models
  always return the word written and the BIST holds the functional ports off the macros.
  The BIST's fail detection for the top's register files is therefore untested. A test
  would need a faulty macro model.
- The specification gives no release latency for ``presetn``. A release one ``pclk``
  edge early changes only when the first access after the reset completes, which stays
  within the stated minimum of four cycles.
- The specification leaves the order between the four destinations of one send stream
  free. The drain's round-robin order is therefore not checked, only order within each
  destination and batch.
