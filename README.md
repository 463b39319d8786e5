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

The picture is the globally placed tile of run T10 (`make tile-image`): the
four partitions west and east, the eight banks at the centre with the top's
logic gathered around the two middle pair channels, the 10.8 um west column
at the ports, and the edge bands along the north and south edges.

## Status

First full pass under way, not signed off. The partition has been rebuilt
with staggered field macros, all pins on M4, balanced clock leaves and no
clock gate enabled from a port, and has been taken through the clock tree
and a global route with an overflow of 97 (run C9). The stage after that
route stopped in the flow's own steps three times before the fourth attempt
wrote the stage's database (`runs/partition_route.rst`). The tile has been placed, given a clock tree
and global-routed as a trial (run T10), but neither level has a detailed
route, GDS or full sign-off run yet. The figures below come from the runs
named in `runs/README.rst`; C9 ran from commits 7fa31ab to 051dc4c and T10
from the flow scripts of 5a321c3.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Throughput, conflict-free workload | at least 128 trials per cycle | 128.0 | bench `workload`, 5a321c3 |
| Stall rate, random stimulus | reported | 16.7% | bench `random`, 5a321c3 |
| Mutants caught, all and control | 85% and 70% | 100% and 85% | CI at 5a321c3 |
| Coverage, lines and branches | 90% each | 99.2% and 97.8% | CI at 5a321c3 |
| Partition cells | about 22,000 (plan) | 22,262 | C9 synthesis |
| Top cells of the tile | about 14,000 (plan) | 38,847 | tile synthesis at 5020f31 |
| Partition setup at SS, placed, ideal clock | trial target -47 ps | -33.8 ps (TNS -4.3 ns) | CI flow at 5a321c3 |
| Tile setup at SS, placed | trial target -47 ps | -202 ps (one endpoint, `in_valid` to `in_ready`) | run T10 |
| Partition setup and hold after the clock tree | 0 | +1.2 ps at SS, +7.7 ps at FF (placement estimates) | run C9 |
| Partition clock leaves after balancing | | 404 to 447 ps mean arrival at SS | run C9 |
| Partition global route overflow | none | 97 (75 on M6) with a 10% M6 reserve | run C9 |
| Tile global route overflow | none | 800 before the tree, 3,576 after it | run T10 |
| Tile setup at SS after the clock tree | 0 | -267 ps (placement estimates) | run T10 |
| Clock skew and insertion across the hierarchy | 100 ps and 600 ps | about 279 ps and 870 ps at SS (tile tree on partition view estimates) | run T10 |
| SLVT share | at most 25% | 10.3% partition synthesis | run C9 |
| Partition starting utilisation | 52% | 52.0% | run P6 |
| Top middle channel width | at most 12 um | 11.88 um | run T10 |
| Static IR drop, partition and top | 0.6% and 1.4% of the supply | not measured on a routed level | |
| Scan shift through every chain | every chain | 6 of 6 partition, 33 of 33 tile (placed) | `make scan-partition`, `make scan-tile` |
| Sign-off, partition and tile | SIGNOFF PASS | not run on a routed database | |

The top is 2.8 times the plan's estimate of 14,000 cells, with `LANES` = 32,
which the locked goal of 128 trials per cycle needs. Most of it is the
exchange unit's energy snapshots and read multiplexers, the ladder and
position map registers, and the register read path. The locked limit files
state 44,000 cells for the partition and 28,000 for the top, twice the
requirement's 22,000 and 14,000. Both are listed in `signoff/pending`.

## Open

- Detailed routing, GDS, hand-off views from a routed database and the full
  sign-off of both levels. The partition's global route stage is complete
  (overflow 97) and its detailed route is the next run. The tile still
  overflows after its clock tree.
- `make signoff` builds the tile against views of the placed partition,
  while the tile's sign-off configuration reads the routed partition's
  views.
- The tile's clock tree: 9,175 hold buffers, and insertion and skew across
  the hierarchy far beyond 600 ps and 100 ps. The trunk to the partition
  clock pins is slow (`runs/tile_route_trial.rst`).
- Tile setup misses: `in_valid` to `in_ready` and the exchange unit's
  snapshot select, which repair buffered as a chain.
- `scan_en` reaches 6,753 pins of the top unbuffered, because the functional
  constraints hold it by case analysis.
- Flat timing, the clock figures across the hierarchy, the IR sum and the
  reserved M7 track check are written and self-tested but wait for routed
  data. The static IR drop of either level is not measured.
- Three surviving mutants that no port can show are listed with their
  reasons in `doc/verification.rst`.
- RTL freeze is not declared.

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
| `make ci` | model self-tests; four-state check after reset; `signoff` lock, design, bench, coverage and mutants; partition synthesis, floorplan and global placement with its checks and scan shift simulation; early sign-off of both levels; self-tests of the project's checks |
| `make signoff` | every level to GDS, `signoff run` on each and the project's checks (hours; its failures are the next work) |
| `make partition-cts`, `make partition-grt`, `make partition-final` | the partition's flow up to a stage |
| `make tile-place`, `make tile-cts`, `make tile-congestion` | the tile's placement, clock tree and route trial |
| `make scan-partition`, `make scan-tile` | scan shift simulation through every chain |
| `make flat-timing`, `make clock-hierarchy`, `make ir-sum`, `make rules-m7` | checks across the hierarchy on routed data |
| `python3 tests/gen_cases.py` | regenerates the bench scripts in `tests/cases/` from the model |

The test command is `make ci`, which `.ci/run` calls. It takes about 20
minutes on 8 threads.

## Tools

The project needs the sign-off command `signoff`, Verilator, Yosys (with
read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and
Python 3.11 (standard library only). All are installed on the build machine.
