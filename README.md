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

![routed tile](runs/tile_routed_t48.png)

The picture is the routed tile of run T48 as the flow's final report drew
it (`final_routing.webp.png` of its ECO stage, scaled to 1,600 pixels with
ImageMagick's `convert`): the four partitions west and east, the eight
banks at the centre with the exchange unit north of them and the rest of
the store's logic south of them, and the ports on the west edge. The
globally placed tile of run T27 is `runs/tile_placed.png`, the routed
partition of run C14 `runs/partition_routed.png`, T43's placement
`runs/tile_routed_t43.png` and T44's routed tile `runs/tile_routed_t44.png`.

## Status

First full pass under way, not signed off. The RTL is frozen at c756b34
(specification, section 13). Two changes have followed, each with its
reason: 598e33a puts a head register in front of the readout ports, and
14b5dab cuts a run to min(STEPS, 2) when a STOP meets a pending start as
it becomes a run, where the STOP was lost or took the previous run's
count plus 2. The testbench's stop run sweeps that case over 17 cycles
and fails on the run control before 14b5dab.

The partition is routed clean to GDS and signed off OPEN with 24 checks
passing. Run C16 rebuilt it on a new machine from a clean checkout of
51b4399 with `make partition-views` on 14 threads in 56 minutes, and
repeated every figure of C14 and C15: setup -5.0 ps on 2 input endpoints,
hold met at every corner, no slew or capacitance miss. The drop (0.650%)
and clock slew at TT (137.6 ps) still miss.

Run T48 is the tile of run T46 with a new ECO stage. T46 was built by
`make tile-final` and `make tile-eco` from clean checkouts on C16's
routed views, on 14 threads (`TILE_CORES`): synthesis to the finished
route at b947045 (synthesis to the first placement steps from a start at
e94cc59 that was stopped, with the same inputs to those stages). T48 ran
the ECO stage's targets of `flow/rxa_tile/tile.mk` at 3013ac1 on a copy
of T46's work area up to that route (`runs/tile_route_trial.rst`,
sections 73 to 76). The ECO stage now steps the flavours of the clock
buffers above the worst setup paths, for the worst endpoint and then for
every endpoint within 20 ps of a miss, and puts a buffer half way along
each routed wire still over the slew limit. The committed flow left no
routing violation. T48's sign-off is OPEN with 25 checks passing and none
failing: routing, DRC, LVS, slew, capacitance, the drop (0.793% VDD,
0.883% VSS), hold at every corner, port skew and every port's buffer
pass. Open are setup (-17.9 ps at SS on 25 endpoints, from the readout
port out_ready into the readout buffer's head register), clock slew at
TT (78.1 ps on 29 pins), the size against the plan, and the levels
check, which waits on the partition's OPEN. Across the hierarchy the
skew is 98.0 ps and the insertion 582.9 ps at SS, within their limits,
and the skew 123.9 ps at FF.

Runs T38 to T45 (sections 53 to 71 of the same record) took the tile from
a drop of 4.97% and 977 slew misses to its present grid, ports and
placement below the banks.

The figures below come from the runs named in their rows;
`runs/README.rst` lists every run and its commit.

| Target | Bound | Measured | Source |
|---|---|---|---|
| Throughput, conflict-free workload | at least 128 trials per cycle | 128.0 | bench `workload`, sign-off of T48 |
| Stall rate, random stimulus | reported | 16.7% | bench `random`, sign-off of T48 |
| Mutants caught, all and control | 85% and 70% | 100% and 85% | sign-off of T48 |
| Coverage, lines and branches | 90% each | 99.2% and 97.8% | sign-off of T48 |
| Partition cells | 22,000 planned, at most 1.5 times | 22,877 (21,688 without buffers and ties) | sign-off of C16 |
| Top cells of the tile | 14,000 planned, at most 1.5 times | 41,438 (38,244 without buffers and ties) | sign-off of T48 |
| Partition setup at SS, routed | 0 | -5.0 ps on 2 endpoints (C13: -187.9 ps on 78) | sign-off of C14 to C16 |
| Partition hold, routed | 0 | +12.1 ps at FF (C13: -40.8 ps on 6 scan links) | sign-off of C14 to C16 |
| Partition detailed route | no violation | 0 after six passes | runs C14 to C16 |
| Partition DRC and LVS (sign-off) | pass | pass | sign-off of C14 to C16 |
| Partition static IR drop | 0.6% of the supply | 0.650% (VDD) | sign-off of C14 to C16 |
| Partition trunk layers, padding | M5 and M6; no violation | 178.9 um of trunk off M5 and M6; 0 | `make partition-rules` on C14 and C16 |
| Tile setup and hold after the clock tree | 0 | -63.9 ps at SS, +6.2 ps (placement estimates) | run T46 |
| Tile global route overflow | none | 0, first route and after repair (T35: 830) | runs T41 to T46 |
| Tile setup and hold after the route repair | 0 | -20.2 ps at SS, -41.9 ps hold (partition inputs, u_part3/row_slice_data[120] last in the repair; met after the ECO stage) | run T46 |
| Tile detailed route | no violation | 0 from the committed stages: the route stage's two routes left 325, its route in a session of its own took them to 0 in five passes (T46), and the ECO stage's route of its 69 new cells went 846, 94, 62, 1, 1, 0 (T48) | runs T46 and T48 |
| Tile setup and hold, routed | 0 | setup -17.9 ps at SS (25 endpoints, 0.233 ns; T46: -29.4 ps); hold met at every corner (+10.5 ps at SS, +8.6 ps at TT, +5.6 ps at FF) | sign-off of T48 |
| Tile slew and capacitance, routed | no pin over the limit | none at SS, TT and FF (T46: 8, 4 and 3 slew misses) | sign-off of T48 |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps | 582.9 ps, 98.0 ps at SS; 420.1 ps, 123.9 ps at FF | `make clock-hierarchy` on T48 and C16 |
| Flat timing across the hierarchy | 0 | setup -15.0 ps at SS, hold +1.3 ps at SS, +5.6 ps at FF; no unconstrained endpoint | `make flat-timing` on T48 and C16 |
| Tile padding, clock trunk layers, reserved M7 tracks | no violation; M6 and M7; no tile wire | no padding violation (13,906 padded cells); 85.3 um of core_clk trunk off M6 and M7 (87 pieces); no shape on a reserved track | `make tile-rules` on T48 |
| SLVT share | at most 25% | 11.2% partition, 10.4% tile synthesis | `count_cells.py` on C16 and T45 |
| Partition starting utilisation | 52% | 52.0% | run P6 |
| Top middle channel width | at most 12 um | 11.88 um | run T14 |
| Static IR drop, levels added | 2% per rail | 1.443% (VDD), 1.395% (VSS): C16 0.650% and 0.512%, T48 0.793% and 0.883% | `make ir-sum` on T48 and C16 |
| Static IR drop, levels added, before routing | 2% per rail | 1.393% (VDD), 1.345% (VSS): C15 0.449% and 0.460%, T39 0.944% and 0.886%, estimates at 0.2 activity | `make ir-estimate` on the trees of C15 and T39 (run I5) |
| Static IR drop of the top | 1.4% of the supply | 0.793% (VDD), 0.883% (VSS), estimates (typical-only bank model), partitions at their own run's 79.4 mW | sign-off of T48 |
| Scan shift through every chain | every chain | 6 of 6 partition (routed C16), 33 of 33 tile (routed T48) | `make partition-scan`, `make scan-tile` |
| Sign-off, partition | SIGNOFF PASS | OPEN: 24 checks pass; ir, slack and clocks open | sign-off of C16 |
| Sign-off, tile | SIGNOFF PASS | OPEN: 25 checks pass; size, slack, clocks and levels open, each on its pending row | sign-off of T48 |

The top is 2.7 times the plan's estimate of 14,000 cells (38,244 without
buffers and ties, 41,438 in all), with `LANES` = 32, which the locked goal
of 128 trials per cycle needs. Most of it is the exchange unit's energy
snapshots and read multiplexers, the ladder and position map registers,
and the register read path. The tile's size check, which allows 1.5 times
the plan, therefore misses, and `signoff/pending` lists it; function is
neither cut nor padded to meet the estimate. The partition's 21,688 cells are within its plan.

## Open

- Tile timing, run T48: setup -17.9 ps at SS on 25 endpoints, from the
  readout port out_ready through the pop select into the readout
  buffer's head register; flat timing reads -15.0 ps there. The stated
  figures before T44 were -5.7 ps and -10.3 ps. Repair in the ECO
  session, clock-buffer steps for the worst endpoint and the same steps
  for every endpoint within 20 ps were run (T47a to T48); the session
  reads these port paths against a register 14.7 ps earlier than
  sign-off, which times SS alone (`runs/tile_route_trial.rst`, sections
  75 to 77).
- Clocks: skew 123.9 ps across the hierarchy at FF (98.0 ps at SS), where
  the east tap's partitions arrive 38 ps after the west tap's (20 ps at
  SS). Clock slew at TT reaches 78.1 ps on 29 pins against 60 ps.
- Tile clock trunks: 85.3 um of core_clk trunk wire off M6 and M7 beyond
  pin access (`make tile-rules` on T48). The global router does not give
  the trunks the clock layer range; a route of the trunks alone on M6
  and M7 replaces their guides (`flow/lib/trunk_guides.tcl`).
- Tile size: 41,438 cells against 1.5 times the planned 14,000, with
  `LANES` = 32 (see above).
- Partition: setup -5.0 ps on two inputs, drop 0.650% against 0.6%, clock
  slew at TT up to 137.6 ps against 60 ps (leaves on M2 and M3), and
  178.9 um of clock trunk off M5 and M6. Tighter leaf clusters were tried
  on the tree stage and dropped (section 64 of the tile's route record).
- `make signoff` has not run in one go from a clean checkout; the tile
  of T48 was made by its tile steps (`make tile-final`, `make tile-eco`
  for T46, the ECO stage's targets for T48) on C16's views, and the
  partition was not rebuilt. At this machine's
  run times (partition 56 minutes on 14 threads, tile about 3 hours 15
  minutes from synthesis to its ECO stage, sign-off and checks about 25
  minutes) it fits in a session started with it. One detailed route of
  the tile takes 25 to 33 GB, so no two can run at once on this
  machine's 47 GB.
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
| `make flat-timing`, `make clock-hierarchy`, `make ir-sum`, `make tile-rules` | checks across the hierarchy on routed data, and the tile's padding, trunk layers and reserved M7 tracks |
| `make ir-estimate` | static IR drop of both levels before routing, an estimate |
| `python3 tests/gen_cases.py` | regenerates the bench scripts in `tests/cases/` from the model |

The test command is `make ci`, which `.ci/run` calls. It took 18 minutes on
8 threads from a clean checkout of c19575b.

## Tools

The project needs the sign-off command `signoff`, Verilator, Icarus Verilog,
Yosys (with read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout and Python 3.11 (standard library only). All are installed on the
build machine.
