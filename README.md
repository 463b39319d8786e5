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
The routed partition of run C11 is `runs/partition_routed.png`, and the
routed tile of run T32, under its filler cells, `runs/tile_routed.png`.

## Status

First full pass under way, not signed off. The RTL is frozen at c756b34
(specification, section 13). The partition of that RTL (run C11) is routed
to GDS with hand-off views and has a full sign-off run: its detailed route
ended clean in seven passes, and after the ECO stage's threshold swaps it
misses setup by 0.86 ps on 4 endpoints and hold by 20.8 ps, with slew,
clock slew, unbuffered scan ports and a static drop of 0.676% against 0.6%
open (SIGNOFF FAIL on the drop; every other layout check, DRC and LVS
among them, passes). The tile (run T32) is routed to GDS for the first
time, dirty: its global route overflows 1,082 and its detailed route,
bounded to two passes, leaves 17,326 violations; no timing repair ran
after its tree. Its sign-off run had reported every check but DRC and
record when this state was landed (slack -428 ps setup and -99 ps hold,
811 shorts in LVS, and more in `signoff/pending`), so it has no verdict
yet. Its RTL check fails: the final netlist differs from the RTL around
the AHB slave (34 outputs, 320 registers, 84 bank inputs), so a
connection was lost in the tile's layout flow and T32's layout is not
functional; the cause is not traced. The scan shift passes all 33 tile chains and the
reserved M7 tracks are clear; flat timing (-727 ps setup, -550 ps hold)
and the clock figures across the hierarchy (skew 379 ps, insertion
708 ps) fail.

C11 ran from commit d08ec5c (flow to GDS; its partition files equal
c756b34's) and from the working tree of b4e62ca with the routed ECO round
off as committed in 17b28e5 (ECO, views and sign-off). T32 ran from the
working tree of d08ec5c with the views of C11's tree database (placement
and tree), from the working trees of b4e62ca and addeb14 (global and
detailed route) and from eb1e712 (final and sign-off).
The older figures come from the runs named in `runs/README.rst`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Throughput, conflict-free workload | at least 128 trials per cycle | 128.0 | bench `workload`, CI at c92f412 |
| Stall rate, random stimulus | reported | 16.7% | bench `random`, CI at c92f412 |
| Mutants caught, all and control | 85% and 70% | 100% and 85% | CI at c92f412 |
| Coverage, lines and branches | 90% each | 99.2% and 97.8% | CI at c92f412 |
| Partition cells | about 22,000 (plan) | 22,877 | sign-off of C11 |
| Top cells of the tile | about 14,000 (plan) | 38,847 | tile synthesis at 5020f31 |
| Partition setup at SS, routed | 0 | -0.86 ps on 4 endpoints | sign-off of C11 |
| Partition hold, routed | 0 | -20.8 ps at FF on 207 endpoints (slice buffer inputs, scan links) | sign-off of C11 |
| Partition detailed route | no violation | 0 after seven passes | run C11 |
| Partition DRC and LVS (sign-off) | pass | pass | sign-off of C11 |
| Partition static IR drop | 0.6% of the supply | 0.676% (VDD) | sign-off of C11 |
| Partition trunk layers, padding | M5 and M6; no violation | 90 um of trunk below M5; 0 | `make partition-rules` on C11 |
| Tile setup and hold after the clock tree | 0 | -69.7 ps at SS, +4.8 ps (placement estimates) | run T32 |
| Tile global route overflow | none | 1,082 after ten iterations | run T32 |
| Tile detailed route | no violation | 17,326 after two passes | run T32 |
| Tile setup and hold, routed | 0 | -428 ps at SS, -99 ps hold at SS | sign-off run of T32, without DRC |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps | 708.2 ps, 379.1 ps at SS | `make clock-hierarchy` on T32 and C11 |
| Flat timing across the hierarchy | 0 | setup -727.4 ps, hold -550.0 ps at SS | `make flat-timing` on T32 and C11 |
| Reserved M7 tracks | no tile wire | none | `make rules-m7` on T32 |
| SLVT share | at most 25% | 10.3% partition synthesis | run C9 |
| Partition starting utilisation | 52% | 52.0% | run P6 |
| Top middle channel width | at most 12 um | 11.88 um | run T14 |
| Static IR drop of the top | 1.4% of the supply | no figure (activity run fails on the final netlist); estimate 0.85% (VDD), 0.80% (VSS) before routing | sign-off run of T32; run I4 |
| Scan shift through every chain | every chain | 6 of 6 partition (routed C11), 33 of 33 tile (routed T32) | `make partition-scan`, `make scan-tile` |
| Sign-off, partition | SIGNOFF PASS | FAIL: 23 checks pass, ir fails, slack, clocks and electrical open | sign-off of C11 |
| Sign-off, tile | SIGNOFF PASS | no verdict: DRC had not reported at landing; rtl, crossings, macros fail (structure passes with `fab_htrans[0]` now listed as unread); slack, clocks, electrical, power, ir, lvs, routing open | sign-off run of T32 |

The top is 2.8 times the plan's estimate of 14,000 cells, with `LANES` = 32,
which the locked goal of 128 trials per cycle needs. Most of it is the
exchange unit's energy snapshots and read multiplexers, the ladder and
position map registers, and the register read path. The locked limit files
state 44,000 cells for the partition and 28,000 for the top, twice the
requirement's 22,000 and 14,000. Both are listed in `signoff/pending`.

## Open

- Partition hold and slew. The ECO stage swaps thresholds only. Its new
  routed round (hold and slew buffers, wires cleared on the touched nets,
  incremental route) made the detailed router route the whole block again
  over the kept wires, also with the other nets' guides cleared, so it is
  off (`ECO_ROUTE = 0`) and the cause is open (`runs/partition_route.rst`,
  section 10).
- Partition drop of 0.676% against 0.6%, scan ports without buffers, clock
  slew at TT up to 111 ps against 60 ps, and 90 um of clock trunk that the
  detailed router put below M5.
- Tile netlist: T32's final netlist differs from the RTL around the AHB
  slave (sign-off's RTL check); the scripts
  that reconnect nets by hand after synthesis are the first suspects.
- Tile sign-off: the run of T32 had no verdict at landing (DRC still
  running); the activity run's failure of the AHB check during fabric
  reset on the final netlist and the 81 unlisted crossings were not
  traced; `make ir-sum` waits for a tile drop.
- Tile routing. The global route still overflows 1,082 (M3 and M5 in the
  store's rows, M5 in the west column, M6 and M7), and the detailed route
  is bounded to two passes, so the tile's layout has routing violations.
  Timing repair after routing (an ECO like the partition's) is not written
  for the tile. T34's placement and tree (committed flow) took every
  signal wire off the partitions in the trial but was not routed; its one
  clock leaf net across partition 2 on M6 is open
  (`runs/tile_route_trial.rst`, sections 43 to 45).
- The tile was built on partition views written from C11's tree database;
  sign-off reads the routed partition's views.
- Three surviving mutants that no port can show are listed with their
  reasons in `doc/verification.rst`.
- Copies of the sequencer's update registers for each pair of macro
  columns were not made; after the threshold swaps C11 misses setup by
  under 1 ps, so the change waits for a reason under the freeze.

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
| `make tile-grt`, `make tile-route`, `make tile-final`, `make tile-signoff`, `make tile-routed-image` | the tile's routes, GDS, sign-off run and picture |
| `make scan-partition`, `make scan-tile` | scan shift simulation through every chain |
| `make flat-timing`, `make clock-hierarchy`, `make ir-sum`, `make rules-m7` | checks across the hierarchy on routed data |
| `make ir-estimate` | static IR drop of both levels before routing, an estimate |
| `python3 tests/gen_cases.py` | regenerates the bench scripts in `tests/cases/` from the model |

The test command is `make ci`, which `.ci/run` calls. It took 28 minutes on
8 threads from a clean checkout of addeb14.

## Tools

The project needs the sign-off command `signoff`, Verilator, Icarus Verilog,
Yosys (with read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout and Python 3.11 (standard library only). All are installed on the
build machine.
