=====================
MAREEBA-RXA Interface
=====================

1. Overview
===========

This document gives what is seen at the ports and registers of ``rxa_tile``
and at the ports of its partition ``rxa_partition``. The behaviour behind them
is in *MAREEBA-RXA Replica-Exchange Annealer* (the specification). Every
multi-bit value is little-endian in its field, and signed values are two's
complement.

2. Tile ports
=============

All ports are on the west edge. The tile ports are listed below.

==================== ===== ===== ========== =========================================
Port                 Dir   Width Clock      Function
==================== ===== ===== ========== =========================================
``core_clk``         in    1     -          core clock, 937 ps
``core_rst_n``       in    1     async      core reset, active low
``in_valid``         in    1     core_clk   load stream beat valid
``in_ready``         out   1     core_clk   load stream beat accepted
``in_data``          in    128   core_clk   load stream beat
``in_last``          in    1     core_clk   last beat of a packet
``out_valid``        out   1     core_clk   readout stream beat valid
``out_ready``        in    1     core_clk   readout stream beat taken
``out_data``         out   128   core_clk   readout stream beat
``out_last``         out   1     core_clk   last beat of a packet
``fab_clk``          in    1     -          fabric clock, 2.5 ns
``fab_rst_n``        in    1     async      fabric reset, active low
``fab_hsel``         in    1     fab_clk    AHB-Lite HSEL
``fab_haddr``        in    12    fab_clk    AHB-Lite HADDR
``fab_htrans``       in    2     fab_clk    AHB-Lite HTRANS
``fab_hwrite``       in    1     fab_clk    AHB-Lite HWRITE
``fab_hsize``        in    3     fab_clk    AHB-Lite HSIZE
``fab_hburst``       in    3     fab_clk    AHB-Lite HBURST, not used
``fab_hprot``        in    4     fab_clk    AHB-Lite HPROT, not used
``fab_hwdata``       in    32    fab_clk    AHB-Lite HWDATA
``fab_hready``       in    1     fab_clk    AHB-Lite HREADY
``fab_hreadyout``    out   1     fab_clk    AHB-Lite HREADYOUT
``fab_hrdata``       out   32    fab_clk    AHB-Lite HRDATA
``fab_hresp``        out   1     fab_clk    AHB-Lite HRESP
``fab_irq``          out   1     fab_clk    interrupt, active high
``scan_en``          in    1     -          scan shift enable
``test_mode``        in    1     -          test mode, clock gates open
``scan_in``          in    33    -          scan chain inputs
``scan_out``         out   33    -          scan chain outputs
==================== ===== ===== ========== =========================================

Scan chains 0 to 23 are the partitions' (partition q has chains 6q to 6q+5),
chains 24 to 31 are the top's core-domain chains and chain 32 is the top's
fabric-domain chain.

Both streams use valid/ready handshakes: a beat moves in a cycle in which
valid and ready are both high. A source never drops valid, or changes data or
last, while a beat is offered and not taken.

3. Registers
============

3.1 Access
----------

The register space is 4 KiB of 32-bit words. Only single-word accesses
(``fab_hsize`` = 2) at word-aligned addresses are accepted. Other sizes,
unaligned addresses and unmapped addresses complete with an ERROR response
and no effect. IDLE and BUSY transfers get a zero-wait OKAY response.

An access to a core-domain register is held with ``fab_hreadyout`` low while
it crosses to the core and back, which takes 4 to 10 fabric cycles with
``core_clk`` at its rated 937 ps and longer with a slower ``core_clk``.
Accesses to the interrupt registers complete without wait states. While the
core is in reset, every access to a core-domain register completes with an
ERROR response and no effect.

3.2 Register map
----------------

The registers are listed below. RW registers read back what was written.
Config registers (marked C) accept writes only while no run is active or
pending (``STATUS.RUNNING`` and ``STATUS.START_PENDING`` low). A write to a C
register during a run completes with an ERROR response and no effect. Writes
to RO registers are ignored with an OKAY response. Bits outside the fields
read as zero, and writes to them are ignored.

======= ================= ==== ====== ===========================================
Offset  Name              Type Reset  Fields
======= ================= ==== ====== ===========================================
0x000   ``ID``            RO   -      0x52584131
0x004   ``CONTROL``       WO   0      bit 0 START, bit 1 STOP, bit 2 CLEAR_ERROR;
                                      reads 0
0x008   ``STATUS``        RO   0      bit 0 RUNNING, bit 1 START_PENDING, bit 2
                                      DONE, bit 3 PACKET_ERROR, bit 4 READ_OPEN,
                                      bit 5 IN_PACKET
0x00C   ``STEPS``         C    0      bits 23:0, run length N
0x010   ``INTERVAL``      C    0      bits 15:0, exchange interval M, 0 off
0x014   ``XSEED``         C    0      bits 31:0, exchange source seed
0x018   ``IRQ_ENABLE``    RW   0      bit 0 DONE interrupt enable (fabric)
0x01C   ``IRQ_STATUS``    W1C  0      bit 0 DONE, set at each run end (fabric)
0x020   ``SEED0``..3      C    0      bits 31:0, partition q trial seed at
        (0x020 + 4q)                  0x020 + 4q
0x030   ``STEP_COUNT``    RO   0      steps completed by every partition
0x034   ``STALL_CYCLES``  RO   0      stall cycles of the four partitions
0x038   ``RUN_CYCLES``    RO   0      core cycles of the run so far
0x03C   ``SWAPS``         RO   0      accepted swaps
0x040   ``STAMP_STEP_A``  C    0      bits 23:0, step a
0x044   ``STAMP_STEP_B``  C    0      bits 23:0, step b
0x048   ``STAMP_A``       RO   0      ``RUN_CYCLES`` when step a was completed
0x04C   ``STAMP_B``       RO   0      ``RUN_CYCLES`` when step b was completed
0x080   ``LADDER_T``\[p]  C    0      bits 13:0, T of position p, at 0x080 + 4p
0x100   ``LADDER_B``\[p]  C    0      bits 15:0, B of position p, at 0x100 + 4p
0x180   ``POSMAP``\[p]    C    p      bits 4:0, replica at position p, at
                                      0x180 + 4p
======= ================= ==== ====== ===========================================

The counters are 32 bits and wrap. ``STAMP_A`` and ``STAMP_B`` read zero
until their step is completed in the current run. ``DONE`` is cleared when a
run starts. ``PACKET_ERROR`` is set by a packet of unknown opcode or wrong
length and cleared by ``CONTROL.CLEAR_ERROR``. ``fab_irq`` is the AND of
``IRQ_STATUS.DONE`` and ``IRQ_ENABLE``.

Writing ``POSMAP`` sets one entry only. The host must write a permutation
before starting a run, since the tile does not check one. A core reset loads
the identity.

3.3 Control
-----------

``CONTROL.START`` starts a run, or makes it pending while a packet or a read
is open. A START during a run is ignored. ``CONTROL.STOP`` during a run sets
the effective run length (specification, section 4.5). A STOP while a start
is pending cancels the start. A STOP while idle has no effect. If START and
STOP are both written in one access, STOP is taken first.

4. Stream packets
=================

4.1 Input packets
-----------------

Every packet begins with a header beat whose bits 127:120 hold the opcode.
The input packets are listed below.

====== ================ ======= =================================================
Opcode Name             Beats   Header fields and payload
====== ================ ======= =================================================
0x01   WRITE_ROW        9       header bits 7:0 row k; beat 1+s is slice s of
                                row k, J_k,32s+l on bits 4l+3 to 4l
0x02   WRITE_REPLICA    33      header bits 4:0 replica q, bits 39:16 energy,
                                bits 71:48 step count; beat 1+b holds spins 8b to
                                8b+7, spin 8b+j on bits 16j+15 to 16j (spin bit
                                on bit 16j+15, field on bits 16j+14 to 16j)
0x03   READ_REPLICA     1       header bits 4:0 replica q
0x04   READ_ROW         1       header bits 7:0 row k
====== ================ ======= =================================================

Header bits not named are ignored. Replica q lives in partition q div 8 as
its local replica q mod 8. Writing a replica's state clears its pending flip.

A packet ends at the beat that carries ``in_last``. If that beat comes before
the packet's length, the packet ends there and the beats already taken stay
written. Beats after the packet's length up to ``in_last`` are taken and
dropped. The extra beats of a read command are taken after its ``out_last``.
A packet with an unknown opcode is taken and dropped up to ``in_last``. Each
of these sets ``STATUS.PACKET_ERROR``.

4.2 Output packets
------------------

A read command is answered by one output packet, with ``out_last`` on its
last beat. The first beat of a reply is offered at most 48 core cycles after
its command beat is taken. The output packets are listed below.

====== ================ ======= =================================================
Opcode Name             Beats   Header fields and payload
====== ================ ======= =================================================
0x03   REPLICA_DATA     33      header bits 127:120 0x03, bits 4:0 replica q,
                                bits 39:16 energy, bits 71:48 step count, bits
                                93:80 temperature at which the replica last ran
                                (0 before its first run after a core reset),
                                bits 100:96 position in the current map; beats
                                as in WRITE_REPLICA
0x04   ROW_DATA         9       header bits 127:120 0x04, bits 7:0 row k; beats
                                as in WRITE_ROW
====== ================ ======= =================================================

Header bits not named are zero.

4.3 Acceptance rules
--------------------

``in_ready`` is high when the core is out of reset, no run is active, no
read is open, and either no start is pending or a packet is open. A packet
that is open when a start is written is therefore taken to its end, and the
next packet waits for the run. ``in_ready`` is also low for one cycle after
the last beat of every WRITE_REPLICA packet, while the step count from its
header is written.

A read is open from the cycle after its command beat is taken until its
``out_last`` beat is taken. A packet is open from the cycle after its header
is taken until its ``in_last`` beat is taken.

5. Where requests meet
======================

The outcome wherever two requests can meet on one address or resource is
listed below.

============================================ =====================================
Case                                         Outcome
============================================ =====================================
two partitions ask one bank for the same     one read, delivered to both in the
row and slice in one cycle                   same cycle
two partitions ask one bank for different    the head that has waited longest
reads in one cycle                           wins, then round-robin; the loser
                                             is served in a later cycle, in order
AHB write to a config register during a run  ERROR response, no effect
AHB read of any register during a run        current value, OKAY
START while a packet is open                 pending until ``in_last`` is taken
START while a read is open                   pending until ``out_last`` is taken
START in the cycle a header beat is taken    that packet is open, start pending
input beat offered while a start is pending  taken if a packet is open, else
                                             not taken
START while a run is active                  ignored
STOP while a start is pending                the start is cancelled
write to a replica that a read is returning  cannot meet: no input beat is taken
                                             while a read is open
core reset during an AHB access              ERROR response, or OKAY if the core
                                             completed the access before the reset
                                             reached it; performed once or not at
                                             all
core reset during a stream packet            both ends of the stream reset; the
                                             packet is lost and its writes so far
                                             stay
core reset during a run                      run aborted; spins, fields and
                                             coupling rows kept, the rest of the
                                             replica state cleared (specification,
                                             section 9.2)
fabric reset during an AHB access            access performed once or not at
                                             all; no response to the reset master
fabric reset during a run                    run continues, interrupt cleared
first AHB access after a core reset          performed normally if it begins as
                                             *MAREEBA-RXA Integration Notes*,
                                             section 2, requires
first AHB access after a fabric reset        performed normally, after the
                                             previous acknowledge has fallen
first stream beat after a core reset         taken as a header
============================================ =====================================

6. Partition ports
==================

The partition's ports are listed below. Its reset is the core reset after the
top's synchroniser, so it acts synchronously. Every output is driven from a
register or through one level of selection from registers, and every input
is registered on entry, except the test ports and ``row_slice_valid``,
which steers the slice buffer's occupancy through a few gates. The reset
is registered once inside the partition, which therefore leaves reset one
cycle after the top.

============================ ===== ===== ===============================================
Port                         Dir   Width Function
============================ ===== ===== ===============================================
``core_clk``                 in    1     core clock
``core_rst_n``               in    1     synchronised core reset, active low
``row_req_valid``            out   1     slice request
``row_req_row``              out   8     row index k
``row_req_slice``            out   3     slice (group) index
``row_slice_valid``          in    1     slice returned, in request order
``row_slice_data``           in    128   slice data
``mem_valid``                in    1     memory access (idle only)
``mem_write``                in    1     write when high, read when low
``mem_sel``                  in    1     0 field words, 1 replica registers
``mem_addr``                 in    8     fields: {replica, group, pair};
                                         registers: {replica, register}
``mem_wdata``                in    128   write data
``mem_rvalid``               out   1     read data valid, 3 cycles after the read
``mem_rdata``                out   128   read data
``xchg_energy_valid``        out   1     energy of a replica at an exchange step
``xchg_energy_replica``      out   3     local replica
``xchg_energy_parity``       out   1     parity of the event k
``xchg_energy_value``        out   24    energy
``xchg_temp_valid``          in    1     temperature of a local replica
``xchg_temp_replica``        in    3     local replica
``xchg_temp_value``          in    14    temperature
``xchg_temp_last``           in    1     last temperature of a set
``ctl_start``                in    1     start frame 1 (one-cycle pulse)
``ctl_seed``                 in    32    trial source seed, static during a run
``ctl_steps``                in    24    effective run length
``ctl_interval``             in    16    exchange interval M, static during a run
``ctl_busy``                 out   1     run in progress, apply-only frame included
``ctl_step_done``            out   1     a step (frame) completed
``ctl_stall``                out   1     the pipeline is frozen this cycle
``scan_en``                  in    1     scan shift enable
``test_mode``                in    1     test mode
``scan_in``                  in    6     scan chain inputs
``scan_out``                 out   6     scan chain outputs
============================ ===== ===== ===============================================

A field access at ``mem_addr`` = {r, g, p} reaches field macros 2p and 2p+1 at
address {r, g}, the lower macro on bits 63:0. The replica registers of
replica r are at ``mem_addr`` bits 7:5 = r, with bits 1:0 = n selecting the
energy (n = 0, bits 23:0), the step count (n = 1, bits 23:0) or the current
temperature (n = 2, bits 13:0, read only). Bits 4:2 are ignored and n = 3
reads zero. A write to the energy of replica r clears its pending flip. An
access on ``mem_*`` while ``ctl_busy`` is high is ignored.

A temperature set arrives as eight ``xchg_temp_valid`` beats, one for each
local replica, with ``xchg_temp_last`` on the eighth. While the partition is
idle a beat sets the replica's current temperature. During a run each set
fills the pending set of the next event parity in turn (specification,
section 5.3).
