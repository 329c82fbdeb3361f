Bormio-IDP plan
===============

Bormio-IDP is the sharded ID partition and deduplication unit of a
recommendation training accelerator. Each accelerator of a 16-chip pod owns one
shard of the embedding tables. Before every lookup step the unit sorts the
batch's sparse IDs by owner chip, removes duplicates per owner, streams each
owner's unique IDs to the NIC, and returns an inverse index for every input ID
to the gradient path. It is built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C).

The design has two levels: the top ``idp_top`` and four copies of one hardened
partition ``idp_part`` (``u_part0`` to ``u_part3``). The ports, registers and
behaviour are given in the interface note (``doc/interface.rst``), which is the
reference for verification. This note gives the structure, the derived sizes
and the margins.

Data flow
---------

* **Ingest.** Four IDs arrive a beat. Each beat is hashed on the way in,
  counted into 16 destination counters, and written as one 256-bit word into
  the staging SRAM that is filling. The batch size and the owner map are
  sampled at the batch's first beat.
* **Offsets.** At the end of a batch the 16 counts become 16 base offsets
  over several cycles. A staging SRAM returns to the ingest only after the
  scatter has read its last word and issued all four lanes of it.
* **Scatter.** One staging word is read a cycle, hashed again and issued on a
  four-lane bus that reaches all four partitions. Each lane carries the ID, a
  running beat sequence number and its local destination; the top drives
  lane-valid bits for each partition. A lane is issued only while its
  destination queue has a credit. Lanes of one beat may leave in different
  cycles, and the word is then held in flip-flops.
* **Destination engine.** Each partition has four engines, one a destination.
  An engine pops one ID a cycle, tests and sets the ID's bit in a 256-bit
  bitmap, writes or reads its dedup table, and compares tags in the next cycle.
  Slots are claimed at the compare stage, in pop order. A new ID's table entry
  carries the slot it will claim one cycle later (the batch's base for a
  batch's first ID, else the counter plus one when the ID then at the compare
  stage claims a slot).
* **Send.** Each partition drains its four send buffers over one 128-bit
  stream, two IDs a beat. Each batch's TDEST and last entry are kept with the
  batch, so waiting IDs keep them whatever happens later. The newest entry of
  each destination is held back until the destination closes the batch, and
  then leaves with TLAST.
* **Collect.** Verdicts return on four lane-ordered slots per partition. The
  top gathers them in a window of 16 beats keyed by sequence number. A beat
  whose four results are in is written into inverse bank ``beat mod 4`` at
  entry ``beat / 4``. The inverse stream reads entry ``k`` of all four banks
  for one beat of 16 results.

Units
-----

=========  ======================  ============================================================
level      unit                    contents
=========  ======================  ============================================================
top        ingest                  stream slave, four hash lanes, 16 histogram counters, staging write
top        offsets                 prefix sum, offset sets for two batches
top        scatter                 staging read, four hash lanes, 16 credit counters, lane issue, bus launch for each arm
top        collect                 verdict window, bank writes, inverse stream master
top        registers               APB slave on ``pclk``, bridge, configuration, counters, clock-gate override, BIST control
top        BIST                    March C- of the top's six macros, partitions' BIST start and results
partition  lane capture            port registers, four hash lanes (index and tag)
partition  destination engine x4   queue, bitmap, test-and-set, dedup table, compare, slot counter, send-buffer write, verdict
partition  send                    four-way drain of the send buffers to one stream
partition  verdict return          four lane-ordered slots with holding FIFOs
partition  BIST                    March C- of the partition's eight macros
=========  ======================  ============================================================

Memories
--------

==========================  ==================  ==========  ===========  ====================
use                         kit cell            count       level        wrapper
==========================  ==================  ==========  ===========  ====================
staging, 256 x 256          fakeram7_256x256    2           top          ``idp_sram_staging``
inverse bank, 64 x 64       fakeregfile_64x64   4           top          ``idp_rf_inverse``
dedup table, 256 x 64       fakeram_256x64      4 a part    partition    ``idp_sram_dedup``
send buffer, 128 x 64       fakeregfile_128x64  4 a part    partition    ``idp_rf_send``
==========================  ==================  ==========  ===========  ====================

That is 6 macros at the top and 32 in the partitions, 38 in all. Each wrapper
holds the BIST multiplexer. The kit's simulation models cannot be used (the
SRAMs OR a write into the old word, the register files have other ports), so
the project has its own model of each macro. Our models drive X on the read
data in any cycle that does not directly follow a read. The design therefore
captures read data in the cycle after the read wherever it needs it later,
and a design that leans on a held output fails in simulation. The macros have
typical timing views only, so every figure that rests on them is an estimate.

The models also take a fault option that only the bench sets
(``+macro_fault``). It names, for each BIST run in turn, the macros whose last
word then reads its top bit as 0, so that the bench can see every fail bit of
both BIST levels rise for the right macro. The option is
``+macro_fault=RUN1,RUN2,...``, one entry for each BIST run in order, and an
entry holds one or more names joined by ``+``. A model counts a run at each
ascending sweep of zero writes over every word with no read between, which is
how the March test begins. A model is faulty in a run if one of the entry's
names is ``all`` or is found anywhere in its instance path. The path is taken
as the simulator prints it, without backslashes, spaces and brackets, and
without the ``u_`` and ``g_`` prefixes of its names, so the RTL and the
flattened netlists give the same path, for example
``idp_tb.dut.part1.engine2.table.ram``.

The path can end in the simulator's name for the model's initial block
(``unnamedblk2`` in one simulator). A name that also matches that suffix,
such as ``2`` or ``blk``, therefore names every macro. The names of the table
below are safe, and so are these groups: ``staging`` (both staging SRAMs),
``bank`` (the four inverse banks), ``table`` and ``send`` (every dedup table
and send buffer), ``partP.`` (the eight macros of partition P), ``engineE``
(the dedup table and send buffer of engine E in every partition) and ``part``
(all 32 partition macros).

==========================  =======================  ======================
macro                       name                     BIST fail bit
==========================  =======================  ======================
staging SRAM 0              ``staging0``             ``BIST_FAIL_TOP[0]``
staging SRAM 1              ``staging1``             ``BIST_FAIL_TOP[1]``
inverse bank 0              ``bank0``                ``BIST_FAIL_TOP[2]``
inverse bank 1              ``bank1``                ``BIST_FAIL_TOP[3]``
inverse bank 2              ``bank2``                ``BIST_FAIL_TOP[4]``
inverse bank 3              ``bank3``                ``BIST_FAIL_TOP[5]``
partition 0, dedup table 0  ``part0.engine0.table``  ``BIST_FAIL_PART[0]``
partition 0, dedup table 1  ``part0.engine1.table``  ``BIST_FAIL_PART[1]``
partition 0, dedup table 2  ``part0.engine2.table``  ``BIST_FAIL_PART[2]``
partition 0, dedup table 3  ``part0.engine3.table``  ``BIST_FAIL_PART[3]``
partition 0, send buffer 0  ``part0.engine0.send``   ``BIST_FAIL_PART[4]``
partition 0, send buffer 1  ``part0.engine1.send``   ``BIST_FAIL_PART[5]``
partition 0, send buffer 2  ``part0.engine2.send``   ``BIST_FAIL_PART[6]``
partition 0, send buffer 3  ``part0.engine3.send``   ``BIST_FAIL_PART[7]``
partition 1, dedup table 0  ``part1.engine0.table``  ``BIST_FAIL_PART[8]``
partition 1, dedup table 1  ``part1.engine1.table``  ``BIST_FAIL_PART[9]``
partition 1, dedup table 2  ``part1.engine2.table``  ``BIST_FAIL_PART[10]``
partition 1, dedup table 3  ``part1.engine3.table``  ``BIST_FAIL_PART[11]``
partition 1, send buffer 0  ``part1.engine0.send``   ``BIST_FAIL_PART[12]``
partition 1, send buffer 1  ``part1.engine1.send``   ``BIST_FAIL_PART[13]``
partition 1, send buffer 2  ``part1.engine2.send``   ``BIST_FAIL_PART[14]``
partition 1, send buffer 3  ``part1.engine3.send``   ``BIST_FAIL_PART[15]``
partition 2, dedup table 0  ``part2.engine0.table``  ``BIST_FAIL_PART[16]``
partition 2, dedup table 1  ``part2.engine1.table``  ``BIST_FAIL_PART[17]``
partition 2, dedup table 2  ``part2.engine2.table``  ``BIST_FAIL_PART[18]``
partition 2, dedup table 3  ``part2.engine3.table``  ``BIST_FAIL_PART[19]``
partition 2, send buffer 0  ``part2.engine0.send``   ``BIST_FAIL_PART[20]``
partition 2, send buffer 1  ``part2.engine1.send``   ``BIST_FAIL_PART[21]``
partition 2, send buffer 2  ``part2.engine2.send``   ``BIST_FAIL_PART[22]``
partition 2, send buffer 3  ``part2.engine3.send``   ``BIST_FAIL_PART[23]``
partition 3, dedup table 0  ``part3.engine0.table``  ``BIST_FAIL_PART[24]``
partition 3, dedup table 1  ``part3.engine1.table``  ``BIST_FAIL_PART[25]``
partition 3, dedup table 2  ``part3.engine2.table``  ``BIST_FAIL_PART[26]``
partition 3, dedup table 3  ``part3.engine3.table``  ``BIST_FAIL_PART[27]``
partition 3, send buffer 0  ``part3.engine0.send``   ``BIST_FAIL_PART[28]``
partition 3, send buffer 1  ``part3.engine1.send``   ``BIST_FAIL_PART[29]``
partition 3, send buffer 2  ``part3.engine2.send``   ``BIST_FAIL_PART[30]``
partition 3, send buffer 3  ``part3.engine3.send``   ``BIST_FAIL_PART[31]``
==========================  =======================  ======================

For example, dedup table 2 of partition 1 is ``part1.engine2.table`` and
``BIST_FAIL_PART[10]``, and inverse bank 3 is ``bank3`` and
``BIST_FAIL_TOP[5]``.

A dedup table entry holds the 52-bit tag and the 10-bit slot. A send buffer
entry holds the 64-bit ID. An inverse bank entry holds the four 16-bit results
of one input beat.

Pipeline and latency
--------------------

The gradient path fixes the latency from the staging read to the inverse bank
write at 18 cycles without contention. We use 12:

=====  ============================================  =========
cycle  stage                                         level
=====  ============================================  =========
1      staging read                                  top
2      hash, credit check, lane select               top
3      bus launch register, one copy an arm          top
4      partition port register                       partition
5      index and tag hash, queue write               partition
6      pop, test-and-set, table access               partition
7      tag compare, verdict, slot claim, send write  partition
8      verdict output register                       partition
9      return capture                                top
10     window write                                  top
11     beat complete, bank write request             top
12     bank write                                    top
=====  ============================================  =========

The RTL takes 13 cycles, one more than the table. An assertion in the top
times every beat that the scatter reads while the collector is idle, and holds
it to 18 cycles in every bench run. With its bound set to 12 it fails in the
latency run, and with 13 it passes.

Cycles 3 to 4 and 8 to 9 are whole cycles of wire between the levels. The bus
of about 300 bits must reach the far arm around the corner of the L in one
cycle, so it cannot be pipelined away. We keep one launch register for each
arm, placed at the arm's entry.

Credit loop and queue depth
---------------------------

Counted with every register, a credit is taken at the check in cycle 2, the ID
is popped in cycle 6, the partition registers the return, the top captures it
at the end of cycle 7, and the check in cycle 8 uses it. The loop is 6 cycles.
An engine fed by one queue keeps one ID a cycle only while the loop is at most
``QUEUE_DEPTH - 1`` cycles, so ``QUEUE_DEPTH`` is at least 7. It is 8, within
the range of 7 to 10 that keeps the one-owner rate.

Throughput
----------

* A uniform batch of 1,024 IDs is 256 staging words. Four IDs leave each word,
  so the scatter pass takes 256 cycles when no lane waits. This holds only
  because a queue takes up to four writes a cycle (about a third of uniform
  beats put two IDs into one destination) and the next word's read overlaps the
  issue. The 300-cycle budget leaves 44 cycles for credit stalls, window stalls
  and the batch turnover.
* A one-owner batch runs at the engine's rate of one ID a cycle, 1,024 cycles,
  and the budget of 1,040 leaves 16 cycles of turnover. The first pop of a
  batch sees a clear bitmap in the same cycle, so batches follow each other at
  one engine with no bubble.
* The ingest takes 256 cycles for a 1,024-ID batch and overlaps the previous
  batch's scatter, since there are two staging SRAMs.

Verdict window and inverse banks
--------------------------------

At full rate about 10 beats are in flight between the scatter and the window
(cycles 2 to 11). The window holds ``W = 16`` beats. Sequence ``s`` is issued
only after sequence ``s - 16`` has been written to its bank, so a slot is
always free when a result arrives, and ``vd_ready`` only falls in reset.

Each bank takes one write per four input beats, a quarter of its write port.
The banks hold one batch of up to 64 entries. The next batch's write to entry
``k`` waits until the stream has read entry ``k`` of the current batch. The
stream reads one entry of all four banks a beat. A batch that is not a multiple
of four beats ends with a beat in which the missing results have ``tkeep`` low.

Clocks, resets and modes
------------------------

=========  ===========  ====================================  =====================================
clock      source       period                                use
=========  ===========  ====================================  =====================================
``clk``    port clk     1.0 ns (``func``), 10 ns (``shift``)  core, both levels
``pclk``   port pclk    10 ns                                 APB only, asynchronous to ``clk``
=========  ===========  ====================================  =====================================

* ``rst_n`` is asserted asynchronously and released through a two-stage
  synchronizer (``u_core_reset``). The core uses the synchronized reset
  synchronously, because the kit's scan flip-flops have no reset pin. Each arm
  of the L has a two-stage synchronizer of its own (``u_nw_reset``,
  ``u_se_reset``), cleared by ``u_core_reset``, whose output each partition
  takes through its port register. The top's own logic is released by three
  stages (``u_logic_reset``) in the same cycle, so that nothing the top sends
  reaches a partition that is still in reset. The release therefore comes five
  ``clk`` edges after ``rst_n`` rises.
* ``presetn`` resets the APB side alone.
* The bridge's core side is a four-phase handshake. Its acknowledge follows
  the request through a core reset, and in reset each request is acknowledged
  with an error bit and applies nothing. A request is applied once or not at
  all.
* Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
  (``scan_en`` = 1, ``test_mode`` = 1). In ``test_mode`` the ``pclk`` domain
  is clocked from ``clk`` through ``idp_clock_mux``, so every chain shifts on
  the core tree at 10 ns.
* Clock gates are the kit's ICG cell behind ``idp_clock_gate``, with the test
  enable on ``scan_en``. ``CTRL.cg_force`` opens every gate for the
  power-virus run.
* Synchronizers are ``idp_sync``, two stages. Every crossing and the top's
  ``rst_n`` are bounded at 2 ns, except the 1.2 GHz grade's ``pclk`` to ``clk``
  paths (Speed grade 1.2 GHz, Crossings). ``presetn`` is timed like the other
  APB inputs.
* Clock skew is the spread of the arrival of ``clk`` over every register and
  macro clock pin, at each corner's delays. The limits are 80 ps within a
  partition and 100 ps over the top's registers, its macros and the four
  partitions' registers together. The 5% derates are charged in every setup
  and hold check, so the skew is taken without them, and the flat timing
  script prints the derated spread beside it.

Port budgets
------------

Top ports, in ``func``:

=========================  ============================  ==============
ports                      budget outside, each way      edge
=========================  ============================  ==============
``ids_*``                  450 ps                        west
``snd0_*`` to ``snd3_*``   400 ps                        notch
``inv_*``                  500 ps                        south
``apb_*``                  4 ns on ``pclk``              west
others                     20% of the clock period       west
=========================  ============================  ==============

In ``shift`` every port, the scan ports included, has 20% of the 10 ns period.
The external driver is BUFx4_ASAP7_75t_L and each output is loaded with 5 fF.

Partition ports are registered on both sides, so the budgets split the cycle
between the partition's own buffering and the top's wire. The top's launch
register and the partition's input buffers need about 100 ps together, and the
top's wire across an arm takes up to about 300 ps. We give the partition:

======================================  =========================  ===================================
ports                                   outside delay, each way    reason
======================================  =========================  ===================================
``bc_* cr_* vd_* cfg_* bist_* rst_n``   600 ps                     top flip-flop, wire, top flip-flop
``snd_*``                               700 ps                     NIC's 400 ps plus the top's wire
``scan_*`` (``shift``)                  2 ns                       20% of the shift period
======================================  =========================  ===================================

The send stream goes from the partition's flip-flops straight to the top's
ports, so 1,000 - 700 - 30 = 270 ps remain inside the partition for its
clock-to-output and output buffer.

Floorplan
---------

The top is an L. The NIC takes the northeast quarter of the bounding box,
which holds no cell, wire or power strap. The southwest quadrant holds the
top's logic, with the staging SRAMs in its western half beside the ingest and
scatter, and the inverse banks near the south edge beside the collector and
the inverse-stream pins. The northwest arm holds ``u_part0`` (north, MX) and
``u_part1`` (south, R0) with a spine between them. The southeast arm holds
``u_part2`` (north, MX) and ``u_part3`` (south, R0) with a spine between them.
Every partition port lies on its north edge in R0, so each pair faces its
spine. Partitions are never turned by 90 degrees.

* Spines are plain channels of at most 12 um. The northwest spine is reached
  over ``u_part1`` on M7. The southeast pair needs about 660 wires, more than
  a 12 um mouth carries, so a feed channel of at most 12 um runs along the
  south edge under ``u_part3``, and the shared bus rises from it over
  ``u_part3`` on M7.
* The northwest pair's send streams leave from their spine onto the notch's
  west edge; the partitions stand about 11 um clear of that edge so that the
  send pins can spread along it. The southeast pair's send streams rise over
  ``u_part2`` on M7 to the notch's south edge.
* Inside a partition the four destination slices lie along the back edge.
  Each is a dedup table mirrored so that its pins face a logic column, and a
  send buffer facing the column from the other side. Queues, bitmaps and the
  lane and verdict logic fill the band between the macros and the port edge.
* Partitions route signals on M1 to M6, the top on M7. M8 and M9 carry power
  only.

Outlines are fixed from the routed partition and the top's routing grid. The
first estimate was about 164 by 82 um for a partition at 52% and about 350 by
380 um for the bounding box. The fixed outlines are:

=========  ==============================  ==========================================  ============
level      die                             core                                        area, um2
=========  ==============================  ==========================================  ============
idp_part   194.400 x 91.800 um             193.536 x 88.560 um from (0.432, 2.160)     17,845.9
idp_top    L in 400.032 x 406.080 um       the die, notch from (205.632, 207.360)      123,814
=========  ==============================  ==========================================  ============

The partition's core holds 4,274 um2 of cells with scan and 3,933 um2 of
macros from its synthesis. Placement, the clock tree and repair bring the
cells to about 4,930 um2, so the core is sized for 52% of the routed layout,
not of the netlist. The first outline, sized from the netlist at 51.9%
(177.984 x 88.830 um), came to 56.3% once routed.

The partitions' positions follow from the top's tracks. ASAP7's tracks repeat
every 1.728 um across the vertical layers M1 to M7 with the sites, and every
8.64 um across the horizontal ones with the rows, so every partition origin
steps by 1.728 um east and 8.64 um north from one first position. Each edge
of every copy then meets the tracks of each layer in the same way, upright or
mirrored. The router treats a partition's obstruction as wide metal, which
needs 72 nm on M4 to M7, so the nearest track outside a long edge must lie
within minimum spacing of it, so that the router leaves it alone. The first
position is the highest row under the 12 um channel limit for which the south
edge keeps that rule (11.88 um). The partition is 340 rows high, because
91.8 um keeps the rule at its north edge too and leaves 11.88 um spines on the
8.64 um step. The width is whole steps of the grid for 52% at that height.
The northwest pair stands 11.232 um clear of the notch, and ``u_part1`` sits
on the first grid position above the notch's south edge, 3.24 um higher than
the top of ``u_part2``.

The top's L is set by the partitions, the 11.88 um channels and the notch
clearance; its own cells and macros need less than the southwest quadrant
gives them. The top's bounding box is 162,445 um2, of which the notch takes
38,631.

Spare cells
-----------

Both levels carry groups of spare cells for late fixes made in metal. A fix of a few
gates must find every kind it needs in one group, or in two neighbouring groups, within
20 um. The distance is taken in a straight line from the centre of the standard cell
that the fix touches to the centre of the nearest group that holds the kind (the mean
of its cells' centres).

Group mix
~~~~~~~~~

Only cells outside ``DONT_USE`` are used, so every gate is the smallest size that the
kit leaves us. ASAP7 has no multiplexer in any of its libraries. A 2:1 mux is an
AO22x1 with the group's inverter on the select (``Y = S & A | !S & B``).

===========  =====================  =========  =========  ============
kind         cell                   partition  top        inputs tied
===========  =====================  =========  =========  ============
inverter     INVx1_ASAP7_75t_R      4          2          low
NAND2        NAND2x1_ASAP7_75t_R    2          1          low
NOR2         NOR2x1_ASAP7_75t_R     2          1          high
AND2         AND2x2_ASAP7_75t_R     1          1          low
OR2          OR2x2_ASAP7_75t_R      1          1          high
AOI          AOI21x1_ASAP7_75t_R    1          1          low
OAI          OAI21x1_ASAP7_75t_R    1          1          high
mux, AO22    AO22x1_ASAP7_75t_R     2          1          high
buffer       BUFx2_ASAP7_75t_R      1          1          low
flip-flop    SDFHx1_ASAP7_75t_R     1          1          low
tie high     TIEHIx1_ASAP7_75t_R    1          1          
tie low      TIELOx1_ASAP7_75t_R    1          1          
cells                               18         13
area, um2                           1.72       1.33
===========  =====================  =========  =========  ============

Every input is tied through the group's own tie cells, never straight to a rail, and
every output is left open. The ties split the inputs evenly (17 and 17 pins in the
partition's group, 13 and 11 at the top). The flop's D, SE and SI are tied low and its
CLK is on the core clock.

Sizing case
~~~~~~~~~~~

We size a group for the likeliest late fix: a new hold and a clear on write for one
32-bit counter, with its status read back on one bit of the register read mux.

==============================================  ====================================
function                                        spare cells
==============================================  ====================================
count enable = enable and not hold              INV, NOR2
clear strobe = write and register hit           AND2
clear = old clear or (strobe and data bit)      AOI21, INV
clear net to the counter's 32 bits              BUFx2
status bit                                      SDFHx1, INV from QN to Q
status bit loaded on write                      AO22, INV on the select
read mux, ``rdata[k] = hit ? status : old``     AO22, NAND2 with joined inputs
==============================================  ====================================

That is 4 inverters, one NAND2, one NOR2, one AND2, one AOI21, two AO22, a buffer and a
flop: 12 cells, which one partition group holds with a NAND2, a NOR2, the OR2 and the
OAI21 to spare. At the top the case takes two neighbouring groups.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

Groups are added in the layout, after the second (incremental) global placement and
before legalization, in three passes.

* A staggered grid over the die, each row of points shifted by half a pitch, gives a
  group at every point that lies on free row area. Points in macros, their halos, the
  partition's hold-buffer blockages, the top's notch and the partitions' footprint are
  dropped, and the rest move to the nearest legal site.
* One more group stands at the centroid of the placed cells of each module where a
  late fix is likeliest: each engine's queue and each verdict lane in the partition,
  and the register block with its counters (``u_regs``), the ingest's histogram and beat
  control and the scatter's credit counters and staging control at the top.
* Every standard cell, and every free row at points 4 um apart, that is still farther
  than an aim from all groups gets a group, chosen greedily by how many such points it
  brings within the aim. The free rows count because repair and legalization put
  buffers into rows that are empty at global placement. A cell that global placement
  left over a macro is counted at the nearest free site.

The aim is under the 20 um reach. It leaves room for the spread of a group's own cells
and, in the partition, for the hold buffers and cell moves that come later.

================  =========  =======  =====  =====  ===========  ======  =================
level             pitch, um  aim, um  grid   dense  out of aim   groups  spare area, um2
================  =========  =======  =====  =====  ===========  ======  =================
``idp_part``      28         17       20     8      7            35      60.2
``idp_top``       31         18.5     51     5      46           102     135.3
================  =========  =======  =====  =====  ===========  ======  =================

Against each level's cells without spares (4,930 um2 in the partition, 4,770 um2 at
the top), that is 1.2% in the partition and 2.8% at the top. The partition's logic fills
half its rows, and full groups stay near the lower end of the 1 to 2% that we aimed at.
The top's cells fill about a ninth of its rows, spread over the southwest quadrant, the
spines, the feed channel and the strip beside the notch, and repair puts buffers into
all of these. Reach there takes about three times the partition's groups, so a top group
holds about half the partition's gates, and the top still ends above 2%. It is 0.1% of
the L and leaves the top's rows 88% empty, so we keep the reach rather than the share.

Keeping the spares
~~~~~~~~~~~~~~~~~~

Synthesis never sees the spares. Every spare instance is named ``spare_GROUP_KIND_N``.
The combinational spares, the ties and the tie nets are ``dont_touch``, which the database
keeps, so that repair, the clock tree, the ECO stage and fill leave them alone. The
flops are left free, so that the tree builder takes them as sinks of the core clock.
Repair has no reason to touch a flop whose output is open. A fix that takes a spare
must clear the ``dont_touch`` of the cell and of its tie net first, because the database
refuses to disconnect or remove either while it is set.

The spare flops are not stitched into scan. They are created after the chains, so the
chains, their lengths and the scan checks stay as they were, and a fix that takes a
spare flop needs no chain to be cut and rejoined. The scan and shift checks leave out
instances named ``spare_*``. The price is that a spare flop, and a fix that uses it, is
not tested by scan.

The spares take the partition's utilization up by 0.35 points. Hold repair before the
ECO stage no longer pads ends that already meet the margin, which frees more than that,
so the routed partition stays at 52%:

=======================================  ==============  ==============
figure (partition, routed)               release 1.1     with spares
=======================================  ==============  ==============
cells with spares, um2                   4,932.2         4,930.5
spare cells, um2                         0               60.2
utilization                              52.1%           52.1%
utilization without spares               52.1%           51.7%
setup at the ECO stage, SS               +21.5 ps        +31.9 ps
hold at the ECO stage, FF                +10.1 ps        +10.1 ps
=======================================  ==============  ==============

At the top the spares add 0.1 points to the L's 67.3% and 0.3 points to the 12.3% of its
rows that its own cells fill. Channels keep their 11.88 um.

.. image:: images/idp_part_spares.png
   :alt: Routed partition with its spare groups marked

.. image:: images/idp_top_spares.png
   :alt: Routed top with its spare groups marked

``make spare-table`` reads each level's final DEF and fails when a kind of the level's
mix is missing, a group is incomplete, a spare cell has been resized, a spare flop is
not on the clock tree, or a standard cell lies farther than the reach from a group of
any kind. A spare is free while its inputs are on its group's ties and its outputs are
open. The table counts only free spares, and fails on a spare that is wired into the
design but that no ECO data takes, or one that the data takes but the DEF shows free.

Power
-----

* The partitions' grid ends on M6, which holds their supply pins. The top adds
  M7 straps over everything but the notch, and M8 and M9 above them for power
  only.
* Bumps sit on a 50 um grid over the L, VDD and VSS alternating in a
  checkerboard. Each bump is a source point on M9 at its pad.
* Macro power is the specification's figure at an access every cycle: 8 mW
  for a 256 x 256 SRAM, 3 mW for a 256 x 64 SRAM, 3 mW for a 128 x 64 register
  file and 2 mW for a 64 x 64 register file.
* The IR limit is 3% per rail at 1.25 times virus power. Static drop is linear
  in current, so we check at virus power against 3% / 1.25 = 2.4%. The drops
  of the two levels add, so the partition gets 0.8% and the top 1.6%.
* At the top, each partition instance is loaded with its own run's power,
  cells and macros together (about 24 mW of macros a partition). The drop
  analysis feeds a block's current into the middle of each supply pin
  rectangle, so the partition's abstract gives its M6 straps as segments of at
  most 5.4 um, and the current enters the top's grid along every strap.
* Each SRAM and register file at the top has M5 and M6 straps of its own at
  2.7 um, since the analysis feeds a macro's current into the middle of its M4
  bars.

Sizes
-----

The plan was about 26,000 cells a partition with eight macros and 17,000 cells
of the top's own with six, 122,000 in all. ``QUEUE_DEPTH`` moves the
partition's size most. We counted cells at the first synthesis of the
partition, with the flow's synthesis settings:

============  ======  =========
QUEUE_DEPTH   cells   registers
============  ======  =========
7             24,603  5,003
8             26,480  5,283
9             26,951  5,563
10            28,436  5,843
============  ======  =========

A depth of 8 is nearest 26,000, and it keeps one ID a cycle through the
6-cycle credit loop, so ``QUEUE_DEPTH`` is 8. The partition has about 8% more
registers than the 4,900 estimated: a queue entry holds 68 bits (the hash
without its destination bits, the sequence number and the lane), and the
bitmaps alone are 1,024 flip-flops. The send buffer holds the hash too, and
the drain turns it back into the ID, so the queue needs no copy of the ID.

At RTL freeze the partition synthesizes to 27,153 cells with 5,283 registers
at a depth of 8, more than at its first synthesis, because the second review's
fixes keep TDEST and the last entry for two batches in every engine and
register the send stream at the ports.

The top's own logic came out at about 21,000 cells with 5,200 registers
against the 17,000 planned (20,979 cells and 5,202 registers at RTL freeze). The estimate left out registers that the plan
fixes elsewhere: the 256-bit ID capture at the port, the held staging word,
two launch registers of about 300 bits (one an arm), the return capture of 16
verdict slots, a window of 16 beats of four 16-bit results with their
bookkeeping, and the inverse stream's output and skid registers of 289 bits
each. We take 21,000 as the corrected estimate for the top. Nothing was added
to reach a size, and no function was cut.

RTL freeze
----------

The RTL is frozen at the commit that fixed the first outlines. Both levels
then passed every bench run on RTL, and the partition passed a whole sign-off
run. The outlines above replaced the first ones later, with the RTL unchanged,
because the routed partition filled 56.3% of its first core. Later RTL changes need a reason from a report, a review or a failing test,
named in the commit.

The scan output gates moved into the top's RTL after RTL freeze. The review of
release 1.1 gave the reason. In 1.1 the function that holds ``scan_out`` at 0
outside test mode lived only in a patch stage of the layout, so a new synthesis
of the top lost it, and sign-off compared only ``scan_out[7:0]`` with the RTL.
The top now instantiates one ``idp_scan_out_gate`` a port, synthesis keeps all
40, and the stitching ends each of the top's own chains on its gate's chain
input. The partition's RTL is unchanged.

Revision 0x1D90_0002
--------------------

Revision 0x1D90_0002 of the register block changes two things after RTL freeze, both
in ``idp_regs``. COUNT_CLEAR clears only the counters that bits [3:0] of the write
select, so that software can clear the per-batch ``DUPLICATES`` and ``COLLISIONS``
without losing the running ``IDS_IN`` and ``BATCHES_OUT``. A write with [3:0] at 0 still
clears all four, so software written for the first revision works unchanged. ``ID``
reads the new revision. The reason for the RTL change is this change of function
(doc/interface.rst, Registers). The partition does not change.

Release 1.3 made the change on the top of release 1.2 as a metal-only ECO on 13 of
its spare cells, so that 1.2's base masks stayed valid (``runs/idp_top_metal_eco.rst``).
Release 1.5 mends the resets of the top (``runs/idp_reset_mends.rst``), which needs new
flops and a new root for the top's reset tree, so the top of both grades is laid out
from the current RTL again. The ECO's stage and data stay in the tree outside the build
(``eco/idp_top``, ``flow/idp_top/metal_eco.tcl``, ``flow/lib/metal_eco.tcl`` and their
cases), and run at commit cc07bcc.

Speed grade 1.2 GHz
-------------------

The 1.2 GHz grade is the design of revision 0x1D90_0002 laid out again for a core
clock of 0.833 ns at SS, for chips that bin the core at 1.2 GHz. It has the same
RTL, the same 38 macros and ``QUEUE_DEPTH`` 8, and drops into the place of the
1.0 GHz top: outline, notch, pins (names, layers, positions and order) and bump
map are those of release 1.3, and the partition keeps its 194.400 x 91.800 um
outline. Both grades build from the same RTL, and since release 1.5 the top of each is
laid out from it.

``make GRADE=1g2 TARGET`` builds the grade's levels ``idp_part_1g2`` and
``idp_top_1g2`` in ``build/idp_part_1g2`` and ``build/idp_top_1g2``, and any target
named for one of them (``route-idp_part_1g2``, ``signoff-idp_top_1g2``) runs under
the grade by itself. ``make signoff-1g2`` builds both levels and runs their
sign-off and our own scripts. Modules, instances, modes, clocks and ports keep
their names.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 0.833 ns in ``func`` and 10 ns in ``shift``, ``pclk`` at 10 ns,
with the uncertainties and derates of the 1.0 GHz grade. The core period is the
one variable of each level's ``func`` constraints (``CORE_PERIOD``, in ps), which
make passes to every tool and sign-off sets in each configuration.

A chip that runs this grade runs the ID source, the NIC and the gradient path in
the same bin, so each stream keeps its share of the period, rounded up to a whole
ps:

=========================  ===========  ================  ================
ports                      share        1.0 GHz           1.2 GHz
=========================  ===========  ================  ================
``ids_*``                  45%          450 ps            375 ps
``snd0_*`` to ``snd3_*``   40%          400 ps            334 ps
``inv_*``                  50%          500 ps            417 ps
``apb_*``                  4 ns         4 ns              4 ns
others                     20%          200 ps            167 ps
=========================  ===========  ================  ================

Crossings
~~~~~~~~~

The APB request crosses into ``clk`` on the two-stage ``u_regs.u_req_sync``, and its
address, write bit and data are held by the APB side from before the request rises.
The core reads them in the cycle after ``req_sync`` rises: the first stage captures
the request at core edge k, ``req_sync`` is high after edge k + 1, and the registers
that decode the access (the access flag, the BIST quiesce) capture at edge k + 2. A
request launched just before edge k leaves its address and data two core periods, less
the capturing flip-flop's setup (about 40 ps at SS) and the 30 ps setup uncertainty,
and less any lead of the synchronizer's clock over the capturing flip-flop's on the
core tree. At 0.833 ns that is 1,666 - 70 = 1,596 ps before the skew, so we bound
every ``pclk`` to ``clk`` path at 1.5 ns, which leaves 96 ps for the skew between the
two core flip-flops. The 1.0 GHz grade keeps its 2 ns bound, as released. The bound
of ``clk`` to ``pclk`` paths stays at 2 ns in both grades, because the APB side acts two
10 ns ``pclk`` cycles after its own capture. The locked 2 ns is a ceiling for both.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's port budgets are set against the routed top of the grade. ``make
port-split-idp_top_1g2`` reads the top's extracted layout at SS with the partition's
hand-off models, and for each group of partition ports gives the part of the cycle
that the top takes on its worst path. It counts from the partition's own reference
clock, the clock at its ``clk`` pin plus its mean insertion delay at SS in its
sign-off run (about 165 ps). An input's figure is its data's arrival at the pin
after that clock, and an output's is the period less the time from that clock to the
latest arrival that the top allows at the pin. On the grade's final top:

======================================  ===========  ==================  ==========  ======
ports                                   direction    top's worst, ps     budget, ps  spare
======================================  ===========  ==================  ==========  ======
``bc_*``                                in           475.9               500         24.1
``cr_*``                                out          417.7               500         82.3
``vd_valid vd_seq vd_result``           out          456.3               500         43.7
``vd_ready``                            in           247.9               500         252.1
``cfg_*``, ``bist_start``, ``rst_n``    in           396.2               500         103.8
``bist_done bist_fail``                 out          407.0               500         93.0
``snd_tready``                          in           445.9               533         87.1
``snd_tvalid``                          out          512.3               560         47.7
``snd_tdata snd_tdest`` and the rest    out          511.6               560         48.4
======================================  ===========  ==================  ==========  ======

We first set the budgets from the grade's first routed top, whose worst figures were
488.0 ps for the core ports and 520.3 ps for the send stream, so 500 and 533 ps left
12 ps and 13 ps to spare. The next top, with the released pins, took 542.5 ps at
``snd_tvalid``, 9.5 ps past the send budget, so the send outputs now have 560 ps
outside. The send input keeps 533 ps, since the drain's grant needs the time inside.
At 1.0 GHz the same ports had 600 and 700 ps. The send stream's outputs bind: the
partition's registers drive the top's ports through the spine, and the top keeps 334
ps of the cycle for the NIC.

The ready paths cross both levels in one cycle. Their split at SS:

===================  ==========  =====================  ======================  ==================
path                 outside     top                    partition               slack at SS
===================  ==========  =====================  ======================  ==================
``snd*_tready``      334 ps      about 112 ps of route  270 ps inside           +26.6 ps inside
``inv_tready``       417 ps      386 ps inside          none                    +22.0 ps at the top
===================  ==========  =====================  ======================  ==================

Both slacks are on the router's extraction of the final layouts.

For ``snd*_tready`` the top's route is the top's figure (445.9 ps) less the NIC's 334
ps, and the partition has 833 - 533 - 30 = 270 ps inside for the drain's grant, of
which its path from ``snd_tready`` to ``u_drain.out_beat[113]`` leaves +26.6 ps.
``inv_tready`` stays within the top, where it reaches the inverse stream's 289 output
registers (+22.0 ps, to ``u_inverse.inv_tdata[206]``). In earlier tops it read between
+10.5 and +86.5 ps on the router's extraction (``runs/idp_1g2_layouts.rst``): its slack
follows where placement puts those registers against the ``inv_tready`` pin. The final
top's worst path in sign-off is the staging SRAM's read into the credit compare
(+26.1 ps).

Implementation
~~~~~~~~~~~~~~

Release 1.3 met 1.0 GHz with +34.5 ps in the partition and +55.2 ps at the top, so at
0.833 ns every path had to gain up to 167 ps. The grade changes the flow in these
places, each in the level's ``setup_1g2.tcl`` or behind a setting that only the grade
sets, so that the 1.0 GHz grade rebuilds as released:

* Synthesis at 0.833 ns with RVT, LVT and SLVT cells, and repair with all three. SLVT
  is about 15% faster than LVT at SS and leaks about six times as much, and synthesis
  and repair take it only where a path needs it. The layouts hold 11.0% SLVT cells in
  the partition and 12.6% at the top, against the limit of 32% (``make vt-share``).
* Clock trees of LVT buffers. The mean clock arrival at SS in sign-off falls from 209
  to 166 ps in the partition and from 473 to 342 ps at the top, and with it the part of
  every path's clock that the 5% derates charge.
* Every macro is clocked ahead of the registers that its read data feeds
  (``flow/*/clock_tree_1g2.tcl``). The tree builder balances the macros with the
  registers, which left the staging SRAMs 13.9 and 5.1 ps after the credit registers
  and the send buffers 4.2 to 7.9 ps after the drain's. After the tree each lagging
  clock pin gets a buffer of its own, placed at its leaf buffer and fed from a net one
  to three buffers up the tree. Each such net and each clock buffer size is timed, and
  the one that clocks the macro ahead by 10 ps at placement, or by the least above
  that, is kept, since every ps of lead comes off the paths into the macro. The upper
  net gains one buffer's input and a short wire, where moving the macro's own pin there
  had loaded it with the macro's wire and spread the partition's arrivals to 100 ps
  (``runs/idp_1g2_layouts.rst``). A register file's write clock stays on the tree. In
  the final layouts every read clock pin leads its registers by 8.1 to 19.6 ps in the
  partition and 10.0 to 18.8 ps at the top (``make macro-clocks-LEVEL``, which fails in
  the grade on a lag, ``runs/idp_1g2_macro_clocks.rst``).
* The partition's grid stops its M5 straps 0.9 um from a macro, not 1.08 um, so that
  the VDD strap beside slice 3's send buffer reaches the rows below it (``doc/ir.rst``).
  At 1.0 um pdngen still left that strap out.
* The top's spare groups are placed at an aim of 17.0 um, the partition's, not 18.5 um,
  since a repair inverter in the feed channel ended 20.7 um from its group.
* Both levels place the released grade's signal pins as they are
  (``flow/idp_part/pins_release_1_3.tcl`` and ``flow/idp_top/pins_release_1_3.tcl``,
  written by ``make freeze-pins``). The pin placer follows the netlist, and the
  grade's own synthesis had moved 192 partition pins and 674 top pins.
* The top's repair leaves ``scan_en`` and ``test_mode`` free, as the partition's does,
  so that it sizes the scan enable tree for slew.

The top's grid is the 1.0 GHz grade's but for its M8 straps south of y = 150 um, which
are 1.5 um wide about the same centres. Wider M8 straps at a new pitch cut the worst
VSS drop further but moved the ends of the M9 straps beside the notch, which are the
abstract's supply pins, so they were taken out again (``runs/idp_1g2_layouts.rst``).
Placement, the floorplans, scan, the spare mix and the ECO stage are those of the
1.0 GHz grade. We added no fence for the scatter's credit logic or the drain, since the first
placement met setup at both levels and gave no path to judge one by.

Drop-in
~~~~~~~

A chip takes either grade in the same place. ``make dropin`` compares the grade's top
abstract with release 1.3's, and the pins and die area of its DEF with those of release
1.3's final DEF: the macro, its size and L-shaped outline, and every pin's name,
direction, use, layer, rectangle and order along its edge, supply pins included. It
fails on any difference, and ``make case-dropin_pin_moved`` shows it fail on one pin
moved by one M4 track. Obstructions are shown and not judged, because the grade's SLVT
cells add implant layers to them. The grade's top and partition pass it, since both
place the released grade's pins (Implementation), and the top's grid, and so its M9
supply pins under the bumps, is the 1.0 GHz grade's. ``make notch-access`` routes a
chip's wires to the notch pins of the grade's abstract.
