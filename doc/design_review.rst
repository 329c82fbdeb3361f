Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it: ordinary operation, limits, errors, mode changes and the
budgets. A second reading of the plan added the cases C1 to C6. Each row gives
the failing case, its severity, the fix that the plan and the interface note
now carry, and the bench run or flow step that covers it. Bench runs are named
by their plusargs (``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An engine pops a collision and then a new ID. Both claim a slot and both
       write the one send-buffer port in the same cycle.
     - serious
     - Slots are claimed and the send buffer written at the compare stage, in
       pop order, one a cycle. The new ID's table entry takes the forwarded
       slot.
     - ``dedup`` (collision then new ID, slot by slot), ``one_owner``
   * - R2
     - The one-owner rate fell below one ID a cycle for queue depths under 7,
       because the credit loop is 6 cycles.
     - serious
     - The loop is stated with every register. ``QUEUE_DEPTH`` is 8, from the
       range 7 to 10.
     - ``one_owner`` (``one_owner_cycles``)
   * - R3
     - A single batch parity bit aliased batch n+2 with batch n, so a bitmap
       was not cleared and an ID was called a duplicate of an older batch.
     - serious
     - Each engine gets its base, count and TDEST for every batch and closes it
       after that many pops. Batch n+2 waits until every engine has finished
       batch n.
     - ``dedup`` (IDs repeated across batches, missed destinations),
       ``backpressure``
   * - R4
     - The ingest could refill the staging SRAM that the scatter was still
       reading during a one-owner batch.
     - serious
     - A staging SRAM returns to the ingest only after its last word is read
       and issued. ``ids_tready`` stays low until then.
     - ``handover``
   * - R5
     - A packet whose last IDs are duplicates never got TLAST.
     - serious
     - The drain holds each destination's newest entry until the batch closes,
       then sends it with TLAST.
     - ``dedup`` (all-duplicate batch, trailing duplicates)
   * - R6
     - The kit's SRAM models OR writes into the old word and drive X when
       idle, the register files' models have other ports.
     - serious
     - The project models all four macros. Our models drive X in any cycle
       that does not follow a read, so a design that leans on a held output
       fails.
     - ``bist``, and every run on RTL and netlists
   * - R7
     - A short core reset could replay an APB write.
     - serious
     - The core side's acknowledge follows the request through reset, and in
       reset it answers with an error bit and applies nothing.
     - ``core_reset``
   * - R8
     - Configuration written mid-batch had no defined effect, and reset values
       were illegal.
     - serious
     - Batch size and owner map are sampled at each batch's first beat. The
       reset values are 256 beats and the identity map. The batch size field
       holds beats minus one, so no value is illegal.
     - ``reconfig``, ``core_reset``
   * - R9
     - The verdict window was keyed by a beat number that restarts every batch.
     - serious
     - A running sequence number keys the window, and sequence s waits for
       s - 16.
     - ``backpressure`` (small batches), ``random``
   * - R10
     - The southeast spine's 12 um mouth cannot carry the southeast pair's
       ports.
     - serious
     - A feed channel of at most 12 um runs under ``u_part3``, and the shared
       bus rises from it over ``u_part3`` on M7.
     - top global and detailed route with no overflow in the spines or the
       feed channel (``runs/idp_top_southeast_feed.rst``), floorplan check of
       the routed top
   * - R11
     - A queue taking one write a cycle gives about 345 cycles a pass.
     - minor
     - A queue takes four writes a cycle, and credits are granted four a
       cycle.
     - ``workload`` (``pass_cycles``)
   * - R12
     - Scan shift on ``pclk`` contradicted shifting on the core tree.
     - minor
     - In test mode a clock mux gives the ``pclk`` domain ``clk``.
     - ``apb_reset`` (APB clocked from ``clk`` in test mode with ``pclk``
       stopped), scan shift simulation through every chain (``make scan-shift``)
   * - R13
     - The partition had no hash for the table index and tag.
     - minor
     - Four hash lanes in the lane capture.
     - ``dedup``
   * - R14
     - The northwest send pins crowd the spine's mouth on the notch edge.
     - minor
     - The partitions stand about 11 um clear of the notch's west edge and the
       pins spread along it.
     - floorplan check of the placed and routed top (pin sides, clearance of
       the notch), top detailed route
   * - R15
     - The partition estimate is near 54% with scan, not 52%.
     - minor
     - Outlines are fixed at RTL freeze from the synthesized area with scan.
     - floorplan check (utilization)
   * - C1
     - One-beat batches wait in a send buffer under NIC back-pressure while the
       owner map changes. A waiting ID could leave with a later batch's TDEST
       and lose its own batch's TLAST.
     - serious
     - TDEST travels with each batch's descriptor. Each engine keeps TDEST and
       the last entry's address for two batches, and reports ``cr_done`` only
       when a batch's TLAST has left. Batch n+2 waits for that.
     - ``backpressure`` (held ``snd0_tready`` with owner map changes)
   * - C2
     - A batch that is not a multiple of four beats left its last inverse beat
       with stale results, or hung.
     - serious
     - ``inv_tkeep`` was added. The last beat leaves once the batch's beats are
       written, with ``tkeep`` low and data zero for missing results.
     - ``backpressure`` (5-beat batches), ``random``
   * - C3
     - The slot written to the table could differ from the slot the ID claims,
       for two new IDs back to back and across a batch boundary.
     - serious
     - The table entry takes the batch's base for a batch's first ID, else the
       counter plus one whenever the ID at compare claims a slot.
     - ``dedup`` (back-to-back new IDs, boundary then duplicate)
   * - C4
     - The top's IR run had no load for the partitions' current.
     - serious
     - Each partition instance is loaded with its own run's power at the top,
       macros included (the sign-off default for a hardened block), and its
       abstract gives the supply straps as 5.4 um segments, so that the load
       enters along every strap rather than at the partition's centre line.
     - top sign-off's IR run, and the sum of both levels' drops at each
       partition instance (``make ir-sum``)
   * - C5
     - The compare used a table output held across a stall, which the macro
       does not promise.
     - serious
     - The engine never stalls after a pop: it pops only when the send buffer
       and the verdict path have room for every ID in flight. Our models drive
       X when the output is not fresh.
     - ``backpressure``, ``one_owner``, every run
   * - C6
     - Partition send ports inherited a 200 ps budget, while the NIC alone
       takes 400 ps at the top.
     - serious
     - The partition has its own budgets: 700 ps outside on ``snd_*``, 600 ps
       on the other ports, with every output from a flip-flop.
     - partition sign-off configuration, flat timing across the hierarchy
       (``make flat-timing``)

Speed grade 1.2 GHz
-------------------

The speed grade's section of the plan was read once more against the budgets, at
limits and across modes, with the 1.0 GHz grade's sign-off figures as data.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - At 450, 400 and 500 ps outside, the inverse stream's ready would leave
       303 ps for a path that took about 424 ps at 1.0 GHz.
     - serious
     - The grade's neighbours run in the same bin, so each stream keeps its
       share of the period: 375, 334 and 417 ps.
     - the grade's port budgets in sign-off, and the split of each ready path
       (the plan, Partition budgets)
   * - S2
     - The top's worst path, staging SRAM to the credit compare, needs about
       112 ps, and SLVT on all of it gives about 90.
     - serious
     - Clock tree first (LVT buffers, 473 to 342 ps of insertion), then
       synthesis at 0.833 ns with SLVT. After the tree each macro gets a
       buffer of its own higher up the tree, so that the staging SRAMs lead
       the credit registers by 13.6 and 18.8 ps, and every other macro its
       registers by 8.1 ps or more.
     - top sign-off setup +26.1 ps at SS, on that path;
       ``make macro-clocks-idp_top_1g2``, which fails on a lag;
       ``runs/idp_1g2_layouts.rst``, ``runs/idp_1g2_macro_clocks.rst``
   * - S3
     - Scaled by power, the top reaches 1.82% to 1.85% at its south-edge hot
       spots against a 1.8% share.
     - serious
     - Shares kept at 0.6% and 1.8%. The partition's grid halo beside the
       macros is 0.9 um, and the top's M8 straps south of y = 150 um are
       1.5 um wide; bumps and M9 unchanged.
     - IR maps before and after (``doc/ir.rst``); sign-off IR 0.49% and
       1.77%; ``make ir-sum``
   * - S4
     - The APB crossings' 2 ns bound is 2.4 core cycles at 1.2 GHz, while the
       core may act two cycles after the request's capture.
     - serious
     - The grade bounds ``pclk`` to ``clk`` paths at 1.5 ns, derived in the
       plan (Crossings). The 2 ns stays a ceiling.
     - the grade's SDC and its ``sdc`` and ``constrained`` checks in sign-off
   * - S5
     - ``snd*_tready`` has no proven split between the top's route and the
       partition's drain.
     - serious
     - The partition's budgets are set from the routed top, and the plan
       records the split. The send outputs' budget was set again to 560 ps
       after a top took 542.5 ps at ``snd_tvalid``; the final top takes
       512.3 ps there.
     - ``make port-split-idp_top_1g2``, partition sign-off, flat timing

Resets at the ports
-------------------

Directed tests at the top's ports found three faults at the resets in release 1.4. The
plan's reset release changed with the fix of D3, so the reset section of the plan and the
interface note were read again against these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The bridge is idle, ``presetn`` falls and ``psel`` of a read rises before the
       first ``pclk`` edge of the reset, or just after a ``presetn`` pulse that no edge
       sees. The bridge takes it for the access that the reset abandoned and never
       answers it.
     - serious
     - Only an access that the bridge had started when the reset came is abandoned.
       Any other is served by the rule of the first access after an APB reset.
     - ``apb_reset_start`` in the run
       ``+test=apb_reset+apb_reset_start+apb_reset_ready``
   * - D2
     - ``presetn`` falls after the edge at which the bridge raised ``pready``. The
       master samples ``pready`` high at the next edge, with ``presetn`` low, and at
       power-up ``pready`` keeps its power-up value until the first edge.
     - serious
     - ``pready`` is gated by the synchronized APB reset, which falls with
       ``presetn``. ``presetn`` gets the APB inputs' 4 ns budget in the constraints.
     - ``apb_reset_ready`` in the same run; top sign-off ``slack`` and ``sdc``
   * - D3
     - A BIST start taken in the first cycles after a core reset reaches the
       partitions three cycles before they leave reset. They clear it, and the top
       waits for their done with no end.
     - serious
     - The top's own logic is released three edges after the core reset synchronizer,
       in the same cycle as the partitions' logic behind their port register. The
       release comes five ``clk`` edges after ``rst_n`` rises.
     - ``bist_after_reset`` in the run ``+test=core_reset+bist_after_reset``; every
       run checks the stream controls low through the fifth edge
   * - D4
     - The top's constraints held ``snd*_tkeep[7:0]`` at 1, although the partition
       drives them from its valid flop. A late ``tkeep`` drops the first ID of a beat
       at the NIC.
     - serious
     - The case analysis is gone in both modes, so the 32 outputs are timed and
       repaired against the 400 ps budget, as in the hand-off views.
     - top sign-off ``slack``, ``make flat-timing``, ``make handoff``
