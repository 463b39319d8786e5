=========================
MAREEBA-RXA Design Review
=========================

1. Scope
========

The plan of the tile was reviewed before design work against the
requirements alone, by working concrete cases through it. A second review of
the plan added cases C1 to C4. Each fault found is listed below with its
severity, the fix made to the plan or the specification, and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

2. Findings
===========

The findings of the first review are listed below.

==== ============================================ ======== ============================================ ===============================
Item Failing case                                 Severity Fix                                          Test or run
==== ============================================ ======== ============================================ ===============================
R1   A pass of eight consecutive cycles started   high     Cycle-by-cycle interleave (replica t mod 8,  ``workload`` measures
     from its grant; fixed slots then put two              group t div 8), one in-order slice request   ``trials_per_cycle``; the cold
     passes on one read port, and letting a pass           per cycle, a slice buffer, and a freeze      ladder of ``onestep`` checks 64
     start when free made frames with flips 88             only when a slot's slice is late             cycles per step with steps that
     cycles long (93 trials per cycle)                                                                  flip nothing
R2   The 9-cycle loop was counted from the        high     Decision registered 6 cycles before the      assertion on the decision to
     request, not the flip decision, so the                first slice is needed; the loop uses 4       first slice interval in the
     decision waited 54 to 58 cycles                                                                    partition RTL; ``workload``
R3   The last flip of a run was never applied,    high     Apply-only frame at run end, flip table      ``onestep``: run one step,
     and the stale flip table entry then updated           cleared, and a replica load clears its       read out, reload, run again,
     a newly loaded problem                                entry                                        each compared with the model
R4   The flip table held no new spin value, so    medium   The flip table holds s'_k, and the           ``random``, ``exchange``
     groups updated before spin k's word was               selection carries h_k for the energy
     read had no sign for 2 s'_k J_ik                      change
R5   Eight-cycle bursts of one partition on one   medium   One read per bank per cycle, so one          ``workload``
     bank lost a cycle a frame (126 trials per             partition's requests never conflict with
     cycle)                                                each other
R6   A start after 12 of 32 beats of a replica    high     A start waits until neither stream is inside ``start``
     packet ran a mix of two problems, and a               a packet, and the status shows it pending
     stalled read fought the pass for the read
     port
R7   At an interval of one step, exchange k+1's   medium   Interleaved schedule, one pending set per    ``exchange``
     temperatures were ready before replicas 3             parity (see C1), and an exchange whose
     to 7 had used exchange k's                            temperatures would apply after the last
                                                           step is not performed
R8   A core reset at beat 3 of 8 left the         medium   Stream partners share ``core_rst_n``; the    ``reset_core``
     partner sending beat 4, which the cleared             integration notes state it
     decoder took as a header
R9   A synchronous reset did not reach gated      medium   ``rxa_clock_gate`` ORs the domain's reset    ``reset_core`` aborts a run with
     flops, so flip table valid bits survived a            into its enable                              flips pending; four-state
     reset and gated groups stayed unknown from                                                         Icarus run after reset
     power-up                                                                                           (``tests/xcheck``)
R10  The top could not meet an even split of the  high     Split of 0.6% to the partition and 1.4% to   estimate before routing (run
     2% static drop limit (at least 1.7% for the           the top, grid sized from the first           I1): partition 0.51%, top 3.11%
     top's grid)                                           synthesis, fed at stated bump sites          on VDD, so the top grid misses
                                                                                                        its share (open); ``ir`` of
                                                                                                        each level and the project's
                                                                                                        sum wait for routing
R11  1,024 slice wires plus 208 others crossed    medium   Crossbar as a chain through the pair         tile global route of runs T0 to
     the end banks on M6, 94% of its tracks                channels, 512 slice wires at every cut       T3: 469 nets cross the store on
                                                                                                        M6, 36% of its tracks
==== ============================================ ======== ============================================ ===============================

The cases of the second review are listed below.

==== ============================================ ======== ============================================ ===============================
Item Failing case                                 Severity Fix                                          Test or run
==== ============================================ ======== ============================================ ===============================
C1   At M = 1, a partition ahead of the others    high     Two energy snapshots and two pending         ``exchange`` at M = 1 with
     sent its step 3 energies before the                   temperature sets per replica, selected by    partitions that drift apart
     exchange after step 2 was evaluated, which            event parity; the freeze at step kM + 2
     overwrote the single snapshot, so swaps               keeps a partition within two events
     depended on stalls
C2   A stop in step 5 at M = 4 came after the     high     A stop sets one effective length for every   ``stop``
     swap after step 4 was committed but before            partition, c + 2 from the furthest
     its temperatures applied, and drifting                partition's completed step c; the same
     partitions stopped at different steps                 length governs which events are performed
C3   A start in the cycles between a read         medium   A read is open from its command to its       ``start`` (start just
     command and its first output beat ran the             ``out_last``; a start waits for it, and no   after a read command)
     datapath against the pending readout                  input beat is taken while a read is open
C4   With J_kk = 7, a host loading fields summed  medium   The field is defined without the diagonal,   every random problem of the
     over all j, and the masked update then                and the host leaves J_ii out of the loaded   bench stores a non-zero diagonal;
     left an unwanted external field of 7                  fields                                       model self-test
==== ============================================ ======== ============================================ ===============================

3. Status
=========

Items marked open have no complete run yet. The tile's global route also
showed a fault that the review did not find: the west middle channel carries
about 660 nets between the west column and the store against about 530
tracks, which is open in the run records. Nor did it find that the banks
in their native orientation put their address, control and write data pins
at the north end of the pin edge, so the write data and addresses of all
eight banks climbed the pair channels from the rows south of the banks and
overflowed M5 at each channel's south end; the banks now stand upside down,
and the first global route of run T37 has no overflow. Nor did it find
that the top's power grid reaches the partitions' M6 pins only through
32 nm M7 lines: once the partitions' own power was counted (run T38), the
tile's drop reached 4.97% on VDD and 6.52% on VSS. Run T39 puts an M7
line of one net in every gap over the partitions and lists the partition's
supply pins in 2.7 um pieces, and the estimate before routing then adds
the levels to 1.393% and 1.345% (run I5); the sign-off of run T41 reads
1.068% and 1.016% for the tile, and the levels add to 1.718% and 1.528%.
Nor did it find that the minimum cut of the tile's regions put the readout
buffer's write logic in the store, 190 um from the entries and clock gates
that it drives, which stalled the setup repair of runs T39 and T40; from
df14d3d that logic stands in the west column (run T41). Nor did it find
that the store's cells below banks 0 and 2 stood up to 242 signal pins to
a bin of 4 by 2 um, where T41's detailed route left 3,108 of its 3,166
violations; from f1650fb those cells are padded (run T42). Padding alone
left T42's route with 2,213 violations under banks 1 and 2, where the
register block's read multiplexer and run control's counters filled 67%
of the rows while the rows along the core edge stood empty; from c36b8d8
the rows below the banks are stretched down to the core edge (run T43).
Nor did it find that the shift-mode hold repair, run with test_mode held
at 1, never timed the scan inputs, whose budget refers to a register
behind a clock gate that OpenSTA then leaves unclocked; from eb3de1e the
repair holds test_mode at 0 (run T43). The bench runs and
their results are listed in the README with the commit that gave them.
