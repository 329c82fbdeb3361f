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

Release 1.4 is commit f5062f1 (`runs/release_1_4.rst`). It holds two grades of the
same design (revision 0x1D90_0002): the 1.0 GHz grade, release 1.3's layouts rebuilt
byte for byte, and a 1.2 GHz grade (`idp_part_1g2`, `idp_top_1g2`, the plan, Speed
grade 1.2 GHz) laid out again at 0.833 ns on the same outlines, pins and bumps, so that
a chip takes either in the same place (`make dropin`), with every macro clocked ahead of
the registers that its read data feeds. In clean clones beside the locked limits, from
empty build folders, `make signoff` passed with every own script and planted case and
`signoff run --release` gave SIGNOFF PASS at both levels of the 1.0 GHz grade (at
3bb998e, whose 1.0 GHz stage inputs equal f5062f1's). At f5062f1 `make signoff-1g2`
passed all 20 of its steps, and `make signoff` passed again on the 1.0 GHz layouts,
rebuilt byte for byte. `make handoff`
and `make GRADE=1g2 handoff` passed every check.

**The 1.2 GHz grade is not signed off.** Its sign-off ends OPEN at both levels, and
`--release` FAILs, on one cause: the locked testbench's dedup run stops at a 0.833 ns
clock with "the traffic ended before the last write" (its COUNT_CLEAR sweep runs fixed
traffic under APB writes spaced in `pclk` edges), so its bench and gate runs fail, and
coverage and mutants, which need every run to pass, cannot run (`tb/pending`). The same
run passes at 1.0 ns on the same RTL. The testbench is locked for this release, and the
grade needs a bench that runs traffic until the last write. Every other sign-off check
and every own script passes on the grade.

Release 1.3 is commit 55d2a8b (`runs/release_1_3.rst`), release 1.2 commit 1570036
(`runs/release_1_2.rst`), release 1.1 commit 4aae94b (`runs/release_1_1.rst`) and
release 1.0 commit b6d78b4 (`runs/release_1.rst`).

### Speed grade 1.2 GHz

The figures are from the release 1.4 runs in the clean clone (`make signoff-1g2` at
commit f5062f1). Figures that rest on the SRAMs' typical-only views (macro
timing and power, and so IR) are estimates.

| target | limit | 1.2 GHz grade | 1.0 GHz grade (release 1.3) |
|---|---|---|---|
| clock at SS, 5% OCV, 30 ps uncertainty | 0.833 ns / 1.0 ns | setup +30.3 ps partition, +26.1 ps top | +34.5 ps, +55.2 ps |
| hold at FF, 10 ps uncertainty | met | +7.2 ps partition, +10.2 ps top | +8.3 ps, +6.9 ps |
| flat timing across the hierarchy, both modes, SS and FF | met | func setup +16.6 ps, hold +10.1 ps | +47.1 ps, +10.1 ps |
| clock skew within a partition | 80 ps | 52.3 ps at SS (86.9 ps with derates), the macros' lead included | 46.0 ps (93.7 ps) |
| clock skew through the hierarchy | 100 ps | 56.7 ps at SS (91.0 ps with derates) | 61.3 ps (109.0 ps) |
| macros clocked ahead of their read registers | no later | 8.1 to 19.6 ps ahead in the partition, 10.0 to 18.8 ps at the top (`make macro-clocks-LEVEL`) | up to 6.7 ps behind at the top, not a target of that grade |
| `pass_cycles`, `pass_ns` | 300, 250 ns | 266, 221.6 ns | 266 |
| `one_owner_cycles`, `one_owner_ns` | 1,040, 866.7 ns | 1,024, 853.0 ns | 1,024 |
| SLVT share | 32% | 11.0% partition, 12.6% top | 0% |
| port budgets outside (ID, send, inverse) | 45%, 40%, 50% | 375, 334, 417 ps | 450, 400, 500 ps |
| partition utilization | 52% | 52.0% routed, 51.7% without spares | 52.1% |
| static IR, top, at virus power | 1.8% (1.6%) | 1.56% VDD, 1.77% VSS | 1.34%, 1.52% |
| static IR, partition, at virus power | 0.6% (0.8%) | 0.47% VDD, 0.49% VSS (88.4 mW) | 0.39%, 0.41% |
| IR at each partition instance, 1.25 x virus | 3% | 1.17% VDD, 1.29% VSS at the worst instance; top alone 1.96%, 2.21% | 0.99%, 1.09% |
| power at virus, top with its partitions | | 441.9 mW (88.4 mW a partition) | 371.3 mW |
| drop-in: outline, notch, pins, bumps | release 1.3's | equal (`make dropin`), notch access routed | |
| DRC, LVS, routing | clean | 0 violations at both levels | 0 |
| scan shift, four-state, BIST on the final netlists | pass | pass | pass |
| spare cells within 20 um | 20 um | 19.1 um partition, 17.9 um top | 18.8 um, 19.1 um |
| hand-off SDC and models | 1 ps, 2 ps | SDC within 1 ps of sign-off; models at most 0.28 ps optimistic partition, 1.09 ps top (SS) | 0.01 ps, 0.82 ps |
| bench, coverage, mutants | pass | OPEN: the dedup run at 0.833 ns, `tb/pending` | pass |

Open in the grade, besides the bench:

- `inv_tready` reaches the inverse stream's 289 output registers in the cycle. It
  leaves +22.0 ps on the router's extraction of the final top, and its slack has moved
  between +10.5 and +86.5 ps with placement alone (`runs/idp_1g2_layouts.rst`). The
  top's worst path in sign-off is the staging read into the credit compare (+26.1 ps).
- The top's IR hot spots at the inverse banks and south rows stay where release 1.3 left
  them. M8 straps widened to 1.5 um in the south keep the top within its 1.8% share
  (1.76% VSS). M8 can grow no more at its pitch, and a new pitch moved the M9 straps'
  ends, which the drop-in check refuses. The banks' clock buffers were not spread
  (`doc/ir.rst`, Speed grade 1.2 GHz).
- The macros' lead widens the partition's clock spread to 52.3 ps at SS, 86.9 ps if the
  5% derates are counted as well, which sign-off charges in every check
  (`runs/idp_1g2_macro_clocks.rst`). The partition's hold is +7.2 ps at FF, at a send
  buffer's write data.
- The top's spare groups (130, at an aim of 17.0 um) take 172.5 um2, 3.5% of its cell
  area, against the 1 to 2% aimed at.
- The credit logic and the drain were not fenced.

Changed in release 1.3 since 1.2:

- `COUNT_CLEAR` clears only the counters that bits [3:0] of the write select, and all
  four when [3:0] is 0, as before. `ID` reads 0x1D90_0002 (`doc/interface.rst`,
  Registers). The bench checks each case in its dedup run, which passes on the RTL and
  the ECO'd netlist and fails on release 1.2's top (`make case-count_clear_base_netlist`).
- The change is a metal-only ECO of release 1.2's top on 13 of its spare cells
  (`eco/idp_top/changes.txt`, the stage `metal_eco`). The flow rebuilds 1.2's layouts as
  the base, with the register block taken back by the ECO's patch (the plan, Revision
  0x1D90_0002). Sign-off's `[frozen]` finds no cell added, removed, moved or resized, and
  M8, M9 and V7 to V9 unchanged, and `equiv` and `rtl` prove the ECO'd top against the new
  RTL. The partition did not change.
- The same ECO gives the APB clock mux its own select, so the top's hand-off timing models
  now pass at SS, TT and FF (`runs/idp_top_metal_eco.rst`). `signoff/pending` is empty.
- `make signoff` no longer writes `runs/signoff.csv`, so `record` judges a rebuild.
  `make record-idp_part` and `make record-idp_top` write it after a change that moves the
  figures.
- `make spare-table` names the spares that the ECO took and counts only the free ones.

The figures below are from the release 1.3 run in the clean clone (`make signoff`, the
release runs and `make handoff` at commit 55d2a8b). Release 1.4 rebuilt the same layouts
byte for byte, and `record` found its figures equal to them. `signoff/pending` has no row. Figures
that rest on the SRAMs' typical-only views (macro timing and power, and so IR) are
estimates.

| target | limit | measured |
|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | setup +34.5 ps partition, +55.2 ps top |
| hold at FF, 10 ps uncertainty | met | +8.3 ps partition, +6.9 ps top |
| flat timing across the hierarchy, both modes, SS and FF | met | func setup +47.1 ps, hold +10.1 ps (`make flat-timing`) |
| clock skew within a partition | 80 ps | 46.0 ps at SS (93.7 ps with derates) |
| clock skew through the hierarchy | 100 ps | 61.3 ps at SS (109.0 ps with derates) |
| uniform batch interval, `pass_cycles` | 300 cycles | 266 |
| one-owner batch interval, `one_owner_cycles` | 1,040 cycles | 1,024 |
| staging read to inverse bank write | 18 cycles | 13 (top's assertion) |
| SLVT share | 32% | 0% at both levels |
| partition utilization | 52% | 52.1% routed, 51.7% without spares (`make routed-targets-idp_part`) |
| partition die area | 18,500 um2 | 17,846 um2, 194.400 x 91.800 um |
| top bounding box | 168,000 um2 | 162,445 um2, L in 400.032 x 406.080 um |
| channels between partitions | 12 um | 11.88 um |
| static IR, top, at virus power | 1.6% | 1.34% VDD, 1.52% VSS (371.3 mW) |
| static IR, partition, at virus power | 0.8% | 0.39% VDD, 0.41% VSS (74.3 mW) |
| IR at each partition instance, both levels, 1.25 x virus | 3% | 0.99% VDD, 1.09% VSS (`make ir-sum`) |
| IR at the top alone, 1.25 x virus | 3% | 1.68% VDD, 1.90% VSS |
| cells | about 122,000 | 130,061 synthesized over both levels for the layout (27,153 a partition, 21,449 top), spares apart: 630 a partition, 1,326 top; the current RTL synthesizes to 21,115 top cells, against which the ECO'd top is proved |
| spare cells | 1 to 2% of cell area | 1.2% partition, 2.8% top (see below); 13 of the top's taken by the 1.3 ECO (`make spare-table`) |
| macros | 38 | 38, BIST passing on the final netlists (`make bist-netlist`) |
| DRC, LVS, routing | clean | 0 violations at both levels |
| coverage (lines, branches) | 90% | 100%, 99.4% top; 100%, 99.5% partition |
| mutants (all, control) | 85%, 70% | 29 of 30, 20 of 20 top; 30 of 30, 20 of 20 partition |
| scan shift through every chain | passes | 8 partition and 40 top chains (`make scan-shift`) |
| hand-off SDC and models (`make handoff`) | 1 ps, 2 ps | SDC within 0.01 ps of sign-off; models at most 0.26 ps optimistic partition, 0.82 ps top (SS) |
| metal ECO of the top, against release 1.2 (`[frozen]`) | no cell added, removed, moved or resized | 0, 0, 0 and 0; 36 nets rerouted on M1 to M7, M8, M9 and V7 to V9 unchanged; `equiv` and `rtl` pass |
| `scan_out` outside test mode | known | 0 on all 40 from the reset on, following the chains in shift (`make four-state`) |

Open and known weak points:

- The top's hold is the thinnest margin (+6.9 ps at FF), since the partition's hand-off
  models are less optimistic than the abstract's and the top's own flow repairs to its
  extraction (+10.3 ps there). The partition's port hold is +8.3 ps.
- The top's spares take 2.8% of its cell area, above the 1 to 2% aimed at. Its cells
  fill about a ninth of its rows over the southwest quadrant, the spines and the feed
  channel, and the 20 um reach takes 102 groups there (the plan, Spare cells).
- Spare flops are on no scan chain, so a fix that uses one is not tested by scan.
- The ECO took the NOR2, AND2, OAI21 and OR2 of the spare groups nearest the register
  block, so cells there are now 23.5 to 30.7 um from a free spare of those kinds, past
  the 20 um reach. The base, which placed the spares, meets the reach.
- The bench sweeps COUNT_CLEAR writes across busy traffic, but no check at the ports can
  tell that a write landed in a cycle where all four counters increment. A probe inside
  the RTL, run once outside the bench, saw one such write for each of the two selections.
  A selected counter is only checked against bounds after such a write, so a fault in
  which its increment wins over the clear would pass the bench. `equiv` and `rtl` prove
  the netlist against the RTL, which states the order.
- The ECO's base is rebuilt from the ECO's patch taken back out of the current register
  block, and checked against release 1.2's file by its checksum. A later change to
  `rtl/top/idp_regs.sv` must update the patch too, or the base stops building.
- The top's mutant survivor (`test_mode` stuck at 1 on one scan output gate) cannot be
  seen by any bench on the RTL, where every gate's chain input is 0. The four-state
  check on the netlist covers such a fault.
- Skew is judged at each corner's delays without the 5% derates, which every setup and
  hold check already charges (the plan, Clocks). Counted with the derates, the
  partition's 93.7 ps and the hierarchy's 109.0 ps would miss their limits.
- The IR hot spots left at the top's inverse banks and south edge rows, and at the
  partition's send buffers and row ends, have no fix (`doc/ir.rst`). Both levels are
  within their shares.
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
| `make views-idp_top` | routed top on the partition's abstract and hand-off models, with the metal ECO (`metal_eco`) on release 1.2's layout, timing of both modes, merged GDS, picture |
| `make resynth-idp_top` | the top's current RTL synthesized again, against which sign-off proves the ECO'd top |
| `make metal-eco-cases` | change data that the metal ECO must refuse: a cell that is no spare, a spare already taken, a spare out of reach |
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
| `make spare-table` | spare cells of each level's final layout by kind and group, the spares that the ECO took, and the farthest standard cell from a free spare of each kind (the plan, Spare cells) |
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
| `eco/` | the top's metal ECO: its change data, its RTL patch and the script that lists the clear's load moves |
| `flow/` | Tcl flow library and each level's stage scripts |
| `tools/` | command lines, synthesis script and hooks of the four tools |
| `signoff/` | sign-off configuration, locked limits, bump sources |
| `scripts/` | own sign-off scripts and target checks |
| `tests/cases/` | bad inputs that the own checks must reject |
| `doc/` | plan, interface, design review, power, IR, pictures |
| `runs/` | run table, records, recorded sign-off figures |
