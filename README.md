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

The picture is the globally placed tile of run T2: the four partitions west
and east, the coupling store's four bank pairs at the centre with the top's
logic fenced around them, and the port-facing units in the west column. The
dots over the west partitions are repair buffers before legalisation.

## Status

Trial netlist, not signed off. Both levels are synthesised at full size and
placed on the designed floorplan at 937 ps. Both meet the trial target of
-47 ps at global placement, and neither routes yet. The figures below come
from commit `afe3182` and the runs named in `runs/README.rst`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Throughput, conflict-free workload | at least 128 trials per cycle | 128.0 | bench `workload` |
| Stall rate, random stimulus | reported | 16.7% | bench `random` |
| Mutants caught, all and control | 85% and 70% | 100% and 85% | `signoff --only mutants`, 86fca09 |
| Coverage, lines and branches | 90% each | 99.7% and 99.3% | partition sign-off run, 7ce736e |
| Partition setup at SS, placed, ideal clock | trial target -47 ps | -17.6 ps | run P6 |
| Tile setup at SS, placed, ideal clock | trial target -47 ps | 0.0 ps (estimate, see T3) | run T3 |
| Partition setup at SS after the clock tree | 0 | -82 ps (placement estimate) | run C5 |
| Partition hold at FF after the clock tree | 0 | +5.9 ps two corners, -19.7 ps fast alone | run C5 |
| Global route overflow, partition and tile | none | 1,057 cells; 121,118 | runs C5, T3 |
| Partition cells | about 22,000 (plan) | 21,964 | run P6 |
| Top cells of the tile | about 14,000 (plan) | 38,847 | tile synthesis at 5020f31 |
| SLVT share | at most 25% | 6.2% partition, 8.4% top | runs C5, T3 |
| Partition starting utilisation | 52% | 52.0% | run P6 |
| Top middle channel width | at most 12 um | 11.88 um | run T3 |
| Clock skew and insertion across the hierarchy | 100 ps and 600 ps | partition alone 134 ps spread, 453 ps insertion | run C5 |
| Static IR drop, partition and top | 0.6% and 1.4% of the supply | 0.39% partition (own estimate); top not measured | run C5 |
| Padding rule | no violation | 0 violations in 6,294 padded cells | run C5 |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL on the clock-tree database (12 checks pass) | run C5 |
| Sign-off, tile | SIGNOFF PASS | not run beyond lock, design, bench, mutants and early | CI |

The top is 2.8 times the plan's estimate of 14,000 cells, with `LANES` = 32,
which the locked goal of 128 trials per cycle needs. Most of it is the
exchange unit's energy snapshots and read multiplexers, the ladder and
position map registers, and the register read path. The locked limit files
state 44,000 cells for the partition and 28,000 for the top, twice the
requirement's 22,000 and 14,000. Both are listed in `signoff/pending`.

## Open

- Routing: the partition's global route overflows east of the macro columns,
  and the tile's west middle channel carries about 660 nets between the west
  column and the store against about 530 tracks (`runs/tile_trial_placement.rst`).
- The partition's pins alternate M4 and M6, and the M6 pins of the mirrored
  copies fall off the routing grid. All pins are to move to M4.
- The partition's clock tree spreads its registers' arrivals over 134 ps,
  beyond the tile's 100 ps skew limit, and the slice buffer's clock gate
  enables miss setup by about 82 ps.
- Gate-level simulation from a random start stops at time 0 on an assertion
  of the request queue, which sees random state before reset has acted.
- Detailed routing, GDS, hand-off views from a routed database, the tile's
  IR drop and the full sign-off of both levels are the next work. Every
  failing item of the partition's sign-off run is in `signoff/pending`.
- Three surviving mutants that no port can show are listed with their
  reasons in `doc/verification.rst`.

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
| `make ci` | model self-tests; four-state check after reset; `signoff` lock, design, bench and mutants; partition synthesis, floorplan and global placement with its checks; early sign-off of both levels |
| `make partition-gp`, `make partition-cts`, `make partition-grt` | the partition's flow up to a stage |
| `make tile-place`, `make tile-early-placed` | the tile's placement and its early sign-off |
| `python3 tests/gen_cases.py` | regenerates the bench scripts in `tests/cases/` from the model |

The test command is `make ci`, which `.ci/run` calls. It takes about 17
minutes on 8 threads.

## Tools

The project needs the sign-off command `signoff`, Verilator, Yosys (with
read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and
Python 3.11 (standard library only). All are installed on the build machine.
