# MAREEBA-RXA

MAREEBA-RXA is a replica-exchange Ising annealer tile for the ASAP7 kit. It
holds one fully coupled problem of 256 spins with signed 4-bit couplings and
anneals 32 replicas of it at once on a programmed temperature ladder, making
128 spin trials per cycle at 1.067 GHz (937 ps, SS corner). Four hardened
partitions (`rxa_partition`) each anneal eight replicas with a 32-lane trial
and update datapath. The top level (`rxa_tile`) holds the coupling store of
eight SRAM banks, the row arbiter and chained crossbar, the replica exchange
unit, the 128-bit load and readout streams and an AHB-Lite register
interface.

![placed tile](runs/tile_placed.png)

The picture is the globally placed tile of run T27 (`make tile-image`): the
four partitions west and east, the eight banks at the centre, the exchange
unit in the rows north of the banks, the rest of the store's logic in the
rows south of them, and each bank pair's own logic in its pair channel.
The routed partition of run C14 is `runs/partition_routed.png`, and the
routed tile of run T38, under its top power grid, `runs/tile_routed.png`.
`runs/tile_routed_t43.png` is the placement of run T43's finished tile as
the flow's final report drew it (`final_placement.webp.png` of its ECO
stage, scaled to 1,600 pixels with ImageMagick's `convert`), with the rows
below the banks reaching the core edge and the three spots where its
detailed route left violations.

## Status

First full pass under way, not signed off. The RTL is frozen at c756b34
(specification, section 13). One change has followed, with its reason from
a sign-off report: 598e33a puts a head register in front of the readout
ports.

The partition is routed clean to GDS and signed off OPEN with 24 checks
passing. Run C15 rebuilt it from synthesis on a new machine from a clean
checkout with `make partition-cts`, `partition-grt`, `partition-route`
and `partition-signoff`, and repeated every figure of C14: setup -5.0 ps
on 2 input endpoints, hold met at every corner, no slew or capacitance
miss. The drop (0.650%) and clock slew at TT (137.6 ps) still miss.

The tile's last sign-off before this pass's fixes was run T38's (on
C11's views): setup -92.2 ps, 977 routed slew misses, and a drop of 4.97%
(VDD) and 6.52% (VSS). Since then: the partition's M6 supply pins as 2.7
um pieces and an M7 line of one net in every gap over the partitions, M7
lines to the die edge, repair margins for slew, capacitance and hold from
placement on, a hold repair of the shift paths, and, from df14d3d, the
readout buffer's write logic in the west column beside its entries.

Run T41 is the first tile that `make signoff` built, from a clean clone
of c905d45 on C15's routed views, and resumed in the next session to its
end. Its sign-off (FAIL, 21 checks pass) meets internal setup at SS
(+0.5 ps; T38: -92.2 ps), misses output setup by 27.5 ps, hold by 8.1 ps
(SS) and 5.9 ps (FF), and shift hold by 126.3 ps; the drop is 1.068%
(VDD) and 1.016% (VSS) against the tile's 1.4% (T38: 4.97% and 6.52%),
44 pins miss the slew limit (T38: 977), and 229 ports have no buffer.
Its detailed route left 3,166 violations under banks 0 and 2, where the
cells' signal pins stood densest, and these make its 255 DRC markers and
127 LVS shorts. f1650fb pads the cells below the banks. Run T42 on it
routed to 2,213 violations, still under the banks at the register block's
read multiplexer, and its sign-off is OPEN with 22 checks passing: drop
0.984% and 0.976%, 19 slew misses, output setup -51.8 ps, internal setup
-23.9 ps, shift hold -127.7 ps, 207 DRC markers and 81 LVS shorts
(`runs/tile_route_trial.rst`, sections 61 to 63).

Run T43 (c36b8d8, on T42's synthesis and C15's views) stretches the rows
below the banks down to the core edge before any repair, buffers every
port once the placement regions are gone, and times the scan inputs in
the shift-mode hold repair. Its detailed route ended with 16 violations
(T42: 2,213) in half the time. Its sign-off (FAIL, 22 checks pass)
failed only on the drc check's pending row, since no DRC marker is judged
any more; that row is removed, and every other miss is listed: setup
-2.8 ps inside and -5.7 ps at two readout outputs, hold -20.5 ps at FF on
93 endpoints, shift hold met, port skew met, 0 unbuffered ports, 22 slew
misses, clock slew at TT 102.1 ps, drop 1.295% and 1.049%, 16 routing
violations and 4 LVS shorts (section 64).

The figures below come from the runs named in their rows;
`runs/README.rst` lists every run and its commit.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Throughput, conflict-free workload | at least 128 trials per cycle | 128.0 | bench `workload`, CI at c92f412 |
| Stall rate, random stimulus | reported | 16.7% | bench `random`, CI at c92f412 |
| Mutants caught, all and control | 85% and 70% | 100% and 85% | CI at c92f412 |
| Coverage, lines and branches | 90% each | 99.2% and 97.8% | CI at c92f412 |
| Partition cells | about 22,000 (plan) | 22,877 | sign-off of C14 and C15 |
| Top cells of the tile | about 14,000 (plan) | 40,299 | tile synthesis of T39, as in the sign-off of T38 |
| Partition setup at SS, routed | 0 | -5.0 ps on 2 endpoints (C13: -187.9 ps on 78) | sign-off of C14 and C15 |
| Partition hold, routed | 0 | +12.1 ps at FF (C13: -40.8 ps on 6 scan links) | sign-off of C14 and C15 |
| Partition detailed route | no violation | 0 after six passes | runs C14 and C15 |
| Partition DRC and LVS (sign-off) | pass | pass | sign-off of C14 and C15 |
| Partition static IR drop | 0.6% of the supply | 0.650% (VDD) | sign-off of C14 and C15 |
| Partition trunk layers, padding | M5 and M6; no violation | 178.9 um of trunk off M5 and M6; 0 | `make partition-rules` on C14 |
| Tile setup and hold after the clock tree | 0 | -43.9 ps at SS, +5.5 ps (placement estimates) | run T43 |
| Tile global route overflow | none | 0, first route and after repair (T35: 830) | runs T41 to T43 |
| Tile setup and hold after the route repair | 0 | -17.3 ps at SS, -1.7 ps hold; shift hold -11.5 ps after its repair, the first to time the scan inputs (T42: -15.1 ps, +1.9 ps) | run T43 |
| Tile detailed route | no violation | 16 after seven passes, at three spots (T42: 2,213; T38: 291) | run T43 |
| Tile setup and hold, routed | 0 | internal setup -2.8 ps, output setup -5.7 ps at SS; hold -20.5 ps at FF; shift hold +22.7 ps at SS | sign-off run of T43 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps | 686.6 ps, 164.0 ps at SS (T42: 659.9 ps, 124.9 ps) | `make clock-hierarchy` on T43 and C15 |
| Flat timing across the hierarchy | 0 | setup -10.3 ps at SS, hold +11.0 ps at SS, -32.2 ps at FF; no unconstrained endpoint | `make flat-timing` on T43 and C15 |
| Reserved M7 tracks | no tile wire | none | `make rules-m7` on T43 |
| SLVT share | at most 25% | 11.2% partition, 9.7% tile synthesis | `count_cells.py` on C15 and T39 |
| Partition starting utilisation | 52% | 52.0% | run P6 |
| Top middle channel width | at most 12 um | 11.88 um | run T14 |
| Static IR drop, levels added | 2% per rail | 1.945% (VDD), 1.561% (VSS): C15 0.650% and 0.512%, T43 1.295% and 1.049% | `make ir-sum` on T43 and C15 |
| Static IR drop, levels added, before routing | 2% per rail | 1.393% (VDD), 1.345% (VSS): C15 0.449% and 0.460%, T39 0.944% and 0.886%, estimates at 0.2 activity | `make ir-estimate` on the trees of C15 and T39 (run I5) |
| Static IR drop of the top | 1.4% of the supply | 1.295% (VDD), 1.049% (VSS), estimates (typical-only bank model), partitions at their own run's 79.4 mW (T41: 1.068% and 1.016%) | sign-off run of T43 |
| Scan shift through every chain | every chain | 6 of 6 partition (routed C15), 33 of 33 tile (routed T43) | `make partition-scan`, `make scan-tile` |
| Sign-off, partition | SIGNOFF PASS | OPEN: 24 checks pass; ir, slack and clocks open | sign-off of C15 |
| Sign-off, tile | SIGNOFF PASS | FAIL: 22 checks pass; drc fails only on its stale pending row (since removed); routing (16), lvs (4 shorts), slack, clocks, electrical and levels open | sign-off run of T43 |

The top is 2.9 times the plan's estimate of 14,000 cells, with `LANES` = 32,
which the locked goal of 128 trials per cycle needs. Most of it is the
exchange unit's energy snapshots and read multiplexers, the ladder and
position map registers, and the register read path. The locked limit files
state 44,000 cells for the partition and 28,000 for the top, twice the
requirement's 22,000 and 14,000. Both are listed in `signoff/pending`.

## Open

- Tile sign-off of run T43 (`runs/tile_route_trial.rst`, section 64):
  16 routing violations and 4 LVS shorts, which no stage after the
  detailed route repairs; hold -20.5 ps at FF into partition 1, which no
  stage after the route repair buffers; 22 slew misses; clock slew at TT
  on M2 and M3 leaves. Each is listed in `signoff/pending`.
- Readout output setup: 598e33a drives out_data and out_last from a head
  register; no run has built it yet.
- Shift-mode hold is met in T43's sign-off (+22.7 ps); aeaf305 adds delay
  buffers for what its repair leaves, and has not run.
- Clocks across the hierarchy: skew 164.0 ps and insertion 686.6 ps (T43
  on C15), against 100 ps and 600 ps.
- Partition: setup -5.0 ps on two inputs, drop 0.650% against 0.6%, clock
  slew at TT up to 137.6 ps against 60 ps (leaves on M2 and M3), and
  178.9 um of clock trunk off M5 and M6. Tighter leaf clusters were tried
  on the tree stage and dropped (section 64 of the tile's route record).
- `make signoff` ran both levels to their ends (T41, resumed once) but not
  from a clean checkout in one go. At the present run times (partition
  about 3 h, tile about 5 h) that needs a session of its own.
- Three surviving mutants that no port can show are listed with their
  reasons in `doc/verification.rst`.
- Copies of the sequencer's update registers for each pair of macro
  columns were not made; the change waits for a reason under the freeze.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, schedule, row loop, exchange, clocks, floorplan, sizes |
| doc/interface.rst | ports, registers, packets, outcomes where requests meet |
| doc/integration.rst | integration notes and hand-off views |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/verification.rst | bench runs, mutant results and survivors |
| runs/README.rst | run table and records of the runs that decided something |

## Use

| Command | Result |
|---|---|
| `make ci` | model self-tests; four-state check after reset; the testbench with every RTL assertion enabled; `signoff` lock, design, bench, coverage and mutants; partition synthesis, floorplan and global placement with its checks and scan shift simulation; early sign-off of both levels; self-tests of the project's checks |
| `make signoff` | every level to GDS, `signoff run` on each and the project's checks (hours; its failures are the next work) |
| `make partition-cts`, `make partition-grt`, `make partition-final` | the partition's flow up to a stage |
| `make partition-eco`, `make partition-signoff`, `make partition-rules`, `make partition-routed-image` | the partition's ECO stage, views and sign-off run, rule checks and picture |
| `make tile-place`, `make tile-cts`, `make tile-congestion` | the tile's placement, clock tree and route trial |
| `make tile-grt`, `make tile-route`, `make tile-final`, `make tile-eco`, `make tile-signoff`, `make tile-routed-image` | the tile's routes, GDS, ECO stage, sign-off run and picture |
| `make scan-partition`, `make scan-tile` | scan shift simulation through every chain |
| `make flat-timing`, `make clock-hierarchy`, `make ir-sum`, `make rules-m7` | checks across the hierarchy on routed data |
| `make ir-estimate` | static IR drop of both levels before routing, an estimate |
| `python3 tests/gen_cases.py` | regenerates the bench scripts in `tests/cases/` from the model |

The test command is `make ci`, which `.ci/run` calls. It took 31 minutes on
8 threads from a clean checkout of 3ae8b97.

## Tools

The project needs the sign-off command `signoff`, Verilator, Icarus Verilog,
Yosys (with read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout and Python 3.11 (standard library only). All are installed on the
build machine.
