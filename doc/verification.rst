========================
MAREEBA-RXA Verification
========================

1. Method
=========

The tile is verified at its ports by one self-checking testbench in
SystemVerilog, run in Verilator. The testbench plays scripts that a generator
writes from the project's reference model, so every expected beat, register
value and counter comes from the model. The reference model has two parts: a
step-level model of the whole tile, bit-exact for every state that a run
leaves, and a cycle-level model of the row loop, which predicts the stall and
run cycle counters of runs without exchange. The partition is tested where it
stands, inside the tile.

The bench's runs and the sign-off checks that use them are run by
``signoff run signoff/rxa_tile.toml --only lock,design,bench,mutants``, which
``make ci`` runs on every landing.

2. Bench runs
=============

The runs are listed below. Each compares every replica's state, the position
map and the counters that the model predicts, and ends with BENCH PASS.

============= ==============================================================
Run           Content
============= ==============================================================
workload      conflict-free sustained stimulus, every replica flipping every
              step; prints ``FIGURE trials_per_cycle`` from the stamps
random        random problem, states, seeds and ladder; prints
              ``FIGURE stall_pct``
exchange      exchange at M = 1 with two partitions that stall and two that
              do not, so partitions drift apart; M = 2; a run whose last
              exchange is suppressed because it would apply after the run
onestep       one-step runs with readout, reload and a second run; an empty
              run; a cold ladder with steps that flip nothing, whose stamps
              give 64 cycles a step; exact stall and run cycle counts
start         start in mid-load, in mid-readout, and in the cycles between a
              read command and its first output beat
stop          stop during a run, checked against the effective length read
              back; STOP, and START with STOP in one write, against a start
              pending on an open WRITE_REPLICA or READ_ROW, at every core
              cycle from 8 before to 8 after the beat that ends the pending
              state, each giving a cancel, 2 steps or (with START) a full
              run; START from idle with STOP in the next access
errors        AHB size, alignment and mapping errors, configuration writes
              during a run, unknown opcodes, short and long packets
reset_core    core reset in mid-packet on each stream and in mid-run with
              flips pending, accesses in the first cycle after it ends
reset_fab     fabric reset in mid-transfer and during a run, accesses in the
              first cycle after it ends
conflicts     heavy bank conflicts among all four partitions, with the stall
              and run cycle counters checked exactly against the row loop
              model
selection     two candidates in one group whose priorities differ only in
              bit 0, at every compare position of every partition
============= ==============================================================

The RTL contains nine immediate assertions: two in each row request queue,
two in each slice buffer, four on the row loop of each partition and one on
the exchange unit's snapshot select copies. Each is enabled by a flag that
the unit's first reset sets, so the state before that reset is not checked.
``make ci-assert`` (``tests/assert/run.sh``) builds the testbench with the
same RTL and memory models in Verilator with ``--assert``, one simulation
thread and four build jobs, and plays every run that the design description
lists, each with its own log and a limit of 120 s. It passes only when every
run ends with BENCH PASS and neither these assertions nor the testbench's
seven protocol assertions fail, and it fails when an assertion of the RTL is
missing from the built model. A run stops at its first failed assertion and
reports the unit and the core cycle. On the RTL of commit e14f432 all eleven
runs passed, in 47 s including the build. Note that Verilator 5.046 enables
assertions without ``--assert`` as well, and the model that the sign-off
command builds contains the same assertions.

Each assertion was seen to fail on a copy of the RTL with one change, listed
below with the runs that failed on it. ``make assert-selftest`` makes the
first of these mutants with sed and passes only when the run fails on the
select copy assertion.

============================ ================================= ===========
Assertion                    Mutant                            Runs failed
============================ ================================= ===========
exchange, select copies      every copy held at 0              8 of 11
exchange, select copies      every copy held at 1              7 of 11
exchange, select copies      one copy of 16 held at 0          8 of 11
exchange, select copies      copies 200 cycles late            5 of 11
queue, push when full        queue depth 4 instead of 8        10 of 11
queue, pop when empty        arbiter serves a queue without a  11 of 11
                             valid head
slice buffer, push when full selection stage requests a slice  11 of 11
                             for every slot of groups 0 to 6
slice buffer, pop when empty update stage pops on every slot   11 of 11
                             it advances
freeze against prediction    freeze ignores a missing          2 of 11
                             temperature set
request for the decided row  request row at group 7 taken      11 of 11
                             from the flip row
slice present at update      freeze ignores an empty slice     10 of 11
                             buffer
six cycles to update stage   one more register between the     11 of 11
                             update and selection stages
============================ ================================= ===========

The slice check at the update stage can only fail in a cycle in which the
slice buffer's pop check and the freeze check fail too, so a run names the
slice buffer first. With Verilator's error limit raised, all three were
reported in the same cycle. Copies three cycles behind ``event_parity``, two
more than the design, were not reported and passed the bench, because the parity settles in SEND at least three cycles before PAIRS reads
the first pair. With assertions disabled (``+verilator+noassert``) the bench
failed each mutant above in at least one run, but one copy held at 0 only in
``reset_core``. Neither the four-state check nor a gate-level simulation
evaluates these assertions, and no mutant was made for the testbench's
protocol assertions.

3. Results
==========

The results below come from commit 86fca09.

======================== ==================== =========================
Figure                   Measured             Bound
======================== ==================== =========================
trials per cycle         128.0                at least 128 (goal)
stall rate, random run   16.7%                reported
simulation time, 11 runs 14.3 s               under 40 s
mutants caught, all      30 of 30 (100%)      at least 85%
mutants caught, control  17 of 20 (85%)       at least 70%
======================== ==================== =========================

4. Surviving mutants
====================

Three mutants of the draw survive. None of them changes anything that the
ports can show, for the reasons below, so no test can catch them.

============================== ================================================
Mutant                         Reason
============================== ================================================
register decode, ``mapped``    The AHB slave answers every unmapped word with
of the ladder and map blocks   ERROR itself and passes only mapped words to the
stuck at 1                     core domain, where the decode is already high
reset of the selection stage's A core reset lasts at least 8 fabric cycles,
valid bit lost                 and the register reloads from the cleared update
                               stage on every cycle of it
reset of a pending temperature The register has no reset of its own, and every
set's clock gate lost          temperature set rewrites all eight entries
                               before the set is marked valid
============================== ================================================

A fourth survivor of an earlier draw, a stuck bit in the arbiter's
round-robin rank, was shown to change no result, because two partitions that
meet on one bank never share a rank. The arbiter was restructured for timing
since, and that mutant no longer exists.

5. Four-state check
===================

The four-state check (``tests/xcheck/run.sh``) elaborates the RTL with
Yosys and simulates it in Icarus from unknown flip-flop states. After both
resets, no control output of the tile (``in_ready``, ``out_valid``,
``out_last``, ``fab_hreadyout``, ``fab_hresp``, ``fab_irq``) may be unknown
in 200 sampled cycles. It was seen to fail on a copy of the RTL whose AHB
slave state had no reset.

6. Coverage
===========

Line and branch coverage of the RTL under the eleven bench runs is measured
by the sign-off command's coverage check, which CI runs at the tile level.
The run of commit 65d8f6c gave the figures below.

=========== ============= ============= ========
Measure     Covered       Share         Target
=========== ============= ============= ========
Lines       1,291 / 1,302 99.2%         90%
Branches    568 / 581     97.8%         90%
=========== ============= ============= ========

The command lists the uncovered points. They include the AHB slave's error
response met by a fabric reset, the default arms of three case statements,
the substitution of a zero seed and a load packet whose rows end early.

7. Scan shift simulation
========================

``make scan-partition`` and ``make scan-tile`` trace each chain from
``scan_in`` along SI and QN, across buffers and the partition boundary, and
fail a chain that breaks, forks, loops, exceeds 1,000 flip-flops or mixes
clocks. Verilator then shifts a pseudo-random stream through every chain
with ``test_mode`` and ``scan_en`` high and both clocks at 100 MHz, and
compares each ``scan_out`` with its stream, delayed by the traced length and
inverted for an odd count of stages. The cell models come from the kit's
Liberty files through Yosys, with a model of the clock gate of the project's
own. ``make scan-selftest`` must see the check fail on a netlist with one SI
pin moved and on one with an SE pin tied low. The simulation has no delays,
so hold on the shift paths is left to timing analysis, and the two clocks
run in phase. The runs gave the results below.

============================== ====== ====== ======= ======
Database                       Chains Flops  Longest Result
============================== ====== ====== ======= ======
partition, global placement    6      3,974  663     pass
partition, clock tree          6      3,974  663     pass
tile, global placement (T6)    33     22,644 832     pass
============================== ====== ====== ======= ======

CI runs the partition's check on the database that it places.

8. Checks across the hierarchy
==============================

Four scripts (``scripts/hier.mk``) check the tile across its two levels,
where the sign-off command times and measures each level alone.
``make flat-timing`` reads the tile's and the partition's final netlists in
OpenSTA, one session a corner, applies the tile's SPEF to the top nets and
the partition's SPEF to each of ``u_part0`` to ``u_part3``, and times mode
func with propagated clocks. It reports setup WNS and TNS at the slow corner,
the worst hold slack at both corners and the ten worst endpoints of each
path group, and fails on negative slack, an unconstrained endpoint, an
unclocked register or a driver without parasitics. ``make clock-hierarchy``
measures the arrival of ``core_clk`` at every register clock pin of both
levels in the same sessions, with the macro clock pins listed apart, and
holds skew to 100 ps and insertion delay to 600 ps at each corner.
``make ir-sum`` adds the worst static drops of VDD and VSS from each level's
sign-off report and holds the partition to 0.6% of the supply, the top to
1.4% and the sum to 2%. ``make tile-rules`` fails on any wire, via or pin
of a signal or clock net on a reserved M7 track of the routed tile, on a
cell with five or more signal pins that has less than one site beside it,
and on a ``core_clk`` trunk wire off M6 and M7 beyond 1 um of its pins. A
component whose master no LEF names stops the check. A missing
input or a report that cannot be read fails every script, and
``make hier-selftest`` shows each one failing on its bad cases. The toy
netlists, SPEF and layouts of those cases are written at test time by
``tests/hier/toy_inputs.py``, and their constraints and IR reports are kept
under ``tests/cases``. CI runs both self-tests.

9. Not yet run
==============

Gate-level simulation of the final netlists, flat timing, the clock figures
across the hierarchy, the IR sum and the reserved track check wait for routed
databases of both levels. Cycle counts of runs with exchange or a stop are
checked within brackets, not exactly, because the cycle-level model does not
cover the exchange unit's latency.
