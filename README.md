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
routed tile of run T35, under its filler cells, `runs/tile_routed.png`.

## Status

First full pass under way, not signed off. The RTL is frozen at c756b34
(specification, section 13). The partition of that RTL (run C11) is routed
to GDS with hand-off views and has a full sign-off run: its detailed route
ended clean in seven passes, and after the ECO stage's threshold swaps it
misses setup by 0.86 ps on 4 endpoints and hold by 20.8 ps, with slew,
clock slew, unbuffered scan ports and a static drop of 0.676% against 0.6%
open (SIGNOFF FAIL on the drop; every other layout check, DRC and LVS
among them, passes).

The tile (run T35) is routed to GDS on the routed partition's views, dirty.
Its synthesis now keeps binary state codes and RTL register names, and the
RTL check, the crossings, gate-level simulation and the activity run pass
on its final netlist. Timing is repaired once at global route, which took
setup from -204 ps to -119 ps there and gives -154 ps at sign-off (T32:
-428 ps). The second global route still overflows 830, and the detailed
route, given one pass, leaves 44,661 violations, so LVS finds 1,728 shorts.
The tile's static drop is 1.21% (VDD) and 1.02% (VSS) against 1.4%, an
estimate on the banks' typical-only model. The scan shift passes all 33
tile chains and the reserved M7 tracks are clear. Flat timing (-610 ps
setup, -459 ps hold) and the clock figures across the hierarchy (skew
309 ps, insertion 614.5 ps) fail.

C11 ran from commit d08ec5c (flow to GDS; its partition files equal
c756b34's) and from the working tree of b4e62ca with the routed ECO round
off as committed in 17b28e5 (ECO, views and sign-off). T35 ran from the
working tree of 8463fc7 (synthesis, placement and tree) and from 17d934f
(global and detailed route, final and sign-off), with one detailed route
pass given on the command line against the flow's two.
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
| Tile setup and hold after the clock tree | 0 | -42.2 ps at SS, +6.6 ps (placement estimates) | run T35 |
| Tile global route overflow | none | 830 after repair and a second route | run T35 |
| Tile detailed route | no violation | 44,661 after one pass | run T35 |
| Tile setup and hold, routed | 0 | -154.1 ps at SS, -28.8 ps hold at FF | sign-off run of T35 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps | 614.5 ps, 309.4 ps at SS | `make clock-hierarchy` on T35 and C11 |
| Flat timing across the hierarchy | 0 | setup -609.7 ps, hold -459.3 ps at SS | `make flat-timing` on T35 and C11 |
| Reserved M7 tracks | no tile wire | none | `make rules-m7` on T35 |
| SLVT share | at most 25% | 10.3% partition synthesis | run C9 |
| Partition starting utilisation | 52% | 52.0% | run P6 |
| Top middle channel width | at most 12 um | 11.88 um | run T14 |
| Static IR drop, levels added | 2% per rail | 1.885% (VDD), 1.596% (VSS); fails on the partition's share | `make ir-sum` on T35 and C11 |
| Static IR drop of the top | 1.4% of the supply | 1.21% (VDD), 1.02% (VSS), estimates (typical-only bank model) | sign-off run of T35 |
| Scan shift through every chain | every chain | 6 of 6 partition (routed C11), 33 of 33 tile (routed T35) | `make partition-scan`, `make scan-tile` |
| Sign-off, partition | SIGNOFF PASS | FAIL: 23 checks pass, ir fails, slack, clocks and electrical open | sign-off of C11 |
| Sign-off, tile | SIGNOFF PASS | FAIL: 18 checks pass; levels fails (no partition run on the copied GDS); routing, drc (3,656 markers), lvs (1,728 shorts), slack, clocks, electrical open; crossings, macros, power, ir and record failed only on rows or entries since corrected | sign-off run of T35 |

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
- Tile routing. The second global route still overflows 830 (M5 and M6
  in the store's rows and the west column, M7, M3), and the detailed route
  ran one pass, so the tile's layout has routing violations and shorts.
  No repair runs after the detailed route (`runs/tile_route_trial.rst`,
  sections 48 and 49).
- Tile clocks. The reset synchroniser's last stage is clocked 177 ps
  before every other register, port skew is 69.7 ps against 46.9 ps, and
  clock slew at TT reaches 146 ps. Across the hierarchy skew is 309 ps,
  and without that one stage the registers span 133 ps.
- Flat timing finds hold misses of up to 459 ps at the stream input
  registers, which the tile's own sign-off does not show; not traced.
- A partition flow change for hold, slew, clock slew and the grid (run
  C12, branch `part-c12`, not merged) met hold after the tree but read
  -112.5 ps of setup at global route, and its detailed route was not
  finished (`runs/partition_route.rst`, section 11, on that branch).
- `make signoff` from a clean checkout was not run end to end.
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

The test command is `make ci`, which `.ci/run` calls. It took 23 minutes on
8 threads from a clean checkout of 923ad90.

## Tools

The project needs the sign-off command `signoff`, Verilator, Icarus Verilog,
Yosys (with read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout and Python 3.11 (standard library only). All are installed on the
build machine.
