# Bormio-IDP

Bormio-IDP is the sharded ID partition and deduplication unit of a
recommendation training accelerator, built in ASAP7 for 1.0 GHz at SS. Before
every lookup step it hashes a batch of up to 1,024 sparse 64-bit IDs to their
owner chips, removes duplicates per owner, streams each owner's unique IDs to
the NIC and returns an inverse index for every input ID in input order. It is a
top level (`idp_top`, an L-shaped die around the NIC's notch) with four copies
of one hardened partition (`idp_part`, `u_part0` to `u_part3`), 38 SRAMs and
register files in all.

![Routed top level](doc/images/idp_top_routed.png)

## Status

Release 1.5 is commit e81547d (`runs/release_1_5.rst`). It mends three faults at the
resets and one gap in the top's constraints, which directed tests at the ports found in
release 1.4 (`runs/idp_reset_mends.rst`, `doc/design_review.rst`, Resets at the ports):

- The top's own logic now leaves the core reset in the same cycle as the partitions',
  five `clk` edges after `rst_n` rises. A BIST start taken in the first cycles after a
  core reset reached partitions still in reset and never ended.
- `apb_pready` is low at every `pclk` edge while `presetn` is low, power-up included.
- An access whose `psel` rose while `presetn` was low, or just after a short APB reset,
  is answered. Only an access that the bridge had started is abandoned by an APB reset.
- The send streams' `tkeep[7:0]` outputs are timed at the top, in sign-off, flat timing
  and the hand-off views. The top's constraints had held them constant.

The registers keep revision 0x1D90_0002. The partition's RTL did not change, and its
layouts at both grades are release 1.4's, rebuilt byte for byte. The top of both grades
is laid out again from the mended RTL, on the released outline, pins and bumps. Release
1.3's 1.0 GHz top was a metal ECO of release 1.2's top; the new one is not, so its
masks are all new. The ECO's scripts, patch and cases stay in the tree outside the build
and CI (`eco/idp_top`, `flow/idp_top/metal_eco.tcl`, `flow/lib/metal_eco.tcl`,
`tests/cases/metal_eco_*`, `tests/cases/count_clear_base_netlist`), and run at commit
cc07bcc.

In clean clones beside the locked limits, from empty build folders, `make signoff` passed
all 27 of its steps with SIGNOFF PASS at both levels of the 1.0 GHz grade (at 7a8ef23,
whose commits up to e81547d change only documents, the grade's records and the hand-off
model check), `signoff run --release` of the partition gave SIGNOFF PASS, and `make
handoff` passed every check. The top's release run was stopped to give memory to the
grade's runs and was not repeated. `make signoff-1g2` (at 5f33d21) passed its own scripts,
the drop-in and macro clock checks with their planted cases, and the partition's
sign-off; the top's sign-off was killed by the kernel for want of memory while other runs
shared the machine, and with it `ir-sum`, which reads its voltages. Both were run again
alone in the same clone: the top's sign-off ended OPEN only on the pending dedup items
and `levels`, with `record` passing 22 of 22, and `ir-sum` passed. `make GRADE=1g2 handoff` passed every check in the working checkout,
on layouts equal to the clone's byte for byte.

**The 1.2 GHz grade is not signed off.** Its sign-off ends OPEN at both levels on one
cause: the bench's dedup run stops at a 0.833 ns clock with "the traffic ended before the
last write" (its COUNT_CLEAR sweep runs fixed traffic under APB writes spaced in `pclk`
edges), so its bench and gate runs fail, and coverage and mutants, which need every run
to pass, cannot run (`tb/pending`). The same run passes at 1.0 ns on the same RTL. This
release keeps every existing bench run as it was, so the run was not changed. Every
other sign-off check and every own script passes on the grade.

Release 1.4 is commit f5062f1 (`runs/release_1_4.rst`), release 1.3 commit 55d2a8b
(`runs/release_1_3.rst`), release 1.2 commit 1570036 (`runs/release_1_2.rst`), release
1.1 commit 4aae94b (`runs/release_1_1.rst`) and release 1.0 commit b6d78b4
(`runs/release_1.rst`).

The figures are from the release 1.5 runs in the clean clone (`make signoff`, `make
signoff-1g2` and the hand-off at commit e81547d). Figures that rest on the SRAMs'
typical-only views (macro timing and power, and so IR) are estimates.

| target | limit | 1.0 GHz grade | 1.2 GHz grade |
|---|---|---|---|
| clock at SS, 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz / 0.833 ns | setup +34.5 ps partition, +29.3 ps top | +30.3 ps, +14.2 ps |
| hold at FF, 10 ps uncertainty | met | +8.3 ps partition, +10.4 ps top | +7.2 ps, +9.8 ps |
| flat timing across the hierarchy, both modes, SS and FF | met | func setup +26.7 ps, hold +8.0 ps (`make flat-timing`) | func setup +4.9 ps, hold +10.1 ps |
| send outputs `snd*_tkeep` in flat timing, func | met | setup +286.3 ps at SS, hold +74.9 ps at FF | setup +220.3 ps at SS, hold +68.0 ps at FF |
| clock skew within a partition | 80 ps | 47.7 ps at SS (94.1 ps with derates) | 51.7 ps at SS (86.3 ps with derates), the macros' lead included |
| clock skew through the hierarchy | 100 ps | 62.2 ps at SS (108.7 ps with derates) | 73.2 ps at SS (108.0 ps with derates) |
| uniform batch interval, `pass_cycles` | 300 cycles (250 ns) | 266 | 266 (221.6 ns) |
| one-owner batch interval, `one_owner_cycles` | 1,040 cycles (866.7 ns) | 1,024 | 1,024 (853.0 ns) |
| staging read to inverse bank write | 18 cycles | 13 (top's assertion) | 13 |
| SLVT share | 32% | 0% at both levels | 11.0% partition, 14.1% top |
| partition utilization | 52% | 52.1% routed, 51.7% without spares | 52.0% |
| partition die area | 18,500 um2 | 17,846 um2, 194.400 x 91.800 um | the same |
| top bounding box | 168,000 um2 | 162,445 um2, L in 400.032 x 406.080 um | the same (`make dropin`) |
| channels between partitions | 12 um | 11.88 um | the same |
| static IR, top, at virus power | 1.6% / 1.8% | 1.35% VDD, 1.52% VSS (372.2 mW) | 1.57% VDD, 1.77% VSS (442.5 mW) |
| static IR, partition, at virus power | 0.8% / 0.6% | 0.39% VDD, 0.41% VSS (74.3 mW) | 0.47% VDD, 0.49% VSS (88.4 mW) |
| IR at each partition instance, both levels, 1.25 x virus | 3% | 0.99% VDD, 1.09% VSS (`make ir-sum`) | 1.17% VDD, 1.29% VSS at the worst instance |
| IR at the top alone, 1.25 x virus | 3% | 1.69% VDD, 1.91% VSS | 1.96% VDD, 2.22% VSS |
| cells | about 122,000 | 129,598 synthesized over both levels (27,153 a partition, 21,152 top), spares apart: 630 a partition, 1,313 top | 130,658 (27,244 a partition, 21,815 top) |
| spare cells | 1 to 2% of cell area | 1.2% partition, 2.6% top (`make spare-table`) | 1.3% partition, 3.7% top |
| macros | 38 | 38, BIST passing on the final netlists (`make bist-netlist`) | the same |
| DRC, LVS, routing | clean | 0 violations at both levels | 0 |
| coverage (lines, branches) | 90% | 100%, 99.4% top; 100%, 99.5% partition | not run (`tb/pending`) |
| mutants (all, control) | 85%, 70% | 29 of 30, 20 of 20 top; 30 of 30, 20 of 20 partition | not run (`tb/pending`) |
| bench on RTL and netlists | pass | 12 runs pass, the reset tests among them | OPEN on the dedup run (`tb/pending`) |
| scan shift through every chain | passes | 8 partition and 40 top chains (`make scan-shift`) | the same |
| hand-off SDC and models (`make handoff`) | 1 ps, 2 ps | SDC within 1 ps of sign-off on 1,732 to 3,774 port paths a mode and corner; models at most 0.26 ps optimistic partition, 0.38 ps top (SS), the `tkeep` arcs included | SDC within 1 ps on 1,698 to 3,769 port paths; models at most 0.28 ps optimistic at both levels (SS) |
| macros clocked ahead of their read registers | no later (grade) | not a target of this grade | 8.1 to 19.6 ps ahead in the partition, 12.4 to 25.4 ps at the top (`make macro-clocks-LEVEL`) |
| `scan_out` outside test mode | known | 0 on all 40 from the reset on, following the chains in shift (`make four-state`) | the same |

Open and known weak points:

- Both tops were laid out again, so their figures moved from release 1.4's without a
  change of their flows: the 1.0 GHz top's setup is +29.3 ps against 55.2 ps (the staging
  read into the credit compare, as before), and the 1.2 GHz top's +14.2 ps against 26.1 ps. Flat timing of the grade has +4.9 ps of setup left, against 16.6 ps in release 1.4 (`runs/idp_reset_mends.rst`).
- In the 1.2 GHz grade `inv_tready` reaches the inverse stream's 289 output registers in
  the cycle, and its slack has moved between +10.5 and +86.5 ps with placement alone
  (`runs/idp_1g2_layouts.rst`).
- The grade's top IR hot spots at the inverse banks and south rows stay where release 1.3
  left them. M8 straps widened to 1.5 um in the south keep the top within its 1.8%
  share. M8 can grow no more at its pitch, and a new pitch moved the M9 straps' ends,
  which the drop-in check refuses. The banks' clock buffers were not spread
  (`doc/ir.rst`, Speed grade 1.2 GHz). The 1.0 GHz grade's hot spots have no fix either,
  and both levels are within their shares.
- The grade's macros' lead widens the partition's clock spread to 52.3 ps at SS, 86.9 ps
  if the 5% derates are counted as well (`runs/idp_1g2_macro_clocks.rst`). The grade's
  partition hold is +7.2 ps at FF, at a send buffer's write data.
- Skew is judged at each corner's delays without the 5% derates, which every setup and
  hold check already charges (the plan, Clocks). Counted with the derates, the 1.0 GHz
  partition's 94.1 ps and hierarchy's 108.7 ps would miss their limits.
- The tops' spares take 2.6% (1.0 GHz) and 3.7% (1.2 GHz) of their cell area,
  above the 1 to 2% aimed at. The top's cells fill about a ninth of its rows over the
  southwest quadrant, the spines and the feed channel, and the 20 um reach takes about
  a hundred groups there (the plan, Spare cells). Spare flops are on no scan chain, so a
  fix that uses one is not tested by scan.
- The credit logic and the drain were not fenced.
- The bench sweeps COUNT_CLEAR writes across busy traffic, but no check at the ports can
  tell that a write landed in a cycle where all four counters increment. A selected
  counter is only checked against bounds after such a write, so a fault in which its
  increment wins over the clear would pass the bench. `equiv` and `rtl` prove the
  netlist against the RTL, which states the order.
- The reset tests' weaknesses: the BIST start sweep covers about four `clk` cycles of
  taken starts after the release and polls `BIST_STATUS` about every 50 cycles; each
  early APB read has one `psel` timing per reset length; no write is tested across an
  APB reset; nothing is checked of `pslverr` or `prdata` while `presetn` is low; in test
  mode the bench checks only the top's release edge of a core reset, not the
  partitions' one edge later.
- The bench's new tests share runs with older ones, since sign-off allows twelve runs:
  `core_reset+bist_after_reset` and `apb_reset+apb_reset_start+apb_reset_ready`. The
  `apb_reset` run now holds `presetn` low from time zero, for the power-up check.
- At power-up the APB bridge's state is unknown until the first `pclk` edge in the APB
  reset. An access whose `psel` is already high at that edge may be taken for an
  abandoned one, so the interface note asks for `psel` low at that edge, as a master in
  reset holds it.
- The top's mutant survivor (`test_mode` stuck at 1 on one scan output gate) cannot be
  seen by any bench on the RTL, where every gate's chain input is 0. The four-state
  check on the netlist covers such a fault.
- The kit has no LVS deck and no antenna rules, and the DRC deck runs on a sample
  of windows.
- The partition's `scan_out` pins still follow their chains outside test mode, since
  they are not chip pins.
- The hand-off SDC and models were checked in OpenSTA only, and the models' port arcs
  at zero slew and a 5 fF load only. The SDC check reads sign-off's endpoint list,
  and fails if that file changes its form (`runs/handoff_3.rst`).
- A timer that keeps the kit's `when` condition on the clock gates' falling arc loses
  the registers behind them in shift mode (`doc/integration.rst`).

## Use

The test command, which CI runs:

    make ci

It runs the function checks of both levels (bench, coverage, mutants), the
partition's flow through global placement with its constraint and supply
checks, the equivalence of that netlist with the RTL, the early sign-off run
of both levels and of the 1.2 GHz grade's partition, the floorplan and scan target
checks, and the planted cases that each of these checks must reject. It ends with one line that counts the
steps passed and failed.

| target | result |
|---|---|
| `make place-idp_part`, `make place-idp_top` | a level to detailed placement |
| `make views-idp_part` | routed partition, its abstract (LEF), timing models (SS, TT, FF), GDS, SPEF, picture |
| `make handoff-models-idp_part` | the partition's timing models (SS, TT, FF) from the hand-off SPEF, which the top's flow and sign-off read (`runs/idp_top_handoff_models.rst`) |
| `make views-idp_top` | routed top on the partition's abstract and hand-off models, timing of both modes, merged GDS, picture |
| `make abstract-idp_top` | the top's abstract (LEF) and timing models (SS, TT, FF), for a chip that places it |
| `make handoff` | views of both levels for the chip in `build/handoff/`, with a manifest and a table of figures. The SDC is one file a mode and corner and needs no other file, and the timing models come from the hand-off SPEF (`runs/handoff_3.rst`) |
| `make check-handoff-sdc-idp_top`, `make check-handoff-models-idp_top` (and `-idp_part`) | the hand-off SDC within 1 ps of sign-off's port slacks, and no model arc more than 2 ps optimistic against the netlist |
| `make notch-access` | a chip's wires routed to every pin on the top's notch edges, on its abstract |
| `make signoff-idp_part`, `make signoff-idp_top` | the whole sign-off run of a level, its figures compared with `runs/signoff.csv` |
| `make record-idp_part`, `make record-idp_top` | the same run, writing its figures into `runs/signoff.csv` after a change that moves them |
| `make signoff` | both levels from a clean checkout to GDS and sign-off, then the own scripts below |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make vt-share`, `make ir-sum` | the own sign-off scripts |
| `make activity`, `make virus-check`, `make power-virus` | the virus window's activity as SAIF, the check that it is the virus, and the power of each level and partition instance (`doc/power.rst`) |
| `make bist-netlist` (`-idp_part`, `-idp_top`) | BIST of all 38 macros on the final netlists, passing and with the bench's fault list |
| `make bench-sim` | every bench run on the RTL in the simulator |
| `make bench-netlist-idp_top` | the bench's dedup run, with the COUNT_CLEAR and ID checks, on the final netlists |
| `make spare-table` | spare cells of each level's final layout by kind and group, and the farthest standard cell from a spare of each kind (the plan, Spare cells) |
| `make spare-images` | a picture of each routed level with its spare groups marked |
| `make GRADE=1g2 TARGET`, `make route-idp_part_1g2` and so on | any target of the 1.2 GHz grade, whose levels build in `build/idp_part_1g2` and `build/idp_top_1g2`; a target named for a grade's level runs under its grade by itself |
| `make signoff-1g2` | both levels of the 1.2 GHz grade to GDS and sign-off, then the own scripts and the drop-in check |
| `make dropin` (with `GRADE=1g2`) | the grade's top abstract and DEF against release 1.3's: outline, pins, order and supply pins |
| `make freeze-pins` | the released grade's signal pins as the files that the 1.2 GHz grade places (`flow/*/pins_release_1_3.tcl`) |
| `make macro-clocks-LEVEL`, `make port-split-idp_top_1g2` | clock arrival at each macro against its read data's registers, and the top's share of the cycle at each group of partition ports |

The build goes to `build/`, which may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, router, simulator and equivalence tools named with their versions in
`tools/README.rst`, with Verilator, OpenROAD (pictures), KLayout (GDS) and
tclsh. Everything that names those four tools lives in `tools/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, shared cells, macro models |
| `model/`, `tb/` | reference model and the self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `eco/` | release 1.3's metal ECO of the top, outside the build: its change data, its RTL patch and the script that lists the clear's load moves (they run at commit cc07bcc) |
| `flow/` | Tcl flow library and each level's stage scripts |
| `tools/` | command lines, synthesis script and hooks of the four tools |
| `signoff/` | sign-off configuration, locked limits, bump sources |
| `scripts/` | own sign-off scripts and target checks |
| `tests/cases/` | bad inputs that the own checks must reject |
| `doc/` | plan, interface, design review, power, IR, pictures |
| `runs/` | run table, records, recorded sign-off figures |
