=====================================
MAREEBA-RXA Replica-Exchange Annealer
=====================================

1. Design
=========

MAREEBA-RXA is a replica-exchange Ising annealer tile. It holds one fully
coupled problem of 256 spins with signed 4-bit couplings and anneals 32
replicas of that problem at once, each replica at a temperature taken from a
programmed ladder of 32 positions. Neighbouring positions exchange their
replicas at a programmed interval. The tile is built in the ASAP7 kit and
closed at 1.067 GHz (937 ps) at the slow corner (SS, 0.63 V, 100 C). It is
one of 32 identical tiles in an annealing accelerator, so its outline, its
pin edge and its upper metal are set by the chip.

The tile has two levels. Four copies of the hardened partition
``rxa_partition`` each anneal eight replicas. The top level ``rxa_tile`` holds
the coupling store, the row arbiter and crossbar, the exchange unit, the load
and readout streams and the AHB-Lite register interface.

The formulation, the signed 4-bit couplings and the trial rule follow
*Scalable Fully-Coupled Annealing Processing System Implementing 4096 Spins
Using 22nm CMOS LSI*, sections II and III. That work anneals one replica with
many parallel trials. This tile adds the replica ladder and the exchange
between its positions.

The ports, registers and packet formats are given in the interface
specification (*MAREEBA-RXA Interface*). Sizes in this document are those of
``LANES`` = 32, which the locked throughput goal of 128 trials per cycle
requires (section 10.1).

2. Formulation
==============

2.1 Spins, couplings and fields
-------------------------------

A spin s_i is +1 or -1 and is stored as one bit, 0 for +1 and 1 for -1. The
coupling J_ij is a signed 4-bit value from -8 to 7. The tile reads row k of
the coupling store when spin k flips and adds it to the fields of all spins,
so the host must store a symmetric matrix (J_ij = J_ji).

The local field of spin i is

   h_i = (sum over j /= i of J_ij s_j) + b_i

The diagonal J_ii is not part of the field. The external field b_i is folded
into the loaded field and is not stored separately. The host must leave J_ii
out of the fields that it loads. The tile masks J_kk to zero when it applies
the flip of spin k, whatever the store holds at that place.

A field is a 15-bit two's-complement value. The host must keep the
magnitude of every h_i below 2^14 for every spin state, which bounds the
magnitude of b_i by 2^14 - 1 minus the sum over j /= i of the magnitudes of
J_ij. Field arithmetic wraps at 15 bits.

2.2 Energy
----------

The energy of a replica is

   E = -(sum over i < j of J_ij s_i s_j) - (sum over i of b_i s_i)

Flipping spin k changes it by dE = 2 s_k h_k, with s_k and h_k taken before
the flip. Each replica's energy is held in a 24-bit two's-complement register
that the host loads with the state, and the tile adds dE at each flip. Energy
arithmetic wraps at 24 bits.

3. Annealing step
=================

3.1 Trial and selection
-----------------------

A step of one replica tests all 256 spins against the replica's temperature T
(14-bit unsigned). For spin i the tile draws a random sign r_i and a random
priority p_i of 10 bits (section 6). The spin is a candidate when the sign of
h_i + r_i T differs from s_i. A sum of exactly zero counts as positive, so
spin i (with s_i = +1) is a candidate exactly when h_i + r_i T < 0, and spin i
with s_i = -1 is a candidate exactly when h_i + r_i T >= 0.

Among the candidates the one with the highest priority is chosen. Ties go to
the lower spin index. A step with no candidate flips nothing. The chosen spin k
gives the flip decision (k, s'_k = -s_k) and the energy change 2 s_k h_k, which
is added to the replica's energy when the decision is made. The replica's step
count (24 bits, wrapping) is incremented with every decision, whether or not
a spin was chosen.

3.2 Applying a flip
-------------------

The flip decided in step n is applied in step n+1, during the same pass that
tests the spins for step n+1. Applying flip k adds 2 s'_k J_ik to every field
h_i (i /= k) and sets s_k to s'_k. The fields and spins tested in step n+1 are
the ones after this update. A run ends with an apply-only frame (section 4.5),
so after a run the spins, fields, energy and step count of every replica
describe the same state.

4. Partition schedule
=====================

4.1 Frames and slots
--------------------

Each partition anneals eight local replicas (0 to 7) with one datapath of 32
lanes. The 256 spins of a replica form eight groups of 32 spins, and group g
holds spins 32g to 32g+31, spin 32g+l on lane l. A frame is 64 slots. In slot
t of a frame the datapath takes replica t mod 8 and group t div 8, so the
eight groups of a replica are eight slots apart and each frame holds one pass
of every replica. Frame n of a run is step n of all eight replicas.

4.2 Pipeline
------------

Each slot passes through three stages on consecutive cycles. The pipeline
advances one slot per cycle unless it is frozen (section 4.4).

The stages of one slot are listed below.

===== ======================= =================================================
Stage Cycle                   Action
===== ======================= =================================================
R     c                       field read address {replica, group} to the eight
                              field macros
U     c+1                     pending flip applied to the 32 fields and spins,
                              trial of the 32 lanes, updated words written
                              back through the second port, candidates
                              registered
S     c+2                     32-way selection, merged into the replica's
                              running best; at group 7 the decision register
                              is loaded
===== ======================= =================================================

A replica's word is read again 64 slots after it is written, so no read meets
its own pending write. The running best carries the priority, spin index,
field and spin of the best candidate so far in the pass. Groups are processed
in increasing order, so a later group's candidate replaces the running best
only with a strictly higher priority.

4.3 Row loop
------------

Each pass that applies a flip needs the coupling row of that flip, which the
coupling store returns as eight 128-bit slices, slice g holding J_k,32g+l on
bits 4l+3 to 4l. The slot of group g needs slice g at its U stage.

The decision of replica r in step n is registered at the end of the S stage of
its group 7 slot, which is frame cycle 58+r. Its group 0 slot of step n+1
reaches the U stage in frame cycle 65+r. The decision is therefore valid 6
cycles before the first slice of its row is needed, inside the 9 cycles that
the architecture allows for the partition's row buffering.

The loop without contention takes the cycles below. Cycle 0 is the cycle in
which the partition drives the request.

===== ================= =====================================================
Cycle Place             Action
===== ================= =====================================================
0     partition         request driven on ``row_req_*`` from the decision
                        register or the request queue
1     top, arbiter      requests of the four partitions arbitrated, equal
                        (row, slice) requests merged, bank address registered
2     coupling bank     read, crossbar selection, slice registered at the
                        store's edge facing the partition
3     partition         slice registered into the slice buffer
4-5   partition         spare; the slice waits in the slice buffer
6     partition         U stage uses the slice (group 0 slot)
===== ================= =====================================================

A slice that the arbiter delays by up to two cycles therefore costs nothing.
Slots of a replica whose pending flip is empty need no slice and make no
request.

The partition issues at most one request per cycle, in slot order, with an
issue pointer that runs ahead of the pipeline. The request for a slot is
issued no earlier than the cycle after the slot 8 places before it completes
its S stage, because the decision for a group 0 slot is known only then. The
pointer therefore holds at most 7 requests in flight or slices buffered, and
the slice buffer has 8 entries. It is built as a head register and a ring of
eight entries, one more than it can fill, so that the ring entry at the write
pointer is always free and is clocked in every cycle. Its clock gates are then
enabled from registers alone, because a gate enable from the slice port would
have to arrive about 180 ps ahead of the registers' clock.
The top keeps a request queue of 8 entries for each partition, which therefore
never overflows.

4.4 Freeze
----------

The whole pipeline of a partition freezes in any cycle in which the slot at
the U stage needs a slice that is not yet in the slice buffer, or in which it
waits for temperatures (section 5.3). In a frozen cycle no stage advances, no
field is written, the random source does not advance and no counter of the
frame moves, so results never depend on freezes. Each frozen cycle counts as
one stall cycle of the partition. The stall rate is the share of partition
cycles frozen during a run.

4.5 Runs
--------

A run of N steps (register ``STEPS``) is frames 1 to N, followed by one
apply-only frame. The apply-only frame applies every pending flip and makes no
trial, no random draw and no decision. The flip table is then cleared. A run
with N = 0 is the apply-only frame alone. Loading the state of a replica also
clears its flip table entry.

All partitions start frame 1 in the same cycle. Each then runs its own frames
and freezes on its own, so partitions drift apart by the stalls that each has
had. They meet again at exchange events (section 5.3).

A stop (``CONTROL.STOP``) sets the effective run length for every partition
to the smaller of N and c + 2, where c is the largest number of steps that any
partition has completed when the stop takes effect. Every partition can reach
that step, since none is further than step c + 1. The effective length also
governs which exchange events are performed (section 5.2). A stop does not
change ``STEPS``.

5. Replica exchange
===================

5.1 Ladder and events
---------------------

The ladder has 32 positions. Position 0 is the coldest. The host programs for
each position p a temperature T_p (14-bit unsigned) and an inverse
temperature B_p (16-bit unsigned) already scaled by log2(e). The position map
says which replica stands at each position. A replica's temperature is the
T of its position.

With a non-zero interval M (register ``INTERVAL``), exchange event k (k = 1,
2, ...) follows step kM. Odd events compare positions (0,1), (2,3) up to
(30,31), and even events compare (1,2), (3,4) up to (29,30). The pairs are
evaluated in increasing position order.

5.2 Acceptance
--------------

For a pair at positions p and p+1 holding replicas a and b, with energies E_a
and E_b taken at the end of step kM, the tile forms

   D = (B_p - B_p+1) (E_a - E_b)

as a signed product. One 16-bit draw u is taken from the exchange random
source for every pair evaluated (section 6.2). The swap is accepted when
D >= 0. For D < 0, with x = -D, n = x >> 16 and j = (x >> 12) mod 16, the
swap is accepted when u < (F[j] >> n), where F[j] = round(65536 x 2^(-j/16))
is given in the table below. For n >= 17 the threshold is zero.

== ======== == ======== == ======== == ========
j  F[j]     j  F[j]     j  F[j]     j  F[j]
== ======== == ======== == ======== == ========
0  65536    4  55109    8  46341    12 38968
1  62757    5  52773    9  44376    13 37316
2  60097    6  50535    10 42495    14 35734
3  57549    7  48393    11 40693    15 34219
== ======== == ======== == ======== == ========

An accepted swap exchanges the replicas of the two positions in the map, so
each of the two replicas takes the other position's temperature.

Event k is performed only when kM + 2 is not beyond the effective run length.
Otherwise its energies are discarded, so the position map and the temperatures
agree when a run ends.

5.3 Timing of an event
----------------------

A partition sends each replica's energy as its step kM decision is made,
tagged with the parity of k. The exchange unit keeps two energy snapshots for
each replica, selected by that parity. Once all 32 energies of event k are in,
it evaluates one pair per cycle, updates the map and then sends every replica
its temperature, T of its position, eight replicas per partition in eight
cycles. ``SWAPS`` and ``POSMAP`` change pair by pair while an event is
evaluated.

A partition keeps two pending temperature sets, one for each event parity.
The temperatures of event k apply from step kM + 2. When a partition's
group 0 slot of replica 0 in frame kM + 2 reaches the U stage, the pending set
of event k replaces the current temperatures of all eight replicas. If that
set has not arrived, the partition freezes until it does.

A partition cannot start step kM + 2 before event k is evaluated, and event
k + 2 needs its energies of step (k+2)M, which is later than kM + 2. The two
snapshots and the two pending sets therefore never hold more than the events
k and k + 1, even at M = 1 with partitions that drift apart.

Without conflicts, event k's energies are all in at frame cycle 66 of step kM,
and its temperatures reach the partitions about 30 cycles into step kM + 1,
about 30 cycles before they are needed. An exchange therefore costs no cycles
when the row loop does not stall.

At the start of a run, before frame 1, the exchange unit sends every replica
the temperature of its position.

6. Random sources
=================

6.1 Trial source
----------------

Each partition has one trial source of eleven 32-bit xorshift generators
X_0 to X_10. The state of X_j is loaded at the start of a run from the
partition's seed register S as (S rotated left by 3j bits) xor C_j, with
C_j = (j + 1) x 0x9E3779B9 modulo 2^32. A state that would be zero is loaded
as 0x9E3779B9 instead. The rotation matters because the generator step is
linear: with S xor C_j alone, X_0 xor X_j would not depend on the seed, and
each priority bit would be a fixed function of the slot, the lane and the
sign.

One step of a generator is

   x = x xor (x << 13);  x = x xor (x >> 17);  x = x xor (x << 5)

on 32 bits. All eleven generators step once for every slot whose trial is
made, and never in a frozen cycle or in the apply-only frame. The values after
the step serve that slot: lane l gets the sign r_l = -1 when bit l of X_0 is 1
(else +1), and the priority whose bit b (b = 0 to 9) is bit l of X_b+1.

6.2 Exchange source
-------------------

The exchange unit has one 32-bit xorshift generator of the same step, loaded
at the start of a run from register ``XSEED`` (0x9E3779B9 if zero). It steps
once for every pair evaluated, and the draw u is its low 16 bits after the
step.

Equal seeds in the four partitions give four partitions the same trial
draws, which with equal replica states gives conflict-free stimulus for the
row loop (section 7.2).

7. Coupling store and row arbiter
=================================

7.1 Coupling store
------------------

The 256 x 256 matrix is held as full rows in eight single-port banks of
256 words of 128 bits. Bank k mod 8 holds row k, at address
{k div 8, slice}. Row k's slice s holds J_k,32s+l for lanes l = 0 to 31.

7.2 Arbitration
---------------

Each cycle the arbiter looks at the head request of each partition's queue.
Heads with equal (row, slice) are merged into one bank read that is delivered
to every partition that asked for it. A bank serves one read per cycle. Among
heads for different reads on one bank, the head that has waited longest wins;
among equal waits, a round-robin pointer for that bank decides, starting from
the partition after the last one that bank served. A head that loses stays at
the head, and the partition's later requests wait behind it, so every
partition receives its slices in the order that it asked for them.

A head's wait is the number of cycles that it has stood at the head
without being served, counted up to 7. Each bank's round-robin pointer holds
the partition that last won an arbitration on that bank (for a merged read,
the winner), so after pointer p the order is p+1, p+2, p+3 and then p. A core
reset sets every pointer to 0, and a run start leaves them as they are.

Arbitration takes one cycle. A request driven in cycle c enters its queue at
the end of c and can be served from cycle c+1, and a slice served in cycle c
is used at the U stage in cycle c+3 at the earliest. Reads on different banks
in one cycle are independent. Stimulus in which every cycle's heads either share one (row,
slice) or lie on different banks never stalls.

8. Control, load and readout
============================

8.1 Registers and runs
----------------------

The registers are reached over AHB-Lite on ``fab_clk`` and live in the core
domain, except the interrupt registers, which live in the fabric domain. A
crossing with a four-phase handshake carries each access (section 9.3).

A run starts when ``CONTROL.START`` is written and neither stream is inside a
packet and no readout is open. Until then the start is pending
(``STATUS.START_PENDING``), and no new input packet is accepted. The run first
sends the temperatures (section 5.3), then starts frame 1 in every partition.
Frame 1 begins at most 48 core cycles after the run starts. The run ends when
every partition has finished its apply-only frame, and ``STATUS.DONE`` and
the interrupt status are then set.

The configuration registers (``STEPS``, ``INTERVAL``, seeds, stamp steps,
ladder and position map) can be written only while no run is active or
pending. A write to them during a run completes with an ERROR response and no
effect. Every register can be read at any time.

8.2 Counters
------------

The counters are cleared when a run starts. ``STEP_COUNT`` gives the number
of steps that every partition has completed. ``RUN_CYCLES`` counts core cycles
from the start of frame 1 to the end of the run. ``STALL_CYCLES`` adds the
stall cycles of the four partitions. ``SWAPS`` counts accepted swaps.
``STAMP_A`` and ``STAMP_B`` hold the value of ``RUN_CYCLES`` in the cycle in
which ``STEP_COUNT`` reached ``STAMP_STEP_A`` and ``STAMP_STEP_B``. Over whole
frames in steady state, with a = ``STAMP_STEP_A`` and b = ``STAMP_STEP_B``,

   trials per cycle = 8192 (b - a) / (STAMP_B - STAMP_A)

since each step of the 32 replicas is 8192 trials, and the stall rate of a
run is ``STALL_CYCLES`` / (4 ``RUN_CYCLES``). For a run without exchange and
without a stop, ``RUN_CYCLES`` is 64 (N + 1) + 7 plus the stall cycles of the
partition that finishes last, the 7 being 3 cycles before slot 0 reaches the
U stage and 4 after the last slot leaves it. Without stalls, the stamp of
step a (a >= 1) reads 64a + 9.

8.3 Load and readout
--------------------

The input stream carries packets that write a coupling row, write a replica's
state, or read either back. The output stream returns read data. Input
packets are accepted only while no run is active or pending. A read is open
from the acceptance of its command beat until its last output beat is taken,
and while a read is open no input beat is accepted. A start therefore never
comes between a read command and its data, and the data read is the state
before the start.

9. Clocks, resets and modes
===========================

9.1 Clocks
----------

The clocks are listed below.

============ ============ ============================ ===================
Clock        Port         Function                     Scan shift
============ ============ ============================ ===================
``core_clk`` ``core_clk`` 937 ps, datapath, streams,   10 ns
                          registers
``fab_clk``  ``fab_clk``  2.5 ns, AHB-Lite slave and   10 ns
                          interrupt, asynchronous to
                          ``core_clk``
============ ============ ============================ ===================

The core clock is the clock of the memory controller that feeds problems, so
the streams cross no clock boundary. Setup uncertainty is 30 ps on the core
clock and 75 ps on the fabric clock, and hold uncertainty is 8 ps on both.

9.2 Resets
----------

``core_rst_n`` and ``fab_rst_n`` are asynchronous active-low inputs, each
synchronised in its own domain by two flip-flops. Every flip-flop has a
synchronous reset, because no scan flip-flop of the kit has an asynchronous
one. Each reset must be held low for at least 8 cycles of ``fab_clk`` and 8
cycles of ``core_clk``. The clock gate wrapper ``rxa_clock_gate`` ORs its
domain's synchronised reset into the enable, so every gated flip-flop is
clocked while its reset is asserted.

A core reset alone clears the pipelines, streams, registers, position map (to
the identity) and run state, and aborts a run. It clears the energies, step
counts, temperatures and pending flips of all replicas. It leaves the spins,
fields and coupling rows as they are, so after a reset that aborts a run the
host loads every replica again. ``in_ready`` and ``out_valid`` are low from
the fourth rising edge of ``core_clk`` after ``core_rst_n`` falls until the
reset ends. AHB accesses meet the reset as section 9.3 describes. The stream
partners share ``core_rst_n``, so a core reset ends both ends of each stream
at once.

A fabric reset alone clears the AHB slave and the interrupt registers. A run
in progress continues, and its end sets the interrupt status as usual once
the reset is over.

9.3 Register crossing
---------------------

Each AHB access is held in the fabric domain while a request level crosses to
the core domain and an acknowledge level returns (four phases). The address,
direction and write data registers of the request are not reset, and the
request level rises only after they are stable, so the core performs either
the whole access or none of it.

After a core reset the core domain performs no access until it has seen the
request level low. The fabric domain sees the core reset through its own
synchroniser, ends an access still waiting for its acknowledge with an ERROR
response and drops the request. An access in flight during a core reset is
therefore never performed twice. After a fabric reset the fabric domain
starts a new access only once the acknowledge level is low, so an access
acknowledged during the reset is not repeated.

9.4 Modes
---------

The modes are ``func`` and ``shift``. Scan is full, with chains of at most
1,000 flip-flops, each within one clock domain. Each partition has six chains,
and the top has eight in the core domain and one in the fabric domain, all on
top-level ports. ``scan_en`` and ``test_mode`` are held by case analysis in
both modes. In ``shift`` both clocks run at 10 ns and every port has a 3.0 ns
budget.

10. Sizes and margins
=====================

10.1 Throughput
---------------

Four partitions of 32 lanes make 128 spin trials per cycle. A replica
completes a step every 64 cycles when no bank conflict stalls its partition.
With ``LANES`` = 16 the tile would make 64 trials per cycle, half the locked
goal, so the lane count is fixed at 32.

10.2 Row loop margin
--------------------

The decision is valid 6 cycles before the update stage needs its first slice,
and the loop without contention takes 4, so 2 cycles are spare. The selection
tree and the update stage each take one cycle. Adding a cycle to either would
take one of the spare cycles, and adding two would stall every flip.

10.3 Partition port budgets
---------------------------

Every partition port is registered on both sides of the boundary, so each
path across it shares one cycle between the partition, the wire across the
channel and the top. The partition takes 350 ps of the cycle at its outputs
and 300 ps at its inputs, so its own constraints carry an output delay of
587 ps and an input delay of 637 ps. The top then has 587 ps from a partition
output to its own register and 637 ps from its register to a partition input,
wire included. The reset input ``core_rst_n`` is registered on entry like
the other inputs, since the reset is ORed into every clock gate's enable and
a gate's clock arrives about 180 ps ahead of the registers' clock. Straight
from the port it missed its budget by 45 ps in the sign-off of run C10. No
clock gate of the partition takes its enable from a port, for the same
reason. The access registers behind ``mem_valid`` therefore take the port in
every cycle, and the slice buffer is built as section 4.3 states. The field
read data leaves the macros through two selection levels into an output
register, so ``mem_rvalid`` comes three cycles after the access. Straight
from the macros it missed a 500 ps share by 89 ps in the sign-off of run C10,
since the macros stand in one row up to 150 um from the pins. Loads and
readouts are not on the row loop, so the extra cycle costs only readout
latency.

10.4 Memories
-------------

The memories are listed below. Both macros have only a typical timing view,
so they are timed with the 10% derate for a typical-only view, and figures
that rest on them are estimates.

================== ============================= ===== ========= ======================
Use                Macro                         Count Words     Organisation
================== ============================= ===== ========= ======================
spins and fields   ``fakeregfile_64x64``, two    32    64 x 64   macro m holds lanes
                   port, 8.36 x 28 um                            4m to 4m+3, address
                                                                 {replica, group}
couplings          ``fakeram_256x128``, single   8     256 x 128 bank k mod 8 holds row
                   port, 16.72 x 84 um                           k, address
                                                                 {k div 8, slice}
================== ============================= ===== ========= ======================

A field word holds four lanes, lane 4m+j on bits 16j+15 to 16j, with the spin
bit on bit 16j+15 and the field below it.

11. Floorplan
=============

11.1 Tile
---------

The tile is a strip of about 4:1 between two sibling tiles, which abut its
north and south edges, so those edges carry no pins. Every port is on the
west edge, facing the chip's DMA spine. From west to east the tile holds a
column of top logic against the ports, the west partitions P0 (north) and P2
(south), the coupling store, and the east partitions P1 (north) and P3
(south). A channel of at most 12 um runs east-west between the north and
south partitions. It carries the top's buses to the store and the east
partitions, and the clock trunk from the west column to the centre.

The tile as placed in run T14 is 566.8 x 146.3 um (3.87:1). The west column
is 10.8 um wide and holds only the logic that faces the ports, chosen by a
minimum net cut between the ports and the store. The stream registers that
are loaded from a port (``in_ready``, the packet state, the beat register and
the readout's open flag) stand in the column with their combinational fan-in,
so only signals launched by a register cross the channel on those paths. The store is 215.8 um wide
and each partition 169.8 x 61.6 um. A band of 20 rows (5.4 um) runs along
the north and south edges. Over the partitions it carries east-west top nets
and repeaters beside the 11.88 um middle channel, and in the store it widens
the rows above and below the banks. Between each outer bank and its
partitions lies an edge strip of 14.04 um, which holds the slice registers
facing those partitions. The pair channels between the banks of a pair are
13.5 um wide.

Over the banks only M6 runs east-west, so the store's logic is placed by
region (run T27). Each pair channel holds only the gates fed by its banks'
read data or its pair's select registers. The exchange unit stands in the
rows north of the banks, and the rest of the store's logic, including the
readout return register, in the rows south of them. Repeaters in the bank
band are moved to its nearer edge unless every end of their net lies in the
band.

M7 runs north-south, so no top-level wire can cross a partition east-west.
Every east-west route of the top uses the middle channel or the store's
region. A partition routes on M1 to M6 and the top on M1 to M7. M8 and M9
carry power only, and every fourth M7 track over the whole tile is reserved
for the chip.

One partition abstract is placed four times, in the orientations below. Its
signal pins lie on its east edge and its clock pin at its south-east corner,
so after the orientation every partition's signal pins face the store and
its clock pin lies at the corner nearest the middle channel and the store.

========= ======== ===========
Partition Place    Orientation
========= ======== ===========
P0        west N   R0
P2        west S   MX
P1        east N   MY
P3        east S   R180
========= ======== ===========

11.2 Coupling store
-------------------

The eight banks (16.72 x 84 um, pins on M4 along one 84 um edge) stand as
four mirrored pairs. Pair j holds banks 2j and 2j+1 with their pin edges
facing a shared channel, which holds that pair's address registers and its
crossbar stage. Each bank is turned upside down (MX, or R180 for the
mirrored one), so that its address, control and write data pins lie at the
south end of its edge, next to the rows that hold the arbiter and the load
stream's write data register, and its read data pins at the north end. The crossbar is a chain: each partition's 128-bit slice bus
runs through the four pair channels, and a channel inserts its pair's data
when one of its banks serves that partition. West partitions' buses run
from pair 3 to pair 0 and east partitions' from pair 0 to pair 3, so each
ends at the store's edge that faces its partition, where the arbiter and the
slice registers sit.

Every east-west cut through the store then carries 4 x 128 slice wires. M6
has 1,312 tracks over the 84 um bank height (pitch 64 nm), so the slice wires
take 39% of them. The rows above and below the banks carry the top's other
east-west buses.

11.3 Partition
--------------

The partition's core holds its eight field macros (8.36 x 28 um, orientation
MY) in one row on the south edge, with their pins facing east into the logic
of their lanes. Macro m holds lanes 4m to 4m+3 and stands at m x 11% of the
core width from the west edge. The macros block M1 to M4, so the 30 um above
the row carry the horizontal buses between the lanes and the shared logic on
every layer. Two macros in one column would leave only M6 and a gap of
3.3 um for every wire that crosses the column, and a staggered order left
the same gap as the only band free at every x, where the detailed route
failed. The shared logic (selection, replica registers, temperatures and the
slice buffer) has the 31 um east of the last macro to itself, beside the
signal pins.

Every signal pin lies on M4 on the east edge. A mirrored copy keeps a layer's
pins on its grid only when the partition height (61.56 um) is an odd
multiple of half that layer's pitch, which holds for M4 (48 nm) and not for
M6 (64 nm). The clock pin sits at the south-east corner.

11.4 Sizes
----------

The first estimate of the sizes is derived below. Cell areas are averages of
the kit's cells (0.27 um rows) and are replaced by the first synthesis's.

========================== =============================================
Item                       Derivation
========================== =============================================
partition cells            about 22,000, of which about 4,000 flip-flops
partition cell area        about 3,300 um2 with scan flip-flops
field macros               8 x 8.36 x 28 um = 1,873 um2
partition core             (3,300 + 1,873) / 0.52 = about 9,900 um2,
                           about 160 x 62 um
tile height                2 x 62 um + 12 um channel = about 136 um
store width                4 x (2 x 16.72 um + about 10 um) = about
                           174 um
tile width                 west column about 60 um + 2 x 160 um +
                           174 um = about 555 um
tile area                  about 555 x 136 um = 75,000 um2, about 4.1:1
========================== =============================================

12. Power and clock structure
=============================

12.1 Power grid
---------------

The partition grid has M1 rails and M5 and M6 straps, with its pins on M6.
The top grid has M7, M8 and M9 straps and joins the partitions' M6 pins. Only
minimum-width M7 lines fit between two reserved M7 tracks, so M7 power is
single lines on the middle free track of a gap, a VDD line every 2.56 um and
its VSS line halfway between. M8 and M9 carry 1.6 um straps every 5.4 um for
each net, and every 16 um bump pad covers three straps of its net.

The static drop limit of 2% of the supply on each rail is split as 0.6% in
the partition and 1.4% in the top, because the top's grid carries the whole
tile's current and the drops of the two levels add. The macros alone draw
160 mW (3 mW for each field macro and 8 mW for each bank), about 2.1 W/mm2
over the tile.

12.2 Clock tree
---------------

The core clock enters on the west edge, runs as a trunk along the middle
channel to the centre, and branches to the four partition clock pins, the
banks and the top's flip-flops. Trunks above the final buffer level route on
M6 and M7 at the top and on M5 and M6 in the partitions, with lower layers
only for pin access. The skew limit of 100 ps and the insertion delay limit
of 600 ps hold across both levels, partition flip-flops included.

13. RTL freeze
==============

The RTL is frozen at commit c756b34, the RTL that the first full pass
takes through both levels to GDS and sign-off (runs C11 and T32). A later
change to any file under ``rtl/`` needs a reason from a sign-off or flow
report, a design review finding or a failing test, and the run records
name the reason and the commit that carries it.

The first such change adds a head register to the readout buffer, which
holds the entry at the read pointer, so that out_data and out_last leave
the tile from a register. Through the entry multiplexer they missed the
output budget in the sign-off of run T42 (-51.8 ps at out_last, launched
from the read pointer). The readout stream's cycle behaviour is
unchanged.

The second change mends the run control's stop length at the start of a
run, after a testbench case showed that a STOP meeting a pending start as
it became a run was lost or took the previous run's step count plus 2
(section 4.5 allows a cancel or min(N, 2) steps). A run now begins with
the fewest and most step registers at 0 and the stop length at 2, and a
STOP in the cycle that begins the run gives min(N, 2) steps.

A copy of the sequencer's update registers for each pair of
field macro columns, which the longest routed paths of runs C10 and C11
call for and which synthesis keeps apart only inside a kept module, is
still in view.
