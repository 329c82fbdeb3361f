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

Release 1.1 is commit 4aae94b (`runs/release_1_1.rst`). It is release 1.0
(commit b6d78b4, `runs/release_1.rst`) with one functional change made as an ECO on
the released routed top, and a corrected hand-off.

- Every `scan_out` is 0 while `test_mode` is 0 (`doc/interface.rst`). The patch stage
  adds 40 gates from `eco/idp_top/scan_out.eco` to the routed top of 1.0
  (`runs/idp_top_patch_1.rst`). Sign-off's `[frozen]` check holds the top to 1.0's
  routed database, with no cell, pin or clock tree cell moved, 40 cells added and 87
  nets rerouted. The partition is unchanged.
- The hand-off SDC files stand alone, and the hand-off timing models come from the same
  extraction as the hand-off SPEF, each with a check (`doc/integration.rst`).
- `doc/ir.rst` gives the partition's hot spots with their causes.
- `make ir-sum` counts drops from the 0.7 V supply.

`make signoff` from a clean checkout beside the locked limits rebuilt both levels, the
patch included, and gave SIGNOFF PASS at both, with every own sign-off script passing.
`signoff run --release` passed at both levels on the same layouts. The figures below
are those runs'. Nothing stands in `signoff/pending`. Figures that rest on the SRAMs'
typical-only views (macro timing and power, and so IR) are estimates.

| target | limit | measured |
|---|---|---|
| clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | setup +22.2 ps partition, +43.5 ps top |
| hold at FF, 10 ps uncertainty | met | +7.3 ps partition, +9.9 ps top |
| flat timing across the hierarchy, both modes, SS and FF | met | func setup +35.5 ps, hold +10.1 ps (`make flat-timing`) |
| clock skew within a partition | 80 ps | 47.6 ps at SS (96.1 ps with derates) |
| clock skew through the hierarchy | 100 ps | 50.0 ps at SS (98.3 ps with derates) |
| uniform batch interval, `pass_cycles` | 300 cycles | 266 |
| one-owner batch interval, `one_owner_cycles` | 1,040 cycles | 1,024 |
| staging read to inverse bank write | 18 cycles | 13 (top's assertion) |
| SLVT share | 32% | 0% at both levels |
| partition utilization | 52% | 52.1% routed (`make routed-targets-idp_part`) |
| partition die area | 18,500 um2 | 17,846 um2, 194.400 x 91.800 um |
| top bounding box | 168,000 um2 | 162,445 um2, L in 400.032 x 406.080 um |
| channels between partitions | 12 um | 11.88 um |
| static IR, top, at virus power | 1.6% | 1.34% VDD, 1.51% VSS (370.1 mW) |
| static IR, partition, at virus power | 0.8% | 0.39% VDD, 0.41% VSS (74.2 mW) |
| IR at each partition instance, both levels, 1.25 x virus | 3% | 0.99% VDD, 1.09% VSS (`make ir-sum`) |
| IR at the top alone, 1.25 x virus | 3% | 1.67% VDD, 1.89% VSS |
| cells | about 122,000 | 129,927 synthesized over both levels (27,128 a partition, 21,415 top), and the patch's 40 gates |
| macros | 38 | 38, BIST passing on the final netlists (`make bist-netlist`) |
| DRC, LVS, routing | clean | 0 violations at both levels |
| coverage (lines, branches) | 90% | 100%, 99.3% top; 100%, 99.5% partition |
| mutants (all, control) | 85%, 70% | 30 of 30, 20 of 20 at both levels |
| scan shift through every chain | passes | 8 partition and 40 top chains (`make scan-shift`) |
| `scan_out` outside test mode | known | 0 on all 40 from the reset on (`make four-state`) |
| ECO on the released top | frozen | placement, pins, pin order, outline and clock tree unchanged, 40 cells added |

Open and known weak points:

- Skew is judged at each corner's delays without the 5% derates, which every
  setup and hold check already charges (`doc/plan.rst`, clocks). Counted with
  the derates, the partition's 96.1 ps would miss its 80 ps.
- The partition's hold at its input ports is the thinnest margin (+7.3 ps),
  because the flow repairs hold from the mean clock arrival at the port
  registers and sign-off from the earliest.
- The IR hot spots left at the top's inverse banks and south edge rows, and at the
  partition's send buffers and row ends, have no fix (`doc/ir.rst`). Both levels are
  within their shares.
- The kit has no LVS deck and no antenna rules, and the DRC deck runs on a sample
  of windows.
- Sign-off compares only `scan_out[7:0]` with the RTL. The top's RTL passes the
  partitions' `scan_out` pins to `scan_out[39:8]`, and the partitions are black boxes
  to that check, so those 32 ports rest on the four-state check of both levels'
  netlists (`runs/idp_top_patch_1.rst`).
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
of both levels, the floorplan and scan target checks, and the planted cases
that each of these checks must reject. It ends with one line that counts the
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
| `make signoff-idp_part`, `make signoff-idp_top` | the whole sign-off run of a level |
| `make signoff` | both levels from a clean checkout to GDS and sign-off, then the own scripts below |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make vt-share`, `make ir-sum` | the own sign-off scripts |
| `make activity`, `make virus-check`, `make power-virus` | the virus window's activity as SAIF, the check that it is the virus, and the power of each level and partition instance (`doc/power.rst`) |
| `make bist-netlist` (`-idp_part`, `-idp_top`) | BIST of all 38 macros on the final netlists, passing and with the bench's fault list |
| `make bench-sim` | every bench run on the RTL in the simulator |
| `make spare-table` | spare cells of each level's final layout by kind and group, with the farthest standard cell from a group of each kind (the plan, Spare cells) |
| `make spare-images` | a picture of each routed level with its spare groups marked |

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
| `flow/` | Tcl flow library and each level's stage scripts |
| `tools/` | command lines, synthesis script and hooks of the four tools |
| `signoff/` | sign-off configuration, locked limits, bump sources |
| `scripts/` | own sign-off scripts and target checks |
| `tests/cases/` | bad inputs that the own checks must reject |
| `doc/` | plan, interface, design review, power, IR, pictures |
| `runs/` | run table, records, recorded sign-off figures |
