=============================
MAREEBA-RXA Integration Notes
=============================

1. Placement in the chip
========================

The tile is one of 32 identical strips in the accelerator. Its north and
south edges abut sibling tiles and carry no signal pins. Every signal port is
on the west edge, facing the chip's DMA spine, in the order of the interface
document's port table from north to south. The tile routes its own signals on
M1 to M7. M8 and M9 carry power only.

Every fourth M7 track over the whole tile is reserved for the chip's own
routing over the tile. The tile draws no wire on a reserved track. The first
reserved track is the first M7 track of the tile's outline, and the reserved
set is every fourth track from there.

2. Clocks and resets
====================

``core_clk`` must come from the clock of the memory controller that drives
the streams, so the streams cross no clock boundary. ``fab_clk`` is the
AHB-Lite clock and may have any phase or frequency relation to ``core_clk``,
up to 400 MHz.

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each must
be held low for at least 8 cycles of ``fab_clk`` (20 ns), with both clocks
running, because the tile's flip-flops are reset synchronously.

The partners of the load and readout streams must share ``core_rst_n`` with
the tile. A core reset ends both ends of each stream at once, and the first
beat after it is a header. A partner that kept its own state across a tile
reset would resume in mid-packet, and the tile would take that beat as a
header.

3. Test
=======

Scan uses 33 chains on ``scan_in`` and ``scan_out`` (interface document,
section 2). ``test_mode`` must be high in every test mode, so the clock gates
stay open, and low in functional mode. ``scan_en`` selects shift. Both are
held static during functional operation.

4. Power
========

The tile's power grid ends on M9, which the chip's bump layer joins. The
static drop limit of 2% of the supply on each rail is shared as 0.6% inside
each partition and 1.4% in the top's grid, because the drops of the two
levels add. The top's figure assumes the feed points given with the sign-off
configuration, which stand for the bumps over the tile.

5. Views
========

The hand-off views of both levels are built by ``make`` and listed below.

======== ================================================================
View     Content
======== ================================================================
GDS      tile and partition layouts, kit cells as references
LEF      abstracts of the tile and of the partition
Liberty  timing models of the tile and the partition, one file per corner
netlist  final Verilog netlists of both levels
SPEF     extracted parasitics of both levels at each corner
SDC      constraints of both levels, modes ``func`` and ``shift``
======== ================================================================

The partition's abstract is placed four times in the tile, in the
orientations R0, MX, MY and R180. Each timing view is written in a session
with its corner alone, so the fast view carries the fast corner's delays.
