BIST on the final netlists
==========================

``make bist-netlist`` simulates memory BIST of all 38 macros on the final routed
netlists, in the simulator, from X, with the kit's cell models at zero delay and the
project's macro models. ``scan_en`` and ``test_mode`` are held low. It runs the bench's
``bist`` run, which starts BIST over APB twice and expects ``BIST_STATUS`` done 1 and
fail 0 with both fail registers 0, and its ``bist_fault`` run, which takes the fault
list that ``design.json`` gives the bench and must see every listed macro named. There
are two levels:

- ``bist-netlist-idp_part``: the partition's netlist in all four instances of the top's
  RTL (the 32 partition macros through the netlist, the top's six through RTL).
- ``bist-netlist-idp_top``: both levels' netlists, the top's ``finish.v`` with the
  partition's ``finish.v`` under it.

A run fails on its exit status, a time-out (900 s), a ``BENCH FAIL`` or a missing
``BENCH PASS``, and when the expected result lines do not all appear. The netlists were
those of the signed-off layouts of both levels, as copied into the build folder.

Log lines
---------

The whole target took 20 s here, and about two minutes while a sign-off run shared the
machine. Both levels gave the same lines apart from their label. From the top::

    idp_top: BIST of every macro on the final netlists
    idp_top netlist, bist: BIST RESULT first BIST: BIST_STATUS 00000001 BIST_FAIL_TOP 00000000 BIST_FAIL_PART 00000000
    idp_top netlist, bist: BIST RESULT second BIST: BIST_STATUS 00000001 BIST_FAIL_TOP 00000000 BIST_FAIL_PART 00000000
    idp_top netlist, bist: SUMMARY test bist seed 1: 7778 cycles, 8 batches queued, 8 completed, 1824 IDs
    idp_top netlist, bist: pass in 2 s
    idp_top netlist, bist_fault: BIST FAULT run 1 (staging1): BIST_STATUS 00000003 BIST_FAIL_TOP 00000002 BIST_FAIL_PART 00000000
    idp_top netlist, bist_fault: BIST FAULT run 2 (bank2): BIST_STATUS 00000003 BIST_FAIL_TOP 00000010 BIST_FAIL_PART 00000000
    idp_top netlist, bist_fault: BIST FAULT run 3 (part1.engine3.table): BIST_STATUS 00000003 BIST_FAIL_TOP 00000000 BIST_FAIL_PART 00000800
    idp_top netlist, bist_fault: BIST FAULT run 4 (part2.engine0.send): BIST_STATUS 00000003 BIST_FAIL_TOP 00000000 BIST_FAIL_PART 00100000
    idp_top netlist, bist_fault: BIST FAULT run 5 (all): BIST_STATUS 00000003 BIST_FAIL_TOP 0000003f BIST_FAIL_PART ffffffff
    idp_top netlist, bist_fault: BIST FAULT run 6 (part1.+part3.+staging1+bank1+bank3): BIST_STATUS 00000003 BIST_FAIL_TOP 0000002a BIST_FAIL_PART ff00ff00
    idp_top netlist, bist_fault: BIST FAULT run 7 (part2.+part3.+bank2+bank3): BIST_STATUS 00000003 BIST_FAIL_TOP 00000030 BIST_FAIL_PART ffff0000
    idp_top netlist, bist_fault: BIST FAULT run 8 (engine1+engine3): BIST_STATUS 00000003 BIST_FAIL_TOP 00000000 BIST_FAIL_PART aaaaaaaa
    idp_top netlist, bist_fault: BIST FAULT run 9 (engine2+engine3): BIST_STATUS 00000003 BIST_FAIL_TOP 00000000 BIST_FAIL_PART cccccccc
    idp_top netlist, bist_fault: BIST FAULT run 10 (send): BIST_STATUS 00000003 BIST_FAIL_TOP 00000000 BIST_FAIL_PART f0f0f0f0
    idp_top netlist, bist_fault: BIST FAULT run 11 (bank): BIST_STATUS 00000003 BIST_FAIL_TOP 0000003c BIST_FAIL_PART 00000000
    idp_top netlist, bist_fault: BIST FAULT run 12 (part): BIST_STATUS 00000003 BIST_FAIL_TOP 00000000 BIST_FAIL_PART ffffffff
    idp_top netlist, bist_fault: BIST FAULT: 12 runs, 38 of 38 fail bits raised, 38 told apart
    idp_top netlist, bist_fault: SUMMARY test bist_fault seed 1: 34188 cycles, 0 batches queued, 0 completed, 0 IDs
    idp_top netlist, bist_fault: pass in 7 s

The partition level passed its ``bist`` run in 2 s and its ``bist_fault`` run in 6 s.
The netlists took the same number of cycles as the RTL in both runs.

Planted case
------------

``make case-bist_netlist_stuck_read`` cuts bit 63 of the read data of engine 2's send
buffer from the macro in a copy of the partition's netlist and ties the net high. The
``bist`` run must then fail and name that buffer in every partition::

    CASE: _05475_, bit 63 of the read data of \g_engine[2].u_send.u_rf , tied high
    idp_part netlist, bist: BIST RESULT first BIST: BIST_STATUS 00000003 BIST_FAIL_TOP 00000000 BIST_FAIL_PART 40404040
    bist_netlist_stuck_read: caught

Not checked
-----------

- The runs are at zero delay. Timing of the BIST paths is left to the sign-off's
  static timing.
- The macros are the project's behavioural models, so the macros' own cells are not
  tested here, only the BIST logic, the multiplexers and the wiring around them.
- Fill, tap and decap cells are left out of the simulated copies, and every L cell runs
  as its R twin, as in the scan shift and four-state runs.
- These figures must be taken again on the final layouts, since the partition's outline
  and the top floorplan are still changing.
