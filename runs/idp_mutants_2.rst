Mutation check with the three survivors answered
================================================

The first mutation check (``runs/idp_mutants_1.rst``) left three survivors: the top
BIST's register-file compare, the APB reset's release cycle and the send drain's round
robin. Each now has a test, the RTL is unchanged, and the check was run again at both
levels::

    signoff run signoff/idp_top.toml --only bench,coverage,mutants --out build/so_top_mut
    signoff run signoff/idp_part.toml --only bench,coverage,mutants --out build/so_part_mut

Both passed, with no survivor left::

    PASS  mutants      2 of 2 items passed, 193 s
       all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
       control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 81 s
       all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
       control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

What was added
--------------

- **BIST fail detection.** The project's macro models take a fault option that only the
  bench sets (``+macro_fault``, one entry a BIST run). A named instance then reads the top
  bit of its last word as 0. The new run ``+test=bist_fault`` starts BIST over APB once per
  entry and expects ``BIST_STATUS`` and both fail registers to name exactly the faulty
  macros. Its list has four runs with a single faulty macro, one of each kind (a staging
  SRAM and an inverse bank at the top, a dedup table and a send buffer in a partition),
  one run with all 38, and seven that give every macro a pattern of runs of its own, so a
  fail bit wired to the wrong macro is seen as well. It takes 34,188 cycles, about one
  second in Verilator. Names are matched against the instance path without brackets
  and without the ``u_`` and ``g_`` prefixes, because the sign-off's gate-level runs of
  the partition flatten its netlist and prefix ``u_`` to the macros.
- **APB release.** The RTL releases ``presetn`` through two ``pclk`` flip-flops, and the
  bridge then waits until its acknowledge synchronizer, which leaves reset high, has
  dropped. The interface note (Resets) now gives the completion edge of the first access,
  max(S + 4, 9) counted from the first ``pclk`` edge after the release, and the model holds
  the same rule (``apb_done_edge``). The bench times the first access after every APB reset
  and after power-up, and ``apb_reset`` walks the setup edge from 0 to 6. A release that
  races a ``pclk`` edge (one mid-write case) is left untimed.
- **Send arbitration.** The interface note (send streams) now states the round robin and
  the bound that the NIC may rely on: once a destination's next beat belongs to a batch
  whose last inverse beat has been accepted, at most five beats of the stream's other
  destinations leave before it. Three of these are beats already granted into the output
  stages, and two are turns of the round robin. The scoreboard counts them in every run.
  The RTL never went above three. The mutant serves engines 0 and 2 alternately while both
  have data, so engines 1 and 3 wait for as long as that lasts.

The bench may list twelve runs, and it already had twelve. The two random runs are
therefore one run of two rounds (``+seed=1 +rounds=2``), the second round seeded as the
old ``+seed=2`` run. The same list stands in ``design.json`` and ``designs/idp_part.json``.

Before and after
----------------

=====================================  ==============================  ==============================
figure                                 before (``idp_mutants_1.rst``)  after
=====================================  ==============================  ==============================
top, all mutants caught                28 of 30 (1 equivalent)         30 of 30 (1 equivalent)
top, control mutants caught            20 of 20                        20 of 20
partition, all mutants caught          30 of 30                        30 of 30
partition, control mutants caught      19 of 20 (1 equivalent)         20 of 20 (1 equivalent)
top coverage, lines and branches       99.0%, 98.2%                    100%, 99.3%
partition coverage, lines, branches    99.0%, 98.4%                    100%, 99.5%
bench run time on RTL (Verilator)      2.1 s top, 3.1 s partition      5.8 s top, 4.3 s partition
mutant check time                      368 s top, 340 s partition      193 s top, 81 s partition
=====================================  ==============================  ==============================

The three mutants and the runs that caught them:

====  ==========================================================  ============================
no.   mutant                                                      caught by
====  ==========================================================  ============================
5     ``idp_bist.sv``: ``check_rf`` stuck at 0 (top level)        ``bist_fault``
23    ``idp_reset_sync.sv``: ``u_apb_reset.stage1`` stuck at 1    ``workload`` (first access
      (top level)                                                 after power-up, edge 8 for 9)
107   ``idp_send_drain.sv``: ``last_grant`` loaded with the       ``apb_reset`` (send bound)
      engine number with bit 0 inverted (partition level)
====  ==========================================================  ============================

The partition's BIST fail lines (``idp_part_bist.sv`` 133 to 136), which no run reached
before, are now covered. The equivalent mutants are the same as before (``cg_force``
reset value, which no output shows).

What was not checked
--------------------

- The gate-level runs (``gatesim``) are not part of this check. They were run on their
  own at both levels, and all 24 runs of each passed (114 s top, 174 s partition). The
  first partition run failed ``bist_fault`` on the flattened netlist's names, which led
  to the prefix rule above. The run on the final netlists in the simulator is recorded
  in ``runs/idp_bist_netlist_1.rst``.
- The bound of five beats is derived from the drain's structure. The runs reached three,
  so the two beats of margin for grants ahead of a completing batch were not seen.
- A release of ``presetn`` within the synchronizer's recovery time of a ``pclk`` edge is
  stated as counting from either edge and is not timed by the bench.
