Bormio-IDP interface
====================

Bormio-IDP (``idp_top``) takes batches of 64-bit sparse IDs, finds each ID's
owner chip, removes duplicates per owner and sends each owner's unique IDs to
the NIC. For every input ID it returns a 16-bit result, in input order, to the
gradient path. This note gives everything that is seen at the ports and
registers. A testbench can be written from it alone.

Core clock ``clk`` runs at 1.0 GHz. APB runs on ``pclk`` (100 MHz),
asynchronous to ``clk``. All stream ports are AXI4-Stream on ``clk``: a
transfer happens on a rising edge of ``clk`` with ``tvalid`` and ``tready``
both high. A master never lowers ``tvalid`` or changes its payload before the
transfer.

Hash
----

Every ID ``x`` is hashed by a fixed bijection of 64 bits, three XOR-shift steps
in this order::

    y = x ^ (x << 13)
    y = y ^ (y >> 7)
    y = y ^ (y << 17)

Shifts are logical and the result is truncated to 64 bits. The hash ``y`` is
split into three fields:

========  ==========  =====================================================
field     bits of y   use
========  ==========  =====================================================
dest      [3:0]       destination 0 to 15; partition ``dest[3:2]`` serves it
index     [11:4]      entry of the destination's dedup table
tag       [63:12]     stored in the table; equal tags mean equal IDs
========  ==========  =====================================================

Because the hash is a bijection, two IDs with the same destination, index and
tag are the same ID. Each step is inverted by repeating the shift until it runs
out of bits (for example ``x = y ^ (y << 13) ^ (y << 26) ^ (y << 39) ^ (y << 52)``
for the first step), so a test can build IDs with a chosen destination, index
and tag.

Batches and dedup
-----------------

IDs arrive four to a beat. A batch is ``BATCH.beats + 1`` beats (1 to 256
beats, so 4 to 1,024 IDs). The stream has no TLAST: the unit counts beats. The
batch size and the owner map are sampled when the first beat of a batch is
accepted and apply to that whole batch. A write to either register while a
batch is open takes effect from the next batch's first beat. A write that is
in progress (``psel`` to ``pready``) as a batch's first beat is accepted gives
that batch either the old or the new value, for the whole batch.

The ID with index ``i`` in the batch is lane ``i mod 4`` of beat ``i / 4``.
Each destination handles its IDs in input order (beat, then lane). For every
destination the unit keeps a 256-entry table for the batch, empty at the
batch's start, and a slot counter that starts at the destination's base offset.
The base offset of destination ``d`` is the number of IDs of the batch whose
destination is below ``d``. For each ID in turn:

==================================  =============  ============================  =====
table entry at the ID's index       verdict        slot                          sent
==================================  =============  ============================  =====
empty                               unique (0)     counter, then counter + 1     yes
holds the same tag                  duplicate (1)  the slot stored in the entry  no
holds another tag                   collision (2)  counter, then counter + 1     yes
==================================  =============  ============================  =====

A unique ID fills the entry with its tag and slot. A collision leaves the entry
as it was, so the first ID to reach an entry keeps it for the whole batch. No
ID is ever dropped: every ID gets a slot whose sent ID equals it. Slots of
destination ``d`` run from its base offset upward without gaps, in the order in
which its IDs were sent. Tables are empty again at the next batch.

Result
------

Each input ID gets one 16-bit result:

=======  ========  ==========================================================
bits     field     value
=======  ========  ==========================================================
[1:0]    verdict   0 unique, 1 duplicate, 2 collision (3 is never sent)
[11:2]   slot      0 to 1,023, as in the table above
[15:12]  dest      the ID's destination (``dest`` field of the hash)
=======  ========  ==========================================================

Ports of ``idp_top``
--------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  ====  =====  ==========================================================
port              dir   width  description
================  ====  =====  ==========================================================
clk               in    1      core clock
rst_n             in    1      core reset, active low, asynchronous assertion
pclk              in    1      APB clock
presetn           in    1      APB reset, active low, asynchronous assertion
scan_en           in    1      scan shift enable; 0 in functional use
test_mode         in    1      scan test mode; 0 in functional use
scan_in           in    40     scan chain inputs
scan_out          out   40     scan chain outputs; 0 while test_mode is 0
================  ====  =====  ==========================================================

Chains 0 to 7 are the top's own. Chains ``8 + 8p`` to ``15 + 8p`` belong to
partition ``p``.

Each ``scan_out[n]`` is the last flip-flop of chain ``n`` ANDed with
``test_mode``, with no register between. The RTL holds the 40 gates, each a kit
AND cell in ``idp_scan_out_gate``. Scan is stitched after synthesis. Until then the
gates of chains 8 to 39 take the partitions' ``scan_out`` pins, which the
partition's RTL ties low, and the gates of chains 0 to 7 take a tie-low, which the
stitching replaces with the chain's last flip-flop.

At every clock edge while ``test_mode`` is 0, every bit is 0, whatever the clocks,
resets and ``scan_en`` do. At every clock edge while ``test_mode`` is 1, each bit
equals the last flip-flop of its chain, in capture as well as in shift.

The gate is on ``test_mode`` rather than ``scan_en`` because the tester strobes
``scan_out`` before the first shift edge. At that strobe each chain's last
flip-flop already holds its first bit of the captured response, and ``scan_en``
can still be 0 from the capture cycle. Gated by ``scan_en``, that bit would read
0. ``test_mode`` stays at 1 for the whole test, so every bit is seen.

The partition's ``scan_out`` pins are not chip pins and are not gated. Outside
test mode they follow the last flip-flop of their chains.

ID stream (``ids_``), slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ====  =====  =======================================================
port        dir   width  description
==========  ====  =====  =======================================================
ids_tdata   in    256    four IDs; lane ``j`` in bits ``[64j+63:64j]``
ids_tvalid  in    1
ids_tready  out   1      low in reset, during BIST, for two ``clk`` cycles while a write
                         of 1 to ``BIST_CTRL`` is judged (whether the start is taken or
                         refused), and while no staging SRAM is free
==========  ====  =====  =======================================================

A staging SRAM stays free for the batch that fills it, so ``ids_tready`` stays
high through a batch's beats unless one of the other causes holds it low.

Send streams (``snd0_`` to ``snd3_``), masters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stream ``sndP`` carries the IDs sent for destinations ``4P`` to ``4P+3``.

=============  ====  =====  =======================================================
port           dir   width  description
=============  ====  =====  =======================================================
sndP_tdata     out   128    first ID in ``[63:0]``, second in ``[127:64]``
sndP_tkeep     out   16     ``16'hffff`` for two IDs, ``16'h00ff`` for one
sndP_tdest     out   4      owner chip: the batch's owner map entry for the destination
sndP_tlast     out   1      last beat of the destination's packet for the batch
sndP_tvalid    out   1
sndP_tready    in    1
=============  ====  =====  =======================================================

Each destination that has at least one ID in a batch sends one packet for it:
its sent IDs in slot order, two to a beat, the last beat with one ID when their
number is odd, and TLAST on the last beat. A destination with no ID in a batch
sends nothing. Both IDs of a beat belong to one destination and one batch.
Packets of one destination leave in batch order. Beats of the four
destinations of a stream may interleave, and each beat's TDEST names its owner.
An owner map that gives two destinations of one partition the same chip is
legal, but their packets then interleave under one TDEST. Unused data bytes
(``tkeep`` low) are zero.

The four destinations of a stream take turns, one beat a turn, in the order
``4P`` to ``4P+3`` and round again. A destination with no beat ready at its
turn is passed over until the next round. Up to three beats that have been
granted wait in the stream's output stages, and they leave in the order of
their grants. Which destination opens a batch's packets is not defined. The
NIC may rely on a bound. Once a destination's next beat belongs to a batch
whose last inverse beat has been accepted, at most five beats of the stream's
other destinations leave before that beat. The count starts at that
acceptance, or at the destination's previous beat if that comes later.

Inverse stream (``inv_``), master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ====  =====  =======================================================
port        dir   width  description
==========  ====  =====  =======================================================
inv_tdata   out   256    16 results; result ``j`` in bits ``[16j+15:16j]``
inv_tkeep   out   32     two bytes for each result that exists
inv_tlast   out   1      last beat of the batch
inv_tvalid  out   1
inv_tready  in    1
==========  ====  =====  =======================================================

A batch of ``B`` beats gives ``ceil(B / 4)`` inverse beats. Inverse beat ``k``
holds the results of the batch's IDs ``16k`` to ``16k+15``, result ``j`` for ID
``16k + j``. In the last beat, results for IDs beyond the batch have their
``tkeep`` bytes low and their data zero. Batches leave in the order they
arrived.

APB (``apb_``), slave on ``pclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ====  =====  =========================================
port          dir   width  description
============  ====  =====  =========================================
apb_paddr     in    12     byte address; bits [1:0] are ignored
apb_psel      in    1
apb_penable   in    1      not read; the bridge starts on ``psel``
apb_pwrite    in    1
apb_pwdata    in    32
apb_prdata    out   32
apb_pready    out   1
apb_pslverr   out   1
============  ====  =====  =========================================

APB follows AMBA APB3 with wait states. Every access takes at least four
``pclk`` cycles, because it crosses to the core clock and back, and at most
five, apart from the first after an APB reset. It takes four, or five when it
follows the previous access at once. An access to an unmapped address
completes with ``pslverr`` high, reads 0 and changes nothing. A write to a
read-only register or field is ignored and completes without error. A read of
a write-only register (``COUNT_CLEAR``, ``BIST_CTRL``) returns 0 without error.
``apb_pready`` falls with ``presetn`` through no register, so it is low at
every ``pclk`` edge while ``presetn`` is low, power-up included. Like the other
APB inputs, ``presetn`` is given 4 ns after a ``pclk`` edge, and a fall later in
the cycle may reach ``apb_pready`` only after the next edge.

Registers
---------

All registers are 32 bits and sit in the core clock domain. Reset is the core
reset. Fields not listed read 0 and ignore writes.

=======  ==============  ======  ===========  ==============================================
offset   name            access  reset        fields
=======  ==============  ======  ===========  ==============================================
0x000    ID              RO      0x1D90_0002  identification
0x004    CTRL            RW      0            [0] cg_force: every clock gate open
0x008    BATCH           RW      0xFF         [7:0] beats: batch size in beats, minus one
0x00C    STATUS          RO      0x1          [0] idle; [1] bist_busy; [2] ingest_open
0x010    OWNER_LO        RW      0x7654_3210  [4d+3:4d] owner chip of destination d, d = 0..7
0x014    OWNER_HI        RW      0xFEDC_BA98  [4(d-8)+3:4(d-8)] owner chip of destination d, d = 8..15
0x020    IDS_IN          RO      0            IDs accepted, modulo 2^32
0x024    BATCHES_OUT     RO      0            batches whose last inverse beat has left, modulo 2^32
0x028    DUPLICATES      RO      0            results with verdict duplicate, modulo 2^32
0x02C    COLLISIONS      RO      0            results with verdict collision, modulo 2^32
0x030    COUNT_CLEAR     WO      -            [0] IDS_IN; [1] BATCHES_OUT; [2] DUPLICATES;
                                              [3] COLLISIONS: a write clears each counter
                                              whose bit is 1, or all four if [3:0] is 0
0x040    BIST_CTRL       WO      -            [0] start
0x044    BIST_STATUS     RO      0            [0] done; [1] fail; [2] refused
0x048    BIST_FAIL_TOP   RO      0            [1:0] staging SRAM 0..1; [5:2] inverse bank 0..3
0x04C    BIST_FAIL_PART  RO      0            [8p+3:8p] dedup tables 0..3 of partition p;
                                              [8p+7:8p+4] send buffers 0..3 of partition p
=======  ==============  ======  ===========  ==============================================

* ``STATUS.idle`` is 1 when no batch is open at the ingest, no batch waits or
  runs in the scatter, every engine has closed and sent every batch, and the
  inverse stream has sent every batch's last beat.
* ``STATUS.ingest_open`` is 1 between the first and last beat of a batch at
  the ingest.
* A COUNT_CLEAR write clears the counters that its bits [3:0] select. A write
  with [3:0] at 0 clears all four, as in revision 0x1D90_0001, and bits [31:4]
  are ignored. A counter that the write does not select keeps its value and
  goes on counting in that cycle.
* A counter increment and a COUNT_CLEAR that selects that counter in the same
  cycle: the clear wins.
* ``DUPLICATES`` and ``COLLISIONS`` count a result when it is written to its
  inverse bank, before its inverse beat leaves.
* ``STATUS.idle`` reads 1 at most 6 ``clk`` cycles after the last send and
  inverse transfers of the last open batch.
* A write of 1 to ``BIST_CTRL`` holds ``ids_tready`` low for two ``clk``
  cycles while it is judged, whether the start is taken or refused, so that no
  beat is accepted in the cycle judged against ``STATUS.idle``. A write with
  [0] at 0 does nothing.
* ``BIST_CTRL.start`` is taken only while ``STATUS.idle`` is 1 and no BIST
  runs. It then clears ``BIST_STATUS`` and both fail registers and starts a
  March test of all 38 macros. ``ids_tready`` stays low until the test ends. At
  the end ``done`` is set and ``fail`` is the OR of the fail bits. ``done`` is
  set at most 2,600 ``clk`` cycles after the start is taken, and so at most
  that long after the write that started it completes. A start that is not
  taken sets ``refused`` and changes nothing else, apart from the two cycles of
  ``ids_tready`` above. ``refused`` is cleared by the next start that is taken.
* BIST leaves macro contents undefined. The next batch still behaves as
  above, because tables are only read where the batch has written them.

Resets
------

Each reset acts alone.

* **Core reset** (``rst_n`` low). Asserted asynchronously, released five
  ``clk`` edges after ``rst_n`` rises: the fifth rising edge of ``clk`` after
  the rise is the last in reset, and the logic of the top and of every
  partition runs from the sixth. It clears the registers, counters, every
  open batch, every queue and send buffer state, and BIST. While it and its
  release are pending, ``ids_tready``, ``snd*_tvalid`` and ``inv_tvalid`` are
  low. IDs that were accepted before the reset are lost, and their results and
  send packets may be cut short. The first beat accepted after the release
  opens a new batch with the reset configuration (256 beats, identity owner
  map).
* **APB reset** (``presetn`` low). Returns the APB side to idle and holds
  ``apb_pready`` low. Core registers, counters and traffic are not touched. An
  access that the bridge had started when ``presetn`` fell, that is one whose
  setup phase was sampled at a ``pclk`` edge before the fall and which had not
  completed, is abandoned: a write is applied once or not at all, and never
  after the next access has started. Such an access is not answered while its
  ``psel`` stays high, so the master drops ``psel`` in the reset. Any other
  access, including one whose ``psel`` rose while ``presetn`` was low, is
  served as below. At power-up the bridge holds no state until the first
  ``pclk`` edge of the APB reset, so ``psel`` must be low at that edge.

After ``presetn`` rises, the release passes two ``pclk`` flip-flops, and the
bridge then waits two more edges until its acknowledge synchronizer, which
leaves reset high, has dropped. Count the rising edges of ``pclk`` from the
first one after ``presetn`` rises (edge 1), and let S be the edge at which
``psel`` of the first access is first sampled high (S = 0 if ``psel`` rose
while ``presetn`` was still low). With ``clk`` running, that access completes
at edge max(S + 4, 9), which means ``pready`` is sampled high there. An access
started in the first cycle after ``presetn`` rises (S = 1 or 2) therefore
completes at edge 9, and like any later access it returns the register's value,
or applies its write, with ``pslverr`` low unless the address is unmapped. A
release that falls within the flip-flops' recovery time of an edge may be
counted from the next edge.

The APB side does not see the core reset, so an access is decided when its
request reaches the core. The bridge sends every request at ``pclk`` edge
C - 4, C being the edge at which the access completes, and the core takes it
at the third ``clk`` edge after that edge and applies it at the fourth. If the
core reset or its release is pending at either of these ``clk`` edges, the
access completes with ``pslverr`` high and applies nothing. Otherwise it is
applied once and completes OKAY, even if ``psel`` rose during a core reset.

While ``test_mode`` is 1 the reset synchronizers are bypassed. ``rst_n`` low
then resets the top's logic at the next ``clk`` edge and the partitions' logic
one edge later, through their port register, and its release follows ``rst_n``
in the same way. ``presetn`` likewise reaches the APB side directly.

``pclk`` runs in functional use. It may stop while ``presetn`` is held low only
once it has had a rising edge in that APB reset before the core reset is
released, since that edge clears the bridge's request, which otherwise holds
its power-up value. The core then runs with the configuration of its reset,
and no register can be reached until ``pclk`` runs again and ``presetn``
rises.

Where requests meet
-------------------

========================================================  ==============================================================
case                                                      outcome
========================================================  ==============================================================
two IDs of one destination in one beat                    handled in lane order, both in the same cycle at the queue
a duplicate immediately after its first copy              duplicate, with the first copy's slot (table read after write)
a collision followed at once by a new ID                  collision takes counter ``c``, the new ID ``c + 1``, both sent
a batch's first ID right after the previous batch's last  the first ID takes the new batch's base offset
a batch while the other staging SRAM still scatters       ``ids_tready`` is low until a staging SRAM is free
a batch while an older batch's inverse beats wait         results of the new batch wait, and order is kept
batch n+2 while a destination has not sent batch n        the scatter of batch n+2 waits
owner map or batch size written while a batch is open     applies from the next batch, the open batch keeps its values
owner map or batch size in progress at a first beat       the batch takes the old or the new value, for the whole batch
APB request reaching the core in a core reset             completes with PSLVERR and applies nothing (see Resets)
APB access in the first cycle after a core reset ends     completes normally
APB access in the first cycle after ``presetn`` rises     completes at the ninth ``pclk`` edge after the rise, normally
BIST start while not idle                                 refused, ``BIST_STATUS.refused`` set
BIST start meeting a batch's first beat                   refused and the batch runs, or taken and the beat waits for the end
a counter increment in the cycle of COUNT_CLEAR           a selected counter reads 0 afterwards, the others count on
two engines' results for one lane in one cycle            both delivered, in either order
``bist_start`` while a partition's test runs              ignored
========================================================  ==============================================================

Throughput and latency
----------------------

* With all streams ready and IDs spread evenly over destinations, batches of
  1,024 IDs complete at most 300 cycles apart once the first is done.
* With every ID of a batch in one destination, batches of 1,024 IDs complete
  at most 1,040 cycles apart.
* The interval between two batch completions is measured between the cycles in
  which their last inverse beats are accepted.
* On an idle unit with all streams ready, the last inverse beat of a one-beat
  batch is valid at most 40 cycles after its ID beat is accepted. Of this, at
  most 18 cycles run from the staging read to the write of the result into an
  inverse bank.
* The ID stream accepts one beat a cycle while a staging SRAM is free, apart
  from the two cycles in which a write of 1 to ``BIST_CTRL`` is judged.

Partition ports (``idp_part``)
------------------------------

The four partitions are copies of one hardened block, ``u_part0`` to
``u_part3``. Partition ``p`` serves destinations ``4p`` to ``4p+3``; its
engine ``e`` serves destination ``4p + e``. The partition has no strap for its
own number. Every output comes straight from a flip-flop. Every input reaches
flip-flops through at most a buffer tree and one enable or multiplexer, so that
almost a whole cycle is left for the wires of the top.

================  ====  =====  ===============================================================
port              dir   width  description
================  ====  =====  ===============================================================
clk               in    1      core clock
rst_n             in    1      the top's synchronized core reset, active low, used synchronously
bc_valid          in    4      lane ``j`` carries an ID for this partition
bc_id             in    256    lane ``j`` ID in ``[64j+63:64j]``, shared by all partitions
bc_seq            in    16     lane ``j`` beat sequence number in ``[4j+3:4j]``, shared
bc_dest           in    8      lane ``j`` engine (local destination) in ``[2j+1:2j]``, for this partition
bc_batch_valid    in    1      a batch descriptor for all four engines
bc_base           in    40     engine ``e`` base offset in ``[10e+9:10e]``
bc_count          in    44     engine ``e`` ID count in ``[11e+10:11e]``, 0 to 1,024
bc_tdest          in    16     engine ``e`` owner chip in ``[4e+3:4e]``
cr_credit         out   4      engine ``e`` popped one ID from its queue
cr_done           out   4      engine ``e`` has finished a batch: closed it and, if it sent any ID, sent its TLAST beat
vd_valid          out   4      verdict slot ``j`` holds a result for a lane-``j`` ID
vd_seq            out   16     slot ``j`` beat sequence number in ``[4j+3:4j]``
vd_result         out   56     slot ``j`` result in ``[14j+13:14j]``: ``{engine[1:0], slot[9:0], verdict[1:0]}``
vd_ready          in    4      the top takes slot ``j``
snd_tdata         out   128    send stream, as ``sndP_`` at the top
snd_tkeep         out   16
snd_tdest         out   4
snd_tlast         out   1
snd_tvalid        out   1
snd_tready        in    1
cfg_cg_force      in    1      every clock gate open
bist_start        in    1      one-cycle pulse: run the March test of the eight macros
bist_done         out   1      set when the test ends, cleared by the next start
bist_fail         out   8      ``[3:0]`` dedup tables, ``[7:4]`` send buffers; valid with done
scan_en           in    1
test_mode         in    1
scan_in           in    8
scan_out          out   8      tied low until scan is stitched
================  ====  =====  ===============================================================

Rules at the partition's ports:

* A batch's descriptor arrives at least one cycle before its first lane. At
  most two batches are open in the engines. The top sends batch n+2's
  descriptor only after ``cr_done`` has pulsed for batch n at all four engines.
  An engine with a count of zero closes the batch at once and pulses
  ``cr_done`` without sending.
* Lanes of one cycle hold IDs of one batch. For each engine, the IDs come in
  input order, and lower lanes of one cycle come first.
* The top sends a lane to engine ``e`` only while it holds a credit for that
  engine. Each engine starts with ``QUEUE_DEPTH`` credits after reset and
  returns one on ``cr_credit`` for each pop.
* A verdict slot holds its value until ``vd_ready`` is high.
* ``cr_done`` pulses come in batch order for each engine, a few cycles after
  the close or the TLAST transfer. The top counts them and needs no timing.
* The top's collector adds the partition number as ``dest[3:2]`` of each
  result.
