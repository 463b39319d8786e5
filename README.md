# MAREEBA-RXA

MAREEBA-RXA is a replica-exchange Ising annealer tile for the ASAP7 kit. It
holds one fully coupled problem of 256 spins with signed 4-bit couplings and
anneals 32 replicas of it at once on a programmed temperature ladder, making
128 spin trials per cycle at 1.067 GHz (937 ps, SS corner). Four hardened
partitions (`rxa_partition`) each anneal eight replicas; the top level
(`rxa_tile`) holds the coupling store of eight SRAM banks, the row arbiter and
crossbar, the replica exchange unit, the load and readout streams and an
AHB-Lite register interface.

Status: trial netlist in progress. Nothing is signed off.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | function, schedule, row loop, exchange, clocks, floorplan |
| doc/interface.rst | ports, registers, packets, outcomes where requests meet |
| doc/integration.rst | integration notes and hand-off views |
| doc/design_review.rst | review findings, fixes and the runs that cover them |

## Tools

The project needs the sign-off command `signoff`, Verilator, Yosys (with
read_slang), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout and
Python 3.11. The test command is `make ci`, which `.ci/run` calls.
